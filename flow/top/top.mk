# The top's own stages and settings: bank views, scripts, timing and picture

ifeq ($(TOP),mpls_lookup)

BANK_BUILD := $(ROOT)/build/mpls_bank
BANK_SOURCE ?= $(BANK_BUILD)/final.odb
BANK_SDC := constraints/mpls_bank_func.sdc
BANK_ABSTRACT := $(BANK_BUILD)/abstract
BANK_VIEWS := $(addprefix $(BANK_ABSTRACT)/,mpls_bank.lef mpls_bank_slow.lib mpls_bank_fast.lib mpls_bank_typical.lib)
# The derivative's settings include the top's.
TOP_CONFIGS := $(sort flow/top/config.mk $(LEVEL_FLOW)/config.mk)
FLOW_SETTINGS += BANK_ABSTRACT_DIR=$(BANK_ABSTRACT) "ECO_EXTRACT_RUN=$(EXTRACT_RUN)"

FLOORPLAN_SCRIPTS = $(TOP_CONFIGS) $(addprefix flow/top/,geometry.tcl die.tcl macros.tcl pins.tcl pin_places.tcl pdn.tcl layer_rc.tcl) \
  $(if $(VARIANT),$(wildcard $(LEVEL_FLOW)/*.tcl)) \
  flow/common/scan_swap.tcl $(BANK_VIEWS)
PLACE_SCRIPTS = $(TOP_CONFIGS) flow/top/place.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl \
  flow/common/placed_repair.tcl \
  tools/top_place.tcl

.PHONY: bank-abstract top-timing top-image
bank-abstract: $(BANK_VIEWS)
top-timing: $(BUILD)/reports/top_timing.txt
top-image: $(BUILD)/mpls_lookup_placed.png

$(BUILD)/floorplan.sum: $(BANK_VIEWS)

# Bank views, one session a corner
# The source is the bank's final, routed database; the libraries are those its flow uses.
# The bank is built here only when it is missing, so that a top run never rebuilds it under
# a bank run of its own.
$(BANK_SOURCE):
	$(MAKE) --no-print-directory TOP=mpls_bank final

corner_libs = $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

corner_code_slow := SS
corner_code_fast := FF
corner_code_typical := TT

$(BANK_ABSTRACT)/mpls_bank_%.lib: $(BANK_SOURCE) $(BANK_SDC) flow/top/bank_abstract.tcl
	mkdir -p $(@D)
	ABSTRACT_CORNER=$* ABSTRACT_DB=$(BANK_SOURCE) ABSTRACT_SDC=$(BANK_SDC) ABSTRACT_DIR=$(@D) \
	ABSTRACT_LIB_FILES="$(call corner_libs,$(corner_code_$*))" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) flow/top/bank_abstract.tcl > $(@D)/abstract_$*.log 2>&1 || { tail -20 $(@D)/abstract_$*.log; exit 1; }

$(BANK_ABSTRACT)/mpls_bank.lef: $(BANK_ABSTRACT)/mpls_bank_slow.lib

# Placed timing at the slow corner, with the bank's view
$(BUILD)/reports/top_timing.txt: $(BUILD)/placed.odb $(SDC_FUNC) flow/top/timing.tcl $(BANK_VIEWS)
	mkdir -p $(@D)
	TIMING_DB=$(BUILD)/placed.odb TIMING_SDC=$(SDC_FUNC) TIMING_LIB_FILES="$(call corner_libs,SS) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(BANK_ABSTRACT)/mpls_bank_slow.lib" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/top/timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(cells|area|utilization|wns|tns)' $@

# Picture of the placed top
$(BUILD)/mpls_lookup_placed.png: $(BUILD)/placed.odb flow/top/image.tcl
	TOP_DEF=$(BUILD)/placed.def BANK_LEF=$(BANK_ABSTRACT)/mpls_bank.lef TOP_IMAGE=$(@:.png=_full.png) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) flow/top/image.tcl > $(@:.png=.log) 2>&1
	convert $(@:.png=_full.png) -resize 800x $@

# Clock tree, routing and final stages
# The Makefile's stages build each database from flow/top/config.mk; the top times them here,
# since each corner needs its own bank view.
CTS_SCRIPTS = $(TOP_CONFIGS) $(addprefix flow/top/,tree_prepare.tcl tree_finish.tcl) flow/common/tree_repair.tcl
top_stage_libs = $(call corner_libs,$(1)) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(BANK_ABSTRACT)/mpls_bank_$(2).lib
TOP_STAGE_TIMING_INPUTS = $(SDC_FUNC) flow/common/stage_timing.tcl flow/top/clock_report.tcl \
  flow/top/layer_rc.tcl $(BANK_VIEWS) tools/tools.mk

define top_stage_timing
	mkdir -p $(@D)
	export DATABASE=$(1) SDC=$(SDC_FUNC) PARASITICS=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(call top_stage_libs,SS,slow)" FAST_LIB_FILES="$(call top_stage_libs,FF,fast)"; \
	$(PNR_RUN) flow/common/stage_timing.tcl > $@.log 2>&1 && \
	$(PNR_RUN) flow/top/clock_report.tcl > $(@:.txt=_clock.txt) 2>&1 || { tail -n 20 $@.log $(@:.txt=_clock.txt); exit 1; }
	mv $@.log $@
	grep -E '^(cells|thresholds|utilization|slow|fast)' $@ $(@:.txt=_clock.txt)
endef

.PHONY: top-cts
top-cts: $(BUILD)/cts.odb $(BUILD)/reports/top_cts_timing.txt

$(BUILD)/top_cts_timing.sum: $(BUILD)/cts.odb FORCE
	$(call record_sum,$(BUILD)/cts.odb $(TOP_STAGE_TIMING_INPUTS))

$(BUILD)/reports/top_cts_timing.txt: $(BUILD)/top_cts_timing.sum
	$(call top_stage_timing,$(BUILD)/cts.odb,placement)

# Routing and the final layout
# The final stage merges the bank's GDS, so it is redone when the bank's GDS changes.
ROUTE_SCRIPTS = $(TOP_CONFIGS) flow/top/route_thresholds.tcl flow/top/route_decap.tcl \
  flow/top/route_eco.tcl scripts/flat_timing_spef.tcl tools/top_route.tcl
FINAL_SCRIPTS = $(TOP_CONFIGS) $(wildcard $(BANK_BUILD)/final.gds)

.PHONY: top-route top-final
top-route: $(BUILD)/routed.odb $(BUILD)/reports/top_global_route.txt $(BUILD)/reports/top_routed_timing.txt
top-final: $(BUILD)/final.odb $(BUILD)/reports/top_final_timing.txt $(BUILD)/mpls_lookup_final.png

$(BUILD)/top_routed_timing.sum: $(BUILD)/routed.odb FORCE
	$(call record_sum,$(BUILD)/routed.odb $(TOP_STAGE_TIMING_INPUTS))

$(BUILD)/reports/top_routed_timing.txt: $(BUILD)/top_routed_timing.sum
	$(call top_stage_timing,$(BUILD)/routed.odb,extracted)

$(BUILD)/top_final_timing.sum: $(BUILD)/final.odb FORCE
	$(call record_sum,$(BUILD)/final.odb $(TOP_STAGE_TIMING_INPUTS))

$(BUILD)/reports/top_final_timing.txt: $(BUILD)/top_final_timing.sum
	$(call top_stage_timing,$(BUILD)/final.odb,extracted)

# Congestion at global routing, from the router's own report
$(BUILD)/reports/top_global_route.txt: $(BUILD)/routed.odb
	mkdir -p $(@D)
	grep -h -E 'GRT-0096|GRT-0101|GRT-0102|GRT-0103|GRT-0115|GRT-0116|GRT-0018|overflow|Total' \
	  $(BUILD)/flow/logs/asap7/mpls_lookup/base/5_1_grt.log > $@ || true
	cat $@

# Picture of the final top
$(BUILD)/mpls_lookup_final.png: $(BUILD)/final.odb flow/top/image.tcl
	TOP_DEF=$(BUILD)/final.def BANK_LEF=$(BANK_ABSTRACT)/mpls_bank.lef TOP_IMAGE=$(@:.png=_full.png) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) flow/top/image.tcl > $(@:.png=.log) 2>&1
	convert $(@:.png=_full.png) -resize 800x $@

endif
