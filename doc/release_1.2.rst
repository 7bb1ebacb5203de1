Release 1.2
===========

Release 1.2 is release 1.1 with spare cells and decap in the base layers of
both levels, as signed off at commit ``e71c289``: ``ponderosa_nms`` with
seven ``nms_tile`` copies, hardened in ASAP7 at 833 ps. The RTL, the
constraints, the testbench, the vectors, the outline, the pins and the
power grid are release 1.1's. Release 1.1 is commit ``45a3f0f``, and ``make
SPARES=no`` builds its layouts in ``build/row``.

What changed
------------

* Spare clusters of 13 RVT cells each (a scan flop, a buffer, two
  inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2 and two tie
  cells) are placed by a stage of their own (``3_2_spares``) after global
  placement and before the scan stitch, at fixed sites on a regular grid:
  10 a tile (2 columns x 5 rows) and 17 at the top (two lines in the
  spine's full-width bands). Every standard-cell site lies within 27.5 um
  (tile) and 28.1 um (top) of a complete cluster, along x plus y, against
  30 um. The gates' inputs are tied and their outputs drive nothing; each
  spare flop is on its region's clock tree and on a scan chain, with its
  data input tied (clusters 11 and 12 of the top on ``pclk``, beside the
  APB registers). The integration notes, Spare cells, give the clusters,
  grids, clocks and chains, and what a change carried by metal rewires.
* Decap cells of every flavour fill the rows' gaps, largest first, ahead of
  fillers, in one pass after the last detailed placement and before
  detailed routing. The kit gives them no Liberty view, so no power figure
  counts them, and the netlists for equivalence and the scan simulation
  leave them out.
* The flow names its base by the floorplan and the spare setting, and the
  build folder, the layout hash file, the bump list and the bad inputs of
  ``make checks-bad`` follow the base (``flow/common/config.mk``). ``make``
  builds release 1.2's base (``row_spares``) in ``build``, ``make
  SPARES=no`` release 1.1's in ``build/row``, ``make FLOORPLAN=columns
  SPARES=no`` release 1.0's in ``build/columns``.
* The release note of 1.1 gave the top's M8 and M9 mesh straps as 1.6 um
  wide; they are 1.5 um, as ``flow/top/floorplan_row.mk`` sets.

Release 1.2 beside 1.1
----------------------

Release 1.1's figures are those of its release run
(``runs/signoff_04_release_1_1.rst``, ``make signoff`` of ``45a3f0f``),
release 1.2's those of its own (``runs/signoff_05_release_1_2.rst``,
``make signoff`` of ``e71c289``), both from a clean checkout with an empty
build folder. Rows marked "targets" come from ``make targets`` in the same
runs, "flow" from the flow's own reports of the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``45a3f0f``)
     - release 1.2 (``e71c289``)
   * - placed cells, spares apart: tile, top's own
     - 41,048, 19,688
     - 40,962, 19,355
   * - spare cells, area: tile, top
     - none
     - 130 (10 clusters), 14.58 um2; 221 (17 clusters), 24.79 um2
   * - spare reach (limit 30 um): tile, top (targets)
     -
     - 27.49 um, 28.13 um
   * - placed cells of all levels, spares included
     - 307,024
     - 307,220
   * - decap cells, area: tile, top (flow)
     - none
     - 12,446, 1,911.3 um2; 23,343, 5,805.2 um2
   * - decap by flavour (RVT, LVT, SLVT): tile, top (flow)
     -
     - 7,049, 3,479, 1,918; 13,309, 7,940, 2,094
   * - tile's utilization, fillers and decap left out (targets)
     - 73.8%
     - 73.8%
   * - cell area, fillers and decap left out: tile, top
     - 6,243.8 um2, 2,738.9 um2
     - 6,243.0 um2, 2,737.3 um2
   * - SLVT share: tile, top (targets)
     - 22.4%, 8.9%
     - 21.2%, 11.5%
   * - wire length: tile, top
     - 158,523 um, 262,174 um
     - 158,514 um, 259,531 um
   * - power of the workload (estimate, decap left out): tile, top
     - 22.27 mW, 258.31 mW
     - 22.26 mW, 258.39 mW
   * - worst setup (SS): tile, top
     - +33.1 ps, +18.5 ps
     - +33.2 ps, +46.5 ps
   * - worst hold (FF): tile, top
     - +6.9 ps, +7.5 ps
     - +5.8 ps, +7.8 ps
   * - flat timing across the hierarchy: setup (SS), hold (FF)
     - +18.6 ps, +6.9 ps
     - +33.2 ps, +5.8 ps
   * - static drop, top (VDD, VSS)
     - 1.27%, 1.50%
     - 1.27%, 1.50%
   * - static drop, tile (worst rail)
     - 0.20%
     - 0.20%
   * - clock-tree slew, every tree pin (SS, targets): tile, top
     - 48.5 ps, 59.7 ps
     - 47.5 ps, 52.4 ps
   * - port skew (SS): tile, top
     - 6.7 ps, 11.7 ps
     - 8.0 ps, 14.8 ps
   * - ``clk``, ``pclk`` mean insertion at the top's port registers (SS)
     - 475 ps, 70 ps
     - 477 ps, 91 ps
   * - detailed routing markers: tile, top (flow)
     - 0, 0
     - 0, 0

The top's worst setup is on the same path as in release 1.1, the
combinational one from ``s_axis_tlast`` to ``s_axis_tready``, and 28 ps
better: the top's synthesis reads the tile's new timing view, and its
netlist changed with it (``runs/spares_01_base.rst``). In release 1.1 the
path ran through a buffer, an ``OA21x2`` and an inverter after the input
buffer; in release 1.2 through one ``AOI21x1`` (the slow corner's
``setup.rpt`` of both release runs: data arrival 929.3 and 901.3 ps). The
tile's hold at the fast corner lost 1.1 ps and stays positive, and so does
flat timing's. The ``pclk`` insertion grew by 21 ps with the two spare
flops at the ends of the APB registers' area, and the top's port skew by
3.1 ps; both stay well within their limits.

Release 1.1's worst clock-tree pin (59.7 ps against 60 ps, at the loader's
write gate) was slow because of wire: one leaf net of the tree spans 91 um
of the spine and its 23.1 fF of wire, not its load or its ``BUFx16f``
driver, took the slew from 35.9 ps at the driver to 59.7 ps at the far
gate (``runs/spares_01_base.rst``). In release 1.2 the tree came out
otherwise, and its worst pin is bank 3's memory gate at 52.4 ps.

What was run
------------

``make signoff`` ran in a clean checkout of ``e71c289`` with an empty build
folder; ``make views views-check`` and ``make checks-bad`` followed in the
same build (``runs/signoff_05_release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff``
     - exit 0 after 81 minutes; the same layouts as the base's runs before
       the switch, 32 of 32 files (``runs/layout_hashes.txt``)
   * - whole sign-off of ``nms_tile``
     - SIGNOFF PASS, 27 checks, setup +33.2 ps, hold +5.8 ps
   * - whole sign-off of ``ponderosa_nms``
     - SIGNOFF PASS, 30 checks, setup +46.5 ps, hold +7.8 ps, die area
       79,039 um2
   * - equivalence of both levels' synthesized and placed netlists
     - pass
   * - four-state reset simulation
     - pass
   * - kept boxes against the latency table
     - pass
   * - scan shift through every chain of both levels
     - pass, 7,128 flops a tile and 53,373 at the top, spare flops
       included
   * - flat timing across the hierarchy
     - pass, setup +33.2 ps (SS), hold +5.8 ps (FF)
   * - targets that sign-off does not measure, spares included
     - pass at both levels: spare count, kept cells, reach and flop clocks,
       SLVT share, tree slew, die area
   * - hand-off views against the layouts and the whole runs (``make
       views views-check``, 10 minutes)
     - pass: constraints within 0.01 ps of sign-off's worst slack, no model
       gap optimistic, LEF equal to the DEF pin by pin, SPEF equal to
       sign-off's
   * - each own check on a bad input (``make checks-bad``)
     - exit 0 after 12 minutes: every bad input failed its check, the
       four spare inputs (a cluster removed, a spare flop off its chain,
       at both levels) among them
   * - CI as it runs (``.ci/run`` in a clean clone of ``e71c289``, empty
       environment)
     - pass in 16 minutes, 30 of 30 layout files equal to
       ``runs/layout_hashes.txt``

What stays listed
-----------------

* The top's Liberty model reads the ``pclk`` ports' hold up to 15.0 ps
  (``apb_prdata[8]``, slow) and ``apb_prdata[1]``'s setup 7.0 ps short of
  the routed top, and the tile's model ``kept_start``'s hold 7.4 ps short:
  pessimistic, cause not found (``doc/views.rst``). The models' power was
  not compared.
* Power leaves the decap cells out, because the kit gives them no Liberty
  view; their leakage is not in any figure.
* Static drop, power and every path through an SRAM are estimates, because
  the SRAM macros have typical timing views only, a fixed power figure and
  no layout. Their cells in the GDS are empty. Sign-off's drop model draws
  each tile's current at the middle of its supply straps.
* The spares have not been used: no change carried by metal was routed on
  these layouts, so the notes on such a change (integration notes, Spare
  cells) rest on the layouts' checks, not on a routed change.
* The loader and the output formatter are placed freely
  (``runs/floorplan_01_row_candidates.rst``).
* Two ``reset_active`` mutants at the top survive, because the state that
  exposes them arises only from a random power-up state
  (``doc/verification.rst``).
* Every figure was made on one machine.
