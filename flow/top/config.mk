# Top level: the spine, eight bank abstracts and four context maps
export PLATFORM = asap7
export DESIGN_NAME = mpls_lookup
export DESIGN_NICKNAME = mpls_lookup

# Netlist and constraints from synthesis, bank views from its placed database
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/mpls_lookup.v
export SDC_FILE = $(LEVEL_BUILD)/synth/mpls_lookup.sdc
BANK_ABSTRACT_DIR ?= $(LEVEL_BUILD)/../mpls_bank/abstract

# Cells, context maps and banks
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BANK_ABSTRACT_DIR)/mpls_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(BANK_ABSTRACT_DIR)/mpls_bank_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(BANK_ABSTRACT_DIR)/mpls_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(BANK_ABSTRACT_DIR)/mpls_bank_fast.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl

# Floorplan
# The die follows from the bank's outline (die.tcl); the banks stand outside the core, which
# holds only the spine's rows.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid and pins
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Routing layers
# The clock's trunk nets keep to M6 and M7, which carry it down the spine at about two thirds of
# the delay that it has on M4 and M5.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# Repairs keep slews and loads a fifth under their limits: on extracted wires the scan
# enable's repair buffers, BUFx2 cells driving 37 flops, gave 330 ps against the limit of 320.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/place.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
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
export SPARE_DISTANCE_UM = 70
# The port pins count as cover points too: repairs after this stage buffer the ports at their
# pins, and one such buffer on scan_out[17] of the derivative stood 86.2 um from a cluster.
export SPARE_PORT_PINS = 1
export SPARE_CLUSTER = NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 \
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 2
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../../tools/top_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../common/placed_repair.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIMIT = 800

# Clock tree
# The clock enters at the north edge and its trunk runs down the spine. The banks stay sinks with
# the insertion delay that their views carry, so each bank's clock pin is driven that much ahead
# of the registers beside it. LVT buffers of BUFx12 to BUFx24: with BUFx4 and BUFx8 allowed, the
# builder strung weak buffers along the trunk and the registers' latency rose from 585 to 708 ps
# at SS on the same placement. The skew bound keeps the tree builder from spending skew on timing
# and stays within the 30 ps that port registers may lie from the mean.
# Only the upper half of the tree gets a non-default rule: taken into the banks, the double
# spacing needed three tracks at each east bank's clock pin, where its dense pins leave one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -apply_ndr half \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/tree_finish.tcl
export TREE_SDC_FILE = $(LEVEL_BUILD)/synth/mpls_lookup.sdc
# Each context map's own clock buffer is fed two buffers above its neighbours' leaf (tree_finish.tcl).
# Fed one above, as in release 1.2, a map saw the clock 21 to 27 ps after the mean, and its
# 50 ps hold time then took 323 hold buffers on its inputs at eight banks and 228 at four.
export CONTEXT_MAP_FEED_LEVELS = 2
# Each bank port's response clock gate is fed this many buffers up the tree (tree_finish.tcl).
export RESPONSE_GATE_FEED_LEVELS = 1
# Buffers taken into the issue count registers' clock after the tree (tree_finish.tcl)
export ISSUE_COUNT_SKEW_STAGES = 0
# Clock gates that take the SLVT cell after the tree (tree_finish.tcl)
export SLVT_CLOCK_GATES = u_header.u_header_gate.u_icg
# Repair margins, from the gap between what the repair sees and what sign-off measures
# On layout top-final-e the worst setup path (hdr_data into the header register) had 24.3 ps at
# the end of the repair at global routing and 0.8 ps in sign-off's check. Of the 23.5 ps, 8.7 come
# from the extraction (the router's own extractor gives the clock trunk's M6 and M7 nets about 9%
# less capacitance than the extraction that sign-off runs; via resistance makes no difference to
# it), 6.3 from loading both corners in one session (the port budgets' reference register is then
# another one), and 8.5 from routing against the global routes. Repair therefore keeps 40 ps of
# setup. Hold read 3.6 ps in the flow's report and 1.1 ps in sign-off's check at FF, on the
# through-bus inputs: repair keeps 6 ps of hold. A hold buffer on a port path costs that path's
# setup about twice its delay (hold is repaired at FF and setup read at SS); the through-bus
# inputs had 26.9 ps of setup in sign-off's check, which leaves room for the 6 ps.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 6

# Global routing
# The hold repair there takes only ends under the margin (the tools' hook).
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/top_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_thresholds.tcl
# Congestion is judged at global routing, before the detailed router starts: the through-bus and
# the banks' buses cross in the spine's middle band.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_decap.tcl
# Hold ECO on the routed wires (route_eco.tcl): each register input under ECO_HOLD_TARGET at FF
# gets delay cells as long as its setup at SS keeps ECO_SETUP_KEEP. With both corners loaded, the port
# budgets count from another reference register than in sign-off's one-corner sessions, which
# read the through-bus inputs about 4.5 ps better at FF (a 10 ps target left them 5.5 ps over in
# sign-off's check, layout top-final-g), and flat timing reads
# the port paths below the top alone (below). ECO_EXTRACT_RUN, the command that extracts the routed
# wires, comes from the make include of the tools.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_eco.tcl
# The repair at global routing no longer pads the port inputs (layout top-1331b), so their hold is
# what this ECO leaves. Flat timing counts the port budgets from the mean over the banks'
# registers too, which stand before the spine's: its reference arrival came 8.8 ps before the
# top's alone at FF (8.2 ps at four banks), and the header, admission and through-bus inputs read
# -3.6 to 0 ps there. The target is 22 ps, and 20 ps of setup is kept, so that the admission
# inputs (55.8 ps at SS) can take a cell of 34 ps.
export ECO_HOLD_TARGET = 22
export ECO_SETUP_KEEP = 20
# With the repair at global routing leaving ends near its 6 ps margin, three delay cells left
# some endpoints at 11.2 ps (trial on release 1.3's layout), so an endpoint takes up to five.
export ECO_HOLD_MOST = 5
# Before the hold ECO, register inputs under ECO_SETUP_TARGET of setup at SS lose hold buffers as
# long as their hold at FF keeps ECO_RECOVER_HOLD (route_eco.tcl, setup recovery). With the hold
# target of 14 ps kept there as well, the hdr_valid paths into u_admission.pending stopped at
# -6.5 ps of setup (layout top-final-13b). 10 ps of hold still covers the 2.5 ps by which sign-off
# read the port paths' hold below the flow and the 4 ps of flat timing.
export ECO_SETUP_TARGET = 10
export ECO_RECOVER_HOLD = 10
export ECO_EXTRACT_RUN

# Final layout
# Filler cells alone, of each threshold; decap cells put in after routing can break spacing to the
# wires. The platform adds its decap cells after the design's settings, hence the override. The
# bank's GDS is merged where the bank has one; until then the bank stays a LEF-only black box,
# which the merge is told to accept.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
BANK_GDS = $(LEVEL_BUILD)/../mpls_bank/final.gds
ifneq ($(wildcard $(BANK_GDS)),)
export ADDITIONAL_GDS = $(BANK_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|mpls_bank
endif
