Hand-off views
==============

Chip integration takes both levels as hard macros: ``nms_tile``, placed
seven times inside ``ponderosa_nms``, and ``ponderosa_nms`` itself. ``make
views`` gathers each level's views from the routed layout that ``make
signoff`` signed off into ``build/views/LEVEL``, and ``make views-check``
times them against the routed layouts and against sign-off's whole runs.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the routed level; the top's GDS holds the tile's layout once for each
       of the seven placements (``gds_check.txt``)
   * - ``LEVEL.lef``
     - abstract with outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.spef``
     - parasitics of the routed level, for every corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - stand-alone constraints of mode ``func`` or ``shift`` at one corner
   * - ``README.txt``
     - what the views hold and the commit that made them
   * - ``ponderosa_nms/latency_table.csv``
     - the cycle of every kept rank after the list's ``tlast`` beat

Each Liberty model is written in a session of its own corner, from the
level's constraints without ``set_driving_cell`` and with the layout
stages' timing aim off, so no corner borrows another's clock-to-output and
no arc carries a driver or a factor of the flow's own.

The SRAM macros ``fakeram7_128x64`` and ``fakeregfile_64x64`` have no layout
in the PDK, so their cells in the top's GDS are empty, and only their LEF
abstracts stand in their place. The memory layouts must be merged into
those cells before the GDS is checked. Their Liberty views are typical only
and serve every corner, and their power is a fixed figure (the integration
notes, SRAM models), so every figure that passes through an SRAM is an
estimate.

Stand-alone constraints
-----------------------

The committed constraints in ``constraints/`` count every port budget from
the clock arrival at the register nearest the mean arrival of the built
tree, which a helper of the sign-off installation finds. Integration does
not have that helper. ``scripts/views/standalone_sdc.py`` therefore writes a
copy of each committed SDC for each corner in which that arrival is a
number, read in a timing session of the routed level at that corner: the
late arrival is added to each ``-max`` input delay and the early one to each
``-min`` input delay, and both are taken off the output delays, which is how
the timer applies a reference pin. The copies also set the clocks
propagated. ``constraints/`` stays the source.

In ``shift`` the scan enable is held at 1, and the timer then passes no
clock through the ICG cells behind it. Hold the scan flops' SE pins at 1
instead of the port, as ``make views-check`` does, or every register behind
a clock gate goes untimed.

The handed-over SPEF is the flow's own extraction. Sign-off extracts the
layout again in OpenROAD with the same rules file, and the two give slacks
that differ by up to about 12 ps on long paths inside the tile, the flow's
being the slower.

Checks
------

``make views-check`` ran on the views of the closing run (``make views
views-check`` after ``make signoff`` at commit ``5bdb0a7``,
``runs/signoff_01_closing_run.rst``). It fails when a session or a report
is missing, and ``make views-bad`` shows each comparison failing on a bad
input (an arrival 20 ps late, a missing sign-off table, the tile's fast
model timed at slow).

Stand-alone constraints against sign-off. Each level was timed in each mode
at each corner on its routed netlist and SPEF, once with the committed and
once with the handed-over constraints. The two differ by less than 0.1 ps on
every endpoint, and the worst slack is within 5 ps of the whole run's in
all 12 sessions (PASS):

.. list-table::
   :header-rows: 1

   * - level, ``func``
     - setup here, sign-off (ps)
     - hold here, sign-off (ps)
   * - ``nms_tile`` slow
     - +30.70, +34.99
     - +12.72, +13.19
   * - ``nms_tile`` fast
     - +248.32, +249.89
     - +6.89, +6.78
   * - ``ponderosa_nms`` slow
     - +18.61, +18.69
     - +21.92, +21.94
   * - ``ponderosa_nms`` fast
     - +55.06, +55.10
     - +7.86, +7.89

Single endpoints differ more, up to 11.5 ps inside the tile and 26 ps on
one top endpoint, because sign-off extracts the layout again while these
sessions read the handed-over SPEF. With sign-off's own SPEF the tile gave
sign-off's slack on every endpoint within 0.001 ps.

Liberty models against the layouts. The top was timed with the tile's
models and flat with the tile's netlist and SPEF, on the 1,470 paths that
cross a tile's boundary, at each corner. Each level's own model was timed in
a wrapper against the routed level on the paths at its ports (210 at the
tile, 251 at the top). Gaps are model less layout:

.. list-table::
   :header-rows: 1

   * - comparison
     - largest gap (ps)
     - optimistic over 5 ps
   * - tile boundary, every corner
     - -1.4
     - none
   * - tile ports
     - -6.7 (hold at ``kept_start``, slow)
     - none
   * - top ports
     - -22.2 (hold at ``apb_prdata[7]``, slow)
     - ``apb_paddr[8]`` hold, +5.3 ps at slow and +5.7 ps at typical

The check fails on ``apb_paddr[8]``, whose hold the top's model reads 5.3 ps
better than the routed top at the slow corner. That input has 331 ps of hold
slack in the layout, so no path is at risk, but the model is optimistic
there and the cause was not found. It stays listed (``signoff/pending``).
Paths that start or end at an SRAM rest on its typical view and are
estimates. Power was not compared.
