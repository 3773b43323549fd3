.. ============================================================================
.. 046_clean_signoff.rst : releases 1.5 and 2.1 from a clean build
.. ============================================================================

=================================================================
Run 046: releases 1.5 and 2.1 from a clean checkout, SIGNOFF PASS
=================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` was run in a clean clone
of commit 7f7580b with an empty build folder and an empty home folder. It
built release 1.5 (``make signoff-133``, 8 threads) and release 2.1 (``make
signoff-150``, 7 threads) side by side on the machine's 15 cores, and took
1 h 27 min (5,245 s). Both final DEFs equal those of the last layouts of
runs 045 by SHA-256, so the flow repeats itself at its pinned thread
counts.

1 Sign-off
==========

Both levels passed. The lines below are taken from the two logs.

.. code-block:: text

   SIGNOFF PASS clampa_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS clampa_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   grade_rtl_equiv: PASS: equal for every input sequence from reset (99 registers, 9 added registers against their witness, the outputs and every box pin compared; 12 unchanged units boxed; 44 s)
   spare_check: PASS (0 faults, 2.3 s)
   spare_check: PASS (0 faults, 3.3 s)
   equivalence: PASS: 6899 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8505 compare points, 16 s on 8 threads)
   equivalence: PASS: 6927 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8533 compare points, 17 s on 7 threads)
   signoff-133: failed: final-checks
   signoff-150: failed: final-checks

``record`` wrote the figures of both levels to ``runs/signoff.csv``, the
first rows of ``clampa_133``. The slacks of sign-off are listed below.

=====  ===============  ================  ================  ================  ================
Mode   Corner           1.5 setup (ns)    1.5 hold (ns)     2.1 setup (ns)    2.1 hold (ns)
=====  ===============  ================  ================  ================  ================
func   slow_1p08V_125C  +0.640            +0.170            +0.263            +0.389
func   typ_1p20V_25C    +2.113            +0.221            +2.299            +0.217
func   fast_1p32V_m40C  +2.943            +0.125            +2.896            +0.113
shift  slow_1p08V_125C  +3.252            +0.398            +3.145            +0.389
shift  typ_1p20V_25C    +5.864            +0.221            +5.831            +0.217
shift  fast_1p32V_m40C  +6.954            +0.125            +7.001            +0.113
=====  ===============  ================  ================  ================  ================

The code port's worst slack in sign-off's func timing is +5.038 ns of setup
at the slow corner and +0.373 ns of hold at the fast one on release 1.5,
and +3.384 ns and +0.310 ns on release 2.1. The grade's census of its own
layout (``make grade-census``, run on this build afterwards) read each of
the six views' worst slacks within 1 ps of sign-off's.

2 Project checks
================

The project's checks on the final layouts gave the figures below.

=======================  ==============================================  ==============================================
Check                    Release 1.5                                     Release 2.1
=======================  ==============================================  ==============================================
synthesis, layout        30,698 cells, 6,899 registers; 44,473 placed;   30,926 cells, 6,927 registers; 44,301 placed;
                         59.2% of the core's rows                        60.0% of the core's rows
clock tree, ``clk``      2,250 cells, 1,008 gates, 13 levels,            1,786 cells, 1,015 gates, 14 levels,
                         2.02 to 2.90 ns                                 2.41 to 3.12 ns
``smp_clk`` port skew    0.583 ns at the fast corner (0.600 allowed)     0.505 ns at the fast corner
power, full load         10.646 mW                                       11.335 mW
power, partial load      5.278 mW, 49.6%                                 5.454 mW, 48.1%
power, idle              1.900 mW, 17.8%                                 1.992 mW, 17.6%
unknown nets, partial    0.9% of the window                              1.0%, over the check's 1%
IR drop, 1.25 x full     0.118% (1.42 mV)                                0.121% (1.45 mV)
scan                     4 chains of 1,744 to 1,745 flops                4 chains of 1,751 to 1,752 flops
clock gating             97.0% behind a gate, 90.7% behind two           97.0%, 90.7%
loop latency             3 to 4 cycles                                   3 to 4 cycles
BIST                     2,570 cycles, every macro passes                the same
spare clusters           49 clusters, 913 cells, worst register          53 clusters, 981 cells, worst register
                         189.5 um away                                   190.0 um away
coverage, mutants        98.9% of lines, 98.3% of branches; 27 of 30     99.3% of lines, 98.6% of branches; 26 of 30
                         and 18 of 20                                    and 18 of 20
=======================  ==============================================  ==============================================

The only failing check of both is the workload power check, on the two
ratios of each product and, on the grade, on the partial-load window's
unknown share.

.. code-block:: text

   workload_power: FAIL: idle power is 17.8% of full_load, target 15% or less
   workload_power: FAIL: partial_load power is 49.6% of full_load, target 40% or less
   workload_power: FAIL: partial_load: nets are unknown for 1.0% of the window, 1% allowed
   workload_power: FAIL: idle power is 17.6% of full_load, target 15% or less
   workload_power: FAIL: partial_load power is 48.1% of full_load, target 40% or less

The layout measure of ``smp_clk``'s port registers passed on both (0.583
and 0.505 ns), where release 2.0's read 0.609 ns (runs 043). Every other
check, fault test and measure passed, among them the reset, scan, SRAM
enable, clock gating and BIST simulations of the final netlists, the
read-back of the hand-off views and the layer digests with their fault
tests.

The grade's unknown share was traced afterwards from this run's activity
file of the partial-load window and the hand-off netlist, by the driver of
each net that is unknown for part of the window. Besides the macro outputs
and the buffers on them, which the check does not count, the unknown time
lies on the 64 read registers of response buffer 0 (unknown for 89.8% of the
window), 32 nets of the memory access unit's ``torn_data`` (89.8%), the
SPI slave's response data (74.4%), and the buffers, delay cells and
read-multiplexer gates that they drive. All of them take their value from
a macro's read data, whose model starts unknown, so the share comes from
the simulation's unknown memory contents held in read registers after a
read, not from logic that toggles unseen. The check still fails, and the
row stays in ``tb/pending``.

3 After the run
===============

The commits after 7f7580b add the tests of revision 2 with their make
targets and change the simulator script of ``tools/`` (a random start and a
list of errors beside each log, which the checks of this run did not use),
documents and run records. None of them changes what the run built or
checked. The release sign-offs of this build are runs 047.
