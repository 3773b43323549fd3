.. ============================================================================
.. README.rst : run table of the Clampa layout
.. ============================================================================

===========
Clampa Runs
===========

Every run below was made on the project's machine with 8 threads at the
slow corner (slow_1p08V_125C) unless its record says otherwise. Placement
figures use estimated parasitics and ideal clocks. The DRC column counts the
router's violations up to routing and the sign-off decks' markers after it,
Pad.fR at the bond pads aside. A dash means that the figure was not taken.

1 Run table
===========

The runs are listed below, newest last.

====  ==============================  ===========  =======  =======  ========  =========  =====  ==========  =========================
No.   Run                             Stage        WNS ns   TNS ns   Hold ns   Overflow   DRC    Area um2    Record
====  ==============================  ===========  =======  =======  ========  =========  =====  ==========  =========================
1     first synthesis, 16 taps        synthesis    -        -        -         -          -      -           ``001_filter_taps``
2     filter length sweep             synthesis    -        -        -         -          -      -           ``001_filter_taps``
3     clock gating in synthesis       synthesis    -        -        -         -          -      -           ``002_clock_gating``
4     supply pad fillers              pad row DRC  -        -        -         -          0      -           ``003_south_row``
5     macro halos, 12 taps            placement    +0.697   0.000    -0.528    -          -      -           ``004_macro_halos``
6     first full RTL, 18 taps         placement    +0.564   0.000    -0.663    -          -      1,178,314   ``005_first_placement``
7     idle power, two gating sets     placement    +0.747   0.000    -0.617    -          -      -           ``006_idle_power``
8     tree and route settings         route        +0.205   0.000    +0.095    11 to 98   0      -           ``007_clock_tree_route``
9     first sign-off (layout 5a)      sign-off     -0.418   -0.418   -0.105    76         923    1,268,856   ``008_first_signoff``
10    fixes after sign-off (5c)       sign-off     -0.177   -0.177   +0.057    under 100  -      -           ``008_first_signoff``
11    final netlist checks            sign-off     -        -        -         -          -      -           ``009_netlist_checks``
12    window gate ECO                 ECO          +0.061   0.000    +0.111    -          0      1,278,864   ``010_window_gate_eco``
13    clean build, whole sign-off     sign-off     -0.177   -0.177   +0.057    -          29     1,260,181   ``011_release_signoff``
14    fill between routes, fingers    ECO          -0.040   -0.040   +0.100    -          0      1,278,786   ``012_fill_and_straps``
15    tree slew aim 300 ps            clock tree   -0.266   -0.266   +0.100    -          -      1,240,979   ``013_clock_tree_trial``
16    clean build with ECO, sign-off  sign-off     +0.038   0.000    +0.110    -          0      1,278,786   ``014_release_signoff``
17    clock tree plan                 sign-off     +0.514   0.000    +0.095    -          -      -           ``015_clock_tree_plan``
18    sample path power               placement    -        -        -         -          -      -           ``016_sample_path_power``
19    scheduler fixes                 synthesis    -        -        -         -          -      -           ``017_scheduler_fixes``
20    power workloads                 power        -        -        -         -          -      -           ``018_workloads``
21    integration trial               sign-off     +0.902   0.000    +0.134    -          -      1,243,559   ``019_integration_trial``
22    clean build, 276 rows           sign-off     +0.936   0.000    +0.131    -          1      -           ``020_clean_signoff``
23    clean build, SIGNOFF PASS       sign-off     +0.791   0.000    +0.123    -          0      1,228,190   ``020_clean_signoff``
24    release sign-off of that build  sign-off     +0.791   0.000    +0.123    -          0      1,228,190   ``021_release``
25    power by register group, 1.0    power        -        -        -         -          -      -           ``022_power_record``
26    final netlist equivalence       equivalence  -        -        -         -          -      -           ``023_final_equivalence``
27    sample path fences (off)        clock tree   +0.713   0.000    +0.123    -          -      1,212,408   ``024_sample_path_floorplan``
28    core gate, layouts A to C       sign-off     +0.868   0.000    +0.129    -          -      -           ``025_core_gate``
29    clean build 1.1, SIGNOFF PASS   sign-off     +0.593   0.000    +0.130    -          0      1,234,045   ``026_clean_signoff``
30    release sign-off of that build  sign-off     +0.593   0.000    +0.130    -          0      1,234,045   ``027_release``
31    release 1.1 rebuilt to digests  rebuild      -        -        -         -          -      -           ``028_rebuild_digest``
32    frame error trigger ECO         ECO          +0.606   0.000    +0.130    -          0      -           ``029_eco_layout``
33    clean build 1.2, SIGNOFF PASS   sign-off     +0.606   0.000    +0.130    -          0      1,234,384   ``030_clean_signoff``
34    release sign-off of that build  sign-off     +0.606   0.000    +0.130    -          0      1,234,384   ``031_release``
35    release 1.2 rebuilt to digests  rebuild      -        -        -         -          -      -           ``032_release_1.2_digest``
36    spare cells, layouts 1 to 5     ECO          +0.616   0.000    +0.127    -          -      -           ``033_spare_layout``
37    spare nets around held wires    route        -        -        -         -          -      -           ``033_held_route``
38    clean build 1.3, SIGNOFF PASS   sign-off     +0.616   0.000    +0.127    -          0      1,253,477   ``034_clean_signoff``
39    release sign-off of that build  sign-off     +0.616   0.000    +0.127    -          0      1,253,477   ``035_release``
40    ECO plan, equivalence checker   equivalence  -        -        -         -          -      -           ``036_eco_plan_equivalence``
41    release 1.3 rebuilt to digests  rebuild      -        -        -         -          -      -           ``036_release_1.3_digest``
42    worst paths traced, 1.2 to 1.4  timing       -        -        -         -          -      -           ``037_worst_paths``
43    metal change, layouts 1 to 3    ECO          +0.603   0.000    +0.127    -          -      -           ``038_metal_layout``
44    clean build 1.4, SIGNOFF PASS   sign-off     +0.603   0.000    +0.127    -          0      1,253,477   ``039_clean_signoff``
45    release sign-off of that build  sign-off     +0.603   0.000    +0.127    -          0      1,253,477   ``040_release``
46    census of 1.4 at 6.667 ns       timing       -0.207   -        +0.127    -          -      -           ``041_census``
47    grade, first layouts a to k     ECO          +0.310   0.000    +0.115    0 to 262   -      -           ``042_grade_layout``
48    clean build, both products      sign-off     +0.260   0.000    +0.122    0          0      1,278,478   ``043_clean_signoff``
49    release sign-off of the grade   sign-off     +0.260   0.000    +0.122    -          0      1,278,478   ``044_release``
50    revision 2, first layouts       ECO          +0.263   0.000    +0.112    0          -      -           ``045_revision2_layouts``
51    clean build 1.5, SIGNOFF PASS   sign-off     +0.640   0.000    +0.125    0          0      1,254,462   ``046_clean_signoff``
52    clean build 2.1, SIGNOFF PASS   sign-off     +0.263   0.000    +0.113    0          0      1,271,349   ``046_clean_signoff``
53    release sign-offs of 1.5, 2.1   sign-off     +0.263   0.000    +0.113    -          0      -           ``047_release``
====  ==============================  ===========  =======  =======  ========  =========  =====  ==========  =========================
