.. ============================================================================
.. 039_clean_signoff.rst : whole sign-off of release 1.4 from a clean build
.. ============================================================================

===========================================================
Run 039: release 1.4 from a clean checkout, SIGNOFF PASS
===========================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` was run in a clean clone
of commit 3f28184 with an empty build folder and an empty home folder. It
rebuilt releases 1.1, 1.2 and 1.3 and checked each against its digests,
synthesized release 1.4's patched RTL, proved the patch before layout,
applied the metal change, signed off ``clampa_metal`` and ran the project's
checks on the final layout, in 2 h 22 min. The CI run of the same commit
ran beside it for its first 23 minutes.

.. code-block:: text

   rebuild_digest: PASS, equal to runs/028_release_1.1_digest.txt
   rebuild_digest: PASS, equal to runs/032_release_1.2_digest.txt
   rebuild_digest: PASS, equal to runs/036_release_1.3_digest.txt
   metal_patch: PASS (0 faults, 1.7 s)
   equivalence: PASS: 6899 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8505 compare points, 50 s on 8 threads)
   equivalence: FAIL: register u_core.u_sample_fifo.parity_errors[2] (next state) differs from the RTL
   rerouted_nets: 118 nets routed (53 new), 97 other nets rewired
   rerouted_nets: 118 nets routed (53 new), 0 other nets rewired
   spare_check: PASS (0 faults, 3.2 s)
   layer_digest: PASS, 10 base layers equal to runs/034_release_1.3_layers.txt, other layers differing: 12
   SIGNOFF PASS clampa_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   workload_power: FAIL: idle power is 18.3% of full_load, target 15% or less
   workload_power: FAIL: partial_load power is 49.9% of full_load, target 40% or less
   equivalence: PASS: 6899 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8505 compare points, 54 s on 8 threads)
   signoff: failed: final-checks

The first of the two proof lines is the patch on release 1.3's netlist
before layout, and the failing one its copy with counter bit 2's input
moved. The first rerouted-net count is the router's own pass and the second
the held-net route that the release keeps. The bad cases of every test
failed as they must, among them a moved cell with two swapped chain flops
for each of the three rebuild checks, a floating input and a tie of another
cluster for the spare check, a renamed net and an unknown instance for the
patch picture, a square on Activ for the layer digests, a stuck-at cell for
BIST and the faulted netlist of ``make test-equiv-final``. The only failure
is the workload power check, on the two ratios, as in releases 1.1 to 1.3
(``tb/pending``).

The final DEF equals that of the working build from which runs 038 were
taken, and that of a fresh metal stage in an empty folder, by SHA-256. After
this run the final session of the stage stopped reading the LEFs a second
time (commit 25ed2ec), and a rerun of that session gave the same final DEF
and new-path report.

1 Sign-off
==========

All 30 checks of ``clampa_metal`` passed, with ``frozen`` keeping ports,
pins, pin order, outline, placement and base layers of the rebuilt release
1.3 layout, and the goals ``cells_added`` (0, at most 0) and
``cells_moved`` (0, at most 0) met. The slack of each mode and corner is
listed below with that of release 1.3, both from sign-off's figures.

======  ===============  ================  ================  ================  ================
Mode    Corner           Setup 1.4 (ns)    Setup 1.3 (ns)    Hold 1.4 (ns)     Hold 1.3 (ns)
======  ===============  ================  ================  ================  ================
func    slow_1p08V_125C  +0.603            +0.616            +0.378            +0.394
func    typ_1p20V_25C    +2.790            +2.790            +0.226            +0.226
func    fast_1p32V_m40C  +3.374            +3.372            +0.127            +0.127
shift   slow_1p08V_125C  +3.230            +3.230            +0.378            +0.394
shift   typ_1p20V_25C    +5.853            +5.853            +0.226            +0.226
shift   fast_1p32V_m40C  +7.004            +7.004            +0.127            +0.127
======  ===============  ================  ================  ================  ================

The worst setup path is the one of release 1.3, from the MBIST state to
``clockgate$_20/GATE``, 13 ps slower from coupling of the patch's
``REVISION`` decode and write-strobe wires onto three of its nets (runs
037). The worst hold path at the fast corner is unchanged. The slow-corner
hold path, from ``period_start_q[2]`` of bus 6 to ``read_stage2_bus[0]`` in
the slot scheduler, lost 16 ps, and its cause was not traced. The figures
of the change are listed below.

==========================  ===============================  =============================
Figure                      Release 1.4                      Release 1.3 (runs 034)
==========================  ===============================  =============================
cells added, moved          0, 0                             1,185, 0
cells removed, resized      0, 0                             0, 0
spare cells used            53 gates of 6 clusters           -
nets                        118 routed (53 new), 0 others    857 routed, 400 others
                            rewired (118 rerouted)           rewired (1,264 rerouted)
synthesized cells           30,829                           30,806
clock slew, skew            129.9 ps, 1.418 ns               129.6 ps, 1.416 ns
DRC, LVS                    0 markers counted, 26 of 26      the same
static IR drop, full load   0.079% (0.953 mV)                0.079% (0.953 mV)
sign-off power              17.35 mW                         17.34 mW
coverage                    98.9% of lines, 98.3% of         the same
                            branches
mutants                     90% of 30 drawn, 90% of 20 in    the same
                            control
rtl note                    180 of 22,037 points on random   185 of 22,037
                            cycles
bench                       12 runs, 32.7 s of simulation    -
==========================  ===============================  =============================

2 Own checks on the final layout
================================

The results of the project's checks on the final layout are listed below.

=========================  =================================================================
Check                      Result
=========================  =================================================================
patch proof                the patch on release 1.3's netlist equal to the patched RTL at
                           6,899 registers, 50 s; its copy with one input moved fails at
                           ``parity_errors[2]``
spare check                the free spares keep release 1.3's rules; the 53 used ones have
                           every input driven and unused inputs on their own cluster's tie
layer check                10 of 10 base layers equal to release 1.3's; Metal2 to Metal5
                           (drawing and filler) and Via1 to Via4 changed
layout measures            utilization 59.1%; ``smp_clk`` port registers within 0.588 ns of
                           their mean at the fast corner and 0.429 ns at the slow one (0.600
                           allowed), as in release 1.3; no signal wire above Metal5
clock tree, slow           ``clk`` 2,214 cells, 1,004 gates, 16 levels, insertion 1.708 /
                           2.549 / 3.083 ns (min / mean / max)
hand-off read-back         pass; func setup +0.645 ns read back against +0.603 ns
IR map, 1.25 x full load   VDD 1.196 mV (0.100%), VSS 1.186 mV (0.099%), limit 2%
scan shift                 4 chains of 1,744 to 1,745 flops, all 6,979 flops, no mismatch
reset, clock gating        pass; 97.0% of flops behind a gate, 90.4% behind two or more
SRAM enables               pass on all three workloads
workload power             full load 10.527 mW, partial load 5.252 mW (49.9%), idle
                           1.923 mW (18.3%): fails on both ratios
loop latency               3 to 4 cycles, budget 8
memory BIST                every macro passes in 2,570 cycles; a stuck-at cell in capture
                           ring 2 is found
equivalence, hand-off      6,899 registers, 15 outputs and 1,336 macro pins equal to the
                           patched RTL, 54 s on 8 threads, with only the 80 free spare flops
                           left without a reference
=========================  =================================================================

The power table of this run (``039_power_table``) gives the spare cells
apart, the 53 used ones with the free ones: 0.294, 0.179 and 0.054 mW at
full load, partial load and idle, 2.8%, 3.4% and 2.8% of each. Without them
the ratios are 49.6% and 18.3%.

The ten worst func setup endpoints at the slow corner begin as below, from
``make worst-endpoints``.

.. code-block:: text

    1  +0.645  input port to output port   top to top                          spi_miso  <-  spi_cs_n
    2  +0.653  register to clock gate enable  u_mbist to top                      clockgate$_20/GATE  <-  u_core.u_mbist.state[1]$_DFFE_PN0P_/Q
    3  +0.656  register to clock gate enable  u_mbist to top                      clockgate$_19/GATE  <-  u_core.u_mbist.state[1]$_DFFE_PN0P_/Q
    4  +0.769  register to register        u_chip_timing to u_symbol_decoder   u_core.u_symbol_decoder.distance[0][2][12]$_DFFE_PN0P_/D  <-  u_core.u_chip_timing.chip_bus[0]$_DFFE_PN0P_/Q

3 Kept with the release
=======================

The run's spare-cell map is kept as ``039_spare_map.tsv``, its layer digests
as ``039_release_1.4_layers.txt`` and its layer check against release 1.3 as
``039_release_1.4_masks.txt``, generated files as written by ``make
metal-spare-map``, ``make metal-layer-digest`` and ``make
metal-layer-check``. The map marks 53 spares used, with their nets, and 843
free. The masks that changed are listed below.

==============================  =============================================
Layers                          State against release 1.3
==============================  =============================================
Activ and GatPoly with fill,    equal, the 10 base layers
Cont, pSD, NWell, SalBlock,
ThickGateOx, Substrate
Metal1, TopVia1, TopVia2,       equal
TopMetal1, TopMetal2
Metal2 to Metal5                changed, drawing and filler
Via1 to Via4                    changed
==============================  =============================================

4 Not checked
=============

The cause of the 16 ps of slow-corner hold was not traced. No crosstalk
delay or noise was computed, since sign-off counts coupling as load.
