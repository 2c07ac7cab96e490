# Equivalence of a layout netlist with the RTL, by eqcheck on a reference that gatesyn writes.
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below.

EQCHECK ?= eqcheck
EQ_NETLIST ?= $(BUILD)/layout/global_place.v
EQ_DIR ?= $(realpath $(BUILD))/eqcheck
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,LVT RVT SLVT, \
	$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQ_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/report.json
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(LDET_TOP) $(addprefix --lib ,$(EQ_LIBS)) --blackbox fakeregfile_64x64 \
		--remove-port scan_out -o $(EQ_DIR)/in/ref.v \
		--findings $(EQ_DIR)/in/findings.txt $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQ_DIR)/ref.log; exit 1)
	python3 scripts/drop_output_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top $(LDET_TOP) --port scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LDET_TOP)'"; \
	  echo "verilog_design2_top: '$(LDET_TOP)'"; \
	  printf "liberty_files: ['%s'" $(firstword $(EQ_LIBS)); \
	  printf ", '%s'" $(wordlist 2,99,$(EQ_LIBS)); echo "]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(SYNTH_DIR))/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E "Verdict" run.log; exit $$status

# The same check on a copy of the netlist with one AND gate turned into an OR; it must fail.
.PHONY: equivalence-bad
equivalence-bad: $(EQ_NETLIST)
	mkdir -p $(BUILD)/eqcheck-bad
	awk '!done && /^ *AND2x2_ASAP7_75t_R / { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1 } { print }' \
		$(EQ_NETLIST) > $(BUILD)/eqcheck-bad/and_made_or.v
	@if $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(BUILD)/eqcheck-bad/and_made_or.v \
			EQ_DIR=$(realpath $(BUILD))/eqcheck-bad/check > $(BUILD)/eqcheck-bad/run.log 2>&1; then \
		cat $(BUILD)/eqcheck-bad/run.log; echo "the equivalence check passed a netlist with an AND made OR"; exit 1; \
	elif grep -q "NOT EQUIVALENT\|exit 1)" $(BUILD)/eqcheck-bad/run.log; then \
		grep Verdict $(BUILD)/eqcheck-bad/run.log; echo "the equivalence check rejects the altered netlist, as it should"; \
	else \
		cat $(BUILD)/eqcheck-bad/run.log; echo "the equivalence check failed for another reason"; exit 1; \
	fi
