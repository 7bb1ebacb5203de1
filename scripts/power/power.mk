THREADS ?= 4
export THREADS

include tools/tools.mk
include tools/sim.mk
include flow/common/config.mk
include flow/top/config.mk

# TILE_LAST and TOP_LAST pick the stage of each level's netlist
# (scripts/check_inputs.mk).
include scripts/check_inputs.mk

# The reports read the sign-off runs, netlists and views of POWER_BUILD, by
# default this build, and write their own into POWER_DIR. They make nothing
# of the flow, and fail where an input is missing.
POWER_BUILD ?= $(BUILD)
POWER_DIR = $(BUILD)/power
TILE = $(TILE_NAME)
TOP = $(DESIGN_NAME)
TILE_RUN ?= $(POWER_BUILD)/signoff/$(TILE).full
TOP_RUN ?= $(POWER_BUILD)/signoff/$(TOP).full
TILE_NETLIST ?= $(POWER_BUILD)/$(TILE)/results/$(TILE_LAST).v
TOP_NETLIST ?= $(POWER_BUILD)/$(TOP)/results/$(TOP_LAST).v
POWER_LIMITS = signoff/$(TOP).limits.toml

# CELL VIEWS
# The macros' clock pins are plain signal pins in their LEF, so they are
# named here.
CELL_LEFS = $(foreach vt,$(ASAP7_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LEFS = $(CELL_LEFS) --lef $(PLATFORM_DIR)/lef/$(GEOM_MACRO).lef --lef $(PLATFORM_DIR)/lef/$(SCORE_MACRO).lef \
  --lef $(POWER_BUILD)/$(TILE)/views/$(TILE).lef
TILE_CLOCKS = --clock-port clk
TOP_CLOCKS = --clock-port clk --clock-port pclk --clock-pin $(GEOM_MACRO)/clk \
  --clock-pin $(SCORE_MACRO)/rclk --clock-pin $(SCORE_MACRO)/wclk --clock-pin $(TILE)/clk

.PHONY: power-units power-units-bad power-activity power-activity-bad gating-figures gating-figures-bad power-bad

# POWER BY UNIT
UNITS = python3 scripts/power/power_units.py
TILE_UNITS = $(UNITS) --level tile --netlist $(TILE_NETLIST) $(CELL_LEFS) $(TILE_CLOCKS)
TOP_UNITS = $(UNITS) --level top --run $(TOP_RUN) --netlist $(TOP_NETLIST) $(TOP_LEFS) $(TOP_CLOCKS) \
  --macro $(GEOM_MACRO) --macro $(SCORE_MACRO) --tile-cell $(TILE) --tile-run $(TILE_RUN) --limits $(POWER_LIMITS)

power-units:
	@mkdir -p $(POWER_DIR)
	$(TILE_UNITS) --run $(TILE_RUN) --out $(POWER_DIR)/units_$(TILE).txt
	$(TOP_UNITS) --out $(POWER_DIR)/units_$(TOP).txt

# The tile's table with one instance that no rule names and one line cut
# short must fail on both.
UNITS_BAD = $(POWER_DIR)/bad/$(TILE).units
power-units-bad:
	@rm -rf $(UNITS_BAD) && mkdir -p $(UNITS_BAD)/power
	cp $(TILE_RUN)/report.json $(UNITS_BAD)/report.json
	{ cat $(TILE_RUN)/power/instances.tsv; \
	  printf 'u_stray.cell_0\tBUFx2_ASAP7_75t_R\t1e-06\t0.0\t0.0\t1e-06\n'; \
	  printf 'u_frame.cut_short\tBUFx2_ASAP7_75t_R\t1e-06\n'; } > $(UNITS_BAD)/power/instances.tsv
	@$(TILE_UNITS) --run $(UNITS_BAD) > $(UNITS_BAD).log 2>&1; status=$$?; grep "FAIL" $(UNITS_BAD).log; \
	if [ $$status -eq 1 ] && grep -q "u_stray.cell_0 (BUFx2_ASAP7_75t_R) matches no unit rule" $(UNITS_BAD).log \
	  && grep -q "cannot be parsed: u_frame.cut_short" $(UNITS_BAD).log; then \
	  echo "power units bad input: PASS, the report fails the stray instance and the short line"; \
	else \
	  echo "power units bad input: FAIL, the report did not fail both (exit $$status)"; exit 1; \
	fi

# ACTIVITY
# The registers, clock gates and SRAM macros come from the elaborated RTL:
# the tile's, and the top's with the tile as a black box. A bound module
# dumps them from the locked bench's workload run.
ACTIVITY_DIR = $(POWER_DIR)/activity
RTL_FILES = $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f)
BENCH = tb/nms_tb_pkg.sv tb/nms_tb.sv
BENCH_TOP = nms_tb
CELL_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(GEOM_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(SCORE_MACRO).lib
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_LIMIT_S = 600

$(ACTIVITY_DIR)/$(TILE).elab.sv: rtl/files.f $(RTL_FILES)
	@mkdir -p $(@D)
	$(SYNTH) elab --top $(TILE) --names --lib $(CELL_LIB) -o $@ $(RTL_FILES) > $@.log 2>&1 || (cat $@.log; exit 1)

$(ACTIVITY_DIR)/$(TOP).elab.sv: rtl/files.f $(RTL_FILES)
	@mkdir -p $(@D)
	$(SYNTH) elab --top $(TOP) --names --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) --blackbox $(TILE) \
	  -o $@ $(RTL_FILES) > $@.log 2>&1 || (cat $@.log; exit 1)

$(ACTIVITY_DIR)/dump.sv: $(ACTIVITY_DIR)/$(TILE).elab.sv $(ACTIVITY_DIR)/$(TOP).elab.sv scripts/power/activity_signals.py
	python3 scripts/power/activity_signals.py --tile-elab $(ACTIVITY_DIR)/$(TILE).elab.sv \
	  --top-elab $(ACTIVITY_DIR)/$(TOP).elab.sv --tile-cell $(TILE) --top $(TOP) --vcd $(ACTIVITY_DIR)/workload.vcd \
	  --signals $(ACTIVITY_DIR)/signals.tsv --dump $@

# The bench must pass, so that the run is the one sign-off counts.
$(ACTIVITY_DIR)/workload.log: $(ACTIVITY_DIR)/dump.sv rtl/models.f $(BENCH)
	@test -f $(CLOCK_GATE_MODEL) || (echo "power activity: FAIL, $(CLOCK_GATE_MODEL) is missing"; exit 1)
	@rm -f $(ACTIVITY_DIR)/workload.vcd
	@start=$$(date +%s); timeout $(SIM_LIMIT_S) $(call sim_rtl,rtl/files.f rtl/models.f,$(CLOCK_GATE_MODEL),$(BENCH) $<,$(BENCH_TOP)) \
	  +test=workload +vcd_arrays > $@.new 2>&1; status=$$?; \
	echo "power activity: simulator exit $$status ($$(( $$(date +%s) - start )) s)"; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $@.new || { tail -5 $@.new; echo "power activity: FAIL, the workload run did not pass"; exit 1; }
	@mv $@.new $@

ACTIVITY = python3 scripts/power/activity.py --signals $(ACTIVITY_DIR)/signals.tsv --log $(ACTIVITY_DIR)/workload.log

$(ACTIVITY_DIR)/gates.tsv: $(ACTIVITY_DIR)/workload.log scripts/power/activity.py
	$(ACTIVITY) --vcd $(ACTIVITY_DIR)/workload.vcd --duty $@.new --out $(POWER_DIR)/activity.txt
	@mv $@.new $@

power-activity: $(ACTIVITY_DIR)/gates.tsv
	@cat $(POWER_DIR)/activity.txt

# A missing dump, a dump cut after 100,000 lines, and a signal list with one
# register that the dump lacks must each fail.
ACTIVITY_BAD = $(POWER_DIR)/bad/activity
power-activity-bad: $(ACTIVITY_DIR)/gates.tsv
	@rm -rf $(ACTIVITY_BAD) && mkdir -p $(ACTIVITY_BAD)
	head -n 100000 $(ACTIVITY_DIR)/workload.vcd > $(ACTIVITY_BAD)/truncated.vcd
	{ cat $(ACTIVITY_DIR)/signals.tsv; \
	  printf 'register\tnms_tb.dut.g_tile[0].u_tile.u_frame.no_such_register\tg_tile[0].u_tile.u_frame no_such_register\tgated_clk\tg_tile[0].u_tile.u_frame\n'; \
	} > $(ACTIVITY_BAD)/signals.tsv
	@status=0; \
	for case in "missing dump:--vcd $(ACTIVITY_BAD)/none.vcd:is missing" \
	  "truncated dump:--vcd $(ACTIVITY_BAD)/truncated.vcd:the dump is truncated" \
	  "signal the dump lacks:--vcd $(ACTIVITY_DIR)/workload.vcd --signals $(ACTIVITY_BAD)/signals.tsv:u_frame.no_such_register"; do \
	  name=$${case%%:*}; rest=$${case#*:}; options=$${rest%%:*}; expect=$${rest#*:}; \
	  $(ACTIVITY) $$options --duty $(ACTIVITY_BAD)/gates.tsv > $(ACTIVITY_BAD)/run.log 2>&1; result=$$?; \
	  grep "FAIL" $(ACTIVITY_BAD)/run.log; \
	  if [ $$result -eq 1 ] && grep -q -- "$$expect" $(ACTIVITY_BAD)/run.log; then \
	    echo "power activity bad input, $$name: PASS, the report fails it"; \
	  else \
	    echo "power activity bad input, $$name: FAIL, the report did not fail it (exit $$result)"; status=1; \
	  fi; \
	done; exit $$status

# GATING FIGURES
GATING = python3 scripts/power/gating.py --duty $(ACTIVITY_DIR)/gates.tsv
TILE_GATING = $(GATING) $(CELL_LEFS) $(TILE_CLOCKS) --prefix 'g_tile[0].u_tile.'
TOP_GATING = $(GATING) $(TOP_LEFS) $(TOP_CLOCKS)

gating-figures: $(ACTIVITY_DIR)/gates.tsv
	$(TILE_GATING) --netlist $(TILE_NETLIST) --out $(POWER_DIR)/gating_$(TILE).txt
	$(TOP_GATING) --netlist $(TOP_NETLIST) --out $(POWER_DIR)/gating_$(TOP).txt

# The tile's netlist with the clock pin of its first scan flop on scan_en,
# which is no clock port, must fail.
GATING_BAD = $(POWER_DIR)/bad/$(TILE)_clock.v
gating-figures-bad: $(ACTIVITY_DIR)/gates.tsv
	@mkdir -p $(dir $(GATING_BAD))
	sed -E '0,/^( SDF\w* .*\.CLK\()[^)]*\)/s//\1scan_en)/' $(TILE_NETLIST) > $(GATING_BAD)
	@cmp -s $(TILE_NETLIST) $(GATING_BAD) && { echo "gating figures bad input: FAIL, no scan flop was rewired"; exit 1; }; \
	$(TILE_GATING) --netlist $(GATING_BAD) > $(GATING_BAD).log 2>&1; status=$$?; grep "FAIL" $(GATING_BAD).log; \
	if [ $$status -eq 1 ] && grep -q "cannot be traced: net scan_en has no driver" $(GATING_BAD).log; then \
	  echo "gating figures bad input, a flop clocked from scan_en: PASS, the report fails it"; \
	else \
	  echo "gating figures bad input, a flop clocked from scan_en: FAIL, the report did not fail it (exit $$status)"; exit 1; \
	fi

power-bad: power-units-bad power-activity-bad gating-figures-bad
