The top's last repair round: leaf split, SRAM lead, slow partition inputs and hold
================================================================================

Trials ``eco-top-15``, ``eco-top-16`` and ``eco-top-17`` and sign-off runs
``signoff-top-9`` and ``signoff-top-10``, all on copies of eco-top-13's first
repair round (release-1's routing, route-top-10, record "Top repair on
sign-off's port budgets and midway clock arrival"), run by hand with the
Makefile's commands at six threads, since ``make`` would have routed the first
round again; and run ``clean-2``, ``make THREADS=8 signoff`` from a clean
checkout of commit e81765f. None of these is SIGNOFF PASS.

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

SIGNOFF_TOP_10

Run clean-2: make signoff from a clean checkout (commit e81765f)
----------------------------------------------------------------

CLEAN_2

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

BEFORE_AFTER

Layout picture
--------------

.. image:: pictures/tsched_top_eco17.png

Written by ``scripts/layout_picture.py`` from eco-top-17's
``build/tsched_top/6_final.odb``: release-1's placement (the crossbar in one
cluster, green), with both rounds' buffers, the 57 repeaters in the band over
the partitions and the seven SRAM clock pads.

What was not run
----------------

NOT_RUN
