Run core-1: the partition on the specification's core, and the top built again on it
=====================================================================================

Session of 2026-12-24 night (22:54 to the landing), on the machine of the
session before, whose build folders were kept. Run mend-1's partition failed
sign-off on its goals row alone: its die of 15,138 um^2 exceeded the goal's
15,100, since the floorplan sized the core from the synthesized area at 47%
and the late order's flops took it one 1.08 um step wider than the
specification's 132.84 x 109.08 um. The floorplan now takes the
specification's core (commit 1e3dd69), and the partition, the ECO partition
and the top were built again on it. The top's later hold mend falls back to
the SLVT buffer where the setup is short for the LVT one (commit 86438bd),
for the port-ready endpoint that run mean-1 left at -1.8 ps.

Runs
----

All runs are at 8 threads unless said.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - part-4
     - 86438bd
     - the partition from its floorplan to its views, on the
       specification's core (synthesis of run mend-1 kept, its inputs
       unchanged)
     - die 135.00 x 111.24 um (15,017 um^2), 47.2% at the start; placement
       -19.4 ps (mend-1's part-3: -23.0 ps); tree stage setup +1.5 ps, hold
       +8.4 ps (part-3: -8.3 and +8.3 ps); routed in 49.2 min (beside a CI
       rehearsal for its first 20 minutes), 0 violations, global routing
       -2.6 ps
   * - ci-1
     - 86438bd
     - CI rehearsal on a clean clone with an empty HOME
     - passed
   * - part-4 repair
     - 86438bd
     - the partition's repair, threshold swap, fill and views
     - repair 38.7 min, routed clean; flow setup +8.8 ps, hold +6.1 ps;
       registers' mean clock latency 254.2 ps late at the slow corner
   * - signoff-part-17
     - 86438bd
     - ``signoff run signoff/tsched_part.toml -j 2 --record`` on part-4,
       beside the top and the ECO partition's build
     - SIGNOFF FAIL on clocks and goals: clock slew 74.9 ps at the typical
       corner at ``insert_len[4]`` (at most 60; 1 of 5,440 pins), whose
       register the tree builder hung on a branch net of eight leaf
       buffers; goals failed only because the pending row of the die area
       had nothing left to excuse (die 15,017 um^2). Setup +9.0 ps, hold
       +6.1 ps, port skew 37.6 ps, power 38.8 mW; every other row passes,
       mutants included
   * - part-4 rst_n
     - 86438bd
     - the partition's rst_n paths on part-4's routed database, slow corner
     - worst +9.0 ps into the deadline sorter's clock gate enable, whose
       clock arrives 143 ps before the reference register's; the data path
       from the pin takes 272 ps through three buffers of 10, 29 and 12
       loads; the validity counts' synchronous resets follow at +14.6 ps
       with about 396 ps from the pin
   * - top-3 (tree stage)
     - 86438bd
     - the top from its floorplan on part-4's views, at 10 threads
     - placement -60.9 ps (rst_n); tree stage: rst_n to the partitions'
       pins -93.9 to -128.4 ps (TNS -429.9 ps), hold +6.0 ps at
       ``dep*_ready``; partition port registers -9.9 to -12.3 ps from the
       registers' mean at the slow corner, +11.3 to +13.5 ps at the fast one
   * - top-3 (routing)
     - 86438bd
     - detailed routing
     - 90.2 min, 0 violations; global routing stage -159.4 ps setup at
       ``u_port3/rst_n`` (5 endpoints, all rst_n), hold -1.9 ps at
       ``u_port2/dep_ready`` after 107 hold buffers
   * - part-4 clock mend
     - f095c43
     - the new clock slew mend stage on part-4's repaired database, then
       fill and views again
     - one pin, ``insert_len[4]``, from 74.9 to 10.1 ps with a BUFx8 of its
       own; incremental routing clean in 26 min at 4 threads; typical
       corner setup +74.4 ps, hold +12.3 ps
   * - signoff-part-18
     - f095c43
     - ``signoff run signoff/tsched_part.toml -j 2 --record`` on the
       mended partition
     - **SIGNOFF PASS**: setup +8.8 ps (rst_n into the deadline sorter's
       clock gate), hold +6.1 ps, port skew 27.8 ps, clock slew 34.5 ps,
       IR drop 0.90%, power 38.8 mW, mutants 26 of 30 and 20 of 20,
       DRC, LVS, equivalence, gate simulation pass
   * - part-eco-2
     - f095c43
     - ``make THREADS=5 tsched_part_eco`` on the mended partition
       (ECO_SOURCE_STAGE 5_mend); an earlier build on the unmended
       partition was stopped in its views
     - patch 381 cells added (limit 400), 0 moved, 265 removed; patch
       paths +23.5 ps setup, +38.4 ps hold in the flow; SRAM to eligible
       time +53.4 ps; the abstract keeps the base's pins and outline
   * - top-3 (repair)
     - f095c43
     - the top's repair in one round, its threshold swap in three
       sessions and its fill, run by hand as the Makefile runs them with
       ECO_ROUNDS_tsched_top=1 (the flow's two rounds would not have ended
       before the landing); stages up to routing on the partition's views
       before the clock mend, the repair on those after it
     - round 58.0 min, 239 cells added or resized, routed clean;
       ``u_port1/dep_ready`` left at -2.1 ps of hold (setup 23.0 ps, under
       the first round's room of 30 ps); after the swap: setup -76.8 ps at
       ``u_port3/rst_n``, hold -4.4 ps
   * - signoff-part-eco-10
     - d249bbc
     - the ECO partition's sign-off with the printed except list
     - stopped after its frozen row failed: the list's ``FILLER_*`` entry
       matched no change; the entry was removed
   * - signoff-top-14
     - f095c43
     - ``signoff run signoff/tsched_top.toml -j 8 --record``
     - SIGNOFF FAIL on clocks, electrical and levels, slack open: setup
       -76.8 ps at ``u_port3/rst_n`` (4 of 17,192 endpoints, listed), hold
       -4.4 ps at ``u_csr.enqueue_count[13]``'s scan input (3 endpoints),
       slew 740 ps at ``wire11770/A`` (3 pins, a first-round repair
       buffer), port skew 57.3 ps (6 crossbar registers over 55.55);
       levels read signoff-part-18's PASS and failed only on the pending
       row left from run mend-1 (since removed); clock slew 54.7 ps, IR
       drop 1.50%, power 224.6 mW, DRC, LVS, routing, mutants and goals
       pass
   * - top-eco-1
     - f095c43
     - the ECO top's database and GDS (``flow/eco_top_db.tcl``,
       ``flow/eco_patch_stream.tcl``), run by hand as
       ``scripts/eco_layout.mk`` runs them, since make would first build
       the top again on the new views
     - database and merged GDS written
   * - signoff-top-eco-7
     - f095c43
     - ``signoff run signoff/tsched_top_eco.toml -j 4 --record``
     - not ended at the landing; its finished rows: electrical and clocks
       fail as at the top, slack open (setup -77.0 ps at
       ``u_port3/rst_n``, hold -4.4 ps), LVS, routing, equivalence, gate
       simulation, bench, coverage, frozen and grid pass; power, IR drop,
       mutants, DRC and levels did not report
   * - signoff-part-eco-11
     - fadf392
     - ``signoff run signoff/tsched_part_eco.toml -j 4 --record``
     - **SIGNOFF PASS**: setup +8.5 ps, hold +6.1 ps, port skew 29.2 ps,
       clock slew 34.5 ps, IR drop 0.90%, power 38.5 mW, mutants 26 of 30
       and 19 of 20, frozen (ports, pins, outline, clock tree, placement
       with the 265 listed removals), DRC, LVS, equivalence, gate
       simulation pass
   * - ci-2
     - f095c43
     - CI rehearsal on a clean clone with an empty HOME
     - passed

Pictures: ``runs/pictures/tsched_part_core1.png`` (the mended partition)
and ``runs/pictures/tsched_top_core1.png`` (the top after its one repair
round), drawn by ``scripts/layout_picture.py`` from the final databases.

Not run in this session: flat timing, the bump map check, the hand-off
views, the eco-room check on this partition, and the top's second repair
round and hold round.

Log excerpts
------------

signoff-part-17::

   FAIL  clocks       8 of 10 items passed, 1982 s
           fail slew/func/TT: 74.933 ps (at most 60), insert_len[4]$_DFF_P_/CLK; 1 of 5440 pins over

The clock mend stage (``5_11_clock_mend.log``)::

   Clock mend: 1 register clock pins over 55 ps at the typical corner
   Clock mend: insert_len[4]$_DFF_P_/CLK at 74.9 ps takes clock_mend_06953 (BUFx8_ASAP7_75t_L) from clknet_2_0_0_clk_regs
   Clock mend: insert_len[4]$_DFF_P_/CLK now 10.1 ps

signoff-part-18::

   SIGNOFF PASS tsched_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's worst rst_n path (part-4, slow corner)::

     5   23.9   28.0   28.2  907.5 v input398/Y (BUFx8_ASAP7_75t_SL)
    10   19.8   49.8   74.0  981.5 v place6235/Y (BUFx4f_ASAP7_75t_SL)
    29   26.4   60.3   47.0 1028.5 v place6225/Y (BUFx4f_ASAP7_75t_SL)
    12   15.0   48.6   50.9 1079.3 v place6224/Y (BUFx3_ASAP7_75t_SL)
                66.6    3.9 1151.5 ^ u_dsort.u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
                13.4    0.1 1245.5 ^ u_dsort.u_clock_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
                      -52.0 1160.5   library setup time
                               9.0   slack (MET)

The top's repair round (``5_2_eco.log``)::

   Trunk trim after, slow: registers 490.3, u_port0 492.1, u_port1 498.2, u_port2 479.3, u_port3 478.6 ps
   Trunk trim after, fast: registers 297.0, u_port0 314.8, u_port1 320.1, u_port2 304.4, u_port3 303.7 ps
   Hold mend: left u_port1/dep_ready, hold slack -2.1 ps, setup slack 23.0 ps

signoff-top-14::

   FAIL  electrical   7 of 13 items passed, 112 s
           fail slew/func/SS: 3 pins over; worst wire11770/A 0.7402 ns (at most 0.32), wire11768/A 0.5059 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 118 s
           fail setup/func/SS: -0.076751 ns (at least 0), rst_n to u_port3/rst_n; 4 of 17192 endpoints miss, by 0.2285 ns in all
           fail hold/func/FF: -0.004369 ns (at least 0), u_csr.enqueue_count[14]$_SDFFE_PP0P_/QN to u_csr.enqueue_count[13]$_SDFFE_PP0P_/SI; 3 of 17192 endpoints miss
   FAIL  clocks       15 of 16 items passed, 493 s
           fail port_skew/func/SS/clk: 0.057347 ns (at most 0.05555), g_channel[3].channel_rate[26]$_DFF_P_/CLK at 0.541, mean 0.4837; 6 of 5080 port registers over
   SIGNOFF FAIL tsched_top (not signed off): 25 passed; failed: clocks, electrical, levels; open: slack
