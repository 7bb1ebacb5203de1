THREADS ?= 4
export THREADS

include tools/sim.mk
include flow/common/config.mk

CHECK_DIR = $(BUILD)/checks/reset_figures
BENCH = tb/resets/nms_reset_figures_tb.sv
BENCH_TOP = nms_reset_figures_tb
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_LIST = rtl/files.f
MODEL_LIST = rtl/models.f
CASE_LIMIT_S = 60
TABLE = python3 tb/resets/figures.py

# CLAIMS
# A list that ends at T = k1 + END_EITHER may or may not be reported, one
# that ends earlier never is and one that ends later always is. The ready
# figure must stay within READY_BOUND_PCLK pclk cycles.
END_EITHER = 1
READY_BOUND_PCLK = 12
CLAIMS = --end-either $(END_EITHER) --ready-bound $(READY_BOUND_PCLK)

# CASES
# A case is its test and the bench's plusargs, joined by ~ and with @ for =,
# and it names its own log. The pclk phases keep every edge of presetn and
# pclk edge e1 + 1 at least 100 ps from a clk edge, with k1 about 155, 390
# and 655 ps after e1 + 1.
STATUS_PHASES = 1.1 1.7 3.1
STATUS_LENGTHS = 4 5 6
END_OFFSETS = $(shell seq -20 20)
END_BEFORE = 1 2 3 4 5
status_sweep = $(foreach phase,$(STATUS_PHASES),$(foreach length,$(STATUS_LENGTHS),$(foreach value,$(2),$(1)~pclk_phase_ns@$(phase)~apb_cycles@$(length)~$(3)@$(value))))
LIST_END_CASES = $(call status_sweep,presetn_list_end,$(END_OFFSETS),end_offset)
AFTER_END_CASES = $(call status_sweep,presetn_after_end,$(END_BEFORE),end_before)

# rst_n falls fall_ns after a pclk edge, and presetn offset_ns after rst_n.
# The pclk phases put the first clk edge after a pclk edge near the resets
# from about 170 to 660 ps after it, in eight steps.
READY_PHASES = 1.09 1.85 2.61 3.38 4.14 4.90 5.67 6.43
ALONE_FALLS = 0.3 0.8 1.3 1.8 2.3 2.8 3.3 3.8 4.3 4.8 5.3 5.8 6.3 6.8 7.3 7.8 8.3 8.8 9.3 9.8
OVERLAP_FALLS = 0.3 2.8 5.3 7.8
OVERLAP_OFFSETS = -8.0 -7.5 -7.0 -6.5 -6.0 -5.5 -5.0 -4.5 -4.0 -3.5 -3.0 -2.5 -2.0 -1.5 -1.0 -0.5 \
  0.0 0.5 1.0 1.5 2.0 2.5 3.0 3.5 4.0 4.5 5.0 5.5 6.0 6.5 7.0
ALONE_CASES = $(foreach phase,$(READY_PHASES),$(foreach fall,$(ALONE_FALLS),ready_rst_n_alone~pclk_phase_ns@$(phase)~fall_ns@$(fall)))
OVERLAP_CASES = $(foreach phase,$(READY_PHASES),$(foreach fall,$(OVERLAP_FALLS),$(foreach offset,$(OVERLAP_OFFSETS),ready_overlap~pclk_phase_ns@$(phase)~fall_ns@$(fall)~offset_ns@$(offset))))

CASES = $(LIST_END_CASES) $(AFTER_END_CASES) $(ALONE_CASES) $(OVERLAP_CASES)

case_words = $(subst ~, ,$(1))
case_args = +test=$(firstword $(call case_words,$(1))) +case=$(1) $(addprefix +,$(subst @,=,$(wordlist 2,99,$(call case_words,$(1)))))

# RUNS
# Every case is a target of its own. A run with one thread of its own still
# keeps a second one busy, so JOBS runs go side by side in THREADS threads.
# CASE_DIR and FILE_LISTS choose the RTL copy.
JOBS = $(shell expr $(THREADS) / 2 \| 1)
CASE_DIR = $(CHECK_DIR)/cases
FILE_LISTS = $(RTL_LIST) $(MODEL_LIST)
RUN_CASES = $(CASES)

.PHONY: figures bad run-cases inputs
figures: inputs
	@rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)
	$(file >$(CHECK_DIR)/cases.txt,$(call one_a_line,$(CASES)))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f tb/resets/figures.mk -j $(JOBS) -k run-cases THREADS=1 > $(CHECK_DIR)/run.log 2>&1; \
	echo "reset figures: $(words $(CASES)) cases in $$(( $$(date +%s) - start )) s, logs in $(CASE_DIR)"
	@$(TABLE) --dir $(CASE_DIR) --cases $(CHECK_DIR)/cases.txt $(CLAIMS)

inputs:
	@test -f $(CLOCK_GATE_MODEL) || (echo "reset figures: FAIL, $(CLOCK_GATE_MODEL) is missing"; exit 1)
	@for file in $(BENCH) $(FILE_LISTS); do \
	  test -f $$file || { echo "reset figures: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECK_DIR)

empty =
space = $(empty) $(empty)
define newline


endef
one_a_line = $(subst $(space),$(newline),$(strip $(1)))

run-cases: $(addprefix $(CASE_DIR)/,$(addsuffix .exit,$(RUN_CASES)))

# A case that runs out of time leaves exit status 124 and no verdict line
$(CASE_DIR)/%.exit:
	@timeout $(CASE_LIMIT_S) $(call sim_rtl,$(FILE_LISTS),$(CLOCK_GATE_MODEL),$(BENCH),$(BENCH_TOP)) \
	  $(call case_args,$*) > $(CASE_DIR)/$*.log 2>&1; echo $$? > $@

# BAD INPUTS
# The RTL with the fault patch $(FAULT_PATCH), whose core keeps list ends
# and sends snapshots while the APB side is down, must miss the list end
# claim in the cases of BAD_CASES. Each folder of BAD_LOG_DIR holds the logs
# of a made-up run and a list of its cases. Its name starts with the way the
# table must fail on it, miss for a claim missed and broken for a case
# without its verdict or result.
FAULT_NAME = apb_down_status_sent
FAULT_PATCH = tests/faults/$(FAULT_NAME).patch
FAULT_COPY = $(CHECK_DIR)/bad/$(FAULT_NAME)
BAD_CASES = $(call status_sweep,presetn_list_end,$(END_OFFSETS),end_offset)
BAD_LOG_DIR = tests/cases/reset_figures

bad: inputs
	@test -f $(FAULT_PATCH) || (echo "reset figures bad: FAIL, $(FAULT_PATCH) is missing"; exit 1)
	@rm -rf $(FAULT_COPY) && mkdir -p $(FAULT_COPY)/cases
	@cp -R rtl $(FAULT_COPY)/rtl
	@patch -p1 --batch --forward --silent -d $(FAULT_COPY) -i $(abspath $(FAULT_PATCH)) \
	  || (echo "reset figures bad: FAIL, $(FAULT_PATCH) does not apply to rtl/"; exit 1)
	@sed 's|^rtl/|$(FAULT_COPY)/rtl/|' $(RTL_LIST) > $(FAULT_COPY)/files.f
	@sed 's|^rtl/|$(FAULT_COPY)/rtl/|' $(MODEL_LIST) > $(FAULT_COPY)/models.f
	$(file >$(CHECK_DIR)/bad_cases.txt,$(call one_a_line,$(BAD_CASES)))
	@$(MAKE) --no-print-directory -f tb/resets/figures.mk -j $(JOBS) -k run-cases THREADS=1 \
	  CASE_DIR=$(FAULT_COPY)/cases FILE_LISTS="$(FAULT_COPY)/files.f $(FAULT_COPY)/models.f" \
	  RUN_CASES="$(BAD_CASES)" > $(FAULT_COPY)/run.log 2>&1; true
	@status=0; \
	$(TABLE) --dir $(FAULT_COPY)/cases --cases $(CHECK_DIR)/bad_cases.txt $(CLAIMS) --bad miss --label $(FAULT_NAME) \
	  > $(FAULT_COPY)/table.txt || status=1; \
	tail -n 1 $(FAULT_COPY)/table.txt; \
	found=0; \
	for folder in $(BAD_LOG_DIR)/*/; do \
	  found=1; name=$$(basename $$folder); \
	  $(TABLE) --dir $$folder --cases $$folder/cases.txt $(CLAIMS) --bad $${name%%_*} \
	    > $(CHECK_DIR)/bad/$$name.txt || status=1; \
	  tail -n 1 $(CHECK_DIR)/bad/$$name.txt; \
	done; \
	if [ $$found -eq 0 ]; then echo "reset figures bad: no folder in $(BAD_LOG_DIR)"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "reset figures bad inputs: PASS"; else echo "reset figures bad inputs: FAIL"; fi; \
	exit $$status
