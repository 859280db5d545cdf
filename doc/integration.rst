Sequim-WML integration notes
============================

These notes are for the chiplet team that places sixteen copies of
``wml_quad`` on the 8 x 8 tile mesh. The ports, registers and protocols are
in the Sequim-WML interface specification, and the budgets in the
Sequim-WML timing constraints. Figures name the run that gave them (see the
table of runs).

Outline and pins
----------------

* The block is 266.760 x 307.800 um, with its origin at the lower left
  corner. Routing uses M1 to M7, signals and supplies alike.
* The four partitions stand flush with the block's outer edges, mirrored,
  so each edge carries the links of the two tiles behind it: north and
  south the north-south links and the PE read ports, east and west the
  east-west links beside the partitions' router bands. AXI4, APB, scan,
  clock, reset and position pins enter at the west end of the spine.
* The link and PE pins of the block are the partitions' own pins at the
  edge, with no top-level wire. The order of every partition pin (edge,
  layer, position) is in ``doc/wml_tile_pins.csv``, written from the routed
  partition by ``make pin-order-tile``. Matching pins of neighbouring quads
  face each other on the same track, so a link between two quads is a
  straight stub.
* A 20 x 20 um keep-out at 103.38 to 123.38 x 143.90 to 163.90 um is left
  for the process monitor and thermal diode of the chip's sensor map.
  Nothing of the block is placed or routed there.

Port budgets
------------

=====================  ============  ============================================
ports                  budget        counted from
=====================  ============  ============================================
mesh links             330 ps        the mean ``clk`` arrival at the quad's registers
PE read ports          380 ps        the same
AXI4 read              470 ps        the same
APB, ``irq``           5 ns          the mean ``pclk`` arrival
scan (shift mode)      5 ns          the mean arrival of the chain's clock
=====================  ============  ============================================

A budget is the time that the outside takes, on each side: an input's data
may arrive that late after the mean arrival, and an output's data is there
the budget before the next one. Hold counts from an outside delay of 0.

Hold at the link ports
~~~~~~~~~~~~~~~~~~~~~~

A neighbouring quad's launching register sits on a clock tree of its own,
so no common clock path cancels the 5% early and late derates on the two
trees. At SS the quad's registers see about 415 ps of ``clk`` latency, so
the derates alone part launch and capture by about 41 ps, and the
partitions' link registers spread some 20 ps about the quad's mean.

* The quad requires at its link inputs only what the budget says: data
  change no earlier than the quad's own mean ``clk`` arrival at its
  registers. The partition carries the rest: its outer link inputs hold
  against data 65 ps earlier than that (Sequim-WML timing constraints,
  "Outer ports"), and the flat analysis of the whole quad checks the sum
  (``make flat-timing``).
* The quad guarantees at its link outputs that data change no earlier than
  its mean ``clk`` arrival plus the output hold slack of its sign-off.
* Both assume that the chip delivers ``clk`` to neighbouring quads' ``clk``
  pins at the same time. Skew between two neighbours' ``clk`` pins comes
  straight off the hold margin of the link between them, and off the 330 ps
  setup budget in the other direction.

Clock
-----

* ``clk`` (0.943 ns) and ``pclk`` (10 ns) are asynchronous. Both enter at
  the spine's west end.
* The top's trunk runs from the ``clk`` pin along the spine, south of the
  keep-out, to a hub at the block's center: four BUFx12f stages and the
  hub, about 140 ps at SS. The hub drives four equal branches, one buffer
  each, to the partitions' ``clk`` pins, and the spine's own tree behind a
  delay chain. The registers of the AXI4 ports at the west end have a tree
  of their own, and so does each group of memories. Each of these is fed
  by a chain of buffers no more than 25 um apart from a feed buffer beside
  the hub, so that the chains' wires do not load the hub's branches.
* Each partition's tree adds 175 to 282 ps at SS (115 to 190 ps at FF)
  from its ``clk`` pin to its earliest and latest register, as its timing
  view states: a root buffer, two levels, the leaf buffers, the clock gate
  of each buffer slice and two levels behind it. This insertion grows less
  from FF to SS than the top's tree does, so no single balance holds at
  both corners. The midpoint of the partitions' insertion is balanced
  against the top's mean register on the mean of the two corners' offsets.
  In run ``quad-route-15`` the partitions stand 9.2 ps before the top's
  mean at SS and 11.3 ps after it at FF (``make
  check-clock-balance-quad``), and the top's mean ``clk`` arrival is
  428.5 ps at SS.
* The latency could shrink by about a fifth: the trunk in fewer, larger
  stages on M7, and one level fewer behind each slice's clock gate, which
  drives about fifteen registers. Each 10 ps of latency saved takes 1 ps
  off the derate margin that the partitions carry. Neither change is made.

Resets
------

* ``rst_n`` is the mesh's reset: neighbour quads and the AXI4 slave must be
  reset with the same signal, because a link or an AXI4 transfer that meets
  a reset on one side only is lost. Every port refuses transfers while the
  logic behind it is in reset.
* ``presetn`` resets the APB side alone and may be asserted at any time.
  ``apb_pready`` stays low until the synchronized reset has released, so an
  access in the first cycle after the reset waits rather than being lost.
* Both assert asynchronously and release through two-flop synchronizers in
  their own domain. In shift mode the tester holds both inactive.
* ``quad_x`` and ``quad_y`` are straps that must not change while ``clk``
  runs.

Scan and test mode
------------------

* ``scan_en`` and ``test_mode`` high select shift mode, at 100 MHz on both
  clocks. Capture runs with functional timing and ``scan_en`` low.
* 36 chains: ``scan_in[8t+7:8t]`` and ``scan_out[8t+7:8t]`` for partition t
  in the order sw, se, nw, ne, and ``scan_in[35:32]`` for the top, bit 35 on
  ``pclk`` and the rest on ``clk``. Scan flops have an inverting output, so
  a chain with an odd number of flops inverts the data. ``make
  scan-shift-quad`` flushes every chain of the routed netlist.

Power
-----

* The block's M7 straps run over the whole block, doubled over the staging
  register files; the chip feeds them from above M7 at its strap pitch.
* Static IR drop: 0.399% in the partition (run ``tile-route-12``) and
  0.784% at the top (run ``quad-route-15``), 1.184% together, which leaves
  1.8% of the specification's 3% to the chip's own grid.
* Power at SS on the bench's sustained workload: 232.90 mW for the quad with
  its four partitions (run ``quad-route-15``, an estimate, since the
  memories have typical views only).

Traffic rules
-------------

* A packet may be in flight together with a multicast from another quad
  only when their route rectangles are disjoint (interface specification,
  "Deadlock rule"). The chiplet's scheduler keeps this rule with the
  completion of each descriptor (COMPLETION register or ``irq``). Quads that
  load their own tiles still run together at full rate.
* Address base: every fetch takes bits 39 to 33 from ADDR_BASE as it stood
  at the descriptor's push. A push with another base is refused
  (``apb_pslverr``) while a stored descriptor still has reads to issue
  (interface specification, "Registers").
* Full rate needs descriptors of at least 95 data flits, which cover the
  9 ``pclk`` cycles (95.4 core cycles) of a push, and an AXI4 slave that
  returns a burst's first beat within 125 cycles.
* Links at the chiplet's edge must be tied off by the chiplet: inputs with
  ``valid`` 0, outputs with ``ready`` 1.

Revision A1
-----------

A1 is a metal-only change on A0's routed databases: at every router output
a unicast head beats a multicast head that requests in the same cycle, and
STATUS bit 16 becomes a sticky AXI4 error flag, cleared by writing 1
(Sequim-WML revision A1). Pins, outline, placement, clock tree and every
layer below V1 stay as in A0, so the integration above holds for both.

Hand-off views
--------------

``make handoff`` builds, for each revision and level, under
``build/handoff/REV/LEVEL/``: GDS, abstract LEF, Liberty at SS, TT and FF,
the netlist, SPEF per corner and the SDC of each mode. ``runs/handoff_a0.csv``
and ``runs/handoff_a1.csv`` give each file's size, SHA-256 and run.

What is open
------------

The state of sign-off and the open items are in the README and in
``signoff/pending``. None of them changes what is stated above. The quad's
two open sign-off rows concern how the command reads the abutted
feed-through ports, and A1's open items lie beside its patches inside the
block. The flat analysis of run ``quad-route-15`` meets setup and hold in
both modes at SS and FF, counted from the mean ``clk`` arrival of all the
quad's registers (worst hold +6.7 ps at FF).
