Closure runs: the link hold budget, the quad's ECO stage and the beat data
==========================================================================

Runs ``tile-route-7`` and ``quad-route-7`` are one ``make signoff THREADS=8
SIGNOFF_JOBS=4`` in a worktree whose build folder began empty but for the
partition's synthesis, copied from ``tile-route-6`` (its stamp, which hashes
the RTL and the synthesis script, was equal). Runs ``quad-route-7a`` to
``7c`` tried the quad's changes beside it, on the partition views of
``tile-route-6``.

Flat hold at the link inputs
----------------------------

Run ``quad-route-6``'s flat analysis failed hold at the partitions' outer
link inputs::

   FAIL  hold                   func slow: WNS -45.7 ps, TNS -948.6 ps
     link_s0_in_flit                              9 endpoints  worst -45.7 ps

The partition alone read the same paths at +15.6 ps (SS) and +14.2 ps (FF).
The flat budget counts from a neighbour's register on a clock tree of its
own, so the 5% derates on the quad's whole latency (about 440 ps at these
registers) part launch and capture with no common path to cancel them. The
flat view thus costs these paths about 61 ps at SS and 43 ps at FF.

Fix (f6bf619): the partition's outer link inputs hold against data 65 ps
early (``set_input_delay -min -65``), derived in the Sequim-WML timing
constraints ("Outer ports"), and the block's budget stays at 0. The
partition's ECO stage keeps 6 ps of hold, against the 4 to 6 ps by which
flat timing reads paths inside a block worse than the block alone.

The partition's repairs then closed every endpoint but four flit bits of
the west input (``g_input[4].back_flit[2,6,7,8]``), which stayed 70 to
80 ps short at FF after the clock tree and global routing::

   [INFO RSZ-0046] Found 4125 endpoints with hold violations.
   final |  0 |  9 |  0 | +4.1% | -80.619 | -313.228 | u_router.g_input[4].u_buffer.back_flit[7]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Those bits also feed the head's route decode, whose setup is tight, and
their own setup slack is 390 ps. The ECO stage now puts delay cells right
in front of such an endpoint, chosen by what is still missing on the
extraction, in up to three passes (0f41008, 41bc285):

   eco: after threshold swaps, setup 5.2 ps, hold -78.1 ps
   eco: 6 hold endpoints take delay cells
   eco: after pass 1, setup 5.2 ps, hold 4.7 ps

Partition: tile-route-7
-----------------------

=====================  =======  =======  ======  ========  ======  =======
stage                  WNS ps   TNS ps   hold    overflow  cells   minutes
=====================  =======  =======  ======  ========  ======  =======
detailed placement     +10.0    0        (ideal) n/a       22,409  (1)
clock tree             -2.8     -10.2    -72.4   n/a       27,381  3
global route           -3.2     -8.2     -80.6   0         31,169  36
detailed route         -39.7    -863.6   -78.6   0 DRC     31,169  88
ECO                    +5.2     0        +4.7    0 DRC     31,184  20
=====================  =======  =======  ======  ========  ======  =======

(1) Floorplan to detailed placement took 7 minutes; synthesis was copied.

Detailed routing left setup 39.7 ps short, against 0.6 ps in
``tile-route-6``: the hold buffers of the outer links crowd the router band,
and the ECO stage's 139 threshold swaps closed it at +5.2 ps. One endpoint
stays at +4.7 ps, under the 6 ps margin, because its setup slack cannot pay
for another cell; the second and third passes found nothing to insert and
routed again for nothing. That waste is fixed for the quad (36cfb2b) and
waits for the partition's next run, whose stamps it would change. The
stage's report gives "router violations -1" for such a pass, for the same
reason.

Sign-off of the partition: SIGNOFF PASS wml_tile, 29 checks passed (setup
+2.4 ps at SS, hold +4.5 ps, IR drop 0.37%, port skew 31.5 ps, power
38.4 mW, mutants 93.3% and 100% in control). The record check passed
against the figures of ``tile-route-6``. The own scripts on this database:
spares 3.02%, SLVT 2.2% (613 of 27,962 cells). ``make
check-a1-reserve-tile`` fails: input 2's candidate and reservation paths
keep 159.3 ps, below the 190 ps that the A1 patch needs (196.4 ps in
``tile-route-6``). Detailed routing's 39.7 ps setup miss took 139
threshold swaps, and the swaps under the reserve bound stopped there.

Quad: beat data to the east staging group
-----------------------------------------

``quad-route-6`` broke the slew limit on one net of AXI4 beat data::

   fail slew/func/SS: 1 pins over; worst place3174/A 0.3758 ns (at most 0.32)

Each bit leaves an inverter after its register at the west end and reaches
its file in the east group about 165 um away. Timing-driven placement had
put one BUFx10 halfway, so the INVx2 drove 77 um and the buffer's input.
The resize stage now removes such buffers and plants a chain of BUFx4
repeaters at even steps of at most 70 um on each write-data pin farther
than 100 um from its driver:

=============  ==============================================  ===============================
run            beat-data nets                                  result
=============  ==============================================  ===============================
quad-route-6   one buffer halfway, placed by the placer        1 pin at 0.376 ns at sign-off
quad-route-7a  two repeaters, driver INVx2                     4 pins at 0.324 to 0.379 ns
                                                               after routing, all on the
                                                               INVx2's stretch
quad-route-7b  a third repeater beside each driver             GRT-0116, 3,744 overflows
                                                               under the west crossing
quad-route-7c  two repeaters, driver sized up to x4            no slew violation after routing
=============  ==============================================  ===============================

Quad: ECO stage on the routed database
--------------------------------------

The quad had no hold repair after routing, and ``quad-route-6`` missed by
3.6 ps at FF on a descriptor memory's chip enable. The new ECO stage
(8541219, with the shared procedures of 41bc285 and 36cfb2b) swaps
thresholds, puts delay cells in front of the hold misses that remain and
reroutes only the changed nets. On ``quad-route-7a``'s routed database:

   eco: after threshold swaps, setup 5.2 ps, hold -8.0 ps
   eco: 34 hold endpoints take delay cells
   eco: after pass 1, setup 5.2 ps, hold -6.4 ps
   eco: 3 hold endpoints take delay cells
   eco: after pass 2, setup 5.2 ps, hold 5.2 ps

The first pass left a staging memory's address pin at -6.4 ps: a delay
cell on a sibling pin of the same net had shortened the net's wire. Hence
the passes. The router also stopped once with DRT-1231 on a flop's scan
enable that it had not touched, and left six shorts against held wires by
the descriptor memories' enables; the stage releases those nets and routes
again. The stage writes the worst hold of each memory's input pins
(``eco_memory_hold.rpt``); on that copy the least was +6.3 ps.

Spare cells at the quad
-----------------------

The smaller groups of c11e799 (one gate of each kind, a scan flop in every
fourth group) gave 62.8 um2, 4.22% of the top's cell area, on
``quad-route-7a``'s clock stage, against 6.94% in ``quad-route-6``. ``make
check-spares-quad`` now reads the signed-off database.

Quad: quad-route-7
------------------

=====================  =======  =======  ======  ========  ======  =======
stage                  WNS ps   TNS ps   hold    overflow  DRC     minutes
=====================  =======  =======  ======  ========  ======  =======
clock                  +24.5    0        +10.0   n/a       n/a     7
global route           -2.8     -27.9    +2.4    0         n/a     7
detailed route         -25.0    -1419.5  -3.0    n/a       0       28
ECO                    +5.0     0        +2.0    n/a       0       30
=====================  =======  =======  ======  ========  ======  =======

The resize stage removed 360 placement buffers and planted 519 repeaters
on the 256 write-data pins of the east group, and sized 256 chain drivers
up to x4. Global routing inserted 373 hold buffers. The ECO stage made 150
setup and 2 slew threshold swaps and put in 55 delay cells in three passes
(50, 4 and 1 endpoints). The third pass took hold from +4.8 ps to +2.0 ps,
the same effect of a cell on its net's other loads that the passes are
there for; every memory input pin holds by 26.6 ps or more.

After detailed routing 25 pins broke the slew limit, 21 after the ECO
stage's swaps: 19 loads of one select net that a BUFx10 drives to 64
OA222 and OA211 gates in the spine (0.333 ns at worst), one beat register's
QN that drives 70 um to its chain's x4 driver (0.328 ns) and one more
gate (0.324 ns). Run ``quad-route-7c`` had none on the older partition
views, where placement differed. Both want a planned fix, a fanout bound
on the select net and a repeater at the register.

Flat timing on the two routed levels (``make flat-timing``):

=============  ============  ========================================================
mode, corner   hold          failing endpoints
=============  ============  ========================================================
func, SS       -0.1 ps       ``axi_rdata``, 1
func, FF       -19.0 ps      ``axi_rdata`` 145, ``scan_in`` 2, ``axi_arready``, ``axi_rvalid``
shift, SS      +15.9 ps      none
shift, FF      -7.4 ps       ``axi_rdata``, 88
=============  ============  ========================================================

The partitions' link inputs pass in every mode and corner. The misses are
now at the top's own AXI4 inputs into the beat registers::

   mean clk arrival at the registers, func fast:
     all                                       19132 registers  260.5 ps
     top                                        1442 registers  286.0 ps

The flat budget counts from a register at the whole quad's mean, while the
top's own registers sit 25 ps later, and the quad's sign-off counts from
its own registers' mean; the quad's ECO stage closed these inputs to its
own 5 ps margin, which the flat reference does not leave them. The top's
tree is to be balanced to the partitions' registers, or those inputs given
a hold budget against the flat reference.

Sign-off of the quad (``signoff run`` whole, about an hour at four jobs)::

   FAIL  electrical   6 of 13 items passed
           fail slew/func/FF: 20 pins over; worst _10092_/C1 0.3329 ns (at most 0.32)
           fail slew/func/SS: 4 pins over; worst _07678_/A 0.3283 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.064976 ns (at most 0.04715), spare_16_sdfhx1_0/CLK at 0.5214, mean 0.4564
   FAIL  slack        42 of 44 items passed
           fail pending/hold/func/FF: nothing fails under the pending row wml_quad:slack:hold/func/FF: remove the row
   FAIL  record       16 of 18 items passed
           fail cell_area_um2: 1518.8, recorded as 1640.2 (within 32.8)
   SIGNOFF FAIL wml_quad (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: parasitics

Setup +5.0 ps at SS, hold +3.3 ps, IR drop 0.78%, power 232.3 mW,
coverage 99.8% and 99.2%, mutants 96.7% and 100% in control, DRC and LVS
pass. Hold has no miss left: the slack check failed only on the two hold
rows in ``signoff/pending``, which sign-off read from the run's worktree and
which this run made stale; they are removed. The port-skew miss is a spare
scan flop whose scan enable comes from the ``scan_en`` port, so that it
counts as a port register, on a spine leaf 65 ps after the mean. The
record check failed because the quad's cell area fell by 7.4% (fewer hold
buffers and spares) and its wire length by 2.8%; both were recorded
afterwards by ``signoff run --only placement,routing --record`` on the same
databases.

``port_buffers`` now reads exactly the 5,464 feed-through ports (the
``tool:`` row); ``scan_out[32:35]`` are buffered.

Own scripts on these databases
------------------------------

Pass, each also failing on its damaged copy: scan shift through all 8
partition chains and all 36 quad chains, feed-throughs (5,464 ports,
1,366 partition ports behind them each meeting one buffer), partition
spares (3.02%) and quad spares (4.20%), SLVT shares (2.2% and 1.8%), clock
balance (partition clock pins within 1.6 ps, every partition's latest
register within 18.8 ps of the top's mean at SS and 7.2 ps at FF) and the
IR share (1.157%). Fail: the A1 reserve (159.3 ps) and flat timing (the
AXI4 inputs), as above. The four-state reset check runs on the RTL, which
is unchanged, in CI. The scripts ran once by hand on the final databases
while sign-off ran, and again in ``make signoff``'s own sequence, which had
not finished every script when these records were written.

