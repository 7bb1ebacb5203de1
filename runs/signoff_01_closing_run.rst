Closing run: make signoff from a clean checkout
===============================================

This record covers the last layout changes before the closing run and the
run itself. The closing run is ``make signoff`` in a fresh clone of commit
``5bdb0a7``, with an empty build folder, followed by ``make views`` and
``make views-check``, as ``README.md`` tells a new user.

Changes since top 5b
--------------------

* The layout no longer depends on the make goal, and stages are remade by
  content (``flow_01_one_layout_per_commit.rst``).
* The flow's timer reads as sign-off does: output budgets as numbers, no
  crosstalk factors, a setup margin of 15 ps behind the tree, the handshake
  path's cells fixed as SLVT (``top_06_flow_timing.rst``, tile 4 and top 7).
* The clock station under the clock pins, kept out of global placement,
  and port skew balanced in the flow (``top_05_clock_pins.rst``, top 5f).
* The reference register of the port budgets is picked on estimated wires,
  and the inputs' hold budgets carry a margin of 10 ps in the flow (top 8 to
  10, below).
* The bench judges every kept box against the latency table.

The inputs' hold at the top (top 8 to 10)
-----------------------------------------

With the station and the flow timing together (top 8), sign-off's
``slack`` failed hold at the slow corner on two inputs, which the flow had
read as passing:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 207 s
         fail hold/func/SS: -0.003394 ns (at least 0), s_axis_tdata[75] to u_loader.beat_score[11]$_DFFE_PP_/D; 2 of 9152 endpoints miss, by 0.005367 ns in all

The flow kept each input's reference register as the SDC named it when it
was read, at the start of each stage, on a tree without wires. On the
routed top that register's clock arrived 18.7 ps after the mean at the slow
corner, where sign-off picks a register at the mean, so the flow read every
input's hold up to 15 ps better than sign-off. A 20 ps margin on the
inputs' hold budgets (top 9) passed with +1.2 ps, still 15 ps short of what
the flow read. Estimating the wires before the SDC is read lets the flow pick
a register 0.05 ps from its mean (top 10), and the flow then read the
top's worst hold within 0.3 ps of sign-off on the same layout, so the
margin went down to 10 ps.

.. list-table::
   :header-rows: 1

   * - run
     - flow setup, hold (ps)
     - sign-off setup, hold (ps)
   * - top 8
     - +13.8, +8.2
     - +13.9, -3.4
   * - top 9
     - +18.9, -3.2 (with the 20 ps margin)
     - +20.1, +1.2
   * - top 10
     - +18.6, +7.9
     - +18.7, +7.9

The run
-------

``make signoff`` ran in a fresh clone of ``5bdb0a7`` with an empty build
folder and ended with exit 0 after 111 minutes. It built the tile to GDS,
ran the tile's whole sign-off (38 minutes) while the top was built, then
the top's whole sign-off (73 minutes) with the project's own checks beside
it. Both whole runs wrote their figures to ``signoff.csv``
(``--record``).

.. code-block:: text

   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8930.8 core_area_um2=8526.7 cell_area_um2=6234 wire_length_um=1.6423e+05 power_mw=22.151 period_ns=0.833 setup_slack_ns=0.034992 hold_slack_ns=0.006779 timed_endpoints=28524 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 714 s
   PASS  clocks       16 of 16 items passed, 1030 s
   PASS  lvs          7 of 7 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  mutants      2 of 2 items passed, 2934 s
   PASS  drc          3 of 3 items passed, 3848 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11442 die_area_um2=95121 core_area_um2=94646 cell_area_um2=3237.6 wire_length_um=2.7366e+05 power_mw=257.82 period_ns=0.833 setup_slack_ns=0.01869 hold_slack_ns=0.00789 timed_endpoints=18590 exceptions=14 excepted_endpoints=276
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record

``lock`` passed at both levels against the locked limits, outline goals
included. The top's core area reads 94,646 um2 against 55,639 um2 before,
because the station's rows reach the north edge and sign-off takes the core
as the rows' bounding box.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack (ps)
     - path
   * - ``nms_tile``
     - setup, SS
     - +35.0
     - ``u_clip.u_bottom.u_intersect.pass_count_out[1]`` to ``u_area.rise_1[3][13]``
   * - ``nms_tile``
     - hold, FF
     - +6.8
     - ``u_area.x_1[1][6]`` to ``u_area.pair_2[0][23]/SI``
   * - ``ponderosa_nms``
     - setup, SS
     - +18.7
     - ``s_axis_tlast`` to ``s_axis_tready``, the handshake path
   * - ``ponderosa_nms``
     - hold, FF
     - +7.9
     - ``u_reselect.kept_box[47]`` to ``u_reselect.kept_box[33]/SI``
   * - flat, both netlists
     - setup, SS
     - +18.6
     - ``s_axis_tlast`` to ``s_axis_tready``; inside a tile +30.7
   * - flat, both netlists
     - hold, FF
     - +6.9
     - ``g_tile[1].u_tile/u_area.x_1[1][6]`` to ``u_area.pair_2[0][23]/SI``, the tile's own worst

Inside the tiles flat timing reads setup 4.3 ps below the tile's own run on
the same path (+30.7 against +35.0 ps), since it takes the flow's SPEF
where sign-off extracts afresh. Hold agrees within 0.1 ps.

Own checks
----------

.. code-block:: text

   equiv nms_tile 1_synth: PASS, equivalent (18 s)
   equiv nms_tile 3_3_place: PASS, equivalent (17 s)
   equiv ponderosa_nms 1_synth: PASS, equivalent (2 s)
   equiv ponderosa_nms 3_3_place: PASS, equivalent (7 s)
   RESET X PASS: rst_n 9 clk and presetn 4 pclk cycles, ready 86 cycles after rst_n
   latency workload: PASS, simulator exit 0 (3 s)
   latency full: PASS, simulator exit 0 (2 s)
   SCAN PASS: 7118 flops in chains of 1779 (inverting), 1780, 1779 (inverting), 1780, at least 1812 bits out of each, 1 clock gates open in shift
   SCAN PASS: 53286 flops in chains of 13289, 13297, 13289, 13297, 118, at least 13329 bits out of each, 15 clock gates open in shift
   slow func: setup 18.61 ps, hold 12.72 ps; into tiles setup 89.04 ps, hold 142.59 ps; out of tiles setup 60.84 ps, hold 89.00 ps
   fast func: setup 55.06 ps, hold 6.89 ps; into tiles setup 444.14 ps, hold 57.58 ps; out of tiles setup 402.85 ps, hold 36.14 ps
   flat-timing: PASS, 6 sessions
   ponderosa_nms clock slew slow: 55.2 ps at clkbuf_leaf_22_clknet_root6240/A (port 18.9, buffer 55.2, gate 51.2, register 48.5, macro 43.0), 0 of 56589 tree pins over 60 ps: PASS
   nms_tile targets: PASS
   ponderosa_nms targets: PASS
   layout hashes: 32 files written to runs/layout_hashes.txt

The clock pins now read 18.9 ps at the ports at the slow corner, against
72.7 ps on top 5b, and the worst tree pin is a leaf buffer's input at
55.2 ps. ``signoff/pending`` is empty.

The bench's latency table check ran in sign-off's ``bench`` and
``gatesim`` at both levels: 2,286 kept boxes in the 12 RTL runs and 20,574
in all with the netlist runs at each level, none off the table.

Same layout from make test
--------------------------

A second fresh clone of ``5bdb0a7`` built the layouts as ``make test`` does
(``make place``, then ``make route``). Its files beside those of the
closing run, the first 16 hex digits of each SHA-256:

.. code-block:: text

   file                                        make test         make signoff    
   nms_tile/results/1_synth.v                  43785cb423a3d05d  43785cb423a3d05d  equal
   nms_tile/results/2_1_floorplan.def          17259c7ce8939109  17259c7ce8939109  equal
   nms_tile/results/2_2_pdn.def                a603cd3acc93f397  a603cd3acc93f397  equal
   nms_tile/results/2_3_scan_swap.def          2dab5a3044519949  2dab5a3044519949  equal
   nms_tile/results/3_1_global_place.def       01bdbc80b66c06f7  01bdbc80b66c06f7  equal
   nms_tile/results/3_2_scan_stitch.def        1550a0c50d77a345  1550a0c50d77a345  equal
   nms_tile/results/3_3_place.def              6e0c53b0411a2307  6e0c53b0411a2307  equal
   nms_tile/results/4_1_cts.def                437e19190fbd9509  437e19190fbd9509  equal
   nms_tile/results/5_1_global_route.def       a27213a9e0062814  a27213a9e0062814  equal
   nms_tile/results/5_2_route.def              4dd5780d9bafa348  4dd5780d9bafa348  equal
   nms_tile/results/6_final.def                588240c374c21b93  588240c374c21b93  equal
   nms_tile/results/6_final.v                  1eafc2c4ea384e05  1eafc2c4ea384e05  equal
   nms_tile/results/6_final.spef               25d808f056fa36dc  25d808f056fa36dc  equal
   nms_tile/views/nms_tile.lef                 d6c1fe3e0d57cea1  d6c1fe3e0d57cea1  equal
   nms_tile/views/nms_tile_slow.lib            e30f4497e9f33b90  e30f4497e9f33b90  equal
   nms_tile/views/nms_tile_typical.lib         3401da7f38ca31b7  3401da7f38ca31b7  equal
   nms_tile/views/nms_tile_fast.lib            0814eceb91643b2b  0814eceb91643b2b  equal
   ponderosa_nms/results/1_synth.v             23f323831bab0633  23f323831bab0633  equal
   ponderosa_nms/results/2_1_floorplan.def     e7c4113d0a3a8040  e7c4113d0a3a8040  equal
   ponderosa_nms/results/2_2_pdn.def           9fa1fa87a975692f  9fa1fa87a975692f  equal
   ponderosa_nms/results/2_3_scan_swap.def     7c80ae577c4933f2  7c80ae577c4933f2  equal
   ponderosa_nms/results/3_1_global_place.def  4065acb9a9aeef96  4065acb9a9aeef96  equal
   ponderosa_nms/results/3_2_scan_stitch.def   0561555f9ed0e149  0561555f9ed0e149  equal
   ponderosa_nms/results/3_3_place.def         1cb20d1acc27b7f1  1cb20d1acc27b7f1  equal
   ponderosa_nms/results/4_1_cts.def           9524f9bf9407e29f  9524f9bf9407e29f  equal
   ponderosa_nms/results/5_1_global_route.def  62507f78ed69c80a  62507f78ed69c80a  equal
   ponderosa_nms/results/5_2_route.def         3ae3be95ba71d3cb  3ae3be95ba71d3cb  equal
   ponderosa_nms/results/6_final.def           901b49336408ae4a  901b49336408ae4a  equal
   ponderosa_nms/results/6_final.v             5bf18769c5137425  5bf18769c5137425  equal
   ponderosa_nms/results/6_final.spef          47aa2b0b3d93f914  47aa2b0b3d93f914  equal

The build folder of our working checkout, whose stages were remade one by
one as the flow changed, holds the same 32 files, GDS included. CI's
``.ci/run`` then ran on commit ``3a5e386`` (the closing commit with
``layout_hashes.txt``) in a clean clone with an empty ``HOME`` and a bare
environment, beside the top's whole run, and passed in 24 min 47 s:

.. code-block:: text

   LAYOUT HASHES PASS: 30 of 30 files equal to runs/layout_hashes.txt
   PASS  goals        4 of 4 items passed, 0 s

Views
-----

``make views views-check`` then ran in the same clone (8 minutes) and
failed on one port of the top's Liberty model, which stays listed:

.. code-block:: text

   views-check sdc: PASS, 12 sessions, tolerance 5 ps against sign-off and 0.1 ps between handed-over and committed constraints
   boundary func slow setup: 1470 compared, worst 57.51 ps (model) and 58.78 ps (flat), largest gap -1.37 ps at g_tile[3].u_tile/max_score[12], 0 over 5 ps, 0 of them optimistic
   nms_tile func slow hold: 210 compared, worst 70.81 ps (model) and 72.72 ps (layout), largest gap -6.71 ps at kept_start, 1 over 5 ps, 0 of them optimistic
   ponderosa_nms func slow hold: 251 compared, worst 35.70 ps (model) and 36.23 ps (layout), largest gap -22.16 ps at apb_prdata[7], 10 over 5 ps, 1 of them optimistic
   FAIL ponderosa_nms func slow hold: apb_paddr[8] +5.26 ps optimistic with 331.49 ps in the layout
   FAIL ponderosa_nms func typical hold: apb_paddr[8] +5.72 ps optimistic with 223.76 ps in the layout
   views-check models: FAIL, 6 boundary and 12 port comparisons, tolerance 5 ps

With the layout stages' timing aim off in the abstract, the tile's models
now agree with flat timing within 1.4 ps across the boundary, where the
views of top 5b were up to 114 ps pessimistic (``doc/views.rst``).

A new user's run
----------------

The closing run is the README's own sequence in a fresh clone: ``make
signoff``, then ``make views views-check``. The figures of ``README.md``
and of ``doc/release_1.0.rst`` were copied from its output, so they match
it. Not run: ``make checks-bad`` on these layouts.
