.. ============================================================================
.. 047_release.rst : release sign-offs of releases 1.5 and 2.1
.. ============================================================================

==================================================
Run 047: release sign-offs of releases 1.5 and 2.1
==================================================

``signoff run signoff/clampa_133.toml --release -j 8`` and ``signoff run
signoff/clampa_150.toml --release -j 7`` were run side by side on the clean
build of runs 046, in its clone, after the clone had taken commit f6cda20,
which holds the record commit c47410b with both levels' rows of
``runs/signoff.csv``. The part's run took 20 min 20 s and the grade's
44 min 17 s.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clampa_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clampa_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the whole runs passed again, and the record check found each
recorded figure within its bound. The release bars add the record and run
the DRC without the kit's extra rules, which sign-off leaves out for a
release of over 10,000 cells and says so in a note. The project's own
checks were not run again, and their figures stay those of runs 046.
