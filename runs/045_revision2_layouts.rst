.. ============================================================================
.. 045_revision2_layouts.rst : first layouts of releases 1.5 and 2.1
.. ============================================================================

===================================================
Run 045: revision 2, first layouts of both products
===================================================

Revision 2 mends two faults of the RTL. The first chip's level compare of
the symbol decoder (``8u >= 11s``, Clampa Signal Processing, sections 6.1
and 6.2) zero-extended the soft step ``s``, so that with a negative DC gain
it compared against 11 x (s + 8192), never held, and took the first chip as
level 1 in every frame. The soft step is now declared signed in the
decoder, the core and the chip timing unit. The SRAM wrappers' check that
A_BIST_EN does not change while the macro clock gate is open compared the
value at an edge with that of the previous edge of the gated window clock,
which stops during a reset. After a reset that came while BIST ran it
compared the enable from before the reset (1) with the cleared one (0) and
fired at the first macro access. The check now skips the first edge after
power-up or a reset, which the reset's own check marks in a variable that
only the checks' actions write.

The runs were made in ``build/`` of the working tree, on 7 threads for the
grade and 8 for the 133 MHz part, side by side.

1 Synthesis and bench
=====================

The chip's RTL was synthesized twice by the flow's script, with and without
the wrapper change, and gave the same netlist byte for byte (30,748
instances each). Sign-off's ``design`` and ``bench`` checks of both levels
passed on the fixed sources, 17 of 17 bench items each. That probe still
carried a change of ``REVISION`` to 0x32, which the ``lock`` check failed,
because the bench's patch that checks the value (0x31) is one of the held
files. ``REVISION`` therefore keeps 0x31 in both products.

2 Layouts
=========

The 133 MHz part was laid out anew as release 1.5 (``make part-eco``) with
release 1.1's floorplan and the grade's spare clusters and layout settings.
The grade was laid out again from its fixed sources. The flow's worst
slacks at the slow corner are listed below (kit Liberty, router's
extraction after routing), with sign-off's ``slack`` and ``electrical``
checks of the final DEF (``make signoff-133-quick``, ``make
signoff-150-quick``).

==============  =================  ===========  ===========  ==========  =============================
Layout          Routed repair      ECO setup    ECO hold     Sign-off    Sign-off electrical
                                   (ns)         (ns)         setup/hold
==============  =================  ===========  ===========  ==========  =============================
1.5, first      design pass off    +0.503       +0.118       +0.640 /    pass, 19 of 19
                                                             +0.125
2.1, first      design pass off    +0.269       +0.112       +0.263 /    fail: one pin over its limit
                                                             +0.113
2.1, trial      whole              +0.269       +0.112       +0.263 /    pass
                                                             +0.113
1.5, final      whole              +0.503       +0.118       +0.640 /    pass, 19 of 19
                                                             +0.125
2.1, final      whole              +0.269       +0.112       +0.263 /    pass, 19 of 19
                                                             +0.113
==============  =================  ===========  ===========  ==========  =============================

The grade's first layout failed on one load at the slow corner in both
modes.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_memory_access.u_capture_ring1.read_data[28]$_DFFE_PN0P_/Q 332.8 fF (at most 300)

The grade's routed repair had run without its slew and load pass since the
internal error of runs 042. The trial ran the whole repair on the same
stages. It did not stop, found the same violation and inserted one buffer
in that net, and sign-off's electrical check passed. Both layouts were then
rebuilt with the whole repair. Global routing left no gcell edge over its
capacity without free tracks (two edges of the part and one of the grade
over the adjusted capacity, with tracks left), and the router's DRC counted
only the two TopMetal1 spacing markers at the north I/O fillers that every
layout of the pad ring shows to it.

3 Spare clusters
================

The part's spare stage planned 49 clusters with 913 spare cells and the
grade's 53 with 981, each to 190 um. Release 1.3's spare check passed on
both final DEFs: the worst register lies 189.5 um from a cluster's center
on the part and 190.0 um on the grade (200 um allowed), and the four chains
hold 1,744 to 1,745 flops on the part and 1,751 to 1,752 on the grade, 20
spare flops in each.

Nothing else was run on these layouts. The whole sign-off of both is runs
046.
