.. ============================================================================
.. 032_release_1.2_digest.rst : digests of the release 1.2 rebuild
.. ============================================================================

===========================================
Run 032: release 1.2 rebuilt to its digests
===========================================

Release 1.3 will add spare cells to the release 1.2 layout, so make must
rebuild that layout exactly, its scan chains included, because the spare
cells are placed and stitched on that DEF and those chains.
``scripts/rebuild_digest.py`` now takes the scan chain file as a fourth view
beside the final DEF, the final GDS with the date fields of its 314 headers
cleared, and the hand-off netlist. The digests in
``032_release_1.2_digest.txt`` were written by ``make eco-rebuild-digest`` at
8 threads, with ``ECO_DIR`` set to the ECO folder of the runs 030 build (the
clean build of commit 6eb1588). ``make eco-rebuild-check`` compares the ECO
folder of any later build with them. The release 1.1 digests and their check
are unchanged, and a digest file without a chains line refuses a chain file.

1 Rebuilds
==========

Each build below was made from an empty build folder in a clean clone, on 8
threads. Build 3 ran ``make gds handoff`` and then ``make eco-gds`` in a clone
of c83f7ac, in 16 min 7 s (8 min 15 s for release 1.1, 7 min 52 s for the
ECO). Its sources hold the ECO stage's rework of e73c949, which moved the
legalization and the choice of tree leaves into procedures after 6eb1588.
The results of the check on each build are listed below.

====  ===================================  =======  =======  =======  =======  ==============
No.   Build                                DEF      GDS      Netlist  Chains   Check
====  ===================================  =======  =======  =======  =======  ==============
1     clone of 6eb1588, runs 030           -        -        -        -        digests taken
2     clone of fe67e52, runs 030 sect. 4   equal    equal    equal    equal    pass
3     clone of c83f7ac                     equal    equal    equal    equal    pass
====  ===================================  =======  =======  =======  =======  ==============

Build 3 thus shows that the current ECO stage rebuilds the release DEF
(5c42b098...) and scan chains (b3dbfa8a...). Its release 1.1 views also
passed against ``028_release_1.1_digest.txt``, as did those of builds 1
and 2.

``make test-eco-rebuild-check`` on build 3 wrote its inputs to the ECO
folder's ``checks/rebuild_bad``. A copy of the GDS with every header dated
2000-01-01 passed. A DEF with its first placed cell (``ANTENNA_1``) moved by
one site, checked together with a chain file whose first two flops of chain 0
are swapped, failed on both views:

.. code-block:: text

   def      ced005f8c7f323677d12b9c41c8e028ac72acadf59755d84f37ba434abda5c2b  differs
   chains   bc608d5259a0935e935679ddd7eac676d87cdafdfb349687a072fae79f17cd01  differs
   rebuild_digest: FAIL: def, chains differ from runs/032_release_1.2_digest.txt

The check took 17 s and the test 33 s.

2 Layer digests
===============

A metal-only change on release 1.3 will add via cells and rewire, so its GDS
differs from the last one in every file digest. ``scripts/layer_digest.py``
therefore flattens each layer and datatype of the GDS, merges its polygons,
and hashes them sorted as text together with the layer's texts. Cell names,
hierarchy and dates do not enter. Layers are named from the kit's KLayout
layer properties, and those below Metal1 are marked as base layers. With
``LAYER_SCOPE=base``, ``make layer-digest-check`` fails only on a base layer.

``032_release_1.2_layers.txt`` was written by ``make layer-digest`` from
build 1. It holds 55 layers, ten of them base layers: Activ, GatPoly and
their fill, Cont, pSD, NWell, SalBlock, ThickGateOx and Substrate (nSD is
not drawn). A second run gave the same file, build 2 matched it on all 55
layers, and build 3 matched it on all 55 layers and passed
``make layer-digest-check LAYER_SCOPE=base`` against it.

``make test-layer-digest BUILD_DIR=build/clampa_eco`` on build 3 wrote its
copies to the ECO folder's ``checks/layer_digest``. Each copy has every cell
renamed, the first 100 instances of the top cell flattened, and one 1 um
square added beside the layout. The results are listed below.

=========================  ===========  ===================================================
Input                      Scope        Result
=========================  ===========  ===================================================
the GDS itself             all layers   pass, 55 layers equal
square on Metal2           all layers   fail, ``1 of 55 layers differ``: Metal2.drawing
square on Metal2           base         pass, 10 base layers equal
square on Activ            base         fail, ``1 of 10 base layers differ``: Activ.drawing
=========================  ===========  ===================================================

One digest run of the 172 MB GDS takes 1 min 54 s to 2 min on 8 threads, with
at most 3.7 GB in the main process, and the whole test 10 min 14 s.

3 Not checked
=============

Build 3 was not signed off, and the project's checks were not repeated on
its ECO layout. Its release 1.1 views were checked by running
``rebuild_digest.py`` with the arguments of ``make rebuild-check`` directly,
so that make did not revisit the frozen stages, and ``make
test-rebuild-check`` was not run on it. The layer digests were shown
independent of hierarchy only on the renamed and partly flattened copies
and on a small two-cell case, not yet on a real metal-only change.
