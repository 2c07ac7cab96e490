# Release 3.2 testbench on the patched copies, included at the end of eco/eco.mk
#
#   make eco-bench        every run of the ECO's design description and of its extra bench on
#                         the patched copies, in Verilator, at each core period (BLOCK=ldet3: the
#                         ldet3 top)
#   make eco-bench3       the same runs on the three-engine build of ldet
#   make eco-bench-ldet3  make eco-bench with BLOCK=ldet3
#   make eco-xcheck       no control output and no levels_in_force unknown after reset, in four
#                         states (eco-xcheck-bad: a copy whose levels_in_force has no reset; must fail)
#   make eco-bench-bad    the patched testbench on copies of the patched RTL with the level gate
#                         broken; must fail
#   make eco-bench-equivalent  the copy that sets levels_in_force from the first pending slot
#                         alone, which no run can tell apart; must pass
#
# A run passes when it exits 0 with BENCH PASS as its last line. The block's own assertions are
# compiled in, so one that fails stops its run.

ECO_VERIFICATION_DIR := $(ECO_DIR)/verification
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_SOURCES := $(ECO_RTL_LIST) $(ECO_DIR)/tb/.patched $(ECO_DIR)/model/.patched
ECO_DESIGN := $(if $(filter ldet3,$(LDET_TOP)),eco/design3.json,eco/design.json)

# The clock-gate, read-buffer and level-gate checkers are bound into the design, which the bench
# of the design description must not be, so only these runs compile them
ECO_BENCH_FILES := $(ECO_DIR)/model/ldet_model_pkg.sv $(addprefix $(ECO_TB_DIR)/,ldet_tb_pkg.sv \
	ldet_gate_monitor.sv ldet_buffer_check.sv ldet_levels_check.sv ldet_bench.sv)
VERILATOR_ECO_BENCH = $(VERILATOR_BENCH) --assert

# Plusargs of each run, spaces turned to commas: the design description's runs, the resets run of
# the extra bench and the level-gate cases alone with another seed
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))') \
	+test=resets,+seed=6 +test=levels,+seed=14

.PHONY: eco-bench eco-bench3 eco-bench-ldet3 eco-design-files-check eco-xcheck eco-xcheck-bad
.PHONY: eco-bench-bad eco-bench-equivalent

# The ECO's design description lists the patched copies in release 3.1's order
eco-design-files-check: $(ECO_RTL_LIST)
	@python3 -c 'import json, sys; design = json.load(open("$(ECO_DESIGN)")); \
		built = [l.strip() for l in open("$(ECO_RTL_LIST)") if l.strip()]; \
		bench = design["bench"]["files"]; \
		sys.exit("$(ECO_DESIGN) files differ from $(ECO_RTL_LIST)" if design["files"] != built else \
			"$(ECO_DESIGN) bench is not the patched one" if not all(f.startswith("$(ECO_DIR)/") for f in bench) else 0)'

$(ECO_VERIFICATION_DIR)/bench4/Vldet_tb: $(ECO_SOURCES) $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR_ECO_BENCH) --top-module ldet_tb -Mdir $(@D) -f $(ECO_RTL_LIST) $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/ldet_tb.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

$(ECO_VERIFICATION_DIR)/bench3/Vldet_tb3: $(ECO_SOURCES) $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR_ECO_BENCH) --top-module ldet_tb3 -Mdir $(@D) -f $(ECO_RTL_LIST) $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/ldet_tb3.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

$(ECO_VERIFICATION_DIR)/bench_ldet3/Vldet3_tb: $(ECO_SOURCES) $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR_ECO_BENCH) --top-module ldet3_tb -Mdir $(@D) -f $(ECO_RTL_LIST) $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/ldet3_tb.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

ECO_BLOCK_BENCH := $(if $(filter ldet3,$(LDET_TOP)),bench_ldet3/Vldet3_tb,bench4/Vldet_tb)

eco-bench: eco-sources eco-design-files-check $(ECO_VERIFICATION_DIR)/$(ECO_BLOCK_BENCH)
	@$(call bench_loop,$(ECO_BENCH_RUNS),$(ECO_VERIFICATION_DIR)/$(ECO_BLOCK_BENCH) $$args,$(dir $(ECO_VERIFICATION_DIR)/$(ECO_BLOCK_BENCH)))

eco-bench3: eco-sources $(ECO_VERIFICATION_DIR)/bench3/Vldet_tb3
	@$(call bench_loop,$(ECO_BENCH_RUNS),$(ECO_VERIFICATION_DIR)/bench3/Vldet_tb3 $$args,$(ECO_VERIFICATION_DIR)/bench3)

eco-bench-ldet3:
	@$(MAKE) --no-print-directory eco-bench BLOCK=ldet3

# Four-state check on the patched RTL, and on a copy that must fail it
eco_xcheck_run = mkdir -p $(2); $(SIM_COMMAND) $(call sim_define,LDET_TOP=$(LDET_TOP)) --top ldet_xcheck_tb -f $(1) $(BENCH_MODELS) \
	$(ECO_TB_DIR)/ldet_xcheck_tb.sv > $(2)/xcheck.log 2>&1; status=$$?; grep -E "ERROR|XCHECK|four-state" $(2)/xcheck.log | head -12; \
	[ $$status -eq 0 ] && [ "$$(grep -v -E '^(- |$$)' $(2)/xcheck.log | tail -1)" = "XCHECK PASS" ]

eco-xcheck: eco-sources
	@$(call eco_xcheck_run,$(ECO_RTL_LIST),$(ECO_VERIFICATION_DIR)/xcheck)

ECO_XCHECK_BAD_DIR := $(ECO_VERIFICATION_DIR)/xcheck_bad

eco-xcheck-bad: eco-sources tests/cases/levels_not_reset.patch
	@rm -rf $(ECO_XCHECK_BAD_DIR) && mkdir -p $(ECO_XCHECK_BAD_DIR) && cp -r $(ECO_DIR)/rtl $(ECO_XCHECK_BAD_DIR)/rtl
	@patch -s -p1 -d $(ECO_XCHECK_BAD_DIR) < tests/cases/levels_not_reset.patch || exit 1
	@sed 's@^$(ECO_DIR)/rtl/@$(ECO_XCHECK_BAD_DIR)/rtl/@' $(ECO_RTL_LIST) > $(ECO_XCHECK_BAD_DIR)/files.f
	@if ($(call eco_xcheck_run,$(ECO_XCHECK_BAD_DIR)/files.f,$(ECO_XCHECK_BAD_DIR))); then \
		echo "the four-state check passed a levels_in_force without reset"; exit 1; \
	elif grep -q "levels_in_force x" $(ECO_XCHECK_BAD_DIR)/xcheck.log; then \
		echo "the four-state check rejects a levels_in_force without reset"; \
	else \
		echo "the four-state check failed for another reason"; exit 1; \
	fi

# The patched testbench on a further patched copy of the RTL. Every run must fail at every core
# period and print the check's own message: $(call eco_bench_bad,NAME,PATCH,TOP,RUNS,MESSAGE,CASE)
eco_bench_bad = dir=$(ECO_VERIFICATION_DIR)/$(1)_$(3); rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < $(2) || exit 1; \
	sed "s@^$(ECO_DIR)/rtl/@$$dir/rtl/@" $(ECO_RTL_LIST) > $$dir/files.f; \
	$(VERILATOR_ECO_BENCH) --top-module $(3) -Mdir $$dir/obj -f $$dir/files.f $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/$(3).sv > $$dir/build.log 2>&1 || { grep -A3 %Error $$dir/build.log; exit 1; }; \
	missed=""; \
	for period in $(CORE_PERIODS_NS); do for run in $(4); do \
		name=$$(echo "$$run" | tr -d '+' | tr '=' '-' | tr ',' '_')_$${period}ns; \
		$$dir/obj/V$(3) $${run//,/ } +period_ns=$$period $(RTL_BENCH_ARGS) > $$dir/$$name.log 2>&1; status=$$?; \
		if { [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$dir/$$name.log; } && grep -q -E "$(5)" $$dir/$$name.log; then \
			printf "%-50s rejected\n" "$(1) $(3) $$name"; \
		else \
			printf "%-50s MISSED  (%s)\n" "$(1) $(3) $$name" "$$dir/$$name.log"; missed="$$missed $$name"; \
		fi; \
	done; done; \
	if [ -n "$$missed" ]; then echo "the testbench missed $(6) in:$$missed"; exit 1; fi; \
	grep -h -m 1 -E "$(5)" $$dir/*.log | sort -u | head -3; echo "the testbench rejects $(6) in every run"

# The level-gate cases alone and the slots run, which streams from several offsets after each
# core reset. A gate one edge early shows at the outputs only with four engines, because with
# three the slot before every window is idle; the checker in the output stage sees it with both.
# A run stops printing after 30 errors, and the slots run's own latency checks may fill those
# before the gate's check at the end. Each case is a target of its own (eco-bad-NAME).
ECO_BAD_RUNS := +test=levels,+seed=14 +test=slots,+seed=10
ECO_GATE_MESSAGE := level gate: segment [0-9]+|first beat at slot [0-9]+
ECO_EARLY_MESSAGE := $(ECO_GATE_MESSAGE)|levels_in_force 1 after core edge
ECO_BAD_CASES := levels_gate_valid_only levels_gate_data_only levels_not_reset levels_reset_open levels_set_early \
	levels_set_late levels_set_slot1 levels_set_at_switch levels_gate_or levels_version_02

eco-bench-bad: $(addprefix eco-bad-,$(ECO_BAD_CASES))

.PHONY: $(addprefix eco-bad-,$(ECO_BAD_CASES))

eco-bad-levels_gate_valid_only: eco-sources tests/cases/levels_gate_valid_only.patch
	@$(call eco_bench_bad,levels_gate_valid_only,tests/cases/levels_gate_valid_only.patch,ldet_tb,$(ECO_BAD_RUNS),outputs not zero while out_valid is low,out_llr and out_soft without the gate)

eco-bad-levels_gate_data_only: eco-sources tests/cases/levels_gate_data_only.patch
	@$(call eco_bench_bad,levels_gate_data_only,tests/cases/levels_gate_data_only.patch,ldet_tb,$(ECO_BAD_RUNS),$(ECO_GATE_MESSAGE),out_valid without the gate)

eco-bad-levels_not_reset: eco-sources tests/cases/levels_not_reset.patch
	@for top in ldet_tb ldet_tb3; do \
		$(call eco_bench_bad,levels_not_reset,tests/cases/levels_not_reset.patch,$$top,$(ECO_BAD_RUNS),$(ECO_GATE_MESSAGE),levels_in_force never cleared by a core reset); \
	done

eco-bad-levels_set_early: eco-sources tests/cases/levels_set_early.patch
	@for top in ldet_tb ldet_tb3; do \
		$(call eco_bench_bad,levels_set_early,tests/cases/levels_set_early.patch,$$top,$(ECO_BAD_RUNS),$(ECO_EARLY_MESSAGE),levels_in_force set one edge early); \
	done

eco-bad-levels_set_late: eco-sources tests/cases/levels_set_late.patch
	@for top in ldet_tb ldet_tb3; do \
		$(call eco_bench_bad,levels_set_late,tests/cases/levels_set_late.patch,$$top,$(ECO_BAD_RUNS),$(ECO_GATE_MESSAGE),levels_in_force set one edge late); \
	done

eco-bad-levels_reset_open: eco-sources tests/cases/levels_reset_open.patch
	@$(call eco_bench_bad,levels_reset_open,tests/cases/levels_reset_open.patch,ldet_tb,$(ECO_BAD_RUNS),$(ECO_GATE_MESSAGE),levels_in_force set by a core reset)

eco-bad-levels_set_slot1: eco-sources tests/cases/levels_set_slot1.patch
	@$(call eco_bench_bad,levels_set_slot1,tests/cases/levels_set_slot1.patch,ldet_tb,$(ECO_BAD_RUNS),$(ECO_GATE_MESSAGE),levels_in_force set from the second pending slot alone)

eco-bad-levels_set_at_switch: eco-sources tests/cases/levels_set_at_switch.patch
	@$(call eco_bench_bad,levels_set_at_switch,tests/cases/levels_set_at_switch.patch,ldet_tb,$(ECO_BAD_RUNS),$(ECO_GATE_MESSAGE),levels_in_force set at the switch)

eco-bad-levels_gate_or: eco-sources tests/cases/levels_gate_or.patch
	@$(call eco_bench_bad,levels_gate_or,tests/cases/levels_gate_or.patch,ldet_tb,$(ECO_BAD_RUNS),out_valid 1. expected 0,a gate that ORs levels_in_force into the valid term)

eco-bad-levels_version_02: eco-sources tests/cases/levels_version_02.patch
	@$(call eco_bench_bad,levels_version_02,tests/cases/levels_version_02.patch,ldet_tb,$(ECO_BAD_RUNS),ID reads 4c4402,ID version left at 0x02)

# The first switch after a core reset always takes the first pending slot, since the reset
# clears both, so a levels_in_force set from that slot alone behaves as the patched RTL.
eco-bench-equivalent: eco-sources tests/cases/levels_set_slot0.patch
	@dir=$(ECO_VERIFICATION_DIR)/levels_set_slot0; rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < tests/cases/levels_set_slot0.patch || exit 1; \
	sed "s@^$(ECO_DIR)/rtl/@$$dir/rtl/@" $(ECO_RTL_LIST) > $$dir/files.f; \
	$(VERILATOR_ECO_BENCH) --top-module ldet_tb3 -Mdir $$dir/obj -f $$dir/files.f $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/ldet_tb3.sv > $$dir/build.log 2>&1 || { grep -A3 %Error $$dir/build.log; exit 1; }; \
	$(call bench_loop,$(ECO_BENCH_RUNS),$$dir/obj/Vldet_tb3 $$args,$$dir)

include scripts/levels_proof/proof.mk
