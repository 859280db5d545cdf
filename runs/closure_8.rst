Closure runs: the A1 reserve, spare output access and a slower machine
======================================================================

Runs ``tile-route-8`` and ``quad-route-8`` are one ``make signoff THREADS=8
SIGNOFF_JOBS=4`` in a clean clone whose build folder began empty, started
from 202ceda. It was stopped once in the partition's detailed routing,
eight minutes in, to take f94d82d (spare output access in the final stage),
and started again from the stage that it had reached; the quad's stages took
8c054bc (eight threads for the quad). No stage ran twice but that one
detailed routing. The machine was new for this run and about 1.5 times
slower per thread than the one of ``tile-route-7``: the partition's
detailed routing took 131 minutes against 88, with the same result to the
tenth of a picosecond.

Partition: tile-route-8
-----------------------

=====================  =======  =======  ======  ========  ======  =======
stage                  WNS ps   TNS ps   hold    overflow  cells   minutes
=====================  =======  =======  ======  ========  ======  =======
detailed placement     +10.0    0        (ideal) n/a       22,409  (1)
clock tree             -2.8     -10.2    -72.4   n/a       27,381  5
global route           -3.2     -8.2     -80.6   0         31,169  35
detailed route         -39.7    -863.6   -78.6   0 DRC     31,169  131
ECO                    +3.1     0        +4.3    0 DRC     31,171  60
final                  +3.1     0        +4.3    0 DRC     31,171  32
=====================  =======  =======  ======  ========  ======  =======

(1) Synthesis to detailed placement took 11 minutes.

Every stage up to detailed routing gave the figures of ``tile-route-7``.

A1 reserve
~~~~~~~~~~

``tile-route-7`` kept 159.3 ps on input 2's candidate and reservation
paths against the 190 ps that the A1 patch needs. Hold repair before
routing works without the reserve bound, and had put delay cells on those
paths. The ECO stage now takes out every such cell where the worst hold
path through it keeps the hold margin and 5 ps more at both corners without
it (1b61085, 5e201d6), then swaps thresholds under the bound::

   eco: before, setup -39.7 ps, hold -78.6 ps, A1 reserve 127.1 ps
   eco: hold10664 leaves the patch paths, hold 22.9 ps without it
   ...
   eco: after removing 13 delay cells, setup -39.7 ps, hold -78.6 ps, A1 reserve 186.9 ps
   eco: 0 slew, 45 setup and 2 hold threshold swaps
   eco: after threshold swaps, setup 5.3 ps, hold -78.1 ps, A1 reserve 197.5 ps
   eco: 6 hold endpoints take delay cells
   eco: after pass 1, setup 3.1 ps, hold 4.3 ps, A1 reserve 197.3 ps

``make check-a1-reserve-tile`` on the final database::

   a1_reserve: u_router.u_allocator.candidate[2]          197.3 ps
   a1_reserve: u_router.u_allocator.reserve_clear[2]      197.3 ps
   PASS  a1_reserve   worst setup slack through the candidate nets 197.3 ps, at least 190 ps

The ECO stage took 60 minutes, against 20 in ``tile-route-7``, since the
removal is routed before the swaps and every routing round on this machine
takes 15 to 20 minutes.

Spare output access
~~~~~~~~~~~~~~~~~~~

A1 on copies of ``tile-route-6`` failed the frozen check on M1: every spare
output that the patch took got its first VIA12 in A1, and a VIA12 has an M1
enclosure. The final stage now gives every spare output a net of its own
with a VIA12 on its pin and an 18 nm M2 stub (f94d82d). Each round draws
the pending stubs and checks them with the router's checker, and a stub in
a fault turns or takes the next place: the places where the router put a
VIA12 on the same pin of the same cell in the same orientation, then every
M2 track over the pin::

   spare access: round 1, 822 stubs drawn, 286 in faults
   spare access: round 6, 93 stubs drawn, 91 in faults
   spare access: round 12, 22 stubs drawn, 20 in faults
   spare access: 800 of 822 spare outputs have a VIA12 and stub

The 22 outputs left without a stub (eleven NAND2, six INV, three NOR2, one
XOR2 and one AOI22) met a fault with a routed wire at every place tried, and
A1 never takes them. The stage took 32 minutes, most of it in the checker,
and 28 GB at its peak.

Sign-off
~~~~~~~~

SIGNOFF FAIL wml_tile, 28 checks passed, failed: slack::

   setup/func/SS  -0.000258 ns (at least 0), link_outer_ew_done_in_report[2] to
     u_done_router.g_input[4].u_buffer.front_valid$_SDFF_PN0_/D; 1 of 9820 endpoints miss

Hold passes at +3.9 ps at FF, and every other check passes: port skew
31.7 ps at SS, the worst slew 0.293 ns, IR drop 0.37%, power 38.4 mW,
mutants 93.3% and 100% in control, coverage 100% of lines and branches, and
the record against ``runs/signoff.csv``. The path runs from
the outer done-report input through two delay cells (``hold10014`` and
``hold7430``, 104 and 102 ps at SS) that the first hold pass put there, and
the flow read it at +3.1 ps, under the 5 ps setup margin. The swaps ran
before that pass, and nothing after it looked at setup again.

Fix (7a5c2e5): the setup swaps run once more after the hold passes, on the
last extraction and with the same hold floor. On a copy of this run's
``10_eco.odb`` they made four swaps (``_22722_``, an OA211x2, among them)::

   test: before, setup 3.1 ps, hold 4.3 ps, A1 reserve 197.3 ps
   test: 4 setup swaps
   test: after, setup 5.5 ps, hold 4.3 ps, A1 reserve 197.3 ps

The path itself went from +3.1 to +8.8 ps in the flow. A swap needs no new
wires, so the stage costs seconds more. The fix lands for the next run; this
run's partition was not rebuilt with it.

The own scripts on the final database all pass and fail on their damaged
copies: scan shift (8 chains of 576 and 577 flops), the four-state reset
check (41 control outputs), the A1 reserve (197.3 ps), spares (3.02% of
cell area, at most 21.7 um from a group, 90 flops on ungated leaves in
chains of their own domain) and the SLVT share (1.9%).

Quad: quad-route-8
------------------

The quad's flow ran on this run's partition views at eight threads.

=====================  =======  =======  ======  ========  ======  =======
stage                  WNS ps   TNS ps   hold    overflow  cells   minutes
=====================  =======  =======  ======  ========  ======  =======
detailed placement     +71.8    0        (ideal) n/a       11,825  (1)
clock                  -55.8    -271.0   +10.0   n/a       13,571  15
global route           -25.9    -231.7   +8.5    0         14,244  12
detailed route         -24.1    -220.3   +4.2    0 DRC     14,244  33
=====================  =======  =======  ======  ========  ======  =======

(1) Synthesis to detailed placement took 6 minutes.

Setup now misses at the AXI4 read-data inputs, where ``quad-route-7`` met
it. Each bit reaches its beat register through three or four delay cells
that hold repair put there for the new 30 ps hold budget (202ceda)::

   axi_rdata[187] (in)                      928.5
   hold5593/Y (HB4xp67_ASAP7_75t_L)        1033.1
   hold5101/Y (HB4xp67_ASAP7_75t_L)        1149.0
   hold4355/Y (HB4xp67_ASAP7_75t_L)        1243.6
   hold5102/Y (HB4xp67_ASAP7_75t_L)        1333.8
   u_staging.beat_data[187]$_DFF_P_/D      1334.1   slack -24.1 ps (SS)

The input delays count from the mean clock arrival of the quad's port
registers, and the beat registers do not sit at that mean in the same way
at both corners: 41 ps before it at SS (413.3 ps against 454.2 ps) and
60 ps after it at FF (293.4 ps against 233.2 ps). Hold at FF therefore
needs about 92 ps of data path, which HB4 cells give in steps of 35 ps at FF
and 100 ps at SS, while setup at SS leaves about 381 ps. After the clock stage's
repair ``axi_rdata[21]`` held by 11.7 ps at FF with three cells. The fix
belongs in the top's clock tree, which is to bring the beat registers to
the quad's mean at FF as it does at SS, or in finer delay cells for these
inputs; the budget itself stays.

A1 on the partition: tile-a1-1
------------------------------

``make a1-tile`` on ``tile-route-8``'s final database, beside the quad's
flow. The patch took 25 gates (10 AOI22, 5 AO22, 5 NOR2, 5 INV), all in
the four groups beside the allocator, the farthest pin 18.0 um away::

   PASS  spare_gates      25 gates of at most 30, and 0 flops
   PASS  a1_setup         2.7 ps through the patch, extracted A0 less the estimated cost of the patch
   a1 nets: 44 changed, 25 of them new, 25 access stubs gone, 295 pin vias of A0 kept

The patch took every gate from a spare with an access stub, so no new VIA12
lands on M1. The scratch routing then held 29,353 nets and routed the 44
changed ones. Its first round left 18 faults and released 25 neighbours;
the second routed 69 nets and kept 437 of A0's pin vias, with three new
VIA12s of the router's own and 8 faults left::

   a1 route: 69 nets routed (25 of them released neighbours), 0 left without wires,
     8 router violations, 437 pin vias of A0 kept, 3 new

All 8 are end-of-line keep-out faults on M2 between two changed nets, at
the same four places in both rounds, two at each, where A0's VIA12s
of both nets now stand as fixed pins (``_02620_`` beside
``reserve_clear[3]`` and ``candidate[3]``, for one). In A0 the same vias were
legal with A0's M2 wires on them. No held net is near, so there was nothing
to release, and the stage stopped. Each round took about 35 minutes on this
machine, most of it in the router's passes over the whole block. Two things
remain open: these faults, where each kept via could keep the M2 segment
that A0 drew from it, and the three VIA12s that the router added, which
the frozen M1 check would count. The quad's A1 did not start, since
the quad's A0 did not reach its final database in time.
