Integration notes
=================

Ponderosa-NMS is one hard macro, ``ponderosa_nms``, of 397.740 x 198.720 um
(79,039 um2) in ASAP7. It holds seven copies of the hard macro ``nms_tile``
in one row along its south edge, under a spine along its north edge that
holds the banks and the top's logic, and every port of the chip's interface
is on the top, next to the spine. Ports, registers, resets and the latency
table are defined in the interface document. Unless a row says otherwise,
the figures here are those of release 1.2's run, ``make signoff`` at commit
``e71c289``, and its whole sign-off runs of both levels
(``runs/signoff_05_release_1_2.rst``); the pin figures are read from its
routed DEF. Release 1.1 (commit ``45a3f0f``) has the same outline, pins,
grid, budgets and function, without the spare cells and decap. Release 1.0's macro (436.014 x 218.160 um, commit ``527c33a``)
is described by that commit's copy of this document. Release 1.3 changes
release 1.2's top in metal alone, for two APB register bits (Release 1.3
below); its pins, grid, budgets and layout figures are release 1.2's unless
that section says otherwise.

Pins
----

Signal pins lie on the die edge, each 0.024 um wide and 0.084 um deep. The
macro's own routing uses M1 to M7. M8 and M9 carry only the supply mesh, so
the SoC's signal routes must not cross the macro on them.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
     - pitch
   * - west
     - M4
     - 94: from south to north ``s_axis_tdata[31:0]``, ``[79:64]``,
       ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tdata[63:32]``, ``scan_en``, ``scan_in[0]`` to ``[4]``,
       ``scan_out[0]`` to ``[4]``
     - y 165.276 to 196.524
     - 0.336 um, every 7th track
   * - east
     - M4
     - 97: ``m_kept_valid``, then ``m_kept_data[0]`` to ``[95]`` northwards
     - y 164.748 to 197.004
     - 0.336 um, every 7th track
   * - north
     - M5
     - 85: from west to east ``apb_paddr``, ``apb_pwdata``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``pclk``, ``presetn``, ``clk``,
       ``rst_n``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - x 163.452 to 177.708
     - 0.144 um, every 3rd track clear of the supply straps
   * - top face
     - M9
     - ``VDD``, ``VSS`` (see Power)
     - whole die
     - 5 um for each net

All pins lie on the spine's edges: the west and east pins span the spine's
height, and the north pins a 16 um span over the gap between the third and
fourth banks, where the spine's rows run its whole height. Every signal pin
meets one buffer of its own within 8 um of the pin, the scan pins included
(at most 1.9 um in this layout, ``flow/top/port_buffers.tcl``): an input
drives that buffer alone (a ``BUFx3`` of RVT or SLVT, 0.4 to 0.6 fF in the
Liberty models), and that buffer alone drives an output. The spans and
pitches come from ``flow/top/pins_row.tcl`` and are read from the routed
DEF.

The box pins face the spine, so that the stream reaches the loader and the
output registers over the shortest wire. ``s_axis_tlast`` and
``s_axis_tready`` are side by side because the path between them is
combinational, and the budgets below leave it 103 ps. The neighbour must
drive ``s_axis_tlast`` from a register near the edge and capture
``s_axis_tready`` in a register near the edge.

The tile is placed only inside the top, upright at y = 0 and at a pitch of
56.544 um from x = 1.968 um, with 2.004 um between tiles. Its 216 signal
pins lie on its north edge, which faces the spine, on M5 every 4th free
track (0.192 um) between its supply straps, and its supply pins are 18
``VDD`` and 18 ``VSS`` straps on M5, 0.12 um wide at a pitch of 2.976 um
(``build/nms_tile/views/nms_tile.lef``). The channels between tiles carry
nothing and hold no cells.

Clocks
------

Both clocks enter on the north edge, ``pclk`` at x = 171.516 um and ``clk``
at x = 171.804 um. Each pin drives one BUFx12f right under it in the
spine's top rows (0.6 and 0.4 um from the pin), which drives its tree in the
spine. At the slow corner the ports read 18.9 ps of slew.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup, hold uncertainty
     - mean arrival at the port registers, slow corner
   * - ``clk``
     - 833 ps
     - 5 ns
     - 25 ps, 8 ps
     - 487 ps
   * - ``pclk``
     - 10 ns
     - 5 ns
     - 300 ps, 8 ps
     - 100 ps

The two clocks are asynchronous. Every path between them, and from each
reset pin, is bounded to 833 ps with no hold check, and the SoC's
constraints must keep both clocks asynchronous. The arrivals are those of
sign-off's ``clocks`` check in the run of commit ``686725c`` (port skew
12.0 ps on ``clk``), and the SoC's
clock tree must balance its own registers at the macro's pins against
them.

Resets
------

Both resets are active low and asynchronous at the pins, and each enters a
two-flop synchronizer on its own clock. Either can be applied alone, and
neither needs the other clock to run.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 9 ``clk`` cycles
     - clears the core: a running list is abandoned and its remaining boxes
       never leave, ``s_axis_tready`` and the kept port are 0 from the fifth
       cycle, list tags and lists done restart at 0. Afterwards the core
       takes a copy of the APB registers as they stand, so software need not
       write them again, and ``s_axis_tready`` rises once it has landed.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - returns the APB registers to their reset values, which are copied to
       the core at once. Running lists complete, and a list that ends during
       the reset is not reported in ``LIST_STATUS`` (the interface document's
       Resets table gives the cycles that count).

Applied together, at their minimum lengths and in either order, the resets
act as ``rst_n`` with the APB registers at their reset values. The core sees
the ``presetn`` pin through a synchronizer of its own, and takes no
configuration copy or status request that the ``pclk`` side started before
its reset acted.

Power
-----

The macro has one supply, ``VDD`` at 0.7 V, and one ground, ``VSS``. Its
pins are the M9 straps of its mesh, which is built by ``flow/top/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - ``VSS`` centres
     - ``VDD`` centres
   * - M9
     - vertical
     - 1.5 um wide, 1 um apart, 5 um pitch for each net, 79 ``VSS`` and
       78 ``VDD``
     - x = 5, 10, ... 395 um
     - x = 7.5, 12.5, ... 392.5 um
   * - M8
     - horizontal
     - 1.5 um wide, 1 um apart, 5 um pitch for each net
     - y = 5, 10, ... 195 um
     - y = 2.5, 7.5, ... 197.5 um

The SoC is expected to feed the mesh from bumps every 40 um for each net
with 10 um pads, the ground bumps on multiples of 40 um from the macro's
origin and the power bumps offset by 20 um in x and y (``BUMP_*`` in
``flow/top/config.mk``). That is 50 ground and 50 power bumps over the
macro, each landing on the straps of its net under its pad (two for
power, up to three for ground).
The strap offsets follow the ground bump grid, so a placement of the macro
that moves its origin off that grid needs the mesh to be built again.

The block's budget of static drop is 2% of the supply, from ideal supplies
at the bumps: 1.6% at the top and 0.4% inside a tile (sign-off's ``ir``
limits of the two levels). Measured:

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - worst point
     - run
   * - top
     - 1.27% (8.9 mV)
     - 1.50% (10.5 mV)
     - register file pins and their clock buffers in the spine's north rows
     - release run
   * - tile
     - 0.20% (1.4 mV)
     - 0.19% (1.3 mV)
     - a cell near (7.9, 119.3) um for ``VDD``, a clock buffer near
       (41.8, 18.6) um for ``VSS``
     - release run

Inside a tile the two add, so the block's worst static drop is at most
1.70%. That leaves 0.30% (2.1 mV) of a 2% chip budget for the SoC's own
drop to the bumps, which none of these figures contains. At its full budget
the block would leave the SoC nothing. The ground bumps' row at y = 200 um
lies just off the die, so the spine's north rows draw their ground current
from the row at y = 160 um, and the M8 and M9 straps are 1.5 um wide for
it. Sign-off's drop model draws each tile's current at the middle of its M5
straps (y = 81.54 um), and an M6 pair of the top crosses every tile there.
Dynamic drop was not analysed. Both figures rest on the SRAM power below and
are estimates, as is the power of the workload, 258 mW with each tile at
22.3 mW, which leaves out the decap cells (they have no Liberty view).

Port budgets
------------

Delays count from the mean arrival of the port's clock at the macro's port
registers. Inputs are driven by a ``BUFx4_ASAP7_75t_R``. The SDC of each
level and mode is in ``constraints/``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input, output delay (max)
     - ``shift`` input, output delay (max)
     - load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``clk``
     - 330 ps in
     - 2 ns in
     -
   * - ``s_axis_tready``
     - ``clk``
     - 375 ps out
     - 2 ns out
     - 5 fF
   * - ``m_kept_valid``, ``m_kept_data``
     - ``clk``
     - 375 ps out
     - 2 ns out
     - 5 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 5 ns in
     - 2 ns in
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 5 ns out
     - 2 ns out
     - 10 fF
   * - ``scan_en``, ``scan_in[3:0]``
     - ``clk``
     - 330 ps in
     - 2 ns in
     -
   * - ``scan_out[3:0]``
     - ``clk``
     - 375 ps out
     - 2 ns out
     - 5 fF
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 330 ps in, 375 ps out
     - 2 ns each way
     - 5 fF
   * - ``rst_n``, ``presetn``
     - none
     - 833 ps bound, no hold
     - 833 ps bound, no hold
     -

Every minimum delay is 0. ``func`` holds ``scan_en`` at 0 and ``shift``
at 1.

Scan
----

Scan uses ``SDFHx1`` flops, inserted and stitched in layout. ``SDFHx1``
has only an inverted output, so every flop of a chain inverts the bit, as
does any inverter on a scan net; a chain inverts when the two together are
odd, as the chain trace of the scan simulation counts them.
The top has five chains (``make scan-sim-top`` in the run of commit
``686725c``, ``runs/signoff_08_held_image.rst``); the ATE's patterns must take
the inversion of chains 3 and 4 into account:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - from ``scan_in`` to ``scan_out``
   * - 0 to 2
     - ``scan_in[m]``, ``scan_out[m]``
     - ``clk``
     - 13,315 each
     - does not invert
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 13,316
     - inverts
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 157
     - inverts

That is 53,414 flops, 87 of them spare flops (10 in each tile, 17 at the
top). A change of the flop count changes the parity, so the table holds only
for the layouts of that run. Release 1.1's chains held 53,286 flops and
none inverted. Chain m of 0 to 3 runs through an entry flop, then chain m of
every tile in turn, then the top's own ``clk`` flops. ``scan_en``
is high for shift and low for capture and function, and it opens the 15
clock gates of the top in shift. No chain ends on the first stage of a
synchronizer.

Spare cells
-----------

Release 1.2 puts spare cells and decap into the base layers of both
levels; release 1.1's rows held neither. Outline, pins, grid, function and
constraints are release 1.1's. The figures in this section are those of
release 1.2's release run, ``make signoff`` of commit ``e71c289``
(``runs/signoff_05_release_1_2.rst``), whose layouts equal, file for file,
those of the base's runs before the switch (``runs/spares_01_base.rst``).

Every cluster holds the same 13 cells, all RVT, in two abutting rows
(``SPARE_CLUSTER`` in ``flow/common/spares.mk``):

.. list-table::
   :header-rows: 1

   * - row
     - cells
     - inputs
   * - lower
     - ``SDFHx1`` (``flop``), ``BUFx2`` (``buf``), two ``INVx2``
       (``inv0``, ``inv1``), ``TIELOx1`` (``tielo``), ``TIEHIx1``
       (``tiehi``)
     - the flop's D and the buffer's and inverters' inputs on the low tie
   * - upper
     - two ``NAND2x1`` (``nand0``, ``nand1``), two ``NOR2x1`` (``nor0``,
       ``nor1``), ``AOI22x1`` (``aoi``), ``OAI22x1`` (``oai``),
       ``XOR2x1`` (``xor``)
     - NAND2 and AOI22 inputs on the low tie; NOR2, OAI22 and XOR2 inputs
       on the high tie

That is enough for a one-bit register with a set and clear decode and an
input of a read multiplexer. Each cell is named ``spare_K_ROLE`` (``K`` the
cluster's number), is placed FIXED by the spare stage right after global
placement and keeps its master and place to the final layout. The gates and
the tie cells and their nets are ``dont_touch``; no gate output drives
anything. The flop is not ``dont_touch``, so that the tree builder reaches
it.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - clusters, cells, area
     - reach (limit 30 um)
   * - ``nms_tile``
     - 2 columns x 5 rows at the centres of ten equal parts of the core,
       x = 12.6 and 39.0 um, y = 16.7, 48.9, 81.3, 113.7, 145.8 um
     - 10, 130, 14.6 um2 a tile
     - 27.5 um (at the core's south-west corner)
   * - ``ponderosa_nms``
     - two lines in the spine's full-width bands, rows 3 and 4 in from its
       south edge (y = 163.9 um, 8 clusters at the middles of eight equal
       parts of the width) and from its north edge (y = 197.4 um, 9
       clusters at the borders of the parts and at both ends)
     - 17, 221, 24.8 um2
     - 28.1 um (in the spine's south rows at x = 49.4 um)

The reach is the largest distance, along x plus y, from any standard-cell
site of the level to the nearest complete cluster; ``make targets`` measures
it on the final layout, with each spare's master and place against the spare
stage's.

.. image:: ../runs/pictures/spares_nms_tile.png
   :alt: The tile's ten spare clusters and the outline of the sites within 30 um of each

.. image:: ../runs/pictures/spares_ponderosa_nms.png
   :alt: The top's spine with its seventeen spare clusters, two of them on pclk

Clock and chain of each spare flop (the placed layouts' checks):

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - clock
     - chain
   * - ``nms_tile``
     - 0 to 4 (west column)
     - ``clk``
     - chain 0, among the tile's own flops
   * - ``nms_tile``
     - 5 to 9 (east column)
     - ``clk``
     - chain 2
   * - ``ponderosa_nms``
     - 0 to 7 (south line)
     - ``clk``
     - chain 0, after the tiles
   * - ``ponderosa_nms``
     - 8, 9, 10, 13 to 16 (north line)
     - ``clk``
     - chain 3, after the tiles
   * - ``ponderosa_nms``
     - 11 and 12, either side of the APB registers (x = 149.4 and 198.9 um)
     - ``pclk``
     - chain 4

Each flop's clock pin is a leaf of its clock's tree, balanced with the
registers around it, and its scan enable and scan input are on the chain
like any other flop's, so the chains above hold 10 more flops in each
tile and 17 more at the top than release 1.1's.

A change carried by metal alone, once the base layers are made:

* A new register uses a spare flop: its D pin leaves the low tie for the
  new logic, and its QN, which already feeds the next flop's scan input,
  also drives the new loads (SDFH has only QN; a spare inverter gives the
  true value). Clock, scan enable and scan input stay as they are.
* A gate's inputs leave their tie for the new nets, and its output, which
  drives nothing, is routed to its loads.
* The tile's signal routing uses M2 to M5 and its supply straps M5; a
  change inside the tile may use M1 to M5 away from the straps. The top's
  signal routing uses M2 to M7 over M6 and M7 supply straps, and M8 and M9
  are the supply mesh; a change at the top may use M1 to M7 away from the
  straps. M8 and M9 stay as they are at both levels.

Decap: the last fill before detailed routing puts decap cells of every
flavour, largest first, into every gap that one fits, ahead of fillers. The
kit gives them no Liberty view, so no power figure counts them, and the
netlists for equivalence and the scan simulation leave them out with the
fillers.

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - area
     - flavours (cells)
   * - ``nms_tile``
     - 12,446 a tile
     - 1,911 um2 a tile
     - RVT 7,049, LVT 3,479, SLVT 1,918
   * - ``ponderosa_nms`` (the spine)
     - 23,343
     - 5,805 um2
     - RVT 13,309, LVT 7,940, SLVT 2,094

Release 1.3: a change carried by metal
--------------------------------------

Release 1.3 adds ``STATUS[3]`` (overflow seen) and the metal revision in
``ID[15:8]`` (interface document, configuration and status registers) to
release 1.2's routed top by rewiring spare cells in metal alone. The tile,
every base layer, every cell and its place, the ports, pins, outline, clock
tree and grid are release 1.2's. The change is a stage of its own on release
1.2's final top database (``flow/top/eco.tcl``, run by ``make eco-route``),
and the patched RTL (``eco/nms_apb.patch``) is synthesized beside it as the
ECO's reference. Both are built in ``build/eco``, and ``make signoff`` builds
and signs off release 1.2's levels and the ECO from one checkout
(``doc/release_1.3.rst``). Figures in this section are those of the ECO's
stage and whole sign-off run (``ponderosa_nms_eco.full``) in the release
run, ``make signoff`` of commit ``7dfe8ce``, and the files and goals named
here are that commit's. From commit ``7997b9d`` the tree holds the same
function in its RTL, and the ECO, its stage and its goals have left it, so
release 1.3 is rebuilt from its own commit (README, Releases). A base
built from the tree has full spare clusters again.

The stage takes the complete ``pclk`` cluster nearest the drivers of the
nets that the change reads, which is cluster 11 (21.3 um along x plus y
from their mean place at (168.4, 196.2) um). It uses seven of its cells:

.. list-table::
   :header-rows: 1

   * - cell
     - inputs (were)
     - output
   * - ``spare_11_nor0`` (NOR2x1)
     - the spare flop's QN (``net2997``), the QN of the ``presetn``
       synchronizer's last stage (``_03413_``) (high tie)
     - ``eco_overflow_seen_and_ready``: the bit, out of reset
   * - ``spare_11_aoi`` (AOI22x1)
     - the capture term of ``LIST_STATUS[31]`` (``_10413_``) and the
       snapshot's overflow bit (``_10475_``), ``eco_overflow_seen_and_ready``
       and ``read_select[3]``'s QN (``_02494_``) (low tie)
     - ``eco_overflow_next_low``
   * - ``spare_11_inv0`` (INVx2)
     - ``eco_overflow_next_low`` (low tie)
     - ``eco_overflow_next``, the flop's D
   * - ``spare_11_flop`` (SDFHx1)
     - D from ``eco_overflow_next`` (low tie); clock, scan enable and scan
       input as before
     - QN, still the scan input of the next flop of chain 4
   * - ``spare_11_inv1`` (INVx2)
     - ``eco_overflow_seen_and_ready`` (low tie)
     - ``eco_overflow_not_term``
   * - ``spare_11_oai`` (OAI22x1)
     - ``eco_overflow_not_term``, ``_02494_``, the complement of the old
       read data of bit 3 (``_04701_``) and the cluster's low tie (high tie)
     - ``eco_overflow_read_data_3``, into the buffer of ``apb_prdata[3]``
   * - ``spare_11_nand0`` (NAND2x1)
     - the complement of the old read data of bit 8 (``_04710_``) and the
       complement of ``ID``'s read enable (``_04687_``) (low tie)
     - ``eco_overflow_read_data_8``, into the buffer of ``apb_prdata[8]``

The port buffers of bits 3 and 8 (``output4197`` and ``output4202``) take
the new read data, and the inverters that fed them before (``_12581_`` and
``_12595_``) are left driving nothing. The stage adds six nets and
disconnects or connects pins on twelve more (``_02494_``, ``_03413_``,
``_04687_``, ``_04701_``, ``_04710_``, ``_10413_``, ``_10475_``,
``net2997``, ``net4039``, ``net4044``, ``spare_11_hi``, ``spare_11_lo``),
and only those 18 nets lose their wires and are routed again (incremental global route, then the
detailed router from what is left, with no marker and no antenna fault).
Sign-off's frozen check counts 18 nets rerouted and no cell added, removed,
moved or resized. The new wires lie on M2 to M6 with vias V1 to V5, so the
change needs new masks for those ten layers and no other
(``runs/masks_01_release_1_3.rst``). No layer below M1 differs, and M1 and
the layers above M6 are unchanged.

The new paths and their worst slack in the whole run are:

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - slack
   * - ``u_apb.snapshot[26]`` (clk) to ``spare_11_flop`` (pclk)
     - 833 ps between the clocks
     - +555.0 ps setup (slow corner)
   * - into ``spare_11_flop`` on ``pclk``
     - 10 ns period
     - +9,286.7 ps setup, +53.8 ps hold (fast corner)
   * - read data to ``apb_prdata[3]`` and ``apb_prdata[8]``
     - 5 ns output delay
     - +4,200.2 ps (bit 3) and +4,218.0 ps (bit 8) setup, +86.1 and +96.8 ps hold (fast corner)

No path missed setup, hold, slew or capacitance, so no spare buffer or
inverter pair was needed. The new load on the ``presetn`` synchronizer's
output slows the buffer that feeds every read-data gate, so the other
``apb_prdata`` bits lose up to 55 ps of their 4.2 ns of setup slack.

Spares after the change (``make eco-targets``): the top keeps 16 complete
clusters, of which cluster 12 (x = 198.9 um) is the only one on ``pclk``.
Cluster 11 keeps its buffer, ``nand1``, ``nor1`` and ``xor`` with every
input still tied, and its two tie cells, whose low tie now also holds the
OAI22's fourth input. Measured over the complete clusters only, the top's
reach grows from 28.1 um to 52.2 um. The 30 um reach is release 1.2's base
target, and for release 1.3 it is reported, not required. A tile's ten
clusters are all unused.

A next change carried by metal at the top will find:

* on ``pclk``, one complete cluster (12), about 30 um east of the APB
  registers, and cluster 11's four free gates beside the new logic;
* the two inverters ``_12581_`` and ``_12595_``, which drive nothing now
  and can be taken as spares;
* the same layers as this change (M1 to M7 away from the straps), and a
  ``pclk`` chain 4 whose flops are unchanged in number, so the ATE patterns
  keep their length.

Kept-box slots
--------------

The kept port has no back-pressure, so the receiver must take
``m_kept_data`` in the one cycle where ``m_kept_valid`` is high. Rank r of a
list leaves at cycle t + 12 + r x 106, where t is the cycle at which the
list's ``tlast`` beat was accepted (interface document, Latency table).
Two kept words are therefore never closer than 106 ``clk`` cycles, within a
list or across lists, unless ``rst_n`` comes between them. Under the reset kept limit of 256 the last box leaves
27,042 cycles after the ``tlast`` beat (sign-off's ``bench_full_list_cycles``
in the release run), and the last box of a
full list of 448 leaves after 47,394 cycles by the table.

SRAM models
-----------

Each of the seven banks holds one ``fakeram7_128x64`` (geometry) and one
``fakeregfile_64x64`` (scores). These are the kit's memory models, with
three limits:

* Their timing views are typical only and serve every corner, with a cell
  derate of 0.90 and 1.10 in the SDC.
* Their power is the fixed figure of sign-off's limits, 2.0 mW for each
  128 x 64 and 1.6 mW for each 64 x 64.
* They have no layout, so the GDS holds them as empty cells.

Every timing, power and drop figure that rests on them is an estimate. The
memories of the SoC's library must replace them, and timing, power and drop
must then be run again.

Deliverables
------------

``make views`` writes, for each level, the GDS, the LEF abstract, a Liberty
view for each corner, the routed netlist, the SPEF and the SDC of each mode
into ``build/views/``, and the top's latency table as
``build/views/ponderosa_nms/latency_table.csv``. The SDCs there are
stand-alone, one for each mode and corner, the SPEF is the one that
sign-off extracts, and ``doc/views.rst`` gives the views and their checks:
the constraints give sign-off's worst slack, no model gap is optimistic, and
each LEF agrees with its routed DEF pin by pin.

Open items
----------

* Drop and power are estimates, because of the SRAM models above, and the
  drop at the tiles rests on sign-off's model of a tile's current (Power).
* Mutant survivors at the top change nothing at the ports, and two
  ``reset_active`` faults show only from a random power-up state.
* The loader and the output formatter are placed freely rather than at the
  spine's ends. Held at the west end, the loader's region took bank 0's
  slice of the spine and its clock slew failed.
* Release 1.2's own runs found nothing to judge in ``frozen``,
  ``antenna`` and ``faults``; the ECO's whole run judges ``frozen`` (6 of 6
  items) and ``faults`` (4 of 4 planted faults caught), and ASAP7 has no
  antenna rules for ``antenna``.
* The top's Liberty model reads the ``pclk`` ports' hold up to 15.2 ps
  (``apb_prdata[8]``, slow) and ``s_axis_tdata[68]``'s setup 8.6 ps short of
  the routed top, and the tile's model ``kept_start``'s hold 7.5 ps short:
  pessimistic, cause not found (``doc/views.rst``). The models' power was
  not compared.
* Release 1.3's top model reads ``apb_prdata[0]`` and ``apb_prdata[1]``'s
  setup 14.9 ps short of the ECO's routed top (7.0 ps in release 1.2):
  pessimistic, cause not found (``doc/views.rst``).
* No path of release 1.3 missed, so the ECO stage's repair with a spare
  buffer or an inverter pair has not been exercised.
* Every figure was made on one machine.
