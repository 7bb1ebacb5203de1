Floorplan 1: one row of tiles under a north spine
=================================================

Release 1.0 signs off in an outline of eight tile slots, four columns of two
tiles about a middle spine, of which seven hold tiles. The empty slot and its
channels are about 9.4% of the 95,121 um2 die, and the spine holds cells at
under half its area. Release 1.1 puts the seven tiles in one row along the
south edge, each upright with its pin edge facing a spine along the north
edge, and each tile's bank (its two SRAM macros and their logic) in the
spine right above it. ``make FLOORPLAN=row`` builds this floorplan in
``build/row`` (``flow/top/floorplan_row.tcl``, ``flow/top/pins_row.tcl``
and the tile's ``flow/tile/floorplan.tcl``), while the default build stays
release 1.0's.

The schedule fixes what may move. No register is added to the round, so
every bank-to-tile and tile-to-bank path stays single-cycle and each bank
stays beside its tile, and the spine keeps at least the 34.48 um that the
28 um register file, its halos, ten rows of bank logic above and below and
the two empty outer rows take.

Candidates
----------

Tiles repeat at a whole number of the supply straps' pitch (2.976 um), so
that every tile's M5 straps and pins continue the spine's. The tile's width
is that pitch less the channel, its rows hold the 70% core (8,523 um2 for
5,966 um2 of synthesized cells), and its margin ring is 16 sites and 3 rows
(1.0: 20 and 4). The die is twice as wide as tall, which sets the spine. At
19 pitches the spine is just above its minimum, at 18 it falls to 15.6 um,
so the two candidates are the two channel widths that give 19 and 20
pitches:

.. list-table::
   :header-rows: 1

   * - candidate
     - ``ROW_CHANNEL``
     - pitch
     - tile (um)
     - channels (um)
     - spine (um)
     - die (um)
     - die area (um2)
   * - A
     - 2
     - 19 x 2.976 = 56.544
     - 54.540 x 163.080 (8,894 um2)
     - 2.004, ends 1.968
     - 35.640
     - 397.740 x 198.720 (2.0015 : 1)
     - 79,039
   * - B
     - 5
     - 20 x 2.976 = 59.520
     - 54.486 x 163.350 (8,900 um2)
     - 5.034, ends 4.992
     - 47.520
     - 421.590 x 210.870 (1.9993 : 1)
     - 88,901

Nothing crosses a channel between tiles in this floorplan: every tile pin
lies on the tile's north edge and enters it from the spine, the scan ports
moved to the west edge, and the top's wires cross the tiles on M6 and M7.
A channel is therefore only the tiles' spacing, with M2 to M4 obstructed in
it, and candidate A takes the narrowest that the strap pitch gives.

Both candidates ran both levels to the top's global routing. The tiles were
routed too, since the top reads the routed tile's abstract. The top's
figures come from ``make -f flow/stages.mk LEVEL=top candidate``
(``scripts/floorplan/candidate.tcl``) on the global-routed top, with the
scripts of commit ``418a06d``. Its static drop is OpenROAD's
``analyze_power_grid`` with the timer's default activity and the committed
bump grid, a figure to compare candidates by and not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - tile, setup and hold at global route
     - +17.2, +7.2 ps
     - +26.9, +6.7 ps
   * - tile, gcell edges over the adjusted capacity (overflow)
     - 5 (0)
     - 5 (0)
   * - tile, routed setup and hold, DRC markers
     - +33.0, +6.9 ps, 0
     - +35.8, +7.2 ps, 0
   * - top, setup (SS) and hold (FF) at global route
     - +2.5, +6.1 ps
     - +12.5, +5.5 ps
   * - bank to tile (``cand``, ``cfg`` pins), setup and hold
     - +64.6, +72.5 ps
     - +101.1, +64.2 ps
   * - tile to bank (``wb`` pins), setup and hold
     - +432.9, +40.4 ps
     - +419.4, +60.9 ps
   * - turnaround, tile maxima into the reselect tree
     - +16.5 ps
     - +14.7 ps
   * - turnaround, kept box into the tiles
     - +59.4 ps
     - +55.7 ps
   * - top, gcell edges over the adjusted capacity (overflow)
     - 858 (0)
     - 89 (0)
   * - clock-pin slew, SS
     - 53.1 ps
     - 49.7 ps
   * - port skew, SS
     - 16.1 ps
     - 14.0 ps
   * - farthest first or last cell from its pin, 256 ports
     - 1.8 um
     - 1.5 um
   * - clock pins' buffers from their pins
     - 0.4, 0.6 um
     - 0.4, 0.7 um
   * - static drop estimate, VDD and VSS
     - 0.61%, 1.13%
     - 0.85%, 0.60%
   * - picture
     - ``pictures/ponderosa_nms_row_a_place.png``
     - ``pictures/ponderosa_nms_row_b_place.png``

A is the smaller by 11%, and closes. Its congestion lies along the spine's
lower rows under the macros, where the wires between the banks, the tiles
and the reselect tree run east and west; every edge over the adjusted
capacity still had free tracks. Routed, A has no marker and no antenna
fault, and the flow's final timing on extracted wires (the same extraction
as sign-off's) reads setup +11.0 ps and hold +5.9 ps. B keeps more setup
margin and a tenth of A's congestion for 9,862 um2 more. We chose A.

Loader and output formatter at the spine's ends
-----------------------------------------------

Release 1.0 placed the loader freely, after regions at the spine's west end
overflowed between the first two columns' macros, because the loader deals
every survivor to every bank (``top_01_loader_and_handshake.rst``). Left
free here, the loader's registers settle with their mean at x = 165 um of
398, and the output formatter's at x = 347 um, near the east pins. Trial A2
held the loader's 482 registers within 60 um of the west end and the output
formatter's 100 within 40 um of the east end (``ROW_REGIONS``):

* First, the legalizer kept every other cell out of the regions, so 191 of
  the stream and kept-box port buffers stood 40 to 60 um from their pins and
  the tree stage stopped on its port-cell check. Cells that global
  placement or the port steps put inside a region now join it
  (``claim_region_cells`` in ``flow/top/handshake.tcl``).
* Then, at global route (scripts of ``35a837a``): setup -0.9 ps, hold
  +3.4 ps, 994 gcell edges over the adjusted capacity, and 82.5 ps of clock
  slew at bank 0's register file, over the 60 ps limit. The west 60 um of
  spine is also bank 0's slice, and the region kept bank 0's clock buffers
  out of it. From the west end the loader's write bus also runs 380 um to
  bank 6, against at most about 200 um from mid-spine.

So the loader and the output formatter stay free, and ``ROW_REGIONS`` is
empty.

Runs on the way
---------------

* A's first run left ``clk``'s port buffer 9.0 um from its pin: the tree
  stage took the free site nearest the pin in the top row, and placement had
  filled that row near the north pins. The row layout check
  (``scripts/check_top_layout_row.tcl``) failed it on the routed DEF.
* A placement blockage of 8 rows under the north pins, kept mostly free in
  global placement, brought the buffer to its pin, but the changed placement
  left the tree's port registers 64 ps early after the tree stage's
  ``repair_design``, and global route stopped on port skew:

  .. code-block:: text

     clock_tree: slow port skew 55.2 ps at u_output.m_kept_valid$_SDFF_PP0_/CLK,
       limit 41.6, 103 of 225 port registers over

  The blockage went. The clock pins' buffers are now placed under their pins
  and legalized with the port buffers, then fixed (``flow/top/cts.tcl``,
  ``fix_port_buffers``): 0.4 and 0.6 um in A.
* Candidate B's first tree stage moved 11 port buffers 8 to 14 um from their
  pins in the legalization after the repairs. Port cells are now fixed once
  they stand at their pins.
* A's first detailed route kept one V6 cut spacing marker within one net
  (``net8089``). The route stage now reroutes the nets that the router's
  last markers name, up to three rounds (``flow/top/route.tcl``); one round
  cleared it.

Not run here: detailed routing of B and A2, and sign-off of any candidate.
The whole sign-off of A's layouts is in ``signoff_03_row_before_switch.rst``,
where the top's first run failed static drop and its grid changed (M6
pairs centred on the tiles' mid-height, wider M8 and M9 straps); the
estimates of drop above missed that failure: the timer's power counted
101 mW in all against sign-off's 258 mW, so most of the tiles' current
was missing.
