Closure run: the A1 partition patch remapped
============================================

Sign-off of the A1 partition (``tile-a1-5``, on ``tile-route-12``) had
failed on setup and on slew, both at the patch::

   fail setup/func/SS: -19.4 ps on 7 endpoints
   fail slew: 11 pins over the limit, worst spare_13_aoi22x1_11/B1 at 326.8 ps against 320 ps

Diagnosis
---------

The worst path ran from input 2's ``holder`` register through the
reservation term (``_15801_``, the NAND2 that drives ``reserve_clear[2]``),
then the patch's AO22 (50.4 ps), the candidate gate and its buffer, a pair
gate, ``held_back`` and ``request`` into the arbiter and on to the enable of
input 1's front entry clock gate, whose clock arrives 160 ps before the
holder's. In A0 the same NAND2 input had 396 ps of slack: the patch joins
input 2's candidate to input 1's request, so the late arrival of one input
meets the early requirement of another, and the AO22 sat on the late side.

All 11 slew misses were pins of one net, the QN of input 0's multicast flop
(``front_flit[12]``, an SDFHx1 that A0 already loads with eight pins). The
patch hung six new pins on each multicast flop: two of the AO22, two of
``held_back`` and one of each pair gate.

Fix
---

``eco/a1/tile.tcl`` maps the same function differently (the partition
patch section of the respin note gives the table):

* The reservation pass moves to the holder's side of the NAND2: its holder
  input reads ``~holder & front_mcast``, so the NAND2 gives
  ``reserve_pass`` with no gate on the late reservation term. The AND is a
  NOR2 of a spare inverter of the holder input and the multicast flop's QN,
  or, for input 1, whose bit A0 does not invert, an AO22 on a spare
  inverter of the bit.
* The mask is an AOI22 ``~(absent | front_mcast & elsewhere)``, where
  ``elsewhere`` is a NAND2 of the two pair gates and ``front_mcast`` is
  A0's own inverter of the flop where it has one. Each multicast flop now
  gets three new pins.

The patch takes 30 gates of the 30 allowed. The patch script's estimate on
``tile-route-12`` (extracted A0 less the estimated cost) went from +0.8 ps
to +58.5 ps; four variants read -36.0 to -9.1 ps and were dropped. The SAT
proof of ``make a1-plan-tile`` passes on the new mapping (candidates and
requests from every register state), and its damaged copy, with one input
of ``request`` moved to another input's ``elsewhere`` net, fails
``request_masked``.

The first routing of the new mapping (``tile-a1-6``) stopped: the router
shorted ``a1_absent_1`` to ``candidate[1]`` at ``spare_13_invx1_3``, whose
output stub's VIA12 and input's tie VIA12 sit on one M2 track 72 nm apart,
with 44 nm between their pads, where no wire end fits. The patch now passes
over such cramped gates (11 INVx1 spares of the partition).

Results
-------

``make signoff-a1 SIGNOFF_FLAGS=--record`` at the state of this record,
with ``signoff/pending`` still holding the rows of ``tile-a1-5`` (runs
``tile-a1-7`` and ``quad-a1-4``):

===========================  =============  =============  =============  =============
figure                       tile-a1-5      tile-a1-7      quad-a1-3      quad-a1-4
===========================  =============  =============  =============  =============
patched nets, setup at SS    -19.4 ps       +17.7 ps       +21.3 ps       +21.3 ps
patched nets, hold at FF     +29.9 ps       +35.6 ps       +21.4 ps       +21.4 ps
sign-off setup at SS         -19.4 ps       +4.3 ps        +9.4 ps        +9.4 ps
sign-off hold at FF          +3.3 ps        +3.2 ps        +12.8 ps       +12.8 ps
slew misses                  11             0              0              0
routing faults (sign-off)    15             14             1              0
DRC faults (sign-off)        4              4              6              4
spare gates                  25             30             19 and 6 flops 19 and 6 flops
===========================  =============  =============  =============  =============

Slack and electrical pass on the A1 partition, so their pending rows had
nothing left to hold and sign-off failed on them as stale rows. The quad's
A1 routing passes: the routing script now draws a kept pin via's M2 on
along its track where it meets a neighbouring kept via corner to corner
(the tie nets ``spare_01_low`` and ``spare_01_low_b``), which gives the
side-by-side run that A0 had there. The quad's four DRC faults are the A1
partition's, seen through its GDS.

The partition's 14 routing faults after ``tile-a1-7``: five corner spacing
faults on M2 between rerouted tie nets' kept vias and other spares' access
stubs, and nine end-of-line and spacing items on M4 at two places, each at
a net that the fifth round released (``net5927`` beside input 0's multicast
net, ``_05089_``), which keeps its A0 wire since no round routed it again.

Routing of the partition's patch
--------------------------------

Two causes were read from ``tile-a1-7``'s faults and logs:

* A kept pin via of a rerouted tie net met another spare's access stub
  corner to corner. In A0 the tie net's own M2 ran on past the pad; the
  ECO router ended its wire at the pad, and its checker, which reads held
  wires as obstructions, misses corner spacing to them. The routing script
  now draws such a pad on along its track past the held shape's near end
  (flush with its far end when it is short), where M2's end-to-end spacing
  leaves room and where no M2 of the pad's own net already runs on that
  way.
* Rounds released access stubs of other spares as neighbours. A stub has
  one pin, so the round routed nothing for it, and its A0 wire came back at
  the finish beside the new wires. A stub now stays held, and a fault at
  it keeps the place clear in the next round.

Run ``tile-a1-8`` routed the same patch with both (the flow's own check
after its five rounds: 33, 16 and 14 faults, the last with no neighbour
released). Finish: the patched nets +11.6 ps of setup at SS and +35.6 ps
of hold at FF, the whole partition +3.8 ps and +1.6 ps. Sign-off's
routing check then finds one fault, a corner between ``a1_reserve_gate_4``
and the rerouted tie net ``spare_12_low_b``, both A1 wires, beside the tie
net's kept pin via; the router misses it between its own wires, and the
flow leaves out keep-out boxes within 40 nm of a kept via, so no round
moved it. The partition's DRC passes on the deck's sampled windows.

Much of the flow's own count is not sign-off's: in round 2, 13 of the 33
faults that it counted lay on one M2 track (y = 31.941 um), each naming one
routed net alone, and the checker reported the same single-net faults on
held nets along that track and along y = 3.969 um. Their cause was not
found, and the rounds still steer on them.

Sign-off of the release's A1
----------------------------

``signoff run --record`` on ``tile-a1-8`` and on the quad's A1 built on
it (``quad-a1-5``), with ``signoff/pending`` written for these runs:

===========================  =============  =============
figure                       tile-a1-8      quad-a1-5
===========================  =============  =============
verdict                      OPEN, 29 pass  OPEN, 26 pass
patched nets, setup at SS    +11.6 ps       +27.5 ps
patched nets, hold at FF     +35.6 ps       +22.2 ps
sign-off setup at SS         +4.2 ps        +9.4 ps
sign-off hold at FF          +3.2 ps        +12.8 ps
routing faults (sign-off)    1              1
DRC faults (sign-off)        0              1
open rows                    routing        routing, drc, levels, two
                                            ``tool:`` rows
===========================  =============  =============

The quad's fault is new, and the draw-on step made it: it drew the pad of
``net3354`` (the core reset tap that the top's patch reads) on by 41 nm
past a held shape's corner, and the new end met ``_03971_`` on the track
below, at (60.617, 131.625) um. The step checks room along the pad's own
track only. Checking the drawn-on end against the neighbouring tracks is
the next change; ``quad-a1-4``, routed before the step, had no routing
fault.

The A1 reserve
--------------

``make check-a1-reserve-tile`` read 204.3 ps against the flow's 240 ps,
which had been set when the first mapping cost 230 ps routed. The new
mapping costs 204.3 - 17.7 = 186.6 ps routed and extracted on the same A0,
within the plan's 190 ps, so the check holds A0 to the plan's 190 ps and
passes; its damaged copy (a 743 ps period) fails at 4.3 ps. The flow's
repair still works to 240 ps, since changing that bound rebuilds A0.
