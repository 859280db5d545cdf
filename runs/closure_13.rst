Closure run: the quad's clock balance across corners
=====================================================

Two of the project's own checks failed on ``quad-route-14``, both by small
margins and both moved by the leaf split of 0e8a04c::

   FAIL  partition_balance      registers (insertion midpoint) against the top's mean at slow over 30.0 ps: u_tile_ne -32.5 ps, u_tile_nw -32.9 ps, u_tile_sw -30.0 ps
   FAIL  hold                   func fast: WNS -2.1 ps, TNS -32.7 ps

The worst flat hold path ran from ``axi_rdata[111]`` into
``u_staging.beat_data[111]``, whose clock arrived on the AXI4 registers' own
tree at 311.6 ps against a reference of 263.6 ps, the mean ``clk`` arrival
of all 19,131 registers of the quad at FF. The top's 1,441 registers stood
at 272.7 ps and the partitions' at 261 to 264 ps, so the partitions, which
hold 92% of the registers, pulled the flat reference 9 ps ahead of the
reference that the quad's own sign-off uses, and the AXI4 inputs' hold
cells had been sized against the latter.

Diagnosis
---------

The clock stage's own report already read the partitions 32.2 ps early at
SS and 3.0 ps late at FF. Two causes were found in a copy of the clock
stage, run outside the flow on ``quad-route-14``'s placement, that printed
the mean arrivals after each step (SS, ps):

==============================  ===============  ==============
after                           partition pins   top registers
==============================  ===============  ==============
partitions against the spine    219.6            458.8
staging east chain              210.7            452.5
staging west chain              203.9            460.7
descriptor memory chain         203.3            459.5
AXI4 chain                      190.4            450.1
==============================  ===============  ==============

* The chains of the memories and of the AXI4 registers hung on the hub, as
  the partitions' branches and the spine do. As each chain grew, its first
  stage moved in from the far end of the hub's net, the hub's Steiner tree
  shrank, and the branches' wires, which share it, got faster. The
  partitions moved 29.2 ps earlier after they had been balanced, the
  spine's registers 8.7 ps.
* The balance was made at SS alone. The partitions' insertion grows less
  from FF to SS than the top's tree does (the midpoint of their views goes
  from 152.5 to 228.2 ps), so a balance at SS leaves them about 35 ps
  later, relative to the top, at FF.

Fix
---

The clock stage (3ee2e30) now feeds the memories' and the AXI4 registers'
chains from a buffer of their own, ``clock_feed``, on the hub's input net,
so that their growth moves every sink of the hub alike. The partitions are
balanced against the top on the mean of the SS and FF offsets, first by
chain stages in front of the spine or the branches, then by sizing the
early side's driver (the four branch buffers or the spine's buffer) to the
size that leaves the smallest mean offset. On this placement the spine
kept its four stages and the branch buffers went from BUFx24 to BUFx4::

   clock: spine chain of 4 stages over 10 um, -12.6 ps short of the target
   clock: clock_branch_sw, clock_branch_se, clock_branch_nw, clock_branch_ne sized to BUFx4_ASAP7_75t_L, partitions' registers -0.4 ps from the top's over both corners
   partition registers against the top's, slow: -11.4 ps (view insertion midpoint 228.2 ps)
   partition registers against the top's, fast: +11.3 ps (view insertion midpoint 152.5 ps)

Run ``quad-route-15`` rebuilt the quad from its clock stage in the release
folder of ``quad-route-14``, on the partition of ``tile-route-12``, then ran
``signoff run signoff/wml_quad.toml --record``, the quad's own scripts and
``signoff run --release``.

Results
-------

=============================================  ================  ================
figure                                         quad-route-14     quad-route-15
=============================================  ================  ================
clock stage, partitions against the top, SS    -32.2 ps          -11.4 ps
clock stage, partitions against the top, FF    +3.0 ps           +11.3 ps
balance check, worst partition, SS             -32.9 ps          -9.2 ps
balance check, worst partition, FF             -1.9 ps           +11.3 ps
top's mean ``clk`` arrival, SS (sign-off)      446.6 ps          428.5 ps
flat func hold, FF                             -2.1 ps           +6.7 ps
flat func hold, SS                             +8.1 ps           +16.9 ps
flat func setup, SS                            +6.0 ps           +9.5 ps
flat shift hold, FF                            +3.2 ps           +6.7 ps
sign-off setup, SS                             +5.978 ps         +9.451 ps
sign-off hold, FF                              +5.1 ps           +12.785 ps
port skew                                      42.3 ps           27.8 ps
clock slew at TT                               18.5 ps           18.8 ps
cell area                                      1,557.4 um2       1,531.4 um2
power (workload, SS)                           233.05 mW         232.90 mW
static IR drop                                 0.784%            0.784%
=============================================  ================  ================

In the flat analysis at FF the partitions' registers now stand at 258.8 to
259.7 ps and the top's at 258.7 ps. The worst flat hold at FF is inside a
partition (``u_tile_sw/mesh_out_flit[42]`` into a weight SRAM's data pin,
+6.7 ps), and no port group has a failing endpoint. The branch buffers
drive only the partitions' ``clk`` pins, two rows away, and the clock slew
stayed at 18.8 ps at TT.

Sign-off of the quad gives SIGNOFF OPEN with 27 checks passed and only its
two ``tool:`` rows open. signoff 1.6d, tried again on this database, prints
the same lines for the 5,464 abutted feed-through ports::

   fail SS: 5464 of 19653 loaded nets have no or partial parasitics (unrouted or open?)
   fail port_buffers: 5464 ports meet logic with no buffer or pad between

Every own script of the quad passes and fails on its damaged copy: the
clock balance (-9.2 ps at SS, +11.3 ps at FF), flat timing in both modes at
both corners, scan shift through 36 chains, feed-throughs, spares (4.20%,
23.3 um, 21 flops on ungated leaves), SLVT (0.3%) and the IR share
(1.184%). The partition's scripts were run again on the same databases
with the same results as in ``tile-route-12``; its A1 reserve still reads
204.3 ps against 240 ps.

A1 of the quad
--------------

``make a1-quad a1-spare-map-quad`` on ``quad-route-15`` (run
``quad-a1-2``): 19 gates and 6 flops, the patched nets +21.3 ps of setup
and +21.4 ps of hold, the whole design +9.4 ps and +12.1 ps. The ECO
router's five rounds left 6 faults, against 14 after the first. The
spare-cell map changed with the new A0 in four rows: the patch takes the
NOR2 of group ``spare_05`` in place of that of ``spare_axi_r``, and timing
repair left a different spare flop at SDFHx2 (``spare_40`` in place of
``spare_08``). doc/wml_quad_spares.csv was written again from this run.

Minimum area at kept pin vias
-----------------------------

The six minimum-area faults of ``quad-a1-2`` on M2, and four of
``tile-a1-4``, lay where the ECO router had stacked a VIA23 on a kept A0
pin via. In the routing session the via's M2 stands in as a pin of its
net, and a pin is spared the minimum area rule, so the two via pads were
all the M2 left there (0.000504 um2 against 0.000666). The deck's V1
enclosure faults stood at the same places. The routing script (6bdcb8d)
now gives every kept pin via with no M2 segment of its own net on it a
patch 10 nm longer along its track, on the side with more room to the next
M2 shape of another net. Tried on the last round of ``quad-a1-2`` outside
the flow, the six patches left the flow's own check with no fault on the
routed nets.

``make signoff-a1 SIGNOFF_FLAGS=--record`` then rebuilt both A1 levels
from their routing rounds (runs ``tile-a1-5`` and ``quad-a1-3``):

==========================  ============  ============  ============  ============
figure                      tile-a1-4     tile-a1-5     quad-a1-2     quad-a1-3
==========================  ============  ============  ============  ============
routing faults (sign-off)   19            15            7             1
DRC faults (sign-off)       6             4             12            6
setup at SS                 -19.4 ps      -19.4 ps      +9.4 ps       +9.4 ps
hold at FF                  +3.3 ps       +3.3 ps       +12.8 ps      +12.8 ps
==========================  ============  ============  ============  ============

Every minimum-area fault and every V1 enclosure fault is gone at both
levels. The quad's one routing fault left is the corner spacing between the
kept pin vias of ``spare_01_low`` and ``spare_01_low_b``, two tie nets of
one spare group, which no round can move, and its DRC faults are that
place and the A1 partition's two, each seen as M2 and V1 corner spacing.
The XOR below V1 stays empty on 42 and 43 layers. The partition's remaining 15 routing faults are exactly those of
``tile-a1-4`` less the four minimum-area ones: nine corner spacing faults
on M2 (eight of them between a spare group's tie net and a spare output's
access stub),
four end-of-line faults on M5 and one corner spacing fault each on M3 and
M4, each between a wire that A1 routed and one that it keeps from A0. The flow's own check
of each routing round does not count them as sign-off does: it read 7
faults after the partition's fourth round and 24 after the fifth, whose
wires are kept, while sign-off counts 15. The rounds therefore steer on a
count that sign-off does not share, which stays listed as a weakness of
the A1 flow.

Not part of the result
----------------------

A make of the A1 views was started with ``THREADS=4`` on its command line,
which changed the partition's stage stamps, and it rebuilt the partition's
floorplan database before it was stopped. The stamps were written again
with the flow's eight threads, which gave back their earlier content, and
no later stage was rebuilt. The partition's routed database, views and
sign-off are those of ``tile-route-12``.
