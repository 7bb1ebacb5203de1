Ponderosa-NMS interface
=======================

This document gives what is seen at the ports and registers of
``ponderosa_nms`` and ``nms_tile``, fully enough to verify the design from.
Cycle numbers name rising edges of ``clk`` at which signals are sampled, as in
the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous input
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous input
   * - ``s_axis_tdata``
     - in
     - 80
     - ``clk``
     - box [63:0], score [79:64]
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a list
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``tvalid``
   * - ``m_kept_valid``
     - out
     - 1
     - ``clk``
     - one kept box in this cycle
   * - ``m_kept_data``
     - out
     - 96
     - ``clk``
     - box [63:0], decayed score [79:64], rank [89:80], list tag [95:90]
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - chains 0 to 3 ``clk``, chain 4 ``pclk``
     - scan chains; ``scan_out`` is 0 in the RTL, chains are stitched in layout

Box stream
----------

A beat is accepted at a cycle where ``s_axis_tvalid`` and ``s_axis_tready``
are both high. ``s_axis_tlast`` marks the last beat of a list. A list may be
empty of survivors, and a single beat with ``tlast`` is a list of one box.

``s_axis_tready`` is ``ready_q & ~(s_axis_tlast & busy_q)``. While a list
runs, beats of the next list are accepted as buffer space allows, but a beat
with ``tlast`` is refused until the running list has ended. The neighbour
must not make ``s_axis_tvalid`` or ``s_axis_tlast`` depend on
``s_axis_tready``.

``s_axis_tready`` is low from the fifth cycle after ``rst_n`` is first
sampled low (the edge c0 + 5, where c0 is the edge that first samples it
low), so no beat is accepted at that edge or later while the reset lasts. It
stays low after the reset until the core holds a configuration copied from
the APB registers.

Kept-box stream
---------------

``m_kept_valid`` is high for one cycle for each kept box, with
``m_kept_data`` valid in that cycle and 0 in every other cycle. There is no
back-pressure. The fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - the box exactly as it came in
   * - [79:64]
     - decayed score; rank 0 carries its input score
   * - [89:80]
     - rank, 0 for the first kept box of a list
   * - [95:90]
     - list tag: the number of ``tlast`` beats accepted before this list
       since ``rst_n``, modulo 64

Latency table
-------------

If the ``tlast`` beat of a list is accepted at cycle t, rank r of that list
is presented at cycle t + A + r x L with A = 12 and L = 106, for every list
and every rank. The table is this formula, and ``make views`` writes it out
for every rank as ``latency_table.csv``. Some rows:

.. list-table::
   :header-rows: 1

   * - rank
     - cycles after the ``tlast`` beat
   * - 0
     - 12
   * - 1
     - 118
   * - 2
     - 224
   * - 10
     - 1,072
   * - 100
     - 10,612
   * - 255
     - 27,042
   * - 447, the last of a full list of 448
     - 47,394

A list that keeps n boxes ends at cycle t + A + n x L. ``busy`` is high from
cycle t + 1 through that cycle, so the next list's ``tlast`` beat can be
accepted at cycle t + A + n x L + 1 at the earliest. An empty list, or a list
under a kept limit of 0, keeps n = 0 boxes and ends at t + 12.

The testbench judges every kept box against this table. In each cycle where
``m_kept_valid`` is high it takes the list from the tag field and the rank
from the rank field, and the cycle must be exactly t + 12 + r x 106, where t
is the cycle at which that list's ``tlast`` beat was accepted. A box off the
table is an ``$error``, and so is a list that ends with fewer boxes at their
tabled cycles than it kept. A and L are written into the testbench from this
table and are not read from ``nms_pkg``, so a change to the round schedule
fails the testbench until the table follows it. Each run ends with a line
such as::

   LATENCY TABLE 406 kept boxes checked against t + 12 + rank x 106, 0 off it

The table is shown by these checks:

* sign-off's ``bench`` check of ``ponderosa_nms``, items ``run/test=NAME``
  for the 12 runs (workload, basic, full, edge, overflow, limit, geometry,
  apb, reset_core, reset_apb, reset_both, reset_sweep). In the release run
  (``make signoff`` of release 1.2, ``runs/signoff_05_release_1_2.rst``) they checked 2,286 kept boxes on
  the RTL, none off the table.
* sign-off's ``gatesim`` check of ``ponderosa_nms``, items
  ``synth/test=NAME`` and ``final/test=NAME``, which repeat every run on the
  synthesized and the routed top netlist (the tiles as RTL) from three
  random starts and from all ones. In the release run they checked 9,144
  kept boxes on each netlist, none off the table.
* sign-off's ``gatesim`` check of ``nms_tile``, with the same items, which
  repeat every run with each of the seven tiles replaced by the tile's
  synthesized and routed netlist. In the release run they checked 9,144
  kept boxes on each netlist, none off the table.
* the figures ``bench_round_cycles`` (L) and ``bench_full_list_cycles``
  (A + 255 x L, rank 255 of the workload's full list), which the workload
  run prints, 106 and 27,042 in the release run, and sign-off's goal
  ``round_turnaround_cycles``, which is ``bench_round_cycles`` less 100.
* ``make -f tb/latency.mk latency``, the workload and full runs on the RTL in
  the four-state simulator, and ``make -f tb/latency.mk bad``, the full run
  with the table moved to A = 13 and then to L = 107 (``+table_a=13``,
  ``+table_l=107``). The bad run must fail, and it found 256 and then 255 of
  the 256 boxes off the table.

The tile has no table of its own. Its outputs come at fixed round cycles
(Tile ports below), which the tile's unit testbench checks.

Configuration and status registers
----------------------------------

APB transfers complete with ``apb_pready`` high in the access phase (no wait
state). Let e0 and e1 be the ``pclk`` edges that first sample ``presetn`` low
and high. ``apb_pready`` and ``apb_prdata`` are 0 from e0 + 2 through
e1 + 1, and an access phase at e1 + 2 or later completes with no wait state.
Addresses are byte addresses of 32-bit words.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``THRESH``
     - RW
     - 0x0000_0000
     - [15:0] prune threshold; a score below it is dropped
   * - 0x004
     - ``DECAY``
     - RW
     - 0x0000_0020
     - [7:0] decay constant k, unsigned with 4 fraction bits (2.0 at reset)
   * - 0x008
     - ``KEPT_LIMIT``
     - RW
     - 0x0000_0100
     - [9:0] most boxes kept from one list (256 at reset); 0 keeps none
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
     - [0] busy, [1] configured, [2] copy pending, [3] overflow seen
       (release 1.3 on)
   * - 0x010
     - ``LIST_STATUS``
     - RO
     - 0x0000_0000
     - [15:0] lists done, [25:16] kept count of the last list, [31]
       overflow of the last list
   * - 0x014
     - ``ID``
     - RO
     - 0x4E4D_0107
     - [7:0] NUM_TILES, [15:8] revision of this register map (0 up to
       release 1.2, 1 from release 1.3)

Unused bits read 0. A write to a read-only or unmapped address, or a read of
an unmapped address, completes with ``apb_pslverr`` high and changes nothing;
the read returns 0. Bits of a write beyond a field's width are ignored.

* ``busy`` is high while a list runs (from the cycle after its ``tlast`` beat
  to its end), seen through a two-flop synchronizer.
* ``configured`` is high when the core holds a configuration copy: low during
  ``rst_n`` and until the first copy after it has landed.
* ``copy pending`` is high from a write of a configuration register until the
  copy that carries it has been acknowledged, which is at most 10 ``pclk``
  cycles after the last such write while ``clk`` runs. The copy of the reset
  values after ``presetn`` does not set it.
* ``busy`` and ``configured`` show the core's levels from the first ``pclk``
  cycle after ``presetn`` releases, because their synchronizers take no reset.
* ``LIST_STATUS`` is updated as one word at each list end, within 12
  ``pclk`` cycles, while ``pclk`` runs. When lists end faster than the handshake, intermediate words
  may be skipped, but the word that finally stands is the last list's. Lists
  done counts modulo 65536.
* ``overflow seen`` (release 1.3 on) is set in the ``pclk`` cycle in which
  ``LIST_STATUS`` takes a word whose overflow bit (bit 31) is 1, and stays
  set until a read of ``STATUS``. That read returns 1 and clears the bit at
  the end of its access phase. When such a word lands in the access phase of
  a ``STATUS`` read, the read returns the value from before and the bit is
  set afterwards, so every overflow that reaches ``LIST_STATUS`` is reported
  by exactly one read. ``presetn`` clears the bit; ``rst_n`` alone leaves it.
  A word that ``LIST_STATUS`` skips (lists that end faster than the
  handshake) does not set it, so ``overflow seen`` reports the overflows of
  the words that ``LIST_STATUS`` took, not of every list.

A write to ``THRESH``, ``DECAY`` or ``KEPT_LIMIT`` applies to every list
whose first beat is accepted 10 ``pclk`` cycles or more after the ``pclk``
edge that completes the write. A list whose first beat comes earlier uses
either the old or the new value of each register written; which one is not
specified. A list uses one configuration from its first beat to its end,
however the registers change meanwhile.

``pclk`` may stop outside an APB transfer, and ``clk`` while no list is
loading or running. No copy lands while ``clk`` is stopped, so the rule counts
from the later of the write and ``clk``'s restart, and the bounds above count
cycles in which both clocks run.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - during the reset
     - after it
   * - ``rst_n`` alone
     - 9 ``clk`` cycles
     - from the fifth cycle: ``s_axis_tready`` = 0, ``m_kept_valid`` = 0,
       ``m_kept_data`` = 0; a
       running list is abandoned and its remaining boxes never leave; APB
       keeps working, ``busy`` and ``configured`` read 0
     - the core asks for a configuration; ``s_axis_tready`` rises once the
       copy of the APB registers as they stand has landed, within 12 ``pclk``
       cycles of the edge that first samples ``rst_n`` high, or of e1 + 2 if
       that is later; list tags and lists done restart at 0, and
       ``LIST_STATUS`` reads 0 once the core's fresh snapshot has arrived
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - from e0 + 2: ``apb_pready`` = 0, ``apb_prdata`` = 0; the core goes
       on with its configuration, a write completed before the reset still
       applies by the rule above, and running lists complete
     - registers hold their reset values, and a copy of them is sent to the
       core at once and applies as a write completed at e1 + 2 would;
       ``LIST_STATUS`` reads 0 until the next list ends. With k1 the first
       ``clk`` edge after e1 + 1, a list that ends (cycle t + A + n x L of
       the latency table) at k1 or earlier counts as ending during the reset
       and is never reported, nor is one that ended before ``presetn`` fell
       and was not yet reported. A list that ends at k1 + 2 or later is
       reported, and one that ends at k1 + 1 may be either
   * - both
     - both lengths
     - as above
     - as after ``rst_n``, with the APB registers at their reset values: the
       core takes no configuration from before the resets, in either order
       of the resets and from any state

A transfer or beat in the first cycle after a reset ends is handled as in any
other cycle: an APB access in the first ``pclk`` cycle after ``presetn``'s
synchronizer releases completes normally, and ``s_axis_tready`` rises only
when the core is ready, so a beat offered early simply waits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - loader write and stream read on ``geom_ram`` in one cycle
     - the stream read goes first; the write waits in the bank's buffer for a
       free cycle, and ``s_axis_tready`` falls if a buffer could overflow
   * - loader score write and stream read on one ``score_ram`` address
     - the write waits one cycle; the stream reads the old word
   * - loader score write and decayed-score write-back in one cycle
     - the write-back goes first; the loader write waits
   * - ``tlast`` beat while a list runs
     - refused (``s_axis_tready`` = 0) until the list ends; other beats of
       the next list are accepted
   * - APB write while a configuration copy is in flight
     - the write completes at once in the APB register; the shadow being
       copied does not change; a new copy of the register values follows
       when the acknowledge returns
   * - two APB writes to one register before a copy
     - the later value is copied; the earlier may never reach the core
   * - status read while the core is in reset
     - returns the last status delivered to ``pclk``, with ``busy`` and
       ``configured`` at 0 once their synchronizers have passed the reset
   * - a list ends while a status snapshot is in flight
     - the new snapshot waits, and is sent when the acknowledge returns

Tile ports
----------

All tile ports are on ``clk`` and lie on the edge that faces the spine. Every
input is registered inside the tile, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, and reset from the top's reset pipeline
   * - ``kept_start``
     - in
     - 1
     - round start, sampled at round cycle 0
   * - ``kept_box``
     - in
     - 60
     - kept box, fields [59:0] of the box format
   * - ``cand_valid``
     - in
     - 1
     - a stream slot, high at cycles S to S + 63
   * - ``cand_live``
     - in
     - 1
     - candidate live
   * - ``cand_box``
     - in
     - 60
     - candidate box [59:0]
   * - ``cand_score``
     - in
     - 16
     - candidate score
   * - ``cfg_thr``
     - in
     - 16
     - running list's threshold
   * - ``cfg_k``
     - in
     - 8
     - running list's decay constant
   * - ``cfg_gate_en``
     - in
     - 1
     - clock enable of the tile pipeline
   * - ``wb_valid``
     - out
     - 1
     - write-back slot, in stream order, D + 1 cycles after ``cand_valid``
       (the register loads D cycles after the input register)
   * - ``wb_live``
     - out
     - 1
     - live bit after the prune compare
   * - ``wb_score``
     - out
     - 16
     - decayed score
   * - ``max_valid``, ``max_score``, ``max_slot``
     - out
     - 1, 16, 6
     - running maximum of the round, final at T + 1 and held until the next
       round's maximum starts to form
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

The tile counts slots from ``kept_start``: the slot of a ``cand_valid``
cycle is the number of ``cand_valid`` cycles since ``kept_start``.
``cfg_thr`` and ``cfg_k`` are stable while a round runs.
