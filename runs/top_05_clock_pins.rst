Top 5f: clock station without moving the placement, port skew in the flow
=======================================================================

``clk`` and ``pclk`` enter on the north edge in the channel nearest
mid-width, and the plan drives each port from a BUFx4. That driver cannot
take the 90 um of channel wire down to the spine within the tree's 60 ps
at the slow corner (run b of ``top_04_scan_entry_and_clock_station.rst``).
Run e of that record fixed it with a clock station, 16 rows at the
channel's north end with a BUFx12f under each clock pin, but failed
sign-off's port skew (68.3 ps against 41.65 ps). This run keeps the station
and the port skew.

Cause
-----

We timed the top registers of both routed layouts at the slow corner from
the flow's own SPEF, with the tiles by their Liberty views, and took the
port registers as sign-off does: the 225 ``clk`` registers that an input
drives or that drive an output, the clocks, resets and scan enable aside.
Their distance from the mean arrival of the tree's sinks:

.. list-table::
   :header-rows: 1

   * - port registers (count)
     - run b (no station)
     - run e (station)
   * - ``u_loader``, from ``s_axis_*`` (120)
     - -12.6 to -0.3 ps
     - -69.0 to +39.1 ps
   * - ``u_output``, to ``m_kept_*`` (97)
     - -14.7 to -6.3 ps
     - -15.4 to +6.0 ps
   * - ``scan_entry`` and the bank flops at ``scan_out`` (8)
     - -12.4 to -0.2 ps
     - +41.0 to +43.2 ps
   * - spread of all sinks
     - 528.6 to 573.1 ps
     - 486.0 to 636.9 ps

Every early register of run e hangs on six leaves below one of the three
branches under the trunk (``clkbuf_2_1__f``). The tree was balanced when it
was built. The flow's own balance report after the clock tree stage gave
the top registers 21.6 ps of spread in run e, and 132.8 ps after global
routing. Repair at global routing had buffered the trunk net
for slew: it put two buffers (``load_slew20266``, ``load_slew20267``) in
front of one branch and three in front of another, and none in front of
the loader's branch:

.. code-block:: text

   wire6018 BUFx12f (216.4 108.5) net net5965 loads 3, bbox 2x12 um
     clkbuf_2_1__f_clknet_root5755 BUFx4_SL
     load_slew14498 BUFx3 > load_slew20268 BUFx5 > load_slew14499 BUFx4f > clkbuf_2_0__f_clknet_root5755
     load_slew20266 BUFx5 > load_slew20267 BUFx4f > clkbuf_2_2__f_clknet_root5755

The station moved the whole placement (global placement saw its rows, the
mean displacement of the common cells was 26 um), which gave a different
tree with a trunk that repair then found too slow. Nothing in the flow
measured the port registers, and the tree's cells are left free for
repair, so no stage noticed. Run b passes with 14.9 ps, its port registers
all somewhat early, but only because its trunk needed no repair.

Fix
---

* Global placement runs without the station's rows, which are taken out
  before it and put back right after it. The end caps, rails and the
  exclusive region stay as in run e. Global placement then matches run b
  to 0.1 um on average (the names of the timing repair's buffers differ,
  so the comparison covers the cells common to both), and the clock tree
  stage finds the same trunk.
* The clock tree stage leaves the station's rows out when it places the
  root at the spine's mid-height, so the root stands where it did in run b.
* The clock tree and global routing stages measure the port registers
  against the mean arrival of the tree's sinks at both corners, with
  sign-off's helper. A leaf whose port registers are more than 20 ps early
  at the slow corner gets a BUFx6f delay buffer in front of it, one a
  round, up to six. Global routing then stops when a port register lies
  more than 5% of the period from the mean at either corner.
* The station, its BUFx12f at each clock pin, the SRAM feed upsizing, the
  layout check's station rules and the final stage's removal of the region
  are those of run e.

On this layout no leaf needed a delay buffer. Applied to run e's clock tree
database, global routing gave six early leaves three buffers each, which
brought them from -73.4 to -20.6 ps, and then stopped on the late ones:

.. code-block:: text

   clock_tree: 18 delay buffers for the port registers
   clock_tree: slow port skew 52.1 ps at g_bank[0].u_bank.box[42]$_DFFE_PP_/CLK, limit 41.6, 25 of 225 port registers over
   Error: global_route.tcl, 71 clock_tree: 25 port registers lie over 41.6 ps from the mean clock arrival at slow

The balance reports of this run (``4_cts_balance.txt``, ``5_1_balance.txt``):

.. code-block:: text

   slow: port registers 225, arrival 556.8 to 570.5 ps, -8.6 to +5.1 from the mean of the tree's sinks 565.4
   slow: port registers 225, arrival 572.4 to 590.0 ps, -15.1 to +2.6 from the mean of the tree's sinks 587.5
   fast: port registers 225, arrival 308.6 to 325.3 ps, -9.5 to +7.2 from the mean of the tree's sinks 318.1

Results
-------

Run b is the layout of the current flow, run e the station's first trial,
and run f this one. Slews are those of ``make targets`` at the slow corner,
and the rest is sign-off's ``slack``, ``clocks`` and ``electrical`` on the
routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run b
     - run e
     - run f
   * - ``pclk`` port slew (ps)
     - 72.7
     - not kept
     - 18.8
   * - ``clkbuf_0_pclk/A`` slew (ps)
     - 78.9
     - 42.4
     - 42.7
   * - first ``clk`` cell in the spine, slew at its input (ps)
     - 63.6
     - 49.4
     - 35.9
   * - worst tree slew (ps)
     - 78.9
     - 52.5
     - 57.1
   * - port skew, ``clk``, SS, TT, FF (ps)
     - 14.9, 11.7, 9.9
     - 68.3, 46.3, not kept
     - 16.6, 10.4, 9.2
   * - mean ``clk`` arrival, SS (ps)
     - 540.0
     - 552.5
     - 559.7
   * - setup slack, SS (ps)
     - +47.4
     - +47.4
     - +48.0
   * - hold slack, worst corner (ps)
     - +10.0
     - +6.7
     - +9.7
   * - ``electrical``
     - pass
     - pass
     - pass (13 of 13)

The first ``clk`` cell in the spine is ``clkbuf_0_clk`` in runs b and f, and
the root buffer in run e. The worst slew of run f is 57.1 ps at ``g_bank[3].u_bank.u_stream_gate.u_icg/CLK``
(32.2 ps in run b), within the limit but only 2.9 ps from it. ``make
targets`` at the top, run f:

.. code-block:: text

   ponderosa_nms clock slew slow: 57.1 ps at g_bank[3].u_bank.u_stream_gate.u_icg/CLK (port 18.8, buffer 56.2, gate 57.1, register 48.5, macro 42.8), 0 of 56611 tree pins over 60 ps: PASS
   ponderosa_nms clock slew typical: 43.5 ps at g_bank[3].u_bank.u_stream_gate.u_icg/CLK (port 12.7, buffer 42.3, gate 43.5, register 34.0, macro 32.6), 0 of 56611 tree pins over 60 ps: PASS
   ponderosa_nms clock slew fast: 37.6 ps at g_bank[3].u_bank.u_stream_gate.u_icg/CLK (port 9.5, buffer 36.2, gate 37.6, register 27.6, macro 27.6), 0 of 56611 tree pins over 60 ps: PASS
   ponderosa_nms targets: PASS

Sign-off on run f:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 535 s
   PASS  slack        36 of 36 items passed, 536 s
   PASS  clocks       16 of 16 items passed, 709 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  grid         7 of 7 items passed, 379 s
   PASS  ir           2 of 2 items passed, 812 s
         port_skew/func/SS/clk: 0.016574 ns (at most 0.04165), u_output.m_kept_data[36]$_SDFF_PP0_/CLK at 0.5432, mean 0.5597; 0 of 225 port registers over

The layout check passes on run f and fails on run b's final DEF ("no clock
station rows"). The station's rows reach the north edge, so sign-off's
placement check reads a core of 94,646 um2 against 55,639 um2 in run b.

.. image:: pictures/ponderosa_nms_clock_pins.png
   :alt: the north end of the clock channel in run f, with the station's rows and the clock and APB wires

Not run
-------

No whole sign-off run was made of run f: ``drc``, ``lvs``, ``routing``,
``power`` and the design checks were not run, and the tile was not
rebuilt. The static drop read 1.30% on VDD and 1.01% on VSS (``ir``, limit
1.6%). Only the top level of ``make targets`` was run. ``signoff/pending``
still holds the clock-slew row, which this layout no longer needs.
