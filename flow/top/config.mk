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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/place.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../../tools/top_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../common/placed_repair.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIMIT = 800
