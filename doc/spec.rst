Ponderosa-NMS specification
===========================

Ponderosa-NMS runs Gaussian Soft-NMS on lists of rotated bird's-eye-view
boxes. A list streams in on the west edge, boxes under the prune threshold
are dropped, and the survivors are dealt over NUM_TILES tiles. The engine then
works in fixed rounds. Each round broadcasts one kept box to every tile, every
tile decays the score of each of its live candidates by the overlap with that
box, and a reselect tree picks the highest remaining score as the next kept
box. Kept boxes leave on the east edge in fixed slots that depend only on
their rank.

The block is hardened in ASAP7 at 1.2 GHz as two levels: ``nms_tile``
(NUM_TILES copies) and ``ponderosa_nms``, the top. This document refines the
Ponderosa-NMS architecture plan. What is seen at the ports and registers is
specified in the interface document, and the bit-exact arithmetic is fixed by
the reference model ``model/nms_model.py``, which follows the rules below.

Names and parameters
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock
     - ``clk``, 833 ps
   * - APB clock
     - ``pclk``, 10 ns, asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` with both clocks at 5 ns
   * - NUM_TILES
     - 7, set from trial synthesis within the legal range of 7 to 12 (see
       Sizing)
   * - slots per tile
     - 64
   * - S, first candidate's cycle in a round
     - 2
   * - D, tile depth from input register to decayed score register
     - 35
   * - T = S + 63 + D, last decayed score registered
     - 100
   * - turnaround, T to the next kept box at the tiles
     - 6 cycles (limit 8)
   * - L, round length
     - 106
   * - A, latency of rank 0 after the ``tlast`` beat
     - 12

The round is budgeted at S + D + 71 with both reserve turnaround stages in
use. With D = 35 that is 108 cycles, within the limit of 120, so either
reserve stage can be spent in layout at the cost of one cycle a round.

Cycle convention
----------------

Every cycle number in this document and in the interface document names a
rising edge of ``clk`` at which signals are sampled. "X at cycle c" means that
a register loaded at edge c - 1 presents X, and the receiving register
samples X at edge c.

Box format
----------

.. list-table::
   :header-rows: 1

   * - field
     - bits of the 64-bit box
     - meaning
   * - x
     - [13:0]
     - signed, 2 cm units
   * - y
     - [27:14]
     - signed, 2 cm units
   * - width
     - [37:28]
     - unsigned, 2 cm units, across the heading
   * - length
     - [47:38]
     - unsigned, 2 cm units, along the heading
   * - heading
     - [59:48]
     - unsigned fraction of a turn, 4096 steps
   * - class
     - [63:60]
     - carried unchanged, not used by the overlap

The input beat carries the score, an unsigned 16-bit fraction, in
``s_axis_tdata[79:64]``. The engine is class-agnostic: boxes of every class
suppress each other, and the class is carried to the output.

List rules
----------

The reference model implements these rules exactly.

1. Survivors. A beat whose score is below the list's threshold is dropped.
   Survivors are numbered n = 0, 1, 2 ... in arrival order, and survivor n
   goes to tile n mod NUM_TILES at slot n div NUM_TILES. Survivors beyond
   64 x NUM_TILES are discarded before any compare, and set the list's
   overflow flag.
2. Configuration. A list uses the threshold, decay constant k and kept limit
   that the core's copy holds when the list's first beat is accepted.
3. Rank 0 is the survivor with the highest score, the lowest index winning a
   tie. It leaves with its input score.
4. Round r broadcasts the box of rank r. Its own candidate is not live from
   then on. Every other live candidate c gets s_c = decay(s_c, IoU(kept, c))
   and stays live only if the new s_c is at least the threshold.
5. Rank r + 1 is the live candidate with the highest {live, score}, the lowest
   index n winning a tie. Within a tile that is the lowest slot. Across tiles
   the lowest n = slot x NUM_TILES + tile wins, so the compare is on score,
   then lower slot, then lower tile.
6. The list ends when a round finds no live candidate, or when the number of
   kept boxes equals the kept limit K. A kept limit of 0 keeps nothing. An
   empty list (no survivor) keeps nothing.
7. Rank r leaves with its score as decayed up to the round that selected it.

Tile datapath
-------------

One candidate enters every cycle with no stall. All arithmetic is two's
complement unless a magnitude is named. ">>>" is an arithmetic shift right,
which rounds toward minus infinity, and "floor" on a magnitude rounds toward
zero. The stages below are in order, and the pipeline registers between them
are the RTL's choice within D = 35. The RTL spends 4 stages on the frame,
12 on the clip (a select and a multiply stage for each line, with the
intersection multiply of three lines split over two stages), 3 on the area, 10
on the divider and 6 on the decay.

Quarter-wave tables
~~~~~~~~~~~~~~~~~~~

A heading h (12 bits) is used at 1024 steps a turn: h8 = h[11:2]. Its
quadrant is q = h8[9:8] and its index in the quadrant i = h8[7:0].

* Sine table, 257 entries: SIN[i] = round(16384 x sin(pi x i / 512)) for i
  from 0 to 256 (SIN[256] = 16384). Values are unsigned 15-bit.
* sin(h8) is SIN[i], SIN[256 - i], -SIN[i], -SIN[256 - i] for q = 0, 1, 2, 3.
* cos(h8) is SIN[256 - i], -SIN[i], -SIN[256 - i], SIN[i] for q = 0, 1, 2, 3.
* Tangent table, 256 entries: TAN[i] = round(1024 x tan(pi x i / 512)) for
  i from 0 to 255. TAN[255] = 166,884, so values are unsigned 18-bit.
* Cotangent magnitude: COT[0] = 262,143, and COT[i] = TAN[256 - i] for i from
  1 to 255.
* |tan(h8)| is TAN[i] for even q and COT[i] for odd q. |cot(h8)| is COT[i]
  for even q and TAN[i] for odd q. Both have the sign sg = 0 (positive) for
  q = 0 and 2, and sg = 1 (negative) for q = 1 and 3.

The architecture plan formed the slopes with a pipelined divider. A 256-entry
tangent table gives them in the lookup cycle, for fewer cells and about eight
cycles less of D, so the tile has one divider, the IoU's.

Rounding of the table entries is half away from zero. The tables are
generated, not typed (``model/nms_model.py``), and the RTL's case tables are
written by the same generator.

The kept box's own sine and cosine are looked up once, in round cycle 0,
with the same tables that serve the candidates from cycle S on.

Frame
~~~~~

With the kept box k and a candidate c:

* dx = xc - xk and dy = yc - yk, 15-bit signed.
* far = (|dx| > 1535) or (|dy| > 1535). Two boxes whose centres are further
  apart than 1447 units in either axis cannot overlap, so a far pair has
  IoU 0. When far is set, dx and dy are replaced by 0 for the rest of the
  datapath, so dx and dy fit 12-bit signed.
* dh8 = (hc8 - hk8) mod 1024, the relative heading, with cr = cos(dh8),
  sr = sin(dh8), and the slopes |tan(dh8)|, |cot(dh8)| with their sign sg.
* ck = cos(hk8), sk = sin(hk8).

Rotation and corners
~~~~~~~~~~~~~~~~~~~~

Coordinates in the kept box's frame are in quarter centimetres (one eighth of
an input unit), 16-bit signed.

* u = (dx x ck + dy x sk) >>> 11, v = (dy x ck - dx x sk) >>> 11.
* p1 = (lc x cr) >>> 12, p2 = (lc x sr) >>> 12, p3 = (wc x sr) >>> 12,
  p4 = (wc x cr) >>> 12. The half-length vector is (p1, p2) and the
  half-width vector is (-p3, p4).
* Corners in counter-clockwise order, each with the type of the edge that
  leaves it (L along the length, W along the width):

  ===== ======================== ======================== ====
  slot  x                        y                        type
  ===== ======================== ======================== ====
  V0    u + p1 - p3              v + p2 + p4              L
  V1    u - p1 - p3              v - p2 + p4              W
  V2    u - p1 + p3              v - p2 - p4              L
  V3    u + p1 + p3              v + p2 - p4              W
  ===== ======================== ======================== ====

* The kept box's half-extents are Lk = 4 x lk and Wk = 4 x wk (13-bit).

Clip
~~~~

The candidate polygon is clipped by four half-planes in this order:
x <= Lk, x >= -Lk, y <= Wk, y >= -Wk. A vertex is inside when it meets the
half-plane's inequality, so a vertex on the line is inside. Each stage takes
n slots (n = 4, 5, 6, 7) and gives n + 1 slots. A slot holds a vertex (x, y)
and the type of its outgoing edge: L, W, or C for an edge on an earlier clip
line. A stage works as follows:

1. If every slot is inside, the output is the input followed by one copy of
   the last slot (vertex and type).
2. If no slot is inside, the polygon is empty. Every later stage passes an
   empty polygon on, and its area is 0.
3. Otherwise let e be the lowest slot index with slot e outside and slot
   (e + 1) mod n inside (the entering edge), and x the lowest slot index with
   slot x inside and slot (x + 1) mod n outside (the exiting edge). The
   output is, in order: the intersection I_e of edge e, the slots
   e + 1, e + 2, ..., x taken cyclically mod n, the intersection I_x of edge
   x, and copies of I_x until there are n + 1 slots. I_e takes the type of
   edge e. The slots e + 1 to x keep their types. I_x and its copies take
   type C.

The intersection of the edge from slot P to the next slot Q with a line is
computed from P alone with the slope of P's edge type:

* Vertical line x = X0 (stages 1 and 2): I = (X0, Py + d), with
  d = sgn x floor(|X0 - Px| x |t| / 1024), where t is the slope dy/dx: tan
  for type L, -cot for type W, 0 for type C.
* Horizontal line y = Y0 (stages 3 and 4): I = (Px + d, Y0), with
  d = sgn x floor(|Y0 - Py| x |t| / 1024), where t is the slope dx/dy: cot
  for type L, -tan for type W, 0 for type C.
* sgn is the sign of (X0 - Px) x t, or of (Y0 - Py) x t. A zero magnitude
  gives d = 0 whatever the sign.
* The new coordinate (Py + d or Px + d) is held within the edge: it is
  clamped to the closed range between P's and Q's values of that coordinate.

The clamp matters for an edge nearly parallel to the clip line, which meets
the line far from its own vertex. There the truncated table slope can carry
the point beyond the edge's far end, which made the IoU of two nearly aligned,
nearly equal boxes err by up to 0.06. With the clamp every coordinate stays
within the 16-bit range of the corners, and the IoU of any pair lies within
1/1024 + (P1 + P2) / (2 (A1 + A2)) of the exact IoU at the 1024-step heading,
where P1, P2 are the perimeters and A1, A2 the areas of the two boxes in input
units. Small, nearly aligned boxes come closest to it. The kept box
{x 1946, y 6007, w 184, l 20, h 3072} and the candidate
{x 1946, y 6007, w 186, l 18, h 3064} give q = 55416 (0.8456) against an
exact 0.8907, an error of 0.045 under a bound of 0.059.

Taking the first entering and first exiting edge by slot index makes the
result defined for any input. For a convex polygon each stage has at most one
entering and one exiting edge. With the clamp, each intersection lies on its
edge's span in the coordinate it computes, and the reference model counts any
stage that still sees a second entering edge. None occurs in the committed
vectors.

Area and IoU
~~~~~~~~~~~~

* The clipped polygon has 8 slots (x_i, y_i). Twice its area is
  S2 = sum over i of x_i x (y_(i+1) - y_(i-1)), indices mod 8, formed at full
  width (products of 16 by 17 bits, a sum of 36 bits). Copies of a vertex add
  nothing. An empty polygon gives 0.
* inter = 0 if S2 <= 0, else min(S2, 2^29 - 1).
* Twice the box areas, in quarter-cm squared: ac = 128 x lc x wc and
  ak = 128 x lk x wk (27-bit). union = ac + ak - inter, which needs 28 bits
  for two large boxes that barely overlap.
* The IoU q is unsigned 16-bit, a fraction of 65536:

  * q = 0 if far or inter = 0. This covers a union of 0 (two zero-area
    boxes).
  * q = 65535 if union <= inter.
  * otherwise q = floor(inter x 65536 / union), by a pipelined divider.

Decay and prune
~~~~~~~~~~~~~~~

* p = (q x q) >> 16, 16-bit.
* x = (k x p) >> 8, 16-bit unsigned with 12 fraction bits, where k is the
  decay constant, unsigned 8-bit with 4 fraction bits. x is below 16.
* j = x[15:10], f = x[9:0].
* Decay table, 64 entries and a fixed end value: EXP[j] = round(65536 x
  2^(-j/4)) for j from 0 to 64, so EXP[0] = 65536 and EXP[64] = 1. Values
  are unsigned 17-bit.
* g = EXP[j] - (((EXP[j] - EXP[j+1]) x f) >> 10), 17-bit.
* The product m = score x g is 33-bit. The decayed score is
  s' = m >> 16 rounded to nearest even: add 1 if m[15:0] > 0x8000, or if
  m[15:0] = 0x8000 and m[16] = 1. s' never exceeds the score, and q = 0
  gives s' = score exactly.
* live' = live and (s' >= threshold).

s' is formed for every slot, live or not. The write-back carries s' and
live'.

Running maximum
~~~~~~~~~~~~~~~

The maximum is the last stage and has no other logic. It starts empty at each
round. A slot replaces it when the slot's live' is 1 and either the maximum
is empty or s' is strictly greater than the maximum's score, so the lowest
slot keeps a tie. At cycle T + 1 the tile presents max_valid (any live'
slot), max_score and max_slot. With no live slot the three are 0.

Top units
---------

Loader
~~~~~~

The loader registers the AXI beat at the west edge, compares the score with
the loading list's threshold, numbers the survivors, and sends survivor n to
bank n mod NUM_TILES, slot n div NUM_TILES. It tracks the list's maximum as
it loads (strictly greater replaces, so the first of equal scores stays),
keeps that survivor's box and score for rank 0, and counts the survivors of
each tile. Each write carries the half and score field of its list, fixed
when its beat is accepted. Survivors beyond 64 x NUM_TILES are discarded
before the maximum compare and set the overflow flag.

The configuration (threshold, k, kept limit) is captured from the core's copy
when a list's first beat is accepted, and moves with the list when it starts
to run.

``s_axis_tready`` is ``ready_q & ~(s_axis_tlast & busy_q)``, the one
combinational path from an input port to an output port. ``busy_q`` is high
while a list runs. ``ready_q`` is low during reset, until the core holds a
configuration, and while a bank's two-entry buffer could overflow, counting
the beats already in flight. The last lasts at most 4 cycles at a time with
no list running and at most 70 while a list runs, because during a round the
bank writes wait for the 64 stream reads and the 64 write-backs.

Candidate banks
~~~~~~~~~~~~~~~

Each tile has a bank at the top with two macros behind wrappers.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - word
     - use in one round
   * - ``geom_ram``
     - ``fakeram7_128x64``, one port
     - the 64-bit box; running list in one half, loading list in the other
     - 64 stream reads, one kept-box read, loader writes in the rest
   * - ``score_ram``
     - ``fakeregfile_64x64``, one read and one masked write port
     - field 0 in bits [16:0] and field 1 in bits [48:32], each {live, score}
     - 64 stream reads and 64 masked write-backs of the running field,
       masked loader writes of the loading field in the other write cycles

The halves of ``geom_ram`` and the fields of ``score_ram`` swap roles when a
list starts. The other bits of the score word are written as 0 and never
read.

The bank controller streams slot j to its tile's input register at round
cycle S + j. Slots at or beyond the tile's candidate count, and the slot of
the box being broadcast, stream with the live bit clear. Decayed scores come
back in stream order and are written to the running field. Loader writes wait
in a two-entry buffer for a cycle in which the port is free. A loader score
write whose address equals the stream's read address in that cycle waits one
cycle, because the macro's behaviour on a same-address read and write is
undefined. No other pair of accesses meets on one address in one cycle.

Sequencer and round schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer holds the round timer, the rank counter, the list tags and the
running list's configuration. Round 0 starts, with rank 0's box at every
tile's inputs, B = 8 cycles after the ``tlast`` beat, once that beat's own
write has landed. Round r + 1 starts L = 106 cycles after round r.

.. list-table::
   :header-rows: 1

   * - round cycle
     - where
     - what
   * - 0
     - tile
     - kept box and start strobe registered at every tile's inputs; kept
       sine and cosine looked up
   * - S + j
     - tile
     - candidate j registered at the tile's inputs (j = 0 to 63)
   * - S + j + D
     - tile
     - decayed score and live bit of candidate j registered
   * - T = 100
     - tile
     - last decayed score registered
   * - T + 1
     - tile
     - running maximum final, drives ``max_`` through buffers alone
   * - T + 2
     - top
     - each bank's ``geom_ram`` captures its tile's maximum slot; tiles 2c
       and 2c + 1 (a column in the RTL's names) compared and registered
   * - T + 3
     - top
     - box data registered in each bank; the pairs' winners reduced in pairs
   * - T + 4
     - top
     - winner (tile, slot, score) registered at the spine's centre
   * - T + 5
     - top
     - winner's box selected from the bank registers, registered at the
       centre
   * - T + 6 = L
     - tile
     - next kept box registered at every tile's inputs (next round's
       cycle 0)

Kept box r leaves the east edge at t_last + A + r x L, where t_last is the
cycle at which the ``tlast`` beat is accepted. A = B + E - 1 with E = 5, the
path from the centre's box register to the east port register. The latency
table of the interface document lists every rank.

The list ends at cycle t_last + A + n x L, where n is the number of boxes
kept, the slot that rank n would take. ``busy_q`` is high from cycle
t_last + 1 through that cycle.

Full list: A + 255 x L = 12 + 27,030 = 27,042 cycles from the ``tlast`` beat
to the 256th kept box, against the limit of 31,000.

Reselect tree and output
~~~~~~~~~~~~~~~~~~~~~~~~

The tree reduces the tiles' maxima on the key {valid, score, lower slot,
lower tile} in three registered levels, selects the winner's box from the
bank registers and broadcasts it to every tile. The output formatter builds
the 96-bit word (box, decayed score, rank, list tag) and drives ``m_kept_``
from registers at the east edge.

APB registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is in the interface document. Writes complete on the APB
side with no wait state. The configuration registers are copied into the core
through a ``pclk`` shadow, frozen while a copy is in flight, with a four-phase
request and acknowledge handshake. The synchronizers of both handshakes have no
reset, so each side sees the other's true state as soon as its own reset ends.
A receiving side takes only a request that it has seen rise after its own
reset, and acknowledges an older one without capturing it. After ``rst_n`` the
core holds its first status request until the first configuration copy after
the reset has completed, so a late acknowledge of a request cut short by the
reset is never taken for the new one.

For two ``pclk`` edges after ``presetn`` falls, the ``pclk`` side still acts
on the state that its reset is about to clear, and after a power-up may start
a copy of registers that were never reset. The core therefore watches the APB
side's reset itself. It samples the ``presetn`` pin through a two-flop
synchronizer on ``clk``, which sees the fall within three ``clk`` cycles, and
the synchronized ``presetn`` of the ``pclk`` side through another, which sees
the release. Between the two ("APB down") a core that holds no configuration
takes no copy and acknowledges any request without capturing it, and it arms
again only on a request seen low after the release. A core that holds a
configuration goes on taking copies. It took that configuration with the APB
side up, so the ``pclk`` side has been reset since power-up, and its copies
carry only written values or the reset values. While the APB
side is down the core also drops every list end and starts no status request.

A write can still be waiting behind the copy in flight when the ``pclk``
side's reset acts. The ``pclk`` side therefore keeps an image of the registers
as they stood at that edge (the held image). While "configured" reads 1 on
``pclk``, the reset leaves the handshake running, and the held image goes as
soon as the copy in flight has returned to idle. A bit in the shadow marks it,
and a core that holds no configuration captures such a copy without taking it
as its configuration, so that a core that has also been through ``rst_n``
waits for the reset values. Once "configured" reads 0 the reset clears the
handshake. After the release the reset values follow like any write, and a
held image that has not yet gone is dropped, since they supersede it. Whichever
reset comes first, a core that holds no configuration therefore takes none
from a copy started before the ``pclk`` side's reset acted or from a held
image, and it waits on ``pclk`` no longer than for the copy of the reset
values.

* After ``rst_n`` the core holds no configuration. It raises "configuration
  needed", which ``pclk`` sees through a two-flop synchronizer and answers
  with a copy of the APB registers as they stand. ``s_axis_tready`` stays low
  until that copy has landed.
* After ``presetn`` the APB registers return to their reset values and
  ``pclk`` sends a copy of them at once.
* A write is sure to apply to every list whose first beat is accepted 10
  ``pclk`` cycles or more after the edge that completes the write. The worst
  case is a write that lands at the edge where a copy of the old values
  starts. That copy takes six ``pclk`` edges to return to idle, and the next
  one reaches the core copy 3.3 ns later, about 63 ns after the write, so the
  bound leaves about 36 ns. The held image goes by the same handshake at the
  same edge, so ``presetn`` changes none of this. A held image starts by
  e1 + 1 at the latest (e1 is the first ``pclk`` edge that samples
  ``presetn`` high), so the reset values start by e1 + 7 and land well before
  e1 + 12.

Status goes to ``pclk`` in two ways. ``busy`` and "configured" are levels,
each through its own two-flop synchronizer. The list status (lists done, kept
count and overflow of the last list) is a ``clk`` snapshot, taken at each
list end, and sent by its own four-phase handshake. A snapshot taken while
one is in flight waits, and the latest one is sent when the acknowledge
returns, so a read never sees a torn word and the last list's status always
arrives, unless the APB side is reset meanwhile. While the APB side is down
the core drops list ends, and the interface document's Resets table gives
the cycles that count.

From release 1.3, ``STATUS[3]`` (overflow seen) is a sticky ``pclk`` register
beside the list status. It is set by the capture of a snapshot whose overflow
bit is 1, so it sees exactly the words that ``LIST_STATUS`` takes, and it is
cleared by the access phase of a ``STATUS`` read unless a capture sets it in
the same cycle. The synchronized ``presetn`` clears it, and ``rst_n`` does
not reach it. Its set term reads the snapshot's overflow bit under the same
capture as ``LIST_STATUS``, so that crossing stays a qualified one.

``ID[15:8]`` is the revision of the register map that software sees. It was
named the metal revision when release 1.3 added ``STATUS[3]`` in metal on
release 1.2's layers, and it counts changes of the map, not of the masks:
it reads 1 from release 1.3 on. A later base that changes nothing that
software sees keeps it, so release 1.4 reads ``0x4E4D_0107`` like release
1.3.

Every path between ``clk`` and ``pclk``, and from every reset input, is
bounded by ``set_max_delay`` of 833 ps.

Resets
------

Both resets are active low and synchronous at every flip-flop. Each is
synchronized at its pin by two flip-flops on its own clock, then ``rst_n``
runs through a three-stage reset pipeline that reaches the tiles, where one
more register stage drives the tile's flops. The loader's ``ready_q`` and the
output formatter's registers take the reset from the second pipeline stage,
a cycle ahead of the rest of the core, so that ``s_axis_tready`` and the kept
port are 0 from the fifth cycle after ``rst_n`` is first sampled low, the
edge at which the loader's flops take the reset. Every clock gate is forced on
while any stage of the reset pipeline is asserted, so gated flops see edges
during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 9 ``clk`` cycles: 2 synchronizer, 4 pipeline (3 at the top, 1 in the
       tile), and 3 more
     - the core: loader, banks' controllers, sequencer, tiles, output, the
       core's configuration copy and status. SRAM contents are kept but no
       longer referenced.
   * - ``presetn``
     - 4 ``pclk`` cycles: 2 synchronizer and 2 more
     - the APB registers, the ``pclk`` side of the status handshake and the
       status view, and the ``pclk`` side of the configuration handshake once
       the core holds no configuration

Neither reset needs the other clock to run, and neither has to outlast a
handshake, because of the handshake rules above. ``reset_active``, which forces
the clock gates on, covers the second synchronizer stage and the pipeline. It
leaves out the first synchronizer stage, which can be metastable.

Clocks, gating and scan
-----------------------

* Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper
  ``nms_clock_gate``, with the test enable on ``scan_en``. The tile pipeline
  and each bank's stream and turnaround logic are gated while no round runs.
  Loader writes, bank buffers, SRAM write paths and SRAM clocks stay enabled
  while the loader holds any data.
* Synchronizers are two flip-flops behind the wrapper ``nms_sync``.
* Full scan with ``SDFHx1`` flip-flops, inserted in layout. The RTL declares
  the scan ports. The tile has 4 chains. The top has 5: chains 0 to 3 on
  ``clk`` pass through one entry flop, then chain m of every tile in turn and
  then the top's own ``clk`` flops, and chain 4 holds the ``pclk`` flops. No
  chain mixes clocks, and no chain ends on a synchronizer's first stage.
* The entry flops (``scan_entry``, one for each tile chain) are plain flops
  of the RTL, clocked by ``clk`` in every mode, that register ``scan_in[m]``
  on its way to the first tile's ``scan_in[m]``. The tile's own input budget
  on its scan inputs leaves the top too little of the period for the wire
  from the scan pins at the die's west edge to the first tile's pin edge, so
  the path is split here. They are the only flops that are not scan flops.

Power
-----

Power is sign-off's figure on the workload run of the top-level testbench
(``test=workload``, whole run, 44,500 ``clk`` cycles), at the typical
corner, from each level's routed netlist with extracted wires. The tile is
measured on tile 0 of that run. The top counts each tile at its own run's
figure, and each SRAM macro at its Liberty model's power plus the fixed
figure that the drop limit uses (2.0 mW for the 128x64 and 1.6 mW for the
64x64). The models charge 1.345 pJ on each rise and fall of every clock pin,
enabled or not, so the fixed part never moves, while the models' own part
follows the clock edges at the macro pins: a macro clock that stops in the
cycles without an access saves it, and fewer reads with the clock running
save nothing. Decap cells have no Liberty view and are left out. Every
figure that rests on the SRAM models is an estimate.

The folded base, release 1.3's function in the RTL on release 1.2's flow,
reads 22.26 mW at the tile and 258.32 mW at the top
(``runs/power_01_breakdown.rst``):

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - what clocks it
   * - seven tiles
     - 155.85
     - one gate a tile, open in 97.0% of cycles; candidates in 58.4%
   * - SRAM macros, models' own power
     - 67.87
     - the banks' memory gates, open in 97.2% of cycles; reads and writes
       in 59% or less on each port
   * - SRAM macros, fixed
     - 25.20
     - none
   * - top's logic outside the macros
     - 9.40
     - banks 3.41, clock tree 3.00, the rest 3.00

In the tile, flops take 12.90 mW, the clock tree 3.76 and the other logic
5.59 mW. About three quarters of a flop's power is paid at every clock edge
(1.36 uW a flop), loaded or not.

Release 1.4 must read at most 219.63 mW at the top, 38.76 mW less, and at
most 18.92 mW at the tile. We split the 38.76 mW as follows:

.. list-table::
   :header-rows: 1

   * - part
     - must give
     - change
     - estimate
   * - seven tiles
     - 23.38 mW, 3.34 mW each
     - the pipeline's stages gated by the valid bit of the candidate that
       loads them, and ``kept_start`` for the kept box's registers
     - about 5 mW each: 39% of the clock edges of about 7,000 flops and of
       their branches of the tree
   * - SRAM clock pins
     - 15.38 mW
     - each macro clock pin gated by its own port's access
     - about 26 mW: 39% to 41% of the 67.87 mW
   * - top's logic
     - nothing
     - registers that hold behind an open gate, where a gate pays (the
       banks' write buffers)
     - up to 2 mW

The tile's goal is therefore 18.92 mW, the lower of the two figures. The
SRAMs' fixed 25.2 mW and leakage (0.5% of the tile, 0.7% of the top) are
left as they are. A setting that lets synthesis infer gates on the top's
load enables was estimated at 0.76 mW and is not used.

Sizing
------

NUM_TILES is chosen from trial synthesis to come nearest 320,000 placed cells
in all, counting what scan, the clock tree and repair add. We counted at the
first full pass of both levels, with the tile at D = 35:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top's own logic (8 tiles)
   * - synthesized cells
     - 38,422
     - 12,630
   * - placed cells, no taps or fill
     - 42,134 (routed, with 203 clock and about 1,450 hold buffers)
     - about 16,750 (placed, before the clock tree)

Layout adds about 10% to the tile, almost all of it hold buffers behind the
input ports and on scan paths. The top's own logic grows by about 1,200 cells
a tile (one bank with its buffers and the tile's share of the reselect tree),
and we allow 3,000 cells for its clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - NUM_TILES
     - tiles
     - top
     - total
   * - 7
     - 294,900
     - about 18,500
     - about 313,000
   * - 8
     - 337,100
     - about 19,800
     - about 357,000

Seven tiles come nearest 320,000, so NUM_TILES = 7. The list capacity is then
448 survivors.

Outline
-------

The outline follows from the tile and the spine. From release 1.1 the seven
tiles stand in one row along the south edge, upright with their pin edge
facing a spine along the north edge, and each tile's bank lies in the spine
right above it (``flow/top/floorplan_row.tcl``). The stream enters at the
spine's west end, the kept boxes leave at its east end, and the clocks, APB
and scan ports enter at the spine too.

The tile's synthesized cells take 5,966 um2, so a start at 70% utilization
gives a core of 8,523 um2. Tiles repeat at a whole number of the supply
straps' pitch (2.976 um), so that every tile's M5 straps and pins continue
the spine's. Nothing crosses the channels between tiles, so a channel is
only the tiles' spacing, and ``ROW_CHANNEL`` asks for 2 um. Nineteen pitches
(56.544 um) then leave a tile 54.540 um wide: a core of 52.812 x 161.460 um
inside a margin ring of 16 sites and 3 rows, so the tile is
54.540 x 163.080 um (8,894 um2). The channels are 2.004 um between tiles and
1.968 um at both ends, so the die is

    2 x 1.968 + 6 x 56.544 + 54.540 = 397.740 um wide.

Half of that, less the tile's height, leaves 35.79 um for the spine, which
needs at least 34.48 um for the 28 um register files with their halos, ten
rows of bank logic above and below and an empty row at each edge. Rounded to
whole row pairs the spine is 35.640 um (132 rows), and the die is
198.720 um tall, 2.0015 : 1 and 79,039 um2. At 18 pitches the spine falls
to 15.6 um, and at 20 it grows to 47.5 um for a die of 88,901 um2
(``runs/floorplan_01_row_candidates.rst``). These figures are those of the
floorplan stage of both levels.

Each bank is centred on its tile: the score macro (MY), a 20 um strip of
bank logic, the geometry macro (R0), so that both pin edges face the strip.
Between banks the spine's rows run its whole height. The loader and the
output formatter are placed freely; held at the spine's ends, the loader's
region took bank 0's slice and its clock slew failed
(``runs/floorplan_01_row_candidates.rst``). Every signal pin meets a buffer
of its own at the pin, and each clock pin a ``BUFx12f`` under it.

Release 1.0's outline, ``make FLOORPLAN=columns``, has four columns of two
tiles of 99.63 x 89.64 um about a middle spine of 38.88 um, in a die of
436.014 x 218.160 um (95,121 um2), with the last column's south slot empty
and a clock station of 16 rows at the north end of the middle channel.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps this outline and adds, in the base layers of both levels,
clusters of spare cells on a regular grid, so that every standard-cell site
lies within 30 um (along x plus y) of a cluster that can build a one-bit
register with a set and clear decode and a read-multiplexer input, and
decap cells in the rows' gaps. Spares are layout cells, not RTL: the RTL,
constraints and bench do not change. Each spare flop is clocked by the tree
of its region and stitched into a scan chain with its data input tied, so
that a change carried by metal alone rewires only that input and the
gates' inputs and outputs. ``make`` builds that base; the clusters, grids, reach and decap are in the
integration notes (Spare cells), ``runs/spares_01_base.rst`` and
``runs/signoff_05_release_1_2.rst``.

RTL freeze
----------

The RTL is frozen at the commit that made the loader's prune compare a tree
(``f9d6c5e``, "Loader: prune compare as a tree of greater-and-equal
levels"). The first full pass of both levels through a whole sign-off run
was made on it. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with that reason in ``runs/``.

Changes after the freeze:

* The scan entry flops (``ponderosa_nms``, one register of four bits). The
  first full pass put a top scan flop in front of each of the first tile's
  scan inputs in layout, which the RTL did not have, so sign-off's
  equivalence and RTL checks failed on those four tile inputs (record
  ``top_02_whole_runs``). The flops are now declared in the RTL, and layout
  leaves them plain and in place (record ``top_04_entry_flops``).
* Release 1.3's change of function (``nms_apb``, the overflow seen bit in
  ``STATUS[3]`` and the register map's revision in ``ID[15:8]``). Release
  1.3 carried it in metal on release 1.2's layouts, with the RTL change as a
  patch that its ECO applied to a copy. The next base takes it into the RTL
  (commit ``7997b9d``), with release 1.3's testbench, so that the RTL, the
  bench and the layouts agree again.
