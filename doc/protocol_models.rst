Protocol models
===============

The mesh link protocol is checked in two Murphi models before the router RTL
is frozen. The message model moves flits and done reports through a small
mesh of complete routers, one event at a time. The allocation model steps the
allocator of one router cycle by cycle, with every table that the allocator
reads and writes. Both are run by ``make model`` (``model/murphi/run.sh``),
which needs the Debian package ``rumur``. It compiles each verifier with
``cc -O2 -mcx16``, runs it on four threads and fails when a configuration that
should pass reports an error, when one that should fail does not report its
error, or when a run does not finish within five minutes.

Both models follow the rules of the Sequim-WML interface specification
(sections Mesh links, Routing, Allocation and the crossbar, Done reports and
Deadlock rule). What the models found against that text is listed under
Findings.

Message model
-------------

The model holds a mesh of 1 x 2, 2 x 2 or 2 x 3 routers. Any tile can be a
source, and each source injects its packets in order into its local input.
The mesh can also be placed at chip coordinates as a strip of the chip. A
root west of the strip then sends its packets in on the west link of the
strip's router in its row, and its done reports are merged as they leave
the strip.
A packet is a head and one or more data flits, with a fixed length per packet
and a destination rectangle that stands for the destination coordinates and
masks. Each router has:

* five input buffers of ``FLIT_DEPTH`` entries (1 or 2),
* five output registers, four of them driving links and one the weight
  buffer,
* a lock per output naming the input that owns it, and a holder per input
  with the packet that it forwards,
* one reservation,
* the weight-buffer writer, which takes a head only while the done-report
  queue has room and queues one report with the packet's last flit,
* a done router with a two-entry queue per input that sends each report by X
  then Y to the source, where the done merge counts it.

The events are injection of one flit, a head grant, a body flit through the
fork, the reservation, a flit crossing a link, a weight-buffer write and a
done report moving one hop. Any enabled event may happen next, so the model
covers every order of arbitration and every link delay. A head is granted
only when all of its outputs are unlocked, not reserved for another input and
have an empty output register. A body flit leaves its input only when every
output that its packet holds has an empty register. With ``UNICAST_FIRST``
set, a unicast head ignores reservations, as revision A1 specifies.

Runs that must deadlock can set ``EAGER``, which holds back grants, body
flits and reservations while a flit can be injected or cross a link, or a
weight-buffer write or done report can move. This only prunes the orders
that are searched. A state that it leaves stuck has no enabled event in the
full model either, so such a run can show a deadlock but never a pass, and
``run.sh`` fails any passing configuration that sets it.

A chip scheduler can be switched on. It keeps a new packet out of the mesh
while a packet that conflicts with it is in flight, where in flight means
from its first injected flit until its source has merged every done report.
Setting 1 is the first form of the rule (multicasts from different sources
with overlapping route rectangles conflict). Setting 2 is the rule that the
specification now states, after the finding below (a multicast conflicts
with every packet of another source whose route rectangle meets its own).

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - ownership
     - An output register is written only by the input that owns its lock, a
       head is never granted a locked output, and every lock belongs to a
       packet in progress.
   * - data
     - Each link accepts only the flit that follows the last one it carried
       (a head after a tail, otherwise the next flit of the same packet).
       The weight buffer accepts a head only at a destination and only once
       per packet, and each data flit only in order. No flit is written over
       a full output register.
   * - order
     - A tile writes the packets of one source in the order in which they
       were injected.
   * - done reports
     - A report reaches the merge only for a packet that has been injected
       completely, and never more often than the packet has destinations.
   * - completion
     - Once everything is injected and the mesh is empty, every destination
       has written every packet and every report has been merged.
   * - deadlock
     - A state in which no event is enabled is an error unless the run is
       complete (Rumur's stuck test).

Allocation model
----------------

The allocation model is one router, stepped one clock cycle at a time. Its
state is the allocator's own tables.

.. list-table:: State of the allocation model
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Content
   * - input fronts
     - Per input, whether a flit is at the front, its index, and for the
       packet in progress its output set, multicast bit, length and lock.
   * - locks
     - Per input, whether its head was granted and its tail has not left.
       The lock of an output follows from the locked inputs whose set holds
       it.
   * - reservation
     - Free, or the input that holds it.
   * - round-robin pointer
     - The input granted last (west after reset).
   * - output registers
     - Per output, the flit held (input, index, last).
   * - downstream ready
     - Per output, chosen freely each cycle. In fair runs it is never low
       two cycles in a row.

A cycle reads the state at its start and computes the next state:

#. An output can take a flit when its register is empty or its downstream
   ready is 1.
#. A head is eligible when every output that it needs is unlocked, can take
   a flit, and is not reserved for another input.
#. With the A1 rule, no multicast head is granted while a unicast head is
   eligible.
#. One eligible head is granted, searching from the input after the one
   granted last.
#. Every locked input with a flit at its front moves it when all of its
   outputs can take it. The last flit frees the lock at the end of the cycle.
#. A free reservation goes to the lowest-numbered input whose multicast head
   is at the front and was not granted. A reservation ends when its holder is
   granted.
#. After the edge, each input front may be refilled with the next body flit
   or a new head of a length of two or three flits. In fair runs a packet
   has no gaps between its flits.

An input of the model offers one or two kinds of packet, each an output set
with its multicast bit. The three tables are:

.. list-table:: Traffic of the allocation model
   :header-rows: 1
   :widths: 20 80

   * - Traffic
     - Inputs
   * - crossing
     - Local injects a multicast to local, north and east (the root of a quad
       loading its own tiles). South sends unicasts north and west sends
       unicasts east (design review finding R2).
   * - side
     - Local injects the same multicast. North sends unicasts south and east
       sends unicasts west, so the streams need none of its outputs.
   * - two inputs
     - Local injects the multicast or a unicast east, west injects a
       multicast to local and north or a unicast east, and south sends
       unicasts north.

The checks are ownership (no output is locked by two inputs and no body flit
goes through an output that another input owns), data (the next router sees
on each output a head, then every flit of that packet in order, and no flit
is written over a full output register) and the multicast wait. In fair runs
the number of cycles that a multicast head spends at the front without a
grant must stay within the bound of the configuration.

Decisions
---------

The specification leaves some points open, and the models settle them as
follows. The RTL allocator agrees with each of them.

* Locks and the reservation are read at the start of a cycle. A tail copied
  at the edge that ends cycle t frees its outputs for a grant in cycle t+1,
  never in cycle t. The head then follows the tail into the output register
  one cycle later, so no cycle is lost.
* A reservation is taken only in a cycle in which it was free at the start,
  so after its holder is granted in cycle t another head takes it in cycle
  t+1 at the earliest.
* A multicast head that was eligible and lost the round-robin search also
  takes a free reservation. The reservation covers the head's whole output
  set.
* The message model runs events in any order instead of cycles. The
  registered ``ready`` is kept by letting a flit cross a link only into a
  buffer with a free entry before the event. Any cycle of the hardware is one
  of the orders that the model tries.
* The message model grants any eligible head. Round robin only narrows this
  choice, and every state that has an eligible head still grants one. The
  A1 mask on multicast picks can do more. A unicast candidate whose outputs
  cannot take a flit still holds back every multicast head of its router,
  so the RTL's A1 may grant nothing in a state where the model grants a
  multicast. The model's A1 runs therefore say nothing of the RTL's A1
  liveness outside the deadlock rule. A1 also lets a unicast head pass a
  reservation, which widens the choice. The strip runs check both
  reservation rules, and the other mesh runs check the A0 rule only. A run
  by hand of the crossed multicast at depth 1 with A1 reservations reached
  the same 5,834,427 states. A grant that passes a reservation under A1 is
  also reached under A0 when the reservation is taken after the grant.
* Sources may sit at any tile of the model mesh, and packets may travel in X
  along any row. On the chip a packet travels in X only along a root's row,
  so the model allows more than the chip. Each counterexample below is
  therefore also given on chip coordinates. The strip runs use chip
  coordinates and chip roots only.
* A deadlock needs a blocked packet that is longer than the buffering left
  on its path. The lengths in the failing configurations are the shortest
  that close the cycle (three flits at ``FLIT_DEPTH`` 1, four or five flits
  at ``FLIT_DEPTH`` 2). Real packets of up to 257 flits always exceed it.
  In the strip the unicast from (0,2) needs seven flits to reach from
  (3,0) back to the west input of (3,2), and ten to keep the east output of
  (2,2). The unicast from (2,0) needs four flits to keep its tail in (2,1).

Results
-------

All 26 configurations of the message model give the expected outcome, and
the strip times below were taken on a loaded machine. The state counts of the
passing runs are exact. A failing run stops at its first error, and its
count changes from run to run because four threads race to it.

.. list-table:: Message model
   :header-rows: 1
   :widths: 36 30 10 12 12

   * - Configuration
     - Traffic
     - Depth
     - States
     - Time (s)
   * - ``mesh_row_overlap_depth1``
     - two roots of a row multicast to the whole row, any order; deadlock
     - 1
     - 1,044
     - 0.0
   * - ``mesh_row_overlap_depth2``
     - the same with four-flit multicasts; deadlock
     - 2
     - 4,403
     - 0.0
   * - ``mesh_row_scheduled_depth1``
     - the same under the first rule
     - 1
     - 336
     - 0.0
   * - ``mesh_row_scheduled_depth2``
     - the same under the first rule
     - 2
     - 736
     - 0.0
   * - ``mesh_corner_disjoint_depth1``
     - opposite corners, unicast then multicast to the own row, first
       rule; deadlock
     - 1
     - 30,990
     - 0.2
   * - ``mesh_corner_disjoint_depth2``
     - the same; deadlock
     - 2
     - 509,045
     - 4.8
   * - ``mesh_corner_exclusive_depth1``
     - the same under the specified rule
     - 1
     - 20,047
     - 0.1
   * - ``mesh_corner_exclusive_depth2``
     - the same under the specified rule
     - 2
     - 167,172
     - 1.5
   * - ``mesh_stack_in_quad_depth1``
     - two stacked roots, unicast into the other quad, then multicast inside
       the own quad, first rule; deadlock
     - 1
     - 307,829
     - 3.8
   * - ``mesh_stack_in_quad_depth2``
     - the same; deadlock
     - 2
     - 2,770,511
     - 39.6
   * - ``mesh_stack_exclusive_depth1``
     - the same under the specified rule
     - 1
     - 481,637
     - 5.6
   * - ``mesh_stack_exclusive_depth2``
     - the same under the specified rule
     - 2
     - 1,326,382
     - 16.6
   * - ``mesh_strip_disjoint``
     - strip x 2 to 3 by y 0 to 2, roots (2,0) and (2,2) load their own
       quads, unicasts from (0,2) to (3,0) and from (2,0) to (2,2), first
       rule, ``EAGER``; deadlock
     - 2
     - 2,293,477
     - 79.5
   * - ``mesh_strip_disjoint_reserve``
     - the same with a ten-flit unicast from (0,2); deadlock through the
       reservation
     - 2
     - 1,717,364
     - 55.9
   * - ``mesh_strip_disjoint_unicast_first``
     - ``mesh_strip_disjoint`` with A1 reservations; deadlock
     - 2
     - 1,149,617
     - 35.7
   * - ``mesh_strip_exclusive``
     - ``mesh_strip_disjoint`` under the specified rule, all orders
     - 2
     - 3,340,664
     - 116.7
   * - ``mesh_strip_exclusive_unicast_first``
     - the same with A1 reservations
     - 2
     - 3,340,664
     - 121.6
   * - ``mesh_own_rows_depth1``
     - each row's west end multicasts to its row and sends a unicast along
       it, no rule
     - 1
     - 179,776
     - 1.4
   * - ``mesh_own_rows_depth2``
     - the same
     - 2
     - 1,669,264
     - 15.4
   * - ``mesh_unicast_ring_depth1``
     - every tile sends a two-flit unicast to the opposite corner
     - 1
     - 1,185,921
     - 13.3
   * - ``mesh_unicast_ring_depth2``
     - the same
     - 2
     - 1,679,616
     - 19.4
   * - ``mesh_one_multicast_crossed_depth1``
     - one root multicasts to all tiles while two other tiles send unicasts
       across it, no rule
     - 1
     - 5,834,427
     - 68.2
   * - ``mesh_one_source_depth1``
     - one root sends a multicast, a unicast and a second multicast
     - 1
     - 433,479
     - 3.9
   * - ``mesh_one_source_depth2``
     - the same
     - 2
     - 1,247,231
     - 11.9
   * - ``mesh_mutant_partial_fork``
     - a fork that moves a flit when one branch is free; caught as a flit
       written over another
     - 2
     - 107
     - 0.0
   * - ``mesh_mutant_no_lock``
     - a grant that ignores locks; caught as a head granted a locked output
     - 2
     - 152
     - 0.0

Multicasts have three flits, except four in the row at depth 2. Unicasts
have three flits at depth 1 and five at depth 2, except two in the unicast
ring and three in the one-source runs. In the strip the multicasts have
three flits, the unicast from (2,0) four and the unicast from (0,2) seven,
except ten in the reserve run. Every mesh run has reservations on. The two
strip runs under the specified rule reach the same states, because no
unicast head ever meets another input's reservation under it.

.. list-table:: Allocation model
   :header-rows: 1
   :widths: 40 34 12 14

   * - Configuration
     - Outcome
     - States
     - Time (s)
   * - ``alloc_crossing_reserve``
     - wait at most 6 cycles
     - 65,802
     - 1.2
   * - ``alloc_crossing_reserve_tight``
     - a wait of 6 cycles is reached
     - 12,110
     - 0.1
   * - ``alloc_crossing_no_reserve``
     - starvation (wait past 12 cycles)
     - 6,279
     - 0.0
   * - ``alloc_crossing_unicast_first``
     - no multicast granted an output that a unicast head asks for, under any stall
     - 234,457
     - 10.3
   * - ``alloc_crossing_unicast_first_waits``
     - the multicast waits past 12 cycles
     - 5,056
     - 0.1
   * - ``alloc_side_reserve``
     - wait at most 3 cycles
     - 650,770
     - 17.1
   * - ``alloc_side_reserve_tight``
     - a wait of 3 cycles is reached
     - 457,739
     - 9.4
   * - ``alloc_side_unicast_first``
     - the multicast waits past 12 cycles
     - 4,750
     - 0.0
   * - ``alloc_two_inputs_reserve``
     - wait at most 12 cycles
     - 424,564
     - 6.7
   * - ``alloc_two_inputs_reserve_tight``
     - a wait of 12 cycles is reached
     - 340,927
     - 4.6
   * - ``alloc_multicasts_only``
     - wait at most 7 cycles
     - 16,638
     - 0.3
   * - ``alloc_multicasts_only_tight``
     - a wait of 7 cycles is reached
     - 14,239
     - 0.2
   * - ``alloc_multicasts_only_unicast_first``
     - wait at most 7 cycles with the A1 rule
     - 16,638
     - 0.2
   * - ``alloc_mixed_stalls``
     - ownership and data hold under any stall and gap
     - 1,463,511
     - 56.0
   * - ``alloc_mixed_stalls_unicast_first``
     - the same with the A1 rule, and unicast first holds
     - 1,403,043
     - 59.4
   * - ``alloc_mutant_partial_fork``
     - caught as a flit written over a full output register
     - 273
     - 0.0
   * - ``alloc_mutant_no_lock``
     - caught by the ownership invariant
     - 2,678
     - 0.0

``unicast_first`` is the A1 rule as specified. The bounded runs allow
downstream ready to drop for one cycle at a time, and the starvation runs
keep it at 1 so that their traces are short. Times are from one ``make
model`` run on a loaded machine with four threads.

``UNICAST_FIRST`` follows the specification: a unicast head passes the reservation, and while any
unicast head is eligible no multicast head is granted, the reserving head
included. In every cycle that grants a multicast
head, the model checks that no unicast head at the front that shares one of
its outputs has all its outputs unlocked and able to take a flit. Under any
stall this holds with the crossing traffic (234,457 states, 8 s) and with
two inputs (1,403,043 states, 55 s), and it fails when unicast heads still
respect the reservation or the holder is exempt. With multicast heads alone
on two inputs (traffic 4: local to local, north and east, west to local and
north) the wait is at most 7 cycles in A0 and A1 alike (16,638 states), and
a bound of 6 fails. The crossing and two-input traffic starve the multicast
under A1, as the specification allows (``alloc_crossing_unicast_first_waits``,
``alloc_side_unicast_first``). ``make model`` runs all of these. Left out:
the side traffic under any stall, which ran past five
minutes, and the RTL's pick from lock and reservation state alone, since
eligibility in the model also asks that every output can take a flit.

Counterexamples
---------------

Each list below is the verifier's trace, cut to the events that matter and
given on chip coordinates so that the testbench can drive it. Flits are
numbered from 0 for the head. A deadlock replay passes when the quad reaches
the final state and then moves no flit for 1,000 cycles, and when the same
traffic completes once it is issued in the order that the specified rule
allows.

Two roots of a row
~~~~~~~~~~~~~~~~~~

This is the deadlock behind the deadlock rule (design review finding R1), on
quad (1,1) with ``FLIT_DEPTH`` 2. Packet A comes from the quad's root (2,2)
and packet B from root (4,2), which the testbench plays on the east link
input of ``u_tile_se``. Both go to tiles x 2 to 3 in row 2 (log2 width 1,
log2 height 0) and have three data flits.

#. The root injects A and the east link delivers B in the same cycles.
#. (2,2) grants A local and east, and (3,2) grants B local and west.
#. Each tile writes the head and flits 1 and 2 of its own packet.
#. A's head and flit 1 cross into the west buffer of (3,2), and B's head and
   flit 1 cross into the east buffer of (2,2). Each router reserves for the
   new multicast head.
#. Flit 2 of each packet reaches its east or west output register, and flit
   3 waits at the front of its input.
#. Final state: at (2,2) A holds local and east, and B's head needs local.
   At (3,2) B holds local and west, and A's head needs local. Neither
   output register can empty.

Rectangles at opposite corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Roots (0,0) and (2,2) each send a unicast to the other root and then a
multicast. The multicast from (0,0) goes to x 0 to 1 in row 0, and the one
from (2,2) goes to x 0 to 3 in row 2. Their route rectangles are disjoint,
so the first rule lets them run together. In the model the roots are
opposite corners of a 2 x 2 mesh, and each model hop stands for two hops of
the chip. The unicasts must be longer than the buffering on their paths,
which 256 data flits always are.

#. (0,0) grants unicast U1 east, and (2,2) grants unicast U2 west.
#. U1 turns north at column 2 and its head reaches the south input of
   (2,2). U2 turns south at column 0 and its head reaches the north input of
   (0,0). Both tails have left their roots.
#. (0,0) grants its multicast local and east, and writes its head. (2,2)
   grants its multicast local, east and west, and writes its head.
#. Final state: U1's head at (2,2) needs local, held by the multicast of
   (2,2), whose west branch waits behind U2. U2's head at (0,0) needs local,
   held by the multicast of (0,0), whose east branch waits behind U1.

Two quads stacked
~~~~~~~~~~~~~~~~~

This case breaks the statement that multicasts inside their own quads may
always run together. It is driven on quad (0,0) with ``FLIT_DEPTH`` 2. The
testbench plays quad (0,1) on the north links ``n0`` and ``n1``.

* X is a unicast from root (0,0) to (0,2) with four data flits.
* M is a multicast from root (0,0) to its own quad with two data flits.
* Z is a unicast from root (0,2) to (1,1) with four data flits, delivered
  on ``n1``.
* M2 is a multicast from root (0,2) to x 0 to 1 in row 2.

#. The root injects X, which is granted north at (0,0) and at (0,1). The
   testbench takes X's head and flit 1 on ``n0`` and then holds ready low,
   because in quad (0,1) X's head waits for local at (0,2), held by M2.
#. The testbench drives Z's head and flit 1 on ``n1``, and keeps flit 2 on
   the link. (In quad (0,1) M2 waits behind Z's tail.)
#. Flits 2 to 4 of X fill the north output register and the south buffer of
   (0,1), so X's tail has left (0,0).
#. (0,0) grants M local, north and east, and writes its head. (1,0) grants M
   local and north, and (1,1) grants M local. Each of the three tiles writes
   M's head.
#. Final state: Z's head at the north input of (1,1) needs local, held by M.
   M's north branch holds its head in the north output register of (0,0),
   behind X. No data flit of M is written.

Two quads and a unicast from a third
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This cycle needs four packets from three roots. The trace comes from
``mesh_strip_disjoint_reserve`` with ``FLIT_DEPTH`` 2.

* U1 is a unicast from root (0,2) to (3,0) with nine data flits.
* U2 is a unicast from root (2,0) to (2,2) with three data flits.
* MA is a multicast from root (2,0) to its own quad with two data flits.
* MB is a multicast from root (2,2) to its own quad (row 2 only in the
  model) with two data flits.

#. U1 comes in on the west link of (2,2) and is granted east there and
   south at (3,2) and (3,1). MB's head is at the injection input of (2,2)
   and needs local and east, so it takes the reservation of (2,2).
#. Root (2,0) injects U2, which is granted north at (2,0) and (2,1). Its
   head and flit 1 reach the south input of (2,2), where local is reserved
   for MB. Flit 2 waits in the north output register of (2,1) and flit 3 at
   the front of its south input, so U2's tail has left (2,0).
#. (2,0) grants MA local, north and east. MA's head enters the south input
   of (2,1) behind U2's tail, and flit 1 waits in the north output register
   of (2,0). (3,0) grants MA local and north, and (3,1) grants it local.
   Tiles (2,0), (3,0) and (3,1) write MA's head and flit 1.
#. U1's head reaches the north input of (3,0) and waits for local. Its
   flits fill (3,1), (3,2) and the east output register of (2,2), and its
   tail is still in the west input of (2,2).
#. Final state: U1 waits for MA at (3,0), MA's fork at (2,0) waits behind
   U2 in (2,1), U2 waits for MB's reservation at (2,2), and MB waits for the
   east output of (2,2), which U1 holds.

With seven flits U1's tail leaves (2,2) before the cycle closes. MB is then
granted local and east, its east branch waits behind U1's tail in the west
input of (3,2), and U2 waits for MB's lock instead of its reservation. This
form also deadlocks when unicast heads pass reservations as in A1
(``mesh_strip_disjoint_unicast_first``). To drive the case on quad (1,0),
the testbench takes U2's head and flit 1 on ``n0`` and then holds ready low,
which stands for MB at (2,2). After (3,0) has granted MA, it drives U1 on
``n1`` until ready stays low.

Crossing streams without reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is design review finding R2 in the allocation model. The root's
multicast needs local, north and east, unicasts from the south input go
north, and unicasts from the west input go east. Downstream ready is 1
throughout.

.. list-table::
   :header-rows: 1
   :widths: 10 55 15

   * - Cycle
     - Fronts at the start of the cycle
     - Grant
   * - 1
     - local multicast (3 flits), south head (3), west head (3)
     - local
   * - 2, 3
     - local flits 1 and 2, south and west heads waiting
     - none
   * - 4
     - second local multicast, south head, west head
     - south
   * - 5
     - local multicast, south flit 1, west head
     - west
   * - 6
     - local multicast, south flit 2, west flit 1
     - none
   * - 7
     - local multicast, south head (2), west flit 2
     - south
   * - 8
     - local multicast, south flit 1, no west flit
     - none
   * - 9
     - local multicast, west head (2)
     - west
   * - 10
     - local multicast, south head (2), west flit 1
     - south

From cycle 4 on the multicast is eligible only in cycles 4 and 9, and in
both the search reaches a unicast head first. In every other cycle one
stream has just taken its output again as the other ends. The trace goes on
in the same way until the wait passes the bound of 12 cycles. With the
reservation the multicast takes it in cycle 4, the unicast heads are held
off east and north, and it is granted within 6 cycles.

A1 with streams beside the multicast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root's multicast needs local, north and east and holds the reservation.
Unicasts of two flits come from the north input to the south output and
from the east input to the west output, so they need none of the reserved
outputs and stay eligible.

.. list-table::
   :header-rows: 1
   :widths: 10 55 15

   * - Cycle
     - Fronts at the start of the cycle
     - Grant
   * - 1
     - local multicast, east head
     - east
   * - 2
     - local multicast, north head, east flit 1
     - north
   * - 3
     - local multicast, north flit 1, east head
     - east
   * - 4 on
     - cycles 2 and 3 repeat
     - north, east

The multicast is eligible in every cycle, and in every cycle a unicast
head is eligible as well, so the A1 rule masks the multicast forever. On the chip the north stream comes through
``u_tile_nw`` from ``n0`` and the east stream through ``u_tile_se`` from
``e1``, timed so that their tails reach the root one cycle apart.

Findings
--------

These points are now in the interface specification.

* **Deadlock rule.** Disjoint route rectangles are not enough. A unicast
  from one quad into another quad's rectangle can wait behind a multicast
  of that quad, whose fork waits on a branch that is full of the first
  quad's own unicast, and so on around a cycle (the corner and stacked cases
  above). The stacked case uses two multicasts that stay inside their own
  quads. The specification now states this rule: a packet may be in flight together
  with a multicast from another quad only when their route rectangles are
  disjoint. It passes every configuration above at both depths, with
  reservations on. It keeps the case of review finding R1, where every quad
  loads its own tiles, at full rate. A unicast that crosses a quad then waits
  for that quad's multicasts to complete. One multicast crossed by unicasts
  from other tiles passed without any rule, so a weaker rule may exist, but
  the models do not show one.
* **Cycles through several quads.** A cycle can also need four packets
  from three roots (the strip case above), which no configuration with two
  sources shows. The rule forbids three pairs of that case (U1 with MA and
  with MB, U2 with MB), and the strip passes under it with either
  reservation rule. The rule holds for any number of roots. A packet that
  waits on a multicast M waits at a router of M's tree, so under the rule
  it comes from M's root. If it is a unicast, it holds only links on the
  path from that root to the router, which is part of M's tree, so the
  packet that waits on it comes from M's root as well. If it is a
  multicast, the same holds for its own tree. Going back around a
  cycle from M, every packet is therefore from one root. Packets of one
  root reach every router over one path in the order of injection, so none
  waits on a later one and the cycle cannot close. Every cycle contains a
  multicast, because unicasts alone have no cyclic dependency under XY
  routing and only multicast heads take reservations. The argument assumes
  that every PE array releases its banks without waiting for another load.
* **A1 and the reservation.** With the first A1 rule, a multicast that
  holds the reservation starved while unicast heads that need none of its
  outputs were eligible in every cycle, with only two streams of two-flit
  packets through the other outputs. An exemption of the holder cured that,
  but a later review showed that the holder then beats a unicast head that
  needs the reserved output in the same cycle, against the respin's rule.
  The specification now gives unicast heads priority over every multicast
  head, and the model shows the resulting wait under unicast streams
  (``alloc_crossing_unicast_first_waits``), which A1 accepts.
* **Lock release.** The specification says that the last flit frees the
  locks as it is copied. It should say that the output can be granted again
  from the next cycle, as in the Decisions above. A same-cycle grant would
  write two flits into one output register.
* **Reservation timing.** The specification should state that the
  reservation is taken only in a cycle that starts with it free, that a
  multicast head that lost the search also takes it, and that it covers the
  head's whole output set.
* **Wait bound.** "A multicast head therefore waits at most for the packets
  that hold its outputs to end" holds in the model. The longest waits at
  model size are 6 cycles in the crossing case, 3 in the side case and 12
  with multicasts on two inputs. Multicasts reach a router through one input
  only under the deadlock rule, so the last case does not arise on the chip.
* **Done reports.** No configuration closed a cycle through the done-report
  queue, since the done merge never stalls and the done network carries
  one-flit unicasts only.

What the models leave out
-------------------------

Message model:

* meshes larger than 2 x 3, and outside the strip the chip's coordinates
  (sources at any tile, X travel in any row),
* in the strip, the north half of quad (1,1), whose branches never stall,
  the routers (0,2) and (1,2), which U1 crosses alone and which the model
  replaces by injection into the west link of (2,2), and the done network
  beyond the strip (reports are merged as they leave it),
* U1 of more than ten flits, and strip traffic without one of the four
  packets (without U1 it passed once in 256 s, too close to the limit to
  keep),
* the four strip packets in any order without ``EAGER``, which ran past
  thirty minutes (38 million states without reaching the deadlock),
* packet lengths other than the fixed length of each packet in a
  configuration,
* three-flit unicasts in the unicast ring, which ran past five minutes
  (more than 14 million states), so the ring uses two-flit unicasts,
* the crossed multicast at ``FLIT_DEPTH`` 2, which also ran past five
  minutes,
* the timing of cycles, the round-robin order and the A1 mask on multicast
  picks (any eligible head may be granted), and outside the strip the A1
  pass of reservations,
* output registers and round robin in the done router (a report moves one
  hop per event, in any order),
* bank stalls from the PE array (the weight buffer waits only for room in
  the done-report queue), the error bit and a data count that does not
  match the head,
* payload, masks that are not aligned, reset.

Allocation model:

* everything beyond one router, the input buffers behind the fronts and the
  upstream ``ready``,
* packets longer than three flits and output sets other than those in the
  three traffic tables,
* crossbar data and reset,
* stalls longer than one cycle in the bounded runs.
