.. ============================================================================
.. 025_core_gate.rst : core gate, capture writer gate and test clock gate
.. ============================================================================

=========================================
025 Core gate and the capture writer gate
=========================================

The power record of release 1.0 (runs 022) gave three causes that no earlier
change had touched. The ``clk`` tree before any gate drew 0.416 mW in every
workload, and 11 of its 34 cells, 0.253 mW, reached only gates that stay
closed at idle or the unselected inputs of the test clock muxes. At partial
load the level-1 window gate was open in 74.7% of the cycles, and the capture
writer's request for every armed sample alone held it open in at least 28.3%
of them. At idle the FIFO's output word reached the capture writer's sample
registers, whose clock was stopped, and each of those data edges cost
internal power.

1 Change
========

The RTL change has three parts, described in section 5.1 of the
implementation specification and reviewed in the design review (G1 to G11).

- A core gate on ``clk`` sits ahead of the window gate and of the gates of
  the scheduler, the register bank, the memory access control, the SPI core
  side and the capture writer. Its enable is the OR of theirs, so each of
  them passes the same edges as before, and the branch to them is still at
  idle. A formal proof shows that the core gate is open whenever one of the
  fourteen gates below it is (``make formal-core-gate``).
- The capture writer leaves the window gate. Its own gate now stands below
  the core gate, and its request is no term of the window gate's enable.
  The ring writes still open the window gate through the memory access
  request. The writer's channel, sync and sample inputs pass through an AND
  with ``capture_armed``.
- ``clk`` reaches the test inputs of the three clock muxes through a gate
  that opens only in test mode. It is placed in the row nearest the ``clk``
  pad.

The bench's twelve runs give the same figures as release 1.0 (throughput
50.018 MS/s, 0 samples lost, BIST 2,570 cycles), and every run passes.

2 Layouts
=========

Four layouts were taken through the flow. A and B were rejected.

======  ======================================================================
Layout  RTL and placement
======  ======================================================================
1.0     release 1.0, the layout of runs 020
A       first RTL of the change, with the window stage's gate below the core
        gate and its F1 word ANDed with its take term. Core gate placed firm
        beside the ``clk`` pad.
B       window stage as in release 1.0, on ``clk``. Core gate beside the pad.
C       as B, core gate placed by the placer. This is the layout of release
        1.1.
======  ======================================================================

In A the core gate's enable missed setup by 0.217 ns after the tree. The
window stage's request runs through the scheduler's classification, 3.5 ns
of logic at the slow corner, into a gate clocked 0.1 ns down the tree. The
review of the change also found that synthesis removed the AND of the F1
word, as section 5.1 of the implementation specification predicts. B took
the window stage back to ``clk`` and dropped the AND.

In A and B every gated branch ran from the core's west edge. The tree's
insertion rose from 1.97 to 2.96 ns (1.0) to 2.58 to 3.38 ns (B), and the
builder used 677 sg13g2_buf_16 cells against 211, so the tree drew 0.67 mW
more at full load. In C the placer put the core gate at (1,233.6, 710.6) um
near the window gate, and the tree kept 222 buf_16 cells with an insertion
of 2.33 to 3.22 ns.

3 Results
=========

The figures after the clock tree are listed below. They come from ``make
power-tree``, with parasitics estimated from the placement, at the typical
corner. Setup and hold are the tree stage's own at func slow.

======  ======  =======  =====  ========  ============  ========  =======  ======  =====
Layout  Full    Partial  Idle   Idle/     Partial/      Setup ns  Hold ns  Cells   Flops
        mW      mW       mW     full      full
======  ======  =======  =====  ========  ============  ========  =======  ======  =====
1.0     9.179   4.431    1.724  18.8%     48.3%         +0.846    +0.051   40,203  6,897
A       9.640   4.555    1.635  17.0%     47.2%         -         -        -       6,897
B       9.863   4.645    1.652  16.7%     47.1%         +0.858    +0.088   40,980  6,897
C       9.223   4.409    1.604  17.4%     47.8%         +0.816    +0.099   40,627  6,897
======  ======  =======  =====  ========  ============  ========  =======  ======  =====

The routed figures are listed below, from the power check on the routed
netlist with the router's SPEF at the typical corner. Setup and hold for
1.0, B and C are sign-off's at func slow and func fast. A was not signed
off, and its slack is the router's after the ECO stage.

======  =======  =======  =====  ========  ============  ========  =======  =======
Layout  Full     Partial  Idle   Idle/     Partial/      Setup ns  Hold ns  Cells
        mW       mW       mW     full      full
======  =======  =======  =====  ========  ============  ========  =======  =======
1.0     10.180   5.173    2.065  20.3%     50.8%         +0.791    +0.123   115,944
A       10.596   5.166    1.895  17.9%     48.8%         +0.513    +0.053   -
B       11.011   5.355    1.937  17.6%     48.6%         +0.918    +0.113   115,119
C       10.226   5.068    1.887  18.5%     49.6%         +0.868    +0.129   116,578
======  =======  =======  =====  ========  ============  ========  =======  =======

The cell counts of the routed layouts include fill and I/O fillers. C saves
0.178 mW at idle and 0.105 mW at partial load against release 1.0, and
draws 0.046 mW more at full load. By branch, the routed tree of C is listed
below in mW.

==============================  ======  =========  =========
Branch                          Full    Partial    Idle
==============================  ======  =========  =========
``clk`` before any gate         0.348   0.348      0.348
behind the core gate            0.199   0.150      0.000
behind the window gate          0.761   0.431      0.000
behind the capture writer gate  0.143   0.143      0.000
==============================  ======  =========  =========

The trunk before any gate fell from 0.416 to 0.348 mW. It still reaches the
FIFO's read side, the trackers, the code port, the synchronizers of the SPI
slave and the reset, and the window stage's request flop, which lie across
the core. The window gate's branch at partial load fell from 0.549 to
0.431 mW. The core gate's branch adds 0.150 mW there, because the capture
writer's request opens the core gate for every armed sample.

4 Sign-off of the layouts
=========================

B failed sign-off's electrical check on one MBIST status flop, which drove
302.7 fF against 300 fF at the slow corner, while the router's extraction
read less. The repair at global route now keeps the same 15% capacitance and
70 ps slew margins as the tree stage, and C passed the electrical check.

C failed sign-off's clock check on ``smp_clk``. The eight falling-edge
capture registers arrived 0.633 ns (slow), 0.668 ns (typical) and 0.662 ns
(fast) after the clock's mean, against 0.6 ns. Their inverter hung below the
only buffer under the clock mux, and the tree stage's move of that inverter
up its branch found no higher net. The branch now ends at the mux's output,
which brings the registers to 0.40 ns after the mean in the tree stage's
estimate. The whole sign-off of the release build (runs 026) judges it on
the routed layout.

5 What was run and what was not
===============================

Run: the bench (twelve runs), coverage and mutants on the RTL of A, the
bench on B, the three formal proofs and their patched bad cases on B, the
flow to the hand-off views for A, B and C, the power check on all four
routed layouts, and sign-off's slack, electrical and clocks checks on B and
C. Not run: a whole sign-off on A, B or C, and the routed layout of C with
the inverter change, which is the layout of runs 026.
