Release 1.0: make signoff from a clean checkout
===============================================

Run ``release-1``: ``make THREADS=8 signoff`` (``scripts/signoff.sh``) on a
clean clone of commit 96112e9, with an empty build folder, started at 16:31
and run on a machine of the same kind as the earlier records' (15 cores,
48 GB). Commit 96112e9 differs from the landed bd548d4 only in the sign-off
sequence: every ``signoff run`` now has ``--record``, and the ECO top's build
and sign-off run beside the base top's sign-off instead of after it. The RTL
is 0d45f20 and the flow that of bd548d4.

Steps and times
---------------

From the sequence's own log (``build/signoff-logs``)::

   === part-build ended with status 0 after 4294 s
   === part-eco-build ended with status 0 after 2111 s        (4 threads, beside the top)
   === part-signoff ended with status 0 after 627 s
   === part-eco-signoff ended with status 0 after 659 s
   === top-build ended with status 0 after 7596 s
   === top-eco-build ended with status 0 after 25 s
   === top-signoff ended with status 0 after 2052 s
   === scan-top ended with status 0 after 271 s
   === flat-timing ended with status 2 after 265 s
   === review ended with status 2 after 22 s
   === top-eco-signoff ended with status 0 after 3792 s
   === handoff ended with status 0 after 510 s
   signoff failures: review flat-timing
   signoff: 21 passed, 2 failed

The whole run took 4 h 30 min (16:31 to 21:01). ``make handoff`` wrote GDS,
LEF, netlist, SPEF, the SDC of both modes and Liberty at three corners for
both levels of both revisions (658 MB in ``build/handoff``).

The top's stages (``build/tsched_top/logs/times.log``)::

   == tsched_top 3_1_global: 96 s
   == tsched_top 3_3_detail: 187 s
   == tsched_top 4_cts: 444 s
   == tsched_top 5_route: 4480 s            (route-top-10)
   == tsched_top 5_2_eco: 2189 s            (eco-top-10)
   == tsched_top 5_6_vt_swap: 34 s
   == tsched_top 6_finish: 36 s

The steps that ended with status 2 are the project's flat timing, which fails
(below), and the design review's directed benches, of which V1 and V3 fail on
the frozen RTL as listed in ``signoff/pending``.

Partition
---------

The partition and its ECO came back to the last digit of signoff-part-7 and
signoff-part-eco-3 (the third repeat, the first at this commit)::

   SIGNOFF OPEN tsched_part (not signed off): 27 passed; open: mutants; ...
     setup_slack_ns=0.002621 hold_slack_ns=0.00857 ... power_mw=38.752            (signoff-part-8)
   eco patch: cells added and moved: 372 and 0, 372 against the limit of 400, within it
   Patch paths: worst setup slack 19.2 ps at the slow corner
   SRAM to eligible time: worst setup slack 115.1 ps at the slow corner
   SIGNOFF OPEN tsched_part_eco (not signed off): 28 passed; open: mutants; ...
     setup_slack_ns=0.002293 hold_slack_ns=0.001559 ... eco_cells=372             (signoff-part-eco-4)
   ECO ROOM PASS: 87.1 ps and 333.5 um^2

Both are open on the mutants row only (25 of 30, 26 needed).

Base top
--------

The top did not repeat route-top-9 of bd548d4, although its inputs and thread
count are the same: detailed routing began at 17,073 violations against
17,251, the tree stage inserted 124 hold buffers against 118, and global
route estimated setup +5.7 ps and hold -3.9 ps against +4.9 and -8.8. The
partition, built the same way, repeated exactly. The cause was not traced.
Detailed routing ended clean::

   [INFO DRT-0199]   Number of violations = 17073.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:08:29, elapsed time = 01:09:50, memory = 19360.54 (MB), peak = 22579.35 (MB)

The repair (eco-top-10) cloned five slow clock leaves, trimmed the trunk with
three pads and routed the whole level again::

   Trunk trim before, slow: registers 506.4, u_port0 527.2, u_port1 533.2, u_port2 513.9, u_port3 512.3 ps
   Trunk trim after, slow: registers 524.0, u_port0 527.2, u_port1 533.2, u_port2 529.3, u_port3 528.1 ps
   [INFO RSZ-0038] Inserted 201 buffers in 123 nets.
   [INFO RSZ-0032] Inserted 133 hold buffers.
   Took the wires off 33080 nets
   Detailed routing left 0 violations

signoff-top-6::

   OPEN  slack        33 of 36 items passed
     fail setup/func/SS: -0.005869 ns (at least 0), dep0_ready to u_port0/dep_ready; 3 of 17144 endpoints miss
     fail hold/func/FF: -0.006823 ns (at least 0), g_channel[3].channel_rate[15]$_DFF_P_/QN to
          u_xbar.g_port[3].u_queue.entry_payload[389]$_DFF_P_/D; 9 of 17144 endpoints miss
     fail hold/shift/FF: the same path; 9 of 11936 endpoints miss
   port_skew/func/SS/clk: 0.049614 ns (at most 0.05555), u_xbar.g_port[0].u_queue.entry_payload[194]$_DFF_P_/CLK at 0.5844, mean 0.5348
   slew/func/TT (clocks): 51.075 ps (at most 60)
   drop/VDD: 1.3504 % (at most 2); drop/VSS: 1.4993 % (at most 2)
   slew/func/SS (electrical): 0 pins over; worst 0.3084 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2046 s
   OPEN  levels       0 of 1 items passed (the partition's report says OPEN)
   SIGNOFF OPEN tsched_top (not signed off): 27 passed; open: slack, levels

Against signoff-top-5 the setup miss went from -9.6 to -5.9 ps and the hold
miss from -10.3 ps at 15 endpoints to -6.8 ps at 9; every other check passes,
and nothing fails outside the pending list, so the verdict is OPEN where
signoff-top-5's was FAIL.

Flat timing (``make check-flat-timing``) on this top::

   flat timing at the slow corner
   setup worst slack -3.9 ps, TNS -39.7 ps
   clk latency, top       5064 registers: min 486.2, mean 534.8, max 584.4 ps
   clk latency, u_port0   5319 registers: min 483.9, mean 504.1, max 530.0 ps, mean -30.6 ps from the top's
   ready     registers of port 0: 1086, latency from the top's mean -45.6 to -21.0 ps
   ready     registers of port 1: 1086, latency from the top's mean -37.3 to -12.7 ps
   flat timing slow: FAIL (1 misses)
   flat timing at the fast corner
   hold worst slack -6.8 ps, TNS -38.0 ps
   ready     registers of port 0: 1086, latency from the top's mean -11.6 to +10.9 ps
   ready     registers of port 1: 1086, latency from the top's mean -4.2 to +18.4 ps
   flat timing fast: FAIL (1 misses)

What the flat reports show about the setup miss
-----------------------------------------------

The port registers sit within 30 ps of the top's mean at the fast corner
(-13.5 to +18.4 ps) but 13 to 46 ps early at the slow corner. The trunk trim
judges the partitions by the pin arrival at the top plus the latency that the
partition's view notes (254.3 ps slow, 154.8 ps fast); at the slow corner that
sum put the partitions at -7 to +1 ps from the registers' mean after the
first round, where the flat netlist puts them 20 to 30 ps earlier. So the view's
slow latency does not match the flat timer's for the same registers, and the
trim balances against the wrong figure at that corner. Not yet traced further.

The worst flat setup path (``slow_ready.rpt``) counts the 720 ps input budget
from the budgets' reference register ``u_port1/late_limit[7]`` at its late
arrival (546.8 ps) and captures at ``u_port0/u_dsort.entry[112]`` at its early
arrival (460.7 ps), with no reconvergence credit, since an input delay shares
no clock path with the capture. The trunk from ``clk`` to ``trunk_west_2``,
285 ps that both clock paths share, therefore costs its whole late-to-early
derate spread. The same port's hold at the fast corner has +3.7 ps (port 0)
and -3.8 ps (port 1, flat only). Together the two slacks are about zero on
the same port, so a pad on one partition's clock pin moves the miss from
setup to hold and does not close it. The two ends are different registers
(the far ``entry[112]`` for setup, the near ``entry[807]`` for hold), and
only the partition, which is frozen, can delay the near ones alone.

Layout picture
--------------

.. image:: pictures/tsched_top_v1.png

Written by ``scripts/layout_picture.py`` from release-1's
``build/tsched_top/6_final.odb``: flow-table SRAMs (dark, north) in pairs,
partitions (dark, south), crossbar flops green, enqueue channel flops purple,
register port flops cyan, other cells grey. The crossbar still sits in one
cluster in the middle of the strip (class 2 of the closure issue, unchanged).

Trial eco-top-11: a second repair round on release-1's first round
-------------------------------------------------------------------

A scratch copy of release-1's ``5_eco_1.odb`` and its extraction
(``5_eco_1.spef``) took a second round of ``flow/eco.tcl`` at four threads,
with the trunk trim run again and only the changed nets routed (the settings
that ``flow/tsched_top.eco.tcl`` now gives for ``ECO_ROUNDS=2``). It ran beside
release-1's sign-off; its first start was ended by the kernel for memory
beside the two sign-off runs, and the second was started with the trial marked
to be ended first::

   Trunk trim before, slow: registers 534.8, u_port0 527.7, u_port1 536.0, u_port2 533.1, u_port3 531.7 ps
   Trunk trim: BUFx12f_ASAP7_75t_L ahead of u_port0/clk (u_port0_trunk_trim_2_012098), 34.8 ps from the registers' mean in all
   Trunk trim after, slow: registers 534.3, u_port0 543.5, u_port1 536.0, u_port2 532.2, u_port3 530.9 ps
   [INFO RSZ-0038] Inserted 26 buffers in 22 nets.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   Hold mend: left u_port0/dep_ready, hold slack 1.0 ps, setup slack 23.7 ps
   Hold mend: left u_port1/dep_ready, hold slack 1.9 ps, setup slack 16.9 ps
   Took the wires off 37 nets
   [INFO DRT-0199]   Number of violations = 728.
   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 146.
   ... 132 from there to the 64th iteration
   [ERROR FLW-0026] Detailed routing left 132 violations, above 0

The 132 violations (101 shorts, 25 end-of-line keep-outs) lie at y = 120 to
150 um, just above the partitions' north edge at 116.8 um, and 9 at 233 um;
most are between the repair's new nets and ``port_payload`` nets into the
partitions, the same rows where the first round's incremental route stopped
in eco-top-4 to eco-top-7. So the incremental route cannot take even 37 new
nets there, and the second round would have to route the whole level again,
which again moves the wires that its trim and hold repair were timed on. The
trial stopped there, before extraction, so it gives no sign-off figures.

The round's own timing confirms the port-ready window: after the pad on
``u_port0/clk`` the flow read setup +23.7 ps and hold +1.0 ps on
``u_port0/dep_ready`` (placement estimates for the changed nets), so the pad
bought setup at the cost of hold on the same pin.

The flow keeps one round at the top (``ECO_ROUNDS ?= 1``). The trial's
settings were ``eco(reroute_all_rounds) {1}``; the project's settings for
``ECO_ROUNDS=2`` are now those of eco-top-12 below.

What the next run should change
-------------------------------

* The rows over the partitions' north edge are full after the first routing,
  so any repair that adds nets there needs the whole level routed again. Room
  there (a wider band between the SRAM row and the partitions, or the
  crossbar's queues placed over their own partitions, class 2) comes before a
  second round can route incrementally.
* The port-ready path has its setup and hold within a few ps of each other
  at the top; the trim should weigh the slow corner's setup and the fast
  corner's hold of that path rather than the mean latency, and the view's
  slow latency should be checked against the flat timer's first.

Trial eco-top-12: the second round with the whole level routed again
--------------------------------------------------------------------

The same second round on another copy of release-1's first round, with the
whole level routed again in the second round as well (8 threads, 2,116 s for
the round). It made the same trim pad, 26 slew buffers and 20 hold buffers,
and routed clean::

   Took the wires off 33422 nets
   [INFO DRT-0199]   Number of violations = 16505.      (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 14.0     worst slack min -2.0        (the flow's extraction; eco-top-10 had 9.1 and -6.8)

``signoff run --only slack,clocks,electrical`` with a scratch configuration
that points at the trial's database (not in the repository; the GDS merge of
the finish stage did not run in the scratch folder, so no layout checks)::

   fail setup/func/SS: -0.00073 ns (at least 0), dep3_ready to u_port3/dep_ready; 2 of 17144 endpoints miss
   figures: period_ns=1.111 setup_slack_ns=-0.00073 hold_slack_ns=0.005436
   fail slew/func/FF: 7 pins over; worst _34912_/A1 0.3229 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

Flat timing on it: setup -4.5 ps at the slow corner (TNS -89.5 ps), hold
-3.0 ps at the fast corner (TNS -4.7 ps); port registers -41.0 to -4.1 ps from
the top's mean at the slow corner, -2.1 to +20.6 ps at the fast corner.

So the second round with the whole level routed again closes the top's hold in
sign-off (+5.4 ps against -6.8 ps) and brings setup to -0.7 ps at 2 endpoints,
but leaves 7 pins 2.9 ps over the slew limit at the fast corner, which the
first round had met. ``make ECO_ROUNDS=2 tsched_top`` now gives these settings
(``flow/tsched_top.eco.tcl``); the default stays one round until a full run
with the finish stage and sign-off confirms it.
