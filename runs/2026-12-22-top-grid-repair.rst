Denser top grid, and the top's repair routed whole
=================================================

Runs ``ir-top-grid-1`` (the grid built again on route-top-8 both ways, read by
signoff's ``ir`` check alone), ``eco-top-7`` (the repair on route-top-8 with
the trunk trim, leaf clones and the slew limit on, 8 threads), ``eco-top-8``
(the same with the whole level routed again, 4 threads, on a copy of
route-top-8), and then, on a new machine, the build of commit bd548d4 by
``make THREADS=8 signoff`` in the project's build folder: ``route-part-7``,
``eco-part-4``, ``route-top-9`` and the runs after them.

The logs of ir-top-grid-1, eco-top-7 and eco-top-8 were lost with the machine
that ran them, which was replaced before they were committed; their figures
below are those that the commit messages of eb445fb and 2ba1986 carry and the
session's notes, and no tool lines of theirs can be quoted.

Top power grid (class 3)
------------------------

The drop of signoff-top-4 peaks at the partitions' centre lines, where the
partition's M6 pin stripes meet the top's M7, M8 and M9 straps. M8 and M9
carry power only, so their straps can go to the rules' 2 um width at a closer
pitch without costing signal tracks. The grid was built again on route-top-8's
routed database (its signal wires kept) in both forms and read with signoff's
``ir`` check alone:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - M8 every 10.8 um, M9 every 14.4 um (signoff-top-4's)
     - 1.76%
     - 2.15%
   * - the same grid built again (control)
     - 1.76%
     - 2.15%
   * - M8 every 6.48 um, M9 every 8.64 um (commit eb445fb)
     - 1.35% (9.45 mV at u_port2)
     - 1.50% (10.5 mV at u_port3)

The control read exactly signoff-top-4's figures, so the grid script alone
made the difference. The bump map written by ``scripts/bumps.py`` from the
denser grid is the same as before: every bump column keeps a strap of its rail
(five M9 straps a rail to the 43.2 um bump pitch). The limit is 2%.

Top repair (class 4)
--------------------

eco-top-7 repaired route-top-8 with the slew limit of 320 ps, clock slew
limit 60 ps, the trunk trim and leaf clones on: 214 slew buffers in 131 nets,
112 hold buffers (hold WNS -0.44 ps on its own estimate after), three trunk
pads trimmed (``registers_tree_pad_1``, ``u_port2/clk``, ``u_port3/clk``, 33.3
ps in all from the mean) and five leaf clones. Its detailed routing met
DRT-1231 at ``u_xbar.g_port[1].u_queue.entry_payload[248]$_DFF_P_/SE`` in
every run; the retry that destroys the wires of the whole reroute set started
clean but stopped exactly as eco-top-4 did, at 1,174 violations from the
fourth to the 64th iteration: 832 shorts, 542 on M4 and 407 on M2, in the rows
from y = 117 to 140 um, just above the partitions' north edge at 116.8 um,
where the new repair wires cross the ``port_payload`` and ``now_in`` nets into
the partitions' north pins. The incremental route keeps every untouched wire,
so those rows, already full in route-top-8, have no room for the new ones.

Commit 2ba1986 therefore adds ``eco(reroute_all)``: after the repair, the
wires of every signal net are destroyed and the whole level is routed again
on its global-route guides, so the router can move the old wires as well.
eco-top-8 tried it on a copy of route-top-8 at four threads: its detailed
routing began at 16,073 violations and had 3,571 after the first iteration,
converging, when the machine was shut down.

Rebuilt on a new machine
------------------------

The machine was replaced between sessions and its build folder lost, so
``make THREADS=8 signoff`` (``scripts/signoff.sh``) started from an empty
build folder on commit bd548d4 at 11:39. It is not the release run: it was
stopped when the session landed, before the top's sign-off.
The partition and its ECO came back figure for figure from the committed
files::

   == tsched_part 5_route: 1820 s        (route-part-7)
   == tsched_part 5_2_eco: 787 s         (eco-part-4)
   SIGNOFF OPEN tsched_part (not signed off): 28 passed; open: mutants; ...
     setup_slack_ns=0.002621 hold_slack_ns=0.00857 ... power_mw=38.752        (signoff-part-7)
   eco patch: cells added and moved: 372 and 0, 372 against the limit of 400, within it
   Patch paths: worst setup slack 19.2 ps at the slow corner
   SRAM to eligible time: worst setup slack 115.1 ps at the slow corner     (eco-part-eco-6)
   SIGNOFF OPEN tsched_part_eco (not signed off): 29 passed; open: mutants; ...
     setup_slack_ns=0.002293 hold_slack_ns=0.001559 ... eco_cells=372           (signoff-part-eco-3)
   ECO ROOM PASS: 87.1 ps and 333.5 um^2
   scan: all 6 chains shift correctly; the check failed the cut chain, as it must
   the check failed the damaged netlist, as it must                           (check-xprop-eco)

These are the figures of signoff-part-6, eco-part-eco-5 and signoff-part-eco-2
to the last digit, so the partition's flow repeats at eight threads on
another machine of the same kind. The ECO partition's sign-off now also runs
its ``frozen`` check (29 items against 28). Neither sign-off run was started
with ``--record`` (``scripts/signoff.sh`` does not pass it), so
``runs/signoff.csv`` keeps the rows of signoff-part-6 and signoff-part-eco-2,
which hold the same figures.

Top route with the denser grid (route-top-9)
--------------------------------------------

The top's floorplan, placement and tree took 1, 77 + 151 and 350 s; detailed
routing 4,294 s (71.6 min, against 65.3 min for route-top-8 with the sparser
grid; the difference was not traced)::

   [INFO RSZ-0032] Inserted 118 hold buffers.
   worst slack max 4.9          (setup in ps, at global route, on estimated wires)
   worst slack min -8.8         (hold in ps, the same)
   [INFO DRT-0199]   Number of violations = 17251.      (first iteration)
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:36:58, elapsed time = 01:07:46, memory = 18457.88 (MB), peak = 21645.20 (MB)

Top repair routed whole (eco-top-9) and sign-off
------------------------------------------------

``make tsched_top`` ran the repair with ``eco(reroute_all)``: 216 slew buffers
in 132 nets and 127 hold buffers, then detailed routing of the whole level::

   [INFO DRT-0199]   Number of violations = 15860.      (first iteration)
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:44:37, elapsed time = 00:31:26, memory = 17901.39 (MB), peak = 20864.76 (MB)
   Detailed routing left 0 violations

signoff-top-5 (``signoff run signoff/tsched_top.toml``, in ``make signoff``)::

   fail setup/func/SS: -0.009564 ns (at least 0), dep1_ready to u_port1/dep_ready; 3 of 17144 endpoints miss
   fail hold/func/FF: -0.010282 ns (at least 0), g_channel[3].channel_rate[15]$_DFF_P_/QN to u_xbar.g_port[3].u_queue.entry_payload[33]$_DFF_P_/D; 15 of 17144 endpoints miss
   fail pending/*: nothing fails under the pending row tsched_top:electrical: remove the row
   fail pending/*: nothing fails under the pending row tsched_top:clocks: remove the row
   fail pending/*: nothing fails under the pending row tsched_top:ir: remove the row
   PASS  drc          3 of 3 items passed, 1909 s
   SIGNOFF FAIL tsched_top (not signed off): 25 passed; failed: ir, clocks, electrical; open: slack, levels

So slew, clock slew and IR drop now pass at the top, and their rows are
removed. signoff-top-eco-2 on the ECO top (``make tsched_top_eco`` on this
base) asked the same three removals and fails ``record`` (its ``eco_cells``
figure is not in ``runs/signoff.csv``, since the run had no ``--record``).
signoff-top-5u, the same route-top-9 finished without the repair in a
scratch folder at four threads, read IR, routing and DRC as passing and kept
the misses of signoff-top-4 (171 slow pins, hold -17.6 ps on the ``aclk``
read-data registers, clock slew 102.75 ps at 33 pins).

``make check-flat-timing`` on eco-top-9: setup -12.7 ps (``dep1_ready`` into
``u_port1``), hold -10.3 ps at the fast corner, and the partitions' port
registers -44.2 to -5.1 ps from the top's mean, since the top's own registers'
mean latency is now 534.4 ps and the partitions' 504.1 to 519.7 ps.

Not done in this session: no layout picture of route-top-9 (the session
landed as the runs ended), no second repair round, no ``--record`` rows, and
the release run. ``scripts/signoff.sh`` should pass ``--record``.
