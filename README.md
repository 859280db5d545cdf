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

*The quad `wml_quad` routed (run `quad-route-13`, made by `make
build/wml_quad/final.png`): the four mirrored partitions as abstracts, the
spine between the rows with the staging register files in two groups,
the descriptor memories at the west end and the keep-out, and the top's
clock nets with the buffered chains from the hub to the AXI4 registers and
the memories. The partition alone (run `tile-route-11`) is in
[runs/wml_tile_routed.png](runs/wml_tile_routed.png).*

## Targets and results

Latest whole run: `make signoff` from an empty build folder on a clean
checkout at d23bcdb (runs `tile-route-11` and `quad-route-13`,
[runs/closure_11.rst](runs/closure_11.rst)); its sign-off figures are in
runs/signoff.csv. The partition is SIGNOFF PASS (29 checks, setup +5.6 ps
at SS, hold +3.3 ps at FF). The quad is SIGNOFF FAIL on clock slew at TT
(73.5 ps against 60 ps on three descriptor queue register clock pins) with
every other check passing (setup +10.5 ps, hold +5.3 ps) and parasitics and
electrical open on their two `tool:` rows. Every own script passes except
the A1 reserve (204.3 ps against 240 ps). The table below still gives the
earlier runs' figures where this run has not replaced them. Revision A1 has
no signed-off figures yet (see Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 0.943 ns at SS, setup and hold met | setup +2.1 ps at SS, hold +3.9 ps at FF (sign-off on the routed GDS) | `tile-route-9` |
| core clock, quad | 0.943 ns at SS, setup and hold met | setup +5.2 ps at SS, hold +9.4 ps at FF (sign-off on the routed GDS); every memory input pin holds by 11.7 ps or more | `quad-route-10` |
| throughput per masked tile | at least 0.99 flits per cycle | 0.9945 | bench `test=workload` |
| staging read to farthest SRAM write | at most 11 cycles | 8 cycles (reference model) | `python3 model/wml_model.py` |
| partition utilization | 53% | 53% at floorplan, 55.1% placed | `tile-route-7` |
| outline | 128.304 x 127.992 um, 266.760 x 307.800 um | as specified (sign-off goal `die_area_um2`) | `tile-route-9`, `quad-route-9` |
| channels between partitions | at most 12 um | 10.15 um | `quad-place-1` |
| SLVT share | at most 35% of cells | partition 1.9%, quad 0.4% of logic cells (`make check-targets-tile`, `make check-targets-quad`) | `tile-route-9`, `quad-route-10` |
| spare cells | about 3%, within 25 um of any logic, flops on ungated leaves | partition 3.02%, 21.7 um, 90 flops on ungated leaves; quad 4.07%, 23.1 um, 22 flops on ungated leaves (19 on `clk`, 3 on `pclk`), each on the signed-off database (`make check-spares-tile`, `make check-spares-quad`) | `tile-route-9`, `quad-route-10` |
| port skew | within 47.2 ps of the mean arrival | partition 31.7 ps; quad 26.6 ps at SS, 17.2 ps at TT, 13.0 ps at FF (52.1 ps at SS in `quad-route-9`) | sign-off |
| flat timing across the levels | setup and hold met | met in both modes at SS and FF: func setup +5.2 ps, hold +29.8 ps at SS, +5.5 ps at FF; shift setup +38.3 ps, hold +5.5 ps at FF (`make flat-timing`); `quad-route-10` missed func hold at FF by 2.4 ps | `quad-route-11` |
| line and branch coverage | 90% | partition 100%, 100%; quad 99.8%, 99.2% | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3%, 100%; quad 96.7%, 100% | sign-off |
| A1 unicast-first patch | at most 30 spare gates | 25 gates, 3 to 4 levels; routed and extracted -33.0 ps of setup with the nearest spares (`tile-a1-2`), -96.2 ps with spares chosen clear of facing tie vias (`tile-a1-3`) | `tile-a1-2`, `tile-a1-3` |
| A1 setup reserve in A0 | 240 ps kept by the flow since e1a08a0 (190 ps before; the patch cost 230 ps routed) | 197.3 ps on input 2's paths under the 190 ps bound | `tile-route-9` (`make check-a1-reserve-tile`) |
| static IR drop | 0.5% partition, 2.5% top, 3% in all | partition 0.37%, quad 0.78% (`quad-route-10`), 1.157% added in `quad-route-9` (`make check-ir-share`) | sign-off |
| power | | partition 38.4 mW, quad 232.6 mW with four partitions (`quad-route-9`; estimates: typical-only SRAM views) | sign-off |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks (`tile-route-9`); quad SIGNOFF OPEN, 28 checks pass, open only on its two `tool:` rows (`quad-route-11`: setup +5.2 ps, hold +5.5 ps, port skew 20.1 ps at worst, power 232.5 mW). Before it, `quad-route-10`: SIGNOFF FAIL, 25 checks pass: clocks fails only on the three port skew rows of `signoff/pending` that this run made stale (since removed), levels and record because the run's build folder held no sign-off report of the partition, so its GDS counted as not judged and the partitions' power was left out (78.9 mW); parasitics and electrical are open on their `tool:` rows | `tile-route-9`, `quad-route-11`, `quad-route-10` |

Slack figures are at SS with 5% OCV and 28 ps of uncertainty. SRAM timing
rests on typical-only views with a 10% derate, so every figure that crosses
an SRAM is an estimate. Runs are listed in [runs/runs.rst](runs/runs.rst)
with a record of each.

## Status

Closed: the specification, the reference model and the protocol models,
the full RTL of both levels (frozen at ff0ebf0), the testbench, constraints
by mode, and the flow from synthesis to GDS at both levels, each with an ECO
stage on the routed database that swaps thresholds, adds delay cells in up
to three passes, reroutes only the changed nets and swaps for setup once
more at the end. The partition is signed off (`tile-route-9`, SIGNOFF PASS).
The quad's port skew is closed by a clock tree of its own for the AXI4
port registers, and the quad now passes setup, hold, slew and port skew in
sign-off (`quad-route-10`). Every own script passes on the signed-off
databases and fails on its damaged copy (scan shift of all 36 chains, the
four-state reset check, spares, SLVT share, A1 reserve, feed-throughs,
clock balance, IR share), and flat timing passes on `quad-route-11`.

What is open:

- a run of the quad on the present partition. `quad-route-11`, with the
  tree balanced against the midpoint of the partitions' insertion, reads
  SIGNOFF OPEN (28 checks pass, open only on the two `tool:` rows below:
  setup +5.2 ps at SS, hold +5.5 ps at FF, port skew 16.4 to 20.1 ps) and
  passes `make flat-timing` in both modes at SS and FF. It sits on the
  placement of `quad-route-9` and the views of `tile-route-9`, before the
  two tie nets.
- two `tool:` rows, tried again on `quad-route-9`: the quad's link and PE
  ports stand on the partitions' own pins at the block's edge, so those
  5,464 nets carry no top-level wire and their port buffer is the
  partition's own; signoff 1.6d reads such a net as unrouted and such a
  port as unbuffered. `make check-feedthroughs-quad` stands in (it fails on
  its damaged copy).
- a run from an empty build folder. It is under way on the two tie nets,
  the 240 ps reserve and the balanced tree, and takes longer than a
  session on this machine.

Revision A1 is in progress and not signed off. The A1 bench passes all
twelve runs on the A1 RTL and its new tests fail on the A0 RTL, the model
has the A1 rule and the error flag, and `make handoff` and the A1 checks
(GDS XOR below V1, spare tables and map) are written. On `tile-route-9`
the patch takes 25 spare gates and routes with no VIA12 of the router's
own, but misses setup: -33.0 ps with the nearest spares (`tile-a1-2`),
where sign-off's routing check also fails on 12 end-of-line faults between
A0 vias of two inputs that shared a tie net, and -96.2 ps with spares
chosen clear of such pairs (`tile-a1-3`). Both causes lie in A0, which has
changed: the spare inputs take two tie nets in turn along each row, so A0's
router keeps their vias apart, and the partition keeps 240 ps of setup for
the patch, which cost 230 ps routed. The XOR of A0's and A1's partition GDS
below V1 is empty on `tile-a1-2`, and sign-off's frozen check passes on it.
The partition pin order is in [doc/wml_tile_pins.csv](doc/wml_tile_pins.csv),
written by `make pin-order-tile` from `tile-route-9`. The quad's A1, the
A1 sign-offs, the spare tables and map, the hand-off views and release 1.0
have not run.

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
| `make ci` | model tests, `signoff` lock, design, bench, mutants and coverage at both levels, the partition's flow through placement, `signoff --early` on both levels, the floorplan check, the four-state reset check and the partition's scan shift simulation |
| `make place-tile`, `make views-tile` | the partition from RTL to a placed database and its abstract and timing views |
| `make place-quad` | the quad from RTL to a placed database, on the partition's views |
| `make final-tile`, `make final-quad` | each level to its final database, GDS and (for the partition) routed views |
| `make signoff` | both levels to GDS, `signoff run` whole at each, then the project's own scripts (hours) |
| `make check-spares-tile`, `make check-targets-tile`, `make check-feedthroughs-quad`, `make check-clock-balance-quad`, `make check-ir-share`, `make flat-timing` | the project's own checks of spare cells, SLVT share, the quad's feed-through ports, the quad's clock against the partitions' registers, the two levels' IR drops added, and flat timing across the levels (each also on a damaged copy, where it must fail) |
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
