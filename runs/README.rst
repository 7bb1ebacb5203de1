Layout runs
===========

Each row is one kept run of a level's flow, with its figures at the
last stage it reached. Slacks are the flow's own, on extracted wires after
detailed routing and on estimated wires before it, and the sign-off figures
follow in the run's record where a sign-off run was made. Overflow is that
of global routing beyond its free tracks. Area is the cell area of the flow's
report, fillers left out. ``signoff.csv`` holds the figures of the last
recorded sign-off run, which the check ``record`` compares with.

Tile
----

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile 1
     - whole sign-off
     - +21.4
     - 0
     - +5.8
     - 0
     - 0
     - 6,348
     - ``tile_01_port_buffers.rst``
   * - tile 2, LVT tree
     - global route
     - +11.2
     - 0
     - +5.3
     - 0
     -
     - 6,318
     - ``tile_02_tree_trials.rst``
   * - tile 2, no hold margin
     - global route
     - +10.6
     - 0
     - +2.6
     - 0
     -
     - 6,318
     - ``tile_02_tree_trials.rst``
   * - tile 3
     - whole sign-off
     - +25.4
     - 0
     - +4.2
     - 0
     - 0
     - 6,348
     - ``tile_03_first_record.rst``
   * - tile 4, flow timing as sign-off's
     - routed, slack
     - +27.9
     - 0
     - +6.6
     - not read
     - 0
     - 
     - ``top_06_flow_timing.rst``
   * - tile 5, input hold margin 20 ps
     - routed, slack
     - +29.5
     - 0
     - +5.2
     - not read
     - 0
     - 
     - ``top_06_flow_timing.rst``
   * - tile 6, reference on estimated wires
     - whole sign-off (closing run)
     - +30.3
     - 0
     - +6.9
     - 0
     - 0
     - 6,267
     - ``signoff_01_closing_run.rst``
   * - tile 7, 6 with OpenROAD's extraction (layout unchanged)
     - whole sign-off (release 1.0)
     - +34.9
     - 0
     - +6.8
     - 0
     - 0
     - 6,267
     - ``top_07_port_buffers_and_extraction.rst``
   * - tile 8, row floorplan A (54.540 x 163.080 um, ring of 16 sites and 3 rows)
     - whole sign-off (release 1.1)
     - +33.0
     - 0
     - +6.9
     - 0
     - 0
     - 6,296
     - ``floorplan_01_row_candidates.rst``, ``signoff_03_row_before_switch.rst``
   * - tile 8b, row floorplan B (54.486 x 163.350 um)
     - routed
     - +35.8
     - 0
     - +7.2
     - 0
     - 0
     - 6,271
     - ``floorplan_01_row_candidates.rst``
   * - tile 9, tile 8 with spare cells and decap (``SPARES=yes``), release 1.2
     - whole sign-off (before the switch, and release run)
     - +33.2
     - 0
     - +5.8
     - 0
     - 0
     - 6,295
     - ``spares_01_base.rst``, ``signoff_05_release_1_2.rst``,
       ``signoff_07_resets.rst`` (same layout)

Top
---

Up to top 6 the flow's timer added crosstalk factors of its own and read
the output budgets from the other edge of their reference register, so its
slack read 40 to 150 ps below sign-off's on the same layout. From top 7 on
it reads as sign-off does, within about 5 ps on the worst endpoints
(``top_06_flow_timing.rst``). The sign-off columns are those of the
``slack`` check on the routed layout, at the slow corner for setup and the
worst corner for hold. Overflow is global routing's, and router DRC the
detailed router's own count. The flow's own slacks of the top 5 runs were
not read.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - flow setup, hold WNS (ps)
     - flow TNS (ps)
     - sign-off setup, hold (ps)
     - overflow
     - router DRC
     - record
   * - top 1, baseline
     - final, part of sign-off
     - -132.2, -46.1
     - -1,464.5
     - -15.6, +9.4
     - 0
     - 3
     - ``top_01_loader_and_handshake.rst``
   * - top 1, loader regions (3 runs)
     - global route
     - 
     - 
     - 
     - 2,537 nets over 1,847 tracks, then RSZ-0060
     - 
     - ``top_01_loader_and_handshake.rst``
   * - top 2, first whole run
     - whole sign-off
     - -128.6, -55.7
     - 
     - -17.2, +9.5
     - 0
     - 3
     - ``top_02_whole_runs.rst``
   * - top 3a, 3b (grid)
     - final, slack and drop
     - -78.1, -68.3
     - 
     - +24.6, +7.2
     - 0
     - 3
     - ``top_03_power_grid.rst``
   * - top 3c (no halo)
     - final, slack and drop
     - -95.7, -66.4
     - 
     - -11.7, not read
     - 0
     - 3
     - ``top_03_power_grid.rst``
   * - top 3d (M7 4.32 um, scan entry)
     - final, slack and drop
     - -56.4, -74.3
     - 
     - +49.6, +7.1
     - 0
     - 3
     - ``top_03_power_grid.rst``
   * - top 3e (M7 2.16 um)
     - final, slack and drop
     - -85.4, -68.4
     - 
     - +27.5, +6.6
     - 0
     - 3
     - ``top_03_power_grid.rst``
   * - top 4 (macro pair gap)
     - whole sign-off
     - -63.1, -69.5
     - -4,250.0
     - +28.3, +7.1
     - 0
     - 0
     - ``top_02_whole_runs.rst``
   * - top 5a (entry flops, SRAM buffers at their pins)
     - routed, slack
     - 
     - 
     - +39.1, +7.4
     - not read
     - 0
     - ``top_04_scan_entry_and_clock_station.rst``
   * - top 5b (BUFx24 for the register files)
     - whole sign-off, twice
     - 
     - 
     - +47.4, +10.0
     - 0
     - 0
     - ``top_04_scan_entry_and_clock_station.rst``
   * - top 5c (clock station)
     - routed, slack
     - 
     - 
     - passed, not kept
     - not read
     - 0
     - ``top_04_scan_entry_and_clock_station.rst``
   * - top 5d (5c, stronger SRAM feeds)
     - routed, slack
     - 
     - 
     - +47.8, +3.2
     - not read
     - 0
     - ``top_04_scan_entry_and_clock_station.rst``
   * - top 5e (5d, BUFx12f under the pins)
     - whole sign-off
     - 
     - 
     - +47.4, +6.7
     - 0
     - 0
     - ``top_04_scan_entry_and_clock_station.rst``
   * - top 5f (station out of global placement, port skew in the flow)
     - routed, slack and clocks
     - -53.4, -69.1
     - 
     - +48.0, +9.7
     - not read
     - 0
     - ``top_05_clock_pins.rst``
   * - top 6 (output budgets as numbers)
     - routed, slack
     - -72.8, -21.6
     - -2,185.7
     - +38.9, +9.4
     - not read
     - 0
     - ``top_06_flow_timing.rst``
   * - top 7 (timer without crosstalk factors, 15 ps setup margin)
     - routed, slack and clocks
     - +20.1, +4.1
     - 0
     - +20.3, +5.1
     - not read
     - 0
     - ``top_06_flow_timing.rst``
   * - top 8 (7 with the station of 5f)
     - routed, slack fails
     - +13.8, +8.2
     - 0
     - +13.9, -3.4 (an input's hold at SS)
     - not read
     - 0
     - ``signoff_01_closing_run.rst``
   * - top 9 (8, input hold margin 20 ps)
     - routed, slack and clocks
     - +18.9, -3.2
     - 
     - +20.1, +1.2
     - not read
     - 0
     - ``signoff_01_closing_run.rst``
   * - top 10 (9, reference picked on estimated wires, margin 10 ps)
     - whole sign-off (closing run)
     - +18.6, +7.9
     - 0
     - +18.7, +7.9
     - 0
     - 0
     - ``signoff_01_closing_run.rst``
   * - top 11a (10, kept buffers at the input pins, SLVT)
     - routed, slack
     - +16.9, +8.1
     - 0
     - +17.1, +7.7
     - not read
     - 0
     - ``top_07_port_buffers_and_extraction.rst``
   * - top 11b (11a, output pins too)
     - routed, slack
     - +16.5, -0.4 (an input's hold at SS, with the flow's 10 ps margin)
     - 0
     - +16.7, +7.8
     - not read
     - 0
     - ``top_07_port_buffers_and_extraction.rst``
   * - top 11c (11b, RVT port buffers)
     - routed, slack
     - +18.0, +7.6
     - 0
     - +18.1, +9.3
     - not read
     - 0
     - ``top_07_port_buffers_and_extraction.rst``
   * - top 12 (11c, OpenROAD's extraction, tile views anew)
     - whole sign-off (release 1.0)
     - +17.7, +6.4
     - 0
     - +17.7, +6.4
     - 0
     - 0
     - ``signoff_02_release_1_0.rst``
   * - top 13a, row floorplan A, first run
     - routed
     - +14.5, +5.4
     - 0
     - not run
     - 0
     - 0
     - ``floorplan_01_row_candidates.rst``
   * - top 13b, row floorplan B
     - global route
     - +12.1, +5.4
     - 0
     - not run
     - 0
     -
     - ``floorplan_01_row_candidates.rst``
   * - top 13c, A with the loader and output formatter held at the ends
     - global route
     - +4.4, +3.8
     - 0
     - not run
     - 0
     -
     - ``floorplan_01_row_candidates.rst``
   * - top 13d, A with room kept under the north pins
     - global route, port skew fails (55.2 ps)
     - -16.2, +5.1
     - 0
     - not run
     - 0
     -
     - ``floorplan_01_row_candidates.rst``
   * - top 13e, A with the clock buffers under their pins
     - whole sign-off, ``ir`` fails (2.20%)
     - +11.0, +5.9
     - 0
     - slack passed, figures not kept (the run folder was reused)
     - 0
     - 0
     - ``signoff_03_row_before_switch.rst``
   * - top 14, 13e with M6 pairs on the tiles' mid-height and 1.5 um mesh straps
     - whole sign-off
     - +18.5, +4.7
     - 0
     - +18.5, +7.5
     - 0
     - 0
     - ``signoff_03_row_before_switch.rst``
   * - top 15, top 14 with spare cells and decap on tile 9 (``SPARES=yes``), release 1.2
     - whole sign-off (before the switch, and release run)
     - +40.4, +7.4
     - 0
     - +46.5, +7.8
     - 0
     - 0
     - ``spares_01_base.rst``, ``signoff_05_release_1_2.rst``
   * - top 15x, top 14 without spares on tile 9
     - global route
     - +7.6, +6.3
     - 0
     -
     - 0
     -
     - ``spares_01_base.rst``
   * - top 16, release 1.3: the ECO stage on top 15's final database (spare cluster 11 rewired)
     - whole sign-off (ECO run, release run)
     - +40.4, +7.4
     - 0
     - +46.5, +7.8
     - 0
     - 0
     - ``signoff_06_release_1_3.rst``, ``masks_01_release_1_3.rst``
   * - top 17, the folded base: release 1.3's function in the RTL, on tile 9
     - final, ``--only power``
     - +4.2, +7.0
     - 0
     -
     - 0
     - 0
     - ``power_01_breakdown.rst``
   * - top 18, top 17 with the reset mends (synchronizers of the APB side's
       reset, ports' early reset), on tile 9
     - whole sign-off (``make signoff`` of ``b61f650``)
     - +47.9, +6.9
     - 0
     - +47.9, +8.0
     - 0
     - 0
     - ``signoff_07_resets.rst``
   * - top 19, top 18 with the held image (writes around ``presetn``), on
       tile 9
     - whole sign-off (``make signoff`` of ``686725c``)
     - +43.7, +7.1
     - 0
     - +42.3, +7.05
     - 0
     - 0
     - ``signoff_08_held_image.rst``

Hosts and threads
-----------------

Synthesis and every layout stage run at 8 threads whatever ``THREADS``
asks (``FLOW_THREADS`` in ``tools/tools.mk``), and each stage names its
corners, so one commit gives one layout here whichever make goal builds it
(``flow_01_one_layout_per_commit.rst``). Every figure in these tables was
made on this machine. ``make test`` compares the layouts that it builds
with ``layout_hashes.txt``, which the release run wrote, so a host that
builds other layouts fails CI rather than passing with other figures.
