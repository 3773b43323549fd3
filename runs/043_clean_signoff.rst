.. ============================================================================
.. 043_clean_signoff.rst : both products from a clean build, SIGNOFF PASS
.. ============================================================================

================================================================
Run 043: both products from a clean checkout, SIGNOFF PASS twice
================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` was run in a clean clone
of commit b0277aa with an empty build folder and an empty home folder. It
built release 1.4 (``make signoff-metal``, 8 threads: releases 1.1 to 1.3
rebuilt and checked against their digests, the patch proof, the metal
stage, the sign-off of ``clampa_metal`` and its checks) and the 150 MHz
grade (``make signoff-150``, 7 threads) side by side. The CI run of the same
commit ran beside it for its first 30 minutes. The grade's part took
1 h 52 min and the whole run 2 h 22 min (8,494 s), with both parts on the
machine's 15 cores together.

1 The grade
===========

The grade's layout equals that of run k of runs 042 by SHA-256 of its final
DEF, so the flow repeats itself at 7 threads. Its sign-off and checks gave
the lines below.

.. code-block:: text

   grade_rtl_equiv: PASS: equal for every input sequence from reset (99 registers, 9 added registers against their witness, the outputs and every box pin compared)
   grade_rtl_equiv: FAIL: the two designs differ (Output 0 of miter ... was asserted in frame 4)
   SIGNOFF PASS clampa_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   NOTE utilization 60.3% (1278478 of 2119417 um2)
   NOTE signal and clock wires: 785860 segments, 0 outside Metal1 to Metal5
   NOTE TopMetal2 supply wires: 52, spacing faults 0
   FAIL fast: u_core.u_sample_capture.capture_high_fall[7]$_DFF_NN0_ (smp_data[7]) at 1.247 ns, +0.609 ns from the mean of smp_clk, 0.600 allowed
   clock clk cells 1814 gates 1015 levels 15 registers 6497 insertion 2.282 3.219 3.495 spread 1.212
   ir_map: VSS worst drop 1.547 mV (0.129% of 1.20 V), average 0.684 mV, at (1872.62, 487.34) um on _38351_ pin VSS
   clock_gating: 7007 flops, 6797 behind at least one gate (97.0%), 6355 behind two or more (90.7%)
   full_load     PASS       271.82   48010      99.6%    0.4%      11.550    0.073    9.240   100.0%
   partial_load  PASS       207.82   48010      99.6%    1.0%       5.551    0.065    9.131    48.1%
   idle          PASS       207.82   48010      99.6%    0.0%       2.005    0.001    9.116    17.4%
   workload_power: FAIL: partial_load: nets are unknown for 1.0% of the window, 1% allowed
   loop_latency: worst 4 cycles without contention, budget 8
   memory_bist: BIST done at 162.446 us after 2570 clk cycles from the start write; BIST_STATUS from its flops 0002007f
   equivalence: PASS: 6927 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8533 compare points, 15 s on 7 threads)
   signoff-150: failed: grade-spare-check measure-layout final-checks

The second proof line is the fault test of the RTL proof, a copy of the
timing patch with one term of the read-capture enable inverted. The
sign-off's slacks are listed below.

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.260      +0.389
func   typ_1p20V_25C    +2.697      +0.214
func   fast_1p32V_m40C  +2.635      +0.122
shift  slow_1p08V_125C  +2.913      +0.389
shift  typ_1p20V_25C    +5.664      +0.213
shift  fast_1p32V_m40C  +6.999      +0.122
=====  ===============  ==========  =========

Three project targets failed.

- The spare check held the chains to release 1.3's lengths of 1,744 to
  1,745 flops, but the timing patch's 28 registers give 1,751 to 1,752, and
  the check failed on all four chains and nothing else. With the grade's
  own lengths (commit 446db02) it passed on the same final DEF, with 53
  clusters, 981 spare cells and the worst register 187.8 um from a cluster,
  and its fault test failed on the two tie faults of its bad copy.
- The layout measure found the eight falling-edge sample registers 0.609 ns
  after the mean of the ``smp_clk`` port registers at the fast corner,
  against 0.600 ns. Sign-off's own port skew check read 0.578 ns there and
  passed. Release 1.4's measure read 0.588 ns (runs 039).
- The workload power check failed on the two ratios, as in every release,
  and on the partial-load window's unknown share of 1.0%, over its 1%.

The last two stand in ``tb/pending``. With sign-off's extraction and the
grade's constraints (``make grade-census``), the worst clock-gate enable
from the BIST, into the core gate, has +0.292 ns, and the worst SPI read
path +0.496 ns, against -0.207 and -0.162 ns in release 1.4's layout (runs
041). The code port has +3.388 ns of setup at the slow corner and +0.380 ns
of hold at the fast one.

2 Release 1.4
=============

Release 1.4's part rebuilt releases 1.1, 1.2 and 1.3 to their digests,
proved the patch, applied the metal change and signed off ``clampa_metal``,
as in runs 039:

.. code-block:: text

   rebuild_digest: PASS, equal to runs/028_release_1.1_digest.txt
   rebuild_digest: PASS, equal to runs/032_release_1.2_digest.txt
   rebuild_digest: PASS, equal to runs/036_release_1.3_digest.txt
   equivalence: PASS: 6899 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8505 compare points, 57 s on 8 threads)
   rerouted_nets: 118 nets routed (53 new), 0 other nets rewired
   layer_digest: PASS, 10 base layers equal to runs/034_release_1.3_layers.txt, other layers differing: 12
   SIGNOFF PASS clampa_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   workload_power: FAIL: idle power is 18.3% of full_load, target 15% or less
   workload_power: FAIL: partial_load power is 49.9% of full_load, target 40% or less
   equivalence: PASS: 6899 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8505 compare points, 53 s on 8 threads)
   signoff: failed: final-checks

Each rebuild's fault test failed as it must. The final DEF of release 1.4
equals that of runs 039 by SHA-256, and sign-off's record of
``clampa_metal`` wrote the same figures as runs 039, so ``runs/signoff.csv``
kept its rows. Only the workload power check failed, on the two ratios.

3 After the run
===============

Three commits after b0277aa changed what the run had built or checked: the
spare check's chain lengths (446db02, rerun on this build as above), the
census target's layout argument (``make grade-census``, run on this build),
and one comment line of ``grade/mutant_cases_bench.patch`` that gives the
longest chain as 1,752 flops, which changes no simulation. The grade's
release sign-off ran on this build after the record commit (runs 044).

