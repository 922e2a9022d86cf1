Top-level clock on wired partition views
========================================

Runs ``views-part-7``, ``cts-top-6``, ``route-top-7`` (stopped), ``cts-top-7``,
``route-top-8``, ``eco-top-3`` to ``eco-top-6`` (all four stopped in detailed
routing), ``signoff-top-4`` and ``flat-top-4``: the top built with
``make THREADS=8 tsched_top`` (10 from ``eco-top-4``) from a checkout of the
commit named (3f2175c to 2f5d57d), on the partition of ``eco-part-3``, beside a
four-thread ECO run. ``signoff-top-4`` and ``flat-top-4`` judge route-top-8
without the repair stage (``make tsched_top-unrepaired``, then
``make tsched_top``), since none of the repair runs routed clean.

The partition's views had no wires
----------------------------------

``flow/views.tcl`` extracted the routed partition and then wrote its timing
models and its port registers' latency, but extraction only annotates the
database: the timer sees the wires once their SPEF is read back. Every arc of
the partition's views, and the latency that the top's trunk balances to, left
out the partition's wires. On the same database (``6_final`` of eco-part-3),
one corner a session::

   views as written before (no wires)   Port registers: 1086, mean clock latency 190.2 ps   (slow)
   the same session with the SPEF read  Port registers: 1086, mean clock latency 254.3 ps   (slow)
                                        Port registers: 1086, mean clock latency 154.8 ps   (fast; 111.3 before)

   u_dsort.entry[111] clock path, slow, without wires
        2    2.3    0.0    0.0    0.0 ^ clk (in)
        2    2.3   11.7   20.8   20.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   flat timing of the routed top (eco-top-2), the same register
        leaf Y 278.5, clkbuf_0 A 284.8 (slew 23.7), entry111 CLK 539.9, internal from A 255.1
   the partition alone with its SPEF: internal from A 258.6

This was the cause of the flat-timing gap of the last record (partition
registers 30 to 54 ps after the top's mean): the trunk was balanced to 190.2 ps
where the partition takes about 255. ``views.tcl`` and
``scripts/handoff_views.tcl`` now read the extracted SPEF back, and a check
(``flow/annotation.tcl``) stops a session whose timer holds no wires for more
than 1% of its drivers. On a session that extracted without reading the SPEF
it stopped, as it must::

   [ERROR FLW-0023] 41263 of 41013 drivers have no full parasitics, above 1.0%

With the SPEF read, 162 of 41,013 drivers (the tree's dummy loads and unread
SRAM outputs) have none.

cts-top-6 and cts-top-7: the registers' tree from the spine
----------------------------------------------------------

With the wired latency, the trunk balanced the partitions' port registers to
the registers' mean, but the registers' tree, fed from the clock port, needed
seven pads to wait for them (cts-top-6, commit 3f2175c), and the port-ready
paths missed setup after repair at the tree stage::

   Padded the registers' tree root with 7 buffers
   Trunk slow: registers' mean 553.7 ps, partition port registers 554.3 553.5 552.5 551.7 ps
   worst slack max -9.3      (dep3_ready -> u_port3, reference 592.9 ps late, pin 260.8 ps early)
   worst slack min 3.0

The registers' tree and the trunk shared no stage, so the 5% derating of both
sides stood on about 550 ps of clock each way. ``cts(register_tap) spine``
(commit 93944a0) hangs the registers' tree from the spine's end, so the first
three trunk stages (about 103 ps at the slow corner) are common and their
derating is taken back (cts-top-7, the same placement)::

   Hung the registers' tree (2 pins) from the trunk's spine
   Padded the registers' tree root with 2 buffers
   Trunk slow: registers' mean 544.7 ps, partition port registers 551.5 550.7 549.7 548.9 ps
   Trunk fast: registers' mean 330.1 ps, partition port registers 331.3 330.7 329.9 329.3 ps
   worst slack max 1.5
   worst slack min 7.9

route-top-7 (on cts-top-6) was stopped in detailed routing for this.

route-top-8
-----------

Global routing without overflow (469,234 um). Repair at global route left setup
+4.9 ps and hold -3.5 ps. Detailed routing went from 16,867 violations after the
first iteration to none after the sixth (4,036, 3,421, 200, 9, 0); the stage
took 3,918 s at 8 threads.

Timed on its extracted wires, the routed trunk came out earlier than the tree
stage's estimate, the west half more slowly than the east::

   slow: registers' mean 506.1; u_port0 524.0 u_port1 531.3 u_port2 512.2 u_port3 511.2
   fast: registers' mean 307.0; u_port0 312.9 u_port1 318.8 u_port2 304.7 u_port3 304.0

The trunk trim
--------------

The repair stage now trims the routed trunk (``flow/trunk_trim.tcl``). It tries
a pad of four sizes ahead of each early partition's clock pin, and ahead of the
registers' tree behind its first pad where a partition is late, and keeps the
one that brings the partitions closest to the registers' mean at both corners.
A first version, which padded early partitions up to the latest one with a
BUFx4, stopped at once on route-top-8, since one pad (+31.8 ps slow, +15.0 fast
at ``u_port3``) overshot. On route-top-8::

   Trunk trim: BUFx12f_ASAP7_75t_L ahead of register_tree_pad_1/A, 63.6 ps from the registers' mean in all
   Trunk trim: BUFx12f_ASAP7_75t_L ahead of u_port2/clk, 54.8 ps from the registers' mean in all
   Trunk trim: BUFx12f_ASAP7_75t_L ahead of u_port3/clk, 33.3 ps from the registers' mean in all
   Trunk trim after, slow: registers 523.5, u_port0 524.0, u_port1 531.3, u_port2 527.6, u_port3 527.0 ps
   Trunk trim after, fast: registers 317.2, u_port0 312.9, u_port1 318.8, u_port2 311.6, u_port3 311.3 ps

eco-top-3 to eco-top-6: the repair does not route
-------------------------------------------------

To repair the slow ``port_payload`` edges into ``u_port0``, whose timing model
carries no slew limit, eco-top-3 held every pin to 320 ps less the repair's 10%
margin, and eco-top-4 to 320 ps itself. The repair then buffered 149 and 131
nets into the partitions, placed the buffers in the band over them, and
detailed routing repeated the same count from the third iteration to the 64th::

   eco-top-3  [INFO RSZ-0038] Inserted 257 buffers in 149 nets.   Number of violations = 1319.
   eco-top-4  [INFO RSZ-0038] Inserted 214 buffers in 131 nets.   Number of violations = 1174.
              832 Short, 242 Lef58EolKeepOut, ... on M2 (407) and M4 (542), y 110 to 140 um

The limit was left off again (eco-top-2 repaired about 25 nets and routed
clean). The stage now counts what detailed routing leaves and stops above the
level's limit (0 at the top); the count read 1,319 from eco-top-3's report.
eco-top-5, without the limit but with the trim's three pads and five clones of
slow leaf buffers, stopped at 367, and eco-top-6, with neither, at 297::

   eco-top-5  [INFO RSZ-0038] Inserted 21 buffers in 41 nets.   Number of violations = 1120, 367, 367, ...
   eco-top-6  Hold mend: buffered u_port1/dep_ready, hold slack -10.1 ps, setup slack 44.2 ps
              Number of violations = 902, 341, 301, 297, 297, ...
              [ERROR FLW-0026] Detailed routing left 297 violations, above 0 (build/tsched_top/5_eco_1_drc.rpt)
              36 net:net7156, 36 net:net7151 (now_in[9] and now_in[8] into u_port2 and u_port3), y 118.0 um, M2 and M6

In every run the same now_in nets into ``u_port2`` and ``u_port3`` short each
other just over the partitions' north edge, so the cause lies in the repair's
rerouting of route-top-8 rather than in the trim, the clones or the slew limit;
it is not yet found. eco-top-2, on route-top-6 with the old grid, routed clean.
The trim and the clones are off at the top until it is (commit eafc322), and
``make tsched_top-unrepaired`` takes the routed database without the repair.

Also in the repair stage: a slow clock leaf now gets a clone of its buffer for
the far group of its sinks, so that the tree keeps its depth (in eco-top-2 a
series buffer clocked its registers 47.5 ps late against the port skew limit);
and hold endpoints that the repair leaves get a buffer of their own where setup
has 30 ps of room.

Grid: the partitions' M7 straps
-------------------------------

Sign-off joins each partition's current to the middles of its M6 pin stripes.
With a strap of each rail every 10.8 um over the partitions, the middle of
``u_port3``'s ``VSS`` stripes lay about 5 um from a ``VSS`` via, and ``VSS``
dropped 2.87% against 1.69% on ``VDD`` (signoff-top-3). The partitions' M7
straps are now one of each rail every 5.4 um, 1.35 um either side of the
partition's centre line (commit 3f2175c).

signoff-top-4 and flat-top-4: route-top-8 without the repair
------------------------------------------------------------

``signoff run signoff/tsched_top.toml --record`` on commit 2f5d57d, SIGNOFF
OPEN; DRC, LVS, routing, equivalence, bench, coverage, mutants, power, grid and
goals pass::

   pass setup/func/SS 0.010219 ns (at least 0), dep3_ready to u_port3/dep_ready
   fail hold/func/FF -0.01799 ns (at least 0), response_data[29]$_DFFE_PP_/QN to s_axil_rdata[29]$_SDFFE_PN0P_/D; 12 of 17144 endpoints miss
   pass port_skew/func/SS/clk 0.050377 ns (at most 0.05555) ... 0 of 5064 port registers over
   fail slew/func/TT 102.64 ps (at most 60), g_channel[3].u_enq.entry_word[6]$_DFFE_PP_/CLK; 34 of 5156 pins over
   pass drop/VDD 1.7574 % (at most 2), 12.3 mV at u_port2 (362.988, 61.545)
   fail drop/VSS 2.1534 % (at most 2), 15.1 mV at u_port3 (508.14, 61.161)
   fail slew/func/SS 146 pins over; worst _47734_/B2 0.4413 ns (at most 0.32)
   fail tsched_part build/signoff/tsched_part/report.json says OPEN

The ``dep_ready`` hold, the item that three trunks had not closed, passes at
the top; the hold misses left are the core clock's response registers into the
``aclk`` read-data registers, since ``aclk``'s tree, balanced to ``clk`` at the
tree stage, came out 48 ps later on the routed wires, and no repair ran. Port
skew passes for the first time. VSS fell from 2.87% to 2.15%.

``make check-flat-timing`` on the same databases::

   setup worst slack -5.9 ps      (slow; dep3_ready -5.6, dep2_ready -4.8 ps)
   hold worst slack -18.0 ps      (fast; response_data into s_axil_rdata)
   ready registers of port 0: 1086, latency from the top's mean -20.5 to +4.1 ps
   ready registers of port 1: 1086, latency from the top's mean -13.2 to +11.3 ps
   ready registers of port 2: 1086, latency from the top's mean -31.5 to -6.9 ps
   ready registers of port 3: 1086, latency from the top's mean -32.7 to -8.1 ps

The partitions' port registers sit around the top's mean now (+15 to +70 ps
in eco-top-2). Ports 2 and 3 are early by the routed trunk's west-east
difference, which the trim brought to within 7.5 ps on this database, and
their ``dep_ready`` setup misses by 4.8 and 5.6 ps for it.

.. image:: pictures/tsched_top_spine_routed.png
   :alt: The routed top of route-top-8

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-3 (eco-top-2)
     - signoff-top-4 (route-top-8, no repair)
   * - partition latency in the views, slow
     - 190.2 ps (no wires)
     - 254.3 ps
   * - setup, slow
     - +28.5 ps
     - +10.2 ps
   * - hold, fast
     - -9.1 ps at 2 (dep1_ready)
     - -18.0 ps at 12 (aclk read data)
   * - port skew, slow
     - 75.5 ps (fail)
     - 50.4 ps (pass)
   * - clock slew, typical
     - 81.5 ps at 42 pins
     - 102.6 ps at 34 pins
   * - IR drop VDD / VSS
     - 1.69% / 2.87%
     - 1.76% / 2.15%
   * - pins over the slew limit, slow
     - 8
     - 146
   * - flat setup / hold
     - -3.4 / -14.4 ps
     - -5.9 / -18.0 ps
   * - partition port registers from the top's mean (flat)
     - +15 to +70 ps
     - -33 to +11 ps
