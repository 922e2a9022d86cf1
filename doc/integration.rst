===============================
Torrent-SCHED integration notes
===============================

Torrent-SCHED is delivered as the hardened block ``tsched_top`` of
579.96 x 234.36 um. It contains the partition ``tsched_part``, hardened once and
placed four times as ``u_port0`` to ``u_port3`` in the same orientation, so one
abstract and one timing model describe all four. The router uses eight blocks.
These notes tell you what the block needs from the chip. The ports, their
budgets and the register map are in the Torrent-SCHED interface document.

Clocks
======

``clk`` (1.111 ns) enters at the middle of the north edge and ``aclk``
(2.222 ns) on the west edge. You must divide ``aclk`` from ``clk`` outside the
block, with coincident rising edges, and deliver both to the pins balanced.
Paths between the two clocks inside are timed as synchronous one-cycle paths
without synchronizers, so any skew between the two pins adds directly to their
setup and hold checks. The constraints allow none beyond the 33 ps setup and
8 ps hold uncertainty.

The port budgets count from the mean clock arrival at the top level's
registers. The block's timing model carries its clock insertion delay, so the
chip's tree can be balanced against it like any other leaf.

In the ``shift`` mode both clocks run at 10 ns (100 MHz).

Resets
======

``rst_n`` is synchronous to ``clk`` and ``aresetn`` to ``aclk``. Both are active
low and both must be released synchronously by the chip's reset logic, since the
block has no reset synchronizer of its own. Either may be applied alone and in
any order, for one cycle of its clock or longer. Their effects are given in the
section Resets at the ports of the Torrent-SCHED interface.

The flow-table SRAMs are not cleared by a reset and are unknown at power-up.
After power-up, software must write every flow entry that will carry traffic
and the 16 delay bounds before the traffic manager starts. A core reset clears
the bounds, so software must write them again, and the traffic manager must
start again from its full credit count.

Port timing
===========

The departure group of each port sits on the south edge over its own partition.
The egress gate-control logic consumes a departure and answers with
``dep_ready`` in the same cycle, and the departure budgets assume that it sits
next to that edge. The enqueue channels and credits are on the
north edge, with each channel above its flow-table SRAM pair and each credit
pin above its partition. The AXI4-Lite port, the time base and scan are on the
west edge. ``tbase`` must follow the step rules of the section Timestamps of the
Torrent-SCHED specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout, for the base revision and
for the ECO revision with the burst allowance. The ECO leaves the pins, the
macro placement, the clock tree, the power grid and the top untouched, so the
abstract of ``tsched_top`` is the same for both, and you can swap revisions
without changing the chip floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of ``tsched_top`` with the four partitions merged in
   * - LEF
     - Abstract of ``tsched_top``: size, pins, routing obstructions on M1 to
       M7, and the supply pins on M9
   * - Liberty
     - Timing model of the ``func`` mode at the slow and fast corners
   * - Netlist
     - Verilog of ``tsched_top`` after scan insertion, with the partition as
       a separate module
   * - SPEF
     - Extracted parasitics of the top level and of the partition
   * - SDC
     - One file per mode, ``func`` and ``shift``

Scan
====

The block has 31 chains, with ``scan_in[30:0]``, ``scan_out[30:0]`` and one
``scan_en`` on the west edge. Hold ``scan_en`` at 0 in functional operation and
at 1 while shifting. The flops are ``SDFH`` scan flops, and each chain belongs
to a single clock.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Chains
     - Owner
     - Length
   * - 6p to 6p + 5
     - partition p (``u_port0`` to ``u_port3``), on ``clk``
     - five of 887 flops and one of 884 (run route-part-5)
   * - 24 to 29
     - top level, on ``clk``
     - 844 flops each (run route-top-2)
   * - 30
     - top level, on ``aclk``
     - 92 flops (run route-top-2)

Power
=====

The block's supply pins (``VDD`` and ``VSS``) are on M9, and M8 and M9 carry
power only. The block uses every layer from M1 to M9, so chip signals must
route around it.

The block expects 16 um bumps on a 43.2 um lattice. The ``VDD`` columns are
43.2 um apart, the first 32.68 um from the west edge, and the ``VSS`` columns
lie halfway between them. Along each column the bumps are 43.2 um apart, the
first ``VDD`` row 21.6 um above the south edge and the ``VSS`` rows 21.6 um above
the ``VDD`` rows, so the bumps of the two rails alternate. Every third M9 strap
of a rail runs under a column of its bumps. The static IR drop of the top level,
at most 2%, is measured with ideal supplies at points along each strap under
these bumps. Each partition's drop, at most 1%, is measured from its own M6
supply pins, and the chip's grid and package add their drop on top.

Over each partition the top's grid has M7 straps of its own, joined to the
partition's M6 supply pins below and to the M8 straps above, since the top's
core grid places no vias over a partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pad size
     - 16 um
   * - Bump pitch along a column, and between columns of a rail
     - 43.2 um
   * - Straps on M9, per rail
     - 2.0 um wide, 14.4 um apart, the two rails 7.2 um apart
   * - Straps on M8, per rail
     - 2.0 um wide, 10.8 um apart
   * - Straps on M7, per rail
     - 0.544 um wide, 10.8 um apart
   * - Bumps of each rail
     - 65 for ``VDD`` and 70 for ``VSS``
