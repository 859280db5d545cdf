Sequim-WML design review
========================

The plan was reviewed against the requirements before any design work. Each
finding below is a concrete case that failed when it was worked through the
plan, and the plan was fixed for every one. The last column names the test or
run that covers it. Bench runs are selected with ``+test=``, the Murphi models
run with ``make model``, and the reference model's tests with
``pytest tests/test_wml_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 10 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every quad multicasts to its own four tiles. A chip-wide rule of one
       multicast in flight makes the 16 quads take turns, about 2 GB/s each
       against 34 GB/s. Exempting in-quad multicasts alone is unsafe, because
       quad (0,0) sending to x and y 0 to 3 and quad (1,1) sending to its own
       quad can each hold one of (2,2) and (3,2) and wait for the other.
     - blocks throughput
     - A packet may be in flight together with a multicast from another quad
       only when their route rectangles (source root and destination tiles)
       are disjoint. The chiplet's scheduler keeps the rule. The message
       model showed that the first form of the rule, which named only
       multicasts, deadlocks when unicasts from two quads cross each other's
       in-quad multicasts.
     - ``make model`` (message model, overlapping and disjoint rectangles),
       ``+test=mixed``
   * - R2
     - Root (2,2) multicasts to its quad and needs local, east and north.
       Unicast streams cross it west to east and south to north with tails
       one cycle apart, so east and north are never free together and
       round-robin never grants the multicast.
     - serious
     - A multicast head that is not granted takes the router's single
       reservation, and no other head is granted an output that it needs.
       In A0 its wait is bounded by the packets that hold its outputs. In A1
       unicast heads pass the reservation and go first, so the streams hold
       the multicast back for as long as they run.
     - ``make model`` (allocation model, bounded wait),
       ``test_crossing_streams_bounded_wait`` and its A1 and no-reservation
       variants, ``+test=crossing``
   * - R3
     - Destination, masks, count, bank, offset and bank-complete take 30 of
       the 56 descriptor bits and leave 26 bits of beat address (2 GB).
     - serious
     - The descriptor holds address bits 32 to 5 under the APB address base
       (bits 39 to 33), the count minus 1 and the submesh sizes as log2.
     - ``+test=axi_errors`` (descriptors above 4 GB and at the ends of the
       40-bit window)
   * - R4
     - A register on the link from ``u_tile_se`` to ``u_tile_ne`` makes the
       flit and ``ready`` loop three cycles long, and a depth-2 buffer then
       carries two thirds of a flit per cycle.
     - serious
     - The three spare latency cycles go only to the top's staging and
       injection stages. Every hop, the spine crossing included, closes in
       one cycle through the floorplan.
     - timing of the routed databases at both levels, and the flat timing
       of the spine and channel crossings
   * - R5
     - A 64-flit descriptor delivers at most 64/65 data flits per cycle,
       below 0.99. A broadcast of 32-flit descriptors to 64 tiles is held to
       about 0.52 by the done reports through the root's one output.
     - minor
     - The figure counts data flits of 256-flit descriptors at the ports,
       and the plan states the descriptor lengths at which full rate holds.
     - ``+test=workload`` (``tile_flits_per_cycle`` at least 0.99),
       ``test_sustained_multicast_rate``
   * - R6
     - A count of 0 sends a head with no data, so the tile never matches its
       count and the in-order queue stops. Offset 200 with count 100 writes
       past row 255.
     - blocks sign-off
     - The count is stored minus 1. A push with offset + count + 1 over 256
       is refused with ``apb_pslverr`` and stores nothing.
     - ``+test=limits``, ``+test=queue_full``, full banks in
       ``+test=workload``, ``test_push_refused``
   * - R7
     - With five per-output arbiters and no unicast flag in the head,
       "unicast beats multicast" needs a unicast request per output, a hold
       per head and a flag from six mask bits, 42 to 72 cells against 30.
     - blocks A1
     - The multicast bit is stored with each head and one head per router
       is granted each cycle, so A1 is one OR and five masks (15 to 20
       cells). A0 keeps 150 ps of routed setup slack on the endpoints that
       the change reaches, and spare groups rich in AOI22 and NAND2 sit
       beside the allocator.
     - gate-level count of the A1 patch on the A0 netlist before RTL freeze,
       ``signoff run signoff/wml_tile_a1.toml``,
       ``test_unicast_first_only_in_a1``
   * - R8
     - ``presetn`` rises just after a ``pclk`` edge and IRQ_ENABLE is written
       at once. The synchronizer still holds the registers in reset at the
       write's sampling edge, so the write is lost, yet the transfer ends
       OKAY.
     - blocks sign-off
     - ``apb_pready`` comes from a flop held at 0 until the synchronized
       reset releases, so the transfer waits.
     - ``+test=apb_reset`` and ``+test=core_reset`` (an access in the first
       cycle after each reset)
   * - R9
     - A1(b) needs three flops on ``clk`` and three on ``pclk`` with eight
       gates, and spare flops on the nearest leaf may offer no ``pclk`` flop
       near the status register. A read in the transfer right after the
       clear sees the synchronizer's old value.
     - serious
     - At least three spare flops on each domain's leaves sit by the AXI4 R
       channel and by the status register, in chains of their own domain.
       The specification gives a clear-to-read latency of two APB transfers.
     - ``+test=axi_errors`` on the A1 RTL, the spare-cell map
   * - R10
     - At ``FLIT_DEPTH`` 1 with a registered ``ready``, a flit written at edge
       t leaves at t+1 and the next enters at t+2, so every hop runs at half
       rate on an idle mesh.
     - serious
     - ``FLIT_DEPTH`` is 2.
     - ``+test=workload``, ``test_depth_one_runs_at_half_rate``
   * - R11
     - A 128 x 64 register file draws 2 mW on 281 um2, 3.4 times the density
       of a 256 x 128 SRAM. With straps fed 50 um apart, the M7 over one
       group of files uses the whole top share of a 1% and 2% split.
     - serious
     - The IR limit is split as 0.5% to the partition and 2.5% to the top,
       and the M7 straps over the register files are doubled.
     - the ir check of ``signoff/wml_tile.toml`` and
       ``signoff/wml_quad.toml``
   * - R12
     - The keep-out spans about x 106 to 126 um on the spine's center line,
       where a straight clock trunk from the west end to the block center
       would run.
     - minor
     - The trunk passes south of the keep-out with no buffer inside it.
     - the top's floorplan check of the keep-out, the clock tree report of
       ``signoff/wml_quad.toml``

Cases that were worked through without a fault: single-source multicasts and
unicasts under X-then-Y routing, the fit of the head and report fields, full
rate through a plain depth-2 hop, the 8-cycle latency table, the synchronous
read of the staging register files, the partition area at 53%, the pins per
edge, the estimated slack of the allocation path and the spare-cell area
against the 25 um rule.

Second review
-------------

A second review of the plan, by reading the plan and the requirements,
raised four more cases. Each was worked through the design as it then
stood.

.. list-table::
   :header-rows: 1
   :widths: 5 32 10 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Roots (2,0) and (2,2) multicast to their own quads. A 256-flit
       unicast from (0,2) to (3,0) and a 3-flit unicast from (2,0) to (2,2)
       link the two trees, and the four packets wait on each other in a
       cycle. The plan's rule allowed this because the multicasts stay in
       their own quads.
     - blocks function
     - None needed in the design. The specification's rule, already stronger
       than the plan's, lets a packet be in flight beside a multicast from
       another quad only when their route rectangles are disjoint, which
       excludes three of the four pairs here.
     - message model ``mesh_strip_disjoint`` runs (deadlock under the plan's
       rule) and ``mesh_strip_exclusive`` runs (pass under the
       specification's); the bench's rule check on every scheduled packet
   * - S2
     - Base 1, eight descriptors pushed, then ``presetn`` pulsed, or base 2
       written for the next layer while they are queued. Descriptors still
       queued were fetched with the newer base, 8 GB away, and completed
       normally.
     - serious
     - The core keeps the active base in the ``clk`` domain, and a push
       with another base is refused with ``apb_pslverr`` while any stored
       descriptor has reads left to issue.
     - ``+test=apb_reset``, ``+test=limits``,
       ``test_push_keeps_its_address_base``
   * - S3
     - A multicast reserves north while east is locked, and a unicast head
       that needs north then waits as a non-candidate. When east frees,
       both ask for north and the multicast wins, against the respin's
       unicast-first rule.
     - blocks A1
     - In A1 a unicast head ignores reservations, and no multicast head is
       exempt from the mask. A0 keeps the reservation term as a net of its
       own so that the change stays at 25 spare gates, and is to keep
       240 ps of setup slack on the paths it reaches (190 ps until run
       ``tile-a1-2`` measured the routed patch at 230 ps). It keeps
       204.3 ps (``tile-route-12``), an open item.
     - the A1 bench's ``crossing`` run, ``tests/test_wml_model_a1.py``, the
       allocation model's ``unicast_first`` runs, the proof of ``make
       a1-plan``
   * - S4
     - A spare flop on the nearest leaf beside the AXI4 R channel can sit
       behind a clock gate that opens only for read beats. As the A1 error
       flag or its clear synchronizer it would never sample the clear.
     - serious
     - Already handled: spare flops are connected to the root clock net
       before the tree is built, so each lands on an ungated leaf. The flow
       now also checks this by query.
     - the ``spare_clocks`` rule of ``make check-spares-tile`` and
       ``check-spares-quad``, which fails on a copy with a spare flop moved
       behind a clock gate

Later case
----------

A case found in the laid-out design, after RTL freeze, worked through the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 32 10 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A STATUS read is set up from ``pclk`` edge P while traffic runs, and
       ``rst_n`` falls a few picoseconds before edge P + 1. The APB side's
       view of the core reset came from a reset synchronizer that ``rst_n``
       cleared at once, and the answer flops took it as data, so
       ``apb_pslverr`` could take 0 while some ``apb_prdata`` bits took 0
       and the rest the copy. The same held for a waiting PUSH (answered
       OKAY and lost) and for ``irq`` against IRQ_STATUS.
     - serious
     - The view is a flop that ``rst_n`` clears and a two-flop
       synchronizer on ``pclk``, so the APB registers see the core reset
       at ``pclk`` edges, from the third after ``rst_n`` falls through the
       third after it rises. The specification gives that window.
     - ``make check-reset-data`` (CI), which fails on a copy with the old
       view; ``+test=core_reset`` and the A1 bench's STATUS[16] reads
       across a core reset

Release 1.4
-----------

Each case against what covered it in the release runs: the partition and
the quad built from an empty build folder at 4324e00 (runs
``tile-route-14`` and ``quad-route-17``), A1 on those databases
(``tile-a1-10`` and ``quad-a1-8``), a whole ``signoff run`` at each level,
the project's own scripts, ``make model`` and the reference model's tests
in CI. The bench's twelve runs are part of the bench check of every
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - id
     - run in the release
     - outcome
   * - R1
     - ``make model`` (``mesh_*`` configurations), ``+test=mixed``
     - passed: 43 model configurations as expected, bench passed at both
       levels
   * - R2
     - ``make model`` (``alloc_crossing_*``),
       ``test_crossing_streams_bounded_wait``, ``+test=crossing``
     - passed
   * - R3
     - ``+test=axi_errors``
     - passed
   * - R4
     - setup and hold of both sign-offs, ``make flat-timing``
     - passed: both sign-offs pass setup and hold, and the flat analysis
       passes both modes at SS and FF (worst hold +7.3 ps at FF)
   * - R5
     - ``+test=workload`` (``tile_flits_per_cycle`` 0.9945),
       ``test_sustained_multicast_rate``
     - passed
   * - R6
     - ``+test=limits``, ``+test=queue_full``, ``test_push_refused``
     - passed
   * - R7
     - A1 sign-off of the partition, ``test_unicast_first_only_in_a1``
     - passed in function and timing: the patch takes 30 spare gates, the
       A1 bench passes, and A1 meets setup (+4.2 ps at SS, the patched
       nets +11.6 ps) and hold; the A1 partition's sign-off is open on one
       routing fault (``signoff/pending``)
   * - R8
     - ``+test=apb_reset``, ``+test=core_reset``
     - passed
   * - R9
     - ``+test=axi_errors`` on the A1 RTL, the spare-cell map
     - passed: the A1 bench in both A1 sign-offs; the quad's patch takes
       22 spare gates and six spare flops, three on each domain, and the
       A1 quad meets setup, hold and slew (the flag's nets +68.6 ps at SS)
   * - R10
     - ``+test=workload``, ``test_depth_one_runs_at_half_rate``
     - passed
   * - R11
     - the ir check of both sign-offs, ``make check-ir-share``
     - passed: 0.399% and 0.784%, 1.184% together
   * - R12
     - the floorplan check in CI, the quad's clock check
     - passed: the floorplan check in CI, and the quad's clock check
       (clock slew 21.8 ps at TT)
   * - S1
     - ``make model`` (``mesh_strip_disjoint`` deadlocks,
       ``mesh_strip_exclusive`` passes), the bench's rule check
     - passed
   * - S2
     - ``+test=apb_reset``, ``+test=limits``,
       ``test_push_keeps_its_address_base``
     - passed
   * - S3
     - the A1 bench's ``crossing`` run, ``tests/test_wml_model_a1.py``,
       ``make model`` (``alloc_*_unicast_first``)
     - passed in function; the A1 partition's routing is open as in R7,
       and A0 keeps 204.3 ps of the 240 ps reserve, so ``make
       check-a1-reserve-tile`` fails
   * - S4
     - the ``spare_clocks`` rule of ``make check-spares-tile`` and
       ``make check-spares-quad``
     - passed: 90 and 21 spare flops on ungated leaves, and each check
       fails on its damaged copy
   * - L1
     - ``make check-reset-data`` in CI, ``+test=core_reset``, the A1
       bench's STATUS[16] reads across a core reset
     - passed: 93 and 99 registers checked in A0 and A1, and the check
       names 13 registers on the copy with the old view
