Partition repair in two rounds
==============================

Runs ``route-part-6``, ``eco-part-2`` and ``eco-part-3``: the partition rebuilt
from a clean build folder with ``make THREADS=8 tsched_part`` at commit 4ed1a9a
(RTL 0d45f20), then repaired on its routed database with the flow of commit
02e23d1 (``eco-part-2``) and 9480a3f (``eco-part-3``). Sign-off runs
``signoff-part-5`` (``-j 9``) and ``signoff-part-6`` (``-j 12``, ``--record``)
judged the two results. To save the first round's 28 minutes, the second round
and the threshold swap were run by hand with the Makefile's commands on the
first round's database, whose stage inputs had not changed, and the stage's
stamp was brought up to date, so a clean ``make`` gives the same steps. The build
took 185 s of global placement, 519 s for the clock tree and 3,396 s to route,
with no violation left after the fifth iteration of detailed routing.

The miss of ``eco-part-1`` (-7.6 ps) sits on the port-ready input, which the
specification forbids to pipeline. Its last stage is a buffer of the
``dep_ready`` tree that drives 52 pins (46.9 fF at 88.9 ps of slew), so the
gates behind it lose about 100 ps to their input slew::

   52   46.9   88.9   37.4 1151.4 v place6457/Y (BUFx5_ASAP7_75t_SL)
    1    1.4   27.4  121.5 1273.0 v _51173_/Y (OA211x2_ASAP7_75t_SL)

Three attempts were made on it.

#. A planned fan-out tree from the pin to the 24 entries, placed by script,
   before the repair, tried before commit b8aa3a9 removed it. Extracted, it missed by
   59.4 ps with a TNS of -5,674 ps, since the new tree's wires were longer than
   the placer's, and the second repair on it stopped in the resizer.
#. Two repair rounds, the second on the first one's extracted wires
   (``eco-part-2``). The first round met the paths on its own extraction, and
   extracted again they missed by 1.7 ps. The second round found 2 resizes and 3
   pin swaps, but its detailed routing stopped with DRT-1231 on a flop pin whose
   net kept its wires. Routed again with that net's wires taken off, it stayed
   at 120 spacing violations on clock nets against the rails from its second
   iteration to its 64th, where the first round had converged to none. That
   database was not used, and ``make`` now repairs in one round unless
   ``ECO_ROUNDS=2``.
#. One repair round, then a threshold swap on the worst setup paths
   (``eco-part-3``, ``flow/vt_swap.tcl``). A swap between LVT and SLVT keeps a
   cell's outline and pins, so the routed wires and their extraction stay
   valid and nothing is routed again. Eight cells were swapped, among them the
   two capturing flops::

      Pass 1: worst setup slack -1.7 ps at u_dsort.entry[111]$_DFF_P_/D
      Pass 3: worst setup slack 3.5 ps at u_dsort.entry[706]$_DFF_P_/D
      Pass 5: worst setup slack 4.6 ps at u_dsort.entry[111]$_DFF_P_/D
      [WARNING FLW-0008] No LVT cell is left on the worst path
      Swapped 8 cells to SLVT

.. list-table::
   :header-rows: 1

   * - figure (slow corner for setup, fast for hold)
     - route-part-6, extracted
     - after round 1, extracted
     - signoff-part-5 (round 1)
     - after the swap (flow's extraction)
     - signoff-part-6 (round 1 and swap)
   * - setup WNS (ps)
     - -6.8
     - -1.7
     - -3.7
     - +4.6
     - +2.6
   * - setup TNS (ps)
     - -17.1
     - -3.1
     - -7.1
     - 0
     - 0
   * - hold WNS (ps)
     - +7.6
     - +9.9
     - +9.9
     - +8.6
     - +8.6

The first round timed the 39 flops behind the flow-state SRAMs' read data with
113 ps of setup uncertainty, 80 ps more than the clock's, so that the repair
keeps room for the burst-allowance ECO. ``make check-eco-room`` on the result of
round 1::

   SRAM read data: worst setup slack 87.1 ps at u_elig.stage2_eligible[35]$_DFF_P_/D
   u_elig.u_state1.u_macro: 333.5 um^2 of rows free within 10 um, 59% used
   ECO ROOM PASS: 87.1 ps and 333.5 um^2

On that database the scan chains shift correctly (``make
check-scan-tsched_part``, 6 chains of 884 to 887 flops), and ``signoff-part-5``
passed every check but slack (-3.7 ps, 2 of 16,295 endpoints) and mutants
(25 of 30). IR drop, DRC, LVS, equivalence and gate-level simulation passed.

The remaining margin of the port-ready input is small, since no LVT cell is left
on its worst path. The cause stays the 52-pin buffer: a tree planned after
placement with the placer's own wire model, before the clock tree, is the next
step, and the port registers must stay within 30 ps of the mean clock arrival.

.. image:: pictures/tsched_part_eco_2.png
