.. ============================================================================
.. 037_worst_paths.rst : worst hold and setup paths from release 1.2 to 1.4
.. ============================================================================

========================================================
Run 037: worst hold and setup paths, releases 1.2 to 1.4
========================================================

Sign-off read a worst func hold of +0.130 ns at the fast corner in release
1.2 and +0.127 ns in releases 1.3 and 1.4, and a worst func setup of
+0.616 ns at the slow corner in release 1.3 against +0.603 ns in release
1.4. This run traced both paths through the three releases. Sign-off's own
timing reports and extracted SPEF files were read from its output folders
(``signoff-eco-quick``, ``signoff-spare-quick`` and ``signoff-metal-quick``
under ``build/``), and sign-off was not rerun. Each build's hand-off netlist
and SPEF were timed with the libraries that sign-off reads and
``constraints/clampa_func.sdc``, one corner a session, on 4 threads (``make
path-trace`` and ``make path-trace-setup``, 1 min each, outputs in
``build/trace/``). The wires beside each changed net were taken from the
final DEF of each build (``scripts/def_parallel.py``).

Sign-off extracts each layout once and writes the SPEF of each corner with
the capacitance unit scaled, 1.12 pF at the slow corner, 1.0 at the typical
and 0.88 at the fast one. The extraction rules and via resistances are the
same for the three releases, so both paths were read at the same corner and
with the same scale in every release. The timer adds coupling capacitance
to a net's load as if it went to ground.

1 Hold path
===========

The worst hold path of releases 1.3 and 1.4 is a scan-input hold between
two delay-line registers, listed below from sign-off's report of release
1.4. Both clocks leave ``clkbuf_2_0_0__00459_``, the last pin that the two
share, below the window gate. The launch clock goes on through
``clkbuf_3_1_0__00459_`` and the bus 4 delay-line gate, the capture clock
through ``clkbuf_3_2__f__00459_`` and the bus 5 gate.

.. code-block:: text

   Startpoint: u_core.u_delay_lines.g_bus[4].line[74]$_DFF_PN0_
   Endpoint: u_core.u_delay_lines.g_bus[5].line[140]$_DFF_PN0_
        3  124.2854    0.0466    0.0937    0.5369 ^ clkbuf_2_0_0__00459_/X (sg13g2_buf_8)
        1   27.5967    0.0208    0.1056    0.6424 ^ clkbuf_3_2__f__00459_/X (sg13g2_buf_8)
                                           0.1273   slack (MET)

The 3 ps between the releases' worst figures is not the change of one path.
The worst path of release 1.2, from
``u_core.u_chip_timing.g_bus[0].previous_chip_q[2]`` to ``[7]``, lost 0.7
ps in release 1.3 (+0.1301 to +0.1294 ns). The delay-line path lost 8.7 ps
(+0.1360 to +0.1273 ns) and became the worst. Release 1.4 changed none of
its figures.

The spare-cell stage of release 1.3 put a clock wire on the tracks next to
the capture branch. The spare clock buffer ``spare_c33_clkbuf``
(sg13g2_buf_8) stands beside the leaf driver ``clkbuf_leaf_8__00424_`` of
another tree, at (1054.6, 926.1) um, and its net ``spare_c33_clk`` runs 617
um to ``spare_c33_gate/CLK`` at (620.6, 1103.8) um. For 256 um it lies on
the track next to ``clknet_2_0_0__00459_``, the net of
``clkbuf_2_0_0__00459_/X``: 116.8 um of Metal4 at 0.415 um and 139.4 um of
Metal5 at 0.420 um, and 10.8 um more one track further out. All of it is on
the branch that serves only ``clkbuf_3_2__f__00459_/A``. The net was not
rewired and took no pin, as the table below shows from sign-off's
extraction, in fF as the timer reads them at the fast corner.

=============================  ========  ========  ========
Net figure (fF, ohm)           1.2       1.3       1.4
=============================  ========  ========  ========
wire capacitance               94.13     109.21    109.21
to ground                      93.02     81.91     81.91
coupling                       1.11      27.30     27.30
coupling to ``spare_c33_clk``  0         26.19     26.19
resistance                     898.8     898.8     898.8
pins                           4         4         4
=============================  ========  ========  ========

The new wire added 26.2 fF of coupling and took 11.1 fF from the ground
capacitance, so the driver's load grew by 15.1 fF (109.21 to 124.29 fF with
its pins). The branch to ``clkbuf_3_2__f__00459_`` carries the added
capacitance, so the capture clock gained 11.7 ps at that buffer and 12.8 ps
in all. The launch clock gained 3.8 ps: 0.7 ps at the driver, 2.2 ps at
``clkbuf_3_1_0__00459_`` from the driver's slower edge and 0.5 ps at the
launch leaf ``clknet_leaf_12__00454_``, which took 0.49 fF of coupling from
``spare_c27_scan_en``. The clock reconvergence pessimism stayed at -0.0511
ns because the shared path above the branch did not change. The router's
extraction in the hand-off SPEF gives the same cause, with 30.5 fF of
coupling to ``spare_c33_clk`` and a loss of 4.1 ps. None of the path's 21
nets changed in either extraction from release 1.3 to release 1.4.

The path's figures are listed below, in ns unless marked otherwise.

=================================================  ========  ========  ========
Figure                                             1.2       1.3       1.4
=================================================  ========  ========  ========
slack, sign-off                                    +0.1360   +0.1273   +0.1273
launch clock at ``line[74]/CLK``                   0.9596    0.9634    0.9634
data delay                                         0.1595    0.1598    0.1598
capture clock at ``line[140]/CLK``                 1.0800    1.0928    1.0928
wire and cell delay of ``clkbuf_3_2__f__00459_``   0.0939    0.1056    0.1056
load of ``clkbuf_2_0_0__00459_/X``, fF             109.21    124.29    124.29
slack, hand-off views                              +0.1623   +0.1582   +0.1582
worst hold of the design, sign-off                 +0.1301   +0.1273   +0.1273
=================================================  ========  ========  ========

2 Setup path
============

The worst func setup path at the slow corner is the same in all three
releases. It starts at ``u_core.u_mbist.state[1]$_DFFE_PN0P_``, passes 18
gates and ends at ``clockgate$_20/GATE``, whose clock comes from the memory
access control gate. In release 1.4 the launch clock arrives 5.7 ps later,
the data takes 12.0 ps longer and the capture clock arrives 5.2 ps later,
so the slack fell by 12.6 ps. The figures below are from ``make
path-trace-setup`` on sign-off's reports, with the changes in ps.

.. code-block:: text

                                  1.2         1.3         1.4    1.2>1.3    1.3>1.4
   launch clock                2.6727      2.6827      2.6884      +10.0       +5.7
   arrival                     8.7581      8.7635      8.7812       +5.4      +17.7
   capture clock               9.7915      9.8063      9.8115      +14.8       +5.2
   slack                       0.6060      0.6157      0.6031       +9.7      -12.6

None of the path's 41 nets changed resistance or pin count in either
extraction, so the metal change rewired none of them and gave none a load.
Eight changed capacitance by more than 0.05 fF. The six that gained or lost
coupling are listed below from sign-off's extraction at the slow corner,
each with its new neighbour, a wire of one of the patch's 118 routed nets,
and the length that runs beside it, on the next track unless a spacing is
given. The other two, ``clknet_0__00483_`` and ``clknet_2_0_0__00483_`` on
the capture side, took 0.19 and 0.36 fF to ground.

=========================  =======  ======  ======  =====================================================
Net                        Side     1.3 fF  1.4 fF  New neighbour, coupling in fF, run beside it
=========================  =======  ======  ======  =====================================================
``net10542``               data     131.69  138.14  ``metal_revision_lower_n`` +4.91, Metal5 39.0 um;
                                                    ``metal_revision_zero_31`` +3.81, Metal5 29.8 um
``_02259_``                data     19.01   18.68   ``_23388_`` moved away (-2.10, Metal3 16.8 um);
                                                    ``_01533_`` +1.50, Metal3 12.0 um
``_00401_``                launch   2.31    2.87    ``_01534_`` +0.74, Metal2 8.4 um
``clknet_leaf_6__00459_``  launch   157.71  158.40  ``_01534_`` +0.15, Metal4 17.2 um at 0.605 um
``clknet_0__00400_``       capture  121.36  124.59  ``_10056_`` +2.89, Metal4 24.8 um at 0.435 um;
                                                    ``spare_c08_lo_1`` +1.30, Metal5 9.9 um
``clknet_leaf_3__00400_``  capture  60.97   61.72   ``_01534_``, Metal4 24.8 um at 0.630 um, booked to
                                                    ground (+0.75)
=========================  =======  ======  ======  =====================================================

The largest part is ``net10542``, the output of ``rebuffer10709``, which
now has the REVISION decode's ``metal_revision_lower_n`` and
``metal_revision_zero_31`` on the next Metal5 track (0.42 um). Its 6.45 fF
cost 11.2 ps at ``rebuffer10709`` and 3.9 ps at ``_25350_`` from the slower
edge, and the 0.34 fF that ``_02259_`` lost gave back 1.9 ps at ``_25100_``
and 1.1 ps at ``_25112_``. On the launch side, ``_00401_`` is the gated clock
of ``u_core.u_mbist.u_clock_gate``, which took 3.3 ps, and
``clkbuf_0__00401_`` took 2.0 ps from its slower edge. On the capture side,
``clkbuf_leaf_3__00400_`` took 2.6 ps and the stages around it 2.6 ps more.
``_01534_`` is the register write strobe that the patch extended to
``spare_c12_nand2_1``, and ``_10056_`` the counter source now also taken by
``spare_c17_mux2``. The router's extraction in the hand-off SPEF gives the
same neighbours and a loss of 10.9 ps (+0.8569 to +0.8460 ns).

In release 1.3 the same path had gained 9.7 ps over release 1.2, because its
capture clock slowed more (+14.8 ps) than its launch clock (+10.0 ps) and
its data sped up by 4.6 ps. That change was not traced net by net.

3 What was not checked
======================

- Sign-off's timing was not rerun and its extraction was not timed in a
  session of this run. Its figures above come from its reports, and its
  SPEF files were read as text.
- The hand-off views give the paths more slack than sign-off does (+0.1623
  against +0.1360 ns for the hold path in release 1.2, +0.8569 against
  +0.6157 ns for the setup path in release 1.3), since the router's
  extraction gives other resistances and capacitances. Their worst setup is
  ``spi_miso`` from ``spi_cs_n`` at +0.6598 ns, which sign-off reads at
  +0.9422 ns. The difference was not traced.
- The release 1.2 hand-off views in the build folder are older than the
  final release 1.2 layout that sign-off read. They lack the clock buffer
  ``eco_clock0`` and hold ``hold15100`` as sg13g2_dlygate4sd1_1 where the
  layout has sg13g2_buf_1, so their worst hold (+0.0807 ns at
  ``u_core.u_register_bank.trigger_window`` from ``capture_post[2]``,
  read by sign-off at +0.1643 ns) is not that layout's. Neither cell is on
  the traced paths, and the views were not rebuilt.
- No crosstalk delta delay or noise was computed. The coupling is counted
  as load to ground, at the timer's default factor of 1.
- The slow-corner hold change of release 1.4 (+0.394 to +0.378 ns) and the
  fast-corner setup change (+3.3724 to +3.3736 ns) were not traced.
- Sign-off reads its own copy of the Liberty files of the 256x64 macro,
  which gives one max_capacitance value in another form. The flow
  platform's files were read here, and no delay depends on that value.
- No change to the layout was tried. Moving ``spare_c33_clk`` off the
  tracks beside ``clknet_2_0_0__00459_`` would be expected to give back
  most of the 8.7 ps, and this was not routed or timed.
