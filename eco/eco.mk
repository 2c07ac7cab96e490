# Release 1.1: the soft-symbol scale, as a functional ECO on release 1.0's routed database.
# Included by the top Makefile. Release 1.0's sources stay as they are; the patches below are
# applied to copies under $(ECO_DIR).
#
#   make eco-sources    patched copies of the RTL and the testbench in build/eco

ECO_DIR := $(BUILD)/eco
ECO_RTL_PATCH := eco/scale_rtl.patch
ECO_TB_PATCH := eco/scale_tb.patch
ECO_RTL_LIST := $(ECO_DIR)/rtl/files.f
ECO_TB_FILES = $(wildcard tb/*.sv tb/*.v)

.PHONY: eco-sources

eco-sources: $(ECO_RTL_LIST) $(ECO_DIR)/tb/.patched

# The RTL list keeps release 1.0's order, with paths into the copy
$(ECO_RTL_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(ECO_RTL_PATCH)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -p1 -d $(ECO_DIR) < $(ECO_RTL_PATCH)
	sed 's@^rtl/@$(ECO_DIR)/rtl/@' $(RTL_FILE_LIST) > $@

$(ECO_DIR)/tb/.patched: $(ECO_TB_FILES) $(wildcard $(ECO_TB_PATCH))
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	if [ -f $(ECO_TB_PATCH) ]; then patch -s -p1 -d $(ECO_DIR) < $(ECO_TB_PATCH); fi
	touch $@

# Synthesis of the patched RTL: the reference for equivalence and the source of the new cells
#
#   make eco-synth      netlist of release 1.1 at the SS corner, in build/eco/synth

ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/ldet.v

$(ECO_SYNTH_DIR)/ldet.v: $(ECO_RTL_LIST) $(CONSTRAINTS) constraints/ldet_scale.sdc constraints/ldet_eco_synthesis.sdc \
		$(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1)

$(ECO_SYNTH_DIR)/ldet.v: RTL_FILE_LIST = $(ECO_RTL_LIST)
$(ECO_SYNTH_DIR)/ldet.v: SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/ldet.v: FLOW_SDC = constraints/ldet_eco_synthesis.sdc

# Setup slack of the soft-symbol index path at SS, on a final layout and its SPEF (the index
# select may add no stage there): $(call index_path,DEF,SPEF,SDC,LOG)
index_path = mkdir -p $(dir $(4)); DEF=$(1) SPEF=$(2) $(LAYOUT_CHECK_ENV) SDC="$(3)" \
	$(PNR_SCRIPT_COMMAND) scripts/index_path.tcl > $(4) 2>&1; status=$$?; \
	grep -E "^(FAIL|FIGURE|Layout|launch|Worst|  *-?[0-9.]+ ps)" $(4); exit $$status

.PHONY: index-path

index-path: THREADS = $(OWN_THREADS)
index-path:
	@$(call index_path,$(LAYOUT_DIR)/final.def,$(FINAL_SPEF),constraints/ldet_func.sdc,$(OWN_DIR)/index_path.log)

# ECO layout: the patch from the synthesized netlist, then the ECO stage on release 1.0's
# final database in a flow variant of its own
#
#   make eco-patch      new and changed registers with their cones (build/eco/layout/patch.tcl)
#   make eco-place      the patch placed and legalized, before routing (for trials)

ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_RESULTS := $(ORFS_WORK)/results/asap7/ldet/eco
ECO_PATCH := $(ECO_LAYOUT_DIR)/patch.tcl
ECO_SDC := $(RESULTS)/6_final.sdc $(abspath constraints/ldet_scale.sdc)

ECO_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=eco \
	LDET_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_SETTINGS)

.PHONY: eco-patch eco-place

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_SYNTH_DIR)/ldet.v $(SYNTH_DIR)/ldet.v eco/scale_cones.tcl
	mkdir -p $(ECO_LAYOUT_DIR)
	LEFS="$(PLATFORM_LEFS)" NETLIST=$(ECO_SYNTH_DIR)/ldet.v OLD_REGISTERS=$(SYNTH_DIR)/registers.tsv PATCH=$@.tmp \
		$(PNR_SCRIPT_COMMAND) eco/scale_cones.tcl > $(ECO_LAYOUT_DIR)/patch.log 2>&1 \
		|| { grep -v -E "^\[(INFO|WARNING ORD-2011)" $(ECO_LAYOUT_DIR)/patch.log | tail -20; exit 1; }
	grep -E "^(registers|cone|FAIL)" $(ECO_LAYOUT_DIR)/patch.log
	mv $@.tmp $@

# $(call eco_stage,SCRIPT,LOG,SETTINGS)
eco_stage = mkdir -p $(ECO_RESULTS); \
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
	ECO_START=$(RESULTS)/6_final.odb ECO_SDC="$(ECO_SDC)" ECO_PATCH=$(abspath $(ECO_PATCH)) \
	ECO_REPORT=$(abspath $(ECO_LAYOUT_DIR))/eco_report.txt $(3) > $(2) 2>&1

eco-place: $(ECO_PATCH) $(RESULTS)/6_final.def eco/scale_apply.tcl
	@$(call eco_stage,eco/scale_apply.tcl,$(ECO_LAYOUT_DIR)/eco_place.log,ECO_OUT_PLACED=$(ECO_RESULTS)/5_eco_placed.odb ECO_STOP_BEFORE_ROUTE=1)
	@cat $(ECO_LAYOUT_DIR)/eco_report.txt
	@test -f $(ECO_RESULTS)/5_eco_placed.odb || { tail -30 $(ECO_LAYOUT_DIR)/eco_place.log; exit 1; }

#   make eco-layout     the ECO stage, routed, then the flow's final report and GDS
#                       (build/eco/layout/final.def, final.v, final.gds)

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds

$(ECO_RESULTS)/5_route.odb: $(ECO_PATCH) $(RESULTS)/6_final.def eco/scale_apply.tcl constraints/ldet_scale.sdc
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	$(call eco_stage,eco/scale_apply.tcl,$(ECO_LAYOUT_DIR)/eco_route.log,ECO_OUT_PLACED=$(ECO_RESULTS)/5_eco_placed.odb) \
		|| { tail -30 $(ECO_LAYOUT_DIR)/eco_route.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/eco_report.txt
	test -f $@ || { tail -30 $(ECO_LAYOUT_DIR)/eco_route.log; exit 1; }

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb flow/grid_rc.tcl
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO_LAYOUT_DIR)/final.log 2>&1 \
		|| { tail -30 $(ECO_LAYOUT_DIR)/final.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }

$(ECO_LAYOUT_DIR)/final.def: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT_DIR)/final.v

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

# Release 1.1's hand-off views, own checks and sign-off: release 1.0's targets on the ECO layout
#
#   make eco-handoff    views of release 1.1 in build/eco/handoff, then their checks
#   make eco-views      copies them into views/1.1, to be committed
#   make eco-signoff    the ECO layout, its views, the sign-off run and the own checks

ECO_SIGNOFF_OUT := $(BUILD)/signoff/ldet_eco
ECO_SETTINGS = RESULTS=$(ECO_RESULTS) LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
	MODE_SDC=constraints/ldet_scale_ OWN_DIR=$(ECO_DIR)/own VIEWS_DIR=views/1.1 \
	SIGNOFF_FAST_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef

.PHONY: eco-handoff eco-views eco-signoff eco-signoff-own eco-proof-buffer eco-index-path

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_SETTINGS)

eco-views:
	$(MAKE) --no-print-directory views $(ECO_SETTINGS)

eco-index-path: THREADS = $(OWN_THREADS)
eco-index-path:
	@echo "release 1.0"
	@$(call index_path,$(LAYOUT_DIR)/final.def,$(FINAL_SPEF),constraints/ldet_func.sdc,$(OWN_DIR)/index_path.log)
	@echo "release 1.1"
	@$(call index_path,$(ECO_LAYOUT_DIR)/final.def,$(ECO_RESULTS)/6_final.spef,constraints/ldet_scale_func.sdc,$(ECO_DIR)/own/index_path.log)

eco-proof-buffer: $(ECO_RTL_LIST)
	@$(call buffer_proof,$(ECO_DIR)/rtl,$(PROOF_DIR)/eco_buffer,-a)
	@grep -q "Properties:  All = $$((2 * $(ENGINES))). Proved = $$((2 * $(ENGINES))). Disproved = 0. Undecided = 0." \
		$(PROOF_DIR)/eco_buffer/pdr.log || { echo "FAIL: the read-buffer order is not proved on release 1.1"; exit 1; }
	@echo "read-buffer order proved for all $$((2 * $(ENGINES))) backward units of release 1.1"

eco-signoff: eco-sources eco-synth eco-layout
	$(MAKE) --no-print-directory eco-handoff 2>&1 | tee $(ECO_DIR)/handoff.log; status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] || echo "FAIL: release 1.1's hand-off views"; \
	signoff run signoff/ldet_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
		2>&1 | tee $(ECO_DIR)/signoff.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory eco-signoff-own || status=1; \
	tail -1 $(ECO_DIR)/signoff.log; exit $$status

# Release 1.0's own checks on the ECO layout, with the patched RTL and testbench
eco-signoff-own:
	@failed=""; \
	for check in own-checks check-hold; do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check $(ECO_SETTINGS) || failed="$$failed $$check"; \
	done; \
	for check in eco-xcheck eco-bench3 eco-proof-buffer model-check tanh-check eco-index-path; do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "=== check-floorplan"; \
	$(MAKE) --no-print-directory check-floorplan DEF=$(ECO_LAYOUT_DIR)/final.def || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.1 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.1 passed"
