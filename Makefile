# ldet implementation
SHELL := /bin/bash
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Physical design: synthesis, floorplan, placement and the CI flow check
#
#   make synth        netlist at the SS corner
#   make floorplan    outline, SRAMs, pins, scan flops and power grid
#   make place        global and detailed placement, scan chains, spare cells
#   make ci-flow      through global placement, with the flow and floorplan checks
#
# Each stage keeps its database and DEF under build/ and restarts only when its inputs change.
# THREADS sets the threads of one run and PIN_CPUS pins it to those CPUs (as taskset -c).
#
# BLOCK picks the block: ldet (four engines, the default) or ldet3 (three engines). Each has its
# settings in flow/BLOCK.mk and its own build folder, build for ldet and build/ldet3 for ldet3,
# so that both layouts stand side by side. make signoff builds and signs off both.

BLOCK ?= ldet
BLOCKS := ldet ldet3
include flow/$(BLOCK).mk

BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)$(LDET_BUILD_FOLDER)
RTL_FILE_LIST ?= $(LDET_FILE_LIST)
ENGINES ?= $(LDET_ENGINES)
THREADS ?= 8
PIN_CPUS ?=
PLACE_SEED ?= 1
PIN = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

FLOW_SDC := $(LDET_FLOW_SDC)
SYNTH_SDC := $(LDET_SYNTH_SDC)
# Each mode's SDC is $(MODE_SDC)MODE.sdc
MODE_SDC ?= constraints/ldet_
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILE_LIST) 2>/dev/null | grep -v '^+')

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
ORFS_WORK := $(abspath $(BUILD))/flow
RESULTS := $(ORFS_WORK)/results/asap7/$(LDET_TOP)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(LDET_TOP)/base
SYNTH_NETLIST := $(SYNTH_DIR)/$(LDET_TOP).v

include tools/tools.mk
include tools/equivalence.mk
include tools/check.mk

# The platform's list of cells that routing or scan can't use, plus DFFHQx4, which has no scan
# twin; it must be given here, as the platform sets the variable after the design's settings.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	LDET_BLOCK=$(BLOCK) LDET_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_SETTINGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Write a stage's database as DEF and Verilog: $(call stage_def,DB,NAME)
stage_def = mkdir -p $(LAYOUT_DIR) && STAGE_DB=$(1) STAGE_DEF=$(LAYOUT_DIR)/$(2).def STAGE_NETLIST=$(LAYOUT_DIR)/$(2).v \
	$(PNR_SCRIPT_COMMAND) flow/write_def.tcl > $(LAYOUT_DIR)/$(2).def.log 2>&1

# A picture of a DEF: $(call picture,NAME)
picture = LEFS="$(PLATFORM_LEFS)" DEF=$(LAYOUT_DIR)/$(1).def IMAGE=$(abspath $(LAYOUT_DIR))/$(1).png \
	QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -gui -no_init flow/picture.tcl \
	> $(LAYOUT_DIR)/$(1).png.log 2>&1

.PHONY: synth synth-units floorplan place ci-flow check-floorplan check-floorplan-bad clean-layout

synth: $(SYNTH_NETLIST)

# ldet keeps its ENGINES parameter on the synthesis command line, as at release 1.0; ldet3 sets it
# in its own top.
SYNTH_ENGINES := $(if $(filter ldet,$(LDET_TOP)),$(ENGINES))

$(SYNTH_NETLIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042" $(SYNTH_DIR)/synth.log || true

# Cells by unit, from a run that keeps the hierarchy
synth-units: $(BUILD)/synth_units/cell_usage.rpt

$(BUILD)/synth_units/cell_usage.rpt: SYNTH_DIR = $(BUILD)/synth_units
$(BUILD)/synth_units/cell_usage.rpt: SYNTH_BY_UNIT = 1
$(BUILD)/synth_units/cell_usage.rpt: $(RTL_FILE_LIST) $(RTL_SOURCES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1

# Floorplan, SRAMs, pins, scan swap and power grid
floorplan: $(LAYOUT_DIR)/floorplan.def

$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(CONSTRAINTS) flow/config.mk flow/$(BLOCK).mk flow/outline.tcl \
		flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl tools/tools.mk
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	cp constraints/ldet_common.tcl $(RESULTS)/
	$(FLOW) floorplan

$(LAYOUT_DIR)/floorplan.def: $(RESULTS)/2_floorplan.odb flow/write_def.tcl
	mkdir -p $(LAYOUT_DIR)
	$(call stage_def,$<,floorplan)

# Global placement, scan chains, resizing, detailed placement and spare cells
place: $(LAYOUT_DIR)/global_place.def $(LAYOUT_DIR)/detail_place.def $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.png

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	rm -f $(RESULTS)/3_*
	$(FLOW) $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) $(RESULTS)/3_5_place_dp.odb

# Spare cells in free sites of the detailed placement; nothing placed moves
$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb flow/spares.tcl flow/$(BLOCK).mk
	mkdir -p $(ORFS_LOGS)
	SPARES_IN=$< SPARES_OUT=$@ $(PNR_SCRIPT_COMMAND) flow/spares.tcl > $(ORFS_LOGS)/3_6_spares.log 2>&1 \
		|| { tail -20 $(ORFS_LOGS)/3_6_spares.log; exit 1; }
	grep -E "^(Spares|Grid point)" $(ORFS_LOGS)/3_6_spares.log
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc

$(LAYOUT_DIR)/detail_place.def: $(RESULTS)/3_5_place_dp.odb flow/write_def.tcl
	mkdir -p $(LAYOUT_DIR)
	$(call stage_def,$<,detail_place)

$(LAYOUT_DIR)/global_place.def: $(RESULTS)/3_3_place_gp.odb flow/write_def.tcl
	mkdir -p $(LAYOUT_DIR)
	$(call stage_def,$<,global_place)

$(LAYOUT_DIR)/place.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	mkdir -p $(LAYOUT_DIR)
	$(call stage_def,$<,place)

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	$(call picture,$*)

# CI: the flow through global placement, then its checks
ci-flow: $(LAYOUT_DIR)/global_place.def $(LAYOUT_DIR)/global_place.png
	DB=$(RESULTS)/3_3_place_gp.odb SDC=$(FLOW_SDC) LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
		$(PNR_SCRIPT_COMMAND) flow/flow_checks.tcl 2>&1 | tee $(LAYOUT_DIR)/flow_checks.log
	$(MAKE) --no-print-directory check-floorplan DEF=$(LAYOUT_DIR)/global_place.def

# Floorplan and scan targets on a placed DEF (DEF=...); check-floorplan-bad shows a failure.
# DEFs of the stages before spare insertion hold no spares, which the check then reports as not
# yet inserted. Any other DEF must hold them, unless SPARES_EXPECTED=no is given.
CHECK_DEF ?= $(LAYOUT_DIR)/place.def
SPARE_FREE_STAGES := floorplan global_place detail_place
SPARES_EXPECTED ?= $(if $(filter $(SPARE_FREE_STAGES),$(basename $(notdir $(or $(DEF),$(CHECK_DEF))))),no,yes)

# The spares that a metal-only ECO connected: a file of instance,cell,pin,net lines, one for each
# signal pin of a used spare. Only an ECO layout gets one. Without it every spare must be unused.
USED_SPARES ?=

check-floorplan:
	LEFS="$(PLATFORM_LEFS)" DEF=$(or $(DEF),$(CHECK_DEF)) FLOW_CONFIG="flow/config.mk flow/$(BLOCK).mk" \
		SPARES_EXPECTED=$(SPARES_EXPECTED) USED_SPARES=$(USED_SPARES) \
		timeout 600 $(PIN) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl < /dev/null

check-floorplan-bad: $(LAYOUT_DIR)/global_place.def tests/cases/pin_on_east_edge.tcl
	mkdir -p $(BUILD)/check_bad
	LEFS="$(PLATFORM_LEFS)" DEF=$(LAYOUT_DIR)/global_place.def BAD_DEF=$(BUILD)/check_bad/pin_on_east_edge.def \
		$(PIN) $(OPENROAD) -exit -no_init tests/cases/pin_on_east_edge.tcl > $(BUILD)/check_bad/make_def.log 2>&1
	@if $(MAKE) --no-print-directory check-floorplan DEF=$(BUILD)/check_bad/pin_on_east_edge.def SPARES_EXPECTED=no \
			> $(BUILD)/check_bad/check.log 2>&1; then \
		cat $(BUILD)/check_bad/check.log; echo "the floorplan check passed a pin on the east edge"; exit 1; \
	elif grep -q "FAIL: port in_valid on the east edge" $(BUILD)/check_bad/check.log; then \
		grep "FAIL" $(BUILD)/check_bad/check.log; echo "the floorplan check rejects the pin on the east edge"; \
	else \
		cat $(BUILD)/check_bad/check.log; echo "the floorplan check failed for another reason"; exit 1; \
	fi

clean-layout:
	rm -rf $(ORFS_WORK) $(LAYOUT_DIR)

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS
#
#   make cts            clock trunk and trees, SRAM clocks, timing repair on the built tree
#   make global-route   global route and its repair, with the congestion report
#   make route          detailed route
#   make eco            timing repair on the extracted routes, then filler cells
#   make final          final database, DEF, netlist, GDS and a picture of the layout
#   make layout-picture the picture of the routed layout for the documents (doc/TOP_layout.png)
#   make congestion-map horizontal routing demand by gcell, from the global route's guides
#   make spare-table    the spare cells of the routed layout, by cluster (doc/TOP_spares.csv)
#
# Each stage writes NAME.def and NAME.v under build/layout.

GDS := $(RESULTS)/6_final.gds

.PHONY: cts global-route route eco final layout-picture congestion-map spare-table

cts: $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.png

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/config.mk flow/cts_trunk.tcl flow/cts_repair.tcl $(CONSTRAINTS)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) do-cts

$(LAYOUT_DIR)/cts.def: $(RESULTS)/4_cts.odb flow/write_def.tcl
	$(call stage_def,$<,cts)

global-route: $(LAYOUT_DIR)/global_route.def

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/route_layers.tcl
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) do-5_1_grt

$(LAYOUT_DIR)/global_route.def: $(RESULTS)/5_1_grt.odb flow/write_def.tcl
	$(call stage_def,$<,global_route)

route: $(LAYOUT_DIR)/route.def

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(FLOW) do-5_2_route

$(LAYOUT_DIR)/route.def: $(RESULTS)/5_2_route.odb flow/write_def.tcl
	$(call stage_def,$<,route)

eco: $(LAYOUT_DIR)/eco.def

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb flow/eco_timing.tcl
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT_DIR)/eco.def: $(RESULTS)/5_route.odb flow/write_def.tcl
	$(call stage_def,$<,eco)

# The placements before and after spare insertion come first, for check-spare-placement; the
# final DEF is then the latest stage
final: $(LAYOUT_DIR)/detail_place.def $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds \
	$(LAYOUT_DIR)/final.png

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb flow/grid_rc.tcl
	rm -f $(RESULTS)/6_*
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(GDS): $(RESULTS)/6_final.def
	$(FLOW) do-gds

$(LAYOUT_DIR)/final.def: $(RESULTS)/6_final.def
	mkdir -p $(LAYOUT_DIR)
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.v $(LAYOUT_DIR)/final.v

$(LAYOUT_DIR)/final.gds: $(GDS)
	mkdir -p $(LAYOUT_DIR)
	cp $< $@

# Horizontal routing demand by gcell from the global route, with the band above each SRAM
congestion-map: $(LAYOUT_DIR)/final.def scripts/congestion_map.py
	python3 scripts/congestion_map.py $(RESULTS)/route.guide $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/congestion.png \
		--halo $(LDET_MACRO_HALO) | tee $(LAYOUT_DIR)/congestion.log

# The spare cells of the routed layout, for a metal-only ECO to choose from
spare-table: $(LAYOUT_DIR)/final.def scripts/spare_table.py
	python3 scripts/spare_table.py $(LAYOUT_DIR)/final.def doc/$(LDET_TOP)_spares.csv --top $(LDET_TOP)

layout-picture: $(LAYOUT_DIR)/final.def flow/layout_picture.tcl
	LEFS="$(PLATFORM_LEFS)" DEF=$(LAYOUT_DIR)/final.def IMAGE=$(abspath doc/$(LDET_TOP)_layout.png) IMAGE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -gui -no_init flow/layout_picture.tcl \
		> $(LAYOUT_DIR)/layout_picture.log 2>&1

# ---------------------------------------------------------------------------
# Own sign-off scripts: the targets that the sign-off command does not measure
#
#   make check-slvt     SLVT share of a netlist or DEF (NETLIST=..., the latest layout netlist)
#   make check-loops    worst add-compare-select loop slack per engine (LOOP_DEF=..., SPEF=...)
#   make check-clocks   insertion delay and skew of both clocks, after the tree (CLOCK_DEF=...)
#   make check-hold     hold at FF against the clock transition and sign-off's extraction
#   make check-scan     scan shift through every chain (SCAN_NETLIST=..., a stitched netlist)
#   make check-spare-placement  the placement before spare insertion against the one after
#                       (SPARE_BEFORE_DEF=..., SPARE_AFTER_DEF=...): nothing moved, only spares added
#   make check-used-spares-bad  small ECOs on the routed layout, one that the spare checks
#                       accept and broken ones that they reject
#   make own-checks     those of the four that apply to the latest layout stage
#   make path-classes   worst setup slack by class of path (PATH_DEF=..., SPEF=...), for the records
#
# Each has a -bad target, which makes a broken input from the built files and passes only if the
# check rejects it. check-spares-bad breaks the spare insertion four ways. own-checks-bad runs them
# all. check-floorplan and check-scan take the list of a metal-only ECO's used spares as
# USED_SPARES=FILE; without it every spare must be unused.

include tools/scan_sim.mk

OWN_DIR := $(BUILD)/own
OWN_THREADS ?= 4

# Stages as the layout writes them, and the latest one by time
LAYOUT_STAGES := floorplan global_place place cts global_route route final
PLACED_STAGES := global_place place cts global_route route final
CLOCKED_STAGES := cts global_route route final
LATEST_DEF = $(firstword $(shell ls -t $(wildcard $(LAYOUT_STAGES:%=$(LAYOUT_DIR)/%.def)) 2>/dev/null))
LATEST_STAGE = $(basename $(notdir $(LATEST_DEF)))
LATEST_NETLIST = $(firstword $(wildcard $(LAYOUT_DIR)/$(LATEST_STAGE).v) $(wildcard $(SYNTH_NETLIST)))
PLACED_DEF = $(firstword $(shell ls -t $(wildcard $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/global_place.def) 2>/dev/null))

NETLIST ?= $(LATEST_NETLIST)
LOOP_DEF ?= $(if $(filter $(LATEST_STAGE),$(PLACED_STAGES)),$(LATEST_DEF))
CLOCK_DEF ?= $(LATEST_DEF)
SCAN_NETLIST ?= $(if $(filter $(LATEST_STAGE),$(PLACED_STAGES)),$(LATEST_NETLIST))

# The flow's SPEF belongs to the final database only
SPEF ?= $(if $(filter final,$(basename $(notdir $(LOOP_DEF)))),$(wildcard $(RESULTS)/6_final.spef))

LAYOUT_CHECK_ENV = LEFS="$(PLATFORM_LEFS)" LIB_DIR=$(PLATFORM_DIR)/lib/NLDM SDC=$(FLOW_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR)

# Run a layout script into its log and show the log without the tool's reading messages:
# $(call layout_check,DEF,SPEF,SCRIPT,LOG)
layout_check = mkdir -p $(OWN_DIR); test -f "$(1)" || { echo "FAIL: no layout DEF ($(1))"; exit 1; }; \
	DEF=$(1) SPEF=$(2) $(LAYOUT_CHECK_ENV) $(PNR_SCRIPT_COMMAND) $(3) > $(4) 2>&1; status=$$?; \
	grep -v -E '^(read |wrote |generated-by|\[INFO )' $(4); exit $$status

# Pass only if a check fails for the expected reason: $(call expect_failure,COMMAND,LOG,REASON,CASE)
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed $(4)"; exit 1; \
	elif grep -q -E "$(3)" $(2); then grep -E "FAIL|ERROR" $(2); echo "the check rejects $(4)"; \
	else cat $(2); echo "the check failed on $(4) for another reason"; exit 1; fi

.PHONY: check-slvt check-loops check-clocks check-hold check-scan own-checks path-classes
.PHONY: check-slvt-bad check-loops-bad check-clocks-bad check-hold-bad check-scan-bad own-checks-bad
.PHONY: check-spare-placement check-spares-bad

check-loops check-clocks check-hold check-scan path-classes check-loops-bad check-clocks-bad check-hold-bad check-scan-bad: THREADS = $(OWN_THREADS)
check-spares-bad: THREADS = $(OWN_THREADS)

check-slvt:
	@test -f "$(NETLIST)" || { echo "FAIL: no netlist ($(NETLIST))"; exit 1; }
	tclsh scripts/slvt_share.tcl $(NETLIST)

check-loops:
	@$(call layout_check,$(LOOP_DEF),$(SPEF),scripts/loop_slack.tcl,$(OWN_DIR)/loop_slack.log)

check-clocks:
	@$(call layout_check,$(CLOCK_DEF),$(SPEF),scripts/clock_report.tcl,$(OWN_DIR)/clock_report.log)

# Worst setup slack by class of path, for the closure records (PATH_DEF=..., SPEF=...)
# in functional mode at the block's fastest grade
PATH_DEF ?= $(LOOP_DEF)

path-classes: FLOW_SDC = $(MODE_SDC)$(LDET_PATH_MODE).sdc

path-classes:
	@$(call layout_check,$(PATH_DEF),$(SPEF),scripts/path_classes.tcl,$(OWN_DIR)/path_classes.log)

# Hold at FF on the final layout, against the top's clock transition and against sign-off's
# extraction, for the routed repair's margin (LDET_ECO_HOLD_MARGIN). It reads the fast-corner
# extraction of the block's last sign-off run.
SIGNOFF_FAST_SPEF := $(BUILD)/signoff/$(lastword $(LDET_GRADES))/parasitics/FF.spef
HOLD_MARGIN ?= $(shell sed -n 's/^export LDET_ECO_HOLD_MARGIN = //p' flow/config.mk)
CLOCK_TRANSITIONS := 5 10 20 40 80 120

check-hold:
	@test -f $(SIGNOFF_FAST_SPEF) || { echo "FAIL: no sign-off extraction ($(SIGNOFF_FAST_SPEF)); run make signoff"; exit 1; }
	@test -n "$(HOLD_MARGIN)" || { echo "FAIL: no LDET_ECO_HOLD_MARGIN in flow/config.mk"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for mode in $(LDET_HOLD_MODES); do \
		log=$(OWN_DIR)/hold_margin_$$mode.log; \
		$(LAYOUT_CHECK_ENV) DEF=$(LAYOUT_DIR)/final.def SPEF=$(FINAL_SPEF) SIGNOFF_SPEF=$(SIGNOFF_FAST_SPEF) \
			LIBS="$(call corner_libs,FF)" SDC=$(MODE_SDC)$$mode.sdc TRANSITIONS="$(CLOCK_TRANSITIONS)" \
			HOLD_MARGIN=$(HOLD_MARGIN) \
			$(PNR_SCRIPT_COMMAND) scripts/hold_margin.tcl > $$log 2>&1 || status=1; \
		grep -v -E '^(read |wrote |generated-by|\[INFO |\[WARNING STA-1140)' $$log; \
	done; \
	exit $$status

check-hold-bad:
	@mkdir -p $(OWN_DIR)/bad
	@$(call expect_failure,$(MAKE) --no-print-directory check-hold HOLD_MARGIN=1,$(OWN_DIR)/bad/hold_margin.log,^FAIL: the routed repair's hold margin of 1 ps,a margin of 1 ps)

# The kit's cell models cover RVT only. Run-time copies serve LVT and SLVT, renamed and without
# the primitives that the RVT files already define.
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_DIR := $(OWN_DIR)/scan

$(SCAN_DIR)/cells/cells.f:
	mkdir -p $(@D)
	for vt in L SL; do \
		for file in $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v; do \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$file \
				> $(@D)/$${vt}_$$(basename $$file); \
		done; \
	done
	ls $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v $(@D)/L_*.v $(@D)/SL_*.v > $@

check-scan: $(SCAN_DIR)/cells/cells.f
	@test -f "$(SCAN_NETLIST)" || { echo "FAIL: no stitched netlist ($(SCAN_NETLIST))"; exit 1; }
	USED_SPARES=$(USED_SPARES) tclsh scripts/scan_shift/trace_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/$(notdir $(SCAN_NETLIST)).chains
	@echo "Scan shift simulation of $(SCAN_NETLIST)"
	@$(SCAN_SIM_COMMAND) $(call sim_define,LDET_TOP=$(LDET_TOP)) -f $(SCAN_DIR)/cells/cells.f macros/fakeregfile_64x64.v $(SCAN_NETLIST) \
		scripts/scan_shift/ldet_scan_tb.sv -f $(SCAN_DIR)/$(notdir $(SCAN_NETLIST)).chains \
		> $(SCAN_DIR)/$(notdir $(SCAN_NETLIST)).log 2>&1; status=$$?; \
		cat $(SCAN_DIR)/$(notdir $(SCAN_NETLIST)).log; \
		[ $$status -eq 0 ] && grep -q "^Scan shift: .* none lost" $(SCAN_DIR)/$(notdir $(SCAN_NETLIST)).log

SPARE_BEFORE_DEF ?= $(LAYOUT_DIR)/detail_place.def
SPARE_AFTER_DEF ?= $(LAYOUT_DIR)/place.def

check-spare-placement:
	@test -f "$(SPARE_BEFORE_DEF)" -a -f "$(SPARE_AFTER_DEF)" || \
		{ echo "FAIL: no placement before or after spare insertion ($(SPARE_BEFORE_DEF), $(SPARE_AFTER_DEF))"; exit 1; }
	python3 scripts/compare_placement.py $(SPARE_BEFORE_DEF) $(SPARE_AFTER_DEF)

# Every check that applies to the latest layout stage
own-checks:
	@test -n "$(LATEST_STAGE)" || { echo "FAIL: no layout in $(LAYOUT_DIR)"; exit 1; }
	@echo "Latest layout stage: $(LATEST_STAGE)"
	@checks="check-slvt"; \
	if [ -n "$(filter $(LATEST_STAGE),$(PLACED_STAGES))" ]; then checks="$$checks check-loops check-scan"; fi; \
	if [ -n "$(filter $(LATEST_STAGE),$(CLOCKED_STAGES))" ]; then checks="$$checks check-clocks"; fi; \
	failed=""; \
	for check in $$checks; do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $$checks"

# Broken inputs, made from the built files
check-slvt-bad:
	@test -f "$(NETLIST)" || { echo "FAIL: no netlist ($(NETLIST))"; exit 1; }
	@mkdir -p $(OWN_DIR)/bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(NETLIST) > $(OWN_DIR)/bad/slvt_everywhere.v
	@$(call expect_failure,tclsh scripts/slvt_share.tcl $(OWN_DIR)/bad/slvt_everywhere.v,$(OWN_DIR)/bad/slvt.log,^FAIL: SLVT cells are,a netlist with every RVT cell made SLVT)

check-loops-bad: tests/cases/acs_register_far.tcl
	@test -f "$(PLACED_DEF)" || { echo "FAIL: no placed DEF"; exit 1; }
	@mkdir -p $(OWN_DIR)/bad
	DEF=$(PLACED_DEF) BAD_DEF=$(OWN_DIR)/bad/acs_register_far.def LEFS="$(PLATFORM_LEFS)" \
		$(PNR_SCRIPT_COMMAND) tests/cases/acs_register_far.tcl > $(OWN_DIR)/bad/acs_register_far.log 2>&1
	@$(call expect_failure,$(MAKE) --no-print-directory check-loops LOOP_DEF=$(OWN_DIR)/bad/acs_register_far.def SPEF=,$(OWN_DIR)/bad/loops.log,^FAIL: engine 1 backward0 loop misses setup,a metric register moved to the far end of the core)

check-clocks-bad: tests/cases/register_off_tree.tcl
	@test -f "$(PLACED_DEF)" || { echo "FAIL: no placed DEF"; exit 1; }
	@mkdir -p $(OWN_DIR)/bad
	@$(call expect_failure,$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(PLACED_DEF) SPEF=,$(OWN_DIR)/bad/clocks_placed.log,^FAIL: core_clk has no clock tree,the placed layout before the tree)
	@if [ -n "$(filter $(basename $(notdir $(CLOCK_DEF))),$(CLOCKED_STAGES))" ]; then \
		DEF=$(CLOCK_DEF) BAD_DEF=$(OWN_DIR)/bad/register_off_tree.def LEFS="$(PLATFORM_LEFS)" \
			$(PNR_SCRIPT_COMMAND) tests/cases/register_off_tree.tcl > $(OWN_DIR)/bad/register_off_tree.log 2>&1 || exit 1; \
		$(call expect_failure,$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(OWN_DIR)/bad/register_off_tree.def SPEF=,$(OWN_DIR)/bad/clocks_off_tree.log,^FAIL: core_clk has no clock tree,a register taken off the tree); \
	else \
		echo "no layout with a clock tree yet, so a register off the tree is not tried"; \
	fi

check-scan-bad: tests/cases/scan_pin_tied_low.tcl $(SCAN_DIR)/cells/cells.f
	@test -f "$(SCAN_NETLIST)" || { echo "FAIL: no stitched netlist ($(SCAN_NETLIST))"; exit 1; }
	@mkdir -p $(OWN_DIR)/bad
	tclsh tests/cases/scan_pin_tied_low.tcl $(SCAN_NETLIST) $(OWN_DIR)/bad/scan_si_low.v SI
	@$(call expect_failure,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(OWN_DIR)/bad/scan_si_low.v,$(OWN_DIR)/bad/scan_si_low.log,^FAIL: chain [0-7] is broken after,a netlist with one chain link cut)
	tclsh tests/cases/scan_pin_tied_low.tcl $(SCAN_NETLIST) $(OWN_DIR)/bad/scan_se_low.v SE
	@$(call expect_failure,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(OWN_DIR)/bad/scan_se_low.v,$(OWN_DIR)/bad/scan_se_low.log,Scan shift: [1-9][0-9]* of [0-9]+ bits lost,a netlist with one flop that does not shift)

# Broken spare insertions, made from the placement with spares: a spare flip-flop on a chain, a
# cluster without its XOR2, the north-west cluster gone, and a logic cell moved by the insertion
SPARE_BAD_DIR := $(OWN_DIR)/bad/spares
spare_case = LEFS="$(PLATFORM_LEFS)" DEF=$(SPARE_AFTER_DEF) BAD_DEF=$(SPARE_BAD_DIR)/$(1).def \
	BAD_NETLIST=$(SPARE_BAD_DIR)/$(1).v $(PIN) $(OPENROAD) -exit -no_init tests/cases/$(1).tcl > $(SPARE_BAD_DIR)/$(1).log 2>&1

check-spares-bad: $(SCAN_DIR)/cells/cells.f
	@test -f "$(SPARE_AFTER_DEF)" || { echo "FAIL: no placement with spares ($(SPARE_AFTER_DEF))"; exit 1; }
	@mkdir -p $(SPARE_BAD_DIR)
	$(call spare_case,spare_in_chain)
	@$(call expect_failure,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SPARE_BAD_DIR)/spare_in_chain.v,$(SPARE_BAD_DIR)/scan.log,^FAIL: spare flip-flop spare_2_04_sdfh_0 is on chain,a spare flip-flop on a chain in the scan trace)
	@$(call expect_failure,$(MAKE) --no-print-directory check-floorplan DEF=$(SPARE_BAD_DIR)/spare_in_chain.def,$(SPARE_BAD_DIR)/floorplan_chain.log,^FAIL: .* 1 on a chain \(spare_2_04_sdfh_0\),a spare flip-flop on a chain in the floorplan check)
	$(call spare_case,spare_cell_missing)
	@$(call expect_failure,$(MAKE) --no-print-directory check-floorplan DEF=$(SPARE_BAD_DIR)/spare_cell_missing.def,$(SPARE_BAD_DIR)/floorplan_missing.log,^FAIL: .*spare_2_04 lacks xor2_0,a cluster without its XOR2)
	$(call spare_case,spare_cluster_removed)
	@$(call expect_failure,$(MAKE) --no-print-directory check-floorplan DEF=$(SPARE_BAD_DIR)/spare_cluster_removed.def,$(SPARE_BAD_DIR)/floorplan_reach.log,^FAIL: farthest of [0-9]+ logic cells from a cluster,the north-west cluster removed)
	$(call spare_case,instance_moved)
	@$(call expect_failure,$(MAKE) --no-print-directory check-spare-placement SPARE_AFTER_DEF=$(SPARE_BAD_DIR)/instance_moved.def,$(SPARE_BAD_DIR)/placement.log,^FAIL: 1 instances moved or changed,a logic cell moved by the insertion)

# Used spares of a metal-only ECO, made from the routed layout before the ECO. A small ECO with
# its list (a spare gate beside a scan link and a spare flip-flop stitched into that chain) must
# pass the floorplan check and the scan check, and fail the floorplan check without its list.
# Then the broken ones: an unlisted spare connected, a chain through a used spare gate and
# through a used spare buffer, a used flip-flop on no chain, lists that differ from the layout,
# and a list that is missing.
USED_SPARES_DIR := $(OWN_DIR)/bad/used_spares
USED_SPARES_BASE_DEF ?= $(LAYOUT_DIR)/final.def
# $(call used_spares_case,NAME,SCRIPT,SETTINGS)
used_spares_case = LEFS="$(PLATFORM_LEFS)" DEF=$(USED_SPARES_BASE_DEF) CASE_DEF=$(USED_SPARES_DIR)/$(1).def \
	CASE_NETLIST=$(USED_SPARES_DIR)/$(1).v CASE_LIST=$(USED_SPARES_DIR)/$(1).csv $(3) \
	timeout 600 $(PIN) $(OPENROAD) -exit -no_init tests/cases/$(2).tcl < /dev/null > $(USED_SPARES_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(USED_SPARES_DIR)/$(1).log; exit 1; }
# $(call used_spares_floorplan,NAME,LIST,REASON,CASE) and the same for the scan check
used_spares_floorplan = $(call expect_failure,$(MAKE) --no-print-directory check-floorplan DEF=$(USED_SPARES_DIR)/$(1).def \
	USED_SPARES=$(2),$(USED_SPARES_DIR)/$(1)_$(notdir $(basename $(or $(2),none))).floorplan.log,$(3),$(4))
used_spares_scan = $(call expect_failure,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(USED_SPARES_DIR)/$(1).v \
	USED_SPARES=$(2),$(USED_SPARES_DIR)/$(1)_$(notdir $(basename $(or $(2),none))).scan.log,$(3),$(4))

.PHONY: check-used-spares-bad

check-used-spares-bad: THREADS = $(OWN_THREADS)
check-used-spares-bad: $(SCAN_DIR)/cells/cells.f
	@test -f "$(USED_SPARES_BASE_DEF)" || { echo "FAIL: no routed layout ($(USED_SPARES_BASE_DEF))"; exit 1; }
	@rm -rf $(USED_SPARES_DIR)
	@mkdir -p $(USED_SPARES_DIR)/lists
	$(call used_spares_case,spare_eco,spare_eco)
	@for check in "check-floorplan DEF=$(USED_SPARES_DIR)/spare_eco.def" "check-scan SCAN_NETLIST=$(USED_SPARES_DIR)/spare_eco.v"; do \
		log=$(USED_SPARES_DIR)/spare_eco.$${check%% *}.log; \
		if ! $(MAKE) --no-print-directory $$check USED_SPARES=$(USED_SPARES_DIR)/spare_eco.csv > $$log 2>&1; then \
			cat $$log; echo "$${check%% *} rejects the small ECO with its list"; exit 1; \
		fi; \
		grep -E "used spare|Used spare|Floorplan check:|Scan shift:|Scan flops:" $$log; \
		echo "$${check%% *} accepts the small ECO with its list"; \
	done
	@$(call used_spares_floorplan,spare_eco,,^FAIL: no spare output connected but the ties: spare_2_04_,the small ECO without its list)
	$(call used_spares_case,used_spare_unlisted,used_spare_unlisted)
	@$(call used_spares_floorplan,used_spare_unlisted,$(USED_SPARES_DIR)/used_spare_unlisted.csv,^FAIL: no unlisted spare output connected but the ties: spare_2_04_nand2_1/Y,a spare connected but not listed)
	$(call used_spares_case,chain_through_nor2,chain_through_spare_gate,SPARE_GATE=nor2_1)
	@$(call used_spares_scan,chain_through_nor2,$(USED_SPARES_DIR)/chain_through_nor2.csv,^FAIL: chain [0-7] passes through used spare gate spare_2_04_nor2_1 after spare_2_04_sdfh_0,a chain through a used spare NOR2 in the scan trace)
	@$(call used_spares_floorplan,chain_through_nor2,$(USED_SPARES_DIR)/chain_through_nor2.csv,^FAIL: chain [0-7]: .* passes through used spare gate spare_2_04_nor2_1 after spare_2_04_sdfh_0,a chain through a used spare NOR2 in the floorplan check)
	$(call used_spares_case,chain_through_buffer,chain_through_spare_gate,SPARE_GATE=buf_0)
	@$(call used_spares_scan,chain_through_buffer,$(USED_SPARES_DIR)/chain_through_buffer.csv,^FAIL: chain [0-7] passes through used spare gate spare_2_04_buf_0 after spare_2_04_sdfh_0,a chain through a used spare buffer in the scan trace)
	@$(call used_spares_floorplan,chain_through_buffer,$(USED_SPARES_DIR)/chain_through_buffer.csv,^FAIL: chain [0-7]: .* passes through used spare gate spare_2_04_buf_0 after spare_2_04_sdfh_0,a chain through a used spare buffer in the floorplan check)
	$(call used_spares_case,used_flop_unchained,used_flop_unchained)
	@$(call used_spares_scan,used_flop_unchained,$(USED_SPARES_DIR)/used_flop_unchained.csv,^FAIL: used spare flip-flop spare_2_04_sdfh_0 is on no chain,a used spare flip-flop on no chain in the scan trace)
	@$(call used_spares_floorplan,used_flop_unchained,$(USED_SPARES_DIR)/used_flop_unchained.csv,^FAIL: 0 of 1 used spare flip-flops on a chain.*on no chain: spare_2_04_sdfh_0,a used spare flip-flop on no chain in the floorplan check)
	tclsh tests/cases/used_spares_list_differs.tcl $(USED_SPARES_DIR)/spare_eco.csv $(USED_SPARES_DIR)/lists
	@$(call used_spares_floorplan,spare_eco,$(USED_SPARES_DIR)/lists/net_changed.csv,^FAIL: 2 used spares connected as listed: spare_2_04_nor2_0/A on .*listed on spare_2_04_tie,an input listed on another net)
	@$(call used_spares_scan,spare_eco,$(USED_SPARES_DIR)/lists/net_changed.csv,^FAIL: used spare spare_2_04_nor2_0/A on .*listed on spare_2_04_tie,an input listed on another net in the scan trace)
	@$(call used_spares_floorplan,spare_eco,$(USED_SPARES_DIR)/lists/pin_missing.csv,^FAIL: 2 used spares connected as listed: spare_2_04_nor2_0/Y on eco_case_gate_out is not listed,a list without the gate's output)
	@$(call used_spares_floorplan,spare_eco,$(USED_SPARES_DIR)/lists/pin_extra.csv,^FAIL: 2 used spares connected as listed: spare_2_04_nor2_0/C is listed,a list with a pin that the cell lacks)
	@$(call used_spares_floorplan,spare_eco,$(USED_SPARES_DIR)/lists/cell_changed.csv,^FAIL: 2 used spares connected as listed: spare_2_04_nor2_0 is NOR2x1_ASAP7_75t_R. listed as NAND2x1,a list with the wrong cell)
	@$(call used_spares_floorplan,spare_eco,$(USED_SPARES_DIR)/lists/instance_unknown.csv,^FAIL: 2 used spares connected as listed: spare_2_04_nor2_7 is not in the layout,a list naming a spare that the layout lacks)
	@$(call used_spares_floorplan,spare_eco,$(USED_SPARES_DIR)/lists/missing.csv,^FAIL: no list of used spares at,a list that is missing)
	@$(call used_spares_scan,spare_eco,$(USED_SPARES_DIR)/lists/missing.csv,^FAIL: no list of used spares at,a list that is missing in the scan trace)

# Setup at SS and hold at FF through each used spare's output, on sign-off's extraction, in each
# mode (build/own/eco_paths_MODE.log). A layout without a metal-only ECO has an empty list, and
# the check then reports that it has no new path to time.
USED_SPARES_LIST ?= flow/$(LDET_TOP)_used_spares.csv
ECO_PATHS_DEF ?= $(LAYOUT_DIR)/final.def
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(lastword $(LDET_GRADES))/parasitics

.PHONY: check-eco-paths check-eco-paths-bad

check-eco-paths: THREADS = $(OWN_THREADS)
check-eco-paths:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for mode in $(LDET_HOLD_MODES); do \
		echo "mode $$mode"; \
		LEFS="$(PLATFORM_LEFS)" DEF=$(ECO_PATHS_DEF) SDC=$(MODE_SDC)$$mode.sdc \
			SS_LIBS="$(call corner_libs,SS)" FF_LIBS="$(call corner_libs,FF)" \
			SS_SPEF=$(SIGNOFF_PARASITICS)/SS.spef FF_SPEF=$(SIGNOFF_PARASITICS)/FF.spef \
			USED_SPARES=$(USED_SPARES_LIST) timeout 900 $(PNR_SCRIPT_COMMAND) scripts/eco_paths.tcl \
			> $(OWN_DIR)/eco_paths_$$(basename $$mode).log 2>&1 < /dev/null || status=1; \
		grep -v -E '^(read |wrote |generated-by|\[INFO |\[WARNING )' $(OWN_DIR)/eco_paths_$$(basename $$mode).log; \
	done; \
	exit $$status

# A list that names the output-stage flop levels_in_force as if it were a used spare, timed with
# 100 ps of hold uncertainty, which must fail
check-eco-paths-bad: THREADS = $(OWN_THREADS)
check-eco-paths-bad: tests/cases/eco_paths_hold_100.sdc tests/cases/eco_paths_list.tcl
	@mkdir -p $(OWN_DIR)/bad
	tclsh tests/cases/eco_paths_list.tcl $(LAYOUT_DIR)/final.v $(OWN_DIR)/bad/eco_paths_list.csv
	@$(call expect_failure,$(MAKE) --no-print-directory check-eco-paths LDET_HOLD_MODES=../tests/cases/eco_paths_hold_100 \
		MODE_SDC=constraints/ USED_SPARES_LIST=$(OWN_DIR)/bad/eco_paths_list.csv,$(OWN_DIR)/bad/eco_paths.log,^FAIL: .* misses timing,100 ps of hold uncertainty)

own-checks-bad: check-slvt-bad check-loops-bad check-clocks-bad check-hold-bad check-scan-bad check-spares-bad check-used-spares-bad check-eco-paths-bad

# ---------------------------------------------------------------------------
# Verification: reference model, testbench and simulations
#
#   make tanh           write rtl/ldet_tanh_table.sv from its generator
#   make tanh-check     fail if the committed table differs from the generator or the specification
#   make model-check    the reference model's self-test on a noiseless stream
#   make bench          every run of the testbench in design.json and the extra runs, in Verilator
#   make bench3         the same runs on the three-engine build
#   make bench-sim      the runs of design.json in the four-state simulator
#   make bench-random   the reset runs from random start states and from all ones
#   make xcheck         no control output, levels_in_force or levels_load unknown after reset, and the
#                       soft-decision port at zero from both resets to the first LOAD, in four states:
#                       ldet and ldet3, from both resets applied together and from power-up with the
#                       APB reset falling 23.3 ns after the core reset
#   make xcheck-bad     the same check on a copy whose levels_in_force has no reset; must fail
#   make reset-order    both resets at their minimum length in either order and with overlaps from
#                       10 to 40 ns, ldet and ldet3, from random start states, with and without a
#                       LOAD held into them (reset-order-bad: a copy whose core takes a request
#                       during an APB reset; must fail)
#   make gates-bad      the testbench on a copy that clocks an engine through core reset; must fail
#   make buffer-check-bad  the testbench on a copy that loads a read buffer half early; must fail
#   make scale-bench-bad   the testbench on copies with a broken scale path; must fail
#   make bank-bench-bad    the load run on a copy that frees a level bank one window early; must fail
#   make ldet3-bench-bad   the ldet3 testbench on copies with a beat before slot 0 setting DROPPED, an
#                          erased transported beat taken as valid, or a late reset under scan_mode; must fail
#   make ldet3-survivors-bench  the ldet3 testbench on the four mutants that proof-survivors covers; must pass
#   make slot-bench-bad    the scale_switch run of ldet3 on copies whose second scale slot loads at
#                          every switch or takes the scale in every cycle; must fail
#   make proof-buffer   proof of the read-buffer order (proof-buffer-bad: the early copy; must fail)
#   make proof-survivors  proof that four survivors of ldet3's first mutant draw change no output
#                         (proof-survivors-bad: two faster environments and two broken copies; must fail)
#   make levels-bench-bad  the testbench on copies with a broken level gate, one target each
#                          (levels-bad-NAME); must fail
#   make levels-bench-equivalent  the three-engine testbench on the copy that sets levels_in_force
#                          from the first pending slot alone; must pass
#   make levels-port-bench-bad  the testbench without its bound checkers, as sign-off runs it, on
#                          copies whose gate opens one or two edges early; must fail
#   make proof-levels   proof that two mutants behind the level gate change no output
#                       (proof-levels-bad: two broken copies; must fail)
#   make proof-broadcast  proof that a first broadcast stage whose bank holds through a transfer
#                       changes no output (proof-broadcast-bad: banks that switch during a
#                       transfer; must fail)
#   make broadcast-survivor-bench  the testbench on that stage's mutant copy; must pass
#
# A run passes when it exits 0 with BENCH PASS as its last line.

include tools/sim.mk

VERIFICATION_DIR := $(BUILD)/verification
# Every run at the core period of each grade: 900 MHz and 1,000 MHz
CORE_PERIODS_NS ?= 1.111 1.0
# The clock-gate, read-buffer and level-gate checkers are bound into the design, which the bench of
# design.json must not be, so only these runs compile them
BENCH_FILES := model/ldet_model_pkg.sv tb/ldet_tb_pkg.sv tb/ldet_gate_monitor.sv tb/ldet_buffer_check.sv \
	tb/ldet_levels_check.sv tb/ldet_bench.sv
BENCH_MODELS := macros/fakeregfile_64x64.v tb/ldet_cell_models.v
VERILATOR_BENCH = $(PIN) verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps

# Plusargs of each run, spaces turned to commas
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(LDET_DESIGN)"))["bench"]["plusargs"]))')
# The resets run of sign-off's extra bench and the level-gate cases alone, which make bench and
# bench3 add to the runs of the design description
EXTRA_RUNS := +test=resets,+seed=6 +test=levels,+seed=14
RANDOM_RUNS := +test=resets,+seed=6 +test=apb_reset_sweep,+seed=7 +test=core_reset_sweep,+seed=8
START_STATES ?= random:1 random:2 random:3 1

# RTL runs fail if a checker bound into the design is missing
RTL_BENCH_ARGS := +rtl_checks

# Runs a command once for each run and core period: $(call bench_loop,RUNS,COMMAND,LOG_DIR)
# The command gets the run's plusargs in $$args.
bench_loop = mkdir -p $(3); failed=""; \
	if [ -z "$(strip $(1))" ] || [ -z "$(strip $(CORE_PERIODS_NS))" ]; then echo "no runs to make"; exit 1; fi; \
	for period in $(CORE_PERIODS_NS); do for run in $(1); do \
		args="$${run//,/ } +period_ns=$$period $(RTL_BENCH_ARGS)"; \
		name=$$(echo "$$run" | tr -d '+' | tr '=' '-' | tr ',' '_')_$${period}ns; \
		started=$$(date +%s%N); $(2) > $(3)/$$name.log 2>&1; status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - started) / 1000000 )); \
		last=$$(grep -v -E '^(- |$$)' $(3)/$$name.log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			printf "%-40s pass  %7d ms\n" "$$name" "$$milliseconds"; \
		else \
			printf "%-40s FAIL  %7d ms  (%s)\n" "$$name" "$$milliseconds" "$(3)/$$name.log"; \
			grep -m 5 -E "ERROR|MISMATCH|Error" $(3)/$$name.log; failed="$$failed $$name"; \
		fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: tanh tanh-check model-check bench bench3 bench-sim bench-random xcheck xcheck-bad design-files-check
.PHONY: gates-bad buffer-check-bad scale-bench-bad bank-bench-bad ldet3-bench-bad ldet3-survivors-bench slot-bench-bad

tanh:
	python3 model/gen_tanh_table.py

tanh-check:
	python3 model/gen_tanh_table.py --check

model-check: $(VERIFICATION_DIR)/model/Vldet_model_tb
	$< > $(VERIFICATION_DIR)/model/self_test.log 2>&1; grep -v -E '^- ' $(VERIFICATION_DIR)/model/self_test.log
	grep -q '^BENCH PASS' $(VERIFICATION_DIR)/model/self_test.log

$(VERIFICATION_DIR)/model/Vldet_model_tb: model/ldet_model_pkg.sv tb/ldet_tb_pkg.sv tb/ldet_model_tb.sv
	mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module ldet_model_tb -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# The design description repeats the RTL file list, so the two are held equal, and ldet3's list
# is ldet's with its own top added
design-files-check:
	@python3 -c 'import json, sys; listed = json.load(open("$(LDET_DESIGN)"))["files"]; \
		built = [l.strip() for l in open("$(RTL_FILE_LIST)") if l.strip()]; \
		shared = [l.strip() for l in open("rtl/files.f") if l.strip()]; \
		sys.exit("$(LDET_DESIGN) files differ from $(RTL_FILE_LIST)" if listed != built else \
			"$(RTL_FILE_LIST) does not begin with rtl/files.f" if built[:len(shared)] != shared else 0)'

$(VERIFICATION_DIR)/bench4/Vldet_tb: $(RTL_FILE_LIST) $(RTL_SOURCES) $(BENCH_MODELS) $(BENCH_FILES) tb/ldet_tb.sv
	mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module ldet_tb -Mdir $(@D) -f $(RTL_FILE_LIST) $(BENCH_MODELS) $(BENCH_FILES) \
		tb/ldet_tb.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

$(VERIFICATION_DIR)/bench3/Vldet_tb3: $(RTL_FILE_LIST) $(RTL_SOURCES) $(BENCH_MODELS) $(BENCH_FILES) tb/ldet_tb3.sv
	mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module ldet_tb3 -Mdir $(@D) -f $(RTL_FILE_LIST) $(BENCH_MODELS) $(BENCH_FILES) \
		tb/ldet_tb3.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

$(VERIFICATION_DIR)/bench_ldet3/Vldet3_tb: $(RTL_FILE_LIST) $(RTL_SOURCES) $(BENCH_MODELS) $(BENCH_FILES) tb/ldet3_tb.sv
	mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module ldet3_tb -Mdir $(@D) -f $(RTL_FILE_LIST) $(BENCH_MODELS) $(BENCH_FILES) \
		tb/ldet3_tb.sv > $(@D)/build.log 2>&1 || (grep -A3 %Error $(@D)/build.log; exit 1)

# The block's own bench: ldet_tb for ldet, ldet3_tb for ldet3
BLOCK_BENCH := $(if $(filter ldet3,$(LDET_TOP)),bench_ldet3/Vldet3_tb,bench4/Vldet_tb)

bench: design-files-check $(VERIFICATION_DIR)/$(BLOCK_BENCH)
	@$(call bench_loop,$(BENCH_RUNS) $(EXTRA_RUNS),$(VERIFICATION_DIR)/$(BLOCK_BENCH) $$args,$(dir $(VERIFICATION_DIR)/$(BLOCK_BENCH)))

bench3: $(VERIFICATION_DIR)/bench3/Vldet_tb3
	@$(call bench_loop,$(BENCH_RUNS) $(EXTRA_RUNS),$(VERIFICATION_DIR)/bench3/Vldet_tb3 $$args,$(VERIFICATION_DIR)/bench3)

bench-sim:
	@$(call bench_loop,$(BENCH_RUNS),$(SIM_COMMAND) --top ldet_tb -f $(RTL_FILE_LIST) $(BENCH_MODELS) $(BENCH_FILES) tb/ldet_tb.sv $$args,$(VERIFICATION_DIR)/sim)

# The reset runs, with every register and memory of the block starting from random values and
# from all ones
bench-random:
	@failed=""; for state in $(START_STATES); do \
		echo "start state $$state"; \
		( $(call bench_loop,$(RANDOM_RUNS),$(SIM_COMMAND) $(call sim_start,$$state) --top ldet_tb_random -f $(RTL_FILE_LIST) $(BENCH_MODELS) $(BENCH_FILES) tb/ldet_tb_random.sv $$args,$(VERIFICATION_DIR)/start_$${state/:/_}) ) || failed="$$failed $$state"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed from start state:$$failed"; exit 1; fi

# Four-state check on the RTL, and on a copy that must fail it:
# $(call xcheck_run,FILE_LIST,LOG_DIR,TOP[,DEFINE])
xcheck_run = mkdir -p $(2); $(SIM_COMMAND) $(call sim_define,LDET_TOP=$(3)) $(if $(4),$(call sim_define,$(4))) \
	--top ldet_xcheck_tb -f $(1) $(BENCH_MODELS) tb/ldet_xcheck_tb.sv \
	> $(2)/xcheck.log 2>&1; status=$$?; grep -E "ERROR|XCHECK|four-state" $(2)/xcheck.log | head -12; \
	[ $$status -eq 0 ] && [ "$$(grep -v -E '^(- |$$)' $(2)/xcheck.log | tail -1)" = "XCHECK PASS" ]

# One run of make xcheck, named in the list of failed runs: $(call xcheck_case,NAME,FILE_LIST,TOP[,DEFINE])
xcheck_case = echo "=== $(1)"; ( $(call xcheck_run,$(2),$(VERIFICATION_DIR)/xcheck/$(1),$(3),$(4)) ) || failed="$$failed $(1)"

# The file lists of flow/ldet.mk and flow/ldet3.mk
xcheck:
	@failed=""; \
	$(call xcheck_case,ldet,rtl/files.f,ldet); \
	$(call xcheck_case,ldet_reset_skew,rtl/files.f,ldet,XCHECK_RESET_SKEW); \
	$(call xcheck_case,ldet3,rtl/files3.f,ldet3); \
	$(call xcheck_case,ldet3_reset_skew,rtl/files3.f,ldet3,XCHECK_RESET_SKEW); \
	if [ -n "$$failed" ]; then echo "four-state check failed:$$failed"; exit 1; fi; \
	echo "four-state check passed"

# The valid pipeline without reset no longer reaches an output, because levels_in_force gates it
# (make proof-levels), so the bad copy is one whose levels_in_force has no reset.
xcheck-bad: tests/cases/levels_not_reset.patch
	@rm -rf $(VERIFICATION_DIR)/xcheck_bad && mkdir -p $(VERIFICATION_DIR)/xcheck_bad && cp -r rtl $(VERIFICATION_DIR)/xcheck_bad/rtl
	@patch -s -p1 -d $(VERIFICATION_DIR)/xcheck_bad < $< || exit 1
	@sed 's@^rtl/@$(VERIFICATION_DIR)/xcheck_bad/rtl/@' $(RTL_FILE_LIST) > $(VERIFICATION_DIR)/xcheck_bad/files.f
	@if ($(call xcheck_run,$(VERIFICATION_DIR)/xcheck_bad/files.f,$(VERIFICATION_DIR)/xcheck_bad,$(LDET_TOP))); then \
		echo "the four-state check passed a levels_in_force without reset"; exit 1; \
	elif grep -q "levels_in_force x" $(VERIFICATION_DIR)/xcheck_bad/xcheck.log; then \
		echo "the four-state check rejects a levels_in_force without reset"; \
	else \
		echo "the four-state check failed for another reason"; exit 1; \
	fi

# The testbench on a copy of the RTL with a patch from tests/cases applied. Every run must fail
# at every core period and print the check's own message, whatever else stops it. TOP and RUNS
# default to the four-engine bench and the runs of design.json:
# $(call bench_bad,NAME,PATCH,MESSAGE,CASE[,TOP,RUNS])
bench_bad = dir=$(VERIFICATION_DIR)/$(1); top=$(or $(5),ldet_tb); rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < $(2) || exit 1; \
	sed "s@^rtl/@$$dir/rtl/@" $(RTL_FILE_LIST) > $$dir/files.f; \
	$(VERILATOR_BENCH) $(BENCH_BAD_FLAGS) --top-module $$top -Mdir $$dir/obj -f $$dir/files.f $(BENCH_MODELS) $(BENCH_FILES) \
		tb/$$top.sv > $$dir/build.log 2>&1 || { grep -A3 %Error $$dir/build.log; exit 1; }; \
	missed=""; \
	for period in $(CORE_PERIODS_NS); do for run in $(or $(6),$(BENCH_RUNS)); do \
		name=$$(echo "$$run" | tr -d '+' | tr '=' '-' | tr ',' '_')_$${period}ns; \
		$$dir/obj/V$$top $${run//,/ } +period_ns=$$period $(RTL_BENCH_ARGS) > $$dir/$$name.log 2>&1; status=$$?; \
		if { [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$dir/$$name.log; } && grep -q -E "$(3)" $$dir/$$name.log; then \
			printf "%-40s rejected\n" "$$top $$name"; \
		else \
			printf "%-40s MISSED  (%s)\n" "$$top $$name" "$$dir/$$name.log"; missed="$$missed $$name"; \
		fi; \
	done; done; \
	if [ -n "$$missed" ]; then echo "the testbench missed $(4) in:$$missed"; exit 1; fi; \
	grep -h -m 1 -E "$(3)" $$dir/*.log | sort -u | head -3; echo "the testbench rejects $(4) in every run"

# Proof that no backward unit reads entry 6 or 7 of its read buffer for a used result after a
# high-half SRAM load, with both clocks free and from any state after reset. It reads the RTL of
# RTL_DIR (rtl, or a patched copy), builds the engines that ENGINES asks for (make proof-buffer
# ENGINES=3 proves the three-engine build), and passes only if the model holds two properties
# per engine and every one of them is proved.
PROOF_DIR := $(BUILD)/proof

# The longest proof, proof-survivors of ldet3, took 663 s at release 3.2 and 1,057 s on an idle
# machine once the broadcast stages had enables; beside make signoff's other lanes it passed
# 1,200 s. A proof that runs out of time fails.
PROOF_TIMEOUT ?= 3600
PROOF_SOURCES = $(foreach file,$(RTL_SOURCES),$(patsubst rtl/%,$(1)/%,$(file))) tb/ldet_cell_models.v \
	macros/fakeregfile_64x64.v scripts/buffer_proof/ldet_buffer_proof.sv

# $(call buffer_proof,RTL_DIR,OUT_DIR,PDR_OPTIONS)
buffer_proof = mkdir -p $(2); \
	yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --ignore-timing $(call PROOF_SOURCES,$(1)) \
		-G ENGINES=$(ENGINES) --top ldet_buffer_proof_top; hierarchy -top ldet_buffer_proof_top; proc; flatten; expose w:*proof_bad; \
		opt_clean -purge; memory; opt -full; clk2fflogic; opt -fast; techmap; opt -fast; \
		dfflegalize -cell \$$_DFF_P_ 01; abc -g AND; opt_clean; \
		write_aiger -zinit -map $(2)/model.map $(2)/model.aig" || exit 1; \
	outputs=$$(grep -c "^output" $(2)/model.map); \
	[ "$$outputs" -eq $$((2 * $(ENGINES))) ] || { echo "FAIL: $$outputs properties in the model, not $$((2 * $(ENGINES)))"; exit 1; }; \
	timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger $(2)/model.aig; strash; scleanup; pdr $(3)" > $(2)/pdr.log 2>&1; \
	grep -E "asserted|Properties:" $(2)/pdr.log || echo "FAIL: the model checker ended without a verdict"

.PHONY: proof-buffer proof-buffer-bad

proof-buffer:
	@$(call buffer_proof,rtl,$(PROOF_DIR)/buffer,-a)
	@grep -q "Properties:  All = $$((2 * $(ENGINES))). Proved = $$((2 * $(ENGINES))). Disproved = 0. Undecided = 0." \
		$(PROOF_DIR)/buffer/pdr.log || { echo "FAIL: the read-buffer order is not proved"; exit 1; }
	@echo "read-buffer order proved for all $$((2 * $(ENGINES))) backward units"

# The same on the copy that loads a read buffer half early, which must give a counterexample
proof-buffer-bad: tests/cases/unit_word_early.patch
	@rm -rf $(PROOF_DIR)/bad && mkdir -p $(PROOF_DIR)/bad && cp -r rtl $(PROOF_DIR)/bad/rtl
	@patch -s -p1 -d $(PROOF_DIR)/bad < $< || exit 1
	@$(call buffer_proof,$(PROOF_DIR)/bad/rtl,$(PROOF_DIR)/bad,)
	@grep -q "Output 3 of miter .* was asserted" $(PROOF_DIR)/bad/pdr.log \
		|| { echo "the proof missed the early load of engine 1 unit 1"; exit 1; }
	@echo "the proof rejects a read buffer half loaded early (engine 1, unit 1)"

include scripts/scale_slot_proof/proof.mk
include scripts/survivor_proof/proof.mk
include scripts/levels_proof/proof.mk
include scripts/broadcast_proof/proof.mk
include scripts/reset_order/reset_order.mk

gates-bad: tests/cases/forward_gate_open_in_reset.patch
	@$(call bench_bad,gates_bad,$<,clock gate g_engine\[1\]\.u_engine\.u_forward_gate passed an edge in an idle cycle,an engine clocked through core reset)

buffer-check-bad: tests/cases/unit_word_early.patch
	@$(call bench_bad,buffer_check_bad,$<,read buffer: engine 1 unit 1 read entry 6 for a used result,a read buffer half loaded early)

# The scale paths of the output stage. With three engines the slot before every window is idle,
# so a scale one cycle early changes no output there and only the four-engine bench shows it. A
# single pending slot fails only where two switches come closer than the latency, which needs
# three engines. A run stops printing after 30 errors, and the windows that the model fits
# (no switch window matches the outputs) may fill those before the count of differing cycles.
SCALE_BAD_MESSAGE := output cycles differ from the model|no switch window from .* matches the outputs
SCALE_EARLY_RUNS := +test=scale,+seed=11 +test=scale_switch,+seed=12 +test=scale_resets,+seed=13
SCALE_SLOT_RUNS := +test=load,+seed=5 +test=scale_switch,+seed=12

# The block's own assertions are compiled in, so one that fails stops its run.
scale-bench-bad: BENCH_BAD_FLAGS = --assert
scale-bench-bad: tests/cases/scale_delay_short.patch tests/cases/scale_single_slot.patch tests/cases/scale_slot_reloaded.patch
	@$(call bench_bad,scale_delay_short,tests/cases/scale_delay_short.patch,$(SCALE_BAD_MESSAGE),a scale that reaches the output register one cycle early,ldet_tb,$(SCALE_EARLY_RUNS))
	@$(call bench_bad,scale_single_slot,tests/cases/scale_single_slot.patch,$(SCALE_BAD_MESSAGE),a single pending scale slot,ldet_tb3,$(SCALE_SLOT_RUNS))
	@$(call bench_bad,scale_slot_reloaded,tests/cases/scale_slot_reloaded.patch,$(SCALE_BAD_MESSAGE)|pending_slot_free,a second pending slot that reloads whenever it is not loaded,ldet_tb3,$(SCALE_SLOT_RUNS))

# A bank counted as free one window early (8 edges before the last window that holds it has
# taken its last branch metrics). The load run's drain sweep sends a second LOAD into that
# window on every engine with both switch parities, and the outputs then differ from the model.
# The block's own assertions would stop the run first, so they are left out here, and the
# testbench's comparison with the model alone must see it.
BANK_BAD_RUNS := +test=load,+seed=5
bank-bench-bad: BENCH_BAD_FLAGS = --no-assert
bank-bench-bad: tests/cases/bank_free_window_early.patch
	@$(call bench_bad,bank_free_early,$<,output cycles differ from the model,a bank counted as free one window early,ldet_tb,$(BANK_BAD_RUNS))
	@$(call bench_bad,bank_free_early3,$<,output cycles differ from the model,a bank counted as free one window early,ldet_tb3,$(BANK_BAD_RUNS))

# Survivors of ldet3's first mutant draw that a run now catches, each on a copy of ldet3 and in
# the run that holds its check. The patches act on one instance each, as the mutants did.
LDET3_FILE_LIST := rtl/files3.f
LDET3_RUNS = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design3.json"))["bench"]["plusargs"]))')
DROPPED_BAD_RUNS := +test=slots,+seed=10
TRANSPORT_BAD_RUNS := +test=extremes,+seed=4
SCAN_RESET_BAD_RUNS := +test=core_reset_sweep,+seed=8

ldet3-bench-bad: RTL_FILE_LIST = $(LDET3_FILE_LIST)
ldet3-bench-bad: tests/cases/dropped_before_slot0.patch tests/cases/transport_valid_stuck.patch \
		tests/cases/core_reset_bypass_late.patch
	@$(call bench_bad,dropped_before_slot0,tests/cases/dropped_before_slot0.patch,DROPPED set by beats offered in the two edges before slot 0,DROPPED set before slot 0,ldet3_tb,$(DROPPED_BAD_RUNS))
	@$(call bench_bad,transport_valid_stuck,tests/cases/transport_valid_stuck.patch,output cycles differ from the model,erased beats taken as valid by engine 0's transport register,ldet3_tb,$(TRANSPORT_BAD_RUNS))
	@$(call bench_bad,core_reset_bypass_late,tests/cases/core_reset_bypass_late.patch,scan mode reset: out_accept 1,a core reset that waits for its synchronizer under scan_mode,ldet3_tb,$(SCAN_RESET_BAD_RUNS))

# The second scale slot of ldet3 overwritten or changed while it counts. Either shows only when a
# third switch comes while the slot still counts for the second, which the scale chains of the
# scale_switch run bring about with three engines. The block's own assertions are left out, so
# that the comparison with the model alone must see it.
SLOT_BAD_RUNS := +test=scale_switch,+seed=12
slot-bench-bad: BENCH_BAD_FLAGS = --no-assert
slot-bench-bad: RTL_FILE_LIST = $(LDET3_FILE_LIST)
slot-bench-bad: tests/cases/scale_slot_every_switch.patch tests/cases/scale_slot_follows.patch
	@$(call bench_bad,scale_slot_every_switch,tests/cases/scale_slot_every_switch.patch,$(SCALE_BAD_MESSAGE),a second scale slot that loads at every switch,ldet3_tb,$(SLOT_BAD_RUNS))
	@$(call bench_bad,scale_slot_follows,tests/cases/scale_slot_follows.patch,$(SCALE_BAD_MESSAGE),a second scale slot that takes the scale in every cycle,ldet3_tb,$(SLOT_BAD_RUNS))

# The mutants that proof-survivors shows to change no output. Every run must pass on each copy.
# The design's own assertions are left out, as in sign-off's mutant runs, because the extra SRAM
# reads of pair 1 meet a write to the same word, which no_read_during_write forbids although the
# data read is never used.
PROVED_SURVIVORS := levels_copied_always level_write_unreset unit_high_valid_low pair1_reads_always

ldet3-survivors-bench: $(foreach name,$(PROVED_SURVIVORS),tests/cases/$(name).patch)
	@failed=""; for name in $(PROVED_SURVIVORS); do \
		dir=$(VERIFICATION_DIR)/survivor_$$name; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		patch -s -p1 -d $$dir < tests/cases/$$name.patch || exit 1; \
		sed "s@^rtl/@$$dir/rtl/@" $(LDET3_FILE_LIST) > $$dir/files.f; \
		$(VERILATOR_BENCH) --no-assert --top-module ldet3_tb -Mdir $$dir/obj -f $$dir/files.f $(BENCH_MODELS) \
			$(BENCH_FILES) tb/ldet3_tb.sv > $$dir/build.log 2>&1 || { grep -A3 %Error $$dir/build.log; exit 1; }; \
		echo "$$name"; \
		( $(call bench_loop,$(LDET3_RUNS),$$dir/obj/Vldet3_tb $$args,$$dir) ) || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "the testbench sees a difference in:$$failed"; exit 1; fi

# The level gate broken, in the levels and slots runs, which stream from several offsets after
# each core reset. A gate one edge early shows at the outputs only with four engines, because
# with three the slots before every window are idle. The checker in the output stage sees it
# with both. A run stops printing after 30 errors, and the slots run's own latency checks may
# fill those before the gate's check at the end. The block's own assertions are compiled in, so
# one that fails stops its run.
LEVELS_BAD_RUNS := +test=levels,+seed=14 +test=slots,+seed=10
LEVELS_GATE_MESSAGE := level gate: segment [0-9]+|first beat at slot [0-9]+
LEVELS_EARLY_MESSAGE := $(LEVELS_GATE_MESSAGE)|levels_in_force 1 after core edge
LEVELS_BAD_CASES := levels_gate_valid_only levels_gate_data_only levels_not_reset levels_reset_open levels_set_early \
	levels_set_late levels_set_slot1 levels_set_at_switch levels_gate_or levels_version_02

.PHONY: levels-bench-bad levels-bench-equivalent $(addprefix levels-bad-,$(LEVELS_BAD_CASES))

levels-bench-bad: $(addprefix levels-bad-,$(LEVELS_BAD_CASES))

$(addprefix levels-bad-,$(LEVELS_BAD_CASES)): BENCH_BAD_FLAGS = --assert

levels-bad-levels_gate_valid_only: tests/cases/levels_gate_valid_only.patch
	@$(call bench_bad,levels_gate_valid_only,$<,outputs not zero while out_valid is low,out_llr and out_soft without the gate,ldet_tb,$(LEVELS_BAD_RUNS))

levels-bad-levels_gate_data_only: tests/cases/levels_gate_data_only.patch
	@$(call bench_bad,levels_gate_data_only,$<,$(LEVELS_GATE_MESSAGE),out_valid without the gate,ldet_tb,$(LEVELS_BAD_RUNS))

levels-bad-levels_not_reset: tests/cases/levels_not_reset.patch
	@$(call bench_bad,levels_not_reset,$<,$(LEVELS_GATE_MESSAGE),levels_in_force never cleared by a core reset,ldet_tb,$(LEVELS_BAD_RUNS))
	@$(call bench_bad,levels_not_reset3,$<,$(LEVELS_GATE_MESSAGE),levels_in_force never cleared by a core reset,ldet_tb3,$(LEVELS_BAD_RUNS))

levels-bad-levels_reset_open: tests/cases/levels_reset_open.patch
	@$(call bench_bad,levels_reset_open,$<,$(LEVELS_GATE_MESSAGE),levels_in_force set by a core reset,ldet_tb,$(LEVELS_BAD_RUNS))

levels-bad-levels_set_early: tests/cases/levels_set_early.patch
	@$(call bench_bad,levels_set_early,$<,$(LEVELS_EARLY_MESSAGE),levels_in_force set one edge early,ldet_tb,$(LEVELS_BAD_RUNS))
	@$(call bench_bad,levels_set_early3,$<,$(LEVELS_EARLY_MESSAGE),levels_in_force set one edge early,ldet_tb3,$(LEVELS_BAD_RUNS))

levels-bad-levels_set_late: tests/cases/levels_set_late.patch
	@$(call bench_bad,levels_set_late,$<,$(LEVELS_GATE_MESSAGE),levels_in_force set one edge late,ldet_tb,$(LEVELS_BAD_RUNS))
	@$(call bench_bad,levels_set_late3,$<,$(LEVELS_GATE_MESSAGE),levels_in_force set one edge late,ldet_tb3,$(LEVELS_BAD_RUNS))

levels-bad-levels_set_slot1: tests/cases/levels_set_slot1.patch
	@$(call bench_bad,levels_set_slot1,$<,$(LEVELS_GATE_MESSAGE),levels_in_force set from the second pending slot alone,ldet_tb,$(LEVELS_BAD_RUNS))

levels-bad-levels_set_at_switch: tests/cases/levels_set_at_switch.patch
	@$(call bench_bad,levels_set_at_switch,$<,$(LEVELS_GATE_MESSAGE),levels_in_force set at the switch,ldet_tb,$(LEVELS_BAD_RUNS))

levels-bad-levels_gate_or: tests/cases/levels_gate_or.patch
	@$(call bench_bad,levels_gate_or,$<,out_valid 1. expected 0,a gate that ORs levels_in_force into the valid term,ldet_tb,$(LEVELS_BAD_RUNS))

levels-bad-levels_version_02: tests/cases/levels_version_02.patch
	@$(call bench_bad,levels_version_02,$<,ID reads 4c4402,ID version left at 0x02,ldet_tb,$(LEVELS_BAD_RUNS))

# The gate opening one or two edges early, against the testbench as the design description lists
# it, without the bound checkers and in runs of the design description, as sign-off compiles and
# runs it. The bench compares the first beat out after each core reset with the model at the
# ports. With four engines the beat before the first switch window leaks out. With three engines
# no port shows either copy, and proof-levels proves that they change no output.
DESIGN_BENCH_FILES = $(filter-out %_tb.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LDET_DESIGN)"))["bench"]["files"]))'))
PORT_BAD_RUNS := +test=erasures,+seed=3 +test=apb,+seed=9 +test=scale_resets,+seed=13

.PHONY: levels-port-bench-bad

levels-port-bench-bad: BENCH_FILES = $(DESIGN_BENCH_FILES)
levels-port-bench-bad: RTL_BENCH_ARGS :=
levels-port-bench-bad: tests/cases/levels_set_early.patch tests/cases/levels_set_two_early.patch
	@$(call bench_bad,levels_port_early,tests/cases/levels_set_early.patch,$(LEVELS_GATE_MESSAGE),a gate one edge early at the ports,ldet_tb,$(PORT_BAD_RUNS))
	@$(call bench_bad,levels_port_two_early,tests/cases/levels_set_two_early.patch,$(LEVELS_GATE_MESSAGE),a gate two edges early at the ports,ldet_tb,$(PORT_BAD_RUNS))

# The first switch after a core reset always takes the first pending slot, since the reset
# clears both, so a levels_in_force set from that slot alone behaves as the RTL. With three
# engines the runs bring two switches closer than the latency.
levels-bench-equivalent: tests/cases/levels_set_slot0.patch
	@dir=$(VERIFICATION_DIR)/levels_set_slot0; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < $< || exit 1; \
	sed "s@^rtl/@$$dir/rtl/@" $(RTL_FILE_LIST) > $$dir/files.f; \
	$(VERILATOR_BENCH) --assert --top-module ldet_tb3 -Mdir $$dir/obj -f $$dir/files.f $(BENCH_MODELS) $(BENCH_FILES) \
		tb/ldet_tb3.sv > $$dir/build.log 2>&1 || { grep -A3 %Error $$dir/build.log; exit 1; }; \
	$(call bench_loop,$(BENCH_RUNS) $(EXTRA_RUNS),$$dir/obj/Vldet_tb3 $$args,$$dir)

# ---------------------------------------------------------------------------
# Sign-off: every result from the RTL to the GDS of both blocks, then the sign-off command, the
# own checks and the checks that CI leaves to the release build
#
#   make signoff        both blocks: each layout through the final GDS, then make signoff-block of
#                       each and make signoff-checks
#   make signoff-block  the layout of BLOCK through the final GDS, its hand-off views, the whole
#                       sign-off run of each of its configurations (signoff/ldet.toml at 900 MHz and
#                       signoff/ldet_1000.toml at 1,000 MHz on the one ldet layout, signoff/ldet3.toml
#                       for ldet3), and its own checks
#   make signoff-checks the proofs, broken cases, random bench and spare checks of both blocks that
#                       CI does not run (LDET_SIGNOFF_CHECKS of each block)
#   make signoff-record the same as make signoff, and each run's figures written to runs/signoff.csv
#
# The sign-off command's verdict is its last line; SIGNOFF PASS alone is signed off. Each block
# builds in its own folder, so set BUILD_ROOT rather than BUILD for these targets.

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-block signoff-record signoff-own signoff-checks signoff-checks-block

# SIGNOFF_PARALLEL=yes runs the two blocks and the checks side by side, each into
# build/signoff_block_BLOCK.log and build/signoff_checks.log, on a machine with the cores and
# memory of two sign-off runs. The layouts are built first, one per block side by side, so that
# no two lanes build the same stage.
SIGNOFF_PARALLEL ?= no
SIGNOFF_PARALLEL_JOBS ?= 6

signoff:
	@status=0; \
	if [ "$(SIGNOFF_PARALLEL)" = yes ]; then \
		for block in $(BLOCKS); do \
			$(MAKE) --no-print-directory final BLOCK=$$block > $(BUILD_ROOT)/layout_$$block.log 2>&1 & \
		done; \
		for block in $(BLOCKS); do wait -n || status=1; done; \
		[ $$status -eq 0 ] || { echo "FAIL: a layout did not build"; tail -20 $(BUILD_ROOT)/layout_*.log; exit 1; }; \
		for block in $(BLOCKS); do \
			$(MAKE) --no-print-directory signoff-block BLOCK=$$block SIGNOFF_JOBS=$(SIGNOFF_PARALLEL_JOBS) \
				> $(BUILD_ROOT)/signoff_block_$$block.log 2>&1 & \
		done; \
		$(MAKE) --no-print-directory signoff-checks > $(BUILD_ROOT)/signoff_checks.log 2>&1 & \
		for lane in $(BLOCKS) checks; do wait -n || status=1; done; \
	else \
		for block in $(BLOCKS); do \
			$(MAKE) --no-print-directory signoff-block BLOCK=$$block || status=1; \
		done; \
		$(MAKE) --no-print-directory signoff-checks 2>&1 | tee $(BUILD_ROOT)/signoff_checks.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	fi; \
	for block in $(BLOCKS); do \
		$(MAKE) --no-print-directory -s signoff-verdicts BLOCK=$$block; \
	done; \
	echo "signoff checks: $$(tail -1 $(BUILD_ROOT)/signoff_checks.log 2>/dev/null || echo "not run")"; \
	exit $$status

# One sign-off run at a time, since each needs most of the memory. The own checks take the final
# layout as the latest stage: the checks beside them write earlier stages' DEFs, and the own
# checks would otherwise pick the newest DEF.
signoff-block: final
	$(MAKE) --no-print-directory handoff 2>&1 | tee $(BUILD)/handoff.log; status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] || echo "FAIL: the hand-off views"; \
	for grade in $(LDET_GRADES); do \
		signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$grade $(SIGNOFF_FLAGS) \
			2>&1 | tee $(BUILD)/signoff_$$grade.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-own LATEST_DEF=$(LAYOUT_DIR)/final.def 2>&1 | tee $(BUILD)/signoff_own.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory -s signoff-verdicts; \
	exit $$status

.PHONY: signoff-verdicts
signoff-verdicts:
	@for grade in $(LDET_GRADES); do \
		echo "$$grade: $$(tail -1 $(BUILD)/signoff_$$grade.log 2>/dev/null || echo "no sign-off run")"; \
	done
	@echo "$(LDET_TOP) own checks: $$(tail -1 $(BUILD)/signoff_own.log 2>/dev/null || echo "not run")"

signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

# The project's own checks of what the sign-off command does not measure, those of the block's
# settings (LDET_OWN_CHECKS), the floorplan check on the final layout with the block's list of
# used spares, and the power report of each grade's run. The broken cases of the layout checks read sign-off's extraction, so they run
# here, after the sign-off runs.
signoff-own:
	@failed=""; \
	for check in $(LDET_OWN_CHECKS) own-checks-bad; do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "=== check-floorplan"; \
	$(MAKE) --no-print-directory check-floorplan DEF=$(LAYOUT_DIR)/final.def USED_SPARES=$(USED_SPARES_LIST) \
		|| failed="$$failed check-floorplan"; \
	for grade in $(LDET_GRADES); do \
		echo "=== power-report $$grade"; \
		$(MAKE) --no-print-directory power-report POWER_RUN=$(BUILD)/signoff/$$grade || failed="$$failed power-report-$$grade"; \
	done; \
	echo "=== power-report-bad"; \
	$(MAKE) --no-print-directory power-report-bad || failed="$$failed power-report-bad"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The checks that CI leaves to the release build, each as CI ran it, on both blocks: every
# entry of the block's LDET_SIGNOFF_CHECKS is a target with its settings.
signoff-checks:
	@failed=""; \
	for block in $(BLOCKS); do \
		$(MAKE) --no-print-directory signoff-checks-block BLOCK=$$block || failed="$$failed $$block"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff checks failed in:$$failed"; exit 1; fi; \
	echo "signoff checks passed"

# Some checks read the global placement, which make final does not write out
signoff-checks-block: $(LAYOUT_DIR)/global_place.def
	@failed=""; \
	for check in $(LDET_SIGNOFF_CHECKS); do \
		echo "=== $(BLOCK): $$check"; \
		started=$$SECONDS; \
		$(MAKE) --no-print-directory $$check BLOCK=$(BLOCK) || failed="$$failed '$$check'"; \
		echo "--- $$((SECONDS - started)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(BLOCK) checks failed:$$failed"; exit 1; fi; \
	echo "$(BLOCK) checks passed"

# Power of one sign-off run by unit, Vt class and cell type, from the run's per-instance table,
# its activity and the routed netlist, into build/power/NAME (power_report.txt, units.csv and
# instances.csv). POWER_RUN defaults to the block's first grade; ldet_1000's run takes
# POWER_RUN=$(BUILD)/signoff/ldet_1000, and BLOCK=ldet3 reads ldet3's. The report fails when
# its units do not add up to sign-off's total within POWER_TOLERANCE_MW.
POWER_RUN ?= $(BUILD)/signoff/$(firstword $(LDET_GRADES))
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_CONFIG ?= signoff/$(notdir $(POWER_RUN)).toml
POWER_TABLE ?= $(POWER_RUN)/power/instances.tsv
POWER_DIR ?= $(BUILD)/power/$(notdir $(POWER_RUN))
POWER_TOLERANCE_MW ?= 0.01
POWER_BAD_DIR := $(BUILD)/power/bad

# $(call power_report,TABLE,OUT_DIR)
power_report = python3 scripts/power_report.py $(POWER_RUN) --netlist $(POWER_NETLIST) --config $(POWER_CONFIG) \
	--lef $(PLATFORM_LEFS) --table $(1) --hier-prefix "$(LDET_HIER_PREFIX)" --tolerance-mw $(POWER_TOLERANCE_MW) \
	--out $(2) --command "make power-report"

.PHONY: power-report power-report-bad

power-report:
	@$(call power_report,$(POWER_TABLE),$(POWER_DIR))

# Broken copies of the run's table: a column removed, a value that is not a number, an instance
# that the netlist lacks, one SRAM drawing 1 mW more than sign-off counted, and no table at all
power-report-bad:
	@test -f $(POWER_TABLE) || { echo "FAIL: no power table ($(POWER_TABLE))"; exit 1; }
	@mkdir -p $(POWER_BAD_DIR)
	cut -f 1-4,6 $(POWER_TABLE) > $(POWER_BAD_DIR)/no_leakage.tsv
	awk -F '\t' -v OFS='\t' 'NR == 100 { $$3 = "1.2.3" } { print }' $(POWER_TABLE) > $(POWER_BAD_DIR)/not_a_number.tsv
	{ cat $(POWER_TABLE); printf 'u_extra.hold_reg\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n'; } > $(POWER_BAD_DIR)/unknown_instance.tsv
	awk -F '\t' -v OFS='\t' '!done && $$2 ~ /^fakeregfile/ { $$3 += 0.001; $$6 += 0.001; done = 1 } { print }' \
		$(POWER_TABLE) > $(POWER_BAD_DIR)/sram_high.tsv
	@$(call expect_failure,$(call power_report,$(POWER_BAD_DIR)/no_leakage.tsv,$(POWER_BAD_DIR)/out),$(POWER_BAD_DIR)/no_leakage.log,^FAIL: .* has no column leakage_w,a table without the leakage column)
	@$(call expect_failure,$(call power_report,$(POWER_BAD_DIR)/not_a_number.tsv,$(POWER_BAD_DIR)/out),$(POWER_BAD_DIR)/not_a_number.log,^FAIL: .* line 100. column internal_w: '1.2.3' is not a number,a table with a value that is not a number)
	@$(call expect_failure,$(call power_report,$(POWER_BAD_DIR)/unknown_instance.tsv,$(POWER_BAD_DIR)/out),$(POWER_BAD_DIR)/unknown_instance.log,^FAIL: instance u_extra.hold_reg .* is in the power table but not in the netlist,a table with an instance that the netlist lacks)
	@$(call expect_failure,$(call power_report,$(POWER_BAD_DIR)/sram_high.tsv,$(POWER_BAD_DIR)/out),$(POWER_BAD_DIR)/sram_high.log,^FAIL: table total plus the macros' fixed power against power_mw,a table whose total exceeds sign-off's by 1 mW)
	@$(call expect_failure,$(call power_report,$(POWER_BAD_DIR)/missing.tsv,$(POWER_BAD_DIR)/out),$(POWER_BAD_DIR)/missing.log,^FAIL: no power table at,a table that is missing)

# ---------------------------------------------------------------------------
# Hand-off views: what the SoC integrators take from the final layout
#
#   make handoff        GDS, abstract LEF, netlist, SPEF, the SDC of each mode and grade with its
#                       port budgets resolved, and timing views in function at SS, TT and FF and
#                       in scan shift at SS and FF, in build/handoff, then the checks of the views
#   make handoff-check  the checks alone: pins of every view against the netlist's ports, and
#                       the timing views read back in the timer against the block's own figures
#   make views          copies the abstract, the timing views and the SDCs into views/, to be
#                       committed
#
# The targets read the final layout and never rebuild it: make signoff and make final do.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_THREADS ?= 4
FINAL_SPEF := $(RESULTS)/6_final.spef
STA ?= sta

# Timing views by mode and corner, each written as TOP_MODE_CORNER.lib
FUNC_VIEWS := func_ss func_tt func_ff
SHIFT_VIEWS := shift_ss shift_ff
TIMING_VIEWS := $(FUNC_VIEWS) $(SHIFT_VIEWS)
VIEWS_DIR := $(LDET_VIEWS_DIR)
TOP := $(LDET_TOP)

# Each mode's SDC is written as TOP_MODE.sdc, from $(MODE_SDC)MODE.sdc. ldet has a functional
# mode for each grade; the timing views hold no period, so both grades take one set.
SDC_VIEWS := $(LDET_VIEW_MODES:%=$(TOP)_%.sdc)
VIEW_MODE_PERIODS := $(foreach mode,$(LDET_VIEW_MODES),$(mode) \
	$(if $(filter shift,$(mode)),10000 10000,$(if $(filter 1000_func,$(mode)),1000,1111) 10000))

# The cell libraries of one corner, as the flow reads them, and the SRAM's typical view:
# $(call corner_libs,CORNER)
corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

HANDOFF_ENV = LEFS="$(PLATFORM_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LAYOUT_DIR)/final.def SPEF=$(FINAL_SPEF)

# The first line of a written view names the program that wrote it. The views say instead how
# they are made: $(call view_header,FILE,COMMENT_START,COMMENT_END)
view_header = sed -i '1s@^.*generated-by.*$$@$(2) Generated by make handoff from the routed layout of $(TOP). Do not edit.$(3)@' $(1)

# One timing view, in a session of its own, because with several corners loaded the fast view
# gets the slow clock-to-output: $(call timing_view,MODE,CORNER)
timing_view = echo "timing view $(TOP)_$(1)_$(2).lib"; \
	$(HANDOFF_ENV) LIBS="$(call corner_libs,$(shell echo $(2) | tr a-z A-Z))" SDC=$(MODE_SDC)$(1).sdc \
	VIEW_LIB=$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib VIEW_FIGURES=$(HANDOFF_CHECK_DIR)/$(TOP)_$(1)_$(2).ports \
	$(PNR_SCRIPT_COMMAND) flow/handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/$(TOP)_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_CHECK_DIR)/$(TOP)_$(1)_$(2).log; exit 1; }; \
	$(call view_header,$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib,/*, */)

# One mode's SDC, and with the functional one the abstract: $(call mode_sdc,MODE,EXTRA)
mode_sdc = echo "$(TOP)_$(1).sdc"; $(HANDOFF_ENV) LIBS="$(call corner_libs,SS)" SDC=$(MODE_SDC)$(1).sdc \
	VIEW_SDC=$(HANDOFF_DIR)/$(TOP)_$(1).sdc $(2) $(PNR_SCRIPT_COMMAND) flow/handoff_abstract.tcl \
	> $(HANDOFF_CHECK_DIR)/sdc_$(1).log 2>&1 || { tail -20 $(HANDOFF_CHECK_DIR)/sdc_$(1).log; exit 1; }; \
	$(call view_header,$(HANDOFF_DIR)/$(TOP)_$(1).sdc,#,)

.PHONY: handoff handoff-check views

handoff handoff-check: THREADS = $(HANDOFF_THREADS)

handoff:
	@for file in $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds $(FINAL_SPEF); do \
		test -f $$file || { echo "FAIL: no $$file (make final)"; exit 1; }; \
	done
	@test ! $(FINAL_SPEF) -ot $(RESULTS)/6_final.def || { echo "FAIL: $(FINAL_SPEF) is older than the final layout"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(FINAL_SPEF) $(HANDOFF_DIR)/$(TOP).spef
	@echo "abstract $(TOP).lef"
	@$(call mode_sdc,func,VIEW_LEF=$(HANDOFF_DIR)/$(TOP).lef)
	@$(call view_header,$(HANDOFF_DIR)/$(TOP).lef,#,)
	@$(foreach mode,$(filter-out func,$(LDET_VIEW_MODES)),$(call mode_sdc,$(mode));)
	@$(foreach view,$(TIMING_VIEWS),$(call timing_view,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))));)
	@if [ -n "$(filter 1000_func,$(LDET_VIEW_MODES))" ]; then \
		echo "the slow functional view again, from the 1,000 MHz grade's SDC"; \
		$(HANDOFF_ENV) LIBS="$(call corner_libs,SS)" SDC=$(MODE_SDC)1000_func.sdc \
			VIEW_LIB=$(HANDOFF_CHECK_DIR)/$(TOP)_func_ss.lib VIEW_FIGURES=$(HANDOFF_CHECK_DIR)/$(TOP)_1000_func_ss.ports \
			$(PNR_SCRIPT_COMMAND) flow/handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/$(TOP)_1000_func_ss.log 2>&1 \
			|| { tail -20 $(HANDOFF_CHECK_DIR)/$(TOP)_1000_func_ss.log; exit 1; }; \
		$(call view_header,$(HANDOFF_CHECK_DIR)/$(TOP)_func_ss.lib,/*, */); \
	fi
	$(MAKE) --no-print-directory handoff-check
	@ls -l $(HANDOFF_DIR)

handoff-check:
	@for view in $(TOP).lef $(TIMING_VIEWS:%=$(TOP)_%.lib) $(TOP).v $(SDC_VIEWS) $(TIMING_VIEWS:%=check/$(TOP)_%.ports) \
			$(if $(filter 1000_func,$(LDET_VIEW_MODES)),check/$(TOP)_func_ss.lib); do \
		test -f $(HANDOFF_DIR)/$$view || { echo "FAIL: no $(HANDOFF_DIR)/$$view (make handoff)"; exit 1; }; \
	done
	@if [ -n "$(filter 1000_func,$(LDET_VIEW_MODES))" ]; then \
		cmp -s $(HANDOFF_DIR)/$(TOP)_func_ss.lib $(HANDOFF_CHECK_DIR)/$(TOP)_func_ss.lib \
			&& echo "$(TOP)_func_ss.lib is the same from either grade's SDC" \
			|| { echo "FAIL: $(TOP)_func_ss.lib differs between the grades' SDCs"; exit 1; }; \
	fi
	$(HANDOFF_ENV) LIBS="$(call corner_libs,SS)" NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_DIR=$(HANDOFF_DIR) \
		VIEW_TOP=$(TOP) VIEW_MODE_PERIODS="$(strip $(VIEW_MODE_PERIODS))" \
		VIEWS="$(TIMING_VIEWS)" $(PIN) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/handoff_check.tcl \
		> $(HANDOFF_CHECK_DIR)/pins.log 2>&1; \
		status=$$?; grep -E "^(FAIL|Netlist|Views|$(TOP)|Error)|not found" $(HANDOFF_CHECK_DIR)/pins.log; \
		! grep -v "STA-1111" $(HANDOFF_CHECK_DIR)/pins.log | grep -q "not found" && exit $$status || exit 1
	@status=0; \
	for mode in func shift; do \
		views="$(FUNC_VIEWS)"; [ $$mode = shift ] && views="$(SHIFT_VIEWS)"; \
		NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) MODE=$$mode \
			VIEW_TOP=$(TOP) VIEWS="$$views" $(PIN) $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/handoff_check_timing.tcl \
			> $(HANDOFF_CHECK_DIR)/timing_$$mode.log 2>&1 || status=1; \
		grep -E "^(FAIL|view|$(TOP)|Timing)" $(HANDOFF_CHECK_DIR)/timing_$$mode.log; \
	done; \
	exit $$status

# The committed copies, which sign-off holds equal to the views of the layout just built
views:
	@for view in $(TOP).lef $(TIMING_VIEWS:%=$(TOP)_%.lib) $(SDC_VIEWS); do \
		test -f $(HANDOFF_DIR)/$$view || { echo "FAIL: no $(HANDOFF_DIR)/$$view (make handoff)"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.sdc
	cp $(HANDOFF_DIR)/$(TOP).lef $(TIMING_VIEWS:%=$(HANDOFF_DIR)/$(TOP)_%.lib) $(VIEWS_DIR)/
	cp $(SDC_VIEWS:%=$(HANDOFF_DIR)/%) $(VIEWS_DIR)/

