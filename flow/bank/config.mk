# Table bank partition
export PLATFORM = asap7
export DESIGN_NAME = mpls_bank
export DESIGN_NICKNAME = mpls_bank

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/mpls_bank.v
export SDC_FILE = $(LEVEL_BUILD)/synth/mpls_bank.sdc

# Cells and way SRAMs
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Repair may size the SDFH scan flops, but no flop without a scan twin may appear. The platform
# sets this list after the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQ* DFFLQ* DFFASRHQNx1* DHL* DLL*

# Floorplan
# Two SRAMs of 84 um stand in each column, and 177.12 um is the next height at which both the
# rows (0.27 um) and the SRAMs' pin tracks (0.048 um) line up with the top edge. The width gives
# 62% utilization: placed at 135 um, the scan-inserted cells and taps took 2,160 um2 beside
# 11,236 um2 of SRAM, and 13,396 / 0.62 / 177.12 is 122 um, on the site grid 121.986.
export DIE_AREA = 0 0 121.986 177.12
export CORE_AREA = 0 0 121.986 177.12
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
# Rows stop 2 um short of each SRAM, which keeps cells off its pins and edges.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl

# Power grid and pins
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl

# Routing layers
# M1 carries the cells' pins and rails only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
# Spare cells, after the last global placement: clusters of thirteen for 2% of the logic cells
# (doc/plan.rst, spare cells). Combinational spares are LVT, the flops and gate RVT like the
# design's own.
export POST_RESIZE_TCL = $(DESIGN_DIR)/../common/spare_cells.tcl
export SPARE_SHARE = 0.02
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_GATE = ICGx1_ASAP7_75t_R
export SPARE_CLOCK = clk
# Moves of single clusters onto the logic cell farthest from any, while the longest route falls
export SPARE_MOVES = 200
# Every logic cell lies within SPARE_DISTANCE_UM of a complete cluster (the own check).
export SPARE_DISTANCE_UM = 40
export SPARE_CLUSTER = NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 \
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 2
export PRE_RESIZE_TCL = $(DESIGN_DIR)/channels_release.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/placed_thresholds.tcl
export SCAN_CHAINS = 5
export SCAN_CHAIN_LIMIT = 800

# Clock tree
# A tree of LVT buffers up to BUFx12. The skew bound keeps the tree builder from spending skew on
# timing, and stays within the 30 ps that registers on port paths may lie from the mean.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../common/tree_repair.tcl
export TREE_SDC_FILE = $(LEVEL_BUILD)/synth/mpls_bank.sdc
# Repair keeps 20 ps of setup for routing, and 15 ps of hold for flat timing across the levels.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Final layout
# Filler cells alone, of each threshold, since a gap takes the implant of its neighbours. Decap
# cells put in after routing can break spacing to the wires. The platform adds its decap cells to
# the list after the design's settings, hence the override.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
