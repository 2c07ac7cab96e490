# Both resets at their minimum length, with either pin falling first and overlaps from 10 to 40 ns,
# from random start states in the simulator. After the resets STATUS and SWITCH must read 0 and
# the soft-decision port must stay zero until the first LOAD, which must then open it in time.
# Half the runs hold a LOAD into the resets. A run passes when it exits 0 with BENCH PASS as its
# last line.
#
#   make reset-order      ldet and ldet3 at both core periods, every skew, with and without a held
#                         LOAD, RESET_ORDER_STATES start states each
#   make reset-order-bad  the same sweep with RESET_ORDER_BAD_STATES start states on a copy whose
#                         core takes a request during an APB reset; must fail
RESET_ORDER_DIR = $(VERIFICATION_DIR)/reset_order
RESET_ORDER_BENCH := scripts/reset_order/ldet_reset_order_tb.sv
RESET_ORDER_SKEWS ?= -30 -23.3 -10 -5 -1 0 1 5 10 17 23.3 30
RESET_ORDER_STATES ?= 20
RESET_ORDER_BAD_STATES ?= 5
RESET_ORDER_JOBS ?= 4
RESET_ORDER_TIMEOUT ?= 120
RESET_ORDER_PORT_MESSAGE := soft-decision port open before the first LOAD

# The runs go side by side, so each simulates in one thread
reset-order reset-order-bad: SIM_THREADS = 1

# Every run of the sweep, RESET_ORDER_JOBS at a time, each with a start state and seed of its own.
# The results file gets one line per run: block, pass or FAIL, run name.
# The simulator starts build threads on every CPU it may use, whatever its own thread count, so
# the runs are pinned to PIN_CPUS, or else to the first RESET_ORDER_JOBS CPUs that make may use.
# $(call reset_order_sweep,TOP:FILE_LIST ...,STATES,LOG_DIR)
reset_order_sweep = rm -rf $(3); mkdir -p $(3); : > $(3)/results; state=0; \
	cpus="$(PIN_CPUS)"; \
	[ -n "$$cpus" ] || cpus=$$(python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:$(RESET_ORDER_JOBS)]))'); \
	for block in $(1); do \
		top=$${block%%:*}; list=$${block\#*:}; \
		sources=$$(sed -e 's@//.*@@' -e 's@\#.*@@' $$list | grep -v '^+'); \
		[ -n "$$sources" ] || { echo "FAIL: no sources in $$list"; exit 1; }; \
		for period in $(CORE_PERIODS_NS); do for skew in $(RESET_ORDER_SKEWS); do for held in 0 1; do \
			for run in $$(seq $(2)); do \
				state=$$((state + 1)); \
				name=$${top}_$${period}ns_skew$${skew}_held$${held}_state$${state}; \
				while [ $$(jobs -rp | wc -l) -ge $(RESET_ORDER_JOBS) ]; do wait -n; done; \
				( timeout $(RESET_ORDER_TIMEOUT) taskset -c $$cpus $(SIM_COMMAND) $(call sim_start,random:$$state) \
					$(call sim_define,LDET_TOP=$$top) $$sources $(BENCH_MODELS) $(RESET_ORDER_BENCH) \
					+period_ns=$$period +skew_ns=$$skew +held_load=$$held +seed=$$state \
					< /dev/null > $(3)/$$name.log 2>&1; \
				status=$$?; last=$$(grep -v -E '^(- |$$)' $(3)/$$name.log | tail -1); \
				if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
				echo "$$top $$result $$name" >> $(3)/results ) & \
			done; \
		done; done; done; \
	done; \
	wait; \
	expected=$$(( $(words $(1)) * $(words $(CORE_PERIODS_NS)) * $(words $(RESET_ORDER_SKEWS)) * 2 * $(2) )); \
	runs=$$(wc -l < $(3)/results); \
	[ "$$runs" -gt 0 ] || { echo "FAIL: no run ran"; exit 1; }; \
	[ "$$runs" -eq "$$expected" ] || { echo "FAIL: $$runs of $$expected runs reported"; exit 1; }

.PHONY: reset-order reset-order-bad

reset-order:
	@started=$$SECONDS; \
	$(call reset_order_sweep,ldet:rtl/files.f ldet3:rtl/files3.f,$(RESET_ORDER_STATES),$(RESET_ORDER_DIR)/runs); \
	for top in ldet ldet3; do \
		echo "$$top: $$(grep -c "^$$top pass " $(RESET_ORDER_DIR)/runs/results) runs passed," \
			"$$(grep -c "^$$top FAIL " $(RESET_ORDER_DIR)/runs/results) failed"; \
	done; \
	echo "$$((SECONDS - started)) s for $$(wc -l < $(RESET_ORDER_DIR)/runs/results) runs"; \
	failed=$$(grep " FAIL " $(RESET_ORDER_DIR)/runs/results | cut -d ' ' -f 3 | sort); \
	if [ -n "$$failed" ]; then \
		for name in $$(echo "$$failed" | head -5); do \
			echo "--- $(RESET_ORDER_DIR)/runs/$$name.log"; \
			grep -m 3 ERROR $(RESET_ORDER_DIR)/runs/$$name.log || tail -3 $(RESET_ORDER_DIR)/runs/$$name.log; \
		done; \
		echo "reset order failed in $$(echo "$$failed" | wc -l) runs"; exit 1; \
	fi; \
	echo "reset order passed"

# A run rejects the copy when it fails with the port's message
reset-order-bad: tests/cases/apb_reset_wait_removed.patch
	@rm -rf $(RESET_ORDER_DIR)/bad && mkdir -p $(RESET_ORDER_DIR)/bad && cp -r rtl $(RESET_ORDER_DIR)/bad/rtl
	@patch -s -p1 -d $(RESET_ORDER_DIR)/bad < $< || exit 1
	@for list in files files3; do sed 's@^rtl/@$(RESET_ORDER_DIR)/bad/rtl/@' rtl/$$list.f > $(RESET_ORDER_DIR)/bad/$$list.f; done
	@started=$$SECONDS; \
	$(call reset_order_sweep,ldet:$(RESET_ORDER_DIR)/bad/files.f ldet3:$(RESET_ORDER_DIR)/bad/files3.f,$(RESET_ORDER_BAD_STATES),$(RESET_ORDER_DIR)/bad/runs); \
	rejected=0; other=0; \
	for top in ldet ldet3; do \
		count=0; \
		for name in $$(grep "^$$top FAIL " $(RESET_ORDER_DIR)/bad/runs/results | cut -d ' ' -f 3); do \
			if grep -q "$(RESET_ORDER_PORT_MESSAGE)" $(RESET_ORDER_DIR)/bad/runs/$$name.log; then \
				count=$$((count + 1)); \
			else \
				other=$$((other + 1)); echo "failed for another reason: $(RESET_ORDER_DIR)/bad/runs/$$name.log"; \
			fi; \
		done; \
		echo "$$top: $$count of $$(grep -c "^$$top " $(RESET_ORDER_DIR)/bad/runs/results) runs rejected the copy"; \
		rejected=$$((rejected + count)); \
	done; \
	echo "$$((SECONDS - started)) s for $$(wc -l < $(RESET_ORDER_DIR)/bad/runs/results) runs"; \
	grep -h -m 1 "$(RESET_ORDER_PORT_MESSAGE)" $(RESET_ORDER_DIR)/bad/runs/*.log | head -1; \
	if [ $$rejected -eq 0 ]; then echo "no run rejects a core that takes a request during an APB reset"; exit 1; fi; \
	echo "$$rejected of $$(wc -l < $(RESET_ORDER_DIR)/bad/runs/results) runs reject a core that takes a request during an APB reset" \
		"($$other failed for another reason)"
