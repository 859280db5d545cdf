Partition, third routed run
===========================

Run ``tile-route-3``: ``make signoff`` in a clean worktree whose build folder
began empty, eight threads for the partition. The stages up to detailed
routing ran as of commit ff3e405 and are the same at 67460c2, whose ECO
stage made the final database. The partition then ran through
``signoff run signoff/wml_tile.toml`` whole while the quad was placed and
routed beside it. The run has the sliced clock gates, the SRAM clock-net
names, the scan-output buffers, the repair margins at global route and the
190 ps A1 reserve.

=====================  =======  =======  ======  ========  ======  =====
stage                  WNS ps   TNS ps   hold    overflow  cells   util.
=====================  =======  =======  ======  ========  ======  =====
detailed placement     -3.9     -9.0     (ideal) n/a       22,431  54.9%
clock tree             -2.5     -8.5     -1.9    n/a       26,572  58.1%
global route           -0.4     -0.4     -2.0    0         30,404  60.6%
detailed route         -27.2    -206.4   -5.0    0 DRC     30,404  60.6%
ECO (threshold swaps)  -5.8     -10.9    -1.5    0 DRC     30,404  60.6%
sign-off (extracted)   -6.1     -11.4    -1.4    n/a       n/a     n/a
=====================  =======  =======  ======  ========  ======  =====

The flow's slack is at SS with its own extraction from detailed routing
on. The SLVT share is 1.8% of cells. Detailed routing took 71 minutes to
zero violations (11,004 after the first pass). Each stage before it took
under 17 minutes.

Detailed routing lost 27 ps
---------------------------

Global route ended at -0.4 ps and detailed route at -27.2 ps, on 147
endpoints. The worst path is a done-link input into the done router's
input buffer. Its input buffer (``BUFx2``) drives 19.6 fF at 130 ps of
slew, and a hold delay cell (``HB4xp67``, 77 ps) sits on the same path in
front of the register's D pin.

.. code-block:: text

   390.0  666.4 ^ input external delay
    64.0  732.1 ^ input816/Y (BUFx2_ASAP7_75t_L)
   ...
    76.9 1181.2 v hold8981/Y (HB4xp67_ASAP7_75t_L)
                -27.2   slack (VIOLATED)

ECO on the routed database
--------------------------

The first ECO stage repaired as the resizer does (sizing, buffers, delay
cells), legalized with every other cell locked, destroyed the wires of
the 98 nets whose pins changed or moved and rerouted. Repair reached
-1.0 ps setup and the hold misses took two delay cells. Two faults showed:

* Cells that repair resized while locked stayed locked, and legalization
  stopped on their overlaps (``[ERROR DPL-0033] detailed placement checks
  failed``, four overlaps). They are freed before legalization since
  commit 0e234a1.
* The detailed router then stalled. It stood at 1,177 violations after the
  first pass, 689 after the second and 681 after the third, 259 of them M1
  spacing and about 420 M2 spacing, unchanged from pass to pass. A
  detailed route rerun on the unchanged database found 284 violations a
  third of the way through its first pass. The cause is not found.

The ECO stage now swaps thresholds only, since the kit's L and SL cells
share footprint and pins and every wire stays. It walks each short path
on the extracted parasitics, from its end back, and keeps a swap while the
other check keeps its margin. L to SL on 13 cells of setup paths and on
one slew driver, SL to L on two cells of hold paths:

===========================  ==============  ==============
figure                       before the ECO  after the ECO
===========================  ==============  ==============
setup, flow extraction       -27.2 ps        -5.8 ps
hold, flow extraction        -5.0 ps         -1.5 ps
slew or capacitance pins     16              15
===========================  ==============  ==============

What is left cannot move by threshold. The two setup endpoints are the
clock-gate enables of one input buffer, on a path from the outer
north-south link whose cells are all SL already. The gate's clock arrives
at 151 ps against 276 ps at the registers, so the enable loses the
difference even after slicing. The two hold endpoints are scan inputs
into the first flop of a chain, through cells that are all L already. The
15 slew pins are loads of one net of 110 loads behind a ``BUFx10`` that
is SL already.

Sign-off
--------

.. code-block:: text

   OPEN  slack      setup/func/SS: -0.006054 ns, link_outer_ns_in_flit[6] to
                    u_router.g_input[1].u_buffer.g_slice[3].u_front_gate.u_icg/ENA;
                    2 of 9818 endpoints miss
                    hold/func/FF: -0.00141 ns, scan_in[3] to
                    u_router.g_input[0].u_buffer.back_flit[209]$_DFF_P_/SI
   OPEN  clocks     port_skew/func/SS/clk: 0.051887 ns (at most 0.04715),
                    link_outer_ew_out_flit[219]$_DFF_P_/CLK at 0.3092, mean 0.2573;
                    96 of 4210 port registers over
   OPEN  ir         drop/VDD: 0.752 % (at most 0.5), 5.26 mV at
                    u_weight_buffer.g_bank[0].u_sram_high.u_macro_clock (35.964, 127.17)
                    drop/VSS: 0.83886 % (at most 0.5), 5.87 mV
   OPEN  electrical slew/func/FF: 15 pins over; worst _14854_/A 0.3253 ns (at most 0.32)
   ERROR size       files.synth: there is no file build/wml_tile/1_synth.v

Fifteen checks passed: lock, design, lvs, grid, placement, routing,
bench, macros, coverage, corners, drc, mutants, exceptions, constrained
and sdc. Parasitics, crossings and power passed too and failed only
because their rows in ``signoff/pending`` had nothing left to cover. The
whole run took 19 minutes beside the quad's flow. Power is 38.3 mW from
the workload's activity (an estimate, since the SRAMs have typical views
only).

* **Name clash cleared.** The SRAM clock nets are named apart from their
  buffers, so the layout netlist reads and the power, IR, crossing and
  parasitic checks ran for the first time.
* **Synthesized netlist missing.** ``make signoff`` built the final
  database without the copy of the synthesized netlist that sign-off
  reads, so size, equiv and the synthesized-netlist half of gatesim could
  not run. ``final-tile`` builds it since commit c3f871a, and the three
  checks were run again on the same databases (below).
* **Structure.** ``test_mode`` is an input that the partition never reads.
  It stays for the constraints by mode that both levels share, and is
  listed under ``[[allow]]`` with that reason.
* **RTL check out of memory.** The rtl check's Yosys process (read_slang)
  was killed by the kernel at about 36 GB, with the quad's flow and an ECO
  experiment running beside it (``yosys exited with -9``). The mutant
  check's equivalence proof of its survivors was killed the same way.
* **IR drop.** The partition's share is 0.5% (3.5 mV), and the drop
  reaches 5.26 mV (0.75%) on VDD and 5.87 mV (0.84%) on VSS. Read from the
  voltage files, the worst cells all stand in the two SRAM pin channels
  (x 30 to 40 um and 80 to 95 um), 4.3 to 5.9 mV at the top of the
  channels, where the SRAM clock buffers sit, while the rows beside the
  SRAM row (x below 20 or above 110 um) stay under 0.2 mV. The M6 supply
  pins run across the whole width at a 5.4 um pitch, so the drop builds up
  inside the channels, between the M6 straps and the rails of the short
  rows there. How the channel rows reach the M5 straps has not yet been
  read from the grid.
* **Port skew.** 96 of the outer east-west output registers arrive 51.9 ps
  after the mean against the 47.2 ps allowed (5% of the period).

Checks run again
----------------

On the same databases, with the synthesized netlist in place and
``test_mode`` listed, ``signoff run --only size,equiv,gatesim,structure,rtl``
passed size, equiv, gatesim (the synthesized and the final netlist, 24 of
24 runs) and structure. Each of equiv, gatesim and structure then failed
only on its pending row, which had nothing left to cover. The rtl check
was killed again, at 43.9 GB, with the machine otherwise idle.

Its Yosys script flattens the RTL and maps it to gates, and before mapping
the design held 1,152 ``$mod`` and 960 ``$macc`` cells of 32 bits. They
come from the round-robin arbiters' search-order function, which computes
compass distances modulo 5 and was called on the coordinate parity
signals, so the arithmetic was built in logic rather than folded. The
arbiter now takes the four order tables as constants of the parities and
selects one by the parity (commit ff0ebf0). Yosys proves the new module
equal to the old one (35 of 35 points), and a copy with two tables swapped
fails 16 points. With the new RTL against this run's layout netlist, the
rtl check passed in 49 s.

Next run
--------

Run ``tile-route-4`` (commit f7449ae) takes the partition again from
synthesis with three changes: the arbiter's constant tables, the input
buffer's entry loads without the route decode in the clock-gate enables
(41fa805), and a slew margin of 25 ps at global route.

Not run on this database: flat timing, and the partition's scan shift
simulation on the routed netlist.
