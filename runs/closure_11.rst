Closure runs: A0 from an empty build folder, and revision A1
=============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` was started
from an empty build folder at c4c7225, with the two tie nets of every spare
group, the 240 ps bound on the A1 patch paths and the quad's clock balanced
against the partitions' insertion midpoint. The partition's stages ran to
the end (run ``tile-route-10``) and its sign-off failed on hold. The fix
below changed only the ECO stage, so the same folder took the partition
again from its ECO stage at c7532b2 and the quad from synthesis on the new
partition views (run ``quad-route-12``). Every other stage kept the
database that the empty folder had built.

Hold at the scan inputs
-----------------------

The first sign-off of ``tile-route-10`` failed on three scan inputs::

   FAIL  slack        35 of 36 items passed
           fail hold/func/FF: -0.002953 ns (at least 0), scan_in[0] to link_inner_ew_out_flit[5]$_DFF_P_/SI; 3 of 9820 endpoints miss, by 0.004873 ns in all
   SIGNOFF FAIL wml_tile (not signed off): 27 passed; failed: slack

The ECO stage had ended at -4.5 ps of hold on these same endpoints
(``scan_in[0]`` to ``scan_in[2]`` into the first flops of their chains)
and put no delay cell on them::

   eco: after pass 1, setup 1.0 ps, hold -4.5 ps, A1 reserve 204.1 ps
   eco: 5 hold endpoints take delay cells
   eco: no endpoint's setup slack pays for a cell on the estimate, so nothing is rerouted

The second pass chose them by their extracted setup slack (47.2, 44.2 and
42.7 ps, above the 35 ps that an HB1xp67 and the margin need), but the
insertion loop judged setup again on placement estimates, which read
13 ps less on these long port wires (34.1, 31.9 and 31.6 ps), and skipped
every one. Hold was already judged as the extracted slack plus what the
cells added on the estimate. Setup is now judged the same way (c7532b2).
The rerun's first pass put cells on them, and the stage ended at +5.2 ps
of setup and +1.8 ps of hold, the +1.8 ps on two scan inputs whose setup
slack pays for no cell (29.8 and 33.7 ps).

===========================  ===============  ==================
figure                       first ECO stage  ECO stage, c7532b2
===========================  ===============  ==================
ECO setup, SS                +5.2 ps          +5.2 ps
ECO hold, FF                 -4.5 ps          +1.8 ps
A1 reserve (ECO stage)       204.1 ps         204.3 ps
sign-off setup, SS           +5.6 ps          +5.6 ps
sign-off hold, FF            -3.0 ps          +3.3 ps
sign-off verdict             FAIL (slack)     PASS, 29 checks
===========================  ===============  ==================

Sign-off of ``tile-route-10``, recorded with ``--record``::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rebuilt      1 of 1 items passed
   SIGNOFF PASS wml_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +5.6 ps at SS, hold +3.3 ps at FF (``scan_in[4]`` into
``back_flit[194]``), port skew 44.3 ps at SS against 47.2 ps (31.7 ps in
``tile-route-9``), IR drop 0.39% (VSS) and 0.39% (VDD), power 38.5 mW,
cell area 4,035.8 um2. The ``rebuilt`` check holds the committed pin order
to the one written from this database.

A thread count that rebuilt A0
------------------------------

The first ``make a1-tile`` in this folder started to rebuild the partition
from its floorplan at four threads. The A1 targets set ``THREADS = 4`` for
their own folder, and make passes a target's variables on to its
prerequisites, A0's database among them, whose content stamps include the
thread count. It was stopped during global placement. The floorplan and
power databases that it had written were byte for byte those of an earlier
run at eight threads, so the stamps were written again at eight threads and
the later databases kept. The setting is now private to the A1 targets, and
every OpenROAD session takes the thread count of its own target (d23bcdb).

The folder of these runs was lost with its machine before the quad's
sign-off ended, so ``quad-route-12`` has no sign-off verdict and A1 was not
run on it.

A whole run from an empty folder at d23bcdb
-------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran once
more from an empty build folder on a clean checkout at d23bcdb: run
``tile-route-11`` for the partition and ``quad-route-13`` for the quad. The
partition's stages took 108.6 minutes and the quad's 31.9 (the sum of the
stages' elapsed times), and the whole target ended after 5 hours 35
minutes with sign-off and the own scripts. Its figures are the ones now in
runs/signoff.csv.

The partition repeats ``tile-route-10`` exactly (the same setup, hold and
A1 reserve to the tenth of a picosecond)::

   eco: after, setup 5.2 ps, hold 1.8 ps, A1 reserve 204.3 ps, 0 slew or capacitance violations
   SIGNOFF PASS wml_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off: setup +5.551 ps at SS, hold +3.296 ps at FF, cell area
4,035.8 um2, power 38.52 mW, wire length 355,376 um.

The quad fails on the clock slew limit at TT, on three pins::

   eco: after, setup 8.8 ps, hold 5.3 ps, 0 slew violations
   FAIL  clocks       14 of 16 items passed, 1008 s
           fail slew/func/TT: 73.495 ps (at most 60), u_desc_queue.head_entry[0][55]$_DFFE_PP_/CLK; 3 of 1572 pins over
           fail slew/shift/TT: 73.495 ps (at most 60), u_desc_queue.head_entry[0][55]$_DFFE_PP_/CLK; 3 of 1572 pins over
   SIGNOFF FAIL wml_quad (not signed off): 26 passed; failed: clocks; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes: setup +10.5 ps at SS, hold +5.3 ps at FF, cell
area 1,532.4 um2 of the top's own cells, power 232.9 mW with the four
partitions. The parasitics and port_buffers rows stay open on their
``tool:`` rows; signoff 1.6d printed the same two lines on this run's
database (5,464 feed-through nets and ports). The slew miss is not
diagnosed yet: the three pins are descriptor queue registers on one leaf of
the top's ``clk`` tree, and the clock stage and ECO stage do not repair
clock slew at TT. ``quad-route-11`` passed the same check.

Own scripts on these databases (``make signoff-scripts``): scan shift of
all 8 and 36 chains, the four-state reset check, feed-throughs (5,464
ports on their partition pins, no top-level wire), spares (partition
3.06% of cell area, farthest logic cell 21.6 um, 90 flops on ungated
leaves; quad 4.20%, 23.3 um, 21 flops: 18 on ``clk``, 3 on ``pclk``),
SLVT share (partition 2.8%, quad 0.3% of logic cells), flat timing (func
setup +10.5 ps and hold +9.6 ps at SS, hold +5.3 ps at FF; shift hold
+9.6 ps at SS, +5.3 ps at FF), clock balance and IR share (0.399% +
0.784% = 1.184%) pass, each failing on its damaged copy. The A1 reserve
check fails, as expected from the partition's ECO line::

   FAIL  a1_reserve   worst setup slack through the candidate nets 204.3 ps, below 240 ps
