.. ============================================================================
.. 024_sample_path_floorplan.rst : sample path fenced at the south edge
.. ============================================================================

=================================
024 Sample path at the south edge
=================================

The sample bus and ``smp_clk`` pads sit on the south edge, but in the layout
of release 1.0 the capture registers lie in the macro channel (median y
1,117 um, core from 351.54 um) and the FIFO just below it (1,011 um), while
the tracker (503 um) and the code port (472 um) sit near the code pads.
``smp_clk``, the eight sample lines with their hold buffers and the FIFO's
read word all cross most of the core. This path runs in every workload, so
its wires count at idle, where the power target is missed.

1 Fences
========

Global placement (``flow/place.tcl``) can fence the path at the south core
edge when ``SAMPLE_FENCES`` is 1. The cells of each fence are found by their
hierarchical names, which synthesis keeps only for registers and the RTL's
clock gates. The units' logic, the inferred clock gates and the tree and
repair buffers join no group, and the legalizer keeps them out of a fence,
so each fence is a stack of four-row stripes with two free rows between
them for that logic. The fences of this run are listed below.

================  =====================  =====  ====================  ==================  =======
Fence             Units                  Cells  x (um)                y (um)              Stripes
================  =====================  =====  ====================  ==================  =======
``sample_fence``  ``sample_capture``,    516    470.40 to 1,209.60    351.54 to 457.38    5
                  ``sample_fifo``
``code_fence``    ``quiescent_tracker``  287    1,320.00 to 2,001.60  351.54 to 412.02    3
                  and ``code_port``
================  =====================  =====  ====================  ==================  =======

The stage log gives the same boxes, and global placement saw each fence at
58% of its stripes:

.. code-block:: text

   fence sample_fence: 516 cells, x 470.40 to 1209.60 um, y 351.54 to 457.38 um in 5 stripes
   fence code_fence: 287 cells, x 1320.00 to 2001.60 um, y 351.54 to 412.02 um in 3 stripes
   [INFO GPL-0014] Region name: sample_fence.
   [INFO GPL-0019] Utilization:                    57.935 %

Capture then lies at a median y of 361 um above the sample pads and the FIFO
at 404 um, with the tracker (x 1,750 um) and code port (x 1,437 um) in the
code fence. The window region moved north to make room: the delay lines from
a median y of 707 to 805 um and the capture writer from 654 to 866 um.
Figure 1 shows the fences as black frames.

.. figure:: ../doc/images/clampa_sample_fences.png
   :width: 100%
   :alt: Placement after the clock tree with the sample path fenced

   Figure 1. Layout after the clock tree with the fences, drawn from
   ``4_2_shift_hold.def`` by ``scripts/layout_picture.py`` (``make picture
   FINAL_DEF=...``), which draws the DEF's regions as black frames.

2 Result
========

Both layouts were taken to the clock tree (``make place``, ``make cts``) and
through ``make power-tree`` with 4 threads, the release one in a copy of its
build folder, where the stages reran to the same DEF bit for bit. Power is at
the typical corner with parasitics estimated from the placement, so it is
lower than the routed figures of runs 020. Wire lengths are the half-perimeter
of the centres of the cells on each net, summed over the path's nets, from
``make sample-path-wires`` (``scripts/sample_path_wires.py``). A path's power
is the power of its buffers, tree cells and, for the read word, the switching
power of the registers' outputs. The pad nets' own power lies in the pad
cells and is not counted. The figures are listed below.

=========================================  ==================  ==================
Figure                                     Release 1.0         Fences
=========================================  ==================  ==================
``smp_clk`` pad net, wire                  124 um              142 um
``smp_clk`` tree before any gate           24 cells, 2,767 um  16 cells, 1,790 um
``smp_clk`` tree power                     0.065 mW            0.042 mW
``smp_data[7:0]`` to the capture flops     15 buffers,         17 buffers,
                                           5,990 um            2,396 um
``smp_data[7:0]`` power, idle              0.054 mW            0.042 mW
FIFO read word (39 ``f0_*`` registers)     90 buffers,         97 buffers,
                                           30,928 um           32,644 um
FIFO read word power, idle                 0.035 mW            0.062 mW
``clk`` pad net, wire                      128 um              128 um
``clk`` tree before any gate               34 cells, 7,184 um  33 cells, 7,411 um
``clk`` tree power                         0.216 mW            0.227 mW
standard cells, full load                  9.179 mW            9.246 mW
standard cells, partial load               4.431 mW            4.508 mW
standard cells, idle                       1.724 mW            1.754 mW
idle / full load                           18.8%               19.0%
partial load / full load                   48.3%               48.8%
func slow setup, placement                 +0.837 ns           +0.475 ns
func slow hold, placement (ideal clocks)   -0.508 ns           -0.461 ns
func slow setup, after the tree            +0.846 ns           +0.713 ns
func slow hold, after the tree             +0.111 ns           +0.123 ns
hold, after the tree, both corners         +0.051 ns           +0.065 ns
instances after the tree                   40,272              40,654
flops, clock gates                         6,897, 963          6,897, 963
buffers, hold delay cells                  8,382, 459          8,454, 494
design area after the tree                 1,208,571 um2       1,212,408 um2
wire, whole placement (detailed placer)    2,166,005 um        2,109,310 um
``smp_clk`` port registers from the mean   0.483 of 0.600 ns   0.598 of 0.600 ns
(fast corner)
=========================================  ==================  ==================

The placement figures come from ``3_3_detail_place.summary.rpt``. Setup
after the tree comes from ``4_1_cts.summary.rpt``, whose hold figure covers
both corners. The func slow hold after the tree was read in a timer session
on ``4_2_shift_hold.odb`` with the slow libraries alone. The port register
figures were read by the commands of ``scripts/port_clocks.tcl`` on the same
database with estimated parasitics, and ``measure_layout.py --checks
port_clocks`` passed both layouts.

The sample side gained what was expected: the ``smp_clk`` tree lost 8 of 24
cells and 35% of its wire, and the sample lines lost 60% of theirs, 0.035 mW
together. The rest of the path lost more. The read word now runs from the
south edge to a window region that moved north, and to the tracker at the
east end of its fence, which added 1,700 um and 0.027 mW. The tracker's
combinational power rose by 0.026 mW in its flat fence, and the ``clk`` tree
before the gates by 0.011 mW with 227 um more wire. Idle power rose by 0.030 mW, full load by 0.067 mW,
and setup after the tree fell by 0.133 ns, although the whole placement has
2.6% less wire.

The fenced layout is worse in power and in setup, so the release placement
is kept: ``SAMPLE_FENCES`` is 0 in ``flow/settings.mk`` and the fences stay in
the placement script behind it. With the setting at 0 the stages rerun to the
release DEF. A fence that keeps the tracker beside the FIFO's read side, and
the window region within reach of the read word, would be the next layout to
try.

3 What was run and what was not
===============================

Run: ``make place``, ``make cts``, ``make power-tree`` and ``make
sample-path-wires`` on both layouts, the port register measure on the tree
stage of both, and ``make picture`` on the tree stage of the fenced layout.
The power check's verdict is FAIL on both, because both ratios miss their
targets. ``make sample-path-wires`` was seen to fail on a build folder with
no tree netlist.

Not run: routing, sign-off and the measures of the final layout. The
``smp_clk`` port registers of the fenced layout are 2 ps inside their budget
at the fast corner with estimated parasitics, which routing could break.
