# Release 3.2: the level-set gate on out_valid, as a metal-only ECO on release 3.1's routed
# layouts of ldet and ldet3. Release 3.1's RTL, testbench and model stay as they are; make
# applies the patches below to copies in the block's build folder.
#
#   make eco-sources    patched copies of the RTL, testbench and model in build/eco
#                       (build/ldet3/eco with BLOCK=ldet3)

ECO_DIR := $(BUILD)/eco
ECO_RTL_PATCH := eco/levels_rtl.patch
ECO_TB_PATCH := eco/levels_tb.patch
ECO_MODEL_PATCH := eco/levels_model.patch
ECO_RTL_LIST := $(ECO_DIR)/rtl/$(notdir $(RTL_FILE_LIST))
ECO_TB_FILES = $(wildcard tb/*.sv tb/*.v)

.PHONY: eco-sources

eco-sources: $(ECO_RTL_LIST) $(ECO_DIR)/tb/.patched $(ECO_DIR)/model/.patched

# The RTL list keeps release 3.1's order, with paths into the copy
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

$(ECO_DIR)/model/.patched: model/ldet_model_pkg.sv $(wildcard $(ECO_MODEL_PATCH))
	rm -rf $(ECO_DIR)/model
	mkdir -p $(ECO_DIR)
	cp -r model $(ECO_DIR)/model
	if [ -f $(ECO_MODEL_PATCH) ]; then patch -s -p1 -d $(ECO_DIR) < $(ECO_MODEL_PATCH); fi
	touch $@

# ECO layout: the patch's nets found in release 3.1's routed netlist, then the ECO stage on
# release 3.1's final database in a flow variant of its own, then the flow's final report and
# GDS
#
#   make eco-nets       the nets that the patch reads (build/eco/layout/nets.tcl)
#   make eco-layout     the ECO stage, routed, with its final DEF, netlist, SPEF and GDS
#                       (build/eco/layout/final.*), and the used spares against the committed list

ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(LDET_TOP)/eco
ECO_NETS := $(ECO_LAYOUT_DIR)/nets.tcl
USED_SPARES_LIST := eco/$(LDET_TOP)_used_spares.csv
ECO_USED_SPARES := $(ECO_LAYOUT_DIR)/used_spares.csv

ECO_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=eco \
	LDET_BLOCK=$(BLOCK) LDET_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_SETTINGS)

.PHONY: eco-nets eco-layout eco-used-spares

eco-nets: $(ECO_NETS)

$(ECO_NETS): $(LAYOUT_DIR)/final.v scripts/eco_nets.py
	mkdir -p $(ECO_LAYOUT_DIR)
	python3 scripts/eco_nets.py $< $(PLATFORM_DIR)/lib/NLDM $@.tmp --prefix "$(LDET_HIER_PREFIX)" \
		> $(ECO_LAYOUT_DIR)/nets.log 2>&1; status=$$?; cat $(ECO_LAYOUT_DIR)/nets.log; exit $$status
	mv $@.tmp $@

# In the hand-off and own-check passes RESULTS is the ECO's, and these rules stay out of them
ifneq ($(RESULTS),$(ECO_RESULTS))
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.def $(ECO_NETS) flow/eco_levels.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_DIR)
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_levels.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		ECO_START=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc \
		ECO_START_SPEF=$(RESULTS)/6_final.spef ECO_NETS=$(abspath $(ECO_NETS)) \
		ECO_REPORT=$(abspath $(ECO_LAYOUT_DIR))/eco_report.txt ECO_SPEF=$(abspath $(ECO_LAYOUT_DIR))/eco_route.spef \
		ECO_USED_SPARES=$(abspath $(ECO_USED_SPARES)) > $(ECO_LAYOUT_DIR)/eco_route.log 2>&1 < /dev/null \
		|| { tail -30 $(ECO_LAYOUT_DIR)/eco_route.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/eco_report.txt
	test -f $@ || { tail -30 $(ECO_LAYOUT_DIR)/eco_route.log; exit 1; }

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb flow/grid_rc.tcl
	rm -f $(ECO_RESULTS)/6_final.*
	$(ECO_FLOW) do-6_final.sdc do-6_report > $(ECO_LAYOUT_DIR)/final.log 2>&1 < /dev/null \
		|| { tail -30 $(ECO_LAYOUT_DIR)/final.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1 < /dev/null || { tail -30 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }

$(ECO_LAYOUT_DIR)/final.def: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT_DIR)/final.v

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

endif

eco-layout: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds eco-used-spares

# The spares that the ECO used, against the committed list
eco-used-spares: $(ECO_RESULTS)/6_1_fill.odb
	@test -f $(USED_SPARES_LIST) || { echo "FAIL: no committed list of used spares ($(USED_SPARES_LIST))"; exit 1; }
	@if diff <(grep -v '^#' $(USED_SPARES_LIST)) <(grep -v '^#' $(ECO_USED_SPARES)); then \
		echo "used spares as in $(USED_SPARES_LIST): $$(grep -v -c -e '^#' -e '^instance' $(USED_SPARES_LIST)) pins of $$(grep -v -e '^#' -e '^instance' $(USED_SPARES_LIST) | cut -d, -f1 | sort -u | wc -l) spares"; \
	else \
		echo "FAIL: the ECO used other spares or connections than $(USED_SPARES_LIST)"; exit 1; \
	fi

# Synthesis of the patched RTL: the reference for the ECO layout's equivalence
#
#   make eco-synth      netlist of release 3.2 at the SS corner, in build/eco/synth

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(LDET_TOP).v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): RTL_FILE_LIST = $(ECO_RTL_LIST)
$(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): $(ECO_RTL_LIST) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# Release 3.2's hand-off views, own checks and sign-off: release 3.1's targets on the ECO layout
#
#   make eco-handoff    views of release 3.2 in build/eco/handoff, then their checks
#   make eco-views      copies them into views/3.2 (views/3.2/ldet3), to be committed
#   make eco-signoff    the ECO layout, its views, the sign-off run of each grade and the own checks

ECO_GRADES := $(LDET_GRADES:%=%_eco)
ECO_VIEWS_DIR := $(subst views,views/3.2,$(LDET_VIEWS_DIR))
ECO_SETTINGS = RESULTS=$(ECO_RESULTS) LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
	OWN_DIR=$(ECO_DIR)/own VIEWS_DIR=$(ECO_VIEWS_DIR) \
	SIGNOFF_FAST_SPEF=$(BUILD)/signoff/$(lastword $(ECO_GRADES))/parasitics/FF.spef

.PHONY: eco-handoff eco-views eco-signoff

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_SETTINGS)

eco-views:
	$(MAKE) --no-print-directory views $(ECO_SETTINGS)

# The own checks of release 3.2 on the ECO layout and the patched sources. Those of the layout
# are release 3.1's targets with the ECO's folders and its list of used spares; placement before
# and after spare insertion is not compared again, since the frozen check of sign-off holds the
# placement to release 3.1's.
ECO_OWN_CHECKS_ldet := eco-paths eco-xcheck eco-bench eco-bench3 eco-proof-buffer eco-proof-scale-slot proof-levels tanh-check
ECO_OWN_CHECKS_ldet3 := eco-paths eco-xcheck eco-bench-ldet3 eco-proof-buffer eco-proof-survivors
ECO_OWN_CHECKS := $(ECO_OWN_CHECKS_$(BLOCK))

.PHONY: eco-signoff-own eco-proof-buffer eco-proof-scale-slot eco-proof-survivors eco-verdicts

eco-proof-buffer: $(ECO_RTL_LIST)
	@$(call buffer_proof,$(ECO_DIR)/rtl,$(PROOF_DIR)/eco_buffer,-a)
	@grep -q "Properties:  All = $$((2 * $(ENGINES))). Proved = $$((2 * $(ENGINES))). Disproved = 0. Undecided = 0." \
		$(PROOF_DIR)/eco_buffer/pdr.log || { echo "FAIL: the read-buffer order is not proved on release 3.2"; exit 1; }
	@echo "read-buffer order proved for all $$((2 * $(ENGINES))) backward units of release 3.2"

eco-proof-scale-slot: $(ECO_RTL_LIST)
	@$(call scale_slot_proof,$(ECO_DIR)/rtl,$(PROOF_DIR)/eco_scale_slot,-a)
	@grep -q "Properties:  All = 1. Proved = 1. Disproved = 0. Undecided = 0." $(PROOF_DIR)/eco_scale_slot/pdr.log \
		|| { echo "FAIL: the second pending scale slot is not proved idle on release 3.2"; exit 1; }
	@echo "the second pending scale slot never loads with $(ENGINES) engines in release 3.2"

eco-proof-survivors: $(ECO_RTL_LIST)
	@$(call survivor_proof,$(ECO_DIR)/rtl,$(PROOF_DIR)/eco_survivors,,-a)
	@grep -q "Properties:  All = 7. Proved = 7. Disproved = 0. Undecided = 0." $(PROOF_DIR)/eco_survivors/pdr.log \
		|| { echo "FAIL: the four survivors are not proved harmless on release 3.2"; exit 1; }
	@echo "the four survivors of ldet3's first draw are proved harmless in release 3.2"

eco-signoff-own:
	@failed=""; \
	for check in own-checks check-hold; do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check $(ECO_SETTINGS) USED_SPARES=$(USED_SPARES_LIST) || failed="$$failed $$check"; \
	done; \
	echo "=== check-floorplan"; \
	$(MAKE) --no-print-directory check-floorplan DEF=$(ECO_LAYOUT_DIR)/final.def USED_SPARES=$(USED_SPARES_LIST) \
		|| failed="$$failed check-floorplan"; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 3.2 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 3.2 passed"

# The ECO layout, its views, the sign-off run of each grade and the own checks
eco-signoff: eco-sources eco-synth eco-layout
	$(MAKE) --no-print-directory eco-handoff 2>&1 | tee $(ECO_DIR)/handoff.log; status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] || echo "FAIL: the hand-off views of release 3.2"; \
	for grade in $(ECO_GRADES); do \
		signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$grade $(SIGNOFF_FLAGS) \
			2>&1 | tee $(BUILD)/signoff_$$grade.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-signoff-own 2>&1 | tee $(ECO_DIR)/signoff_own.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory -s eco-verdicts; \
	exit $$status

eco-verdicts:
	@for grade in $(ECO_GRADES); do \
		echo "$$grade: $$(tail -1 $(BUILD)/signoff_$$grade.log 2>/dev/null || echo "no sign-off run")"; \
	done
	@echo "$(LDET_TOP) release 3.2 own checks: $$(tail -1 $(ECO_DIR)/signoff_own.log 2>/dev/null || echo "not run")"

# The ECO layout's picture for the documents (doc/TOP_eco_layout.png), with a white frame around
# each cluster that holds used spares, and the spare table with the used spares marked
#
#   make eco-layout-picture
#   make eco-spare-table  the spares of the ECO layout, used ones marked (doc/TOP_eco_spares.csv)

ECO_PICTURE := doc/$(LDET_TOP)_eco_layout.png

.PHONY: eco-layout-picture eco-spare-table

eco-layout-picture: $(ECO_LAYOUT_DIR)/final.def flow/eco_picture.tcl scripts/picture_marks.py $(USED_SPARES_LIST)
	LEFS="$(PLATFORM_LEFS)" DEF=$(ECO_LAYOUT_DIR)/final.def USED_SPARES=$(USED_SPARES_LIST) IMAGE=$(abspath $(ECO_PICTURE)) \
		IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -gui -no_init flow/eco_picture.tcl \
		> $(ECO_LAYOUT_DIR)/layout_picture.log 2>&1 < /dev/null
	@grep "^used cluster" $(ECO_LAYOUT_DIR)/layout_picture.log || { echo "FAIL: no used cluster in the picture's log"; exit 1; }
	python3 scripts/picture_marks.py $(ECO_PICTURE) --size 12 --thickness 3 \
		--die $$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(ECO_LAYOUT_DIR)/final.def) \
		$$(awk '/^used cluster/ { printf " --point %s %s", $$4, $$5 }' $(ECO_LAYOUT_DIR)/layout_picture.log)

eco-spare-table: $(ECO_LAYOUT_DIR)/final.def scripts/spare_table.py $(USED_SPARES_LIST)
	python3 scripts/spare_table.py $(ECO_LAYOUT_DIR)/final.def doc/$(LDET_TOP)_eco_spares.csv --top $(LDET_TOP) \
		--used $(USED_SPARES_LIST)

# The testbench of release 3.2 on the patched copies
include eco/bench.mk

# Setup at SS and hold at FF through each used spare, on sign-off's extraction of the ECO layout,
# in each mode (build/eco/own/eco_paths_MODE.log)
ECO_SIGNOFF_PARASITICS = $(BUILD)/signoff/$(lastword $(ECO_GRADES))/parasitics

.PHONY: eco-paths eco-paths-bad

eco-paths: THREADS = $(OWN_THREADS)
eco-paths:
	@mkdir -p $(ECO_DIR)/own
	@status=0; \
	for mode in $(LDET_HOLD_MODES); do \
		echo "mode $$mode"; \
		LEFS="$(PLATFORM_LEFS)" DEF=$(ECO_LAYOUT_DIR)/final.def SDC=$(MODE_SDC)$$mode.sdc \
			SS_LIBS="$(call corner_libs,SS)" FF_LIBS="$(call corner_libs,FF)" \
			SS_SPEF=$(ECO_SIGNOFF_PARASITICS)/SS.spef FF_SPEF=$(ECO_SIGNOFF_PARASITICS)/FF.spef \
			USED_SPARES=$(USED_SPARES_LIST) $(PNR_SCRIPT_COMMAND) scripts/eco_paths.tcl \
			> $(ECO_DIR)/own/eco_paths_$$(basename $$mode).log 2>&1 < /dev/null || status=1; \
		grep -v -E '^(read |wrote |generated-by|\[INFO |\[WARNING )' $(ECO_DIR)/own/eco_paths_$$(basename $$mode).log; \
	done; \
	exit $$status

# The same with 100 ps of hold uncertainty, which must fail
eco-paths-bad: THREADS = $(OWN_THREADS)
eco-paths-bad: tests/cases/eco_paths_hold_100.sdc
	@mkdir -p $(ECO_DIR)/own/bad
	@$(call expect_failure,$(MAKE) --no-print-directory eco-paths LDET_HOLD_MODES=../tests/cases/eco_paths_hold_100 \
		MODE_SDC=constraints/,$(ECO_DIR)/own/bad/eco_paths.log,^FAIL: .* misses timing,100 ps of hold uncertainty)
