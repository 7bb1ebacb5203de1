Sign-off 3: the row floorplan's whole runs before the default changed
=====================================================================

Before the row floorplan became the default, both levels ran their whole
sign-off on its layouts, built by ``make FLOORPLAN=row`` in ``build/row``,
each with its own ``--out`` and the same configuration and locked limits as
the default (``-D build=build/row -D power=signoff/ponderosa_nms.row.power.toml``),
so that LVS, DRC, drop, port skew and the routed-netlist bench saw the new
outline before the closing run. The layouts are candidate A of
``floorplan_01_row_candidates.rst``.

Tile
----

``make FLOORPLAN=row tile-signoff`` at commit ``35a837a`` (the tile's layout
is the same at every later commit of this record):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 259 s
   PASS  drc          3 of 3 items passed, 1403 s
   PASS  ir           2 of 2 items passed, 1581 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8894.4 core_area_um2=8527 cell_area_um2=6243.8 wire_length_um=1.5852e+05 power_mw=22.272 period_ns=0.833 setup_slack_ns=0.033055 hold_slack_ns=0.006906 timed_endpoints=28524 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's drop is 0.20% (VDD) and 0.16% (VSS) of its 0.4%, and its port
skew 6.7 ps.

Top, first run: static drop
---------------------------

The top's first whole run (commit ``418a06d``) passed every check but
``ir``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 971 s
         fail drop/VDD: 2.2024 % (at most 1.6), 15.4 mV at g_tile[4].u_tile (255.996, 81.54)
         fail drop/VSS: 1.6687 % (at most 1.6), 11.7 mV at g_tile[6].u_tile (368.892, 81.54)
   PASS  drc          3 of 3 items passed, 2804 s
   SIGNOFF FAIL ponderosa_nms (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record

Every tile read the same 15.3 to 15.4 mV, against 8.4 to 9.9 mV in release
1.0. The drop model draws each tile's whole current at the middle of its M5
supply straps, one point a strap (18 for each net, y = 81.54 um), and the
solver's currents show where it goes: each point feeds about 1.3 mA along
1.24 um of 0.12 um M5 to the nearest M6 strap, about 6 mV on that piece
alone. Release 1.0's tiles had 33 straps and were half as tall. Physically
the tile's current enters its straps along their whole length, so this is
the model's lumping, but the top's grid must pass that model.

* The M6 pairs are centred on the tiles' mid-height (``flow/top/pdn.tcl``,
  offset 3.588 um for the row floorplan): VDD 1.48%, VSS 1.64%
  (``signoff --only ir`` on that layout). The tiles then read 10.3 mV
  (VDD) and 4.4 to 5.7 mV (VSS), and the worst point moved to the spine's
  north rows, whose ground bump row at y = 200 um lies off the
  198.72 um die.
* M8 and M9 mesh straps of 1.5 um (release 1.0: 1.2 um), 1 um apart, on the
  same centres, so the bump list is unchanged: VDD 1.27%, VSS 1.50%. Straps
  of 1.6 um with 0.9 um between them broke the wide-metal spacing (234
  markers among the supply shapes in the flow's check), since straps of
  1 um and more need 1 um.

The flow's final timing of this layout: setup +18.5 ps, hold +4.7 ps, no
marker, port skew 11.2 ps at global route.

Top, second run
---------------

``make FLOORPLAN=row top-signoff`` at commit ``a63d166``, with the tile's
whole run above as its ``levels`` input:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 100 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  gatesim      24 of 24 items passed, 689 s
   PASS  ir           2 of 2 items passed, 705 s
   PASS  mutants      2 of 2 items passed, 2159 s
   PASS  drc          3 of 3 items passed, 2331 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11448 die_area_um2=79039 core_area_um2=13884 cell_area_um2=2738.9 wire_length_um=2.6217e+05 power_mw=258.31 period_ns=0.833 setup_slack_ns=0.018546 hold_slack_ns=0.007486 timed_endpoints=18590 exceptions=14 excepted_endpoints=276 max_delays_ns=0.833 round_turnaround_cycles=6
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release run)
     - row floorplan
   * - die area
     - 95,121 um2
     - 79,039 um2
   * - setup, worst (SS)
     - +17.7 ps, ``s_axis_tlast`` to ``s_axis_tready``
     - +18.5 ps, the same path; between registers +30.3 ps
   * - hold, worst (FF)
     - +6.4 ps
     - +7.5 ps
   * - static drop, VDD and VSS
     - 1.49%, 1.04%
     - 1.27%, 1.50%
   * - port skew (SS), ``clk`` mean arrival
     - 13.0 ps, 528 ps
     - 11.7 ps, 475 ps
   * - clock skew of the top's registers (SS)
     - 23.0 ps
     - 21.6 ps
   * - wire length of the top
     - 273,656 um
     - 262,170 um
   * - top's cell area
     - 3,226 um2
     - 2,739 um2
   * - power of the workload (estimate)
     - 258.0 mW
     - 258.3 mW

Both runs wrote their figures to ``signoff.csv`` (``--record``).

Own checks
----------

``make FLOORPLAN=row own-checks`` on the same layouts, beside the top's
second run: equivalence of both levels' synthesized and placed netlists,
the four-state reset simulation, the latency table (2,286 boxes on RTL),
scan shift through every chain (53,286 flops at the top) and the targets
(die area 79,039 um2 against 90,000, channels 2.004 um, SLVT 8.9% at the
top and 22.4% in the tile, clock-tree slew 59.7 ps at the top against 60)
passed. Flat timing failed in
shift mode at every corner:

.. code-block:: text

   FAIL unreadable slow shift: build/row/checks/flat_timing/slow_shift/out_of_tiles.rpt has no paths

OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
shift mode every register behind a clock gate was untimed, and in the row
layouts no chain left a tile from an ungated flop, so no path crossed a
tile's outputs. On release 1.0's layouts the same session had found one
such path, from an ungated flop (``gate_enable_q``), and timed nothing
behind the gates either. The flat timing session now takes the gates' SE
as 0 in shift mode (``scripts/flat_timing/flat_timing.tcl``, commits
``b1961b3`` and ``45a3f0f``): with it, on the same layouts, flat timing
passed in all six sessions, setup +18.55 ps (SS, func) and hold +6.91 ps
(FF), and the scan paths between tiles were timed (out of tiles in shift,
hold +25.3 ps at FF).
