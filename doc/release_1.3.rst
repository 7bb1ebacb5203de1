Release 1.3
===========

Release 1.3 is release 1.2 with one change of function carried by metal
alone, as signed off at commit ``7dfe8ce``: the APB registers gain a
sticky overflow bit in ``STATUS[3]`` and the metal revision in ``ID[15:8]``
(interface document, configuration and status registers), made by
rewiring spare cells of release 1.2's routed top. The tile, every base
layer, every cell and its place, the ports, pins, outline, clock tree and
grid are release 1.2's, and so are the RTL, bench, constraints and flow in
the tree. Release 1.2 is commit ``e71c289``. Files and make goals named in
this note are those of ``7dfe8ce``, from which the release is rebuilt; from
commit ``7997b9d`` on the tree holds the function in its RTL and no longer
carries the ECO.

What changed
------------

* ``STATUS[3]`` (overflow seen) is set when ``LIST_STATUS`` takes a word
  whose overflow bit is 1, and cleared by a read of ``STATUS``, which
  returns the value from before the clear; a word that lands in the access
  phase of that read sets it afterwards. ``presetn`` clears it, ``rst_n``
  alone leaves it. ``ID`` reads ``0x4E4D_0107`` (release 1.2:
  ``0x4E4D_0007``). Nothing else of the function, interfaces, schedule or
  latency table changes.
* The RTL change is ``eco/nms_apb.patch``, and the bench changes are
  ``eco/nms_tb.patch`` and ``eco/nms_reset_x_tb.patch``. ``make
  eco-sources`` applies them to copies in ``build/eco``, and the ECO's
  design description (``designs/ponderosa_nms_eco.json``) names those
  copies. ``rtl/`` and ``tb/`` are release 1.2's and stay locked.
* The ECO stage (``flow/top/eco.tcl``, ``make eco-route``) reads release
  1.2's final top database, connects seven cells of spare cluster 11 and
  the two read-data port buffers, routes the 18 touched nets again and
  writes ``7_eco`` (database, DEF, netlist, SPEF, GDS) in
  ``build/eco/ponderosa_nms``. The patched RTL, synthesized as it stands,
  is the ECO's reference netlist. The integration notes (Release 1.3) give
  every connection.
* The ECO has its own sign-off configuration
  (``signoff/ponderosa_nms_eco.toml``) with release 1.2's locked limits, a
  ``[frozen]`` table on release 1.2's final top (base layers, ports, pins,
  pin order, outline and clock tree), goals of no cell added, removed,
  moved or resized, the spare flop among the list-status snapshot's
  crossing destinations, and four planted faults of the new logic.
* The own checks read each level's last database by ``TOP_LAST`` and
  ``TILE_LAST`` and the sources by ``SOURCES`` (``scripts/check_inputs.mk``),
  so that ``make eco-own-checks`` judges the ECO's top and patched sources
  with release 1.2's tile. The views read the same settings
  (``doc/views.rst``).
* The ECO's synthesis and layout files have their own hash list
  (``runs/layout_hashes_eco.txt``) beside release 1.2's, and
  ``scripts/compare/mask_layers.py`` (``make eco-masks``) compares the two
  GDS mask by mask.

One checkout, both releases
---------------------------

``make`` builds release 1.2's levels in ``build`` exactly as before
(``runs/layout_hashes.txt``), and ``make eco-route`` the ECO on them in
``build/eco``. ``make signoff`` builds both levels to GDS, runs their whole
sign-off and own checks, then builds the ECO to GDS and runs its whole
sign-off (``ponderosa_nms_eco.full``) beside its own checks. The tile's
sign-off for release 1.3 is release 1.2's, on the same tile layout. ``make
test`` (CI) also runs the ECO stage, the ECO's design and bench checks, the
proof of its netlist against the patched RTL and its hash list.

Release 1.3 beside 1.2
----------------------

Release 1.2's figures are those of the top's whole run in its release run
(``runs/signoff_05_release_1_2.rst``, ``make signoff`` of ``e71c289``),
release 1.3's those of the ECO's whole run and own checks in its release run
(``runs/signoff_06_release_1_3.rst``, ``make signoff`` of
``7dfe8ce``), both from a clean checkout with an empty build folder.
The tile is the same layout in both, with release 1.2's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``e71c289``)
     - release 1.3 (``7dfe8ce``)
   * - ``STATUS``, ``ID``
     - [2:0] used, ``0x4E4D_0007``
     - [3:0] used, ``0x4E4D_0107``
   * - placed cells of the top, all levels
     - 19,576, 307,220
     - 19,576, 307,220
   * - spare cells used at the top (targets)
     - none
     - 8 of cluster 11: flop, ``aoi``, ``oai``, ``nand0``, ``nor0``,
       ``inv0``, ``inv1``, and the low tie for one input
   * - spare cells left: top, each tile
     - 221 (17 complete clusters), 130
     - 213 (16 complete clusters and 4 free gates of cluster 11), 130
   * - reach of the complete clusters at the top (targets)
     - 28.13 um (limit 30 um)
     - 52.16 um (reported)
   * - frozen: cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 18
   * - masks that differ from release 1.2
     -
     - M2 to M6 and V1 to V5 (ten masks); none below M1, M1 and M7 to M9
       unchanged
   * - top's synthesis of its RTL (reference netlist)
     - 11,474 cells
     - 11,467 cells
   * - wire length of the top
     - 259,531 um
     - 259,721 um (+190 um: M2 +14, M3 +8, M4 +119, M5 +4, M6 +44)
   * - vias of the top
     - 210,465
     - 210,539
   * - worst setup, func (SS)
     - +46.5 ps
     - +46.5 ps (the same path, ``s_axis_tlast`` to ``s_axis_tready``)
   * - worst setup, shift (SS)
     - +591.6 ps
     - +555.0 ps, the new path from ``u_apb.snapshot[26]`` to
       ``spare_11_flop`` under the 833 ps bound between the clocks
   * - worst hold, func and shift (FF)
     - +7.8 ps
     - +7.8 ps
   * - new paths: snapshot to ``spare_11_flop``; into the flop on ``pclk``
     -
     - +555.0 ps (SS, 833 ps bound); setup +9,286.7 ps (SS), hold +53.8 ps
       (FF)
   * - new paths: read data to ``apb_prdata[3]``, ``apb_prdata[8]`` (5 ns
       output delay)
     -
     - setup +4,200.2 ps, +4,218.0 ps (SS); hold +86.1 ps, +96.8 ps (FF)
   * - static drop, top (VDD, VSS)
     - 1.27%, 1.50%
     - 1.27%, 1.50%
   * - clock-tree slew, every tree pin of the top (SS, targets)
     - 52.4 ps
     - 52.4 ps, 0 of 56,418 pins over 60 ps
   * - port skew (SS)
     - 14.8 ps
     - 14.8 ps
   * - ``clk``, ``pclk`` mean insertion at the port registers (SS)
     - 476.5 ps, 90.6 ps
     - 476.5 ps, 90.5 ps
   * - power of the workload (estimate, decap left out)
     - 258.39 mW
     - 258.39 mW
   * - lines, branches covered; mutants caught, all and control
     - 98.0%, 96.9%; 90%, 75%
     - 98.0%, 96.9%; 90%, 75% (no drawn mutant in the new lines)
   * - planted faults of the new logic caught
     -
     - 4 of 4, by the bench

The func setup and every hold figure are release 1.2's to the tenth of a
picosecond, because no worst path runs through the touched nets. The
shift-mode setup figure is the new crossing path, which sign-off times in
both modes. The new load on the ``presetn`` synchronizer's output slows the
read data of every ``apb_prdata`` bit by up to 55 ps, against more than
4 ns of slack.

What was run
------------

``make signoff`` ran in a clean checkout of ``7dfe8ce`` with an empty build
folder; the views of both releases and ``make checks-bad`` followed in the
same build, and CI as it runs in another clean clone
(``runs/signoff_06_release_1_3.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff``
     - exit 0 after 145 minutes: SIGNOFF PASS at ``nms_tile`` (27),
       ``ponderosa_nms`` (30) and ``ponderosa_nms_eco`` (32), every own
       check of both releases passed; release 1.2's 32 layout files and the
       ECO's 5 equal to the committed hash lists
   * - ``make views-check``, ``make eco-views-check``
     - exit 0; constraints, models, LEF and SPEF pass for both releases,
       and release 1.3's top LEF equals release 1.2's
   * - ``make checks-bad``
     - exit 0 after 22 minutes; every own check of both releases fails on
       its bad input, among them the ECO's netlist with ``spare_11_nand0``'s
       input back on its tie (not equivalent in 4 s), a spare cell moved by
       one site in the GDS (the mask check fails on 14 base layers) and the
       ECO's top LEF with one pin shape moved against release 1.2's
   * - ``.ci/run``, clean clone, empty environment
     - exit 0 after 19 minutes; 30 of 30 and 5 of 5 layout files equal to
       their lists, the ECO's netlist proved equal to the patched RTL

What stays listed
-----------------

* The models' pessimistic gaps of release 1.2 stay, and the ECO's top
  model reads ``apb_prdata[0]`` and ``apb_prdata[1]``'s setup 14.9 ps
  short of the routed top (7.0 ps in release 1.2), cause not found
  (``doc/views.rst``).
* The rule that a word which ``LIST_STATUS`` skips does not set the bit is
  not tested deterministically: at the ports it cannot be told from a word
  taken and replaced between two reads (``doc/verification.rst``).
* With the spare flop's data input back on its tie, the ECO's equivalence
  gave no answer in 305 s (exit 2), so the bad input that the equivalence
  is seen to fail on is ``spare_11_nand0``'s input back on its tie.
* Release 1.2's items stay: static drop, power and SRAM paths are
  estimates, decap is not in the power, the top's mutant survivors, the
  loader placed freely, every figure from one machine.
