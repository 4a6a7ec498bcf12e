# gemshorn_src, the top, with the four carrier partitions as blocks

export DESIGN_NAME     = gemshorn_src
export DESIGN_NICKNAME = gemshorn_src
export PLATFORM        = asap7

# Libraries and corners
# The partition comes as its abstract, one timing view a corner and its GDS.
export ASAP7_USE_VT    = LVT SLVT
export CARRIER         = src_carrier
export ALIGN_RAM       = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(ALIGN_RAM).lef $(BUILD_DIR)/src_carrier/views/src_carrier.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(ALIGN_RAM).lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(BUILD_DIR)/src_carrier/views/src_carrier_slow.lib \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(BUILD_DIR)/src_carrier/views/src_carrier_fast.lib \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The typical corner only for the supply drop estimate
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(BUILD_DIR)/src_carrier/views/src_carrier_typ.lib \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# As in the partition: no flop without a scan twin, RVT only as the ports'
# driver in the constraints, and SLVT only in the repair after placement
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* \
                                 *_ASAP7_75t_R *_ASAP7_75t_SL

# Scripts shared by the hooks
export NETLIST_WALK_TCL = $(PROJECT_DIR)/flow/scripts/netlist_walk.tcl
export DONT_USE_TCL     = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

# Synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/gemshorn_src/synth/gemshorn_src.v
export SDC_FILE            = $(PROJECT_DIR)/flow/gemshorn_src/flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

# Floorplan
# The outline follows from the partitions' size: the die is a partition
# high plus a 10 um channel north and south, and about 7.5 times as wide.
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scripts/top_outline.tcl
export SCAN_SWAP_TCL       = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export SCAN_SYNC_FIRST     = *.meta*
export OUTLINE_ASPECT      = 7.5
export CHANNEL_NORTH_SOUTH = 10
export CHANNEL_BETWEEN     = 5
export CENTRE_UTILIZATION  = 64
export CORE_MARGIN         = 1.08
# The floorplan's sizing, the tree's and the global route's repairs aim
# at this setup margin, which sign-off reads about 5 ps higher.
export SETUP_SLACK_MARGIN  = 60
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export ALIGN_BANK_CHANNEL  = 20
export ALIGN_STACK_GAP     = 1.14
# The global router's tile on this die (its congestion reports' boxes)
export ROUTE_TILE          = 0.57
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/scripts/top_bumps.tcl
export BUMP_PITCH          = 50
export BUMP_SIZE           = 16
export MESH_END_WIDTH      = 2.0
export MESH_STARVED_WIDTH  = 2.0
export MESH_STARVED_M9_WIDTH = 2.6

# Placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_place_repair.tcl
export PLACE_DENSITY = 0.60
# The chains are stitched after the link stages and port registers have
# moved (top_links.tcl), so that they follow those registers' places.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_links.tcl
export LINK_SKIP     = clk scan_* test_mode
# Stage A registers at the gaps' mouths stand this far apart along the
# channel before legalization (top_links.tcl).
export LINK_MOUTH_PITCH = 0.25
export PORT_REGISTER_PORTS = ddc* pilot* fft_*
export SCAN_STITCH_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS   = clk 32 4 apb_clk 36 1
# Each chain takes its flops gate by gate and runs east and west in turn
# through bands of ten rows, so that it crosses a channel once a band.
export SCAN_BAND_ROWS = 10

# Clock tree
# The tree builder clocks the top's registers and SRAMs from the port. The
# partitions' clock pins wait for a trunk of placed buffers along the north
# channel (top_clock_trunk.tcl), whose delay stages line each partition's
# registers up with the top's.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_SKEW) 60
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/cts_prepare.tcl
export CLOCK_TRUNK_BLOCKS     = $(CARRIER)
export CLOCK_TRUNK_TCL        = $(PROJECT_DIR)/flow/scripts/top_clock_trunk.tcl
export CLOCK_TRUNK_CELL       = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING    = 100
export CLOCK_TRUNK_DELAY_CELL = BUFx4f_ASAP7_75t_L
# The stages close the gap at FF, where hold is decided and the whole
# hierarchy's mean arrival, mostly the partitions', sets the port budgets.
export CLOCK_TRUNK_ALIGN_CORNER = fast
export PORT_SKEW_LIMIT        = 25
# Input port registers are balanced into the early part of the window and
# output port registers into the late part, 8 ps either side of the mean.
export PORT_SKEW_BIAS         = 8
export PORT_SKEW_SKIP         = clk apb_clk scan_* test_mode rst_n apb_rst_n mbist_start
export PORT_SKEW_DELAY_CELL   = BUFx2_ASAP7_75t_L
# A late port register moves up the tree only where the upper net's driver
# stands within 25 um: one that hung 13 DDC input registers of P3's north
# channel on a net driven from the south edge left them at 83 ps of clock
# slew (limit 60 ps).
export PORT_SKEW_RAISE_REACH  = 25
# The alignment macros are clocked ahead of the registers that drive them,
# so that their 50 ps of hold is met by the clock (cts_finish.tcl).
export MACRO_CLOCK_LEAD        = 35
export MACRO_CLOCK_LEAD_CORNER = fast
export MACRO_CLOCK_CELL        = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/cts_finish.tcl
# Before routing, hold is padded only where the estimated wires miss it by
# over 2 ps. The routed repair pads every end to 6 ps on extracted wires,
# so that the estimates' error is not padded as well.
export HOLD_SLACK_MARGIN      = -2
# Hold repair may use the kit's delay cells, which the platform bars with
# the other small cells: an HB4xp67 gives about 2.6 times the delay of a
# BUFx2 for 1.4 times its area.
export HOLD_BUFFER_CELLS      = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                                HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export VT_RECOVERY_TCL        = $(PROJECT_DIR)/flow/scripts/vt_recovery.tcl
# SLVT cells go back to LVT only where 80 ps of setup slack stay, above
# the setup margin.
export VT_RECOVERY_SLACK      = 80
export VT_RECOVERY_MARGIN     = 0
export VT_RECOVERY_BATCH      = 100
export CLOCK_BUFFER_PADDING   = 20

# Routing
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/scripts/route_slvt.tcl
export ROUTE_SLVT_REACH       = 50

# Detailed routing
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTE_HOLD_MARGIN      = 6

# Hold take-back
# The tree's, the global route's and the routed design's repairs each pad
# hold on their own wire estimates, and none takes padding back. This stage
# removes, in rounds judged on a new extraction each, the hold buffers that
# the routed design does not need: a buffer goes where the worst hold path
# through it keeps the margin and the guard at both corners without it. The
# guard covers what the router changes when it routes the merged nets and
# moves the wires beside them. The largest fall seen from the figure that
# judged a removal to the routed and extracted one was 1.3 ps, at a scan
# input whose buffer stood off the line between two flops, and ends that no
# removal touched moved by up to 1 ps.
export HOLD_TAKEBACK             = 1
export HOLD_TAKEBACK_MARGIN      = $(ROUTE_HOLD_MARGIN)
export HOLD_TAKEBACK_GUARD       = 1.5
# Paths from the DDC and pilot inputs keep 5 ps more. Flat timing counts
# their budgets from the mean over the whole hierarchy, about 5 ps before
# the top's own registers at FF where the trunk leaves the copies' 5.6 ps
# ahead, and there a DDC input kept 4.0 ps without it.
export HOLD_TAKEBACK_PORT_EXTRA  = 5
export HOLD_TAKEBACK_ROUNDS      = 12
export HOLD_TAKEBACK_REPAIR_ARGS = $(PNR_HOLD_REPAIR_ARGS)

# Finishing
export ADDITIONAL_GDS       = $(BUILD_DIR)/src_carrier/views/src_carrier.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/top_layer_rc.tcl
