# The flow's own reading of a routed level against a sign-off run of the same
# layout: make -f scripts/flow_timing/flow_timing.mk LEVEL=top compare
LEVEL ?= top
THREADS ?= 4
export THREADS
export LEVEL

include tools/tools.mk
include flow/common/config.mk
include flow/$(LEVEL)/config.mk

# The session takes the environment of the stages behind the tree.
export RESULTS_DIR = $(BUILD)/$(DESIGN_NAME)/results
export REPORTS_DIR = $(BUILD)/$(DESIGN_NAME)/reports
export LOG_DIR = $(BUILD)/$(DESIGN_NAME)/logs
export VIEWS_DIR = $(BUILD)/$(DESIGN_NAME)/views
export PNR_HOOK
export CORNERS = $(TREE_CORNERS)

# A timing session changes no layout, so it runs at THREADS.
TIMER = laypnr -exit -no_splash -threads $(THREADS)
MODES = func shift
SIGNOFF_RUN ?= $(BUILD)/signoff/$(DESIGN_NAME).full
# off: without the timer's own factors on data, to tell their share of a gap
FLOW_AIM ?= on
export FLOW_AIM
CHECK_DIR ?= $(BUILD)/checks/flow_timing/$(DESIGN_NAME)$(if $(filter off,$(FLOW_AIM)),_aim_off)
INPUTS = $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef flow/$(LEVEL)/tree_constraints.tcl \
  scripts/flow_timing/endpoints.tcl

.PHONY: sessions compare

# SESSIONS
# One session for each mode, both corners loaded as in the flow.
$(CHECK_DIR)/%/endpoints.tsv: constraints/$(DESIGN_NAME).%.sdc $(INPUTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	SDC_FILE=$< TIMING_DIR=$(@D) $(TIMER) scripts/flow_timing/endpoints.tcl > $(@D)/session.log 2>&1 \
	|| (grep -m 5 "^Error" $(@D)/session.log; rm -f $@; exit 1)

sessions: $(foreach mode,$(MODES),$(CHECK_DIR)/$(mode)/endpoints.tsv)

# COMPARISON
compare: sessions
	python3 scripts/flow_timing/compare.py --signoff $(SIGNOFF_RUN) --flow $(CHECK_DIR) \
	$(foreach mode,$(MODES),--mode $(mode)) $(COMPARE_ARGS)

# BAD INPUT
# A sign-off session cut short must fail the comparison.
BAD_DIR = $(CHECK_DIR)/bad
.PHONY: bad
bad: sessions
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/timing/func/SS $(BAD_DIR)/timing/func/FF
	head -n 1000 $(SIGNOFF_RUN)/timing/func/SS/sta.tsv > $(BAD_DIR)/timing/func/SS/sta.tsv
	cp $(SIGNOFF_RUN)/timing/func/FF/sta.tsv $(BAD_DIR)/timing/func/FF/sta.tsv
	@if python3 scripts/flow_timing/compare.py --signoff $(BAD_DIR) --flow $(CHECK_DIR) --mode func > $(BAD_DIR)/compare.log 2>&1; then \
	  echo "flow-timing bad input, sign-off session cut short: FAIL, the comparison passed it"; exit 1; \
	elif grep -q "ends early" $(BAD_DIR)/compare.log; then \
	  echo "flow-timing bad input, sign-off session cut short: PASS, the comparison fails it"; \
	else \
	  cat $(BAD_DIR)/compare.log; echo "flow-timing bad input, sign-off session cut short: FAIL, the comparison failed otherwise"; exit 1; \
	fi
