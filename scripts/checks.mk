# Four-state reset and scan shift checks

.PHONY: reset-xcheck reset-xcheck-fault scan-shift scan-shift-fault

CHECK_BUILD = $(abspath $(BUILD)/..)

# Reset of the lookup's RTL from an unknown start, every level included
reset-xcheck:
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck.sh $(CHECK_BUILD)/reset_xcheck/design

reset-xcheck-fault:
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck_fault.sh $(CHECK_BUILD)/reset_xcheck/fault

# Shift through every chain of the placed level, the top with its banks' own netlist
# The databases are taken as they stand: run the level's place first.
SCAN_SHIFT_DATABASES = $(BUILD)/placed.odb $(if $(filter mpls_lookup,$(TOP)),$(CHECK_BUILD)/mpls_bank/placed.odb)
SCAN_SHIFT_ENV = PNR_RUN="$(PNR_RUN)" SIMULATE="$(SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR)

scan-shift:
	$(SCAN_SHIFT_ENV) scripts/scan_shift.sh $(CHECK_BUILD)/scan_shift/$(TOP) $(TOP) $(SCAN_SHIFT_DATABASES)

scan-shift-fault:
	$(SCAN_SHIFT_ENV) scripts/scan_shift_fault.sh $(CHECK_BUILD)/scan_shift/$(TOP)_fault $(TOP) $(SCAN_SHIFT_DATABASES)
