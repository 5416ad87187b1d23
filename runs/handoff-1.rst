.. ----------------------------------------------------------------------------
.. handoff-1.rst
.. Top abstract, repeatable GDS and SPEF, merged GDS
.. ----------------------------------------------------------------------------

=========================================================
handoff-1: Top Abstract, Repeatable GDS and SPEF, Merge
=========================================================

Three faults of release 1.0's hand-off views were fixed in the view and GDS
steps, and each fix was tried on copies of build K's databases and views
(``release-1``, commit ``26a0d82``). No stage input changed. Every stage hash
of both levels is that of build K, and only the view scripts' stamp is new
(``views-5b2f7ef18afb253d`` becomes ``views-63e10b85c391232c``), so the views
of both levels are written again.

1. Top Abstract
===============

``write_abstract_lef`` obstructs every routing layer of the top over the
whole die, and each of the ten supply taps is a 20 um TopMetal2 pin inside
that obstruction. The signal pins on the west, east and south edges lie
inside the Metal2 and Metal3 obstructions in the same way.
``flow/common/lef_obstruction.tcl`` now runs in the top's view step on the
ECO database. It reads the pin shapes of every block terminal and the
TopMetal2 metal of the grid's special wires, gives the TopMetal2
obstruction as those straps, and cuts every pin shape out of the
obstruction of its layer. ``make lef-pins LEF=FILE`` runs
``flow/common/lef_pins.py``, which fails when an obstruction overlaps a pin
shape on the pin's layer, and ``make top-handoff`` runs it on the top's
abstract.

On release 1.0's ``views/rast_top/rast_top.lef`` the check failed:

::

    VDD_north_0 TopMetal2 563.79 2798.8 583.79 2818.8 under an obstruction
    ...
    LEF PINS FAIL: 286 of 286 pin shapes in views/rast_top/rast_top.lef lie
    under an obstruction of their layer (Metal2, Metal3, TopMetal2)

The abstract was then written again from build K's top ECO database
(``write_abstract_lef`` output of ``views_final``, then the new script):

::

    Metal2        119 obstruction rectangles
    Metal3        297 obstruction rectangles
    TopMetal2     156 obstruction rectangles
    LEF PINS PASS: none of the 286 pin shapes of 286 pins in rast_top.lef
    lies under an obstruction of its layer

The TopMetal2 straps run from x = 25.08 to 5,685.08 um, so the strips at
the west and east edges are free on that layer. Each tap lies inside its
30 um edge strap, whose obstruction surrounds the cut on all four sides,
so a chip router can land on a tap but cannot bring a TopMetal2 wire to it
without crossing that obstruction. The VDD taps also lie on the inner edge
strap, behind the outer VSS strap. Giving each edge strap as a further
shape of its tap's pin would open them from the strap ends. It was not
tried, because it changes the pins of the abstract.

The partition's abstract fails the same check (297 of 297 pin shapes, on
Metal2, Metal4 and TopMetal1). It is read by the top's clock tree stage
through the digest of the partition's views, so it was not changed.

2. Repeatable GDS and SPEF
==========================

KLayout writes the time of writing into the GDS library header and into
every structure header, and OpenROAD writes it into the SPEF's ``*DATE``
line. ``flow/common/gds_fixed_date.py`` now clears the twelve date words
of every BGNLIB and BGNSTR record in place after the GDS step of each
level's ECO, as KLayout does when it writes without timestamps, and the
final views' SPEF gets an empty ``*DATE ""``. OpenSTA reads that SPEF with
the same annotation as before (205 unannotated drivers of the partition,
as with the dated file).

The digests in the table below compare two writes from one database each.

=================== ============================================= ====================
File                Writes                                        SHA-256 (first 16)
=================== ============================================= ====================
``rast_part.gds``   build K's, dates cleared                      ``c1dec5da816fdc13``
``rast_part.gds``   GDS step on build K's ECO database, twice     ``c1dec5da816fdc13``
``rast_part.gds``   full partition rebuild at this branch         ``c1dec5da816fdc13``
``rast_part.spef``  build K's, date line emptied                  ``6112cf0ed3b8b0fc``
``rast_part.spef``  extraction of build K's ECO database          ``6112cf0ed3b8b0fc``
``rast_part.spef``  full partition rebuild at this branch         ``6112cf0ed3b8b0fc``
``rast_top.gds``    GDS step on build K's ECO database, twice     ``30313b0d52e5d9ae``
``rast_top.spef``   build K's, date line emptied                  ``49d3ab8a72b79321``
``rast_top.spef``   extraction of build K's ECO database          ``49d3ab8a72b79321``
=================== ============================================= ====================

The full partition rebuild ran from synthesis to its final views in a
build folder without stamps. Its stamps name build K's stage hashes, and hold build
K's digests at every stage except global route, whose database differs
while the routed, final and ECO databases are equal again. The digest of
its final views is build K's (``561e77a2e63789ee``), so the top's stamps
stay valid.

3. Merged Top GDS
=================

The top's GDS step reads the kit's standard-cell and SRAM GDS and then the
partition's GDS into one layout. KLayout adds the shapes of a cell to a
cell of the same name already read, so every library cell used by the
partition held its shapes twice (``sg13g2_nand2_1`` 112 against the kit's
56), and the partition's via cells landed on the top's vias of the same
name (``VIA_Via1_XY`` 6 shapes against 3). The top's ECO GDS step now
merges a copy of the partition's GDS written by
``flow/common/gds_block_cells.py``, in which every cell that a library GDS
defines is empty and the partition's other cells carry its name as a
prefix. ``flow/common/gds_merged.py`` also compares every library cell of
the top's GDS with the kit's GDS of that cell, and every other cell of the
partition with the partition's GDS.

On build K's hand-off GDS the check failed:

::

    M1_GatPoly_CDNS_7564820881176: 6 shapes in the top, 3 in RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
    ...
    GDS MERGE FAIL: 209 of 227 library cells in rast_top.gds differ from their library GDS

On the GDS step run again on build K's top ECO database it passed:

::

    GDS MERGE PASS: rast_part placed 4 times, its 143275 shapes and 249593
    instances equal to rast_part.gds; 227 library cells equal to their
    library GDS; 13 other cells of rast_part as in its GDS

The results before and after are compared in the table below.

======================================= =============== ===============
Item                                    Build K         GDS step again
======================================= =============== ===============
Library cells equal to the kit's GDS    18 of 227       227 of 227
``sg13g2_nand2_1`` shapes               112             56
``VIA_Via1_XY`` shapes                  6               3
Cells                                   260             267
Size (bytes)                            97,167,160      97,830,870
======================================= =============== ===============

The file grows although no shape is added, because each of the partition's
via references now names the longer cell. The XOR of the two GDS, layer by
layer over the whole top (KLayout, all 38 layers), is empty, so the merged
geometry is unchanged. With one Metal1 shape taken out of
``sg13g2_nand2_1`` in the new GDS, the XOR of Metal1 held 28,278 polygons.

4. Sign-off
===========

Sign-off's DRC and LVS were not run on the new GDS. The top's sign-off
configuration reads ``build/rast_top/results/ihp-sg13g2/rast_top/$variant/6_final.gds``
as its GDS, which is the ECO variant's ``6_final.gds`` in ``make signoff``.
The hand-off folder holds a copy of that file, so sign-off checks the GDS
that is handed off, as in release 1.0.
