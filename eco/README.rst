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
       bound[17:2] is formed from the stage 0 registers and stored in the
       stage 1 arrival register, whose flops keep their names. No flop is added.
   * - ``burst_allowance_tb.patch``
     - Testbench change to ``tb/tsched_tb.sv``. The plusarg ``+revision=eco``
       selects the ECO rule in the bench's model and the case files named
       ``eco_`` plus the run. Without it the bench behaves as the base bench.
   * - ``gen_eco_cases.py``
     - Generator of ``tests/cases/eco_*.txt`` from the reference model with
       ``Scheduler(revision="eco")``
   * - ``specification.rst``
     - The specification section of the ECO revision

Build a copy
------------

Both patches are unified diffs against the repository root. Copy ``rtl/`` and
``tb/`` into a folder of the build tree and apply them there with ``patch -p1``.
Never apply them to the checkout itself.

.. code-block:: sh

   mkdir -p build/eco
   cp -r rtl tb build/eco/
   patch -d build/eco -p1 --forward < eco/burst_allowance.patch
   patch -d build/eco -p1 --forward < eco/burst_allowance_tb.patch

The bench runs from the repository root, as the sign-off command runs it, and
reads its case files from ``tests/cases``. Give every run of the ECO revision
``+revision=eco`` after its ``+test=`` plusarg.

Regenerate the case files after a change of the reference model or of the base
case generator, whose case builders are reused for the rate, credit and config
runs:

.. code-block:: sh

   python3 eco/gen_eco_cases.py

Runs of the ECO revision
------------------------

The window run of the ECO revision plays the burst allowance cases in place of
the base window case. The rate, credit and config runs play the base cases
rebuilt with the ECO rule, and the random runs (workload, hotspot, reset_core,
reset_axi and reset_axi_pending) use the bench's own model with the ECO rule.

The idle, order and stall runs have no ECO case file yet, so they fail in the
ECO revision. The plans of these cases, and of the base window case, check keys
and deadlines that are computed from the arrival time, and they do not hold
when E starts from A.
