=======================
Torrent-SCHED interface
=======================

This document specifies what you see at the ports of ``tsched_top`` and in its
registers. The eligible time, deadline and ordering rules that decide which
packet departs when are given in the Torrent-SCHED specification, and this
document refers to its sections by name.

Ports
=====

Every output is driven by a flop, and no input reaches an output through logic
alone. Budgets are the external input or output delays in the ``func`` mode,
counted from the mean clock arrival at the top level's registers. In the
``shift`` mode both clocks run at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 8 48

   * - Port
     - Width
     - Dir.
     - Edge
     - Clock
     - Budget and note
   * - ``clk``
     - 1
     - in
     - north
     - 
     - 1.111 ns core clock, at the middle of the edge
   * - ``rst_n``
     - 1
     - in
     - north
     - ``clk``
     - 500 ps, the project's own budget. Active low, synchronous
   * - ``enq0_valid`` to ``enq3_valid``
     - 1
     - in
     - north
     - ``clk``
     - 500 ps
   * - ``enq0_ready`` to ``enq3_ready``
     - 1
     - out
     - north
     - ``clk``
     - 500 ps
   * - ``enq0_flow`` to ``enq3_flow``
     - 11
     - in
     - north
     - ``clk``
     - 500 ps. Flow ID, bits [10:9] give the port
   * - ``enq0_len`` to ``enq3_len``
     - 14
     - in
     - north
     - ``clk``
     - 500 ps. Length in bytes. Every value, 0 included, is accepted
   * - ``crd0_ret`` to ``crd3_ret``
     - 1
     - out
     - north
     - ``clk``
     - 500 ps. One credit returned for that port
   * - ``dep0_valid`` to ``dep3_valid``
     - 1
     - out
     - south
     - ``clk``
     - 720 ps
   * - ``dep0_flow`` to ``dep3_flow``
     - 9
     - out
     - south
     - ``clk``
     - 720 ps. Flow number within the port
   * - ``dep0_len`` to ``dep3_len``
     - 14
     - out
     - south
     - ``clk``
     - 720 ps
   * - ``dep0_ready`` to ``dep3_ready``
     - 1
     - in
     - south
     - ``clk``
     - 720 ps. Each group sits over its own partition
   * - ``tbase``
     - 20
     - in
     - west
     - ``clk``
     - 440 ps. Time base in 4 ns ticks
   * - ``aclk``
     - 1
     - in
     - west
     - 
     - 2.222 ns register clock, divided from ``clk``, rising edges coincident
   * - ``aresetn``
     - 1
     - in
     - west
     - ``aclk``
     - 1,000 ps. Active low, synchronous
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - 1
     - in
     - west
     - ``aclk``
     - 1,000 ps
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - 16
     - in
     - west
     - ``aclk``
     - 1,000 ps. Byte address
   * - ``s_axil_wdata``
     - 32
     - in
     - west
     - ``aclk``
     - 1,000 ps
   * - ``s_axil_wstrb``
     - 4
     - in
     - west
     - ``aclk``
     - 1,000 ps
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - 1
     - out
     - west
     - ``aclk``
     - 1,000 ps
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - 2
     - out
     - west
     - ``aclk``
     - 1,000 ps. OKAY (00) or SLVERR (10)
   * - ``s_axil_rdata``
     - 32
     - out
     - west
     - ``aclk``
     - 1,000 ps
   * - ``scan_en``
     - 1
     - in
     - west
     - 
     - Held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``
     - 31
     - in
     - west
     - both
     - 100 ps in ``func`` and 2,000 ps in ``shift``, the project's own budgets
   * - ``scan_out``
     - 31
     - out
     - west
     - both
     - 400 ps in ``func`` and 2,000 ps in ``shift``, the project's own budgets

Scan chain 6p + k (k = 0 to 5) is chain k of partition p. Chains 24 to 29 are
the top level's ``clk`` chains and chain 30 its ``aclk`` chain.

Enqueue channels
================

A channel transfers a request at every edge at which ``enq_valid`` and
``enq_ready`` are both high, and it can do so every cycle. ``enq_ready`` is a
flop and never depends on ``enq_valid`` of the same cycle. Outside a core
reset, ``enq_ready`` is high when the channel's two-entry skid buffer holds
fewer than two requests. ``enq_valid`` may fall again before its handshake. A
channel may carry any flow, and each request goes to the port given by its
flow[10:9]. The arrival time of a request is the ``tbase`` value sampled one
edge before its handshake.

Each enqueue must spend one of the manager's credits for the port of its flow
(see Credits in the Torrent-SCHED specification). The block does not check the
credit, only the room behind it.

Credits
=======

``crdN_ret`` is high for one cycle for each entry that leaves port N's
eligibility sorter, at most one a cycle. It never pulses for a dropped request
and never while ``rst_n`` is low.

Departure ports
===============

A departure happens at every edge at which ``depN_valid`` and ``depN_ready`` are
both high, at most one a cycle. ``depN_flow`` and ``depN_len`` belong to the
packet that departs at that edge. While ``depN_ready`` is low, the port may
change ``depN_flow`` and ``depN_len`` without a departure, when an entry with an
earlier deadline takes the front of the deadline sorter. ``depN_valid`` stays
high while the deadline sorter holds a packet. The departure order is given in
the sections Deadline sorter and Late entries of the Torrent-SCHED
specification. Packets of one flow that are in the block at the same time may
depart in any order.

Time base
=========

``tbase`` counts 4 ns ticks modulo 2^20. Its limits on steps are given in the
section Timestamps of the Torrent-SCHED specification.

Register port
=============

The register port is an AXI4-Lite slave with a 16-bit byte address and 32-bit
data. It serves one access at a time.

* A write is taken when the address and the data are both valid.
  ``s_axil_awready`` and ``s_axil_wready`` are high together, for one cycle.
* When a read and a write are both valid while the slave is idle, the read is
  taken first. The write is taken after the read's response has been accepted.
* A response is held until it is accepted. No new access is taken before then.
* The readies are flops, so an access is taken at the earliest one cycle after
  its valid is seen. The number of cycles to a response is not specified.
* A register write takes effect at one core cycle between the address
  handshake and the response, in each flow-table copy separately.
* An unaligned or unmapped address gives SLVERR, with ``s_axil_rdata`` 0 for a
  read. A write to it has no effect.
* A write to a read-only register is ignored and answered OKAY.
* ``s_axil_wstrb`` selects the bytes written in every writable register and
  flow-table entry. A byte whose strobe is low keeps its value.
* Reserved bits read 0, and writes to them are ignored.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 20 25 8 12 35

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x75C40108
     - [31:16] 0x75C4, [15:8] revision 0x01, [7:0] ``ENTRIES_PER_BANK``
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``COUNT_CLEAR``. Writing 1 clears every counter of every port. Reads 0.
   * - 0x0040 + 4k, k = 0 to 15
     - ``BOUND_k``
     - RW
     - 0
     - [17:0] delay bound of class k in ticks
   * - 0x0100 + 0x20p, p = 0 to 3
     - ``PORT_STATUS_p``
     - RO
     - 0
     - [5:0] entries in the eligibility sorter, [12:8] entries in the deadline
       sorter. An entry in the migration register counts in neither field.
   * - 0x0104 + 0x20p
     - ``PORT_ERROR_p``
     - W1C
     - 0
     - [0] ``NO_CREDIT``, a request dropped at a full eligibility sorter.
       [1] ``SATURATED``, an increment saturated. [2] ``WINDOW``, an eligible
       time clamped. Sticky.
   * - 0x0108 + 0x20p
     - ``PORT_ENQUEUE_COUNT_p``
     - RO
     - 0
     - [31:0] insertions into the eligibility sorter, drops excluded. Wraps.
   * - 0x010C + 0x20p
     - ``PORT_DEPARTURE_COUNT_p``
     - RO
     - 0
     - [31:0] departures. Wraps.
   * - 0x0110 + 0x20p
     - ``PORT_SATURATION_COUNT_p``
     - RO
     - 0
     - [15:0] saturated increments. Holds at 0xFFFF.
   * - 0x8000 + 4f, f = 0 to 2047
     - ``FLOW_TABLE_f``
     - RW
     - kept
     - [27:0] inverse rate, [31:28] delay class, as in the section Flow IDs and
       the flow table of the Torrent-SCHED specification

The ``ID`` value gives ``ENTRIES_PER_BANK``, which is 8. Every other address is
unmapped. Flow-table entries keep their value through both resets and are
unknown at power-up. A status or counter read returns the value of one core
cycle between the address handshake and the response.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, and says so where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A flow-table write against enqueues of that flow
     - An enqueue whose handshake comes at or after the edge at which
       ``s_axil_bvalid`` rises uses the new entry. An enqueue that is in a skid
       buffer or in the lookup stages while the write is in progress may use the
       old or the new entry, and each channel's copy may change at a different
       time. The other three entries of the 128-bit word keep their values.
   * - A ``BOUND_k`` write against enqueues of class k
     - The same rule as for the flow table. A request in the lookup may combine
       the old entry with the new bound or the reverse.
   * - A flow-table read or write against enqueues
     - Both complete. A read holds channel 0's skid buffer for one cycle, and a
       write holds every channel's skid buffer for two. The cycles of the hold
       within the access are free, and the copies may hold in different cycles.
   * - A flow-table write while a flow has packets in the block
     - The stored next-eligible time is kept, so the new rate applies from the
       increment of the next packet.
   * - Several enqueues for one port in one cycle
     - Each port's queue takes up to four requests a cycle while it has free
       slots, in the order of their handshakes, and requests that entered at
       the same edge go lowest channel first. When there are fewer free slots
       than requests, the oldest requests take them and the others wait in
       their skid buffers. A request also waits while an older request for the
       same port waits behind another request or in a channel held by a
       flow-table access. The requests leave the queue in the same order.
   * - Two enqueues of one flow inside the read-to-write window of its state
       (three requests)
     - The result is exactly that of processing the two requests one after the
       other, in the order in which they leave the port's queue, which is the
       handshake order, with the lower channel first in the same cycle.
   * - Equal keys in the eligibility sorter, equal deadlines in the deadline
       sorter
     - Equal keys within one bank, and equal deadlines, keep insertion order.
       Between bank heads with equal keys the lower bank goes first.
   * - Several bank heads eligible in one cycle
     - A late head goes before any head that is not late. Among late heads,
       the one that became late first migrates, and keys decide only between
       heads that became late in the same cycle. Among heads that are not late,
       the one with the earliest key migrates. The others wait for later
       cycles.
   * - An insertion and a migration in one bank in one cycle
     - Both take place.
   * - An entry becomes eligible, or late, in the cycle in which a new eligible,
       or late, entry is inserted
     - A new entry that is eligible at once takes its place by key among the
       entries that become eligible at its insertion, behind those with an
       equal key. A new late entry goes behind every late entry that became
       late no later than it, and ahead of those that become late in that
       cycle (see Late entries in the Torrent-SCHED specification).
   * - A migration while the deadline sorter is full
     - It waits. A migration starts only when the registered deadline-sorter
       count plus the occupied migration register is below 24, so it starts
       in the cycle after a departure.
   * - A new earliest deadline arrives in the cycle of a departure
     - The packet shown at the port departs. The new entry takes the front
       after it.
   * - An enqueue without a credit
     - Accepted at the port. If the port's eligibility sorter is full it is
       dropped, ``NO_CREDIT`` is set and no credit is returned. Otherwise it is
       inserted normally and returns a credit when it leaves.
   * - A ``PORT_ERROR_p`` clear in the cycle in which its event sets the bit
     - The set wins.
   * - ``COUNT_CLEAR`` in the cycle of a counted event
     - The clear wins, and the event is not counted.
   * - A read and a write valid in the same cycle
     - The read is taken first and returns the value before the write.

Resets at the ports
===================

Either reset may be applied alone, at any time, for one cycle of its clock or
more. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What you see
   * - ``rst_n`` low
     - ``enq_ready``, ``dep_valid`` and ``crd_ret`` are low on every channel
       and port. Every packet in the block is discarded.
   * - ``rst_n`` high again
     - ``enq_ready`` is high in the first cycle after the first edge that
       samples ``rst_n`` high. The manager starts again from its full credit
       count. Bounds, ``CONTROL``, counters and error bits are 0, and every
       flow's first packet is eligible at its arrival time.
   * - An AXI access during a core reset
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low
       while ``rst_n`` is low and for one more core cycle, so the access waits
       and is then served normally. An access taken at the edge at which the
       core enters reset, or at the next ``aclk`` edge when the reset begins
       between two ``aclk`` edges, or pending in the core, ends with SLVERR.
   * - A flow-table write that ends with SLVERR because of a core reset
     - It may have been written into some copies and not into others. Write
       the entry again.
   * - ``aresetn`` low
     - Every AXI output is low. Traffic is not affected. A response not yet
       accepted is lost. A write already taken may or may not take effect.
   * - ``aresetn`` high again
     - The readies stay low until the core has finished any access taken
       before the reset. The first access after the reset gets its own
       response, never that of an older one.
