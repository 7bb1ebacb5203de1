Design review
=============

The architecture plan was reviewed against the Ponderosa-NMS requirements
alone, by reading, in two rounds. Reviewers worked concrete cases through the
plan and reported only faults that they could show. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs (``test=NAME``)
and sign-off checks by their names in ``signoff help checks``. The status
column gives the result of the runs named in ``runs/``, where "release run"
is ``make signoff`` of release 1.0 (the tile's whole run at commit
``ffe101c``, the top's at ``527c33a``, same layouts;
``runs/signoff_02_release_1_0.rst``).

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
     - passes (tile 0.19%, top 1.49% after a stronger grid, release run)
   * - R16
     - The spine is tight: four macros take 50.2 um of a 60 um column.
     - minor, not shown to fail
     - The spine is derived from synthesis figures and widened if needed,
       keeping the 2:1 outline.
     - the floorplan run and its utilization figures
     - closed (spine 38.88 um, the specification, Outline)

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
