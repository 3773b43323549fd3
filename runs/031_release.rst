.. ============================================================================
.. 031_release.rst : release sign-off of release 1.2
.. ============================================================================

==============================================
Run 031: release sign-off of release 1.2, PASS
==============================================

``signoff run signoff/clampa_eco.toml --release -j 8`` was run on the build of
runs 030 (commit 6eb1588), in its own output folder, after the figures of
runs 030 had been committed to ``runs/signoff.csv`` (commit 4057d50). It
took 21 min 54 s, with the landing checks running beside it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 246 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  rtl          7 of 7 items passed, 1305 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clampa_eco: 31 passed; not applicable: rebuilt, levels, faults

Every check of the whole run passed again, and the record check found the
run's main figures within its bounds of runs 030. The pending list holds
only the project's own power rows, so nothing stood open for the release
bars. The rtl check's note is that of runs 030: 185 of 22,037 compare points
rest on random cycles, all of them registers that ``make equiv-final``
proves.
