.. ============================================================================
.. 023_final_equivalence.rst : register proof of the hand-off netlist
.. ============================================================================

=====================================
023 Equivalence of the final netlist
=====================================

Sign-off's ``rtl`` check of release 1.0 leaves 187 of its 22,030 compare
points to 64 random runs of 20,000 cycles (Clampa Verification Plan, section
6.1). This run proves them with the project's own equivalence run, on the
hand-off netlist of release 1.0 and on 4 threads. The netlist is
``handoff/clampa.v`` of the second clean build of runs 021, whose final DEF
is the release sign-off's (SHA-256 ``21494499c050...``) and whose hand-off
netlist is the release's byte for byte (runs 021). Its own SHA-256 is
``d44d571a8ba880e0...``. The build was copied into a build folder of its
own, and no stage was rebuilt.

1 Cause
=======

The equivalence run of ``make equiv`` compares the outputs and the macro
pins in every cycle and leaves the registers free, to be matched by the
checker's own search. On the hand-off netlist it passes in 27 s with 1,600
compare points and none open, but none of them is a register, so the 187
points are shown only as far as they reach an output or an SRAM pin. The
checker's register-by-register claim was tried as well and gave no answer,
because the 880 clock gates that synthesis inferred have no partner in the
RTL, which has enables there.

2 Fix
=====

``make equiv-final`` brings every register of the netlist out on an extra
output of both designs, so that each is compared in every cycle and from
every power-up state. A register that resets to 1 is held inverted in the
kit's scan flop, whose output is therefore complemented. The first trial
without that inversion failed on exactly those 110 registers and passed once
they were inverted. Given sign-off's list of points, the run also checks
that each of them is one of the registers compared. The run's own lines on
the release netlist are shown below, with sign-off's list of runs 021.

.. code-block:: text

   equivalence: 6897 registers brought out as compare points
   equivalence: PASS: 6897 registers, 15 outputs and 1336 macro pins equal to the RTL in every cycle (8497 compare points, 17 s on 4 threads)
   equivalence: PASS: all 187 points of /var/cache/clampa-build/signoff-release/rtl/points.txt among them

The lists of the other three sign-offs of the 1.0 RTL (the first attempt of
runs 020, runs 020 and the second clean build) pass the same check. The
first attempt's list holds seven points that the release's lacks, and they
are among the registers compared as well.

The table below gives the compare points before and after.

=======================================================  ==========  ======  =====================
Check                                                    Points      Open    Result
=======================================================  ==========  ======  =====================
sign-off ``rtl`` (runs 021)                              22,030      187     passed on simulation
equivalence of the hand-off netlist, outputs and pins    1,600       0       equal
``make equiv-final``, every register as well             8,497       0       equal
=======================================================  ==========  ======  =====================

3 Runs and times
================

The runs of this record are listed below, all on 4 threads. A time is the
whole make target with its reference, but for the pairing trial, which is
the checker alone.

=============================================  ============================  ========================
Run                                            Result                        Time
=============================================  ============================  ========================
``make equiv``, placed netlist                 equal                         20 s
outputs and macro pins, hand-off netlist       equal                         27 s
register pairing, hand-off netlist             no answer                     71 s
``make equiv-final``, four runs                equal, every register         21 to 23 s
``make test-equiv-final``, three runs          17 registers differ, failed   318 to 336 s
the same with a budget of 60 s                 no answer, not a detection    58 s
=============================================  ============================  ========================

Both targets finish well within 20 minutes, so they were added to the steps
after sign-off in ``make signoff``.

4 Failure on a bad netlist
==========================

``make test-equiv-final`` changes one gate of the multiplier of
``product[3]`` in a copy of the hand-off netlist, made in the build folder
at test time. The gate is a NOR2 of the input cone of ``product[3][10]``
whose every path ends in ``product[3]``, and it becomes a NAND2. The run
must fail and name a register of ``product[3]``. Its lines are shown below,
shortened where marked.

.. code-block:: text

   netlist_fault: 296 cells in the cone of u_core.u_filter_array.product[3][10], 53 NAND2 or NOR2 gates of them feed u_core.u_filter_array.product[3] alone
   netlist_fault: _36243_ changed from sg13g2_nor2_1 to sg13g2_nand2_1, reaching 17 bits of u_core.u_filter_array.product[3]
   equivalence: FAIL: register u_core.u_filter_array.product[3][1] differs from the RTL
   equivalence: FAIL: register u_core.u_filter_array.product[3][1] (next state) differs from the RTL
   ...
   equivalence: FAIL: register u_core.u_filter_array.product[3][16] (next state) differs from the RTL
   equivalence: suspect cell _36243_ (sg13g2_nand2_1) on net _13620_

With the budget cut to 60 s the same netlist ends with no answer, and the
test fails with ``equivalence: did not fail on a target``. A list of
sign-off's points that names a register missing from the netlist, and a
missing list, end the run with an error.

5 Not checked
=============

The proof holds with ``scan_en`` at 0 and the scan outputs left out, so the
scan mode is not compared. Glitches on clocks and resets are not looked for,
the RTL's two unknowns may take any value, and the tristate pad and the
seven SRAMs are compared at their pins alone. Timing is sign-off's. Only one
gate fault was tried. ``make signoff`` was not run again with the two new
steps, which were run alone on the copied build.
