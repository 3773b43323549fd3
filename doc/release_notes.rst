.. ============================================================================
.. release_notes.rst : contents and figures of each release
.. ============================================================================

=====================
Clampa Release Notes
=====================

Releases 1.5 and 2.1 hand over Clampa, the eight-channel DSI3 bus master
receiver in IHP SG13G2, in its two speed grades: release 1.5 at 133 MHz and
release 2.1 at 150 MHz, each as a routed, filled and seal-ringed chip of
2,725.00 x 1,748.60 um with its views for chip integration. Both carry
revision 2 of the RTL, which mends the first chip's level rule for a
negative DC gain (section 2). Release 1.5 is laid out anew on every mask,
in place of release 1.4's metal-only change of release 1.3's layout, and
release 2.1 is the grade laid out again. Both are the clean build of
commit 7f7580b, whose ``make signoff`` ended with SIGNOFF PASS for
``clampa_133`` and ``clampa_150``, with 29 checks passed each (runs 046),
and the release sign-offs of the same build ended with SIGNOFF PASS and 30
checks passed each (runs 047).
Two power ratios of the Clampa Implementation Specification stay missed on
both, and the grade's partial-load window has nets unknown for 1.0% of its
time, so neither chip is signed off against its specification (section
2.3). The pins, registers and timing are defined in the Clampa Interface
Specification, and the Clampa Integration Notes give the pad list, the
driver sequences, the use of the spare cells and the limitations.

1 Contents
==========

The hand-off is listed below. The views of release 1.5 are written to
``build/clampa_133/handoff/`` and those of release 2.1 to
``build/clampa_150/handoff/`` by the rebuild of section 10, with the same
file names, and are not kept in the repository. The IR maps, the spare-cell
maps and the layer digests are kept in the repository with the make
targets that write them (``part-`` for release 1.5, ``grade-`` for release
2.1).

====================  ============================================  ==========================================
Item                  File or command                               Contents
====================  ============================================  ==========================================
layout                ``clampa.gds``                                the chip with seal ring and metal fill
abstract              ``clampa.lef``                                outline, every pin on its bond pad at
                                                                    TopMetal2, all layers blocked
timing views          ``clampa_slow.lib``, ``clampa_typ.lib``,      slow_1p08V_125C, typ_1p20V_25C and
                      ``clampa_fast.lib``                           fast_1p32V_m40C, from the final layout
                                                                    and its parasitics
netlist               ``clampa.v``                                  routed netlist without the corner,
                                                                    filler, bond pad and fill cells
parasitics            ``clampa.spef``                               extracted from the final layout
constraints, func     ``clampa_func.sdc``                           the functional constraints with the
                                                                    clocks propagated
constraints, shift    ``clampa_shift.sdc``                          the scan shift constraints
power figures         ``build/clampa_133/checks/power/``,           full-load, partial-load and idle power
                      ``build/clampa_150/checks/power/``            of the routed netlist with parasitics
IR maps               ``doc/images/clampa_133_ir_map.png``,         static drop of each rail at 1.25 times
                      ``doc/images/clampa_150_ir_map.png``          full load, drawn from the final layout
                      (``make part-ir-map``)
BIST simulation       ``make part-check-bist``                      the bench's BIST run on the final
                                                                    netlist, with each macro's result
scan simulation       ``make part-check-scan-shift``                shift through all four chains on the
                                                                    final netlist
spare-cell maps       ``runs/046_spare_map_1.5.tsv``,               every spare cell with its cluster, place,
                      ``runs/046_spare_map_2.1.tsv``                ties, clock, reset, scan enable and chain,
                      (``make part-spare-map``)                     all free
layer digests         ``runs/046_release_1.5_layers.txt``,          one digest for each GDS layer, to show a
                      ``runs/046_release_2.1_layers.txt``           later metal-only change
                      (``make part-layer-digest``)
====================  ============================================  ==========================================

``make final-checks`` runs the scan simulation and the power check on the
final netlist with the other checks of the project.

2 Releases 1.5 and 2.1
======================

2.1 Changes against releases 1.4 and 2.0
----------------------------------------

Both releases carry revision 2 of the RTL (Clampa Implementation
Specification, section 12), as follows.

- The first chip of a response sets levels 1 and 2 by the rule of Clampa
  Signal Processing, section 6.2, with a negative DC gain as well. Releases
  1.0 to 1.4 and 2.0 compared ``8u`` with ``11s`` for an unsigned ``s``, so
  that with a negative gain they took the first chip as level 1 in every
  frame.
- The SRAM wrappers' check of A_BIST_EN no longer fires at the first macro
  access after a reset that came while BIST ran. The check is seen only by
  simulation, and synthesis gives the same netlist with and without the
  change.
- Release 1.5 is laid out anew on every mask with release 1.1's floorplan,
  pad ring, macro places and power grid and with the spare clusters placed
  at placement, 49 of them with 913 cells, all free. Release 2.1 keeps the
  grade's flow and has 53 clusters with 981 cells. Both run the router's
  repair after routing whole.
- ``REVISION`` reads 0x31 in both, as in releases 1.4 and 2.0, and the part
  number tells the releases apart.
- Two benches test the fixes, each with a fault test (Clampa Verification
  Plan, section 7.4).

2.2 Figures
-----------

The figures of both releases are listed below with those of releases 1.4
and 2.0.

==================  ===========================  ===========================  =========  =========
Figure              Release 1.5                  Release 2.1                  1.4        2.0
==================  ===========================  ===========================  =========  =========
sign-off            SIGNOFF PASS, 29 checks;     SIGNOFF PASS, 29 checks;     30         29
                    release 30 (runs 047)        release 30 (runs 047)
setup slack, worst  +0.640 ns                    +0.263 ns                    +0.603 ns  +0.260 ns
hold slack, worst   +0.125 ns                    +0.113 ns                    +0.127 ns  +0.122 ns
code port           setup +5.038 ns, hold        setup +3.384 ns, hold        -          +3.388,
                    +0.373 ns                    +0.310 ns                               +0.380 ns
synthesized cells   30,698, 6,899 registers      30,926, 6,927 registers      30,829     31,007
spare cells         49 clusters, 913 cells       53 clusters, 981 cells       48         53
full-load power     10.646 mW                    11.335 mW                    10.527 mW  11.550 mW
partial-load power  5.278 mW, 49.6%              5.454 mW, 48.1%              49.9%      48.1%
idle power          1.900 mW, 17.8%              1.992 mW, 17.6%              18.3%      17.4%
static IR drop      0.118% at 1.25 x full load   0.121%                       0.100%     0.129%
scan                4 chains of 1,744 to 1,745   4 chains of 1,751 to 1,752   the same   the same
coverage            98.9% of lines, 98.3% of     99.3% of lines, 98.6% of     98.9%      99.2%
                    branches                     branches
mutants caught      27 of 30, 18 of 20           26 of 30, 18 of 20           27, 18     26, 18
DRC and LVS         no marker counted, LVS 26    the same                     the same   the same
                    of 26
==================  ===========================  ===========================  =========  =========

The figures come from runs 046 and, for releases 1.4 and 2.0, from runs 039
and 043.

2.3 Open items
--------------

The open items are listed below. The first three stand in ``tb/pending``
with their figures and causes.

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
idle power ratio                17.8% on release 1.5 and 17.6% on release 2.1, against
                                15% (runs 046).
partial-load power ratio        49.6% and 48.1% against 40% (runs 046).
unknown share                   the grade's partial-load window has nets unknown for
                                1.0% of its time in the four-state simulation, over the
                                power check's 1%, on read registers that hold the
                                macro model's unknown contents (runs 046).
``REVISION``                    reads 0x31 as in releases 1.4 and 2.0, because the bench
                                that checks it is held fixed, so software tells revision
                                2 only by the part number.
capture boundary                the release 1.3 case "error event after the last counted
                                sample" cannot occur at the grade's clocks; the grade's
                                bench reaches it with ``smp_clk`` at 19.598 ns (Clampa
                                Verification Plan, section 7.3).
==============================  ==========================================================

3 Release 2.0
=============

3.1 Changes against release 1.4
-------------------------------

Release 2.0 changes the core clock and the layout, and keeps the function
(Clampa Implementation Specification, section 11; Clampa Integration Notes,
section 9), as follows.

- ``clk`` runs at 150 MHz (6.667 ns) and ``code_clk`` at 75 MHz. The code
  outputs keep 6.834 ns after each ``code_clk`` rise instead of 8.5 ns, and
  the front end must capture them with a setup of 6.5 ns or less.
- The RTL carries a timing patch (``grade/clampa_150_timing.patch``): the
  BIST's state decodes and the register bank's host address decode are
  held in registers. No cycle moves at a port or register, and
  ``make grade-rtl-equiv`` proves the grade's RTL equal to release 1.4's.
- Every mask is new. The floorplan, pad ring, macro places and power grid
  are release 1.1's, and release 1.3's spare clusters are placed at
  placement, 53 of them with 981 cells.
- ``REVISION`` reads 0x31 as on release 1.4, and the part number tells the
  grades apart.
- The hand-off views stand in ``build/clampa_150/handoff/``.

3.2 Figures
-----------

The figures of the grade are listed below with those of release 1.4.

==============================  ==============================================  ===============  ========
Figure                          Release 2.0                                     Release 1.4      Run
==============================  ==============================================  ===============  ========
sign-off                        SIGNOFF PASS, 29 checks (``clampa_150``);       30 checks        runs 043
                                release sign-off 30 checks (runs 044)
setup slack, worst              +0.260 ns (func, slow_1p08V_125C)               +0.603 ns        runs 043
hold slack, worst               +0.122 ns (func, fast_1p32V_m40C)               +0.127 ns        runs 043
code port                       setup +3.388 ns, hold +0.380 ns                 -                runs 043
synthesized cells               31,007 as sign-off counts them, 6,927           30,829, 6,899    runs 043
                                registers
spare cells                     53 clusters, 981 cells, worst register          48 clusters      runs 043
                                187.8 um away
full-load power                 11.550 mW                                       10.527 mW        runs 043
partial-load power              5.551 mW, 48.1% of full load (target 40%)       49.9%            runs 043
idle power                      2.005 mW, 17.4% of full load (target 15%)       18.3%            runs 043
static IR drop                  0.129% (1.55 mV) at 1.25 x full load            0.100%           runs 043
clock tree, ``clk``             15 levels, 2.28 to 3.50 ns at the slow corner   16 levels        runs 043
scan                            4 chains of 1,751 to 1,752 flops                1,744 to 1,745   runs 043
equivalence                     final netlist equal to the grade's RTL at all   6,899            runs 043
                                6,927 registers
coverage                        99.2% of lines, 98.6% of branches, 87% and      98.9%, 98.3%     runs 043
                                90% of mutants caught
DRC and LVS                     no marker counted, LVS 26 of 26                 the same         runs 043
==============================  ==============================================  ===============  ========

3.3 Open items
--------------

The open items of the grade are listed below. The first four stand in
``tb/pending`` with their figures and causes.

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
idle power ratio                17.4% against 15% (runs 043).
partial-load power ratio        48.1% against 40% (runs 043).
unknown share                   the partial-load window's nets are unknown for 1.0% of its
                                time in the four-state simulation, over the power check's
                                1%; not traced.
port skew measure               the falling-edge sample registers take ``smp_clk``
                                0.609 ns after the port registers' mean at the fast corner
                                in the layout measure, against 0.600 ns; sign-off reads
                                0.578 ns and passes.
capture boundary                the release 1.3 case "error event after the last counted
                                sample" cannot occur at the grade's clocks; the grade's
                                bench reaches it with ``smp_clk`` at 19.598 ns (Clampa
                                Verification Plan, section 7.3).
routed repair                   the grade's routed repair skips its slew and load pass,
                                which stopped on an internal error of the router, and
                                keeps a larger capacitance margin before routing instead
                                (runs 042).
==============================  ==========================================================

4 Release 1.4
=============

4.1 Changes since 1.3
---------------------

Release 1.4 changes the function of the sample FIFO's error counts and
adds one register (Clampa Interface Specification, sections 6.2 and 6.3;
Clampa Implementation Specification, section 10), as follows.

- Every sample word lost to a full FIFO or dropped for parity sets its
  ``IRQ_STATUS`` bit (8 or 9), whether its count is saturated or not. This
  fixes the defect of section 4.4.
- A write of any value to ``PARITY_ERRORS`` (0x0F) clears it in the cycle of
  its decode. A dropped word in that cycle leaves a count of 1 and sets bit
  9. ``FIFO_OVERFLOWS`` stays cleared by reset only, and a write to it is
  ignored.
- ``REVISION`` (0x64, read-only) reads 0x0000_0031, the base-layer release 3
  in bits 7:4 and the metal revision 1 in bits 3:0. Earlier releases read 0
  there.
- The change is made in metal and via masks alone. A gate-level patch
  (``metal/parity_clear.eco``) rewires 53 spare gates of six clusters of
  release 1.3, and the metal stage (``flow/metal_change.tcl``,
  ``flow/metal_final.tcl``) routes the 118 nets that it touches with every
  other net held, on the rebuilt release 1.3 database. No cell is added,
  moved, resized or removed, and no delay cell is used.
- The RTL, model and bench changes stand in ``metal/`` as patches on top of
  those of releases 1.2 and 1.3. The patch is proved against the patched
  RTL before layout (``make metal-patch-proof``).
- The sign-off configuration ``clampa_metal`` (``signoff/clampa_metal.toml``)
  reads the patched RTL's synthesis and bench, with a ``[frozen]`` table on
  the release 1.3 layout that keeps ports, pins, pin order, outline,
  placement and base layers, and goals of 0 cells added and 0 moved.
- Release 1.3 is now rebuilt and checked against digests of its DEF,
  date-cleared GDS, hand-off netlist and scan chains (runs 036), like
  releases 1.1 and 1.2.
- The spare-cell map is regenerated from the final layout and marks each
  spare used, with its new nets, or free. The layer digests of release 1.4
  and the list of changed masks are kept with the release (section 1).

The patch is shown on the final layout below.

.. figure:: images/clampa_metal_patch.png
   :width: 100%
   :alt: Metal patch of release 1.4

   The used spare cells, the moved inputs and the wiring of every net that
   the patch touched, over the whole die and in a close-up, drawn by ``make
   metal-picture`` (runs 039).

4.2 Figures
-----------

The figures of release 1.4 are listed below with those of release 1.3.

==============================  ==============================================  ===============  ========
Figure                          Release 1.4                                     Release 1.3      Run
==============================  ==============================================  ===============  ========
sign-off                        SIGNOFF PASS, 30 checks (``clampa_metal``)      30 checks        runs 039
cells                           0 added, moved, resized or removed; 53 spare    1,185 added      runs 039
                                gates of c00, c08, c09, c12, c17 and c28
                                rewired, no spare flop or spare gate used
nets                            118 routed (53 new), 0 others rewired; the      857 and 400      runs 039
                                router alone rewired 97 (runs 038)
masks                           Metal2 to Metal5 and Via1 to Via4 changed;      -                runs 039
                                the 10 base layers, Metal1, TopVia1, TopVia2,
                                TopMetal1 and TopMetal2 unchanged
setup slack, worst              +0.603 ns (func, slow_1p08V_125C)               +0.616 ns        runs 039
hold slack, worst               +0.127 ns (func, fast_1p32V_m40C)               +0.127 ns        runs 039
new paths                       +1.284 ns setup and +0.247 ns hold at worst,    -                runs 039
                                the stage's own timing
synthesized cells               30,829 of release 1.4's patched RTL             30,806           runs 039
full-load power                 10.527 mW, 0.294 mW (2.8%) of it in spare       10.524 mW        runs 039
                                cells, used and free
partial-load power              5.252 mW, 49.9% of full load (49.6% without     5.250 mW, 49.9%  runs 039
                                the spare cells; target 40%)
idle power                      1.923 mW, 18.3% of full load (18.3% without     1.922 mW, 18.3%  runs 039
                                the spare cells; target 15%)
static IR drop                  0.079% (0.953 mV) at full load, limit 1.6%,     0.079%, 0.100%   runs 039
                                and 0.100% (1.20 mV) at 1.25 x full load,
                                limit 2%
clocks                          ``smp_clk`` port registers within 0.588 ns of   0.588 ns         runs 039
                                their mean at the fast corner (0.600 allowed)
scan                            4 chains of 1,744 to 1,745 flops, 6,979         the same         runs 039
                                flops, no mismatch
equivalence                     final netlist equal to the patched RTL at all   the same         runs 039
                                6,899 registers, the 80 free spare flops
                                present
memory BIST, loop latency       every macro passes in 2,570 cycles; 3 to 4      the same         runs 039
                                ``clk`` cycles
coverage                        98.9% of lines, 98.3% of branches, 90% and      the same         runs 039
                                90% of mutants caught
DRC and LVS                     no marker counted (738 inside the pad cells     the same         runs 039
                                noted), LVS 26 of 26
==============================  ==============================================  ===============  ========

4.3 Open items
--------------

The open items are listed below. The two ratios stand in ``tb/pending``
with their figures and causes.

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
idle power ratio                18.3% against 15% (runs 039), as in releases 1.1 to 1.3.
partial-load power ratio        49.9% against 40% (runs 039), 49.6% without the spare
                                cells.
spare flops' power              each spare gate is tied open, so that sign-off finds no
                                unclocked register, and the spare flops and their clock
                                buffers draw 0.24 mW at full load. This is kept.
spare cells left                843 of 896, among them all 80 spare flops and 42 whole
                                clusters (Clampa Integration Notes, section 5.3).
worst setup                     13 ps below release 1.3, from coupling of the patch's
                                ``REVISION`` decode and write-strobe wires onto the MBIST
                                gate's path; no net of that path was rewired (runs 037).
worst hold                      3 ps below release 1.2 since release 1.3, from coupling of
                                the spare clock net ``spare_c33_clk`` onto a capture
                                branch of the delay lines' clock (runs 037). Release 1.4
                                leaves it as it is.
==============================  ==========================================================

4.4 Defect of releases 1.0 to 1.3
---------------------------------

In releases 1.0 to 1.3 the event flags behind ``IRQ_STATUS`` bits 8 and 9
take the counter's step, not the error. Once ``FIFO_OVERFLOWS`` or
``PARITY_ERRORS`` has saturated at 65,535, later lost or dropped words set
no bit, against the Clampa Interface Specification, section 6.3, and
``PARITY_ERRORS`` can be cleared only by the chip reset. A persistent link
fault with every word of bad parity saturates the count in about 1.4 ms.
Software for those parts must poll both counts and must not rely on the
interrupt once a count nears saturation (Clampa Integration Notes, section
4.3). Release 1.4 fixes both.

5 Release 1.3
=============

5.1 Changes since 1.2
---------------------

Release 1.3 changes no function. It adds spare cells to the routed layout of
release 1.2 (Clampa Implementation Specification, section 9), as follows.

- 48 clusters of 12 logic gates with their inputs tied low, a spare clock
  gate with GATE tied high, one or two spare scan flops and their own tie
  cells stand in free sites, placed by ``scripts/spare_plan.py`` so that
  every register lies within 200 um of a cluster. No start cell moved or
  changed.
- Each spare gate takes its clock from a leaf of a clock gate wrapper of
  the RTL, each spare flop its reset from the reset tree of that branch, and
  each chain takes exactly 20 spare flops, so the chains hold 1,744 to 1,745
  flops.
- The stage is scripted (``flow/spare_cells.tcl``) on the rebuilt release
  1.2 database, which make first checks against digests that now include the
  scan chains (runs 032). Release 1.1 is rebuilt and checked against its
  digests as before (runs 028).
- The sign-off configuration ``clampa_spare`` (``signoff/clampa_spare.toml``)
  reads release 1.2's patched synthesis and bench, with the same locked
  limits and a ``[frozen]`` table on the release 1.2 layout. The bench
  gains three capture cases, which stand in ``spare/`` as a patch on
  release 1.2's patched bench: an arm one cycle before an error frame
  completes, a trigger bus changed during the count, and an error event in
  the cycle after the last counted sample.
- The spare-cell map and the layer digests are kept with the release
  (section 1). The map tells a later ECO where each spare cell stands and
  what it is connected to, and the digests let a later metal-only change
  show that every layer below Metal1 is unchanged.

The 48 clusters are marked on the final layout below.

.. figure:: images/clampa_spare_cells.png
   :width: 100%
   :alt: Spare-cell clusters of release 1.3

   The spare-cell clusters of release 1.3 over its final layout, drawn by
   ``make spare-picture`` (runs 034).

5.2 Figures
-----------

The figures of release 1.3 are listed below with those of release 1.2.

==============================  ==============================================  ===============  ========
Figure                          Release 1.3                                     Release 1.2      Run
==============================  ==============================================  ===============  ========
sign-off                        SIGNOFF PASS, 30 checks (``clampa_spare``)      30 checks        runs 034
spare cells                     48 clusters, 896 cells; 1,185 added with 97     31 added         runs 034
                                buffers for the spare clocks, resets and scan
                                enables, 189 delay cells on the new scan links
                                and 3 repair buffers (goal at most 1,792); no
                                start cell moved, resized or removed
nets                            857 routed by the stage, 400 others rewired     77 and 78        runs 034
setup slack, worst              +0.616 ns (func, slow_1p08V_125C)               +0.606 ns        runs 034
hold slack, worst               +0.127 ns (both modes, fast_1p32V_m40C)         +0.130 ns        runs 034
synthesized cells               30,806 of release 1.2's patched RTL, which      the same         runs 034
                                release 1.3 keeps, 6,899 registers
utilization                     59.1% of the core, 0.7 points of it spare       58.2%            runs 034
                                cells
full-load power                 10.524 mW, 0.294 mW (2.8%) of it in spare       10.202 mW        runs 034
                                cells, most in their clock buffers and the
                                clock pins of their flops
partial-load power              5.250 mW, 49.9% of full load (49.6% without     5.052 mW, 49.5%  runs 034
                                the spare cells; target 40%)
idle power                      1.922 mW, 18.3% of full load (18.3% without     1.863 mW, 18.3%  runs 034
                                the spare cells; target 15%)
static IR drop                  0.079% (0.953 mV) at full load, limit 1.6%,     0.078%, 0.098%   runs 034
                                and 0.100% (1.20 mV) at 1.25 x full load,
                                limit 2%
clocks                          slew 129.6 ps; ``smp_clk`` port registers       129.6 ps, 0.589  runs 034
                                within 0.588 ns of their mean at the fast
                                corner (0.600 allowed)
scan                            4 chains of 1,744 to 1,745 flops, 6,979         1,724 to 1,725   runs 034
                                flops, no mismatch
equivalence                     final netlist equal to the patched RTL at all   the same         runs 034
                                6,899 real registers, the 80 spare flops
                                present
memory BIST, loop latency       every macro passes in 2,570 cycles; 3 to 4      the same         runs 034
                                ``clk`` cycles
coverage                        98.9% of lines, 98.3% of branches, 90% and      the same         runs 034
                                90% of mutants caught
DRC and LVS                     no marker counted (738 inside the pad cells     the same         runs 034
                                noted), LVS 26 of 26
clock tree, ``clk``             2,214 cells, 16 levels, 1.71 to 3.08 ns         2,178 cells,     runs 034
                                                                                1.70 to 2.89 ns
==============================  ==============================================  ===============  ========

The synthesized cells in these notes are sign-off's count of the
synthesized netlist. The synthesis report counts every instance of the same
netlist, pads and macros included, and gives 25 more: 30,831 for release
1.2's patched RTL and 30,772 for the RTL of release 1.1, in builds whose
final DEFs equal those of runs 030 and 026.

5.3 Open items
--------------

The open items are listed below. The two ratios stand in ``tb/pending``
with their figures and causes.

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
idle power ratio                18.3% against 15% (runs 034), as in releases 1.1 and 1.2.
                                The spare cells draw 0.054 mW of the 1.922 mW at idle.
partial-load power ratio        49.9% against 40% (runs 034), 49.6% without the spare
                                cells, against 49.5% in release 1.2.
rerouted nets                   the router rewired 400 nets besides the 857 that the spare
                                stage routed. Holding every other net as special wiring
                                took a trial of the stage's layout from 375 to 220, and no
                                lower, because held wires closed the way into new pins;
                                it is not part of the stage (runs 033).
spare flops' power              each spare gate is tied open, so that sign-off finds no
                                unclocked register, and the spare flops and their clock
                                buffers draw 0.24 mW at full load.
==============================  ==========================================================

6 Release 1.2
=============

Release 1.2 is release 1.1 with one function added, capture triggered by a
frame of the trigger bus that completes with an error status
(``CAPTURE_CONTROL[3]``, Clampa Interface Specification, sections 6.2 and
7.3). It was made as a functional ECO on the release 1.1 layout, at commit
6eb1588 (runs 029 to 031). The whole sign-off of ``clampa_eco`` ended with
SIGNOFF PASS and 30 checks passed (runs 030), and the release sign-off of
the same build with SIGNOFF PASS and 31 checks passed (runs 031). Timing
closes in both modes at all three corners. Neither release 1.2 nor release
1.1 is signed off against its specification, because the workload power
check fails on two ratios after four attempts while sign-off passes
(sections 5.3 and 6.3).

6.1 Changes since 1.1
---------------------

``CAPTURE_CONTROL[3]`` (trigger on error, reset 0) triggers the capture when
a frame of the trigger bus completes with a status other than 0, whether its
word is written, dropped for a full buffer or discarded during BIST. The
Clampa Interface Specification, section 7.3, gives the latency, the outcome
where the event meets another, and the record depth with the post count to
use (16). The change is made as follows (Clampa Implementation
Specification, section 8).

- The RTL, testbench, model and proof harness changes are patches in
  ``eco/``, applied by make to a copy of the sources. The release 1.1 sources,
  vectors and layout scripts are unchanged, and make still rebuilds the
  release 1.1 database, which ``make rebuild-check`` compares with digests
  that hold no time stamp (runs 028).
- The patch is derived from the synthesis of the patched RTL and proved
  against the frozen layout's netlist, then applied by a scripted stage on
  the routed database of release 1.1: new cells in free sites with every
  frozen cell locked, new flops on existing gated branches and in the two
  shortest scan chains, repair only on the patch's nets, and only those nets
  routed again (runs 029).
- The ECO has a sign-off configuration of its own, ``clampa_eco``, with the
  same locked limits, a ``[frozen]`` table and its own goals.

6.2 Figures
-----------

The figures of release 1.2 are listed below with those of release 1.1.

==============================  ==============================================  ===============  ========
Figure                          Release 1.2                                     Release 1.1      Run
==============================  ==============================================  ===============  ========
sign-off                        SIGNOFF PASS, 30 checks (``clampa_eco``)        29 checks        runs 030
ECO cells                       31 added (2 scan flops, 21 gates, 7 repair      -                runs 030
                                buffers and a clock buffer; goal at most 60),
                                8 frozen cells removed that the patch left
                                without a load, 6 frozen pins rewired, none
                                moved or resized
nets                            77 routed by the ECO stage; sign-off counts     -                runs 030
                                155 rerouted, because the router also moved
                                wires of neighbouring nets
setup slack, worst              +0.606 ns (func, slow_1p08V_125C)               +0.593 ns        runs 030
hold slack, worst               +0.130 ns (both modes, fast_1p32V_m40C)         +0.130 ns        runs 030
synthesized cells               30,806, of them 6,899 registers                 30,747, 6,897    runs 030
utilization                     58.2% of the core                               58.2%            runs 030
full-load power                 10.202 mW (standard cells, typical corner)      10.192 mW        runs 030
partial-load power              5.052 mW, 49.5% of full load (target 40%)       5.043 mW, 49.5%  runs 030
idle power                      1.863 mW, 18.3% of full load (target 15%)       1.862 mW, 18.3%  runs 030
static IR drop                  0.078% (0.93 mV) at full load, limit 1.6%,      the same         runs 030
                                and 0.098% (1.17 mV) at 1.25 x full load,
                                limit 2%
sample throughput               50.0 MS/s, no sample lost                       the same         runs 030
compensation loop latency       3 to 4 ``clk`` cycles, budget 8                 the same         runs 030
clock gating                    97.0% of flops, 90.3% behind two or more        the same         runs 030
                                gates, four levels
memory BIST                     every macro passes in 2,570 ``clk`` cycles      the same         runs 030
scan                            4 chains of 1,724 to 1,725 flops, 6,899         6,897 flops      runs 030
                                flops, no mismatch
coverage                        98.9% of lines, 98.3% of branches, 90% and      90% and 95%      runs 030
                                90% of mutants caught
DRC and LVS                     no marker counted (738 inside the pad cells     the same         runs 030
                                noted), LVS 26 of 26
equivalence                     ECO netlist equal to the patched RTL at all     6,897 registers  runs 030
                                6,899 registers
clock tree, ``clk``             2,178 cells, 14 levels, 1.70 to 2.89 ns         2,177 cells,     runs 030
                                                                                1.70 to 2.73 ns
==============================  ==============================================  ===============  ========

Power is that of the standard cells from gate-level simulation of the
workloads of the Clampa Implementation Specification, section 5.2, on the
routed netlist with its SPEF. The pads and macros are given in the Clampa
Integration Notes, section 6.

6.3 Open items
--------------

The open items are listed below. Each stands in ``tb/pending`` with its
figure and cause.

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
idle power ratio                18.3% against 15% (runs 030), as in release 1.1, after the
                                four attempts of release 1.1. The ECO adds no measurable
                                power at idle.
partial-load power ratio        49.5% against 40% (runs 030), as in release 1.1.
equivalence fault test          fixed: ``make test-equiv-final`` failed in the first make
                                signoff run of runs 030, because the checker gave no
                                answer for its fault, planted deep in the filter. With the
                                fault moved to a counter that runs from reset, it failed
                                the faulted netlist in three runs and in a second clean
                                make signoff at commit fe67e52 (77 minutes, runs 030),
                                which ended with SIGNOFF PASS and 31 checks, with only
                                the workload power check failed, on the two ratios.
rerouted nets                   the router moved wires of 78 neighbouring nets besides the
                                77 that the ECO stage routed; holding them was not tried.
==============================  ==========================================================

7 Release 1.1
=============

7.1 Changes since 1.0
---------------------

The RTL, the clock gating and the layout scripts changed to lower the power
at idle and at partial load (runs 025). The changes are listed below.

- A core gate stops the clock of the scheduler, the register bank, the
  memory access control, the SPI core side, the capture writer and the
  window region whenever none of them has work, so that the ``clk`` branch
  to them is still at idle. It opens in every cycle in which a gate below it
  opens (``make formal-core-gate``).
- The capture writer has a gate of its own below the core gate, and no
  longer opens the window gate for every sample while capture is armed. Its
  sample inputs are held at zero while capture is off.
- ``clk`` reaches the test inputs of the three clock muxes through a gate
  that opens only in test mode, placed beside the ``clk`` pad.
- The repair at global route keeps the tree's capacitance and slew margins,
  and a falling-edge port register's inverter may move up to its clock
  mux's output.
- The hand-off read-back times each mode in a session of its own, and the
  project proves the hand-off netlist equal to the RTL at every register
  (``make equiv-final``, runs 023).

The pins, the registers, the reset and test sequences and the timing budgets
at the pins are unchanged, and so is the testbench with its vectors.

7.2 Figures
-----------

The figures of release 1.1 are listed below with those of release 1.0.

==============================  ==============================================  ===============  ========
Figure                          Release 1.1                                     Release 1.0      Run
==============================  ==============================================  ===============  ========
sign-off                        SIGNOFF PASS, 29 checks passed                  the same         runs 026
setup slack, worst              +0.593 ns (func, slow_1p08V_125C)               +0.791 ns        runs 026
hold slack, worst               +0.130 ns (both modes, fast_1p32V_m40C)         +0.123 ns        runs 026
synthesized cells               30,747, of them 6,897 registers                 30,528           runs 026
utilization                     52.8% of the core at the floorplan, 58.2%       52.7%, 57.9%     runs 026
                                after the ECO stage
full-load power                 10.192 mW (standard cells, typical corner)      10.180 mW        runs 026
partial-load power              5.043 mW, 49.5% of full load (target 40%)       5.173 mW, 50.8%  runs 026
idle power                      1.862 mW, 18.3% of full load (target 15%)       2.065 mW, 20.3%  runs 026
energy per sample at idle       38.8 pJ                                         43.0 pJ          runs 026
static IR drop                  0.078% (0.93 mV) at full load, limit 1.6%,      0.075%, 0.094%   runs 026
                                and 0.098% (1.17 mV) at 1.25 x full load,
                                limit 2%
sample throughput               50.0 MS/s, no sample lost                       the same         runs 026
compensation loop latency       3 to 4 ``clk`` cycles, budget 8                 the same         runs 026
clock gating                    97.0% of flops, 90.3% behind two or more        97.0%, three     runs 026
                                gates, four levels                              levels
memory BIST                     every macro passes in 2,570 ``clk`` cycles,     the same         runs 026
                                ``BIST_STATUS`` 0x0002007F
scan                            4 chains of 1,724 to 1,725 flops, 6,897         the same         runs 026
                                flops, no mismatch
coverage                        98.9% of lines, 98.3% of branches, 90% and      the same         runs 026
                                95% of mutants caught
DRC and LVS                     no marker counted (738 inside the pad cells     the same         runs 026
                                noted), LVS 26 of 26
signal layers                   no signal or clock wire above Metal5            the same         runs 026
clock tree, ``clk``             2,177 cells, 14 levels, 1.70 to 2.73 ns         2,227 cells, 12  runs 026
                                                                                levels
==============================  ==============================================  ===============  ========

Power is that of the standard cells from gate-level simulation of the
workloads of the Clampa Implementation Specification, section 5.2, on the
routed netlist with its SPEF. The pads and macros are given in the Clampa
Integration Notes, section 6.

7.3 Open items
--------------

The open items of release 1.1 are listed below. Each stands in ``tb/pending`` with its
figure and cause, and the limitations of the chip are given in the Clampa
Integration Notes, section 7.

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
idle power ratio                18.3% against 15% (runs 026), after four attempts: the
                                designed clock tree (runs 015), the sample path changes
                                (runs 016), the capture writer's clock (runs 020) and the
                                core gate (runs 025). What is left runs with the samples
                                that arrive in every workload, 34.9 of the 38.8 pJ per
                                sample: the trackers, the FIFO, the sample capture and the
                                ``clk`` trunk that reaches them across the core.
partial-load power ratio        49.5% against 40% (runs 026), after the same four
                                attempts. Partial load keeps the idle share and the
                                capture of all eight channels, which opens the core gate
                                for every sample and the window gate for every ring write.
==============================  ==========================================================

8 Release 1.0
=============

8.1 Figures
-----------

The figures of release 1.0 are listed below, each with the run that made
it. They are those of the clean build of runs 020.

==============================  ==================================================  ==========
Figure                          Value                                               Run
==============================  ==================================================  ==========
sign-off                        SIGNOFF PASS, 29 checks passed                      runs 020
setup slack, worst              +0.791 ns (func, slow_1p08V_125C)                   runs 020
hold slack, worst               +0.123 ns (both modes, fast_1p32V_m40C)             runs 020
synthesized cells               30,528, of them 6,897 registers                     runs 020
utilization                     52.7% of the core at the floorplan, 57.9% after     runs 020
                                the ECO stage
full-load power                 10.180 mW (standard cells, typical corner)          runs 020
partial-load power              5.173 mW, 50.8% of full load (target 40%)           runs 020
idle power                      2.065 mW, 20.3% of full load (target 15%)           runs 020
static IR drop                  0.075% (0.90 mV) at full load, limit 1.6%, and      runs 020
                                0.094% (1.133 mV) at 1.25 x full load, limit 2%
sample throughput               50.0 MS/s, no sample lost                           runs 020
compensation loop latency       3 to 4 ``clk`` cycles, budget 8                     runs 020
clock gating                    97.0% of flops, three levels                        runs 020
memory BIST                     every macro passes in 2,570 ``clk`` cycles,         runs 020
                                ``BIST_STATUS`` 0x0002007F
scan                            4 chains of 1,724 to 1,725 flops, 6,897 flops,      runs 020
                                no mismatch
coverage                        98.9% of lines, 98.3% of branches, 90% and 95% of   runs 020
                                mutants caught
DRC and LVS                     no marker counted (738 inside the pad cells         runs 020
                                noted), LVS 26 of 26
signal layers                   no signal or clock wire above Metal5                runs 020
==============================  ==================================================  ==========

Power is that of the standard cells from gate-level simulation of the
workloads of the Clampa Implementation Specification, section 5.2, on the
routed netlist with its SPEF. The pads and macros are given in the Clampa
Integration Notes, section 6.

8.2 Open items
--------------

The open items of release 1.0 are listed below.

==============================  ==========================================================
Item                            Figure and cause
==============================  ==========================================================
idle power ratio                20.3% against 15% (runs 020), after three attempts: the
                                designed clock tree (runs 015), the sample path changes
                                (runs 016) and the capture writer's clock (runs 020).
                                What is left runs with the samples that arrive in every
                                workload, such as the ``clk`` trunk before any gate,
                                the sample FIFO and the quiescent trackers.
partial-load power ratio        50.8% against 40% (runs 020), after the same three
                                attempts. Partial load keeps the idle share, the capture
                                of all eight channels and the branch behind the level-1
                                window gate, which the capture writer opens for every
                                sample while capture is armed.
==============================  ==========================================================

The bench run ``overlap``, which failed on the build of runs 014, was fixed
in runs 017. The top routing layer is no longer an open item, because a
layout measure now holds every signal and clock wire to Metal1 to Metal5
(runs 020).

9 Equivalence with the RTL
==========================

Sign-off's ``rtl`` check compares the netlist with the RTL at every output
and register. It passes in every run of release 1.0, but with a note that a
part of its compare points is not proved and rests on 64 random runs of
20,000 cycles. In the release sign-off of release 1.0 (runs 021) the note
reads as below.

.. code-block:: text

   not a full proof: 187 of 22030 compare points rest on 20000 random cycles (u_core.u_chip_timing.change_size[1], u_core.u_chip_timing.g_bus[3].detected_q, u_core.u_filter_array.half_sum[10] and 184 more)

The count depends on the netlist and on the run. All four sign-offs of the
1.0 RTL (runs 020 and 021) left 187, though not always the same 187, and the
sign-offs of the earlier RTL left 201 (runs 011) and 99 (runs 014). The
points are registers loaded from wide arithmetic: 137 in the filter array
(the upper 13 bits of each of the nine tap products and 20 bits of the
adder tree's sum), 48 in the symbol decoder (the DC gain and the per-bus
level references) and 2 in the chip timing. The Clampa Verification Plan,
section 6.1, lists them by register and says why each is hard to prove. The
counts of the later releases are listed below.

=======  =============================  ========
Release  Points left to random cycles   Run
=======  =============================  ========
1.1      191 of 22,031                  runs 026
1.2      185 of 22,037                  runs 030
1.3      185 of 22,037                  runs 034
1.4      180 of 22,037                  runs 039
=======  =============================  ========

``make equiv-final`` proves the hand-off netlist equal to the RTL with the
equivalence checker, with every register compared in every cycle as well as
the outputs and macro pins. Its runs are listed below.

=======  ====================================  ==========================================  ========
Release  Netlist and time                      Result                                      Run
=======  ====================================  ==========================================  ========
1.0      hand-off netlist, 22 s on 4 threads   pass, all 187 points among the registers    runs 023
                                               proved
1.1      hand-off netlist, 14 s on 8 threads   pass                                        runs 026
1.2      ECO hand-off netlist against the      pass at all 6,899 registers                 runs 030
         patched RTL, 14 s
1.3      final netlist, with 80 spare flops    pass at all 6,899 real registers; only      runs 034
         that the RTL lacks, 16 s on 8         the flops that the spare plan lists are
         threads                               left out, and any other register without
                                               a reference stops the run
1.4      final netlist, with 53 spare gates    pass at all 6,899 registers; only the       runs 039
         rewired and 80 free spare flops,      spare flops that the patch leaves free
         54 s on 8 threads                     are left out
=======  ====================================  ==========================================  ========

``make test-equiv-final`` shows the check failing on a copy of the hand-off
netlist with one gate changed. Its fault first sat in a filter multiplier,
where the checker needs a trace of about 9,900 steps from reset. It failed
the copy in two runs on the release 1.1 netlist (524 s and 512 s) and got
no answer in the make signoff runs of release 1.1 and of runs 030. The
fault now sits in the sample capture's microsecond cycle counter, which runs
from reset, and the test failed the copy at the fifth frame in each of three
runs, two on the release 1.2 netlist (57 s and 55 s) and one on the release
1.1 netlist (60 s), on 4 threads (runs 030). On the final netlists of
releases 1.3 and 1.4 it again fails its copy at the fifth frame (runs 034
and 039). Both targets run after sign-off in ``make signoff``.

10 Rebuild
==========

The release is rebuilt from a clean checkout with the command below. The
tools and their versions are listed in Tools, section 1, and the sign-off
command ``signoff`` is needed as well. ``PDK_ROOT`` must name the folder of
the IHP SG13G2 kit and ``FLOW_HOME`` that of the open flow's platform
files.

.. code-block:: text

   make signoff

The command empties the build folders of both products and builds them
side by side: release 1.5 on 8 threads (``PART_THREADS``) in
``build/clampa_133/`` and release 2.1 on 7 (``GRADE_THREADS``) in
``build/clampa_150/``, each from its patched sources through synthesis,
layout, GDS and hand-off views. It runs each product's spare and layer
checks, its whole sign-off (``clampa_133``, ``clampa_150``), and the layout
measures and the project's own checks on its final layout. In runs 046 it
took 1 h 27 min. ``SIGNOFF_RECORD=--record`` adds the sign-off figures to
``runs/signoff.csv``. While the power ratios are missed, the workload power
check fails on both of them, and the command ends with a failure line that
names the checks.

Releases 1.1 to 1.4 and 2.0 are rebuilt at commit c8dc473, whose ``make
signoff`` builds release 1.4 with the rebuilds of releases 1.1 to 1.3 and
their digest checks, and release 2.0, as in runs 043 (2 h 22 min). At later
commits the RTL carries the fixes of revision 2, so their stages no longer
reproduce them. There, release 1.3 alone is rebuilt and signed off with
``make signoff-spare``, release 1.2 with ``make signoff-eco`` and release
1.1 with ``make signoff-frozen``, as at their own commits 6703ba0, 6eb1588
and bcf4cdf, where ``make signoff`` does the same. Release 1.2's ``make signoff`` took
67 to 88 minutes on 8 threads (runs 030 and a later clean run of commit
c83f7ac) and release 1.1's 75 minutes to 1 h 46 min (runs 026 and a later
clean run). Release 1.0 is rebuilt with ``make signoff`` at its commit
1e4d8df. ``signoff run`` with ``signoff/clampa_spare.toml``,
``signoff/clampa_eco.toml`` or ``signoff/clampa.toml`` signs off a rebuilt
database alone (runs 030).
