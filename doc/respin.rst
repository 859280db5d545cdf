Sequim-WML revision A1
======================

Revision A1 is the metal-only respin of Sequim-WML for the next stepping. It
changes two things: at every router output a unicast head beats a multicast
head that asks in the same cycle, and the top gets a sticky flag for AXI4
error responses in STATUS bit 16. Both are made with spare cells of A0 and
new wires, so the placement, the clock tree and every layer below V1 stay as
in A0, and the partition's change serves all four instances. The rules come
from the Sequim-WML plan ("Revision A1") and the Sequim-WML interface
specification ("Allocation and the crossbar", "Registers").

This note counts the change at gate level against A0 before RTL freeze. If
it did not fit, A0 would have to change now, because A1 can add no cell. The
count fits in spares at both levels. The partition's change did not fit in
the 150 ps setup reserve that the plan gave it (see "Slack" and "What A0
must keep"), so A0's repair kept 190 ps on the patch nets, and keeps 240 ps
since the routed patch cost 230 ps.


The change
----------

The RTL change is ``eco/a1/rtl.patch``. It applies to a copy of ``rtl/``, and
``rtl/`` itself stays as frozen, so that make still rebuilds A0.
``eco/a1/tb.patch`` adds the bench's tests of both changes and moves its
STATUS checks to A1 (see "What was run").

Partition (``wml_allocator``). A unicast head's candidacy ignores the
reservation, and while any unicast head is a candidate no multicast head is
picked, the reserving head included::

   reserve_pass = reserve_clear | ~front_mcast
   candidate = head & lock_clear & reserve_pass
   unicast_waiting = (candidate & ~front_mcast) != 0
   request = candidate & ~(front_mcast & {5{unicast_waiting}})

``reserve_clear`` and ``candidate`` are the kept nets of A0. Reservations
still work among multicast heads. The mask never empties a non-empty set of
candidates, so the arbiter's ``advance`` still reads ``candidate`` and its OR
is left as in A0.

Top. ``fetch_error`` in ``wml_staging`` is set on ``clk`` by a beat with
``axi_rvalid``, ``axi_rready`` and ``axi_rresp[1]`` (SLVERR and DECERR both
have bit 1 set) and cleared by the synchronized clear. An error beat wins
over a clear in the same cycle. ``wml_apb_regs`` holds ``error_clear`` for one
``pclk`` cycle after a write with ``pwdata[16]`` = 1 to STATUS that ends
without ``apb_pslverr``. ``u_error_clear_sync`` brings it into ``clk`` and
``u_fetch_error_sync`` brings the flag to ``pclk``, both ``wml_sync2``.

STATUS bit 16 in A1 behaves as the interface specification gives it
("STATUS bit 16 in revision A1"), with figures counted in edges. The A1
bench measures each of them from the ports:

====================================  ========================================  =====  ========
``FIGURE`` of ``make a1-bench``       first edge from which                     spec   measured
====================================  ========================================  =====  ========
``a1_flag_set_pclk_edges``            a transfer set up after an error beat     2      2
                                      reads 1 (``pclk``)
``a1_flag_clear_to_read_pclk_edges``  a transfer set up after the clearing      2      2
                                      write's last edge reads 0 (``pclk``)
``a1_flag_kept_clk_edges``            an error beat after the clear's next      2      2
                                      ``pclk`` edge stays set (``clk``)
``a1_flag_apb_reset_pclk_edges``      a transfer set up after ``presetn``       4      4
                                      rises reads the flag (``pclk``)
====================================  ========================================  =====  ========

The last figure means that the first STATUS read after an APB reset returns
0 with the flag set, because the ``pclk`` copy restarts from 0 with the APB
reset. A clearing write that an APB reset cuts short in its last cycle,
after ``apb_pready`` has risen, still clears the flag, because the clear
pulse register has no reset and samples the write before the reset reaches
``apb_pready``. The specification allows both outcomes there.


Partition patch
---------------

The taps are found by name in the routed database:

* ``u_router.u_allocator.reserve_clear[4:0]`` and the NAND2 that drives
  each: ``reserve_clear = holder | ~reserved_needed`` is the NAND2 of the
  ``holder`` register's QN (through its buffers) and the reservation term.
* ``u_router.u_allocator.candidate[4:0]``, which now carries the A1
  candidacy. Every load but the OR of the arbiter's ``advance`` moves to the
  new ``request`` nets.
* The QN of ``u_router.front_flit[257 i + 12]``, which is the inverted
  multicast bit of input i's front entry (``front_mcast[i]``), and A0's own
  inverter of it where there is one (inputs 0, 2, 3 and 4).

The reservation pass is made on the holder's side of the NAND2: its holder
input moves to ``~holder & front_mcast``, so that the NAND2 itself gives
``reserve_clear | ~front_mcast``, which is ``reserve_pass``. Its output net
keeps A0's name ``reserve_clear`` and its loads. The late reservation term
keeps its one gate, and the AND sits on the holder's side, which arrives
about 100 ps earlier. Input i looks for a unicast candidate among the other
four inputs only, since its own head is no unicast when its mask applies.
The five sets of four are built from five pairs in common, and the NAND2 of
input i's two pairs is high while a unicast candidate waits elsewhere.

===================  ===================  ======================================
gates                cells                function
===================  ===================  ======================================
4 ``holder``         INVx1                ``holder`` (inputs 0, 2, 3, 4)
4 ``reserve_gate``   NOR2x1               ``~holder & front_mcast`` from
                                          ``holder`` and the flop's QN
1 ``multicast``      INVx1                ``front_mcast[1]`` (input 1 has no
                                          inverter of its own in A0)
1 ``reserve_gate``   AO22x1 as AND2       ``~holder & front_mcast`` (input 1)
5 pairs              AOI22x1              low while head a or b is a unicast
                                          candidate (pairs 12, 34, 03, 14, 02)
5 ``elsewhere``      NAND2x1              a unicast candidate among the other
                                          four
5 ``absent``         INVx1                no candidate
5 ``request``        AOI22x1              ``~(absent | front_mcast &
                                          elsewhere)``
===================  ===================  ======================================

That is 30 gates of the 30 allowed, and no flop. The allocation path gains
three levels after the candidate net (AOI22, NAND2, AOI22), and the
reservation term none ahead of it. Each multicast flop, an x1 that A0
already loads with three to eight pins, gets three new pins: two pair gates
and the reservation gate or inverter. The spares are taken from the arbiter
back towards the candidate drivers, so each gate sits in the group nearest
the gate that it drives; on ``tile-route-12`` they come from groups
``spare_12``, ``spare_13``, ``spare_35``, ``spare_43`` and ``spare_44``,
with no pin farther than 22.0 um (Manhattan) from the logic that it joins.
The whole map is ``doc/wml_tile_spares.csv``.

The first mapping, used up to run ``tile-a1-5``, took 25 gates: an AO22 as
OR2 on the output of each ``reserve_clear`` NAND2, the five pairs, an AOI22
``held_back`` and a NOR2 ``request`` for each input, and the five
inverters. It put the AO22 (about 50 ps) on the late reservation term, so
paths from ``holder`` through the reservation term reached the input
buffers' front clock-gate enables 19.4 ps late once routed, and it hung six
new pins on each multicast flop, 11 pins of input 0's net then breaking the
320 ps slew limit. Those paths cannot be sensitized (the OR passes a change
of ``reserve_clear`` only while the head is a multicast, and a pair gate
reads the candidate only while the head is a unicast), but the flow's
constraints carry no false path, and the present mapping removes the gate
from them instead. The patch script's estimate on ``tile-route-12``
(extracted A0 less the estimated cost of the patch) read +58.5 ps for the
present mapping. Variants read on the same database and dropped: the AND as
an AO22 fed by a spare inverter of the multicast bit (-36.0 ps with the
first mapping's masks, -9.1 ps with the present ones), the same fed by A0's
inverters (-14.7 ps), and the NOR2 form with the first mapping's masks
(-22.6 ps). The x1 multicast flops, loaded, reach an AND through an
inverter too late, and the first masks read each flop three times.

On the placed database before RTL freeze, the first mapping's 25 gates all
came from the two allocator groups ``spare_25`` (51.3, 26.6 um) and
``spare_26`` (60.1, 26.1 um). Two other mappings were tried there and
dropped. An OR made of INVx1 and NAND2x1 takes all 30 gates and ends at
-9.3 ps, because the pairs of cells split between the groups. Pair gates
duplicated per group (27 gates) end at -17.5 ps, because the groups run out
of AOI22x1 and one pair then crosses between them with three loads.


Top patch
---------

The taps are the ports ``axi_rvalid`` (its buffered copy by the R port),
``axi_rresp[1]`` (unloaded in A0) and ``apb_pwdata[16]``, the QN of the
``axi_rready`` register (the inverted ready), and nets found by their
function: the core reset in both polarities by the R port, the inverted
register write, the inverted STATUS select and the inverted APB reset. The
function search simulates the whole netlist on 256 random patterns, with APB
addresses drawn mostly from the register offsets, and takes the nearest net
whose patterns match. The proof below settles each one. STATUS bit 16 joins the read value of
``apb_prdata[16]``. Synthesis gives that register's D either as a NOR2 of
the read enable and the inverted read value, or as an OA21 whose OR inputs
carry the value; the script maps onto either, and the present quad has the
OA21.

The flag's register takes ``(beat & rresp[1]) | (core_rst_n & flag &
~clear)`` from one AO22, where ``beat`` is ``core_rst_n & rvalid & rready``.
The response bit, which arrives last (470 ps of input budget), passes its
inverters and then that AO22 alone; the beat and the held flag are made
ahead of it. Each gate takes the free spare of its kind nearest its logic,
so the groups depend on the database. On run ``quad-a1-8`` they are:

=============================  ========================  =============================
function                       cells                     group
=============================  ========================  =============================
flag                           SDFHx1 on ``clk``         ``spare_04``
clear stages 1 and 2           2 SDFHx1 on ``clk``       ``spare_axi_r``
flag's next state              AO22                      ``spare_04``
accepted beat                  NAND2 of valid and        ``spare_axi_r``, ``spare_04``
                               ready, NOR2 with the
                               high core reset
held flag                      INV of the clear, AOI22   ``spare_04``
                               as NOR2 with the
                               inverted flag
response bit                   4 INVx1 along its line    ``spare_47``, ``spare_40``,
                                                         ``spare_34``, ``spare_02``
clear stages' next state       2 NOR2 with the           ``spare_axi_r``
                               high core reset
clear pulse, flag stages 1     3 SDFHx1 on ``pclk``      ``spare_status``
and 2
clear pulse's next state       NOR2, 2 INV of the        ``spare_status``,
                               write data bit, AO22      ``spare_03``, ``spare_22``
flag's crossing                INV halfway, NAND2 as     ``spare_42``, ``spare_status``
                               INV by the first stage
flag stages' next state        2 NOR2, INV of the APB    ``spare_status``,
                               reset                     ``spare_01``, ``spare_00``
STATUS[16] read value          NOR2, AO22                ``spare_47``, ``spare_01``
=============================  ========================  =============================

That is 22 gates of the 30 allowed and 6 flops. The response bit crosses
108 um from its pin to the flag's register; the clear and the flag cross
between the R channel's groups and the STATUS group, and the farthest pin
of a patch gate is 81.2 um from it (the clear pulse into its first stage).
The flag's QN is an x1 output: it drives the gates beside it, its scan
successor and the line to the halfway inverter, and no more, since the
whole line to the STATUS group and a NOR2 21 um away took that net over
the slew limit.

The first stage of each synchronizer (``spare_axi_r_sdfhx1_1`` on ``clk``,
``spare_status_sdfhx1_0`` on ``pclk``) leaves its scan chain in the same
metal change: the scan input that it fed is moved to the QN of the flop
ahead of it, and its own SI and SE go to its group's TIELO net. Each chain is
one flop shorter in A1.


Spare cells used and left
-------------------------

The counts per kind, placed in A0 and used by each change in A1, are
written from the routed databases by ``make a1-spare-tables`` into
``runs/a1_spares_wml_tile.rst`` (the partition: 30 of 822 spare gates used,
no flop) and ``runs/a1_spares_wml_quad.rst`` (the top's own groups: 19 of
442 gates and 6 of 21 flops). The spare-cell maps, every spare cell with its
place, its clock and chain for flops, and its use in A1, are
``doc/wml_tile_spares.csv`` and ``doc/wml_quad_spares.csv``.


Slack
-----

The change (a) sits on the one-cycle allocation path. Every endpoint reached
through the ten patch nets (``candidate`` and ``reserve_clear``) is grouped
by the register that it loads. The figures are setup slack at SS with the
flow's constraints and placement parasitics, before and after the patch, on
copies of three databases of the present A0: ``placed.odb`` (detailed
placement, ideal clocks), ``8_clock_tree.odb`` and ``9_global_route.odb``
(built tree, propagated clocks, after the repair of each stage).

==============================  =====  ======  ======  ======  ======  ======  ======
endpoints                       count  placed  placed  tree    tree    global  global
                                       A0 ps   A1 ps   A0 ps   A1 ps   A0 ps   A1 ps
==============================  =====  ======  ======  ======  ======  ======  ======
output data registers           220    169.2   3.4     153.6   -24.6   192.6   14.3
output valid registers          5      170.0   19.2    206.0   39.4    233.5   61.0
input ready registers           5      203.0   56.8    251.8   98.4    276.2   121.3
input buffer state              10     202.8   36.4    234.2   74.9    258.6   96.0
front entry clock-gate enables  5      212.9   46.5    147.7   -36.7   177.6   6.1
locks                           17     163.2   -3.2    193.0   33.8    218.0   55.0
reservation                     5      162.2   -4.2    177.8   24.4    202.4   46.7
round-robin pointer             5      353.9   182.6   396.4   230.7   402.5   241.1
==============================  =====  ======  ======  ======  ======  ======  ======

=================================  ========  ==========  =============
                                   placed    clock tree  global route
=================================  ========  ==========  =============
A0 reserve check (150 ps)          162.2     147.7 FAIL  177.6
A1 worst, ``a1_setup``             -4.2      -36.7       6.1
cost of the patch, worst group     166.4     184.4       171.5
A1 worst without the false path    13.4      -5.0        26.8
=================================  ========  ==========  =============

On the placed database the worst A1 path runs from
``u_router.front_route[20]`` through ``reserve_clear``, the AO22, the
candidate gate and its buffer, then a pair gate, ``held_back`` and
``request`` into the arbiter, and on to the reservation register (AO22
38.2 ps, pair 42.5 ps with a 94.8 ps slew on its two loads in both groups,
``held_back`` 19.8 ps, ``request`` 29.3 ps). After the clock tree the worst
group is the enables of the front entry clock gates, since the clock
reaches those gates 171 ps before it reaches the ``holder`` register that
launches the path. The repair after global routing brings A0 back above the
reserve, and A1 then meets timing by 6.1 ps.

The worst paths through the AO22 into a pair gate cannot be sensitized. The
OR passes a change of ``reserve_clear`` only while the head is a multicast,
and a pair gate reads the candidate only while the head is a unicast. The
last row of the second table sets a false path from each ``reserve_pass``
net through the pair inputs on that net's candidate. The flow's constraints
carry no such exception, so the figures of record are those of
``a1_setup``.

The routed partition was not measured with this patch, since the routes of
the rebuilt A0 were not ready. On the previous A0, routing and extraction
took 26.6 ps off the placed figure on the output data registers, so a loss
of that size is to be expected here too.

The top's change (b), estimated by the patch script on the final A0
quad of run ``quad-route-17`` (placement parasitics, built clock tree),
leaves 70.3 ps on the flag register (``axi_rvalid`` through NAND2, NOR2
and AO22 after the 470 ps input budget), at least 100.4 ps on the
synchronizer stages and 53.4 ps on ``apb_prdata[16]``.


What A0 must keep
-----------------

* The reserve is too small for this change. The patch costs 166 to 184 ps
  on the worst group, against the 150 ps that repair keeps on the patch
  nets, and the routes of its own wires will cost more. A0 also drops below
  the reserve after the clock tree (147.7 ps), and only the repair after
  global routing restores it. A reserve of 190 ps, held in every repair,
  leaves A1 a few picoseconds. The flow keeps it from commit 615bb0d on;
  on the first database built with it (run ``tile-route-2``, after global
  routing, clock tree built, placement parasitics) the reserve check reads
  215.6 ps at worst over the ten patch nets. On the routed and extracted
  databases it read 197.3 ps (``tile-route-9``), while the routed patch
  cost 230 ps there (``tile-a1-2``), so the flow's repair now works to
  240 ps. On ``tile-route-12`` it keeps 204.3 ps, so ``make
  check-a1-reserve-tile``, which holds A0 to the plan's 240 ps, fails
  there, and the miss is an open item. The present mapping (above) costs
  186.6 ps routed and extracted (``tile-a1-7``: 17.7 ps left on the
  patched nets).
* The groups beside the allocator must keep at least ten AOI22, ten INV,
  five NAND2, four NOR2 and one AO22 between them.
* No gate of the 30 is left for a later fix of the partition.
* The top needs no change.


The metal-only ECO
------------------

The ECO is a set of make targets on A0's routed databases (``make a1-tile``
and ``make a1-quad``), each a short Tcl script that finds cells and nets by
query:

* ``eco/a1/tile.tcl`` and ``eco/a1/quad.tcl`` map the patch onto free spare
  cells of a copy of A0's final database. A spare is free while its inputs
  hang on its group's tie nets and its output on its own access stub (below).
  Each gate takes the free spare of its kind nearest the logic that it
  joins, and a flop must also hang on the clock that it needs.
* ``eco/a1/changed_nets.tcl`` compares the patched copy with A0 and lists
  every net whose pins changed. Each of their pins keeps the VIA12 that A0
  put on it.
* ``eco/a1/route.tcl`` routes the changed nets alone, in a scratch session
  read from the patched DEF, with the wire of every other net held as an
  obstruction within 20 um of the changed nets' pins. The pins of the
  changed nets are reached at A0's VIA12s, whose M2 stands in for the pin
  in that session. A pin with M2 of its own (an XOR2 input, a scan flop's
  SE), which A0 reached on that M2, has V1 closed over the rest of its M1,
  so that the router reaches it there again. ``eco/a1/check.tcl`` then
  checks the new wires among the held ones with the router's checker. A
  round that finds a new wire too close to a held one releases that
  neighbour, or keeps the place clear, and routes again, five rounds at
  most.
* ``eco/a1/finish.tcl`` writes the new wires into the patched database,
  checks that every pin via kept by the routing session stands in its
  net's wire, extracts it, and reports the setup and hold slack of every
  patched net. The stage fails on a kept pin via that is missing.

A pin that the patch leaves alone on its net, such as a tie net's last
input or a driver whose loads moved, gets no wire from the router, since a
net of one pin needs none. Its A0 wire goes with the changed nets' wires,
so the routing session writes its kept VIA12 as a stub of its own, with the
M2 patch of a via that no M2 segment of its net covers.

A0's final stage gives every spare output a net of its own with a VIA12 on
its pin and a short M2 stub, which the router's checker must pass. A VIA12
has an M1 enclosure, so a spare output that first got its via in A1 would
change M1. With the stub, A1 reaches the output from M2, and M1 stays as A0
drew it. Spare inputs have their VIA12s on the tie nets already.

Two inputs of one spare gate that sat on one tie net in A0 can have their
VIA12s on the same M2 track, 54 nm apart, with 26 nm between the ends of
their M2. Once the patch gives the two inputs different nets, the router's
checker reports an end-of-line fault there (31 nm keep-out), which no
routing can clear, since both vias stay. The route and check stages list
such faults by name. Sign-off's routing check fails on them as well (run
``tile-a1-2``). The patch now passes over a spare where a facing pair would
carry two nets, which on ``tile-route-9`` excluded 34 of the 90 AO22
spares and took the reservation ORs up to 34 um from their logic
(``tile-a1-3``, -96.2 ps of setup). A0's groups therefore have two tie
nets, which the inputs take in turn from west to east, so that A0's router
keeps the vias of neighbouring inputs apart.

A gate whose output stub's VIA12 and an input's tie VIA12 sit on one M2
track with less than twice that 31 nm spacing between their pads (72 nm
between the vias, on 11 INVx1 spares of the partition) is cramped: no wire
end fits between the pads, so the router must reach each from outside the
pair or from M3. In run ``tile-a1-6`` the router shorted such an
inverter's input to its output, and the patch now passes over cramped
gates.

Where a kept pin via of a rerouted net meets another net's M2 corner to
corner, closer than M2's 20 nm corner spacing, A0 had a wire of one of the
two running on past the other, so that they ran side by side. The ECO
router may end its wire at the pad instead, and the router's checker, which
reads held wires as obstructions, misses the corner. The routing script
then draws the pad on along its track, flush with a neighbouring kept pad
or past the held shape's near end, where M2's 31 nm end-to-end spacing
leaves room (runs ``quad-a1-3``: the tie nets ``spare_01_low`` and
``spare_01_low_b``; ``tile-a1-7``: five tie nets beside other spares'
access stubs). An access stub has one pin, so a round that released it
routed nothing for it and its A0 wire came back beside the new ones; a
fault at a stub now keeps its place clear in the next round instead.

Placement, the clock tree and every layer below V1 stay unchanged, which the
A1 sign-off configurations check with their ``[frozen]`` table on A0's final
databases, and ``make xor-a1-tile`` and ``make xor-a1-quad`` check with an
XOR of the two GDS on every layer below V1. A1 is signed off with the limits
of A0, with equivalence against the resynthesized A1 RTL at both levels.


What was run
------------

* ``make a1-plan-tile`` on a copy of the placed partition
  (``build/wml_tile/placed.odb`` of the present A0, detailed placement
  before the clock tree): the reserve check passes at 162.2 ps, the
  gate-level patch takes 25 gates, and its timing check fails at -4.2 ps.
  The same target fails both checks on a copy of ``8_clock_tree.odb``
  (147.7 ps and -36.7 ps) and passes both on a copy of
  ``9_global_route.odb`` (177.6 ps and 6.1 ps), with 25 gates each time.
  The SAT proof (Yosys, every register state free) then shows that the
  patched netlist computes the A1 candidates and requests from the
  registers that they read: the front entries' valid bits, routes and
  multicast bits, the locks and the reservation. Reset checks settle the
  polarity of the tapped flops. On a copy with the ``request`` gate of input
  0 moved to the ``held_back`` net of input 1, the proof fails
  ``request_masked``, and with one ``reserve_pass`` input moved to the
  reservation term of another input it fails ``candidate_a1`` as well. The
  proof passes on all three databases, and the moved ``request`` input fails
  it on each.
* ``make a1-bench``: all twelve runs pass on the patched copy, in about
  10 s together (``test=crossing`` 3.9 s), with ``FIGURE
  tile_flits_per_cycle`` 0.9945 as in A0. In ``test=crossing`` the
  multicast now waits 1,115 cycles behind the crossing unicast streams (26
  in A0), which the new rule allows. The bench may have no more than twelve
  runs, so the A1 tests sit in the four runs that they belong to:

  - ``test=crossing``: unicast first at every output that two inputs of a
    tile can use (42 cases: local, north and south at every tile, east and
    west at the root, each usable input holding the output in turn, with
    the multicast first in the search), and review case S3 at every tile
    (8 cases, the reserved free output being local or the column link). The
    bank or the outer link beyond the contested output checks the order.
  - ``test=axi_errors``: the flag's set and clear-to-read figures, an error
    beat inside the clearing write, and eight beats around the end of the
    clear.
  - ``test=core_reset``: ``rst_n`` alone while error beats arrive, a STATUS
    read in the first ``pclk`` cycle after the release (``apb_pslverr``),
    then the flag at 0, set and cleared again.
  - ``test=apb_reset``: ``presetn`` alone with reads from the first cycle
    after the release, an error beat during the APB reset, clearing writes
    cut short in the setup phase and in the last cycle, and a clearing
    write in the first cycle after the release.

* The patched bench on the A0 RTL (a scratch copy of ``rtl/`` with
  ``eco/a1/tb.patch`` alone): eight runs pass and four fail, each on A1
  tests. ``test=crossing`` fails all 50 contest cases and both root cases,
  ``test=axi_errors`` 13 checks, ``test=core_reset`` 2 and
  ``test=apb_reset`` 5. On copies of the A1 RTL with one part of the change
  undone, the bench fails as well: with candidacy through the reservation
  again all 50 contest cases fail, without the multicast mask the 42
  unicast-first cases fail, and with the clear winning over an error beat
  ``a1_flag_kept_clk_edges`` becomes 3.
* ``python3 -m pytest tests``: all 21 tests pass. The reference model's A1
  gives north to the injection unicast in the cycle when east frees, where
  A0 gives it to the reserving west multicast. The model now has the A1
  flag (its memory answers an error window with SLVERR or DECERR), and five
  tests hold it to the figures above. Copies of the model with the clear
  winning, a one-edge copy or the flag in A0 each fail one or two of them.
  The model has no resets, so only the bench checks the flag's resets.
* The Murphi allocation model with the A1 rule (see the protocol models
  note): no multicast head is granted an output that a unicast head asks for
  in the same cycle, and with multicast heads alone the wait is bounded at
  7 cycles.
* ``make a1-tile`` on the final database of run ``tile-route-8``: the
  patch takes 25 gates, each from a spare with its access stub, in the four
  groups beside the allocator (farthest pin 18.0 um), and its estimate of
  the patch's setup slack is +2.7 ps. The scratch routing's second round
  stopped on 8 end-of-line faults between kept pin vias (run
  ``tile-a1-1``).
* ``make a1-tile`` on ``tile-route-9`` (run ``tile-a1-2``): the same patch,
  routed in five rounds with no VIA12 of the router's own and the 8 faults
  between kept pin vias named in each. The fifth check left 9 faults
  against held wires (four end-of-line faults on M4, four minimum-area
  faults, one corner spacing fault) and 16 between kept pin vias, for
  sign-off's routing check. Extracted, the patched nets read -33.0 ps of
  setup at SS (input 2's candidate path through ``spare_43_ao22x1_18``,
  ``spare_43_aoi22x1_22``, ``spare_43_aoi22x1_21`` and
  ``spare_43_nor2x1_9``) and +17.6 ps of hold at FF. The patch costs about
  230 ps there against the 197.3 ps that A0 keeps, so A1 misses setup.
* ``make a1-tile`` on ``tile-route-9`` with the facing-via rule (run
  ``tile-a1-3``): 92 pairs of tie vias face each other, 185 nearer spares
  are passed over, and the reservation ORs come from groups up to 34 um
  away (estimate -31.7 ps). Five rounds leave no fault between kept pin
  vias at the router, 9 faults on the routed nets and 3 corner-spacing
  faults between kept vias of neighbouring cells at the check. Extracted,
  the patched nets read -96.2 ps of setup at SS and +22.9 ps of hold at
  FF. This run led to A0's two tie nets and the 240 ps reserve.
* On ``tile-a1-2``: ``make xor-a1-tile`` finds the XOR of A0's and A1's
  GDS empty on all 42 layers below V1 (its damaged copy fails on M1 and the
  gate layer). Sign-off run with ``--only frozen,routing`` passes the
  frozen check on A0's final database (7 items) and fails routing on 24
  faults, 12 of them the end-of-line faults between kept pin vias.
* ``make a1-tile`` on ``tile-route-12`` (run ``tile-a1-4``), with two tie
  nets per spare group and A0's 240 ps bound: no pair of tie vias faces
  another, the patch takes 25 gates from the four groups beside the
  allocator (farthest pin 19.4 um), and its estimate on A0's extracted
  slack is +0.8 ps. Routed and extracted, the patched nets read -19.4 ps of
  setup at SS (input 2's ``holder`` through ``spare_43_ao22x1_18``, two
  AOI22 and a NOR2 into input 1's front entry clock gate) and +29.9 ps of
  hold at FF. ``signoff run signoff/wml_tile_a1.toml`` passes frozen,
  equivalence to the A1 RTL, the bench with its A1 tests, coverage,
  mutants and gate-level simulation, and fails slack (-19.4 ps on 7
  endpoints), electrical (11 spare inputs at 326.8 ps of slew against
  320 ps), routing (19 faults beside the patched cells) and DRC (6 faults
  at four places). ``make xor-a1-tile`` finds the XOR empty on all 42
  layers below V1. These misses are listed in ``signoff/pending``.
* ``make a1-quad`` on ``quad-route-15`` (run ``quad-a1-2``): see the
  runs' record of the closure runs for its figures.
* Both levels again with an M2 patch on every kept pin via that has no M2
  segment of its net (runs ``tile-a1-5`` and ``quad-a1-3``): the minimum
  area faults on M2 and the V1 enclosure faults at stacked pin vias are
  gone at both levels, and the partition's timing is as in ``tile-a1-4``.
  The figures are in the runs' record of the closure runs.
* The partition's patch remapped (30 gates, see "Partition patch") on
  ``tile-route-12``: ``make a1-plan-tile`` passes its SAT proof, and the
  copy with one ``request`` input moved to another input's ``elsewhere``
  net fails ``request_masked``. The first routing (``tile-a1-6``) stopped
  on a short at a cramped spare inverter. With cramped gates passed over,
  ``tile-a1-7`` passed slack and electrical at sign-off (patched nets
  +17.7 ps of setup at SS) and left 14 routing faults and 4 DRC faults;
  the quad's A1 (``quad-a1-4``), with kept pin vias drawn on where two met
  corner to corner, passed routing. ``tile-a1-8`` added the pads drawn on
  past held shapes' corners and the held access stubs, and left one
  routing fault between two A1 wires; the quad's A1 on it (``quad-a1-5``)
  left one fault, a corner that the new step itself drew. The runs' record
  of the A1 partition patch has the figures.
* The quad's flag patch as one AO22 on ``quad-route-17``: the SAT proof
  of ``eco/a1/prove.tcl`` holds on the patched netlist, and a copy with
  the AO22's held-flag input moved to the beat fails ``flag``. Routed and
  extracted (``quad-a1-8``), the flag's nets meet setup by 68.6 ps at SS,
  every kept pin via stands (the finish stage's check, which fails on a
  copy of the wires with one net's line removed), and no net is over the
  slew limit. The runs' record of the closure runs has the figures.
* The SRAM views are typical only, so every slack here is an estimate.
