Top 6: the flow's timing of the port budgets
=============================================

The top's SDCs count every port budget from the mean clock arrival at the
registers through sign-off's ``at_mean_arrival``: behind the tree, each
budget is timed against the register nearest the mean (the reference pin).
The stages behind the tree read the SDC again with the tree built and load
the slow and the fast corner together. The flow's own slack of the routed
top read far below sign-off's on the same layout (setup -70.0 ps against
+47.4 ps, hold -70.2 ps against +10.0 ps on top 5b), so its repairs worked
on paths that sign-off does not find failing. This record separates the causes of that gap, mends
the one that lies in the port budgets, and rebuilds the top from its tree
stage with the change.

Comparison
----------

``scripts/flow_timing`` times a routed level as the final stage does: one
laypnr session for each mode, with the level's tree constraints, both
corners and the flow's own SPEF, and every endpoint's slack at each corner.
``compare.py`` puts each mode's worst endpoints beside those of a sign-off
run of the same layout, setup at the slow corner (SS) and hold at the fast
one (FF), and fails when a report is missing, cut short or unreadable. A
second session with ``FLOW_AIM=off`` times the same layout without the
timer's own factors on data, to tell their share of a gap::

   make -f scripts/flow_timing/flow_timing.mk LEVEL=top compare SIGNOFF_RUN=build/signoff/ponderosa_nms.full
   make -f scripts/flow_timing/flow_timing.mk LEVEL=top compare FLOW_AIM=off SIGNOFF_RUN=...

The flow itself reads only the func SDC, with the scan enable left free. The
shift sessions read the shift SDC for the comparison alone.

Causes
------

* Output budgets. Sign-off takes the reference register's late clock
  arrival for an output's setup check and its early arrival for hold. Our
  timer takes the other edge at that end. ``s_axis_tready``, whose path
  from ``s_axis_tlast`` meets the reference register at both ends, read the
  register's whole early to late spread short: 94.5 ps at the slow corner
  and 46.9 ps at the fast one on top 5b. The outputs that registers drive
  read less short, 13 to 36 ps at setup and 12 to 17 ps at hold in the
  table below. ``s_axis_tready`` is the worst setup endpoint of sign-off.
* Input budgets. Our timer starts an input's setup path at the reference
  register's late arrival and its hold path at the early one, as sign-off
  does. Paths from the inputs agree within 3 ps once the timer's own factors
  are off.
* The timer's own factors. The layout hook sets ``set_signoff_aim``, which
  here reads ``-share 1.04 -early 1 -coupling 2 -stacks 1``. Its crosstalk
  model (``-coupling 2``) slows late data and hastens early data, which
  sign-off does not count. It reads setup 80 to 160 ps worse than sign-off
  on the worst endpoints, ports and registers alike, and hold 5 to 50 ps
  worse. With ``-placed`` (no crosstalk, share 1) two of these endpoints
  read as they do with the factors off.
* The reference register chosen. The flow picks one register for both
  corners, when the SDC is read at the start of a stage, and sign-off one
  for each corner. On top 5b sign-off's registers arrive within 0.8 ps
  (slow, late) and 1.3 ps (fast, early) of the flow's.
* Clock ports carry no input or output delay in either reading, and both
  give them the same driving cell.

Fix
---

``flow/top/tree_constraints.tcl`` records the output delays that the SDC
sets with a reference pin as the SDC is read, and sets them again as plain
numbers: the SDC's value less the reference register's latest late arrival
over the loaded corners for ``-max``, less its earliest early arrival for
``-min``. It sets them again after every ``estimate_parasitics`` and
``read_spef``, so they follow the wires, and only when an arrival has moved.
Inputs keep their reference pin. With two corners in one session, the fast
corner's setup and the slow corner's hold read the outputs optimistically
(``s_axis_tready`` +350 ps fast setup in the flow against +71.3 ps in
sign-off). Sign-off finds more slack there than at the binding corner on
every output of top 5b, so the repairs lose nothing that sign-off checks.
The SDCs are unchanged.

Top 5b, timing only
-------------------

The routed top 5b, timed by the flow before and after the change, beside
sign-off's whole run of the same layout (ps). Values in brackets are those
without the timer's own factors.

.. list-table::
   :header-rows: 1

   * - endpoint
     - check
     - sign-off
     - flow before
     - flow after
   * - ``s_axis_tready``
     - setup SS
     - +47.4
     - -50.4 (-47.2)
     - +44.1 (+47.4)
   * - ``s_axis_tready``
     - hold FF
     - +17.9
     - -38.0 (-29.1)
     - +8.9 (+17.8)
   * - ``m_kept_data[94]``
     - setup SS
     - +186.0
     - +30.9 (+150.2)
     - +68.4 (+187.7)
   * - ``m_kept_data[94]``
     - hold FF
     - +104.1
     - +54.2 (+85.0)
     - +73.2 (+104.0)
   * - ``m_kept_data[43]``
     - setup SS
     - +260.9
     - +143.9 (+221.5)
     - +181.3 (+258.9)
   * - ``m_kept_data[43]``
     - hold FF
     - +71.8
     - +38.7 (+54.4)
     - +57.8 (+73.4)
   * - ``scan_out[3]``
     - setup SS
     - +273.2
     - +143.7 (+242.1)
     - +174.3 (+272.6)
   * - ``scan_out[3]``
     - hold FF
     - +74.6
     - +32.8 (+60.1)
     - +47.9 (+75.1)
   * - ``apb_prdata[10]``
     - setup SS
     - +4221.3
     - +4091.4 (+4208.2)
     - +4100.1 (+4216.9)
   * - ``apb_prdata[10]``
     - hold FF
     - +100.4
     - +48.5 (+88.1)
     - +53.0 (+92.5)

``apb_prdata[10]`` keeps 7.9 ps at fast hold without the factors, on the
launch side of a ``pclk`` path; that gap was not traced further. The
tables below are the 20 worst endpoints of each mode in sign-off and in the
flow after the change, as ``compare.py`` prints them. Hold in shift mode
lists the same endpoints with the same slacks as in func mode.

.. code-block:: text

   func setup at SS, ps (gap: flow less sign-off)
   endpoint                                              startpoint (sign-off)         sign-off SS  flow slow     gap  aim off slow   gap
   s_axis_tready                                         s_axis_tlast                        +47.4      +44.1    -3.2         +47.4  -0.0
   u_reselect.g_column[2].g_two.south_wins$_SDFF_PP0_/D  g_tile[5].u_tile/max_slot[1]        +74.8      -70.0  -144.8         +73.0  -1.8
   u_reselect.g_column[1].g_two.south_wins$_SDFF_PP0_/D  g_tile[2].u_tile/max_slot[1]        +80.9      -62.2  -143.1         +76.6  -4.2
   u_loader.beat_score[2]$_DFFE_PP_/D                    s_axis_tlast                        +82.3      -24.4  -106.8         +84.0  +1.6
   u_loader.beat_score[13]$_DFFE_PP_/D                   s_axis_tlast                        +84.8      -21.0  -105.8         +87.1  +2.3
   u_loader.beat_score[12]$_DFFE_PP_/D                   s_axis_tlast                        +85.1      -19.3  -104.4         +87.5  +2.5
   u_loader.beat_survives$_DFFE_PP_/D                    s_axis_tdata[65]                    +85.3      -32.4  -117.7         +85.6  +0.3
   u_loader.beat_score[4]$_DFFE_PP_/D                    s_axis_tlast                        +85.6      -21.3  -106.9         +87.5  +1.9
   u_loader.beat_score[0]$_DFFE_PP_/D                    s_axis_tlast                        +86.9      -18.8  -105.7         +89.1  +2.1
   u_loader.beat_box[55]$_DFFE_PP_/D                     s_axis_tlast                        +92.4       -8.6  -101.1         +93.3  +0.8
   u_loader.ready_q$_SDFF_PP0_/D                         s_axis_tlast                        +93.6      -18.9  -112.5         +95.6  +2.1
   u_loader.load_thr[8]$_DFFE_PP_/D                      s_axis_tlast                        +96.9      -10.7  -107.6         +99.9  +3.0
   scan_entry[3]$_DFF_P_/D                               scan_in[3]                         +103.0       +1.3  -101.7        +105.1  +2.1
   u_loader.load_limit[2]$_DFFE_PP_/D                    s_axis_tlast                       +103.1       -1.5  -104.7        +105.4  +2.3
   u_loader.beat_box[15]$_DFFE_PP_/D                     s_axis_tlast                       +104.1       +3.3  -100.8        +105.3  +1.2
   u_loader.load_k[7]$_DFFE_PP_/D                        s_axis_tlast                       +104.5       +0.6  -104.0        +106.8  +2.3
   u_loader.load_limit[1]$_DFFE_PP_/D                    s_axis_tlast                       +104.9       +1.2  -103.7        +107.2  +2.4
   u_loader.load_limit[7]$_DFFE_PP_/D                    s_axis_tlast                       +105.0       +1.6  -103.4        +107.4  +2.4
   u_loader.load_k[6]$_DFFE_PP_/D                        s_axis_tlast                       +105.8       +2.5  -103.3        +108.3  +2.5
   u_loader.load_limit[0]$_DFFE_PP_/D                    s_axis_tlast                       +105.8       +2.6  -103.2        +108.4  +2.5
   u_loader.load_limit[4]$_DFFE_PP_/D                    s_axis_tlast                       +105.9       +2.0  -103.8        +108.0  +2.1
   u_loader.load_thr[7]$_DFFE_PP_/D                      s_axis_tlast                       +106.1       -0.8  -106.9        +108.7  +2.6
   u_loader.load_thr[5]$_DFFE_PP_/D                      s_axis_tlast                       +106.3       -0.4  -106.7        +108.8  +2.5
   u_loader.load_thr[6]$_DFFE_PP_/D                      s_axis_tlast                       +106.5       +0.2  -106.3        +109.2  +2.6
   u_loader.load_thr[0]$_DFFE_PP_/D                      s_axis_tlast                       +107.4       +0.8  -106.7        +109.9  +2.5
   u_loader.load_thr[15]$_DFFE_PP_/D                     s_axis_tlast                       +107.5       +1.2  -106.4        +110.2  +2.6
   u_loader.load_thr[2]$_DFFE_PP_/D                      s_axis_tlast                       +108.2       +0.9  -107.3        +110.6  +2.4
   u_reselect.g_column[0].g_two.south_wins$_SDFF_PP0_/D  g_tile[0].u_tile/max_slot[1]       +109.8      -44.0  -153.8        +106.8  -3.0

.. code-block:: text

   func hold at FF, ps (gap: flow less sign-off)
   endpoint                                              startpoint (sign-off)                                 sign-off FF  flow fast    gap  aim off fast   gap
   u_reselect.kept_box[52]$_DFFE_PP_/SI                  u_reselect.kept_box[54]$_DFFE_PP_/QN                        +10.0       +4.2   -5.8         +10.4  +0.4
   u_loader.rank0_box[58]$_DFFE_PP_/SI                   u_reselect.kept_box[36]$_DFFE_PP_/QN                        +10.3       +4.4   -5.9         +10.6  +0.2
   u_output.m_kept_data[10]$_SDFF_PP0_/SI                u_output.m_kept_data[1]$_SDFF_PP0_/QN                       +10.3       +5.3   -5.0         +10.5  +0.2
   u_output.m_kept_data[18]$_SDFF_PP0_/SI                u_output.m_kept_data[15]$_SDFF_PP0_/QN                      +10.6       +5.4   -5.2         +10.8  +0.2
   u_reselect.kept_box[20]$_DFFE_PP_/SI                  u_reselect.kept_box[12]$_DFFE_PP_/QN                        +10.6       +5.4   -5.2         +10.8  +0.2
   u_reselect.g_column[1].g_two.south[0]$_DFF_P_/SI      u_loader.beat_score[2]$_DFFE_PP_/QN                         +10.7       +5.8   -4.9         +10.8  +0.1
   u_reselect.g_column[0].g_two.south[11]$_SDFF_PP0_/SI  u_reselect.g_column[0].g_two.south[7]$_SDFF_PP0_/QN         +10.7       +1.4   -9.4         +11.0  +0.2
   u_reselect.g_column[0].g_two.north[25]$_SDFF_PP0_/SI  u_reselect.g_column[0].g_two.north[26]$_SDFF_PP0_/QN        +10.9       +5.5   -5.4         +11.0  +0.1
   u_output.m_kept_data[49]$_SDFF_PP0_/SI                u_output.m_kept_data[39]$_SDFF_PP0_/QN                      +11.0       +5.3   -5.8         +11.3  +0.2
   u_loader.rank0_box[23]$_DFFE_PP_/SI                   u_reselect.kept_box[23]$_DFFE_PP_/QN                        +11.4       +5.5   -6.0         +11.6  +0.1
   g_bank[0].u_bank.box[15]$_DFFE_PP_/SI                 g_bank[0].u_bank.box[59]$_DFFE_PP_/QN                       +11.7       +5.7   -6.0         +12.0  +0.3
   g_bank[1].u_bank.entry_box[1][32]$_DFFE_PP_/SI        g_bank[1].u_bank.geom_next$_SDFFE_PP0P_/QN                  +11.8       +5.4   -6.4         +12.1  +0.4
   u_sequencer.run_tile[3]$_DFFE_PP_/SI                  u_sequencer.run_tile[2]$_DFFE_PP_/QN                        +12.0       +5.9   -6.1         +12.2  +0.2
   u_reselect.g_column[0].g_two.north[5]$_SDFF_PP0_/SI   u_reselect.g_column[0].g_two.north[6]$_SDFF_PP0_/QN         +12.1       +5.4   -6.7         +12.5  +0.4
   u_reselect.kept_box[19]$_DFFE_PP_/SI                  u_reselect.kept_box[38]$_DFFE_PP_/QN                        +12.3       +6.7   -5.6         +12.5  +0.2
   g_bank[1].u_bank.box[4]$_DFFE_PP_/SI                  g_bank[1].u_bank.box[24]$_DFFE_PP_/QN                       +12.4       +6.2   -6.2         +12.6  +0.2
   u_reselect.g_column[2].g_two.north[16]$_SDFF_PP0_/SI  u_output.m_kept_data[95]$_SDFF_PP0_/QN                      +12.5       +6.7   -5.7         +12.7  +0.2
   g_bank[1].u_bank.box[15]$_DFFE_PP_/SI                 g_bank[1].u_bank.box[22]$_DFFE_PP_/QN                       +12.7       +6.6   -6.1         +12.9  +0.2
   u_loader.load_k[1]$_DFFE_PP_/SI                       u_sequencer.cfg_thr[10]$_DFFE_PP_/QN                        +12.8       +6.8   -6.0         +13.0  +0.1
   u_reselect.kept_box[26]$_DFFE_PP_/SI                  u_reselect.kept_box[20]$_DFFE_PP_/QN                        +12.9       +7.9   -5.0         +13.4  +0.4
   u_loader.best_valid$_SDFFE_PP0P_/SI                   u_loader.beat_score[13]$_DFFE_PP_/QN                        +13.0       +7.2   -5.8         +13.1  +0.1
   u_loader.beat_box[0]$_DFFE_PP_/D                      s_axis_tdata[0]                                             +22.1       -5.5  -27.5         +21.1  -1.0
   u_loader.beat_box[9]$_DFFE_PP_/D                      s_axis_tdata[9]                                             +23.9       -1.9  -25.8         +22.5  -1.5
   u_loader.beat_box[54]$_DFFE_PP_/D                     s_axis_tdata[54]                                            +26.4       -3.5  -29.8         +26.3  -0.1
   u_loader.beat_box[22]$_DFFE_PP_/D                     s_axis_tdata[22]                                            +26.6       -0.5  -27.1         +25.2  -1.4
   u_loader.beat_box[13]$_DFFE_PP_/D                     s_axis_tdata[13]                                            +27.0       -0.2  -27.2         +25.1  -1.9
   u_loader.beat_box[43]$_DFFE_PP_/D                     s_axis_tdata[43]                                            +27.3       -2.9  -30.2         +26.5  -0.8
   u_loader.beat_box[62]$_DFFE_PP_/D                     s_axis_tdata[62]                                            +27.5       -0.6  -28.1         +24.9  -2.6
   u_loader.beat_box[46]$_DFFE_PP_/D                     s_axis_tdata[46]                                            +27.5       -5.2  -32.7         +26.2  -1.3
   u_loader.beat_box[29]$_DFFE_PP_/D                     s_axis_tdata[29]                                            +28.3       +1.5  -26.8         +27.7  -0.6
   u_loader.beat_box[26]$_DFFE_PP_/D                     s_axis_tdata[26]                                            +28.5       -0.1  -28.5         +26.6  -1.8
   u_loader.beat_box[55]$_DFFE_PP_/D                     s_axis_tdata[55]                                            +28.6       -1.8  -30.4         +26.4  -2.2
   u_loader.beat_box[6]$_DFFE_PP_/D                      s_axis_tdata[6]                                             +30.5       +1.7  -28.8         +28.9  -1.6
   u_loader.beat_box[36]$_DFFE_PP_/D                     s_axis_tdata[36]                                            +32.3       +0.6  -31.6         +31.2  -1.1
   u_loader.beat_score[0]$_DFFE_PP_/D                    s_axis_tdata[64]                                            +34.1       +1.5  -32.6         +31.1  -3.0
   u_loader.beat_box[12]$_DFFE_PP_/D                     s_axis_tdata[12]                                            +34.5       -0.3  -34.8         +33.9  -0.5
   u_loader.beat_box[10]$_DFFE_PP_/D                     s_axis_tdata[10]                                            +38.2       +0.2  -38.0         +35.6  -2.6
   u_loader.beat_survives$_DFFE_PP_/D                    s_axis_tdata[77]                                            +44.4       -0.7  -45.1         +41.7  -2.8
   u_loader.beat_last$_DFFE_PP_/D                        s_axis_tvalid                                               +49.6       -3.0  -52.6         +47.0  -2.6
   u_loader.busy_q$_SDFFE_PP0P_/D                        s_axis_tvalid                                               +52.0       -0.0  -52.1         +49.1  -2.9

.. code-block:: text

   shift setup at SS, ps (gap: flow less sign-off)
   endpoint                              startpoint (sign-off)                    sign-off SS  flow slow     gap  aim off slow   gap
   u_apb.core_k[5]$_SDFFE_PP1P_/D        u_apb.shadow_decay[5]$_DFFE_PP_/QN            +604.9     +523.3   -81.6        +603.8  -1.0
   u_apb.core_thr[14]$_SDFFE_PP0P_/D     u_apb.shadow_thresh[14]$_DFFE_PP_/QN          +619.9     +510.6  -109.3        +616.8  -3.1
   u_apb.core_thr[4]$_SDFFE_PP0P_/D      u_apb.shadow_thresh[4]$_DFFE_PP_/QN           +621.1     +512.1  -109.0        +616.5  -4.6
   u_apb.list_status[8]$_SDFFE_PP0P_/D   u_apb.snapshot[8]$_DFFE_PP_/QN                +621.3     +518.0  -103.2        +618.0  -3.2
   u_apb.core_thr[13]$_SDFFE_PP0P_/D     u_apb.shadow_thresh[13]$_DFFE_PP_/QN          +621.5     +514.3  -107.2        +617.5  -4.0
   u_apb.core_thr[5]$_SDFFE_PP0P_/D      u_apb.shadow_thresh[5]$_DFFE_PP_/QN           +622.6     +516.5  -106.1        +619.3  -3.3
   u_apb.core_thr[6]$_SDFFE_PP0P_/D      u_apb.shadow_thresh[6]$_DFFE_PP_/QN           +624.3     +519.7  -104.6        +620.7  -3.6
   u_apb.list_status[0]$_SDFFE_PP0P_/D   u_apb.snapshot[0]$_DFFE_PP_/QN                +624.8     +528.7   -96.1        +621.6  -3.2
   u_apb.core_thr[12]$_SDFFE_PP0P_/D     u_apb.shadow_thresh[12]$_DFFE_PP_/QN          +625.7     +524.4  -101.3        +623.0  -2.6
   u_apb.core_thr[2]$_SDFFE_PP0P_/D      u_apb.shadow_thresh[2]$_DFFE_PP_/QN           +629.0     +534.4   -94.7        +627.3  -1.7
   u_apb.core_thr[15]$_SDFFE_PP0P_/D     u_apb.shadow_thresh[15]$_DFFE_PP_/QN          +629.3     +533.0   -96.2        +626.5  -2.8
   u_apb.core_thr[3]$_SDFFE_PP0P_/D      u_apb.shadow_thresh[3]$_DFFE_PP_/QN           +629.7     +533.3   -96.5        +627.0  -2.7
   u_apb.core_limit[9]$_SDFFE_PP0P_/D    u_apb.shadow_kept_limit[9]$_DFFE_PP_/QN       +630.3     +531.1   -99.2        +627.5  -2.8
   u_apb.list_status[18]$_SDFFE_PP0P_/D  u_apb.snapshot[18]$_DFFE_PP_/QN               +630.3     +537.9   -92.4        +627.0  -3.4
   u_apb.core_limit[2]$_SDFFE_PP0P_/D    u_apb.shadow_kept_limit[2]$_DFFE_PP_/QN       +631.3     +535.0   -96.3        +628.8  -2.5
   u_apb.core_thr[1]$_SDFFE_PP0P_/D      u_apb.shadow_thresh[1]$_DFFE_PP_/QN           +631.9     +539.5   -92.4        +629.6  -2.4
   u_apb.list_status[26]$_SDFFE_PP0P_/D  u_apb.snapshot[26]$_DFFE_PP_/QN               +632.7     +541.1   -91.7        +629.8  -2.9
   u_apb.core_limit[8]$_SDFFE_PP1P_/D    u_apb.shadow_kept_limit[8]$_DFFE_PP_/QN       +632.8     +553.6   -79.2        +630.7  -2.1
   u_apb.core_k[6]$_SDFFE_PP0P_/D        u_apb.shadow_decay[6]$_DFFE_PP_/QN            +634.2     +546.2   -88.1        +632.2  -2.1
   u_apb.list_status[23]$_SDFFE_PP0P_/D  u_apb.snapshot[23]$_DFFE_PP_/QN               +634.2     +543.8   -90.4        +631.7  -2.5
   u_apb.core_thr[8]$_SDFFE_PP0P_/D      u_apb.shadow_thresh[8]$_DFFE_PP_/QN           +635.1     +545.8   -89.3        +633.1  -2.1
   u_apb.core_k[2]$_SDFFE_PP0P_/D        u_apb.shadow_decay[2]$_DFFE_PP_/QN            +637.3     +548.3   -89.0        +629.5  -7.8

Every gap over 5 ps in these tables but one is the timer's own factors.
Without them the worst gaps are 4.2 ps at setup in func mode
(``south_wins`` of the second column, from a tile), 3.0 ps at hold (paths
from the inputs, where the reference registers differ by 1 to 2 ps), and in
shift mode 4.6 ps and 7.8 ps (``u_apb.core_k[2]``) on the ``pclk`` to
``clk`` crossings, whose bound ignores the clock latency. That last gap was
not traced further.

Rebuild
-------

Top 6 is the top flow from its tree stage (``make top-route``, 4 threads)
with the top's change alone, the tile and the top's placement as in top 5b.
Its sign-off figures are those of ``build/signoff/timing``. Sign-off's
``slack`` and ``electrical`` passed on the routed layout (36 of 36 and 13
of 13 items). Slacks in ps, sign-off's of top 5b from its whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - top 5b
     - top 6
   * - sign-off func setup, SS
     - +47.4
     - +38.9
   * - sign-off func setup, FF
     - +71.3
     - +68.3
   * - sign-off func hold, SS
     - +25.8
     - +22.2
   * - sign-off func hold, FF
     - +10.0
     - +9.4
   * - sign-off shift setup, SS
     - +604.9
     - +604.6
   * - flow setup WNS (``6_final.rpt``)
     - -70.0
     - -72.8
   * - flow hold WNS (``6_final.rpt``)
     - -70.2
     - -21.6
   * - flow setup TNS (``6_final.rpt``)
     - -404.7
     - -2,185.7
   * - cell area (um2)
     - 70,419
     - 70,440

The worst setup endpoint of sign-off is still ``s_axis_tready``, now at
+38.9 ps. The flow no longer reads that path as failing, and the tree
stage's repair made its cells slower: ``tready_gate`` went from AOI21x1
SLVT to RVT and the port's output buffer from BUFx6f to BUFx2 (BUFx3 from
global routing on). Sign-off's hold on the path rose from +17.9 to
+20.1 ps at FF. The clock tree stage puts all three cells on SLVT and keeps
only their nets, so the gate's threshold is no longer that of the
specification's floorplan.

The flow's own worst slacks are those of the timer's own factors on the
loader's input paths and the tiles' ``max_slot`` paths. Its reading of the
rebuilt layout beside sign-off's (``make -f scripts/flow_timing/flow_timing.mk
compare``, ``SIGNOFF_RUN=build/signoff/timing``):

.. code-block:: text

   worst setup: sign-off SS +38.9 flow slow -72.8 aim off slow +38.9 sign-off FF +68.3 flow fast +174.3 aim off fast +233.5
   worst hold: sign-off SS +22.2 flow slow -21.6 aim off slow +22.2 sign-off FF +9.4 flow fast -8.1 aim off fast +9.6

Tile
----

The tile's SDC times its outputs from a reference register in the same
way, and the tile's flow read them short: on the current tile layout
(tile 3), ``scan_out[0]`` read +187.9 ps at setup against sign-off's
+216.0 ps, and ``max_score[1]`` +43.1 ps at hold against +58.5 ps, both
without the timer's own factors. ``flow/tile/tree_constraints.tcl`` takes
the same change, after which they read +215.4 ps and +58.1 ps. The tile's
worst endpoints are all between registers, and the change moves none of
them. The tile was not rebuilt.

The timer's own factors off
---------------------------

The remaining gap lay in the layout hook's ``set_signoff_aim``, so the hook
now aims at a sign-off by tables alone (``set_signoff_aim -placed``: no
crosstalk, a share of 1). With the flow reading as sign-off does, repair
no longer pads for margin of its own, so the stages behind the tree keep a
setup margin of 15 ps (``SETUP_MARGIN``) beside the hold margin of 5 ps. The
handshake path's three cells are set to SLVT with BUFx6f buffers and kept
from repair. Both levels were built again from synthesis at 8 threads with
the output budgets of both levels changed (tile 4, top 7), and sign-off's
``slack``, ``electrical`` and ``clocks`` ran on each routed layout (all
passed).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - tile 3
     - tile 4
     - top 5b
     - top 7
   * - sign-off func setup, SS
     - +38.4
     - +33.0
     - +47.4
     - +20.3
   * - sign-off hold, worst corner
     - +6.4
     - +6.7
     - +10.0
     - +5.1
   * - flow setup WNS (``6_final.rpt``)
     - 
     - +27.9
     - -70.0
     - +20.1
   * - flow hold WNS (``6_final.rpt``)
     - 
     - +6.6
     - -70.2
     - +4.1

The comparison on top 7 (``SIGNOFF_RUN=build/signoff/top.aim``):

.. code-block:: text

   worst setup: sign-off SS +20.3 flow slow +20.1 sign-off FF +55.7 flow fast +231.3
   worst hold: sign-off SS +13.0 flow slow +12.1 sign-off FF +5.1 flow fast +4.1

   setup at SS, ps (gap: flow less sign-off)
   endpoint                           startpoint (sign-off)                   sign-off SS  flow slow   gap
   s_axis_tready                      s_axis_tlast                                  +20.3      +20.1  -0.2
   u_loader.beat_box[43]$_DFFE_PP_/D  s_axis_tlast                                  +29.1      +25.2  -3.9
   u_loader.beat_box[21]$_DFFE_PP_/D  s_axis_tlast                                  +37.2      +34.1  -3.2
   m_kept_data[7]                     u_output.m_kept_data[7]$_SDFF_PP0_/QN         +38.3      +37.6  -0.6
   m_kept_data[36]                    u_output.m_kept_data[36]$_SDFF_PP0_/QN        +38.6      +35.4  -3.2
   m_kept_data[45]                    u_output.m_kept_data[45]$_SDFF_PP0_/QN        +39.9      +37.7  -2.2
   m_kept_data[26]                    u_output.m_kept_data[26]$_SDFF_PP0_/QN        +40.1      +38.1  -2.0
   m_kept_data[13]                    u_output.m_kept_data[13]$_SDFF_PP0_/QN        +40.5      +38.8  -1.7
   m_kept_data[17]                    u_output.m_kept_data[17]$_SDFF_PP0_/QN        +40.6      +38.7  -1.9
   m_kept_valid                       u_output.m_kept_valid$_SDFF_PP0_/QN           +40.7      +39.2  -1.5
   m_kept_data[3]                     u_output.m_kept_data[3]$_SDFF_PP0_/QN         +41.4      +39.7  -1.6
   m_kept_data[43]                    u_output.m_kept_data[43]$_SDFF_PP0_/QN        +41.5      +37.5  -4.0

   hold at FF, ps (gap: flow less sign-off)
   endpoint                                              startpoint (sign-off)                                 sign-off FF  flow fast   gap
   g_bank[3].u_bank.entry_score[0][8]$_DFFE_PP_/SI       u_loader.rank0_box[35]$_DFFE_PP_/QN                          +5.1       +4.1  -1.0
   u_loader.write_box[34]$_DFF_P_/SI                     u_loader.beat_box[5]$_DFFE_PP_/QN                            +6.5       +5.1  -1.3
   u_loader.best_box[19]$_DFFE_PP_/SI                    u_loader.rank0_box[10]$_DFFE_PP_/QN                          +6.7       +5.6  -1.1
   u_loader.best_box[45]$_DFFE_PP_/SI                    u_loader.rank0_box[5]$_DFFE_PP_/QN                           +6.9       +5.5  -1.4
   g_bank[3].u_bank.entry_score[1][11]$_DFFE_PP_/SI      u_loader.best_box[51]$_DFFE_PP_/QN                           +7.4       +6.6  -0.8
   u_loader.write_box[62]$_DFF_P_/SI                     u_loader.beat_box[43]$_DFFE_PP_/QN                           +8.3       +7.1  -1.2
   u_sequencer.cfg_thr[9]$_DFFE_PP_/SI                   u_sequencer.cfg_thr[2]$_DFFE_PP_/QN                          +8.8       +8.9  +0.2
   u_loader.write_box[20]$_DFF_P_/SI                     u_loader.beat_box[15]$_DFFE_PP_/QN                           +8.9       +7.4  -1.5
   u_loader.rank0_box[30]$_DFFE_PP_/SI                   u_reselect.kept_box[37]$_DFFE_PP_/QN                         +8.9       +9.2  +0.3
   g_bank[3].u_bank.box[52]$_DFFE_PP_/SI                 u_loader.best_box[58]$_DFFE_PP_/QN                           +9.3       +8.5  -0.8

Of the 20 worst endpoints of each table, one differs by more than 5 ps in
func mode (5.1 ps, setup) and none at hold. In shift mode five setup
endpoints differ by 5 to 9.7 ps, all on the ``pclk`` to ``clk`` crossings of
the configuration shadows, whose bound ignores the clock latency and which
keep about 600 ps. They were not traced further.

On tile 4 (``SIGNOFF_RUN=build/signoff/tile.aim``) hold agrees within
0.5 ps, and setup between registers reads 3 to 12.5 ps short, 15 of the 20
worst by more than 5 ps:

.. code-block:: text

   worst setup: sign-off SS +33.0 flow slow +27.9 sign-off FF +270.7 flow fast +269.8
   worst hold: sign-off SS +12.6 flow slow +12.2 sign-off FF +6.7 flow fast +6.6

   setup at SS, ps (gap: flow less sign-off)
   endpoint                                            startpoint (sign-off)                              sign-off SS  flow slow    gap
   u_clip.u_right.u_intersect.exit_low[24]$_DFF_P_/D   u_clip.u_right.u_select.exit_slope[3]$_DFF_P_/QN         +33.0      +27.9   -5.1
   u_clip.u_right.u_intersect.exit_low[25]$_DFF_P_/D   u_clip.u_right.u_select.exit_slope[3]$_DFF_P_/QN         +33.1      +28.0   -5.1
   u_area.pair_2[2][25]$_DFF_P_/D                      u_area.x_1[4][2]$_DFF_P_/QN                              +35.7      +30.1   -5.6
   u_clip.u_left.u_intersect.exit_high[17]$_DFF_P_/D   u_clip.u_left.u_select.exit_slope[11]$_DFF_P_/QN         +36.1      +31.1   -5.0
   u_frame.corner_y[47]$_DFF_P_/D                      u_frame.width_y_3[1]$_DFF_P_/QN                          +36.8      +33.5   -3.3
   kept_area_q[19]$_DFF_P_/D                           kept_box_q[38]$_DFFE_PP_/QN                              +36.9      +32.9   -4.1

The same session with sign-off's own SPEF files (``parasitics/SS.spef`` and
``FF.spef`` of that run) in place of the flow's reads the same endpoints
within 0.6 ps of sign-off, so the tile's gap is the flow's extraction, not
its timer: the flow extracts in laypnr and sign-off in OpenROAD, with the
same rules file. Setting the platform's via resistances on the cut layers
before the flow's extraction, as sign-off's extraction script does, changed
nothing. The gap is pessimistic, and the flow's extraction was left as it
is.

Not run
-------

* No whole sign-off run was made here. The closing run of both levels
  follows in its own record.
* ``compare.py`` failed on a sign-off session cut short (``make -f
  scripts/flow_timing/flow_timing.mk bad``), on a missing mode, on a slack
  that is no number and on a missing ``clocks.tsv``.
