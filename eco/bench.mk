# Release 1.1 testbench on the patched RTL, included by the top Makefile after eco/eco.mk
#
#   make eco-bench      every run of ECO_BENCH_RUNS on the patched copies, in Verilator
#   make eco-bench3     the same runs on the three-engine build
#   make eco-xcheck     no control output unknown after reset, in four states, on the patched RTL
#   make eco-bench-bad  the testbench on copies whose scale reaches the output one cycle early,
#                       or that keep one pending scale; must fail
#
# A run passes when it exits 0 with BENCH PASS as its last line. The block's own assertions
# are compiled in, so one that fails stops its run.

ECO_VERIFICATION_DIR := $(ECO_DIR)/verification
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_BENCH_FILES := model/ldet_model_pkg.sv $(addprefix $(ECO_TB_DIR)/,ldet_tb_pkg.sv ldet_gate_monitor.sv \
	ldet_buffer_check.sv ldet_bench.sv)
ECO_SOURCES := $(ECO_RTL_LIST) $(ECO_DIR)/tb/.patched
VERILATOR_ECO_BENCH = $(VERILATOR_BENCH) --assert

# Plusargs of each run, spaces turned to commas. Without +scale every written set gets a scale
# drawn from the seed. The second workload run keeps scale 0 and so gives release 1.0's outputs.
ECO_BENCH_RUNS := +test=workload,+seed=1 +test=workload,+seed=21,+scale=0 +test=noiseless,+seed=2 \
	+test=erasures,+seed=3 +test=extremes,+seed=4 +test=load,+seed=5 +test=resets,+seed=6 \
	+test=apb_reset_sweep,+seed=7 +test=core_reset_sweep,+seed=8 +test=apb,+seed=9 +test=slots,+seed=10 \
	+test=scale,+seed=11 +test=scale_switch,+seed=12 +test=scale_resets,+seed=13

.PHONY: eco-bench eco-bench3 eco-xcheck eco-bench-bad

$(ECO_VERIFICATION_DIR)/bench4/Vldet_tb: $(ECO_SOURCES) $(BENCH_MODELS) $(ECO_BENCH_FILES)
	mkdir -p $(@D)
	$(VERILATOR_ECO_BENCH) --top-module ldet_tb -Mdir $(@D) -f $(ECO_RTL_LIST) $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/ldet_tb.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

$(ECO_VERIFICATION_DIR)/bench3/Vldet_tb3: $(ECO_SOURCES) $(BENCH_MODELS) $(ECO_BENCH_FILES)
	mkdir -p $(@D)
	$(VERILATOR_ECO_BENCH) --top-module ldet_tb3 -Mdir $(@D) -f $(ECO_RTL_LIST) $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/ldet_tb3.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

eco-bench: eco-sources $(ECO_VERIFICATION_DIR)/bench4/Vldet_tb
	@$(call bench_loop,$(ECO_BENCH_RUNS),$(ECO_VERIFICATION_DIR)/bench4/Vldet_tb $$args,$(ECO_VERIFICATION_DIR)/bench4)

eco-bench3: eco-sources $(ECO_VERIFICATION_DIR)/bench3/Vldet_tb3
	@$(call bench_loop,$(ECO_BENCH_RUNS),$(ECO_VERIFICATION_DIR)/bench3/Vldet_tb3 $$args,$(ECO_VERIFICATION_DIR)/bench3)

# The patched four-state testbench also writes SCALE and reads the first unmapped word
eco-xcheck: eco-sources
	@mkdir -p $(ECO_VERIFICATION_DIR)/xcheck
	@$(SIM_COMMAND) --top ldet_xcheck_tb -f $(ECO_RTL_LIST) $(BENCH_MODELS) $(ECO_TB_DIR)/ldet_xcheck_tb.sv \
		> $(ECO_VERIFICATION_DIR)/xcheck/xcheck.log 2>&1; status=$$?; \
	grep -E "ERROR|XCHECK|four-state" $(ECO_VERIFICATION_DIR)/xcheck/xcheck.log | head -12; \
	[ $$status -eq 0 ] && [ "$$(grep -v -E '^(- |$$)' $(ECO_VERIFICATION_DIR)/xcheck/xcheck.log | tail -1)" = "XCHECK PASS" ]

# The patched testbench on a further patched copy of the RTL, in one build. Every run must fail
# and print the check's own message: $(call eco_bench_bad,NAME,PATCH,TOP,RUNS,MESSAGE,CASE)
eco_bench_bad = dir=$(ECO_VERIFICATION_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < $(2) || exit 1; \
	sed "s@^$(ECO_DIR)/rtl/@$$dir/rtl/@" $(ECO_RTL_LIST) > $$dir/files.f; \
	$(VERILATOR_ECO_BENCH) --top-module $(3) -Mdir $$dir/obj -f $$dir/files.f $(BENCH_MODELS) $(ECO_BENCH_FILES) \
		$(ECO_TB_DIR)/$(3).sv > $$dir/build.log 2>&1 || { grep -A3 %Error $$dir/build.log; exit 1; }; \
	missed=""; \
	for run in $(4); do \
		name=$$(echo "$$run" | tr -d '+' | tr '=' '-' | tr ',' '_'); \
		$$dir/obj/V$(3) $${run//,/ } +period_ns=$(CORE_PERIOD_NS) $(RTL_BENCH_ARGS) > $$dir/$$name.log 2>&1; status=$$?; \
		if { [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$dir/$$name.log; } && grep -q -E "$(5)" $$dir/$$name.log; then \
			printf "%-40s rejected\n" "$(3) $$name"; \
		else \
			printf "%-40s MISSED  (%s)\n" "$(3) $$name" "$$dir/$$name.log"; missed="$$missed $$name"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "the testbench missed $(6) in:$$missed"; exit 1; fi; \
	grep -h -m 1 -E "$(5)" $$dir/*.log | sort -u | head -3; echo "the testbench rejects $(6) in every run"

# With three engines the slot before every window is idle, so a scale one cycle early changes no
# output there and only the four-engine build can show it. A single pending slot fails only
# where two switches come closer than the latency, which needs three engines.
ECO_BAD_MESSAGE := output cycles differ from the model
ECO_EARLY_RUNS := +test=scale,+seed=11 +test=scale_switch,+seed=12 +test=scale_resets,+seed=13
ECO_SINGLE_SLOT_RUNS := +test=load,+seed=5 +test=scale_switch,+seed=12

eco-bench-bad: eco-sources tests/cases/scale_delay_short.patch tests/cases/scale_single_slot.patch \
		tests/cases/scale_slot_reloaded.patch
	@$(call eco_bench_bad,scale_delay_short,tests/cases/scale_delay_short.patch,ldet_tb,$(ECO_EARLY_RUNS),$(ECO_BAD_MESSAGE),a scale that reaches the output register one cycle early)
	@$(call eco_bench_bad,scale_single_slot,tests/cases/scale_single_slot.patch,ldet_tb3,$(ECO_SINGLE_SLOT_RUNS),$(ECO_BAD_MESSAGE),a single pending scale slot)
	@$(call eco_bench_bad,scale_slot_reloaded,tests/cases/scale_slot_reloaded.patch,ldet_tb3,$(ECO_SINGLE_SLOT_RUNS),$(ECO_BAD_MESSAGE)|pending_slot_free,a second pending slot that reloads whenever it is not loaded)
