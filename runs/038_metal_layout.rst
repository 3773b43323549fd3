.. ============================================================================
.. 038_metal_layout.rst : release 1.4 metal change, three patch layouts
.. ============================================================================

============================================
Run 038: metal change, three patch layouts
============================================

Release 1.4's gate-level patch (``metal/parity_clear.eco``) was written three
times before the layout that the release keeps. Each was proved against the
patched RTL (``make metal-patch-proof``, 6,899 registers in 51 to 54 s on 8
threads) and routed by the metal stage on the rebuilt release 1.3 database,
first by the router alone (``flow/metal_change.tcl``) and then with every
other net held (``scripts/hold.mk``, ``flow/metal_final.tcl``). The stage
takes under a minute on 8 threads. All slacks below are the stage's own
timing of every path through a moved pin, at the flow's slow and fast
corners, in both modes.

1 Layouts
=========

The three layouts differ in where the bits and decodes sit.

- Layout 1 (44 cells) cleared counter bits 0 to 3 in c00, 4 to 7 in c12,
  8 to 10 in c09 and 11 to 15 in c28, and took ``REVISION``'s index decode
  from two decode nets of the read path, ``_05174_`` and ``_02611_``.
- Layout 2 (53 cells) moved bits 7 to 10 and the count gate's term to c18,
  and decoded ``REVISION`` from the address registers in c09, with its OR in
  c08 after the last gate of each read bit.
- Layout 3 (53 cells) clears bits 0 to 4 in c00, 5 to 7 in c12, 8 to 12 in
  c28 and 13 to 15 in c17, puts the count gate's term beside the write
  decode in c12, and enters each ``REVISION`` bit at the early B1 input of
  its read bit's last o21ai.

2 Results
=========

The figures of the three layouts are listed below.

=====================================  ==========  ==========  ==========
Figure                                 Layout 1    Layout 2    Layout 3
=====================================  ==========  ==========  ==========
Spare cells used                       44          53          53
Nets routed (new)                      103 (44)    119 (53)    118 (53)
Other nets rewired, router alone       182         147         97
Other nets rewired, held route         0           0           0
Worst setup, router alone, ns          +0.532      +0.082      +0.869
Worst setup, held route, ns            +0.084      +0.003      +1.284
Worst hold, held route, ns             +0.270      -           +0.247
Routed length of the nets, held, mm    19.1        -           13.9
=====================================  ==========  ==========  ==========

In layout 1, the decode net ``_05174_`` (a sg13g2_nor2_1 of the read path)
took 380 um of new wire to c18 and rose to 2.32 ns of slew, and counter bit
10's xnor2_1 drove 0.155 pF to c09. The held route added detours to both,
and bit 10 kept +0.084 ns. In layout 2, counter bits 7 to 10 reached c18
only through the gap between capture rings 1 and 2, 690 to 1,000 um a net,
and response data bit 4 took an xor2_1 and an a21oi_2 behind its last gate,
on the read path. In the flow's own timing of the release 1.3 layout, the
read mux's input (A2) of the last o21ai of bits 0, 4 and 5 has +1.28, +1.10
and +1.00 ns of setup slack at the slow corner, and its B1 input +2.98,
+3.02 and +3.44 ns, so layout 3 enters the term at B1. In layout 3 every
counter bit lies within 100 to 340 um of its cluster south of the macro
row, no decode net of the read path takes a load, and the read path keeps
its own gates. The router alone rewired 97 other nets, and the held route
none, with the better timing, so the release keeps the held route.

The held route closed in its first round, with no pin shut in. Its result
has the same two check_drc faults as release 1.3 (Metal Spacing on
TopMetal1 at the north pad fillers ``IO_FILL_IO_NORTH_4_110`` and
``IO_FILL_IO_NORTH_7_115``), no wiring fault and no antenna break.

3 Checks of layout 3
====================

A partial sign-off of layout 3 (``--only slack,electrical,constrained,clocks,
frozen,equiv``, 2 min 44 s on 8 threads) passed all six checks, with setup
+0.603 ns and hold +0.127 ns worst. The frozen check kept ports, pins, pin
order, outline, placement and base layers. The layer check against release
1.3's digests found all 10 base layers equal, and Metal2 to Metal5
(drawing and filler) and Via1 to Via4 changed. Metal1 and TopMetal1 did not
change.

4 Not checked
=============

Layouts 1 and 2 were not signed off, and their GDS was not written. The
hold of layout 2's held route and its routed length were not recorded.
