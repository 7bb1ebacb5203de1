Release 1.0
===========

Release 1.0 is the Ponderosa-NMS macro as signed off at commit ``527c33a``:
``ponderosa_nms`` with seven ``nms_tile`` copies, hardened in ASAP7 at
833 ps. Later commits add records and documents, and build the same layouts
(``runs/layout_hashes.txt``).

Contents
--------

* The RTL of both levels, frozen at ``f9d6c5e`` with the scan entry flops as
  the one change since (the specification, RTL freeze).
* The specification, the interface document with the kept-box latency
  table, and the integration notes.
* The flow of both levels from synthesis to GDS, driven by make, with the
  clock station under the clock pins, the port-register balance and a kept
  buffer at each timed pin of the top, and the extraction that sign-off
  uses.
* The hand-off views of both levels from ``make views``: GDS, LEF, Liberty
  at SS, TT and FF, routed netlist, SPEF, stand-alone constraints of each
  mode and corner, and ``latency_table.csv`` (``doc/views.rst``).

What was run
------------

``make signoff`` ran in a clean checkout of ``ffe101c`` with an empty build
folder. It built both levels and passed the tile's whole sign-off; the top's
final layout check failed on the north pins' buffers in the clock station,
and make stopped before the top's whole run. With that check corrected in
``527c33a``, the last phase of ``make signoff`` ran in the same build, where
make found every layout up to date, and then ``make views views-check`` and
``make checks-bad`` (``runs/signoff_02_release_1_0.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - whole sign-off of ``nms_tile``
     - SIGNOFF PASS, 27 checks, setup +35.0 ps, hold +6.8 ps
   * - whole sign-off of ``ponderosa_nms``
     - SIGNOFF PASS, 30 checks, setup +17.7 ps, hold +6.4 ps
   * - equivalence of both levels' synthesized and placed netlists
     - pass
   * - four-state reset simulation
     - pass
   * - kept boxes against the latency table
     - pass
   * - scan shift through every chain of both levels
     - pass
   * - flat timing across the hierarchy
     - pass, setup +16.1 ps (SS), hold +6.4 ps (FF)
   * - targets that sign-off does not measure
     - pass at both levels
   * - hand-off views against the layouts and the whole runs
     - pass: constraints within 0.01 ps of sign-off's worst slack, no model
       gap optimistic, LEF equal to the DEF pin by pin, SPEF equal to
       sign-off's
   * - each own check on a bad input
     - each fails its bad input (``make checks-bad``)

CI (``.ci/run``) runs ``make test`` in a clean clone with an empty ``HOME``
and compares the layouts that it builds with ``runs/layout_hashes.txt``. Run
so on this machine on commit ``880d98c`` (a clean clone, an empty
environment), it passed in 22 minutes with 30 of 30 layout files equal to
the release run's.

What stays listed
-----------------

* The top's Liberty model reads the ``pclk`` ports' hold 8 to 16 ps and two
  APB outputs' setup up to 11 ps short of the routed top. This is
  pessimistic, and the cause was not found. The models' power was not
  compared.
* The scan ports meet their first and last cells about 90 um inside the
  macro.
* Static drop, power and every path through an SRAM are estimates, because
  the SRAM macros have typical timing views only, a fixed power figure and
  no layout. Their cells in the GDS are empty.
* Two ``reset_active`` mutants at the top survive, because the state that
  exposes them arises only from a random power-up state
  (``doc/verification.rst``).
* The loader is placed freely rather than at the spine's west end.
* Every figure was made on one machine.
