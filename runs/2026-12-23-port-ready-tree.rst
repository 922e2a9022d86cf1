Port-ready fan-out tree and the top's hold round
================================================

Session of 2026-12-23, evening. Two fixes were tried: a planned fan-out tree
with wider budgets for the partition's ``dep_ready`` input, against the flat
miss on the port-ready window (class 1 and 5 of the closure issue), and a hold
round on the top's routed database after its last full routing (class 4). The
tree and the budgets were not kept; the hold round was. No level was signed
off in this session, and no top was built to the end.

Runs
----

All builds are ``make`` in a fresh clone of the named commit, with the
synthesized netlists copied from run fix-1 (same RTL and synthesis script),
at 8 threads unless a trial says otherwise. Trials are single stages run by
hand in a scratch folder, at 4 threads unless said.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - topdv
     - 14a11f0
     - the top on fix-1's partition with the derated views, to the clock
       tree stage
     - ``dep0_ready`` setup -34.5 ps at the slow corner after the stage's
       repair (the view's setup check 36.8 ps), hold +5.1 ps; stopped during
       routing
   * - tree trials
     - c81b979 and before
     - the tree on fix-1's stitched placement (770 / 0 ps)
     - see the table below
   * - tree-1
     - c81b979
     - partition, tree and budgets 790 / -20 ps
     - placement -57.8 ps (TNS -21,140.0); clock tree stage -43.4 ps after
       its repair; stopped
   * - tree-2
     - 12a6f1d
     - partition, tree with one stage for early loads, 790 / -20 ps
     - clock tree stage -5.3 ps (519 hold buffers); routed -23.9 ps; after
       the repair round -58.5 ps; after the threshold swap -23.4 ps
   * - tree-3
     - 66853eb
     - as tree-2 with a hold budget of -10 ps
     - clock tree stage identical to tree-2's (-5.3 ps, 519 hold buffers);
       stopped
   * - hold-round trial
     - c81b979's ``flow/eco.tcl``
     - the third top round on clean-3's routed top (``5_eco.odb``)
     - one hold buffer, 0 routing violations, 17.8 min of detailed routing;
       flow extraction hold -6.9 to +2.1 ps at the fast corner, setup +4.8 ps
       (not signed off)
   * - flat-tree-2
     - 502f247's check
     - clean-3's top netlist and parasitics with tree-2's partition
     - slow: setup -10.5 ps (TNS -1,154.4), all on the port-ready inputs,
       hold +15.7 ps; fast: hold -6.9 ps at clean-3's top endpoint, port-ready
       hold +16.7 to +22.2 ps, setup +134.1 ps (flat-top-clean-3b on clean-3's
       partition: -17.4 ps and -8.5 ps)
   * - check-1
     - 502f247
     - the partition with the default flow, to show that it is fix-1's again
     - the same partition as fix-1: final netlist identical, flow figures
       +4.6 / +8.6 ps after the threshold swap, port registers' mean clock
       latency 254.3 ps at the slow corner; not signed off again
   * - tree-4
     - 502f247, ``make FANOUT_TREES=1``
     - the partition with the tree and the budgets of c98baa7 (770 / 0 ps)
     - placement -3.3 ps (TNS -3.3; fix-1 -18.8 / -309.0); clock tree stage
       +0.04 ps after setup repair, -1.6 ps (TNS -6.2) after its 128 hold
       buffers, hold +7.1 ps (fix-1 -0.4 ps, 128 buffers, +7.1 ps); routed
       in 38.6 min with 0 violations, extracted -1.1 ps setup (TNS -1.1)
       and -3.5 ps hold (fix-1 at that step: -6.8 ps, TNS -17.1, +7.6 ps);
       stopped in its repair round when the session landed

The tree, on fix-1's stitched placement (slow corner, ideal clocks at
placement, propagated clocks and placement parasitics after the tree stage;
"entries" are the paths from ``dep_ready`` to ``u_dsort.entry*``):

.. list-table::
   :header-rows: 1

   * - variant
     - placement worst / TNS (ps)
     - entries at placement
     - after the tree stage's repair
     - entries' hold, fast corner, after the tree stage
   * - fix-1 (global placement's own buffering)
     - -18.8 / -309.0
     - -18.8
     - -0.4 (flow); entries -2.9
     - 15.0
   * - four stages, 16 loads a leaf
     - -17.2 / -55.6
     - -6.6
     - not run
     -
   * - three stages (the port buffer drives the branches)
     - -56.4 / -241.1
     - -2.4
     - not run (107.3 fF on the port buffer)
     -
   * - four stages, 20 loads a leaf (kept)
     - -14.8 / -45.2
     - -7.6
     - -1.7 (flow); entries -2.7
     - 29.3
   * - the same with budgets 790 / -20 ps
     - -43.0 / -1,145.2
     -
     - +0.4 (flow); entries -0.9
     - 19.0 (with the -20 ps budget)

Log excerpts
------------

Tree-1, detailed placement (``3_3_detail.log``)::

   Fan-out tree of dep_ready: 2121 loads, 110 buffers and inverters removed; on the port buffer 26 true and 4 inverted
   29   49.2   71.5   40.7  834.9 v input287/Y (BUFx8_ASAP7_75t_L)
    8   39.2   45.8   97.9  932.8 v dep_ready_tree_0_driver/Y (BUFx12f_ASAP7_75t_L)

Tree-2, after its repair round (``5_3_extract.log``, slow corner)::

   26.3   32.7   23.3 1120.9 ^ input287/Y (BUFx12f_ASAP7_75t_SL)
   16.8   37.8   34.2 1155.1 v clone8369/Y (INVx6_ASAP7_75t_L)
   18.7   22.2   30.3 1185.4 v dep_ready_tree_1_branch_3/Y (BUFx12f_ASAP7_75t_SL)
    9.3   20.4   31.3 1216.7 v dep_ready_tree_1_leaf_29/Y (BUFx6f_ASAP7_75t_L)
    3.1   59.0  101.9 1318.6 v hold8392/Y (HB4xp67_ASAP7_75t_L)
   ...
   worst slack max -58.5

and its threshold swap (``5_6_vt_swap.log``)::

   Pass 1: worst setup slack -58.5 ps at u_dsort.entry[520]$_DFF_P_/D
   Pass 8: worst setup slack -23.4 ps at u_dsort.deadline[50]$_DFF_P_/D
   [WARNING FLW-0008] No LVT cell on the worst path can be swapped

Hold-round trial on clean-3's top (``eco3.log`` and the extraction after it)::

   Hold round: hold repair alone, to a margin of 3 ps
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
       0 |  0 |  0 | 0 | +0.0% | -6.938 | -6.938 | u_xbar.g_port[3].u_queue.entry_payload[307]$_DFF_P_/D
   final |  0 |  1 | 0 | +0.0% |  2.099 |  0.000 | u_port1/dep_ready
   Detailed routing left 0 violations
   worst slack max 4.8
   worst slack min 2.1

Picture: ``runs/pictures/tsched_part_check1.png``, check-1's routed partition
(the default flow, the same layout as fix-1's): flow-state SRAMs dark under
the north edge, eligibility logic blue, eligibility sorter amber, deadline
sorter red above the south pins, other cells grey. No picture was taken of
tree-2's partition, which is not the flow.

Causes and decisions
--------------------

* Port-ready window. The tree does what it was built for at the tree stage:
  every load three buffers from the port buffer, the entries' hold at the
  fast corner 29.3 ps against 15.0 ps at equal setup. Flat timing needs about
  20 ps more each way than the partition's own budget gives (the on-chip
  variation of the top's trunk, clean-3), so the budgets were widened to 790
  and -20 ps. Global placement, which is timing-driven, then ran under the
  790 ps budget with global placement's own buffering still in place; the
  design came out different and harder (tree-1: an eligibility sorter clock
  gate's enable at -43.4 ps after the tree stage). Tree-2's tree stage ended at
  -5.3 ps with 519 hold buffers, against fix-1's 128; one of them, a delay cell
  on a port-ready leaf net, took 101.9 ps at the slow corner on the routed
  wires, and the partition ended at -23.4 ps after the threshold swap. The hold
  budget was not the cause: at -10 ps (tree-3) the tree stage came out the
  same. Why the tree stage's hold repair put 519 buffers in and where the
  others sit was not traced in this session.
* Flat timing tells more than the partition's own figure: with tree-2's
  partition in clean-3's top (flat-tree-2), the port-ready inputs read
  -10.5 ps of setup at the slow corner and +16.7 ps of hold at the fast corner,
  against -17.4 and -8.5 ps with clean-3's partition. Tree-2 alone read
  -23.4 ps at the 790 ps budget, -3.4 ps counted at 770 ps; flat timing is
  then 7 ps worse than the partition at 770 ps, where it was 17 ps worse
  without the tree (clean-3: -0.5 and -17.4 ps). The 20 ps of budget was
  more than flat timing asks once the tree is in; the hold side now has
  room that the setup side lacks.
* Tree-4 puts the tree on the budgets of c98baa7, where global placement
  runs as in fix-1 (its placement matched fix-1's up to the tree): its tree
  stage came out as fix-1's, with the same 128 hold buffers, and its
  placement read -3.3 ps where fix-1 read -18.8 ps. Routed, it read -1.1 ps
  of setup and -3.5 ps of hold before its repair round (fix-1: -6.8 and
  +7.6 ps), and was stopped in that round when the session landed; from
  flat-tree-2's offset it would read about 7 ps worse
  in flat timing than alone, against 17 ps now. It is the next run to finish.
* Decision: the default flow is the partition of commit c98baa7 again (the
  SDC's commands are the same, the tree only with ``FANOUT_TREES=1``), since
  tree-2's partition is 26 ps worse than fix-1's. The flat miss stays open.
  Three attempts at the window are recorded now: the derated views (14a11f0,
  clean-3's record), the flat reference (26dc051), and the tree with budgets
  (this record).
* Top hold after the last routing: the third round (``eco(hold_rounds)``)
  repairs hold alone to 3 ps on the second round's extracted wires after the
  threshold swap, buffers what is left under 4 ps, and routes only what it
  changed. On clean-3's top it mended the -6.9 ps endpoint with one delay cell
  and routed clean. It has not run inside a ``make`` of the top, nor been
  signed off.
* The top on the derated views reads ``dep_ready`` 34.5 ps short at the clock
  tree stage (topdv); the top cannot mend it, since the path is the port pin,
  one buffer and the partition's pin. With the default partition, the next
  top build will carry this miss into sign-off.

Not done
--------

* No top was built to the end on the derated views, so no sign-off figure of
  the top at 14a11f0 or later exists.
* The hold round has no sign-off run behind it.
* The tree stage's 519 hold buffers in tree-2 were not traced.
