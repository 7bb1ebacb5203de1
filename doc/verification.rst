Verification
============

The design is checked against a bit-exact reference model at two levels. The
top-level testbench drives lists through the ports and checks every kept box,
its cycle, and the registers. The tile's unit testbench drives kept boxes and
candidates straight into one tile and checks each decayed score and the running
maximum. Both read vectors that the model writes.

Reference model
---------------

``model/nms_model.py`` implements the specification's tile datapath and list
rules with integers only. It generates the sine, tangent and decay tables for
the RTL (``--tables-sv``) and prints every intermediate of one pair
(``--pair``), which is how a mismatch is debugged.

``tests/test_model.py`` holds the model to an independent floating-point
clip of two rotated rectangles. Over 4,000 random overlapping pairs every
fixed-point IoU lies within the specification's bound, 1/1024 + (P1 + P2) /
(2 (A1 + A2)). Two fixed samples are held to tighter figures, which are true of
those samples and are not bounds: 3,000 random pairs with every side of 20 units or
more within 0.0125, and 2,000 nearly aligned, nearly equal pairs within 0.03.
Such pairs can err by more (0.045 for the specification's example), still
within the bound. The tests also cover identical, far and zero-area pairs and
the rounding of the decayed score. Each test was seen to
fail on a deliberately broken model. The file runs under pytest or alone
(``python3 tests/test_model.py``).

Vectors
-------

``tests/gen_cases.py`` writes every file in ``tests/cases`` from fixed seeds,
for the NUM_TILES of the RTL package. The list files use one record a line.

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``N n``
     - NUM_TILES that the expectations assume
   * - ``C thresh k limit``
     - configuration written over APB before the next list's first beat
   * - ``B tdata tlast``
     - one input beat
   * - ``K data``
     - expected kept word, in rank order
   * - ``E count overflow``
     - the list's kept count and overflow flag

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tile_pairs.txt``
     - 19,900 kept/candidate pairs: random near pairs, clusters, identical
       boxes, every relative quadrant, axis headings and one-step angles,
       nearly aligned boxes, intersections held by the clamp, zero sizes, the
       far boundary, extreme sizes and coordinates, k and threshold extremes
   * - ``list_basic.txt``
     - 8 lists of 5 to 60 boxes in overlapping clusters
   * - ``list_full.txt``
     - one full list of 64 x NUM_TILES survivors keeping 256
   * - ``list_workload.txt``
     - the full list and five more, back to back
   * - ``list_edge.txt``
     - empty and one-box lists, kept limits 0 and 1, a list that runs out of
       live candidates, zero scores at threshold 0, ties within and across
       tiles, zero-width boxes, and a 13-box list after longer ones whose
       ``tlast`` survivor is its maximum
   * - ``list_overflow.txt``
     - more survivors than the capacity, the highest one last
   * - ``list_limit.txt``
     - kept limit 0x3FF, ended by running out of live candidates
   * - ``list_geometry.txt``
     - 4 lists of groups, each a kept box and three candidates spread over
       every relative quadrant, slopes of 32 or more, nearly aligned and
       straddling boxes, zero sizes and the far boundary, with kept boxes
       from tiny to 1023 units; IoU bands below 0.45, 0.45 to 0.75 and above
       0.75, and one list that prunes
   * - ``tile_pairs_extra.txt``
     - 600 pairs from the same groups, for the tile's unit testbench

Top-level testbench
-------------------

``tb/nms_tb.sv`` was written from the specification and the interface
document, independently of the RTL. Every run starts with random inputs for
20 to 40 cycles and then both resets, and has a watchdog.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - back-to-back lists, each ``tlast`` offered while the previous list runs;
       prints the round and full-list figures
   * - ``test=basic``, ``full``, ``edge``, ``overflow``, ``limit``,
       ``geometry``
     - the vector files, with random gaps between beats in some
   * - ``test=apb``
     - register access and errors, the 10-cycle apply bound, writes during a
       copy, kept limits written while the list before runs, status across
       list ends, one-box lists under kept limit 1, first beats next to the
       threshold, busy during a long list
   * - ``test=reset_core``, ``reset_apb``, ``reset_both``
     - each reset alone and both together in mid-traffic, at minimum length,
       with an access in the first cycle after release
   * - ``test=reset_sweep``
     - resets swept over the phase between the clocks and over a
       configuration copy

Every check of the bench was seen to fail on a bad input: a flipped kept bit,
a wrong NUM_TILES, a wrong overflow flag, an extra kept word and a missing
``tlast``.

Every kept box is also judged against the latency table of the interface
document, with A = 12 and L = 106 written into the bench rather than taken
from the RTL's package. The bench finds each box's list by its tag and
requires it at exactly t + 12 + rank x 106, and each run prints how many
boxes it checked. Over the twelve runs on the RTL that is 2,286 boxes, and
sign-off's gatesim runs the same check on the netlists of both levels.
``make -f tb/latency.mk bad`` runs the full list with the table moved by one
cycle in A and then in L, and passes only if both runs fail.

Tile unit testbench
-------------------

``tb/tile/nms_tile_tb.sv`` runs each pair of ``tile_pairs.txt`` and
``tile_pairs_extra.txt`` (``+extra_pairs=``) as a round,
checks the decayed score and live bit at their exact cycle, and checks the
running maximum at T + 1. It was seen to fail on a corrupted score, a flipped
live bit, a missing file and a depth off by one.

Register-file collisions
------------------------

The register file's behaviour on a read and a write of one word in one cycle
is undefined. Its simulation model returns unknown read data in that case, so
a collision whose data is used shows as a wrong kept box. With the bank's
one-cycle wait removed, ``test=workload`` and ``test=basic`` fail at the first
corrupted score. A check of the rule inside the bank was tried first and
dropped, because sign-off's gate simulation starts from random and all-ones
states, in which the bank's controller runs before its reset has arrived.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level. The tile's figures come from its whole sign-off run in
``runs/top_02_whole_runs.rst``, with its unit testbench counted as an extra
bench. The top's figures come from its whole run in ``make signoff`` of
commit ``686725c`` (``runs/signoff_08_held_image.rst``):

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - lines, branches
   * - ``nms_tile``
     - 29 of 30 (29 by the top-level testbench alone)
     - 18 of 20 by the top-level testbench alone, 20 with the unit bench
     - 97.2%, 96.1%
   * - ``ponderosa_nms``
     - 27 of 30, one proved equivalent
     - 14 of 20, one proved equivalent
     - 98.0%, 96.9%

The tile's one survivor (``held_empty`` in the clip stuck at 0) changes no
output. A stage that finds no slot inside passes on a one-point polygon,
whose twice-area is 0, so the IoU is 0 with or without the empty flag. The
flag therefore duplicates the area test, which we list as a weakness of the
RTL.

The top's survivors but one change nothing at the ports from any state that
traffic and a reset leave. We checked each with a differential run of the mutant
against the RTL (random lists, resets at random times and APB writes, about
300,000 cycles in each of 18 runs), which found no difference at the ports,
and by reading the RTL:

* ``freed`` bit 1 stuck at 0 in the bank. Both buffer entries write each
  macro in the same order, so two never come free in one cycle.
* ``kept_valid`` inverted in the bank's box load. The box register loads
  again at T + 4 from read data that still holds the kept box, and the
  centre takes it at T + 5.
* ``rst_n`` stuck at 1 for ``kept_valid`` in two banks. The gate is forced
  open during reset, so the second reset edge clears it, and the box
  register is reloaded before it is used.
* ``config_ack`` stuck at 0 in the configuration capture. A repeated
  capture takes a shadow that cannot change until the acknowledge has
  fallen on the ``pclk`` side.
* The test enable of a tile's clock gate inverted. The gate stays open,
  which changes only power.
* ``preset_n`` stuck at 0 as the load condition of the held image. The
  image then never loads, which shows only when a write waits behind the
  copy in flight as ``presetn`` acts, and the top-level testbench never
  does that. The reset bench's ``write_before_presetn`` fails 8 of its 51
  cases with this change (``tests/faults/held_image_never_loaded.patch``
  in ``make -f tb/resets/resets.mk bad``), but sign-off's mutant runs use
  the top-level testbench alone.
* ``reset_active`` inverted or stuck at 0. These show only from a power-up
  state in which an idle bank holds stream flags. The mutant runs start from
  all ones, where every gate is open at the first reset. Held at 0,
  ``reset_active`` hung ``test=reset_both`` in four of eight runs from random
  states, which sign-off's mutant runs do not draw. The four-state run of
  ``tb/reset_x`` passes both, because an unknown clock edge still applies
  the reset. This is a gap in our tests, and it stays listed.

The kept-limit lists of ``test=apb`` fail when a running list takes the next
list's limit, which no other run notices, and its first beats next to the
threshold catch each node of the prune compare stuck at 1.

Equivalence
-----------

Our own equivalence run (``make equiv``) proves two netlists of each level
equal to the RTL: the synthesis netlist (``1_synth``) and the level's last
netlist (``6_final``; ``TILE_LAST`` and ``TOP_LAST`` pick another), which is
written from the routed DEF. All that the layout changes after synthesis is
therefore proved: the scan swap and stitch, the clock tree, the port
buffers, the repairs of placement, clock tree and routing, and the spare
clusters. ``make test`` and ``make signoff`` run it once each level is
routed.

The reference is the RTL read without optimisation. The scan enable is held
at 0 and the scan outputs are taken off both sides, because the chains exist
only in the layout, and the scan shift simulation checks them on the same
last netlists. Registers need not pair one to one. At the top the tile and
the SRAM macros are black boxes compared at their pins (21 boxes, 2,723
pins), and with two clocks, glitches and crossings are left to sign-off's
crossing check.

Tap, filler and decap cells have no function and are left out of the
written netlist. A cell that the libraries do not define and that has
connections is refused, which fails the run. The spare cells stay in. Their
gates drive nothing, and each spare flop has its data input tied and drives
only the next flop's scan input, which the held scan enable shuts off, so no
compared point reads them. The routed netlists hold 10 spare flops at the
tile and 17 at the top beyond the registers of the synthesis netlist.

Each proof ran at four threads on the layouts of commit ``2c1d929``. The
times are the range of four runs, and a whole ``make equiv`` of both levels,
with the reference and the netlists written, took 36 to 45 s:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - verdict
     - time
   * - ``nms_tile``
     - ``1_synth``
     - equivalent
     - 12 to 16 s
   * - ``nms_tile``
     - ``6_final``
     - equivalent
     - 12 to 16 s
   * - ``ponderosa_nms``
     - ``1_synth``
     - equivalent
     - 1 to 2 s
   * - ``ponderosa_nms``
     - ``6_final``
     - equivalent
     - 4 to 5 s

Earlier the run proved the placed netlist (``3_3_place``) in place of the
last one, so the stages after placement went unproved.

``make checks-bad`` runs the bad inputs of both levels, each of which must
end as not equivalent. Spare clusters hold no AND gate, so the edit never
lands in a spare cell:

.. list-table::
   :header-rows: 1

   * - level
     - bad input
     - seen
   * - ``nms_tile``
     - ``1_synth`` with its first AND gate made an OR gate
     - not equivalent, 41 s
   * - ``nms_tile``
     - ``6_final`` with the same edit
     - not equivalent, 45 s
   * - ``nms_tile``
     - ``6_final`` with the data input of ``u_divider.quotient[0]`` tied
       low
     - not equivalent, 45 s
   * - ``ponderosa_nms``
     - ``1_synth`` with its first AND gate made an OR gate
     - not equivalent, 3 s
   * - ``ponderosa_nms``
     - ``6_final`` with the same edit
     - not equivalent, 4 s

A missing last DEF fails the run as well.

Sign-off's register match
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``rtl`` check compares the final netlist with the RTL register
by register. On the tile it cannot pair 17 registers of the divider. Its
reading of the RTL, which we repeated with its own script, numbers the
elements of the divider's one-bit unpacked arrays (``full_chain``,
``zero_chain``) from the other end, so the name
``u_divider.full_chain[0]`` lands on stage 7's ``full_out``. The netlist's
``full_chain[0]`` is then compared with that register and differs, the
netlist's stage 7 ``full_out`` has no partner, and the quotient, whose next
state reads it, is left unmatched. ``zero_chain`` is read the same way but
pairs, for reasons that the report does not show.

Synthesis keeps these registers as they are in the RTL. In the routed
netlist, the next state of ``full_chain[0]`` and of each quotient bit, taken
over the registers of the same names, equals the RTL's expression. This was
a one-off proof of each register's input cone with the cells' Liberty
functions, which the flow does not repeat.

The tile's configuration lists exactly these 17 registers under
``[[retimed]]`` (``u_divider.full_chain[0]`` and ``u_divider.quotient``),
where it listed every divider register (``u_divider.*``) before. They rest
on the equivalence run's proof of the routed netlist, which is why the
tile's bad inputs include one of them. ``signoff run --only rtl -j 4`` on
the same layouts:

.. list-table::
   :header-rows: 1

   * - ``[[retimed]]``
     - verdict
     - time
     - next states proved
     - clocks, resets
     - points on random cycles
   * - none
     - fail, 17 registers
     - 122 s
     - 17 of 7,167 differ
     - 7,118 of 7,118
     - no random runs
   * - ``u_divider.*``
     - pass
     - 282 s
     - 6,449 of 7,164
     - 7,102 of 7,102
     - 715
   * - the 17 registers
     - pass
     - 262 s
     - 6,410 of 7,132
     - 7,118 of 7,118
     - 722

No divider register is among the points left to random cycles in either
passing run, so the wider entry did not leave the divider to simulation as
far as the report shows. With the narrowed one, the clocks and resets of
7,118 registers are proved, where the wider entry left 16 out. The 715 to
722 points on random cycles lie in the area, clip, decay and frame
arithmetic and in the kept box's area register, and which of them the proof
decides varies a little from run to run. They rest on 64 random runs of
20,000 cycles and on our equivalence run, and they stay a weakness of
sign-off's check on the tile.

Overflow seen bit and revision
------------------------------

Release 1.3 added the overflow seen bit (``STATUS[3]``) and the register
map's revision in ``ID[15:8]``. Release 1.3 carried the bench's change as a
patch applied to a copy, beside the RTL patch of its ECO. From commit
``7997b9d`` both are in the tree: ``tb/nms_tb.sv`` is release 1.3's bench,
and it fails on release 1.2's RTL at both changed checks.

The change touched two existing checks, only as far as the specification
does:

* the unused bits check of ``STATUS`` covers bits 31:4 (31:3 before);
* the ``ID`` check expects 0x4E4D_0107 (0x4E4D_0007 before).

The bit is modelled from the bench's list status history. Between two reads,
``LIST_STATUS`` may have taken any later entry whose list has ended, and it
must have reached every entry that is due. Each taken word with bit 31 set
sets the bit. The bench keeps every state (entry taken, bit) that the reads
so far allow. A ``LIST_STATUS`` read keeps the states that hold its word, a
``STATUS`` read keeps those whose bit it returned and then clears the bit,
and ``presetn`` starts the model again at the cleared view. Every ``STATUS``
read of all twelve runs is judged this way, and a read that no state allows
fails. Seen from the ports, a skipped word cannot be told from one taken and
replaced between two reads, so the model allows both.

``test=overflow`` runs the vector file as before, with the poller reading
through the overflow word, and then checks the bit on its own:

* an overflow list lands, and ``STATUS`` reads 1 and then 0;
* an overflow list and two lists without overflow land, and ``STATUS`` reads
  1 and then 0;
* six overflow lists under kept limit 1 land under 18 back-to-back
  ``STATUS`` reads each, and exactly one read of each burst returns the bit;
* ``rst_n`` of 9 and of 70 ``clk`` cycles follows an overflow word, and
  ``STATUS`` reads 1 afterwards;
* ``presetn`` follows an overflow word, and ``STATUS`` reads 0 afterwards.

The bursts put a read's access phase on the capture edge without the bench
knowing where that edge is. The bench holds the ``tlast`` beat until the list
will end in one of three windows of one ``clk`` cycle, a third of a ``pclk``
cycle apart, and runs each window twice, with the reads on either parity of
``pclk`` edges. For a given phase of the list end the capture comes a fixed
number of ``pclk`` edges later, so one parity meets it, and that number steps
only once within a ``pclk`` cycle, so at least two windows hold it for both
bursts. The bench fails if the ``tlast`` beat is not taken in the cycle it
was offered for, or if the reads are not back to back. A probe of release
1.3's RTL outside the bench saw the capture in the access phase of a read in three
of the six bursts, one in each window.

The reference model needs no change. It models the list rules and not the
registers, and the overflow flag that it writes into every ``E`` record is
the one the list status history already carries.

Sign-off plants four faults of the new logic, each a patch of
``rtl/top/nms_apb.sv`` in ``tests/faults`` and a ``[[fault]]`` entry of the
top's configuration. In release 1.3 each was caught by the bench in poppy
and again in sign-off's ``faults`` check (Verilator), and the clean RTL
passes every run:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - caught by
   * - ``overflow_clear_wins``
     - a read clears the bit in the cycle that a word with overflow lands
     - ``test=overflow``, in one burst of each window
   * - ``overflow_core_reset_clears``
     - ``rst_n`` clears the bit
     - ``test=overflow``, after both ``rst_n`` lengths
   * - ``overflow_no_apb_reset``
     - ``presetn`` leaves the bit
     - ``test=overflow``, after ``presetn``
   * - ``map_no_revision``
     - ``ID[15:8]`` reads 0
     - ``test=apb``, at the first ``ID`` read

The figures come from release 1.3's ``signoff run
signoff/ponderosa_nms_eco.toml --only bench,coverage,mutants`` on the commit
that added the patch (configuration and commit of release 1.3), against
release 1.2's whole sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 bench and RTL
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - kept boxes checked against the latency table
     - 2,286
     - 2,328 (``test=overflow`` 59, was 17)
   * - RTL simulation time of the twelve runs
     - 13.6 s
     - 16.7 s
   * - lines, branches
     - 98.0%, 96.9%
     - 98.0% (1,427 of 1,456), 96.9% (918 of 947)
   * - mutants, all
     - 27 of 30, one proved equivalent
     - 27 of 30, one proved equivalent
   * - mutants, control
     - 15 of 20, one proved equivalent
     - 15 of 20, one proved equivalent

The mutant draw is the same as release 1.2's and so are the survivors. None
of the drawn mutants falls in the overflow seen logic, which is why the four
faults above are planted. The kept boxes were counted from poppy's runs of
the twelve tests.

``tb/reset_x/nms_reset_x_tb.sv`` expects revision 1 in its ``ID`` read
from the same commit on. The new bit is reset by ``presetn`` and reads 0 in
that bench's ``STATUS`` read after both resets.

Release 1.3's own checks of its ECO (equivalence of the ECO's netlist,
scan, flat timing, the spares used and the masks) are described and run at
its commit, and left the tree with the ECO.

Resets at their minimum lengths
-------------------------------

``tb/resets/nms_resets_tb.sv`` drives both resets at their minimum lengths
(``rst_n`` 9 ``clk`` cycles, ``presetn`` 4 ``pclk`` cycles) and judges the
result at the ports against the interface document's Resets table. Its lists
are of boxes far apart, with distinct scores, so that the kept count, order
and scores show which threshold and kept limit a list ran with. ``make
resets`` runs 279 cases, one simulation each, under a time limit each, and
prints one line a case, one a test and ``RESETS PASS`` or ``RESETS FAIL``;
a case that leaves no verdict line fails.

.. list-table::
   :header-rows: 1

   * - test
     - cases
     - what it applies and checks
   * - ``power_up_overlap``
     - 108
     - ``presetn`` and ``rst_n`` fall close together in either order, over
       offsets and ``pclk`` phases. The start state is set to ``THRESH``
       0xFFFF, ``DECAY`` 0xFF, ``KEPT_LIMIT`` 0, no copy in flight and a
       stale acknowledge, with the rest unknown or from a random two-state
       draw, or is a random draw alone. A list of 24 boxes waits from the
       reset on, and every box must be kept, as under the reset values.
   * - ``in_operation_overlap``
     - 6
     - a written threshold, decay and kept limit of 1 to 3 have landed;
       ``rst_n``, then ``presetn`` 5.8 to 7.5 ns later with a ``pclk`` edge
       between. A list of 8 boxes, half of them under the written threshold,
       must keep all 8.
   * - ``list_status_presetn``
     - 4
     - two lists end during 200 ``pclk`` cycles of ``presetn``.
       ``LIST_STATUS`` and ``STATUS[3]`` must read 0 for 100 ``pclk`` cycles
       after the release, and the next list after it must be reported.
   * - ``rst_n_fifth_cycle``
     - 8
     - a list runs with a beat offered every cycle; ``rst_n`` is first
       sampled low at c0, placed so that a kept box or a beat falls at
       c0 + 5. ``s_axis_tready``, ``m_kept_valid`` and ``m_kept_data`` must
       be 0 at every edge from c0 + 5, and no beat may be taken there.
   * - ``write_before_presetn``
     - 51
     - one to three configuration writes complete back to back, the last
       at ``pclk`` edge w. ``presetn`` falls 0.7 to 60.7 ns after w for 4
       or 60 ``pclk`` cycles, and a list of 8 boxes, scored just above and
       just below the written threshold in turn, starts 10 to 90 ``pclk``
       cycles after w. Its kept words, and the count in ``LIST_STATUS``,
       must be those of a configuration that the 10-cycle write rule allows
       for each register, with the copy of the reset values taken as a
       write at e1 + 2.
   * - ``held_image_overlap``
     - 102
     - a write completes at w and a second at w + 2, behind the first's
       copy, and ``presetn`` of the minimum length falls after w + 1, so
       the held image starts at e1 + 1 = w + 7. ``rst_n`` falls 30 ns
       before to 2 ns after that edge, at three ``pclk`` phases. After both
       resets a list of 8 boxes must keep all 8, as under the reset values.

The simulator starts four-state, where an unknown condition takes the
``else`` branch and hides the stale copy of the power-up case, so 84 of the
power-up cases run in two states from a random draw of the simulator
(``sim_rtl_drawn`` in ``tools/sim.mk``). The bench sets the start state
through hierarchical names at time 0, and it checks nothing but ports. It
runs on the RTL alone, and ``DECAY`` shows only in its read-back, because no
box overlaps another.

Two synchronizers that sample one ``pclk`` edge can resolve a ``clk`` cycle
apart, which a zero-delay simulation never shows. In 99 of the cases of
``held_image_overlap`` the bench therefore forces the copy request's
synchronizer (``u_apb.u_copy_request_sync``) to resolve one cycle late, so
that the core sees the APB side's release before a held image that starts at
the same edge. 45 of those cases meet the hazard that the test is for: a
core that ``rst_n`` has just left without a configuration, while "configured"
still reads 1 on ``pclk``. Each log has a diagnostic line that shows it. The
three cases without the forced delay are a control.

``write_before_presetn`` allows each register the value of the last write
completed 10 or more ``pclk`` cycles before the list's first beat, with the
copy of the reset values taken as a write at e1 + 2, or of any later write
completed by that beat. The rule's wording does not bound the later writes,
and we allow none after the first beat, because a list takes the core's copy
as it stands at that beat (specification, List rules). Under ``KEPT_LIMIT``
2 the threshold shows only where the landed one lies between the two top
scores, so those cases start from ``THRESH`` 0x9CB0.

All 279 cases pass on the RTL of commit ``5330c14`` (``make resets``, 108 s
at four threads). ``make -f tb/resets/resets.mk bad`` applies each patch of
``tests/faults`` that undoes one mend to a copy of the RTL, and passes only
if the tests that the mend made pass fail there:

.. list-table::
   :header-rows: 1

   * - patch
     - what it undoes
     - fails
   * - ``apb_down_copy_taken``
     - a core takes no copy while the APB side is down and it holds no
       configuration
     - 31 of the 114 cases of ``power_up_overlap`` and
       ``in_operation_overlap``
   * - ``apb_down_status_sent``
     - the core drops list ends while the APB side is down
     - 4 of 4 of ``list_status_presetn``
   * - ``port_reset_late``
     - ``ready_q`` and the kept port take the early reset
     - 8 of 8 of ``rst_n_fifth_cycle``
   * - ``apb_down_write_refused``
     - a core that holds a configuration takes copies while the APB side is
       down
     - 27 of 51 of ``write_before_presetn``
   * - ``held_image_dropped``
     - a write that waits behind the copy in flight goes as a held image
       during ``presetn``
     - 8 of 51 of ``write_before_presetn``
   * - ``held_image_taken``
     - a core without a configuration does not take a held image as one
     - 45 of 102 of ``held_image_overlap``

The top's sign-off plants the same six patches as ``[[fault]]`` entries
whose command is ``make resets``.

``tb/resets/nms_reset_figures_tb.sv`` measures two of the interface's
reset figures at the ports (``make reset-figures``, 1,566 cases, 282 s at
commit ``35ba7bd``, not part of CI):

* With ``presetn`` alone of 4, 5 or 6 ``pclk`` cycles and three ``pclk``
  phases, a list that ends at T = k1 - 20 to k1 + 20 was never reported for
  T up to k1 (189 cases) and always from k1 + 1 on (180 cases). The RTL
  shows one resolution of the synchronizer at k1 + 1, which the interface
  leaves open. A list that ends 1 to 5 ``clk`` cycles before ``presetn``
  falls was never reported, and ``LIST_STATUS`` read 0 after the release
  until the next list ended (45 cases).
* ``s_axis_tready`` rose 2.0 to 2.9 ``pclk`` cycles after the edge that
  first samples ``rst_n`` high with ``rst_n`` alone (160 cases), and 0.27
  to 0.32 ``pclk`` cycles after e1 + 2 with both resets, ``presetn``
  falling from 8 ns before to 7 ns after ``rst_n`` (992 cases), against the
  interface's bound of 12. The first list then ran with the written values
  after ``rst_n`` alone and with the reset values after both.

The bench keeps every ``pclk`` edge at least 100 ps from a ``clk`` edge
around each event and starts four-state. Its ``bad`` goal sees the list-end
claim missed on the RTL with ``apb_down_status_sent`` applied, and its table
fail on altered logs in ``tests/cases/reset_figures``.

Power reports
-------------

Three reports of our own break sign-off's power figure down and show the
activity of the workload, so that each power change can be measured before
and after. They report figures and judge none. Their targets are in
``scripts/power/power.mk``, which the Makefile passes them on to. They read
the build as it stands, or the build that ``POWER_BUILD`` names, and make
nothing of the flow, so a missing input fails them.

``make power-units`` reads each level's sign-off run (``TILE_RUN`` and
``TOP_RUN``, by default the whole runs in ``build/signoff``), that is its
``power/instances.tsv`` and ``report.json``, together with the level's last
netlist. It writes one table by unit and one by cell class to
``build/power/units_LEVEL.txt``. Every instance must match one of the unit
rules, which the report lists, and the cells whose names the flow has
stripped of their hierarchy (``_N_`` and ``remap``) are reported as
unattributed logic. The netlist gives the buffers and inverters on clock
nets, and it must hold exactly the instances of the table. At the top,
sign-off counts each ``nms_tile`` at the figure of the tile's own run, and
each SRAM macro at the fixed ``macro_mw`` of
``signoff/ponderosa_nms.limits.toml`` beside its Liberty power. The report
adds both terms, names where they come from and prints sign-off's note of
the tile figure, which must equal the tile run's ``power_mw`` rounded to
0.01 mW. The sum must lie within 0.1% of ``power_mw``.

``make power-activity`` elaborates the RTL of the tile and of the top
(``gatesyn elab --names``) and takes from it every register, every
``nms_clock_gate`` and the clock and enable pins of every SRAM macro. A
module that the make file generates is bound into the locked bench and dumps
these signals while the bench runs ``+test=workload`` whole in poppy, and the
bench must pass. ``scripts/power/activity.py`` then counts over the whole
run, from time 0 to ``$finish``:

* the share of cycles in which each stage of tile 0 holds a valid candidate
  (``cand_valid_q`` and ``valid_pipe``);
* for every register group of tile 0 and of the top, the share of cycles in
  which any of its bits changes and the mean share of its bits that change
  in a cycle. A group is one module's registers of one stage, whose names
  end in the stage's number, or else one register;
* the share of cycles in which each clock gate's enable is high at the
  rising edge of ``clk``;
* for each port of each SRAM macro, the share of cycles with a rising edge
  at its clock pin, with a read and with a write.

The report gives the number of cycles and the length of the run. In
``make power-activity`` on the RTL of commit 7997b9d, the poppy run lasted
37,068.3 ns (44,500 cycles), while sign-off's Verilator run of the same test
in release 1.3's whole top run lasted 37,058.3 ns.

``make gating-figures`` reads each level's last netlist (``TILE_LAST``,
``TOP_LAST`` and ``POWER_BUILD`` pick another) and traces the clock pin of
every flop and every macro back through buffers and inverters to a clock
gate's output or a clock port. It reports the number of flops and of clock
gates, the share of flops behind a gate, and each gate's enable duty from
``make power-activity``, found by its ``nms_clock_gate`` instance. A clock
that ends anywhere else fails the report.

``make power-bad`` runs each report once on bad inputs, and passes only if
every one fails with the expected message. We ran it with ``POWER_BUILD`` at
release 1.3's build, on the commit that added the reports:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - seen
   * - ``power-units-bad``
     - the tile's ``instances.tsv`` with an instance ``u_stray.cell_0`` that
       no rule names and a line of three fields
     - exit 1, both named
   * - ``power-activity-bad``
     - a missing dump, the dump cut after 100,000 lines, and a signal list
       with a register that the dump lacks
     - exit 1 for each, with the missing file, the end of the cut dump and
       the missing register named
   * - ``gating-figures-bad``
     - the tile's netlist with the clock pin of its first scan flop on
       ``scan_en``
     - exit 1, the flop's clock cannot be traced
