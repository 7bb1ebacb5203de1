THREADS ?= 4
export THREADS

include tools/tools.mk
include flow/common/config.mk
ifneq ($(LEVEL),)
include flow/$(LEVEL)/config.mk
endif

# TOP_LAST and TILE_LAST pick the layouts that are measured
# (scripts/check_inputs.mk).
include scripts/check_inputs.mk

# The results may come from a copy, while the flow rewrites its own.
RESULTS_ROOT = $(BUILD)
CHECK_DIR = $(BUILD)/checks/targets
LEVELS = tile top
VERDICT_DIR = $(CHECK_DIR)
LEVEL_DIR = $(CHECK_DIR)/$(DESIGN_NAME)
RESULTS_DIR = $(RESULTS_ROOT)/$(DESIGN_NAME)/results
FINAL = $(RESULTS_DIR)/$(call level_last,$(LEVEL))
TIMING_CORNERS = slow typical fast

.PHONY: targets level bad station-bad row-bad spares-bad

# LAYOUT
# The final tile may fill up to 80% of its core. The top's layout check
# measures the channels and the outline on the final DEF.
FINAL_UTILIZATION_MAX = 80

$(LEVEL_DIR)/utilization.txt: $(FINAL).def scripts/targets/utilization.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< $(OPENROAD) scripts/targets/utilization.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	grep "^utilization" $@.log > $@

# The layout check's own verdict goes into the summary, so its exit status
# is kept with its output.
$(LEVEL_DIR)/layout.txt: $(FINAL).def $(LAYOUT_CHECK) scripts/layout/top_checks.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< $(OPENROAD) $(LAYOUT_CHECK) > $@.log 2>&1; echo "exit $$?" >> $@.log
	grep "^check\|^exit\|^Error\|^\[ERROR" $@.log > $@

LAYOUT_FIGURES = $(if $(filter top,$(LEVEL)),layout,utilization)
# The summary's die area limit, which the bad limits below replace alone.
TARGET_AREA_MAX ?= $(DIE_AREA_MAX)

# CLOCK TREE
# One session for each corner in func mode. At the top the tiles come in as
# their netlists, with the macros' views and never the tile's.
BLOCK = $(filter-out $(DESIGN_NAME),$(TILE_NAME))
BLOCK_RESULTS = $(RESULTS_ROOT)/$(BLOCK)/results
BLOCK_FINAL = $(BLOCK_RESULTS)/$(TILE_LAST)
MACRO_LIBS = $(foreach macro,$(GEOM_MACRO) $(SCORE_MACRO),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
NETLISTS = $(if $(BLOCK),$(BLOCK_FINAL).v) $(FINAL).v
SPEFS = $(if $(BLOCK),$(BLOCK_FINAL).spef) $(FINAL).spef
SCRIPTS = scripts/targets/clock_tree.tcl scripts/flat_timing/read_design.tcl flow/common/libraries.tcl

$(LEVEL_DIR)/%/session.done: $(NETLISTS) $(SPEFS) $(SDC_FILE) $(SCRIPTS)
	@test -n "$(STA)" || (echo "targets: FAIL, tools/tools.mk names no STA command"; exit 1)
	@rm -rf $(@D) && mkdir -p $(@D)
	@stat -c "%n %Y" $(NETLISTS) $(SPEFS) > $(@D)/inputs.txt
	@start=$$(date +%s); \
	CORNERS=$* SLOW_EXTRA_LIBS="$(MACRO_LIBS)" TYPICAL_EXTRA_LIBS="$(MACRO_LIBS)" FAST_EXTRA_LIBS="$(MACRO_LIBS)" \
	TIMING_NETLISTS="$(NETLISTS)" TIMING_TOP=$(DESIGN_NAME) TIMING_SPEF=$(FINAL).spef \
	TIMING_BLOCK=$(BLOCK) TIMING_BLOCK_SPEF=$(if $(BLOCK),$(BLOCK_FINAL).spef) TIMING_DIR=$(@D) \
	$(STA) scripts/targets/clock_tree.tcl > $(@D)/session.log 2>&1; status=$$?; \
	echo "targets $(DESIGN_NAME) clock tree $*: session exit $$status ($$(( $$(date +%s) - start )) s)"; \
	test $$status -eq 0 || (grep -m 5 "^Error" $(@D)/session.log; exit 1)
	@touch $@

# A missing result of the flow fails the check.
$(RESULTS_DIR)/%:
	@echo "targets: FAIL, $@ is missing"
	@exit 1

ifneq ($(BLOCK),)
$(BLOCK_RESULTS)/%:
	@echo "targets: FAIL, $@ is missing"
	@exit 1
endif

# SPARE CELLS
# A base with spares: the clusters of the spare stage against the final
# layout (count, contents, place, the cells used and left, reach), and the
# clocks of the level's own spare flops from the slow corner's session. The
# reach is the base's target, so a later last database, which may use
# spares, has it reported and not judged. The spare stage is the base's.
ifeq ($(SPARES),yes)
SPARE_LEFS = $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_STAGE = $(if $(filter $(BUILD),$(BASE_BUILD)),$(RESULTS_DIR),$(BASE_BUILD)/$(DESIGN_NAME)/results)/3_2_spares.def
REACH_REPORTED = $(filter-out $(BASE_LAST),$(call level_last,$(LEVEL)))
spare_check = python3 scripts/targets/spares.py --design $(DESIGN_NAME) --stage $(1) --final $(2) \
  --cluster "$(SPARE_CLUSTER)" --flavours "L R" --reach $(SPARE_REACH)$(if $(REACH_REPORTED), --reach-reported) \
  $(foreach lef,$(SPARE_LEFS),--lef $(lef))
$(LEVEL_DIR)/spares.txt: $(SPARE_STAGE) $(FINAL).def scripts/targets/spares.py
	@mkdir -p $(@D)
	$(call spare_check,$(SPARE_STAGE),$(FINAL).def) > $@.new || true
	mv $@.new $@
SPARE_FIGURES = $(LEVEL_DIR)/spares.txt
SPARE_ARGS = --spares $(LEVEL_DIR)/spares.txt --spare-clocks $(LEVEL_DIR)/slow/spares.txt \
  --pclk-spares $(if $(filter top,$(LEVEL)),$(SPARE_PCLK_CLUSTERS),0)
endif

# LEVEL VERDICT
# The limits apply here, so a run with other limits measures nothing again.
level: $(LEVEL_DIR)/$(LAYOUT_FIGURES).txt $(foreach corner,$(TIMING_CORNERS),$(LEVEL_DIR)/$(corner)/session.done) $(SPARE_FIGURES)
	@mkdir -p $(VERDICT_DIR)
	python3 scripts/targets/summary.py --design $(DESIGN_NAME) --out $(VERDICT_DIR)/$(LEVEL).txt \
	--netlist $(FINAL).v --slvt-limit $(SLVT_LIMIT) --slew-max $(CTS_MAX_SLEW) $(SPARE_ARGS) \
	$(foreach corner,$(TIMING_CORNERS),--clock $(corner)=$(LEVEL_DIR)/$(corner)) \
	$(if $(filter top,$(LEVEL)),--layout $(LEVEL_DIR)/layout.txt --channel-max $(TILE_CHANNEL_MAX) --ratio $(DIE_RATIO) \
	$(if $(TARGET_AREA_MAX),--area-max $(TARGET_AREA_MAX)), \
	--utilization $(LEVEL_DIR)/utilization.txt --utilization-max $(FINAL_UTILIZATION_MAX))

# SUMMARY
# Both levels are measured and judged, also when the first fails, and the
# summary holds both verdicts.
targets:
	@mkdir -p $(VERDICT_DIR); rm -f $(foreach level,$(LEVELS),$(VERDICT_DIR)/$(level).txt) $(VERDICT_DIR)/summary.txt; status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -f scripts/targets/targets.mk LEVEL=$$level level || status=1; \
	  test -s $(VERDICT_DIR)/$$level.txt || echo "$$level level: FAIL, no verdict" > $(VERDICT_DIR)/$$level.txt; \
	done; \
	cat $(foreach level,$(LEVELS),$(VERDICT_DIR)/$(level).txt) > $(VERDICT_DIR)/summary.txt || status=1; \
	cat $(VERDICT_DIR)/summary.txt; \
	exit $$status

# BAD LIMITS
# An SLVT limit of 5% and a clock slew limit of 20 ps lie under what both
# levels measure, so both levels must fail on both. In the row floorplan a
# die area limit of 70,000 um2 lies under the top's too.
AREA_BAD = grep -q " die area .*: FAIL" $(CHECK_DIR)/bad/top.txt \
  || { echo "targets bad limits: FAIL, the top does not fail a die area limit of 70,000 um2"; exit 1; };
AREA_PASSED = , and the top its die area
bad:
	@mkdir -p $(CHECK_DIR)/bad; \
	if $(MAKE) --no-print-directory -f scripts/targets/targets.mk targets VERDICT_DIR=$(CHECK_DIR)/bad \
	  SLVT_LIMIT=5 CTS_MAX_SLEW=20 $(if $(filter row,$(FLOORPLAN)),TARGET_AREA_MAX=70000) > $(CHECK_DIR)/bad.log 2>&1; then \
	  echo "targets bad limits: FAIL, the check passed them"; exit 1; \
	fi; \
	grep ": FAIL" $(CHECK_DIR)/bad/summary.txt; \
	for level in $(LEVELS); do \
	  for item in SLVT "clock slew"; do \
	    grep -q " $$item .*: FAIL" $(CHECK_DIR)/bad/$$level.txt \
	    || { echo "targets bad limits: FAIL, the $$level level does not fail on $$item"; exit 1; }; \
	  done; \
	done; \
	$(if $(filter row,$(FLOORPLAN)),$(AREA_BAD)) \
	echo "targets bad limits: PASS, both levels fail the SLVT and clock slew limits$(if $(filter row,$(FLOORPLAN)),$(AREA_PASSED))"

# The top's layout check on a copy of its final DEF with one logic cell
# moved into the clock station, where only the clock pins' buffers, the
# north pins' buffers and their nets' repair buffers may stand.
station-bad: $(FINAL).def scripts/targets/station_bad.py $(LAYOUT_CHECK) scripts/layout/top_checks.tcl
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/targets/station_bad.py $< $(CHECK_DIR)/bad/station.def
	@CHECK_DEF=$(CHECK_DIR)/bad/station.def $(OPENROAD) $(LAYOUT_CHECK) > $(CHECK_DIR)/bad/station.log 2>&1; \
	if grep "in the clock station is not" $(CHECK_DIR)/bad/station.log; then \
	  echo "layout check bad input, a logic cell in the clock station: PASS, the check fails it"; \
	else \
	  echo "layout check bad input, a logic cell in the clock station: FAIL, the check did not fail it"; exit 1; \
	fi

# The row floorplan's layout check on a copy of its top DEF with bank 0's
# geometry macro moved one column east, over tile 1. ROW_BAD_DEF may name the
# placed DEF before the routed one exists.
ROW_BAD_DEF = $(FINAL).def
row-bad: $(ROW_BAD_DEF) scripts/targets/row_bad.py $(LAYOUT_CHECK) scripts/layout/top_checks.tcl
	@test "$(FLOORPLAN)" = row || { echo "layout check bad input, a bank over the wrong tile: FAIL, FLOORPLAN is $(FLOORPLAN), not row"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/targets/row_bad.py --tile $(TILE_NAME) --macro $(GEOM_MACRO) $< $(CHECK_DIR)/bad/row.def
	@CHECK_DEF=$(CHECK_DIR)/bad/row.def $(OPENROAD) $(LAYOUT_CHECK) > $(CHECK_DIR)/bad/row.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep "lies outside the spine above tile 0" $(CHECK_DIR)/bad/row.log; then \
	  echo "layout check bad input, a bank over the wrong tile: PASS, the check fails it"; \
	else \
	  echo "layout check bad input, a bank over the wrong tile: FAIL, the check did not fail it (exit $$status)"; exit 1; \
	fi

# The spare check on a copy of the final DEF without cluster 0, where the
# kept cells must fail, and the reach too where it is judged.
REACH_BAD = && grep -q "spare reach: .*: FAIL" $(CHECK_DIR)/bad/$(DESIGN_NAME)_spares.txt
spares-bad: $(SPARE_STAGE) $(FINAL).def scripts/targets/spares.py
	@test "$(SPARES)" = yes || { echo "spare check bad input: FAIL, SPARES is $(SPARES), not yes"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bad
	grep -v '^ *- spare_0_' $(FINAL).def > $(CHECK_DIR)/bad/$(DESIGN_NAME)_no_cluster.def
	@$(call spare_check,$(SPARE_STAGE),$(CHECK_DIR)/bad/$(DESIGN_NAME)_no_cluster.def) \
	  > $(CHECK_DIR)/bad/$(DESIGN_NAME)_spares.txt; status=$$?; cat $(CHECK_DIR)/bad/$(DESIGN_NAME)_spares.txt; \
	if [ $$status -ne 0 ] && grep -q "spares kept: .*: FAIL" $(CHECK_DIR)/bad/$(DESIGN_NAME)_spares.txt \
	  $(if $(REACH_REPORTED),,$(REACH_BAD)); then \
	  echo "spare check bad input, $(DESIGN_NAME) without cluster 0: PASS, the kept cells $(if $(REACH_REPORTED),fail and the reach is reported,and the reach fail)"; \
	else \
	  echo "spare check bad input, $(DESIGN_NAME) without cluster 0: FAIL, the check did not fail $(if $(REACH_REPORTED),the kept cells,both) (exit $$status)"; exit 1; \
	fi
