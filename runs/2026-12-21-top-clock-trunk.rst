Top-level clock trunk and the denser upper grid
===============================================

Runs ``place-top-8``, ``cts-top-2`` and ``route-top-3``: the top at commit
0bce53f (flow 9321dfd for the trunk and grid), run stage by stage with the
Makefile's commands from a copy of ``flow/`` at six and seven threads in a build
folder of its own. Placement read the partition views written from the clock
tree database of ``route-part-6``, and the clock tree and routing read those
written from its routed database, each corner in a session of its own. That is
``make PART_VIEW_STAGE=5_route tsched_top`` in effect. It let the top start
while the partition was still being repaired. The views of the clock tree
database state a mean latency of 263.3 ps for the port registers at the slow
corner against 190.2 ps once routed, so they serve placement with ideal clocks
only.

The clock tree is built as a trunk (``flow/clock_trunk.tcl``). The clock pins
of the four partitions and eight SRAMs are taken off the tree, a buffered
trunk runs from the ``clk`` pin at the north edge to the band between the SRAMs
and the partitions, and equal branches drive the four partition pins, each
early by the latency that the partition's view states. The SRAM branches are
padded to arrive 100 ps ahead of the registers' mean, and the tree builder then
builds the tree of the top's own registers under the trunk, whose root is
padded until its mean meets the partitions' port registers::

   Partition port registers' clock latency: 190.2 ps slow, 111.3 ps fast
   Trunk slow: registers' mean 472.0 ps, partition port registers 466.1 465.4 464.8 464.1 ps, SRAMs 371.3 370.6 370.4 370.0 370.1 369.2 370.0 368.6 ps
   Trunk fast: registers' mean 278.5 ps, partition port registers 280.5 279.9 279.5 278.8 ps, SRAMs 225.1 224.5 224.4 224.0 224.2 223.4 224.1 222.8 ps
   Trunk of 28 buffers
   Mean arrival of aclk trails clk by -8.3 ps slow, -1.5 ps fast
   Added 17 buffers ahead of the aclk tree

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - eco-top-1 (stock tree)
     - cts-top-2 (trunk)
   * - partition port registers against the registers' mean, slow
     - within 30 ps
     - +13 to +83 ps
     - -7.9 to -5.9 ps (estimated)
   * - the same, fast
     - within 30 ps
     - not recorded
     - +0.3 to +2.0 ps (estimated)
   * - SRAM clock lead on the registers' mean, slow
     - 100 ps, within 20 ps
     - -121 to +158 ps
     - 100.7 to 103.4 ps (estimated)
   * - ``aclk`` mean against ``clk``
     - within 15 ps
     - 6.5 ps slow only
     - 8.3 ps slow, 1.5 ps fast

The figures of ``cts-top-2`` are the clock tree script's own, on placement
parasitics. They were not measured on extracted wires, since the routing run
below did not finish, so classes 1 and 4 of the closure stay open until a
routed top is timed flat (``make check-flat-timing``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - time (s)
   * - detailed placement, ideal clocks
     - -27.6 (``scan_out`` of ``u_port3``, views of the clock tree database)
     - -27.6
     - -4.6 (``scan_in`` at ``aclk``)
     - 226 + 291
   * - clock tree, repaired (placement parasitics)
     - +9.3
     - 0
     - -4.3 (port-ready into ``u_port0``)
     - 635
   * - global route, repaired
     - -15.1 (one endpoint)
     - -15.1
     - -6.7 (``u_port0/dep_ready``)
     -

Global routing had no overflow after 16 extra iterations, took 2 min 5 s and
gives 470,540 um of wire, 7.1% of the routing resources and M6 the most at
14.0%. Its hold repair inserted 110 buffers and could not meet the margin on
the port-ready input of ``u_port0``::

   0 | -39.295 | -162.558 | g_channel[1].u_enq.table_data_q[29]$_DFFE_PP_/SI
   final | -6.687 | -18.351 | u_port0/dep_ready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed routing reached 17,179 violations after its first iteration (31.6
minutes at seven threads), about as many as ``route-top-2`` (17,078), since the
placement is again the cluster of the four port queues in the middle of the
crossbar band (picture below, after the tree). The run was then stopped by the
machine's out-of-memory killer, 20 GB into the second iteration, while a
partition repair and a scratch run shared the 48 GB. No routed database,
extraction, sign-off or IR figure of the new grid comes from this run, and the
next top run needs the memory to itself.

.. image:: pictures/tsched_top_cts_trunk.png

The new grid was checked as far as an unrouted database allows. The clock
tree database, filled and streamed by ``flow/finish.tcl``, passed ``signoff
run signoff/tsched_top.toml --only grid,power,ir`` on its grid (7 of 7 items:
every supply pin on a supply net, each net in one piece and fed from outside),
while power and IR drop could not run, since extraction found no routed net::

   PASS  grid         7 of 7 items passed, 207 s
   error run: extraction found no routed net

The IR drop of the denser straps therefore rests on the project's grid
estimate of commit 9321dfd until a routed top is signed off.
