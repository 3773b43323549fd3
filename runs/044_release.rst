.. ============================================================================
.. 044_release.rst : release sign-off of the grade's clean build
.. ============================================================================

=================================================
Run 044: release sign-off of the 150 MHz grade
=================================================

``signoff run signoff/clampa_150.toml --release -j 7 --out
build/signoff-150-release`` was run on the clean build of runs 043, in its
clone, after the clone had taken the record commit a38f535 with the
grade's rows of ``runs/signoff.csv``. It ran in 51 min 38 s while release
1.4's part of ``make signoff`` finished beside it for its first 40 minutes.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clampa_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the whole run passed again, and the record check found each
recorded figure within its bound. The release bars add the record and run
without the kit's extra DRC rules, which sign-off leaves out for a release
of over 10,000 cells and says so in a note. The mutants check noted its
survivors of the default draw, among them a constant bit of the chip
timing's chip count, a clock gate's test enable and the window stage's
``f1_shift``, which has no reset; the check passed at the bars of 26 of 30
and 14 of 20.
