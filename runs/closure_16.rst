Closure runs: the A1 quad's error-flag patch and its kept pin vias
==================================================================

On ``quad-route-16`` the A1 quad (``quad-a1-6``) failed two checks that
had passed on ``quad-route-15``: setup through the error flag's patch
(-4.6 ps at SS) and the frozen check (the VIA12 of ``net5730`` at
(87.885, 160.335) um gone). Both are repaired here. A0's RTL and flow are
unchanged.

Kept pin vias
-------------

``net5730`` is the output of the hold buffer ``hold5731``, which in A0
drives the scan input of ``spare_axi_r_sdfhx1_1``. That flop becomes the
clear synchronizer's first stage in A1 and leaves its chain, its SI going
to the group's tie, so the patch leaves ``net5730`` with one pin, the
buffer's output, whose A0 VIA12 the routing step lists to keep. The chain
of events in the ECO flow:

- ``eco/a1/changed_nets.tcl`` removes the wire of every changed net, since
  it still reaches pins that the net lost;
- the router gives a net of one pin no wire;
- ``write_wires`` in ``eco/a1/wires.tcl`` skipped every net without a
  wire, and with it the kept-via operations that the routing step had
  added for that net;
- ``eco/a1/finish.tcl`` read such a net as not routed and printed that it
  kept its A0 wire, which ``changed_nets.tcl`` had removed.

Fix (23e55c4): ``write_wires`` writes a net without a wire when it has
operations of its own, so the pin keeps A0's VIA12 as a stub, with the
10 nm M2 patch that the routing step gives any kept via with no M2 segment
of its net (the VIA12's M2 pad alone is 0.000504 um2 against M2's 0.000666
um2 minimum area). ``finish.tcl`` now checks that every kept pin via
listed by the last routing round stands in its net's wire, and fails
otherwise; a changed net missing from the wires is reported as having no
wire, not as keeping A0's.

The check ran on both levels' A1: ``all 468 kept pin vias of A0 stand in
their nets' wires`` (partition, ``tile-a1-10``) and all 369 and 360 at
the quad (``quad-a1-7``, ``quad-a1-8``). On a copy of the partition's
wires with the line of ``_00515_`` removed, the finish stage fails::

   Error: finish.tcl, 96 a1 finish: 8 of 468 kept pin vias are missing: _00515_ at (52893, 19125); ...

In ``quad-a1-8`` ``net5730`` carries ``+ ROUTED M1 ( 87885 160335 ) VIA12
NEW M2 ( 87885 160335 ) RECT ( -24 -9 14 9 )``, and sign-off's frozen
check passes (7 of 7).

The error flag's setup
----------------------

The flag's D was ``AO22(core_rst_n, OAI22(NAND2(rvalid, rresp), rready_n,
flag_n, clear))``, so the response bit, which arrives last (470 ps of
input budget), crossed four spare inverters, a NAND2 and an OAI22 and the
AO22. On ``quad-route-16`` the nearest free NAND2 stood in the R
channel's group, 22 um off the line, and the flag's leaf clock comes 56 ps
before the port's reference.

Fix (bb7e7bd, then 4b38a92): the flag's D is one AO22,
``(beat & rresp[1]) | (core_rst_n & flag & ~clear)``, with ``beat =
core_rst_n & rvalid & rready`` (NAND2, then NOR2 with the high core reset)
and the held flag made ahead of it. The response bit passes its
inverters and the AO22 alone. The patch script's estimate into the flag
went from +7.9 ps (``quad-a1-6``) to +70.1 ps; ``axi_rvalid`` through the
NAND2, the NOR2 and the AO22 is now the worst path there.

The first form (``quad-a1-7``) put the held flag on a NOR2 21 um east of
the flag. The flag's QN, an x1 output, then drove that NOR2, the whole
96 um line to the STATUS group and its scan successor: 356.4 ps of slew
at SS against 320 ps on four pins, which both the flow's finish report
and sign-off's electrical check found. The placement estimate did not
show it. 4b38a92 puts the held flag on the AOI22 beside the flag (each
input pair on one net, a NOR2), and the flag crosses to the STATUS group
through an inverter halfway (``spare_42``) and a NAND2 with both inputs on
one net by the first stage (the inverters there serve other roles). The
patch takes 22 gates and 6 flops; the proof (``eco/a1/prove.tcl``) holds
on its netlist, and on a copy with the AO22's held-flag input moved to
the beat it fails ``flag``.

Runs
----

``make final-tile gds-tile pin-order-tile`` ran from an empty build folder
at 4324e00 (run ``tile-route-14``, 2 h 04 min, detailed routing 59 min). It
repeats ``tile-route-13``: setup +5.551 ps at SS, hold +3.296 ps at FF,
4,035.8 um2, the same pin order. ``make final-quad`` on its final views
(run ``quad-route-17``, 35 min) repeats ``quad-route-16`` up to global
routing (+2.4 ps after the tree, +12.0 ps and hold +4.9 ps at global
route), but its detailed routing came out different (-9.4 ps, TNS
-31.8 ps, against -4.1 ps and -11.1 ps), and after the ECO stage:

=====================  =======  =======  ======  ========  ======
stage                  WNS ps   TNS ps   hold    overflow  DRC
=====================  =======  =======  ======  ========  ======
clock                  +2.4     0        +10.1   n/a       n/a
global route           +12.0    0        +4.9    0         n/a
detailed route         -9.4     -31.8    +8.4    n/a       0
ECO and final          +7.2     0        +8.3    n/a       0
=====================  =======  =======  ======  ========  ======

The cause of the different detailed routing was not looked for. A1 was
built on both: ``tile-a1-10`` repeats ``tile-a1-9`` (30 gates, the
patched nets +11.6 ps and +35.6 ps, one fault left for sign-off's routing
check); ``quad-a1-7`` with the first form of the flag patch, then
``quad-a1-8`` with the present one::

   a1 quad: the response bit crosses 108.0 um through 4 inverters
   a1 wml_quad: 22 gates and 6 flops, farthest pin 81.2 um
   PASS  a1_setup         53.4 ps into the flag's registers, placement estimate
   a1 finish: all 360 kept pin vias of A0 stand in their nets' wires
   a1 wml_quad: worst slack through the patched nets, setup 5.6 ps at SS, hold 11.9 ps at FF

The 5.6 ps is an A0 path (``test_mode`` into ``apb_prdata``) through the
tapped APB reset net; the flag's nets read +68.6 ps. The router's checker
left one corner on M2 between the tie nets ``spare_axi_r_low`` and
``spare_axi_r_low_b`` after the fifth round, which sign-off's routing
check passes. The finish report lists no slew violation.

Sign-off
--------

Each level's whole ``signoff run --record``, partition first:

=============  ===============================================  ===================================
level          verdict                                          figures
=============  ===============================================  ===================================
``wml_tile``   SIGNOFF PASS, 29 checks                          setup +5.6 ps SS, hold +3.3 ps FF
``wml_quad``   SIGNOFF OPEN, 27 pass, the two ``tool:`` rows    setup +7.2 ps, hold +8.4 ps,
                                                                clock slew 21.8 ps, skew 24.3 ps
A1 partition   SIGNOFF OPEN, 29 pass, routing (1 fault)         setup +4.2 ps, hold +3.2 ps
A1 quad        SIGNOFF OPEN, 28 pass, open on levels and the    setup +6.7 ps, hold +7.6 ps
               two ``tool:`` rows
=============  ===============================================  ===================================

``quad-a1-7``'s sign-off (at dadbb1d) passed frozen, slack, routing, LVS
and DRC, and failed electrical (the slew above) and rebuilt (the spare
map was copied after the run).

Own scripts
-----------

Each ran on the databases above, and on its damaged copy, where it failed
as it must:

=================================  =========================================================
script                             result
=================================  =========================================================
``scan-shift-tile``, ``-quad``     8 and 36 chains shift
``xcheck``                         every control output known after reset
``check-feedthroughs-quad``        5,464 ports on their partition pins with no wire
``check-spares-tile``, ``-quad``   3.06% and 4.03% of the cell area, at most 21.6 and 23.7 um
``check-targets-tile``, ``-quad``  SLVT 2.8% and 0.4% of logic cells
``check-clock-balance-quad``       11.5 ps at SS, 14.8 ps at FF
``flat-timing``                    setup +7.2 ps, hold +29.7 ps at SS, hold +7.3 ps at FF
``check-ir-share``                 0.399% + 0.784% = 1.184%
``check-a1-reserve-tile``          FAIL: 204.3 ps against 240 ps
``xor-a1-tile``, ``-quad``         XOR empty on 42 and 43 layers
=================================  =========================================================

Not run or open
---------------

- ``make check-a1-reserve-tile`` fails: 204.3 ps against the plan's 240 ps.
- A1 of the partition: its one routing fault, as before.
- The quad's two ``tool:`` rows, tried again on ``quad-route-17`` and
  ``quad-a1-8`` with signoff 1.6d.
- A clean-checkout ``make signoff`` was not run at the present commit. The
  levels were built from an empty build folder and signed off by hand in
  the order that ``make signoff`` uses.
