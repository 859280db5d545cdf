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

*The quad `wml_quad` routed (run `quad-route-9`, made by `make
build/wml_quad/final.png`): the four mirrored partitions as abstracts, the
spine between the rows with the staging register files in two groups,
the descriptor memories at the west end and the keep-out, and the top's
clock nets. The partition alone (run `tile-route-9`) is in
[runs/wml_tile_routed.png](runs/wml_tile_routed.png).*

## Targets and results

Revision A0. The figures come from one `make signoff` (THREADS=8,
SIGNOFF_JOBS=4) in the build folder of `tile-route-8`, started at 4d53559:
the partition's stages ran again from its ECO stage (`tile-route-9`) and
the quad's from synthesis at 9daef21 (`quad-route-9`), see
[runs/closure_9.rst](runs/closure_9.rst). It is not a run from an empty
build folder, which takes about seven hours on this machine. The README's
other text is at the commit that records them. Revision A1 has no signed-off
figures yet (see Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 0.943 ns at SS, setup and hold met | setup +2.1 ps at SS, hold +3.9 ps at FF (sign-off on the routed GDS) | `tile-route-9` |
| core clock, quad | 0.943 ns at SS, setup and hold met | setup +4.7 ps at SS, hold +5.8 ps at FF (sign-off on the routed GDS); every memory input pin holds by 15.5 ps or more | `quad-route-9` |
| throughput per masked tile | at least 0.99 flits per cycle | 0.9945 | bench `test=workload` |
| staging read to farthest SRAM write | at most 11 cycles | 8 cycles (reference model) | `python3 model/wml_model.py` |
| partition utilization | 53% | 53% at floorplan, 55.1% placed | `tile-route-7` |
| outline | 128.304 x 127.992 um, 266.760 x 307.800 um | as specified (sign-off goal `die_area_um2`) | `tile-route-9`, `quad-route-9` |
| channels between partitions | at most 12 um | 10.15 um | `quad-place-1` |
| SLVT share | at most 35% of cells | partition 1.9%, quad 1.0% of logic cells (`make check-targets-tile`, `make check-targets-quad`) | `tile-route-9`, `quad-route-9` |
| spare cells | about 3%, within 25 um of any logic, flops on ungated leaves | partition 3.02%, 21.7 um, 90 flops on ungated leaves; quad 3.99%, 23.1 um, 22 flops on ungated leaves (19 on `clk`, 3 on `pclk`), each on the signed-off database (`make check-spares-tile`, `make check-spares-quad`) | `tile-route-9`, `quad-route-9` |
| port skew | within 47.2 ps of the mean arrival | partition 31.7 ps; quad 52.1 ps at SS, a miss, on the AXI4 read-data beat registers (97 of 306 port registers over) | sign-off |
| flat timing across the levels | setup and hold met | met in both modes at SS and FF: func setup +5.1 ps, hold +29.8 ps at SS, +5.8 ps at FF; shift setup +34.3 ps, hold +5.8 ps at FF (`make flat-timing`) | `quad-route-9` |
| line and branch coverage | 90% | partition 100%, 100%; quad 99.8%, 99.2% | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3%, 100%; quad 96.7%, 100% | sign-off |
| A1 unicast-first patch | at most 30 spare gates | 25 gates, 3 to 4 levels, estimate +2.7 ps of setup after the patch | `tile-a1-2` |
| A1 setup reserve in A0 | at least 150 ps (plan), 190 ps kept by the flow | 197.3 ps on input 2's paths | `tile-route-9` (`make check-a1-reserve-tile`) |
| static IR drop | 0.5% partition, 2.5% top, 3% in all | partition 0.37%, quad 0.78%, 1.157% added (`make check-ir-share`) | sign-off |
| power | | partition 38.4 mW, quad 232.6 mW with four partitions (estimates: typical-only SRAM views) | sign-off |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks (`tile-route-9`); quad SIGNOFF FAIL, 26 checks pass: electrical fails only on six slew rows of `signoff/pending` that this run made stale (since removed) and is open on its `port_buffers` tool row, clocks is open on port skew (a miss) and parasitics on its tool row | `tile-route-9`, `quad-route-9` |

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
more at the end. The partition is signed off (`tile-route-9`, SIGNOFF PASS)
with the A1 reserve kept at 197.3 ps. At the quad, setup, hold, slew and
flat timing across the levels now pass, the spares are 3.99% of its cell
area, and every own script passes on the signed-off databases and fails on
its damaged copy (scan shift of all 36 chains, the four-state reset check,
spares, SLVT share, A1 reserve, feed-throughs, clock balance, IR share, flat
timing).

The quad is not signed off. What stands in `signoff/pending`:

- port skew at the quad (`quad-route-9`): the AXI4 read-data beat
  registers are the worst port registers, about 50 ps after the mean
  arrival of the quad's port registers at every corner (52.1 ps at SS
  against 47.15 ps). The fix belongs in the top's clock tree, whose leaves
  for the beat registers are to reach them at the mean.
- two `tool:` rows, tried again on `quad-route-9`: the quad's link and PE
  ports stand on the partitions' own pins at the block's edge, so those
  5,464 nets carry no top-level wire and their port buffer is the
  partition's own; signoff 1.6d reads such a net as unrouted and such a
  port as unbuffered. `make check-feedthroughs-quad` stands in (it fails on
  its damaged copy). No other port is unbuffered, so `scan_out[32]` to
  `scan_out[35]` are buffered.

Revision A1 is in progress and not signed off: the A1 bench passes all
twelve runs on the A1 RTL and its new tests fail on the A0 RTL, the model
has the A1 rule and the error flag, and `make handoff` and the A1 checks
(GDS XOR below V1, spare tables and map) are written. `make a1-tile` on
`tile-route-9` mapped the patch onto 25 spare gates with access stubs and
routed it in five rounds with no VIA12 of the router's own (`tile-a1-2`).
Routed and extracted, the patched nets read -33.0 ps of setup at SS and
+17.6 ps of hold at FF, so A1 misses setup: the patch costs about 230 ps
against the 197.3 ps that A0 keeps, where the estimate before routing was
+2.7 ps. The XOR of A0's and A1's partition GDS below V1 is empty (`make
xor-a1-tile`), and sign-off's frozen check passes on A1, but its routing
check fails on 24 faults, 12 of them end-of-line faults on M2 between A0
pin vias of two inputs that shared a tie net in A0 and now carry different
nets. The patch's choice of spares must avoid such pairs. The partition pin order is in
[doc/wml_tile_pins.csv](doc/wml_tile_pins.csv), written by `make
pin-order-tile` from `tile-route-9`. The quad's A1, the A1 sign-offs, the
spare tables and map, the hand-off views and release 1.0 have not run.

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
