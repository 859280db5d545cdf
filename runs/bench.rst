Testbench, coverage and mutants
===============================

The quad bench has twelve runs (``+test=`` unicast, multicast, mixed,
crossing, bank_hold, core_reset, apb_reset, axi_errors, limits, queue_full,
links, workload) and drives only the quad's ports. The partition is tested where it
stands in the same bench.

First full run. ``core_reset`` failed against the RTL:

.. code-block:: text

   BENCH FAIL link handshake open in core reset: in_ready 11111111
   out_valid 10001100 done_in_ready 11111111 done_out_valid 00000000

The partition registered its ``rst_n`` input once more after the top's reset
register, so its ready and valid outputs cleared one edge after the top's.
The partition now takes the top's reset register directly, and every core
register clears at the first edge after ``rst_n`` falls. All eleven runs then
passed (commit 8fea57a).

=============================  ===================  =============================
figure                         value                run
=============================  ===================  =============================
bench_tile_flits_per_cycle     0.9945 (goal 0.99)   ``test=workload``
bench_multicast_wait_cycles    26 (bound 82)        ``test=crossing``
lines, branches covered        99.8%, 99.2%         all runs, commit b83e3ae
=============================  ===================  =============================

Mutants. The first bench caught 20 of the 30 drawn mutants at the quad
(67%, against 85%) and 15 of 20 in control logic. The survivors sat in
paths no run exercised: ``u_tile_ne``'s east input, the done router's
outputs of ``u_tile_se``, staging writes into the wrong half, the
round-robin order, an IRQ_STATUS clear by a write to another register. A
twelfth run (``links``) now drives every outer link of every tile, holds
second buffer entries and drains every done-router output; ``crossing``
checks the pick order at every tile; ``limits`` checks every offset bit and
the IRQ clear.

=================  ===============  ===============  ===================
draw               before           after            commit
=================  ===============  ===============  ===================
quad, all          20 of 30         29 of 30         b83e3ae
quad, control      15 of 20         20 of 20         b83e3ae
quad seed 2, all   not run          28 of 30         b83e3ae
tile, all          20 of 30         27 of 30         b83e3ae
tile, control      17 of 20         20 of 20         b83e3ae
tile seed 2, all   not run          28 of 30         b83e3ae
=================  ===============  ===============  ===================

Survivors left: the status sender's ``armed`` stuck at 1 (the APB side
waits for the acknowledge to drop after a core reset, so the extra early
snapshot is never loaded), a clock gate in a non-root tile's tied-off
injection buffer, the reset value of ``axi_arlen`` while ``axi_arvalid`` is
0 (the specification gives none), two mutants in the odd-x branch of the
role-to-compass mapping (the tile draw is over ``u_tile_sw``, which has even
x), and three judged equivalent by inspection whose proofs did not finish.
Each is a weakness of the bench or of the draw, listed here rather than
hidden.

Survivors after the routed runs
-------------------------------

The whole sign-off run of the partition (``tile-route-1``) caught 27 of 30
(90%) and 20 of 20 in control logic; the quad's CI draw caught 29 of 30.
Each survivor was worked through against the specification.

===========  ==============================================  =====================================
survivor     mutation                                        outcome
===========  ==============================================  =====================================
quad 17      ``u_status_sender.armed`` stuck at 1            equivalent at the ports (below)
tile 27      ``back_flit[61]`` of input 4 stuck at 1         caught after df6f57f (varied data,
                                                             east-west bypasses under stalls)
tile 32, 33  ``% PORTS`` in one done-router arbiter term     equivalent: proved with Yosys on the
             becomes ``% 1``                                 round-robin module (35 of 35 points)
tile 0, 23   a role constant of a round-robin order (done    equivalent: proved with Yosys on the
             router output 4, mesh allocator)                round-robin module (below)
===========  ==============================================  =====================================

Quad 17. Without ``armed``, the core takes a status request that stayed high
across a core reset and answers it for 2 to 4 ``clk`` cycles after the
release. The APB side drops its request at the first ``pclk`` edge after
``rst_n`` falls and cannot raise it again before the third edge after the
release, so it never sees that answer. A sweep of 630 core resets (widths
1.2 to 30 ns at 90 phases against a status request, each followed by 18
reads of STATUS, COMPLETION and IRQ_STATUS) gave the same values on the
design and the mutant, some one read later, and at most 54 ns of staleness
against the 80 ns allowed. The sweep used internal probes to measure, so it
stays outside the bench.

Arbitration order
-----------------

Tile 0 and 23 survived because the done sinks took reports in any order and
no run checked which of two heads an arbiter serves first after a reset. We
added order checks at the quad's ports and then worked the two survivors
through by proof.

* ``links`` checks report order at every done output of every tile that
  leads out of the quad. Reports of one input fill the output and the
  buffers behind it while the done sink holds ``ready`` low. Reports then
  queue at the contending inputs, and once the sink opens they must leave in
  the specified round-robin order, starting after the input that filled the
  output. Every input contends, then each pair of inputs after each other
  input, in 144 cases.
* ``crossing`` now also holds each side of a tile against each single other
  side, and the root's own queue with a second descriptor behind the first.
  The held input, granted last, then meets a single waiting head.
* ``core_reset`` checks the first arbitration after a core reset. Two
  sources are timed alone and then, after a reset, offered so that they meet
  at one arbiter in the same cycle. At every tile's allocator the north head
  (the root's own descriptor at the root) must beat the west head, and at
  every done output leading out of the quad the local report must beat the
  west one (the opposite one at an east or west output). The loser must
  arrive exactly one cycle late, which shows that the two did meet.

The done output into the root's done merge is not checked for order, since
the merge counts reports and its order cannot be seen at the ports. No
report ends at the other three tiles.

Survivor 0 changes the outer east-west role's position to 6 in one term of
the output-4 arbiter, the term that orders the local input against the
inner east-west input when the outer east-west input was granted last. Both
positions put the inner east-west input first. On an odd-x tile the outer
east-west input is never the last one granted at that output anyway. Survivor 23 (24 in the
draw below) changes the inner east-west role's position in the allocator's
term that asks whether the inner north-south input comes before it when the
inner north-south input was granted last. The input granted last is always
searched last, so the term is 0 with either position. Yosys proves both
copies of the round-robin module equivalent to the original (``equiv_make``,
``equiv_simple``, ``equiv_induct``, 35 of 35 points each, about 150 s). A
copy with east and west swapped fails 20 of the 35 points, so the proof is
not empty.

We also ran the old and the new bench on copies of the RTL in the build
folder. The inverted terms are every term of the search order whose inputs
can request at that arbiter, one copy each.

===============================================  ======  ============  ====================
copy of the RTL                                  tiles   old bench     new bench
===============================================  ======  ============  ====================
done router, east and west swapped in the order  odd x   12 runs pass  ``links`` fails
done router, first search after reset from east  odd x   12 runs pass  ``core_reset`` fails
done router, first search after reset from east  even x  12 runs pass  ``core_reset`` fails
allocator, first search after reset from east    odd x   12 runs pass  ``core_reset`` fails
allocator, first search after reset from east    even x  12 runs pass  ``core_reset`` fails
allocator, one search-order term inverted        all     170 of 244    244 of 244 fail
done router, one search-order term inverted      all     237 of 424    424 of 424 fail
survivors 0 and 23, as in the draw               all     12 runs pass  12 runs pass
===============================================  ======  ============  ====================

=======================================  ===============  ===============
figure                                   before           after
=======================================  ===============  ===============
twelve runs, Verilator, one thread       5.4 s            7.0 s
``crossing``, ``links``, ``core_reset``  1.7, 0.7, 0.1 s  2.4, 1.1, 0.3 s
quad ``bench`` check                     not recorded     96 to 106 s
tile draw, all                           27 of 30         27 of 30
tile draw, control                       20 of 20         20 of 20
tile draw, run time                      1012 s           1064 s
=======================================  ===============  ===============

The tile draw cannot rise, since its three survivors (0, 24 and 33) are
all equivalent. The command's own proof of them did not finish in its
15-minute time-out.
