# Spare cell clusters of the final layout, and the same check on it with one cluster removed,
# which must fail

.PHONY: check-spares check-spares-fault

# The cluster contents are read from the level's flow settings, so the check and the insertion
# stage share them. The derivative's settings include the top's, so make reads them, not sed.
spare_setting = $(shell printf 'include $(LEVEL_FLOW)/config.mk\n$$(info $$($(1)))\nall:;@:\n' \
  | make -s --no-print-directory -f - all)

SPARE_LOG = $(BUILD)/flow/logs/asap7/$(TOP)/base/3_4_place_resized.log
SPARE_ENV = LEVEL=$(TOP)$(if $(VARIANT),_$(VARIANT)) LEFS="$(CHECK_LEFS)" \
  SPARE_CLUSTER="$(call spare_setting,SPARE_CLUSTER)" SPARE_TIE="$(call spare_setting,SPARE_TIE)" SPARE_GATE="$(call spare_setting,SPARE_GATE)" \
  SPARE_SHARE="$(call spare_setting,SPARE_SHARE)" \
  SPARE_DISTANCE_UM="$(call spare_setting,SPARE_DISTANCE_UM)" \
  SPARE_PLACED_LOGIC=$$(sed -n 's/^spare cells: \([0-9]*\) logic cells.*/\1/p' $(SPARE_LOG) 2>/dev/null | tail -1)
SPARE_CHECKER = openroad -exit -no_splash -no_init -threads 4 scripts/check_spares.tcl

check-spares:
	$(SPARE_ENV) DEF=$(BUILD)/final.def $(SPARE_CHECKER) > $(BUILD)/spares.log 2>&1; \
	  status=$$?; grep -v '^\[INFO ODB' $(BUILD)/spares.log; exit $$status

check-spares-fault:
	$(SPARE_ENV) scripts/check_spares_fault.sh $(BUILD)/final.def $(BUILD)/spares_lost.def $(SPARE_CHECKER)
