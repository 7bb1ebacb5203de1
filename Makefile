THREADS = 8
export THREADS

include tools/tools.mk
include flow/common/config.mk

TILE = nms_tile
TOP = ponderosa_nms

# Sign-off reads the layouts of the base's build folder, and the top's
# supply bumps from the committed list of that base. Spares and decap leave
# the row floorplan's bumps as they are.
POWER_row = signoff/$(TOP).power.toml
POWER_row_spares = signoff/$(TOP).power.toml
POWER_columns = signoff/$(TOP).columns.power.toml
POWER_SOURCES = $(or $(POWER_$(BASE)),$(error no bump list for the base $(BASE)))
TILE_SIGNOFF = $(SIGNOFF) run signoff/$(TILE).toml -j $(THREADS) -D build=$(BUILD)
TOP_SIGNOFF = $(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) -D power=$(POWER_SOURCES)
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/stages.mk

.PHONY: all synth floorplan place route test ci clean
.PHONY: tile-synth tile-floorplan tile-place tile-picture tile-abstract
.PHONY: tile-cts tile-route tile-gds tile-signoff
.PHONY: top-synth top-floorplan top-place top-picture top-sources
.PHONY: top-cts top-route top-gds top-abstract top-signoff views
.PHONY: check-design check-design-tile check-design-top check-early check-early-tile check-early-top
.PHONY: equiv equiv-tile equiv-top xcheck resets reset-figures latency scan-sim-tile scan-sim-top checks-bad
.PHONY: check-routed check-routed-tile check-routed-top signoff
.PHONY: flat-timing targets

all: place

# LEVELS
tile-synth tile-floorplan tile-place tile-picture tile-abstract tile-cts tile-route tile-gds:
	$(LEVEL_MAKE) LEVEL=tile $(@:tile-%=%)

top-synth top-floorplan top-place top-picture top-sources top-cts top-route top-gds top-abstract:
	$(LEVEL_MAKE) LEVEL=top $(@:top-%=%)

# Each level's goals in the order of its stages, so that parallel make never
# runs two of them on one level at once. The top's layout reads the tile's
# abstract, and its GDS the tile's.
tile-floorplan: tile-synth
tile-place: tile-floorplan
tile-picture tile-cts: tile-place
tile-route: tile-cts
tile-gds tile-abstract: tile-route
top-synth: tile-abstract
top-floorplan: top-synth
top-place: top-floorplan
top-picture top-sources top-cts: top-place
top-route: top-cts
top-gds: top-route top-sources tile-gds
top-abstract: top-route

synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place
route: tile-route top-route

# SIGN-OFF CHECKS
# The sources, bench, coverage and mutants of both levels, each level's
# constraints and taps on its placed layout, and the slack, routing and
# placement of each routed level. The goals join the routed run, since they
# take the outline from the layout, and at the top the round from the bench.
# An item listed in signoff/pending leaves a run open, which passes here.
DESIGN_CHECKS = lock,design,bench,coverage,mutants
ROUTED_CHECKS = slack,routing,placement,goals

check-design-tile:
	$(TILE_SIGNOFF) --only $(DESIGN_CHECKS) --out $(BUILD)/signoff/$(TILE).design

check-design-top:
	$(TOP_SIGNOFF) --only $(DESIGN_CHECKS) --out $(BUILD)/signoff/$(TOP).design

check-routed-tile: tile-route
	$(TILE_SIGNOFF) --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/$(TILE).routed

check-routed-top: top-route
	$(TOP_SIGNOFF) --only $(ROUTED_CHECKS),bench --out $(BUILD)/signoff/$(TOP).routed

check-routed: check-routed-tile check-routed-top

check-design: check-design-tile check-design-top

check-early-tile: tile-place
	$(TILE_SIGNOFF) --early $(BUILD)/$(TILE)/results/3_3_place.def

check-early-top: top-place
	$(TOP_SIGNOFF) --early $(BUILD)/$(TOP)/results/3_3_place.def

check-early: check-early-tile check-early-top

# The whole run of the routed tile, every check in both modes at every corner.
# Whole runs write their figures to runs/signoff.csv.
tile-signoff: tile-gds
	$(TILE_SIGNOFF) --record --out $(BUILD)/signoff/$(TILE).full

# The whole run of the routed top. Its levels check reads the tile's whole run.
top-signoff: top-gds
	$(TOP_SIGNOFF) --record --out $(BUILD)/signoff/$(TOP).full

# EQUIVALENCE AND SIMULATION CHECKS
# Each level's synthesis and routed netlists against its RTL, the RTL in four
# states through both resets, and a scan shift through each routed level.
CHECK_MAKE = $(MAKE) --no-print-directory -f

equiv-tile: tile-route
	$(CHECK_MAKE) scripts/equiv/equiv.mk LEVEL=tile equiv

equiv-top: top-route
	$(CHECK_MAKE) scripts/equiv/equiv.mk LEVEL=top equiv

equiv: equiv-tile equiv-top

xcheck:
	$(CHECK_MAKE) tb/reset_x/xcheck.mk xcheck

# Both resets at their minimum lengths, alone and overlapping, from set and
# random start states, judged at the ports.
resets:
	$(CHECK_MAKE) tb/resets/resets.mk resets

# The list ends that count as during presetn, and the rise of s_axis_tready
# after rst_n, measured against the interface's figures (about 5 minutes).
reset-figures:
	$(CHECK_MAKE) tb/resets/figures.mk figures

# The kept boxes of the workload and a full list against the latency table.
latency:
	$(CHECK_MAKE) tb/latency.mk latency

scan-sim-tile: tile-route
	$(CHECK_MAKE) tb/scan/scan.mk LEVEL=tile scan

scan-sim-top: tile-route top-route
	$(CHECK_MAKE) tb/scan/scan.mk LEVEL=top scan

# FLAT TIMING AND TARGETS
# Both routed levels timed as one netlist at every corner in both modes, and
# the targets of both final layouts that sign-off does not measure.
flat-timing: tile-route top-route
	$(CHECK_MAKE) scripts/flat_timing/flat_timing.mk flat-timing

targets: tile-route top-route
	$(CHECK_MAKE) scripts/targets/targets.mk targets

# POWER REPORTS
# Sign-off's power of both levels by unit and cell class, the workload's
# activity on the RTL, and the clock gating of both last netlists, each with
# its bad input. They report and judge nothing, and they read the build as it
# stands (POWER_BUILD picks another).
POWER_REPORTS = power-units power-activity gating-figures power-units-bad power-activity-bad gating-figures-bad power-bad
.PHONY: $(POWER_REPORTS)
$(POWER_REPORTS):
	$(CHECK_MAKE) scripts/power/power.mk $@

# LAYOUT HASHES
# make signoff writes the hashes of the netlists, DEF, views and GDS that it
# signed off to runs/layout_hashes.txt, so make test shows that it builds
# the same layouts, and a later make signoff that its own are those.
LAYOUT_HASHES = python3 scripts/layout/layout_hashes.py --build $(BUILD)
# Another base than the default keeps its hashes in its build folder.
HASH_FILE = $(if $(filter $(DEFAULT_BASE),$(BASE)),runs/layout_hashes.txt,$(BUILD)/layout_hashes.txt)
HASH_SOURCE = the make signoff build of commit $(shell git rev-parse --short HEAD)
.PHONY: layout-hashes check-layout-route check-layout-gds
layout-hashes: tile-gds top-gds
	$(LAYOUT_HASHES) --scope gds --write $(HASH_FILE) --source "$(HASH_SOURCE)"

check-layout-route: tile-route top-route
	$(LAYOUT_HASHES) --scope route --check $(HASH_FILE)

check-layout-gds: tile-gds top-gds
	$(LAYOUT_HASHES) --scope gds --check $(HASH_FILE)

# Each check once on a bad input, where it must fail. A base with spares
# adds a layout without spare cluster 0 for the targets, and a spare flop
# off its chain for the layout checks and the scan trace of both levels.
SPARES_BAD = $(CHECK_MAKE) scripts/targets/targets.mk LEVEL=tile spares-bad \
  && $(CHECK_MAKE) scripts/targets/targets.mk LEVEL=top spares-bad \
  && $(CHECK_MAKE) tb/scan/scan.mk LEVEL=tile spare-bad \
  && $(CHECK_MAKE) tb/scan/scan.mk LEVEL=top spare-bad
checks-bad: tile-place top-synth tile-route top-route
	$(CHECK_MAKE) scripts/equiv/equiv.mk LEVEL=tile bad
	$(CHECK_MAKE) scripts/equiv/equiv.mk LEVEL=top bad
	$(CHECK_MAKE) tb/reset_x/xcheck.mk bad
	$(CHECK_MAKE) tb/resets/resets.mk bad
	$(CHECK_MAKE) tb/resets/figures.mk bad
	$(CHECK_MAKE) tb/latency.mk bad
	$(MAKE) --no-print-directory views-bad
	$(CHECK_MAKE) tb/scan/scan.mk LEVEL=tile bad
	$(CHECK_MAKE) scripts/flat_timing/flat_timing.mk bad
	$(CHECK_MAKE) scripts/targets/targets.mk bad
	$(CHECK_MAKE) scripts/targets/targets.mk LEVEL=top $(if $(filter row,$(FLOORPLAN)),row-bad,station-bad)
	$(if $(filter yes,$(SPARES)),$(SPARES_BAD))
	@mkdir -p $(BUILD)/checks
	awk '!done && /^[0-9a-f]/ { $$1 = sprintf("%064d", 0); done = 1 } 1' $(HASH_FILE) > $(BUILD)/checks/layout_hashes_bad.txt
	! $(LAYOUT_HASHES) --scope route --check $(BUILD)/checks/layout_hashes_bad.txt
	! python3 flow/top/check_gds.py --gds $(BUILD)/nms_tile/results/6_final.gds \
	  --def $(BUILD)/ponderosa_nms/results/6_final.def --block nms_tile=$(BUILD)/nms_tile/results/6_final.gds
	$(CHECK_MAKE) scripts/power/power.mk power-bad

# CI
# Every check runs even where an earlier one fails, and make still fails at
# the end. The design checks and each level's checks run beside the flow.
test: check-design place check-early xcheck resets route equiv check-routed check-layout-route
ci:
	$(MAKE) --no-print-directory -k -j 3 test

# The whole sign-off of both levels from their GDS, with the project's own
# checks beside it. The top's run reads the tile's whole run, so it starts
# once that has ended, and the top's layout is built beside the tile's run.
OWN_CHECKS = equiv xcheck resets latency scan-sim-tile scan-sim-top flat-timing targets layout-hashes
.PHONY: own-checks
own-checks: $(OWN_CHECKS)
signoff:
	$(MAKE) --no-print-directory tile-gds
	$(MAKE) --no-print-directory -j 2 tile-signoff top-gds
	$(MAKE) --no-print-directory -j 2 top-signoff own-checks

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)
	rm -rf $(foreach level,$(TILE) $(TOP),$(BUILD)/signoff/$(level).design $(BUILD)/signoff/$(level).early $(BUILD)/signoff/$(level).routed)

include flow/handoff.mk
