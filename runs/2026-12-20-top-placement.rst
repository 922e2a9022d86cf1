Top-level placement
===================

Runs ``pd-top-1`` and ``pd-top-2`` (the flow's first versions, in a scratch
folder, with the partition at 10 entries per bank), ``place-top-3``
(commit 62a197f), ``place-top-4`` (commit 4c1bed5, with the partition's
views from ``place-part-5``) and ``place-top-5`` (commit 3daa3b6,
the same partition views, 6 threads): ``make PART_VIEW_STAGE=3_place tsched_top-place`` at 4
threads, with the partition's abstract and timing views written from its placed
database, slow corner, ideal clocks.

``pd-top-1`` placed at -73.8 ps. Its worst path ran from ``dep3_ready`` into
``u_port3``: the partition's budget then assumed the port arrives 30 ps after
the top's 720 ps, and the top's input buffer alone took 64 ps. The partition's
departure and port-ready budget became 770 ps, which leaves the top 50 ps.

``pd-top-2`` placed at -232.3 ps on ``scan_en``: its 300 ps input budget left
about 800 ps to fan out to about 5,000 scan enables across the die in
functional mode. The reset and the scan enable of the top now arrive 100 ps
into the cycle, and the partition expects them at 600 ps, which gives the top
500 ps for its own trees to the partition pins.

``place-top-3`` placed with no setup violation::

   u_port0/dep_ready (tsched_part)    required 776.45  arrival 746.42  slack 30.04
   crd3_ret (output)                  required 578.00  arrival 272.27  slack 305.73
   worst slack max 4.1
   tns max 0.0

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - die (um)
     - worst path
   * - pd-top-1
     - -73.8
     - -22,441
     - 627.48 x 252.72
     - ``dep3_ready`` into ``u_port3``
   * - pd-top-2
     - -232.3
     - -46,042
     - 627.48 x 252.72
     - ``scan_en`` to the scan enables
   * - place-top-3
     - +4.1
     - 0
     - 571.32 x 230.04
     - ``scan_en`` to the register port's scan enables
   * - place-top-4
     - -26.3
     - -26.3
     - 571.32 x 230.04
     - flow-table address of channel 0 into channel 3's lookup
   * - place-top-5
     - +27.0
     - 0
     - 571.32 x 230.04
     - core-reset flag into the register port

``place-top-4`` has one violating path::

   g_channel[0].u_enq.table_flow[10]$_DFFE_PP_/QN      125.6
   place7177/Y (BUFx5)                                 700.2   fanout 85
   ...
   g_channel[3].u_enq.entry_class[1]$_DFFE_PP_/D      1081.5   slack -26.3

The flow-table operation's address is one register in the core registers,
held for the whole operation, and it drives the lookup selects of all four
channels across 400 um of the strip. The netlist names that register after one
of the wires it drives (``g_channel[0].u_enq.table_flow``). Each channel now
captures the operation in the cycle it starts, so the long wire ends at a flop.
The copies took the top's ``clk`` flops from 4,968 to 5,064, more than five
chains of 1,000 hold, and the scan stitch stopped::

   scan: 5064 flops on clk do not fit 5 chains of 1000

The top therefore has a sixth ``clk`` chain: ``scan_in`` and ``scan_out`` are
31 bits, chains 24 to 29 are on ``clk`` and chain 30 on ``aclk``.
``place-top-5`` placed with no violation: WNS +27.0 ps, TNS 0, with the worst
path from the core-reset flag into the register port. ``dep_ready`` into the partitions has +27 ps.

In both runs the die is 2.48:1 with the four partitions in a row on the south edge, channels
of 10.6 um, and the eight flow-table SRAMs upright as a facing pair over each
partition. In ``place-top-5`` the top holds 27,782 cells (5,441 buffers and
inverters, 0.5% SLVT) and 12,327 taps, and the cells fill 8.4% of its rows. Its
chains hold 844 flops each on ``clk`` and 92 on ``aclk``.

What the picture shows and what is still wrong:

* The crossbar (green) forms one cluster in the middle of the strip instead of
  a queue above each partition's north pins, and the enqueue channels' flops
  (purple) gather round it rather than between their SRAM pairs. The strip is
  nearly empty, so nothing holds the units apart. Regions per channel and per
  port queue are the next floorplan step.
* The partition's views written before its clock tree carry a clock-tree path
  of 2.5 ns (the unbuffered clock net with placement parasitics). The top then
  reads the partition's outputs as arriving 2.3 ns before the clock, so the
  paths that start inside the partition (departures, credits and events into
  the top's flops) are not judged by this run. The paths that end at the
  partition's pins, port-ready among them, are.
* The top's own picture is in ``runs/pictures/tsched_top_placed.png``.

Not run: the clock tree, routing, hold, and the fast corner.
