THREADS ?= 3
export THREADS

include tools/tools.mk
include flow/common/config.mk
include flow/top/config.mk

TILE = $(TILE_NAME)
TOP = $(DESIGN_NAME)
LEVELS = $(TILE) $(TOP)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_DIR = $(BUILD)/views
WORK_DIR = $(BUILD)/checks/views
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(GEOM_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(SCORE_MACRO).lib
SESSION_SCRIPTS = scripts/flat_timing/read_design.tcl flow/common/libraries.tcl scripts/views/paths.tcl
# Paths that start or end at these macros rest on their typical view alone.
export TYPICAL_ONLY_MACROS = $(GEOM_MACRO) $(SCORE_MACRO)

# LAST DATABASES AND SIGN-OFF RUNS
# Each level's views come from the last database of its flow, a stage name
# under the level's results, and are checked against the whole sign-off run
# of that database. Where a base LEF is named, the top's LEF must equal it,
# as after a change in metal, which moves no pin.
TILE_LAST ?= 6_final
TOP_LAST ?= 6_final
SIGNOFF_RUNS ?= $(BUILD)/signoff
TILE_RUN ?= $(SIGNOFF_RUNS)/$(TILE).full
TOP_RUN ?= $(SIGNOFF_RUNS)/$(TOP).full
BASE_LEF ?=
SOURCE_FOLDERS ?= rtl constraints flow
is_top = $(filter $(TOP),$(1))
last = $(BUILD)/$(1)/results/$(if $(call is_top,$(1)),$(TOP_LAST),$(TILE_LAST))
signoff_run = $(if $(call is_top,$(1)),$(TOP_RUN),$(TILE_RUN))

# Sign-off names its corners by process.
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
corner = $(word 2,$(subst _, ,$(1)))
mode = $(word 1,$(subst _, ,$(1)))
COMBINATIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

.PHONY: views views-check check-sessions bad
.SECONDEXPANSION:
.DELETE_ON_ERROR:

# LEVEL READING
# A level is read from its routed netlist and SPEF, the top with the tile's
# Liberty at the session's corner. The tile's sessions read no views, since
# a loaded tile view would take the place of the tile's netlist.
level_inputs = $(call last,$(1)).v $(call last,$(1)).spef \
  $(if $(filter $(TOP),$(1)),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TILE)/views/$(TILE)_$(corner).lib))
level_libs = $(if $(filter $(TOP),$(1)),$(BUILD)/$(TILE)/views/$(TILE)_$(2).lib $(MACRO_LIBS))
define level_env
CORNERS=$(2) SLOW_EXTRA_LIBS="$(call level_libs,$(1),slow)" TYPICAL_EXTRA_LIBS="$(call level_libs,$(1),typical)" \
FAST_EXTRA_LIBS="$(call level_libs,$(1),fast)" TIMING_NETLISTS=$(call last,$(1)).v TIMING_TOP=$(1) \
TIMING_SPEF=$(call last,$(1)).spef TIMING_BLOCK= TIMING_BLOCK_SPEF=
endef

# One session in folder $(1) with the environment $(2), script $(3) and tool $(4).
define session
@rm -rf $(1) && mkdir -p $(1)
@start=$$(date +%s); $(2) TIMING_DIR=$(1) $(4) $(3) > $(1)/session.log 2>&1; status=$$?; \
echo "views: $(1) session exit $$status ($$(( $$(date +%s) - start )) s)"; \
test $$status -eq 0 || (grep -m 5 "^Error" $(1)/session.log; exit 1)
endef
ONE_THREAD_STA = sta -no_splash -exit -threads 1
ONE_THREAD_PNR = laypnr -exit -no_splash -threads 1

# A missing result of the flow or of sign-off fails the views.
$(BUILD)/%.v $(BUILD)/%.spef $(BUILD)/%.lib $(BUILD)/%.lef $(BUILD)/%.gds $(BUILD)/%.tsv $(TILE_RUN)/%.tsv $(TOP_RUN)/%.tsv:
	@echo "views: FAIL, $@ is missing"
	@exit 1

# STAND-ALONE CONSTRAINTS
# The committed constraints, read on the routed level at one corner, give the
# register that each port budget counts from and its arrival, which the
# handed-over copy of the constraints holds as a number.
define resolve_rules
$(WORK_DIR)/$(1)/$(2)/resolve/references.tsv: constraints/$(1).$(call mode,$(2)).sdc $(call level_inputs,$(1)) \
  scripts/views/level_timing.tcl $(SESSION_SCRIPTS)
	$$(call session,$$(@D),$(call level_env,$(1),$(call corner,$(2))) TIMING_SDC=$$< TIMING_REFERENCES=$$@,scripts/views/level_timing.tcl,$(ONE_THREAD_STA))

$(VIEW_DIR)/$(1)/$(1).$(call mode,$(2)).$(call corner,$(2)).sdc: constraints/$(1).$(call mode,$(2)).sdc \
  $(WORK_DIR)/$(1)/$(2)/resolve/references.tsv scripts/views/standalone_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/views/standalone_sdc.py --sdc $$< --references $(WORK_DIR)/$(1)/$(2)/resolve/references.tsv \
	  --corner $(call corner,$(2)) --layout "$(1) layout" --out $$@
endef
$(foreach level,$(LEVELS),$(foreach combination,$(COMBINATIONS),$(eval $(call resolve_rules,$(level),$(combination)))))

STANDALONE_SDC = $(foreach level,$(LEVELS),$(foreach combination,$(COMBINATIONS),\
  $(VIEW_DIR)/$(level)/$(level).$(call mode,$(combination)).$(call corner,$(combination)).sdc))

# VIEWS
# Each level's GDS, LEF, Liberty at each corner, routed netlist and SPEF. The
# tile's views come from its own abstract step, the top's from its own.
define copy_rules
$(VIEW_DIR)/$(1)/$(1).gds: $(call last,$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEW_DIR)/$(1)/$(1).v: $(call last,$(1)).v
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEW_DIR)/$(1)/$(1).spef: $(call last,$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEW_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEW_DIR)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call copy_rules,$(level))))

COPIED = $(foreach level,$(LEVELS),$(foreach kind,gds v spef lef,$(VIEW_DIR)/$(level)/$(level).$(kind)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(level)/$(level)_$(corner).lib))

# The top's GDS must hold every tile's layout.
$(VIEW_DIR)/$(TOP)/gds_check.txt: $(VIEW_DIR)/$(TOP)/$(TOP).gds $(VIEW_DIR)/$(TILE)/$(TILE).gds $(GDS_CHECK)
	python3 $(GDS_CHECK) --gds $< --def $(call last,$(TOP)).def \
	  --block $(TILE)=$(VIEW_DIR)/$(TILE)/$(TILE).gds > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

$(VIEW_DIR)/$(TOP)/latency_table.csv: rtl/nms_pkg.sv scripts/latency_table.py
	@mkdir -p $(@D)
	python3 scripts/latency_table.py $< > $@

$(VIEW_DIR)/README.txt: scripts/views/README.txt $(COPIED) $(STANDALONE_SDC)
	cp $< $@.new
	@echo "" >> $@.new
	@echo "Made from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(SOURCE_FOLDERS) || echo ' with local changes')." >> $@.new
	@$(foreach level,$(LEVELS),echo "The $(level) layout is $(call last,$(level)).odb of $$(date -u -r $(call last,$(level)).odb '+%Y-%m-%d %H:%M UTC')." >> $@.new;)
	mv $@.new $@

views: $(COPIED) $(STANDALONE_SDC) $(VIEW_DIR)/$(TOP)/gds_check.txt $(VIEW_DIR)/$(TOP)/latency_table.csv $(VIEW_DIR)/README.txt
	@cat $(VIEW_DIR)/$(TOP)/gds_check.txt
	@echo "views: $(words $(STANDALONE_SDC)) stand-alone constraints in $(VIEW_DIR)"

# CHECK SESSIONS
# Each level at each mode and corner, once with the committed constraints and
# once with the handed-over ones, on the endpoints of sign-off's whole run.
signoff_report = $(call signoff_run,$(1))/timing/$(call mode,$(2))/$(call signoff_corner,$(call corner,$(2)))/sta.tsv

define check_rules
$(WORK_DIR)/$(1)/$(2)/endpoints.txt: $(call signoff_report,$(1),$(2))
	@mkdir -p $$(@D)
	awk -F'\t' '$$$$1 == "slack" { print $$$$6 }' $$< | sort -u > $$@
	@test -s $$@ || (echo "views: FAIL, $$< lists no endpoints"; exit 1)

$(WORK_DIR)/$(1)/$(2)/committed/slacks.tsv: constraints/$(1).$(call mode,$(2)).sdc $(WORK_DIR)/$(1)/$(2)/endpoints.txt \
  $(call level_inputs,$(1)) scripts/views/level_timing.tcl $(SESSION_SCRIPTS)
	$$(call session,$$(@D),$(call level_env,$(1),$(call corner,$(2))) TIMING_SDC=$$< TIMING_ENDPOINTS=$(WORK_DIR)/$(1)/$(2)/endpoints.txt TIMING_REFERENCES=$$(@D)/references.tsv,scripts/views/level_timing.tcl,$(ONE_THREAD_STA))

$(WORK_DIR)/$(1)/$(2)/handed/slacks.tsv: $(VIEW_DIR)/$(1)/$(1).$(call mode,$(2)).$(call corner,$(2)).sdc \
  $(WORK_DIR)/$(1)/$(2)/endpoints.txt $(call level_inputs,$(1)) scripts/views/level_timing.tcl $(SESSION_SCRIPTS)
	$$(call session,$$(@D),$(call level_env,$(1),$(call corner,$(2))) TIMING_SDC=$$< TIMING_ENDPOINTS=$(WORK_DIR)/$(1)/$(2)/endpoints.txt,scripts/views/level_timing.tcl,$(ONE_THREAD_STA))

# The level's Liberty cell in a wrapper with the level's ports, timed with
# the same handed-over constraints.
$(WORK_DIR)/$(1)/$(2)/model/ports.tsv: $(VIEW_DIR)/$(1)/$(1).$(call mode,$(2)).$(call corner,$(2)).sdc \
  $(WORK_DIR)/$(1)/wrapper.v $(VIEW_DIR)/$(1)/$(1)_$(call corner,$(2)).lib scripts/views/model_timing.tcl flow/common/libraries.tcl scripts/views/paths.tcl
	$$(call session,$$(@D),CORNERS=$(call corner,$(2)) SLOW_EXTRA_LIBS="$(MACRO_LIBS)" TYPICAL_EXTRA_LIBS="$(MACRO_LIBS)" FAST_EXTRA_LIBS="$(MACRO_LIBS)" TIMING_MODEL=$(VIEW_DIR)/$(1)/$(1)_$(call corner,$(2)).lib TIMING_WRAPPER=$(WORK_DIR)/$(1)/wrapper.v TIMING_TOP=$(1)_wrapper TIMING_SDC=$$<,scripts/views/model_timing.tcl,$(ONE_THREAD_STA))
endef
$(foreach level,$(LEVELS),$(foreach combination,$(COMBINATIONS),$(eval $(call check_rules,$(level),$(combination)))))

$(WORK_DIR)/%/wrapper.v: $$(call last,$$*).v scripts/views/wrapper.py
	@mkdir -p $(@D)
	python3 scripts/views/wrapper.py --netlist $< --module $* --out $@

# TILE BOUNDARY
# The top with the tile's Liberty and flat with the tile's netlist and SPEF,
# both with the top's handed-over constraints. laypnr reads the flat design
# in well under a minute, where sta takes a quarter of an hour.
define boundary_rules
$(WORK_DIR)/boundary/$(1)/model/boundary.tsv: $(VIEW_DIR)/$(TOP)/$(TOP).$(call mode,$(1)).$(call corner,$(1)).sdc \
  $(call level_inputs,$(TOP)) scripts/views/boundary.tcl $(SESSION_SCRIPTS)
	$$(call session,$$(@D),$(call level_env,$(TOP),$(call corner,$(1))) TIMING_SDC=$$< BOUNDARY_CELL=$(TILE),scripts/views/boundary.tcl,$(ONE_THREAD_PNR))

$(WORK_DIR)/boundary/$(1)/flat/boundary.tsv: $(VIEW_DIR)/$(TOP)/$(TOP).$(call mode,$(1)).$(call corner,$(1)).sdc \
  $(call last,$(TILE)).v $(call last,$(TILE)).spef $(call level_inputs,$(TOP)) \
  scripts/views/boundary.tcl $(SESSION_SCRIPTS)
	$$(call session,$$(@D),CORNERS=$(call corner,$(1)) SLOW_EXTRA_LIBS="$(MACRO_LIBS)" TYPICAL_EXTRA_LIBS="$(MACRO_LIBS)" FAST_EXTRA_LIBS="$(MACRO_LIBS)" TIMING_NETLISTS="$(call last,$(TILE)).v $(call last,$(TOP)).v" TIMING_TOP=$(TOP) TIMING_SPEF=$(call last,$(TOP)).spef TIMING_BLOCK=$(TILE) TIMING_BLOCK_SPEF=$(call last,$(TILE)).spef TIMING_SDC=$$< BOUNDARY_CELL=$(TILE),scripts/views/boundary.tcl,$(ONE_THREAD_PNR))
endef
$(foreach combination,$(COMBINATIONS),$(eval $(call boundary_rules,$(combination))))

CHECK_RESULTS = $(foreach level,$(LEVELS),$(foreach combination,$(COMBINATIONS),\
  $(foreach run,committed handed,$(WORK_DIR)/$(level)/$(combination)/$(run)/slacks.tsv) \
  $(WORK_DIR)/$(level)/$(combination)/model/ports.tsv)) \
  $(foreach combination,$(COMBINATIONS),$(foreach run,model flat,$(WORK_DIR)/boundary/$(combination)/$(run)/boundary.tsv))

check-sessions: $(CHECK_RESULTS)

# COMPARISONS
# Sessions run three at a time on one thread each. Every comparison reads
# all sessions, also when one of them failed, and fails in turn.
SDC_TOLERANCE = 5
EXACT_TOLERANCE = 0.1
MODEL_TOLERANCE = 5
# The top's resets reach only synchronizers under a max-delay bound, which a
# Liberty model cannot hold, so their model arcs are listed, not compared.
MODEL_EXCEPTIONS = $(foreach port,$(SYNTH_RESETS),$(TOP):$(port))
# In shift mode the level's sessions hold the scan enable at the scan flops,
# so its port is timed there and held in the model's session.
SDC_ARGUMENTS = $(foreach level,$(LEVELS),$(foreach combination,$(COMBINATIONS),\
  --session $(level):$(call mode,$(combination)):$(call corner,$(combination))=$(WORK_DIR)/$(level)/$(combination),$(call signoff_report,$(level),$(combination))))
MODEL_ARGUMENTS = $(foreach level,$(LEVELS),$(foreach combination,$(COMBINATIONS),\
  --ports $(level):$(call mode,$(combination)):$(call corner,$(combination))=$(WORK_DIR)/$(level)/$(combination)))
BOUNDARY_ARGUMENTS = $(foreach combination,$(COMBINATIONS),\
  --boundary $(call mode,$(combination)):$(call corner,$(combination))=$(WORK_DIR)/boundary/$(combination))

# Each level's LEF against its routed DEF: outline, and every pin's
# direction, use, layers and rectangles.
LEF_ARGUMENTS = $(foreach level,$(LEVELS),--level $(level)=$(VIEW_DIR)/$(level)/$(level).lef,$(call last,$(level)).def)

# Each level's handed-over SPEF against the parasitics of sign-off's whole
# run at every corner.
SPEF_ARGUMENTS = $(foreach level,$(LEVELS),--level $(level)=$(VIEW_DIR)/$(level)/$(level).spef,$(subst $(eval) ,$(comma),$(foreach corner,SS TT FF,$(call signoff_run,$(level))/parasitics/$(corner).spef)))
comma = ,

# The top's LEF against the base's, where a base is named.
BASE_LEF_CHECK = python3 scripts/views/compare_base_lef.py --report $(VIEW_DIR)/check_base_lef.txt \
  --level $(TOP)=$(VIEW_DIR)/$(TOP)/$(TOP).lef,$(BASE_LEF) || status=1;

views-check:
	@$(MAKE) --no-print-directory -f scripts/views/views.mk -k -j $(THREADS) check-sessions; status=$$?; \
	python3 scripts/views/compare_sdc.py --tolerance $(SDC_TOLERANCE) --exact $(EXACT_TOLERANCE) \
	  --report $(VIEW_DIR)/check_sdc.txt $(SDC_ARGUMENTS) || status=1; \
	python3 scripts/views/compare_models.py --tolerance $(MODEL_TOLERANCE) --report $(VIEW_DIR)/check_models.txt \
	  $(foreach port,$(MODEL_EXCEPTIONS),--exception $(port)) --constant $(SCAN_ENABLE) \
	  $(MODEL_ARGUMENTS) $(BOUNDARY_ARGUMENTS) || status=1; \
	python3 scripts/views/compare_lef.py --report $(VIEW_DIR)/check_lef.txt $(LEF_ARGUMENTS) || status=1; \
	python3 scripts/views/compare_spef.py --report $(VIEW_DIR)/check_spef.txt $(SPEF_ARGUMENTS) || status=1; \
	$(if $(BASE_LEF),$(BASE_LEF_CHECK))exit $$status


# BAD INPUTS
# The tile's func constraints at the slow corner resolved with a clock
# arrival 20 ps late must fail against the committed constraints, a missing
# sign-off table must fail the comparison, and the tile's fast model timed
# at the slow corner must fail as optimistic. Where a base LEF is named, the
# top's LEF with one pin shape moved must fail against it too.
BAD_DIR = $(WORK_DIR)/bad
BAD_SESSION = $(BAD_DIR)/$(TILE)/func_slow

$(BAD_DIR)/late_references.tsv: $(WORK_DIR)/$(TILE)/func_slow/resolve/references.tsv
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' '{ $$4 = $$4 + 20; print }' $< > $@

$(BAD_DIR)/$(TILE).func.slow.sdc: constraints/$(TILE).func.sdc $(BAD_DIR)/late_references.tsv scripts/views/standalone_sdc.py
	python3 scripts/views/standalone_sdc.py --sdc $< --references $(BAD_DIR)/late_references.tsv \
	  --corner slow --layout "$(TILE) layout" --out $@

$(BAD_SESSION)/handed/slacks.tsv: $(BAD_DIR)/$(TILE).func.slow.sdc $(WORK_DIR)/$(TILE)/func_slow/endpoints.txt \
  $(call level_inputs,$(TILE)) scripts/views/level_timing.tcl $(SESSION_SCRIPTS)
	$(call session,$(@D),$(call level_env,$(TILE),slow) TIMING_SDC=$< TIMING_ENDPOINTS=$(WORK_DIR)/$(TILE)/func_slow/endpoints.txt,scripts/views/level_timing.tcl,$(ONE_THREAD_STA))

$(BAD_DIR)/$(TILE)/fast_model_at_slow/model/ports.tsv: $(VIEW_DIR)/$(TILE)/$(TILE).func.slow.sdc \
  $(WORK_DIR)/$(TILE)/wrapper.v $(VIEW_DIR)/$(TILE)/$(TILE)_fast.lib scripts/views/model_timing.tcl
	$(call session,$(@D),CORNERS=slow SLOW_EXTRA_LIBS= TIMING_MODEL=$(VIEW_DIR)/$(TILE)/$(TILE)_fast.lib TIMING_WRAPPER=$(WORK_DIR)/$(TILE)/wrapper.v TIMING_TOP=$(TILE)_wrapper TIMING_SDC=$<,scripts/views/model_timing.tcl,$(ONE_THREAD_STA))

bad: $(BAD_SESSION)/handed/slacks.tsv $(WORK_DIR)/$(TILE)/func_slow/committed/slacks.tsv \
  $(BAD_DIR)/$(TILE)/fast_model_at_slow/model/ports.tsv $(WORK_DIR)/$(TILE)/func_slow/handed/ports.tsv
	@rm -rf $(BAD_SESSION)/committed && cp -r $(WORK_DIR)/$(TILE)/func_slow/committed $(BAD_SESSION)/committed
	@if python3 scripts/views/compare_sdc.py --tolerance $(SDC_TOLERANCE) --exact $(EXACT_TOLERANCE) \
	  --report $(BAD_DIR)/late_arrival.txt --session $(TILE):func:slow=$(BAD_SESSION),$(call signoff_report,$(TILE),func_slow) \
	  > $(BAD_DIR)/late_arrival.log; then \
	  echo "views bad input, clock arrival 20 ps late: FAIL, the check passed it"; exit 1; \
	elif grep -q "^FAIL .*differ from the committed ones" $(BAD_DIR)/late_arrival.txt; then \
	  grep -m 2 "^FAIL" $(BAD_DIR)/late_arrival.txt; \
	  echo "views bad input, clock arrival 20 ps late: PASS, the check fails it against the committed constraints"; \
	else \
	  echo "views bad input, clock arrival 20 ps late: FAIL, the check failed otherwise"; exit 1; \
	fi
	@if python3 scripts/views/compare_sdc.py --tolerance $(SDC_TOLERANCE) --exact $(EXACT_TOLERANCE) \
	  --report $(BAD_DIR)/no_report.txt --session $(TILE):func:slow=$(WORK_DIR)/$(TILE)/func_slow,$(BAD_DIR)/none/sta.tsv \
	  > $(BAD_DIR)/no_report.log; then \
	  echo "views bad input, sign-off table missing: FAIL, the check passed it"; exit 1; \
	elif grep -q "^FAIL .*is missing" $(BAD_DIR)/no_report.txt; then \
	  echo "views bad input, sign-off table missing: PASS, the check fails it"; \
	else \
	  echo "views bad input, sign-off table missing: FAIL, the check failed otherwise"; exit 1; \
	fi
	@rm -rf $(BAD_DIR)/$(TILE)/fast_model_at_slow/handed && mkdir -p $(BAD_DIR)/$(TILE)/fast_model_at_slow/handed
	@cp $(WORK_DIR)/$(TILE)/func_slow/handed/ports.tsv $(BAD_DIR)/$(TILE)/fast_model_at_slow/handed/
	@if python3 scripts/views/compare_models.py --tolerance $(MODEL_TOLERANCE) --report $(BAD_DIR)/fast_model.txt \
	  --ports $(TILE):func:slow=$(BAD_DIR)/$(TILE)/fast_model_at_slow > $(BAD_DIR)/fast_model.log; then \
	  echo "views bad input, fast model at the slow corner: FAIL, the check passed it"; exit 1; \
	elif grep -q "^FAIL .*optimistic" $(BAD_DIR)/fast_model.txt; then \
	  echo "views bad input, fast model at the slow corner: PASS, the check fails it as optimistic"; \
	else \
	  echo "views bad input, fast model at the slow corner: FAIL, the check failed otherwise"; exit 1; \
	fi
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"RECT +([\d.]+) ", lambda m: f"RECT {float(m.group(1)) + 0.01:.3f} ", text, count=1), end="")' \
	  $(VIEW_DIR)/$(TOP)/$(TOP).lef > $(BAD_DIR)/shifted_pin.lef
	@if python3 scripts/views/compare_lef.py --report $(BAD_DIR)/shifted_pin.txt \
	  --level $(TOP)=$(BAD_DIR)/shifted_pin.lef,$(call last,$(TOP)).def > $(BAD_DIR)/shifted_pin.log; then \
	  echo "views bad input, one pin shape shifted by 10 nm in the LEF: FAIL, the check passed it"; exit 1; \
	elif grep -q "^FAIL .*is in the LEF only" $(BAD_DIR)/shifted_pin.txt; then \
	  echo "views bad input, one pin shape shifted by 10 nm in the LEF: PASS, the check fails it"; \
	else \
	  echo "views bad input, one pin shape shifted by 10 nm in the LEF: FAIL, the check failed otherwise"; exit 1; \
	fi
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"^(\*D_NET \S+ )([\d.e-]+)", lambda m: m.group(1) + str(float(m.group(2)) * 1.01), text, count=1, flags=re.M), end="")' \
	  $(VIEW_DIR)/$(TILE)/$(TILE).spef > $(BAD_DIR)/scaled_net.spef
	@if python3 scripts/views/compare_spef.py --report $(BAD_DIR)/scaled_net.txt \
	  --level $(TILE)=$(BAD_DIR)/scaled_net.spef,$(TILE_RUN)/parasitics/SS.spef > $(BAD_DIR)/scaled_net.log; then \
	  echo "views bad input, one net's capacitance 1% high in the SPEF: FAIL, the check passed it"; exit 1; \
	elif grep -q "^FAIL .*sign-off's" $(BAD_DIR)/scaled_net.txt; then \
	  echo "views bad input, one net's capacitance 1% high in the SPEF: PASS, the check fails it"; \
	else \
	  echo "views bad input, one net's capacitance 1% high in the SPEF: FAIL, the check failed otherwise"; exit 1; \
	fi
	$(if $(BASE_LEF),$(BASE_LEF_BAD))

define BASE_LEF_BAD
@if python3 scripts/views/compare_base_lef.py --report $(BAD_DIR)/shifted_pin_base.txt \
  --level $(TOP)=$(BAD_DIR)/shifted_pin.lef,$(BASE_LEF) > $(BAD_DIR)/shifted_pin_base.log; then \
  echo "views bad input, one pin shape shifted by 10 nm against the base's LEF: FAIL, the check passed it"; exit 1; \
elif grep -q "^FAIL .*differs from the base's" $(BAD_DIR)/shifted_pin_base.txt; then \
  grep -m 2 "^FAIL" $(BAD_DIR)/shifted_pin_base.txt; \
  echo "views bad input, one pin shape shifted by 10 nm against the base's LEF: PASS, the check fails it"; \
else \
  echo "views bad input, one pin shape shifted by 10 nm against the base's LEF: FAIL, the check failed otherwise"; exit 1; \
fi
endef
