.. ============================================================================
.. 033_spare_layout.rst : the release 1.3 spare stage, judged layout by layout
.. ============================================================================

==========================================
Run 033: spare cells on the 1.2 layout
==========================================

``make spare-plan`` places the clusters on the free-site map of the release
1.2 layout in about 8 s, and ``make spare-cells`` adds them to its routed
database in about 2.5 minutes on 8 threads. Each layout below was judged at
the stage's own reports (the plan, the scan links' slack, the clock leaves
before and after) and by sign-off's ``frozen``, ``slack``, ``electrical``,
``clocks`` and ``constrained`` checks (``--only``, about 5 minutes). Layout
3 also went through ``equiv``, ``rtl``, ``crossings`` and ``structure`` and
the project's checks after sign-off.

1 Layouts
=========

The layouts are listed below. Slack is sign-off's worst of both modes and
three corners, against release 1.2's +0.606 ns setup and +0.130 ns hold.

=====  ======================================================  =====  ========  ========  ==============
No.    Change                                                  Cells  Setup ns  Hold ns   Sign-off
=====  ======================================================  =====  ========  ========  ==============
1      first plan: 47 clusters, GATE tied low, nearest leaf    -      -         -         stage stopped
       of any wrapper gate
2      review fixes: GATE high, 80 flops with chain quotas,    1,079  +0.601    +0.017    ``clocks``
       macro rows and the sample port registers kept clear,                               fails
       leaves with registers alone, buffers beyond 50 um
3      one spare clock pin a leaf; hold cells again after      1,099  +0.594    +0.074    5 of 5 pass
       routing
4      scan-enable tree followed through inverter pairs;       1,165  +0.597    +0.077    5 of 5 pass
       hold cells to 0.18 ns
5      hold cells in rounds until each link has its margin     1,185  +0.616    +0.127    5 of 5 pass
=====  ======================================================  =====  ========  ========  ==============

Layout 1 stopped twice in the stage: the window gate's leaves clock only
other gates, so no register below it gave a reset tree, and the search then
walked into the spare flops just added. The review of the scripts (findings
V1 to V9 of the Clampa Design Review) came before layout 2.

In layout 2, clusters 10, 13, 26 and 35 all took the one leaf
``clknet_leaf_23__00404_``, which went from 2 to 8 pins. Its slew rose from
58 to 235 ps at the slow corner and its registers' clock came 150 ps later,
and sign-off's ``clocks`` failed at 150.75 ps at the typical corner.

::

    fail slew/func/typ_1p20V_25C: 150.75 ps (at most 150), u_core.u_symbol_decoder.stage_valid[2]$_DFF_PN0_/CLK

With one spare clock pin a leaf (layout 3) the clock slew went back to
129.6 ps. In layout 5 the registers of the 48 leaves that took a spare gate
see their clock at most 36 ps later than before, at
``clknet_leaf_2__00450_`` (the stage's leaf reports, slow corner). Layouts 2 to 4 lost hold on the scan
link into ``spare_c39_flop_0``, which follows a response buffer register
clocked about 0.29 ns before the spare flop. One delay cell a round did not
close it, and layout 5 pads each link in up to four rounds. Its worst hold
is then a start path between two delay-line registers, 3 ps below release
1.2, and its worst setup is 10 ps better.

In layout 3 all 48 scan-enable buffers hung one behind another from the
scan-enable pad and stood in a column at the core's west edge. The
scan-enable tree is built from inverter pairs, which the stage did not
follow, so each new buffer's output was taken as a leaf. Layout 4 follows
inverter pairs, keeps the polarity of the root and never hangs a spare cell
on a net that the stage added.

2 Layout 3 through the other checks
===================================

Layout 3 passed sign-off's ``equiv`` (45 s), ``rtl`` (394 s, 185 of 22,037
points on random cycles as in release 1.2), ``crossings`` and
``structure`` with the spare flops in place. Of the project's checks on its
hand-off netlist, scan shift, the four-state reset, clock gating, SRAM
enables and loop latency passed, ``make equiv-final`` proved all 6,899
registers in 17 s, and ``make test-equiv-final`` failed its faulted netlist.
The ``smp_clk`` port registers stood within 0.588 ns of their mean at the
fast corner (release 1.2: 0.589). The power check failed on the two ratios,
as in release 1.2, at 10.533, 5.253 and 1.921 mW (49.9% and 18.2%), of which
the spare cells drew 0.290, 0.176 and 0.051 mW.

3 Not done
==========

The router rewired 400 nets of layout 5 that the stage did not route (``make
spare-rerouted``), 375 in layout 3, of which 24 were clock nets by their
names. Routing layout 3's nets with every other net held as special wiring
(``make hold-route``, ``033_held_route``) rewired 220 of them instead, and
no fewer, since held wires closed the way into 250 pins of the new cells.
That route is not part of the stage: it covers only the first detailed
route, the antenna and hold rounds after it would still route freely, and
its result was not timed.
