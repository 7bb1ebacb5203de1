Top 7: port buffers at the pins, and the flow's extraction
==========================================================

The closing run of commit 5bdb0a7 (``runs/signoff_01_closing_run.rst``)
passed sign-off at both levels, but ``make views-check`` failed one port:
the top's Liberty model read the hold of ``apb_paddr[8]`` 5.3 ps better than
the routed top at the slow corner (5.7 ps at typical). This record finds
the cause, mends it in the top's flow, and takes the flow's extraction to
sign-off's. Every step below was run on a scratch build of the commits
named, started from the closing run's build; the closing run of the result
is ``runs/signoff_02_release_1_0.rst``.

Cause
-----

Read on the closing run's layout (``6_final.odb`` of 5bdb0a7) and its
model:

* The gap follows the input pin's capacitance in the model. 54 inputs had
  their first cell more than 15 um from the pin, the APB and scan inputs
  among them. The APB inputs' pins carry 13 to 18 fF in the model, against
  0.6 fF at most west-edge inputs; their hold gaps run from +2 to +5.3 ps
  and their setup gaps from -3 to -7 ps. The scan inputs read +2 to +3 ps;
  the west inputs' gaps are under 2 ps.
* The APB pins sit on the north edge above the mid-width channel, whose
  rows are blocked down to the spine except for the clock station. The
  first cell of each APB input was a ``rebuffer`` cell of repair at
  y = 128 um, 90 um below its pin: ``buffer_ports`` leaves an input alone
  when its one load is already a buffer, wherever that buffer stands (it
  passed 47 inputs so on the placed top), and the buffers that it did put
  at the north pins were legalised out of the station's exclusive region
  and later replaced by repair.
* A Liberty model lumps the 90 um wire into the pin's capacitance: the
  outside driver is timed into a lumped 15 fF, and the wire behind the pin
  as though it started at the pin with that driver's edge. In the layout
  the driver sees the wire's resistance, so the input arrives earlier:
  hold optimistic in the model, setup pessimistic, as measured.

Fix (commit 6ee14b2)
--------------------

``flow/top/port_buffers.tcl``, called in the tree stage: each timed port
meets one ``dont_touch`` buffer within ``PORT_BUFFER_REACH`` (8 um) of its
pin. Buffers that ``buffer_ports`` put at a pin are kept as it sized them
(``BUFx3_ASAP7_75t_SL``); where the first or last cell stands farther, a
``PORT_BUFFER`` (``BUFx3_ASAP7_75t_R``) is inserted at the pin. North
pins' buffers join the clock station's group, after its clock buffers.
``check_port_buffers`` fails the stage when a port has no cell of its own
at the pin, after placement, the tree and global routing.

Runs, in order:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - inputs, SLVT buffers, scan inputs included
     - stage stopped by ``check_port_buffers``: 6 of 119 inputs (``scan_en``,
       ``scan_in[0..4]``) drive a cell 90 um away. Their pins are in the
       south outer channel, which has no rows; they are exempt
       (``PORT_BUFFER_EXEMPT``), and their model reads 2 to 3 ps off.
   * - inputs, scan exempt
     - 113 inputs within 4.0 um after global routing. Sign-off timing
       (``--only timing``) +17.1 / +7.7 ps. Model check: no gap
       optimistic; ``apb_paddr[8]`` hold gap gone.
   * - outputs too
     - first try stopped: the port buffers took the station's top rows, so
       the ``pclk`` buffer found no site. Port buffers are now placed after
       the station's clock buffers. 245 ports within 3.8 um. The APB
       outputs' hold gaps (-9 to -13 ps, pessimistic) stayed as they were:
       those are no boundary-wire effect (below).
   * - ``PORT_BUFFER`` RVT in place of SLVT
     - flow +18.0 / +7.6 ps, sign-off timing +18.1 / +9.3 ps. Models pass;
       the stand-alone SDC check failed on one session: shift, slow, setup
       read 5.53 ps below sign-off's worst (565.34 against 570.87 ps), with
       single endpoints up to 30 ps apart. Those sessions read the flow's
       SPEF, which laypnr extracts, while sign-off extracts the layout
       again.

Extraction (commit b481886)
---------------------------

Sign-off reads the DEF into OpenROAD with the kit's LEFs, sets the cut
layers' resistances and runs ``extract_parasitics`` with the kit's rules.
The same in a scratch session gave a SPEF whose lines after the header
equal sign-off's, byte for byte, for the closing run's tile and top. The
via resistances are the ``-via`` values of the platform's ``setRC.tcl``
(V1 to V8; it has no V9, which no signal net uses, and the top's SPEF came
out equal without it). laypnr's extractor, on the same database, wrote a
SPEF of 37 MB where OpenROAD's has 64 MB.

``flow/common/extract.tcl`` now runs in an OpenROAD session of its own
from the finish stage of both levels, with one thread. Results:

* tile: layout files (DEF, netlist, GDS, database) unchanged, hash for
  hash; the flow's final report now reads +34.9 / +6.8 ps against
  sign-off's +35.0 / +6.8 ps (it read +30.3 / +6.9 before). The tile's
  Liberty views change with the SPEF, so the top was rebuilt from
  synthesis.
* top: the placement check stopped: chain 2 had no scan load after 296
  flops. Synthesis with the new tile views had put a ``CKINVDCx16`` on the
  output of ``u_sequencer.run_slot[1]``, whose net carries the next scan
  input, and the chain traces followed ``BUF`` and ``INV`` cells only. Both
  layout checks and the scan simulation's tracer now follow ``CKINV`` as
  well (commits 377d038, b6af4c6); ``make scan-sim-top`` then shifted all
  five chains (53,286 flops).
* top: flow +17.7 / +6.4 ps; sign-off timing +17.66 / +6.38 ps.
* ``make views-check``: the annotation check of the timing sessions
  stopped on the new SPEF, since some drivers without loads are ports, or
  pins whose names carry escaped brackets; ``read_design.tcl`` now finds
  both by exact name. Then all four parts pass: stand-alone SDC (worst
  slack equal to sign-off's within 0.01 ps in all 12 sessions, single top
  endpoints within 1.05 ps), models (no gap optimistic), LEF against DEF,
  SPEF against sign-off's.

Gaps left in the models
-----------------------

All pessimistic (the model reads less slack than the routed top):

* The top's ``pclk`` paths: the hold of APB outputs and inputs reads 8 to
  16 ps short, and three APB outputs' setup 5 to 11 ps short. These are
  not the boundary wire (the port buffers did not change them). Measured
  on the layout of commit ffe101c, at the slow corner, with the derates
  removed in every session: the model's earliest clock-to-output arc from
  ``pclk`` to ``apb_prdata[14]`` reads 361.5 ps at the pin's 17 ps edge
  and 10.2 fF, where the routed top's earliest path from the pin reads
  377.7 ps; in the session that writes the model, from an ideal clock
  edge, that path reads 371.7 ps, and the model's table gives about
  355 ps there. So the arc is shorter than any path that its own session
  reports. A model written with the derates removed gave the same arc; it
  changed only the hold of the inputs (``apb_pwdata[14]``: 91.6 ps with
  the derates, 103.4 ps without, 92.0 ps in the layout), so the models
  keep the derates. The outputs on ``clk`` (``m_kept_data``) agree within
  1 ps. When it writes the model, laypnr warns (LPN-0006) that it leaves
  out path exceptions with ``-through`` or ``-to`` and that the model may
  be too tight; the top's constraints bound the paths between ``clk`` and
  ``pclk`` by such exceptions. Whether they explain the gap was not
  tested, and the cause was not found. The APB paths have 40 ps of hold
  slack or more.
* The tile's ``kept_start`` hold: 6.9 ps at slow.

Not done
--------

* The scan ports keep their first cells on the spine (above).
* The model power was not compared.
