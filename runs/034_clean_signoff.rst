.. ============================================================================
.. 034_clean_signoff.rst : whole sign-off of release 1.3 from a clean build
.. ============================================================================

===========================================================
Run 034: release 1.3 from a clean checkout, SIGNOFF PASS
===========================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` was run in a clean clone
of commit 6703ba0 with an empty build folder and an empty home folder. It
rebuilt release 1.1 and checked it against its digests, applied the release
1.2 ECO and checked it against its own, added the spare cells, signed off
``clampa_spare`` and ran the project's checks on the final layout, in 2 h
03 min. The CI run of the same commit ran beside it for its first 18
minutes.

.. code-block:: text

   rebuild_digest: PASS, equal to runs/028_release_1.1_digest.txt
   rebuild_digest: PASS, equal to runs/032_release_1.2_digest.txt
   spare_plan: 48 clusters, worst register 199.7 um from a cluster
   spare_check: PASS (0 faults, 3.4 s)
   rerouted_nets: 857 nets routed (657 new), 400 other nets rewired
   layer_digest: 55 layers, 10 of them base layers, written to build/clampa_spare/results/layer_digest.txt
   SIGNOFF PASS clampa_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   workload_power: FAIL: idle power is 18.3% of full_load, target 15% or less
   workload_power: FAIL: partial_load power is 49.9% of full_load, target 40% or less
   equivalence: PASS: 6899 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle
   signoff: failed: final-checks

The bad cases of every test failed as they must, among them the plan proof's
corrupted rewire, the three spare layouts of ``make test-spare-check``, a
square on Activ for the layer digests, a stuck-at cell for BIST and the
faulted netlist of ``make test-equiv-final``. The only failure is the
workload power check, on the two ratios, as in releases 1.1 and 1.2
(``tb/pending``). The spare stage's DEF was the same as that of layout 5 of
runs 033, built before in the working tree. After this run the stage script
was restructured (commit b353eb4, one worst-slack query and one routed
padding round shared), and a rerun of the stage gave the same final DEF,
scan chains and stage reports.

1 Sign-off
==========

All 30 checks of ``clampa_spare`` passed, with ``frozen`` keeping ports,
pins, pin order, outline and placement of the rebuilt release 1.2 layout,
and the goals ``cells_added`` (1,185, at most 1,792) and ``cells_moved`` (0)
met. The slack of each mode and corner is listed below with that of release
1.2 (runs 030).

======  ===============  ================  ================  ================  ================
Mode    Corner           Setup 1.3 (ns)    Setup 1.2 (ns)    Hold 1.3 (ns)     Hold 1.2 (ns)
======  ===============  ================  ================  ================  ================
func    slow_1p08V_125C  +0.616            +0.606            +0.394            +0.397
func    typ_1p20V_25C    +2.790            +2.789            +0.226            +0.228
func    fast_1p32V_m40C  +3.372            +3.372            +0.127            +0.130
shift   slow_1p08V_125C  +3.230            +3.230            +0.394            +0.397
shift   typ_1p20V_25C    +5.964            +5.853            +0.226            +0.227
shift   fast_1p32V_m40C  +7.004            +7.004            +0.127            +0.130
======  ===============  ================  ================  ================  ================

The worst hold at the fast corner is now a start path between two
delay-line registers, 3 ps below release 1.2's worst. Its capture leaf took
no spare pin, and the cause of the 3 ps (load on a branch above the leaf or
a neighbouring wire that the router moved) was not traced. The figures of
the stage are listed below.

==========================  ===============================  =============================
Figure                      Release 1.3                      Release 1.2 (runs 030)
==========================  ===============================  =============================
cells added                 1,185 (goal at most 1,792): 896  31
                            spare cells, 97 buffers, 189
                            delay cells, 3 repair buffers
cells removed, resized      0, 0                             8, 0
cells moved                 0                                0
nets                        857 routed by the stage, 400     77 routed, 155 rerouted
                            others rewired (1,264 rerouted)
placed cells                44,378                           -
clock slew, skew            129.6 ps, 1.416 ns               129.6 ps, 1.304 ns
DRC, LVS                    0 markers counted, 26 of 26      the same
static IR drop, full load   0.079% (0.953 mV)                0.078% (0.932 mV)
sign-off power              17.34 mW                         17.03 mW
coverage                    98.9% of lines, 98.3% of         the same
                            branches
mutants                     90% of 30 drawn, 90% of 20 in    the same
                            control
rtl note                    185 of 22,037 points on random   the same
                            cycles
==========================  ===============================  =============================

The clock skew grew because the spare flops take their clock through a
spare gate and, for 36 clusters, a buffer below the leaf. No port register
of any clock is among them.

2 Own checks on the final layout
================================

The results of the project's checks on the final layout are listed below.

=========================  =================================================================
Check                      Result
=========================  =================================================================
spare check                48 clusters, every register within 199.7 um of one, every spare
                           flop within 50 um of its gate, every spare gate below a wrapper
                           gate, chains of 1,744 and 1,745 flops with 20 spare flops each
layout measures            utilization 59.1%; ``smp_clk`` port registers within 0.588 ns of
                           their mean at the fast corner and 0.429 ns at the slow one (0.600
                           allowed); no signal wire above Metal5
clock tree, slow           ``clk`` 2,214 cells, 1,004 gates, 16 levels, insertion 1.706 /
                           2.548 / 3.079 ns (min / mean / max)
hand-off read-back         pass; func setup +0.645 ns read back against +0.616 ns
IR map, 1.25 x full load   VDD 1.196 mV (0.100%), VSS 1.185 mV (0.099%), limit 2%
scan shift                 4 chains of 1,744 to 1,745 flops, all 6,979 flops, no mismatch
reset, clock gating        pass; 97.0% of flops behind a gate, 90.4% behind two or more
SRAM enables               pass on all three workloads
workload power             full load 10.524 mW, partial load 5.250 mW (49.9%), idle
                           1.922 mW (18.3%): fails on both ratios
loop latency               3 to 4 cycles, budget 8
memory BIST                every macro passes in 2,570 cycles; a stuck-at cell in capture
                           ring 2 is found
equivalence, hand-off      6,899 registers, 15 outputs and 1,336 macro pins equal to the
                           patched RTL, 16 s on 8 threads, with the 80 spare flops left
                           without a reference
=========================  =================================================================

The power table of this run (``034_power_table``) gives the spare cells
apart: 0.294, 0.180 and 0.054 mW at full load, partial load and idle, 2.8%,
3.4% and 2.8% of each. Without them the ratios are 49.6% and 18.3%. Most of
it is the spare clock buffers (0.152 mW at full load) and the spare flops'
clock pins (0.088 mW), which run because each spare gate is tied open.

The ten worst func setup endpoints at the slow corner begin as below, from
``make worst-endpoints``.

.. code-block:: text

    1  +0.645  input port to output port      top to top            spi_miso  <-  spi_cs_n
    2  +0.663  register to clock gate enable  u_mbist to top        clockgate$_20/GATE  <-  u_core.u_mbist.state[1]$_DFFE_PN0P_/Q
    3  +0.667  register to clock gate enable  u_mbist to top        clockgate$_19/GATE  <-  u_core.u_mbist.state[1]$_DFFE_PN0P_/Q
    4  +0.769  register to register           u_chip_timing to u_symbol_decoder  u_core.u_symbol_decoder.distance[0][2][12]$_DFFE_PN0P_/D

3 Kept with the release
=======================

The run's spare-cell map is kept as ``034_spare_map.tsv`` and its layer
digests as ``034_release_1.3_layers.txt``, both generated files as written
by ``make spare-map`` and ``make spare-layer-digest``. The digests cover 55
layers, of which 10 lie below Metal1: Activ and GatPoly with their fill,
Cont, pSD, NWell, SalBlock, ThickGateOx and Substrate. A later metal-only
change passes ``make layer-digest-check LAYER_SCOPE=base
LAYER_DIGEST=runs/034_release_1.3_layers.txt`` on its own GDS.

4 Not checked
=============

- The held-net route of runs 033 is not part of the stage, so the 400
  rewired nets stand.
- The wrapper gates' open fractions in the spare map come from the power
  record of release 1.1 (runs 026). The capture writer's gate opens somewhat
  more often from release 1.2 on, for the error term.
- The spare cells' function in a later fix (a spare flop loading through its
  gate) was not simulated. The checks show that the spares are connected as
  planned and take no part in the function.
