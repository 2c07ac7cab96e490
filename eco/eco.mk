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

$(ECO_SYNTH_DIR)/ldet.v: $(ECO_RTL_LIST) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1)

$(ECO_SYNTH_DIR)/ldet.v: RTL_FILE_LIST = $(ECO_RTL_LIST)
$(ECO_SYNTH_DIR)/ldet.v: SYNTH_DIR = $(ECO_SYNTH_DIR)
