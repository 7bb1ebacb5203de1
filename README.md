# Ponderosa-NMS

Ponderosa-NMS is the rotated-box Gaussian Soft-NMS engine of a lidar
perception SoC. It takes lists of bird's-eye-view boxes on an AXI4-Stream
input, drops boxes under a prune threshold, holds up to 448 survivors, and
keeps one box a round, decaying every remaining score by the exact IoU of two
rotated boxes. Kept boxes leave on a valid-only stream in fixed slots that
depend only on their rank. The block is hardened in ASAP7 at 1.2 GHz as two
levels: `nms_tile` (seven copies, 64 candidates each) under `ponderosa_nms`.

This is release 1.0 of the block, at commit `527c33a`. Both levels are
signed off: `make signoff` in a clean checkout gave SIGNOFF PASS at
`nms_tile` and at `ponderosa_nms` in both modes at every corner, and the
project's own checks passed on the same layouts
(`runs/signoff_02_release_1_0.rst`). That run built both levels and ran the
tile's whole sign-off at `ffe101c`; the top's final layout check then failed
on the buffers that now stand at its north pins, the check was corrected in
`527c33a`, and the run's last phase (the top's whole sign-off and the own
checks) ran in the same build at `527c33a`, where make found every layout up
to date. Every figure below comes from that run unless its row names
another. Later commits change records and documents only, and `make test`
shows that they build the same layouts (`runs/layout_hashes.txt`).
`doc/release_1.0.rst` lists what the release holds.

![Routed top: tiles above and below the spine, with the SRAM macros and the top's logic in the spine, and the clock station at the north end of the middle channel](runs/pictures/ponderosa_nms_final.png)

## Targets and results

`runs/README.rst` lists every run and its record. "Release run" is the
whole sign-off of each level in `make signoff` (the tile's at `ffe101c`,
the top's at `527c33a`, same layouts), and the own checks are those that
`make signoff` runs beside it on the same layouts.

| target | limit | `nms_tile` | `ponderosa_nms` | run |
|---|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 833 ps | setup +35.0 ps, hold +6.8 ps (FF) | setup +17.7 ps, hold +6.4 ps (FF) | release run |
| round (kept-box spacing) | 120 cycles | | 106 | release run, bench |
| full list, last beat to 256th box | 31,000 cycles | | 27,042 | release run, bench |
| kept boxes at their tabled cycle | every box | | 2,286 boxes on RTL, none off the table | bench, `make latency` |
| round turnaround | 8 cycles | | 6 | release run, goal |
| outline (goal) | 8,931 and 95,121 um2 | 8,930.8 um2 | 95,120.8 um2 | release run, goals |
| SLVT share | 35% | 23.0% | 13.1% | `make targets` |
| tile utilization at start, final | 70% start | 70%, 73.5% | | `make targets` |
| channels between tiles | 10 um | | 7.506 um | `make targets` |
| outline ratio | 2 : 1 | 99.63 x 89.64 um | 436.014 x 218.160 um (1.9986 : 1) | `make targets` |
| static drop | 0.4% tile, 1.6% top | 0.19% | 1.49% | release run |
| placed cells, all levels | about 320,000 | 41,101 each | 25,532 own, 313,239 in all | release run |
| power, func workload | | 22.2 mW | 258 mW | release run (estimates) |
| clock-tree slew, every tree pin (SS) | 60 ps (SDC) | 47.5 ps | 52.3 ps, 0 of 56,623 pins over | `make targets` |
| port skew (SS) | 41.65 ps | 9.5 ps | 13.0 ps | release run |
| clock insertion, skew (SS) | | 285 ps, 18.2 ps | 528 ps, 23.0 ps | release run |
| flat timing, both netlists | no negative slack | | setup +16.1 ps (SS), hold +6.4 ps (FF) | `make flat-timing` |
| lines, branches covered | 90% | 99.9%, 99.9% | 98.0%, 96.9% | release run |
| mutants caught, all and control | 85%, 70% | 96.7%, 100% | 90%, 75% | release run |
| DRC, LVS | clean | 0, pass | 0, pass | release run |
| hand-off views against layouts and sign-off | | | constraints, models, LEF, SPEF pass | `make views-check` |

## Status

Closed:
- Specification, reference model, vectors, RTL of both levels, top-level
  testbench and the tile's unit testbench; RTL frozen at `f9d6c5e`, with one
  change since, the scan entry flops (specification, RTL freeze).
- `nms_tile` and `ponderosa_nms`: whole sign-off passes in both modes at
  every corner from a clean checkout (release run), and nothing is pending.
- The clock pins' slew: a clock station (rows at the north end of the clock
  channel with a buffer under each pin) takes every tree pin under 60 ps,
  and the flow holds the port registers to their mean arrival
  (`runs/top_05_clock_pins.rst`).
- One layout per commit: each stage names its corners and threads and is
  remade by the content of its inputs, so `make test`, `make signoff` and
  CI build the same layouts (`runs/flow_01_one_layout_per_commit.rst`).
- The flow's timer reads as sign-off does: it extracts the routed layout as
  sign-off does, and its final slack equals sign-off's within 0.1 ps at both
  levels (`runs/top_06_flow_timing.rst`,
  `runs/top_07_port_buffers_and_extraction.rst`).
- Every timed port of the top meets a buffer of its own at its pin, except the
  scan ports (`runs/top_07_port_buffers_and_extraction.rst`).
- The project's own checks: equivalence of both levels' netlists, the
  four-state reset simulation, scan shift through every chain, flat timing
  across the hierarchy, the latency table, the targets above; each is seen
  failing on a bad input (`make checks-bad`).
- Hand-off views from the signed-off layouts (`make views`): stand-alone
  constraints that give sign-off's worst slack within 0.01 ps at every mode
  and corner, Liberty models with no gap optimistic against the layouts,
  each LEF equal to its routed DEF pin by pin, and the SPEF that sign-off
  extracts (`make views-check`, `doc/views.rst`).

Open and listed:
- The top's Liberty model reads the `pclk` ports' hold 8 to 16 ps and two
  APB outputs' setup up to 11 ps short of the routed top: pessimistic, on
  paths with 40 ps of hold slack or more, cause not found
  (`doc/views.rst`). The models' power was not compared.
- The scan ports meet their first and last cells about 90 um inside the
  macro, since the south outer channel has no rows.
- Static drop, power and every path through an SRAM are estimates: the SRAM
  macros count with the specification's fixed power, their timing views are
  typical only, and they have no layout, so their cells in the GDS are
  empty.
- Mutant survivors at the top change nothing at the ports; two
  `reset_active` faults show only from a random power-up state, which the
  bench does not start from (`doc/verification.rst`).
- The plan puts the loader at the spine's west end. Held there, its wires
  overflowed global routing, so the loader is placed freely
  (`runs/top_01_loader_and_handshake.rst`).
- Every figure was made on this machine; CI's layout hashes show whether
  another host builds the same layouts.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs the design, bench, coverage and mutant checks of both levels, the
layout flow of both levels through detailed routing, the early sign-off of
both placed levels, the slack, routing, placement and goal checks of both
routed levels, the equivalence of each level's netlists to the RTL and the
four-state reset simulation, and compares the layouts with
`runs/layout_hashes.txt`. It takes about 25 minutes on this machine.

To sign off and hand over, from a clean checkout:

    make signoff
    make views views-check

`make signoff` rebuilds every level from the RTL to GDS and runs the whole
sign-off of both levels (`signoff run --record`, which writes
`runs/signoff.csv`), with the project's own checks beside it: equivalence,
four-state reset simulation, the latency table, scan shift simulation of
both levels, flat timing across the hierarchy and the targets that sign-off
does not measure. It also writes `runs/layout_hashes.txt`. On this machine
it took 111 minutes at commit `5bdb0a7`, most of it in the two whole runs
(the release run: 78 minutes to the tile's whole run and the own checks,
64 for the last phase).
`make views` writes the hand-off views into `build/views`, and `make
views-check` times them against the routed layouts and the whole runs
(`doc/views.rst`). `make checks-bad` shows each of the project's own checks
failing on a bad input.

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
| `doc/release_1.0.rst` | what release 1.0 holds and what stays listed |
| `runs/README.rst` | the table of layout and sign-off runs, with a record of each |
