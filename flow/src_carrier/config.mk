# src_carrier, hardened once and placed four times by the top

export DESIGN_NAME     = src_carrier
export DESIGN_NICKNAME = src_carrier
export PLATFORM        = asap7

# Libraries and corners
# LVT first, as in synthesis: it gives the flops, the taps and the clock
# cells.
export ASAP7_USE_VT    = LVT SLVT
export HISTORY_RAM     = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(HISTORY_RAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(HISTORY_RAM).lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The typical corner only for the timing view that power and sign-off's
# typical runs read at the top
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# The platform sets this list after reading us, so it is overridden. DFFHQx4
# and DFFLQx4 have no scan twin, and every flop becomes a scan flop. RVT
# buffers are read only as the ports' driver in the constraints. SLVT cells
# are barred from every repair but the one after placement
# (place_repair.tcl), and those with slack to spare go back to LVT after
# the tree (vt_recovery.tcl), which keeps the SLVT share under the
# specification's 25%.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* \
                                 *_ASAP7_75t_R *_ASAP7_75t_SL

# Scripts shared by the hooks
export NETLIST_WALK_TCL = $(PROJECT_DIR)/flow/scripts/netlist_walk.tcl
export DONT_USE_TCL     = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

# Synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/src_carrier/synth/src_carrier.v
export SDC_FILE            = $(PROJECT_DIR)/flow/src_carrier/flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

# Floorplan
# The core is 64% full of cells and macros. Every flop becomes its scan flop
# before the core is sized, so the 64% holds for the netlist that is
# placed. The aspect ratio comes from the top's outline at 7.5 : 1 (the
# plan, section Floorplan).
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export CORE_UTILIZATION  = 64
export CORE_ASPECT_RATIO = 0.55
export CORE_MARGIN       = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M5

export SCAN_SYNC_FIRST     = *.meta*
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/scripts/carrier_pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/carrier_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/carrier_pdn.tcl

# Placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS   = clk 0 8

# Clock tree
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_SKEW) 60
export PORT_SKEW_LIMIT        = 25
export PORT_SKEW_SKIP         = clk scan_* test_mode
export PORT_SKEW_DELAY_CELL   = BUFx2_ASAP7_75t_L
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/cts_finish.tcl
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0
export VT_RECOVERY_TCL        = $(PROJECT_DIR)/flow/scripts/vt_recovery.tcl
export VT_RECOVERY_SLACK      = 20
export VT_RECOVERY_MARGIN     = 0
export VT_RECOVERY_BATCH      = 100
export CLOCK_BUFFER_PADDING   = 20
export CLOCK_BUFFERS_ON_PAIRS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/scripts/history_straps.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/scripts/route_slvt.tcl
export ROUTE_SLVT_REACH       = 50
