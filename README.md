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

![wml_tile routed](runs/wml_tile_routed.png)

*The partition `wml_tile` routed (run `tile-route-3`, made by `make
build/wml_tile/final.png`): four 256 x 128 SRAMs along the outer edge, the
router band along the spine edge, and the clock nets.*

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, partition | 0.943 ns, setup and hold met | setup -6.1 ps (2 endpoints), hold -1.4 ps at FF (2 endpoints), sign-off on the routed GDS | `tile-route-3` |
| core clock at SS, partition, next netlist | | setup +17.4 ps, hold +6.9 ps at global route (flow estimate) | `tile-route-4` |
| core clock at SS, quad | 0.943 ns | setup -16.8 ps at global route, every miss a feed-through input into the partitions, the top's own paths +11.9 ps; after detailed routing -36.4 ps on the flow's constraints, worst on `scan_en` into APB registers, which the flow leaves free and sign-off's modes hold constant; hold +7.8 ps | `quad-route-3` |
| throughput per masked tile | at least 0.99 flits per cycle | 0.9945 | bench `test=workload` |
| staging read to farthest SRAM write | at most 11 cycles | 8 cycles (reference model) | `python3 model/wml_model.py` |
| partition utilization | 53% | 53% at floorplan, 54.9% placed, 60.6% routed | `tile-route-3` |
| channels between partitions | at most 12 um | 10.15 um | `quad-place-1` |
| SLVT share | at most 35% of cells | partition 1.8% routed, quad 0.3% at global route (stage reports) | `tile-route-3`, `quad-route-3` |
| spare cells | about 3%, within 25 um of any logic, flops on ungated leaves | partition 3.34%, 22.0 um, 88 flops on ungated `clk` leaves | `tile-route-2` (`make check-spares-tile`) |
| port skew, partition | within 47.2 ps of the mean arrival | 51.9 ps (96 outer east-west output registers) | `tile-route-3` |
| partition registers against the top's | balanced | 8.1 ps early at SS, partition clock pins within 1.2 ps of each other | `quad-route-3` clock report |
| line and branch coverage | 90% | partition 100%, 100% | `tile-route-3` sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 90% (the three survivors proven equivalent), 100% | `tile-route-3` sign-off |
| A1 unicast-first patch | at most 30 spare gates | 25 gates, 3 to 4 levels, costs 166 to 184 ps | `make a1-plan` on copies of `tile-route-1` |
| static IR drop | 0.5% partition, 2.5% top | partition 0.75% VDD, 0.84% VSS | `tile-route-3` |
| power | | partition 38.3 mW, quad 78.4 mW (estimates: typical-only SRAM views) | `tile-route-3`, `quad-route-1` |
| sign-off | SIGNOFF PASS at both levels | not signed off: partition open on slack, clocks, electrical, ir and record, with 23 checks passing on their items (size, rtl, equiv, gatesim and structure on a second run); the quad of `quad-route-3` reached its final database, not yet signed off | `tile-route-3` |

Slack figures are at SS with 5% OCV and 28 ps of uncertainty. SRAM timing
rests on typical-only views with a 10% derate, so every figure that crosses
an SRAM is an estimate. Runs are listed in [runs/runs.rst](runs/runs.rst)
with a record of each.

## Status

Closed: the specification, the reference model and the protocol models
(including the four-packet deadlock case across two quads), the full RTL of
both levels, the testbench (twelve runs, all passing, with arbitration order
checked at every router and done output), constraints by mode, and the flow
from synthesis to GDS at both levels, including a timing ECO stage on the
routed partition.

Not signed off. The partition's third routed run
([runs/tile_route_3.rst](runs/tile_route_3.rst)) leaves four endpoints a
few picoseconds short, port skew 4.7 ps over, 15 slew pins 5 ps over and
the IR drop over the partition's share, each in `signoff/pending` with its
figure. The ECO stage swaps thresholds only, because a routed repair
stalled in detailed routing. RTL freeze is not declared: the run called
for two RTL changes, the input buffers' clock-gate enables without the
route decode (the setup miss) and the arbiters' order tables as constants
(sign-off's RTL check ran out of memory on the old form), and run
`tile-route-4` is to show them routed. Also open: the quad's whole
sign-off on the routed partition, flat timing across both levels, and the
A1 sign-off runs.

The quad's link and PE ports stand on the partitions' own pins at the
block's edge, so those nets carry no top-level wire and their port buffer
is the partition's own. `make check-feedthroughs-quad` checks both on the
routed quad and the partition's routed netlist; it passed on run
`quad-route-3` (5,464 ports) and failed on its damaged copies.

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
| `make ci` | model tests, `signoff` lock, design, bench and mutants at both levels, the partition's flow through placement, `signoff --early` on both levels, the floorplan check, the four-state reset check and the partition's scan shift simulation |
| `make place-tile`, `make views-tile` | the partition from RTL to a placed database and its abstract and timing views |
| `make place-quad` | the quad from RTL to a placed database, on the partition's views |
| `make final-tile`, `make final-quad` | each level to its final database, GDS and (for the partition) routed views |
| `make signoff` | both levels to GDS, `signoff run` whole at each, then the project's own scripts (hours) |
| `make check-spares-tile`, `make check-targets-tile`, `make check-feedthroughs-quad`, `make flat-timing` | the project's own checks of spare cells, SLVT share, the quad's feed-through ports and flat timing across the levels (each also on a damaged copy, where it must fail) |
| `make a1-bench`, `make a1-plan` | the A1 bench on the patched copy, and the A1 gate-level patch with its proof on copies of the A0 databases |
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
