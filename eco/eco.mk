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
include eco/bench.mk
