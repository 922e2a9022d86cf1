First clock tree of the partition
=================================

Run ``cts-part-1``: ``make THREADS=8 tsched_part-cts`` at commit 3daa3b6 on
the database of ``place-part-5`` (1,022 s). The tree is built, the constraints
are read again with propagated clocks, and setup and hold are repaired, at the
slow corner with placement parasitics.

Before repair the worst endpoint was the enable of an eligibility bank's clock
gate::

   worst slack max -149.4
   worst slack min -109.1
   ... u_esort.bank\[2\].u_bank.u_clock_gate.u_cell/ENA

After repair (72 buffers for setup, 350 for hold)::

   worst slack max -74.1
   worst slack min 6.4
   tns max -465.8

The worst setup path is again the eligible compare of a bank entry against now
into the bank's shift multiplexers (``late_limit[2]``, which is also ``now[2]``,
to ``u_esort.bank[2].u_bank.entry[353]``), now with the bank's gated clock
arriving at its flops, and the next two are that compare into the banks'
clock-gate enables (-14.0 and -12.3 ps). The gate's enable includes every
entry's flag change, so it waits for all the compares, and the gate's clock
pin sits earlier in the tree than the flops it feeds.

What follows for the next round, not tried here: take the per-entry eligible
compare out of the insertion path (compare against the next cycle's now, so the
flag is stored a cycle ahead), and keep the flag changes out of the bank's gate
enable. The hold repair met hold at the slow corner; the fast corner was not
run.
