Hand-off views (draft)
======================

Chip integration takes both levels of Ponderosa-NMS as hard macros:
``nms_tile``, placed seven times inside ``ponderosa_nms``, and
``ponderosa_nms`` itself. ``make views`` gathers each level's views from its
routed layout into ``build/views/LEVEL``, and ``make views-check`` times them
against the routed layouts and against sign-off's whole runs. These notes
list the views, say how the constraints are made stand-alone, and give the
comparisons of the run named below.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - GDS of the routed level. The top's GDS contains the tile's layout once
       for each of the seven placements (``gds_check.txt``).
   * - ``LEVEL.lef``
     - abstract with outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own
       corner from the level's constraints without ``set_driving_cell``
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.spef``
     - parasitics of the routed level, one file for every corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - stand-alone constraints of mode ``func`` or ``shift`` at one corner
   * - ``README.txt``
     - what the views hold, the SRAM stand-ins, and the commit and layouts
       that made them
   * - ``ponderosa_nms/latency_table.csv``
     - latency of the kept-box stream

The SRAM macros ``fakeram7_128x64`` and ``fakeregfile_64x64`` have no layout
in the PDK, so their cells in the top's GDS are empty. Only their LEF
abstracts stand in their place, and the memory layouts must be merged into
those cells before the GDS can be checked. Their Liberty views are typical
only and serve all three corners, so every figure below that starts or ends
at an SRAM is an estimate at the slow and fast corners. Their power is the
fixed figure of the integration notes, and power figures that include it are
estimates too.

Stand-alone constraints
-----------------------

The committed constraints count every port budget from the clock arrival at
the register nearest the mean arrival of the built tree, which they get from
the sign-off helper ``at_mean_arrival``. Integration does not have that
helper, so ``scripts/views/standalone_sdc.py`` writes a copy of each
committed SDC in which the arrival is a number. A timing session on the
routed level (``scripts/views/level_timing.tcl``, in sta, one corner a
session as sign-off does) reads the committed SDC and reports the register
and its early and late arrival. The copy adds the late arrival to each
``-max`` input delay and the early one to each ``-min`` input delay, and
takes them off the output delays, which is how OpenSTA applies a reference
pin. It also sets the clocks propagated, since the tree is built.

OpenSTA passes no clock through an ICG whose SE pin is held at 1. In shift
mode that leaves every register behind a clock gate unclocked, and the mean
arrival then comes from the few registers ahead of the gates. The sessions
therefore read the shift constraints with the scan flops' SE pins held
instead of the ``scan_en`` port. The handed-over files keep the port, and
the README tells integration to do the same. The reference of each mode is
then the same, as in sign-off's tables.

.. list-table:: Clock arrival written into the stand-alone constraints (both modes)
   :header-rows: 1

   * - level
     - corner
     - clock
     - register
     - early (ps)
     - late (ps)
   * - nms_tile
     - slow
     - clk
     - ``u_clip.u_bottom.u_intersect.exit_high[13]``
     - 264.1
     - 312.2
   * - nms_tile
     - typical
     - clk
     - ``u_clip.u_left.u_intersect.rotated_x[20]``
     - 186.8
     - 220.4
   * - nms_tile
     - fast
     - clk
     - ``u_clip.u_left.u_select.exit_end[15]``
     - 143.7
     - 168.6
   * - ponderosa_nms
     - slow
     - clk
     - ``g_bank[0].u_bank.box[41]``
     - 496.1
     - 589.4
   * - ponderosa_nms
     - slow
     - pclk
     - ``u_apb.shadow_thresh[3]``
     - 135.5
     - 158.3
   * - ponderosa_nms
     - typical
     - clk
     - ``g_bank[6].u_bank.box[55]``
     - 346.4
     - 409.2
   * - ponderosa_nms
     - typical
     - pclk
     - ``u_apb.thresh[11]``
     - 92.1
     - 107.5
   * - ponderosa_nms
     - fast
     - clk
     - ``g_bank[5].u_bank.wb_score_q[5]``
     - 263.3
     - 309.5
   * - ponderosa_nms
     - fast
     - pclk
     - ``u_apb.kept_limit[2]``
     - 69.0
     - 80.2

Check against sign-off
----------------------

Each level is timed at each mode and corner twice on its routed netlist and
``6_final.spef``, once with the committed and once with the handed-over
constraints, on every endpoint of sign-off's whole run. The check fails when
the two sessions differ by more than 0.1 ps anywhere, when the worst setup
or hold slack differs from sign-off's by more than 5 ps, or when a session
or a sign-off table is missing. The two sessions differ by at most 0.001 ps
in every one of the 12 cases.

.. list-table:: Worst slack, handed-over constraints against sign-off (ps)
   :header-rows: 1

   * - level, mode
     - corner
     - setup here
     - setup sign-off
     - hold here
     - hold sign-off
     - largest port-path gap
   * - nms_tile func
     - slow
     - 35.00
     - 38.35
     - 15.82
     - 16.24
     - -5.69 (``wb_score[5]``)
   * - nms_tile func
     - typical
     - 212.40
     - 215.84
     - 11.19
     - 11.54
     - -4.32
   * - nms_tile func
     - fast
     - 274.92
     - 277.22
     - 6.11
     - 6.36
     - -2.71
   * - nms_tile shift
     - slow
     - 2599.68
     - 2604.29
     - 15.82
     - 16.24
     - -5.69
   * - nms_tile shift
     - typical
     - 2712.40
     - 2715.84
     - 11.19
     - 11.54
     - -4.32
   * - nms_tile shift
     - fast
     - 2774.92
     - 2777.22
     - 6.11
     - 6.36
     - -2.71
   * - ponderosa_nms func
     - slow
     - 47.38
     - 47.38
     - 26.04
     - 25.82
     - -34.24 (scan chain 4)
   * - ponderosa_nms func
     - typical
     - 62.77
     - 62.76
     - 16.53
     - 16.30
     - -20.51
   * - ponderosa_nms func
     - fast
     - 71.27
     - 71.25
     - 10.41
     - 9.99
     - -13.10
   * - ponderosa_nms shift
     - slow
     - 603.84
     - 604.88
     - 26.04
     - 25.82
     - -34.24
   * - ponderosa_nms shift
     - typical
     - 682.62
     - 683.65
     - 16.53
     - 16.30
     - -20.51
   * - ponderosa_nms shift
     - fast
     - 723.75
     - 724.32
     - 10.41
     - 9.99
     - -13.10

Every worst slack is within 4.6 ps of sign-off's. The remaining gaps come
from the parasitics, not from the constraints. Sign-off extracts the layout
afresh with OpenROAD, while ``6_final.spef`` is laypnr's extraction of the
same layout, and the two differ by up to 11.3 ps on internal endpoints of
the tile (``u_frame.tan_2[2]``, slow) that no port budget touches. Two
sessions by hand with sign-off's own parasitics confirm it. The tile at
func, slow, with the committed constraints, gave sign-off's slack on all
14,262 endpoints within 0.001 ps and chose sign-off's reference register.
The top at func, slow, with the handed-over constraints, gave sign-off's
slack within 2.8 ps on every endpoint, and the 34 ps on the scan chain 4 path
from ``scan_in[4]`` to ``u_apb.list_status[10]`` went away. The 2.8 ps that
remain are the difference between the two extractions in the written clock
arrival. Per-endpoint gaps are listed in ``build/views/check_sdc.txt`` and
are not judged, since the committed constraints give the same figures.

Liberty against layout
----------------------

Two comparisons time the Liberty models against netlists with the same
handed-over constraints. At the tile boundary, the top is timed with the
tile's Liberty and flat with the tile's netlist and SPEF (the reading of
``scripts/flat_timing``), in laypnr, which reads the flat design in about
40 s. For each of the 1,470 data pins of the seven tiles the worst setup and
hold path through it is compared. At each level's ports, the level's Liberty
cell in a wrapper with the level's own ports is timed against the routed
level, in sta. Gaps are model minus layout, so a positive gap is optimistic.
The check fails on any optimistic gap over 5 ps, on a missing session and on
a pin that only one side times. The resets of the top are bounded only by a
max-delay exception, which a model cannot hold, so they are listed and not
compared.

.. list-table:: Worst slack, model against layout, func mode (ps)
   :header-rows: 1

   * - comparison
     - corner
     - setup model
     - setup layout
     - hold model
     - hold layout
     - largest gap
   * - tile boundary
     - slow
     - 73.03
     - 114.96
     - 102.45
     - 146.52
     - -113.70
   * - tile boundary
     - typical
     - 282.77
     - 308.06
     - 68.90
     - 84.53
     - -73.82
   * - tile boundary
     - fast
     - 397.03
     - 413.61
     - 37.00
     - 45.78
     - -55.15
   * - tile ports
     - slow
     - 74.48
     - 99.68
     - 40.93
     - 56.32
     - -80.21
   * - tile ports
     - typical
     - 199.96
     - 212.40
     - 20.98
     - 29.89
     - -49.13
   * - tile ports
     - fast
     - 264.98
     - 274.92
     - 9.18
     - 15.94
     - -34.64
   * - top ports
     - slow
     - -37.47
     - 47.38
     - -7.40
     - 34.84
     - -227.89
   * - top ports
     - typical
     - 60.14
     - 62.77
     - -18.95
     - 23.90
     - -149.47
   * - top ports
     - fast
     - 69.17
     - 71.27
     - -8.74
     - 17.84
     - -108.48

No model is optimistic anywhere, but both are far too pessimistic. The top's
model shows setup and hold misses (down to -37.5 ps at ``s_axis_tdata[75]``)
that the routed top does not have, so an integration on these models would
chase violations that are not there. Shift mode gives the same hold figures
and setup figures offset by the longer period.

The cause is the abstract step. laypnr sources the flow's layout hook
(``tools/hooks/layout.tcl``) in every session of the make flow, and that
hook turns on ``set_signoff_aim``, which puts coupling and sign-off factors
on top of the derates. ``write_timing_model`` then writes those factors into
every arc, while sign-off and integration time the models by their tables
alone. We reproduced the tile's slow model byte for byte in a scratch
session with the hook, and wrote a second one with ``set_signoff_aim -off``
after ``read_sdc``. The second brings the comparisons within a few ps.

.. list-table:: The same comparisons at slow, func, with models written without the aim (ps)
   :header-rows: 1

   * - comparison
     - setup model
     - setup layout
     - largest setup gap
     - hold model
     - hold layout
     - largest hold gap
   * - tile boundary
     - 113.81
     - 114.96
     - -1.58
     - 145.83
     - 146.52
     - -0.93
   * - tile ports
     - 100.57
     - 99.68
     - -1.78
     - 55.18
     - 56.32
     - -6.97 (``kept_start``)
   * - top ports
     - 47.21
     - 47.38
     - -6.56 (``m_kept_data[62]``)
     - 34.88
     - 34.84
     - -13.33 (``apb_pwdata[15]``)

With the aim off, the tile's model is at most 0.9 ps optimistic
(``kept_box[27]`` setup, within the tolerance). The top's model stays up to
13.3 ps pessimistic on 106 ports at setup and 81 at hold, mostly the
kept-box outputs and the box inputs, and is never optimistic. We did not
isolate that remainder. One candidate is the clock pin's transition, which
is 0 ps where the model is written and about 30 ps behind the driving cell
in the wrapper. The tile's models feed the top's own layout, whose tree was
built to them, so the fix must be rerun from the tile's abstract up.

The tables below list, side by side, the pins of the worst 20 paths of each
side at the binding corners of the run in use (aim on). The full lists for
every mode and corner are in ``build/views/check_models.txt``.

Tile boundary, setup at slow (func)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - model (ps)
     - flat (ps)
     - gap (ps)
     - worst flat path
   * - ``g_tile[5].u_tile/max_slot[1]``
     - 73.03
     - 114.96
     - -41.93
     - ``g_tile[5].u_tile/max_slot[1]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[2].u_tile/max_slot[1]``
     - 76.61
     - 117.09
     - -40.48
     - ``g_tile[2].u_tile/max_slot[1]$_SDFFE_PP0P_/QN -> u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[4].u_tile/max_slot[1]``
     - 80.84
     - 121.63
     - -40.78
     - ``g_tile[4].u_tile/max_slot[1]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[2].u_tile/max_slot[0]``
     - 105.24
     - 126.95
     - -21.71
     - ``g_tile[2].u_tile/max_slot[0]$_SDFFE_PP0P_/QN -> u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[4].u_tile/max_slot[0]``
     - 108.49
     - 128.59
     - -20.10
     - ``g_tile[4].u_tile/max_slot[0]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[4].u_tile/max_slot[3]``
     - 105.59
     - 137.69
     - -32.10
     - ``g_tile[4].u_tile/max_slot[3]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[5].u_tile/max_slot[0]``
     - 116.03
     - 139.91
     - -23.88
     - ``g_tile[5].u_tile/max_slot[0]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[0].u_tile/max_slot[3]``
     - 108.49
     - 142.03
     - -33.53
     - ``g_tile[0].u_tile/max_slot[3]$_SDFFE_PP0P_/QN -> u_reselect.g_column[0].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[4].u_tile/max_slot[2]``
     - 120.67
     - 143.74
     - -23.07
     - ``g_tile[4].u_tile/max_slot[2]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[0].u_tile/max_slot[1]``
     - 106.77
     - 147.45
     - -40.68
     - ``g_tile[0].u_tile/max_slot[1]$_SDFFE_PP0P_/QN -> u_reselect.g_column[0].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[5].u_tile/max_slot[3]``
     - 115.61
     - 147.90
     - -32.29
     - ``g_tile[5].u_tile/max_slot[3]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[3].u_tile/max_slot[0]``
     - 130.96
     - 152.86
     - -21.90
     - ``g_tile[3].u_tile/max_slot[0]$_SDFFE_PP0P_/QN -> u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[0].u_tile/max_slot[0]``
     - 133.14
     - 154.82
     - -21.68
     - ``g_tile[0].u_tile/max_slot[0]$_SDFFE_PP0P_/QN -> u_reselect.g_column[0].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[2].u_tile/max_slot[2]``
     - 138.87
     - 159.69
     - -20.82
     - ``g_tile[2].u_tile/max_slot[2]$_SDFFE_PP0P_/QN -> u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[2].u_tile/max_slot[3]``
     - 127.06
     - 160.48
     - -33.42
     - ``g_tile[2].u_tile/max_slot[3]$_SDFFE_PP0P_/QN -> u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[2].u_tile/max_slot[5]``
     - 125.17
     - 160.86
     - -35.69
     - ``g_tile[2].u_tile/max_slot[5]$_SDFFE_PP0P_/QN -> u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[3].u_tile/max_slot[1]``
     - 120.90
     - 161.79
     - -40.89
     - ``g_tile[3].u_tile/max_slot[1]$_SDFFE_PP0P_/QN -> u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[4].u_tile/max_slot[5]``
     - 128.10
     - 162.39
     - -34.30
     - ``g_tile[4].u_tile/max_slot[5]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[5].u_tile/max_slot[2]``
     - 140.48
     - 163.30
     - -22.83
     - ``g_tile[5].u_tile/max_slot[2]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[0].u_tile/max_slot[5]``
     - 130.61
     - 166.42
     - -35.81
     - ``g_tile[0].u_tile/max_slot[5]$_SDFFE_PP0P_/QN -> u_reselect.g_column[0].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[5].u_tile/max_score[0]``
     - 133.01
     - 174.14
     - -41.13
     - ``g_tile[5].u_tile/max_score[0]$_SDFFE_PP0P_/QN -> u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D``
   * - ``g_tile[3].u_tile/scan_out[0]``
     - 126.33
     - 205.97
     - -79.63
     - ``g_tile[3].u_tile/cand_box_q[53]$_DFF_P_/QN -> g_tile[4].u_tile/cand_box_q[6]$_DFF_P_/SI``
   * - ``g_tile[4].u_tile/scan_in[0]``
     - 126.33
     - 205.97
     - -79.63
     - ``g_tile[3].u_tile/cand_box_q[53]$_DFF_P_/QN -> g_tile[4].u_tile/cand_box_q[6]$_DFF_P_/SI``

Tile boundary, hold at fast (func)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - model (ps)
     - flat (ps)
     - gap (ps)
     - worst flat path
   * - ``g_tile[4].u_tile/cand_box[32]``
     - 38.32
     - 45.78
     - -7.46
     - ``g_bank[4].u_bank.box[32]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[32]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[56]``
     - 37.81
     - 45.90
     - -8.09
     - ``g_bank[4].u_bank.box[56]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[56]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[30]``
     - 39.06
     - 46.13
     - -7.07
     - ``g_bank[4].u_bank.box[30]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[30]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[34]``
     - 37.00
     - 46.31
     - -9.32
     - ``g_bank[4].u_bank.box[34]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[34]$_DFF_P_/D``
   * - ``g_tile[0].u_tile/cand_box[56]``
     - 41.68
     - 49.39
     - -7.71
     - ``g_bank[0].u_bank.box[56]$_DFFE_PP_/QN -> g_tile[0].u_tile/cand_box_q[56]$_DFF_P_/D``
   * - ``g_tile[5].u_tile/cand_box[55]``
     - 45.18
     - 52.26
     - -7.08
     - ``g_bank[5].u_bank.box[55]$_DFFE_PP_/QN -> g_tile[5].u_tile/cand_box_q[55]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[41]``
     - 43.23
     - 52.36
     - -9.13
     - ``g_bank[4].u_bank.box[41]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[41]$_DFF_P_/D``
   * - ``g_tile[5].u_tile/cand_box[32]``
     - 45.33
     - 52.43
     - -7.10
     - ``g_bank[5].u_bank.box[32]$_DFFE_PP_/QN -> g_tile[5].u_tile/cand_box_q[32]$_DFF_P_/D``
   * - ``g_tile[5].u_tile/cand_box[56]``
     - 45.12
     - 52.80
     - -7.69
     - ``g_bank[5].u_bank.box[56]$_DFFE_PP_/QN -> g_tile[5].u_tile/cand_box_q[56]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[53]``
     - 40.17
     - 53.02
     - -12.84
     - ``g_bank[4].u_bank.box[53]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[53]$_DFF_P_/D``
   * - ``g_tile[6].u_tile/cand_box[52]``
     - 49.25
     - 54.26
     - -5.01
     - ``g_bank[6].u_bank.box[52]$_DFFE_PP_/QN -> g_tile[6].u_tile/cand_box_q[52]$_DFF_P_/D``
   * - ``g_tile[5].u_tile/cand_box[2]``
     - 43.51
     - 54.32
     - -10.82
     - ``g_bank[5].u_bank.box[2]$_DFFE_PP_/QN -> g_tile[5].u_tile/cand_box_q[2]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[31]``
     - 47.40
     - 55.13
     - -7.73
     - ``g_bank[4].u_bank.box[31]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[31]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[46]``
     - 41.78
     - 55.18
     - -13.40
     - ``g_bank[4].u_bank.box[46]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[46]$_DFF_P_/D``
   * - ``g_tile[6].u_tile/cand_score[0]``
     - 43.81
     - 55.73
     - -11.93
     - ``g_bank[6].u_bank.cand_score[0]$_DFFE_PP_/QN -> g_tile[6].u_tile/cand_score_q[0]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[55]``
     - 48.59
     - 55.98
     - -7.39
     - ``g_bank[4].u_bank.box[55]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[55]$_DFF_P_/D``
   * - ``g_tile[5].u_tile/cand_box[40]``
     - 46.45
     - 56.10
     - -9.65
     - ``g_bank[5].u_bank.box[40]$_DFFE_PP_/QN -> g_tile[5].u_tile/cand_box_q[40]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[54]``
     - 48.24
     - 56.15
     - -7.91
     - ``g_bank[4].u_bank.box[54]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[54]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[43]``
     - 46.95
     - 56.44
     - -9.49
     - ``g_bank[4].u_bank.box[43]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[43]$_DFF_P_/D``
   * - ``g_tile[6].u_tile/cand_score[6]``
     - 48.00
     - 57.05
     - -9.05
     - ``g_bank[6].u_bank.cand_score[6]$_DFFE_PP_/QN -> g_tile[6].u_tile/cand_score_q[6]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[44]``
     - 41.50
     - 57.09
     - -15.59
     - ``g_bank[4].u_bank.box[44]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[44]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[57]``
     - 46.00
     - 58.62
     - -12.62
     - ``g_bank[4].u_bank.box[57]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[57]$_DFF_P_/D``
   * - ``g_tile[6].u_tile/cand_score[1]``
     - 44.40
     - 58.88
     - -14.48
     - ``g_bank[6].u_bank.cand_score[1]$_DFFE_PP_/QN -> g_tile[6].u_tile/cand_score_q[1]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[45]``
     - 44.21
     - 60.03
     - -15.82
     - ``g_bank[4].u_bank.box[45]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[45]$_DFF_P_/D``
   * - ``g_tile[4].u_tile/cand_box[15]``
     - 45.87
     - 63.29
     - -17.42
     - ``g_bank[4].u_bank.box[15]$_DFFE_PP_/QN -> g_tile[4].u_tile/cand_box_q[15]$_DFF_P_/D``

Top ports, setup at slow (func)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - model (ps)
     - layout (ps)
     - gap (ps)
     - worst layout path
   * - ``s_axis_tlast``
     - -10.24
     - 47.38
     - -57.62
     - ``s_axis_tlast -> s_axis_tready``
   * - ``s_axis_tready``
     - 43.77
     - 47.38
     - -3.60
     - ``s_axis_tlast -> s_axis_tready``
   * - ``s_axis_tdata[65]``
     - -13.43
     - 85.65
     - -99.08
     - ``s_axis_tdata[65] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[75]``
     - -37.47
     - 87.77
     - -125.23
     - ``s_axis_tdata[75] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[69]``
     - -15.10
     - 89.18
     - -104.28
     - ``s_axis_tdata[69] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[79]``
     - -7.09
     - 89.70
     - -96.79
     - ``s_axis_tdata[79] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[67]``
     - -22.23
     - 91.08
     - -113.31
     - ``s_axis_tdata[67] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[70]``
     - -13.64
     - 96.08
     - -109.72
     - ``s_axis_tdata[70] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[71]``
     - -19.00
     - 96.21
     - -115.21
     - ``s_axis_tdata[71] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tvalid``
     - 2.58
     - 96.58
     - -94.01
     - ``s_axis_tvalid -> u_loader.beat_score[2]$_DFFE_PP_/D``
   * - ``s_axis_tdata[72]``
     - -10.77
     - 97.23
     - -108.00
     - ``s_axis_tdata[72] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[66]``
     - -14.07
     - 98.41
     - -112.48
     - ``s_axis_tdata[66] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[78]``
     - -19.15
     - 98.72
     - -117.87
     - ``s_axis_tdata[78] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[74]``
     - -14.00
     - 101.84
     - -115.84
     - ``s_axis_tdata[74] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[73]``
     - -11.15
     - 104.39
     - -115.54
     - ``s_axis_tdata[73] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``scan_in[3]``
     - 21.45
     - 104.46
     - -83.02
     - ``scan_in[3] -> scan_entry[3]$_DFF_P_/D``
   * - ``s_axis_tdata[68]``
     - 2.68
     - 105.03
     - -102.36
     - ``s_axis_tdata[68] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[76]``
     - 8.08
     - 108.69
     - -100.61
     - ``s_axis_tdata[76] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[64]``
     - 9.66
     - 113.11
     - -103.45
     - ``s_axis_tdata[64] -> u_loader.beat_survives$_DFFE_PP_/D``
   * - ``s_axis_tdata[77]``
     - 15.92
     - 123.37
     - -107.45
     - ``s_axis_tdata[77] -> u_loader.beat_survives$_DFFE_PP_/D``

Top ports, hold at fast (func)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - model (ps)
     - layout (ps)
     - gap (ps)
     - worst layout path
   * - ``s_axis_tlast``
     - -0.20
     - 17.84
     - -18.04
     - ``s_axis_tlast -> s_axis_tready``
   * - ``s_axis_tready``
     - 9.56
     - 17.84
     - -8.28
     - ``s_axis_tlast -> s_axis_tready``
   * - ``s_axis_tdata[0]``
     - -8.74
     - 21.88
     - -30.62
     - ``s_axis_tdata[0] -> u_loader.beat_box[0]$_DFFE_PP_/D``
   * - ``s_axis_tdata[9]``
     - -4.60
     - 23.09
     - -27.68
     - ``s_axis_tdata[9] -> u_loader.beat_box[9]$_DFFE_PP_/D``
   * - ``s_axis_tdata[62]``
     - -2.78
     - 25.52
     - -28.30
     - ``s_axis_tdata[62] -> u_loader.beat_box[62]$_DFFE_PP_/D``
   * - ``s_axis_tdata[13]``
     - -1.63
     - 25.77
     - -27.40
     - ``s_axis_tdata[13] -> u_loader.beat_box[13]$_DFFE_PP_/D``
   * - ``s_axis_tdata[22]``
     - -2.92
     - 25.82
     - -28.74
     - ``s_axis_tdata[22] -> u_loader.beat_box[22]$_DFFE_PP_/D``
   * - ``s_axis_tdata[46]``
     - -7.40
     - 26.82
     - -34.22
     - ``s_axis_tdata[46] -> u_loader.beat_box[46]$_DFFE_PP_/D``
   * - ``s_axis_tdata[54]``
     - -5.70
     - 26.91
     - -32.61
     - ``s_axis_tdata[54] -> u_loader.beat_box[54]$_DFFE_PP_/D``
   * - ``s_axis_tdata[43]``
     - -6.11
     - 27.05
     - -33.16
     - ``s_axis_tdata[43] -> u_loader.beat_box[43]$_DFFE_PP_/D``
   * - ``s_axis_tdata[55]``
     - -4.96
     - 27.18
     - -32.14
     - ``s_axis_tdata[55] -> u_loader.beat_box[55]$_DFFE_PP_/D``
   * - ``s_axis_tdata[26]``
     - -2.08
     - 27.23
     - -29.31
     - ``s_axis_tdata[26] -> u_loader.beat_box[26]$_DFFE_PP_/D``
   * - ``s_axis_tdata[23]``
     - -0.31
     - 28.18
     - -28.48
     - ``s_axis_tdata[23] -> u_loader.beat_box[23]$_DFFE_PP_/D``
   * - ``s_axis_tdata[29]``
     - -0.97
     - 28.37
     - -29.34
     - ``s_axis_tdata[29] -> u_loader.beat_box[29]$_DFFE_PP_/D``
   * - ``s_axis_tdata[24]``
     - 0.09
     - 28.59
     - -28.50
     - ``s_axis_tdata[24] -> u_loader.beat_box[24]$_DFFE_PP_/D``
   * - ``s_axis_tdata[33]``
     - -0.50
     - 28.74
     - -29.25
     - ``s_axis_tdata[33] -> u_loader.beat_box[33]$_DFFE_PP_/D``
   * - ``s_axis_tdata[18]``
     - -0.24
     - 28.81
     - -29.05
     - ``s_axis_tdata[18] -> u_loader.beat_box[18]$_DFFE_PP_/D``
   * - ``s_axis_tdata[6]``
     - -0.86
     - 29.45
     - -30.31
     - ``s_axis_tdata[6] -> u_loader.beat_box[6]$_DFFE_PP_/D``
   * - ``s_axis_tdata[19]``
     - 2.13
     - 30.21
     - -28.08
     - ``s_axis_tdata[19] -> u_loader.beat_box[19]$_DFFE_PP_/D``
   * - ``s_axis_tdata[17]``
     - 3.71
     - 30.67
     - -26.95
     - ``s_axis_tdata[17] -> u_loader.beat_box[17]$_DFFE_PP_/D``
   * - ``s_axis_tdata[64]``
     - -1.72
     - 31.58
     - -33.30
     - ``s_axis_tdata[64] -> u_loader.beat_score[0]$_DFFE_PP_/D``
   * - ``s_axis_tdata[36]``
     - -1.17
     - 31.82
     - -32.98
     - ``s_axis_tdata[36] -> u_loader.beat_box[36]$_DFFE_PP_/D``
   * - ``s_axis_tvalid``
     - -6.06
     - 40.45
     - -46.52
     - ``s_axis_tvalid -> u_loader.beat_box[28]$_DFFE_PP_/D``
   * - ``s_axis_tdata[73]``
     - -1.65
     - 41.04
     - -42.69
     - ``s_axis_tdata[73] -> u_loader.beat_score[9]$_DFFE_PP_/D``
   * - ``s_axis_tdata[71]``
     - -0.30
     - 42.44
     - -42.74
     - ``s_axis_tdata[71] -> u_loader.beat_survives$_DFFE_PP_/D``

Paths that start or end at an SRAM are marked as estimates at the slow and
fast corners. None of the rows above does. The report marks 40 such rows in
func mode (9 setup and 1 hold at slow, 6 setup and 24 hold at fast), all of
them tile outputs (``max_slot``) whose worst path on one side ends at a geometry RAM's
address pin, with gaps of the same kind as their neighbours.

Targets and run times
---------------------

.. list-table::
   :header-rows: 1

   * - target
     - does
     - time (3 threads)
   * - ``make views``
     - copies the views, 12 sta sessions for the references (tile 75 to
       82 s, top 39 to 52 s, three at a time), the GDS check
     - 4 min 9 s
   * - ``make views-check``
     - 24 sta sessions on sign-off's endpoints (tile 2 to 3 min, top 1 to
       2 min), 12 wrapper sessions (about 15 s), 12 laypnr boundary
       sessions (flat 28 to 41 s, model 4 to 6 s), both comparisons
     - 17 min 38 s
   * - ``make views-bad``
     - each comparison once on a bad input
     - 2 min 29 s

``make views-bad`` resolves the tile's func constraints at slow with a
clock arrival 20 ps late, which the check fails against the committed
constraints (20.0 ps at ``kept_box_q[15]``), runs the comparison without a
sign-off table, which fails as missing, and times the tile's fast model at
the slow corner, which fails as optimistic. All three were seen to fail.

Run
---

The figures come from commit b791719 of the views scripts on the current
layouts, ``nms_tile`` 6_final of 2026-12-24 21:31 UTC and ``ponderosa_nms``
6_final of 2026-12-25 01:36 UTC, against sign-off's whole runs of those
layouts, ``build/signoff/nms_tile.full`` and
``build/signoff/ponderosa_nms.full``. The models in the tables are those of
the flow's abstract step, and the three rows without the aim come from
scratch sessions that are not part of the flow. The shift-mode figures of the
first check run, before the SE pins were held in place of the port, were
discarded. Power was not compared, and no view was read by a tool other
than sta, openroad's sign-off and laypnr.
