# The four-bank derivative of the top
# The derivative is built from the same sources. Its design description,
# designs/mpls_lookup_4banks.json, defines MPLS_NUM_BANKS=4 for the RTL and the bench, and
# synthesis, equivalence, the reset check and sign-off read the macro from there. The layout is
# built in build/mpls_lookup_4banks from flow/top_4banks, around the released bank's views
# (make TOP=mpls_lookup VARIANT=4banks STAGE).

.PHONY: derivative-final derivative-reset-xcheck derivative-reset-xcheck-fault derivative-bank-count \
  derivative-bank-count-fault derivative-scan-shift derivative-scan-shift-fault derivative-equivalence \
  derivative-equivalence-fault derivative-floorplan derivative-floorplan-fault derivative-flat-timing \
  derivative-handoff derivative-bump-sources check-derivative-bump-sources \
  check-derivative-bump-sources-fault \
  derivative-pictures derivative-budget-table

DERIVATIVE_DESCRIPTION := designs/mpls_lookup_4banks.json
DERIVATIVE_BUILD := $(ROOT)/build/mpls_lookup_4banks
DERIVATIVE_MAKE = $(MAKE) --no-print-directory TOP=mpls_lookup VARIANT=4banks

# Layout to GDS, with the timing reports and picture of each stage
derivative-final:
	$(DERIVATIVE_MAKE) top-final

# Four-state reset and the bench at four banks, with the derivative's description, and the
# fault cases of both checks
DERIVATIVE_SIMULATION_ENV = DESIGN=$(DERIVATIVE_DESCRIPTION) SIMULATE="$(SIMULATE)"

derivative-reset-xcheck:
	$(DERIVATIVE_SIMULATION_ENV) scripts/reset_xcheck.sh $(ROOT)/build/reset_xcheck/derivative

derivative-reset-xcheck-fault:
	$(DERIVATIVE_SIMULATION_ENV) scripts/reset_xcheck_fault.sh $(ROOT)/build/reset_xcheck/derivative_fault

derivative-bank-count:
	$(DERIVATIVE_SIMULATION_ENV) scripts/bank_count.sh $(ROOT)/build/bank_count/derivative 4

derivative-bank-count-fault:
	$(DERIVATIVE_SIMULATION_ENV) scripts/bank_count_fault.sh $(ROOT)/build/bank_count/derivative_fault

# Scan shift through every chain, with the bank's own final netlist
derivative-scan-shift:
	PNR_RUN="$(PNR_RUN)" SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift.sh \
	  $(ROOT)/build/scan_shift/mpls_lookup_4banks mpls_lookup $(DERIVATIVE_BUILD)/final.odb $(ROOT)/build/mpls_bank/final.odb

derivative-scan-shift-fault:
	PNR_RUN="$(PNR_RUN)" SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift_fault.sh \
	  $(ROOT)/build/scan_shift/mpls_lookup_4banks_fault mpls_lookup $(DERIVATIVE_BUILD)/final.odb \
	  $(ROOT)/build/mpls_bank/final.odb

# The derivative's last netlist against its RTL, and the fault case
derivative-equivalence:
	$(DERIVATIVE_MAKE) equivalence

derivative-equivalence-fault:
	$(DERIVATIVE_MAKE) equivalence-fault

# Floorplan, pin, Vt and scan rules on the derivative's placed layout, and the fault case
DERIVATIVE_CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ROOT)/build/mpls_bank/abstract/mpls_bank.lef
DERIVATIVE_CHECK_ENV = LEVEL=mpls_lookup_4banks LEFS="$(DERIVATIVE_CHECK_LEFS)" HALO_UM=$(HALO_UM) \
  MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/top/config.mk)

derivative-floorplan:
	$(DERIVATIVE_CHECK_ENV) DEF=$(DERIVATIVE_BUILD)/placed.def $(CHECKER)

derivative-floorplan-fault:
	$(DERIVATIVE_CHECK_ENV) scripts/check_floorplan_fault.sh $(DERIVATIVE_BUILD)/placed.def \
	  $(DERIVATIVE_BUILD)/turned.def $(CHECKER)

# Flat timing and hand-off views with the derivative in place of the top
derivative-flat-timing:
	$(MAKE) --no-print-directory TOP=mpls_lookup LOOKUP_BUILD=mpls_lookup_4banks \
	  FLAT_BUILD=$(ROOT)/build/flat_4banks FLAT_BUDGET_KEY=derivative flat-timing

derivative-handoff:
	$(MAKE) --no-print-directory TOP=mpls_lookup LOOKUP_BUILD=mpls_lookup_4banks \
	  HANDOFF=$(ROOT)/build/handoff_4banks HANDOFF_WORK=$(ROOT)/build/handoff_4banks_work handoff

# Bump feed points of the derivative's drop analysis, and the fault case
derivative-bump-sources:
	python3 scripts/bump_sources.py $(DERIVATIVE_BUILD)/final.def signoff/mpls_lookup_4banks.toml

check-derivative-bump-sources:
	python3 scripts/bump_sources.py $(DERIVATIVE_BUILD)/final.def signoff/mpls_lookup_4banks.toml --check

check-derivative-bump-sources-fault:
	mkdir -p $(ROOT)/build/bump_fault_4banks
	sed '0,/\["M9", /s/\["M9", \([0-9.]*\), /["M9", 1\1, /' signoff/mpls_lookup_4banks.toml \
	  > $(ROOT)/build/bump_fault_4banks/moved.toml
	! cmp -s signoff/mpls_lookup_4banks.toml $(ROOT)/build/bump_fault_4banks/moved.toml
	! python3 scripts/bump_sources.py $(DERIVATIVE_BUILD)/final.def $(ROOT)/build/bump_fault_4banks/moved.toml --check

# Layout picture of the derivative and the close view of its north bank pair beside the spine
derivative-pictures:
	$(MAKE) --no-print-directory pictures-top TOP_DEF=build/mpls_lookup_4banks/final.def \
	  TOP_PICTURE=mpls_lookup_4banks PICTURE_SPARE="spare_c027_*"

# Bank port budgets of the derivative's integration notes, from its last flat timing run
derivative-budget-table:
	python3 scripts/budget_table.py $(ROOT)/build/flat_4banks/flat_timing.txt doc/bank_port_budgets_4banks.inc \
	  derivative-flat-timing derivative-budget-table
