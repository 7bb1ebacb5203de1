THREADS ?= 4
export THREADS

include tools/tools.mk
include tools/sim.mk
include flow/common/config.mk
include flow/$(LEVEL)/config.mk

# TOP_LAST and TILE_LAST pick the layout that the shift runs through
# (scripts/check_inputs.mk).
include scripts/check_inputs.mk

RESULTS_DIR = $(BUILD)/$(DESIGN_NAME)/results
CHECK_DIR = $(BUILD)/checks/scan/$(DESIGN_NAME)
LAYOUT_STAGE = $(call level_last,$(LEVEL))
LAYOUT = $(RESULTS_DIR)/$(LAYOUT_STAGE).def
BENCH = tb/scan/$(DESIGN_NAME)_scan_tb.sv
BENCH_TOP = $(DESIGN_NAME)_scan_tb
SIM_LIMIT_S = 900
CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

# HARDENED BLOCKS
# A tile on a chain counts with the chains of its own netlist, which the
# simulation takes in place of its abstract, beside the SRAM models.
ifneq ($(filter-out $(DESIGN_NAME),$(TILE_NAME)),)
BLOCK_DIR = $(BUILD)/checks/scan/$(TILE_NAME)
BLOCK_FILES = $(BLOCK_DIR)/sim.v $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl/models.f)
TRACE_BLOCKS = --block $(TILE_NAME)=$(BLOCK_DIR)/chains.json
endif

.PHONY: scan bad blocks spare-bad
.NOTINTERMEDIATE:

blocks:
ifneq ($(BLOCK_DIR),)
	@$(MAKE) --no-print-directory -f tb/scan/scan.mk LEVEL=tile $(BLOCK_DIR)/sim.v $(BLOCK_DIR)/chains.json
endif

# NETLIST AND CHAINS
$(CHECK_DIR)/netlist.v: $(LAYOUT) scripts/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_FILE=$@ $(OPENROAD) scripts/equiv/write_netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1 \
	|| (tail -20 $(CHECK_DIR)/netlist.log; exit 1)

$(LAYOUT):
	@echo "scan-sim $(DESIGN_NAME): FAIL, $@ is missing"
	@exit 1

# The kit models the RVT cells only. Every flavour has the same function,
# so the copy for simulation names each cell by its RVT twin.
%/sim.v: %/netlist.v
	sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL) /\1R /' $< > $@

%/$(DESIGN_NAME)_chains.svh %/chains.json: %/netlist.v tb/scan/scan_chains.py blocks
	python3 tb/scan/scan_chains.py --top $(DESIGN_NAME) --chains $(SCAN_CHAINS) $(TRACE_BLOCKS) \
	--json $*/chains.json $< $*/$(DESIGN_NAME)_chains.svh

# RUN
# Runs the bench on the netlist and chains in folder $(1). The bench's own
# summary line decides, beside the exit status.
define scan_run
@test -z "$(filter-out $(wildcard $(CELL_MODELS)),$(CELL_MODELS))" || (echo "scan-sim: FAIL, cell models missing"; exit 1)
@start=$$(date +%s); timeout $(SIM_LIMIT_S) $(call sim_netlist,$(CELL_MODELS),$(1),rtl/nms_pkg.sv $(BLOCK_FILES) $(1)/sim.v $(BENCH),$(BENCH_TOP)) \
> $(1)/scan.log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(1)/scan.log; then result=PASS; else result=FAIL; fi; \
grep -m 8 "^SCAN\|rror" $(1)/scan.log; \
echo "scan-sim $(DESIGN_NAME)$(2): $$result, simulator exit $$status ($$seconds s)"; \
test $$result = PASS
endef

scan: $(CHECK_DIR)/sim.v $(CHECK_DIR)/$(DESIGN_NAME)_chains.svh
	$(call scan_run,$(CHECK_DIR))

# BAD INPUTS
# One chain connection cut, which the trace must find, and the clock gates'
# test enable tied low, which the shift must find.
$(CHECK_DIR)/cut/netlist.v: $(CHECK_DIR)/netlist.v scripts/equiv/edit_once.py
	@mkdir -p $(@D)
	python3 scripts/equiv/edit_once.py --first --pattern '\.SI\((_\d+_)\)' --replace ".SI(1'b0)" $< $@

$(CHECK_DIR)/gate/netlist.v: $(CHECK_DIR)/netlist.v scripts/equiv/edit_once.py
	@mkdir -p $(@D)
	python3 scripts/equiv/edit_once.py --first --pattern '^(\s*ICG\w+ [^;]*?\.SE\()[^)]*\)' --replace "\g<1>1'b0)" $< $@

$(CHECK_DIR)/gate/$(DESIGN_NAME)_chains.svh: $(CHECK_DIR)/$(DESIGN_NAME)_chains.svh
	cp $< $@

bad: $(CHECK_DIR)/cut/netlist.v $(CHECK_DIR)/gate/sim.v $(CHECK_DIR)/gate/$(DESIGN_NAME)_chains.svh
	@if python3 tb/scan/scan_chains.py --top $(DESIGN_NAME) --chains $(SCAN_CHAINS) $(TRACE_BLOCKS) \
	  $< $(CHECK_DIR)/cut/chains.svh > $(CHECK_DIR)/cut/trace.log 2>&1; then \
	  echo "scan-sim $(DESIGN_NAME) cut chain: FAIL, the trace passed a cut chain"; exit 1; \
	elif grep "reaches nothing" $(CHECK_DIR)/cut/trace.log; then \
	  echo "scan-sim $(DESIGN_NAME) cut chain: PASS, the trace fails a cut chain"; \
	else \
	  tail -5 $(CHECK_DIR)/cut/trace.log; echo "scan-sim $(DESIGN_NAME) cut chain: FAIL, the trace failed otherwise"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory -f tb/scan/scan.mk LEVEL=$(LEVEL) gate-run; then \
	  echo "scan-sim $(DESIGN_NAME) gate test enable tied low: FAIL, the shift passed"; exit 1; \
	else \
	  grep -q "^SCAN FAIL" $(CHECK_DIR)/gate/scan.log || (echo "scan-sim bad input: FAIL, the bench did not run"; exit 1); \
	  echo "scan-sim $(DESIGN_NAME) gate test enable tied low: PASS, the shift fails it"; \
	fi

.PHONY: gate-run
gate-run:
	$(call scan_run,$(CHECK_DIR)/gate, with the gate's test enable tied low)

# SPARE FLOP OFF ITS CHAIN
# A base with spares: a copy of the layout with spare cluster 0's flop
# taken off its chain, which the level's layout check and the chain trace of
# the scan simulation must both fail as a scan flop on no chain.
SPARE_DIR = $(CHECK_DIR)/spare
$(SPARE_DIR)/$(LAYOUT_STAGE).def: $(LAYOUT) tb/scan/spare_off_chain.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< BAD_DEF=$@ $(OPENROAD) tb/scan/spare_off_chain.tcl > $(@D)/off_chain.log 2>&1 \
	|| (tail -20 $(@D)/off_chain.log; exit 1)
	@grep "^spare_off_chain" $(@D)/off_chain.log

$(SPARE_DIR)/netlist.v: $(SPARE_DIR)/$(LAYOUT_STAGE).def scripts/equiv/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_FILE=$@ $(OPENROAD) scripts/equiv/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	|| (tail -20 $(@D)/netlist.log; exit 1)

spare-bad: $(SPARE_DIR)/$(LAYOUT_STAGE).def $(SPARE_DIR)/netlist.v blocks
	@test "$(SPARES)" = yes || { echo "scan bad input, a spare flop off its chain: FAIL, SPARES is $(SPARES), not yes"; exit 1; }
	@CHECK_DEF=$(SPARE_DIR)/$(LAYOUT_STAGE).def $(OPENROAD) $(LAYOUT_CHECK) > $(SPARE_DIR)/layout_check.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep "scan flops are on no chain" $(SPARE_DIR)/layout_check.log; then \
	  echo "layout check $(DESIGN_NAME) bad input, a spare flop off its chain: PASS, the check fails it"; \
	else \
	  grep "^check" $(SPARE_DIR)/layout_check.log; \
	  echo "layout check $(DESIGN_NAME) bad input, a spare flop off its chain: FAIL, the check did not fail it (exit $$status)"; exit 1; \
	fi
	@if python3 tb/scan/scan_chains.py --top $(DESIGN_NAME) --chains $(SCAN_CHAINS) $(TRACE_BLOCKS) \
	  $(SPARE_DIR)/netlist.v $(SPARE_DIR)/chains.svh > $(SPARE_DIR)/trace.log 2>&1; then \
	  echo "scan-sim $(DESIGN_NAME) bad input, a spare flop off its chain: FAIL, the trace passed it"; exit 1; \
	elif grep "on no chain" $(SPARE_DIR)/trace.log; then \
	  echo "scan-sim $(DESIGN_NAME) bad input, a spare flop off its chain: PASS, the trace fails it"; \
	else \
	  tail -5 $(SPARE_DIR)/trace.log; echo "scan-sim $(DESIGN_NAME) bad input, a spare flop off its chain: FAIL, the trace failed otherwise"; exit 1; \
	fi
