# Ponderosa-NMS

Ponderosa-NMS is the rotated-box Gaussian Soft-NMS engine of a lidar
perception SoC. It takes lists of bird's-eye-view boxes on an AXI4-Stream
input, drops boxes under a prune threshold, holds up to 448 survivors, and
keeps one box a round, decaying every remaining score by the IoU of two
rotated boxes, formed in fixed point from an exact convex clip. Kept boxes
leave on a valid-only stream in fixed slots that depend only on their
rank. The block is hardened in ASAP7 at 1.2 GHz as two
levels: `nms_tile` (seven copies, 64 candidates each) under `ponderosa_nms`.

The release is release 1.3, at commit `7dfe8ce`, and it stays the release
until release 1.4 is declared. It is release 1.2's layouts with one change
of function carried by metal alone: the APB registers gain a sticky
overflow bit in `STATUS[3]` and the register map's revision in `ID[15:8]`
(`ID` reads `0x4E4D_0107`), made by rewiring seven cells of a spare cluster
in release 1.2's routed top (`doc/release_1.3.rst`,
`runs/signoff_06_release_1_3.rst`). Release 1.3 and the releases before
it have four reset faults that the tree mends. After both resets at their minimum lengths the first
list can run with APB values that `presetn` was about to clear,
`LIST_STATUS` can report a list that ended during `presetn`,
`s_axis_tready` and the kept port go quiet one cycle late after `rst_n`,
and a configuration write that waits behind the copy in flight when
`presetn` falls never reaches the core (interface document, Configuration
and status registers, Resets).

The tree builds one design: release 1.3's function written into the RTL
with those faults mended, on release 1.2's floorplan, flow and spares.
The seven tiles stand in one row along the south edge under a spine along
the north edge, in a die of 397.740 x 198.720 um (79,039 um2). `make
signoff` in a clean checkout of `686725c` gave SIGNOFF PASS at `nms_tile`
and `ponderosa_nms` in both modes at every corner, and the project's own
checks passed on both, each level's routed netlist proved equal to its RTL
among them (`runs/signoff_08_held_image.rst`). Every figure below comes from
that run unless its row names another. No power change is in the tree.
Earlier releases are rebuilt from their own commits, each in a clone under
`build/` (Releases below).

![Routed top at commit 686725c: seven tiles in a row under the spine, with the SRAM macros, the top's logic and its spare clusters in the spine along the north edge](runs/pictures/ponderosa_nms_final_held_image.png)

## Targets and results

`runs/README.rst` lists every run and its record. "Run" is the whole
sign-off of each level in `make signoff` of commit `686725c`
(`runs/signoff_08_held_image.rst`), and the own checks are those that `make
signoff` runs beside it on the same layouts. Release 1.3's figures are in
`doc/release_1.3.rst`.

| target | limit | `nms_tile` | `ponderosa_nms` | run |
|---|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 833 ps | setup +33.2 ps, hold +5.8 ps (FF) | setup +42.3 ps, hold +7.05 ps (FF) | run |
| round (kept-box spacing) | 120 cycles | | 106 | run, bench |
| full list, last beat to 256th box | 31,000 cycles | | 27,042 | run, bench |
| kept boxes at their tabled cycle | every box | | 2,329 boxes in the bench's 12 runs on RTL, none off the table | run (bench), `make latency` |
| round turnaround | 8 cycles | | 6 | run, goal |
| resets at their minimum lengths, alone and together | interface document, Resets | | 279 of 279 cases, from set and random start states, writes around `presetn` among them | `make resets` |
| outline (goal) | 8,931 and 95,121 um2 | 8,894.4 um2 | 79,038.9 um2 | run, goals |
| die area | 90,000 um2 | | 79,039 um2 | `make targets` |
| SLVT share | 35% | 21.2% | 9.8% | `make targets` |
| tile utilization at start, final | 70% start | 70%, 73.8% | | `make targets` |
| channels between tiles | 10 um | | 2.004 um | `make targets` |
| outline ratio | 2 : 1 | 54.540 x 163.080 um | 397.740 x 198.720 um (2.0015 : 1) | `make targets` |
| static drop | 0.4% tile, 1.6% top | 0.20% | 1.49% (VSS), 1.27% (VDD) | run |
| placed cells, all levels | about 320,000 | 41,092 each, 130 of them spares | 19,709 own, 221 of them spares; 307,353 in all | run |
| spare cells: clusters, reach | every site within 30 um | 10, 27.5 um | 17, 28.1 um | `make targets` |
| decap cells, area | | 12,446, 1,911 um2 | 23,108, 5,770 um2 | flow |
| power, func workload (decap left out) | | 22.3 mW | 258 mW | run (estimates) |
| clock-tree slew, every tree pin (SS) | 60 ps (SDC) | 47.5 ps | 53.9 ps, 0 of 56,499 pins over | `make targets` |
| port skew (SS) | 41.65 ps | 8.0 ps | 12.0 ps | run |
| clock insertion, skew (SS) | | 287 ps, 17.8 ps | 487 ps, 26.6 ps | run |
| each port's own buffer at its pin | | | at most 2.3 um, scan ports too | `make targets` |
| flat timing, both netlists | no negative slack | | setup +33.2 ps (SS), hold +5.8 ps (FF), scan paths between tiles included | `make flat-timing` |
| equivalence to the RTL | synthesis and routed netlists | 1_synth and 6_final proved | 1_synth and 6_final proved | `make equiv` |
| lines, branches covered | 90% | 99.9%, 99.9% (the tile's own bench alone: 97.2%, 96.1%) | 98.0%, 97.0% | run |
| mutants caught, all and control | 85%, 70% | 96.7%, 100% (the tile's own bench alone: 96.7%, 90.0%) | 90%, 70% | run |
| DRC, LVS | clean | 0, pass | 0, pass | run |
| hand-off views against layouts and sign-off | | | constraints within 0.01 ps of sign-off's worst slack in 11 of 12 sessions and 4.3 ps in the top's slow setup, no model gap optimistic, LEF and SPEF pass | `make views-check` |

## Releases

| release | commit | what it is |
|---|---|---|
| 1.0 | `527c33a` | first release, tiles in columns (`doc/release_1.0.rst`) |
| 1.1 | `45a3f0f` | the same block in one row under a spine (`doc/release_1.1.rst`) |
| 1.2 | `e71c289` | spare cells and decap (`doc/release_1.2.rst`) |
| 1.3 | `7dfe8ce` | overflow seen bit and revision, carried by metal on 1.2 (`doc/release_1.3.rst`) |

A release is rebuilt from a fresh clone of its commit, made inside `build/`
so that no newer lock stands beside it, for example release 1.3:

    git clone . build/release_1_3
    cd build/release_1_3
    git checkout 7dfe8ce
    make signoff

## Status

Closed:
- Specification, reference model, vectors, RTL of both levels, top-level
  testbench and the tile's unit testbench; RTL frozen at `f9d6c5e`, with the
  scan entry flops changed since (specification, RTL freeze). Releases 1.1
  and 1.2 change no RTL, constraint, bench or vector. Release 1.3's change
  of function was a patch of the frozen RTL and bench, applied by its ECO;
  the tree holds it in the RTL and the bench (`7997b9d`), and its four
  planted faults are the top's configuration's. The reset mends
  (`368518d`, `6324858`) change the top's RTL alone, and their six planted
  faults join those.
- `nms_tile` and `ponderosa_nms` of the tree: whole sign-off passes in both
  modes at every corner from a clean checkout of `686725c`, and nothing is
  pending. Releases 1.2 and 1.3 passed theirs at their own commits.
- The reset faults of release 1.3: the core watches the APB side's reset
  through synchronizers of its own, and while it holds no configuration it
  takes no copy that the `pclk` side started before its reset acted; it
  sends no snapshot while the APB side is down; a write that waits behind
  the copy in flight when `presetn` acts goes to a core that holds a
  configuration as a held image; and `s_axis_tready` and the kept port are
  0 from the fifth cycle of `rst_n`. The reset bench (`make
  resets`) applies both resets at their minimum lengths, alone and
  together, from set and random start states, and each patch that undoes a
  mend fails it (`doc/verification.rst`, Resets at their minimum lengths).
- Each level's routed netlist (6_final) is proved equal to its RTL in CI
  and in `make signoff`, beside its synthesis netlist, and the scan shift
  simulation runs on it.
- Release 1.3, the first change carried by metal: the ECO stage rewires
  spare cluster 11 on release 1.2's routed top, with no cell added, removed,
  moved or resized and only the 18 touched nets rerouted; its netlist is
  proved equal to the patched RTL, the frozen comparison, crossings, gate
  simulation, scan and four planted faults of the new logic pass in its
  whole run, and the masks that differ are M2 to M6 and V1 to V5
  (`doc/release_1.3.rst`, integration notes, Release 1.3).
- Spare cells and decap (release 1.2): spare clusters on a fixed grid at
  both levels, every site within 30 um of one, every spare kept in its
  master and place to the final layout, each spare flop on its region's
  clock tree and a scan chain (`doc/integration.rst`, Spare cells); decap in
  every gap before detailed routing, with no router marker. Both levels'
  whole sign-off passed on that base before it became the default
  (`runs/spares_01_base.rst`).
- The outline of release 1.1: one row of seven tiles under a north spine,
  79,039 um2 against release 1.0's 95,121 um2
  (`runs/floorplan_01_row_candidates.rst`).
- Every signal port of the top meets a buffer of its own at its pin, the
  scan ports included, and each clock pin a buffer right under it, with
  every tree pin under 60 ps and the port registers held to their mean
  arrival.
- One layout per commit: each stage names its corners and threads and is
  remade by the content of its inputs, so `make test`, `make signoff` and
  CI build the same layouts (`runs/flow_01_one_layout_per_commit.rst`).
- The flow's timer reads as sign-off does: it extracts the routed layout as
  sign-off does, and its final slack equalled sign-off's within 0.1 ps at
  both levels in those runs (`runs/top_06_flow_timing.rst`,
  `runs/top_07_port_buffers_and_extraction.rst`). In the run of `686725c`
  the top's reads 1.4 ps above sign-off's on the same path, an output
  budget, for a cause not traced (`runs/signoff_08_held_image.rst`).
- The project's own checks: equivalence of both levels' synthesis and
  routed netlists, the four-state reset simulation, the reset bench, scan
  shift through every chain, flat timing
  across the hierarchy, the latency table, the targets above, the spares'
  count, reach, placement and clocks; each is seen failing on a bad input
  (`make checks-bad`).
- Hand-off views from the signed-off layouts (`make views`): stand-alone
  constraints, Liberty models (each corner written in a session of its
  own), LEF, SPEF and GDS, each checked against the layouts and the whole
  runs (`make views-check`, `doc/views.rst`).

Open and listed:
- Release 1.4's power: at most 219.63 mW at the top and 18.92 mW at the
  tile on the sign-off workload, against 258.30 and 22.26 mW now. The
  breakdown (`runs/power_01_breakdown.rst`) and the split between the tiles
  and the SRAM clocks (specification, Power) are made; no power change is in
  the tree.
- Release 1.3 and the releases before it keep the reset faults above; they
  are mended in the tree only.
- tool: sign-off's register match numbers the divider's one-bit unpacked
  arrays from the other end, so 17 of the tile's divider registers
  (`full_chain[0]` and the quotient) stand under `[[retimed]]` with that
  reason; tried again without the entry at `6324858`, its `rtl` check
  failed the same 17. They rest on `make equiv`'s proof of the routed tile, which fails
  with `quotient[0]`'s D tied low (`doc/verification.rst`, Equivalence).
  Sign-off's `rtl` check leaves 722 of the tile's compare points, outside
  the divider, to its random runs.
- The reset bench runs on the RTL only, and its power-up cases rest on the
  simulator's two-state start, which the simulator marks as a trial. Its
  test of the held image forces one synchronizer, the copy request's, to
  resolve a cycle late, and skews no other crossing; `DECAY` shows in no
  kept word of its lists.
- The top's Liberty model reads `s_axis_tdata[78]`'s setup 9.2 ps and
  `apb_prdata[1]`'s hold 8.2 ps short of the routed top (slow), and the
  tile's model `kept_start`'s hold 7.4 ps short: pessimistic, cause not
  found. The top's stand-alone constraints read its slow setup 4.3 ps below
  sign-off's, inside the check's 5 ps (`doc/views.rst`). The models' power
  was not compared.
- Static drop, power and every path through an SRAM are estimates: the SRAM
  macros count with their models' clock-pin energy and the specification's
  fixed power, their timing views are typical only, and they have no
  layout, so their cells in the GDS are empty. Sign-off's drop model draws each tile's current at the middle of
  its supply straps, and the top's M6 straps are centred there
  (`runs/signoff_03_row_before_switch.rst`). Power leaves the decap cells
  out: the kit gives them no Liberty view.
- The bench does not test deterministically that a word which
  `LIST_STATUS` skips leaves `STATUS[3]` alone, since at the ports it
  cannot be told from a word taken and replaced between two reads
  (`doc/verification.rst`).
- Mutant survivors at the top but one change nothing at the ports; two
  `reset_active` faults show only from a random power-up state, which the
  bench does not start from, and the held image's load condition stuck at 0
  shows only in the reset bench, which sign-off's mutant runs do not use
  (control 14 of 20, the bar; `doc/verification.rst`).
- The plan puts the loader at the spine's west end. Held there in the row
  floorplan, its region took bank 0's slice and the clock slew there failed,
  so the loader and the output formatter are placed freely
  (`runs/floorplan_01_row_candidates.rst`).
- Every figure was made on this machine; CI's layout hashes show whether
  another host builds the same layouts.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs the design, bench, coverage and mutant checks of both levels, the
layout flow of both levels through detailed routing, the early sign-off of
both placed levels, the slack, routing, placement and goal checks of both
routed levels, the equivalence of each level's synthesis and routed
netlists to the RTL, the four-state reset simulation and the reset bench,
and compares the layouts with `runs/layout_hashes.txt`. Run as CI runs it
(`.ci/run` in a clean clone with an empty environment), it took 13
minutes on this machine at commit `09b3614`, with 30 of 30 layout files
equal to those of the run above.

To sign off and hand over, from a clean checkout:

    make signoff
    make views-check

`make signoff` rebuilds every level from the RTL to GDS and runs the whole
sign-off of both levels (`signoff run --record`, which writes
`runs/signoff.csv`), with the project's own checks beside it: equivalence,
four-state reset simulation, the reset bench, the latency table, scan shift
simulation of
both levels, flat timing across the hierarchy and the targets that sign-off
does not measure. It also writes `runs/layout_hashes.txt`. `make views`
writes the hand-off views into `build/views`, and `make views-check` times
them against the routed layouts and the whole runs (`doc/views.rst`).
`make checks-bad` shows each of the project's own checks failing on a bad
input. `make reset-figures` measures the reset figures of the interface
document at the ports (about 5 minutes, not part of CI).

The flow keeps two settings from earlier releases: `SPARES=no` leaves out
the spare cells and decap (build folder `build/row`), and
`FLOORPLAN=columns` takes release 1.0's floorplan (`build/columns`). With
today's RTL they build no release; a release is rebuilt from its commit.
The floorplan and `SPARES` together name the base, and the build folder,
the layout hash file (`runs/layout_hashes.txt` for the default only), the
bump list that sign-off reads and the bad inputs of `make checks-bad`
follow it (`flow/common/config.mk`, `Makefile`).

The project needs the installed ASAP7 platform, the synthesis, layout,
simulation and equivalence tools, OpenROAD, OpenSTA, KLayout, Verilator,
Python 3 and the `signoff` command, which is the project's sign-off.
`tools/README.rst` gives each tool's version and the step it runs. Keep
`build/` on a fast local disk. A fresh checkout with a restored `build/`
remakes only the stages whose inputs changed.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, round schedule, units, resets, clocks, sizing, outline |
| `doc/interface.rst` | ports, registers, latency table, resets, outcome where requests meet |
| `doc/design_review.rst` | review findings and the tests and runs that cover them |
| `doc/verification.rst` | reference model, vectors, testbenches and the project's own checks |
| `doc/integration.rst` | notes for chip integration |
| `doc/views.rst` | the hand-off views and their checks |
| `doc/release_1.3.rst` | release 1.3 beside release 1.2: the change carried by metal, how both are built, what stays listed |
| `doc/release_1.2.rst` | release 1.2 beside release 1.1: what changed and what stays listed |
| `doc/release_1.1.rst` | release 1.1 beside release 1.0: what changed and what stays listed |
| `doc/release_1.0.rst` | what release 1.0 holds and what stays listed |
| `runs/README.rst` | the table of layout and sign-off runs, with a record of each |
