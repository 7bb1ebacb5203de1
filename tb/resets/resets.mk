THREADS ?= 4
export THREADS

include tools/sim.mk
include flow/common/config.mk

CHECK_DIR = $(BUILD)/checks/resets
BENCH = tb/resets/nms_resets_tb.sv
BENCH_TOP = nms_resets_tb
DUT_TOP = ponderosa_nms
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_LIST = rtl/files.f
MODEL_LIST = rtl/models.f
CASE_LIMIT_S = 120
SUMMARY = python3 tb/resets/summary.py

TESTS = power_up_overlap in_operation_overlap list_status_presetn rst_n_fifth_cycle write_before_presetn \
  held_image_overlap

# CASES
# A case is its test and the bench's plusargs, joined by ~ and with @ for =,
# and it names its own log. draw@N runs the design in two states from the
# simulator's random draw N. random_start leaves the power-up state to that
# draw, where the bench otherwise sets the APB block's state at time 0.
POWER_UP_OFFSETS = 0.7 0.2 -0.2 -0.7
POWER_UP_PHASES = 1.1 3.3 3.7 4.2 6.3 8.9
POWER_UP_DRAWS = 1 2 3
POWER_UP_RANDOM_DRAWS = 1 2 3 4 5 6 7 8 9 10 11 12
power_up_sweep = $(foreach offset,$(POWER_UP_OFFSETS),$(foreach phase,$(POWER_UP_PHASES),power_up_overlap~offset_ns@$(offset)~pclk_phase_ns@$(phase)$(1)))
POWER_UP_CASES = $(call power_up_sweep,) \
  $(foreach draw,$(POWER_UP_DRAWS),$(call power_up_sweep,~draw@$(draw))) \
  $(foreach draw,$(POWER_UP_RANDOM_DRAWS),power_up_overlap~random_start~draw@$(draw))

# edge_ns places a pclk edge after rst_n's fall, and presetn falls offset_ns
# after it
OPERATION_CASES = \
  in_operation_overlap~edge_ns@5.9~offset_ns@6.2~thresh@7530~decay@05~limit@1~pclk_phase_ns@3.7 \
  in_operation_overlap~edge_ns@5.9~offset_ns@7.5~thresh@8000~decay@40~limit@2~pclk_phase_ns@1.1 \
  in_operation_overlap~edge_ns@6.4~offset_ns@7.0~thresh@c000~decay@ff~limit@3~pclk_phase_ns@6.3 \
  in_operation_overlap~edge_ns@6.9~offset_ns@7.4~thresh@9000~decay@10~limit@2~pclk_phase_ns@8.9 \
  in_operation_overlap~edge_ns@7.2~offset_ns@7.5~thresh@7530~decay@80~limit@1~pclk_phase_ns@2.2 \
  in_operation_overlap~edge_ns@6.1~offset_ns@6.9~thresh@a000~decay@20~limit@3~pclk_phase_ns@5.0

LIST_STATUS_CASES = $(foreach phase,1.1 3.7 6.3 8.9,list_status_presetn~pclk_phase_ns@$(phase))

# A kept box of list A is due at c0 + 5, or only a beat of list B would be
# taken there
FIFTH_CYCLE_CASES = $(foreach rank,0 1 2 3,rst_n_fifth_cycle~kept_rank@$(rank)) \
  $(foreach after,8 80 185 290,rst_n_fifth_cycle~beat_after@$(after))

# writes@ names the registers written back to back (t THRESH, d DECAY, l
# KEPT_LIMIT), the last completing at pclk edge w. presetn falls fall_ns
# after w for low pclk edges, and the first beat is offered beat_after pclk
# cycles after w. start_ values replace the landed reset values. Under
# KEPT_LIMIT 2 the threshold is seen only where the landed one lies between
# the two top scores.
WRITE_ONE = write_before_presetn~writes@t~thresh@8f36
WRITE_THREE = write_before_presetn~writes@tdl~thresh@4e20~decay@f8~limit@2
WRITE_LAST_THRESH = write_before_presetn~writes@ldt~thresh@9c40~decay@f8~limit@2~start_thresh@9cb0
WRITE_FROM_OTHER = write_before_presetn~writes@tdl~thresh@7530~decay@f8~limit@2~start_thresh@74f0~start_limit@3
WRITE_CASES = \
  $(foreach after,10 11 16 20 30 45,$(WRITE_ONE)~fall_ns@0.7~low@60~beat_after@$(after)) \
  $(foreach phase,1.1 6.3 8.9,$(WRITE_ONE)~fall_ns@0.7~low@60~beat_after@16~pclk_phase_ns@$(phase)) \
  $(foreach fall,10.7 20.7 40.7 60.7,$(WRITE_ONE)~fall_ns@$(fall)~low@60~beat_after@16) \
  $(foreach after,11 30,$(WRITE_ONE)~start_thresh@8ef6~fall_ns@0.7~low@60~beat_after@$(after)) \
  $(foreach fall,0.7 10.7,$(foreach after,11 16 20 30,$(WRITE_THREE)~fall_ns@$(fall)~low@60~beat_after@$(after))) \
  $(foreach fall,20.7 30.7 40.7 60.7,$(WRITE_THREE)~fall_ns@$(fall)~low@60~beat_after@16) \
  $(foreach after,11 16 30,$(WRITE_LAST_THRESH)~fall_ns@0.7~low@60~beat_after@$(after)~pclk_phase_ns@6.3) \
  $(WRITE_LAST_THRESH)~fall_ns@10.7~low@60~beat_after@20~pclk_phase_ns@1.1 \
  write_before_presetn~writes@tld~thresh@7530~decay@f8~limit@2~fall_ns@0.7~low@60~beat_after@16~pclk_phase_ns@8.9 \
  $(foreach after,10 13 16 17 20 25,$(WRITE_FROM_OTHER)~fall_ns@0.7~low@4~beat_after@$(after)) \
  $(foreach after,10 16 17 18 25,$(WRITE_FROM_OTHER)~fall_ns@10.7~low@4~beat_after@$(after)) \
  $(foreach after,12 17,$(WRITE_ONE)~fall_ns@0.7~low@4~beat_after@$(after)~pclk_phase_ns@6.3) \
  $(foreach after,75 90,$(WRITE_FROM_OTHER)~fall_ns@0.7~low@60~beat_after@$(after)) \
  $(WRITE_FROM_OTHER)~fall_ns@10.7~low@60~beat_after@76 \
  $(WRITE_FROM_OTHER)~fall_ns@0.7~low@4~beat_after@19 \
  $(WRITE_FROM_OTHER)~fall_ns@10.7~low@4~beat_after@20 \
  $(WRITE_ONE)~fall_ns@0.7~low@60~beat_after@75~pclk_phase_ns@8.9

# THRESH at w and KEPT_LIMIT at w + 2 leave a held image that starts at w + 7,
# and rst_n falls offset_ns from that edge. request_lag@0 turns off the
# copy request synchronizer's extra cycle.
HELD_OFFSETS = $(shell seq -30 2)
HELD_PHASES = 1.1 3.7 6.3
HELD_CASES = $(foreach phase,$(HELD_PHASES),$(foreach offset,$(HELD_OFFSETS),held_image_overlap~offset_ns@$(offset)~pclk_phase_ns@$(phase))) \
  $(foreach offset,-20 -16 -12,held_image_overlap~offset_ns@$(offset)~request_lag@0~pclk_phase_ns@3.7)

CASES = $(POWER_UP_CASES) $(OPERATION_CASES) $(LIST_STATUS_CASES) $(FIFTH_CYCLE_CASES) $(WRITE_CASES) $(HELD_CASES)
cases_of = $(foreach case,$(CASES),$(if $(filter $(1),$(firstword $(subst ~, ,$(case)))),$(case)))

case_words = $(subst ~, ,$(1))
case_args = +test=$(firstword $(call case_words,$(1))) +case=$(1) $(addprefix +,$(subst @,=,$(wordlist 2,99,$(call case_words,$(1)))))
case_draw = $(patsubst draw@%,%,$(filter draw@%,$(call case_words,$(1))))
case_command = $(if $(call case_draw,$(1)),\
  $(call sim_rtl_drawn,$(2),$(CLOCK_GATE_MODEL),$(BENCH),$(BENCH_TOP),$(DUT_TOP),$(call case_draw,$(1))),\
  $(call sim_rtl,$(2),$(CLOCK_GATE_MODEL),$(BENCH),$(BENCH_TOP))) $(call case_args,$(1))

# Runs the cases $(1) on the RTL file lists $(2) with their logs in $(3), one
# after another, and judges them for the tests $(4). Every case has its own
# time limit, and a case that leaves no verdict line fails.
define run_cases
@test -f $(CLOCK_GATE_MODEL) || (echo "resets: FAIL, $(CLOCK_GATE_MODEL) is missing"; exit 1)
@test -n "$(strip $(1))" || (echo "resets: FAIL, no case for $(4)"; exit 1)
@rm -rf $(3) && mkdir -p $(3)
@start=$$(date +%s); \
$(foreach case,$(1),timeout $(CASE_LIMIT_S) $(call case_command,$(case),$(2)) > $(3)/$(case).log 2>&1; echo $$? > $(3)/$(case).exit; ) \
echo "resets: $(words $(1)) cases in $$(( $$(date +%s) - start )) s, logs in $(3)"
endef

.PHONY: resets bad
resets: $(RTL_LIST) $(MODEL_LIST) $(BENCH)
	$(call run_cases,$(CASES),$(RTL_LIST) $(MODEL_LIST),$(CHECK_DIR)/cases,$(TESTS))
	@$(SUMMARY) --dir $(CHECK_DIR)/cases --tests "$(TESTS)" $(CASES)

# BAD INPUTS
# Each entry of FAULTS is NAME:TEST+TEST. The patch $(FAULT_DIR)/NAME.patch,
# a unified diff of files under rtl/, is applied to a copy of the RTL in
# $(CHECK_DIR)/bad/NAME, the cases of the named tests run on that copy, and
# the entry passes only if every case reaches its verdict and at least one
# fails. Each patch undoes one mend of the RTL and names the tests that the
# mend made pass. One more patch can be tried without listing it:
#   make -f tb/resets/resets.mk bad FAULTS=NAME:TEST FAULT_DIR=FOLDER
FAULT_DIR = tests/faults
FAULTS = apb_down_copy_taken:power_up_overlap+in_operation_overlap \
  apb_down_status_sent:list_status_presetn port_reset_late:rst_n_fifth_cycle \
  apb_down_write_refused:write_before_presetn held_image_dropped:write_before_presetn \
  held_image_taken:held_image_overlap held_image_never_loaded:write_before_presetn

bad:
	@test -n "$(strip $(FAULTS))" || (echo "resets bad inputs: FAIL, FAULTS lists no patch"; exit 1)
	@status=0; for fault in $(FAULTS); do \
	  $(MAKE) --no-print-directory -f tb/resets/resets.mk bad-fault FAULT=$$fault || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "resets bad inputs: PASS"; else echo "resets bad inputs: FAIL"; fi; \
	exit $$status

FAULT_NAME = $(firstword $(subst :, ,$(FAULT)))
FAULT_TESTS = $(subst +, ,$(word 2,$(subst :, ,$(FAULT))))
FAULT_PATCH = $(FAULT_DIR)/$(FAULT_NAME).patch
FAULT_COPY = $(CHECK_DIR)/bad/$(FAULT_NAME)

.PHONY: bad-fault
bad-fault:
	@test -n "$(FAULT_TESTS)" || (echo "RESETS BAD $(FAULT_NAME) FAIL: $(FAULT) names no test"; exit 1)
	@test -f $(FAULT_PATCH) || (echo "RESETS BAD $(FAULT_NAME) FAIL: $(FAULT_PATCH) is missing"; exit 1)
	@rm -rf $(FAULT_COPY) && mkdir -p $(FAULT_COPY)
	@cp -R rtl $(FAULT_COPY)/rtl
	@patch -p1 --batch --forward --silent -d $(FAULT_COPY) -i $(abspath $(FAULT_PATCH)) \
	  || (echo "RESETS BAD $(FAULT_NAME) FAIL: $(FAULT_PATCH) does not apply to rtl/"; exit 1)
	@sed 's|^rtl/|$(FAULT_COPY)/rtl/|' $(RTL_LIST) > $(FAULT_COPY)/files.f
	@sed 's|^rtl/|$(FAULT_COPY)/rtl/|' $(MODEL_LIST) > $(FAULT_COPY)/models.f
	@! grep -v '^$(FAULT_COPY)/rtl/' $(FAULT_COPY)/files.f $(FAULT_COPY)/models.f \
	  || (echo "RESETS BAD $(FAULT_NAME) FAIL: the lines above are not under rtl/"; exit 1)
	$(call run_cases,$(call cases_of,$(FAULT_TESTS)),$(FAULT_COPY)/files.f $(FAULT_COPY)/models.f,$(FAULT_COPY)/cases,$(FAULT_TESTS))
	@$(SUMMARY) --dir $(FAULT_COPY)/cases --tests "$(FAULT_TESTS)" --fault $(FAULT_NAME) $(call cases_of,$(FAULT_TESTS))
