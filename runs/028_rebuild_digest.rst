.. ============================================================================
.. 028_rebuild_digest.rst : digests of the release 1.1 rebuild
.. ============================================================================

===========================================
Run 028: release 1.1 rebuilt to its digests
===========================================

Release 1.2 is an ECO on the release 1.1 layout, so make must rebuild that
layout exactly from the frozen sources. The GDS writer stamps the build time
into the library header and into every structure header, so the GDS SHA-256
of runs 026 (92ab9216...62bf03) cannot recur. ``scripts/rebuild_digest.py``
hashes the final DEF, the final GDS with the twelve date fields of each of
its 314 headers cleared, and the hand-off netlist. The digests in
``028_release_1.1_digest.txt`` were written by ``make rebuild-digest`` from the
runs 026 build, the clean build of commit bcf4cdf on 8 threads, and ``make
rebuild-check`` compares any later build with them. It refuses a build made
on another thread count, since the placer and router repeat exactly only at
a fixed count.

The rebuilds below were each made with ``make gds handoff THREADS=8`` from an
empty build folder in a clean clone. The release sources (RTL, testbench,
vectors, model, layout scripts and settings) are those of bcf4cdf in every
one.

====  ============================================  =========  =========  =========  ================
No.   Build                                         DEF        GDS        Netlist    Check
====  ============================================  =========  =========  =========  ================
1     clone of commit bc26ff3                       equal      equal      equal      pass
2     clone of commit 58e1996                       equal      equal      equal      pass
3     build 1 with ``PLACE_DENSITY = 0.61``         differs    differs    differs    fail, as it must
====  ============================================  =========  =========  =========  ================

The raw GDS hashes of builds 1 and 2 (430d03c1... for build 1) differ from
that of runs 026, as expected, while the cleared ones are equal.

``make test-rebuild-check`` runs on every build: a copy of the GDS with every
header date set to 2000-01-01 passes, and a copy of the DEF with one cell
moved by one site fails with ``rebuild_digest: FAIL: def differ``. ``make
signoff`` runs both checks on its own clean rebuild before the ECO.
