Reset mends and the routed netlists' proof: make signoff from a clean checkout
==============================================================================

This record covers four faults at the top and the whole sign-off that
followed their mends: ``make signoff`` in a fresh clone of commit
``b61f650`` with an empty build folder, then ``make views views-check`` and
``make checks-bad`` on the same build. The tile's RTL did not change and
its layout is the same as before (17 of 17 hashes). The top was laid out
again from its new synthesis.

Faults and mends
----------------

* Both resets at their minimum lengths. For two ``pclk`` edges after
  ``presetn`` falls, the ``pclk`` side still acts on the state that its
  reset is about to clear. At power-up it copied registers that had never
  been reset, and in operation it answered the core's falling "configured"
  level with a copy of the written values. The core, out of reset by then,
  took that copy, so the first list ran with the stale threshold and kept
  limit (2 of 24 boxes kept, or 1 to 3 of 8, where the reset values keep
  all). The core now samples the ``presetn`` pin through a two-flop
  synchronizer of its own and the ``pclk`` side's synchronized reset
  through another (``u_apb.u_apb_reset_sync``). Between the two it takes no
  copy and re-arms only on a request seen low after the release.
* ``LIST_STATUS`` after ``presetn``. A list end during the reset left a
  snapshot waiting, which the core sent as soon as the acknowledge of the
  request cut short by the reset had fallen. The same view of the APB
  side's reset drops list ends and holds status requests while it lasts.
* The fifth cycle of ``rst_n``. ``s_axis_tready`` and the kept port came
  from registers that took the core's reset at c0 + 5, so they changed only
  at c0 + 6, and a beat accepted at c0 + 5 was lost. ``ready_q`` and the
  output formatter now take the reset from the second pipeline stage
  (``reset_early_n`` of ``nms_reset_sync``). No path to a port changed.
* Equivalence of the routed netlists. ``make equiv`` proved the placed
  netlist in place of the last one. It now proves 1_synth and 6_final at
  both levels, in CI and in ``make signoff``, and the scan shift simulation
  also runs on 6_final. Without its ``[[retimed]]`` entry sign-off's
  register match fails 17 divider registers of the tile (``full_chain[0]``
  and the 16 quotient bits), because it numbers the divider's one-bit
  unpacked arrays from the other end. The entry now names those 17 in place
  of ``u_divider.*``, with that reason. Its ``rtl`` check then proves the
  clocks and resets of all 7,118 registers and 6,410 of 7,132 next states.
  The 722 points that rest on 64 random runs lie outside the divider.

The new reset bench (``make resets``, 126 cases) failed every test on
commit ``2c1d929`` and passes on the mended RTL. Each patch in
``tests/faults`` that undoes one mend fails it again (``make checks-bad``,
and as a ``[[fault]]`` of the top's sign-off).

The run
-------

``make signoff`` exited 0 after 58 minutes. Both whole runs wrote their
figures with ``--record`` into ``signoff.csv``, and the run wrote
``layout_hashes.txt`` (32 files, the tile's 17 unchanged).

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 1007 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=38422 die_area_um2=8894.4 core_area_um2=8527 cell_area_um2=6243 wire_length_um=1.5851e+05 power_mw=22.264 period_ns=0.833 setup_slack_ns=0.03322 hold_slack_ns=0.005785 timed_endpoints=28544 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 49 s
   PASS  crossings    11 of 11 items passed, 65 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  rtl          6 of 6 items passed, 185 s
   PASS  power        4 of 4 items passed, 384 s
   PASS  ir           2 of 2 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 573 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  mutants      2 of 2 items passed, 1633 s
   PASS  faults       7 of 7 items passed, 170 s
   figures: bench_round_cycles=106 bench_full_list_cycles=27042 synth_cells=11649 die_area_um2=79039 core_area_um2=13884 cell_area_um2=2720.1 wire_length_um=2.5836e+05 power_mw=258.3 period_ns=0.833 setup_slack_ns=0.047914 hold_slack_ns=0.007952 timed_endpoints=18644 exceptions=14 excepted_endpoints=288 max_delays_ns=0.833 round_turnaround_cycles=6
   SIGNOFF PASS ponderosa_nms: 31 passed; not applicable: frozen, antenna, record

The project's own checks beside it:

.. code-block:: text

   equiv nms_tile 1_synth: PASS, equivalent (13 s)
   equiv nms_tile 6_final: PASS, equivalent (14 s)
   equiv ponderosa_nms 1_synth: PASS, equivalent (2 s)
   equiv ponderosa_nms 6_final: PASS, equivalent (4 s)
   SCAN PASS: 7128 flops in chains of 1782, 1782, 1782, 1782, at least 1814 bits out of each, 1 clock gates open in shift
   SCAN PASS: 53378 flops in chains of 13315, 13315, 13315, 13316 (inverting), 121 (inverting), at least 13348 bits out of each, 15 clock gates open in shift
   RESETS PASS (126 cases in 76 s)
   slow func: setup 33.22 ps, hold 16.63 ps; into tiles setup 77.78 ps, hold 152.84 ps; out of tiles setup 94.22 ps, hold 77.60 ps
   fast func: setup 71.71 ps, hold 5.78 ps; into tiles setup 410.00 ps, hold 50.70 ps; out of tiles setup 409.31 ps, hold 30.61 ps
   ponderosa_nms clock slew slow: 51.4 ps at clkbuf_g_bank_3__u_bank_u_score_ram_u_macro/Y, 0 of 56449 tree pins over 60 ps: PASS

On the same build ``make views views-check`` exited 0 after 7 minutes
(``doc/views.rst``) and ``make checks-bad`` exited 0 after 16 minutes, with
every bad input failing its check. The new ones:

.. code-block:: text

   equiv nms_tile bad 6_final netlist: PASS, the check fails it as not equivalent (54 s)
   equiv nms_tile 6_final with u_divider.quotient[0].D tied low: PASS, the check fails it as not equivalent (83 s)
   equiv ponderosa_nms bad 6_final netlist: PASS, the check fails it as not equivalent (5 s)
   RESETS BAD apb_down_copy_taken PASS: the bench fails 31 of 114 cases on the faulty RTL
   RESETS BAD apb_down_status_sent PASS: the bench fails 4 of 4 cases on the faulty RTL
   RESETS BAD port_reset_late PASS: the bench fails 8 of 8 cases on the faulty RTL

``.ci/run`` in a clean clone of ``bea1693`` (this run's hash list, with
the reset figures bench and the simulator's thread cap added after
``b61f650``) with an empty environment passed in 12 minutes, with 30 of 30
layout files equal to this run's.

The top beside release 1.3's run of release 1.2's top, which has the same
floorplan, flow and spares (``signoff_06_release_1_3.rst``):

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - release 1.2 top
     - this run
   * - setup, hold (FF)
     - +46.5 ps, +7.8 ps
     - +47.9 ps, +8.0 ps
   * - worst setup path
     - ``s_axis_tlast`` to ``s_axis_tready``
     - the same
   * - shift setup
     - +591.6 ps
     - +595.4 ps
   * - static drop, VDD and VSS
     - 1.27%, 1.50%
     - 1.27%, 1.50%
   * - port skew, insertion, clock skew
     - 14.8 ps, 477 ps, 30.1 ps
     - 16.0 ps, 488 ps, 25.2 ps
   * - slowest tree pin
     - 52.4 ps
     - 51.4 ps
   * - power (each tile at 22.26 mW)
     - 258.39 mW
     - 258.30 mW
   * - synthesis cells, wire
     - 11,474, 259,531 um
     - 11,649, 258,361 um
   * - excepted endpoints
     - 276
     - 288
   * - flops on the scan chains
     - 53,373
     - 53,378
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20

The chains hold the four flops of the new synchronizer, one on each
``clk`` chain, which changes the parity of chains 0 to 3: chains 0 to 2 no
longer invert and chain 3 now does. Chain 4 has held 121 flops and inverted
since release 1.3's function entered the RTL (the overflow seen flop), which
the integration notes had not followed; they now give this run's chains.
Where the 12 more excepted endpoints lie was not traced.

Not checked or left open
------------------------

* The reset bench runs on the RTL only, and its power-up cases need the
  simulator's two-state start, which the simulator marks as a trial.
* The ``[[retimed]]`` entry stands in for sign-off's reading of one-bit
  unpacked arrays, not for a recoding by synthesis. The 17 registers rest
  on ``make equiv``'s proof of the routed tile, and its bad input ties
  ``quotient[0]``'s D low in that netlist.
* The top's mutant survivors are those of the folded base, none of them in
  the changed logic.
