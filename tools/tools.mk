# Tool commands for the ldet flow, included by the top Makefile.
# The rest of the flow speaks of synthesis and layout only; the tools are named here.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Synthesis: gatesyn runs tools/synth.tcl on the RTL file list and the flow's SDC.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_FILE_LIST=$(RTL_FILE_LIST) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(LDET_TOP) SYNTH_ENGINES=$(SYNTH_ENGINES) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_BY_UNIT=$(SYNTH_BY_UNIT) \
	$(PIN) $(GATESYN) $(SYNTH_SCRIPT)

# Layout: laypnr runs the OpenROAD-flow-scripts stages and the small scripts of the top Makefile.
PNR_EXE := $(LAYPNR)
PNR_SCRIPT_COMMAND = $(PIN) $(PNR_EXE) -exit -no_init -threads $(THREADS)

# laypnr settings for every stage of the flow. Its clock-tree builder spends skew on setup
# slack unless -max_skew bounds it; 25 ps leaves the port registers well inside the 5% of the
# period that sign-off allows around the mean arrival. Its leaves aim at the libraries' pace
# (35 ps at SS) wherever the rows have room, which splits them far below 24 sinks in some
# placements; -max_slew sets the aim to the specification's 50 ps at SS (Clock tree).
PNR_FLOW_SETTINGS = OPENROAD_EXE=$(PNR_EXE) \
	PNR_TOOL=laypnr \
	GLOBAL_PLACEMENT_ARGS="-random_seed $(PLACE_SEED)" \
	PNR_CTS_OPTIONS="-max_skew 25 -max_slew 50"

# laypnr writes a database that openroad can't read, so pictures and checks read DEF.
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init -threads $(THREADS)
