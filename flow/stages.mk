THREADS ?= 8
export THREADS

include tools/tools.mk
include flow/common/config.mk
include flow/$(LEVEL)/config.mk

export RESULTS_DIR = $(BUILD)/$(DESIGN_NAME)/results
export REPORTS_DIR = $(BUILD)/$(DESIGN_NAME)/reports
export LOG_DIR = $(BUILD)/$(DESIGN_NAME)/logs
export SYNTH_NETLIST = $(RESULTS_DIR)/1_synth.v
export VIEWS_DIR = $(BUILD)/$(DESIGN_NAME)/views
export PNR_HOOK

# The layout picture and the abstract are no inputs of any stage; the
# extraction is an input of the finish stage alone. The spare and decap
# scripts and settings are inputs only of a base with spares.
SPARE_FILES = flow/common/spares.tcl flow/common/decap.tcl flow/common/spares.mk
FLOW_COMMON = $(filter-out flow/common/picture.tcl flow/common/abstract.tcl flow/common/extract.tcl $(SPARE_FILES), \
  $(wildcard flow/common/*.tcl)) \
  flow/common/config.mk flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk \
  $(wildcard flow/common/floorplan_$(FLOORPLAN).mk) tools/tools.mk $(PNR_HOOK) \
  $(if $(filter yes,$(SPARES)),$(SPARE_FILES))

# CONTENT KEYS
# A step is remade when the content of its inputs changes, not their dates,
# so that a fresh checkout or a restored build folder remakes only what
# changed. Each step depends on a key file, which holds the hashes of its
# inputs and its settings, and which is rewritten only when that text
# changes. The outputs of the level's own steps stay prerequisites by date,
# and a hardened block's views count by content.
KEY_DIR = $(BUILD)/$(DESIGN_NAME)/keys
OWN_OUTPUTS = $(BUILD)/$(DESIGN_NAME)/%
keyed = $(eval KEY_FILES_$(1) := $(sort $(filter-out $(OWN_OUTPUTS),$(2))))$(eval KEY_SETTINGS_$(1) := $(3))$(KEY_DIR)/$(1).key $(filter $(OWN_OUTPUTS),$(2))

# Parallel goals of one level read the same keys, so each writes its own
# temporary file.
$(KEY_DIR)/%.key: FORCE
	@mkdir -p $(KEY_DIR); new=$@.$$$$; \
	{ sha256sum /dev/null $(KEY_FILES_$*) && echo 'settings: $(KEY_SETTINGS_$*)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(DESIGN_NAME) $*: inputs changed"; fi

.PHONY: FORCE
FORCE:

# SETTINGS BY STAGE
# Each stage names the corners that its timing loads on its own command line,
# so that no value reaches it from a goal that make builds it on the way to.
# Every layout stage loads both, since hold is repaired at the fast corner and
# placement's repairs see it too.
STAGE_CORNERS = $(TREE_CORNERS)
STAGE_SETTINGS = CORNERS=$(STAGE_CORNERS) threads=$(FLOW_THREADS)$(if $(filter yes,$(SPARES)), spares=yes)

.PHONY: synth floorplan place picture abstract cts route gds
synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS_DIR)/2_3_scan_swap.odb
place: $(REPORTS_DIR)/3_place_vt.txt $(REPORTS_DIR)/3_place_check.txt $(REPORTS_DIR)/3_place.png
picture: $(REPORTS_DIR)/3_place.png
cts: $(RESULTS_DIR)/4_1_cts.odb
route: $(RESULTS_DIR)/6_final.odb $(REPORTS_DIR)/6_final.png
gds: $(RESULTS_DIR)/6_final.gds
abstract: $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

# SYNTHESIS
$(SYNTH_NETLIST): $(call keyed,1_synth,$(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SYNTH_EXTRA_LIBS) \
  flow/common/config.mk flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk tools/tools.mk scripts/vt_share.py,threads=$(FLOW_THREADS))
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(BUILD)/$(DESIGN_NAME)/synth SYNTH_SDC=$(SDC_FILE) \
	SYNTH_FILES="$(VERILOG_FILES)" SYNTH_VTS="$(ASAP7_VTS)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -30 $(LOG_DIR)/1_synth.log; exit 1)
	cp $(BUILD)/$(DESIGN_NAME)/synth/cells.txt $(REPORTS_DIR)/synth_cells.txt
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v \
	> $(REPORTS_DIR)/synth_vt.txt || (cat $(REPORTS_DIR)/synth_vt.txt; exit 1)
	@cat $(REPORTS_DIR)/synth_vt.txt
	cp $(BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v $@

# LAYOUT
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
define stage
$(RESULTS_DIR)/$(1).odb: $(call keyed,$(1),$(2) flow/$(LEVEL)/$(3).tcl $(FLOW_COMMON),$(STAGE_SETTINGS))
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	CORNERS="$(STAGE_CORNERS)" $(PNR) flow/$(LEVEL)/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,$(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_INPUTS),$(FLOORPLAN_SCRIPT)))
$(eval $(call stage,2_2_pdn,$(RESULTS_DIR)/2_1_floorplan.odb,pdn))
$(eval $(call stage,2_3_scan_swap,$(RESULTS_DIR)/2_2_pdn.odb,scan_swap))
$(eval $(call stage,3_1_global_place,$(RESULTS_DIR)/2_3_scan_swap.odb $(PLACE_INPUTS),global_place))

# SPARE CELLS
# With spares, their stage stands between global placement and the stitch,
# which then reads its database.
ifeq ($(SPARES),yes)
$(eval $(call stage,3_2_spares,$(RESULTS_DIR)/3_1_global_place.odb,spares))
export STITCH_SOURCE = 3_2_spares
else
export STITCH_SOURCE = 3_1_global_place
endif
$(eval $(call stage,3_2_scan_stitch,$(RESULTS_DIR)/$(STITCH_SOURCE).odb,scan_stitch))
$(eval $(call stage,3_3_place,$(RESULTS_DIR)/3_2_scan_stitch.odb,place))

# CLOCK TREE AND ROUTING
# The stages behind the tree share its constraints and further inputs of the
# level's own, such as helper procs.
TREE_FILES = flow/$(LEVEL)/tree_constraints.tcl $(TREE_INPUTS)
$(eval $(call stage,4_1_cts,$(RESULTS_DIR)/3_3_place.odb $(TREE_FILES),cts))
$(eval $(call stage,5_1_global_route,$(RESULTS_DIR)/4_1_cts.odb $(TREE_FILES),global_route))
$(eval $(call stage,5_2_route,$(RESULTS_DIR)/5_1_global_route.odb $(TREE_FILES),route))
$(eval $(call stage,6_final,$(RESULTS_DIR)/5_2_route.odb $(TREE_FILES) flow/common/extract.tcl,finish))

# STREAM
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(call keyed,6_gds,$(STREAM_SCRIPT) $(STREAM_INPUTS) \
  flow/common/config.mk flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk tools/tools.mk,threads=$(FLOW_THREADS))
	STREAM_DB=$(RESULTS_DIR)/6_final.odb STREAM_GDS=$@ $(PNR) $(STREAM_SCRIPT) > $(LOG_DIR)/6_gds.log 2>&1 \
	|| (tail -30 $(LOG_DIR)/6_gds.log; exit 1)

# MERGED BLOCKS
# A level with hardened blocks checks that its GDS carries their layouts.
ifneq ($(BLOCK_GDS),)
gds: $(REPORTS_DIR)/6_gds_check.txt
$(REPORTS_DIR)/6_gds_check.txt: $(RESULTS_DIR)/6_final.gds $(call keyed,6_gds_check,$(GDS_CHECK),)
	python3 $(GDS_CHECK) --gds $< --def $(RESULTS_DIR)/6_final.def $(foreach block,$(BLOCK_GDS),--block $(block)) \
	> $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	@cat $@
endif

# SLVT SHARE OF THE PLACED CELLS
$(REPORTS_DIR)/3_place_vt.txt: $(RESULTS_DIR)/3_3_place.odb $(call keyed,3_place_vt,scripts/vt_share.py flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk,)
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(RESULTS_DIR)/3_3_place.def > $@.new \
	|| (cat $@.new; exit 1)
	mv $@.new $@
	@cat $@

# FLOORPLAN AND SCAN TARGETS OF THE PLACED LAYOUT
$(REPORTS_DIR)/3_place_check.txt: $(RESULTS_DIR)/3_3_place.odb $(call keyed,3_place_check,$(LAYOUT_CHECK) $(LAYOUT_CHECK_INPUTS) \
  flow/common/config.mk flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk,)
	CHECK_DEF=$(RESULTS_DIR)/3_3_place.def $(OPENROAD) $(LAYOUT_CHECK) > $@.new 2>&1 \
	|| (grep -v INFO $@.new; exit 1)
	mv $@.new $@
	@grep "^check" $@

# PICTURE
$(REPORTS_DIR)/3_place.png: $(RESULTS_DIR)/3_3_place.odb $(call keyed,3_place_picture,flow/common/picture.tcl,)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/3_3_place.def IMAGE_FILE=$(abspath $@) \
	$(OPENROAD) flow/common/picture.tcl > $(LOG_DIR)/3_place_picture.log 2>&1
	@test -s $@ || (tail -30 $(LOG_DIR)/3_place_picture.log; echo "no picture written"; exit 1)

$(REPORTS_DIR)/6_final.png: $(RESULTS_DIR)/6_final.odb $(call keyed,6_final_picture,flow/common/picture.tcl,)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$(abspath $@) \
	$(OPENROAD) flow/common/picture.tcl > $(LOG_DIR)/6_final_picture.log 2>&1
	@test -s $@ || (tail -30 $(LOG_DIR)/6_final_picture.log; echo "no picture written"; exit 1)

# SUPPLY FEED POINTS
# The bumps over the placed grid, as sign-off's power sources.
.PHONY: sources
sources: $(REPORTS_DIR)/power_sources.toml
$(REPORTS_DIR)/power_sources.toml: $(RESULTS_DIR)/3_3_place.odb $(call keyed,power_sources,scripts/power_sources.py \
  flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk,)
	python3 scripts/power_sources.py $(RESULTS_DIR)/3_3_place.def --layer $(TOP_SUPPLY_LAYER) \
	--pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --net VDD $(BUMP_POWER_OFFSET) --net VSS $(BUMP_GROUND_OFFSET) \
	> $@.new || (rm -f $@.new; exit 1)
	mv $@.new $@

# ABSTRACT
# A LEF and a Liberty view for each corner, from the latest layout stage.
ABSTRACT_SOURCE ?= 3_3_place
export ABSTRACT_SOURCE
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb $(call keyed,abstract,flow/common/abstract.tcl \
  $(FLOW_COMMON) $(SDC_FILE),threads=$(FLOW_THREADS))
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	CORNERS=$* $(PNR) flow/common/abstract.tcl > $(LOG_DIR)/abstract_$*.log 2>&1 \
	|| (tail -30 $(LOG_DIR)/abstract_$*.log; exit 1)

# CANDIDATE FIGURES
# A global-routed top's slack, clock-pin slew, port cells and static drop,
# for choosing between floorplans (scripts/floorplan/candidate.tcl).
.PHONY: candidate
candidate: $(REPORTS_DIR)/5_1_candidate.txt
$(REPORTS_DIR)/5_1_candidate.txt: $(RESULTS_DIR)/5_1_global_route.odb $(REPORTS_DIR)/power_sources.toml \
  scripts/floorplan/candidate.tcl
	CANDIDATE_DB=$< CANDIDATE_SOURCES=$(REPORTS_DIR)/power_sources.toml CANDIDATE_DIR=$(REPORTS_DIR) \
	CORNERS="slow fast" $(PNR) scripts/floorplan/candidate.tcl > $(LOG_DIR)/5_1_candidate.log 2>&1 \
	|| (tail -30 $(LOG_DIR)/5_1_candidate.log; exit 1)
	grep "^candidate\|drop" $(LOG_DIR)/5_1_candidate.log > $@

# STAGE FIGURES
# Slack, and from global route the clock slews, of the placed and the
# global-routed layout (scripts/compare/stage_figures.tcl), for comparing
# two builds of a floorplan, and the global router's congestion.
FIGURES_TOP_LAYER = $(or $(TOP_ROUTING_LAYER),$(MAX_ROUTING_LAYER))
.PHONY: figures
figures: $(REPORTS_DIR)/stage_figures.txt
$(REPORTS_DIR)/stage_figures.txt: $(RESULTS_DIR)/3_3_place.odb $(RESULTS_DIR)/5_1_global_route.odb \
  scripts/compare/stage_figures.tcl
	rm -f $@.new
	for stage in 3_3_place 5_1_global_route; do \
	  FIGURES_STAGE=$$stage FIGURES_TOP_LAYER=$(FIGURES_TOP_LAYER) LEVEL=$(LEVEL) CORNERS="slow fast" \
	  $(PNR) scripts/compare/stage_figures.tcl > $(LOG_DIR)/figures_$$stage.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/figures_$$stage.log; exit 1; }; \
	  grep "^figures" $(LOG_DIR)/figures_$$stage.log >> $@.new; \
	done
	grep "GRT-9010" $(LOG_DIR)/5_1_global_route.log | sed 's/^/figures 5_1_global_route: /' >> $@.new
	echo "figures 5_1_global_route: $$(grep -c '^violation type' $(REPORTS_DIR)/5_1_congestion.rpt) congestion entries in the last report" >> $@.new
	mv $@.new $@
	@cat $@

# SPARE GRID PICTURE
# The clusters of the spare stage and their reach
# (scripts/compare/spare_picture.py); the top's shows the spine.
.PHONY: spare-picture
spare-picture: $(REPORTS_DIR)/3_2_spares.png
$(REPORTS_DIR)/3_2_spares.png: $(RESULTS_DIR)/3_2_spares.odb scripts/compare/spare_picture.py scripts/targets/spares.py
	python3 scripts/compare/spare_picture.py --def $(RESULTS_DIR)/3_2_spares.def --reach $(SPARE_REACH) \
	$(foreach vt,$(ASAP7_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) \
	$(if $(filter top,$(LEVEL)),--width 900 --from-y 125,--width 300) \
	--title "$(DESIGN_NAME): spare clusters (red on clk, blue on pclk), $(SPARE_REACH) um reach" --out $@
