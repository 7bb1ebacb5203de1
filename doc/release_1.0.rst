Release 1.0
===========

Release 1.0 is the Ponderosa-NMS macro as signed off at commit ``5bdb0a7``:
``ponderosa_nms`` with seven ``nms_tile`` copies, hardened in ASAP7 at
833 ps. Later commits add records and documents and change CI's own goals,
and build the same layouts (``runs/layout_hashes.txt``).

Contents
--------

* The RTL of both levels, frozen at ``f9d6c5e`` with the scan entry flops as
  the one change since (the specification, RTL freeze).
* The specification, the interface document with the kept-box latency
  table, and the integration notes.
* The flow of both levels from synthesis to GDS, driven by make, with the
  clock station under the clock pins and the port-register balance at the
  top.
* The hand-off views of both levels from ``make views``: GDS, LEF, Liberty
  at SS, TT and FF, routed netlist, SPEF, stand-alone constraints of each
  mode and corner, and ``latency_table.csv`` (``doc/views.rst``).

What was run
------------

We ran ``make signoff`` in a clean checkout of ``5bdb0a7`` with an empty
build folder, then ``make views views-check``
(``runs/signoff_01_closing_run.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - whole sign-off of ``nms_tile``
     - SIGNOFF PASS, 27 checks, setup +35.0 ps, hold +6.8 ps
   * - whole sign-off of ``ponderosa_nms``
     - SIGNOFF PASS, 30 checks, setup +18.7 ps, hold +7.9 ps
   * - equivalence of both levels' synthesized and placed netlists
     - pass
   * - four-state reset simulation
     - pass
   * - kept boxes against the latency table
     - pass
   * - scan shift through every chain of both levels
     - pass
   * - flat timing across the hierarchy
     - pass, setup +18.6 ps (SS), hold +6.9 ps (FF)
   * - targets that sign-off does not measure
     - pass at both levels
   * - hand-off views against the layouts and the whole runs
     - constraints pass, within 5 ps of sign-off; models fail on one port
       (``apb_paddr[8]`` hold, 5.3 ps optimistic)

CI (``.ci/run``) passed on commit ``3a5e386`` in a clean clone with an
empty ``HOME``, in 25 minutes, with layouts byte-equal to the closing run's.

What stays listed
-----------------

* The top's Liberty model reads the hold of ``apb_paddr[8]`` 5.3 ps
  optimistic at the slow corner against the routed top, so ``make
  views-check`` fails. The path has 331 ps of hold slack; the cause was not
  found.

* Static drop, power and every path through an SRAM are estimates, because
  the SRAM macros have typical timing views only, a fixed power figure and
  no layout. Their cells in the GDS are empty.
* Two ``reset_active`` mutants at the top survive, because the state that
  exposes them arises only from a random power-up state
  (``doc/verification.rst``).
* The loader is placed freely rather than at the spine's west end.
* The handed-over SPEF is the flow's extraction, up to about 12 ps slower on
  long paths inside the tile than sign-off's.
* Every figure was made on one machine.
