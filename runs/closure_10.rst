Closure runs: the quad's AXI4 clock tree and A0's spare ties
=============================================================

Runs ``quad-route-10a`` to ``quad-route-10`` rebuilt the quad from its
clock stage on the placed database of ``quad-route-9`` and the partition
views of ``tile-route-9``, each time with a changed ``clock.tcl``. Run
``tile-a1-3`` patched ``tile-route-9`` with a new rule for the choice of
spares. What the two showed changed A0's spare cells and A1 reserve, and
``make signoff`` was started again from an empty build folder on them
(see the last section).

Port skew at the quad
---------------------

Sign-off's port skew compares each port register's clock arrival with the
register nearest the mean arrival of all registers of the clock
(``status_snapshot[27]`` in ``quad-route-9``, 0.4239 ns at SS), not with
the mean of the port registers alone. In ``quad-route-9`` the 300 AXI4
registers sat between 0.437 and 0.476 ns at SS, 13 to 52 ps after it. They
stand at the spine's west end, about 130 um from the spine's root, and
hung on CTS leaves fed by level-3 buffers at x = 78 um, each driving 18
leaf buffers from x = 2 to 43 um. On the extracted routes those level
nets read 46.9 fF against 33.6 fF placed, and the farthest leaves 30 to
38 ps later than at the clock stage::

   clkbuf_3_3_0_clock_spine_output/Y    18 fanout  46.9 fF  1273.3
   clkbuf_leaf_13_clock_spine_output/Y            6.6 fF  109.8  1383.1   (79.3 placed)
   u_staging.beat_data[43]$_DFF_P_/CLK                            1383.9

The fix gives the registers of the AXI4 ports (found by query: the
fan-out of every ``axi_*`` input and the fan-in of every output, within
40 um of the west edge) a tree of their own, built by CTS under a buffer
at their centre. Three attempts:

* ``quad-route-10a``: the tree fed from the spine's root. At the clock
  stage it read 42 ps after the mean, from the 120 um feed and the tree's
  own levels, and the spine's tree, without those sinks, came out faster,
  which left the west staging files 57 ps late. Stopped at the clock
  stage.
* ``quad-route-10b``: the AXI4 tree and the memory groups fed from the hub
  and balanced last to the mean of the top's registers. The balance took
  one delay cell halfway along 120 um, which drove 23.6 fF at 454 ps of
  slew after global routing (238 ps against a placement estimate some
  120 ps shorter). Global routing read -50.6 ps and -92.8 ps of hold, 1,031
  hold buffers followed, and the reroute stopped on congestion
  (GRT-0116).
* ``quad-route-10``: a chain that spans a long way now holds a buffer
  every 25 um as far as its gap allows, and a delay cell only where its
  segments are under 10 um.

==============  ========  =========  ==========  ==========  =========
run             clock     global     detailed    ECO         hold at
                stage     route      route                   ECO (FF)
==============  ========  =========  ==========  ==========  =========
quad-route-9    -55.8     -25.9      -24.1       +5.1        +5.8
quad-route-10b  n/a       stopped    n/a         n/a         n/a
quad-route-10   +35.8     +11.4      -3.8        +5.1        +9.4
==============  ========  =========  ==========  ==========  =========

Setup in ps at SS after each stage's repair. In ``quad-route-10`` the clock
stage put the AXI4 registers at 476.6 ps against the top's mean of 474.9
ps at SS (283.9 against 284.4 at FF, placement estimate). Global routing
started at -21.6 ps and -1.7 ps of hold and took 213 hold buffers
(``quad-route-10b``: 1,031), with no overflow after the reroute. Every
memory input pin holds by 11.7 ps or more after the ECO stage, and
detailed routing and the ECO stage left no DRC fault.

Sign-off of ``quad-route-10`` (a whole ``signoff run``, without
``--record``, since this is not the release run)::

   PASS  slack        42 of 42 items passed
   FAIL  clocks       16 of 19 items passed
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row
   FAIL  levels       0 of 1 items passed
           fail wml_tile: no run of its own has judged this GDS
   FAIL  record       17 of 18 items passed
           fail power_mw: 78.884, recorded as 232.56 (within 4.65)
   SIGNOFF FAIL wml_quad (not signed off): 25 passed; failed: clocks, levels, record; open: parasitics, electrical

=================  ==============  ==============
figure             quad-route-9    quad-route-10
=================  ==============  ==============
port skew, SS      52.1 ps         26.6 ps
port skew, TT      50.5 ps         17.2 ps
port skew, FF      49.8 ps         13.0 ps
setup, SS          +4.7 ps         +5.2 ps
hold, FF           +5.8 ps         +9.4 ps
worst slew, SS     under 0.32 ns   0.306 ns
IR drop            0.78%           0.78%
cell area          1,576 um2       1,546 um2
=================  ==============  ==============

Port skew passes at every corner, so its three pending rows are removed.
The levels and record failures come from the run's build folder, a copy
without the partition's sign-off report: its GDS counted as not judged,
and the power check left out the four partitions (78.9 mW against the
recorded 232.6 mW, which includes them). DRC passed with the stock
markers only, and the two ``tool:`` rows stay open as before.

The own scripts on ``quad-route-10``: clock balance (partition ``clk``
pins within 4.0 ps, partitions within 16.8 ps of the top's mean at SS),
spares (4.07%, 23.1 um, 22 flops on ungated leaves), SLVT share (0.4%),
feed-throughs and the scan shift of the quad's chains pass and fail on
their damaged copies. ``make flat-timing`` fails at FF::

   PASS  setup                  func slow: WNS 5.2 ps, TNS 0.0 ps
   PASS  hold                   func slow: WNS 7.4 ps, TNS 0.0 ps
   FAIL  hold                   func fast: WNS -2.4 ps, TNS -16.1 ps
   PASS  hold                   shift fast: WNS 4.6 ps, TNS 0.0 ps

   mean clk arrival at the registers, func fast:
     all                                       19132 registers  264.2 ps
     top                                        1442 registers  279.1 ps

The failing paths run from ``axi_rdata`` through three delay cells into
the beat registers. The flat analysis counts the AXI4 inputs' -30 ps hold
budget from the mean arrival of all the quad's registers, and the top's
registers sat 15 ps after it at FF (2 ps in ``quad-route-9``) and 44 ps at
SS. The clock stage balances the top against the partitions' registers as
the partition views state them, and it took their latest register, from
the longest insertion. The partitions' registers spread between the
shortest and the longest insertion (191 to 263 ps at SS, 121 to 168 ps at
FF), and their mean lies near the midpoint.

Balance against the midpoint: quad-route-11
--------------------------------------------

The clock stage and the clock balance check now take the midpoint of the
shortest and longest insertion. The clock stage of ``quad-route-11`` (the
same placement and views)::

   top registers, mean                   424.6    257.1
   AXI4 port registers, mean             426.1    256.1
   partition registers against the top's, slow: -6.3 ps (view insertion midpoint 226.8 ps)
   partition registers against the top's, fast: +9.5 ps (view insertion midpoint 144.4 ps)

The spine's chain took three stages (five in ``quad-route-10``), and the
top's mean came 50 ps earlier at SS. Setup after the stage's repair read
-2.9 ps (+35.8 ps in ``quad-route-10``) and hold +6.2 ps, since paths from
the partitions into the top now meet an earlier capture. Global routing
read +15.9 ps and -5.3 ps of hold after its repair (+11.4 ps and +9.8 ps
in ``quad-route-10``), detailed routing -0.9 ps and -3.4 ps with no DRC
fault, and the ECO stage +5.2 ps and +5.5 ps::

   eco: after pass 1, setup 5.2 ps, hold 5.5 ps, 0 slew violations

After its final stage (+5.2 ps, +5.5 ps) ``make flat-timing`` passes in
both modes at both corners, and the clock balance check passes, each
failing on its damaged copy::

   PASS  hold                   func slow: WNS 29.8 ps, TNS 0.0 ps
   PASS  hold                   func fast: WNS 5.5 ps, TNS 0.0 ps
   PASS  hold                   shift fast: WNS 5.5 ps, TNS 0.0 ps
   PASS  partition_balance      every partition's registers (insertion midpoint) within 2.1 ps of the top's mean at slow

   mean clk arrival at the registers, func fast:
     all                                       19132 registers  259.7 ps
     top                                        1442 registers  249.7 ps

The top now sits 10 ps before the mean of all registers at FF and 2 ps at
SS (15 ps and 44 ps after it in ``quad-route-10``), so the flat-timing row
is removed from ``signoff/pending``. A whole ``signoff run`` (with the
partition's report of ``tile-route-9`` in the build folder)::

   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN wml_quad (not signed off): 28 passed; open: parasitics, electrical

Setup is +5.2 ps at SS, hold +5.5 ps at FF, port skew 16.4, 18.6 and
20.1 ps at SS, TT and FF, IR drop 0.78%, power 232.5 mW. The quad is open
only on its two ``tool:`` rows, on the partition of ``tile-route-9``.

A1 on the partition: tile-a1-3
------------------------------

Twelve of sign-off's 24 routing faults in ``tile-a1-2`` were end-of-line
faults between A0 VIA12s of two inputs of one spare that shared a tie net
in A0 and carry two nets in A1. Neither via can go, since the frozen
layers keep M1 and its vias, so the patch now reads the tie nets' vias
and passes over a spare where a facing pair would carry two nets
(4db80de). On ``tile-route-9`` the tie vias face each other in 92 pairs,
all inside one cell: AO22 B2-B1 (51) and A2-B2 (34), OAI22 B1-B2 (4) and
AOI22 B1-B2 (3). A reservation OR is an AO22 with both inputs of each pair
on one net, so the 34 AO22 spares with A2 facing B2 cannot serve it, and
the patch took them from groups up to 34 um away::

   a1 spares: 92 pairs of tie vias face each other on one M2 track
   a1 wml_tile: 185 nearer spares passed over, where two facing tie vias would carry two nets
   FAIL  a1_setup         -31.7 ps through the patch, extracted A0 less the estimated cost of the patch

Five rounds of routing left no fault between facing pin vias, 9 faults on
the routed nets and 3 corner-spacing faults between kept vias of two
abutting spares, and extracted, the patched nets read::

   a1 wml_tile: worst slack through the patched nets, setup -96.2 ps at SS, hold 22.9 ps at FF

So the choice of spares alone cannot serve A1, and A1 (tile-a1-2) had
missed setup by 33 ps with the nearest spares. Both causes sit in A0, which
is not released, and were changed there:

* Each spare group has two tie cells (e1a08a0), and after legalization the
  group's inputs take the two tie nets in turn along each row from west to
  east, across cell edges too, and the spares are fixed (1638f33). On the
  placed partition 882 inputs moved, and none of 839 neighbouring input
  pairs within 120 nm shares a tie net, so A0's router keeps their vias
  apart.
* The partition's repair bound on the patch paths is 240 ps (190 ps
  before), since the routed patch cost 230 ps.

Not run: the A1 sign-off, the quad's A1, and A1 on a partition with the two
tie nets.

The whole run from an empty build folder
----------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` was
started from an empty build folder at 469e980, and stopped in the
partition's detailed routing once ``tile-a1-3`` had shown that A0's spares
had to change. The folder was emptied again, and the run was restarted
after the partition's placement at c4c7225 (the placement stages ran first
on the same scripts, one of them twice while the alternating ties were
written), with the quad's clock of 67df585 pulled in before the quad's
stages. It goes on past this record.
