# The top's own stages and settings: bank views, scripts, timing and picture

ifeq ($(TOP),mpls_lookup)

BANK_BUILD := $(ROOT)/build/mpls_bank
BANK_SOURCE ?= $(BANK_BUILD)/final.odb
BANK_SDC := constraints/mpls_bank_func.sdc
BANK_ABSTRACT := $(BANK_BUILD)/abstract
BANK_VIEWS := $(addprefix $(BANK_ABSTRACT)/,mpls_bank.lef mpls_bank_slow.lib mpls_bank_fast.lib mpls_bank_typical.lib)
FLOW_SETTINGS += BANK_ABSTRACT_DIR=$(BANK_ABSTRACT)

FLOORPLAN_SCRIPTS = $(addprefix flow/top/,config.mk geometry.tcl die.tcl macros.tcl pins.tcl pdn.tcl layer_rc.tcl) \
  flow/common/scan_swap.tcl $(BANK_VIEWS)
PLACE_SCRIPTS = $(addprefix flow/top/,config.mk place.tcl) flow/common/scan_stitch.tcl flow/common/placed_repair.tcl \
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

endif
