Flow 1: one layout per commit
=============================

Until commit ``9fdfe63`` a level's layout depended on the make goal. The
clock-tree stages set ``CORNERS`` to both corners as a target-specific
variable in ``flow/stages.mk``, and make hands such a value to every
prerequisite that it builds on the way. ``make signoff`` and ``make
top-route`` therefore placed with both corners loaded, while ``make test``
built ``place`` first, with the slow corner alone. Both repeated exactly,
but they differed: the tile came out with setup +38.4 ps one way and
+22.3 ps the other, and the top failed ``slack`` in CI by 12.3 ps.

Make also remade a stage whenever an input was newer than its output, so a
fresh checkout, whose files all carry the checkout's date, remade every
stage of a restored build folder.

Fix
---

* Each layout stage names its corners on its own command line
  (``CORNERS="$(STAGE_CORNERS)"``, both corners at every stage), and no
  target-specific variable is left in the flow.
* Synthesis and layout run at a fixed thread count (``FLOW_THREADS = 8`` in
  ``tools/tools.mk``), whatever ``THREADS`` asks of the checks.
* Each step depends on a key file in ``build/LEVEL/keys``, which holds the
  SHA-256 of every input and the stage's settings (corners and threads). Its
  rule runs every time but rewrites the key only when the text changes. The
  outputs of the level's own earlier stages stay prerequisites by date, and
  the tile's views and GDS count by content at the top.
* The top-level goals are ordered stage by stage, so that a parallel make
  never runs two goals of one level at once. CI's ``make ci`` now runs
  ``make -k -j 3 test``, with the design checks beside the flow, and ``make
  signoff`` builds the top beside the tile's whole run.
* ``runs/layout_hashes.txt`` holds the hashes of every stage's DEF, the
  netlists, SPEF, views and GDS of the signed-off build. ``make test``
  compares its routed layouts with it (``check-layout-route``) and ``make
  signoff`` its GDS as well (``check-layout-gds``), so a commit names one
  layout. ``make checks-bad`` shows the comparison failing on a changed
  hash.

Same layout from either goal
----------------------------

On the flow of this change, the tile built as ``make test`` builds it
(``make tile-place``, then ``make tile-route``) and the top likewise gave
DEF files, netlists and the tile's views byte-equal to those that the way to
the GDS had built at ``9fdfe63`` (28 of 28 files, ``sha256sum -c``). The
whole tile flow took 2 min 47 s, and the top's 3 min 7 s, at 8 threads.

Rebuilt by content
------------------

A fresh clone, with a copy of the build folder (dates kept), then ran ``make
tile-gds top-gds``. Every level goal printed only its sub-make line, and
nothing was remade (3.7 s in all). Touching every stage script and RTL file
remade nothing either. After one comment line was added to
``flow/tile/route.tcl``, the same command remade the tile's routing, final
stage, picture, GDS and views, and nothing of the top, because the tile's
views and GDS came out byte-equal:

.. code-block:: text

   nms_tile 5_2_route: inputs changed
   CORNERS="slow fast" laypnr -exit -no_splash -threads 8 flow/tile/route.tcl > build/nms_tile/logs/5_2_route.log 2>&1 ...
   CORNERS="slow fast" laypnr -exit -no_splash -threads 8 flow/tile/finish.tcl > build/nms_tile/logs/6_final.log 2>&1 ...
   STREAM_DB=build/nms_tile/results/6_final.odb STREAM_GDS=build/nms_tile/results/6_final.gds laypnr ... tools/stream.tcl ...
   CORNERS=slow laypnr -exit -no_splash -threads 8 flow/common/abstract.tcl ...
   CORNERS=typical laypnr -exit -no_splash -threads 8 flow/common/abstract.tcl ...
   CORNERS=fast laypnr -exit -no_splash -threads 8 flow/common/abstract.tcl ...

The checks outside the flow (``scripts/*/*.mk``, ``tb/*/*.mk``) still judge
their own inputs by date, so they run again in a fresh checkout. They are
checks, not stages, and take minutes.

CI time
-------

Run one after another, CI took 51 minutes on this machine at the last
landing. The longest steps of that run, as sign-off printed them (each
check's own time, checks of one run going side by side), and the flows as
timed in this record:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - top design run: mutants, coverage, bench
     - 795 s, 171 s, 133 s
   * - tile design run: mutants, coverage, bench
     - 411 s, 166 s, 162 s
   * - routed runs: routing and slack of the top, of the tile
     - 552 s and 214 s, 350 s and 292 s
   * - early runs: constraints of the tile, of the top
     - 190 s, 95 s
   * - flows of the tile and the top, synthesis to the final stage
     - 167 s, 187 s

The equivalence checks and the four-state reset simulation were not timed
apart. The flows need none of the design checks, so ``make ci`` now runs
``make -k -j 3 test``, with the design checks beside the flow and each
level's checks as soon as its layout is there. A first run of that kind
took 37 minutes while other runs held the machine (the top's mutants then
took 1,633 s alone), and failed only the goals of the design runs, which take
the outline from the layout. The goals moved to the routed runs, with
placement (about 40 s) and, at the top, the bench. The top's mutant run is
the longest step, and it cannot be shortened without drawing fewer mutants,
which sign-off sets.
