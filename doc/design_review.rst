Design review
=============

The architecture plan was reviewed against the Ponderosa-NMS requirements
alone, by reading, in two rounds. Reviewers worked concrete cases through the
plan and reported only faults that they could show. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs (``test=NAME``)
and sign-off checks by their names in ``signoff help checks``. The status
column gives the result of the runs named in ``runs/``, where "release run"
is ``make signoff`` of release 1.1 at commit ``45a3f0f``
(``runs/signoff_04_release_1_1.rst``); every row of the first two rounds
also passed release 1.0's (``runs/signoff_02_release_1_0.rst``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With the bank controllers gated while no list runs, the first list
       after reset with 30 survivors fills every two-entry buffer, ``tready``
       falls and its ``tlast`` beat is never taken.
     - serious
     - Only the tile pipeline and the banks' stream and turnaround logic are
       gated on a running round. Loader writes, buffers, SRAM write paths
       and SRAM clocks stay enabled while the loader holds data.
     - ``test=full`` (a full list is the first list after reset) and
       ``test=workload`` (back-to-back lists)
     - passes
   * - R2
     - A gate closed in the first reset cycle leaves flops behind it
       unreset, so ``tready`` is X in a four-state run, and ``rst_n`` alone
       mid-round leaves a stale stream schedule that writes into the next
       list.
     - serious
     - Every gate is forced on while any stage of the reset pipeline is
       asserted. ``tready`` stays low until the tiles have left reset. The
       minimum ``rst_n`` length covers synchronizer, pipeline and margin.
     - the four-state simulation after reset; ``test=reset_core`` (``rst_n``
       alone mid-round, then a list in the first cycle ``tready`` is high)
     - passes (``make xcheck`` and the bench)
   * - R3
     - A registered ``tready`` accepts the next list's ``tlast`` while a list
       runs, so its 256th box leaves about 61,000 cycles after its last beat.
     - serious
     - ``tready = ready_q & ~(tlast & busy_q)``, one gate between port
       buffers in SLVT, with ``tlast`` and ``tready`` side by side, 103 ps.
     - ``test=workload`` (the next ``tlast`` offered during a running list);
       ``slack`` on the port-to-port path at SS
     - passes (release run)
   * - R4
     - The turnaround reserve was outside the round budget, so spending it
       made L = 121 or 122 and the full list 31,110 cycles.
     - serious
     - The round is budgeted as S + D + 71 with both reserves in use. With
       S = 2 and D = 35 that is 108. The built round is L = 106.
     - ``goals`` on ``bench_max_round_cycles`` and
       ``bench_max_full_list_cycles``; the specification, Names and
       parameters
     - passes (106 and 27,042 cycles)
   * - R5
     - A loader score write and the stream read meet on one ``score_ram``
       address, where the macro's behaviour is undefined.
     - serious
     - The loader write waits one cycle when its address equals the read
       address.
     - the ``score_ram`` simulation model returns unknown data on a
       same-address read and write; ``test=workload`` and ``test=basic``
       (loading while a list runs) fail when the wait is removed
     - passes, seen to fail without the wait
   * - R6
     - The tile-count rule could pick 6 tiles, or counts that the floorplan
       did not place.
     - serious
     - NUM_TILES is chosen within 7 to 12. The floorplan works for every
       count, with an odd count giving the last column's south slot to top
       logic.
     - the trial-synthesis record in the specification, Sizing; the
       floorplan run at the chosen count
     - closed (seven tiles, top 4)
   * - R7
     - The status crossing had no bound and could be read torn (255 to 256
       read as 0x1FF or 0x000).
     - serious
     - A ``clk`` snapshot at each list end, sent by its own handshake, and
       ``set_max_delay`` of 833 ps both ways.
     - ``crossings`` and ``constrained``; ``test=apb`` (status read across
       list ends)
     - passes (release run)
   * - R8
     - The halves swapped before the ``tlast`` beat's own write landed, so a
       stale slot from two lists back streamed and could be kept.
     - serious
     - Each write carries its half and score field from the cycle its beat
       is accepted. Round 0 starts B = 8 cycles after ``tlast``.
     - ``test=edge`` (a 13-box list after a longer one, with the ``tlast``
       survivor as its maximum)
     - passes
   * - R9
     - A write during a pending configuration copy could mix old and new
       bits.
     - minor
     - A ``pclk`` shadow, frozen while a copy is in flight. A write applies
       to every list whose first beat comes 10 ``pclk`` cycles later.
     - ``test=apb``
     - passes
   * - R10
     - An overflowed survivor could become rank 0.
     - minor
     - Overflowed survivors are discarded before the maximum compare.
     - ``test=overflow`` (the highest box is the last, overflowed one)
     - passes
   * - R11
     - A kept limit of 0 still emitted rank 0.
     - minor
     - A limit of 0 keeps nothing, and the count is compared before each box
       leaves.
     - ``test=edge``
     - passes
   * - R12
     - Strictly-greater compares never pick a live candidate with score 0.
     - minor
     - Every compare uses {live, score}.
     - ``test=edge`` (all-zero scores at threshold 0)
     - passes
   * - R13
     - Two zero-area boxes divide 0 by 0.
     - minor
     - IoU is 0 when the intersection is 0, which covers a union of 0.
     - ``test=edge`` and the tile pair vectors (zero-width boxes)
     - passes
   * - R14
     - The APB budget of 5 ns read as if it applied in ``shift`` at 5 ns.
     - minor
     - Each budget names its mode. In ``shift`` every port has 2 ns.
     - ``sdc`` in ``shift``
     - passes (release run)
   * - R15
     - The IR-drop split had no margin at the top.
     - minor
     - 0.4% in the tile and 1.6% at the top, with a top grid designed for
       margin.
     - ``ir`` at both levels
     - passes (tile 0.20%, top 1.50% after the row floorplan's stronger
       mesh, release run; release 1.0: 0.19%, 1.49%)
   * - R16
     - The spine is tight: four macros take 50.2 um of a 60 um column.
     - minor, not shown to fail
     - The spine is derived from synthesis figures and widened if needed,
       keeping the 2:1 outline.
     - the floorplan run and its utilization figures
     - closed (release 1.0: spine 38.88 um; release 1.1: 35.64 um with two
       macros above each 54.5 um tile; the specification, Outline)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R17
     - A core-only reset loses the configuration while APB still reads the
       old values, and a copy starts only on a write.
     - serious
     - After ``rst_n`` the core raises "configuration needed" and ``pclk``
       answers with a copy of the registers. ``tready`` stays low until it
       lands. After ``presetn`` the reset values are copied at once. The
       handshake is four-phase, so no reset has to outlast it.
     - ``test=reset_core`` and ``test=reset_apb`` (a list after each reset
       uses the registers that APB reads back)
     - passes
   * - R18
     - The status snapshot had no acknowledge, so one-box lists under a kept
       limit of 1 could give a torn word or lose the last list's status.
     - serious
     - The snapshot has its own four-phase handshake. A snapshot taken while
       one is in flight waits, and the latest is sent when the acknowledge
       returns.
     - ``test=apb`` (one-box lists back to back under kept limit 1, status
       read throughout)
     - passes
   * - R19
     - ``busy`` was only in the list-end snapshot, so it never read 1 during
       a list.
     - serious
     - ``busy`` crosses as its own level through a two-flop synchronizer.
     - ``test=apb`` (``busy`` read during a long list)
     - passes

Release 1.1 floorplan
---------------------

The row floorplan of release 1.1 was reviewed in the same way before any of
it was laid out. The status column gives the runs of the row layouts:
"row runs" are the whole sign-off runs of both levels before the default
changed (``runs/signoff_03_row_before_switch.rst``), and "release 1.1 run"
is ``make signoff`` of the closing commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R20
     - The bench judges every kept box at t + 12 + 106 r, so a floorplan
       that needs one more register on the round, the rank-0 path or the
       kept stream fails every list, and the 8-cycle turnaround limit does
       not help.
     - serious
     - No RTL change. Each bank stays in the spine beside its tile, so
       every path of the round keeps its single cycle and the six
       turnaround registers stay where they are.
     - ``bench`` and ``gatesim`` (routed netlists) and the goal
       ``round_turnaround_cycles``; ``make latency``
     - passes (round 106 cycles, turnaround 6, 2,286 boxes on the table; row runs)
   * - R21
     - A tile tall enough for one row is 54.5 x 163 um. With release 1.0's
       margin ring of 20 sites and 4 rows its die is 9,011 um2, over the
       8,931 um2 goal.
     - serious
     - A ring of 16 sites and 3 rows: 54.540 x 163.080 um, 8,894 um2, core
       at 70%.
     - goal ``die_area_um2`` of the tile's whole run; the tile's routing
       and ``drc`` for pin access
     - passes (8,894.4 um2, no marker, ``drc`` clean; row runs)
   * - R22
     - Candidates (78 bits), write-back (18) and maximum (23) of each tile
       are single-cycle paths to and from its bank. A bank placed away from
       its tile misses them.
     - serious
     - Each bank is centred above its tile in the spine, pin edges facing a
       strip of bank logic.
     - the candidate figures at global route
       (``runs/floorplan_01_row_candidates.rst``) and ``slack``
     - passes (bank to tile +64.6 ps, tile to bank hold +40.4 ps at global route; ``slack`` +18.5 ps)
   * - R23
     - Pins on the long edge away from the spine lie about 160 um from any
       row, and release 1.0's 90 um clock wire already needed a clock
       station to meet 60 ps.
     - serious
     - The spine runs along the north edge, where the clocks and APB
       enter, with the stream at its west end and the kept boxes at its
       east end. The scan ports moved to the west edge. Every port meets a
       buffer of its own at its pin.
     - the row layout check (port cells within 8 um), ``make targets``
       (clock-tree slew), ``clocks`` (port skew)
     - passes (at most 1.8 um, clock-tree slew 59.7 ps, port skew 11.7 ps;
       row runs)
   * - R24
     - The tile's 216 signal pins do not fit a 54.5 um edge at release
       1.0's every 8th M5 track.
     - minor
     - Pins take every 4th free M5 track (0.192 um).
     - the tile's routing (no marker) and ``drc``
     - passes (no marker, ``drc`` clean; row runs)
   * - R25
     - A new outline that becomes the default before its whole sign-off has
       run would leave LVS, DRC, drop, port skew and the routed-netlist
       bench to the closing run.
     - serious
     - ``make FLOORPLAN=row`` builds it in its own folders, and the whole
       sign-off of both levels runs on its layouts before the default
       changes.
     - ``runs/signoff_03_row_before_switch.rst``
     - passes (SIGNOFF PASS at both levels; row runs)

Release 1.2 plan
----------------

The plan of release 1.2, spare cells and decap in the base layers of both
levels with no change of function, was reviewed in the same way against
release 1.1's scripts and records. "Base runs" are the runs of the base with
spares, ``make SPARES=yes`` in ``build/row_spares``, before it became the
default (``runs/spares_01_base.rst``); "release run" is ``make signoff`` of
release 1.2 at ``e71c289`` from a clean checkout, with ``make views
views-check`` and ``make checks-bad`` in the same build
(``runs/signoff_05_release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - Q1
     - A spare scan flop with every input tied and no output used stands
       on no chain, so the layout checks and the scan simulation stop with
       "scan flops are on no chain"; made before stitching, the tile's
       stitch puts it on a chain whose clock is tied, and the top's stitch
       stops on a flop clocked from nothing.
     - serious
     - Spare flops are clocked by the tree of their region (``clk``, or
       ``pclk`` for the two clusters beside the APB registers) and stitched
       like any scan flop; only the data input is tied.
     - both levels' placement checks (each spare flop's chain and clock),
       ``make scan-sim-tile``, ``make scan-sim-top``, the targets' spare
       flop clocks, and the bad input ``spare-bad`` of both levels (spare
       cluster 0's flop off its chain)
     - passes (base runs and release run: 10 spare flops on chains 0 and
       2 of each tile, 17 at the top, 15 on ``clk`` chains and 2 on chain
       4 of ``pclk``; scan shift of 7,128 and 53,373 flops; the bad input
       fails the layout check and the scan trace at both levels)
   * - Q2
     - Decap put into the free sites at placement takes the tile over its
       78% placed utilization, leaves no room for the tree's and repair's
       buffers, and reaches the netlists for equivalence and scan
       simulation, whose cell models have no decap; a decap-only fill stops
       on gaps that no decap fits and beside SLVT cells.
     - serious
     - One fill pass after the last detailed placement, before detailed
       routing: decap of every flavour, largest first, ahead of fillers of
       every flavour; decap left out of the logic netlists. Spares are
       judged at placement, decap at detailed routing.
     - the route logs of both levels (decap count, no placement error), the
       placement figures of the base against release 1.1's, ``make equiv``,
       the scan simulations, ``routing`` and ``drc``
     - passes (base runs and release run: 12,446 decap cells a tile and
       23,343 at the top, no marker after detailed routing at either level;
       equivalence and scan pass on the placed netlists)
   * - Q3
     - ``dont_touch`` on every spare stops the tree builder on the flops,
       and a spare flop on the tree must have its clock pin connected by
       it.
     - serious
     - "Kept" means the same master and place in the final database, with
       fixed placement status; ``dont_touch`` on gates and ties only.
     - the tree stage of both levels, and the targets' comparison of each
       spare's master and place between the spare stage and the final
       layout
     - passes (base runs and release run: 130 of 130 spare cells a tile
       and 221 of 221 at the top kept; every spare flop on its clock's
       tree)
   * - Q4
     - A new setting that leaves the build folder, the layout hash file,
       the bump list and the bad-input choice on ``FLOORPLAN`` alone writes
       the new base's hashes over release 1.1's, so the next landing's CI
       fails, and runs a bad input whose check the base lacks.
     - serious
     - The floorplan and ``SPARES`` name the base, and all four follow the
       base (``flow/common/config.mk``, ``Makefile``); the runs of the new
       base before the switch write nothing under ``runs/``.
     - a full rebuild of the default after the change with release 1.1's
       hashes, a landing between the base runs and the switch that passes
       CI with release 1.1's hashes, and ``make checks-bad`` with the new
       default
     - passes: the default rebuilt at ``807c1af``'s flow gave 30 of 30
       route-scope hashes equal to release 1.1's; ``.ci/run`` in a clean
       clone of ``538a15b`` passed with them, as did CI on ``f3efbe3``,
       the last commit before the switch; ``make checks-bad`` exited 0
       with the new default in the release run, choosing the row layout
       check's bad input and the four spare inputs

Release 1.3 plan
----------------

The plan of release 1.3, a sticky overflow bit in ``STATUS[3]`` and the
metal revision in ``ID[15:8]`` carried on release 1.2's routed top by
rewiring spare cells, was reviewed in the same way against the requirements,
release 1.2's scripts and the sign-off command's notes. "ECO run" is the
ECO's whole sign-off in the main build (``ponderosa_nms_eco.full``, commit
``82a2f7b``'s flow); "release run" is ``make signoff`` of release 1.3 at
``7dfe8ce`` from a clean checkout, with the views of both releases and
``make checks-bad`` in the same build (``runs/signoff_06_release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The first landing that edits ``rtl/top/nms_apb.sv`` or
       ``tb/nms_tb.sv`` fails the lock, and release 1.2's own build then
       synthesizes the changed RTL, so its layouts leave their hashes and
       the ECO has no base to start from.
     - serious
     - ``rtl/`` and ``tb/`` stay as they are. The RTL and bench changes are
       patches in ``eco/`` that ``make eco-sources`` applies to copies in
       ``build/eco``, and the ECO has a design description of its own
       (``designs/ponderosa_nms_eco.json``).
     - ``signoff lock`` and the release 1.2 layout hashes in ``make test``
       on every landing of the release
     - passes: the lock passed in the ECO run and the release run, and the
       base's layouts in the release run equal release 1.2's hash list
       (32 of 32 files)
   * - S2
     - The own checks read fixed stage names (``1_synth``, ``3_3_place``,
       ``6_final``), so with the ECO's database under its own name they
       pass on release 1.2 and judge nothing of 1.3.
     - serious
     - Each check reads each level's last database by ``TOP_LAST`` and
       ``TILE_LAST`` and the sources by ``SOURCES``
       (``scripts/check_inputs.mk``); ``make eco-own-checks`` runs them on
       the ECO's top (``7_eco``) and the patched sources. The ECO's netlist
       is proved equal to the patched RTL, the base's netlists to release
       1.2's.
     - the ECO's own checks in the release run, and the ECO's netlist with
       ``spare_11_nand0``'s input ``A`` back on its tie, which the
       equivalence must fail (``make eco-checks-bad``)
     - passes: the ECO's own checks passed in the release run and the
       bad input was found not equivalent
   * - S3
     - With one hash file for two layouts, the ECO's hashes overwrite
       release 1.2's; under new names the hash script never hashes them;
       and with no bump list in the ECO's build every top target stops.
     - serious
     - Release 1.2's ``runs/layout_hashes.txt`` stays the base's reference;
       the ECO's synthesis and layout files have their own list
       (``runs/layout_hashes_eco.txt``, ``--scope eco`` of the same
       script), which CI compares too. The ECO stage writes its own bump
       list (``7_eco_power_sources.toml``), which sign-off's ``rebuilt``
       holds to the base's.
     - CI on a landing after the ECO stage exists, comparing both files
     - passes: CI as it runs on the closing commit ``7dfe8ce`` (19
       minutes; 30 of 30 of release 1.2's files and 5 of 5 of the ECO's
       equal to their lists)
   * - S4
     - In the ECO's netlist the sticky bit is the spare flop's instance, so
       a crossing destination named after the RTL register matches nothing
       and fails, and leaving it out leaves the crossing unlisted.
     - serious
     - The ECO's configuration names ``spare_11_flop`` among the list-status
       snapshot's destinations; release 1.2's entry stays.
     - ``crossings`` of the ECO's whole run
     - passes: the trial run with the RTL's name failed as the case says
       (``u_apb.overflow_seen`` matches nothing); with the spare flop's name
       the snapshot's bit 26 to ``spare_11_flop`` is qualified, 10 of 10
       items pass in the ECO run and the release run
   * - S5
     - The drawn mutants seldom reach the few new lines, and the project may
       not write its own mutant runner.
     - serious
     - The ECO's configuration lists four ``[[fault]]`` entries of the new
       logic (clear winning over set, ``rst_n`` clearing the bit, the
       ``presetn`` clear dropped, the revision dropped), each planted by
       ``make eco-sources ECO_FAULT=...`` and each with ``fails =
       "bench"``.
     - ``faults`` of the ECO's whole run
     - passes: 4 of 4 caught in the ECO run and the release run; no drawn
       mutant falls in the new lines

Release 1.4 plan
----------------

The plan of release 1.4, a new base with release 1.3's function in the RTL
and at least 15% less power on the sign-off workload, mainly by gating the
clock of the tile's pipeline, was reviewed in the same way against the
requirements, release 1.3's tree and records, and the sign-off command's
notes. Rows whose status says "open" are covered by runs still to come.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - ref
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The frame's heading register takes the kept heading under
       ``kept_start`` in round cycle 0, when no candidate is valid. Gated by
       the candidate's valid bit alone it keeps the last candidate's
       heading, and every IoU of the round is wrong.
     - serious
     - A gate's enable covers every cycle in which any of its registers
       takes a value that is read later: the loading candidate's valid bit,
       and ``kept_start`` for the registers that the kept box uses. An
       enable comes from a register or from the ``kept_start`` port.
     - the locked benches, and a planted fault that drops ``kept_start``
       from the frame's first stage's enable
     - open
   * - T2
     - CI's routed runs measure no power, and a goal on a figure that a run
       does not measure fails; a pending row for it then fails the whole
       run, under which nothing fails.
     - serious
     - The power goals stand in a file of their own that only the whole
       runs include, through a variable that ``make signoff`` sets and that
       is empty otherwise.
     - CI on every landing after the goals exist, and the closing
       ``make signoff``
     - open
   * - T3
     - The top counts each tile at the figure of the tile run that its
       ``[[macro]]`` entry names, and only if that run read the same tile
       GDS; otherwise at 0 mW, with only a note. A tile measured in another
       folder gives a top figure far under its goal that is false.
     - serious
     - Every top power figure follows a tile run on the same GDS at the
       macro entry's report path, and each record quotes sign-off's note of
       the power that each tile counts with, against the tile's figure.
     - each power record's quoted note
     - open
   * - T4
     - Seven tiles at exactly 15% less save 23.38 mW of the top's 38.76 mW,
       so the rest must come from the top's own part, where the banks and
       the loader are gated already.
     - serious
     - The specification's power section splits the 38.76 mW between the
       tiles and the top from a breakdown made before any change, and names
       the change that carries each part; the tile's goal is the lower of
       18.92 mW and its share.
     - the breakdown record, the power section and the goals of the
       closing run
     - open
   * - T5
     - The lock's bench is now release 1.3's, and every earlier release
       commit carries release 1.2's bench, so a clone of one beside the
       checkout fails its tile sign-off on the lock.
     - serious
     - Earlier releases are rebuilt from a clone of their commit made
       inside the build folder, which has no lock beside it.
     - the README's release table and rebuild steps
     - closed at ``7997b9d``: the steps stand in the README; a rebuild of
       an earlier release was not run
