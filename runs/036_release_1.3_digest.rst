.. ============================================================================
.. 036_release_1.3_digest.rst : digests of the release 1.3 rebuild
.. ============================================================================

===========================================
Run 036: release 1.3 rebuilt to its digests
===========================================

Release 1.4 will be a metal-only change on the release 1.3 layout, so make
must rebuild that layout exactly, its scan chains included. ``make
spare-rebuild-check`` compares the spare folder's final DEF, final GDS with
the date fields of its 314 headers cleared, hand-off netlist and scan chain
file with ``036_release_1.3_digest.txt``. That file was written by ``make
spare-rebuild-digest`` at 8 threads, with ``SPARE_DIR`` set to the spare
folder of the runs 034 build (the clean build of commit 6703ba0). Like
``make eco-rebuild-digest``, the target stops on any thread count other than
``FROZEN_THREADS`` (8), and it did so when given ``THREADS=4``.

1 Rebuilds
==========

Build 2 was made in a clean clone of 321b517 with an empty build folder, on
8 threads. The make targets and fault script of this run and the digest file
were copied into the clone uncommitted, and the clone then ran ``make gds
handoff``, ``make eco-gds`` and ``make spare-gds`` in 27 min 51 s (9 min 16
s for release 1.1, 9 min 8 s for the ECO, 9 min 27 s for the spare stage
and its views). Its sources hold the spare stage's restructuring of
b353eb4 and the held-net route scripts of 77fab6d, which the stage does not
call. The results of the check on each build are listed below.

====  ===================================  =======  =======  =======  =======  ==============
No.   Build                                DEF      GDS      Netlist  Chains   Check
====  ===================================  =======  =======  =======  =======  ==============
1     clone of 6703ba0, runs 034           -        -        -        -        digests taken
2     clone of 321b517                     equal    equal    equal    equal    pass
====  ===================================  =======  =======  =======  =======  ==============

Build 2 thus shows that the current scripts rebuild the release DEF
(f2afefa6...) and scan chains (46e6c5bf...). Its raw GDS SHA-256
(ef9720c0...) differs from that of build 1 (c3a512d3...), as expected,
while the cleared ones are equal. In the same make call, its release 1.1
and release 1.2 views passed against ``028_release_1.1_digest.txt`` and
``032_release_1.2_digest.txt``. ``make spare-rebuild-check`` also passed on
build 1 itself.

``make test-spare-rebuild-check`` on build 2 wrote its inputs to the spare
folder's ``checks/rebuild_bad``. A copy of the GDS with every header dated
2000-01-01 passed. The fault script now takes the start of the name of the
cell to move (``--cell``), and the test moves the first placed spare cell
(``spare_c00_a21oi``) by one site, because the spare cells are what release
1.3 adds to the release 1.2 DEF. Without ``--cell`` the first placed cell
moves as before. That DEF, checked together with a chain file whose first
two flops of chain 0 are swapped, failed on both views:

.. code-block:: text

   def      6f8571d962503e99a8723be3ed4bc452dd11e91537ec1e6478b530a3ccaa9b10  differs
   chains   2d81be32fcc3672adea2e9ac3ac1b43a8569b942f01dcc037ca72adf2af12246  differs
   rebuild_digest: FAIL: def, chains differ from runs/036_release_1.3_digest.txt

Run on build 1 with the release 1.2 digests in their place, the test
stopped at its re-dated GDS, as it must. The check took 18 s and the test
42 s on build 2.

2 Not checked
=============

Build 2 was not signed off, and the project's checks were not repeated on
its layouts. ``make test-rebuild-check`` and ``make test-eco-rebuild-check``
were not run on it, and its layer digests were not compared with
``034_release_1.3_layers.txt``.
