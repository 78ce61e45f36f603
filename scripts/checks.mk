# Four-state reset, bank count and scan shift checks

.PHONY: reset-xcheck reset-xcheck-fault bank-count bank-count-fault scan-shift scan-shift-fault \
  check-vt-share check-vt-share-fault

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
# The final databases are taken as they stand, so run the level's final stage first. The bank
# inside the top is the final one that is handed off, after the repairs that follow placement.
# SCAN_SHIFT_STAGE=placed shifts the placed level instead.
SCAN_SHIFT_STAGE ?= final
SCAN_SHIFT_DATABASES = $(BUILD)/$(SCAN_SHIFT_STAGE).odb \
  $(if $(filter mpls_lookup,$(TOP)),$(CHECK_BUILD)/mpls_bank/final.odb)
SCAN_SHIFT_ENV = PNR_RUN="$(PNR_RUN)" SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR)

scan-shift:
	$(SCAN_SHIFT_ENV) scripts/scan_shift.sh $(CHECK_BUILD)/scan_shift/$(TOP) $(TOP) $(SCAN_SHIFT_DATABASES)

scan-shift-fault:
	$(SCAN_SHIFT_ENV) scripts/scan_shift_fault.sh $(CHECK_BUILD)/scan_shift/$(TOP)_fault $(TOP) $(SCAN_SHIFT_DATABASES)

# SLVT share of the final layout, counted as the floorplan check counts it on the placed one
# The repairs after placement choose SLVT freely, so the limit of the specification (28% of
# the cells at each level) is held on the final DEF. The fault case turns every LVT cell SLVT.
SLVT_LIMIT := 28
VT_SHARE_ENV = LEVEL=$(TOP)$(if $(VARIANT),_$(VARIANT)) LEFS="$(CHECK_LEFS)" SLVT_LIMIT=$(SLVT_LIMIT)
VT_SHARE_CHECKER = openroad -exit -no_splash -no_init -threads 4 scripts/check_vt_share.tcl

check-vt-share:
	$(VT_SHARE_ENV) DEF=$(BUILD)/final.def $(VT_SHARE_CHECKER)

check-vt-share-fault:
	$(VT_SHARE_ENV) scripts/check_vt_share_fault.sh $(BUILD)/final.def $(BUILD)/slvt_turned.def $(VT_SHARE_CHECKER)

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
