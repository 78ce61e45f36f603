# Equivalence of each level's last netlist with its RTL

.PHONY: equivalence equivalence-fault

EQUIVALENCE_BUILD = $(abspath $(BUILD)/..)/equivalence
# An x of the RTL must be matched by every value unless EQUIVALENCE_GOLDEN_X is dont_care.
# The four-bank derivative sets it: its gather stage reads the bank responses by a three-bit
# bank number, past the end of the four responses (rtl/spine_gather.sv), where the reference
# holds x. The read is taken only for a lookup's own bank, which is always below four.
EQUIVALENCE_GOLDEN_X ?= free
EQUIVALENCE_ENV = RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(SYNTH_BLACKBOXES)" PNR_RUN="$(PNR_RUN)" \
  GOLDEN_X=$(EQUIVALENCE_GOLDEN_X) \
  LIBERTY_FILES="$(call cell_libs,SS) $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
  THREADS=$(THREADS) BUDGET_S=600

# The database and the synthesis stages are taken as they stand: run the level's flow first.
equivalence:
	$(EQUIVALENCE_ENV) tools/equivalence.sh $(EQUIVALENCE_BUILD)/$(notdir $(BUILD)) $(TOP) $(BUILD)

equivalence-fault:
	$(EQUIVALENCE_ENV) tools/equivalence.sh --fault $(EQUIVALENCE_BUILD)/$(notdir $(BUILD))_fault $(TOP) $(BUILD)
