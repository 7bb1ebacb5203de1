Power breakdown of the folded base
==================================

Release 1.4 must take at least 15% off release 1.3's power on the sign-off
workload, so we measured where that power goes before any change. The base
is the folded one: release 1.3's function in the RTL (commit ``7997b9d``),
with release 1.2's flow. Its tile is tile 9, whose layout files equal
release 1.2's and 1.3's, and its top is top 17, rebuilt from the new
synthesis (``runs/layout_hashes.txt`` of commit ``3497991``). Both levels
were measured with ``signoff run --only power``, each in a folder of its
own, and broken down with ``make power-units`` (``scripts/power``); the
activity comes from ``make power-activity`` on the RTL of the same commit.

Runs
----

* Tile: ``signoff run signoff/nms_tile.toml --only power -j 2 --out
  build/signoff/nms_tile.power``, 35 minutes, ``power_mw=22.264``.
* Top: ``signoff run signoff/ponderosa_nms.toml --only power -j 4 --out
  build/signoff/ponderosa_nms.power``, 6 minutes, ``power_mw=258.32``.
  The top's ``[[macro]]`` entry names the tile's whole run in
  ``build/signoff/nms_tile.full``, which read the same tile GDS (tile 9,
  release 1.3's release run). Sign-off's note::

      note: each nms_tile counts with the 22.26 mW of its own run

  That is the tile's own figure above, so every tile is counted.

Both runs use the locked testbench's run named workload, whole run, at the
typical corner: 44,500 ``clk`` cycles in 37,058 ns in sign-off's simulator
(37,068 ns in ours; the 10 ns difference was not traced).

Breakdown
---------

.. list-table:: Top, 258.32 mW (release 1.3: 258.39 mW)
   :header-rows: 1

   * - part
     - mW
     - share
   * - seven tiles at 22.26 mW
     - 155.85
     - 60.3%
   * - score SRAMs: Liberty 44.86, fixed 11.20
     - 56.06
     - 21.7%
   * - geometry SRAMs: Liberty 23.01, fixed 14.00
     - 37.01
     - 14.3%
   * - bank logic (2,219 flops)
     - 3.41
     - 1.3%
   * - clock tree (246 cells, 15 gates)
     - 3.00
     - 1.2%
   * - repair buffers
     - 0.89
     - 0.3%
   * - loader, reselect, sequencer, output, APB, reset
     - 1.50
     - 0.6%
   * - unattributed logic, ports, spares
     - 0.59
     - 0.2%

By sign-off's classes the top's own cells are internal 72.23, switching
3.21 and leakage 1.83 mW, and the 77.27 mW of cells in ``instances.tsv``
hold 67.87 mW of the SRAM macros' own Liberty power. The top's logic outside
the macros is 9.40 mW.

.. list-table:: Tile, 22.264 mW (release 1.3: 22.264 mW)
   :header-rows: 1

   * - unit
     - flops
     - mW
     - share
   * - clip
     - 4,489
     - 7.95
     - 35.7%
   * - unattributed logic
     - 0
     - 5.01
     - 22.5%
   * - clock tree (1 gate)
     - 0
     - 3.76
     - 16.9%
   * - divider
     - 1,082
     - 1.91
     - 8.6%
   * - frame
     - 617
     - 1.20
     - 5.4%
   * - area
     - 477
     - 1.09
     - 4.9%
   * - repair buffers
     - 0
     - 0.55
     - 2.4%
   * - decay
     - 208
     - 0.38
     - 1.7%
   * - input registers
     - 181
     - 0.29
     - 1.3%
   * - valid pipeline, running maximum, ports, spares
     - 64
     - 0.14
     - 0.6%

By cell class the tile is flops 12.90 mW, clock buffers 3.76, clock gate
0.002 and combinational logic 5.59 mW; internal 15.39, switching 6.77,
leakage 0.11. A flop that never changes (``kept_box_q``) costs 1.36 uW
and a pipeline flop about 1.8 uW, so about three quarters of the flops'
power is paid at every clock edge, loaded or not.

Activity
--------

From ``make power-activity`` (RTL, ``+test=workload``, whole run):

* every tile stage, from the input register to the decayed score, holds a
  valid candidate in 58.4% of cycles;
* the tile's only clock gate is open in 97.0% of cycles, so about two
  clock edges in five of every pipeline flop load nothing that is read
  later; the pipeline's register groups change in 46% to 59% of cycles;
* every SRAM clock pin sees an edge in 97.2% of cycles (each bank's memory
  gate), while the geometry macros read in 59.3% and write in 0.2% of
  cycles, and the score macros read in 58.4% and write in 58.6%;
* each bank's write buffer (128 bits of ``entry_box``) changes in 0.2% of
  cycles behind the memory gate; the stream gates are open in 96.9%.

What it tells
-------------

The SRAM models charge 1.345 pJ on each rise and fall of every clock pin
whether or not the port is enabled, and sign-off adds the specification's
fixed figure on top. The fixed 25.2 mW does not move, but the 67.87 mW of
the models' own power follows the clock edges at the macro pins. A clock
that toggles only in the cycles of an access would save about two fifths of
it. Fewer reads with the clock running would save nothing.

In the tile, gating the pipeline's stages by the valid bit of the
candidate that loads them removes about 39% of those flops' clock edges and
of the gated branches of the tree. At 1.36 uW of clock-pin power a flop that
is about 3.8 mW of flops and 1.4 mW of tree a tile, an estimate, against the
3.34 mW that 15% asks.

Leakage is 0.5% of the tile and 0.7% of the top, almost all of it in the
SRAM models, so it is not worth work. The top's logic outside the macros
(9.40 mW) can give 1 to 3 mW at most.

A synthesis setting that infers gates on load enables found 626 top flops
in 33 gates, about 0.76 mW by the enables' activity, an estimate. In a
trial layout outside the tree, the inferred gates sat at leaves of the
top's clock tree, and the port skew at global route read 65.1 ps against
41.65 ps, so the setting was not taken for now.

The specification's Power section derives the split and the changes from
these figures.

Not run
-------

No whole sign-off run was made on the folded base: only the design, bench,
coverage and mutant checks of both levels (all passing; mutants 29 of 30
and 20 of 20 at the tile, 27 of 30 and 15 of 20 at the top, as in release
1.3), CI as it runs
on commit ``3497991`` (25 minutes, 30 of 30 layout files equal) and the two
power runs. The top's flow reads setup +4.2 ps after routing, on
``s_axis_tlast`` to ``s_axis_tready`` (release 1.3: +46.5 ps in sign-off);
the new base will be timed after its changes.
