.. ============================================================================
.. 033_held_route.rst : spare-cell routing with the other nets held
.. ============================================================================

==============================================
Run 033: spare-cell routing around held wiring
==============================================

The spare-cell stage (``flow/spare_cells.tcl``) routes 697 nets on the
routed release 1.2 layout. Its detailed route also rewired 375 nets that the
stage never touched, 28 of them clock nets (``+ USE CLOCK``). This run routes
the same nets in a scratch session in which every other net is a special net
with its exact shapes, and splices the result back. All figures come from
the stage's DEFs before and after it (``6_final.def``,
``8_1_spare_cells.def``) and its list of routed nets, on 8 threads.

1 Method
========

The pre-route layout is the stage's layout with the routed nets' wiring
removed and every other net's wiring taken from the start DEF
(``scripts/def_preroute.py``). The stage's fill is kept. 32 hold-cell nets
that the stage added after its route have no wiring there, so 729 nets are
routed.

``scripts/def_hold_nets.py`` writes each of the other 43,336 wired nets as a
special net with explicit widths and extensions (740,107 shapes). The
router's DEF reader takes a special RECT only with an even width or height,
so an odd by odd patch becomes two overlapping ones. Read into the router
and written out again, the held layout matched the regular one on all 13
layers (``scripts/def_hold_check.py``, a KLayout XOR, 48 s).

Held wires shut 250 pins of the new cells in, and the router stops when a
pin has no access point. Each round releases the held nets whose Metal2
shapes cross the pins that the router names (``scripts/def_hold_release.py``).
A released net keeps its wiring as a regular net, which the router may
move. The route closed in round 13 with 227 nets released.
``scripts/def_splice.py`` takes the routed nets and the released nets that
moved into the pre-route DEF.

2 Results
=========

The table below compares the stage's own route with the held route. Both
were checked by ``flow/hold_check.tcl``.

============================  ==============  ===========
Figure                        Stage's route   Held route
============================  ==============  ===========
Untouched nets rewired        375             220
Clock nets among them         28              11
check_drc violations          2               2
Antenna violations            0               0
Wiring faults                 0               0
Routed nets' wire, mm         119.1           120.5
Routed nets' vias             7,813           7,583
============================  ==============  ===========

The two check_drc faults are the same in both, Metal Spacing on TopMetal1
between VSS and the north pad-row fillers ``IO_FILL_IO_NORTH_4_110`` and
``IO_FILL_IO_NORTH_7_115``. The scratch route itself ended with 0
violations. Of the 220 rewired nets, 219 were also rewired by the stage's
route. The moved nets changed a median 8% of their metal area (XOR against
the old shapes) and gained 260 um of wire and 133 vias in all.

Every move is needed by the new wiring. With all 220 moved nets put back
to their old wiring, check_drc found 363 violations (319 shorts, 43 Metal
Spacing, 1 Cut Spacing), and each of the 220 nets was in one of them.

Releasing every held net within 0.3 um of a closed pin on Metal1, Via1 and
Metal2 released 279 nets and rewired 228. Releasing the crossing nets first
and widening only where none crosses gave the figures above. Releasing on
Metal2 alone released the same nets.

3 Run times
===========

Each round takes 20 to 25 s, most of it in the DEF scripts. The steps are
listed below.

=================================  ========
Step                               Time
=================================  ========
Pre-route DEF                      5 s
Held DEF, per round                7-10 s
Router session, per round          5-7 s
Release, per round                 6-10 s
Splice                             3-5 s
Wiring import into a session       under 1 s
All 13 rounds with splice          274 s
check_drc, antennas, wiring        1.3 s
=================================  ========

4 What failed or was not run
============================

Without global_route the scratch route took 3 min 19 s and ended with 4,631
violations. An empty incremental global route routed no nets and ended the
same way. ``read_def -incremental`` does not bring wiring into a loaded
layout, so the wiring goes back through the wire encoder
(``flow/hold_wiring.tcl``).

Timing and parasitics of the spliced layout, the stage's later hold-cell
rounds, KLayout's DRC decks and sign-off were not run.
