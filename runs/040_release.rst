.. ============================================================================
.. 040_release.rst : release sign-off of release 1.4
.. ============================================================================

==============================================
Run 040: release sign-off of release 1.4, PASS
==============================================

``signoff run signoff/clampa_metal.toml --release -j 8`` was run on the build
of runs 039 (commit 3f28184), in its own output folder, after the figures of
runs 039 had been committed to ``runs/signoff.csv`` (commit d22e16e). It
took 29 min 15 s, with nothing else running.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 247 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  rtl          7 of 7 items passed, 1745 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clampa_metal: 31 passed; not applicable: rebuilt, levels, faults

Every check of the whole run passed again, with the same worst setup and
hold slack (+0.603 and +0.127 ns), and the record check found the run's main
figures within its bounds of runs 039. The frozen check kept ports, pins,
pin order, outline, placement and base layers of the release 1.3 layout.
The pending list holds only the project's own power rows, so nothing stood
open for the release bars. The rtl check's note is that of runs 039: 180 of
22,037 compare points rest on random cycles, all of them registers that
``make equiv-final`` proves.
