# Release 1.1: the uncorrectable-lookup change as an ECO on the routed 1.0 top
# The 1.0 sources and scripts build the start database as before. The patches in eco/ are applied
# to a copy of the sources in build/eco/src, and the ECO's own stages write build/mpls_lookup_eco.
# As for the levels' own stages, each stage is redone when the sum over its inputs changes.

.PHONY: eco-sources eco-synth eco-start eco-difference eco-patch eco-logic eco-layout eco-final eco \
  eco-bank-count eco-equivalence eco-pictures

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := $(ROOT)/build/eco
ECO_SOURCE := $(ECO_COPY)/src
ECO_BUILD := $(ROOT)/build/mpls_lookup_eco
ECO_START := $(ROOT)/build/mpls_lookup
ECO_DESIGN := $(ECO_COPY)/mpls_lookup.json
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("designs/mpls_lookup.json"))["files"]))'))

# Patched copy of the sources
# The design's file list is rewritten to point into the copy, so that sign-off reads the patched
# RTL, model and bench from the repository's root.
eco-sources: $(ECO_DESIGN)

$(ECO_COPY)/sources.sum: FORCE
	$(call record_sum,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.v tests/*.sv)) \
	  designs/mpls_lookup.json $(ECO_PATCHES) scripts/eco.mk)

$(ECO_DESIGN): $(ECO_COPY)/sources.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests designs $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + path for path in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[2] + "/" + path for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCE)/designs/mpls_lookup.json build/eco/src $@.new
	mv $@.new $@

# Synthesis of the patched top, with the 1.0 script and settings
ECO_NETLIST := $(ECO_BUILD)/synth/mpls_lookup.v

eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth.sum: $(ECO_DESIGN) FORCE
	$(call record_sum,$(ECO_RTL_FILES) constraints/mpls_lookup_func.sdc tools/synth.tcl tools/tools.mk)

$(ECO_NETLIST): $(ECO_BUILD)/synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=mpls_lookup SYNTH_OUTPUT=$(@D) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_SOURCES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/mpls_lookup_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib" \
	SYNTH_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x32.lef" \
	SYNTH_BLACKBOXES="mpls_bank" SYNTH_KEEP_MODULES="" \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/reports/cells.txt

# Start: the 1.0 top's final database as make rebuilt it, copied and pinned by its checksum
ECO_START_DIR := $(ECO_BUILD)/start
ECO_START_FILES := $(ECO_START)/final.odb $(ECO_START)/final.def \
  $(ECO_START)/flow/results/asap7/mpls_lookup/base/6_final.sdc

eco-start: $(ECO_START_DIR)/netlist.v

$(ECO_BUILD)/start.sum: FORCE
	$(call record_sum,$(ECO_START_FILES) flow/common/write_netlist.tcl)

$(ECO_START_DIR)/netlist.v: $(ECO_BUILD)/start.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO_START_FILES) $(@D)/
	cd $(@D) && sha256sum final.odb final.def 6_final.sdc > SHA256SUMS
	DATABASE=$(@D)/final.odb NETLIST=$@ $(PNR_RUN) flow/common/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# Difference: the points whose function changed, from the equivalence checker
ECO_LIBERTY = $(call cell_libs,SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
ECO_COMPARE = LIBERTY_FILES="$(ECO_LIBERTY)" RTL_FILES="$(ECO_RTL_FILES)" THREADS=4 tools/eco_compare.sh

eco-difference: $(ECO_BUILD)/difference/difference.json

$(ECO_BUILD)/difference.sum: $(ECO_START_DIR)/netlist.v $(ECO_NETLIST) FORCE
	$(call record_sum,$(ECO_START_DIR)/netlist.v $(ECO_NETLIST) $(ECO_RTL_FILES) tools/eco_compare.sh \
	  scripts/netlist_edit.py)

$(ECO_BUILD)/difference/difference.json: $(ECO_BUILD)/difference.sum
	$(ECO_COMPARE) difference $(@D) $(ECO_NETLIST) $(ECO_START_DIR)/netlist.v

# Patch: the nets that take new functions and the cells to copy, checked against the difference
ECO_PREFIX := eco11_
ECO_PATCH := $(ECO_BUILD)/patch.tcl

eco-patch: $(ECO_PATCH)

$(ECO_BUILD)/patch.sum: $(ECO_BUILD)/difference/difference.json FORCE
	$(call record_sum,$(ECO_BUILD)/difference/difference.json scripts/eco_patch.py)

$(ECO_PATCH): $(ECO_BUILD)/patch.sum
	python3 scripts/eco_patch.py --old $(ECO_START_DIR)/netlist.v --new $(ECO_NETLIST) \
	  --lib $(call cell_libs,SS) --box fakeram7_256x32:rd_out \
	  mpls_bank:rsp_valid,rsp_hit,rsp_way,rsp_err,rsp_data,scan_out \
	  --never '^scan_en' 'clk' --prefix $(ECO_PREFIX) --expect $(ECO_BUILD)/difference/difference.json --tcl $@ --json $(@:.tcl=.json)

# Layout: the patch on the routed database, its proof, the routing of the touched nets and fill
# The flow's eco variant works in the ECO's own folder and reads the 1.0 top's settings.
ECO_RESULTS := $(ECO_BUILD)/flow/results/asap7/mpls_lookup/eco
ECO_FLOW_SETTINGS = DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(ECO_BUILD)/flow \
  LEVEL_BUILD=$(ECO_START) FLOW_VARIANT=eco BANK_ABSTRACT_DIR=$(ROOT)/build/mpls_bank/abstract \
  "ECO_EXTRACT_RUN=$(EXTRACT_RUN)"

eco-layout: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_BUILD)/layout.sum: $(ECO_PATCH) FORCE
	$(call record_sum,$(ECO_PATCH) $(ECO_START_DIR)/SHA256SUMS flow/eco/eco_apply.tcl flow/top/config.mk \
	  tools/tools.mk)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/layout.sum
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/final.*
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_DIR)/final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	printf '#!/bin/sh\ncd $(ROOT) && %s prove %s %s "$$1"\n' '$(ECO_COMPARE)' $(ECO_BUILD)/proof $(ECO_NETLIST) \
	  > $(ECO_BUILD)/prove.sh
	chmod +x $(ECO_BUILD)/prove.sh
	$(FLOW) $(ECO_FLOW_SETTINGS) ECO_PATCH=$(ECO_PATCH) ECO_RECORD=$(ECO_BUILD)/eco_record.txt \
	  ECO_NETLIST=$(ECO_BUILD)/patched.v ECO_PROVE=$(ECO_BUILD)/prove.sh \
	  RUN_SCRIPT=$(ROOT)/flow/eco/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply run
	test -f $@

# Final database, DEF, GDS and netlist from the flow's last stage
eco-final: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.sum: $(ECO_RESULTS)/6_1_fill.odb FORCE
	$(call record_sum,$(ECO_RESULTS)/6_1_fill.odb flow/top/config.mk $(wildcard $(ROOT)/build/mpls_bank/final.gds))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sum
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) $(ECO_FLOW_SETTINGS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.odb $@

# Timing of the changed registers before and after, and of the whole top after
ECO_TIMING_LIBS = SLOW_LIB_FILES="$(call cell_libs,SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(ROOT)/build/mpls_bank/abstract/mpls_bank_slow.lib" \
  FAST_LIB_FILES="$(call cell_libs,FF) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(ROOT)/build/mpls_bank/abstract/mpls_bank_fast.lib"
ECO_REPORTS := $(ECO_BUILD)/reports

eco-timing: $(ECO_REPORTS)/paths_before.txt $(ECO_REPORTS)/paths_after.txt $(ECO_REPORTS)/top_final_timing.txt

$(ECO_REPORTS)/endpoints.txt: $(ECO_BUILD)/difference/difference.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["registers"]))' $< > $@

$(ECO_BUILD)/timing.sum: $(ECO_BUILD)/final.odb FORCE
	$(call record_sum,$(ECO_START_DIR)/SHA256SUMS $(ECO_BUILD)/final.odb $(ECO_BUILD)/difference/difference.json \
	  flow/eco/eco_paths.tcl flow/common/stage_timing.tcl constraints/mpls_lookup_func.sdc \
	  $(wildcard $(ROOT)/build/mpls_bank/abstract/mpls_bank_*.lib))

$(ECO_REPORTS)/paths_before.txt: $(ECO_BUILD)/timing.sum $(ECO_REPORTS)/endpoints.txt
	DATABASE=$(ECO_START_DIR)/final.odb SDC=constraints/mpls_lookup_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	ENDPOINTS_FILE=$(ECO_REPORTS)/endpoints.txt $(ECO_TIMING_LIBS) $(PNR_RUN) flow/eco/eco_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(endpoints|slow|fast) ' $@

$(ECO_REPORTS)/paths_after.txt: $(ECO_BUILD)/timing.sum $(ECO_REPORTS)/endpoints.txt
	DATABASE=$(ECO_BUILD)/final.odb SDC=constraints/mpls_lookup_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	ENDPOINTS_FILE=$(ECO_REPORTS)/endpoints.txt $(ECO_TIMING_LIBS) $(PNR_RUN) flow/eco/eco_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(endpoints|slow|fast) ' $@

$(ECO_REPORTS)/top_final_timing.txt: $(ECO_BUILD)/timing.sum
	mkdir -p $(@D)
	DATABASE=$(ECO_BUILD)/final.odb SDC=constraints/mpls_lookup_func.sdc PARASITICS=extracted \
	PLATFORM_DIR=$(PLATFORM_DIR) $(ECO_TIMING_LIBS) $(PNR_RUN) flow/common/stage_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(cells|thresholds|utilization|slow|fast) ' $@

# The removed cells in the [frozen] table of the ECO's sign-off configuration
.PHONY: eco-frozen check-eco-frozen check-eco-frozen-fault
eco-frozen: $(ECO_PATCH)
	python3 scripts/eco_frozen.py $(ECO_PATCH:.tcl=.json) signoff/mpls_lookup_eco.toml

check-eco-frozen: $(ECO_PATCH)
	python3 scripts/eco_frozen.py $(ECO_PATCH:.tcl=.json) signoff/mpls_lookup_eco.toml --check

# The fault case: a configuration with one removed cell left out must fail.
check-eco-frozen-fault: $(ECO_PATCH)
	mkdir -p $(ECO_BUILD)/frozen_fault
	sed '/^except = \[/{n;d}' signoff/mpls_lookup_eco.toml > $(ECO_BUILD)/frozen_fault/short.toml
	! cmp -s signoff/mpls_lookup_eco.toml $(ECO_BUILD)/frozen_fault/short.toml
	! python3 scripts/eco_frozen.py $(ECO_PATCH:.tcl=.json) $(ECO_BUILD)/frozen_fault/short.toml --check

# The project's own checks on the ECO
.PHONY: eco-reset-xcheck eco-bank-count eco-bank-count-fault eco-scan-shift eco-equivalence \
  eco-flat-timing eco-handoff eco-bump-sources check-eco-bump-sources eco-timing

# Four-state reset of the patched RTL
eco-reset-xcheck: $(ECO_DESIGN)
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck.sh $(ROOT)/build/reset_xcheck/eco $(ECO_SOURCE)

# The patched bench at four and eight banks: every run, the new rule's among them
ECO_BANK_COUNTS ?= 4 8
eco-bank-count: $(ECO_DESIGN)
	DESIGN_ROOT=$(ECO_SOURCE) SIMULATE="$(SIMULATE)" scripts/bank_count.sh $(ROOT)/build/bank_count/eco $(ECO_BANK_COUNTS)

eco-bank-count-fault: $(ECO_DESIGN)
	DESIGN_ROOT=$(ECO_SOURCE) SIMULATE="$(SIMULATE)" scripts/bank_count_fault.sh $(ROOT)/build/bank_count/eco_fault $(ECO_SOURCE)

# Scan shift through every chain of the ECO top, with the bank's own netlist
eco-scan-shift: $(ECO_BUILD)/final.odb
	PNR_RUN="$(PNR_RUN)" SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift.sh \
	  $(ROOT)/build/scan_shift/mpls_lookup_eco mpls_lookup $(ECO_BUILD)/final.odb $(ROOT)/build/mpls_bank/placed.odb

# The ECO top's netlist against the patched RTL
eco-equivalence: $(ECO_BUILD)/final.odb
	RTL_FILES="$(ECO_RTL_FILES)" BLACKBOXES=mpls_bank PNR_RUN="$(PNR_RUN)" LIBERTY_FILES="$(ECO_LIBERTY)" \
	THREADS=$(THREADS) BUDGET_S=600 EQUIVALENCE_DATABASE=$(ECO_BUILD)/final.odb \
	tools/equivalence.sh $(ROOT)/build/equivalence/mpls_lookup_eco mpls_lookup $(ECO_BUILD)

# Flat timing and hand-off views with the ECO top in place of the 1.0 top
eco-flat-timing: $(ECO_REPORTS)/top_final_timing.txt
	$(MAKE) --no-print-directory TOP=mpls_lookup LOOKUP_BUILD=mpls_lookup_eco FLAT_BUILD=$(ROOT)/build/flat_eco flat-timing

eco-handoff: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory TOP=mpls_lookup LOOKUP_BUILD=mpls_lookup_eco handoff

# Bump feed points of the ECO top's drop analysis
eco-bump-sources:
	python3 scripts/bump_sources.py $(ECO_BUILD)/final.def signoff/mpls_lookup_eco.toml

check-eco-bump-sources:
	python3 scripts/bump_sources.py $(ECO_BUILD)/final.def signoff/mpls_lookup_eco.toml --check

# The whole ECO, from the patched sources to the timing reports
eco: eco-timing check-eco-frozen
