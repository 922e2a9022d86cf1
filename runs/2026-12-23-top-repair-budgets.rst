Top repair on sign-off's port budgets and midway clock arrival
==============================================================

Runs ``eco-top-13`` (the top's repair in two rounds, at commit 961b9a7, eight
threads) and ``signoff-top-7``, on the build folder of release-1, whose
partition and top stages up to detailed routing (route-top-10) kept their
inputs: ``make THREADS=8 tsched_top`` ran the partition's repair again, since
the repair's scripts changed, and it came back to the same database (the
stamps of its finish stage and of its views did not change), then the views
again (``flow/views.tcl`` changed) and the top's repair. This is not a clean
checkout: the top's routing is release-1's route-top-10.

What the three causes were
--------------------------

Three causes were found on release-1's databases and on the trial eco-top-12
(record "Release 1.0: make signoff from a clean checkout") before this run.

1. The repair timed the port budgets from another reference register than
   sign-off. The SDC picks the budgets' reference (``at_mean_arrival``) from
   the delays timed when it is read. Sign-off reads the extracted wires
   first; the repair, extraction and threshold-swap sessions read the SDC
   first, on unannotated wires. On eco-top-12 the flow's reference arrived
   14.8 ps earlier than sign-off's, and the flow read +14.0 ps on
   ``u_port3/dep_ready`` where sign-off read -0.7 ps. Read in sign-off's
   order, the flow read +1.7 ps there (the remaining 2.4 ps: the flow picks
   its reference over two corners, sign-off over one)::

      u_port0 setup 13.2 hold 7.3
      u_port1 setup 4.0 hold 10.9
      u_port2 setup 2.4 hold 16.3
      u_port3 setup 1.7 hold 17.0

2. The trunk trim balanced the partitions' late arrival against the
   registers' midway arrival. Once the SDC is read, its helper's
   ``mean_clock_arrival`` (midway between early and late, as sign-off's port
   skew and the flat check measure) takes the place of the flow's own, which
   the trim called for the registers; the partitions were the clock pin's
   late arrival plus the view's late latency. A flat session on release-1's
   final databases (scratch script, not kept) read::

      u_port0 clk pin max 270.1 min 237.1; ready regs max 532.4 min 461.4; internal max 262.4 min 224.2
      u_port1 clk pin max 277.8 min 244.3; ready regs max 541.1 min 469.3; internal max 263.3 min 225.1
      top regs 5064 max 570.5 min 499.0

   so the top's registers sit at 534.8 ps midway and the partitions' port
   registers at 497 to 505 ps, 30 to 38 ps early, while the trim had seen
   them within 8 ps late-against-midway. This is the slow corner's -45.6 to
   -12.7 ps of the flat check. At the fast corner the two errors nearly
   cancel, which is why that corner was within 30 ps.

3. The second round's whole reroute moved wire-bound slews by up to a fifth:
   the far pins of a 66-load net (``place7098``, BUFx10) read 268.7 ps on the
   first round's wires, under the 288 ps that a 10% margin repairs, and
   322.9 ps after the second round's routing. Its driver reads 81 ps, so
   the edge is the wire's.

Changes (commits 1f9a4c1 and 961b9a7)
-------------------------------------

* ``flow/eco_wires.tcl``: the top's repair, extraction and threshold-swap
  sessions read the extracted wires, then the SDC
  (``eco(constraints_after_wires)``). The partition keeps the old order: its
  flow figures agree with sign-off's within 2 ps (release-1: 4.6 and 8.6 ps
  against 2.6 and 8.6 ps), and a change to its repair rebuilds the top.
* ``flow/views.tcl`` also notes the port registers' latency midway between
  early and late (slow 235.8 ps against 254.3 ps late), which only the top's
  repair reads; ``flow/trunk_trim.tcl`` takes the registers' mean, the
  partitions' clock pins and that latency all midway, with the SDC helper's
  own measure.
* The second round repairs slew to a 20% margin (``eco(later_slew_margin)``).
* ``flow/vt_swap.tcl``: a clock balance that swaps the flavour of the buffers
  that drive a partition's clock pin alone, or head the registers' tree,
  while the lesser of the level's worst setup and hold slack is under 6 ps,
  and a slew step that swaps the LVT drivers of pins within 2% of the limit
  to SLVT.
* The top takes two repair rounds by default (``ECO_ROUNDS_tsched_top``).

On copies of release-1's databases, before the run: the threshold swap with
the clock balance on eco-top-12's second round read setup 7.8 ps and hold
6.6 ps (from 1.7 and 7.3 ps), by ``register_tree_pad_0`` and u_port0's trim
pad to SLVT; the slew step took the 66-load net's worst pin from 322.9 to
321.1 ps only, so the wider repair margin carries that fix. The midway trim
alone on release-1's first round moved the partitions from -42 to -34 ps to
-9 to 0 ps of the registers' mean at the slow corner and to +9 to +16 ps at
the fast corner, with five pads; ``dep_ready`` then read setup +27.5 to
+35.6 ps and hold -5.1 to +3.3 ps ahead of the round's hold repair.

Run eco-top-13: two repair rounds (make, commit 961b9a7)
--------------------------------------------------------

``make THREADS=8 tsched_top`` in release-1's build folder. The partition's
repair ran again (its scripts' content changed) and came back the same (the
stamps of its finish stage did not change); its views ran again (views.tcl
changed), with the same Liberty and LEF and the new midway latency (slow
235.8 ps, typical 177.5 ps, fast 144.0 ps). The top's stages
(``build/tsched_top/logs``)::

   == tsched_top 5_2_eco: 2290 s           (round 1)
   Trunk trim before, slow: registers 506.4, u_port0 492.1, u_port1 497.9, u_port2 479.5, u_port3 478.0 ps
   Trunk trim after, slow: registers 506.2, u_port0 507.0, u_port1 494.6, u_port2 502.4, u_port3 501.3 ps
   Trunk trim after, fast: registers 306.8, u_port0 323.4, u_port1 317.8, u_port2 317.5, u_port3 316.6 ps
   [INFO RSZ-0038] Inserted 201 buffers in 123 nets.
   [INFO RSZ-0032] Inserted 140 hold buffers.
   Took the wires off 33080 nets; Number of violations = 15945 (first iteration) ... 0
   worst slack max 6.6     worst slack min -7.2            (extraction of round 1)
   == tsched_top 5_4_eco: 2080 s           (round 2)
   Trunk trim before, slow: registers 515.1, u_port0 509.9, u_port1 500.6, u_port2 505.4, u_port3 504.1 ps
   Trunk trim: BUFx12f_ASAP7_75t_L ahead of u_port1/clk (u_port1_trunk_trim_2_012143)
   [INFO RSZ-0038] Inserted 56 buffers in 42 nets.            (20% slew margin)
   [INFO RSZ-0032] Inserted 16 hold buffers.
   Hold mend: buffered u_port1/dep_ready, hold slack -6.9 ps, setup slack 38.2 ps
   Took the wires off 33431 nets; Number of violations = 16066 (first iteration) ... 0
   worst slack max 10.8    worst slack min -2.9            (extraction of round 2)

The threshold swap of that commit tried the clock balance and swapped
nothing (the worst hold, -2.9 ps on ``channel_rate`` into a port queue's
payload, lies under no partition clock), and the slew step swapped 8
drivers. No pin was over the slew limit after the second round's routing.

signoff-top-7 and signoff-top-eco-4 (on eco-top-13)
---------------------------------------------------

``signoff run signoff/tsched_top.toml -j 8 --record`` and the ECO top's
(``make tsched_top_eco``, then ``-j 4``) side by side::

   OPEN  slack        34 of 36 items passed
     fail hold/func/FF: -0.004426 ns (at least 0), dep3_ready to u_port3/dep_ready; 5 of 17144 endpoints miss
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 63.212 ps (at most 60), g_channel[0].u_enq.table_data[27]$_DFF_P_/CLK; 3 of 5156 pins over
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1821 s
   figures: ... setup_slack_ns=0.008407 hold_slack_ns=-0.004426 ... power_mw=224.51
   SIGNOFF FAIL tsched_top (not signed off): 26 passed; failed: clocks; open: slack, levels
   SIGNOFF FAIL tsched_top_eco (not signed off): 27 passed; failed: clocks; open: slack, levels

Setup is met at the top for the first time in sign-off (+8.4 ps, from -5.9
ps in signoff-top-6); the hold miss moved from the port queues to the
port-ready input of u_port3 (-4.4 ps at 5 endpoints); the slew of 3 clock
pins at the typical corner (63.2 ps, 71.2 ps at the slow corner) is new: the
clock leaves are split only in the first round, and the second round's
routing slowed one of them. Everything else passes as in signoff-top-6.

Flat timing on eco-top-13 (``make check-flat-timing``, 3 threads)::

   setup worst slack -23.8 ps, TNS -13538.8 ps      (slow; dep0_ready into u_port0)
   hold worst slack 7.0 ps                          (slow)
   ready     registers of port 0: 1086, latency from the top's mean -9.9 to +14.8 ps     (slow)
   ready     registers of port 1: 1086, latency from the top's mean -1.6 to +23.1 ps     (slow)
   ready     registers of port 3: 1086, latency from the top's mean -5.3 to +19.3 ps     (slow)
   hold worst slack -2.9 ps, TNS -8.8 ps            (fast; channel_rate into entry_payload[399])
   ready     registers of port 0: 1086, latency from the top's mean +9.1 to +31.5 ps     (fast)
   ready     registers of port 1: 1086, latency from the top's mean +16.4 to +38.8 ps    (fast)

The port registers now sit within 30 ps of the top's mean at the slow corner
(from -45.6 to -12.7 ps), and 1.5 to 8.8 ps beyond it at the fast corner: a
pad's delay at the fast corner is about 60% of the slow one, and the
partitions' own port registers spread over 22 to 25 ps, so both corners fit
only with the mean within a few ps at both. The flat setup of the port-ready
inputs got worse (-23.8 ps against -3.9 ps): in a flat session the budgets'
reference is the register nearest the mean of all 26,340 registers, of which
21,276 are the partitions'. With the partitions later, that reference is a
partition register 7.6 ps after the top's mean at its midway arrival
(``u_port2/u_elig.stage1_product_low[13]``, late arrival 558.0 ps), where
sign-off, which sees the partitions by their views, takes a top register at
the top's mean; the flat check and sign-off therefore budget the same input
from different clocks. Not resolved here.

Run eco-top-14: the threshold swap in three sessions (by hand, commit 761d41a)
-----------------------------------------------------------------------------

On a copy of eco-top-13's folder (``5_eco_2.odb`` and its extraction), the
top's swap ran as the Makefile's recipe of commit 761d41a gives it, by hand,
since the eco stage's stamp covers the swap script and make would have routed
both rounds again (``build/tsched_top/logs``)::

   == tsched_top 5_6_vt_balance: 172 s
   Clock balance: setup 10.8 ps, hold -2.9 ps (start)
   Clock balance: swapped clkbuf_3_7_0_u_xbar.g_port\[3\].u_queue.g_entry\[4\].u_gate.gated_clk from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   ... 7 swaps: three payload leaves and two above them, u_port3's trim pad and its trunk leaf
   Clock balance: setup 10.8 ps, hold 0.4 ps
   Clock slew: swapped clkbuf_leaf_18_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   == tsched_top 5_7_vt_hold: 20 s         (fast corner alone, the SDC read afresh)
   Hold pass 1: worst hold slack -2.0 ps
   Hold: swapped input12 from BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L
   Hold: swapped input14 from BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L
   Hold pass 2: worst hold slack -1.2 ps; no SLVT cell on the paths under the margin can slow down
   == tsched_top 5_8_vt_setup: 34 s
   Pass 1: worst setup slack 7.9 ps at u_port0/dep_ready
   worst slack max 11.2    worst slack min -1.2
   == tsched_top 6_finish: 34 s

The clock balance's own session read hold +0.4 ps, and the fresh session at
the fast corner -2.0 ps: the SDC's reference register moves with every clock
swap, which is why the steps now run in sessions of their own.

signoff-top-8 (on eco-top-14)
-----------------------------

``signoff run signoff/tsched_top.toml -j 10 --record`` in a folder that holds
a copy of eco-top-14's top and links to release-1's partition and its report::

   OPEN  slack        34 of 36 items passed
     fail hold/func/FF: -0.001168 ns (at least 0), dep3_ready to u_port3/dep_ready; 2 of 17144 endpoints miss, by 0.002259 ns in all
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 61.625 ps (at most 60), g_channel[0].u_enq.table_data[27]$_DFFE_PP_/CLK; 3 of 5156 pins over
   port_skew/func/SS/clk: 0.049418 ns (at most 0.05555)
   slew/func/SS (electrical): 0 pins over; worst place7170/A 0.2732 ns (at most 0.32)
   drop/VDD: 1.3504 % (at most 2); drop/VSS: 1.4993 % (at most 2)
   PASS  drc          3 of 3 items passed, 1459 s
   figures: ... power_mw=224.52 period_ns=1.111 setup_slack_ns=0.012369 hold_slack_ns=-0.001168
   SIGNOFF FAIL tsched_top (not signed off): 26 passed; failed: clocks; open: slack, levels

The run's pending list (commit 761d41a) had no row for the clock slew, so the
verdict is FAIL; the list now has one (``tsched_top:clocks``).

Flat timing on eco-top-14::

   setup worst slack -19.8 ps, TNS -13391.2 ps      (slow; port-ready inputs of all four partitions)
   ready     registers of port 0: 1086, latency from the top's mean -9.6 to +15.0 ps    (slow)
   ready     registers of port 3: 1086, latency from the top's mean -13.2 to +11.4 ps   (slow)
   flat timing fast: PASS                           (hold +1.0 ps)
   ready     registers of port 1: 1086, latency from the top's mean +16.5 to +38.9 ps   (fast)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-6 (release-1)
     - signoff-top-7 (eco-top-13)
     - signoff-top-8 (eco-top-14)
   * - setup, slow corner (ps)
     - -5.9 at 3 endpoints
     - +8.4
     - +12.4
   * - hold, fast corner (ps)
     - -6.8 at 9 endpoints
     - -4.4 at 5 endpoints
     - -1.2 at 2 endpoints
   * - clock slew at the typical corner (ps, limit 60)
     - 51.1
     - 63.2 at 3 pins
     - 61.6 at 3 pins
   * - worst slew, slow corner (ps, limit 320)
     - 308.4
     - pass
     - 273.2
   * - port skew (ps, limit 55.6)
     - 49.6
     - pass
     - 49.4
   * - flat setup, slow corner (ps)
     - -3.9
     - -23.8
     - -19.8
   * - flat port registers, slow corner (ps from the top's mean)
     - -45.6 to -12.7
     - -9.9 to +23.1
     - -13.2 to +23.3
   * - flat port registers, fast corner
     - -13.5 to +18.4
     - +9.1 to +38.8
     - +7.7 to +38.9

Layout picture
--------------

.. image:: pictures/tsched_top_eco14.png

Written by ``scripts/layout_picture.py`` from eco-top-14's
``build/tsched_top/6_final.odb``: the same placement as release-1 (the
crossbar in one cluster), with the two rounds' buffers.

What was not run
----------------

The ECO top was not built or signed off on eco-top-14 (signoff-top-eco-4 is on
eco-top-13). The partitions were not signed off again: their databases did
not change. No clean-checkout ``make signoff`` of these commits was run.

What the next run should change
-------------------------------

* Split slow clock leaves in the last repair round too, or route the clock
  nets first in its reroute, so that the last routing cannot leave a leaf
  over 60 ps at the typical corner.
* The last 1.2 ps of hold at ``dep3_ready`` needs a delay on the input path
  ahead of the last routing (the hold mend of the second round at a wider
  margin), since the swap has no further move with LVT and SLVT loaded.
* Decide which reference the flat check's port budgets should take: the mean
  of the top's registers, as sign-off sees the level, or of all registers;
  the two differ by 7.6 ps here and the port-ready window is narrower.
