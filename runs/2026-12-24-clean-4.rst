Run clean-4: the port-ready tree by default, the partition's full reroute and the late sorter clock
===================================================================================================

Session of 2026-12-23 to 24, on a new machine with an empty build folder.
Commit 4d165ea made the planned port-ready tree the default (``FANOUT_TREES=1``)
on run tree-4's figures, and ``make THREADS=8 signoff`` was started from a
clean checkout of it (run clean-4). The partition stopped in its repair round,
so the session went on by hand from clean-4's build: the round's routing was
fixed (7a7a26e), the partition was finished and signed off, the top was taken
to its clock tree stage on it, and a late clock for the deadline sorter was
tried (late-1), built (late-2, commit 9915ada) and taken out again
(a2f97db). No level was signed off.

Runs
----

All runs are at 8 threads unless said. Synthesis ran in clean-4 itself; later
runs copy clean-4's synthesized netlists and stages, whose stamps are the same.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - clean-4
     - 4d165ea
     - ``make THREADS=8 signoff`` from a clean checkout
     - partition placed, clock tree stage -2.4 ps setup and +7.9 ps hold
       (flow), routed with 0 violations in 38.9 min; the repair round's
       incremental routing stopped with DRT-1231 in each of its three
       attempts, so every later step failed (2 of 23 steps passed)
   * - clean-4, neighbours
     - 55f40f2
     - the round again, with the wires also taken off the signal nets of the
       372 cells beside the 66 changed ones (1,060 nets)
     - the same three pins stopped the first three attempts; the fourth
       ended at 970 violations after 64 iterations. Reverted in 7a7a26e
   * - clean-4, full reroute
     - 7a7a26e
     - the partition's round routes all 41,078 signal nets again on their
       guides (``eco(reroute_all)``), then the threshold swap and the views
     - 0 violations, 31.5 min for the round; flow setup -47.6 ps after the
       round (``scan_en`` through a delay cell), -0.7 ps after the swap;
       hold +9.8 ps
   * - signoff-part-12
     - 7a7a26e
     - ``signoff run`` on that partition
     - SIGNOFF FAIL: setup -2.1 ps (``scan_en`` to the clock gate of
       eligibility bank 1), hold +9.8 ps, open on mutants; 26 items passed
   * - clean-4 top
     - 7a7a26e
     - the top on that partition's derated views, to the clock tree stage
     - ``dep0_ready`` to ``dep3_ready`` -10.0 to -10.3 ps setup at the slow
       corner (topdv on fix-1's partition: -34.5 ps), hold +8.0 ps, 3,163 hold
       buffers; stopped during routing to free the machine for late-2
   * - late-1
     - 9915ada's ``flow/cts.tcl``, 4 threads
     - clean-4's placement through the tree stage with one BUFx4 ahead of the
       deadline sorter's clock gate
     - the sorter's 1,080 registers at 320.3 ps against a mean of 302.0 ps
       (without: 290.3 against 296.1); flow setup +2.2 ps, hold +7.1 ps
       (the same stage without the buffer at 4 threads: -0.2 and +7.1 ps)
   * - late-2
     - 9915ada
     - the partition from clean-4's placement with the late sorter clock
     - routed with 0 violations, -0.7 ps after the round's full reroute,
       +11.5 ps after the threshold swap (flow); signoff-part-13: setup
       +13.8 ps, hold +7.9 ps, SIGNOFF OPEN on mutants only. The top on it
       to its clock tree stage: ``dep0_ready`` to ``dep3_ready`` -39.1 to
       -39.5 ps; stopped during routing

Log excerpts
------------

Clean-4's repair round (``5_2_eco.log``), the same pins in the same order in
both tries::

   [ERROR DRT-1231] Pin u_esort.bank\[0\].u_bank.deadline\[145\]$_DFF_P_/SE does not have access point
   Attempt 1 stopped; took the wires off 1 of 163 nets to route again
   [ERROR DRT-1231] Pin u_elig.u_valid.counts\[81\]$_SDFFE_PN0P_/SI does not have access point
   Attempt 2 stopped; took the wires off 1 of 164 nets to route again
   [ERROR DRT-1231] Pin u_elig.u_valid.counts\[70\]$_SDFFE_PN0P_/SI does not have access point
   Error: eco.tcl, 415 DRT-1231

With the neighbours' nets (55f40f2)::

   Took the wires off the signal nets of 372 cells beside the changed ones
   Attempt 3 stopped; took the wires off 1 of 1096 nets to route again
   [INFO DRT-0199]   Number of violations = 970.
   Detailed routing left 970 violations

With the full reroute (7a7a26e), and the path that the round left::

   Took the wires off 41078 nets
   Detailed routing left 0 violations
     600.0  878.4 v input external delay
      30.6  910.7 v input399/Y (BUFx8_ASAP7_75t_SL)
     239.6 1150.4 v hold7160/Y (HB4xp67_ASAP7_75t_L)
     -47.6   slack (VIOLATED)

Signoff-part-12::

   FAIL  slack        35 of 36 items passed, 425 s
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_esort.bank[1].u_bank.u_clock_gate.u_cell
    55   71.3606    0.0355    0.0334    1.0844 v wire7154/Y (BUFx24_ASAP7_75t_SL)
                    0.1523    0.0497    1.1342 v u_esort.bank[1].u_bank.u_clock_gate.u_cell/SE (ICGx1_ASAP7_75t_L)
                                       -0.0021   slack (VIOLATED)
   SIGNOFF FAIL tsched_part (not signed off): 26 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's clock tree stage on it (``4_cts.log``)::

                      576.3  576.3   clock network delay (propagated)
                      720.0 1296.3 v input external delay
     1    2.3    9.1   17.6 1316.9 v input11/Y (BUFx6f_ASAP7_75t_SL)
                 9.1    0.4 1317.3 v u_port0/dep_ready (tsched_part)
                      258.6 1369.6   clock network delay (propagated)
                      -29.7 1306.9   library setup time
                             -10.3   slack (VIOLATED)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - fix-1 (c98baa7)
     - clean-4 (7a7a26e)
     - late-2 (9915ada)
   * - partition setup, flow, after the swap
     - +4.6 ps
     - -0.7 ps
     - +11.5 ps
   * - partition setup, sign-off
     - +2.6 ps (``dep_ready``)
     - -2.1 ps (``scan_en`` to a clock gate)
     - +13.8 ps
   * - partition hold, sign-off
     - +8.6 ps
     - +9.8 ps
     - +7.9 ps
   * - top ``dep_ready`` setup at its clock tree stage, derated views
     - -34.5 ps (topdv)
     - -10.3 ps
     - -39.5 ps
   * - partition die area
     - 15,017 um^2
     - 15,017 um^2
     - 15,017 um^2

Picture: ``runs/pictures/tsched_part_late2.png``, late-2's finished
partition, whose cells sit where clean-4's do (the same placement): flow-state SRAMs dark under the north edge, eligibility logic blue,
eligibility sorter amber, deadline sorter red above the south pins, other
cells grey.

Causes and decisions
--------------------

* The repair round's incremental routing. With the tree, the round changed
  66 cells and left the other nets' wires in place; the router then stopped on
  the scan pins of three unchanged flops whose nets kept their wires, one a try
  and the same three each time, although pin access had found an access point
  for every pin (``#stdCellPinNoAp = 0``). Taking the wires off the nets of the
  cells beside the changed ones did not reach those flops and left 970
  violations. Routing every signal net again on its guides, as the top's rounds
  do, routed clean in 31.5 min. It costs setup, since the round's repairs were
  sized on the old wires: the worst path after it went through a delay cell
  that the round's hold repair had put on the ``scan_en`` trunk (239.6 ps), and
  the threshold swap took it back to -0.7 ps. Why the router lost those pins
  was not traced.
* The partition's sign-off miss moved from ``dep_ready`` to ``scan_en``: the
  functional-mode budget of the scan enable (600 ps in, counted from the
  registers' mean) against the clock gates of the eligibility banks, whose
  clock pins sit ahead of the registers' tree. The last buffer of the path
  drives 55 loads and 71.4 fF, 49.7 ps of wire to the gate. Not mended in this
  session.
* The top's view of ``dep_ready`` improved by 24 ps with the tree, from -34.5
  to -10.3 ps. The path at the top is the port, one buffer of 17.6 ps and the
  partition's pin, so the rest has to come from the partition. The deadline
  sorter's registers, which take ``dep_ready`` through the last mux, were
  clocked 6 ps ahead of the partition's mean; delaying their clock gate puts
  that margin where the window is short. Its cost falls on the paths out of
  the sorter into other registers and on the departure outputs (273.0 ps of
  setup slack at the tree stage in late-1), and on port-ready hold at the
  fast corner, where the sorter moved 15.2 ps later.
* Late-2 shows why this does not work at the top. The partition signed off
  its timing, and its view's setup check on ``dep_ready`` fell from 29.7 to
  12.1 ps. But the top's tree stage balances its own registers to the
  partition's port registers' latency from the view, and the sorter's
  registers are port-ready registers, so that latency went from 255.1 to
  283.5 ps and the top's registers' mean followed it: the port-ready inputs'
  reference rose from 576.3 to 622.1 ps, the partition's clock pin stayed at
  258.6 ps, and the top read -39.5 ps against -10.3 ps. Under the rule that
  the port registers sit within 30 ps of the top's mean, skew on them cannot
  widen the window. Commit a2f97db takes the late clock out; the flow is
  7a7a26e's again, whose partition misses its sign-off by 2.1 ps on
  ``scan_en``.

Top clock tree stage on late-2 (``4_cts.log``)::

   Partition port registers' clock latency: 283.5 ps slow, 171.6 ps fast
   Registers' mean 583.6 ps, partition port registers' 579.3 ps
                      622.1  622.1   clock network delay (propagated)
                      258.6 1369.6   clock network delay (propagated)
                      -12.1 1324.5   library setup time
                             -39.5   slack (VIOLATED)

* The tree stage's own estimate of the sorter's lag (14.2 ps before the
  buffer, 38.7 ps after) is about 20 ps above the one read at the end of the
  stage, since the other registers read earlier before the stage's
  legalization and repair than after them. The target of 35 ps is set on
  that estimate; the cause of the 20 ps was not traced.

Not done
--------

* No top was built to the end; the top's figures in the README are still
  clean-3's (991a523).
* Flat timing was not run, since no top netlist of this session was routed.
* ``make signoff`` from a clean checkout at the last commit was not run; its
  partition alone takes about 80 min and the top about 4 h more.
* The ECO partition and ECO top were not built.
