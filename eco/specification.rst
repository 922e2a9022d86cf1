ECO revision: burst allowance
=============================

The ECO revision lets a flow that has kept to its rate send a burst of up to a
quarter of its delay bound ahead of that rate. Both revisions ship, and they
differ only in the start of the eligible time. The deadline is still the key
plus the bound, and NE is still E plus length times inverse rate, so the
deadlines of a burst move earlier together with E. The ports, the registers and
the top level are the same in both revisions, and the ``ID`` register reads the
same value, so software cannot tell the revisions apart.

Eligible time
-------------

In the ECO revision the second step of the eligibility unit changes. The other
steps are as in the base revision.

#. The start is A = (arrival - floor(bound / 4)) mod 2^20, a whole tick with a
   zero fraction. The bound is the one that the request carries from its delay
   class, the same that D adds, so floor(bound / 4) is bound[17:2] and at most
   65,535 ticks.
#. E is A when the flow state is not valid. Otherwise E is the stored NE when A
   is earlier than NE in the 38-bit modulo compare, and A when it is not.
#. When E would be NE and the integer part of NE minus A (mod 2^20) is at least
   2^18, E becomes A + 2^18 - 1 with a zero fraction, and the port's ``WINDOW``
   error bit is set. The clamp is measured from A, not from the arrival.

A flow with no valid state therefore starts at A. Its first packet after a core
reset, or after its state has expired, is eligible at once with the key A and
the deadline A + bound, which is floor(bound / 4) earlier than in the base
revision. A bound below 4 ticks gives A equal to the arrival.

The subtraction wraps like every other time. When the arrival lies less than
floor(bound / 4) after the wrap of the time base, A lies just before it (an
arrival of 300 with a bound of 4,000 gives A = 1,048,276). Since every compare is
modulo 2^20, A and NE still compare correctly on either side of the wrap.

Because A is a whole tick, the compare against NE rounded up stays exact, just
as it is for the arrival time in the base revision.

The table shows a flow with a bound of 4,000 ticks and an increment of 2,000
ticks per packet, starting at an arrival of T.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Arrival
     - A
     - Stored NE
     - E
     - Reason
   * - T
     - T - 1,000
     - not valid
     - T - 1,000
     - no state
   * - T + 2,500
     - T + 1,500
     - T + 1,000
     - T + 1,500
     - A is later than NE
   * - T + 2,500
     - T + 1,500
     - T + 3,500
     - T + 3,500
     - NE is later than A

Limits
------

The clamp keeps E - A below 2^18. Since A is never later than the arrival, the
spans given under Window clamp still hold. Waiting keys lie in (now, now + 2^18]
and NE less than 2^19 ahead of now. A packet that is eligible at once can have a
key up to floor(bound / 4) further behind now than in the base revision, but its
deadline is A + bound, which is never earlier than its arrival. The deadline
sorter therefore sees the same span of deadlines as in the base revision.

The validity counts work as before. With the step rule for the time base, A is
less than 2^16 + 12 x 2^12 ticks (114,688) behind now at the write-back, so NE
lies less than 2^18 behind now and a written count is 1 to 4. A count reaches 0
at least 2^18 ticks after NE, when the next A, less than 2^17 behind now, is
already later than NE. Dropping the state still changes no result.

Successive packets of a flow have A that never goes back while the flow's bound
stays the same, so NE stays less than 2^19 ahead of the next A. Note that a
bound raised while a flow is held at both the clamp and the saturation floor can
move its next A back by up to a quarter of the raise. NE then reads as earlier
than A and that packet is released at A. To avoid this, raise a class's bound
only while its flows have no backlog.

Implementation
--------------

The start is formed in the state-read stage, between E6 and E7, from the stage 0
registers of the arrival and the bound. It runs in parallel with the
flow-state SRAM read and the first multiplier stage, and its result is
registered at E7 in the 20 flops that hold the arrival in the base revision.
Those flops keep their names, so the two netlists match register for register,
and every compare of the eligibility unit reads A from the same register as
before. The path from the SRAM outputs to E is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Allowed
     - ECO revision
   * - Flops added
     - at most 4
     - none. A replaces the arrival in the existing stage 1 register, so no
       clock leaf or scan chain changes
   * - Gates added
     - about 100
     - one 20-bit by 16-bit subtractor (estimate below)
   * - Cells added or moved per partition
     - at most 400
     - the subtractor's cells and the buffers that its nets need
   * - Place
     - beside the flow-state SRAMs
     - in the spare-cell area beside the flow-state SRAMs, between the stage 0
       and stage 1 registers of the eligibility datapath

Synthesized alone with the project's synthesis script, the subtractor maps to
96 cells with a ripple borrow and to 148 cells with the script's parallel-prefix
carry map. These are estimates from a netlist without placement. The path has a
whole cycle from the stage 0 registers, so the ECO should build the ripple form.

Verification
------------

The reference model and the testbench select the ECO revision (``+revision=eco``
for the testbench), and every run then checks the ECO's eligible-time rule. The
testbench keeps E as a range while a bound write is open, because in the ECO
revision the bound moves E and with it the stored NE. A key from such a range
is checked as the earliest possible one, and its deadline is not checked.

The window run of the ECO revision checks the burst allowance itself.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - What is checked
   * - A later than a valid NE
     - E is A, read from the SRAM. The next packet, through the bypass, takes
       its NE.
   * - NE between A and the arrival
     - E is NE. A bound of 1,003 ticks checks that the quarter is rounded down
       to 250.
   * - No valid state
     - E is A for the first packet of a flow, with the largest bound (A is
       65,535 ticks before the arrival), and for a flow that returns three
       quarters after its NE, where a stale NE would read as a future time.
   * - Across the wrap
     - A before the wrap with and without state, NE after the wrap against an A
       before it, and the largest quarter from an arrival of 1,000.
   * - Clamp from A
     - A distance of 2^18 from A is clamped and one of 2^18 - 1 is not, with
       the arrival 1,000 ticks after A.
   * - Fractions
     - A half a tick before and half a tick after an NE with a fraction.
   * - Deadline from A
     - A packet departs ahead of a later one with a smaller bound, which would
       depart first with deadlines from the arrival.

The ECO revision is signed off against the same limits as the base revision.
The partition pins, the macro placement, the clock tree, the power grid and the
top stay frozen, and the cells added and moved are reported against the limit
of 400 per partition.
