.. ============================================================================
.. 012_fill_and_straps.rst : metal fill between routes, fingered pad straps
.. ============================================================================

==================================
012 Metal fill and pad straps
==================================

The clean-build sign-off (runs 011) failed the decks on metal density and on
top-metal slits. Both causes were read from the decks' markers and from a
density map of the final GDS in 100 um tiles:

- The fill placed 2.0 um squares on a fixed grid and dropped every square
  that came within 0.5 um of drawn metal. In the routed core that left
  Metal2 at 13 to 15% and Metal3 to Metal5 at 14 to 25% of each tile, and
  over the I/O cells Metal2 at 2 to 4%, since the fill kept out of them.
- The ten straps from the core supply pads to the ring were as wide as the
  pads' buses, 65 to 80 um, and the decks want a slit in top metal wider
  than 30 um (Slt.c).

The fill is now cut from the free area of each layer, 0.42 um from its drawn
metal (the kit's least filler space): 3.0 um squares on open ground, then
1.2 um squares whose pieces stay where they are 1.0 um wide. Metal2 fill
also enters the I/O cells. Each pad strap is split into fingers of 25 um at
most, 5 um apart.

A trial layout was built from the committed flow with both changes, through
the ECO stage, in a scratch build folder, and its GDS was measured with a
density script of its own (800 um windows at a step of 400 um, and the last
window at each die edge). The first fill of this kind, with 1.2 um squares
alone, gave 3.1 million shapes; the large squares on open ground brought
that to 1.06 million at nearly the same coverage.

=========  ==========  ==========  ===========  ===========
Layer      Die before  Die after   Lowest       Highest
                                   window       window
=========  ==========  ==========  ===========  ===========
Metal1     36.3%       41.3%       35.5%        45.8%
Metal2     26.7%       42.8%       27.8%        46.6%
Metal3     45.9%       50.6%       29.0%        56.3%
Metal4     47.0%       52.4%       32.8%        58.0%
Metal5     44.8%       50.2%       29.5%        56.1%
=========  ==========  ==========  ===========  ===========

The limits are 35 to 60% of the die and 25 to 75% of every window. The
"before" column is the decks' own figure in runs 011. The fill took 5.6
minutes. On the trial layout the router reported 0 violations after the ECO
stage, each pad strap came out as 3 or 4 fingers, and the layout measure
found 0 TM2.bR faults among 52 TopMetal2 supply wires. The flow's own slack
after the ECO stage was -0.040 ns at the slow corner, against -0.024 ns on
the layout of runs 010, whose sign-off slack was +0.061 ns.

With the fingers, one of the drop analysis's VSS source points, which were
the middles of the old straps, fell into a slot. The source points are now
those that the power grid stage reports, the middle of each pad's first
finger over its bus.
