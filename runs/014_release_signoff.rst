.. ============================================================================
.. 014_release_signoff.rst : whole sign-off of a clean build with the ECO stage
.. ============================================================================

=========================================
014 Sign-off of a clean build, ECO layout
=========================================

``make signoff SIGNOFF_RECORD=--record`` emptied the build folder and built
the chip from the committed flow on the frozen RTL: synthesis, floorplan,
scan, placement, clock trees, routing, the ECO stage, the GDS with seal ring
and the fill of runs 012, and the hand-off views. The flow took 8 minutes
to the hand-off views on 8 threads, the metal fill 6 of them. The whole sign-off then ran on that layout, followed
by the layout measures and the project's own checks on the hand-off netlist,
the final DEF and its SPEF.

That first whole run failed on ir alone among the checks with targets: one
VSS source point of the configuration lay in a slot between the new pad
strap fingers (runs 012). The other failures were pending rows whose items
now passed (the setup row, the seven DRC rows and the record row), which
sign-off asks to remove. The source points were set to the power grid
stage's feed points, the pending rows were removed, and the whole sign-off
was run again on the same layout, with ``--record``. Its verdict lines:

.. code-block:: text

   PASS  lock          2 of 2       PASS  clocks       19 of 19
   PASS  design       14 of 14      PASS  sdc          22 of 22
   PASS  size          2 of 2       PASS  constrained  19 of 19
   PASS  placement     3 of 3       PASS  exceptions    3 of 3
   PASS  structure     6 of 6       PASS  coverage      3 of 3
   PASS  antenna       1 of 1       OPEN  routing       5 of 6
   PASS  bench        17 of 17      PASS  power         5 of 5
   PASS  parasitics    3 of 3       PASS  ir            2 of 2
   PASS  equiv         6 of 6       PASS  gatesim      24 of 24
   PASS  electrical   19 of 19      PASS  lvs          26 of 26
   PASS  corners      12 of 12      PASS  rtl           7 of 7
   PASS  slack        39 of 39      PASS  mutants       2 of 2
   PASS  grid         11 of 11      PASS  drc           3 of 3
   PASS  crossings    11 of 11      N/A   record       19 figures written
   PASS  macros       11 of 11

   fail top_layer: 39 nets above Metal5: clk on TopMetal2 at 105.000 775.000 um, ...

The run took 45 minutes, the decks most of it, and ended as follows.

.. code-block:: text

   SIGNOFF OPEN clampa (not signed off): 28 passed; open: routing; not
   applicable: frozen, rebuilt, levels, faults, record

The routing item is the one open row of ``signoff/pending``: the chip's
ports stand on the bond pads, which reach TopMetal2, while no signal wire is
routed above Metal5.

1 Timing
========

Setup and hold slack of the whole run, in ns, at each mode and corner:

======  ==================  ===========  ===========
Mode    Corner              Setup        Hold
======  ==================  ===========  ===========
func    slow_1p08V_125C     +0.038       +0.383
func    typ_1p20V_25C       +2.494       +0.208
func    fast_1p32V_m40C     +3.097       +0.110
shift   slow_1p08V_125C     +2.926       +0.383
shift   typ_1p20V_25C       +5.661       +0.208
shift   fast_1p32V_m40C     +7.003       +0.110
======  ==================  ===========  ===========

The worst setup path is still the enable of the level-1 window gate. The
flow's own figure after the ECO stage was -0.040 ns at the slow corner, so
sign-off read 0.078 ns better, as it did on the layout of runs 010.

2 Decks
=======

The DRC decks found no marker that sign-off counts. The 738 Pad.fR markers
where a bond pad meets its I/O cell lie inside the cells that sign-off reads
as black boxes, and are noted, not counted. No marker of any other rule
appears inside those cells, so the Metal2 fill that now enters the I/O cells
raised none there; note that a marker inside them would be noted in the same
way and would not fail the check. The density deck gave Activ
35.80%, GatPoly 15.26%, Metal1 to Metal5 41.31, 42.76, 50.55, 52.39 and
50.24%, TopMetal1 34.31% and TopMetal2 32.83%, and no window under its
limit. LVS matched 26 of 26 items. IR drop was 0.07% (0.84 mV) at full load with
the ten pad feed points as sources.

3 Own checks on the final layout
================================

``make signoff`` ran these after the first whole run, on the hand-off
netlist, the final DEF and its SPEF (typical corner for power):

======================  ========  ==================================================
Check                   Result    Figures
======================  ========  ==================================================
layout measures         pass      utilization 60.3% (1,278,786 of 2,119,417 um2);
                                  port registers within 0.150 ns (slow) and
                                  0.661 ns (fast, spi_sclk, 3.0 allowed) of their
                                  clock's mean; 0 TM2.bR faults in 52 wires
scan shift              pass      4 chains of 1,739 flops, 0 mismatches
outputs after reset     pass      no control output unknown after reset
clock gating            pass      6,700 of 6,956 flops behind a gate (96.3%),
                                  root clk 99.4%, three levels
SRAM enables            pass      no enable without an access, none at idle
workload power          fail      full 8.753, partial 5.384 (61.5%), idle 3.656 mW
                                  (41.8%)
loop latency            pass      worst 5 clk cycles without contention, budget 8
======================  ========  ==================================================

The power ratios stay open; runs 013 gives where the idle power goes.

4 Outline
=========

Die 2,725.00 x 1,748.60 um (4,764,935 um2), core 2,024.16 x 1,047.06 um
(2,119,417 um2); 30,469 synthesized instances at 18 taps (sign-off counts
30,444 synthesized cells, 29,360 of them logic, and 6,956 registers); 118,296
instances after the ECO stage, fill cells included. Sign-off gives the core
as the rows' extent, 2,024.16 x 914.76 um, since the first macro row along
the core's north edge stands on 132.3 um without rows, and so reads 69.1%
for cells and macros over it; the project's measure counts them over the
whole core, 60.3%.

5 Bench after the run
=====================

The whole run left nine mutants alive (86.7% of the general draw, 75% of
the control draw, both over their bars). The bench then got checks that
catch four of them, and the verification plan gives, for the other five,
why no pin can show them. Sign-off's bench, coverage, mutants and gatesim
checks were run again with that bench and ``--record``, on the same layout:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  gatesim      24 of 24 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 537 s

Mutants came to 27 of 30 and 18 of 20 (90% and 90%), lines to 98.9% and
branches to 98.2%. A new bench run, ``overlap``, fails on the RTL and is
listed as pending. It stays out of the sign-off bench, because a failing run
there stops the coverage and mutation checks, and ``make bench-overlap``
runs it.
