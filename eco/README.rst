Burst allowance ECO
===================

This folder holds the functional ECO of Torrent-SCHED, the burst allowance. The
base RTL and testbench stay frozen, so the ECO revision is built from a copy of
them with the patches below applied. The rule itself is given in the section
ECO revision: burst allowance of the Torrent-SCHED specification, whose text is
kept here until it is merged.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``burst_allowance.patch``
     - RTL change to ``rtl/tsched_elig.sv``. The start A = arrival -
       bound[17:2] is formed in the state-read stage from the registered
       arrival and bound and compared with NE of the selected source. One
       AND-OR gate for each bit of E takes the clamped time where the base
       clamps, and NE or A otherwise, so the base's own E is no longer read.
       No flop is added or renamed.
   * - ``burst_allowance_tb.patch``
     - Testbench change to ``tb/tsched_tb.sv``. The plusarg ``+revision=eco``
       selects the ECO rule in the bench's model and the case files named
       ``eco_`` plus the run. Without it the bench behaves as the base bench.
   * - ``gen_eco_cases.py``
     - Generator of ``tests/cases/eco_*.txt`` from the reference model with
       ``Scheduler(revision="eco")``
   * - ``specification.rst``
     - The specification section of the ECO revision

Build the ECO copy
------------------

Both patches are unified diffs against the repository root, and you never
apply them to the checkout itself. The following target copies ``rtl/`` and
``tb/`` into ``build/eco`` and applies every ``eco/*.patch`` there with
``patch -p1``:

.. code-block:: sh

   make eco-rtl

The copy is made again only when a file under ``rtl/`` or ``tb/``, a patch or
the list of patches changes. A patch that no longer applies without fuzz stops
the build. The design descriptions of the ECO revision,
``designs/tsched_part_eco.json`` and ``design_eco.json``, name the patched
copies under ``build/eco`` and give every testbench run ``+revision=eco``.

The bench runs from the repository root, as the sign-off command runs it, and
reads its case files from ``tests/cases``. To run one test of the ECO revision
by hand, give ``+revision=eco`` after its ``+test=`` plusarg.

Regenerate the case files after a change of the reference model or of the base
case generator, whose case builders are reused for the rate, credit, config and
stall runs:

.. code-block:: sh

   python3 eco/gen_eco_cases.py

Runs of the ECO revision
------------------------

Every run of the base testbench has a counterpart in the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - In the ECO revision
   * - ``window``
     - The burst allowance cases of the specification section, including case
       V2 of the design review, then the base window plans with a bound below
       4 ticks, so that A is the arrival
   * - ``idle``
     - The base plan, with flows whose state expired starting at A
   * - ``order``, ``stall``
     - The base plans, with the sorter occupancy and the release times taken
       from the ECO's keys and deadlines
   * - ``rate``, ``credit``, ``config``
     - The base cases rebuilt with the ECO rule
   * - ``workload``, ``hotspot``, ``reset_core``, ``reset_axi``,
       ``reset_axi_pending``
     - Random traffic checked by the bench's own model with the ECO rule

Check that both benches see the change
--------------------------------------

.. code-block:: sh

   make check-eco-revisions

This runs the window run of each revision's testbench on each revision's RTL in
Icarus, three at a time. The check passes only when the base bench passes on
the base RTL, the ECO bench passes on the ECO RTL, and each bench fails with a
``BENCH FAIL`` on the other revision's RTL. Set ``ECO_CHECK_TEST`` to use
another run. When you leave the RTL patch out
(``ECO_PATCHES=eco/burst_allowance_tb.patch``), the check fails, because the
base bench then passes on the copy.

Results
-------

Both revisions pass all 12 testbench runs in RTL simulation at both levels
(``signoff run ... --only design,bench``). The workload run prints the same
figures in both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Base
     - ECO
   * - ``FIGURE departures_per_kcycle``
     - 1,000
     - 1,000
     - 1,000
   * - ``FIGURE insert_cycles``
     - at most 11
     - 9
     - 9

At the partition, the ECO revision's runs reach 100% of the lines and branches
of the patched RTL, and they catch 25 of 30 mutants and 19 of 20 in control
logic (``signoff run ... --only coverage,mutants``). The five survivors of the
first draw are those of the base revision. The one in control logic drops the
equality of the top block in the arrival's compare with the stored word, which
in the ECO revision changes only the clamp decision for an NE less than 2^15
ticks after the arrival, where no clamp applies, or for one almost 2^19 ticks
before it, whose validity count has already expired.

The ECO stage on the routed partition adds 372 cells, moves none and removes
the 294 cells of the base's multiplexers of E, which the revised E no longer
reads. Routing ends with no violation. The sign-off run of the ECO partition
passes every check but the mutant count above and the run record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - ECO partition
   * - Cells added and moved
     - at most 400
     - 372 and 0 (294 removed)
   * - Setup slack into E at SS
     - at least 10 ps
     - 19.2 ps
   * - Setup slack from the SRAMs into E at SS
     - at least 10 ps
     - 115.1 ps
   * - Hold slack of the new paths at FF
     - at least 10 ps
     - 54.4 ps
   * - Worst hold slack of the partition at FF
     - at least 10 ps
     - 1.6 ps, a scan link from ``stage1_bypass_far``, which lost the loads of
       the removed multiplexers
