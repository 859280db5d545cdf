Sequim-WML plan
===============

Sequim-WML loads weights into the four tiles of one quad of the inference
chiplet. The quad's top takes descriptors over APB, fetches their weights over
AXI4 into a staging buffer and injects one packet per descriptor into the root
tile, ``u_tile_sw``. Each tile's router forwards the packet by X-then-Y routing
and copies it wherever its destinations lie in more than one direction. Every
tile of the destination submesh writes the data into one bank of its weight
buffer and sends a done report back to the source quad over a separate narrow
network. The top retires the descriptor when all of its reports are in.

The target is ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C), with one 32-byte flit per
cycle into every masked tile. Destinations are a tile coordinate with X and Y
don't-care masks that name an aligned power-of-two submesh, and a flit is
accepted only when every branch of its fork is ready, as in A Lightweight
High-Throughput Collective-Capable NoC for Large-Scale ML Accelerators
(Core Method, sections Network Interface and Multicast Router).

Everything seen at the ports and registers, including routing, allocation,
the deadlock rule and resets, is given in the Sequim-WML interface
specification. Port budgets, uncertainty and exceptions are given in
Sequim-WML timing constraints. This plan derives the sizes, the floorplan,
the power grid and the clocking. Figures marked as estimates come from this
plan and will be replaced by those of the first synthesis and placement.


Data flow
---------

The top, in the order the data passes through it:

* APB registers on ``pclk``. A push crosses into ``clk`` over a request and
  acknowledge handshake.
* Descriptor queue of 64 entries of 56 bits in two 64 x 28 SRAMs. A
  descriptor's tag is its queue index.
* Fetch engine. It splits each descriptor into AXI4 INCR bursts of at most 128
  beats that never cross 4 KB, and issues a burst only when the staging
  buffer has room for all of it, so ``axi_rready`` stays high.
* Staging buffer of 256 entries of 256 bits (8 KB) in eight 128 x 64
  two-port register files, with one write and one read every cycle.
* Injector. It forms the head flit from the descriptor and streams the data
  flits behind it into ``u_tile_sw`` with no idle cycle between packets.
* Done merge. It counts reports per tag and retires descriptors in queue
  order, one report per cycle, and never stalls.

Each partition (``wml_tile``) holds one tile:

* Router with five inputs (four links and injection), each with a buffer of
  ``FLIT_DEPTH`` = 2 flits and a registered ``ready``, an allocator, a
  257-bit 5 x 5 crossbar without U-turns and five output registers.
* Weight buffer of 16 KB in four 256 x 128 SRAMs as two banks of 256 x 256
  bits, with the bank states, the flit count check and the PE read port.
* Done router for 13-bit reports, with depth-2 buffers and its own links
  beside each mesh link. Done reports travel apart from weight packets
  because a report that waited behind a packet could stall the local write
  that the packet itself needs.


Levels and names
----------------

===========  =================  =====================================  ================================
level        module             instances                              sign-off configuration
===========  =================  =====================================  ================================
partition    ``wml_tile``       ``u_tile_sw``, ``u_tile_se``,          ``signoff/wml_tile.toml``
                                ``u_tile_nw``, ``u_tile_ne``
top          ``wml_quad``       the block                              ``signoff/wml_quad.toml``
A1           same, patched      as A0                                  ``signoff/wml_tile_a1.toml``,
                                                                       ``signoff/wml_quad_a1.toml``
===========  =================  =====================================  ================================

Quad (qx, qy) holds tiles x in {2qx, 2qx+1} and y in {2qy, 2qy+1}. The root is
(2qx, 2qy), and the tile farthest from it is ``u_tile_ne``, two hops away (east,
then north). The four partitions are one layout, mirrored, so their ports are
named by role and the router maps roles to directions from the parity of its
coordinates.


Clocks, resets and modes
------------------------

=========  ===================  ============================================
clock      period               domain
=========  ===================  ============================================
``clk``    0.943 ns (1.06 GHz)  mesh, weight buffers, fetch engine, staging,
                                queue, done merge
``pclk``   10 ns (100 MHz)      APB registers, asynchronous to ``clk``
=========  ===================  ============================================

Two modes are timed. In ``func`` both clocks run at their own periods. In
``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

``rst_n`` and ``presetn`` assert asynchronously and are released through a
two-flop synchronizer (``wml_reset_sync``) in their own domain. Every other
flop takes a synchronous reset from that synchronizer, because the kit's scan
flops have no asynchronous reset. The quad's core is one reset domain with
the mesh, so the neighbor quads and the AXI4 slave share ``rst_n``.


Pipeline and latency
--------------------

Allocation (mask match, output arbitration and the all-branches-ready fork)
takes one cycle, and a hop takes two. A flit written into an input buffer at
edge t can be in an output register at edge t+1 and in the next tile's input
buffer at edge t+2. The output set and multicast bit of a head are decoded as
it is written into the buffer, so allocation only reads them.

The first data flit of a quad multicast passes these stages:

====  ===============================================================
edge  stage
====  ===============================================================
0     staging read address captured by the register file
1     injection register in the top
2     ``u_tile_sw`` input buffer
3     ``u_tile_sw`` allocation and crossbar into its east output register
4     ``u_tile_se`` input buffer
5     ``u_tile_se`` allocation into its north output register
6     ``u_tile_ne`` input buffer
7     ``u_tile_ne`` allocation into its local output register
8     SRAM write in ``u_tile_ne``
====  ===============================================================

The reference model (``python3 model/wml_model.py``) gives exactly these edges.
The specification's limit is 11 cycles, so three cycles are in hand. They may
be spent only in the top's staging and injection stages. Every hop,
including the crossing of the spine, must close in its one link cycle through
the floorplan. A register on a link would make the flit and ``ready`` loop
three cycles long, and a depth-2 buffer would then carry two flits every
three cycles.


Throughput
----------

One flit per cycle is 32 B x 1.06 GHz = 33.9 GB/s into every masked tile. A
packet spends one cycle on its head, so a descriptor of 256 data flits
delivers 256/257 = 0.996 data flits per cycle. Full rate also needs the
following:

* Descriptors of at least 95 data flits. A push writes DESC_LO and DESC_HI
  in two ``pclk`` cycles each and PUSH in five, 90 ns or 95.4 core cycles in
  all, and a packet of 95 data flits takes 96 cycles at each tile.
* At least as many data flits per descriptor as masked tiles, because every
  report leaves through the root's one done output at one report per cycle.
* An AXI4 read latency of at most 125 cycles (118 ns) from the address
  handshake to the first beat. The staging buffer holds two 128-beat bursts,
  and a burst is issued only when the older one has been read out. The other
  burst's 128 entries then have to cover the issue cycle, the read latency,
  the read data register and the staging write, which leaves 128 - 3 = 125.
* A PE array that releases a bank no later than 257 cycles after it turns
  ready. The next packet for the same bank follows one 257-flit packet for
  the other bank, so the PE has one cycle beyond its 256 reads.

``FLIT_DEPTH`` is 2. At depth 1 with a registered ``ready``, a flit written at
edge t leaves at t+1 and the next one enters at t+2, so every hop runs at half
rate even on an idle mesh. A same-cycle ``ready`` would instead chain
combinationally along the whole multicast tree.

The reference model gives these figures (run ``python3 model/wml_model.py``,
with ``--axi-latency`` for the last two rows). The bench's ``workload`` run
measures ``tile_flits_per_cycle`` on the RTL with the same definition, from
the first AXI4 beat to the cycle when the tile's last bank turns ready, and
its goal is at least 0.99.

==============================================  ===================  =====================
case (64 descriptors of 256 flits to 4 tiles)   steady state         tile_flits_per_cycle
==============================================  ===================  =====================
FLIT_DEPTH 2, AXI4 latency 40 cycles            256/257 = 0.9961     0.9956
FLIT_DEPTH 1, AXI4 latency 40 cycles            256/514 = 0.4981     0.4979
FLIT_DEPTH 2, AXI4 latency 125 cycles           256/257 = 0.9961     0.9956
FLIT_DEPTH 2, AXI4 latency 126 cycles           256/258 = 0.9922     0.9918
==============================================  ===================  =====================

A multicast head that is not granted takes its router's single reservation,
and no other head is then granted an output that it needs. In A0 its wait is
therefore bounded by the longest packet that holds one of its outputs. With
two unicast streams of 16-flit packets crossing ``u_tile_sw`` west to east
and south to north, the model's quad multicast waits at most 16 cycles in
A0. Without the reservation, and in A1, where unicast heads pass it and go
first, the multicast is never granted in 5,000 cycles.


Memories
--------

==============  ======================  ============  ======  ========  =====  ======================
use             kit macro               size (um)     count   um2 each  power  wrapper
==============  ======================  ============  ======  ========  =====  ======================
weight buffer   ``fakeram_256x128``     16.72 x 84.0  4/tile  1,404     3 mW   ``wml_sram_256x128``
staging buffer  ``fakeregfile_128x64``  8.36 x 33.6   8       281       2 mW   ``wml_regfile_128x64``
queue           ``fakeram7_64x28``      14.63 x 6.0   2       88        1 mW   ``wml_sram_64x28``
==============  ======================  ============  ======  ========  =====  ======================

Bank b of a tile is two 256 x 128 SRAMs side by side, holding the low and high
half of each 256-bit row and sharing address and controls. The staging buffer
is two groups of four register files, each group 256 bits wide and 128 entries
deep. The power figures are the specification's and feed the IR analysis.
The macros have a typical timing view only, so every figure that rests on
them carries the 10% derate for such views and is an estimate.


Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn as ``u_tile_nw``, so north is its outer edge, south
its spine edge, west its outer and east its inner vertical edge. The other
three are mirrored about X, Y or both, which puts every partition's outer
edges on the block's.

=====================================================  ===================
item                                                   value
=====================================================  ===================
cells, about 26,000 with spare groups (estimate)       3,400 um2
SRAMs, 4 x 16.72 x 84.0 um                             5,618 um2
core at 53% utilization, (3,400 + 5,618) / 0.53        17,015 um2
core side                                              130.4 um
outline with a 1.08 um pin margin on each side         132.6 x 132.6 um
=====================================================  ===================

The flow sizes the core from the synthesized cell and macro area at 53%, so
the outline follows the synthesis. The first synthesis of the full RTL
(run ``tile-place-ci`` in the table of runs) gave far fewer cells than the
estimate, with no function left out:

=====================================================  ===================
measured                                               value
=====================================================  ===================
synthesized cells, before scan                         16,092 (2,395 um2)
placed cells with scan, spares, taps and repair        22,047 (3,088 um2)
core at 53% of the synthesized cell and SRAM area      125.7 x 125.8 um
die with the pin margin                                127.9 x 128.0 um
utilization after placement                            55.0%
=====================================================  ===================

The crossbar takes about 40% of the partition's cells, and each input
buffer about 6%. The planned size of a partition is therefore corrected to
22,000 placed cells on a 128 x 128 um outline; the specification's 26,000
was an estimate before the RTL existed. Hold repair and the ECO stage add
about a quarter after placement: the signed-off partition of run
``tile-route-6`` has 16,417 synthesized and 27,218 placed cells.

The sign-off limits give each level a cell count of twice the
specification's estimate, 52,000 for the partition and 28,000 for the top.
That count is a ceiling and not a plan, since synthesis settings alone move
a count by half. Sign-off holds the synthesized netlist to 1.5 times the
ceiling (78,000 and 42,000 cells), and both levels stay well inside it.

* The four SRAMs stand along the north edge as two mirrored pairs, one pair
  per bank, whose pin edges face one 12 um pin channel between them. The pairs are
  4 um apart (two 2 um halos). The row is 4 x 16.72 + 2 x 12 + 4 = 94.9 um
  wide and leaves 17.8 um on each side of it.
* The PE read port pins lie on the north edge above the two pin channels, so
  the read data runs straight from the SRAM pins to the edge.
* Below the SRAM row (84 um plus a 2 um halo) a band of about 44 um along the
  spine edge holds the router. Each input buffer and output register sits by
  the edge of its own link, and the crossbar and allocator sit in the middle.
  The 257-bit 5 x 5 crossbar beside the SRAM pins is the partition's main
  congestion risk.
* The outer north-south link crosses the SRAM row on M5 and M6, which the
  SRAMs leave free.

Pins, counted for ``u_tile_nw`` (a link is 259 pins each way for the mesh and
15 each way for the done network, 548 in all):

======  =====  ===============================================  ======  ===========
edge    pins   contents                                         layers  tracks used
======  =====  ===============================================  ======  ===========
north   818    ``link_outer_ns`` (548), PE read port (270)      M5      30%
west    548    ``link_outer_ew``, beside the router band        M4, M6  34%
east    548    ``link_inner_ew``, at the same height            M4, M6  34%
south   848    ``link_inner_ns`` (548), ``inject`` (259),       M5      31%
               ``done_out`` (15), position, reset, scan and
               test (25), ``clk``
======  =====  ===============================================  ======  ===========

Track use is counted at the M5 pitch of 0.048 um along 132.6 um (2,762
tracks), and for the vertical edges over the 44 um router band at the M4 and
M6 pitches of 0.048 and 0.064 um (1,605 tracks). The inner north-south link
takes the western 60% of the spine edge, and ``inject``, ``done_out`` and the
static pins the rest, with ``clk`` at the inner corner.

Block
~~~~~

============================================  ====================
item                                          value
============================================  ====================
width, 2 x 132.6 + 10 um channel              275.2 um (estimate)
height, 2 x 132.6 + 50 um spine               315.2 um (estimate)
area                                          86,700 um2
============================================  ====================

With the measured partition (run ``quad-place-1``), the die is 266.760 x
307.800 um. The width is two partitions of 128.304 um and a channel, grown
from 10 um to 10.152 um until the pins of the copies mirrored about Y land
on their tracks. The height is two partitions of 127.992 um and a spine,
grown from 50 um to 51.816 um on the row grid for the same reason.

* Partitions sit flush with the block's edges, two rows of two, so that
  matching pins of the two rows line up across the spine and those of the two
  columns across the channel.
* The channel between the two partitions of a row is 10 um, against the
  specification's 12 um. It carries only the inner east-west links, straight
  across between facing pins, and has no placement rows.
* The spine is 50 um high. Its west end takes 475 pins (AXI4 311, APB and
  ``irq`` 84, scan, position, clocks and resets 80) at one pin per 0.096 um,
  alternating M4 and M6, which needs 45.6 um. The staging register files are
  33.6 um high and leave a band of rows of about 8 um above and below them.
* The north-south links cross the spine in one cycle on M5 and M7, over the
  register files, which block M1 to M4 only. Each column's four files sit
  under that column's crossing as two back-to-back pairs with their pins
  facing out.
* The descriptor SRAMs, the APB registers, the fetch engine and the AXI4
  registers sit at the west end. The injection register and the done merge
  sit by ``u_tile_sw``'s spine edge, south of the keep-out.

The spine's placement area is about 10,850 um2 (13,760 um2 less the register
files, the queue SRAMs and the keep-out with its halo). The first synthesis
of the top's own logic gave 7,261 cells (run ``tile-place-ci``), half of the
specification's estimate, and the signed-off top of run ``quad-route-6`` has
7,161 synthesized and 12,202 placed cells, hold buffers, spares, taps and
port buffers included. The estimate of 14,000
cells, about 1,830 um2 (estimate), fill 17% of it, because the spine's height
is set by its pins and register files rather than by its logic.

Block pins per edge (link and PE ports stand on the partition pins, so they
have no top-level wire):

======  =====  ============================================================
edge    pins   contents
======  =====  ============================================================
north   1,636  links n0 and n1 (2 x 548), PE ports of ``u_tile_nw`` and
               ``u_tile_ne`` (2 x 270)
south   1,636  links s0 and s1, PE ports of ``u_tile_sw`` and ``u_tile_se``
east    1,096  links e0 and e1
west    1,571  links w0 and w1 (1,096) and the spine's 475 pins
======  =====  ============================================================

Keep-out
~~~~~~~~

The chip's sensor map reserves 20 x 20 um for a process monitor and thermal
diode. Its center lies on the spine's horizontal center line and its east edge
10 um west of the block's vertical center line. With the outline above it
spans x 107.6 to 127.6 um and y 147.6 to 167.6 um. It is a placement and
routing blockage on every layer, with no rows within 1.08 um of it.

The keep-out lies within the x span of the western column. That column's north-south crossing
uses the western 60% of the partitions' spine edge (x up to about 80 um), so
it passes about 28 um west of the keep-out. The injection pins of
``u_tile_sw`` lie below the keep-out, and the injection register and done
merge fit in the band of about 14 um between that partition's spine edge
(y 132.6 um) and the keep-out's halo.


Power
-----

Budget
~~~~~~

==========================  =========  ================================================
consumer                    power      basis
==========================  =========  ================================================
weight SRAMs                12 mW      4 x 3 mW per partition (specification)
partition logic             10 mW      about 4,500 flops at about 1 fJ of clock-pin
                                       energy per cycle, a clock tree of similar
                                       load, and about 1 pJ of data switching per
                                       cycle (estimate)
partition                   22 mW      31.4 mA at 0.7 V
staging register files      16 mW      8 x 2 mW (specification)
queue SRAMs                 2 mW       2 x 1 mW (specification)
top logic                   5 mW       about 1,500 flops, same basis (estimate)
block                       111 mW     159 mA at 0.7 V
==========================  =========  ================================================

The bench's ``workload`` run gives the activity for the power check, which
replaces the logic estimates.

Grid
~~~~

* Partition, to M6. Rails on M1 and M2 follow the rows (0.018 um, 0.54 um
  pitch). M5 straps (0.12 um) and M6 straps (0.288 um) carry one strap of
  each net every 5.4 um. The M6 straps are the partition's supply pins. M5
  straps run over the SRAMs and drop vias onto their M4 supply bars.
* Top, to M7. The spine has the same rails and M5 and M6 straps. M7 straps of
  0.544 um run over the whole block, one of each net every 10.8 um, and join
  every partition's M6 pins where they cross. Over each group of register
  files a second set of M7 straps halves the pitch. An M5 grid at 2.16 um
  picks up the M4 supply pins of the register files and queue SRAMs.
* Only M7 is reached by the chip's straps. We assume that they cross the
  block's M7 straps every 50 um along their length, and the top's IR run
  feeds the grid at those points.

IR drop
~~~~~~~

The specification allows 3% static drop per rail, 21 mV of the 0.7 V typical
supply at which the drop is checked. The drops of the two levels add, so we
share the limit as 0.5% (3.5 mV) to the partition, measured from its M6 pins,
and 2.5% (17.5 mV) to the top, measured from the feed points to the partition
pins and the top's own cells and macros. The estimates below use the kit's
wire resistances (M1 70.4, M2 46.2, M5 19.3 and M7 12.5 ohm/um at minimum
width) and are to be replaced by the ir check at both levels.

==========================================================  =========  ==========
path (estimate)                                             drop       share
==========================================================  =========  ==========
partition rails between M5 straps, 2.5 uA/um2 in the        0.14 mV
router band, rails of 27.9 ohm/um, 5.4 um spans
partition M5 straps between M6 straps                       0.19 mV
SRAM supply, 4.3 mA per SRAM over about 45 M5 to M6         0.3 mV
crossings and their vias
partition in all                                            0.6 mV     of 3.5 mV
top M7 over a partition, 19.3 uA per um of strap over       4.5 mV     of 17.5 mV
50 um spans fed at both ends
top M7 over a group of register files, 11.4 mA on about     9.5 mV
7 doubled straps, load 33.6 um long in a 50 um span
register file supply from M7 through M6 and the M5 grid     0.6 mV
register file column in all                                 10.1 mV    of 17.5 mV
same column without the doubled straps                      19.7 mV    over
==========================================================  =========  ==========

The register files draw 2 mW on 281 um2 each, 3.4 times the density of a
256 x 128 SRAM, so their column sets the top's share. A 2% top share (14 mV)
would leave under 4 mV on an estimate that rests on an assumed feed pitch and
a typical-only macro view, while the partition needs about 0.6 mV of its
share. The 0.5% and 2.5% split moves that margin to the top, and the doubled
straps are needed with either split.


Clock tree
----------

* Each partition builds its own tree from its ``clk`` pin at the inner corner
  of its spine edge, balancing the four SRAM clock pins with about 4,500
  flops (estimate).
* ``clk`` enters the block at the spine's west end at about y = 141 um, after
  the 78 scan and position pins, 6.6 um south of the keep-out. The top's
  trunk runs east on M6 and M7 at that height to the block's center line,
  passes south of the keep-out with no buffer inside it, and turns north to
  the spine's center.
* From the center, four equal branches of about 32 um reach the partition
  clock pins, which face each other around the block center because of the
  mirroring. The spine's own registers, register files and queue SRAMs
  branch off the trunk.
* The top balances its sinks against each partition's insertion delay, taken
  from that partition's timing view.
* ``pclk`` has a small tree of its own at the west end for the APB registers.
* Wide registers (the 257-bit flit registers and the 256-bit read data) are
  clocked through one gate per 32-bit slice. With one gate for 257 flops,
  the first routed partition clocked its gates at about 145 ps against
  290 ps at the flops, so the gate enables lost that difference, and the
  read data arrived 94 ps after the mean at the PE port, against the 47 ps
  that sign-off allows (run ``tile-route-1``). A gate per slice sits among
  its flops with a shallow tree below it.


Scan and spare cells
--------------------

Every register is a mux-D scan flop except the first stage of each
synchronizer. Each partition has 8 chains (``scan_in[8t+7:8t]``) of about 560
flops, and the top has three chains on ``clk`` of about 500 and one on
``pclk`` of about 130 (bits 32 to 35), all estimates. Every chain holds one
clock domain and is stitched in placement order. The longest chain shifts in
about 5.6 us at 100 MHz. Clock gates are ICG cells whose test enable is
``scan_en``.

Spare cells take about 3% of cell area at each level, in groups placed so that
every logic cell is within 25 um of one. Groups on a 22 um grid put every
point within 22 um (Manhattan) of a group center and leave 3 um for the
group's own extent. Spare flops hang on an ungated leaf of their own
domain's tree, which reaches ``clk`` (or ``pclk``) through buffers and
inverters alone, and sit in a chain of that domain. A1 cannot change the
tree, and a flop behind a clock gate would miss every edge while its gate is
closed. Every spare input is tied. A group has two tie cells, and the inputs
of its cells take the two tie nets in turn from west to east, so the router
keeps the VIA12s of neighbouring inputs apart and A1 can give them two
nets.

The top's logic is thin and spread along the spine and the edges, so reach
sets the number of its groups (about 60 on a 30 um grid with 23 um of
reach) rather than area. A top group holds one gate of each kind, and
every fourth group a scan flop. The two groups by the AXI4 R channel and
the status register hold three flops each for A1. Groups of the
partition's size came to 6.95% of the top's cell area in run
``quad-route-5s``, and these come to 4.15% (run ``quad-route-5t``, clock
stage).

================  ====================================================  =====  ========
group             cells                                                 cells  area
================  ====================================================  =====  ========
standard          4 INVx1, 4 NAND2x1, 3 NOR2x1, 3 AOI22x1, 2 OAI22x1,   24     3.27 um2
                  2 XOR2x1, 2 AO22x1, 3 SDFHx1, 1 TIELOx1
allocator         standard and 4 AOI22x1, 4 NAND2x1                     32     4.20 um2
================  ====================================================  =====  ========

* Partition. The router band takes 6 x 2 groups, the strips beside the SRAM
  row 2 x 4 and the two pin channels 2 x 4, 28 in all. The four in the middle
  of the router band, beside the allocator, are allocator groups. This is
  95 um2, 2.8% of 3,400 um2 (estimate).
* Top. About 17 standard groups (55 um2, 3% of 1,830 um2) over the logic of
  the spine, placed where placement puts the logic. Two of them are fixed.
  The group by the AXI4 R channel has its three flops on ungated ``clk``
  leaves, and the group by the status register has its three flops on
  ungated ``pclk`` leaves and in the ``pclk`` chain. Here "by" means within
  25 um (Manhattan) of the mean position of the register's cells.


Revision A1
-----------

A1 is a metal-only change made by a script on A0's routed databases, with at
most 30 spare gates per change. No cell is added or moved, and the placement,
the clock tree and every layer below V1 stay as in A0. The partition change
serves all four instances.

* (a) Unicast first. With the multicast bit stored with each head and one
  pick per router per cycle, the change lets unicast heads pass the
  reservation (an OR on each input's reservation term, kept as a net of its
  own in A0) and masks every multicast candidate while any unicast head is a
  candidate. Counted at gate level on the placed A0 partition it takes 25 of
  the 30 spare gates, from the two groups beside the allocator, and adds
  three levels after the candidate nets and four from the reservation term
  (Sequim-WML respin). Estimated on placed A0 databases, the patch costs
  166 to 184 ps on those paths. Routed and extracted it cost 230 ps (run
  ``tile-a1-2``), so A0 keeps at least 240 ps of setup slack at SS on every
  path through the candidate and reservation nets.
* (b) Sticky AXI4 error flag. STATUS bit 16 is reserved and reads 0 in A0.
  In A1 a flag on ``clk`` is set by a SLVERR or DECERR response on a weight
  fetch, brought to ``pclk`` by a two-flop synchronizer and cleared by
  writing 1, with a two-flop synchronizer for the clear. This takes about six
  spare flops (three in each domain, from the two fixed groups) and eight
  gates. A read in the transfer right after the clear can still see the old
  value, so the clear takes effect for reads two APB transfers later. The
  metal change takes a spare flop that becomes a synchronizer's first stage
  out of its scan chain.

A plan review found that the first form of A1, which exempted the head
that holds the reservation, let that multicast beat a unicast head that
needs the reserved output in the same cycle, against the respin's rule. In
A1 a unicast head therefore ignores reservations. Since the router grants
one head a cycle, unicast streams through a router, on any of its outputs,
hold its multicast heads back for as long as they last. The reservation
still orders multicast heads among themselves. The reference model and the
allocation model show both (``python3 model/wml_model.py``, ``make
model``).


RTL freeze
----------

The RTL is frozen at commit ff0ebf0, the last change to ``rtl/``. The
partition's fifth routed run (``tile-route-5``) and the quad's sign-off on
the routed partition (``quad-route-3``) called for no further change: the
remaining misses are in the layout and the flow, and the two changes
before it (the input buffers' clock-gate enables and the arbiters' order
tables) are in that run. From here a change of function is an ECO, with
its RTL as a patch in ``eco/``, so that make still rebuilds the frozen
design. The outlines at freeze:

=====================  ======================  ======================
level                  die                     core
=====================  ======================  ======================
``wml_tile``           128.304 x 127.992 um    126.144 x 125.820 um
``wml_quad``           266.760 x 307.800 um    266.760 x 307.800 um,
                                               rows in the spine only
=====================  ======================  ======================

The A1 patch was counted at gate level against the A0 netlist before
freeze (the Sequim-WML revision A1 note): 25 spare gates in the partition,
and 12 gates with 6 flops in the top, each within the 30 allowed.
The setup reserve that A0 keeps for the partition's patch is open: 204.3 ps
against 240 ps (``tile-route-12``).


Verification
------------

The specification and the reference model come before the RTL. The model is
a cycle-level Python model of the quad written from the interface
specification, with APB and AXI4 at the transaction level. It leaves out
resets, scan and the PE read latency, and its APB timing is approximate.

=============================================  ==================================================
check                                          run
=============================================  ==================================================
reference model figures                        ``python3 model/wml_model.py``
reference model tests                          ``pytest tests/test_wml_model.py``
message model (deadlock rule) and allocation   ``make model`` (Murphi, outside CI)
pipeline model
testbench on RTL and netlists                  runs selected by ``+test=``: ``unicast``,
                                               ``multicast``, ``mixed``, ``crossing``,
                                               ``bank_hold``, ``core_reset``, ``apb_reset``,
                                               ``axi_errors``, ``limits``, ``queue_full``,
                                               ``links``, ``workload``
throughput and activity for power              ``+test=workload``, ``FIGURE tile_flits_per_cycle``
sign-off of each level                         ``signoff run signoff/wml_tile.toml`` and
                                               ``signoff/wml_quad.toml``, and the A1
                                               configurations
scan shift through every chain, four-state     project scripts run by ``make signoff``
reset check, flat timing, floorplan targets
=============================================  ==================================================

The testbench is written from the interface specification and drives the
quad from its ports, with neighbor-quad traffic on the outer links. Each
finding of the plan's review and the test
or run that covers it is listed in the Sequim-WML design review.
