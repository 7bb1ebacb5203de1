THREADS ?= 4
export THREADS

include tools/tools.mk
include flow/common/config.mk
include flow/top/config.mk

# TOP_LAST and TILE_LAST pick the layouts that are timed
# (scripts/check_inputs.mk).
include scripts/check_inputs.mk

# The results may come from a copy, while the flow rewrites its own.
RESULTS_ROOT = $(BUILD)
CHECK_DIR = $(BUILD)/checks/flat_timing
TILE_RESULTS = $(RESULTS_ROOT)/$(TILE_NAME)/results
TOP_RESULTS = $(RESULTS_ROOT)/$(DESIGN_NAME)/results
TILE_FINAL = $(TILE_RESULTS)/$(TILE_LAST)
TOP_FINAL = $(TOP_RESULTS)/$(TOP_LAST)
MODES = func shift
TIMING_CORNERS = slow typical fast
SESSIONS = $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(MODES),$(corner)_$(mode)))
DESIGN_INPUTS = $(TILE_FINAL).v $(TOP_FINAL).v $(TILE_FINAL).spef $(TOP_FINAL).spef
SCRIPTS = scripts/flat_timing/flat_timing.tcl scripts/flat_timing/read_design.tcl flow/common/libraries.tcl

.PHONY: flat-timing sessions bad
.SECONDEXPANSION:

# SESSIONS
# One session for each corner and mode, in folder $(1) at corner $(2) with
# constraints $(3) and the tile's SPEF $(4). The tile comes in as its
# netlist, so every corner reads the macros' views and never the tile's.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(GEOM_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(SCORE_MACRO).lib

define session
@test -n "$(STA)" || (echo "flat-timing: FAIL, tools/tools.mk names no STA command"; exit 1)
@rm -rf $(1) && mkdir -p $(1)
@stat -c "%n %Y" $(TILE_FINAL).v $(TOP_FINAL).v $(TOP_FINAL).spef $(4) > $(1)/inputs.txt
@start=$$(date +%s); \
CORNERS=$(2) SLOW_EXTRA_LIBS="$(MACRO_LIBS)" TYPICAL_EXTRA_LIBS="$(MACRO_LIBS)" FAST_EXTRA_LIBS="$(MACRO_LIBS)" \
TIMING_NETLISTS="$(TILE_FINAL).v $(TOP_FINAL).v" TIMING_TOP=$(DESIGN_NAME) \
TIMING_SPEF=$(TOP_FINAL).spef TIMING_BLOCK=$(TILE_NAME) TIMING_BLOCK_SPEF=$(4) \
TIMING_SDC=$(3) TIMING_DIR=$(1) $(STA) scripts/flat_timing/flat_timing.tcl > $(1)/session.log 2>&1; \
status=$$?; echo "flat-timing $(notdir $(1)): session exit $$status ($$(( $$(date +%s) - start )) s)"; \
test $$status -eq 0 || (grep -m 5 "^Error" $(1)/session.log; exit 1)
endef

corner = $(word 1,$(subst _, ,$(1)))
mode = $(word 2,$(subst _, ,$(1)))

$(CHECK_DIR)/%/session.done: constraints/$(DESIGN_NAME).$$(call mode,$$*).sdc $(DESIGN_INPUTS) $(SCRIPTS)
	$(call session,$(@D),$(call corner,$*),$<,$(TILE_FINAL).spef)
	@touch $@

# A missing result of the flow fails the check.
$(TILE_RESULTS)/%:
	@echo "flat-timing: FAIL, $@ is missing"
	@exit 1

$(TOP_RESULTS)/%:
	@echo "flat-timing: FAIL, $@ is missing"
	@exit 1

sessions: $(foreach session,$(SESSIONS),$(CHECK_DIR)/$(session)/session.done)

# SUMMARY
# A session gains little from more than a thread or two and takes about
# 6 GB, so two sessions run at a time with half the threads each. The
# summary reads every session, also when one of them failed, and fails in
# turn.
SESSION_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

flat-timing:
	@$(MAKE) --no-print-directory -f scripts/flat_timing/flat_timing.mk -k -j 2 THREADS=$(SESSION_THREADS) sessions; \
	status=$$?; \
	python3 scripts/flat_timing/summary.py --summary $(CHECK_DIR)/summary.txt \
	$(foreach session,$(SESSIONS),--session $(session)=$(CHECK_DIR)/$(session)) || status=1; \
	exit $$status

# BAD INPUTS
# The func constraints with the clk period cut to half must fail setup at
# the slow corner, and a tile SPEF cut after its first net must fail the
# annotation. The SPEF reader refuses a file without nets, so one stays.
BAD_DIR = $(CHECK_DIR)/bad

$(BAD_DIR)/half_period.sdc: constraints/$(DESIGN_NAME).func.sdc
	@mkdir -p $(@D)
	awk '$$1 == "create_clock" && $$3 == "clk" && $$4 == "-period" { $$5 = $$5 / 2 } { print }' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1 || (echo "flat-timing bad input: FAIL, no clk period in $<"; exit 1)

$(BAD_DIR)/one_net.spef: $(TILE_FINAL).spef
	@mkdir -p $(@D)
	awk '{ print } /^\*END$$/ { exit }' $< > $@

bad: $(BAD_DIR)/half_period.sdc $(BAD_DIR)/one_net.spef
	@$(MAKE) --no-print-directory -f scripts/flat_timing/flat_timing.mk bad-half-period; \
	python3 scripts/flat_timing/summary.py --summary $(BAD_DIR)/half_period.txt \
	--session slow_func=$(BAD_DIR)/half_period > $(BAD_DIR)/half_period.log 2>&1; status=$$?; \
	grep "^slow func\|FAIL" $(BAD_DIR)/half_period.log; \
	if [ $$status -eq 0 ]; then \
	  echo "flat-timing bad input, clk period cut to half: FAIL, the check passed it"; exit 1; \
	elif grep -q "^FAIL setup slow func" $(BAD_DIR)/half_period.log; then \
	  echo "flat-timing bad input, clk period cut to half: PASS, the check fails it on setup"; \
	else \
	  echo "flat-timing bad input, clk period cut to half: FAIL, the check failed otherwise"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory -f scripts/flat_timing/flat_timing.mk bad-one-net; then \
	  echo "flat-timing bad input, tile SPEF of one net: FAIL, the session passed it"; exit 1; \
	elif grep -q "^Error: .*annotation: [1-9][0-9]* loaded drivers without parasitics" $(BAD_DIR)/one_net/session.log; then \
	  grep "^unannotated\|^blocks" $(BAD_DIR)/one_net/annotation.txt | grep -v "driver g_tile"; \
	  echo "flat-timing bad input, tile SPEF of one net: PASS, the annotation fails it"; \
	else \
	  echo "flat-timing bad input, tile SPEF of one net: FAIL, the session failed otherwise"; exit 1; \
	fi

.PHONY: bad-half-period bad-one-net
bad-half-period:
	$(call session,$(BAD_DIR)/half_period,slow,$(BAD_DIR)/half_period.sdc,$(TILE_FINAL).spef)
	@touch $(BAD_DIR)/half_period/session.done

bad-one-net:
	$(call session,$(BAD_DIR)/one_net,slow,constraints/$(DESIGN_NAME).func.sdc,$(BAD_DIR)/one_net.spef)
