# Equivalence of each level's last netlist with its RTL

.PHONY: equivalence equivalence-fault

EQUIVALENCE_BUILD = $(abspath $(BUILD)/..)/equivalence
EQUIVALENCE_ENV = RTL_FILES="$(RTL_FILES)" DEFINES="$(RTL_DEFINES)" BLACKBOXES="$(SYNTH_BLACKBOXES)" \
  PNR_RUN="$(PNR_RUN)" LIBERTY_FILES="$(call cell_libs,SS) $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
  THREADS=$(THREADS) BUDGET_S=600

# The database and the synthesis stages are taken as they stand: run the level's flow first.
equivalence:
	$(EQUIVALENCE_ENV) tools/equivalence.sh $(EQUIVALENCE_BUILD)/$(notdir $(BUILD)) $(TOP) $(BUILD)

equivalence-fault:
	$(EQUIVALENCE_ENV) tools/equivalence.sh --fault $(EQUIVALENCE_BUILD)/$(notdir $(BUILD))_fault $(TOP) $(BUILD)
