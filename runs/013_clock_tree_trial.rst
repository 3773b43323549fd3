.. ============================================================================
.. 013_clock_tree_trial.rst : where the idle power goes, and a tree trial
.. ============================================================================

===================================
013 Idle power and the clock tree
===================================

Per-instance power of the clean-build layout of runs 011 was read with the
routed netlist, its SPEF and the SAIF of the bench's idle and full-load runs
(typical corner, standard cells only).

=============================  ==========  ==========
Part                           Idle        Full load
=============================  ==========  ==========
clock tree buffers, all        1.72 mW     3.88 mW
of these, the clk root tree    1.26 mW     1.26 mW
sample FIFO                    0.48 mW     0.43 mW
quiescent tracker              0.32 mW     0.18 mW
sample capture                 0.23 mW     0.22 mW
filter array                   0.00 mW     0.92 mW
clock gates of synthesis       0.05 mW     0.46 mW
all standard cells             3.63 mW     8.76 mW
=============================  ==========  ==========

The tree builder's log of the clean build gives the cause of the first two
rows: the clk tree has 6,972 sinks, 4,932 buffers and 34 levels, with a
latency of 4.2 to 4.9 ns at the slow corner. Below the root, before any
clock gate, 230 buffers drive 54 sinks (21 FIFO read-side flops, 4 SPI
flops, 2 reset synchronizer flops and 27 clock gates). The gated branches
are deep, and the builder balances every branch against them, so the
ungated sinks get long delay chains, and these toggle in every workload:
1.26 mW, a third of the idle power. The always-running sample path
(capture, FIFO, tracker and code port) draws another 1.12 mW.

One trial changed the tree builder's slew aim at the registers from the
libraries' 92.5 ps to 300 ps (``-max_slew 0.3``), in a scratch build folder
from the same netlist, judged after the tree stage: 4,279 buffers in place of
4,932 and 2,383 leaf buffers in place of 3,526, but 41 levels in place of 34,
a latency of 4.7 to 5.4 ns, and setup at the slow corner of -0.266 against
-0.303 ns before repair. The depth, and with it the delay chains at the root,
did not come down, so the trial was not taken up.

A shallower tree would lower both the idle and the full-load power, but by
the figures above it would not bring the idle share near 15%: removing the
root's delay chains and two thirds of the gated buffers would give about
2.2 of 5.9 mW, 37%, by arithmetic on this table and not by a run. The
ratios stay open.
