Release 1.0 run: make signoff from a clean checkout
===================================================

This record covers the closing run of release 1.0: ``make signoff`` in a
fresh clone with an empty build folder, then ``make views views-check`` and
``make checks-bad`` on the same build, as ``README.md`` tells a new user.
The layout changes since the first closing run (port buffers at the top's
pins, OpenROAD's extraction in the flow) are in
``top_07_port_buffers_and_extraction.rst``.

The run, in two parts
---------------------

``make signoff`` ran in a fresh clone of commit ``ffe101c`` and stopped
after 78 minutes with exit 2:

* It built both levels to GDS and ran the tile's whole sign-off: SIGNOFF
  PASS, 27 checks, with the same figures as the first closing run, since the
  tile's layout is unchanged (below).
* Beside the top's whole run, the project's own checks ran first, and
  ``make targets`` failed the top: its final layout check allowed only the
  clock pins' buffers in the clock station, which now also holds the north
  pins' buffers (65) and the repair buffers on their nets (49). make then
  stopped before it started the top's whole run.

Commit ``527c33a`` lets the check pass the north pins' buffers and repair
buffers and nothing else (it fails on a DEF with one logic cell moved into
the station). In the same clone, updated to ``527c33a``, make found every
layout up to date (the keys are by content, and no flow input changed), and
the last phase of ``make signoff`` ran as the Makefile writes it::

   make -j 2 top-signoff own-checks

The tile's whole run from the first part stands for ``527c33a``: its
layout, views and constraints are the same files. ``make test`` on
``527c33a`` compares the layouts that it builds with ``layout_hashes.txt``,
which this run wrote.

Results
-------

.. code-block:: text

   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8930.8 core_area_um2=8526.7 cell_area_um2=6234 wire_length_um=1.6423e+05 power_mw=22.151 period_ns=0.833 setup_slack_ns=0.034992 hold_slack_ns=0.006779 timed_endpoints=28524 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 747 s
   PASS  lvs          7 of 7 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  mutants      2 of 2 items passed, 2841 s
   PASS  drc          3 of 3 items passed, 3782 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11464 die_area_um2=95121 core_area_um2=94646 cell_area_um2=3226.1 wire_length_um=2.7366e+05 power_mw=257.99 period_ns=0.833 setup_slack_ns=0.017657 hold_slack_ns=0.00638 timed_endpoints=18590 exceptions=14 excepted_endpoints=276 max_delays_ns=0.833 round_turnaround_cycles=6
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record

The top's whole run took 64 minutes, most of it in ``drc`` and
``mutants``; the tile's, 42 minutes. Both wrote their figures to
``signoff.csv`` (``--record``); the tile's are those of the first closing
run.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack (ps)
     - path
   * - ``nms_tile``
     - setup, SS
     - +35.0
     - as in the first closing run (same layout)
   * - ``nms_tile``
     - hold, FF
     - +6.8
     - as in the first closing run
   * - ``ponderosa_nms``
     - setup, SS
     - +17.7
     - ``s_axis_tlast`` to ``s_axis_tready``, the handshake path
   * - ``ponderosa_nms``
     - hold, FF
     - +6.4
     - ``u_reselect.kept_box[3]`` to ``u_loader.rank0_box[10]/SI``, a scan
       shift path
   * - flat, both netlists
     - setup, SS
     - +16.1
     - ``u_output.m_kept_data[55]`` to ``m_kept_data[55]``; flat timing
       takes the output budget from a register inside a tile, where the top
       alone takes it from its own
   * - flat, both netlists
     - hold, FF
     - +6.4
     - as the top's own

Other figures of the top's run: port skew 13.0 ps on ``clk`` (at most
41.65) and 0.8 ps on ``pclk``; mean clock arrival at the port registers
528 ps (``clk``) and 111 ps (``pclk``) at SS; clock skew 23.0 ps; static
drop 1.49% on ``VDD`` (10.4 mV) and 1.04% on ``VSS``; 25,532 placed cells;
power 258.0 mW, of which 248.1 mW in the tiles and SRAM macros (estimates);
coverage 98.0% of lines and 96.9% of branches; mutants 90% and 75% of the
control mutants caught; DRC 0.

Own checks
----------

From both parts of the run (``make signoff`` at ``ffe101c`` ran every own
check but the layout hashes; the rerun at ``527c33a`` ran them all again,
remaking only what its inputs had changed):

.. code-block:: text

   equiv nms_tile 1_synth: PASS, equivalent (25 s)
   equiv nms_tile 3_3_place: PASS, equivalent (25 s)
   equiv ponderosa_nms 1_synth: PASS, equivalent (4 s)
   equiv ponderosa_nms 3_3_place: PASS, equivalent (9 s)
   RESET X PASS: rst_n 9 clk and presetn 4 pclk cycles, ready 86 cycles after rst_n
   latency workload: PASS, simulator exit 0 (4 s)
   latency full: PASS, simulator exit 0 (3 s)
   SCAN PASS: 7118 flops in chains of 1779 (inverting), 1780, 1779 (inverting), 1780, at least 1812 bits out of each, 1 clock gates open in shift
   SCAN PASS: 53286 flops in chains of 13289, 13297, 13289, 13297, 118, at least 13329 bits out of each, 15 clock gates open in shift
   slow func: setup 16.11 ps, hold 13.19 ps; into tiles setup 93.91 ps, hold 142.56 ps; out of tiles setup 93.91 ps, hold 114.99 ps
   fast func: setup 53.97 ps, hold 6.38 ps; into tiles setup 442.27 ps, hold 70.51 ps; out of tiles setup 429.76 ps, hold 35.45 ps
   flat-timing: PASS, 6 sessions
   ponderosa_nms SLVT 13.1% of 25532 cells, limit 35%: PASS
   ponderosa_nms clock slew slow: 52.3 ps at clkbuf_g_bank_3__u_bank_u_score_ram_u_macro/Y (port 19.0, buffer 52.3, gate 41.4, register 47.5, macro 43.0), 0 of 56623 tree pins over 60 ps: PASS
   ponderosa_nms targets: PASS
   nms_tile targets: PASS
   layout hashes: 32 files written to runs/layout_hashes.txt

Flat timing now reads each tile with the tile's SPEF from OpenROAD, so
inside the tiles it agrees with the tile's own run, where the first closing
run read setup 4.3 ps lower there.

Views
-----

``make views views-check`` after the run, exit 0 in 3 minutes:

.. code-block:: text

   views-check sdc: PASS, 12 sessions, tolerance 5 ps against sign-off and 0.1 ps between handed-over and committed constraints
   views-check models: PASS, 6 boundary and 12 port comparisons, tolerance 5 ps
   views-check lef: PASS, 2 levels, pins and outline against the routed DEF
   views-check spef: PASS, 2 levels against sign-off's extraction

The reports equal those of the scratch build of
``top_07_port_buffers_and_extraction.rst`` line for line; ``doc/views.rst``
gives their figures.

Bad inputs
----------

``make checks-bad`` on the release build, exit 0 in 13 minutes. Each of the
project's own checks failed its bad input:

.. code-block:: text

   equiv ponderosa_nms bad netlist: PASS, the check fails it as not equivalent (16 s)
   xcheck bad input: PASS, the check fails an RTL with a reset removed
   latency bad input: PASS, the check fails the table with table_a=13
   latency bad input: PASS, the check fails the table with table_l=107
   views bad input, clock arrival 20 ps late: PASS, the check fails it against the committed constraints
   views bad input, sign-off table missing: PASS, the check fails it
   views bad input, fast model at the slow corner: PASS, the check fails it as optimistic
   views bad input, one pin shape shifted by 10 nm in the LEF: PASS, the check fails it
   views bad input, one net's capacitance 1% high in the SPEF: PASS, the check fails it
   scan-sim nms_tile cut chain: PASS, the trace fails a cut chain
   scan-sim nms_tile gate test enable tied low: PASS, the shift fails it
   flat-timing bad input, clk period cut to half: PASS, the check fails it on setup
   flat-timing bad input, tile SPEF of one net: PASS, the annotation fails it
   targets bad limits: PASS, both levels fail the SLVT and clock slew limits
   LAYOUT HASHES FAIL: 29 of 30 files equal to build/checks/layout_hashes_bad.txt, 1 differ, 0 missing, 0 not listed
   check failed: the GDS has no cell ponderosa_nms

The last two are the layout-hash check on a list with one hash zeroed and
the GDS check on the tile's GDS given as the top's, both expected to fail.
The station rule of the top's layout check came after this run; ``make
checks-bad`` now also runs ``station-bad`` of ``scripts/targets/targets.mk``,
which moves one logic cell of the final DEF into the station. On the release
build it printed::

   check failed: _12553_ (OR2x2_ASAP7_75t_R) in the clock station is not a clock pin's buffer, a north pin's buffer, an end cap or a filler
   layout check bad input, a logic cell in the clock station: PASS, the check fails it

CI
--

``.ci/run`` in a clean clone of ``880d98c`` (records on top of ``527c33a``)
with an empty environment passed in 22 minutes::

   LAYOUT HASHES PASS: 30 of 30 files equal to runs/layout_hashes.txt

That build ran at another time than the release run, so its SPEFs carry
another ``*DATE`` line, which the hashes leave out.

Not run
-------

* A second ``make signoff`` from a clean checkout of ``527c33a`` in one
  piece. The split run above builds the same files: make remade nothing of
  the layouts after the update, and the layout hashes that the run wrote
  match the build.
