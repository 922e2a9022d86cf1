Top-level placement along the data flow
=======================================

Runs ``place-top-6`` and ``place-top-7``: the top's placement at commit
9321dfd, from the same floorplan with the denser upper grid, at six threads
each. ``place-top-6`` is the stock flow, which packs the four port queues and
much of the enqueue logic into one cluster in the middle of the crossbar band.
``place-top-7`` (``make tsched_top-place REGIONS=1``) first puts each port queue
in a region over its own partition's north pins, 90 um wide and as tall as the
band, and each channel's logic in a region around its SRAM pair, and gives
each region the unnamed logic that reaches its flops within three gates and no
other region's as soon. The regions guide global placement only and are
dropped before repair::

   crossbar band from 116.81 to 147.26 um
   queue0: 2744 cells, 465 um2 in 2381 um2 (20%)
   channel0: 3932 cells, 470 um2 in 3701 um2 (13%)
   2677 cells reached by two groups stay free

Both were judged at global routing of the placed database, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - place-top-6 (cluster)
     - place-top-7 (regions)
   * - setup WNS after placement (ps)
     - +28.3
     - -372.9
   * - setup TNS after placement (ps)
     - 0
     - -122,478.5
   * - global routing
     - no overflow after 1 min 38 s, 449,426 um
     - overflow left after 34 extra iterations (45 min), stopped
   * - setup WNS on global-route parasitics (ps)
     - +36.3
     - not reached

The regions did what they were meant to: each queue sits over its partition
and each channel's flops around its SRAM pair (picture below). Timing shows why
the stock placer packs them together. The reservation handshake is answered in
the cycle it is asked: every channel's request reaches all four queues, each
queue's pointer logic decides, and the grant and slot return to the channel and
steer its SRAM access. With the queues spread along the band that round trip
crosses the band twice, and the worst path runs from port 3's queue pointer
over 400 um of repeated wire into channel 3's SRAM enable::

   0.0  ^ u_xbar.g_port[3].u_queue.pointer[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   1400.9 v g_channel[3].u_enq.u_table1.u_macro/ce_in (fakeram_256x128)
   -372.9   slack (VIOLATED)

The same round trip fills the band with long wires from every channel to every
queue, which is what kept global routing from converging. The cluster is kept.
Splitting the queues would take a register stage in the reservation path, an
RTL change that adds a cycle of insertion latency (9 cycles now, at most 11
allowed); it is not made here.

.. image:: pictures/tsched_top_place_regions.png

Regions (``place-top-7``): queues green, channel flops purple, register port
cyan, other cells grey.

.. image:: pictures/tsched_top_place_cluster.png

Cluster (``place-top-6``).

Not run: the region placement's clock tree and detailed routing, since it
missed setup by 373 ps and did not route globally.
