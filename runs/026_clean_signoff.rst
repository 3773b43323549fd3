.. ============================================================================
.. 026_clean_signoff.rst : whole sign-off of the release 1.1 build
.. ============================================================================

======================================
026 Whole sign-off of the 1.1 build
======================================

``make signoff SIGNOFF_RECORD=--record`` was run on 8 threads at commit
bcf4cdf, from an empty build folder. The layout is that of runs 025,
layout C, with the falling-edge port inverter free to move up to the test
clock mux output. The run took about 14 minutes to the hand-off views, 52
minutes of sign-off and 9 minutes of the steps after it, with the landing
checks (``.ci/run`` on a clean clone, 4 threads) running beside it.

1 Sign-off
==========

Sign-off ended as shown below, and its figures are in ``signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3096 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS clampa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slack of each mode and corner is listed below, in ns.

=====  ===============  =======  ======
Mode   Corner           Setup    Hold
=====  ===============  =======  ======
func   slow_1p08V_125C  +0.593   +0.397
func   typ_1p20V_25C    +2.789   +0.228
func   fast_1p32V_m40C  +3.372   +0.130
shift  slow_1p08V_125C  +3.230   +0.397
shift  typ_1p20V_25C    +5.853   +0.227
shift  fast_1p32V_m40C  +7.004   +0.130
=====  ===============  =======  ======

The worst func setup path runs from the MBIST state register to an inferred
clock gate's enable. The six worst of the ten func endpoints at the slow
corner are listed below, from ``make worst-endpoints``, which times the
router's SPEF and so reads 0.05 ns more slack than sign-off.

.. code-block:: text

    1  +0.645  input port to output port   top to top                          spi_miso  <-  spi_cs_n
    2  +0.645  register to clock gate enable  u_mbist to top                      clockgate$_20/GATE  <-  u_core.u_mbist.state[1]$_DFFE_PN0P_/Q
    3  +0.649  register to clock gate enable  u_mbist to top                      clockgate$_19/GATE  <-  u_core.u_mbist.state[1]$_DFFE_PN0P_/Q
    4  +0.796  register to register        u_chip_timing to u_symbol_decoder   u_core.u_symbol_decoder.distance[0][2][12]$_DFFE_PN0P_/D  <-  u_core.u_chip_timing.chip_bus[0]$_DFFE_PN0P_/Q
    5  +0.842  register to clock gate enable  u_mbist to u_memory_access          u_core.u_memory_access.u_capture_ring3.u_clock_gate.u_cell/GATE  <-  u_core.u_mbist.state[1]$_DFFE_PN0P_/Q
    6  +0.844  register to register        u_chip_timing to u_symbol_decoder   u_core.u_symbol_decoder.distance[0][0][4]$_DFFE_PN0P_/D  <-  u_core.u_chip_timing.chip_bus[1]$_DFFE_PN0P_/Q

The ``smp_clk`` port registers are 0.397 ns (slow), 0.522 ns (typical) and
0.565 ns (fast) from their clock's mean, against 0.6 ns, with the
falling-edge capture registers the latest. The ``rtl`` check notes that 191
of 22,031 compare points rest on random cycles (see the Clampa Verification
Plan, section 6), and ``make equiv-final`` proves all 6,897 registers.

2 Steps after sign-off
======================

The steps after sign-off are listed below.

========================  ======  ==================================================================
Step                      Result  Figures
========================  ======  ==================================================================
``measure-layout``        pass    utilization 58.2%; no signal or clock wire above Metal5; port
                                  registers within 0.430 ns (slow) and 0.589 ns (fast) of the
                                  ``smp_clk`` mean, against 0.600 ns
``clock-tree-report``     pass    clk 2,177 tree cells, 956 gates, 14 levels, insertion 1.702 /
                                  2.534 / 2.730 ns min / mean / max at the slow corner
``handoff-check``         fail    shift setup read back +3.770 ns against sign-off's +3.230 ns,
                                  then pass once each mode is read alone (section 3)
``worst-endpoints``       pass    section 1
``ir-map``                pass    1.25 x 9.921 mW: ``VDD`` 1.152 mV (0.096%), ``VSS`` 1.173 mV
                                  (0.098%), against 2%
``picture``               pass    the README's pictures and the IR map
``final-checks``          fail    scan shift, reset, clock gating, SRAM enables and loop latency
                                  pass; the workload power check fails on both ratios (section 4)
``check-bist``            pass    all seven macros pass in 2,570 ``clk`` cycles, status 0002007f
``test-check-bist``       pass    with a stuck-at cell, capture ring 2 alone fails (00020877)
``equiv-final``           pass    6,897 registers, 15 outputs and 1,336 macro pins, 14 s
``test-equiv-final``      pass    the changed gate in ``product[3]`` is named
========================  ======  ==================================================================

The clock gating check counts 6,687 of 6,897 flops (97.0%) behind at least
one gate and 6,229 (90.3%) behind two or more, with ``clk``'s gates four
levels deep. The four scan chains hold 1,724 to 1,725 flops each, and the
shift simulation on the final netlist passed with no mismatch. The loop
latency is 3 to 4 cycles against 8.

3 Hand-off read-back
====================

The read-back timed both modes in one timer session, with each mode as a
scene, and there the shift mode's max-delay exceptions were lost on the
output paths. The code output ``code_value[0]``, sign-off's worst shift
setup path at +3.230 ns, read +4.52 ns, and the worst shift setup became a
FIFO reset pin at +3.770 ns, 0.539 ns from sign-off. Read alone, without
modes and scenes, the shift constraints give +2.974 ns at ``code_value[0]``.
The check now reads each mode's slack in a session of its own (commit
6a5c29b), and on this build it passes:

.. code-block:: text

   mode  check    read back   sign-off    apart  endpoints, read back and sign-off's
   func  setup      +0.6452    +0.5928  +0.0524  spi_miso, clockgate$_20
   func  hold       +0.3781    +0.3966  -0.0185  ...u_response_buffer0.u_macro/A_DIN[51], ...previous_chip_q[7]
   shift setup      +2.9741    +3.2304  -0.2563  code_value[0], the same
   shift hold       +0.3780    +0.3967  -0.0187  ...u_response_buffer0.u_macro/A_DIN[51], ...previous_chip_q[7]
   handoff_check: PASS

``make test-handoff-check`` still fails on its bad views with every listed
fault.

4 Power
=======

The workload power check on the routed netlist with its SPEF at the typical
corner gave the figures below, in mW. ``026_power_table.rst`` and
``026_power_record.rst`` break them down by unit, class, register group and
gate.

==============  ==============  ==========  =======  ======  ============
Workload        Standard cells  Of full     Macros   Pads    Release 1.0
==============  ==============  ==========  =======  ======  ============
full load       10.192          100.0%      0.074    8.207   10.180
partial load    5.043           49.5%       0.065    8.141   5.173
idle            1.862           18.3%       0.001    8.131   2.065
==============  ==============  ==========  =======  ======  ============

Idle is 38.8 pJ per sample against 43.0 pJ in release 1.0. Of it, 34.9 pJ
is the sample path, which runs in every workload. Both ratios stay above
their targets of 15% and 40%, and the items stand in ``tb/pending``.

5 Views
=======

The GDS is 2,725.00 x 1,748.60 um with 313 cells and 55 layer and datatype
pairs, SHA-256 ``92ab9216de3e08b5cac41ee80da18dbcc18fe13f885faf2f6152dd81e162bf03``.
The landing checks passed on a clean clone of this commit in 11 minutes 22
seconds on 4 threads.
