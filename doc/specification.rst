===========================
Torrent-SCHED specification
===========================

Design
======

Torrent-SCHED is the egress scheduler of four 400GbE ports in a carrier
deterministic-networking router, which uses eight of them for its 32 ports. The
traffic manager keeps the per-flow queues and presents the head packet of each
active flow on one of four enqueue channels. For every packet the block works
out an eligible time from the flow's rate regulator and a deadline from the
flow's delay class. The packet waits in an eligibility sorter until its eligible
time has come, then moves into a deadline sorter, and each port presents its
earliest deadline on its departure interface. Every port can take one departure
per clock cycle, which is 900 M/s against the 595 Mpps of minimum-size frames at
400 Gb/s.

The block is built in ASAP7 for 900 MHz (1.111 ns) at the slow corner (SS,
0.63 V, 100 C). The top level ``tsched_top`` holds the enqueue channels, the
crossbar, the register port and the eight flow-table SRAMs. The partition
``tsched_part`` holds one port's eligibility unit and both sorters. It is
hardened once and placed four times, as ``u_port0`` to ``u_port3``.

You will find the ports, the registers and the outcome of colliding requests in
the Torrent-SCHED interface document. This specification gives the function,
its limits and the physical plan. Numbers are given in 4 ns ticks and 1.111 ns
clock cycles unless a unit is stated.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 24 10 46

   * - Unit
     - Instance (module)
     - Level
     - Contents
   * - Enqueue channel
     - ``u_enq0`` to ``u_enq3`` (``tsched_enq``)
     - top
     - Two-entry skid buffer, lookup in the channel's own flow-table copy (two
       ``fakeram_256x128``), delay-bound select
   * - Crossbar
     - ``u_xbar`` (``tsched_xbar``)
     - top
     - One queue of eight entries per port, up to four writes and one read a
       cycle
   * - Register port
     - ``u_regs`` (``tsched_axil`` on ``aclk``, ``tsched_csr`` on ``clk``)
     - top
     - AXI4-Lite slave, 16 delay bounds, counters, sticky errors, flow-table
       access
   * - Eligibility unit
     - ``u_elig`` (``tsched_elig``)
     - partition
     - Four ``fakeregfile_128x64`` flow-state SRAMs, 512 validity counts, the
       eligible time, deadline and next-eligible time
   * - Eligibility sorter
     - ``u_esort`` (``tsched_esort``)
     - partition
     - Four banks of ``ENTRIES_PER_BANK`` entries, keyed by eligible time
   * - Deadline sorter
     - ``u_dsort`` (``tsched_dsort``)
     - partition
     - 24 entries keyed by deadline, entry 0 drives the departure port

The sizes are set in the package ``tsched_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Value
     - Note
   * - ``ENTRIES_PER_BANK``
     - 8
     - 8 to 11 are accepted, 10 was planned (see Size budgets). The six scan
       chains of a partition hold at most 10
   * - ``SLOTS``, eligibility-sorter entries per port
     - 32
     - 4 x ``ENTRIES_PER_BANK``
   * - ``DSORT_ENTRIES``
     - 24
     -
   * - Active flows per port
     - 56
     - ``SLOTS`` + 24, one packet of each in the block
   * - Flows per port
     - 512
     - 2,048 in all
   * - ``TIME_BITS``, ``FRACTION_BITS``
     - 20, 18
     -

Pipeline
========

Edges are numbered from the handshake edge E1, at which ``enq_valid`` and
``enq_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - What is registered
   * - E1
     - top
     - The request enters the skid buffer with its arrival time.
   * - E2
     - top
     - The skid head is granted a slot in its port's crossbar queue and the
       flow-table SRAM of its copy reads the word. Only the addressed SRAM is
       enabled.
   * - E3
     - top
     - The SRAM output is registered and the 32-bit entry selected.
   * - E4
     - top
     - The delay bound of the entry's class is selected. The request now holds
       flow[8:0], length, arrival, inverse rate and bound.
   * - E5
     - top
     - The request is written into its reserved queue slot.
   * - E6
     - partition
     - The queue head is loaded into the partition's input register.
   * - E7
     - partition
     - The flow-state SRAM and the validity count are read. The first
       multiplier stage runs in parallel.
   * - E8
     - partition
     - The eligible time E and the saturated increment are registered.
   * - E9
     - partition
     - The sorter key, the deadline D and the next-eligible time NE are
       registered.
   * - E10
     - partition
     - NE and the validity count are written back, and the entry is written
       into an eligibility-sorter bank.
   * - E11
     - partition
     - An entry that was eligible at once moves to the migration register.
   * - E12
     - partition
     - It is inserted into the deadline sorter. In an empty sorter it becomes
       entry 0, and ``dep_valid`` rises.

The insertion latency without contention is 9 cycles, from E1 to E10, which
leaves 2 cycles of margin against the 11 allowed. Without contention means that
the skid buffer was empty, the port's queue had a free slot and nothing was
ahead in it. At the ports you measure it on a packet that enters an empty port,
is eligible at once and meets ``dep_ready`` high. It is the edge at which
``dep_valid`` rises, minus 2, minus the handshake edge.

Each queue slot is held from its reservation at E2 until the entry is read at
E6, and the free-slot count is registered. Eight slots cover that loop at one
request per cycle per port. A skid head that finds no free slot waits in the
skid, so the lookup stages never stall.

Each port's queue grants the skid heads oldest first, in the order of their
handshakes, and requests that entered at the same edge go lowest channel first.
The time base never goes back, so this is also the order of arrival, and each
port's requests leave its queue in that order. A head also waits while an older
request for its port sits behind another head or in a channel held by a
flow-table access.

Under contention a request waits at most 16 cycles beyond the first in its skid
buffer, so E2 comes at most 17 edges after E1, and the partition loads it (E6)
at most 21 edges after E1. Take a request H whose handshake is at edge h. At
most seven skid entries are older than H, one in its own channel and two in each
other channel. Until H is granted, the oldest of these and H is a head and is
granted unless its port's queue has no free slot or its channel is held. A queue
has no free slot only after eight grants of older requests in the four cycles
before, so at most three such cycles count. Flow-table accesses hold a channel
for at most two cycles and come at least 14 cycles apart, or 6 after an
``aresetn`` pulse that withdraws one, so at most three fall in the wait, which
gives 7 + 3 + 6 = 16. A request is read from its queue no earlier than 4 cycles
after its grant and one cycle after the request ahead of it, which gives 21.
Without a flow-table access in the wait the bounds are 13 and 17 edges, which
all four channels loading one idle port reach.

Flow IDs and the flow table
===========================

A flow ID has 11 bits, 512 flows for each port.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Flow-ID bits
     - In the partition
     - In a flow-table copy
   * - [10:9]
     - port, and so the partition
     - [10] selects one of the copy's two SRAMs
   * - [8:7]
     - flow-state SRAM
     - [9:2] selects the 128-bit word
   * - [6:0]
     - word in that SRAM
     - [1:0] selects the 32-bit entry

The departure port carries flow[8:0], since the port is known.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Entry bits
     - Field
   * - [27:0]
     - Inverse rate in ticks per byte, unsigned, 10 integer and 18 fraction
       bits.
   * - [31:28]
     - Delay class, which selects one of the 16 delay-bound registers.

You compute the inverse rate of a flow of R bits per second as 8 / (R x 4 ns) =
2 x 10^9 / R ticks per byte, for example 0.02 for 100 Gb/s. Round it up, so that
the flow is never released faster than it is configured. The step is 2^-18
ticks per byte, 1 in 1,311 at 400 Gb/s. The slowest rate that fits the 10
integer bits is 1.95 Mb/s. An inverse rate of 0 leaves the flow unregulated.

The table is kept four times, one copy for each enqueue channel, so that the
four lookups of a cycle never compete. A write from the register port goes into
all four copies and a read comes from copy 0. The SRAM has no write mask, so each
copy reads the 128-bit word, merges the entry and writes the word back, and
holds its channel's skid buffer for those two cycles. The SRAM contents are
unknown at power-up and survive both resets, so you must write the entry of every
flow before its first packet.

Timestamps
==========

Times are 20-bit counts of 4 ns ticks and wrap every 4.19 ms. A time a is
earlier than b when bit 19 of (a - b) mod 2^20 is set. Equal times are not
earlier. This compare is correct only while both times lie within 2^19 ticks
(2.10 ms) of each other, and that is called the compare window below.

The time base ``tbase`` is registered at the top (``tbase_q``) and again in each
partition, where it is called now. A request's arrival time is ``tbase_q`` at
its handshake edge, so it is the ``tbase`` value sampled one edge earlier. In the
cycle after edge n, now is the ``tbase`` value sampled at edge n - 1. The
eligibility sorter works with now delayed by one more cycle. Its per-entry
compares use the partition's now, which is the sorter's now of the next cycle,
and their results are stored, so the flags of an entry always hold for the
sorter's now of the current cycle. The deadline sorter compares against now of
the cycle in which the compare is made.

The time base must never go back, and it must advance by at most 2^12 ticks in
a cycle. The validity counts then see every quarter boundary, the sorters' flags,
which follow now by up to two cycles, stay within the spare part of the compare
window, and a packet's arrival is at most 24 x 2^12 ticks (98,304) behind now
at its write-back, since E10 comes at most 25 edges after E1 (see Pipeline) and
now there is ``tbase`` sampled two edges earlier. In real time the time base advances by about one tick in 3.6 cycles.
Any step up to 2^12 ticks is allowed in every cycle, with packets in the block
or without.

Eligibility unit
================

The unit computes three times for every request. The stored next-eligible time
and E carry 18 fraction bits (20.18, 38 bits), so that a flow is held to its
rate exactly. A 100 Gb/s flow of 64-byte frames, for example, needs 1.28 ticks
per packet.

#. The increment is length x inverse rate, a 24.18 product.
#. E is the arrival time (with a zero fraction) when the flow state is not
   valid. Otherwise E is the stored NE when the arrival time is earlier than NE
   in a 38-bit modulo compare (bit 37 of the difference), and the arrival time
   when it is not.
#. The sorter key is E rounded up to a whole tick, mod 2^20.
#. The deadline D is the key plus the bound of the flow's delay class, mod 2^20.
#. NE = E + increment, mod 2^38. It is written back into the flow's state
   word as shown below.

The first packet of a flow after reset is therefore eligible at its arrival
time, and so is a packet of a flow whose state has expired.

.. list-table:: Flow-state word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [37:0]
     - NE, 20.18
   * - [57:38]
     - NE rounded up to a whole tick, mod 2^20
   * - [63:58]
     - written 0

The rounded-up copy is formed in the write-back stage from the NE register, and
it shortens the path from the SRAM output to E. A whole-tick time is earlier
than NE exactly when it is earlier than NE rounded up, so a 20-bit compare of
the arrival time against bits [57:38] gives the same result as the 38-bit
compare against NE. The window clamp still uses the integer part of NE, bits
[37:18]. The time that the burst allowance compares is also a whole tick, so
the rounded-up compare stays exact with it. An NE taken from a later pipeline
stage is compared in full, since that compare starts from registers.

A request that reaches the state read before an earlier request of the same
flow has written its NE back takes that NE from the later pipeline stages.
This covers an earlier request one, two or three cycles ahead. The results are exactly those of processing the requests one after the
other, in the order in which they leave the port's queue.

Flow-state validity
-------------------

Each flow has a 3-bit validity count c in flops, 512 per partition, and c = 0
means that its state is not valid. Let q(t) be bits [19:18] of a time, its
quarter. On a write-back c becomes ((q(NE) - q(now) + 1) mod 4) + 1. Whenever
q(now) changes, every count decrements and stays at 0. A write-back in the same
cycle wins and uses the new quarter. Reset clears every count.

Because NE lies less than 2^19 ticks ahead of now, and less than 2^18 behind it,
q(NE) - q(now) is -1, 0, 1 or 2, and c is 1 to 4. The count reaches 0 when now
enters quarter q(NE) + 2, which is 2^18 to 2^19 ticks after NE. By then NE is
past, so E would be the arrival time anyway, and NE has not yet left the compare
window. Dropping the state changes no result. It only keeps a stale NE from
being read as a future time after the time base has wrapped.

Eligibility sorter
==================

The sorter has four banks of ``ENTRIES_PER_BANK`` shift-register entries. An
entry holds the key, an eligible flag, D, a late flag, a 9-bit late order (see
Late entries), flow[8:0], the length and a valid bit.

A new entry goes to the bank with the fewest entries, by registered occupancy,
and a tie goes to the lowest bank. It is eligible at once when its key is not
later than now. Within a bank the eligible entries come first, in the order in
which they became eligible, and the waiting entries follow, sorted by key. A new
eligible entry goes behind every entry that was already eligible. A new waiting
entry goes in front of the first waiting entry whose key is strictly later, so
equal keys keep insertion order.

Every cycle, each waiting entry whose key is not later than the sorter's now
becomes eligible, with one comparator per entry. Since the waiting entries are
sorted, these are always the front of the waiting part. The comparators work a
cycle ahead against the next value of now and the flags are stored. A new entry
that is eligible at once takes its place by key among the entries that become
eligible at its insertion, behind those with an equal key. The flags are kept in
flip-flops on the free-running clock, and the bank's clock gate opens only for
an insertion or a removal.

Each cycle, when the deadline sorter will have room, the eligible bank head with
the earliest key moves into the migration register. When any eligible head is
late, only the late heads take part, and the head that became late first wins
(see Late entries). Keys decide only between late heads that became late in the
same cycle. The heads are compared in a fixed tree (bank 0 against 1, 2 against
3, then the two winners), and a tie goes to the lower bank. Late heads go first,
and by late order rather than by key, because keys that waited through a long
port-ready stall can alias in the modulo compare. The room rule uses
registered values only. A migration starts when the deadline-sorter count plus the occupied migration register is
below 24. An insertion and a migration may use the same bank in one cycle.

Deadline sorter
===============

The deadline sorter has 24 entries of D, a late flag, a 9-bit late order (see
Late entries), flow[8:0], the length and a valid bit. Entry 0 drives ``dep_valid``, ``dep_flow`` and ``dep_len``
directly. Apart from late entries (see Late entries below), the entries are
ordered by D, and equal deadlines keep insertion order. A new entry goes in
front of the first entry whose deadline is strictly later.

Each cycle the migration register is inserted, and when ``dep_valid`` and
``dep_ready`` are both high, entry 0 departs. Entry 0 departs even when the new
entry sorts ahead of it, because it is the packet that the port saw. The two
next states, with and without a departure, are computed from registered state,
and ``dep_ready`` only drives the last 2:1 multiplexer in front of each flop.

The room rule costs no throughput. With a full sorter and ``dep_ready`` high,
the first departure makes room, a migration starts in the next cycle, and from
then on one entry enters and one leaves every cycle, with 22 entries held and
one in the migration register.

Credits
=======

The traffic manager holds ``SLOTS`` credits per port after reset (read
``ENTRIES_PER_BANK`` from the identification register) and spends one on every
enqueue. The block returns one credit, a pulse on ``crd_ret`` of the port, for
each entry that migrates out of the eligibility sorter. The pulse comes in the
second cycle after the entry moves into the migration register, since the top
registers it again at its pin. The 32 credits cover
the nine cycles of insertion and the credit return with room to spare.

The block does not count credits. A request that reaches a full eligibility
sorter is dropped, its port's ``NO_CREDIT`` error bit is set, and no credit is
returned, since none was spent. A manager that holds one credit too many loses
it with that drop, and credits again equal slots.

Register port
=============

The AXI4-Lite slave ``tsched_axil`` runs on ``aclk``, at half the core clock
with coincident rising edges. The registers themselves, in ``tsched_csr``, run on
``clk``. The two sides exchange one request at a time through a four-phase
handshake. The request (operation, address, data and strobes) is held in
``aclk`` flops from before its valid rises until the core acknowledges, and the
response and acknowledge are ``clk`` flops. Because the clocks are related,
these paths are timed as ordinary synchronous paths of one core cycle in both
directions, with no synchronizers.

The core side also presents a flag, a ``clk`` flop, that is high while
``rst_n`` is sampled low and for one more cycle. Stretched to two core cycles,
it is always seen by an ``aclk`` edge. The slave decides a new transfer on
``rst_n`` itself as well as on the flag, because the flag rises only at the edge
that samples ``rst_n`` low, too late for a ready flop clocked at that edge. This
too is a synchronous path of one core cycle. The register map and the access rules are
in the Torrent-SCHED interface document.

Limits and special cases
========================

Saturation floor
----------------

An increment of 2^18 ticks or more is replaced by 2^18 - 1 (1.05 ms) with a
zero fraction, so that NE stays inside the compare window. A saturated
increment sets the port's ``SATURATED`` error bit and counts in its saturation
counter. This sets the lowest rate that is regulated exactly for each packet
length. At 1,500 bytes it is 12,000 bits / (262,143 x 4 ns) = 11.4 Mb/s. A
slower flow of that length is released at 11.4 Mb/s. Up to 256 bytes no inverse
rate saturates the increment, so the lowest rate there is the 1.95 Mb/s that the
inverse rate can express.

.. list-table::
   :header-rows: 1

   * - Packet length (bytes)
     - 64
     - 1,500
     - 9,000
     - 16,383
   * - Lowest exact rate (Mb/s)
     - 1.95
     - 11.4
     - 68.7
     - 125

Window clamp
------------

A manager that sends several packets of one flow ahead of its rate builds up a
backlog, and NE could move more than 2^19 ticks ahead of the arrival time. It
would then read as an earlier time and release the next packet at once. To keep
every key inside the compare window, E is clamped. When E would be the stored
NE and the integer part of NE minus the arrival time (mod 2^20) is at least
2^18, E becomes the arrival time plus 2^18 - 1 with a zero fraction, and the
port's ``WINDOW`` error bit is set. With the clamp:

* E - arrival < 2^18, and with the saturated increment NE - now < 2^19,
* waiting keys in the eligibility sorter lie in (now, now + 2^18],
* deadline-sorter keys that are still compared lie in [now - 2^17, now + 2^18),
  since an entry enters only when eligible and the bound is below 2^18.

The last span is 3 x 2^17, which leaves 2^17 ticks of the window for the
one-cycle lag of the flags and for the time-base step. A manager that presents a
flow's next packet only after the previous one has departed never meets the
clamp, because the next arrival is then no earlier than E.

Late entries
------------

An entry is late when its deadline is earlier than now - 2^17, that is, when
its deadline passed more than 0.52 ms ago. This happens only after a long
``dep_ready`` stall. A late deadline is no longer compared, so it cannot leave
the window and sort behind fresh traffic.

In the eligibility sorter, every entry that was eligible in the cycle before
and whose D is earlier than the sorter's now - 2^17 gets its late flag, and the
flag migrates with the entry. In the deadline sorter every entry whose D is
earlier than now - 2^17 becomes late, with one comparator per entry. The late
entries form the front of the deadline sorter, in the order in which they became
late, and the rest follow by D.

Each partition counts the cycles in which any entry of its two sorters becomes
late, in a 9-bit late order count. An entry that becomes late stores the count
of that cycle, in the bank entries, in the migration register and in the
deadline-sorter entries alike, and keeps it until it departs. Entries that
became late in the same cycle store the same value. The count moves only when an
entry becomes late, so it does not age, however long a stall lasts. A core
reset clears it.

Late entries are ordered by the stored count, compared modulo 2^9:

* A bank still lets its entries leave only in its own order, so an entry never
  leaves the eligibility sorter ahead of an entry in front of it in its bank.
* Among late bank heads, the one with the earliest count migrates, and keys
  decide only between equal counts.
* A migrating late entry goes into the deadline sorter behind every late entry
  with an earlier or equal count and ahead of every late entry with a later
  count, including those that become late in the same cycle.
* Entries that become late in the deadline sorter in the same cycle keep their
  order by D, and they go behind every late entry already there.

The flags of the two sorters follow now by up to two cycles, so entries whose
flags were set within two cycles of each other may keep either order.

The compare is exact while the late entries of a partition became late within
256 counted cycles of each other. A stall adds at most 57 counted cycles, since
with ``dep_ready`` low no entry departs and at most the 57 entries of the two
sorters and the migration register can become late. Outside a stall the span
grows while a late entry waits in its bank and the late heads of other banks
pass it, most of all behind a head that is not late, which becomes late at most
2^18 + 2^17 ticks after the entry behind it. If more than 256 cycles in which
entries become late pass while it waits, the waiting entry compares as later
than the newest late entries and departs behind them.

A late entry that waits in the eligibility sorter cannot pass the entry that
the port already shows. When ``dep_ready`` rises and stays high on a full
deadline sorter, a late bank head that became late before every
deadline-sorter entry departs fourth, since three entries leave while it waits
for room and passes the migration register.

Dropped requests
----------------

A request that finds all ``SLOTS`` entries full, by registered count, is
dropped as described under Credits. Requests of a legal manager are never
dropped, because a returned credit always follows the migration that freed its
slot. A dropped request still writes its flow's NE back and counts a saturation.

Resets
======

Both resets are active low and synchronous to their own clocks, since the ASAP7
scan flops have no asynchronous reset. Either domain can be reset alone.

A core reset (``rst_n`` low) discards every packet in the block, clears every
validity count and resets the bound and control registers, the counters and the
error bits. The flow-table and flow-state SRAMs keep their contents. While
``rst_n`` is low no enqueue is accepted, no departure is valid and no credit is
returned. The manager starts again from ``SLOTS`` credits per port, whatever
pulses were outstanding. ``enq_ready`` is high in the first cycle after the first
edge that samples ``rst_n`` high. The register port takes no new access from
the first cycle in which ``rst_n`` is low until the stretched flag falls, one
core cycle after ``rst_n`` is sampled high again, and then serves the waiting
access normally. A ready that is already high when ``rst_n`` falls cannot be
withdrawn, so the access it completes ends with an error, as does an access
pending in the core.

A register-port reset (``aresetn`` low) resets the AXI4-Lite slave only, and
traffic goes on. After it the slave stays not ready until the core has dropped
the acknowledge of any older request, so that no old response can answer a new
access.

Clocking
========

``clk`` (1.111 ns) enters at the middle of the north edge. ``aclk`` (2.222 ns)
enters on the west edge, divided from ``clk`` outside the block with coincident
rising edges, and the two arrive balanced. Each clock has its own tree inside,
and the trees are balanced to each other, so that the one-cycle paths between
them meet hold with ordinary repair.

The ``clk`` trunk drops from the port to the middle of the crossbar band and
splits there in halves, and each half in halves again, down to one branch a
partition, so that every partition clock pin sees the same wire length (about
330 um) and the same buffers. The tree builder clocks the top's own registers
from the middle of the spine, so that the registers and the partitions share the
trunk's first stages, on which the 5% variation then cancels. Port budgets are
counted from the mean clock arrival at the top level's registers, and the
partition's own port budgets from the mean arrival at the partition's registers.
The trunk therefore drives each partition clock pin early by the partition's
mean insertion delay to its registers, which the partition's timing views give
midway between early and late, as port budgets measure a register's clock
(247.7 ps at the slow corner and 149.7 ps at the fast corner, timed on its
extracted wires). The deadline sorter's registers, which take port-ready late in
the cycle and launch the departure outputs, are clocked after the partition's
mean on purpose (15.3 ps at the slow corner and 10.1 ps at the fast one), so the
partition flops on port paths (departure, port-ready and credit) stay within
30 ps of the top's mean. Where the trunk is slower than that, the registers'
tree is delayed at its root instead. On the routed top, where the router's choice of
layers moves each branch by up to about 20 ps, pad buffers ahead of the
partitions' clock pins or the registers' tree bring the partitions back to the
registers' mean.

Each pair of flow-table SRAMs is clocked from its partition's branch point,
through a branch up the channel between the two SRAMs. The SRAMs are clocked
100 ps ahead of the registers' mean, to within 20 ps, so that the long read path
out of the SRAM starts early. ``aclk``'s tree is delayed at its root until its
mean arrival is within 15 ps of ``clk``'s at both corners.

The setup uncertainty is 33 ps and the hold uncertainty 8 ps. Every path is
checked with 5% on-chip variation.

Scan and clock gating
=====================

The flow has two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns and ``scan_en`` is 1.

Full scan is inserted after synthesis by swapping every flop for an ``SDFH``
scan flop. Chains hold at most 1,000 flops and never mix clocks. A partition has
5,841 flops at 8 entries per bank (32 eligibility entries of 75 bits, 24
deadline entries of 54 bits, 1,536 validity-count bits and the pipeline) in six
chains of at most 974. Each further entry per bank adds 300 flops, so at 9
entries per bank a partition would have 6,141 flops, 1,024 a chain, and would
need a seventh chain. The top has about 5,100
``clk`` flops in six chains and 92 ``aclk`` flops in one chain. The RTL declares
the scan ports, so they stay fixed through the ECO.

Clock gates are ``ICGx1`` cells behind the wrapper ``tsched_clock_gate``, with
the test enable on ``scan_en``. They gate register groups that often hold: the
eligibility banks, the deadline entries, the validity counts, the crossbar queue
entries and the bound registers. ``dep_ready`` arrives too late for a gate
enable, so the deadline-sorter gate leaves it out.

Floorplan
=========

The die is a rectangle of about 2.5:1. The four partitions sit in a row along
the south edge and the north strip holds the top logic and the eight flow-table
SRAMs. The sizes below are derived from the synthesized cell counts at
``ENTRIES_PER_BANK`` = 8, as read by runs ``signoff-part-4`` and
``signoff-top-2``. The floorplan stage sizes the top from its netlist,
counting each flop at the size of the scan flop that replaces it after
synthesis, and gives the partition the fixed core below.

Partition
---------

The partition was sized on a synthesis of 41,807 standard cells (37,339 logic
cells, 4,182 buffers and 286 tie cells) and four ``fakeregfile_128x64`` SRAMs of
8.36 x 33.6 um (281 um^2 each, 1,124 um^2 in all). The late order has since
brought it to 43,529 cells and 5,841 flops (synthesis of the 9-bit late order). The
sizing's 5,319 flops become
``SDFHx1`` scan flops of 0.36 um^2 and need 1,939 um^2. The other 36,488 cells
average 0.10 um^2 and need 3,712 um^2, so the cells need 5,651 um^2. At 47%
starting utilization, counting the SRAMs, the core needs
(5,651 + 1,124) / 0.47 = 14,415 um^2.

The core keeps an aspect of 112:92 (1.22:1). Its height is rounded to a whole
number of 1.08 um steps (four rows) and its width is rounded up to the same
step, which gives 132.84 x 109.08 um (14,490 um^2, 46.8% full at the start).
With a margin of 1.08 um on every side the partition is 135.00 x 111.24 um
(15,017 um^2). The partition keeps this core on the present synthesis, which
fills it to 49.5% at the start; sized again from it at 47%, the core would be
three steps wider and one step taller.

The first estimate was about 28,000 cells, namely about 5,000 scan flops and
23,000 other cells of about 0.08 um^2, which needed 3,700 um^2 and gave a
partition of 112 x 92 um. The flops came out close to it. The excess is in the
other cells, which number 36,488 instead of 23,000 and are also larger on
average. Of these, 15,599 are AND-OR and OR-AND gates, 9,644 are two- to
five-input AND, OR, NAND and NOR gates, 3,932 are inverters, 4,182 are buffers
and 2,824 are majority, XOR and XNOR gates. The synthesis is flat, so its log
gives no count per unit. Since 8 entries per bank is the smallest value
accepted, the partition stays above the first estimate.

The four flow-state SRAMs sit near the north edge beside the input pins, with
the eligibility datapath between them. The SRAM pins are on their west side, so
each facing pair is mirrored. The eligibility banks fill the middle and the
deadline sorter lies along the south edge beside the departure and port-ready
pins. The area for the ECO's spare cells is kept beside the flow-state SRAMs.
The scan pins are on the west edge, and every other partition pin except the
departure group is on the north edge.

Die
---

The flow asks for 10 um channels and snaps each partition to a 1.728 um grid
that keeps its tracks on the top's, so the channels come out at 10.15 um, below
the 12 um allowed. The row of partitions is 4 x 135.00 + 3 x 10.15 = 570.46 um.
The core width leaves one grid step per partition for the snap,
4 x (135.00 + 1.728) + 3 x 10 = 576.91 um, rounded up to 577.80 um. With 1.08 um
margins the die is 579.96 um wide, and the row is 5.18 um from the west edge and
4.32 um from the east edge.

From south to north the core holds 4.32 um below the partitions, which keeps
eight rows beyond their halo for the departure ports' buffers, the 111.24 um
partitions and the north strip. The strip needs at least 100 um for the SRAMs,
so the core needs 4.32 + 111.24 + 100 = 215.56 um. An aspect of 2.5:1 needs
577.80 / 2.5 = 231.12 um, so the aspect sets the height. The flow's rounding
lands one 1.08 um step higher, at 232.20 um, so the die is 234.36 um tall
(135,919 um^2) with an aspect of 579.96 / 234.36 = 2.47:1. With the margin and
the snap to the grid the partitions sit 5.57 um above the south edge, and the
north strip is 116.47 um tall inside the core.

The north strip is set by the flow-table SRAMs, ``fakeram_256x128`` of
16.72 x 84 um (1,405 um^2 each, 11,236 um^2 for the eight), placed upright as a
facing pair centred over each partition with the channel's lookup logic in a
12 um channel between them. A pair spans 45.5 um. The SRAMs end 2 um below the
north edge of the core. Below them, a band of 30.5 um down to the partitions
holds the crossbar and the four port queues. The queues form one cluster in
the middle of the band rather than each sitting over its own partition's north
pins, because the reservation handshake is answered in the cycle it is asked:
a channel's request reaches all four queues and the grant steers the channel's
SRAM access in the same cycle. With the queues spread over their partitions
that path misses setup by 373 ps at placement and the band does not route
globally (run record "Top-level placement along the data flow").

Each SRAM's 128-bit output is registered and reduced to the 32-bit entry between
the pair, so only the 90-bit requests (valid, flow[8:0], length, arrival,
inverse rate and bound) run down to the crossbar band, and each queue's output
runs along the band to its partition's input pins.

The top's own logic is 28,089 standard cells after synthesis (25,014 logic
cells, 3,066 buffers and 9 tie cells), against a first estimate of about 16,000
cells and 2,500 um^2. Of these, 5,156 are flops and 9,948 are AND-OR and OR-AND
gates. With the flops at scan-flop size the cells need 4,015 um^2. At the
strip's 50% utilization setting the cells and SRAMs take
4,015 / 0.5 + 11,236 = 19,266 um^2, which is 33 um of strip over the core width.
The strip therefore holds far more room than the top logic needs, because its
height is set by the SRAMs and the aspect.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Edge
     - Pins
     - Count
   * - North
     - enqueue channels (above each channel's SRAM pair), credits (above each
       partition), ``clk`` and ``rst_n`` at the middle
     - 4 x 27 + 4 + 2 = 114
   * - South
     - departure groups, each over its own partition
     - 4 x 25 = 100
   * - West
     - AXI4-Lite, ``aclk``, ``aresetn``, ``tbase``, scan
     - 114 + 2 + 20 + 63 = 199

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

Power grid
==========

In a partition the grid is the M1 and M2 rails with M5 and M6 straps, and its
supply pins are on M6. The top adds M7 straps over the whole die and M8 and M9
straps above them, and its supply pins are on M9. The SRAM supply pins are on
M4, so the grid over every SRAM must reach down to M4.

Static IR drop is limited to 3% per rail. Since the drops of the two levels add,
the budget is split into 1% inside a partition (6.3 mV at 0.63 V) and 2% at the
top (12.6 mV). The analysis takes 3 mW for each ``fakeregfile_128x64`` (12 mW
per partition) and 5 mW for each ``fakeram_256x128`` (40 mW at the top).

Timing budgets
==============

The port delays are given in the Torrent-SCHED interface document. Inside the
block they leave the following budgets at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Path
     - Derivation
     - Budget
   * - ``dep_ready`` to the last multiplexer of each deadline entry
     - 1,111 - 720 - 33 = 358 ps, less the scan flop's setup (about 25 ps) and
       the 5% derate on the path and the capture clock (about 30 ps)
     - about 300 ps
   * - Departure flops to ``dep*`` pins
     - 1,111 - 720 - 33 = 358 ps for clock-to-output, port buffer and wire, less
       5% of the launch clock latency
     - about 358 ps less derate
   * - Enqueue pins to the skid buffer, credit flop to ``crd*``
     - 1,111 - 500 - 33
     - 578 ps
   * - ``tbase`` to ``tbase_q``
     - 1,111 - 440 - 33
     - 638 ps
   * - AXI4-Lite pins to and from ``aclk`` flops
     - 2,222 - 1,000 - 33
     - 1,189 ps
   * - ``rst_n`` to the reset of every flop and clock-gate enable, the AXI
       readies' start decision included
     - 1,111 - 500 - 33, of which the top keeps 100 ps for its tree to the
       partitions' pins (pin budget 600 ps)
     - 578 ps, 478 ps in a partition

The top's reset tree to the outer partitions takes about 200 ps, so the
``rst_n`` path misses its budget at the partitions' pins by up to about 120 ps
(run mend-1). A partition built to a 750 ps pin budget missed at its reset
endpoints by 96 ps instead.

``dep_ready`` fans out to about 1,000 multiplexer selects of the deadline
sorter, so its budget must hold an input buffer, the wire from the south pin and
a buffer tree of three or four stages. No path from ``dep_ready`` to a flop may
take more than one multiplexer. The multiply-compare path of the eligibility unit
ends at the flow-state SRAM pins and keeps about 80 ps of slack for the ECO.

Cells are LVT except in the following places, which use SLVT. Synthesis takes
SLVT logic cells where its delay target needs them. After routing, the repair
stage swaps the cells of the worst setup paths to SLVT, their capturing flops
included. At the top it also swaps clock buffers to SLVT for clock balance, hold
and clock slew, and the drivers of pins close to the slew limit. The functional
ECO gives SLVT to its new cells on paths with little setup slack. SLVT cells are
at most 25% of the cells.

Size budgets
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Measured
   * - Partition cells
     - about 28,000 (first estimate)
     - 37,339 logic cells at synthesis (run signoff-part-4), with
       ``ENTRIES_PER_BANK`` at 8
   * - Top cells of its own
     - about 16,000 (first estimate)
     - 25,014 logic cells at synthesis (run signoff-top-2)
   * - Cells in all
     - about 128,000 (first estimate)
     - 174,370 logic cells (run signoff-top-2)
   * - Flops per partition
     - about 5,000
     - 5,841 (synthesis of the 9-bit late order)
   * - Longest scan chain
     - at most 1,000 flops
     - 974 in the partition, 844 at the top
   * - SRAMs
     - 8 at the top and 4 per partition, 24 in all
     -

Logic cells leave out buffers and tie cells. At the planned 10 entries per bank
the partition had 39,413 logic cells (run synth-epb10), so ``ENTRIES_PER_BANK``
is set to 8, the smallest value accepted. The counts stay above the first
estimates at 8, and the floorplan is sized from the synthesized counts (see
Floorplan).

Throughput and latency figures
==============================

The testbench's workload run reports two figures, which the sign-off
configuration checks against the targets.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Target
   * - ``FIGURE departures_per_kcycle N``
     - The workload run sustains traffic on all four ports. N is the smallest,
       over the four ports, of the departures in a 1,000-cycle window in which
       every port has departures waiting and its port-ready high.
     - 1,000
   * - ``FIGURE insert_cycles N``
     - The largest enqueue-to-insertion latency seen without contention.
     - at most 11 (design 9)

The workload run also gives the switching activity for the power analysis.

Functional ECO
==============

The burst allowance is delivered as an ECO, and both revisions ship. With it,
the eligible time starts from A = arrival - floor(bound / 4), mod 2^20, in place
of the arrival time. When the flow state is valid and NE is later than the
arrival, E is NE, with the window clamp taken against the arrival as in the base
revision. Otherwise E is the later of A and NE, and a flow with no valid state
starts at A. Deciding the first case against the arrival keeps every compare
inside the window that the base revision proves (design review, case V2).
Everything else is unchanged. A flow that has kept to its rate may then send packets up to a
quarter of its delay bound ahead of its rate, as a burst, and the deadlines of
those packets move earlier with E.

The change sits beside the flow-state SRAMs. The bound already travels with the
request into the state-read stage, so A is formed from that stage's registers in
parallel with the SRAM read, and only the E compare input changes on the path
from the SRAM. It was planned at about 100 gates and at most four flops. The
corrected rule needs no new flop and about 240 cells before placement (the
subtractor and three compares), within the limit below. With the step rule for the time base, A
stays less than 2^17 + 24 x 2^12 ticks behind now at the write-back, which is still
inside the validity-count argument above.

The ECO is a script on the frozen base database. The partition pins, the macro
placement, the clock tree, the power grid and the top stay frozen, and at most
400 cells per partition may be added or moved. The cells added and moved are
reported against that limit. The ECO revision is checked by the same testbench
runs with the eligible-time rule changed in the reference model, and it is
signed off against the same limits as the base revision.
