Run clean-3: the current flow from a clean checkout, the swap guard's regression and the views' missing derates
================================================================================================================

Run ``clean-3`` is ``make THREADS=8 signoff`` from a clean checkout of commit
991a523 on a new machine (09:17 to 14:40), with its sign-off runs
signoff-part-10, signoff-part-eco-6, signoff-top-12 and signoff-top-eco-6. It
is the first ``make`` of the top with commits baaa617 and 57efa32. Run
``fix-1`` rebuilt the partition and the ECO partition at commit c98baa7 from a
copy of clean-3's build folder (the content stamps redid the repair stage and
everything after it; synthesis ran again on the new clone's file dates and gave
the same netlist), with sign-off runs signoff-part-11 and signoff-part-eco-7.
The top was not built again at c98baa7. No level is SIGNOFF PASS.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - verdict
     - setup / hold (ps)
     - other
   * - signoff-part-10 (clean-3)
     - partition, 991a523
     - FAIL on slack, open on mutants
     - -0.5 / +9.9
     - 1 of 16,295 endpoints, ``dep_ready`` to ``u_dsort.entry[112]``
   * - signoff-part-eco-6 (clean-3)
     - ECO partition, 991a523
     - FAIL on slack, open on mutants
     - -0.8 / +1.6
     -
   * - signoff-part-11 (fix-1)
     - partition, c98baa7
     - OPEN on mutants only
     - +2.6 / +8.6
     - equal to release-1 and clean-2
   * - signoff-part-eco-7 (fix-1)
     - ECO partition, c98baa7
     - OPEN on mutants only
     - +2.3 / +1.6
     - 372 cells added; equal to clean-2
   * - signoff-top-12 (clean-3)
     - top, 991a523
     - FAIL on slack, open on levels
     - +4.8 / -6.9
     - clock slew 56.6 ps (TT), port skew 41.3 ps (SS), worst slew 281 ps,
       IR 1.38% / 1.50%, DRC, LVS, routing, mutants pass
   * - signoff-top-eco-6 (clean-3)
     - ECO top, 991a523
     - FAIL on slack, open on levels
     - +4.8 / -6.9
     - frozen check passes
   * - flat-top-clean-3 (clean-3)
     - flat, 991a523 script
     - FAIL at both corners
     - slow -25.5 (TNS -19,637.7) / fast -6.9
     - SRAM leads 93.8 to 107.0 ps (slow); budget reference a partition
       register, +5.9 ps from the top's mean
   * - flat-top-clean-3b
     - flat, 26dc051 script on clean-3's layout
     - FAIL at both corners
     - slow -17.4 (TNS -4,755.1) / fast -8.5 (TNS -53.5)
     - budget reference the top-level register nearest the top's mean; both
       worst ends on ``dep_ready`` (setup slow, hold fast)

Signoff-part-10, from the log of the threshold swap (``5_6_vt_swap.log``)::

   Pass 2: worst setup slack -1.4 ps at u_dsort.entry[112]$_DFF_P_/D
   Swapped _51167_ from AOI21x1_ASAP7_75t_L to AOI21x1_ASAP7_75t_SL
   Kept u_dsort.entry\[112\]$_DFF_P_ as SDFHx1_ASAP7_75t_L: as SLVT it took hold under 9.9 ps
   Pass 3: worst setup slack 1.5 ps at u_dsort.entry[112]$_DFF_P_/D
   [WARNING FLW-0008] No LVT cell on the worst path can be swapped

Signoff-top-12::

   FAIL  slack        34 of 36 items passed, 158 s
         fail hold/func/FF: -0.006938 ns (at least 0), g_channel[2].channel_rate[22]$_DFF_P_/QN
           to u_xbar.g_port[3].u_queue.entry_payload[307]$_DFF_P_/D; 1 of 17144 endpoints miss
   PASS  clocks       16 of 16 items passed, 440 s
   SIGNOFF FAIL tsched_top (not signed off): 27 passed; failed: slack; open: levels; ...

Picture: ``runs/pictures/tsched_top_clean3.png`` (clean-3's routed top).

Causes and changes
------------------

* Partition setup -0.5 ps: the hold guard that commit baaa617 added to the
  threshold swap's setup pass took the level's hold slack before the pass as
  its floor where no ``eco(vt_hold_margin)`` is set, which is the partition's
  case, so it undid the swap of the capturing flop for a drop just under +9.9 ps
  of hold. Commit c98baa7 floors it at the lesser of that slack and the hold
  margin, 0 ps where none is set; fix-1 then swapped the flop as release-1 did
  and the partition's figures returned to release-1's (+2.6 / +8.6 ps). The
  top's floor (margin 2 ps) is unchanged. The trials of baaa617 ran on the top
  alone, which is how this was missed.
* Top hold -6.9 ps at one crossbar payload flop at the fast corner: the miss
  is on the database of the second round's full routing (its log was not
  searched for the endpoint's figure before that routing), and no later stage
  mended it: the clock balance and the threshold swap's hold pass found no SLVT
  cell on the path to slow down (``5_7_vt_hold.log``: "no SLVT cell on the paths
  under the margin can slow down"). Not fixed in this run; a hold buffer with
  incremental routing on the routed database is the next step.
* The partition's timing views carry no derate in their setup and hold checks.
  A scratch session on clean-3's routed partition timed each input with and
  without the constraints' derates: the derates add 14.4 to 23.0 ps to the
  setup checks and 15.1 to 21.7 ps to the hold checks at the slow corner, and
  9.0 to 15.5 and 9.3 to 12.5 ps at the fast corner (``dep_ready`` setup at
  the slow corner: 12.2 / 17.5 ps in the model, 34.5 / 40.4 ps derated). The
  model's hold check for ``dep_ready`` (175.0 ps) matches the timing without derates
  (174.6 ps), which shows that write_timing_model leaves the derates out. The
  top's derates reach the views' clock-to-output arcs (cell delays there) but
  not checks. This is the cause that the flat check's record had inferred, about
  21 ps on ``dep_ready``. Commit 14a11f0 derates each check of the partition's
  build, ECO and hand-off views in a session of its own
  (``flow/view_checks.tcl``); on fix-1's partition, run through ``make
  tsched_part-views`` in a scratch clone, it added +15.5 to +22.5 ps to the
  setup checks at the slow corner, and it stopped with FLW-0091, writing no
  view, on a model whose first check had a table template. The top has not been
  built on the derated views; on clean-3's margins it would read about
  -18 ps of setup on ``dep_ready`` and lose about 10 ps of hold there.
* Flat timing's budget reference: in the flat session ``at_mean_arrival`` took a
  partition register (+5.9 ps from the top's mean on clean-3). Commit 26dc051
  takes the top-level register nearest the top level's mean, as the
  specification's Clocks section counts the budgets; on clean-3's layout that
  moved the slow corner's setup from -25.5 to -17.4 ps and the fast corner's
  hold from -6.9 ps (a top path) to -8.5 ps (``dep1_ready``). The port-ready
  window is then short by about 26 ps in all: setup at the slow corner and hold
  at the fast corner both bind on the same inputs. The fault target gained a
  case without a budget reference, seen to fail.

Mutants
-------

The five survivors were traced again against the RTL. Survivor 16 (a late
insert treated as on time in the deadline sorter) needs a late entry that
migrates after an on-time entry whose deadline is more than 2^19 ticks later.
Such an on-time entry is at most 2^18 ticks past its own migration, so the late
entry's deadline is then more than 2^18 ticks old and it is already late in its
bank; it can stay behind only a non-late head of the same bank, which the head
compare takes before the on-time entry (its key is the earlier), and the late
entry then migrates first. No legal sequence was found, and the argument of
signoff/pending stands. No new test was written.

Not done
--------

* The top at c98baa7 and 14a11f0 (the derated views) was not built.
* The hold miss of signoff-top-12 and the flat misses were not fixed.
