.. ============================================================================
.. 036_eco_plan_equivalence.rst : the release 1.2 ECO plan under the equivalence checker
.. ============================================================================

===============================================================
Run 036: the release 1.2 ECO plan under the equivalence checker
===============================================================

The ECO plan of release 1.2 (``scripts/eco_plan.py``) proves each changed
end of the plan equal to the synthesis of the patched RTL by SAT, on the two
logic cones with every shared net free, in Yosys's ``sat`` command with
MiniSat (runs 029). That is an equivalence job, and none of runs 029 to 035
nor any commit had tried the project's equivalence checker on it. This run
tried it on 4 threads with a wall budget of 20 minutes, in a scratch folder
under ``/tmp``.

1 Run
=====

The inputs were read from the build folder, whose final DEFs of release 1.1
and release 1.2 equal those of runs 026 and 030, and nothing was built. They
are listed below.

==========================  ====================================================  ================
Input                       File                                                  SHA-256
==========================  ====================================================  ================
frozen layout's netlist     ``build/clampa/results/6_eco.v``                      ``e25b53f72414``
patched synthesis           ``build/clampa_eco/results/1_synth.v``                ``cbb07203b64f``
plan                        ``build/clampa_eco/results/7_0_eco_plan.txt``         ``7d5c7fe74e98``
==========================  ====================================================  ================

The plan (2 registers, 21 gates, 6 rewired pins, 20 ends proved in one
round) was applied to the frozen netlist as the layout stage applies it:
the new cells were added with the connections that the plan gives, and the
six frozen pins were rewired to the new nets. The patched netlist was then
compared with the patched synthesis, both without their scan output ports,
with ``scan_en`` held at 0 and the pads read as buffers, as in ``make
equiv-final``. Registers were paired one to one by name, and no hint was
given.

2 Result
========

The checker proved the two netlists equal in 2.3 s, at a peak of 232 MB. All 7,864
registers (6,899 flops and 965 clock gates) were paired by name on both
sides, and all 24,943 compare points were compared, among them the 15
outputs and 1,336 macro pins, with none open. The 18 supply pads, which
have no pins, were dropped on both sides, and the five antenna diodes of
the frozen netlist were let off as cells that only load a net.

The bad case of ``make test-eco-plan-proof`` was tried next: the rewire of
``_46150_/A1`` moved from ``_23397_`` to the new net ``_23396_``. The
checker found the difference in 1.6 s, at the data input of
``u_core.u_spi_slave.response_data[3]``, the one point that differs, and
named the moved rewire among its suspects.

The proofs are compared below. The SAT time is that of the plan's cones
alone, rerun from the proof folder of the build.

====================================  =============================================  ==========  =====================
Proof                                 Compared                                       Time        Result
====================================  =============================================  ==========  =====================
plan's own proof, Yosys ``sat``       20 changed ends, shared nets free              1.1 s       pass
equivalence checker                   7,864 registers, 15 outputs, 1,336 macro       2.3 s       pass
                                      pins, 24,943 points
equivalence checker, corrupted plan   the same                                       1.6 s       fails at
                                                                                                 ``response_data[3]``
====================================  =============================================  ==========  =====================

3 Follow-up
===========

The scratch scripts became ``scripts/eco_patch_netlist.py``, which applies
a plan and checks that every rewired pin reads the driver that the plan
names, and the checker's job in ``tools/``. ``make eco-plan-equiv`` and
``make test-eco-plan-equiv`` run them on the plan of the build. Run on copies
under ``/tmp`` on 4 threads, they gave the same results, with the lines
below.

.. code-block:: text

   eco_patch_netlist: 2 registers and 21 gates added, 6 pins rewired, 23 new nets
   plan_equiv: PASS: 7864 registers paired, 24943 points equal
   plan_equiv: FAIL: differs at u_core.u_spi_slave.response_data[3]$_DFFE_PN0P_:data

Not done: the planning rounds of ``scripts/eco_plan.py`` still prove each
end with Yosys, because an end that fails there is planned again, and the
two new targets are not part of ``make signoff``. No plan of release 1.3 or
1.4 was tried, since release 1.3 has no functional plan and that of release
1.4 is not written yet.
