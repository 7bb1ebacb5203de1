Spares 1: the base with spare cells and decap, before it becomes the default
=============================================================================

Release 1.2 adds spare cells and decap to the base layers of both levels.
The flow builds that base with ``make SPARES=yes``, in ``build/row_spares``,
while release 1.1 stays the default in ``build``. The floorplan and the
spare setting name the base (``row``, ``row_spares``, ``columns``), and the
build folder, the layout hash file, the bump list and the bad inputs follow
the base (``flow/common/config.mk``, ``Makefile``). Nothing under ``runs/``
was written by these runs: the whole sign-off runs ran with ``--record`` in
a separate clone of the commit, whose ``runs/signoff.csv`` was not kept.

The layouts were built at commit ``807c1af``; later commits of this record
add checks, reports and documents and leave every stage's inputs of the
base as they were.

Release 1.1 still builds its own layouts
----------------------------------------

The change touches files that every stage of the default reads
(``flow/common/config.mk``, the stitch and route scripts), so the default
was built again from synthesis at ``807c1af``:

.. code-block:: text

   $ make check-layout-route
   LAYOUT HASHES PASS: 30 of 30 files equal to runs/layout_hashes.txt

The spare stage
---------------

``3_2_spares`` runs between global placement and the scan stitch and puts
clusters of 13 RVT cells at fixed sites (``flow/common/spares.tcl``, the
grids in ``flow/tile/spares.tcl`` and ``flow/top/spares.tcl``, settings in
``flow/common/spares.mk``):

.. code-block:: text

   tile: spares: cluster 0 at (12.582, 16.740) to (15.606, 17.280) um, aimed at (14.1, 17.0), clock clk
         ...   (2 columns at x = 12.6 and 39.0 um, 5 rows)
         spares: 10 clusters, 130 cells, 14.58 um2
   top:  spares: 118 pclk flops about (...) um
         spares: cluster 0 at (23.004, 163.890) to (26.028, 164.430) um, aimed at (25.8, 164.2), clock clk
         ...   (8 in the south band, 9 in the north band)
         spares: cluster 11 at (147.744, 197.370) to (150.768, 197.910) um, aimed at (149.4, 197.6), clock pclk
         spares: cluster 12 at (197.370, 197.370) to (200.394, 197.910) um, aimed at (198.9, 197.6), clock pclk
         spares: 17 clusters, 221 cells, 24.79 um2

``runs/pictures/spares_nms_tile.png`` and
``runs/pictures/spares_ponderosa_nms.png`` show the grids and the outline of
the sites within 30 um of each cluster; both are written by
``make -f flow/stages.mk LEVEL=tile|top SPARES=yes spare-picture``
(``scripts/compare/spare_picture.py``) from the spare stage's DEF.

The top's grid was chosen by measuring the reach on the spare stage's DEF
before the run: a line in each full-width band at a cluster every 48 um,
the two lines offset by 24 um, left 50.5 um at the spine's east end; the
grid above (parts of 49.4 um, the north line one cluster longer) reaches
28.1 um. A line through the middle of the spine cannot reach the rows
under and over the macros within 30 um.

Placement and global route beside release 1.1
---------------------------------------------

``make -f flow/stages.mk LEVEL=tile|top [SPARES=yes] figures``
(``scripts/compare/stage_figures.tcl``): setup at the slow corner and hold
at the fast on estimated wires, clock slews at the slow corner, and the
global router's congestion. "Top, no spares" is the top built without
spares on the tile with spares (``build/exp``), which separates the top's
own spares from the change that the tile's new timing view brings to the
top's synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile, spares
     - top 1.1
     - top, spares
     - top, no spares, tile with spares
   * - placement: setup, hold (ideal clocks)
     - +14.9, -11.1 ps
     - +18.6, -11.1 ps
     - +39.8, -7.5 ps
     - +63.2, -8.4 ps
     - +42.2, -9.5 ps
   * - placed utilization (layout check; top: spine rows)
     - 71.7%
     - 71.8%
     - 26.7%
     - 27.0%
     -
   * - global route: setup, hold
     - +17.2, +7.2 ps
     - +22.2, +5.8 ps
     - +17.2, +5.1 ps
     - -1.7, +7.6 ps
     - +7.6, +6.3 ps
   * - global route: register clock pin slew, clock tree slew
     - 53.2, 54.3 ps
     - 56.9, 56.9 ps
     - 53.8, 65.2 ps
     - 52.6, 66.2 ps
     - 53.0, 64.5 ps
   * - global route: edges over the adjusted capacity (first, last pass)
     - 5, 5
     - 7, 3
     - 581, 172
     - 721, 626
     - 600, 540
   * - global route: congestion entries in the last report
     - 5
     - 3
     - 147
     - 540
     - 454
   * - overflow beyond the free tracks
     - 0
     - 0
     - 0
     - 0
     - 0

The router reports every edge over its adjusted capacity with "all have free
tracks", so no edge overflows its real tracks at either level. The tile's
figures are within a few ps of release 1.1's. At the top, most of the change
comes with the tile's new view (the synthesized top differs from release
1.1's), and the top's own spares add about 90 congestion entries, in the
spine's south rows where the tiles' pins come in. The worst setup at the
top's global route, -1.7 ps on ``g_bank[0].u_bank.box[59]`` to
``u_reselect.kept_box[59]`` on estimated wires, is within the flow's repair
margin of 15 ps of release 1.1's figures and the routed top is +40.4 ps
(below), so the layouts were routed. Clock slews on estimated wires read
above the routed ones at both releases.

Routing, decap and the flow's final figures
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile, spares
     - top 1.1
     - top, spares
   * - decap cells, area
     - none
     - 12,446, 1,911.3 um2
     - none
     - 23,343, 5,805.2 um2
   * - decap by flavour (RVT, LVT, SLVT)
     -
     - 7,049, 3,479, 1,918
     -
     - 13,309, 7,940, 2,094
   * - router markers, repair rounds
     - 0
     - 0
     - 0, none
     - 0, none
   * - routed wire
     - 158,523 um
     - 158,514 um
     - 262,174 um
     - 259,531 um
   * - detailed route, elapsed at 8 threads
     - 14 s
     - 6 s
     - 4 s
     - 4 s
   * - flow's final setup, hold (extracted)
     - +33.0, +6.9 ps
     - +33.2, +5.8 ps
     - +18.5, +4.7 ps
     - +40.4, +7.4 ps

Decap went in before detailed routing in one pass with the fillers
(``flow/common/decap.tcl``), with no placement error, and the routes stayed
clean; the decap sizes by flavour are in each level's
``logs/5_2_route.log``. Decap has no Liberty view, so the power figures
below leave it out.

Own checks on the base
----------------------

``make SPARES=yes equiv scan-sim-tile scan-sim-top targets flat-timing``:

.. code-block:: text

   equiv nms_tile 1_synth: PASS, equivalent (16 s)
   equiv nms_tile 3_3_place: PASS, equivalent (15 s)
   equiv ponderosa_nms 1_synth: PASS, equivalent (2 s)
   equiv ponderosa_nms 3_3_place: PASS, equivalent (6 s)
   SCAN PASS: 7128 flops in chains of 1782, 1782, 1782, 1782, at least 1814 bits out of each, 1 clock gates open in shift
   SCAN PASS: 53373 flops in chains of 13314 (inverting), 13314 (inverting), 13314 (inverting), 13315, 120, ...
   nms_tile SLVT 21.2% of 41092 cells, limit 35%: PASS
   nms_tile utilization 73.8% (6295.4 of 8527.0 um2 in 42888 cells, fillers left out), limit 80%: PASS
   nms_tile spares: 10 clusters of 13 cells at the spare stage, 130 cells, 14.58 um2, 10 complete: PASS
   nms_tile spares kept: 130 of 130 cells with the spare stage's master, place and orientation, fixed: PASS
   nms_tile spare reach: 27.49 um at the site at (0.891, 0.945) um from 10 complete clusters, limit 30 um: PASS
   nms_tile spare flops clocked: 10 of 10 clusters' flops on a tree, 10 on clk and 0 on pclk (at least 0): PASS
   nms_tile clock slew slow: 47.5 ps at u_area.x_1[2][12]$_DFF_P_/CLK (...), 0 of 7495 tree pins over 60 ps: PASS
   ponderosa_nms SLVT 11.5% of 19576 cells, limit 35%: PASS
   ponderosa_nms die area 79,039 um2, limit 90,000 um2: PASS
   ponderosa_nms layout check on the final DEF: PASS
   ponderosa_nms spares: 17 clusters of 13 cells at the spare stage, 221 cells, 24.79 um2, 17 complete: PASS
   ponderosa_nms spares kept: 221 of 221 cells with the spare stage's master, place and orientation, fixed: PASS
   ponderosa_nms spare reach: 28.13 um at the site at (49.437, 169.155) um from 17 complete clusters, limit 30 um: PASS
   ponderosa_nms spare flops clocked: 17 of 17 clusters' flops on a tree, 15 on clk and 2 on pclk (at least 2): PASS
   ponderosa_nms clock slew slow: 52.4 ps at g_bank[3].u_bank.u_memory_gate.u_icg/CLK (...), 0 of 56418 tree pins over 60 ps: PASS
   ponderosa_nms targets: PASS
   slow func: setup 33.22 ps, hold 9.96 ps; ... 7 tile SPEFs, 1377 drivers of unloaded nets without parasitics
   fast func: setup 70.98 ps, hold 5.78 ps; ...
   flat-timing: PASS, 6 sessions

The flat timing's unloaded drivers rose from 505 to 1,377: the spare gates'
outputs, ten a cluster (10 clusters in each of 7 tiles and 17 at the top).
The placed layout checks list each spare flop's chain and place
(``reports/3_place_check.txt``): the tile's west column on chain 0 and its
east column on chain 2; the top's south line on chain 0, its north line on
chain 3 and clusters 11 and 12 on chain 4, every one on its chain's clock.

Bad inputs of the new checks (``make -f scripts/targets/targets.mk
SPARES=yes LEVEL=tile|top spares-bad``, ``make -f tb/scan/scan.mk SPARES=yes
LEVEL=tile|top spare-bad``), each seen failing:

.. code-block:: text

   nms_tile spare reach: 53.89 um at the site at (0.891, 0.945) um from 9 complete clusters, limit 30 um: FAIL
   spare check bad input, nms_tile without cluster 0: PASS, the kept cells and the reach fail
   ponderosa_nms spare reach: 51.46 um at the site at (21.789, 163.485) um from 16 complete clusters, limit 30 um: FAIL
   spare check bad input, ponderosa_nms without cluster 0: PASS, the kept cells and the reach fail
   check failed: 1 scan flops are on no chain
   layout check nms_tile bad input, a spare flop off its chain: PASS, the check fails it
   scan_chains: 1 scan flops are on no chain, such as spare_0_flop
   scan-sim nms_tile bad input, a spare flop off its chain: PASS, the trace fails it
   layout check ponderosa_nms bad input, a spare flop off its chain: PASS, the check fails it
   scan-sim ponderosa_nms bad input, a spare flop off its chain: PASS, the trace fails it

The scan simulation fails the flop off its chain in its chain trace, which
runs before the shift; the shift itself was not run on that netlist. The
first tile run of the layout check's bad input reported "2 scan flops are
on no chain" for one: the count took the length of a key-value list, fixed
in ``a3e7ca6``; the check failed the same layouts before and after.

Whole sign-off before the switch
--------------------------------

In a clone of ``bc2228c`` with the same build folder, each with its own
``--out``: ``make SPARES=yes tile-signoff`` and ``make SPARES=yes
top-signoff`` (the level configurations with ``-D build=build/row_spares``
and the row floorplan's bump list, and the same locked limits).

Tile:

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 144 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  slack        30 of 30 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 134 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  ir           2 of 2 items passed, 1340 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8894.4 core_area_um2=8527 cell_area_um2=6243 wire_length_um=1.5851e+05 power_mw=22.264 period_ns=0.833 setup_slack_ns=0.03322 hold_slack_ns=0.005785 timed_endpoints=28544 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's drop is 0.198% (1.39 mV), port skew 8.0 ps at the slow corner, clock skew 17.8 ps,
placed cells 41,092 (release 1.1: 41,048), cell area 6,243.0 um2 without
decap and fillers, power 22.26 mW without decap.

Top, with the tile's whole run above as its ``levels`` input:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  rtl          6 of 6 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11474 die_area_um2=79039 core_area_um2=13884 cell_area_um2=2737.3 wire_length_um=2.5953e+05 power_mw=258.39 period_ns=0.833 setup_slack_ns=0.04648 hold_slack_ns=0.007826 timed_endpoints=18624 exceptions=14 excepted_endpoints=276 max_delays_ns=0.833 round_turnaround_cycles=6
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record

Beside release 1.1's release run (``signoff_04_release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - base with spares
   * - setup (SS), hold (FF)
     - +18.5, +7.5 ps
     - +46.5, +7.8 ps
   * - drop VDD, VSS
     - 1.27%, 1.50%
     - 1.27% (8.9 mV), 1.50% (10.5 mV)
   * - port skew (``clk``, SS)
     - 11.7 ps
     - 14.8 ps
   * - mean arrival ``clk``, ``pclk`` (SS); clock skew
     - 475 ps, 70 ps; 21.6 ps
     - 477 ps, 91 ps; 30.1 ps
   * - placed cells of the top, cell area
     - 19,688, 2,738.9 um2
     - 19,576 (221 spares), 2,737.3 um2
   * - routed wire of the top
     - 262,174 um
     - 259,531 um
   * - power (func workload, decap left out)
     - 258.3 mW
     - 258.4 mW
   * - tile: setup, hold; drop; port skew; power
     - +33.1, +6.9 ps; 0.20%; 6.7 ps; 22.27 mW
     - +33.2, +5.8 ps; 0.20%; 8.0 ps; 22.26 mW

The tile's hold at the fast corner lost 1.1 ps and stays positive; flat
timing across the hierarchy reads +5.8 ps hold as well. The ``pclk``
arrival grew by 20 ps with its two spare flops at the ends of the APB
registers' area.

The top's clock-tree slew in release 1.1
----------------------------------------

Release 1.1's worst tree pin, ``u_loader.u_write_gate.u_icg/CLK`` at
59.7 ps (slow corner), was read in release 1.1's closing build with the
targets' flat session (``report_net`` and the pins' slews):

.. code-block:: text

   net clknet_leaf_0_clknet_root4129: pin capacitance 13.7 fF, wire capacitance 23.1 fF, 8 loads
   driver clkbuf_leaf_0_clknet_root4129/Y BUFx16f_ASAP7_75t_SL at (89.3, 175.8) um, slew 35.9 ps at its output (27.1 ps at its input)
   loads: six clock gates of banks 0 to 2 and of the loader, two tree buffers, x from 42.8 to 133.8 um
   routed: 166 um (M6 95, M7 45, M5 22, M4 4 um)
   slews at the loads: 59.7 ps (loader's gate, 49 um from the driver), 58.7 ps, 58.5 ps

The cause is the wire: one leaf net of the tree spans 91 um of the spine,
and its resistance takes the slew from 35.9 ps at the strongest buffer's
output to 59.7 ps at the far gate. The load (36.8 fF on a ``BUFx16f``) and
the drive are not what limits it. In the base with spares the tree came
out otherwise: the loader's gate reads 44.6 ps and the worst tree pin is
``g_bank[3].u_bank.u_memory_gate.u_icg/CLK`` at 52.4 ps.

Views and bad inputs on the base
--------------------------------

``make SPARES=yes views views-check`` in the same build:

.. code-block:: text

   views-check sdc: PASS, 12 sessions, tolerance 5 ps against sign-off and 0.1 ps between handed-over and committed constraints
   views-check models: PASS, 6 boundary and 12 port comparisons, tolerance 5 ps
   views-check lef: PASS, 2 levels, pins and outline against the routed DEF
   views-check spef: PASS, 2 levels against sign-off's extraction

The models keep release 1.1's pessimistic gaps: the top's ``apb_prdata[8]``
hold 15.0 ps and ``apb_prdata[1]`` setup 7.0 ps (slow), the tile's
``kept_start`` hold 7.4 ps; none is optimistic.

``make SPARES=yes checks-bad``: every bad input failed its check (equiv,
xcheck, latency, the five views inputs, the scan cut and gate inputs,
flat timing, the targets' bad limits, the row layout check and the four
spare inputs above). It then stopped at the layout hashes' bad input,
because the base had no hash file: ``make signoff`` writes one, and none
had run on this base. After ``make SPARES=yes layout-hashes`` wrote
``build/row_spares/layout_hashes.txt`` (32 files), the recipe's last steps
by hand: the hash check failed the file with one hash zeroed (29 of 30
equal), and the GDS check failed the tile's GDS as the top's.

CI as it runs (``.ci/run`` in a clean clone of ``538a15b`` with an empty
environment) passed in 14 minutes with ``LAYOUT HASHES PASS: 30 of 30
files equal to runs/layout_hashes.txt``: the default still builds release
1.1's layouts.

A trial of the switch
---------------------

In a clean clone of ``141a4de`` (``4e2f882`` and a review row) with ``DEFAULT_SPARES = yes`` in
``flow/common/config.mk`` (not committed) and an empty build folder:

.. code-block:: text

   make signoff exit 0 after 78 min
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record
   $ layout_hashes.py --build <trial build> --scope gds --check build/row_spares/layout_hashes.txt
   LAYOUT HASHES PASS: 32 of 32 files equal to build/row_spares/layout_hashes.txt

Every own check of ``make signoff`` passed there, so the default built from
nothing gives the layouts and figures of the runs above. ``make views
views-check`` passed in the same build, and ``make checks-bad`` exited 0
with the spares' default: it chose the row layout check's bad input and the
four spare inputs, and the layout hash file's bad copy failed (29 of 30
equal). This was a trial; the switch is a commit of its own, and its
closing run is recorded with it.

Not done here
-------------

At the time of these runs the default was still release 1.1. The switch
(``e71c289``) and the closing run of release 1.2 are recorded in
``signoff_05_release_1_2.rst``. The figures come from this machine.
