Closure runs: the late setup swaps, the quad's slew pass and A1 routing
=====================================================================

Runs ``tile-route-9`` and ``quad-route-9`` are one ``make signoff THREADS=8
SIGNOFF_JOBS=4`` in the build folder of ``tile-route-8``, started at
4d53559. The stamps follow content, so the partition restarted at its ECO
stage (7a5c2e5 changed it) and the quad, whose synthesis reads the
partition's timing view, from synthesis. The quad's stages ran at 9daef21,
which was pulled into the clone before the quad's make began. This is not
a run from an empty build folder: on this machine that takes about seven
hours, so the partition's stages up to
detailed routing are those of ``tile-route-8`` (202ceda, same scripts).

The quad's sign-off was started by hand with ``--record`` in place of the
target's own run, and the partition's sign-off was run a second time after
its stale pending row had gone (below).

Partition: tile-route-9
-----------------------

=====================  =======  =======  ======  ========  ======  =======
stage                  WNS ps   TNS ps   hold    overflow  cells   minutes
=====================  =======  =======  ======  ========  ======  =======
detailed route (1)     -39.7    -863.6   -78.6   0 DRC     31,169  131
ECO                    +5.5     0        +4.3    0 DRC     31,171  62
final                  +5.5     0        +4.3    0 DRC     31,171  34
=====================  =======  =======  ======  ========  ======  =======

(1) From ``tile-route-8``, not run again.

The ECO stage ran as in ``tile-route-8`` up to its first hold pass, and then
once more through the setup swaps on the last extraction (7a5c2e5)::

   eco: after threshold swaps, setup 5.3 ps, hold -78.1 ps, A1 reserve 197.5 ps
   eco: 6 hold endpoints take delay cells
   eco: after pass 1, setup 3.1 ps, hold 4.3 ps, A1 reserve 197.3 ps
   eco: 2 hold endpoints take delay cells
   eco: after 4 setup swaps on the last extraction, setup 5.5 ps, hold 4.3 ps, A1 reserve 197.3 ps

The second pass found no endpoint whose setup slack paid for a cell, so the
wires are those of ``tile-route-8`` (the same 351,639.5 um at sign-off).

Sign-off::

   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row
           wml_tile:slack:setup/func/SS: remove the row
   SIGNOFF FAIL wml_tile (not signed off): 28 passed; failed: slack

The one failure was the pending row of ``tile-route-8``'s miss, which no
longer failed. With the row gone (5158082), a second whole run on the same
databases gave::

   SIGNOFF PASS wml_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================  =============  =============
figure              tile-route-8   tile-route-9
==================  =============  =============
setup, func, SS     -0.26 ps       +2.1 ps
hold, func, FF      +3.9 ps        +3.9 ps
port skew, SS       31.7 ps        31.7 ps
clock latency, SS   258.4 ps       258.4 ps
IR drop             0.37%          0.37%
power               38.4 mW        38.4 mW
verdict             FAIL (slack)   PASS
==================  =============  =============

The record check passed against ``runs/signoff.csv`` in both runs, so the
partition's recorded figures stay those of ``tile-route-8``.

Quad: quad-route-9
------------------

=====================  =======  =======  ======  ========  ======  =======
stage                  WNS ps   TNS ps   hold    overflow  cells   minutes
=====================  =======  =======  ======  ========  ======  =======
detailed placement     +71.8    0        (ideal) n/a       11,825  (1)
clock                  -55.8    -271.0   +10.0   n/a       13,571  17
global route           -25.9    -231.7   +8.5    0         14,244  12
detailed route         -24.1    -220.3   +4.2    0 DRC     14,244  34
ECO                    +5.1     0        +5.8    0 DRC     14,247  24
final                  +5.1     0        +5.8    0 DRC     14,247  11
=====================  =======  =======  ======  ========  ======  =======

(1) Synthesis to detailed placement took 7 minutes.

Every stage up to detailed routing gave the figures of ``quad-route-8``,
on the partition views of ``tile-route-9``.

The slew pass
~~~~~~~~~~~~~

``quad-route-8``'s ECO stage stopped in its slew pass::

   eco: after threshold swaps, setup 5.1 ps, hold 4.2 ps, 0 slew violations
   eco: 1 nets over 310 ps of slew
   [ERROR EST-0104] inconsistent parasitics state

The resizer keeps a list of nets whose parasitics an edit made stale. The
threshold swaps fill it, and the next resizer command that edits the
netlist (here ``insert_buffer``) stops with EST-0104 unless the parasitics
are estimated first. On a copy of that run's routed database, ten swaps
followed by ``insert_buffer`` gave the error, and the same after
``estimate_parasitics -placement`` succeeded. The hold passes had always
estimated first, so only the slew pass met it. Fix (a2079fe): the pass
plans its buffers on the extraction, then estimates and inserts them. The
stage then ran through on the copy and in this run::

   eco: 1 nets over 310 ps of slew
   eco: _00170_ gives 4 loads to eco_slew_0 (BUFx4_ASAP7_75t_L)
   eco: after slew pass 1, setup 5.1 ps, hold 4.2 ps, 0 slew violations
   eco: 2 hold endpoints take delay cells
   eco: after pass 1, setup 4.6 ps, hold 5.8 ps, 0 slew violations
   eco: after 1 setup swaps on the last extraction, setup 5.1 ps, hold 5.8 ps, 0 slew violations

The last line is the partition's fix carried to the quad (9daef21): the
hold pass took setup from +5.1 to +4.6 ps, and one more threshold swap on
the last extraction gave it back. Every memory input pin holds by 15.5 ps
or more at either corner (the descriptor memories' write data).

Sign-off, started by hand with ``--record`` once the final stage was done::

   PASS  slack        42 of 42 items passed
   FAIL  electrical   12 of 19 items passed
           fail pending/slew/func/SS: nothing fails under the pending row
           wml_quad:electrical:slew/func/SS: remove the row   (and five more)
           fail port_buffers: 5464 ports meet logic with no buffer or pad between [open: tool: ...]
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.052063 ns (at most 0.04715),
             u_staging.beat_data[43]$_DFF_P_/CLK at 0.4759, mean 0.4238; 97 of 306 port registers over
   OPEN  parasitics   0 of 3 items passed
           fail SS: 5464 of 20103 loaded nets have no or partial parasitics (unrouted or open?)
   SIGNOFF FAIL wml_quad (not signed off): 26 passed; failed: electrical; open: parasitics, clocks

=====================  ================  ================
figure                 quad-route-7      quad-route-9
=====================  ================  ================
setup, func, SS        +5.0 ps           +4.7 ps
hold, func, FF         +3.3 ps           +5.8 ps
slew, worst pin        0.333 ns (miss)   under 0.32 ns
port skew, SS          65.0 ps (miss)    52.1 ps (miss)
IR drop                0.78%             0.78%
power                  232.3 mW          232.6 mW
cell area              1,519 um2         1,576 um2
=====================  ================  ================

Slew passes at every corner in both modes, so the six slew rows of
``signoff/pending`` were stale and made the electrical check fail; they are
gone now (75a838d). A second whole run with the new rows was started and
stopped after 40 minutes, since its DRC windows could not end before the
time available did, so the verdict with the present rows has not been seen. Every
item that failed in this run is now under a pending row: port skew, a miss,
and the two ``tool:`` rows, which were tried again and print what they
printed before on 5,464 feed-through nets and ports.

The port registers over the bar are led by the AXI4 read-data beat
registers, about 50 ps after the mean of the quad's port registers at every
corner (0.4759 against 0.4238 ns at SS, 0.3117 against 0.2618 ns at FF). The
spare scan flop that set the figure in ``quad-route-7`` is no longer a port
register (202ceda). The fix is in the top's tree: the beat registers'
leaves are to reach them at the mean. That also gives back the setup that
their hold cells cost at the AXI4 inputs, where detailed routing read
-24.1 ps and the ECO stage's swaps recovered it.

The project's own scripts on the final databases all pass, each failing on
its damaged copy: scan shift (36 chains of the quad, 8 of the partition),
the four-state reset check (41 outputs), the A1 reserve (197.3 ps), the
feed-throughs (5,464 ports), spares (partition 3.02%, quad 3.99% with 22
flops on ungated leaves, 19 on ``clk`` and 3 on ``pclk``), the SLVT share
(1.9% and 1.0%), the quad's clock balance (partition ``clk`` pins within
0.8 ps of each other, registers within 16.9 ps of the top's mean at SS),
and the IR share (0.373% + 0.784% = 1.157%). The IR share check ran after
the quad's sign-off, since the target's own run had been replaced by the
one with ``--record`` and its report did not yet exist.

``make flat-timing`` passes in both modes at both corners::

   PASS  setup    func slow: WNS 5.1 ps        PASS  hold   func slow: WNS 29.8 ps
   PASS  setup    func fast: WNS 215.0 ps      PASS  hold   func fast: WNS 5.8 ps
   PASS  setup    shift slow: WNS 34.3 ps      PASS  hold   shift slow: WNS 29.8 ps
   PASS  setup    shift fast: WNS 440.0 ps     PASS  hold   shift fast: WNS 5.8 ps

Hold in the flat analysis equals the quad's own at FF (5.8 ps), so the
partition's hold of +3.9 ps at FF alone is not made worse in the quad
here.

A1 on the partition: tile-a1-2
------------------------------

``make a1-tile`` on ``tile-route-9`` at e612b4a. The patch was that of
``tile-a1-1`` (25 gates, estimate +2.7 ps). Three changes to the scratch
routing came from ``tile-a1-1``'s faults:

* Its 8 end-of-line faults lie exactly between the M2 ends of two kept A0
  VIA12s on one track, 26 nm apart, where a spare's two inputs sat on one
  tie net in A0 and now carry two nets. Neither via can move, so such a
  fault is named and left to sign-off.
* Its three new VIA12s were on pins with M2 of their own (two XOR2 inputs
  and a scan flop's SE), which A0 had reached on that M2. V1 is now closed
  over the rest of such a pin's M1; no round added a VIA12.
* Obstructions are drawn only within 20 um of the changed nets' pins.
  Released neighbours such as scan-enable nets still span the partition's
  width, so a round took about 30 minutes against 35.

==========  ======  ========  =====================  ==================
round       routed  released  router faults (pins)   check faults
==========  ======  ========  =====================  ==================
1           44      13        19                     (released)
2           57      7         8 (8)                  20 (13 at pins)
3           64      3         8 (8)                  14 (14 at pins)
4           67      3         8 (8)                  17 (15 at pins)
5           70      1         8 (8)                  9 (16 at pins)
==========  ======  ========  =====================  ==================

The checks do not converge: each released neighbour or keep-out box moves
the faults against held wires elsewhere. The fifth check's 9 are four
end-of-line faults on M4, which the router does not see against
obstructions, four minimum-area faults and one corner spacing fault.
The finish stage then stopped twice, on a neighbour that only the last
check had released and on a net with a setup path and no hold path, and was
fixed for both (42990eb, 1391eac). Three stub nets of unused spares keep
their A0 wires in the same way. Routed and extracted::

   a1 wml_tile: worst slack through the patched nets, setup -33.0 ps at SS, hold 17.6 ps at FF
   a1 wml_tile: whole design, setup -33.0 ps, hold 4.3 ps

   spare_43_ao22x1_18/Y (AO22x1)        562.5
   _15802_/Y (OA211x2)                  591.0
   _15803_/Y (BUFx2)                    624.7
   spare_43_aoi22x1_22/Y (AOI22x1)      657.3   slew 98.0 ps
   spare_43_aoi22x1_21/Y (AOI22x1)      691.7
   spare_43_nor2x1_9/Y (NOR2x1)         727.2
   ...
   mesh_out_flit[29]$_DFF_P_/D         1131.2   slack -33.0 ps

The patch costs about 230 ps on input 2's candidate path, against the
197.3 ps that A0 keeps and the 166 to 184 ps of the plan. The spares are
placed, so the cost can only come down through their wiring (the 98 ps
slew at ``spare_43_aoi22x1_22`` drives two loads over a detour) or through
more reserve in A0.

The XOR of A0's and A1's partition GDS below V1 (``make xor-a1-tile``) is
empty, and its damaged copy fails on M1 and the gate layer::

   layer     name                           A0 shapes   A1 shapes     XOR  texts
   7/0       Gate drawing                      602219      602219       0      0
   18/0      V0 drawing                       1206114     1206114       0      0
   19/0      M1 drawing                        663316      663316       0      0
   19/251    M1 pin                            466412      466412       0      0
   PASS  layers_present   7/0, 18/0, 19/0 hold shapes in both
   PASS  xor_below_v1     42 layers, XOR empty on every one
   xor check: the damaged copy of wml_tile fails on 19/0 7/0

``signoff run signoff/wml_tile_a1.toml -D a0=... --only frozen,routing``
(its own ``--out``) passes the frozen check on A0's final database
(placement, base layers with M1, clock tree, pins, pin order and outline)
and fails the routing check on 24 faults::

   PASS  frozen       7 of 7 items passed, 139 s
   FAIL  routing      5 of 11 items passed, 555 s
           fail rules/Corner_Spacing/M2: 4 ... a1_held_back_3 and a1_no_unicast_14 at 65.223 19.611 um
           fail rules/Lef58EolKeepOut/M2: 12 ... _01623_ and u_router.u_allocator.reserve_clear[1] at 65.448 21.168 um
           fail rules/Lef58EolKeepOut/M4: 3 ... _00049_ and _08350_ at 65.497 18.912 um
           fail rules/Lef58SpacingEndOfLine/M2: 1, rules/Lef58SpacingEndOfLine/M4: 1
           fail rules/Min_Area/M2: 3 ... u_router.u_allocator.request[1] at 60.129 26.577 um

The 12 end-of-line faults on M2 are the ones between kept pin vias, so
sign-off judges them as the router's checker does, and leaving them to it
was wrong. Such a pair of vias cannot carry two nets at all. The patch's
choice of spares has to avoid giving two different nets to inputs whose
A0 vias face each other on one track, or A0's tie wiring has to put the
vias of neighbouring spare inputs on different tracks. The M4 faults sit
at ``_08350_``, the neighbour that the last check released and no round
routed.

A1's whole sign-off and the quad's A1 did not run.
