Release 1.3 run: make signoff from a clean checkout
===================================================

This record covers the closing run of release 1.3: ``make signoff`` in a
fresh clone of commit ``7dfe8ce`` with an empty build folder, then the
views of both releases (``make views-check eco-views-check``) and ``make
checks-bad`` on the same build, as ``README.md`` tells a new user. Release
1.3 is a metal-only ECO on release 1.2's routed top (``doc/release_1.3.rst``,
integration notes, Release 1.3). The ECO's first runs, in the main build on
the same base, are summed up at the end.

The run
-------

``make signoff`` exited 0 after 145 minutes. It built
both levels of release 1.2 from the RTL to GDS, ran the tile's whole
sign-off, then the top's beside the own checks of both levels, and wrote
``layout_hashes.txt``; then it built the ECO (the patched RTL's synthesis
and the ECO stage on the top's final database) to GDS, and ran the ECO's
whole sign-off (``ponderosa_nms_eco.full``) beside the ECO's own checks,
which wrote ``layout_hashes_eco.txt``. Both files equal, hash for hash, the ones that the commit carried (32 of
32 and 5 of 5): the base is release 1.2's layouts, and the ECO's files are
those of its first runs in the main build. All three
whole runs wrote their figures with ``--record`` into ``signoff.csv``.

The ECO stage took under a minute. It chose spare cluster 11, the complete
``pclk`` cluster nearest the drivers of the nets that the change reads,
connected 21 pins of seven spare cells and the two read-data port buffers,
and routed the 18 touched nets again with no marker and no antenna fault:

.. code-block:: text

   eco: drivers about (168.4, 196.2) um, spare cluster 11 at 21.3 um
   eco: spare_11_aoi/A1 spare_11_lo -> _10413_
   eco: spare_11_flop/D spare_11_lo -> eco_overflow_next
   eco: spare_11_oai/Y open -> eco_overflow_read_data_3
   eco: output4197/A net4039 -> eco_overflow_read_data_3
   eco: 18 nets rerouted: _02494_ _03413_ _04687_ _04701_ _04710_ _10413_ _10475_ eco_overflow_next eco_overflow_next_low eco_overflow_not_term eco_overflow_read_data_3 eco_overflow_read_data_8 eco_overflow_seen_and_ready net2997 net4039 net4044 spare_11_hi spare_11_lo
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations 0
   nets in markers 0

Results
-------

The tile's and the top's whole runs of release 1.2 gave the same figures as
release 1.2's own release run (``signoff_05_release_1_2.rst``):

.. code-block:: text

   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ponderosa_nms: 30 passed; not applicable: frozen, antenna, faults, record

The ECO's whole run (a selection of its 32 checks), with every figure equal
to those of the ECO's first whole run in the main build:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 109 s
   PASS  crossings    10 of 10 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  bench        16 of 16 items passed, 530 s
   PASS  rtl          6 of 6 items passed, 557 s
   PASS  coverage     3 of 3 items passed, 602 s
   PASS  lvs          7 of 7 items passed, 717 s
   PASS  ir           2 of 2 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 877 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 2558 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 194 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11467 die_area_um2=79039 core_area_um2=13884 cell_area_um2=2737.3 wire_length_um=2.5972e+05 power_mw=258.39 period_ns=0.833 setup_slack_ns=0.04648 hold_slack_ns=0.007826 timed_endpoints=18626 exceptions=14 excepted_endpoints=280 max_delays_ns=0.833 round_turnaround_cycles=6
   SIGNOFF PASS ponderosa_nms_eco: 32 passed; not applicable: antenna, record

The own checks of both releases (release 1.2's first, a selection; every
line of both ends in PASS, or for the ECO's reach in "reported"):

.. code-block:: text

   equiv nms_tile 3_3_place: PASS, equivalent (22 s)
   equiv ponderosa_nms 3_3_place: PASS, equivalent (12 s)
   SCAN PASS: 7128 flops in chains of 1782, 1782, 1782, 1782, at least 1814 bits out of each, 1 clock gates open in shift
   flat-timing: PASS, 6 sessions
   ponderosa_nms spare reach: 28.13 um at the site at (49.437, 169.155) um from 17 complete clusters, limit 30 um: PASS
   ponderosa_nms clock slew slow: 52.4 ps at g_bank[3].u_bank.u_memory_gate.u_icg/CLK (port 18.9, buffer 51.5, gate 52.4, register 47.5, macro 41.3), 0 of 56418 tree pins over 60 ps: PASS

   (the ECO, on its top and the patched sources)
   RESET X PASS: rst_n 9 clk and presetn 4 pclk cycles, ready 86 cycles after rst_n
   LATENCY TABLE 406 kept boxes checked against t + 12 + rank x 106, 0 off it
   LATENCY TABLE 256 kept boxes checked against t + 12 + rank x 106, 0 off it
   equiv ponderosa_nms 1_synth: PASS, equivalent (3 s)
   equiv ponderosa_nms 7_eco: PASS, equivalent (7 s)
   SCAN PASS: 53373 flops in chains of 13314 (inverting), 13314 (inverting), 13314 (inverting), 13315, 120, at least 13347 bits out of each, 15 clock gates open in shift
   slow func: setup 33.22 ps, hold 9.96 ps; into tiles setup 96.17 ps, hold 138.52 ps; out of tiles setup 70.81 ps, hold 82.26 ps; 7 tile SPEFs, 1373 drivers of unloaded nets without parasitics
   fast func: setup 70.98 ps, hold 5.78 ps; into tiles setup 428.23 ps, hold 51.47 ps; out of tiles setup 392.98 ps, hold 32.61 ps; 7 tile SPEFs, 1373 drivers of unloaded nets without parasitics
   flat-timing: PASS, 6 sessions
   metal and via layers that differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
   masks: PASS, no base layer differs (11.7 s)
   ponderosa_nms spares used: 8 cells in 1 cluster
   ponderosa_nms spares left: 213 of 221 cells, 16 complete clusters unused
   ponderosa_nms spare reach: 52.16 um at the site at (149.229, 193.185) um from 16 complete clusters, limit 30 um: reported
   ponderosa_nms spare flops clocked: 17 of 17 clusters' flops on a tree, 15 on clk and 2 on pclk (at least 2): PASS
   ponderosa_nms clock slew slow: 52.4 ps at g_bank[3].u_bank.u_memory_gate.u_icg/CLK (port 18.9, buffer 51.5, gate 52.4, register 47.5, macro 41.3), 0 of 56418 tree pins over 60 ps: PASS

New paths in the ECO's whole run (``timing/func/SS`` and ``timing/func/FF``,
``sta.tsv``):

.. code-block:: text

   slack  max  setup         0.554974  spare_11_flop/D  u_apb.snapshot[26]$_DFFE_PP_/QN    (SS)
   slack  max  output setup  4.200196  apb_prdata[3]    u_apb_reset.u_sync.q$_DFF_P_/QN    (SS)
   slack  max  output setup  4.218017  apb_prdata[8]    u_apb_reset.u_sync.q$_DFF_P_/QN    (SS)
   slack  max  setup         9.286742  spare_11_flop/D  u_apb_reset.u_sync.q$_DFF_P_/QN    (SS)
   slack  min  hold          0.053805  spare_11_flop/D  spare_11_flop/QN                   (FF)
   slack  min  output hold   0.086090  apb_prdata[3]    spare_11_flop/QN                   (FF)
   slack  min  output hold   0.096840  apb_prdata[8]    u_apb.read_select[5]$_DFF_P_/QN    (FF)

.. image:: pictures/ponderosa_nms_eco_change_1_3.png
   :alt: The rerouted nets of the change, highlighted, from spare cluster 11 at the left to the APB read logic and the port buffers in the spine's north rows

Views
-----

``make views-check`` (release 1.2's views) ran beside the ECO's part of
``make signoff`` and passed in 16 minutes; ``make -j 2 views-check
eco-views-check`` then exited 0 after 8 minutes, the base's views already
built. Release 1.3's views (``build/eco/views``) pass the same checks as
release 1.2's, against the ECO's whole run, and the top's LEF equals
release 1.2's:

.. code-block:: text

   views-check sdc: PASS, 12 sessions, tolerance 5 ps against sign-off and 0.1 ps between handed-over and committed constraints
   views-check models: PASS, 6 boundary and 12 port comparisons, tolerance 5 ps
   views-check lef: PASS, 2 levels, pins and outline against the routed DEF
   views-check spef: PASS, 2 levels against sign-off's extraction
   views-check base lef: PASS, ponderosa_nms against the base layout's LEF

Bad inputs
----------

``make checks-bad`` exited 0 after 22 minutes. It ran release 1.2's bad
inputs as in its release run, then the ECO's (``make eco-checks-bad``,
``make eco-views-bad``). Each check failed on its bad input, and the mask
comparison passed the two inputs that it must pass (a selection):

.. code-block:: text

   equiv ponderosa_nms 7_eco with spare_11_nand0.A on spare_11_lo: PASS, the check fails it as not equivalent (4 s)
   equiv ponderosa_nms bad netlist: PASS, the check fails it as not equivalent (3 s)
   scan-sim ponderosa_nms bad input, a spare flop off its chain: PASS, the trace fails it
   spare check bad input, ponderosa_nms without cluster 0: PASS, the kept cells fail and the reach is reported
   LAYOUT HASHES FAIL: 4 of 5 files equal to build/eco/checks/layout_hashes_bad.txt, 1 differ, 0 missing, 0 not listed
   masks bad input, spare_0_aoi moved by one site: PASS, exit 1
   masks bad input, one M2 shape of the top moved: PASS, exit 0
   masks bad input, the base against itself: PASS, exit 0
   views bad input, one pin shape shifted by 10 nm against the base's LEF: PASS, the check fails it

CI
--

``.ci/run`` in a clean clone of ``7dfe8ce`` with an empty environment
passed in 19 minutes: 30 of 30 of release 1.2's layout files equal to
``layout_hashes.txt`` and 5 of 5 of the ECO's equal to
``layout_hashes_eco.txt``, the ECO's design and bench checks (16 of 16
bench items), and ``equiv ponderosa_nms 7_eco: PASS, equivalent (9 s)``.

First runs of the ECO
---------------------

The ECO was first built in the main build, on release 1.2's base from its
release run. A trial whole run of the ECO (``ponderosa_nms_eco.trial1``)
before the bench patch existed failed where it had to: the frozen bench
read ``STATUS`` as ``0000000a`` (``unused bits set``) and ``ID`` as
``4e4d0107``, in RTL, gate-level and mutant runs, and the faults check
then had no passing bench item to turn. It also failed ``crossings``, whose
entry named the RTL register ``u_apb.overflow_seen`` beside the spare flop:
no register of the netlist has that name (review row S4). Every physical
check passed in it: frozen 6 of 6 (no cell added, removed, moved or
resized, 18 nets rerouted), slack, DRC, LVS, IR drop. With the bench patch
and the crossing entry naming ``spare_11_flop`` alone, the next whole run
(``ponderosa_nms_eco.full``, commit ``82a2f7b``'s flow, 47 minutes at 8
threads) gave ``SIGNOFF PASS ponderosa_nms_eco: 32 passed``, with the
figures of this record.

Left unchecked
--------------

* No path missed, so the stage's repair with spare buffers or inverter
  pairs has not been exercised.
* With the spare flop's data input back on its tie, the ECO's equivalence
  gave no answer in 305 s; the bad input in ``make eco-checks-bad`` is a
  read-data gate's input back on its tie.
* Every figure was made on this machine.
