Masks 1: the masks that release 1.3 redraws
===========================================

Release 1.3 rewires spare cells of release 1.2's routed top in metal, so its
GDS must differ from the base's in metal and via masks only. The check
``make -f scripts/compare/masks.mk masks`` compares the ECO's top
(``build/eco/ponderosa_nms/results/7_eco.gds``) with the base's
(``build/ponderosa_nms/results/6_final.gds``) layer by layer and writes
``build/eco/checks/masks/masks.txt``. Every variable of the makefile can be
set on the command line (``BASE_GDS``, ``ECO_GDS``, ``MASK_DIR``,
``THREADS``).

Every run in this record was made at commit ``68b1021``. The base is the
build of release 1.2 (``make signoff`` of ``e71c289``), and the ECO's GDS is
the one that the ECO stage of ``b44c0e2`` wrote (sha256 ``86d0deff...``,
against ``e678ee33...`` for the base).

Which masks may change
----------------------

The script names each layer from the kit's KLayout layer properties
(``asap7.lyp``), and from the LEF/DEF layer map of its technology file
(``asap7.lyt``) where the properties give no name. A layer may differ when
its mask is in the makefile's ``METAL_MASKS``, whatever its datatype
(drawing, label, net, blockage, pin). Every other layer is held, including
layers that the kit does not name.

.. list-table::
   :header-rows: 1

   * - class
     - masks
     - GDS layers
   * - may differ
     - M1 to M9, V1 to V9
     - 19, 20, 21, 25, 30, 35, ... 90, 95
   * - held (devices)
     - well, fin, Gate, GCut, Active, Nselect, Pselect, SDT, SLVT, LVT, SRAMVT
     - 1, 2, 7, 8, 10, 11, 12, 13, 88, 97, 98, 110
   * - held (local interconnect)
     - LIG, LISD, V0
     - 16, 17, 18
   * - held (markers)
     - P_SUB pin, BOUNDARY, DIEAREA, TEXT
     - 3, 100, 235, 101

We hold V0 with the base layers, although it is a via. In ASAP7 it joins M1
to the local interconnect on the devices (LIG on the gates, LISD on source
and drain), so it belongs with the contacts below M1 rather than with the
routing. The technology LEF defines the vias VIA12 to VIA9Pad only, so the
router never draws a V0, and every V0 shape in both GDS lies inside a
library cell (219 cells in the tile's GDS, none in the top cell or the tile
cell). A change in V0 therefore means that a cell was moved or changed,
which is exactly what a metal-only change must not do. V9 joins M9 to the
pad layer and is one of the kit's routing vias, so it may differ, though
neither GDS draws it.

How the comparison works
------------------------

``scripts/compare/mask_layers.py`` reads both GDS with KLayout's Python
module (``$PYTHON_EXE``). KLayout's layout diff compares the two
hierarchies cell by cell by name, with boxes and paths taken as polygons
and shape properties ignored. Each difference (a shape in one cell only, or
an instance in one cell only, taken as the boxes of the placed cell on each
layer) is carried up to the top through every placement of its cell. Each
layer is then XORed flat within the boxes of those differences. Every point
of a layer's flat XOR lies in a shape or an instance that one layout has and
the other lacks, so this gives the XOR of the whole layer, while identical
cells (the tile, the library cells) cost nothing. Labels are compared by
string and position, flattened.

The check fails (exit 1) when a held layer differs, and also when it cannot
compare the layouts:

- either GDS is missing or cannot be read,
- either GDS has no top cell ``ponderosa_nms``,
- a placed cell is not defined in the file, or the database units differ,
- an instance of a cell without shapes is added, moved or removed, since
  the XOR cannot see it. ``fakeram7_128x64`` and ``fakeregfile_64x64`` are
  such cells, because the kit has no layout for them,
- a layer raises an error in the XOR.

``make -f scripts/compare/masks.mk masks-flat`` runs the same check with a
tiled XOR of every layer over the whole top instead (``--flat``), on
``THREADS`` threads, as a cross-check of the per-cell method.

Bad inputs
----------

``make -f scripts/compare/masks.mk masks-bad`` writes copies of the base with
one change each (``scripts/compare/edit_gds.py``) and checks the exit status
and one report line of each comparison. It passed in 70 s.

.. list-table::
   :header-rows: 1

   * - changed GDS
     - expected
     - report
   * - the base itself
     - exit 0
     - no layer differs
   * - spare cell ``spare_0_aoi`` moved by one site (0.054 um)
     - exit 1, Gate among the base layers
     - 14 base layers differ (Gate 0.005230 um2, Active 0.017496 um2,
       V0 0.009072 um2, ...), and M1
   * - the lowest M2 shape of the top cell moved by one track (0.036 um)
     - exit 0, M2 listed
     - M2 drawing differs (0.085356 um2), no base layer
   * - an instance of ``fakeram7_128x64`` moved by one site
     - exit 1, not compared
     - the instance in each layout only, and the macro holds no shapes
   * - top cell renamed
     - exit 1, not compared
     - no cell ``ponderosa_nms``
   * - no changed GDS
     - exit 1, not compared
     - the file is missing

Release 1.3 against release 1.2
-------------------------------

.. code-block:: text

   $ make -f scripts/compare/masks.mk masks
   held fixed: well fin P_SUB Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY DIEAREA
   metal and via layers that differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
   base layers that differ: none
   masks: PASS, no base layer differs (11.6 s)

Only the top cell differs. The tile, the library cells and every via cell
are identical, and no instance other than a via was added, moved or
removed. The vias of the top changed as follows, which agrees with the up-via
counts of the ECO stage's router (59,855 on M1 to 14,250 on M5).

.. list-table::
   :header-rows: 1

   * - via cell
     - base only
     - ECO only
   * - VIA_VIA12
     - 23
     - 27
   * - VIA_VIA23
     - 42
     - 57
   * - VIA_VIA34
     - 23
     - 46
   * - VIA_VIA45
     - 0
     - 22
   * - VIA_VIA56
     - 0
     - 10

The XOR of each layer that differs:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - XOR (um2)
   * - M2
     - 20/0
     - 0.627678
   * - V1
     - 21/0
     - 0.016200
   * - V2
     - 25/0
     - 0.032076
   * - M3
     - 30/0
     - 0.500814
   * - V3
     - 35/0
     - 0.029808
   * - M4
     - 40/0
     - 3.797952
   * - V4
     - 45/0
     - 0.012672
   * - M5
     - 50/0
     - 0.106896
   * - V5
     - 55/0
     - 0.007680
   * - M6
     - 60/0
     - 1.400512

M1 is unchanged although V1 changes, so the M1 of every added or removed
VIA12 lies within M1 that the cells draw themselves. No label, pin shape or
layer above M6 differs. ``masks-flat`` gave the same 48 lines, area for
area, and the same summary.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - peak memory
   * - ``masks`` (ECO against base)
     - 11.9 s
     - 0.38 GB
   * - the base against itself
     - 10.9 s
     - 0.38 GB
   * - ``masks-bad`` (4 copies, 6 comparisons)
     - 70 s
     - 0.38 GB
   * - ``masks-flat THREADS=4`` (ECO against base)
     - 727 s
     - 1.9 GB

The per-cell comparison runs on one thread. Reading the two GDS takes about
4 s of it, and the layout diff about 7 s.

Not checked
-----------

The masks of the two macros are in neither GDS, so only their placement is
compared. The check reads the GDS that the flow writes and not any later
mask data, and it ignores text size, text orientation and shape properties
(such as net names). The tile's own GDS was not compared on its own, since
the top's GDS carries the tile cell and that cell is identical in both.
