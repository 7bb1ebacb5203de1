Writes around presetn: make signoff from a clean checkout
=========================================================

This record covers one fault of the APB block and the whole sign-off that
followed its mend: ``make signoff`` in a fresh clone of commit ``686725c``
with an empty build folder, then ``make views views-check`` and ``make
checks-bad`` on the same build. The tile's RTL did not change and its
layout is the same as before (17 of 17 hashes). The top was laid out again
from its new synthesis.

Fault and mend
--------------

A configuration write that completed just before ``presetn`` fell could
miss the core, and a list that started while ``presetn`` was low then ran
without it. The interface document lets ``presetn`` cancel no completed
write. There were two causes in ``nms_apb``:

* The core took no copy while the APB side was down. The ``pclk`` side
  starts the copy that carries a write at w + 1, before its own reset acts
  at e0 + 2, but the request reached the core 2 to 3 ``clk`` cycles later,
  when the core already saw the ``presetn`` pin low, so the core
  acknowledged it without capture. One write of ``THRESH`` = 0x8F36 with
  ``presetn`` falling 0.7 ns after it left the next list at ``THRESH`` 0
  (8 boxes kept instead of 4).
* A write made while a copy was in flight waits for that copy's handshake
  to return to idle. If the ``pclk`` side's reset acted first, it cleared
  the waiting write with the registers. Three writes back to back
  (``THRESH``, ``DECAY``, ``KEPT_LIMIT`` 2) left the list at the new
  threshold and the old kept limit of 256. Release 1.3's ``nms_apb``
  (``7dfe8ce``) waits and clears the same way, as read in its RTL. The new
  test was not run on it, because its diagnostics name signals that only
  the mended RTL has.

The mend: a core that holds a configuration takes copies while the APB
side is down, since it took that configuration with the APB side up. The
``pclk`` side keeps a held image of the registers (``held_thresh``,
``held_decay``, ``held_kept_limit``, loaded like the registers while
``preset_n`` is high), and while "configured" reads 1 on ``pclk`` the reset
leaves the configuration handshake running and sends the held image as
soon as the copy in flight is idle. A shadow bit (``shadow_held``) marks a
held image, and a core without a configuration captures one without
setting ``core_cfg_valid``, so that after both resets the core still waits
for the reset values even where the copy request's synchronizer resolves a
cycle after the release's. After the release the reset values follow as
any write would. Once "configured" reads 0 the reset clears the handshake
as before. The crossing of ``shadow_held`` into ``core_cfg_valid`` is
listed as qualified data beside the shadow.

Two new tests of the reset bench cover it. ``write_before_presetn`` (51
cases) failed 27 cases on commit ``97e4864``:

.. list-table::
   :header-rows: 1

   * - writes, ``presetn`` after w
     - first beat after w
     - allowed by the write rule
     - kept on ``97e4864``
   * - ``THRESH`` 0x8F36 at w, 0.7 or 10.7 ns
     - 10 to 45 cycles
     - 4
     - 8, as under ``THRESH`` 0 (6 where 0x8EF6 had landed)
   * - ``THRESH`` 0x4E20, ``DECAY``, ``KEPT_LIMIT`` 2 at w - 4, w - 2, w;
       0.7 to 30.7 ns
     - 11 to 30 cycles
     - 2
     - 4, under the new ``THRESH`` and ``KEPT_LIMIT`` 256
   * - ``KEPT_LIMIT`` 2, ``DECAY``, ``THRESH`` 0x9C40 from 0x9CB0; 0.7 or
       10.7 ns
     - 11 to 30 cycles
     - 2
     - 1, as under ``THRESH`` 0x9CB0
   * - ``THRESH``, ``KEPT_LIMIT`` 2, ``DECAY``; 0.7 ns
     - 16 cycles
     - 2
     - 4, the kept limit lost

``held_image_overlap`` (102 cases) drives the held image into a core that
``rst_n`` has just left without a configuration, with the copy request's
synchronizer forced a cycle late in 99 cases. On the mended RTL all 279
cases of ``make resets`` pass. The patches ``apb_down_write_refused``,
``held_image_dropped`` and ``held_image_taken`` each undo one part of the
mend and fail 27 of 51, 8 of 51 and 45 of 102 cases, and
``apb_down_copy_taken``, refreshed to the new lines, still fails 31 of
114. The three new ones are ``[[fault]]`` entries of the top's sign-off.

The run
-------

``make signoff`` exited 0 after 69 minutes. Both whole runs wrote
their figures with ``--record`` into ``signoff.csv``, and the run wrote
``layout_hashes.txt`` (the tile's 17 files unchanged).

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1138 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8894.4 core_area_um2=8527 cell_area_um2=6243 wire_length_um=1.5851e+05 power_mw=22.264 period_ns=0.833 setup_slack_ns=0.03322 hold_slack_ns=0.005785 timed_endpoints=28544 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 67 s
   PASS  crossings    11 of 11 items passed, 98 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  rtl          6 of 6 items passed, 237 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  drc          3 of 3 items passed, 1844 s
   PASS  mutants      2 of 2 items passed, 1896 s
   PASS  faults       10 of 10 items passed, 310 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11552 die_area_um2=79039 core_area_um2=13884 cell_area_um2=2767.3 wire_length_um=2.6571e+05 power_mw=258.35 period_ns=0.833 setup_slack_ns=0.04229 hold_slack_ns=0.00705 timed_endpoints=18788 exceptions=14 excepted_endpoints=292 max_delays_ns=0.833 round_turnaround_cycles=6
   SIGNOFF PASS ponderosa_nms: 31 passed; not applicable: frozen, antenna, record

The project's own checks beside it:

.. code-block:: text

   xcheck: PASS, simulator exit 0 (0 s)
   LATENCY TABLE 406 kept boxes checked against t + 12 + rank x 106, 0 off it
   LATENCY TABLE 256 kept boxes checked against t + 12 + rank x 106, 0 off it
   equiv nms_tile 1_synth: PASS, equivalent (13 s)
   equiv nms_tile 6_final: PASS, equivalent (14 s)
   SCAN PASS: 7128 flops in chains of 1782, 1782, 1782, 1782, at least 1814 bits out of each, 1 clock gates open in shift
   equiv ponderosa_nms 1_synth: PASS, equivalent (1 s)
   equiv ponderosa_nms 6_final: PASS, equivalent (6 s)
   SCAN PASS: 53414 flops in chains of 13315, 13315, 13315, 13316 (inverting), 157 (inverting), at least 13348 bits out of each, 15 clock gates open in shift
   RESETS PASS (279 cases in 118 s)
   ponderosa_nms SLVT 9.8% of 19709 cells, limit 35%: PASS
   ponderosa_nms clock slew slow: 53.9 ps at clkbuf_3_9__f_clknet_root4044/A (port 18.9, buffer 53.9, gate 51.6, register 47.5, macro 41.3), 0 of 56499 tree pins over 60 ps: PASS
   slow func: setup 33.22 ps, hold 15.40 ps; into tiles setup 90.19 ps, hold 140.39 ps; out of tiles setup 80.83 ps, hold 72.90 ps; 7 tile SPEFs, 1374 drivers of unloaded nets without parasitics
   fast func: setup 70.66 ps, hold 5.78 ps; into tiles setup 448.48 ps, hold 42.03 ps; out of tiles setup 396.59 ps, hold 33.90 ps; 7 tile SPEFs, 1374 drivers of unloaded nets without parasitics

On the same build, moved to commit ``769e458`` (its make file and patches of
the reset bench, and documents only), ``make views views-check`` exited 0
after 6 minutes (``doc/views.rst``) and ``make checks-bad`` exited 0 after
15 minutes, with every bad input failing its check. The reset bench's:

.. code-block:: text

   RESETS BAD apb_down_copy_taken PASS: the bench fails 31 of 114 cases on the faulty RTL
   RESETS BAD apb_down_status_sent PASS: the bench fails 4 of 4 cases on the faulty RTL
   RESETS BAD port_reset_late PASS: the bench fails 8 of 8 cases on the faulty RTL
   RESETS BAD apb_down_write_refused PASS: the bench fails 27 of 51 cases on the faulty RTL
   RESETS BAD held_image_dropped PASS: the bench fails 8 of 51 cases on the faulty RTL
   RESETS BAD held_image_taken PASS: the bench fails 45 of 102 cases on the faulty RTL
   RESETS BAD held_image_never_loaded PASS: the bench fails 8 of 51 cases on the faulty RTL

In ``views-check`` the top's stand-alone constraints read its slow setup in
``func`` 4.28 ps below sign-off's (38.01 against 42.29 ps, at
``u_loader.beat_box[43]``), inside the check's 5 ps. The other 11 sessions
agree within 0.01 ps.

The top beside the run of ``b61f650`` (``signoff_07_resets.rst``), on the
same floorplan, flow and spares:

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - ``b61f650``
     - this run
   * - setup, hold (FF)
     - +47.9 ps, +8.0 ps
     - +42.3 ps, +7.05 ps
   * - worst setup path
     - ``s_axis_tlast`` to ``s_axis_tready``
     - a bank register to ``scan_out[2]``, an output budget
   * - shift setup
     - +595.4 ps
     - +310.7 ps, the APB reset's release into the core's synchronizer
       (``max_delay`` of 833 ps)
   * - static drop, VDD and VSS
     - 1.27%, 1.50%
     - 1.27%, 1.49%
   * - port skew, insertion, clock skew
     - 16.0 ps, 488 ps, 25.2 ps
     - 12.0 ps, 487 ps, 26.6 ps
   * - ``pclk`` mean arrival
     - 93 ps
     - 100 ps
   * - slowest tree pin
     - 51.4 ps
     - 53.9 ps
   * - power (each tile at 22.26 mW)
     - 258.30 mW
     - 258.35 mW
   * - synthesis cells, wire
     - 11,649, 258,361 um
     - 11,552, 265,713 um
   * - excepted endpoints
     - 288
     - 292
   * - flops on the scan chains
     - 53,378
     - 53,414
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 14 of 20

The 36 new ``pclk`` flops (the held image, ``held_waiting`` and
``shadow_held``) lengthen chain 4 from 121 to 157 flops, and it still
inverts. The ``pclk``-to-``clk`` exceptions now cover 38 endpoints against
37, ``core_cfg_valid`` being the new one, which accounts for part of the
excepted endpoints' rise. The flow's own final slack reads +43.7 ps on the
same path as sign-off's +42.3 ps: the output budget of ``scan_out[2]``
leaves 964.8 ps in the flow and 963.4 ps in sign-off, where the two had
agreed within 0.1 ps in the runs before. The cause was not traced.

The control draw now holds ``preset_n`` stuck at 0 as the load condition
of the held image, which the top-level testbench never reaches, since it
lets no write wait behind a copy as ``presetn`` acts. The reset bench's
``write_before_presetn`` fails 8 of 51 cases with that change
(``tests/faults/held_image_never_loaded.patch``, in ``make -f
tb/resets/resets.mk bad``), but sign-off's mutant runs use the top-level
testbench alone, so it stays a survivor at 14 of 20, the bar.

Not checked or left open
------------------------

* The reset bench runs on the RTL only. The forced synchronizer delay of
  ``held_image_overlap`` models one synchronizer, the copy request's, and
  no other pair of crossings is skewed.
* ``DECAY`` is not observed by the two new tests, since no box overlaps
  another.
* The ``[[retimed]]`` entry was tried again without the entry on the build
  of this commit: sign-off's ``rtl`` check still fails the same 17 divider
  registers, so the entry and its reason stand.
* The rest of the excepted endpoints' rise, the flow's 1.4 ps budget gap
  and the stand-alone constraints' 4.3 ps on the top's slow setup were not
  traced.
