.. ============================================================================
.. 027_release.rst : release sign-off of release 1.1
.. ============================================================================

=============================
027 Release sign-off of 1.1
=============================

``signoff run signoff/clampa.toml --release`` was run on 8 threads on the
build of runs 026, with its own output folder, after the run figures had
been recorded. The release bars leave nothing open, so the two power ratios
of ``tb/pending``, which are the project's own items and no check of
sign-off, do not enter its verdict. It took about 20 minutes and ended as
shown below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 965 s
   PASS  lvs          26 of 26 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clampa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals that of runs 026 within the record's tolerances: setup
+0.593 ns, hold +0.130 ns, 17.02 mW for the chip in sign-off's full-load
window and 0.078% static drop. The mutation check drew the same four
survivors, which the Clampa Verification Plan, section 7.1, explains.

The hand-off views of the build, the GDS with SHA-256
``92ab9216de3e08b5cac41ee80da18dbcc18fe13f885faf2f6152dd81e162bf03``, the
IR map, BIST and scan on the final netlist, the power table, the clock tree
report, the ten worst endpoints and the layout pictures are those of runs
026.
