Sequim-WML interface specification
==================================

Sequim-WML is the weight multicast loader of one quad (2 x 2 tiles) of the
inference chiplet. This document gives what is seen at the ports and in the
registers of the two levels, ``wml_quad`` (the block) and ``wml_tile`` (the
partition, four copies). Everything that verification needs is stated here
once. The plan (Sequim-WML plan) derives the sizes, budgets and floorplan.

Conventions
-----------

* ``clk`` is the core clock (0.943 ns), ``pclk`` the APB clock (10 ns),
  asynchronous to ``clk``.
* A *cycle* is one ``clk`` period. "Cycle t" is the interval that ends at
  rising edge t. A signal "sampled in cycle t" is taken at edge t.
* Tile coordinates are (x, y), x to the east and y to the north, 3 bits each
  on the 8 x 8 mesh. Quad (qx, qy) holds tiles x in {2qx, 2qx+1} and
  y in {2qy, 2qy+1}. The root tile of a quad is (2qx, 2qy).
* Bit fields are given as [msb:lsb]. Reserved fields are driven 0 and
  ignored on receipt.

Mesh links
----------

Every link is a one-way channel of ``valid``, a 257-bit ``flit`` and a
returned ``ready``. A flit moves in a cycle where ``valid`` and ``ready`` are
both 1 at the sampling edge.

* ``valid`` and ``flit`` come straight from the sender's output register.
  Once ``valid`` is 1 it stays 1, with the flit unchanged, until the flit
  moves.
* ``ready`` comes straight from a register of the receiver. It is 1 when the
  receiver's input buffer has a free entry at the start of the cycle, so it
  does not depend on ``valid`` of the same cycle. It may be 1 with no flit
  offered.
* Each input buffer holds ``FLIT_DEPTH`` = 2 flits. With depth 2 a hop moves
  one flit every cycle while the receiver drains.

``flit[256]`` is ``last``, set on the final flit of a packet.
``flit[255:0]`` is the payload.

The done network uses the same protocol with a 13-bit ``report`` in place of
the flit, depth-2 buffers and no ``last``: each report is a packet of one.

Packets and the head flit
~~~~~~~~~~~~~~~~~~~~~~~~~

A weight packet is one head flit followed by 1 to 256 data flits. ``last`` is
0 on the head and on every data flit but the final one. The head carries:

==========  ========  ===========================================================
bits        field     meaning
==========  ========  ===========================================================
[2:0]       dest_x    destination x; bits under ``mask_x`` are don't-care
[5:3]       dest_y    destination y; bits under ``mask_y`` are don't-care
[8:6]       mask_x    X don't-care mask: 000, 001, 011 or 111
[11:9]      mask_y    Y don't-care mask: 000, 001, 011 or 111
[12]        mcast     1 when either mask is non-zero
[20:13]     count     number of data flits minus 1
[21]        bank      weight-buffer bank written (0 or 1)
[29:22]     offset    first row written in the bank
[30]        complete  the bank is ready for the PE array after this packet
[33:31]     src_x     x of the source root tile
[36:34]     src_y     y of the source root tile
[42:37]     tag       descriptor tag (queue index at the source quad)
[255:43]    reserved  0
==========  ========  ===========================================================

A head that carries ``last`` is a packet with no data flits. It is routed
like any other but takes no lock. At a destination it is accepted like any
head, its done report has ``error`` = 1, and its bank becomes ready when
``complete`` is 1. A router forwards every head with flit[255:43] = 0. While
``valid`` is 0, ``flit`` is undefined and may change.
Routers route by the masks and arbitrate by ``mcast`` as received, without
checking that the two agree.

Tile (x, y) is a destination when ``(x & ~mask_x) == (dest_x & ~mask_x)`` and
``(y & ~mask_y) == (dest_y & ~mask_y)``. Masks of the form 0...01...1 name an
aligned power-of-two submesh.

Routing
~~~~~~~

Routers use dimension-order (X then Y) routing that copies the packet
wherever its destinations lie in several directions. Let the destination
columns be ``xlo = dest_x & ~mask_x`` to ``xhi = dest_x | mask_x``, and rows
``ylo`` to ``yhi`` alike. At tile (x, y) a head that entered from input *d*
needs these outputs:

=========  =================================================  =============================
output     needed when                                        allowed inputs
=========  =================================================  =============================
east       ``xhi > x``                                        injection, west
west       ``xlo < x``                                        injection, east
north      ``xlo <= x <= xhi`` and ``yhi > y``                injection, west, east, south
south      ``xlo <= x <= xhi`` and ``ylo < y``                injection, west, east, north
local      ``xlo <= x <= xhi`` and ``ylo <= y <= yhi``        every input
=========  =================================================  =============================

An output is needed only when its condition holds and the head's input is in
the allowed list, so there are no U-turns and a packet that travels in Y
never turns back into X. The output set and ``mcast`` are taken as the head
is written into the input buffer. A head whose set is empty is accepted at
full rate and dropped with every flit up to and including the one with
``last`` (it cannot come from a legal source).

Allocation and the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs and outputs are numbered 0 local (injection or weight buffer), 1
north, 2 east, 3 south, 4 west. Each output has a lock naming the input that
owns it.

* A head at the front of its input buffer is a *candidate* in a cycle when
  every output that it needs is unlocked and is not reserved for another
  input (see below). This is known from registers at the start of the
  cycle.
* One candidate per router is *picked* in each cycle, by round-robin over the
  five inputs: the search starts at the input after the one last picked.
  Unicast and multicast heads are treated alike in revision A0.
* The picked head is *granted* when every output that it needs can take a
  flit in that cycle (its output register is empty, or its flit moves in
  that cycle: for a link when ``ready`` is 1, for the local output when the
  weight buffer accepts it). Otherwise no head is granted in that cycle, and
  the pointer still moves past the picked input, so a head that waits on a
  stalled output does not hold back the others. A link's ``ready`` arrives
  late in the cycle, so it confirms the pick and takes no part in the
  search. Without backpressure this loses no cycle.
* The grant locks every output that the head needs and copies the head into
  each of their output registers in the same cycle. Body flits move under
  their locks every cycle in which all the locked outputs can take a flit
  (the all-branches-ready fork): a flit leaves its input buffer only when
  every one of its outputs takes it in that cycle. The flit with ``last``
  frees the locks as it is copied, and a freed output can be granted again
  from the next cycle.
* **Reservation.** A router has one reservation. When it is free, the
  multicast head of the lowest-numbered input that is at the front of its
  buffer and is not granted in a cycle takes it. While an input holds the
  reservation, no other input's head is granted an output that the reserving
  head needs. The reservation ends when its head is granted. A multicast head
  therefore waits at most for the packets that hold its outputs to end.
* After reset the search starts at input 0, as if input 4 had been picked
  last. The reservation is taken at the edge that ends a cycle in which it
  was free. The edge at which its head is granted frees it, and no input
  takes it at that same edge. The reserved outputs are the output set of the
  reserving head.
* Revision A1 changes two rules, so that at every output a unicast head
  beats a multicast head that requests it in the same cycle. A unicast
  head's candidacy ignores the reservation (it is a candidate when every
  output that it needs is unlocked). When any unicast head is a candidate in
  a cycle, no multicast head is picked in that cycle, the reserving head
  included. Reservations stay as above among multicast heads. Since the
  router grants one head a cycle, a unicast candidate on any output holds
  every multicast head back in that cycle, also when its own outputs cannot
  take a flit and it is not granted. A multicast head's wait is therefore
  bounded only once no unicast head is a candidate at its router, and
  unicast streams through the router, on its outputs or on others, can hold
  it back for as long as they last. A unicast head that waits on a stalled
  output holds the multicast heads back until that output moves, so outside
  the deadlock rule A1 can deadlock where A0 does not.

Flit and ``ready`` latency: a flit written into an input buffer at edge t can
be in an output register at edge t+1 and in the next tile's input buffer at
edge t+2. A hop therefore takes two cycles.

Weight buffer and the local output
----------------------------------

Each tile holds 16 KB in two banks of 256 rows of 256 bits. Bank b uses two
256 x 128 single-port SRAMs side by side (low and high half of the row).

Each bank is either *loadable* or *ready*. Both banks are loadable after
reset.

* A head at the local output register is accepted only while, at the start
  of the cycle, its bank is loadable and the done-report queue has room.
  Otherwise the local output holds it, which stalls the packet (and, through
  the fork, every branch of a multicast). A release sampled at edge t lets a
  waiting head go at edge t+1.
* Data flit k of the packet (k = 0 for the first) is written to row
  ``(offset + k) mod 256`` of the head's bank. The local output register
  drives the SRAM pins, so the row is written at the edge at which the flit
  leaves that register.
* Every data flit is written, also beyond ``count + 1``.
* With the flit that carries ``last``, the tile compares the data flits
  written with ``count + 1``. It sends one done report (below) with
  ``error`` = 1 when they differ. When the head's ``complete`` bit is 1, the
  bank becomes ready at the same time.
* The PE array releases a ready bank with a one-cycle pulse on
  ``pe_bank_release[b]``. The bank is then loadable again. A release of a
  loadable bank has no effect.

PE read port
~~~~~~~~~~~~

=========================  =====  ===========================================
signal                     dir    meaning
=========================  =====  ===========================================
``pe_read_en``             in     read request
``pe_read_addr[8:0]``      in     [8] bank, [7:0] row
``pe_read_data[255:0]``    out    read data
``pe_bank_ready[1:0]``     out    bank b holds a complete load (registered)
``pe_bank_release[1:0]``   in     one-cycle pulse: give bank b back
=========================  =====  ===========================================

A request sampled in cycle t returns its row on ``pe_read_data`` in cycle
t+3, where it stays until the next request returns. A request to a bank that
is not ready in cycle t returns zeros and does not access the SRAM. A release
sampled in cycle t takes effect after the reads sampled in the same cycle,
so a read and a release of one bank in one cycle return the row.
``pe_read_data`` is 0 after reset until the first request returns.

Done reports
~~~~~~~~~~~~

=======  ======  ========================================
bits     field   meaning
=======  ======  ========================================
[2:0]    src_x   root tile of the source quad (x)
[5:3]    src_y   root tile of the source quad (y)
[11:6]   tag     descriptor tag from the head
[12]     error   the packet's data flits did not match its count
=======  ======  ========================================

The done router sends a report by X-then-Y unicast to (src_x, src_y) and
delivers it there on its local output. Each output takes one report a cycle,
by round-robin over the inputs that request it, searching in compass order
from the input after the one it granted last (after reset the search starts
at local). A report written into an input buffer at edge t can be in an
output register at edge t+1, as for flits. Reports
follow the turn rule of weight packets: a report that would turn back, or
turn from Y into X, is dropped at the input. Reports from legal sources never
do. Done links have their own
valid/ready pair beside each mesh link. The queue between the weight buffer
and the done router is the done router's two-entry local input buffer. A head
at the local output has room when the queue held fewer than two reports at
the start of the cycle. The report enters the queue, and ``pe_bank_ready``
rises, at the edge at which the flit with ``last`` leaves the local output
register.

Done reports never wait behind weight packets, because a report that could
not leave would stall the local write, and that stall could hold the path
that the report needs.

Deadlock rule
~~~~~~~~~~~~~

Two multicast packets from different sources that enter a shared stretch of
the mesh from opposite directions can deadlock, because each holds a branch
that the other needs and a fork never releases a partial branch. A unicast
from another quad that crosses a multicast's tree can close the same kind of
cycle. The route rectangle of a packet is the smallest rectangle that holds
its source root and its destination tiles (for a multicast, the destination
submesh).

The rule: a packet may be in flight together with a multicast from another
quad only when their route rectangles are disjoint. The chiplet's scheduler
keeps it using the completion of each descriptor. Packets from one source
never deadlock, and unicast packets alone never deadlock. Multicasts that
stay inside their own quads may run together. A packet from another quad
whose route rectangle meets such a quad waits until that quad's multicasts
have completed. Under the rule, while a multicast is in flight, every
packet at a router of its route rectangle comes from its own root over the
same input. The A1 mask then never holds a multicast head back, so the rule
also keeps revision A1 free of deadlock.

The rule is stronger than the first plan's, which allowed any packets beside
multicasts with disjoint rectangles. Under that rule the message model
(Sequim-WML protocol models) deadlocks with roots (0,0) and (0,2) that each
send a unicast into the other's quad and then multicast to their own quad.
It also deadlocks when quads (1,0) and (1,1) load their own tiles while a
unicast from (0,2) to (3,0) and a unicast from (2,0) to (2,2) cross them,
in a cycle through all four packets. The model passes every configuration
under the rule above. The rule holds for any number of quads, because under
it every packet in a cycle of waits would come from one root, and packets
of one root never deadlock (Sequim-WML protocol models, Findings).

Quad top (wml_quad)
-------------------

Ports
~~~~~

========================================  ====  ===========  ================================
port                                      dir   width        meaning
========================================  ====  ===========  ================================
``clk``                                   in    1            core clock
``rst_n``                                 in    1            core reset, active low, async
``pclk``                                  in    1            APB clock
``presetn``                               in    1            APB reset, active low, async
``quad_x``, ``quad_y``                    in    2 each       quad position (static)
``link_<e><i>_in_valid``                  in    1            mesh link into the quad
``link_<e><i>_in_flit``                   in    257
``link_<e><i>_in_ready``                  out   1
``link_<e><i>_out_valid``                 out   1            mesh link out of the quad
``link_<e><i>_out_flit``                  out   257
``link_<e><i>_out_ready``                 in    1
``link_<e><i>_done_in_valid``             in    1            done link into the quad
``link_<e><i>_done_in_report``            in    13
``link_<e><i>_done_in_ready``             out   1
``link_<e><i>_done_out_valid``            out   1            done link out of the quad
``link_<e><i>_done_out_report``           out   13
``link_<e><i>_done_out_ready``            in    1
``pe_<t>_read_en``                        in    1            PE read port of tile t
``pe_<t>_read_addr``                      in    9
``pe_<t>_read_data``                      out   256
``pe_<t>_bank_ready``                     out   2
``pe_<t>_bank_release``                   in    2
``axi_arvalid``, ``axi_arready``          out,  1 each       AXI4 read address
                                          in
``axi_araddr``                            out   40
``axi_arlen``                             out   8
``axi_rvalid``                            in    1            AXI4 read data
``axi_rready``                            out   1
``axi_rdata``                             in    256
``axi_rresp``                             in    2
``axi_rlast``                             in    1
``apb_psel``, ``apb_penable``,            in    1 each       APB3 slave
``apb_pwrite``
``apb_paddr``                             in    12
``apb_pwdata``                            in    32
``apb_prdata``                            out   32
``apb_pready``, ``apb_pslverr``           out   1 each
``irq``                                   out   1            completion interrupt (pclk)
``scan_en``, ``test_mode``                in    1 each       scan shift enable, test mode
``scan_in``                               in    36           scan chain inputs
``scan_out``                              out   36           scan chain outputs
========================================  ====  ===========  ================================

Edges ``<e>`` are n, s, e, w. Index ``<i>`` is 0 for the west tile (north and
south edges) or the north tile (east and west edges), 1 for the other.
Tiles ``<t>`` are sw, se, nw, ne. The links map to tiles as follows:

=========  ===============  ========================  =====================
tile       coordinates      outer north-south link    outer east-west link
=========  ===============  ========================  =====================
u_tile_sw  (2qx, 2qy)       s0                        w1
u_tile_se  (2qx+1, 2qy)     s1                        e1
u_tile_nw  (2qx, 2qy+1)     n0                        w0
u_tile_ne  (2qx+1, 2qy+1)   n1                        e0
=========  ===============  ========================  =====================

AXI4 reads are INCR bursts of 32-byte beats (ARSIZE 5, ARBURST INCR, ID 0,
not brought out as ports). ``scan_in[8t+7:8t]`` and ``scan_out[8t+7:8t]``
are tile t's chains in the order sw, se, nw, ne; bits 35 to 32 are the top's
own chains (three on ``clk``, bit 35 on ``pclk``). In the RTL the scan
outputs are 0; chains are stitched in the layout.

Registers
~~~~~~~~~

APB accesses are 32-bit, word-aligned, with ``apb_paddr[1:0]`` ignored.

=======  ============  ======  ======  =========================================
offset   name          access  domain  fields
=======  ============  ======  ======  =========================================
0x000    DESC_LO       RW      APB     [27:0] source address bits 32 to 5
0x004    DESC_HI       RW      APB     [7:0] count minus 1, [8] bank,
                                       [16:9] offset, [17] complete,
                                       [20:18] dest_x, [23:21] dest_y,
                                       [25:24] log2 width, [27:26] log2 height
0x008    PUSH          WO      core    a write pushes {DESC_HI, DESC_LO};
                                       reads 0
0x00C    ADDR_BASE     RW      APB     [6:0] address bits 39 to 33
0x010    STATUS        RO      core    [6:0] occupancy, [7] full (occupancy 64),
                                       [8] idle, [16] reserved in A0 (reads 0),
                                       in A1 the AXI4 error flag (W1C, see A1)
0x014    COMPLETION    RO      core    [15:0] descriptors retired (wraps),
                                       [21:16] tag of the last retired,
                                       [22] its error
0x018    IRQ_ENABLE    RW      APB     [0] completion interrupt enable
0x01C    IRQ_STATUS    RW1C    APB     [0] completion pending
=======  ============  ======  ======  =========================================

* Unused bits read 0. An access to any other offset completes with
  ``apb_pslverr`` and has no effect. A write to STATUS or COMPLETION has no
  effect in A0. ``apb_prdata`` is 0 on writes and on errors.
* Accesses to registers other than PUSH complete with no wait state, except
  that one set up before the third ``pclk`` edge after ``presetn`` rises
  completes at the fourth. A read returns the register as it stands at the
  edge that ends its setup phase.
* **Push.** A write to PUSH waits (``apb_pready`` low) until the core has
  stored or refused the descriptor. It completes with ``apb_pslverr`` and
  stores nothing when the queue holds 64 descriptors, when
  ``offset + count + 1 > 256``, or when the APB side sees the core reset
  while it waits. An accepted
  descriptor is stored a few core cycles after the transfer's last cycle, so
  a transfer cut short by an APB reset stores nothing. A core reset that
  the APB side first sees after ``apb_pready`` has risen does not change the
  OKAY answer, and the descriptor is lost with the queue. The
  next PUSH waits until the previous handshake is idle (about three ``pclk``
  cycles).
* **Address base.** Every PUSH carries the ADDR_BASE of its transfer to the
  core, which keeps the *active base* of the queued descriptors in the core
  domain, so an APB reset does not change it. A PUSH whose base equals the
  active base is stored as above. A PUSH whose base differs from it is
  refused with ``apb_pslverr`` while any stored descriptor still has reads to
  issue (it is queued, or the fetch engine has not yet presented its last
  burst on the AR channel). When none has, the push is stored and its base becomes the active
  base. Every descriptor is therefore fetched with the base that was in
  ADDR_BASE when it was pushed. A core reset sets the active base to 0.
  After an APB reset ADDR_BASE reads 0, and software writes it again before
  the next PUSH.
* **Occupancy** counts descriptors pushed and not yet retired. **idle** is 1
  when the occupancy is 0. STATUS and COMPLETION are copies of core state
  that are refreshed continually over a handshake; a read shows the state of
  no more than 8 ``pclk`` cycles before the read's setup phase.
* **Interrupt.** IRQ_STATUS[0] is set when the retired count seen by the APB
  side changes. ``irq`` = IRQ_ENABLE[0] and IRQ_STATUS[0], from a register
  that changes at the same edge as the registers. When a set and a
  write-one-to-clear meet in one ``pclk`` cycle, the set wins.
* **Core-domain registers** (PUSH, STATUS, COMPLETION): an access while the
  core is in reset, as seen on the APB side, completes with ``apb_pslverr``
  and has no effect. An access other than a PUSH write is refused when the
  APB side sees the core reset at the edge that ends its setup phase, and a
  waiting PUSH write at the first edge at which it sees it. The APB side
  sees a core reset at the ``pclk`` edges from the third after ``rst_n``
  falls through the third after it rises. Either bound can come one edge
  later when a synchronizer stage resolves late.

STATUS bit 16 in revision A1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A1 turns the reserved STATUS bit 16 into a sticky flag for AXI4
error responses. The flag is a core register. A beat with ``axi_rvalid``,
``axi_rready`` and ``axi_rresp[1]`` set (SLVERR or DECERR) sets it. A write
to STATUS with bit 16 at 1 that completes without ``apb_pslverr`` clears it.
A write with bit 16 at 0 has no effect, and the other STATUS bits ignore
writes as in A0. The clear crosses to ``clk`` and the flag crosses to
``pclk``, each through a two-flop synchronizer, and a read returns the
``pclk`` copy. In A0 the bit is reserved and reads 0.

Edges are counted from an event, the first edge after it being edge 1. W is
the ``pclk`` edge at which the clearing write completes (``apb_pready``
sampled at 1). A transfer set up from ``pclk`` edge P has its setup phase in
the cycle after P, so without a wait state it samples STATUS at edge P + 1.
Back-to-back transfers after the write are set up from W, W + 2 and so on.

=================  ====================================  ======================================
event              flag (``clk``)                        STATUS[16] (``pclk``)
=================  ====================================  ======================================
error beat         set at the edge that takes the beat   1 in transfers set up from the second
                                                         edge after the beat, the old value in
                                                         those set up from the first
clearing write     cleared at every edge from the third  0 in transfers set up from W + 2, the
                   after W through the second after      old value in those set up from W and
                   W + 1                                 W + 1
core reset alone   cleared at the first edge after       the old value in transfers whose
                   ``rst_n`` falls                       setup phase ends before the APB side
                                                         sees the core reset,
                                                         ``apb_pslverr`` while it sees it,
                                                         then 0
APB reset alone    kept, and still set by error beats    0 in transfers set up before the
                                                         fourth edge after ``presetn`` rises,
                                                         then the flag
=================  ====================================  ======================================

An error beat and the clear can meet at one ``clk`` edge. The error wins at
that edge, but the clear acts again at the next edge while it is in force.
An error beat taken before the second ``clk`` edge after W + 1 is therefore
cleared with the errors before it, and one taken at that edge or later
stays. A beat cleared this way can show in STATUS[16] in one transfer
before the clear removes it.

* After an APB reset the ``pclk`` copy starts again from 0, so the first
  transfer after the release, which waits for the reset to end, reads 0 even
  when the flag is set.
* A clearing write cut short by an APB reset in its setup phase has no
  effect. One cut short in its last cycle, after ``apb_pready`` has risen,
  may clear the flag.
* The figures hold for synchronizers whose first stage takes a new value at
  the first edge after it changes. In silicon that stage may resolve one
  edge later. This adds one ``pclk`` edge to the error beat's figure and one
  ``clk`` edge to the end of the clear, and leaves the clearing write's
  ``pclk`` figure as it is, since the flag has settled long before W + 1.

Descriptors and fetching
~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds 64 descriptors of 56 bits ({DESC_HI[27:0], DESC_LO[27:0]})
in two 64 x 28 single-port SRAMs. A descriptor's tag is its queue index.
Queue entries are allocated in order 0, 1, ..., 63, 0, ... and freed when
their descriptor retires.

* The fetch engine takes descriptors in queue order. The byte address of data
  flit k is ``ADDR_BASE * 2^33 + DESC_LO * 32 + 32k``, modulo 2^40. The
  engine splits the flits into INCR bursts, each of which runs to the next
  4 KB boundary or to the descriptor's last flit (so at most 128 beats), and
  issues a burst only when the staging buffer has room for all of its beats
  beside every earlier burst. ``axi_rready`` is 1
  whenever the core is out of reset.
* ``axi_arvalid`` stays 1 with ``axi_araddr`` and ``axi_arlen`` unchanged until
  ``axi_arready``. Reads use one ID and return in order.
* ``axi_rresp`` is not interpreted in A0: the beat's data is delivered as it
  comes.
* The descriptor SRAM port goes to a push first, then to the injector's read
  of the next head, then to the fetch engine. A fetch read waits one cycle
  for a push and up to two more for head reads.
* Bursts are issued at most every second cycle, the first one three cycles
  after the descriptor is read. The number outstanding is limited only by
  the staging room.

Injection
~~~~~~~~~

The injector sends each descriptor as one packet into the root tile, in queue
order, with no idle cycle between packets when the data is in the staging
buffer. A head is sent only once the packet's first data flit has been read
from the staging buffer. The head takes dest_x and dest_y with the bits under the masks
cleared, ``mask_x = 2^(log2 width) - 1``, ``mask_y = 2^(log2 height) - 1``,
mcast = 1 when either is non-zero, and src_x = 2 quad_x, src_y = 2 quad_y.
Data flit k is beat k of the descriptor's reads.

Full rate (one data flit per cycle into every masked tile, less one cycle
per packet for its head) holds while the AXI4 slave returns the first beat of
a burst within 125 cycles of its address, because the staging buffer then
covers two 128-beat bursts in flight, and while each PE array releases a bank
within 257 cycles of its becoming ready (figures from the reference model,
Sequim-WML plan, "Verification").

From the cycle in which a flit is read from the staging buffer to the cycle
in which it is written into the SRAM of the farthest tile of the quad
(``u_tile_ne``) is 8 cycles without contention (limit 11). At the ports,
``u_tile_ne`` writes the last data flit of a quad multicast 11 cycles after
the edge that takes its AXI4 beat, when the beats arrive back to back into
an empty staging buffer and an idle mesh (10 when a gap between the beats
has let the injector catch up).

Completion
~~~~~~~~~~

The done merge takes one report a cycle from the root tile's done output and
never stalls. A report whose source is this quad's root and whose tag is a
descriptor that has been fetched and not yet retired adds one to that
descriptor's count and ORs its error. Any other report, and any report
beyond a descriptor's expected count, is dropped. The oldest descriptor
retires when its count equals its number of masked tiles,
``2^(log2 width + log2 height)``: its queue entry is freed, the retired
count rises by one and the retired tag and error are recorded. Descriptors
retire in queue order, three cycles after the last report is taken and at
most one every two cycles.

Resets
~~~~~~

``rst_n`` and ``presetn`` assert asynchronously and are released through a
two-flop synchronizer in their own domain. Logic behind them uses a
synchronous reset from the synchronizer. In the core domain a third register,
cleared with the synchronizer, drives the reset to the top's logic and to
the partitions. Every core register is cleared at the first ``clk`` edge
after ``rst_n`` falls. After ``rst_n`` rises, the top's ``axi_rready`` and the
partitions' ``ready`` outputs rise within four ``clk`` edges. The APB
registers read the core reset as ``pclk`` data, through a register that
``rst_n`` clears and a two-flop synchronizer, so their view of it asserts
and releases at ``pclk`` edges ("Registers") and holds even a short pulse.

**Core reset alone** (``rst_n`` low, ``presetn`` high):

* Every mesh and done buffer, output register, lock and reservation is
  cleared; both banks of every tile become loadable and ``pe_bank_ready`` is
  0; the queue, fetch engine, staging buffer and done merge are emptied; the
  retired count is 0.
* While the core is in reset, every link, done-link and injection ``ready``
  is 0, every ``valid`` is 0, and ``axi_arvalid`` and ``axi_rready`` are 0.
  The neighbor quads and the AXI4 slave share ``rst_n``.
* APB registers (DESC_LO, DESC_HI, ADDR_BASE, IRQ_ENABLE, IRQ_STATUS) keep
  their values. A PUSH that is still waiting when the APB side sees the
  core reset completes with ``apb_pslverr`` and is not stored. After the reset the APB side reloads
  STATUS and COMPLETION from the core without setting IRQ_STATUS.

**APB reset alone** (``presetn`` low, ``rst_n`` high):

* The APB master is reset with ``presetn``. The APB registers and ``irq``
  return to 0 at the first ``pclk`` edge after ``presetn`` falls.
  ``apb_pready`` is 0 from that edge until two ``pclk`` edges after
  ``presetn`` rises, so a transfer that starts in the first cycle after the
  reset waits and then completes normally.
* ``pclk`` may stop while ``presetn`` is low. The core carries on either way,
  and queued descriptors are fetched, delivered and retired. Retirements
  during the APB reset are counted in COMPLETION and do not set IRQ_STATUS.
  A retirement in the first 8 ``pclk`` cycles after ``presetn`` rises may or
  may not set it.
* The push handshake survives a reset of either side: no descriptor is
  pushed twice, and none is pushed without a completed PUSH transfer or by a
  transfer that was interrupted by the reset.

Scan and test
~~~~~~~~~~~~~

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. With ``test_mode`` = 1 the synchronized resets follow ``rst_n`` and
``presetn`` directly. Clock gates are enabled while ``scan_en`` is 1.

Partition (wml_tile)
--------------------

The four partitions are copies of one module and are mirrored in the layout,
so their ports are named by role. The router maps roles to compass
directions from the parity of its coordinates: for even ``tile_x`` the outer
east-west link is west and the inner one east, for odd ``tile_x`` the
reverse; for even ``tile_y`` the outer north-south link is south and the
inner one north, for odd ``tile_y`` the reverse.

==========================================  ==========  =============  ==============================
port                                        dir         width          meaning
==========================================  ==========  =============  ==============================
``clk``                                     in          1              core clock
``rst_n``                                   in          1              synchronous core reset from
                                                                       the top's reset pipeline
``tile_x``, ``tile_y``                      in          3 each         coordinates (static)
``link_<r>_in_valid/flit/ready``            in/in/out   1/257/1        mesh link in, role r
``link_<r>_out_valid/flit/ready``           out/out/in  1/257/1        mesh link out, role r
``link_<r>_done_in_valid/report/ready``     in/in/out   1/13/1         done link in, role r
``link_<r>_done_out_valid/report/ready``    out/out/in  1/13/1         done link out, role r
``inject_valid/flit/ready``                 in/in/out   1/257/1        injection (root tile)
``done_out_valid/report/ready``             out/out/in  1/13/1         reports that end here
``pe_read_en``                              in          1              PE read port
``pe_read_addr``                            in          9
``pe_read_data``                            out         256
``pe_bank_ready``                           out         2
``pe_bank_release``                         in          2
``scan_en``, ``test_mode``                  in          1 each
``scan_in``                                 in          8              scan chain inputs
``scan_out``                                out         8              scan chain outputs
==========================================  ==========  =============  ==============================

Roles ``<r>`` are ``outer_ns``, ``outer_ew``, ``inner_ew`` and
``inner_ns``. The partition takes ``rst_n`` straight to the synchronous
resets of its registers. They clear at the first ``clk`` edge after ``rst_n``
falls and run from the first edge after it rises. Every ready and valid
output is 0 in between, and the first transfer into the partition can happen
at the second edge after ``rst_n`` rises. The top ties off the injection input of the three tiles that
are not the root (valid 0) and holds their ``done_out_ready`` at 1; no report
ever ends at a tile that is not a root.
