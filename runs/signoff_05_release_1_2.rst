Release 1.2 run: make signoff from a clean checkout
===================================================

This record covers the closing run of release 1.2: ``make signoff`` in a
fresh clone of commit ``e71c289``, where the base with spare cells and
decap (``SPARES=yes``) is the default, with an empty build folder, then
``make views views-check`` and ``make checks-bad`` on the same build, as
``README.md`` tells a new user. The base's runs before the switch, its
placement and global-route figures beside release 1.1's and the trial of
the switch are in ``spares_01_base.rst``.

The switch
----------

``e71c289`` sets ``DEFAULT_SPARES = yes`` in ``flow/common/config.mk``, so
``make`` builds base ``row_spares`` in ``build`` and ``make SPARES=no``
release 1.1's base ``row`` in ``build/row``. It also replaced
``layout_hashes.txt`` with the file that the trial of the switch wrote
(``make signoff`` of ``141a4de`` with the same setting), so that ``make
test`` at the switch compares with the new default's layouts.

The run
-------

``make signoff`` ran in a fresh clone of ``e71c289`` with an empty build
folder and exited 0 after 81 minutes: it built both levels from the RTL,
ran the tile's whole sign-off, then the top's beside the own checks, and
wrote ``layout_hashes.txt``. Its hashes equal those of the switch commit's
file, which came from the trial, 32 of 32; only the file's header, which
names the commit, changed. The trial built the same 32 files as the base's
runs before the switch, so the whole runs of ``spares_01_base.rst`` and of
this record signed off the same layouts, and their figures agree. Both
whole runs wrote their figures with ``--record`` into ``signoff.csv``.

Results
-------

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 154 s
   PASS  slack        30 of 30 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 1477 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1727 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8894.4 core_area_um2=8527 cell_area_um2=6243 wire_length_um=1.5851e+05 power_mw=22.264 period_ns=0.833 setup_slack_ns=0.03322 hold_slack_ns=0.005785 timed_endpoints=28544 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  clocks       16 of 16 items passed, 366 s
   PASS  gatesim      24 of 24 items passed, 623 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2212 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11474 die_area_um2=79039 core_area_um2=13884 cell_area_um2=2737.3 wire_length_um=2.5953e+05 power_mw=258.39 period_ns=0.833 setup_slack_ns=0.04648 hold_slack_ns=0.007826 timed_endpoints=18624 exceptions=14 excepted_endpoints=276 max_delays_ns=0.833 round_turnaround_cycles=6
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record

   equiv nms_tile 3_3_place: PASS, equivalent (16 s)
   equiv ponderosa_nms 3_3_place: PASS, equivalent (7 s)
   RESET X PASS: rst_n 9 clk and presetn 4 pclk cycles, ready 86 cycles after rst_n
   LATENCY TABLE 406 kept boxes checked against t + 12 + rank x 106, 0 off it
   SCAN PASS: 7128 flops in chains of 1782, 1782, 1782, 1782, at least 1814 bits out of each, 1 clock gates open in shift
   SCAN PASS: 53373 flops in chains of 13314 (inverting), 13314 (inverting), 13314 (inverting), 13315, 120, at least 13347 bits out of each, 15 clock gates open in shift
   slow func: setup 33.22 ps, hold 9.96 ps; into tiles setup 96.17 ps, hold 138.52 ps; out of tiles setup 70.81 ps, hold 82.26 ps; 7 tile SPEFs, 1377 drivers of unloaded nets without parasitics
   fast func: setup 70.98 ps, hold 5.78 ps; into tiles setup 428.23 ps, hold 51.47 ps; out of tiles setup 392.98 ps, hold 32.61 ps; 7 tile SPEFs, 1377 drivers of unloaded nets without parasitics
   flat-timing: PASS, 6 sessions
   nms_tile utilization 73.8% (6295.4 of 8527.0 um2 in 42888 cells, fillers left out), limit 80%: PASS
   nms_tile spares kept: 130 of 130 cells with the spare stage's master, place and orientation, fixed: PASS
   nms_tile spare reach: 27.49 um at the site at (0.891, 0.945) um from 10 complete clusters, limit 30 um: PASS
   nms_tile spare flops clocked: 10 of 10 clusters' flops on a tree, 10 on clk and 0 on pclk (at least 0): PASS
   nms_tile clock slew slow: 47.5 ps at u_area.x_1[2][12]$_DFF_P_/CLK (port 32.5, buffer 47.0, gate 21.4, register 47.5), 0 of 7495 tree pins over 60 ps: PASS
   nms_tile targets: PASS
   ponderosa_nms SLVT 11.5% of 19576 cells, limit 35%: PASS
   ponderosa_nms die area 79,039 um2, limit 90,000 um2: PASS
   ponderosa_nms spares kept: 221 of 221 cells with the spare stage's master, place and orientation, fixed: PASS
   ponderosa_nms spare reach: 28.13 um at the site at (49.437, 169.155) um from 17 complete clusters, limit 30 um: PASS
   ponderosa_nms spare flops clocked: 17 of 17 clusters' flops on a tree, 15 on clk and 2 on pclk (at least 2): PASS
   ponderosa_nms clock slew slow: 52.4 ps at g_bank[3].u_bank.u_memory_gate.u_icg/CLK (port 18.9, buffer 51.5, gate 52.4, register 47.5, macro 41.3), 0 of 56418 tree pins over 60 ps: PASS
   ponderosa_nms targets: PASS

Sign-off's ``bench`` counted 2,286 kept boxes on the RTL and ``gatesim``
9,144 on each netlist at each level, none off the table. The tile's whole
run reads port skew 8.0 ps, ``clk`` insertion 287 ps at its port registers
and clock skew 17.8 ps (slow corner), drop 0.198% on ``VDD`` and 0.188% on
``VSS``; the top's, port skew 14.8 ps on ``clk``, mean arrivals 477 ps
(``clk``) and 91 ps (``pclk``), clock skew 30.1 ps, drop 1.27% (8.9 mV,
``VDD``) and 1.50% (10.5 mV, ``VSS``). Power leaves decap out: the kit
gives the decap cells no Liberty view.

The coverage and mutant checks pass on the items that include the level
above's bench: the tile's lines and branches 99.9% and 99.9%, its mutants
96.7% and 100% (control). Sign-off notes the tile's own bench alone as the
figure that binds at a release: lines 97.2%, branches 96.1%, mutants 96.7%
and control 90.0%, each above its limit. The top's are 98.0%, 96.9%, 90%
and 75%; its eight survivors are release 1.1's (``doc/verification.rst``).

The top's worst setup is ``s_axis_tlast`` to ``s_axis_tready`` at the slow
corner, as in release 1.1, with 28.0 ps less data delay: the top's
synthesis, which reads the tile's new timing view, gives the path one
``AOI21x1`` where release 1.1 had a buffer, an ``OA21x2`` and an inverter
after the input buffer (``setup.rpt`` of both release runs' slow ``func``
sessions).

Views
-----

``make views views-check`` in the same build exited 0 after 10 minutes:

.. code-block:: text

   views-check sdc: PASS, 12 sessions, tolerance 5 ps against sign-off and 0.1 ps between handed-over and committed constraints
   views-check models: PASS, 6 boundary and 12 port comparisons, tolerance 5 ps
   views-check lef: PASS, 2 levels, pins and outline against the routed DEF
   views-check spef: PASS, 2 levels against sign-off's extraction
   ponderosa_nms func slow hold: 251 compared, worst 34.28 ps (model) and 34.23 ps (layout), largest gap -14.98 ps at apb_prdata[8], 8 over 5 ps, 0 of them optimistic
   ponderosa_nms func slow setup: 251 compared, worst 46.33 ps (model) and 46.48 ps (layout), largest gap -7.01 ps at apb_prdata[1], 2 over 5 ps, 0 of them optimistic
   nms_tile func slow hold: 210 compared, worst 53.82 ps (model) and 59.98 ps (layout), largest gap -7.41 ps at kept_start, 1 over 5 ps, 0 of them optimistic

Each corner's Liberty model of a level was written by a laypnr session of
its own (``abstract_slow.log``, ``abstract_typical.log``,
``abstract_fast.log``). The models keep the pessimistic gaps that release
1.1's run read, of the same kinds; none is optimistic (``doc/views.rst``).

Bad inputs
----------

``make checks-bad`` in the same build exited 0 after 12 minutes. With the
spares' base the default, it chose the row floorplan's layout check input
and the four spare inputs beside the others, and every one failed its
check:

.. code-block:: text

   equiv ponderosa_nms bad netlist: PASS, the check fails it as not equivalent (26 s)
   xcheck bad input: PASS, the check fails an RTL with a reset removed
   latency bad input: PASS, the check fails the table with table_a=13
   latency bad input: PASS, the check fails the table with table_l=107
   views bad input, clock arrival 20 ps late: PASS, the check fails it against the committed constraints
   views bad input, fast model at the slow corner: PASS, the check fails it as optimistic
   scan-sim nms_tile cut chain: PASS, the trace fails a cut chain
   scan-sim nms_tile gate test enable tied low: PASS, the shift fails it
   flat-timing bad input, clk period cut to half: PASS, the check fails it on setup
   targets bad limits: PASS, both levels fail the SLVT and clock slew limits, and the top its die area
   layout check bad input, a bank over the wrong tile: PASS, the check fails it
   spare check bad input, nms_tile without cluster 0: PASS, the kept cells and the reach fail
   spare check bad input, ponderosa_nms without cluster 0: PASS, the kept cells and the reach fail
   layout check nms_tile bad input, a spare flop off its chain: PASS, the check fails it
   scan-sim nms_tile bad input, a spare flop off its chain: PASS, the trace fails it
   layout check ponderosa_nms bad input, a spare flop off its chain: PASS, the check fails it
   scan-sim ponderosa_nms bad input, a spare flop off its chain: PASS, the trace fails it
   LAYOUT HASHES FAIL: 29 of 30 files equal to build/checks/layout_hashes_bad.txt, 1 differ, 0 missing, 0 not listed
   check failed: the GDS has no cell ponderosa_nms

The last two are the layout hashes against a copy of ``layout_hashes.txt``
with one hash zeroed and the GDS check given the tile's GDS as the top's,
each failing as it must.

CI
--

CI as it runs (``.ci/run`` in a clean clone of ``e71c289`` with an empty
environment) passed in 16 minutes:

.. code-block:: text

   LAYOUT HASHES PASS: 30 of 30 files equal to runs/layout_hashes.txt

Sign-off found nothing to judge in ``frozen``, ``antenna`` and ``faults``,
and every figure was made on this machine.
