THREADS ?= 4
export THREADS

include tools/sim.mk
include flow/common/config.mk

CHECK_DIR = $(BUILD)/checks/xcheck
BENCH = tb/reset_x/nms_reset_x_tb.sv
BENCH_TOP = nms_reset_x_tb
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_LIMIT_S = 600
RTL_LIST = rtl/files.f
APB_SOURCE = rtl/top/nms_apb.sv

# Runs the bench on the RTL file list $(1) with its log in $(2). The bench's
# own summary line decides, beside the exit status.
define xcheck_run
@mkdir -p $(dir $(2))
@test -f $(CLOCK_GATE_MODEL) || (echo "xcheck: FAIL, $(CLOCK_GATE_MODEL) is missing"; exit 1)
@start=$$(date +%s); timeout $(SIM_LIMIT_S) $(call sim_rtl,$(1) rtl/models.f,$(CLOCK_GATE_MODEL),$(BENCH),$(BENCH_TOP)) > $(2) 2>&1; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q "^RESET X PASS" $(2); then result=PASS; else result=FAIL; fi; \
grep -m 8 "^RESET X\|rror" $(2); \
echo "xcheck$(3): $$result, simulator exit $$status ($$seconds s)"; \
test $$result = PASS
endef

.PHONY: xcheck bad
xcheck: $(RTL_LIST) $(BENCH)
	$(call xcheck_run,$(RTL_LIST),$(CHECK_DIR)/xcheck.log)

# BAD INPUT
# A copy of the RTL whose APB threshold register misses its reset must fail.
$(CHECK_DIR)/bad/nms_apb.sv: $(APB_SOURCE) scripts/equiv/edit_once.py
	@mkdir -p $(@D)
	python3 scripts/equiv/edit_once.py --pattern '^\s*thresh <= THRESH_RESET;\n' --replace '' $< $@

$(CHECK_DIR)/bad/files.f: $(RTL_LIST) $(CHECK_DIR)/bad/nms_apb.sv
	sed 's|^$(APB_SOURCE)$$|$(CHECK_DIR)/bad/nms_apb.sv|' $< > $@
	@grep -q "^$(CHECK_DIR)/bad/nms_apb.sv$$" $@ || (echo "xcheck bad input: FAIL, nms_apb.sv is not in $(RTL_LIST)"; exit 1)

bad: $(CHECK_DIR)/bad/files.f $(BENCH)
	@if $(MAKE) --no-print-directory -f tb/reset_x/xcheck.mk bad-run; then \
	  echo "xcheck bad input: FAIL, the check passed an RTL with a reset removed"; exit 1; \
	else \
	  grep -q "^RESET X FAIL" $(CHECK_DIR)/bad/xcheck.log || (echo "xcheck bad input: FAIL, the bench did not run"; exit 1); \
	  echo "xcheck bad input: PASS, the check fails an RTL with a reset removed"; \
	fi

.PHONY: bad-run
bad-run:
	$(call xcheck_run,$(CHECK_DIR)/bad/files.f,$(CHECK_DIR)/bad/xcheck.log, on a bad input)
