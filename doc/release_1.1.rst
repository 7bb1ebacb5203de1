Release 1.1
===========

Release 1.1 is release 1.0's design in a smaller outline, as signed off at
commit ``45a3f0f``: ``ponderosa_nms`` with seven ``nms_tile`` copies,
hardened in ASAP7 at 833 ps. The RTL, the constraints, the testbench and the
vectors are release 1.0's. Release 1.0 is commit ``527c33a``.

What changed
------------

Release 1.0's outline had eight tile slots in four columns of two tiles
about a middle spine, of which seven held tiles. Release 1.1 stands the
seven tiles in one row along the south edge, each upright with its pin edge
facing a spine along the north edge, and centres each tile's bank in the
spine above it (the specification, Outline; the two candidates are compared
in ``runs/floorplan_01_row_candidates.rst``):

* The tile is tall and narrow, 54.540 x 163.080 um, with a margin ring of 16
  sites and 3 rows (1.0: 99.63 x 89.64 um, 20 sites and 4 rows), so that it
  stays under the 8,931 um2 outline goal with its core at 70%. Its 216 signal
  pins take every 4th free M5 track of its north edge.
* Tiles repeat at 19 pitches of the supply straps (56.544 um). Nothing
  crosses the channels between them, which are 2.004 um.
* All ports lie at the spine: the stream on the west edge, the kept boxes on
  the east edge, the clocks and APB on the north edge over the gap between
  the third and fourth banks, and the scan ports on the west edge above the
  stream. Every port meets its own buffer at its pin, the scan ports too, and
  each clock pin a ``BUFx12f`` right under it, so there is no clock station.
* The power grid's M6 pairs are centred on the tiles' mid-height, and the
  M8 and M9 mesh straps are 1.5 um wide (1.0: 1.2 um) on the same centres
  (``runs/signoff_03_row_before_switch.rst``).
* The flow builds either floorplan: ``make`` builds release 1.1's (row) in
  ``build``, and ``make FLOORPLAN=columns`` release 1.0's in
  ``build/columns``. The columns floorplan's layouts were last compared with
  release 1.0's at commit ``b1961b3``, where they were equal file for
  file.

Release 1.1 beside 1.0
----------------------

Release 1.0's figures are those of its release run
(``runs/signoff_02_release_1_0.rst``), release 1.1's those of its own
(``runs/signoff_04_release_1_1.rst``), both whole sign-off runs of
``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``527c33a``)
     - release 1.1 (``45a3f0f``)
   * - die of ``ponderosa_nms``
     - 436.014 x 218.160 um, 95,121 um2
     - 397.740 x 198.720 um, 79,039 um2
   * - tile
     - 99.630 x 89.640 um, 8,930.8 um2
     - 54.540 x 163.080 um, 8,894.4 um2
   * - channels between tiles
     - 7.506 um
     - 2.004 um
   * - placed cells: tile, top's own, all levels
     - 41,101, 25,532, 313,239
     - 41,048, 19,688, 307,024
   * - wire length: tile, top
     - 164,230 um, 273,656 um
     - 158,523 um, 262,174 um
   * - power of the workload (estimate): tile, top
     - 22.2 mW, 258.0 mW
     - 22.3 mW, 258.3 mW
   * - worst setup (SS): tile, top
     - +35.0 ps, +17.7 ps
     - +33.1 ps, +18.5 ps
   * - worst hold (FF): tile, top
     - +6.8 ps, +6.4 ps
     - +6.9 ps, +7.5 ps
   * - static drop, top (VDD, VSS)
     - 1.49%, 1.04%
     - 1.27%, 1.50%
   * - static drop, tile (VDD, VSS)
     - 0.17%, 0.19%
     - 0.20%, 0.16%
   * - clock-tree slew, every tree pin (SS): tile, top
     - 47.5 ps, 52.3 ps
     - 48.5 ps, 59.7 ps
   * - port skew (SS): tile, top
     - 9.5 ps, 13.0 ps
     - 6.7 ps, 11.7 ps
   * - ``clk`` insertion at the top's port registers (SS)
     - 528 ps
     - 475 ps
   * - each port's own buffer from its pin
     - 6.5 um, scan ports about 90 um
     - 1.8 um, scan ports included

What was run
------------

``make signoff`` ran in a clean checkout of ``45a3f0f`` with an empty build
folder and exited 0 after 83 minutes. ``make views views-check`` followed in
the same build (``runs/signoff_04_release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - whole sign-off of ``nms_tile``
     - SIGNOFF PASS, 27 checks, setup +33.1 ps, hold +6.9 ps
   * - whole sign-off of ``ponderosa_nms``
     - SIGNOFF PASS, 30 checks, setup +18.5 ps, hold +7.5 ps, die area
       79,039 um2
   * - equivalence of both levels' synthesized and placed netlists
     - pass
   * - four-state reset simulation
     - pass
   * - kept boxes against the latency table
     - pass
   * - scan shift through every chain of both levels
     - pass, 53,286 flops at the top
   * - flat timing across the hierarchy
     - pass, setup +18.6 ps (SS), hold +6.9 ps (FF)
   * - targets that sign-off does not measure
     - pass at both levels, die area 79,039 um2 against 90,000
   * - hand-off views against the layouts and the whole runs
     - pass: constraints within 0.01 ps of sign-off's worst slack, no model
       gap optimistic, LEF equal to the DEF pin by pin, SPEF equal to
       sign-off's

The run built the same layouts as the whole runs before the default
changed, 32 of 32 files (``runs/layout_hashes.txt``), and its figures equal
those that they recorded in ``runs/signoff.csv``.

``make checks-bad`` shows each of the project's own checks failing on a bad
input (``runs/signoff_04_release_1_1.rst``).

CI (``.ci/run``) runs ``make test`` in a clean clone with an empty ``HOME``
and compares the layouts that it builds with ``runs/layout_hashes.txt``. Run
so on this machine on commit ``1be1841`` (a clean clone, an empty
environment), it passed in 17 minutes with 30 of 30 layout files equal to
the release run's.

What stays listed
-----------------

* The loader and the output formatter are placed freely. Held at the
  spine's ends, the loader's region took bank 0's slice of the spine and
  its clock slew failed (``runs/floorplan_01_row_candidates.rst``).
* Sign-off's drop model draws each tile's current at the middle of its
  supply straps. The M6 pairs are centred there, so the figure at the tiles
  rests on that model.
* Static drop, power and every path through an SRAM are estimates, because
  the SRAM macros have typical timing views only, a fixed power figure and
  no layout. Their cells in the GDS are empty.
* The top's Liberty model reads the ``pclk`` ports' hold up to 15.2 ps
  (``apb_prdata[8]``, slow) and ``s_axis_tdata[68]``'s setup 8.6 ps short of
  the routed top, and the tile's model ``kept_start``'s hold 7.5 ps short:
  pessimistic, cause not found (``doc/views.rst``). The models' power was
  not compared.
* Two ``reset_active`` mutants at the top survive, because the state that
  exposes them arises only from a random power-up state
  (``doc/verification.rst``).
* Every figure was made on one machine.
