Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 28 ps of uncertainty; placement runs use
ideal clocks, so hold is not judged there. Area is standard-cell area
(taps, spares and repair buffers included) with the die outline.

===============  ========  ========  ==============  ==========  =======  =====  ========  ===  =================================
run              commit    level     stage reached   WNS ps      TNS ps   hold   overflow  DRC  area
===============  ========  ========  ==============  ==========  =======  =====  ========  ===  =================================
tile-alloc-0     5fe9267   wml_tile  global place    0 (3)       n/a      n/a    n/a       n/a  scratch placement, 130 x 130 um
tile-alloc-1     (4)       wml_tile  global place    +11         0        n/a    n/a       n/a  scratch placement, 126 x 126 um
tile-place-ci    afb4bde   wml_tile  detail place    +10.1       0        n/a    0 (1)     n/a  3,088 um2 cells, 127.9 x 128.0 um
quad-place-1     afb4bde   wml_quad  detail place    +71.6       0        n/a    0 (2)     n/a  1,389 um2 cells, 266.8 x 307.8 um
tile-route-1     c9e27ad   wml_tile  GDS, sign-off   -9.7 (5)    -13.7    -4.6   0         0    3,614 um2 cells, 127.9 x 128.0 um
quad-route-1     c9e27ad   wml_quad  GDS, sign-off   -54.1 (6)   -115.1   -126   0         0    1,665 um2 cells, 266.8 x 307.8 um
tile-route-2     2686dec   wml_tile  global route    +12.9 (7)   0        -2.4   0         n/a  3,765 um2 cells, 127.9 x 128.0 um
tile-route-3     67460c2   wml_tile  GDS, sign-off   -6.1 (8)    -11.4    -1.4   0         0    4,040 um2 cells, 127.9 x 128.0 um
quad-route-2     91dec3d   wml_quad  clock (9)       n/a         n/a      n/a    n/a       n/a  stopped: CTS-0056
quad-route-3     3303869   wml_quad  GDS, sign-off   -6.0 (10)   -23.1    +7.8   0         0    1,683 um2 cells, 266.8 x 307.8 um
tile-route-4     f7449ae   wml_tile  global route    +17.4 (11)  0        +6.9   0         n/a  4,012 um2 cells, 127.9 x 128.0 um
tile-route-5     51d5571   wml_tile  GDS, sign-off   +2.5 (12)   0        -1.3   0         0    3,956 um2 cells, 128.3 x 128.0 um
tile-route-5e    16b1441   wml_tile  GDS, sign-off   (13)        0        +4.9   0         0    3,956 um2 cells, 128.3 x 128.0 um
quad-route-5     bba4f19   wml_quad  global route    (14)        n/a      n/a    5,786     n/a  stopped: GRT-0116
quad-route-5r    1776676   wml_quad  global route    +11.6 (15)  0        -24.4  0         380  1,754 um2 cells, 266.8 x 307.8 um
quad-route-5s    b562e24   wml_quad  GDS, sign-off   +5.0 (16)   0        +3.9   0         0    1,646 um2 cells, 266.8 x 307.8 um
quad-route-5t    c11e799   wml_quad  final           +5.0 (17)   0        +11.0  0         0    1,652 um2 cells at global route
tile-route-6     64764af   wml_tile  GDS, sign-off   +2.6 (18)   0        +3.8   0         0    3,956 um2 cells, 128.3 x 128.0 um
quad-route-6     b562e24   wml_quad  GDS, sign-off   +5.25 (19)  0        -3.6   0         0    1,640 um2 cells, 266.8 x 307.8 um
tile-route-7     36cfb2b   wml_tile  GDS, sign-off   +2.4 (20)   0        +4.5   0         0    4,026 um2 cells, 128.3 x 128.0 um
quad-route-7a    8541219   wml_quad  GDS             +5.2 (21)   0        -6.4   0         0    1,601 um2 cells, 266.8 x 307.8 um
quad-route-7b    41bc285   wml_quad  global route    (22)        n/a      n/a    3,744     n/a  stopped: GRT-0116
quad-route-7c    c0209aa   wml_quad  detailed route  +11.4 (23)  0        -3.5   0         0    1,594 um2 cells, 266.8 x 307.8 um
quad-route-7     36cfb2b   wml_quad  GDS, sign-off   +5.0 (24)   0        +3.3   0         0    1,519 um2 cells, 266.8 x 307.8 um
tile-route-8     f94d82d   wml_tile  GDS, sign-off   -0.3 (25)   -0.3     +3.9   0         0    4,024 um2 cells, 128.3 x 128.0 um
quad-route-8     8c054bc   wml_quad  ECO (26)        +5.1        0        +4.2   0         0    1,639 um2 cells, 266.8 x 307.8 um
tile-a1-1        9071289   wml_tile  A1 routing      (27)        n/a      n/a    n/a       8    25 spare gates on tile-route-8
tile-route-9     4d53559   wml_tile  GDS, sign-off   +2.1 (28)   0        +3.9   0         0    4,024 um2 cells, 128.3 x 128.0 um
quad-route-9     9daef21   wml_quad  GDS, sign-off   +4.7 (29)   0        +5.8   0         0    1,576 um2 cells, 266.8 x 307.8 um
tile-a1-2        1391eac   wml_tile  A1 extracted    -33.0 (30)  n/a      +17.6  n/a       25   25 spare gates on tile-route-9
quad-route-10a   (31)      wml_quad  clock           n/a         n/a      n/a    n/a       n/a  stopped: AXI4 tree 42 ps late
quad-route-10b   (31)      wml_quad  global route    -50.6       n/a      -92.8  n/a       n/a  stopped: GRT-0116
quad-route-10    67df585   wml_quad  GDS, sign-off   +5.2 (32)   0        +9.4   0         0    1,546 um2 cells, 266.8 x 307.8 um
tile-a1-3        4db80de   wml_tile  A1 extracted    -96.2 (33)  n/a      +22.9  n/a       12   25 spare gates on tile-route-9
quad-route-11    (34)      wml_quad  GDS, sign-off   +5.2 (34)   0        +5.5   0         0    1,614 um2 cells, 266.8 x 307.8 um
tile-route-10    c7532b2   wml_tile  GDS, sign-off   +5.6 (35)   0        +3.3   0         0    4,036 um2 cells, 128.3 x 128.0 um
quad-route-12    c7532b2   wml_quad  GDS             +8.8 (35)   0        +5.3   0         0    sign-off lost with the machine
tile-route-11    d23bcdb   wml_tile  GDS, sign-off   +5.6 (36)   0        +3.3   0         0    4,036 um2 cells, 128.3 x 128.0 um
quad-route-13    d23bcdb   wml_quad  GDS, sign-off   +10.5 (36)  0        +5.3   0         0    1,532 um2 cells, 266.8 x 307.8 um
tile-route-12    25adbc8   wml_tile  GDS, sign-off   +5.6 (37)   0        +3.3   0         0    4,036 um2 cells, 128.3 x 128.0 um
quad-route-14a   25adbc8   wml_quad  GDS, sign-off   +10.5 (37)  0        +5.3   0         0    1,532 um2 cells, 266.8 x 307.8 um
tile-a1-4        61df856   wml_tile  A1 sign-off     -19.4 (38)  -53.1    +3.3   n/a       19   25 spare gates on tile-route-12
quad-route-14    0e8a04c   wml_quad  GDS, sign-off   +6.0 (39)   0        +5.1   0         0    1,557 um2 cells, 266.8 x 307.8 um
quad-a1-1        61df856   wml_quad  A1 sign-off     +6.3 (40)   0        +5.1   n/a       9    25 spare cells on quad-route-14
quad-route-15    3ee2e30   wml_quad  GDS, sign-off   +9.5 (41)   0        +12.8  0         0    1,531 um2 cells, 266.8 x 307.8 um
quad-a1-2        3ee2e30   wml_quad  A1 sign-off     +9.4 (42)   0        +12.8  n/a       7    25 spare cells on quad-route-15
tile-a1-5        6bdcb8d   wml_tile  A1 sign-off     -19.4 (43)  -53.1    +3.3   n/a       15   25 spare gates on tile-route-12
quad-a1-3        6bdcb8d   wml_quad  A1 sign-off     +9.4 (43)   0        +12.8  n/a       1    25 spare cells on quad-route-15
tile-a1-6        (44)      wml_tile  A1 routing      n/a (44)    n/a      n/a    n/a       n/a  30 spare gates on tile-route-12
tile-a1-7        (45)      wml_tile  A1 sign-off     +4.3 (45)   0        +3.2   n/a       14   30 spare gates on tile-route-12
quad-a1-4        (45)      wml_quad  A1 sign-off     +9.4 (45)   0        +12.8  n/a       0    25 spare cells on quad-route-15
tile-a1-8        c298a9c   wml_tile  A1 sign-off     +4.2 (46)   0        +3.2   n/a       1    30 spare gates on tile-route-12
quad-a1-5        c298a9c   wml_quad  A1 sign-off     +9.4 (46)   0        +12.8  n/a       1    25 spare cells on quad-route-15
tile-route-13    ecf310d   wml_tile  GDS, sign-off   +5.6 (47)   0        +3.3   0         0    4,036 um2 cells, 128.3 x 128.0 um
quad-route-16    1ffd85f   wml_quad  GDS, sign-off   +6.2 (48)   0        +8.0   0         0    1,550 um2 cells, 266.8 x 307.8 um
tile-a1-9        1ffd85f   wml_tile  A1 sign-off     +4.2 (49)   0        +3.2   n/a       1    30 spare gates on tile-route-13
quad-a1-6        1ffd85f   wml_quad  A1 sign-off     -4.6 (50)   -4.6     +8.0   n/a       0    25 spare cells on quad-route-16
tile-route-14    4324e00   wml_tile  GDS, sign-off   +5.6 (51)   0        +3.3   0         0    4,036 um2 cells, 128.3 x 128.0 um
quad-route-17    4324e00   wml_quad  GDS, sign-off   +7.2 (52)   0        +8.4   0         0    1,550 um2 cells, 266.8 x 307.8 um
tile-a1-10       bb7e7bd   wml_tile  A1 sign-off     +4.2 (53)   0        +3.2   n/a       1    30 spare gates on tile-route-14
quad-a1-7        dadbb1d   wml_quad  A1 sign-off     +6.7 (54)   0        +7.6   n/a       0    26 spare cells on quad-route-17
quad-a1-8        4b38a92   wml_quad  A1 sign-off     +6.7 (55)   0        +7.6   n/a       0    28 spare cells on quad-route-17
===============  ========  ========  ==============  ==========  =======  =====  ========  ===  =================================

(1) Global route in a scratch session on the same placement: no overflow,
36% of the routing resource used (M3 the fullest at 50%), setup +5.4 ps with
global-route parasitics.

(2) Trial global route outside the flow: no overflow, setup +46.4 ps with
global-route parasitics. This run placed the quad on a corrected copy of the
partition's abstract (see the record).

(3) Scratch placement with ideal clocks and random pins, outside the flow.
An earlier draft of the same RTL missed by 100 ps.

(4) Scratch placement of the allocator rework as it stood just before
commit fb65f9f, which also moved the local output's readiness out of the
candidates.

(5) Sign-off's figures on its own extraction; the flow's detailed-route
stage read -10.5 ps. Placed: +11.1 ps.

(6) Sign-off's figures on the routed partition's views; the top was
placed, repaired and routed on the partition's placed views. Placed: -29.3
ps (3.1% of the period), TNS -129 ps; global route +4.5 ps, hold -68.9 ps.

(7) With sliced clock gates and the 190 ps A1 reserve. After the clock
tree: -2.5 ps, TNS -8.5 ps, hold -1.9 ps. Detailed routing was still running
at the end of the session.

(8) Sign-off's figures. Detailed route read -27.2 ps, TNS -206.4 ps, hold
-5.0 ps; the ECO stage's threshold swaps took that to -5.8 ps and -1.5 ps.

(9) On views of the partition's detailed-route database, to start before
its ECO stage ended. The clock stage stopped on the sliced injector gates'
escaped net names; the run was then left for ``quad-route-3``.

(10) Sign-off's figures on the routed partition's views of
``tile-route-3``: 4 setup misses, all feed-through inputs into the
partition's clock-gate enable paths. After detailed routing, on the flow's
extraction and the routed partition's final views, the flow read -36.4 ps
with TNS -1192.0 ps on ``scan_en`` paths that sign-off's modes hold
constant. Placed +69.4 ps, clock +7.5 ps with hold +9.2
ps, global route -16.8 ps with hold +11.7 ps; the worst paths at global
route are the partition's own clock-gate enable paths from its outer
north-south link. The first detailed route stopped reading its own SPEF
(STA-1670) and its database was lost; the figures are from the rerun,
whose clock stage and later take the flow of 3303869 on the synthesis and
placement of 4aeb2b9, which those commits leave unchanged.

(11) With the input buffers' clock-gate enables free of the route decode,
the arbiters' constant order tables and a slew margin of 25 ps at global
route. Placed +15.6 ps, clock tree +10.3 ps with hold +0.7 ps, where
``tile-route-3`` had -3.9, -2.5 and -1.9. Detailed routing was stopped
with the session.

(12) Sign-off's figures. Placed +10.0 ps, clock tree -0.7 ps, global route
+19.5 ps with hold +1.7 ps, detailed route -0.6 ps with hold -0.3 ps on the
flow's extraction, and +5.0 ps after threshold swaps. Sign-off passed every
check but slack (one hold miss of 1.3 ps on a scan input) and record.

(13) The same detailed-route database through the ECO stage with delay
cells and the routed repair: +5.1 ps setup and +4.9 ps hold on the flow's
extraction, three delay cells, six nets rerouted.

(14) On the final views of ``tile-route-5e``. Buffers on all 383 west-end
ports spread the AXI4 beat registers towards the spine's crossing, and
global routing ended with 5,786 of overflow on M5 to M7.

(15) Only the ports that meet logic other than register data pins get a
buffer. Placed +79.5 ps, clock +13.3 ps with hold +8.0 ps. The hold misses
at global route are scan-shift paths into the injection registers, whose
clock comes through a delay chain with a 125 ps first stage at FF.
Detailed routing stood at 380 violations after nine passes and was still
running when this table was written.

(16) Sign-off's figures (SIGNOFF FAIL on two slew pins and the missing
record rows, open on the two ``tool:`` rows). The quad's flow of 03449d4
and b562e24 from the clock stage on, on the placement of
``quad-route-5r``: clock +34.9 ps with hold +1.2 ps, global route +15.9 ps
with hold -1.8 ps, detailed route -6.0 ps with hold +4.2 ps and 0
violations in 32 minutes, +5.0 ps after the final stage's threshold swaps.

(17) The flow's extraction. Smaller spare groups (4.15% of the cell area)
and buffered scan outputs. Three beat-data nets over the slew limit after
the final stage. Stopped before its GDS.

(18) ``make signoff`` from a clean worktree, sign-off's figures (SIGNOFF
PASS). Every stage as in ``tile-route-5e``; the ECO stage's swaps kept the
A1 reserve at 196.4 ps.

(19) The same ``make signoff``, sign-off's figures: SIGNOFF FAIL on one
hold endpoint at FF, open on parasitics, electrical and record. The
flow's final stage read +5.2 ps and -3.6 ps.

(20) ``make signoff`` with the partition's outer-link hold budget of
-65 ps, sign-off's figures (SIGNOFF PASS, 29 checks). The ECO stage took
139 threshold swaps and 15 delay cells in three passes; the flow read
+5.2 ps and +4.7 ps.

(21) The quad's new ECO stage and the beat-data repeater chains, on the
partition views of ``tile-route-6``: clock +19.1 ps with hold +10.0 ps,
global route +9.3 ps and -3.9 ps, detailed route -3.5 ps and -8.0 ps with
four beat-data pins over the slew limit. One ECO pass left -6.4 ps; run
again on the same routed database with up to three passes, the stage
closed at +5.2 ps and +5.2 ps.

(22) A repeater beside each beat-data driver: 256 more cells under the west
crossing, and global routing overflowed (3,744, on M5 and M6).

(23) The chains' drivers sized up to x4 in place of that repeater: global
route +2.6 ps and +2.6 ps, no slew violation after detailed routing.
Stopped there.

(24) The same ``make signoff`` as ``tile-route-7``, on its partition views.
Sign-off's figures: SIGNOFF FAIL, 25 checks passing, on slew (21 pins
over 0.32 ns after the ECO stage, 0.333 ns at worst), port skew (one spare
flop at 65 ps) and record; the flow read +5.0 ps and +2.0 ps. Flat timing
passes at the link inputs and misses at the top's AXI4 inputs.

(25) ``make signoff`` from an empty build folder at 202ceda, with the final
stage of f94d82d. Sign-off's figures: SIGNOFF FAIL on slack alone, one
endpoint 0.26 ps short at SS; the flow read +3.1 ps and +4.3 ps. The A1
reserve passes at 197.3 ps (159.3 ps in ``tile-route-7``).

(26) The same ``make signoff``, on ``tile-route-8``'s views. The figures are
those of the ECO stage after its threshold swaps; detailed routing read
-24.1 ps at the AXI4 read-data inputs. Not signed off in this run.

(27) ``make a1-tile`` on ``tile-route-8``: 25 gates, all with access stubs;
the scratch routing's second round left 8 end-of-line faults between
changed nets at A0's pin vias, and the stage stopped there.

(28) ``make signoff`` in ``tile-route-8``'s build folder from 4d53559: the
partition restarted at its ECO stage, whose late setup swaps (7a5c2e5) took
the flow from +3.1 to +5.5 ps. Sign-off's figures: SIGNOFF PASS, 29 checks,
in a second run once the pending row of ``tile-route-8``'s miss was gone.

(29) The same ``make signoff``, the quad from synthesis on ``tile-route-9``'s
views, at 9daef21. The ECO stage's slew pass now runs (EST-0104 stopped it
in ``quad-route-8``), and its setup swaps run again after the delay cells.
Sign-off's figures (run with ``--record``): SIGNOFF FAIL, 26 checks, on six
pending slew rows that no pin broke any more; open on port skew (52.1 ps at
SS on the AXI4 beat registers) and the two ``tool:`` rows.

(30) ``make a1-tile`` on ``tile-route-9`` with the routing of e612b4a: no
VIA12 of the router's own, 8 end-of-line faults between kept A0 pin vias in
every round, and 9 faults against held wires after the fifth (25 in the
DRC column: those and 16 between kept pin vias, by the router's checker).
Slack is that of the patched nets, extracted, at SS and FF, from the finish
stage of 1391eac. Sign-off's routing check alone fails on 24 faults.

(31) The quad's stages from the clock tree on, in a copy of
``quad-route-9``'s build folder, with ``clock.tcl`` changed between the
runs and committed in its final form in 67df585. ``quad-route-10a`` fed
the AXI4 registers' tree from the spine's root and was stopped at the
clock stage. ``quad-route-10b`` fed it and the memories from the hub with
one delay cell halfway along 120 um; the figures are global routing's
before repair, and the reroute after 1,031 hold buffers stopped on
congestion.

(32) ``quad-route-10``, the same build folder, the partition views of
``tile-route-9``. Sign-off's figures: SIGNOFF FAIL, 25 checks, on the three
port skew rows that it made stale (26.6 ps at SS), and on levels and
record, which found no sign-off report of the partition in that folder.
``make flat-timing`` misses hold at FF by 2.4 ps at the AXI4 read-data
inputs.

(33) ``make a1-tile`` on ``tile-route-9`` with spares chosen clear of
facing tie vias: the reservation ORs came from groups up to 34 um away. The
DRC column counts the router's checker after the fifth round: 9 faults on
the routed nets and 3 corner-spacing faults between kept pin vias.

(34) The clock stage of ``quad-route-10``'s folder again, with the top
balanced against the midpoint of the partitions' insertion (bc41bc4).
The clock stage read -2.9 ps of setup, global routing +15.9 ps and -5.3 ps
of hold, and the figures are the final stage's. ``make flat-timing``
passes in both modes at SS and FF (func hold +5.5 ps at FF). Sign-off's
figures: SIGNOFF OPEN, 28 checks, open only on the two ``tool:`` rows.

(35) ``make signoff`` from an empty build folder at c4c7225, taken again from
the partition's ECO stage at c7532b2 (ECO hold passes judge setup on the
extracted slack). The partition signed off PASS, 29 checks; the quad
reached GDS (ECO stage +8.8 ps setup, +5.3 ps hold), and its sign-off was
lost with the machine's build folder.

(36) ``make signoff`` from an empty build folder on a clean checkout at
d23bcdb. Partition SIGNOFF PASS, 29 checks, the same figures as
``tile-route-10``. Quad SIGNOFF FAIL: clocks fails on clock slew at TT
(73.5 ps against 60 ps on three descriptor queue register clock pins);
parasitics and electrical are open on their two ``tool:`` rows, every other
check passes. Every own script passes except the A1 reserve (204.3 ps
against 240 ps).

(37) ``make signoff`` from an empty build folder on a clean checkout at
25adbc8 (the flow of d23bcdb). The partition repeated ``tile-route-11``
exactly. The quad repeated ``quad-route-13`` and failed sign-off on the
same clock slew at TT.

(38) ``make a1-tile`` on ``tile-route-12``: estimate +0.8 ps, routed and
extracted -19.4 ps on 7 endpoints (TNS in ps from sign-off's 0.05314 ns).
A1 sign-off FAIL on slack, electrical (11 spare inputs at 326.8 ps of
slew), routing (19 faults) and DRC (6). The XOR below V1 is empty.

(39) The quad of ``quad-route-14a``'s folder rebuilt from its clock stage
with the split leaves (0e8a04c). SIGNOFF OPEN, 27 checks, open only on the
two ``tool:`` rows; clock slew 18.5 ps at TT. ``make flat-timing`` misses
func hold at FF by 2.1 ps and the clock balance check reads 32.9 ps against
30 ps.

(40) ``make a1-quad`` on ``quad-route-14``: 19 gates and 6 flops, the AXI4 response bit
over 107.3 um through four spare inverters; the patched nets read +63.6 ps
of setup and +19.3 ps of hold. A1 sign-off FAIL on routing (9 faults on
M2), DRC (11 faults, four of them the A1 partition's), levels (the A1
partition is not signed off) and the two ``tool:`` rows of A0; slack,
equivalence, frozen, bench and mutants pass. The XOR below V1 is empty on
43 layers.

Records: `closure runs on the A1 partition patch <closure_14.rst>`_, `closure runs on the quad's clock leaves and revision A1 <closure_12.rst>`_, `closure runs from an empty build folder <closure_11.rst>`_, `closure runs with the AXI4 clock tree and the spare ties <closure_10.rst>`_, `closure runs with the late setup swaps, the quad's slew pass and A1 routing <closure_9.rst>`_, `closure runs with the A1 reserve and spare access <closure_8.rst>`_, `closure runs <closure_7.rst>`_, `first whole make signoff <full_pass_6.rst>`_, `quad on the signed-off partition <quad_route_5.rst>`_, `fifth routed partition run and the routed ECO <tile_route_5.rst>`_, `third routed partition run <tile_route_3.rst>`_, `quad on the
routed partition <quad_route_3.rst>`_, `first routed quad run <quad_route_1.rst>`_, `first routed partition run <tile_route_1.rst>`_, `tile placement and the allocation path <tile_place.rst>`_,
`quad placement <quad_place.rst>`_, `testbench, coverage and mutants
<bench.rst>`_.

(41) The quad of ``quad-route-14``'s folder rebuilt from its clock stage
with the feed buffer beside the hub and the balance on the mean of the
slow and fast offsets (3ee2e30). SIGNOFF OPEN, 27 checks, open only on the
two ``tool:`` rows; port skew 27.8 ps, clock slew 18.8 ps at TT. Every own
script of the quad passes, ``make flat-timing`` (worst hold +6.7 ps at FF)
and the clock balance (-9.2 ps at SS, +11.3 ps at FF) among them. Record:
runs/closure_13.rst.

(42) ``make a1-quad`` on ``quad-route-15``: 19 gates and 6 flops, the
patched nets +21.3 ps of setup and +21.4 ps of hold. A1 sign-off OPEN on
routing (7 faults on M2), DRC (12), levels (the A1 partition) and the two
``tool:`` rows of A0; slack, equivalence, frozen, bench and mutants pass.
The XOR below V1 is empty on 43 layers.

(43) ``make signoff-a1`` with the M2 patches on kept pin vias (6bdcb8d),
on ``tile-route-12`` and ``quad-route-15``. Both A1 sign-offs OPEN, every
failing item listed: the partition on slack (-19.4 ps), electrical,
routing (15 faults) and DRC (4); the quad on routing (1 fault), DRC (6),
levels and the two ``tool:`` rows. No minimum area or V1 enclosure fault is
left at either level. Record: runs/closure_13.rst.

(44) ``make a1-tile`` with the partition's patch remapped (30 gates: the
reservation pass on the holder's side of the ``reserve_clear`` NAND2, the
mask as an AOI22 on a NAND2 of the pairs) on ``tile-route-12``. The patch
script's estimate read +58.5 ps. The router's second round shorted
``a1_absent_1`` to ``candidate[1]`` at a spare inverter whose input and
output vias sit on one M2 track 72 nm apart, and the target stopped. Run
from a working copy; the code is that of (45) without the cramped-spare
rule.

(45) ``make signoff-a1 SIGNOFF_FLAGS=--record`` with the remapped patch and
cramped spares passed over, from a working copy: the partition's routing
rounds 2 to 5 and all of the quad's drew kept pin vias on where two met
corner to corner, a first form of the step that the commit after these
runs holds, and ``signoff/pending`` still held the rows of
``tile-a1-5``. Partition: slack and electrical pass (setup +4.3 ps, hold
+3.2 ps, the patched nets +17.7 ps and +35.6 ps), routing fails on 14
faults and DRC on 4; sign-off FAIL, since the slack and electrical rows
had nothing left to hold. Quad: routing passes (the tie-via corner of
``quad-a1-3`` is joined), DRC 4 (the partition's, seen through its GDS),
levels and the two ``tool:`` rows open; FAIL on the stale routing row.
The XOR below V1 is empty on 42 and 43 layers. Record:
runs/closure_14.rst.

(46) The A1 targets at c298a9c on ``tile-route-12`` and ``quad-route-15``:
the partition routed in a second build folder on the same A0 databases
with the same code (five rounds, the flow's own check at 33, 16 and 14
faults), its results copied into the release folder, then ``signoff run
--record`` at each level, ``make xor-a1-tile xor-a1-quad
a1-spare-tables`` and ``make handoff-a1``. Partition: SIGNOFF OPEN, 29
checks pass, open only on routing (one corner between two A1 wires beside
a kept tie via); setup +4.2 ps and hold +3.2 ps, the patched nets +11.6 ps
and +35.6 ps, DRC and slew pass. Quad: SIGNOFF OPEN on routing and DRC at
one corner that the new draw-on step made (net3354's pad against
``_03971_``), levels and the two ``tool:`` rows; the patched nets +27.5 ps
and +22.2 ps. The XOR below V1 is empty on 42 and 43 layers. Record:
runs/closure_14.rst.

(47) ``make final-tile gds-tile pin-order-tile`` from an empty build
folder at ecf310d, whose partition inputs are those of ``tile-route-12``:
every figure repeats that run (setup +5.551 ps at SS, hold +3.296 ps at
FF, A1 reserve 204.3 ps). SIGNOFF PASS, 29 checks, run again at 8ded63b
with the final testbench. Record: runs/closure_15.rst.

(48) ``make final-quad`` on ``tile-route-13``'s final views at 1ffd85f,
from synthesis, with the core reset view that asserts and releases at
``pclk`` edges: setup +2.4, +12.0, -4.1 and +6.2 ps after the clock,
global-route, detailed-route and final stages, no overflow and no
routing fault. Sign-off at 8ded63b: SIGNOFF OPEN, 27 checks pass, open only on the two ``tool:`` rows (setup +6.2 ps at SS, hold +8.0 ps at FF, clock slew 21.6 ps at TT). A first whole run,
started while the partition's sign-off ran again, failed levels alone,
since the partition's report was not there yet. Record: runs/closure_15.rst.

(49) ``make a1-tile a1-spare-map-tile`` on ``tile-route-13``: repeats
``tile-a1-8`` (the flow's own check at 33, 16 and 14 faults, the patched
nets +11.6 ps and +35.6 ps). SIGNOFF OPEN, 29 checks pass, open only on
routing. Record: runs/closure_15.rst.

(50) ``make a1-quad a1-spare-map-quad`` on ``quad-route-16``: no routing
fault, setup -4.6 ps at SS at sign-off (-5.1 ps in the flow) from
``axi_rresp[1]`` into the flag's register, and one VIA12 of ``net5730``
gone (frozen). The XOR below V1 is empty on 43 layers. Sign-off:
SIGNOFF OPEN, 26 checks pass, open on slack, frozen, levels and the two ``tool:`` rows; routing, LVS and DRC pass. Record: runs/closure_15.rst.

(51) ``make final-tile gds-tile pin-order-tile`` from an empty build
folder at 4324e00 (no partition input changed): every figure repeats
``tile-route-13`` (setup +5.551 ps at SS, hold +3.296 ps at FF, A1 reserve
204.3 ps, the same pin order). SIGNOFF PASS, 29 checks. Record:
runs/closure_16.rst.

(52) ``make final-quad`` on ``tile-route-14``'s final views at 4324e00.
It repeats ``quad-route-16`` up to global routing; detailed routing came
out at -9.4 ps (against -4.1 ps), and the ECO stage ended at +7.2 ps,
hold +8.4 ps at FF at sign-off. SIGNOFF OPEN, 27 checks pass, open only on
the two ``tool:`` rows. Record: runs/closure_16.rst.

(53) ``make a1-tile a1-spare-map-tile`` on ``tile-route-14``: repeats
``tile-a1-9``, and the finish stage's new check finds all 468 kept pin
vias. SIGNOFF OPEN, 29 pass, open on the one routing fault. Record:
runs/closure_16.rst.

(54) ``make a1-quad a1-spare-map-quad`` on ``quad-route-17`` with the flag's
D as one AO22: all 369 kept pin vias stand (``net5730`` as a stub), the
flag's nets +68.3 ps routed. Sign-off: SIGNOFF FAIL, 27 pass; frozen,
slack, routing, LVS and DRC pass; electrical fails on the flag's QN
(356.4 ps of slew against 320 ps: a NOR2 21 um away and the 96 um line to
the STATUS group), and rebuilt on the spare map, copied after the run.
Record: runs/closure_16.rst.

(55) ``make a1-quad a1-spare-map-quad`` on ``quad-route-17`` with the held
flag on the AOI22 beside the flag and the flag's crossing through an
inverter halfway and a NAND2 by the first stage: 22 gates and 6 flops,
the flag's nets +68.6 ps routed, no slew violation, all 360 kept pin vias.
SIGNOFF OPEN, 28 pass, open on levels and the two ``tool:`` rows; slack, frozen, electrical slew, routing, LVS and DRC pass. Record: runs/closure_16.rst.

