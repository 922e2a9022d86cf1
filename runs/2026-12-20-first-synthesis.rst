First synthesis and the size parameter
======================================

Runs ``synth-epb10`` and ``synth-epb8``: ``make build/tsched_part/1_synth.v`` and
``make build/tsched_top/1_synth.v`` at the slow corner, read from
``build/<level>/reports/cells.txt``.

The specification plans about 28,000 cells for the partition and about 16,000
for the top's own logic, and lets ``ENTRIES_PER_BANK`` range from 8 to 11. The
first synthesis at the planned 10 gave 39,413 logic cells in the partition
(buffers and ties aside), so the parameter was set to 8, the value nearest the
plan. The partition is still 22% over the plan at 8. Nothing was padded or cut.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - ENTRIES_PER_BANK
     - logic cells
     - buffers
     - flops
     - SLVT share
   * - synth-epb10
     - tsched_part
     - 10
     - 39,413
     - 4,530
     - 5,829
     - 10.0%
   * - synth-epb8
     - tsched_part
     - 8
     - 34,239
     - 3,819
     - 5,301
     - 12.6%
   * - synth-epb8
     - tsched_top
     - (black box)
     - 24,605
     - 2,989
     - 5,060
     - 5.5%

Where the cells go, from the unit syntheses of each module at 10 entries per
bank: the eligibility sorter maps to about 15,300 cells and the deadline sorter
to about 7,700, with one modulo comparator per sorter entry for the eligible and
late flags (about 53 cells each). The 512 three-bit flow-validity counts take
about 10,000 generic cells before mapping. At the top, the crossbar's 32 queue
entries of 89 bits take about 10,100 cells and each enqueue channel about 1,900.

Later RTL changes moved the partition to 35,159 logic cells (commit 4c1bed5,
run ``place-part-5``), 3,970 buffers and 11.9% SLVT. Near-identical netlists
were seen to differ by up to 8% in cell count between runs, since the mapper
restructures logic far from the change.

Four partitions and the top then held about 161,600 logic cells at
``synth-epb8`` and about 165,200 at ``place-part-5``, against the 128,000 of the
plan. Both levels stay inside the ceilings of their locked limits
(56,000 and 32,000 cells).

Not checked: the cell counts at 9 and 11 entries per bank were not synthesized.
