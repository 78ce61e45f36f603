# Build of one level: TOP=mpls_bank (the default) or TOP=mpls_lookup, also as LEVEL=bank or LEVEL=top

LEVEL ?= bank
TOP ?= $(if $(filter top,$(LEVEL)),mpls_lookup,mpls_bank)
# VARIANT=4banks builds the four-bank derivative of the top (scripts/derivative.mk)
VARIANT ?=
LEVEL_FLOW := flow/$(if $(filter mpls_bank,$(TOP)),bank,top$(if $(VARIANT),_$(VARIANT)))
THREADS := 8

ROOT := $(abspath .)
BUILD := $(ROOT)/build/$(TOP)$(if $(VARIANT),_$(VARIANT))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.PHONY: synth floorplan place timing image cts route final abstract check-floorplan check-pins check-pins-fault check-unrouted check-unrouted-fault signoff ci ci-lookup-function ci-bank-function ci-flow ci-derivative-function ci-lookup-flow ci-derivative-flow FORCE

# Stage inputs by content
# A stage is redone when the sum over its inputs changes, whatever their dates.
define record_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Synthesis
# The macros that the build's design description defines reach every reader of the RTL, so
# the derivative's description sets its bank count (MPLS_NUM_BANKS=4).
DESIGN_FILE := designs/$(TOP)$(if $(VARIANT),_$(VARIANT)).json
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error there is no design description $(DESIGN_FILE))
endif
RTL_DEFINES := $(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_FILE))
RTL_FILES ?= rtl/mpls_pkg.sv $(filter-out rtl/mpls_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/$(TOP)_func.sdc
# The bank keeps each way's module, so that its cells carry the way's name and the floorplan
# can hold them in their channel.
ifeq ($(TOP),mpls_bank)
SYNTH_MACROS := fakeram_256x128
SYNTH_BLACKBOXES :=
SYNTH_KEEP_MODULES := bank_way
else
SYNTH_MACROS := fakeram7_256x32
SYNTH_BLACKBOXES := mpls_bank
SYNTH_KEEP_MODULES :=
endif
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
NETLIST := $(BUILD)/synth/$(TOP).v

synth: $(NETLIST)

$(BUILD)/synth.sum: FORCE
	$(call record_sum,$(SYNTH_INPUTS),$(TOP) $(RTL_FILES) $(SYNTH_MACROS) $(SYNTH_BLACKBOXES) $(SYNTH_KEEP_MODULES) \
	  $(RTL_DEFINES))

$(NETLIST): $(BUILD)/synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_OUTPUT=$(@D) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_MACRO_LIBS="$(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	SYNTH_MACRO_LEFS="$(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/reports/cells.txt

# Layout stages in the flow's folders, each saved as a database and DEF in build/TOP
RESULTS := $(BUILD)/flow/results/asap7/$(TOP)/base
FLOW_SETTINGS = DESIGN_CONFIG=$(ROOT)/$(LEVEL_FLOW)/config.mk WORK_HOME=$(BUILD)/flow LEVEL_BUILD=$(BUILD)
FLOW_KEEP = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The top's own stages and settings
-include flow/top/top.mk

FLOORPLAN_SCRIPTS ?= $(addprefix $(LEVEL_FLOW)/,config.mk macros.tcl pdn.tcl pins.tcl) flow/common/scan_swap.tcl
PLACE_SCRIPTS ?= $(addprefix $(LEVEL_FLOW)/,config.mk channels_release.tcl) flow/common/scan_stitch.tcl \
  flow/common/spare_cells.tcl flow/common/placed_repair.tcl flow/bank/placed_thresholds.tcl flow/top/route_thresholds.tcl
FLOORPLAN_INPUTS = $(NETLIST) $(BUILD)/synth/$(TOP).sdc $(FLOORPLAN_SCRIPTS) tools/tools.mk
PLACE_INPUTS = $(BUILD)/floorplan.odb $(BUILD)/synth/$(TOP).sdc $(PLACE_SCRIPTS) tools/tools.mk
TIMING_INPUTS = $(BUILD)/placed.odb $(SDC_FUNC) flow/common/placed_timing.tcl tools/tools.mk

define write_def
	DATABASE=$(1) DEF=$(2) $(PNR_RUN) flow/common/write_def.tcl > $(2).log 2>&1
endef

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
timing: $(BUILD)/reports/placed_timing.txt
image: $(BUILD)/placed.png

$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	$(call record_sum,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(BUILD)/synth/$(TOP).sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) $(FLOW_SETTINGS) $(FLOW_KEEP) floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	$(call write_def,$@,$(@:.odb=.def))

$(BUILD)/place.sum: $(BUILD)/floorplan.odb FORCE
	$(call record_sum,$(PLACE_INPUTS))

$(BUILD)/placed.odb: $(BUILD)/place.sum
	rm -f $(RESULTS)/3_*
	$(FLOW) $(FLOW_SETTINGS) $(FLOW_KEEP) -o $(RESULTS)/2_floorplan.odb -o $(RESULTS)/2_floorplan.sdc place
	cp $(RESULTS)/3_place.odb $@
	$(call write_def,$@,$(@:.odb=.def))

$(BUILD)/timing.sum: $(BUILD)/placed.odb FORCE
	$(call record_sum,$(TIMING_INPUTS))

$(BUILD)/reports/placed_timing.txt: $(BUILD)/timing.sum
	mkdir -p $(@D)
	DATABASE=$(BUILD)/placed.odb SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) flow/common/placed_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(cells|area|utilization|wns|tns)' $@

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/common/save_image.tcl
	DEF=$(BUILD)/placed.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) flow/common/save_image.tcl

# Timing of the later stages at both corners
cell_libs = $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
STAGE_MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
STAGE_TIMING_INPUTS = $(SDC_FUNC) flow/common/stage_timing.tcl tools/tools.mk

define stage_timing
	mkdir -p $(@D)
	DATABASE=$(1) SDC=$(SDC_FUNC) PARASITICS=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIB_FILES="$(call cell_libs,SS) $(STAGE_MACRO_LIBS)" FAST_LIB_FILES="$(call cell_libs,FF) $(STAGE_MACRO_LIBS)" \
	$(PNR_RUN) flow/common/stage_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(cells|thresholds|utilization|slow|fast)' $@
endef

# Clock tree
CTS_SCRIPTS ?= $(addprefix $(LEVEL_FLOW)/,config.mk tree_prepare.tcl) flow/common/tree_repair.tcl
CTS_INPUTS = $(BUILD)/placed.odb $(SDC_FUNC) $(CTS_SCRIPTS) tools/tools.mk

cts: $(BUILD)/cts.odb $(BUILD)/reports/cts_timing.txt

$(BUILD)/cts.sum: $(BUILD)/placed.odb FORCE
	$(call record_sum,$(CTS_INPUTS))

# A floorplan whose database comes out unchanged leaves placement as it was, but the
# floorplan stage has cleared the flow's placed results: they are put back from the saved copy.
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	rm -f $(RESULTS)/4_*
	cp $(BUILD)/placed.odb $(RESULTS)/3_place.odb
	test -f $(RESULTS)/3_place.sdc || cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc
	$(FLOW) $(FLOW_SETTINGS) $(FLOW_KEEP) -o $(RESULTS)/3_place.odb -o $(RESULTS)/3_place.sdc cts
	cp $(RESULTS)/4_cts.odb $@
	$(call write_def,$@,$(@:.odb=.def))

$(BUILD)/cts_timing.sum: $(BUILD)/cts.odb FORCE
	$(call record_sum,$(BUILD)/cts.odb $(STAGE_TIMING_INPUTS))

$(BUILD)/reports/cts_timing.txt: $(BUILD)/cts_timing.sum
	$(call stage_timing,$(BUILD)/cts.odb,placement)

# Global and detailed routing
ROUTE_SCRIPTS ?= $(LEVEL_FLOW)/config.mk
ROUTE_INPUTS = $(BUILD)/cts.odb $(ROUTE_SCRIPTS) tools/tools.mk
ROUTE_REPORTS := $(BUILD)/flow/reports/asap7/$(TOP)/base

route: $(BUILD)/routed.odb $(BUILD)/reports/routed_timing.txt

$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	$(call record_sum,$(ROUTE_INPUTS))

$(BUILD)/routed.odb: $(BUILD)/route.sum
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide $(ROUTE_REPORTS)/congestion*.rpt
	$(FLOW) $(FLOW_SETTINGS) $(FLOW_KEEP) -o $(RESULTS)/4_cts.odb -o $(RESULTS)/4_cts.sdc $(RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/global_routed.odb
	$(call write_def,$(BUILD)/global_routed.odb,$(BUILD)/global_routed.def)
	cp $(RESULTS)/5_2_route.odb $@
	$(call write_def,$@,$(@:.odb=.def))

$(BUILD)/routed_timing.sum: $(BUILD)/routed.odb FORCE
	$(call record_sum,$(BUILD)/routed.odb $(STAGE_TIMING_INPUTS))

$(BUILD)/reports/routed_timing.txt: $(BUILD)/routed_timing.sum
	$(call stage_timing,$(BUILD)/routed.odb,extracted)

# Fill, final database, DEF and GDS
# The platform ships no layout for the way SRAMs: the merge leaves an empty cell for each
# (the flow's GDS_ALLOW_EMPTY), and sign-off takes them as black boxes.
FINAL_SCRIPTS ?= $(LEVEL_FLOW)/config.mk
FINAL_INPUTS = $(BUILD)/routed.odb $(FINAL_SCRIPTS) tools/tools.mk

final: $(BUILD)/final.odb $(BUILD)/reports/final_timing.txt $(BUILD)/final.png

$(BUILD)/final.sum: $(BUILD)/routed.odb FORCE
	$(call record_sum,$(FINAL_INPUTS))

$(BUILD)/final.odb: $(BUILD)/final.sum
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(FLOW) $(FLOW_SETTINGS) $(FLOW_KEEP) -o $(RESULTS)/4_cts.odb -o $(RESULTS)/4_cts.sdc \
	  -o $(RESULTS)/5_1_grt.odb -o $(RESULTS)/5_1_grt.sdc -o $(RESULTS)/5_2_route.odb finish
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.odb $@

$(BUILD)/final_timing.sum: $(BUILD)/final.odb FORCE
	$(call record_sum,$(BUILD)/final.odb $(STAGE_TIMING_INPUTS))

$(BUILD)/reports/final_timing.txt: $(BUILD)/final_timing.sum
	$(call stage_timing,$(BUILD)/final.odb,extracted)

$(BUILD)/final.png: $(BUILD)/final.odb flow/common/save_image.tcl
	DEF=$(BUILD)/final.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) flow/common/save_image.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Views for the top
# The top's make include writes the abstract LEF and the Liberty of each corner from the final
# database, each corner in a session of its own.
abstract: $(BUILD)/final.odb
	$(MAKE) --no-print-directory TOP=mpls_lookup bank-abstract

# Floorplan, pin, Vt and scan rules on the placed design
HALO_UM := 2
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(if $(filter mpls_bank,$(TOP)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef, \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ROOT)/build/mpls_bank/abstract/mpls_bank.lef)
CHECK_ENV = LEVEL=$(TOP) LEFS="$(CHECK_LEFS)" HALO_UM=$(HALO_UM) \
  MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(LEVEL_FLOW)/config.mk)
CHECKER = openroad -exit -no_splash -no_init -threads 4 scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/placed.odb
	$(CHECK_ENV) DEF=$(BUILD)/placed.def $(CHECKER)

check-floorplan-fault: $(BUILD)/placed.odb
	$(CHECK_ENV) scripts/check_floorplan_fault.sh $(BUILD)/placed.def $(BUILD)/turned.def $(CHECKER)

# Pins of the final layout at the places of the list, and the fault case with the clock pin moved
# The derivative lacks some of the eight-bank top's ports; the eight-bank top has every pin of the list.
PIN_PLACES := flow/top/pin_places.tcl

check-pins:
	python3 scripts/pin_places.py --check $(PIN_PLACES) $(BUILD)/final.def $(if $(VARIANT),,--all)

check-pins-fault:
	mkdir -p $(BUILD)/pins_fault
	awk '/^    - clk / { clock = 1 } clock && /\+ (PLACED|FIXED) \( / { sub(/ \( /, " ( 1"); clock = 0 } { print }' \
	  $(BUILD)/final.def > $(BUILD)/pins_fault/moved.def
	! cmp -s $(BUILD)/final.def $(BUILD)/pins_fault/moved.def
	! python3 scripts/pin_places.py --check $(PIN_PLACES) $(BUILD)/pins_fault/moved.def

# Four-state reset, bench at other bank counts and scan shift
include scripts/checks.mk

# Flat timing across both levels, and the hand-off views
include scripts/flat.mk

# Equivalence of the last netlist with the RTL
include tools/equivalence.mk

# The four-bank derivative of the top
include scripts/derivative.mk

# Layout pictures for the records
include scripts/pictures.mk

# Spare cell clusters
include scripts/spares.mk

# Hold buffers of the final layout by endpoint group, at the fast corner, with the setup of
# their endpoints at the slow one (scripts/hold_groups.tcl); each corner in a session of its own
.PHONY: hold-groups
hold-groups:
	mkdir -p $(BUILD)/hold_groups
	for corner in fast slow; do \
	  DATABASE=$(BUILD)/final.odb HOLD_REPORTS=$(BUILD)/hold_groups HOLD_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/hold_groups.tcl > $(BUILD)/hold_groups/log_$$corner.txt 2>&1 \
	    || { tail -20 $(BUILD)/hold_groups/log_$$corner.txt; exit 1; }; \
	done
	python3 scripts/hold_groups.py $(BUILD)/hold_groups $(if $(filter mpls_bank,$(TOP)),--target 15 --chains 5) \
	  > $(BUILD)/hold_groups/savings.txt
	sed -n '1,/^$$/p;/^group/,/^$$/p' $(BUILD)/hold_groups/groups.txt

# Signal nets left without wires in the routed database, and the same check on the placed one,
# which must fail
check-unrouted:
	DATABASE=$(BUILD)/final.odb $(PNR_RUN) scripts/unrouted_nets.tcl

check-unrouted-fault:
	! DATABASE=$(BUILD)/placed.odb $(PNR_RUN) scripts/unrouted_nets.tcl

# Continuous integration
# Function checks and the layout flow run side by side; each step records its outcome.
CI_STEPS := 64
STEP = scripts/ci_step.sh

ci:
	rm -rf build/ci
	$(MAKE) --no-print-directory -j4 ci-lookup-function ci-bank-function ci-derivative-function ci-flow
	scripts/ci_report.sh build/ci/outcomes $(CI_STEPS)

ci-lookup-function:
	$(STEP) lookup_function signoff run signoff/mpls_lookup.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/lookup_function
	$(STEP) reset_xcheck $(MAKE) --no-print-directory reset-xcheck
	$(STEP) reset_xcheck_fault $(MAKE) --no-print-directory reset-xcheck-fault
	$(STEP) bank_count $(MAKE) --no-print-directory bank-count
	$(STEP) bank_count_fault $(MAKE) --no-print-directory bank-count-fault

ci-bank-function:
	$(STEP) bank_function signoff run signoff/mpls_bank.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/bank_function

ci-derivative-function:
	$(STEP) derivative_function signoff run signoff/mpls_lookup_4banks.toml -j 4 \
	  --only lock,design,bench,coverage,mutants --out build/ci/derivative_function
	$(STEP) derivative_reset_xcheck $(MAKE) --no-print-directory derivative-reset-xcheck

ci-flow:
	$(STEP) bank_place $(MAKE) --no-print-directory TOP=mpls_bank place timing
	$(STEP) bank_slack scripts/check_slack.sh build/mpls_bank/reports/placed_timing.txt -37
	$(STEP) bank_floorplan $(MAKE) --no-print-directory TOP=mpls_bank check-floorplan
	$(STEP) bank_floorplan_fault $(MAKE) --no-print-directory TOP=mpls_bank check-floorplan-fault
	$(STEP) bank_route $(MAKE) --no-print-directory TOP=mpls_bank final
	$(STEP) bank_routed scripts/check_routed.sh build/mpls_bank
	$(STEP) bank_vt_share $(MAKE) --no-print-directory TOP=mpls_bank check-vt-share
	$(STEP) vt_share_fault $(MAKE) --no-print-directory TOP=mpls_bank check-vt-share-fault
	$(STEP) bank_scan_shift $(MAKE) --no-print-directory TOP=mpls_bank scan-shift
	$(STEP) bank_scan_shift_fault $(MAKE) --no-print-directory TOP=mpls_bank scan-shift-fault
	$(STEP) bank_spares $(MAKE) --no-print-directory TOP=mpls_bank check-spares
	$(STEP) bank_spares_fault $(MAKE) --no-print-directory TOP=mpls_bank check-spares-fault
	$(STEP) bank_unrouted $(MAKE) --no-print-directory TOP=mpls_bank check-unrouted
	$(STEP) unrouted_fault $(MAKE) --no-print-directory TOP=mpls_bank check-unrouted-fault
	$(STEP) routed_fault scripts/check_routed_fault.sh build/mpls_bank build/ci/routed_fault
	$(STEP) bank_equivalence $(MAKE) --no-print-directory TOP=mpls_bank equivalence
	$(STEP) bank_equivalence_fault $(MAKE) --no-print-directory TOP=mpls_bank equivalence-fault
	$(STEP) bank_layout signoff run signoff/mpls_bank.toml -j 4 --only placement,macros,grid,routing,slack,electrical --out build/ci/bank_layout
	$(MAKE) --no-print-directory -j2 ci-lookup-flow ci-derivative-flow
	$(STEP) bank_early signoff run signoff/mpls_bank.toml -j 4 --early build/mpls_bank/placed.def --out build/ci/bank_early

# The eight-bank top and the four-bank derivative, side by side once the bank is built
ci-lookup-flow:
	$(STEP) lookup_place $(MAKE) --no-print-directory TOP=mpls_lookup place top-timing
	$(STEP) lookup_slack scripts/check_slack.sh build/mpls_lookup/reports/top_timing.txt -37
	$(STEP) lookup_floorplan $(MAKE) --no-print-directory TOP=mpls_lookup check-floorplan
	$(STEP) lookup_floorplan_fault $(MAKE) --no-print-directory TOP=mpls_lookup check-floorplan-fault
	$(STEP) lookup_route $(MAKE) --no-print-directory TOP=mpls_lookup top-final
	$(STEP) lookup_routed scripts/check_routed.sh build/mpls_lookup build/mpls_lookup/reports/top_final_timing.txt
	$(STEP) lookup_vt_share $(MAKE) --no-print-directory TOP=mpls_lookup check-vt-share
	$(STEP) lookup_scan_shift $(MAKE) --no-print-directory TOP=mpls_lookup scan-shift
	$(STEP) lookup_scan_shift_fault $(MAKE) --no-print-directory TOP=mpls_lookup scan-shift-fault
	$(STEP) lookup_unrouted $(MAKE) --no-print-directory TOP=mpls_lookup check-unrouted
	$(STEP) lookup_pins $(MAKE) --no-print-directory TOP=mpls_lookup check-pins
	$(STEP) pins_fault $(MAKE) --no-print-directory TOP=mpls_lookup check-pins-fault
	$(STEP) lookup_spares $(MAKE) --no-print-directory TOP=mpls_lookup check-spares
	$(STEP) lookup_spares_fault $(MAKE) --no-print-directory TOP=mpls_lookup check-spares-fault
	$(STEP) lookup_bumps $(MAKE) --no-print-directory check-bump-sources
	$(STEP) bump_sources_fault $(MAKE) --no-print-directory check-bump-sources-fault
	$(STEP) lookup_layout signoff run signoff/mpls_lookup.toml -j 4 --only placement,macros,grid,slack,electrical --out build/ci/lookup_layout
	$(STEP) lookup_equivalence $(MAKE) --no-print-directory TOP=mpls_lookup equivalence
	$(STEP) lookup_equivalence_fault $(MAKE) --no-print-directory TOP=mpls_lookup equivalence-fault
	$(STEP) lookup_early signoff run signoff/mpls_lookup.toml -j 4 --early build/mpls_lookup/placed.def --out build/ci/lookup_early

DERIVATIVE_ROUTE_LOG := build/mpls_lookup_4banks/flow/logs/asap7/mpls_lookup/base/5_2_route.log

ci-derivative-flow:
	$(STEP) derivative_place $(DERIVATIVE_MAKE) place top-timing
	$(STEP) derivative_slack scripts/check_slack.sh build/mpls_lookup_4banks/reports/top_timing.txt -37
	$(STEP) derivative_floorplan $(MAKE) --no-print-directory derivative-floorplan
	$(STEP) derivative_floorplan_fault $(MAKE) --no-print-directory derivative-floorplan-fault
	$(STEP) derivative_early signoff run signoff/mpls_lookup_4banks.toml -j 4 --early build/mpls_lookup_4banks/placed.def \
	  --out build/ci/derivative_early
	$(STEP) derivative_route $(DERIVATIVE_MAKE) top-final
	$(STEP) derivative_routed scripts/check_routed.sh build/mpls_lookup_4banks \
	  build/mpls_lookup_4banks/reports/top_final_timing.txt $(DERIVATIVE_ROUTE_LOG)
	$(STEP) derivative_unrouted $(DERIVATIVE_MAKE) check-unrouted
	$(STEP) derivative_vt_share $(DERIVATIVE_MAKE) check-vt-share
	$(STEP) derivative_pins $(DERIVATIVE_MAKE) check-pins
	$(STEP) derivative_spares $(DERIVATIVE_MAKE) check-spares
	$(STEP) derivative_spares_fault $(DERIVATIVE_MAKE) check-spares-fault
	$(STEP) derivative_scan_shift $(MAKE) --no-print-directory derivative-scan-shift
	$(STEP) derivative_bumps $(MAKE) --no-print-directory check-derivative-bump-sources
	$(STEP) derivative_bumps_fault $(MAKE) --no-print-directory check-derivative-bump-sources-fault
	$(STEP) derivative_layout signoff run signoff/mpls_lookup_4banks.toml -j 4 --only placement,macros,grid,slack,electrical \
	  --out build/ci/derivative_layout
	$(STEP) derivative_equivalence $(MAKE) --no-print-directory derivative-equivalence

# Sign-off from a clean checkout
# The bank and the eight-bank top are built from the sources, and sign-off judges both with the
# release bars, whose record check compares the figures with runs/signoff.csv. With RECORD=1 each
# run writes its figures there instead (sign-off's --record). The project's own checks follow.
# Then the four-bank derivative is built around the same bank and signed off, with its own checks.
SIGNOFF_STEPS := 36
SIGNOFF_STEP = STEP_DIR=build/signoff_steps scripts/ci_step.sh
SIGNOFF_MODE = $(if $(filter 1,$(RECORD)),--record,--release)

signoff:
	rm -rf build/signoff_steps
	$(SIGNOFF_STEP) bank_final $(MAKE) --no-print-directory TOP=mpls_bank final
	$(SIGNOFF_STEP) bank_signoff signoff run signoff/mpls_bank.toml -j 6 $(SIGNOFF_MODE) --out build/signoff/mpls_bank
	$(SIGNOFF_STEP) lookup_final $(MAKE) --no-print-directory TOP=mpls_lookup top-final
	$(SIGNOFF_STEP) lookup_bumps $(MAKE) --no-print-directory check-bump-sources
	$(SIGNOFF_STEP) lookup_signoff signoff run signoff/mpls_lookup.toml -j 6 $(SIGNOFF_MODE) \
	  --out build/signoff/mpls_lookup
	$(SIGNOFF_STEP) reset_xcheck $(MAKE) --no-print-directory reset-xcheck
	$(SIGNOFF_STEP) bank_count $(MAKE) --no-print-directory bank-count
	$(SIGNOFF_STEP) bank_scan_shift $(MAKE) --no-print-directory TOP=mpls_bank scan-shift
	$(SIGNOFF_STEP) lookup_scan_shift $(MAKE) --no-print-directory TOP=mpls_lookup scan-shift
	$(SIGNOFF_STEP) bank_floorplan $(MAKE) --no-print-directory TOP=mpls_bank check-floorplan
	$(SIGNOFF_STEP) lookup_floorplan $(MAKE) --no-print-directory TOP=mpls_lookup check-floorplan
	$(SIGNOFF_STEP) bank_vt_share $(MAKE) --no-print-directory TOP=mpls_bank check-vt-share
	$(SIGNOFF_STEP) lookup_vt_share $(MAKE) --no-print-directory TOP=mpls_lookup check-vt-share
	$(SIGNOFF_STEP) lookup_pins $(MAKE) --no-print-directory TOP=mpls_lookup check-pins
	$(SIGNOFF_STEP) bank_spares $(MAKE) --no-print-directory TOP=mpls_bank check-spares
	$(SIGNOFF_STEP) lookup_spares $(MAKE) --no-print-directory TOP=mpls_lookup check-spares
	$(SIGNOFF_STEP) bank_equivalence $(MAKE) --no-print-directory TOP=mpls_bank equivalence
	$(SIGNOFF_STEP) lookup_equivalence $(MAKE) --no-print-directory TOP=mpls_lookup equivalence
	$(SIGNOFF_STEP) flat_timing $(MAKE) --no-print-directory flat-timing
	$(SIGNOFF_STEP) flat_budget_fault $(MAKE) --no-print-directory flat-budget-fault
	$(SIGNOFF_STEP) handoff $(MAKE) --no-print-directory handoff SIGNOFF_REPORTS=build/signoff
	$(SIGNOFF_STEP) pictures $(MAKE) --no-print-directory pictures
	$(SIGNOFF_STEP) derivative_final $(MAKE) --no-print-directory derivative-final
	$(SIGNOFF_STEP) derivative_bumps $(MAKE) --no-print-directory check-derivative-bump-sources
	$(SIGNOFF_STEP) derivative_pins $(DERIVATIVE_MAKE) check-pins
	$(SIGNOFF_STEP) derivative_signoff signoff run signoff/mpls_lookup_4banks.toml -j 6 $(SIGNOFF_MODE) \
	  --out build/signoff/mpls_lookup_4banks
	$(SIGNOFF_STEP) derivative_reset_xcheck $(MAKE) --no-print-directory derivative-reset-xcheck
	$(SIGNOFF_STEP) derivative_bank_count $(MAKE) --no-print-directory derivative-bank-count
	$(SIGNOFF_STEP) derivative_scan_shift $(MAKE) --no-print-directory derivative-scan-shift
	$(SIGNOFF_STEP) derivative_floorplan $(MAKE) --no-print-directory derivative-floorplan
	$(SIGNOFF_STEP) derivative_vt_share $(DERIVATIVE_MAKE) check-vt-share
	$(SIGNOFF_STEP) derivative_spares $(DERIVATIVE_MAKE) check-spares
	$(SIGNOFF_STEP) derivative_equivalence $(MAKE) --no-print-directory derivative-equivalence
	$(SIGNOFF_STEP) derivative_flat_timing $(MAKE) --no-print-directory derivative-flat-timing
	$(SIGNOFF_STEP) derivative_handoff $(MAKE) --no-print-directory derivative-handoff SIGNOFF_REPORTS=build/signoff
	$(SIGNOFF_STEP) derivative_pictures $(MAKE) --no-print-directory derivative-pictures
	scripts/ci_report.sh build/signoff_steps/outcomes $(SIGNOFF_STEPS)

FORCE:
