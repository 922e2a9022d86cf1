Burst-allowance ECO closed on setup, and its top
================================================

Runs ``eco-part-eco-2`` to ``eco-part-eco-4`` (a work folder of their own, at
four threads), ``eco-part-eco-5`` (``make THREADS=4 tsched_part_eco`` in the
project's build folder, commit 67b686a), ``signoff-part-eco-2``,
``eco-top-eco-1`` (``make tsched_top_eco``, commit 2f5d57d, on the base top of
route-top-8 without the repair stage) and ``signoff-top-eco-1``.

The cause
---------

The ECO of eco-part-eco-1 missed setup by 143.1 ps into the eligible-time
register ``u_elig.stage2_eligible`` and by 65.1 ps from the flow-state SRAMs:
its gates loaded frozen base gates (``_40562_``, an INVx1, drove 20.2 fF at
220 ps of slew) and sat in the room beside the SRAMs, far from the registers
they feed, and its multiplexer took the base's eligible time, whose own
multiplexers lie behind the SRAM's read data.

The changes
-----------

* The ECO's RTL takes the clamped time directly where the base clamps, since
  the base's eligible time there is the clamped time, so it no longer reads
  the base's eligible time. It was proved equal to the committed ECO RTL with
  Yosys (``equiv_make``, ``equiv_simple``, ``equiv_status -assert``: 8,623
  points proven, none unproven; a deliberately wrong version left 20 unproven
  and stopped). The base's 294 multiplexer cells of the eligible time are then
  without loads and removed; the ECO sign-off lists them under ``[frozen]``
  ``except`` with that reason, and its ``listed`` item checks that every name
  matches a change.
* The patch stage places the gate that drives each flop's D pin beside the
  flop, buffers nine critical frozen drivers beside themselves, splits wide
  patch nets by group of loads, and swaps 44 new cells on tight paths to SLVT.

Three routed trials: +5.8 ps, -67.1 ps (its select gates drove long wires
across an SRAM, which the placement estimate did not show) and +19.2 ps; the
last form is the committed one. In the project's build folder (eco-part-eco-5)::

   eco patch: cells added and moved: 372 and 0, 372 against the limit of 400, within it; 0 of the added cells are delay cells
   [INFO DRT-0199]   Number of violations = 170.   ... 9.   ... 0.
   Patch paths: worst setup slack 19.2 ps at the slow corner
   Patch paths: worst hold slack 54.4 ps at the fast corner
   SRAM to eligible time: worst setup slack 115.1 ps at the slow corner

signoff-part-eco-2
------------------

``signoff run signoff/tsched_part_eco.toml --record``: SIGNOFF OPEN, 28 passed;
open: mutants::

   pass setup/func/SS 0.002293 ns (at least 0), dep_ready to u_dsort.entry[111]$_DFF_P_/D
   pass hold/func/FF 0.001559 ns (at least 0), u_elig.stage1_bypass_far$_SDFF_PN0_/QN to u_elig.u_valid.counts[1174]$_SDFFE_PN0P_/SI
   pass placement 0 changes ... pass listed 0 frozen.except names that match no change
   pass cells_added 372 (at most 400)
   pass cells_moved 0 (at most 400)
   pass drop/VDD 0.90143 % (at most 1)
   fail all 83.333 % (at least 85), 25 of 30 caught
   pass control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The worst setup path is the base's own ``dep_ready`` path (+2.6 ps in
signoff-part-6). Hold is +1.6 ps on a base scan link, ``stage1_bypass_far``
to a valid count's scan input: the removed multiplexers no longer load
``stage1_bypass_far``, so that link got 12 ps faster (13.6 ps in the base);
the patch's hold repair looks only at paths through new cells. The five
survivors of the whole draw are the base's. The control survivor 102
(``u_elig.take_equal[3]`` stuck at 0) survives only in the ECO revision; it is
listed in ``signoff/pending`` and not yet analysed.

.. image:: pictures/tsched_part_eco_3.png
   :alt: The ECO partition of eco-part-eco-5

The ECO top
-----------

``make tsched_top_eco`` copies the frozen base top's database, netlist and
parasitics and merges its GDS again with the ECO partition's layout, after
checking that the ECO partition's abstract has the base's pins and outline.
The base top is route-top-8 without the repair stage (the record "Top-level
clock on wired partition views"), so the ECO top carries its open items.

signoff-top-eco-1
-----------------

``signoff run signoff/tsched_top_eco.toml --record``: SIGNOFF FAIL, 23 passed;
failed: frozen, goals; open: ir, slack, clocks, electrical, levels::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   ERROR goals        3 of 6 items passed
   PASS  drc          3 of 3 items passed, 1708 s
   SIGNOFF FAIL tsched_top_eco (not signed off): 23 passed; failed: frozen, goals; open: ir, slack, clocks, electrical, levels

The ECO top stage copies the base top's database byte for byte (``cmp`` finds
them identical), so the frozen check has no second layout to compare, and the
goals find no cell counts. The stage must write the top's database with the
ECO partition's abstract in place of the base's. DRC, LVS, routing,
equivalence, gate-level simulation and power pass; timing, slew, clocks and
the drop are the base top's (signoff-top-4).
