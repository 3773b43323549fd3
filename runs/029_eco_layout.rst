.. ============================================================================
.. 029_eco_layout.rst : the release 1.2 ECO, judged stage by stage
.. ============================================================================

===========================================
Run 029: the frame error trigger as an ECO
===========================================

The release 1.2 patch (``eco/``) adds two registers and a few gates to the
capture writer and the register bank. ``make eco-function`` applies it to the
final database of the rebuilt release 1.1 layout (runs 028) in about a
minute and a half on 8 threads. Five layouts were made. Each was judged at
the stage's own reports (the patch's paths at the slow and fast corners
after placement and after routing) and by sign-off's ``frozen``, ``slack``
and ``electrical`` checks, with ``equiv`` and ``make equiv-final`` on the
last two.

1 Layouts
=========

The layouts are listed below. Slack is sign-off's worst of both modes and
three corners, with release 1.1 at +0.593 ns setup and +0.130 ns hold.

=====  ====================================================  =====  ========  ========  =====================
No.    Change                                                Cells  Setup ns  Hold ns   Equivalence
=====  ====================================================  =====  ========  ========  =====================
1      plan from the frozen synthesis; new registers on      33     +0.320    +0.065    not run
       the nearest tree net with room
2      new registers on leaf nets only                       32     +0.303    +0.130    not run
3      setup repair on the patch's own nets                  35     +0.553    +0.130    fails at
                                                                                        ``response_data[3]``
4      plan from the layout's netlist, proved by SAT;        30     -         -         passes
       new registers among their clock leaf's registers
5      a clock buffer beside the gate for a new register     31     +0.606    +0.130    passes
       that stands far from it
=====  ====================================================  =====  ========  ========  =====================

Layout 1 hung the register bank's new flop on its gate's output and the
capture writer's on a reset net near the root of the reset tree. The added
load slowed the whole reset tree, and a recovery path to a capture ring's
read register lost 0.27 ns. On leaf nets alone (layout 2) hold came back,
but a read-back gate placed far from the address decode loaded it, and the
register read path to ``response_data[5]`` lost 0.29 ns. Setup repair that
reaches only the patch's nets buffered that load away (layout 3).

Layout 3 failed sign-off's ``equiv`` after 516 s and ``make equiv-final`` at
``response_data[3]``. Its plan had matched patched logic to nets of the
frozen synthesis by random simulation. Timing repair had remapped some of
those nets' gates in the layout while keeping their names, and the
difference shows only for one register address, which 4,096 random patterns
never opened. The plan now reads the frozen layout's netlist and proves every
changed end by SAT before the layout stage (``make test-eco-plan-proof``
shows the proof failing on a wrong rewire). Layout 4 passed ``equiv`` in 64 s
and ``make equiv-final`` in 14 s on 4 threads, at all 6,899 registers.

In layout 3 the register bank's new flop stood 100 um from its gate,
because legalization found no free site nearer to the mean of its data
pins. The wire on the gate's output delayed the ``CAPTURE_CONTROL``
registers of that branch by 0.16 ns. New registers now start among the
registers of the clock leaf that they join, but the rows around the register
bank have no gap as wide as a scan flop, and in layout 4 the flop landed
400 um away. The gate drives its registers directly, and on that wire the
clock slew at the five registers of the branch was 280 ps at the typical
corner, against a limit of 150 ps (sign-off ``clocks``). Layout 5 gives such
a register a clock buffer (sg13g2_buf_8) beside the leaf's driver whenever
it stands more than 50 um from it; the slew is then 129.6 ps, and setup
gained 0.013 ns over release 1.1.

2 Layout 5 at its stages
========================

The plan counts 2 registers and 21 gates, rewires 6 frozen pins and proves
20 ends equal to the patched synthesis. The stage report is below.

.. code-block:: text

   # eco function
   cells_added      30
   cells_removed    8
   cells_resized    0
   cells_moved      0
   nets_routed      76

Repair added 6 buffers for slew and fanout on the patch's nets and 1 hold
buffer; no scan link needed a delay cell. The 8 removed cells are the
frozen read-path gates and two repair buffers that the patch left without a
load. The patch's worst paths, from the stage's own timing, are below.

===========  ================  ===============  ================  ==============
Stage        Setup, slow (ns)  Hold, slow (ns)  Setup, fast (ns)  Hold, fast (ns)
===========  ================  ===============  ================  ==============
placed       +2.702            +0.526           +5.441            +0.191
routed       +2.620            +0.548           +5.372            +0.185
===========  ================  ===============  ================  ==============

Before repair the read path to ``response_data[3]`` stood at -0.489 ns at the
placement; setup repair closed it. Routing changed 76 nets and left no
violation. The router's DRC check of the stage lists the same two TopMetal1
spacing markers between north pad fillers and the ``VSS`` bus as the
release 1.1 layout does, with which the sign-off decks passed in runs 026.

.. figure:: ../doc/images/clampa_eco_cells.png
   :width: 100%
   :alt: Cells added by the ECO over the frozen layout

   The 30 added cells (orange) and the 8 removed ones (red outline) over the
   frozen layout, from ``make eco-picture``.

3 Not done
==========

The router moves wires of neighbouring nets to make room, so sign-off counts
more rerouted nets than the stage routed (runs 030). Holding every other
wire, by making it special in a scratch session and splicing the routed
patch back, was not tried.
