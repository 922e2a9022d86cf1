The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
================================================================================

Trials ``eco-top-15``, ``eco-top-16`` and ``eco-top-17`` and sign-off runs
``signoff-top-9`` and ``signoff-top-10``, all on copies of eco-top-13's first
repair round (release-1's routing, route-top-10, record "Top repair on
sign-off's port budgets and midway clock arrival"), run by hand with the
Makefile's commands at six threads, since ``make`` would have routed the first
round again; and run ``clean-2``, ``make THREADS=8 signoff`` from a clean
checkout of commit e81765f, with its sign-off runs signoff-part-9,
signoff-part-eco-5, signoff-top-11 and signoff-top-eco-5. None of these is
SIGNOFF PASS: the partition stays OPEN on its mutants, and the tops' verdicts
count that. In clean-2 both tops met setup, hold and every clock item.

Where signoff-top-8 (eco-top-14) stood
--------------------------------------

* Clock slew at the typical corner 61.6 ps at 3 pins of one leaf
  (``clkbuf_leaf_18_clk_regs``): the first round split the slow leaves on its
  own wires, and the second round routed the whole level again.
* Hold -1.2 ps at ``dep3_ready`` into ``u_port3``: the second round's hold
  mend takes endpoints under 2 ps only, and the last routing and the clock
  balance moved this one from over 2 ps to under 0.
* The top's flow-table SRAMs, measured for the first time since eco-top-1 by
  the flat check's new lead report on eco-top-14: 94.8 to 129.5 ps ahead of
  the top's registers' mean at the slow corner, channel 0's pair 9.5 ps
  outside the specification's 100 +/- 20 ps; 35.5 to 59.1 ps at the fast
  corner.

Changes
-------

* Commit fdc0e79: ``flow/eco.tcl`` splits (clones) slow clock leaves in the
  rounds of ``eco(clock_split_rounds)`` (the top: both); ``flow/hold_mend.tcl``
  takes a wider threshold and its own setup room in later rounds (the top:
  8 ps and 25 ps).
* Commit e81765f: ``flow/trunk_trim.tcl`` pads each SRAM clock pin that leads
  the registers' mean by more than 100 ps at the slow corner, best pad first,
  at most two an SRAM; ``scripts/flat_timing.tcl`` notes each top SRAM's lead
  and fails one outside 100 +/- 20 ps at the slow corner (it failed on
  eco-top-14's channel 0). A harness run of the trim on eco-top-13's first
  round (scratch copy of ``eco.tcl`` cut after the trim, not kept) put 7 pads
  and took the leads from 95.1..137.8 ps to 97.3..104.0 ps.
* Commit baaa617: a repeater midway on each net into a partition input slower
  than 250 ps at the slow corner, in the second round
  (``eco(block_input_slew)``, 57 nets on eco-top-13's first round); the later
  round's hold mend picks the LVT buffer under 0 ps and the SLVT one under
  8 ps; the swap's setup pass undoes a swap that takes the level's hold under
  the lesser of its value before the pass and the hold margin; instance names
  with brackets are found by the hold mend and the trunk trim (a harness run
  of the mend on eco-top-13's first round stopped on one).
* Commit 57efa32: where the swap's hold pass has no data cell left to slow, it
  swaps the LVT buffer nearest a partition's clock pin to SLVT
  (``eco(vt_hold_clock)``).

Trial eco-top-15 (commits fdc0e79 and e81765f)
---------------------------------------------

The second round, the threshold swap and the finish on eco-top-13's first
round (``5_eco_1.odb``), which these commits do not change::

   Cloned clkbuf_leaf_18_clk_regs for 3 of 16 sinks of clknet_leaf_18_clk_regs at (9.5, 186.9); 3 were over 60 ps
   Trunk trim: BUFx12f_ASAP7_75t_L ahead of u_port1/clk (u_port1_trunk_trim_2_012143), 75.1 ps from the registers' mean in all
   SRAM trim: 7 pads
   [INFO RSZ-0038] Inserted 56 buffers in 42 nets.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   Hold mend: buffered u_port1/dep_ready, hold slack -6.9 ps, setup slack 38.2 ps
   Hold mend: buffered u_port3/dep_ready, hold slack 5.5 ps, setup slack 27.4 ps
   == tsched_top 5_4_eco: 3003 s            (0 violations left)
   worst slack max 11.1    worst slack min -2.3 (extraction)

The swap's setup session then showed two faults, and the run was not signed
off::

   u_port3/req_rate[11]                  313.60  421.63 -108.03 (VIOLATED)
   Pass 2: worst setup slack 9.4 ps at u_port1/dep_ready
   Swapped input12 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
   Swapped hold_mend_2_012295 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   worst slack min -1.6

1. A payload net into u_port3, driven by an OA21x2 in the crossbar 172 um
   from the pin, read 302.2 ps on the first round's wires (under the 307 ps
   that the second round repairs to) and 439.7 ps on the second's. Over all
   partition inputs, the second round's routing moved edges by up to 137.5 ps
   (next: 63.3, 53.3 and 47.0 ps); 38 inputs stayed over 250 ps. These are
   the payload nets that class 4 of the closure names: their gates sit in the
   crossbar's cluster, about 170 um from the outer partitions' pins.
2. The setup pass swapped the hold pass's LVT cells on ``dep1_ready`` back to
   SLVT. A rerun of the setup pass with the hold guard (before commit baaa617
   fixed the crash that the guard's first version met in OpenSTA) kept them
   and read setup 9.4 ps and hold -0.1 ps in its session; the hold pass's own
   session read -0.5 ps: the SLVT mend buffer on ``u_port1/dep_ready``, at
   -6.9 ps before the mend, was too fast.

Trial eco-top-16 (commit baaa617) and signoff-top-9
----------------------------------------------------

The same start. The first attempt was stopped by the kernel's out-of-memory
killer in detailed routing, while the clean run's top routing and the ECO
partition's patch ran beside it (the trial runs at the lowest priority for
that); it ran again once the ECO partition was done::

   Put repeaters on 57 block inputs over 250 ps
   [INFO RSZ-0038] Inserted 33 buffers in 31 nets.
   Hold mend: buffered u_port1/dep_ready with BUFx2_ASAP7_75t_L, hold slack -6.9 ps, setup slack 38.2 ps
   Hold mend: buffered u_port3/dep_ready with BUFx2_ASAP7_75t_SL, hold slack 5.5 ps, setup slack 27.4 ps
   == tsched_top 5_4_eco: 3261 s            (16,454 violations after the first pass, 0 left)
   worst slack max 6.8     worst slack min -3.3 (extraction)
   Clock balance: setup 6.8 ps, hold 0.4 ps  (5 gated payload clock buffers to SLVT)
   Hold pass 2: worst hold slack -0.8 ps; no SLVT cell on the paths under the margin can slow down
   Pass 2: worst setup slack 6.5 ps at u_port3/dep_ready
   Slew pass 2: 6 drivers over 313.6 ps, 0 swapped   (the six scan outputs 24 to 29, ports)

signoff-top-9 (``signoff run signoff/tsched_top.toml -j 6 --record``, in a
folder with a copy of the trial's top and links to release-1's partition and
its report)::

   OPEN  slack        34 of 36 items passed
     fail hold/func/FF: -0.000779 ns (at least 0), dep1_ready to u_port1/dep_ready; 1 of 17144 endpoints miss, by 0.000779 ns in all
   FAIL  clocks       16 of 17 items passed
     fail pending/*: nothing fails under the pending row tsched_top:clocks: remove the row
   slew/func/TT (clocks): 50.926 ps (at most 60), g_channel[3].channel_rate[26]$_DFF_P_/CLK; 0 of 5156 pins over
   port_skew/func/SS/clk: 0.049501 ns (at most 0.05555)
   slew/func/SS (electrical): 0 pins over; worst place7170/A 0.277 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2877 s
   figures: ... setup_slack_ns=0.007569 hold_slack_ns=-0.000779 ir_drop_pct=1.499 power_mw=224.55
   SIGNOFF FAIL tsched_top (not signed off): 26 passed; failed: clocks; open: slack, levels

The clock slew passes (50.9 ps, from 61.6 ps) and every slew is under the
limit (worst 277.0 ps at the slow corner); the verdict is FAIL only because
the pending list of the run's commit still held the clock slew row, which
sign-off rejects once nothing fails under it. Hold misses by 0.8 ps at one
endpoint, ``dep1_ready`` into ``u_port1``, whose input path the hold pass had
already taken to LVT; setup is +7.6 ps.

Flat timing on eco-top-16 (``make check-flat-timing``, 3 threads)::

   setup worst slack -20.3 ps, TNS -15044.0 ps      (slow; dep0_ready into u_port0/u_dsort.entry[111])
   SRAM clock lead ahead of the top's mean, 8 SRAMs: min 94.1, mean 99.3, max 107.5 ps (target 100 +/- 20 ps at the slow corner)
   ready     registers of port 0: 1086, latency from the top's mean -10.0 to +14.6 ps   (slow)
   ready     registers of port 1: 1086, latency from the top's mean -2.0 to +22.7 ps    (slow)
   ready     registers of port 3: 1086, latency from the top's mean -13.9 to +10.7 ps   (slow)
   flat timing slow: FAIL (1 misses)
   hold worst slack 0.5 ps                          (fast)
   SRAM clock lead ahead of the top's mean, 8 SRAMs: min 35.8, mean 42.8, max 50.4 ps (fast, noted)
   ready     registers of port 1: 1086, latency from the top's mean +16.2 to +38.6 ps   (fast)
   flat timing fast: PASS

Trial eco-top-17 (commit 57efa32) and signoff-top-10
-----------------------------------------------------

The hold and setup sessions of the swap and the finish, on eco-top-16's clock
balance (``5_eco_balance.odb``, which the commit does not change)::

   Hold pass 2: worst hold slack -0.8 ps
   Hold: swapped u_port1_trunk_trim_2_012143 ahead of u_port1's clock from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   Hold pass 3: worst hold slack 0.3 ps
   Hold: swapped trunk_west_east_leaf_1 ahead of u_port1's clock from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   Hold pass 4: worst hold slack 0.5 ps
   Pass 2: worst setup slack 5.7 ps at u_port1/dep_ready
   Kept input12 as BUFx6f_ASAP7_75t_L: as SLVT it took hold under 0.5 ps
   Kept hold_mend_2_012329 as BUFx2_ASAP7_75t_L: as SLVT it took hold under 0.5 ps

signoff-top-10, as signoff-top-9, with the ``tsched_top:clocks`` row taken off
the pending list, since the clock slew passed in signoff-top-9::

   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
     fail pending/*: nothing fails under the pending row tsched_top:slack: remove the row
   PASS  gatesim      24 of 24 items passed, 893 s
   bash: line 1:  4042 Killed   signoff run signoff/tsched_top.toml -j 4 --out build/signoff/tsched_top --record

The kernel's out-of-memory killer stopped the run after its gate-level
simulation (the clean run's two top sign-off runs and a flat timing session
ran beside it; the first attempt had been stopped the same way at its
start), so it wrote no report and recorded nothing. Every group up to then
passed except the stale pending row. Its timing (``timing/func/*/sta.tsv``)::

   SS  worst max 0.006742   worst min 0.012789
   FF  worst max 0.130215   worst min 0.000538
   slew/func/SS: worst place7170/A 0.277048 ns (at most 0.32)
   IR: Percentage drop 1.35 % (VDD), 1.50 % (VSS)

The pending list was then brought to this state (the top's slack and clock
rows taken off), and the slack and clock groups ran again on their own
(``--only slack,clocks``, run signoff-top-10c)::

   PASS  slack        36 of 36 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 466 s
   slew/func/TT: 50.926 ps (at most 60); port_skew/func/SS/clk: 0.049501 ns (at most 0.05555)

The groups that the killed run did not reach ran as ``--only
drc,mutants,levels`` (run signoff-top-10b): ::

   PASS  mutants      2 of 2 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 2739 s
   OPEN  levels       0 of 1 items passed
   SIGNOFF PARTIAL tsched_top (not signed off): 2 passed; open: levels

So on eco-top-17 every sign-off group passes except levels (the partition's
mutants), over three runs rather than one.

Run clean-2: make signoff from a clean checkout (commit e81765f)
----------------------------------------------------------------

``make THREADS=8 signoff`` in a fresh clone of commit e81765f with an
empty build folder, 03:41 to 09:04 (5 h 23 min) (``build/signoff-logs``)::

   === part-build ended with status 0 after 3894 s
   === part-eco-build ended with status 0 after 2028 s
   === part-signoff ended with status 0 after 630 s
   === part-eco-signoff ended with status 0 after 681 s
   === top-build ended with status 0 after 11497 s      (route 5200 s, repair rounds 2702 and 2585 s)
   === top-signoff ended with status 1 after 2081 s
   === flat-timing ended with status 2 after 256 s
   === top-eco-signoff ended with status 1 after 3560 s
   === handoff ended with status 0
   signoff failures: review top-signoff top-eco-signoff flat-timing
   signoff: 19 passed, 4 failed

The four failed steps: the review's directed benches (V1 and V3, listed), the
two tops' sign-off runs (stale pending rows only, below), and flat timing at
the slow corner (below).

The partition's and the ECO partition's sign-off reports equal release-1's in
every figure but the simulator's run time (signoff-part-9 and
signoff-part-eco-5: OPEN on mutants only, setup +2.6 and +2.3 ps, hold +8.6
and +1.6 ps; ECO room 87.1 ps and 333.5 um^2). The top's routing did not
repeat release-1's (86.7 min against 69.8), and its repair rounds ran
(``build/tsched_top/logs``)::

   Cloned clkbuf_leaf_18_clk_regs for 4 of 20 sinks ... (round 1: 5 leaves cloned)
   SRAM trim: 5 pads                         (round 1)
   Hold mend: left u_port1/dep_ready, hold slack 5.0 ps, setup slack 7.1 ps   (round 2)
   SRAM trim: 3 pads                         (round 2)
   Hold pass 2: worst hold slack 2.7 ps      (the swap's fast session)
   Pass 5: worst setup slack 11.6 ps at u_port1/dep_ready

signoff-top-11 (the top)::

   FAIL  slack        36 of 37 items passed
     fail pending/*: nothing fails under the pending row tsched_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed
     fail pending/*: nothing fails under the pending row tsched_top:clocks: remove the row
   slew/func/TT: 51.449 ps (at most 60); port_skew/func/SS/clk: 0.050282 ns (at most 0.05555)
   PASS  drc          3 of 3 items passed, 2075 s
   figures: ... setup_slack_ns=0.011485 hold_slack_ns=0.000874 power_mw=224.55 ir_drop_pct=1.499
   SIGNOFF FAIL tsched_top (not signed off): 26 passed; failed: slack, clocks; open: levels

The top met setup (+11.5 ps) and hold (+0.9 ps) and every clock item from a
clean checkout; the verdict is FAIL only on the commit's stale pending rows.
The worst slew, 301.8 ps (``_34986_/A1``), passes with 18 ps to spare.

signoff-top-eco-5 (the ECO top)::

   FAIL  slack        36 of 37 items passed
     fail pending/*: nothing fails under the pending row tsched_top_eco:slack: remove the row
   FAIL  clocks       16 of 17 items passed
     fail pending/*: nothing fails under the pending row tsched_top_eco:clocks: remove the row
   SS worst max 0.011463; FF worst min 0.000885; IR 1.34 % and 1.49 %
   slew/func/TT: 51.449 ps (at most 60); port_skew/func/SS/clk: 0.050282 ns
   PASS  frozen       28 of 28 items passed
   PASS  drc          3 of 3 items passed, 3554 s
   SIGNOFF FAIL tsched_top_eco (not signed off): 27 passed; failed: slack, clocks; open: levels

Flat timing on clean-2::

   setup worst slack -19.3 ps, TNS -11628.3 ps      (slow)
   SRAM clock lead ahead of the top's mean, 8 SRAMs: min 87.3, mean 95.7, max 105.5 ps
   ready     registers of port 2: 1086, latency from the top's mean -4.7 to +20.1 ps   (slow)
   flat timing fast: PASS                           (hold +2.2 ps)
   ready     registers of port 1: 1086, latency from the top's mean +14.3 to +36.8 ps  (fast)

Why flat timing still misses at the slow corner
------------------------------------------------

On eco-top-14 (release2's folder), the worst flat path and sign-off's path on
the same input were read side by side. At the partition's ``dep_ready`` pin,
sign-off takes the slow view's setup arc, 14.3 ps (fall; 12.2 ps rise) after
the clock pin's early arrival. In flat timing, the same flop
(``u_port0/u_dsort.entry[111]``) needs the data 235.7 ps of internal path and
20.7 ps of setup after the pin, and its clock arrives 220.7 ps after the clock
pin at its early (derated) arrival: the arc that flat timing implies is
35.7 ps, 21.4 ps more than the view's. The view's arc is close to what the
partition's late clock insertion would give (about 12 ps), so the timing model
does not carry the 5% early derate of the partition's own 220 ps tree. The
rest of the difference is the budgets' reference: a partition register in flat
timing (late arrival 558.5 ps), a top register at sign-off (548.4 ps). So the
top's sign-off, which sees the partitions by their views, is about 21 ps more
optimistic than flat timing on paths into the partitions' registers at the
slow corner, and the port-ready input, which the partition closes at +2.6 ps
on its own budget, misses by about 20 ps in flat timing. Neither the views nor
the budgets were changed here. At the fast corner the views are the more
pessimistic: flat hold on the port-ready inputs read +0.5 ps and more where
sign-off read -0.8 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-8 (eco-top-14)
     - signoff-top-9 (eco-top-16)
     - signoff-top-10 (eco-top-17)
     - signoff-top-11 (clean-2)
   * - setup, slow corner (ps)
     - +12.4
     - +7.6
     - +6.7
     - +11.5
   * - hold, fast corner (ps)
     - -1.2 at 2 endpoints
     - -0.8 at 1 endpoint
     - +0.5
     - +0.9
   * - clock slew at the typical corner (ps, limit 60)
     - 61.6 at 3 pins
     - 50.9
     - 50.9
     - 51.4
   * - worst slew, slow corner (ps, limit 320)
     - 273.2
     - 277.0
     - 277.0
     - 301.8
   * - port skew (ps, limit 55.6)
     - 49.4
     - 49.5
     - 49.5
     - 50.3
   * - top SRAM lead, slow corner (ps, 100 +/- 20)
     - 94.8 to 129.5
     - 94.1 to 107.5
     - 94.1 to 107.5
     - 87.3 to 105.5
   * - flat setup, slow corner (ps)
     - -19.8
     - -20.3
     - -20.7
     - -19.3
   * - flat hold, fast corner (ps)
     - +1.0
     - +0.5
     - +0.5
     - +2.2

Layout picture
--------------

.. image:: pictures/tsched_top_eco17.png

Written by ``scripts/layout_picture.py`` from eco-top-17's
``build/tsched_top/6_final.odb``: release-1's placement (the crossbar in one
cluster, green), with both rounds' buffers, the 57 repeaters in the band over
the partitions and the seven SRAM clock pads.

.. image:: pictures/tsched_top_clean2.png

The same from clean-2's ``build/tsched_top/6_final.odb`` (commit e81765f):
its own placement and routing from a clean checkout.

What was not run
----------------

* The current commit's top has not been built by ``make``: clean-2 is at
  e81765f, and the later commits' round-2 changes were tried only on
  release-1's routing with eco-top-13's first round (which lacks the SRAM
  trim that the first round has had since e81765f).
* signoff-top-10 was stopped by the out-of-memory killer and recorded
  nothing; its groups are in three runs (the killed one, 10b and 10c).
  ``runs/signoff.csv`` holds clean-2's rows.
* The ECO top was not built on the trials.
* Neither the partition's timing views (the setup arc's missing internal
  derate) nor the port budgets were changed; flat timing stays failing at
  the slow corner.
