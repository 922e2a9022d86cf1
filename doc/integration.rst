===============================
Torrent-SCHED integration notes
===============================

Torrent-SCHED is delivered as the hardened block ``tsched_top`` of
579.96 x 234.36 um. It contains the partition ``tsched_part`` of 135 x 111.24 um,
hardened once and placed four times as ``u_port0`` to ``u_port3`` in the same
orientation, so one abstract and one timing model describe all four. The router
uses eight blocks. The block ships in two revisions, the base and the ECO
revision with the burst allowance, which have the same outline, pins and power
grid. These notes tell you what the block needs from the chip. The ports, their
budgets and the register map are in the Torrent-SCHED interface document.

Neither revision is signed off yet. The README lists the open items and the
figures measured so far.

Placement and connection
========================

The four partitions sit in a row along the south edge, and the top logic and
the eight flow-table SRAMs fill the north strip. The signal pins are on three
edges, and the east edge has none.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - ``clk`` and ``rst_n`` at the middle of the edge, and the enqueue
       channels and credit returns. Each enqueue channel lies between its pair
       of flow-table SRAMs, and each credit pin above its partition.
   * - South
     - M5
     - The departure group of each port (``depN_valid``, ``depN_flow``,
       ``depN_len`` and ``depN_ready``), over its own partition
   * - West
     - M4
     - ``aclk``, ``aresetn``, the AXI4-Lite port, ``tbase``, ``scan_en``,
       ``scan_in`` and ``scan_out``

The egress gate-control logic consumes a departure and answers with
``dep_ready`` in the same cycle, and the departure budgets assume that it sits
next to the south edge. The block uses every layer from M1 to M9, so chip
signals must route around it. The supply pins ``VDD`` and ``VSS`` are on M9.

Clocks
======

``clk`` (1.111 ns) enters at the middle of the north edge and ``aclk``
(2.222 ns) on the west edge. You must divide ``aclk`` from ``clk`` outside the
block, with coincident rising edges, and deliver both to the pins balanced.
Paths between the two clocks inside are timed as synchronous paths without
synchronizers, so any skew between the two pins adds directly to their setup
and hold checks. The constraints allow none beyond the 33 ps setup and 8 ps hold
uncertainty.

The block's timing models carry its clock insertion delay, so the chip's tree
can be balanced against it like any other leaf. In the ``shift`` mode both
clocks run at 10 ns (100 MHz).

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

Port budgets
============

The budget of each port is given in the section Ports of the Torrent-SCHED
interface. The budgets are external input and output delays, counted from the
mean clock arrival at the top level's registers. Their minimum is 0 ps, so
hold is checked with no external delay. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and every output to load 4 fF, about one buffer input and
15 um of wire. If your drivers or wires are weaker, the difference comes out of
your side of the budget.

The constraint files compute the mean clock arrival with the procedure
``at_mean_arrival``, which they read from the ``sdc.tcl`` file of the sign-off
command. Your timing run needs that file, or a procedure of the same name that
returns the same reference.

Power
=====

The block's supply pins are on M9, and M8 and M9 carry power only.

The block expects 16 um bumps on a 43.2 um lattice. The ``VDD`` columns are
43.2 um apart, the first 32.68 um from the west edge, and the ``VSS`` columns
lie halfway between them. Along each column the bumps are 43.2 um apart, the
first ``VDD`` row 21.6 um above the south edge and the ``VSS`` rows 21.6 um above
the ``VDD`` rows, so the bumps of the two rails alternate. Every fifth M9 strap
of a rail runs under a column of its bumps.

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
     - 2.0 um wide, 8.64 um apart, the two rails 4.32 um apart
   * - Straps on M8, per rail
     - 2.0 um wide, 6.48 um apart, the two rails 3.24 um apart
   * - Straps on M7, per rail
     - 0.544 um wide, 10.8 um apart
   * - Bumps of each rail
     - 65 for ``VDD`` and 70 for ``VSS``

Over each partition the top's grid has M7 straps of its own, 0.544 um wide with
one strap of each rail every 5.4 um, joined to the partition's M6 supply pins
below and to the M8 straps above, since the top's core grid places no vias over
a partition.

The static IR drop limit of 3% per rail is shared between the two levels of the
block, as the section Power grid of the Torrent-SCHED specification derives.
The chip's grid and package add their drop on top of it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 26

   * - Level
     - Share
     - Measured from
     - Measured, base revision
   * - ``tsched_top``
     - 2% (12.6 mV)
     - ideal supplies at points along each M9 strap under the bumps
     - ``VDD`` 1.35%, ``VSS`` 1.50% (run signoff-top-6 of release 1.0)
   * - ``tsched_part``
     - 1% (6.3 mV)
     - the partition's own M6 supply pins
     - ``VDD`` 0.90%, ``VSS`` 0.86% (run signoff-part-8 of release 1.0)

Both levels are within their shares. The ECO revision keeps the power grid and
adds at most 400 cells to each partition; its sign-off runs of release 1.0
(signoff-part-eco-4 and signoff-top-eco-3) pass the same IR check.

Scan
====

The block has 31 chains, with ``scan_in[30:0]``, ``scan_out[30:0]`` and one
``scan_en`` on the west edge. Hold ``scan_en`` at 0 in functional operation and
at 1 while shifting. The flops are ``SDFH`` scan flops, and each chain belongs
to a single clock. The ECO adds no flop, so both revisions have the same chains.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Chains
     - Owner
     - Length
   * - 6p to 6p + 5
     - partition p (``u_port0`` to ``u_port3``), on ``clk``
     - five of 887 flops and one of 884
   * - 24 to 29
     - top level, on ``clk``
     - 844 flops each
   * - 30
     - top level, on ``aclk``
     - 92 flops

Hand-off views
==============

You build the views of both revisions from a checkout with ``make handoff``,
or those of one revision with ``make handoff-base`` or ``make handoff-eco``. The
files are written to ``build/handoff/REVISION/LEVEL/``, where REVISION is
``base`` or ``eco`` and LEVEL is ``tsched_top`` or ``tsched_part``. The target
takes each level from its routed database and builds any level that is not yet
there, which takes hours. It stops with an error when an input or a view is
missing.

You place ``tsched_top``. The views of ``tsched_part`` are needed with the top's
netlist for simulation and flat timing, since the top's netlist and parasitics
stop at the partition.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout. The top's layout has the four partitions of the same revision
       merged in.
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal pins, the supply pins (M6 in the
       partition, M9 in the top), and obstructions on every layer that the
       level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of the ``func`` mode at each corner
   * - ``LEVEL.v``
     - Netlist after scan insertion and repair, without fill, decap and tap
       cells. The top's netlist instantiates ``tsched_part``, whose netlist is
       the partition's file of the same revision.
   * - ``LEVEL.spef``
     - Parasitics extracted from the routed level. The top's file holds the
       top's own nets, and the partition's file the nets inside one partition.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, as the level is signed off with them
   * - ``tsched_part_CORNER.latency``
     - Mean clock latency in ps from the partition's ``clk`` pin to its
       registers at that corner, late (``tsched_part_CORNER.latency``) and
       midway between early and late (``tsched_part_CORNER_mid.latency``). The
       partition's port budgets count from its registers' mean, so a parent
       that clocks the partition's registers' mean at its own registers' mean
       gives the partition the budgets that it was signed off with.

Each timing model is written in an OpenROAD session of its own, with only that
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output delays. The models are written from the ``func``
constraints with ``set_driving_cell`` removed, since the model would otherwise
count the assumed driver into every arc, so your own drivers and loads apply at
the pins. Clocks are propagated, and the timer reads back the parasitics
extracted from the routed layout. The top's models are written with the
partition's models of the same revision.

The two revisions differ only inside the partition. The ECO revision's top is
the base's database, netlist and parasitics, and only its layout is merged again
with the revised partition's. The build checks that the revised partition's
abstract has the base's pins and outline.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Files
     - ``tsched_top``
     - ``tsched_part``
   * - GDS
     - differ
     - differ
   * - LEF
     - the same
     - the same pins and outline
   * - Liberty
     - differ, through the partition's models
     - differ
   * - Netlist, SPEF
     - the same
     - differ
   * - SDC
     - the same
     - the same

To change the revision of a placed block, you therefore replace the top's GDS
and timing models and every partition view except the abstract and the
constraints.

The views of release 1.0 are those that ``make handoff`` wrote in its
clean-checkout ``make signoff`` (run release-1, commit 96112e9), from the routed
and repaired databases of both revisions and both levels; the top's views carry
that database's open items (see the README).

Estimated figures
=================

Some figures rest on models that are not accurate enough for sign-off, and you
should treat them as estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Why it is an estimate
   * - Paths into and out of the SRAMs
     - The ``fakeregfile_128x64`` and ``fakeram_256x128`` SRAMs have a typical
       timing view only, which is used at the slow and fast corners too. The
       constraints derate these cells by 10% to cover the corners. Every
       timing figure and timing model arc through an SRAM is an estimate at the
       slow and fast corners.
   * - SRAM layout
     - The SRAMs have an abstract only, and their cells in the GDS are empty.
       You must merge the SRAM layouts of your memory compiler before the
       chip's DRC and LVS.
   * - The top's timing and timing model
     - The top is timed with each partition's timing model and abstract, not
       flat, so its arcs through a partition rest on that model. The project's
       flat timing run, with both netlists and their parasitics, covers the
       paths that cross the partition boundary.
   * - IR drop and power
     - The analysis takes a fixed power for each SRAM (3 mW per
       ``fakeregfile_128x64`` and 5 mW per ``fakeram_256x128``) in place of a
       model of its own.
