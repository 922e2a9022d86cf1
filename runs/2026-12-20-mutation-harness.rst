Mutation run stops before the first mutant
==========================================

Run ``mutants-top-1``: ``signoff run signoff/tsched_top.toml --only mutants``
at commit 10aad8d, repeated after the sorter arrays were packed (commit 2450693)
with the same result.

What the tool printed::

   ERROR mutants      0 of 1 items passed, 270 s
     error run: with no mutant on, run test=workload of tsched_tb does not pass on
     the RTL as Yosys reads it: BENCH FAIL: port 2 departed flow 448 length 795 that
     was never enqueued or already left (cycle 1286, tbase 357)

Every other run of the bench passes in the same harness, twice each. The
workload run passes on the RTL in Verilator with zero and with random initial
values (seeds 1 to 8), on a netlist flattened by Yosys from the same RTL with
the same ``read_slang`` options, and on that netlist with the harness's own
clock-gate model and four-state initial values.

A port trace of both netlists differs first at cycle 1286: in the harness's
netlist ports 2 and 3 return no credit and port 2 presents the same packet again
with ``dep2_ready`` high, so no migration and no departure took place on those
two ports in the cycle before. Ports 0 and 1 go on as in the RTL.

The first attempt at a cause was the sorters' unpacked arrays, which Yosys reads
as memories (1,448 read and 352 write ports in the harness's netlist). Packing
them removed the memories but not the failure.

The cause is not found. The item stays open in ``signoff/pending`` and no
mutant has been judged, so the bench's strength against faults in the RTL is
not measured yet.
