export DESIGN_NAME     = belel_urx
export DESIGN_NICKNAME = belel_urx
export PLATFORM        = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)
export CORNER              = WC
export ASAP7_USE_VT        = LVT SLVT

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The macros have a typical view only, so the same file serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# A 2.16 um ring for the pins, and a core of 836 rows (225.72 um) whose width gives 56% with the scan flops in.
# At 48 channels that is 3,550 sites (191.7 um), at 64 channels 3,840 sites (207.36 um) for the two more grant
# banks and the grown logic.
ifeq ($(FLOW_CHANNELS),64)
export CORE_AREA = 2.16 2.16 209.52 227.88
export DIE_AREA  = 0 0 211.68 230.04
else
export CORE_AREA = 2.16 2.16 193.86 227.88
export DIE_AREA  = 0 0 196.02 230.04
endif
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# PLACEMENT
# At 0.62 the correlator's held-to-match path lost 30 ps against 0.55 and 0.70, so the cells are spread.
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export TNS_END_PERCENT       = 100
export SETUP_SLACK_MARGIN    = 0
# Margins are in ps, the time unit of the ASAP7 libraries.
export HOLD_SLACK_MARGIN     = 15

# CLOCK TREE
# SDC_FILE is gone by the time the tree is built, so the constraints travel under a name of their own.
export FLOW_SDC_FILE          = $(FLOW_SDC)
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/grt_post.tcl

# FINISH
# The stock stages read the platform's wire values, so the hooks that need others source them.
export PRE_FINAL_REPORT_TCL   = $(FLOW_ROOT)/flow/set_rc.tcl

# test_mode selects the clocks ahead of the port budgets' reference pins, where the stock metrics never finish.
export SKIP_REPORT_METRICS    = 1

# RUN
export NUM_CORES     = 8
export OR_SEED       = 1
