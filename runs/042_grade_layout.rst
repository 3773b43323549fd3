.. ============================================================================
.. 042_grade_layout.rst : first layouts of the 150 MHz grade
.. ============================================================================

===========================================
Run 042: first layouts of the 150 MHz grade
===========================================

The grade's flow (``make grade-<stage>``) was run from synthesis at
6.667 ns in scratch folders under ``build/`` while its RTL, spare stage and
settings were settled, on 7 or 8 threads. The figures below are the flow's
own: placement with estimated parasitics and ideal clocks, the tree and
global routing with estimated parasitics, and routing and the ECO stage
with the router's extraction, all at the slow corner with the kit's
Liberty. Sign-off reads its own extraction with the flow platform's
Liberty, and was run on two of these layouts.

1 Layouts
=========

The runs are listed below in order. Overflow is the global route's total
of gcell edges over their adjusted capacity.

====  ===================================  ========  ========  ========  =========  ========  =======
Run   RTL, spares, settings                Placed    Tree      Global    Overflow   Routed    ECO
                                           setup     setup     route                setup     setup
====  ===================================  ========  ========  ========  =========  ========  =======
a     release 1.4 RTL, no spares           +0.140    +0.447    -0.243    215        +0.163    +0.419
b     a with the spare clusters            +0.117    +0.270    -0.223    262        +0.129    stopped
c     b, Metal2 keeps all tracks           +0.117    +0.270    -0.690    3          +0.179    -
d     c, Metal3 keeps four fifths          +0.117    +0.270    -0.295    0          -0.108    +0.130
e     d with the timing patch              +0.250    +0.487    +0.467    1          +0.273    +0.352
f     e, Metal5 keeps nine tenths          +0.250    +0.487    +0.423    2          +0.616    -
g     e, 100 congestion passes             +0.250    +0.487    +0.467    1          +0.616    -
h     second timing patch                  +0.110    +0.141    -0.526    0          -0.114    +0.236
i     h with the routed slew pass          +0.110    +0.141    -0.526    0          -0.114    +0.241
j     h, capacitance margin 25%            +0.110    +0.287    -0.231    0          +0.241    +0.241
k     final timing patch, as j             +0.401    +0.326    +0.329    0          +0.310    +0.310
====  ===================================  ========  ========  ========  =========  ========  =======

Run a is the first layout of release 1.4's RTL at the grade's period.
Synthesis at 6.667 ns shortened the paths that the census found (runs
041): sign-off's slack and electrical checks passed on it with +0.135 ns of
func setup at the slow corner, on a capture writer path, and +0.129 ns of
hold at the fast one. A whole sign-off of run a passed every check but
those that the capture run of the bench failed then (coverage, mutants and
the capture run on both netlists), and ``record``, which has no row for a
new level. DRC, LVS, IR drop, antennas and the power grid passed.

Run b added the 52 spare clusters after global placement. Placement lost
0.023 ns and the tree 0.18 ns, in the symbol decoder's data path. The
ECO stage stopped in the routed repair's slew and load pass with an internal
error of the router (LPN-0009, an index out of bounds in its buffer sites),
with and without the clusters' placement regions. With that pass left out,
the stage ended at +0.234 ns and +0.113 ns of hold, and the grade's routed
repair keeps it out (``tools/tools.mk``). Sign-off's electrical check
judges slew and load.

Global routing of runs a and b overflowed 215 and 262 gcell edges by one
track each, against 10 in release 1.1. Nearly all were vertical Metal2
edges over the gaps between the capture rings of macro row 2 and the
channel (x near 800, 1200 and 1800 um, y 900 to 1100 um), where every
crossing of the row must run on Metal2 or Metal4. Run c let Metal2 keep
all its tracks, as Metal4 already does, which left 3 on Metal3, and run d
kept four fifths of Metal3 instead of three quarters, which left none.

Sign-off's slack check of run d failed by 0.009 ns: the BIST state into the
core gate's enable, the census's first class. Run e added the grade's
timing patch, whose first change registers the BIST's state decodes, and
gained 0.13 ns at placement and 0.22 ns at the ECO stage. One Metal5 edge
over capture ring 2 then overflowed by a track, which the router reports
with free tracks left. Keeping a tenth of Metal5 instead of 0.15 gave two
such edges, and 100 congestion passes instead of 50 changed nothing.

The timing patch was then changed twice while its proof was written: the
host decode registers moved to the host address's own gated clock (run
h), and the BIST's address register kept release 1.4's text, because the
rewrite had let synthesis put an address gate enable behind the 289-pin
write-value net (run k). Run h passed sign-off's slack check with +0.120 ns,
but its electrical check failed on one repair buffer's load, 309 fF against
300 fF, which the routed repair without its slew pass had left. Run i put
that pass back: it ran without the internal error on this layout but left
the same load (308.5 fF). Run j kept a quarter of each capacitance limit in
hand after the tree instead of 15%, and passed slack (+0.123 ns) and
electrical. Run k, the final patch with run j's settings, passed slack
(+0.260 ns), electrical, clocks and constrained, and global routing left no
gcell edge over its capacity. Its settings are the grade's
(``flow/grade.mk``), and the clean build of runs 043 repeats its final DEF.

The judge at placement was met in every run: the worst placed setup was
+0.110 ns or better against the bar of -0.33 ns (5% of the period), with
scan flops, clock gates, 5% on-chip variation and uncertainty in.

