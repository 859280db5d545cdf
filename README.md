# Sequim-WML

Sequim-WML is the weight multicast loader of one quad (2 x 2 tiles) of an
inference chiplet with 16 quads on an 8 x 8 tile mesh. The quad's top takes
descriptors over APB, fetches weights over AXI4 (256-bit data) into an 8 KB
staging buffer and injects one packet per descriptor at its root tile. Each
tile's router forwards the packet by dimension-order routing, copying it
wherever the destination submesh spans several directions, and writes it into
the tile's 16 KB ping-pong weight buffer, which the PE array reads over a
256-bit port. Done reports travel back on their own network and retire each
descriptor in order. The target is ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C).

![wml_quad routed](runs/wml_quad_routed.png)

*The quad `wml_quad` routed (run `quad-route-17`, made by `make
build/wml_quad/final.png`): the four mirrored partitions as abstracts, the
spine between the rows with the staging register files in two groups,
the descriptor memories at the west end and the keep-out, and the top's
clock nets with the buffered chains from beside the hub to the AXI4
registers and the memories. The partition alone (run `tile-route-14`) is in
[runs/wml_tile_routed.png](runs/wml_tile_routed.png).*

## Release 1.4

This state is release 1.4. The A1 quad's error-flag patch takes the late
response bit through one AO22 and keeps the flag's QN short, and the ECO
routing keeps the A0 pin via of a net that the patch leaves with one pin.
The partition was rebuilt from an empty build folder at 4324e00 (run
`tile-route-14`, which repeats `tile-route-13` exactly), and the quad was
built from synthesis on its views (run `quad-route-17`, which repeats
`quad-route-16` up to global routing). A1 was built on those databases
(runs `tile-a1-10` and `quad-a1-8`). Each level was signed off with
`signoff run --record` at 4324e00 or later, and the own scripts, the XOR
below V1, the spare tables and the hand-off ran on the same databases
([runs/closure_16.rst](runs/closure_16.rst)). Figures are in
[runs/signoff.csv](runs/signoff.csv). No clean-checkout `make signoff` ran
at this commit. Release 1.3 (tag `release-1.3`) had the earlier flag
patch.

| level | A0 | A1 |
|---|---|---|
| partition `wml_tile` | SIGNOFF PASS, 29 checks (`tile-route-14`) | SIGNOFF OPEN, 29 checks pass, open only on routing: one corner between two A1 wires (`tile-a1-10`) |
| quad `wml_quad` | SIGNOFF OPEN, 27 checks pass, open only on two `tool:` rows (`quad-route-17`) | SIGNOFF OPEN, 28 checks pass, open on levels (the A1 partition) and the two `tool:` rows; setup, frozen, slew, routing and DRC pass (`quad-a1-8`) |

Neither revision is signed off at every level. A0's partition is signed
off. A0's quad passes every check but the two that signoff 1.6d cannot
judge on abutted feed-through ports, with `make check-feedthroughs-quad`
standing in. One own script fails: `make check-a1-reserve-tile` reads
204.3 ps against the plan's 240 ps. A1's partition meets timing and slew,
and its sign-off is open on one routing fault. A1's quad passes every check but levels, which waits on A1's partition, and the two `tool:` rows. Every open item
is in [signoff/pending](signoff/pending) with its figure and cause. The
release commit is tagged `release-1.4`.

## Targets and results

| target | specification | A0 measured | A1 measured | run |
|---|---|---|---|---|
| core clock, partition | 0.943 ns at SS, setup and hold met | setup +5.6 ps at SS, hold +3.3 ps at FF | setup +4.2 ps at SS, hold +3.2 ps at FF; the patched nets +11.6 ps and +35.6 ps | `tile-route-14`, `tile-a1-10` |
| core clock, quad | 0.943 ns at SS, setup and hold met | setup +7.2 ps at SS, hold +8.4 ps at FF | setup +6.7 ps at SS, hold +7.6 ps at FF; the flag's nets +68.6 ps | `quad-route-17`, `quad-a1-8` |
| clock slew at registers | at most 60 ps at TT | partition 19.6 ps, quad 21.8 ps | partition 19.6 ps | sign-off |
| port skew | within 47.2 ps of the mean arrival | partition 44.3 ps, quad 24.3 ps at SS | partition 44.3 ps | sign-off |
| flat timing across the levels | setup and hold met in both modes | setup +7.2 ps, hold +29.7 ps at SS; hold +7.3 ps at FF in both modes (`make flat-timing`) | not run | `quad-route-17` |
| quad clock against the partitions | within 30 ps (project's check) | 11.5 ps at SS, 14.8 ps at FF (`make check-clock-balance-quad`) | unchanged clock tree | `quad-route-17` |
| throughput per masked tile | at least 0.99 flits per cycle | 0.9945 | 0.9945 | bench `test=workload` |
| staging read to farthest SRAM write | at most 11 cycles | 8 cycles (reference model) | 8 cycles | `python3 model/wml_model.py` |
| partition utilization | 53% | 53% at floorplan | unchanged placement | `tile-route-14` |
| outline | 128.304 x 127.992 um, 266.760 x 307.800 um | as specified (sign-off goal `die_area_um2`) | as A0 (frozen check) | sign-off |
| channels between partitions | at most 12 um | 10.15 um | as A0 | `quad-place-1` |
| SLVT share | at most 35% of cells | partition 2.8%, quad 0.4% of logic cells (`make check-targets-tile`, `-quad`) | no cell changed | `tile-route-14`, `quad-route-17` |
| spare cells | about 3%, within 25 um of any logic, flops on ungated leaves | partition 3.06%, 21.6 um, 90 flops; quad 4.03%, 23.7 um, 21 flops (18 `clk`, 3 `pclk`) (`make check-spares-tile`, `-quad`) | [partition](runs/a1_spares_wml_tile.rst): 30 of 822 gates used; [quad](runs/a1_spares_wml_quad.rst): 22 of 428 gates and 6 of 21 flops | `tile-route-14`, `quad-route-17` |
| A1 changes | at most 30 spare gates each | | unicast first 30 gates; error flag 22 gates and 6 flops | `tile-a1-10`, `quad-a1-8` |
| A1 setup reserve in A0 | 240 ps at SS on the patch nets | 204.3 ps, not met (`make check-a1-reserve-tile` fails) | the remapped patch costs 186.6 ps routed (`tile-a1-7`) | `tile-route-14` |
| GDS XOR below V1 | empty | | empty on 42 (partition) and 43 (quad) layers (`make xor-a1-tile`, `xor-a1-quad`) | `tile-a1-10`, `quad-a1-8` |
| static IR drop | 0.5% partition, 2.5% top, 3% in all | partition 0.399%, quad 0.784%, 1.184% together (`make check-ir-share`) | as A0 | sign-off |
| power | | partition 38.52 mW, quad 233 mW with four partitions (estimates: typical-only SRAM views) | partition 38.52 mW | sign-off |
| line and branch coverage | 90% | partition 100%, 100%; quad 99.8%, 99.6% | passed | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3%, 100%; quad 96.7%, 100% | passed | sign-off |

Slack figures are at SS with 5% OCV and 28 ps of uncertainty. SRAM timing
rests on typical-only views with a 10% derate, so every figure that crosses
an SRAM is an estimate. Runs are listed in [runs/runs.rst](runs/runs.rst)
with a record of each.

## Status

Closed: the specification, the reference model and the protocol models
(`make model`: 43 configurations as expected), the full RTL of both levels
(frozen at ff0ebf0, with the core reset's `pclk` view changed at ecf310d), the testbench, constraints by mode, and the flow from
synthesis to GDS at both levels, each with an ECO stage on the routed
database. A0's partition is signed off. A0's quad passes every sign-off
check that can judge it. A1 is a set of make targets on A0's routed
databases at both levels, equivalent to the A1 RTL at both levels, with an
empty XOR below V1, the spare tables, the spare-cell map
([doc/wml_tile_spares.csv](doc/wml_tile_spares.csv),
[doc/wml_quad_spares.csv](doc/wml_quad_spares.csv)) and the partition pin
order ([doc/wml_tile_pins.csv](doc/wml_tile_pins.csv)), each written by a
script from the databases and held to the rebuilt copy by sign-off.
`make handoff` builds both revisions' views at both levels, listed in
[runs/handoff_a0.csv](runs/handoff_a0.csv) and
[runs/handoff_a1.csv](runs/handoff_a1.csv).

Open (each in [signoff/pending](signoff/pending)):

- two `tool:` rows at the quad, in A0 and A1: the link and PE ports stand
  on the partitions' own pins at the block's edge, so those 5,464 nets
  carry no top-level wire and their port buffer is the partition's own;
  signoff 1.6d reads such a net as unrouted and such a port as unbuffered
  (tried again on `quad-route-17` and `quad-a1-8`). `make check-feedthroughs-quad` stands
  in, and fails on its damaged copy.
- the A1 setup reserve in A0: 204.3 ps on the partition's patch nets
  against the plan's 240 ps, so `make check-a1-reserve-tile` fails. The
  flow's repair works to 240 ps and keeps 204.3 ps.
- A1 of the partition: one routing fault, a corner on M2 between two
  wires that A1 routed (`a1_reserve_gate_4` and the rerouted tie net
  `spare_12_low_b`) beside the tie net's kept pin via, which none of the
  ECO router's five rounds moved. Setup, hold, slew and the DRC deck pass.
- A1 of the quad: the levels check stays open while A1's partition is
  not signed off.

## Tools

The build uses the tools installed on the machine, where they lie:
`signoff` (the project's sign-off command), OpenROAD, Yosys with its built-in
`read_slang`, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The reference model's tests need
Python 3.11 with `pytest`, and `make model` needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest and runs `make ci` |
| `make ci` | model tests, the check by query that no register reads another domain's reset as data (`make check-reset-data`), `signoff` lock, design, bench, mutants and coverage at both levels, the partition's flow through placement, `signoff --early` on both levels, the floorplan check, the four-state reset check and the partition's scan shift simulation |
| `make place-tile`, `make views-tile` | the partition from RTL to a placed database and its abstract and timing views |
| `make place-quad` | the quad from RTL to a placed database, on the partition's views |
| `make final-tile`, `make final-quad` | each level to its final database, GDS and (for the partition) routed views |
| `make signoff` | both levels to GDS, `signoff run` whole at each, then the project's own scripts (hours) |
| `make check-spares-tile`, `make check-targets-tile`, `make check-feedthroughs-quad`, `make check-clock-balance-quad`, `make check-ir-share`, `make flat-timing` | the project's own checks of spare cells, SLVT share, the quad's feed-through ports, the quad's clock against the partitions' registers, the two levels' IR drops added, and flat timing across the levels (each also on a damaged copy, where it must fail) |
| `make signoff-a1` | revision A1 at both levels from A0's routed databases, `signoff run` on each, then the XOR below V1 and the spare tables |
| `make a1-bench`, `make a1-plan` | the A1 bench on the patched copy, and the A1 gate-level patch with its proof on copies of the A0 databases |
| `make handoff-a0`, `make handoff` | the hand-off views of A0, or of both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC by mode, and a manifest in `runs/` |
| `make xor-a1-tile`, `make xor-a1-quad`, `make a1-spare-tables`, `make a1-spare-map`, `make pin-order-tile` | the A1 GDS XOR below V1 (also on a damaged copy, where it must fail), the spare cells used and left, the spare-cell map and the partition pin order |
| `make model` | the Murphi models of the link protocol and the allocator (outside CI) |

Build products go to `build/`, which may be a link to a cache folder. Stages
rerun when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the timing constraints, the design review, the protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the quad testbench and the memory models |
| `model/` | the cycle-level reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: common library, synthesis, scan, and one folder per level |
| `scripts/` | the floorplan check and the project's make targets |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs, their records and the layout pictures |
