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

*The quad `wml_quad` routed (run `quad-route-7`, made by `make
build/wml_quad/final.png`): the four mirrored partitions as abstracts, the
spine between the rows with the staging register files in two groups,
the descriptor memories at the west end and the keep-out, and the top's
clock nets. The partition alone (run `tile-route-8`) is in
[runs/wml_tile_routed.png](runs/wml_tile_routed.png).*

## Targets and results

Revision A0. The partition's figures come from the latest `make signoff`,
started from an empty build folder at 202ceda with the final stage of
f94d82d (run `tile-route-8`, [runs/closure_8.rst](runs/closure_8.rst)). The
quad of that run did not reach sign-off, so the quad's figures come from
the one before, at 36cfb2b (`quad-route-7`,
[runs/closure_7.rst](runs/closure_7.rst)). The README's other text is at
the commit that records them. Revision A1 has no routed figures yet (see
Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 0.943 ns at SS, setup and hold met | setup -0.26 ps at SS on one endpoint, a miss (+2.4 ps in `tile-route-7`), hold +3.9 ps at FF (sign-off on the routed GDS) | `tile-route-8` |
| core clock, quad | 0.943 ns at SS, setup and hold met | setup +5.0 ps at SS, hold +3.3 ps at FF (sign-off on the routed GDS); every memory input pin holds by 26.6 ps or more | `quad-route-7` |
| throughput per masked tile | at least 0.99 flits per cycle | 0.9945 | bench `test=workload` |
| staging read to farthest SRAM write | at most 11 cycles | 8 cycles (reference model) | `python3 model/wml_model.py` |
| partition utilization | 53% | 53% at floorplan, 55.1% placed | `tile-route-7` |
| outline | 128.304 x 127.992 um, 266.760 x 307.800 um | as specified (sign-off goal `die_area_um2`) | `tile-route-7`, `quad-route-7` |
| channels between partitions | at most 12 um | 10.15 um | `quad-place-1` |
| SLVT share | at most 35% of cells | partition 1.9%, quad 1.8% of logic cells (`make check-targets-tile`, `make check-targets-quad`) | `tile-route-8`, `quad-route-7` |
| spare cells | about 3%, within 25 um of any logic, flops on ungated leaves | partition 3.02%, 21.7 um, 90 flops on ungated leaves; quad 4.20%, 23.3 um, 22 flops on ungated leaves (`make check-spares-quad` on the signed-off database) | `tile-route-8`, `quad-route-7` |
| port skew | within 47.2 ps of the mean arrival | partition 31.7 ps (`tile-route-8`), quad 65.0 ps at SS on one spare flop, a miss (the other 305 port registers within the bar) | sign-off |
| flat timing across the levels | setup and hold met | setup met in both modes; hold met at the partitions' link inputs (-45.7 ps in `quad-route-6`), missed at the top's AXI4 read-data inputs, -19.0 ps at FF and -0.1 ps at SS in func, -7.4 ps at FF in shift (see the record) | `quad-route-7` (`make flat-timing`) |
| line and branch coverage | 90% | partition 100%, 100%; quad 99.8%, 99.2% | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3%, 100%; quad 96.7%, 100% | sign-off |
| A1 unicast-first patch | at most 30 spare gates | 25 gates, 3 to 4 levels, costs 166 to 184 ps | `make a1-plan` on copies of `tile-route-1` |
| A1 setup reserve in A0 | at least 150 ps (plan), 190 ps kept by the flow | 197.3 ps on input 2's paths (159.3 ps in `tile-route-7`) | `tile-route-8` (`make check-a1-reserve-tile`) |
| static IR drop | 0.5% partition, 2.5% top, 3% in all | partition 0.37%, quad 0.78%, 1.157% added (`make check-ir-share`) | sign-off |
| power | | partition 38.4 mW, quad 232.3 mW with four partitions (estimates: typical-only SRAM views) | sign-off |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF FAIL on slack alone, 28 checks pass (`tile-route-8`; `tile-route-7` passed); quad SIGNOFF FAIL: 25 checks pass; electrical (slew) and clocks (port skew) fail on the misses below, slack only on two pending rows that this run made stale, record on the moved cell area and wire length (recorded since); parasitics open on its `tool:` row | `tile-route-8`, `quad-route-7` |

Slack figures are at SS with 5% OCV and 28 ps of uncertainty. SRAM timing
rests on typical-only views with a 10% derate, so every figure that crosses
an SRAM is an estimate. Runs are listed in [runs/runs.rst](runs/runs.rst)
with a record of each.

## Status

Closed: the specification, the reference model and the protocol models,
the full RTL of both levels (frozen at ff0ebf0), the testbench, constraints
by mode, and the flow from synthesis to GDS at both levels, each with an ECO
stage on the routed database that swaps thresholds, adds delay cells in up
to three passes and reroutes only the changed nets. The partition was
signed off in `tile-route-7`; its rebuild in `tile-route-8` keeps the A1
reserve (197.3 ps) and misses setup on one endpoint by 0.26 ps (below).
The partition's outer link inputs now hold against
data 65 ps early, which closed the flat analysis's hold misses at the link
inputs (-45.7 ps before). The quad's spares are 4.20% of its cell area, and
its memories' input pins hold by 26.6 ps or more at either corner.

Neither level is signed off now. The misses stand in `signoff/pending`
with their figures and causes:

- partition setup (`tile-route-8`): a done-report input 0.26 ps short at
  SS, through two delay cells that the ECO stage's hold pass added after
  its setup swaps. The stage now swaps for setup once more after the hold
  passes (7a5c2e5), which gave +5.5 ps on a copy of that run's database;
  the partition has not been rebuilt with it.
- quad setup (`quad-route-8`, not signed off): the 30 ps hold budget at
  the AXI4 inputs took three or four delay cells on each read-data bit,
  and detailed routing read -24.1 ps there, since the beat registers sit
  60 ps after the quad's mean arrival at FF and 41 ps before it at SS. The
  ECO stage's threshold swaps brought the flow to +5.1 ps.
- slew (`quad-route-7`): one select net that a BUFx10 drives to 64 gates in the spine
  breaks the 0.32 ns limit at its far loads (0.333 ns at FF, 0.321 ns at
  SS), and one beat register drives 70 um to its beat-data chain (0.328 ns
  at SS). The quad's ECO stage now splits any net still over 310 ps on its
  extraction.
- port skew (`quad-route-7`): one spare scan flop whose scan enable comes from the
  `scan_en` port, so that it counts as a port register, hangs on a spine
  leaf 65 ps after the mean arrival (at most 47.15 ps).
- flat timing (`make flat-timing`, an own script, on `quad-route-7`): hold at the top's AXI4
  read-data inputs, -19.0 ps at FF. The flat budget counts from the whole
  quad's mean arrival, and the top's registers sit 25 ps after it.

Hold now passes at both levels; the quad's ECO stage closed the descriptor
memory's 3.6 ps miss.

The two `tool:` rows stand as before: the quad's link and PE ports stand on
the partitions' own pins at the block's edge, so those 5,464 nets carry no
top-level wire and their port buffer is the partition's own; signoff 1.6d
still reads such a net as unrouted and such a port as unbuffered, and `make
check-feedthroughs-quad` stands in (it fails on its damaged copy).

The slew, port-skew and flat-timing rows are `quad-route-7`'s: the fixes
for them (a slew pass in the quad's ECO stage, no top chain that begins or
ends on a spare flop, the AXI4 hold budget) are in `quad-route-8`, whose
sign-off has not run.

Revision A1 is in progress and not signed off: the A1 bench passes all
twelve runs on the A1 RTL and its new tests fail on the A0 RTL, the model
has the A1 rule and the error flag, and `make handoff` and the A1 checks
(GDS XOR below V1, spare tables and map, partition pin order) are written.
`make a1-tile` on `tile-route-8` mapped the patch onto 25 spare gates,
every one with the access stub that A0's final stage now draws on each
spare output, and its scratch routing stopped with 8 end-of-line faults
between changed nets at A0's pin vias (`tile-a1-1`). The quad's A1 has not
run on a routed quad of the present flow.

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
