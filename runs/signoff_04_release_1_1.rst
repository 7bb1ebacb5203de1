Release 1.1 run: make signoff from a clean checkout
===================================================

This record covers the closing run of release 1.1: ``make signoff`` in a
fresh clone of commit ``45a3f0f``, where the row floorplan is the default,
with an empty build folder, then ``make views views-check`` and ``make
checks-bad`` on the same build, as ``README.md`` tells a new user. The
choice of the outline is in ``floorplan_01_row_candidates.rst``, and the
whole runs of the same layouts before the default changed in
``signoff_03_row_before_switch.rst``.

A first start of this run, on commit ``9c0681c``, was stopped after 9
minutes, during the tile's whole run: the flat timing session of the row
layouts in shift mode had printed the warnings of the clock gates' SE
constants into ``worst.rpt``, which its summary reads line by line, so the
own check would have failed. ``45a3f0f`` sends the first report to the log.

The run
-------

``make signoff`` ran in a fresh clone of ``45a3f0f`` with an empty build
folder and exited 0 after 83 minutes: it built both levels from the RTL,
ran the tile's whole sign-off, then the top's beside the own checks, and
wrote ``layout_hashes.txt``. ``make views views-check`` followed in the same
build and exited 0 after 8 minutes.

The layouts are those of the whole runs before the default changed: the
hashes that this run wrote equal, file for file, those of the ``make
FLOORPLAN=row`` build that ``signoff_03_row_before_switch.rst`` signed off
(32 of 32). Both whole runs wrote their figures with ``--record``, and
``signoff.csv`` did not change.

Results
-------

.. code-block:: text

   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8894.4 core_area_um2=8527 cell_area_um2=6243.8 wire_length_um=1.5852e+05 power_mw=22.272 period_ns=0.833 setup_slack_ns=0.033055 hold_slack_ns=0.006906 timed_endpoints=28524 exceptions=2 excepted_endpoints=0

   PASS  slack        36 of 36 items passed, 106 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  lvs          7 of 7 items passed, 664 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11448 die_area_um2=79039 core_area_um2=13884 cell_area_um2=2738.9 wire_length_um=2.6217e+05 power_mw=258.31 period_ns=0.833 setup_slack_ns=0.018546 hold_slack_ns=0.007486 timed_endpoints=18590 exceptions=14 excepted_endpoints=276 max_delays_ns=0.833 round_turnaround_cycles=6

   equiv nms_tile 3_3_place: PASS, equivalent (17 s)
   equiv ponderosa_nms 3_3_place: PASS, equivalent (5 s)
   LATENCY TABLE 406 kept boxes checked against t + 12 + rank x 106, 0 off it
   SCAN PASS: 53286 flops in chains of 13289, 13297, 13289, 13297, 118, at least 13329 bits out of each, 15 clock gates open in shift
   flat-timing: PASS, 6 sessions
   ponderosa_nms die area 79,039 um2, limit 90,000 um2: PASS
   ponderosa_nms clock slew slow: 59.7 ps at u_loader.u_write_gate.u_icg/CLK (port 18.9, buffer 58.7, gate 59.7, register 49.6, macro 40.5), 0 of 57653 tree pins over 60 ps: PASS
   ponderosa_nms targets: PASS

   views-check sdc: PASS, 12 sessions, tolerance 5 ps against sign-off and 0.1 ps between handed-over and committed constraints
   views-check models: PASS, 6 boundary and 12 port comparisons, tolerance 5 ps
   views-check lef: PASS, 2 levels, pins and outline against the routed DEF
   views-check spef: PASS, 2 levels against sign-off's extraction

The bench's latency table check in sign-off's ``bench`` and ``gatesim``
counted 2,286 kept boxes on the RTL and 9,144 on each netlist at each level,
none off the table. The top's clock-tree slew at the slow corner is 0.3 ps
under its 60 ps target, at the loader's write gate.

What was not run
----------------

``make checks-bad`` ran in the same build after ``make views
views-check``. At ``45a3f0f`` it failed at the targets' bad limits: the top's
SLVT share (8.9%) lay under the bad limit of 10%, and a comma in the new die
area message split make's ``$(if)`` and broke the recipe. With that test
corrected (``eb43845``, no layout input changed), ``make checks-bad`` ran
again in the same build at ``1be1841`` and exited 0 after 11 minutes: every
own check failed its bad input, among them the targets' limits
(SLVT 5%, clock slew 20 ps, die area 70,000 um2) and the row floorplan's
layout check with bank 0's macro moved over tile 1:

.. code-block:: text

   targets bad limits: PASS, both levels fail the SLVT and clock slew limits, and the top its die area
   layout check bad input, a bank over the wrong tile: PASS, the check fails it
   flat-timing bad input, clk period cut to half: PASS, the check fails it on setup
   views bad input, fast model at the slow corner: PASS, the check fails it as optimistic

CI as it runs (``.ci/run`` in a clean clone of ``1be1841`` with an empty
environment) passed in 17 minutes:

.. code-block:: text

   LAYOUT HASHES PASS: 30 of 30 files equal to runs/layout_hashes.txt

Sign-off found nothing to judge in ``frozen``, ``antenna`` and ``faults``,
and every figure was made on this machine.
