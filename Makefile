# ldet implementation
SHELL := /bin/bash
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Physical design: synthesis, floorplan, placement and the CI flow check
#
#   make synth        netlist at the SS corner
#   make floorplan    outline, SRAMs, pins, scan flops and power grid
#   make place        global and detailed placement, scan chains
#   make ci-flow      through global placement, with the flow and floorplan checks
#
# Each stage keeps its database and DEF under build/ and restarts only when its inputs change.
# THREADS sets the threads of one run and PIN_CPUS pins it to those CPUs (as taskset -c).

BUILD ?= build
RTL_FILE_LIST ?= rtl/files.f
ENGINES ?= 4
THREADS ?= 8
PIN_CPUS ?=
PLACE_SEED ?= 1
PIN = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

FLOW_SDC := constraints/ldet_flow.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILE_LIST) 2>/dev/null | grep -v '^+')

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
ORFS_WORK := $(abspath $(BUILD))/flow
RESULTS := $(ORFS_WORK)/results/asap7/ldet/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/ldet/base

include tools/tools.mk

# The platform's list of cells that routing or scan can't use, plus DFFHQx4, which has no scan
# twin; it must be given here, as the platform sets the variable after the design's settings.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	LDET_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_SETTINGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Write a stage's database as DEF and Verilog: $(call stage_def,DB,NAME)
stage_def = STAGE_DB=$(1) STAGE_DEF=$(LAYOUT_DIR)/$(2).def STAGE_NETLIST=$(LAYOUT_DIR)/$(2).v \
	$(PNR_SCRIPT_COMMAND) flow/write_def.tcl > $(LAYOUT_DIR)/$(2).def.log 2>&1

# A picture of a DEF: $(call picture,NAME)
picture = LEFS="$(PLATFORM_LEFS)" DEF=$(LAYOUT_DIR)/$(1).def IMAGE=$(abspath $(LAYOUT_DIR))/$(1).png \
	QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -gui -no_init flow/picture.tcl \
	> $(LAYOUT_DIR)/$(1).png.log 2>&1

.PHONY: synth synth-units floorplan place ci-flow check-floorplan check-floorplan-bad clean-layout

synth: $(SYNTH_DIR)/ldet.v

$(SYNTH_DIR)/ldet.v: $(RTL_FILE_LIST) $(RTL_SOURCES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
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

$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/ldet.v $(CONSTRAINTS) flow/config.mk flow/outline.tcl \
		flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl tools/tools.mk
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/ldet.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	cp constraints/ldet_common.tcl $(RESULTS)/
	$(FLOW) floorplan

$(LAYOUT_DIR)/floorplan.def: $(RESULTS)/2_floorplan.odb flow/write_def.tcl
	mkdir -p $(LAYOUT_DIR)
	$(call stage_def,$<,floorplan)

# Global placement, scan chains, resizing and detailed placement
place: $(LAYOUT_DIR)/global_place.def $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.png

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	rm -f $(RESULTS)/3_*
	$(FLOW) $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) place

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

# Floorplan and scan targets on a placed DEF (DEF=...); check-floorplan-bad shows a failure
CHECK_DEF ?= $(LAYOUT_DIR)/place.def
check-floorplan:
	LEFS="$(PLATFORM_LEFS)" DEF=$(or $(DEF),$(CHECK_DEF)) FLOW_CONFIG=flow/config.mk \
		$(PIN) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(LAYOUT_DIR)/global_place.def tests/cases/pin_on_east_edge.tcl
	mkdir -p $(BUILD)/check_bad
	LEFS="$(PLATFORM_LEFS)" DEF=$(LAYOUT_DIR)/global_place.def BAD_DEF=$(BUILD)/check_bad/pin_on_east_edge.def \
		$(PIN) $(OPENROAD) -exit -no_init tests/cases/pin_on_east_edge.tcl > $(BUILD)/check_bad/make_def.log 2>&1
	@if $(MAKE) --no-print-directory check-floorplan DEF=$(BUILD)/check_bad/pin_on_east_edge.def \
			> $(BUILD)/check_bad/check.log 2>&1; then \
		cat $(BUILD)/check_bad/check.log; echo "the floorplan check passed a pin on the east edge"; exit 1; \
	elif grep -q "FAIL: port in_valid on the east edge" $(BUILD)/check_bad/check.log; then \
		grep "FAIL" $(BUILD)/check_bad/check.log; echo "the floorplan check rejects the pin on the east edge"; \
	else \
		cat $(BUILD)/check_bad/check.log; echo "the floorplan check failed for another reason"; exit 1; \
	fi

clean-layout:
	rm -rf $(ORFS_WORK) $(LAYOUT_DIR)
