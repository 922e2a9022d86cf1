ECO revision: burst allowance
=============================

The ECO revision lets a flow that has kept to its rate send a burst of up to a
quarter of its delay bound ahead of that rate. Both revisions ship, and they
differ only in the eligible time E. The deadline is still the key plus the
bound, and NE is still E plus length times inverse rate, so the deadlines of a
burst move earlier together with E. The ports, the registers and the top level
are the same in both revisions, and the ``ID`` register reads the same value,
so software cannot tell the revisions apart.

Eligible time
-------------

In the ECO revision the second step of the eligibility unit changes. The other
steps are as in the base revision.

#. The start is A = (arrival - floor(bound / 4)) mod 2^20, a whole tick with a
   zero fraction. The bound is the one that the request carries from its delay
   class, the same that D adds, so floor(bound / 4) is bound[17:2] and at most
   65,535 ticks.
#. When the flow state is valid and the arrival is earlier than NE in the
   38-bit modulo compare, E is NE, with the window clamp of the base revision.
   When the integer part of NE minus the arrival (mod 2^20) is at least 2^18, E
   becomes the arrival plus 2^18 - 1 with a zero fraction, and the port's
   ``WINDOW`` error bit is set.
#. Otherwise E is NE when the flow state is valid and A is earlier than NE in
   the 38-bit modulo compare, and A when it is not.

E is therefore the later of A and NE, and the clamp is measured from the
arrival exactly as in the base revision. A flow that has kept to its rate, with
NE not later than its arrival, may start up to floor(bound / 4) before the
arrival. A flow with a backlog, whose NE is later than its arrival, gets no
allowance.

The arrival decides first because only that compare is exact for every valid
NE. NE can lie up to 2^19 - 2 ticks after the arrival (a saturated increment on
top of a clamped E), and A lies up to 65,535 ticks before the arrival, so NE
can be more than 2^19 after A. A compare of A against NE would then read NE as
the earlier time and release the packet at A instead of clamping it. This is
case V2 of the Torrent-SCHED design review.

The table shows a flow with a bound of 4,000 ticks, so a quarter of 1,000, and
an increment of 2,000 ticks per packet, starting at an arrival of T. Each row
is the next packet.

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
     - NE is later than the arrival
   * - T + 6,000
     - T + 5,000
     - T + 5,500
     - T + 5,500
     - NE lies between A and the arrival

The next table shows the case of the design review. A flow with a saturated
increment of 262,143 ticks sends two packets at tick a, with a bound below 4,
and its class bound is then raised to 262,143.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Arrival
     - A
     - Stored NE
     - E
     - Reason
   * - a + 1,000
     - a - 64,535
     - a + 524,286
     - a + 263,143
     - NE is 523,286 ticks after the arrival, so it is later and clamped.
       Measured from A it is 588,821 ticks away and would read as earlier.

Rounding and wrap
-----------------

The quarter is rounded down: a bound of 1,003 ticks gives 250, and a bound
below 4 ticks gives A equal to the arrival.

The subtraction is made in 20 bits and wraps like every other time. When the
arrival lies less than floor(bound / 4) after the wrap of the time base, A lies
just before it (an arrival of 300 with a bound of 4,000 gives A = 1,048,276).
Every compare is modulo 2^20, so A and NE compare correctly on either side of
the wrap.

Because A is a whole tick, A is earlier than NE exactly when it is earlier than
NE rounded up, just as for the arrival in the base revision. When E is A, the
key is A and D is A + bound.

A flow with no valid state
--------------------------

A flow whose state is not valid starts at A. This is its first packet after a
core reset, or a packet after its state has expired. The packet is eligible at
once with the key A and the deadline A + bound, which is floor(bound / 4)
earlier than in the base revision and never earlier than the arrival. NE =
A + increment and the validity count are written as for any packet, and
``WINDOW`` is never set for such a packet.

Why the compares are exact
--------------------------

In both revisions E lies less than 2^18 after the arrival, because of the
clamp. In the ECO revision E is also at most 65,535 ticks before the arrival,
because it is never earlier than A. With the increment below 2^18, NE lies less
than 2^19 after the arrival of the packet that wrote it.

Take a request with arrival t whose flow state is valid at the state read. NE
was written by an earlier request of the flow, whose arrival was not later than
t, so NE < t + 2^19. The count is still valid, so now has not entered the
quarter after next of NE, and NE > now - 2^19 >= t - 2^19. NE therefore lies
within 2^19 of the arrival on either side, and step 2 decides exactly, as in
the base revision. Each port's queue keeps the order of arrivals that this
takes (Torrent-SCHED specification, Pipeline).

Step 3 is reached only when NE is not later than t, so 0 <= t - NE < 2^19. Then
A - NE = (t - NE) - floor(bound / 4) lies in [-65,535, 2^19), which is inside
the compare window, and the compare of A against NE is exact as well.

When step 2 takes NE without a clamp, NE lies less than 2^18 after t and so
less than 2^18 + 2^16 after A, where the compare of A says that NE is later.
The unit therefore selects the clamped time by the arrival's compare and,
failing that, NE or A by the compare of A alone, which gives the same E.

Limits
------

The window clamp is the same as in the base revision, so E - arrival < 2^18,
NE - now < 2^19 and waiting keys in the eligibility sorter lie in
(now, now + 2^18]. A packet that is eligible at once can have a key up to
65,535 ticks further behind now than in the base revision. Its deadline is its
key plus its bound in both revisions, so the deadline sorter sees the same span
of deadlines, and the late flags work as before.

The validity counts work as before. A request's arrival lies at most
24 x 2^12 ticks behind now at its write-back, so NE, which is not earlier than
A, lies at most 24 x 2^12 + 65,535 = 163,839 ticks behind now. That is less
than 2^18, so a written count is 1 to 4. A count reaches 0 when now enters the
quarter after next of NE, at least 2^18 ticks after NE. Any later request has
an A at most 163,839 ticks behind now, which is then later than NE, so E
would be A with or without the state. Dropping the state changes no result.
Both arguments hold as long as the arrival lies less than 2^18 - 2^16 = 196,608
ticks behind now at the write-back.

A bound written while a request is in flight applies from the request that
selects it. Raising a bound moves A back, which never affects a NE that is
later than the arrival, since the arrival decides that case. So you may change
a class's bound while its flows have a backlog.

Implementation
--------------

The change sits in the state-read stage of the eligibility unit, between E7 and
E8, beside the flow-state SRAMs. The stage 1 registers already hold the arrival
and the bound, so A is formed there by a 20-bit subtractor while the SRAM is
read. The base revision's compare of the arrival, its clamp and the ``WINDOW``
bit stay as they are. The register E8 takes one of three times::

    E = clamp ? L : (A earlier than NE ? NE : A)

L is the clamped time, the arrival plus 2^18 - 1 with a zero fraction. Where
the base clamps, the base's E is L for every source, so the ECO revision reads
the clamp from the base and L from the arrival, and no longer reads the base's
E. NE is the word of the source that the base selects by its bypass flags, and
A is compared with it in the same 5-bit blocks as the arrival. For the SRAM
word the unit takes NE rounded up from the word. For a bypassed NE a nonzero
fraction enters the blocks as the first borrow, which gives the result of the
38-bit compare for a start with a zero fraction. Where the base does not clamp,
the compare of A decides as in step 3, so this is the E of the steps above. No
register is added, removed or renamed, so the two netlists match register for
register.

Each bit of E is one AND-OR gate of the three times, and its three selects
(clamp, A earlier than NE without a clamp, and neither) are decoded once. The
clamp and the compare of A arrive last, so they select only in that gate,
while NE is chosen among the three sources ahead of it by the registered bypass
flags. The base's multiplexers that formed its E then drive nothing, and the
ECO stage removes them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Allowed
     - ECO revision
   * - Flops added
     - at most 4
     - none, so no clock leaf or scan chain changes
   * - Gates added
     - about 100
     - about 320 gates (see below)
   * - Cells added or moved per partition
     - at most 400
     - reported by the ECO stage
   * - Cells removed
     - not limited
     - the base's multiplexers of E, reported by the ECO stage
   * - Place
     - beside the flow-state SRAMs
     - among the pins that each new gate joins, with every base cell locked

The ECO's synthesis maps the added logic apart from the base logic, so that
the ECO stage takes every base gate that it keeps from the frozen database and
builds only the added ones. They come to about 320 gates: the subtractor in
the tool's Brent-Kung form, the selection of NE among the three sources, its
compare, and the 38 AND-OR gates of E. The count is more than three times the
100 gates that were planned for the subtraction alone, because the exact rule
needs the compare of A beside that of the arrival and a new selection of E.

The ECO stage places each gate that drives a bit of E beside that register,
in the room that the removed multiplexers leave, and every other new gate
among the pins that it joins. It then buffers the wide nets of the change on
critical paths, one buffer for each group of nearby loads, and taps each base
net that feeds a critical new path through a buffer beside its frozen driver,
so that the frozen gate drives one pin. The cells on paths with less than
100 ps of setup slack take the SLVT flavour. The stage reports the cells that
it adds, moves and removes against the limit.

The path from the SRAM outputs to E now ends in the clamp or in NE, and no
longer passes through the base's multiplexers of E. The longest new path runs
from the stage 2 adder, whose sum is the bypassed NE, through the compare of A
to the selects of E. The subtractor starts from registers, and its result must
reach the compare no later than the selected NE, which for the SRAM word the
macro's Liberty model gives 218 ps after its clock. The ECO's timing run
confirms these paths.

Verification
------------

The reference model and the testbench select the ECO revision (``+revision=eco``
for the testbench), and every run then checks the ECO's eligible-time rule. The
testbench keeps E as a range while a bound write is open, because in the ECO
revision the bound moves A and with it E and the stored NE. A key from such a
range is checked as the earliest possible one, and its deadline is not
checked.

The window run of the ECO revision checks the burst allowance itself. Each
case ends with a packet whose key lies in the future, so that a wrong choice
before it shows as an early or a late departure.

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
       to 250, and a bound of 3 that A is the arrival.
   * - No valid state
     - E is A for the first packet of a flow, with the largest bound (A is
       65,535 ticks before the arrival), and for a flow that returns three
       quarters after its NE, where a stale NE would read as a future time.
   * - Across the wrap
     - A before the wrap with and without state, NE after the wrap against an A
       before it, and the largest quarter from an arrival of 1,000.
   * - NE between A and the arrival through the bypass
     - With the largest quarter and an increment of 20,000 ticks, E is NE for
       the requests one, two and three cycles behind the one that wrote it.
   * - Clamp from the arrival
     - A distance of 2^18 from the arrival is clamped and one of 2^18 - 1 is
       not, with A 1,000 ticks before the arrival.
   * - Saturated stream
     - A flow with a saturated increment and the largest quarter stays at the
       clamp from its third packet, with NE more than 2^19 after A, read one,
       two and three cycles behind and from the SRAM.
   * - Raised bound (case V2)
     - The sequence of the design review, through the SRAM and the bypass. The
       packets are clamped from the arrival and set ``WINDOW``.
   * - Fractions
     - A half a tick before and half a tick after an NE with a fraction, from
       the SRAM, and an NE half a tick after A through both bypass sources.
   * - Deadline from A
     - A packet departs ahead of a later one with a smaller bound, which would
       depart first with deadlines from the arrival.

The window run then plays the base window plans with a bound below 4 ticks,
so that A is the arrival and the keys are those of the base revision. They
check the validity counts, the compare blocks and the clamp edges, which the
ECO RTL keeps from the base revision.

The other directed runs play the base plans with the ECO rule. The idle run
checks that a flow whose state expired starts at A. The order and stall runs
take the sorter occupancy and the release times from the ECO's keys and
deadlines, and the rate, credit and config runs are the base cases rebuilt. The
random runs use the bench's own model with the ECO rule.

``make check-eco-revisions`` runs the window run of each revision's testbench
on each revision's RTL. It passes only when both matching pairs pass and both
crossed pairs fail, which shows that each testbench sees the change.

The ECO revision is signed off against the same limits as the base revision.
The partition pins, the macro placement, the clock tree, the power grid and the
top stay frozen, and the cells added and moved are reported against the limit
of 400 per partition.
