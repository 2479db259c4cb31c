export DESIGN_NAME = homam_sqr
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/constraints/homam_sqr_flow.sdc

# macros
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)

# corners
STDCELL_LIB = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
# Wire capacitance is scaled by corner as sign-off scales its extraction, so every stage repairs against it.
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# floorplan
export PRE_FLOORPLAN_TCL = flow/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scripts/post_floorplan.tcl
# outline of the RTL freeze, in um
export HOMAM_DIE_WIDTH = 2926.08
export HOMAM_DIE_HEIGHT = 2097.90
export HOMAM_NOTCH_WIDTH = 1013.28
export HOMAM_NOTCH_HEIGHT = 827.82
export HOMAM_CORE_MARGIN = 15
export MAKE_TRACKS = flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros and grid
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export HOMAM_RING_CHANNEL = 130
export HOMAM_STORE_CHANNEL = 180
export HOMAM_MACRO_HALO = 10
export PDN_TCL = flow/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export HOMAM_SCAN_CHAINS = 8

# clock tree and repair
# The clock tree step unsets SDC_FILE, so the hook that reads the SDC again finds it under its own name.
export HOMAM_SDC = flow/constraints/homam_sqr_flow.sdc
export CTS_CLUSTER_SIZE = 8
# A buffer every 200 um (run route-2ab6585) added about 0.67 ns to the clk_core tree at the slow corner and still
# left root buffers driving 16 to 32 branches. Those roots are now cloned in post_cts.tcl instead.
export CTS_BUF_DISTANCE = 400
# Spacing of the buf_16 trunk that pre_cts.tcl lays from the clk_core multiplexer to the sinks' centroid. At 400 um
# the 1,247 um trunk took five buffers, 0.70 ns at the slow corner (run route-7e7244e); at 800 um it takes three,
# and the mean clk_core latency after the tree fell from 2.758 to 2.603 ns on that run's placement.
export CTS_TRUNK_DISTANCE = 800
# A clock gate's registers, and the ungated clk_core sinks, are grouped at most CTS_GATE_SINKS within CTS_GATE_SPAN
# um. A gate gets a copy for each group, and each group one drive buffer for its eight leaves (clock_tree.tcl).
export CTS_GATE_SPAN = 600
export CTS_GATE_SINKS = 64
# The tree builder takes the clock gates for macro sinks and clusters them over up to 1.6 mm unless told
# otherwise. CTS_ARGS replaces the separate settings, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -macro_clustering_max_diameter 150
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl

# detailed route and finishing
# Decap cells beside routed wires break Metal1 spacing, so only plain fillers close the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = flow/scripts/pre_final_report.tcl
