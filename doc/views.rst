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

The handed-over SPEF is the one that sign-off reads. The finish stage of
each level extracts the routed DEF in OpenROAD with the kit's rules and the
kit's via resistances (``flow/common/extract.tcl``), as sign-off does, and
``make views-check`` finds every line after the header equal to the
parasitics of sign-off's whole run at SS, TT and FF. ASAP7 has one set of
extraction rules, so one SPEF serves every corner.

Ports
-----

Every timed port of the top meets one buffer of its own within 8 um of its
pin, which the flow keeps (``flow/top/port_buffers.tcl``): an input drives
that buffer alone, and that buffer alone drives an output. The model's pin
is then one cell's pin, with no wire behind it that the model would have to
lump into the pin's capacitance. From release 1.1 every pin lies at the
spine's rows, so the scan ports have their buffers too (in release 1.0
their pins sat in the south outer channel, their cells stood about 90 um
away, and the model read their paths 2 to 3 ps off). The tile's pins face
the spine and the tile's port registers stand next to them.

Checks
------

``make views-check`` ran on the views of release 1.2's run (``make views
views-check`` after ``make signoff`` at commit ``e71c289``,
``runs/signoff_05_release_1_2.rst``). It fails when a session or a report
is missing, and ``make views-bad`` shows each comparison failing on a bad
input (an arrival 20 ps late, a missing sign-off table, the tile's fast
model timed at slow, a LEF pin shape moved by 10 nm, one net's capacitance
1% high in a SPEF).

The same checks passed on the views of the run of commit ``686725c``
(``runs/signoff_08_held_image.rst``, ``make views views-check`` in 6
minutes on its build). The worst slack equals the whole run's within 0.01 ps
in 11 of the 12 sessions. In the twelfth, the top's slow setup in ``func``,
the stand-alone constraints read 38.01 ps against sign-off's 42.29 ps, on
the endpoint ``u_loader.beat_box[43]`` (4.29 ps pessimistic, inside the
check's 5 ps), and the cause was not traced. Single endpoints of the top
agree with sign-off within 4.3 ps in every session. The largest model gaps are
pessimistic: the tile's ``kept_start`` hold 7.4 ps, and the top's
``s_axis_tdata[78]`` setup 9.2 ps and ``apb_prdata[1]`` hold 8.2 ps, all
at slow. The boundary of the tiles' models and the flat timing agree within
1.9 ps. The LEF and SPEF checks passed at both levels. The figures below
are release 1.2's.

Stand-alone constraints against sign-off. Each level was timed in each mode
at each corner on its routed netlist and handed-over SPEF, once with the
committed and once with the handed-over constraints. The two differ by at
most 0.001 ps on every endpoint, and the worst slack equals the whole run's
within 0.01 ps in all 12 sessions (PASS). Single endpoints of the top agree
with sign-off within 2.1 ps (``u_loader.beat_box[34]``, slow setup), those
of the tile within 0.01 ps:

.. list-table::
   :header-rows: 1

   * - level, ``func``
     - setup here, sign-off (ps)
     - hold here, sign-off (ps)
   * - ``nms_tile`` slow
     - +33.22, +33.22
     - +16.63, +16.63
   * - ``nms_tile`` fast
     - +262.48, +262.48
     - +5.78, +5.79
   * - ``ponderosa_nms`` slow
     - +46.48, +46.48
     - +9.96, +9.96
   * - ``ponderosa_nms`` fast
     - +70.98, +70.98
     - +7.83, +7.83

Liberty models against the layouts. Each corner's model of a level is
written by a session of its own (``flow/common/abstract.tcl``), so that no
corner's view takes another's delays. The top was timed with the tile's
models and flat with the tile's netlist and SPEF, on the 1,470 paths that
cross a tile's boundary, at each corner. Each level's own model was timed in
a wrapper against the routed level on the paths at its ports (210 at the
tile, 251 at the top). Gaps are model less layout; a negative gap is
pessimistic (PASS: none is optimistic over 5 ps):

.. list-table::
   :header-rows: 1

   * - comparison
     - largest gap (ps)
     - gaps over 5 ps
   * - tile boundary, every corner
     - -2.00 (setup at ``max_slot[3]``, slow)
     - none
   * - tile ports
     - -7.41 (hold at ``kept_start``, slow)
     - ``kept_start`` hold at slow, pessimistic
   * - top ports
     - -14.98 (hold at ``apb_prdata[8]``, slow)
     - all pessimistic: hold of APB ports on ``pclk`` (8 at slow, 6 at
       typical, 5 at fast, up to 15.0 ps), setup of ``apb_prdata[1]`` and
       one more port at slow (up to 7.0 ps)

Release 1.1's run read the same kinds of gap: the ``pclk`` ports' hold up
to 15.2 ps, ``s_axis_tdata[68]``'s setup 8.6 ps and ``kept_start``'s hold
7.5 ps, all pessimistic.

Causes of the gaps over 5 ps, as far as they were found
(``runs/top_07_port_buffers_and_extraction.rst``):

* Before the port buffers, the top's model read the hold of the APB inputs
  up to 5.3 ps optimistic (``apb_paddr[8]``), because their first cells
  stood 90 um from the pins and the model lumps that wire into the pin.
  With a buffer at each pin no gap is optimistic.
* The APB ports' remaining gaps are on ``pclk`` paths and pessimistic. In
  release 1.0 the model's earliest clock-to-output arc (``apb_prdata[14]``, slow, derates
  removed) reads 361.5 ps where the routed top's earliest path reads
  377.7 ps, shorter than any path that the model's own session reports.
  laypnr warns, when it writes the model, that it leaves out path
  exceptions with ``-through`` or ``-to`` and may be too tight; the top's
  constraints bound the paths between its clocks so. The cause was not
  found. These paths have 40 ps of hold slack or more.
* The tile's ``kept_start`` hold, the setup of ``s_axis_tdata[68]`` in
  release 1.1 and of ``apb_prdata[1]`` in release 1.2: causes not looked
  into.

LEF against the layout. Each level's LEF was compared with its routed DEF:
the outline, and every pin's direction, use, layers and rectangles (218
pins of the tile on M5, 278 of the top on M4 to M9, PASS).

Paths that start or end at an SRAM rest on its typical view and are
estimates. Power was not compared.

Release 1.3
-----------

Release 1.3 changes the top in metal alone: spare cluster 11 carries the
overflow seen bit (``STATUS[3]``) and the register map's revision
(``ID[15:8]``), and the tile is release 1.2's. The goals below are those of
commit ``7dfe8ce``, from which release 1.3 is rebuilt; they left the tree
with the ECO. ``make eco-views`` gathers the views of the
ECO's top (``7_eco`` in ``build/eco``, with the abstract of ``make
eco-abstract``) and of the base's tile into ``build/eco/views``. ``make
eco-views-check`` runs every check above, with the base's whole run of the
tile and the ECO's whole run of the top (``build/signoff/ponderosa_nms_eco.full``).
It also holds the top's LEF to the base's, line for line apart from the
comment that names the writing tool, because a change in metal must leave
the outline, every pin and every obstruction where they were. ``make
eco-views-bad`` runs the bad inputs above on the ECO's views, and adds the
top's LEF with one pin shape moved by 10 nm, which the comparison with the
base's LEF must fail.

The views read each level's last database and whole run through settings of
``scripts/views/views.mk``, which the ``eco-`` goals set:

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.2 (default)
     - release 1.3
   * - ``TILE_LAST``, ``TOP_LAST``
     - ``6_final``, ``6_final``
     - ``6_final`` (the base's tile, through the ECO folder's link), ``7_eco``
   * - ``TILE_RUN``
     - ``build/signoff/nms_tile.full``
     - the same
   * - ``TOP_RUN``
     - ``build/signoff/ponderosa_nms.full``
     - ``build/signoff/ponderosa_nms_eco.full``
   * - ``BASE_LEF``
     - none
     - ``build/ponderosa_nms/views/ponderosa_nms.lef``

Against release 1.2's views, every view of the tile, the top's LEF, the GDS
check and the latency table are unchanged. The top's other views change:

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - ``ponderosa_nms.v``
     - six new nets join seven cells of spare cluster 11 (the flop, the
       AOI, the OAI, both inverters, a NAND and a NOR) to the read path,
       and the output buffers of ``apb_prdata[3]`` and ``apb_prdata[8]``
       take the new logic's outputs
   * - ``ponderosa_nms.spef``
     - extracted from the ECO's DEF, 486 lines longer (1,240,102)
   * - ``ponderosa_nms.gds``
     - the ECO's wires and vias
   * - ``ponderosa_nms_*.lib``
     - clock-to-output of ``apb_prdata[3]`` and ``apb_prdata[8]`` up to
       116 ps later at SS (at 20 ps input slew and 5.76 fF), the other
       ``pclk`` outputs (read data, ``apb_pready``, ``apb_pslverr``) up to
       53 ps later, ``scan_out[4]`` up to 15 ps later, ``pclk``'s
       minimum period 811.9 ps instead of 783.2 ps, and the setup of
       ``apb_psel``, ``apb_penable`` and ``apb_pwrite`` 1.2 ps longer.
       Every other arc is within 1 ps of release 1.2's
   * - ``ponderosa_nms.MODE.CORNER.sdc``
     - the reference arrivals, by at most 0.08 ps (``pclk``, SS)

The new logic taps nets of the read path that every read data bit shares,
one of them with 26 loads, and its wires to the cluster add load to them.
Sign-off sees the same: ``apb_prdata[27]`` has 55 ps less setup slack at SS
than in release 1.2, with 4.29 ns left. The spare flop sits on scan chain 4,
and its output now drives the new logic too, which slows ``scan_out[4]``.

``make eco-views eco-views-check`` at commit ``dd46a26`` passed every
check against the ECO's whole run (``ponderosa_nms_eco.full``, with timing
tables and parasitics equal to those of an earlier trial run of the same
layout, which gave the same reports):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
   * - constraints against sign-off
     - worst slack equal to the whole run's within 0.01 ps in all 12
       sessions, the top's endpoints within 2.02 ps, handed-over and
       committed constraints within 0.001 ps; the top's worst slacks are
       release 1.2's (setup +46.48 ps at SS, hold +7.83 ps at FF)
   * - tile boundary
     - as in release 1.2, largest gap -2.00 ps, none over 5 ps
   * - top ports
     - none optimistic over 5 ps; setup of ``apb_prdata[0]`` and
       ``apb_prdata[1]`` 14.9 ps pessimistic at SS (7.0 ps in release 1.2),
       hold of the ``apb_pwdata`` inputs up to 14.5 ps pessimistic as before
   * - LEF against the ECO's DEF
     - 278 pins, 1,821 shapes, PASS
   * - LEF against the base's
     - equal on all 3,818 lines apart from the tool's, PASS
   * - SPEF
     - equal to sign-off's at SS, TT and FF on 1,240,102 lines, PASS

``make eco-views-bad`` at the same commit failed each comparison on its
bad input, the moved pin shape against the base's LEF included.

In the release run of release 1.3 (``make signoff`` of ``7dfe8ce`` from a
clean checkout, ``runs/signoff_06_release_1_3.rst``), ``make -j 2
views-check eco-views-check`` passed the same checks on the same layouts,
with the top's LEF equal to the base's, and ``make checks-bad`` ran
``make eco-views-bad`` on them.
