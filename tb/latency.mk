THREADS ?= 4
export THREADS

include tools/sim.mk
include flow/common/config.mk

CHECK_DIR = $(BUILD)/checks/latency
BENCH = tb/nms_tb_pkg.sv tb/nms_tb.sv
RTL_LIST = rtl/files.f
BENCH_TOP = nms_tb
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_LIMIT_S = 600

# Runs the bench's +test=$(1) with plusargs $(2) on the RTL, with its log in
# $(3). The bench's table line and verdict decide, beside the exit status.
define latency_run
@mkdir -p $(dir $(3))
@test -f $(CLOCK_GATE_MODEL) || (echo "latency: FAIL, $(CLOCK_GATE_MODEL) is missing"; exit 1)
@start=$$(date +%s); timeout $(SIM_LIMIT_S) $(call sim_rtl,$(RTL_LIST) rtl/models.f,$(CLOCK_GATE_MODEL),$(BENCH),$(BENCH_TOP)) +test=$(1) $(2) > $(3) 2>&1; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(3) && grep -q "^LATENCY TABLE [1-9][0-9]* kept boxes checked .*, 0 off it" $(3); then result=PASS; else result=FAIL; fi; \
grep -m 1 "LATENCY TABLE MISS" $(3); grep "^LATENCY TABLE [0-9]" $(3); \
echo "latency $(1)$(4): $$result, simulator exit $$status ($$seconds s)"; \
test $$result = PASS
endef

.PHONY: latency bad
latency: $(RTL_LIST) $(BENCH)
	$(call latency_run,workload,,$(CHECK_DIR)/workload.log)
	$(call latency_run,full,,$(CHECK_DIR)/full.log)

# BAD INPUT
# The table moved by one cycle in A, and then in L, must fail.
bad: $(RTL_LIST) $(BENCH)
	@for move in table_a=13 table_l=107; do \
	  if $(MAKE) --no-print-directory -f tb/latency.mk bad-run MOVE=$$move; then \
	    echo "latency bad input: FAIL, the check passed the table with $$move"; exit 1; \
	  fi; \
	  grep -q "^LATENCY TABLE [1-9][0-9]* kept boxes checked .*, [1-9][0-9]* off it" $(CHECK_DIR)/bad/$$move.log || \
	    (echo "latency bad input: FAIL, the bench did not run with $$move"; exit 1) || exit 1; \
	  echo "latency bad input: PASS, the check fails the table with $$move"; \
	done

.PHONY: bad-run
bad-run:
	$(call latency_run,full,+$(MOVE),$(CHECK_DIR)/bad/$(MOVE).log, on a bad input)
