# ldet, the four-engine block, signed off at 900 MHz (ldet) and 1,000 MHz (ldet_1000) on one
# layout. Read by the top Makefile and by the flow's config.mk.

LDET_TOP := ldet
LDET_BUILD_FOLDER :=
LDET_FILE_LIST := rtl/files.f
LDET_DESIGN := design.json
LDET_GRADES := ldet ldet_1000
LDET_FLOW_SDC := constraints/ldet_flow.sdc
LDET_SYNTH_SDC := constraints/ldet_synthesis.sdc
LDET_PATH_MODE := 1000_func
LDET_HOLD_MODES := func 1000_func shift
LDET_OWN_CHECKS := own-checks check-hold check-spare-placement check-eco-paths xcheck bench bench3 proof-buffer proof-scale-slot model-check tanh-check

# Checks that CI leaves to make signoff, each a target with its settings, as CI ran them
LDET_SIGNOFF_CHECKS = gates-bad buffer-check-bad scale-bench-bad bank-bench-bad xcheck-bad reset-order reset-order-bad bench-random \
	proof-buffer-bad proof-scale-slot-bad proof-levels proof-levels-bad levels-bench-bad levels-port-bench-bad \
	levels-bench-equivalent proof-broadcast proof-broadcast-bad broadcast-survivor-bench check-floorplan-bad \
	'check-slvt NETLIST=$(LAYOUT_DIR)/global_place.v' 'equivalence-bad EQ_NETLIST=$(LAYOUT_DIR)/global_place.v' \
	'check-floorplan DEF=$(LAYOUT_DIR)/place.def' 'check-scan SCAN_NETLIST=$(LAYOUT_DIR)/place.v'
LDET_VIEW_MODES := func 1000_func shift
LDET_VIEWS_DIR := views

# Outline, frozen at release 1.0: a 5:1 core of 275.67 x 55.35 um, a die of 279.99 x 59.67 um
export LDET_DIE_AREA_LIMIT = 16708
export LDET_ASPECT = core
export LDET_CORE_ROWS = 205
export LDET_CORE_SITES = 5105
export LDET_CORE_MARGIN = 2.16

# Engines, and slices along the block in um
export LDET_ENGINES = 4
export LDET_APB_SLICE = 10
export LDET_CENTRE_SLICE = 25
export LDET_MACRO_HALO = 2

# Engines whose transport and lane registers stand midway to the centre slice
export LDET_MIDPOINT_ENGINES =

# Cells of the block sit at the top of the netlist
export LDET_HIER_PREFIX =

# Spare cells for metal-only ECOs: clusters on a grid of rows at these fractions of the core
# height and columns at equal pitch, about 20 um apart, in the Vt of most of the logic. No
# standard cell may lie further than LDET_SPARE_REACH um (Manhattan) from a cluster.
export LDET_SPARE_ROWS = 1/6 1/2 5/6
export LDET_SPARE_COLUMNS = 14
export LDET_SPARE_VT = R
export LDET_SPARE_REACH = 20
