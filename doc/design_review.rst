===========================
Torrent-SCHED design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan followed. Each fault
below was shown with a failing case. Cases R1 to R6 come from the first review,
S1 to S5 from the second, and W1 to W5 were found while the specification, the
RTL and the layout were made. Cases V1 to V7 come from a review of the changes
W1 to W5 and the later architecture changes, by a reviewer who had only the
requirements and the specification. Every fix that is not marked open is part
of the Torrent-SCHED specification, except that of V2, which belongs to the ECO
revision. Testbench runs are named by their ``+test=`` argument and directed
benches by their own name, and runs that do not exist yet are marked planned.
The directed bench of an open case fails until its fix is made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All four channels send port-0 requests every cycle. A four-entry port
       queue refuses three requests a cycle, and the refused ones have already
       left their skid buffers, so they are overwritten and their credits never
       return. Holding them in the skid instead caps a channel at 0.4 requests
       a cycle.
     - high
     - Eight-entry port queues. A request reserves its slot when it leaves the
       skid buffer, and a head without a slot waits there.
     - ``hotspot``, ``workload``
   * - R2
     - A flow stores NE = 10 and its next packet arrives at tick 600,000. NE
       reads as the later time, and the packet waits 1.79 ms until the time
       base wraps.
     - high
     - Flow state expires 2^18 to 2^19 ticks after NE (the validity count of
       S1).
     - ``idle``
   * - R3
     - A 100 Gb/s flow of 64-byte frames needs 1.28 ticks a packet and runs
       at 128 or 64 Gb/s with whole ticks. A 10 Mb/s flow of 1,500-byte frames
       saturates at 262,143 ticks and runs at 11.4 Mb/s without a report.
     - high, medium for the floor
     - 18 fraction bits in E and NE. The saturation floor is stated, and a
       saturation sets a sticky bit and counts.
     - ``rate``
   * - R4
     - ``dep0_ready`` is low for 3 ms. Waiting keys fall more than 2^19 ticks
       behind now and read as future, so the port stays idle for another
       1.2 ms while 40 packets wait.
     - medium
     - Late flags in both sorters (S2 and S3), which replaced the planned key
       rewrite.
     - ``stall``
   * - R5
     - A partition holds about 5,000 flops, more than four chains of 1,000.
       Its scan ports are frozen for the ECO.
     - medium
     - Six chains per partition.
     - The chain trace of the floorplan and scan target check in CI; scan
       shift simulation (planned)
   * - R6
     - With the clock at the west edge the trunk to ``u_port3`` is about
       430 um. Departure flops clocked late against the top's mean arrival
       spend the 358 ps after the output delay before the output buffer.
     - medium
     - ``clk`` enters at the middle of the north edge (trunk about 280 um), and
       port flops in the partitions are clocked within 30 ps of the mean.
     - Flat timing across the hierarchy (planned), and the top's sign-off port
       budgets (planned)
   * - S1
     - A flow with an increment of 200,000 ticks sends A at 262,000 (NE
       462,000) and B at 262,100 (E 462,000, NE 662,000). The age bit set at
       262,144 drops the state at 524,288 while NE is still 137,712 ticks
       ahead, so C at 524,300 leaves 0.55 ms early.
     - high
     - A 3-bit validity count per flow, set from the quarter of NE, that
       expires the state only when now enters the quarter after next.
     - ``window``, ``idle``
   * - S2
     - ``dep_ready`` is low from 0 to 600,000 with the deadline sorter full.
       X waits eligible with D = 1,000. After the stall, new packets with
       D = 601,000 compare as earlier than X and overtake it for about 1.8 ms.
     - medium
     - Eligible entries of the eligibility sorter take a late flag when D is
       older than now - 2^17, and the flag moves with them.
     - ``stall``
   * - S3
     - After a long stall a sweep has rewritten deadline entries 0 to 2 to
       100,000 while entry 3 still holds 99,994. A new entry with D = 99,997
       shifts entries 0 to 2 up, entry 3 does not move, and entry 2 overwrites
       it. That packet is lost.
     - high
     - No key is rewritten. Each deadline entry has a late flag that sorts it
       in front of every on-time entry, and the late entries form a prefix.
     - ``stall``
   * - S4
     - ``rst_n`` is low for one core cycle between ``aclk`` edges while a
       flow-table read is in the core. The ``aclk`` side never sees the reset
       and waits forever. Or ``aresetn`` is low during a read, and the old
       response answers the next read. Answering SLVERR during a core reset
       also accepts transfers while the logic is in reset.
     - high
     - A core-reset flag stretched to two core cycles, together with ``rst_n``
       itself, holds the AXI readies low and ends a pending access with
       SLVERR. After ``aresetn`` the slave stays not ready until the old
       acknowledge has dropped.
     - ``reset_core``, ``reset_axi``, ``reset_edge``
   * - S5
     - Port 0's sorter is full and one enqueue is sent without a credit. The
       plan drops it and returns a credit, so the next legal request is
       dropped too, for as long as the sorter stays full, with 41 credits in
       circulation.
     - medium
     - A drop returns no credit and sets ``NO_CREDIT``. A surplus credit is
       absorbed by the drop.
     - ``credit``
   * - W1
     - A flow with an increment of 262,143 ticks sends packets at ticks 0, 1,
       2 and 3. The third gets E = 524,286, and the stored NE of 786,429 is
       more than 2^19 ahead of the fourth arrival, reads as earlier, and the
       fourth packet leaves at once.
     - medium
     - E is clamped to arrival + 2^18 - 1 and ``WINDOW`` is set, which keeps
       every compared key inside the window.
     - ``window``
   * - W2
     - ``dep0_ready`` is low for 3 ms with every bank holding eligible entries.
       After the stall the least-occupied bank keeps taking fresh eligible
       entries, and (old key - fresh key) mod 2^20 = 298,576 has bit 19 clear,
       so the fresh head wins every compare. Late heads in the other banks wait
       about 1.2 ms more.
     - medium
     - A late bank head goes before any head that is not late.
     - ``stall``, with fresh packets entered before the release
   * - W3
     - A flow-table write is in progress in the core when ``aresetn`` falls.
       The slave comes out of reset, sees the acknowledge low and sends a new
       request, and the old write's acknowledge then answers the new one.
     - medium
     - The core side notes a request that is withdrawn during an operation and
       finishes that operation without an acknowledge.
     - ``reset_axi`` resets the register port in traffic; the withdrawn
       flow-table write itself is not aimed at
   * - W4
     - A testbench steps the time base by 2^16 ticks a cycle. Over the nine
       cycles from handshake to write-back an arrival falls more than 2^19
       behind now, its key reads as future, and a validity count of 4 is set
       for an NE long past.
     - low
     - The time base may advance by at most 2^12 ticks a cycle.
     - ``idle`` and ``stall`` fast-forward within that step
   * - W5
     - Each eligibility-sorter entry compared its key against now, and the
       result chose the entry's place in the bank shift and opened the bank's
       clock gate in the same cycle. After the partition's first clock tree
       (run ``cts-part-1``) the path missed setup by 74 ps, and the gate's
       enable by 14 ps, at the slow corner.
     - medium
     - The sorter works with now delayed by one cycle. Its comparators use the
       next cycle's now, the flags are stored on the free-running clock, and
       the clock gate opens only for an insertion or a removal. Late heads are
       chosen by their current flags.
     - every run, unchanged; the clock-tree run that follows is in the run
       records
   * - V1
     - ``dep0_ready`` is low from tick 0 with the deadline sorter full. X enters
       bank 0 at tick 1,000 and Y bank 1 at 656,360, both with bound 0. At
       800,000 both heads are late and are compared by key, and
       (656,360 - 1,000) mod 2^20 has bit 19 set, so Y leaves first although X
       became late 2.6 ms earlier. A late head that migrates also goes behind
       deadline entries that became late after it.
     - medium
     - Every entry that becomes late stores a count of the cycles in which
       entries became late, which does not age. Late bank heads migrate by
       it, and the deadline sorter inserts a late entry by it, so late entries
       leave in the order in which they became late (specification, Late
       entries).
     - ``late_order``, ``late_group``, ``late_behind_late`` and
       ``late_behind_waiting``, and the directed benches ``late_order`` and
       ``late_join``; ``late_join`` expects the late head to depart first,
       which the room rule does not allow (it departs fourth), and fails
   * - V2
     - ECO revision. A flow whose increment saturates sends two packets at tick
       a, which leaves NE = a + 524,286. Its class bound is then raised to
       262,143, so A falls 65,535 behind the arrival, and for a packet at
       a + 1,000 (A - NE) mod 2^20 = 459,755 has bit 19 clear. NE reads as
       earlier and the packet is eligible at A, 1.05 ms before the clamped
       time.
     - high
     - The ECO revision decides whether NE is later against the arrival, with
       the base revision's clamp from the arrival, and compares A with NE only
       when NE is not later than the arrival, where that compare is exact
       (ECO revision: burst allowance, Eligible time).
     - ``window`` in the ECO revision (``+revision=eco``), its raised-bound and
       saturated-stream cases
   * - V3
     - The time base steps 2^12 ticks a cycle. Two packets of a flow whose
       increment saturates leave NE = a0 + 524,286. While channels 0, 2 and 3
       load port 0, a third packet waits on channel 0 and a fourth arrives
       2^13 ticks later on the idle channel 1, which the round robin granted
       first. The fourth is clamped and moves NE more than 2^19 past the third
       packet's arrival, so the third is eligible at once instead of 1.05 ms
       later. In real time a reorder of 2 ticks is enough. Under the same load
       arrivals reach the partition up to 14 cycles behind the time base, so
       the stated lag of less than 12 x 2^12 ticks at the write-back does not
       hold.
     - medium
     - Each port grants its skid heads oldest first by handshake, which is
       arrival order, and the specification bounds the skid wait (E2 at most
       17 edges after E1), the queue exit (E6 at most 21 edges after E1) and
       the lag at the write-back (at most 24 x 2^12 ticks).
     - ``grant_order``, and the directed bench ``grant_order``
   * - V4
     - At 11 entries per bank, which the requirements accept, a partition has
       6,111 flops, 1,019 a chain in its six chains, over the 1,000 allowed.
       The scan ports are frozen for the ECO.
     - low, since the design is built at 8
     - The specification states that six chains hold up to 10 entries per bank
       and that 11 would need a seventh chain.
     - The chain trace of the floorplan and scan target check in CI, at 8
       entries per bank (887 flops in the longest chain)
   * - V5
     - The west-edge pin table counts 61 scan pins and 197 pins in all, which
       fits five top ``clk`` chains. The RTL and the interface have 31 chains,
       so the scan pins are 31 inputs, 31 outputs and ``scan_en``, 63 in all,
       and the west edge holds 199.
     - low
     - The pin table of the specification's Floorplan section gives 63 scan
       pins and 199 on the west edge.
     - The pin sides of the floorplan and scan target check in CI, which place
       every scan port on the west edge
   * - V6
     - The credit rule speaks of forty credits, while ``SLOTS`` is 32 at 8
       entries per bank.
     - low
     - The specification's Credits section gives 32, which still covers the
       credit loop of about 13 cycles.
     - ``credit``
   * - V7
     - The saturation table gives 0.49 Mb/s as the lowest exact rate at 64
       bytes. The largest increment at 64 bytes is 65,535 ticks, which never
       saturates, so the lowest rate there is the 1.95 Mb/s floor of the
       inverse rate.
     - low
     - The table gives 1.95 Mb/s, and the specification states that no
       inverse rate saturates the increment up to 256 bytes.
     - ``rate`` for the saturation at 1,500 bytes, and the arithmetic above
