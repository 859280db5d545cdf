Sequim-WML timing constraints
=============================

Sequim-WML runs on two clocks. ``clk`` times the core of the quad and all four
partitions at 943 ps (1.06 GHz), and ``pclk`` times the APB registers at 10 ns.
The two are asynchronous and meet only at the push and status handshakes and
at the reset synchronizers. We sign off the block (``wml_quad``) and the
partition (``wml_tile``) in two modes each, at the slow and fast corners. This
note derives the port budgets of both levels, the bounds on the crossings and
every exception. Times in the SDC are in ps and loads in fF, as the kit's
Liberty gives them.


Clocks and modes
----------------

======  =======  ========  ==========================  ========================
mode    ``clk``  ``pclk``  ``scan_en``, ``test_mode``  ``rst_n``, ``presetn``
======  =======  ========  ==========================  ========================
func    943 ps   10 ns     held 0                      bounded
shift   10 ns    10 ns     held 1                      held 1 at the quad
======  =======  ========  ==========================  ========================

* Uncertainty is 28 ps for setup and 8 ps for hold on both clocks in both
  modes.
* Cells and nets take a 5% derate, early and late. The three SRAM macros
  (``fakeram_256x128``, ``fakeregfile_128x64``, ``fakeram7_64x28``) have a
  typical view only and take 10% on their cell delays, so every figure that
  rests on them is an estimate.
* ``clk`` and ``pclk`` are not put in clock groups. Every path between them
  keeps a bound (see Crossings).
* Before the clock tree the clocks are ideal. Once the flow sets
  ``clock_tree_built`` and reads the constraints again, the clocks are
  propagated and every port budget counts from the mean arrival of the clock
  at the level's own registers (``at_mean_arrival``). Sign-off always times
  the built tree.

The files are arranged by level and mode:

=============================  ==============================================
file                           contents
=============================  ==============================================
``common.sdc``                 uncertainty, port drivers and loads, derates
                               and the ``port_budget`` procedure
``func.sdc``, ``shift.sdc``    case analysis of ``scan_en`` and ``test_mode``
``wml_quad.sdc``               clocks, budgets, bounds and crossings of the
                               block
``wml_tile.sdc``               clock, budgets and bounds of the partition
``wml_LEVEL.func.sdc``         sign-off mode func
``wml_LEVEL.shift.sdc``        sign-off mode shift
``wml_LEVEL.flow.sdc``         synthesis, placement and clock tree, with
                               ``scan_en`` and ``test_mode`` free
=============================  ==============================================


Block ports
-----------

The block's budgets are the specification's. Each is the share of the period
that the outside takes, so an input budget is the input delay and an output
budget the output delay, both against the mean clock arrival. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. Hold counts from
an outside delay of 0, except at the inputs named below.

==============================  ======  =======================================
ports                           clock   budget, in and out
==============================  ======  =======================================
``link_*`` (mesh and done)      clk     330 ps
``pe_*``                        clk     380 ps
``axi_*``                       clk     470 ps
``apb_*``, ``irq``              pclk    5 ns
``scan_in``, ``scan_out``       chain   half the period of the chain's clock
==============================  ======  =======================================

* Scan chains 0 to 34 run on ``clk`` and chain 35 on ``pclk``. In shift the
  half period is the specification's 5 ns. In func the chains stand still,
  and we keep the same split (471.5 ps on ``clk``, 5 ns on ``pclk``) so that
  the ports stay timed with their hold checks.
* ``rst_n`` and ``presetn`` assert asynchronously and reach only the three
  reset synchronizers while ``test_mode`` is 0. They have no input delay and
  a bound of 943 ps (see Exceptions).
* ``quad_x`` and ``quad_y`` are straps that never change while the clocks
  run. They have no input delay and the same 943 ps bound.
* ``scan_en`` and ``test_mode`` are held by case analysis in both sign-off
  modes. The flow constraints time them on ``clk`` with an outside delay of
  0.

Hold at the AXI4 inputs and at the ``clk`` scan inputs counts from an
outside delay of -30 ps. The AXI4 slave and the chip's scan source launch on
clock trees of their own, and the flat analysis of the quad takes them as
clocked at the mean arrival of all the quad's registers. The top's registers
behind these inputs sit about 26 ps after that mean at FF (286 ps against
260.5 ps, run ``quad-route-7``), since the spine's tree is balanced to the
partitions at SS. With a budget of 0 the flat analysis read -19.0 ps at FF
on ``axi_rdata`` where the quad alone held 5 ps, so the flat view costs these
paths 24 ps. The quad's repairs work to -30 ps and leave the flat view 6 ps,
the margin that the partition keeps.


Partition ports
---------------

The partition's budgets follow from the block's and from the floorplan in the
plan (Sequim-WML plan, Floorplan). We use these terms:

* T = 943 ps and U = 28 ps, so a one-cycle path has 915 ps.
* The offset between the two levels' mean clock arrivals, d = 20 ps. The
  top balances each partition's pin against the insertion delay of its
  timing view, and 20 ps is what we allow for that balance to miss. The
  derates on each partition's own tree are already counted in each level's
  check.
* A top port buffer, ``BUFx4_ASAP7_75t_L`` at SS, takes 29 ps into 1 fF and
  35 ps into 5 fF. A ``DFFHQNx1`` takes 47 ps from clock to output. Both are
  from the kit's SS Liberty.
* M5 has 19.3 ohm/um and 0.172 fF/um in the kit's RC table.

Outer ports
~~~~~~~~~~~

``link_outer_*`` and ``pe_*`` take the block budget plus the top's stub. The
electrical check wants a buffer at every block port that switches, so the stub
is one top port buffer (35 ps), up to 10 um of wire to the partition pin (5
ps) and the clock offset d (20 ps), 60 ps in all:

* ``link_outer_*``: 330 + 60 = 390 ps in and out.
* ``pe_*``: 380 + 60 = 440 ps in and out.

Hold at an outer link input counts from an outside delay of -65 ps, not 0.
The launching register of a neighbouring quad has a clock tree of its own,
so no common path cancels the 5% derates on the quad's clock latency, about
440 ps at SS at these registers (44 ps), and the partition's link
registers spread about 20 ps around the quad's mean arrival. The flat
analysis of the quad (``make flat-timing``) read hold at these inputs
-45.7 ps at SS and -29.3 ps at FF with a budget of 0 (run
``quad-route-6``), where the partition alone read +15.6 ps and +14.2 ps on
the same paths, so the flat view costs these paths about 61 ps at SS and
43 ps at FF. The partition's hold repair therefore works to the -65 ps
budget, and the block's own budget stays at 0.

Inner ports and the top interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between two partitions, and between a partition and the top's
injection register or done merge, leaves a register and enters a register in
the next cycle. The two ends and the top's wire W share the period. With an
output budget O at the driving end and an input budget I at the receiving
end, the two checks add up to the flat path when::

  I + O >= T - U + W + d

Every such signal comes straight from a register (``valid``, ``flit``,
``report`` and ``ready`` alike), so the driving end needs only clock to
output, its port buffer and the route to the pin. We give every inner output
O = 720 ps, which leaves the driving end T - U - O = 195 ps. Clock to output
(47 ps), a port buffer into the crossing's load (about 45 ps into 11 fF) and
30 um of route inside the partition take about 100 ps, and the rest covers a
port register up to 30 ps away from the mean arrival. The receiving end then
gets I = 195 + W + d:

============================  ================================  =====  ======  ======  =====
ports                         top wire                          W      input   output  load
============================  ================================  =====  ======  ======  =====
``link_inner_ew_*``           10 um channel (12 um at most)     1 ps   220 ps  720 ps  5 fF
``link_inner_ns_*``           50 um spine, about 60 um of wire  12 ps  230 ps  720 ps  11 fF
``inject_*``, ``done_out_*``  under 20 um to the injection      1 ps   220 ps  720 ps  5 fF
                              register and done merge
============================  ================================  =====  ======  ======  =====

For the spine crossing, 60 um of M5 is 1.16 kohm and 10.3 fF. Its delay to the
far pin is 1.16 kohm x (5.2 + 0.6) fF = 7 ps, and its slower edge costs the
receiving buffer about 5 ps more. The crossing runs over the staging register
files, which leave no room for a repeater, so the driving partition sees the
whole wire as an 11 fF load. The channel's wire is under 1 ps and 2 fF, which
the 5 fF default covers.

Reset, coordinates and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_n`` comes from the top's reset register (``core_rst_n``), which also
  drives the top's own core logic. The partition takes it straight to the
  synchronous resets of its registers all over its outline, so inside the
  partition it passes a buffer tree and the reset gate in front of each
  register. We give it an input budget of 500 ps, which leaves the partition
  T - U - 500 = 415 ps for these and the top 480 ps after d for clock to
  output and a buffered route of up to about 300 um.
* ``tile_x`` and ``tile_y`` come from the quad's straps and constants. They
  keep the 943 ps bound of a static input.
* The scan ports take the block's half period plus 250 ps for the top's route
  from the spine's west end to the far partition. That route is about 300 um
  of wire with three repeaters (150 ps), the port buffer (35 ps) and d
  (20 ps). The budget is 5,250 ps in shift and 721.5 ps in func.

Summary
~~~~~~~

============================  ============  ===========  ============  =====
ports                         input         output       derived from  load
============================  ============  ===========  ============  =====
``link_outer_*``              390 ps        390 ps       330 + 60      5 fF
``pe_*``                      440 ps        440 ps       380 + 60      5 fF
``link_inner_ew_*``           220 ps        720 ps       split         5 fF
``link_inner_ns_*``           230 ps        720 ps       split         11 fF
``inject_*``, ``done_out_*``  220 ps        720 ps       split         5 fF
``rst_n``                     500 ps                     split
``tile_x``, ``tile_y``        bound 943 ps               static
``scan_in``, ``scan_out``     T/2 + 250     T/2 + 250    scan + 250    5 fF
============================  ============  ===========  ============  =====

The same budgets hold in shift, where they are loose against the 10 ns clock.
The partition's budgets are the project's own and stand as
``[[timing.port]]`` entries in the partition's sign-off configuration.


The ready inputs and the allocation path
----------------------------------------

Allocation takes one cycle. A ``ready`` input of the partition decides
``can_take`` for its output, which decides the eligibility of every head that
needs that output, then the round-robin grant, the crossbar selects and the
loads of the output registers. The ``ready`` of the done links feeds the done
router's allocation in the same way. The latest ``ready`` therefore sets how
much of the cycle the allocation logic gets after it.

* ``link_outer_*_out_ready`` arrives at 390 ps. Its quad budget of 330 ps is
  locked, and the stub of 60 ps is set by the port buffer and the clock
  offset, so this one binds.
* ``link_inner_ew_out_ready`` and ``link_inner_ns_out_ready`` arrive at 220
  and 230 ps, because the driving partition sends its ``ready`` straight from
  its register and keeps only 195 ps for it.
* The local output's readiness comes from the weight buffer's own registers.

From the outer ``ready`` pin the allocation logic has 915 - 390 = 525 ps, less
the output register's setup (about 16 ps). Revision A1 adds three or four x1
spare cells to this path, and A0 keeps 150 ps of routed slack for them, so
A0's logic must close in about 360 ps from the pin. We gave the inner outputs
720 ps, rather than splitting the inner cycle evenly, to keep the inner
``ready`` well ahead of the outer one. A larger inner output budget would not
help the allocation path, which the outer ``ready`` sets.


Crossings
---------

The APB side and the core exchange two request and acknowledge handshakes.
Each level signal crosses through a two-flop synchronizer (``wml_sync2``),
and the data that goes with it is held while the handshake is up and taken
only through an enable that follows the synchronized level.

======================  =====  ===============================================  ============
launched as             clock  taken by                                         scheme
======================  =====  ===============================================  ============
``push_request``        pclk   ``u_push_receiver.u_request_sync``               synchroniser
``push_commit``         pclk   ``u_push_receiver.u_commit_sync``                synchroniser
``status_request``      pclk   ``u_status_sender.u_request_sync``               synchroniser
``push_acknowledge``    clk    ``u_apb_regs.u_push_acknowledge_sync``           synchroniser
``status_acknowledge``  clk    ``u_apb_regs.u_status_acknowledge_sync``         synchroniser
``apb_descriptor``,     pclk   ``push_descriptor`` and ``push_base``, through   qualified
``apb_base``                   ``u_capture_gate`` enabled from the request
``push_refused``        clk    ``apb_pslverr`` and ``push_request``, selected   qualified
                               by the synchronized acknowledge
``status_snapshot``     clk    the status copies, ``irq_status`` and ``irq``,   qualified
                               loaded on the synchronized acknowledge
``rst_n``               none   ``u_core_reset_sync`` (clk) and                  reset
                               ``u_core_reset_view`` (pclk)
``presetn``             none   ``u_apb_reset_sync`` (pclk)                      reset
``quad_x``, ``quad_y``  none   injector, done merge and tile coordinates        static
======================  =====  ===============================================  ============

The sign-off configuration names the launching registers by their output nets
in the flattened netlist. In the partition, ``tile_x`` and ``tile_y`` are the
only crossing, as static inputs.

Every path from ``clk`` to ``pclk`` and back has a bound of 943 ps, with hold
removed. The descriptor and base are written by APB transfers before the
``PUSH`` write raises the request, and the snapshot and ``refused`` are loaded
no later than the edge that raises the acknowledge. The receiving side uses
them only after the level has passed its two flops, at least one full period
of the receiving clock after it first arrives. With every crossing path under
one core period, the held data has settled by then in both directions, and the
handshake latency stays as the Sequim-WML interface specification gives it
(Registers).


Exceptions
----------

There is no multicycle path, no false path within one clock, no disabled arc
and no clock group.

================================================  ==========  ===========================================
exception                                         modes       reason
================================================  ==========  ===========================================
``set_case_analysis 0`` on ``scan_en`` and        func        functional operation ties them low
``test_mode``
``set_case_analysis 1`` on ``scan_en`` and        shift       scan shift holds them high
``test_mode``
``set_case_analysis 1`` on ``rst_n`` and          shift       the tester holds the resets inactive while
``presetn`` (quad)                                            the chains shift, so the synchronizers'
                                                              asynchronous clears stay off
``set_max_delay 943 -ignore_clock_latency``       all         straps that never change while the clocks
with ``set_false_path -hold`` from ``quad_x``                 run, and the bound keeps their routes short
and ``quad_y`` (quad), ``tile_x`` and ``tile_y``
(tile)
the same from ``rst_n`` and ``presetn`` (quad)    func, flow  asynchronous resets into the synchronizers,
                                                              which leave removal to their second stage
the same between ``clk`` and ``pclk`` (quad)      all         the crossings above
================================================  ==========  ===========================================

The bound of 943 ps is also the longest ``set_max_delay`` that the sign-off
configurations allow (``max_delay_ns``).


Flow constraints
----------------

``wml_quad.flow.sdc`` and ``wml_tile.flow.sdc`` serve synthesis, placement and
the clock tree. They read the same level files as the sign-off modes, with the
functional clocks, but leave ``scan_en`` and ``test_mode`` free. The timer then
sees the shift paths and the reset bypass of ``wml_reset_sync``, so hold repair
covers them too. The two test inputs are timed on ``clk`` with an outside delay
of 0. The flow sets ``clock_tree_built`` to 1 after the clock tree and reads
the file again before timing repair. Its ``check_setup`` lists the bounded
inputs (``rst_n``, ``presetn``, ``quad_x``, ``quad_y``, ``tile_x``,
``tile_y``) as inputs without an input delay, and that is expected.


Status
------

The early sign-off check (constraints, exceptions and the limits) passes at
both levels on the first synthesized netlists, and the crossing check passes
on both synthesized levels. Slack is judged only on a placed and routed
database, which does not exist yet. On the first synthesized partitions,
with no wires, the path from ``link_outer_ns_out_ready`` to the output
registers took 460 to 510 ps after the pin and had 40 ps of slack at best,
more than 100 ps short of the A1 reserve before placement. The allocation
logic has to take the outer ``ready`` later in its cone before the partition
can close.
