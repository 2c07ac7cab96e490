# ldet3, the three-engine block for the 2.7 GS/s drive, signed off at 900 MHz. Read by the top
# Makefile and by the flow's config.mk.

LDET_TOP := ldet3
LDET_BUILD_FOLDER := /ldet3
LDET_FILE_LIST := rtl/files3.f
LDET_DESIGN := design3.json
LDET_GRADES := ldet3
LDET_FLOW_SDC := constraints/ldet3_flow.sdc
LDET_SYNTH_SDC := constraints/ldet3_synthesis.sdc
LDET_PATH_MODE := func
LDET_HOLD_MODES := func shift
LDET_OWN_CHECKS := own-checks check-hold check-spare-placement check-eco-paths xcheck bench proof-buffer proof-survivors

# Checks that CI leaves to make signoff, each a target with its settings, as CI ran them
LDET_SIGNOFF_CHECKS = ldet3-bench-bad slot-bench-bad proof-survivors-bad ldet3-survivors-bench \
	'check-slvt NETLIST=$(LAYOUT_DIR)/global_place.v' 'check-floorplan DEF=$(LAYOUT_DIR)/place.def' \
	'check-scan SCAN_NETLIST=$(LAYOUT_DIR)/place.v'
LDET_VIEW_MODES := func shift
LDET_VIEWS_DIR := views/ldet3

# Outline from the first synthesis at 1.111 ns (6,257.0 um2 with five SRAMs): a 5:1 die whose
# core holds the netlist at 52%, a core of 254.664 x 47.25 um and a die of 258.984 x 51.57 um
export LDET_DIE_AREA_LIMIT = 13465
export LDET_ASPECT = die
export LDET_CORE_ROWS = 175
export LDET_CORE_SITES = 4716
export LDET_CORE_MARGIN = 2.16

# Engines, and slices along the block in um
export LDET_ENGINES = 3
export LDET_APB_SLICE = 10
export LDET_CENTRE_SLICE = 25
export LDET_MACRO_HALO = 2

# Engines whose transport and lane registers stand midway to the centre slice
export LDET_MIDPOINT_ENGINES = 0

# The block is ldet inside the top ldet3
export LDET_HIER_PREFIX = u_ldet.

# Spare cells for metal-only ECOs: clusters on a grid of rows at these fractions of the core
# height and columns at equal pitch, about 20 um apart, in the Vt of most of the logic. No
# standard cell may lie further than LDET_SPARE_REACH um (Manhattan) from a cluster.
export LDET_SPARE_ROWS = 1/6 1/2 5/6
export LDET_SPARE_COLUMNS = 13
export LDET_SPARE_VT = R
export LDET_SPARE_REACH = 20
