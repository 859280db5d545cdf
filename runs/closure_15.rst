Closure runs: the core reset view on pclk, both revisions again
================================================================

The APB registers took the core reset's pclk view as data, and that view
came from a reset synchronizer that ``rst_n`` cleared at once. So the view
fell at the moment ``rst_n`` fell, unrelated to ``pclk``, and reached the
D inputs of ``apb_pready``, ``apb_pslverr``, ``apb_prdata``, the clears of
``push_request``, ``push_commit`` and the status copies, ``irq_status`` and
``irq``. With ``rst_n`` falling inside a ``pclk`` edge's window, each of
these flops could resolve on its own. Sign-off's reset scheme accepts the
structure, so nothing failed.

Fix
---

``u_core_reset_view`` is now ``wml_reset_view``: a flop that ``rst_n``
clears at once, which holds even a short pulse until the next ``pclk``
edge, then a two-flop synchronizer on ``pclk`` without reset (ecf310d).
The APB side sees the core reset at the ``pclk`` edges from the third
after ``rst_n`` falls through the third after it rises, and the interface
specification says so. The last stage keeps the name
``u_core_reset_view.second_stage``, which the A1 scripts read, and the
flow's scan exclusion already covered the instance.

``make check-reset-data`` (in CI) reads the quad's RTL with Yosys,
flattened with ``test_mode`` at 0. It fails on a register outside a
reset's own domain whose data, enable or synchronous reset depends on the
reset or on a register that the reset clears at once, unless the register
is a synchronizer's first stage::

   reset_data: u_core_reset_view.first_stage (pclk) is a synchronizer first stage for rst_n
   PASS  reset_data   93 registers outside each reset's own domain, none reads the reset as data but through a synchronizer

On a copy with the old view it names the 13 registers above, for example::

   reset_data: apb_pready (pclk) reads rst_n through apb_core_rst_n
   FAIL  reset_data   13 registers read an asynchronous reset of another domain as data

The quad's mutant draw then left a survivor in the new file: the view's
``test_mode`` bypass stuck at 0. The bench never ran with ``test_mode``
set. ``+test=apb_reset`` now starts with checks in test mode, each with
the opposite outcome when a bypass is stuck. They fail on copies of the
RTL with the view's bypass, both synchronizers', or either synchronizer's
stuck. A separate run would have been the thirteenth, and sign-off allows
12. Switched in mid-traffic, ``test_mode`` reset the core in the
gate-level simulation of the synthesized netlist, so the checks now change
it only while both resets are asserted. The A1 bench's STATUS[16] read
after a core reset expected the old view. It now reads back to back across
the window: the old value, then ``apb_pslverr``, then 0.

Runs
----

``make final-tile gds-tile pin-order-tile`` ran from an empty build folder
at ecf310d (run ``tile-route-13``), and ``make final-quad`` then ran on its
final views at 1ffd85f (run ``quad-route-16``). No input of a partition
stage changed, and the partition repeated ``tile-route-12``: the same
setup slack (+5.551 ps at SS), hold slack (+3.296 ps at FF), 4,035.8 um2
of cells, 355,380 um of wire and A1 reserve (204.3 ps). The quad ran from
synthesis on the new RTL:

=====================  =======  =======  ======  ========  ======
stage                  WNS ps   TNS ps   hold    overflow  DRC
=====================  =======  =======  ======  ========  ======
clock                  +2.4     0        +10.1   n/a       n/a
global route           +12.0    0        +4.9    0         n/a
detailed route         -4.1     -11.1    +7.8    n/a       0
ECO and final          +6.2     0        +7.8    n/a       0
=====================  =======  =======  ======  ========  ======

The quad took 41 minutes from synthesis to its final database.

A1 was built on both (``make a1-tile a1-spare-map-tile``, then ``make a1-quad
a1-spare-map-quad``). The partition (``tile-a1-9``) repeated ``tile-a1-8``:
30 spare gates, the flow's own check at 33, 16 and 14 faults over the
rounds, the patched nets at +11.6 ps and +35.6 ps. The quad (``quad-a1-6``)
routed with no fault, but it misses setup through the patch::

   a1 quad: the response bit crosses 108.0 um through 4 inverters
   a1 wml_quad: worst slack through the patched nets, setup -5.1 ps at SS, hold 12.3 ps at FF

The path runs from ``axi_rresp[1]`` (470 ps of input delay) through four
spare x1 inverters, the NAND2 of the R channel's spare group 22 um off the
line to the flag's register, and the OAI22 and AO22 beside it. The
register's leaf clock arrives 56 ps before the port's reference. The
placement estimate read +7.9 ps. On ``quad-route-15`` the same patch had
+27.5 ps. No further patch was tried in this run, so the miss is an open
item.

Sign-off
--------

Each level's whole ``signoff run --record``, in the order of ``make
signoff`` (partition first, since the quad's levels check reads its
report):

=============  ===============================================  ===================================
level          verdict                                          figures
=============  ===============================================  ===================================
``wml_tile``   SIGNOFF PASS, 29 checks                          setup +5.6 ps SS, hold +3.3 ps FF
``wml_quad``   SIGNOFF OPEN, 27 pass, the two ``tool:`` rows    setup +6.2 ps, hold +8.0 ps,
                                                                clock slew 21.6 ps, skew 24.6 ps
A1 partition   SIGNOFF OPEN, 29 pass, routing (1 fault)         setup +4.2 ps, hold +3.2 ps
A1 quad        SIGNOFF OPEN, 26 pass, open on slack, frozen,    setup -4.6 ps, hold +8.0 ps
               levels and the two ``tool:`` rows
=============  ===============================================  ===================================

A first whole run of the quad started while the partition's sign-off ran
again. It found no report of the partition's and failed levels alone::

   FAIL  levels       0 of 1 items passed, 0 s
           fail wml_tile: no run of its own has judged this GDS

The second whole run, after the partition's, is the recorded one. The
crossings check passes at both levels with the new view, since ``rst_n``
reaches only the view's first flop. The quad's mutant draw catches 29 of
30 (survivor 17, the status sender's ``armed`` stuck at 1, which the
bench's run record shows equivalent at the ports for the old view). For
the new view this was worked by reading the RTL only, not by a new sweep:
the mutant's early answer can reach the APB side no sooner than the third
``pclk`` edge after ``rst_n`` falls, where the view's clear of the copies
wins.

Own scripts
-----------

Each ran on the databases above, and each also ran on its damaged copy,
where it failed as it must:

=================================  =========================================================
script                             result
=================================  =========================================================
``scan-shift-tile``, ``-quad``     8 and 36 chains shift
``xcheck``                         every control output known after reset
``check-feedthroughs-quad``        5,464 ports on their partition pins with no wire
``check-spares-tile``, ``-quad``   3.06% and 4.03% of the cell area, at most 21.6 and 23.7 um
``check-targets-tile``, ``-quad``  SLVT 2.8% and 0.4% of logic cells
``check-clock-balance-quad``       11.3 ps at SS, 15.1 ps at FF
``flat-timing``                    setup +6.2 ps, hold +29.3 ps at SS, hold +7.3 ps at FF
``check-ir-share``                 0.399% + 0.784% = 1.184%
``check-a1-reserve-tile``          FAIL: 204.3 ps against 240 ps
``xor-a1-tile``, ``-quad``         XOR empty on 42 and 43 layers
=================================  =========================================================

Not run or open
---------------

- ``make check-a1-reserve-tile`` fails: 204.3 ps against the plan's 240 ps
  (open item, as in ``tile-route-12``).
- The A1 quad misses setup by 4.6 ps (5.1 ps in the flow) through the
  patch, and its frozen check finds the VIA12 of ``net5730`` gone.
- A clean-checkout ``make signoff`` was not run at the present commit. The
  partition and the quad were built from an empty folder as above, with
  sign-off and the own scripts run by hand on the same databases.
