.. ============================================================================
.. 035_release.rst : release sign-off of release 1.3
.. ============================================================================

==============================================
Run 035: release sign-off of release 1.3, PASS
==============================================

``signoff run signoff/clampa_spare.toml --release -j 8`` was run on the build
of runs 034 (commit 6703ba0), in its own output folder, after the figures of
runs 034 had been committed to ``runs/signoff.csv`` (commit ba5779f). It
took 28 min 55 s, with the landing checks running beside it for part of
that time.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 219 s
   PASS  rtl          7 of 7 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clampa_spare: 31 passed; not applicable: rebuilt, levels, faults

Every check of the whole run passed again, with the same worst setup and
hold slack (+0.616 and +0.127 ns), and the record check found the run's main
figures within its bounds of runs 034. The pending list holds only the
project's own power rows, so nothing stood open for the release bars. The
rtl check's note is that of runs 034: 185 of 22,037 compare points rest on
random cycles, all of them registers that ``make equiv-final`` proves.
