# Four-state reset, bank count and scan shift checks

.PHONY: reset-xcheck reset-xcheck-fault bank-count bank-count-fault scan-shift scan-shift-fault

CHECK_BUILD = $(abspath $(BUILD)/..)

# Reset of the lookup's RTL from an unknown start, every level included
reset-xcheck:
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck.sh $(CHECK_BUILD)/reset_xcheck/design

reset-xcheck-fault:
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck_fault.sh $(CHECK_BUILD)/reset_xcheck/fault

# The lookup's bench at four and six banks, and the fault case that must fail
BANK_COUNTS ?= 4 6

bank-count:
	SIMULATE="$(SIMULATE)" scripts/bank_count.sh $(CHECK_BUILD)/bank_count $(BANK_COUNTS)

bank-count-fault:
	SIMULATE="$(SIMULATE)" scripts/bank_count_fault.sh $(CHECK_BUILD)/bank_count/fault

# Shift through every chain of the level, the top with its banks' own netlist
# The databases are taken as they stand: run the level's place first, or its final stage for
# SCAN_SHIFT_STAGE=final.
SCAN_SHIFT_STAGE ?= placed
SCAN_SHIFT_DATABASES = $(BUILD)/$(SCAN_SHIFT_STAGE).odb \
  $(if $(filter mpls_lookup,$(TOP)),$(CHECK_BUILD)/mpls_bank/placed.odb)
SCAN_SHIFT_ENV = PNR_RUN="$(PNR_RUN)" SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR)

scan-shift:
	$(SCAN_SHIFT_ENV) scripts/scan_shift.sh $(CHECK_BUILD)/scan_shift/$(TOP) $(TOP) $(SCAN_SHIFT_DATABASES)

scan-shift-fault:
	$(SCAN_SHIFT_ENV) scripts/scan_shift_fault.sh $(CHECK_BUILD)/scan_shift/$(TOP)_fault $(TOP) $(SCAN_SHIFT_DATABASES)

# Bump feed points of the top's drop analysis, from its final layout
.PHONY: bump-sources check-bump-sources check-bump-sources-fault
TOP_FINAL_DEF = $(CHECK_BUILD)/mpls_lookup/final.def

bump-sources:
	python3 scripts/bump_sources.py $(TOP_FINAL_DEF) signoff/mpls_lookup.toml

check-bump-sources:
	python3 scripts/bump_sources.py $(TOP_FINAL_DEF) signoff/mpls_lookup.toml --check

# The fault case: a configuration with one feed point moved must fail.
check-bump-sources-fault:
	mkdir -p $(CHECK_BUILD)/bump_fault
	sed '0,/\["M9", /s/\["M9", \([0-9.]*\), /["M9", 1\1, /' signoff/mpls_lookup.toml > $(CHECK_BUILD)/bump_fault/moved.toml
	! cmp -s signoff/mpls_lookup.toml $(CHECK_BUILD)/bump_fault/moved.toml
	! python3 scripts/bump_sources.py $(TOP_FINAL_DEF) $(CHECK_BUILD)/bump_fault/moved.toml --check
