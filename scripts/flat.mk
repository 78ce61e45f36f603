# Flat timing of the top with its banks, and the hand-off views

.PHONY: flat-timing flat-timing-fault flat-budget-fault worst-paths budget-table handoff handoff-sdc-check handoff-sdc-check-fault

# Both levels' final databases are taken as they stand: neither is rebuilt
# here, so that a run never races a level's own flow. LOOKUP_BUILD names the
# top's folder under build/ (mpls_lookup_4banks for the derivative), and
# SIGNOFF_REPORTS the folder of each level's sign-off report.
LOOKUP_BUILD ?= mpls_lookup
FLAT_BUDGET_KEY ?= lookup
SIGNOFF_REPORTS ?= build/signoff
level_build = $(ROOT)/build/$(if $(filter mpls_lookup,$(1)),$(LOOKUP_BUILD),$(1))
final_database = $(call level_build,$(1))/final.odb
BANK_VIEW_DIR := $(ROOT)/build/mpls_bank/abstract
view_libs = $(call cell_libs,$(1)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

define require_file
	@test -s $(1) || { echo "missing $(1)"; exit 1; }
endef

# Netlists and parasitics of both levels
FLAT_BUILD ?= $(ROOT)/build/flat
FLAT_SDC_DIR ?= constraints
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
bank_view_SS := slow
bank_view_FF := fast

$(FLAT_BUILD)/%.v:
	$(call require_file,$(call final_database,$*))
	mkdir -p $(@D)
	echo "$$(date -r $(call final_database,$*) '+%F %T') $$(sha256sum $(call final_database,$*))" > $(@:.v=.database)
	DATABASE=$(call final_database,$*) NETLIST=$@ \
	$(PNR_RUN) flow/common/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Parasitics are extracted from each level's DEF in OpenROAD (scripts/flat_timing_spef.tcl).
final_def = $(call level_build,$(1))/final.def
level_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(if $(filter mpls_bank,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef, \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BANK_VIEW_DIR)/mpls_bank.lef)
spef_env = SPEF_DEF=$(call final_def,$(1)) SPEF_LEFS="$(call level_lefs,$(1))" SPEF_NAME=$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR)
$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/%_$(corner).spef):
	$(call require_file,$(call final_def,$*))
	mkdir -p $(@D)
	$(call spef_env,$*) SPEF_DIR=$(@D) SPEF_CORNERS="$(FLAT_CORNERS)" \
	$(EXTRACT_RUN) scripts/flat_timing_spef.tcl > $(@D)/$*_spef.log 2>&1 \
	  || { tail -20 $(@D)/$*_spef.log; exit 1; }

# Bank placements of the top, for the budget table
$(FLAT_BUILD)/mpls_lookup.placement:
	$(call require_file,$(call final_def,mpls_lookup))
	mkdir -p $(@D)
	grep -E '^ *(UNITS DISTANCE MICRONS|- [^ ]+ mpls_bank )' $(call final_def,mpls_lookup) > $@

# One session for each view, mode and corner
# The stem is MODE_CORNER. The netlist view reads each bank's netlist and
# parasitics under its instance; the Liberty view is the top as it was
# built and timed, with the banks' views.
session_mode = $(word 1,$(subst _, ,$*))
session_corner = $(word 2,$(subst _, ,$*))
FLAT_LEVEL_FILES = $(addprefix $(FLAT_BUILD)/,mpls_lookup.v mpls_bank.v mpls_lookup.placement \
  $(foreach corner,$(FLAT_CORNERS),mpls_lookup_$(corner).spef mpls_bank_$(corner).spef))
FLAT_SESSION_ENV = FLAT_MODE=$(session_mode) FLAT_CORNER=$(session_corner) \
  FLAT_SDC=$(FLAT_SDC_DIR)/mpls_lookup_$(session_mode).sdc \
  TOP_NETLIST=$(FLAT_BUILD)/mpls_lookup.v TOP_SPEF=$(FLAT_BUILD)/mpls_lookup_$(session_corner).spef \
  BANK_NETLIST=$(FLAT_BUILD)/mpls_bank.v BANK_SPEF=$(FLAT_BUILD)/mpls_bank_$(session_corner).spef

define flat_session
	@echo "flat timing: $(1) view, $(session_mode) mode, $(session_corner)"
	@$(FLAT_SESSION_ENV) FLAT_VIEW=$(1) FLAT_LIB_FILES="$(2)" \
	$(PNR_RUN) scripts/flat_timing.tcl > $@.log 2>&1 || { grep -E '^error' $@.log || tail -20 $@.log; exit 1; }
	@mv $@.log $@
endef

$(FLAT_BUILD)/netlist_%.txt: $(FLAT_LEVEL_FILES)
	$(call flat_session,netlist,$(call view_libs,$(session_corner)))

$(FLAT_BUILD)/liberty_%.txt: $(FLAT_LEVEL_FILES)
	$(call flat_session,liberty,$(call view_libs,$(session_corner)) \
	  $(BANK_VIEW_DIR)/mpls_bank_$(bank_view_$(session_corner)).lib)

# The bank alone against its own budgets, for the margin that each placement leaves
$(FLAT_BUILD)/bank_%.txt: $(FLAT_LEVEL_FILES)
	@echo "flat timing: bank alone, $(session_mode) mode, $(session_corner)"
	@$(FLAT_SESSION_ENV) BANK_SDC=constraints/mpls_bank_$(session_mode).sdc \
	FLAT_LIB_FILES="$(call view_libs,$(session_corner))" \
	$(PNR_RUN) scripts/flat_timing_bank.tcl > $@.log 2>&1 || { grep -E '^error' $@.log || tail -20 $@.log; exit 1; }
	@mv $@.log $@

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(foreach view,netlist liberty bank,$(FLAT_BUILD)/$(view)_$(mode)_$(corner).txt)))

FLAT_TOP_REPORT ?= $(call level_build,mpls_lookup)/reports/top_final_timing.txt

# Every run starts from an empty folder, so that no report of an older
# database is taken for a new one.
flat-timing:
	rm -rf $(FLAT_BUILD)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j4 THREADS=4 $(FLAT_SESSIONS)
	FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) FLAT_BUDGET_KEY=$(FLAT_BUDGET_KEY) \
	  tclsh scripts/flat_timing_summary.tcl $(FLAT_BUILD)/flat_timing.txt $(FLAT_SESSIONS)

# Fault case for the budgets: the last run's reports, with the bank alone given 100 ps more hold
# slack at its response registers at SS, must fail as a response hold budget miss.
FLAT_BUDGET_FAULT := $(ROOT)/build/flat_budget_fault

flat-budget-fault:
	$(call require_file,$(FLAT_BUILD)/flat_timing.txt)
	rm -rf $(FLAT_BUDGET_FAULT)
	mkdir -p $(FLAT_BUDGET_FAULT)
	cp $(FLAT_SESSIONS) $(FLAT_BUILD)/*.database $(FLAT_BUILD)/mpls_lookup.placement $(FLAT_BUDGET_FAULT)/
	awk '$$1 == "register" && $$2 == "response" && NF == 5 { $$5 += 100 } { print }' \
	  $(FLAT_BUILD)/bank_func_SS.txt > $(FLAT_BUDGET_FAULT)/bank_func_SS.txt
	! cmp -s $(FLAT_BUILD)/bank_func_SS.txt $(FLAT_BUDGET_FAULT)/bank_func_SS.txt
	if FLAT_BUDGET_KEY=$(FLAT_BUDGET_KEY) tclsh scripts/flat_timing_summary.tcl $(FLAT_BUDGET_FAULT)/flat_timing.txt \
	  $(subst $(FLAT_BUILD),$(FLAT_BUDGET_FAULT),$(FLAT_SESSIONS)) > $(FLAT_BUDGET_FAULT)/summary.log; then \
	  echo "flat timing passed a response budget that misses"; exit 1; fi
	grep -E '^FAIL budget response hold misses' $(FLAT_BUDGET_FAULT)/flat_timing.txt
	! grep '^FAIL' $(FLAT_BUDGET_FAULT)/flat_timing.txt | grep -v -x -F -f $(FLAT_BUILD)/flat_timing.txt \
	  | grep -v '^FAIL budget response hold misses'

# Worst setup paths of the top at SS from the last flat timing run's netlist and parasitics,
# with the bank's view (scripts/worst_paths.tcl)
WORST_PATHS ?= 20

worst-paths:
	$(call require_file,$(FLAT_BUILD)/mpls_lookup_SS.spef)
	PATHS_LIB_FILES="$(call view_libs,SS) $(BANK_VIEW_DIR)/mpls_bank_slow.lib" PATHS_COUNT=$(WORST_PATHS) \
	PATHS_SDC=constraints/mpls_lookup_func.sdc PATHS_NETLIST=$(FLAT_BUILD)/mpls_lookup.v \
	PATHS_SPEF=$(FLAT_BUILD)/mpls_lookup_SS.spef \
	$(PNR_RUN) scripts/worst_paths.tcl > $(FLAT_BUILD)/worst_paths.log 2>&1 \
	  || { grep -E '^error' $(FLAT_BUILD)/worst_paths.log || tail -20 $(FLAT_BUILD)/worst_paths.log; exit 1; }
	sed -n '/^rank /,$$p' $(FLAT_BUILD)/worst_paths.log | tee $(FLAT_BUILD)/worst_paths.txt

# Bank port budgets of the integration notes, from the last flat timing run
BUDGET_TABLE := doc/bank_port_budgets.inc

budget-table:
	$(call require_file,$(FLAT_BUILD)/flat_timing.txt)
	python3 scripts/budget_table.py $(FLAT_BUILD)/flat_timing.txt $(BUDGET_TABLE)

# Fault case: the functional clock at 700 ps in a copy of the top's SDC
# The check passes here only when flat timing fails on negative setup slack.
FLAT_FAULT := $(ROOT)/build/flat_fault
FLAT_FAULT_SESSIONS := $(foreach view,netlist liberty bank,$(FLAT_FAULT)/$(view)_func_SS.txt)

flat-timing-fault:
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)
	sed 's/-period 741 /-period 700 /' constraints/mpls_lookup_func.sdc > $(FLAT_FAULT)/mpls_lookup_func.sdc
	grep -q -e '-period 700 ' $(FLAT_FAULT)/mpls_lookup_func.sdc || { echo "the period was not changed"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j3 THREADS=4 \
	  FLAT_BUILD=$(FLAT_FAULT) FLAT_SDC_DIR=$(FLAT_FAULT) FLAT_CORNERS=SS \
	  $(FLAT_FAULT_SESSIONS)
	if tclsh scripts/flat_timing_summary.tcl $(FLAT_FAULT)/flat_timing.txt $(FLAT_FAULT_SESSIONS) \
	  > $(FLAT_FAULT)/summary.log; then \
	  echo "flat timing passed a 700 ps clock"; exit 1; fi
	grep -E '^FAIL negative setup slack' $(FLAT_FAULT)/flat_timing.txt \
	  || { echo "flat timing failed for another reason"; cat $(FLAT_FAULT)/flat_timing.txt; exit 1; }
	@echo "flat timing caught the 700 ps clock"

# Hand-off to chip integration
HANDOFF := $(ROOT)/build/handoff
HANDOFF_WORK := $(ROOT)/build/handoff_work
HANDOFF_CORNERS := slow fast typical
corner_code_slow := SS
corner_code_fast := FF
corner_code_typical := TT

# Standalone constraints: one SDC for each level, mode and corner, with the
# budgets against the mean clock arrival stated as numbers
HANDOFF_SDC_SETS := $(foreach level,mpls_lookup mpls_bank,$(foreach mode,func shift, \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))

HANDOFF_FILES := mpls_lookup.gds mpls_lookup.v mpls_lookup.lef \
  $(foreach corner,$(HANDOFF_CORNERS),mpls_lookup_$(corner).lib mpls_lookup_$(corner).spef) \
  mpls_lookup_func.sdc mpls_lookup_shift.sdc \
  mpls_bank.gds mpls_bank.lef $(foreach corner,$(HANDOFF_CORNERS),mpls_bank_$(corner).lib) \
  mpls_bank.v $(foreach corner,$(HANDOFF_CORNERS),mpls_bank_$(corner).spef) \
  mpls_bank_func.sdc mpls_bank_shift.sdc \
  $(HANDOFF_SDC_SETS:=.sdc)

about_mpls_lookup.gds := top layout with its banks merged, SRAMs as empty cells
about_mpls_lookup.v := logical netlist of the final top, without taps, fill and decap
about_mpls_lookup.lef := abstract of the top, supplies on the M9 straps
about_mpls_lookup_func.sdc := functional constraints of the top, 741 ps
about_mpls_lookup_shift.sdc := scan shift constraints of the top, 10 ns
about_mpls_bank.gds := bank layout, as merged into the top
about_mpls_bank.lef := abstract of the bank
about_mpls_bank.v := logical netlist of the final bank, for flat timing
about_mpls_bank_func.sdc := functional constraints of the bank
about_mpls_bank_shift.sdc := scan shift constraints of the bank
mode_about_func := functional
mode_about_shift := scan shift
$(foreach set,$(HANDOFF_SDC_SETS),$(eval about_$(set).sdc := standalone $(mode_about_$(word 3,$(subst _, ,$(set)))) \
  constraints of the $(if $(filter mpls_bank_%,$(set)),bank,top), $(corner_code_$(word 4,$(subst _, ,$(set)))), \
  port budgets as numbers))
$(foreach corner,$(HANDOFF_CORNERS),$(eval about_mpls_lookup_$(corner).lib := \
  timing view of the top, $(corner_code_$(corner)), functional mode))
$(foreach corner,$(HANDOFF_CORNERS),$(eval about_mpls_lookup_$(corner).spef := \
  parasitics of the top-level nets, $(corner_code_$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval about_mpls_bank_$(corner).lib := \
  timing view of the bank, $(corner_code_$(corner)), functional mode))
$(foreach corner,$(HANDOFF_CORNERS),$(eval about_mpls_bank_$(corner).spef := \
  parasitics of the bank, $(corner_code_$(corner)), for flat timing))

# Copies
$(HANDOFF)/mpls_lookup.gds: | $(HANDOFF)
	$(call require_file,$(call level_build,mpls_lookup)/final.gds)
	cp $(call level_build,mpls_lookup)/final.gds $@

$(HANDOFF)/mpls_bank.gds: | $(HANDOFF)
	$(call require_file,$(ROOT)/build/mpls_bank/final.gds)
	cp $(ROOT)/build/mpls_bank/final.gds $@

$(HANDOFF)/%.sdc: | $(HANDOFF)
	cp constraints/$*.sdc $@

# The bank's views must come from its present database, which the top was
# built around.
define copy_bank_view
	$(call require_file,$(BANK_VIEW_DIR)/$(@F))
	@test $(BANK_VIEW_DIR)/$(@F) -nt $(call final_database,mpls_bank) \
	  || { echo "$(BANK_VIEW_DIR)/$(@F) is older than the bank's database"; exit 1; }
	cp $(BANK_VIEW_DIR)/$(@F) $@
endef

$(HANDOFF)/mpls_bank.lef: | $(HANDOFF)
	$(copy_bank_view)

$(HANDOFF)/mpls_bank_%.lib: | $(HANDOFF)
	$(copy_bank_view)

# Netlists and parasitics of both levels
$(HANDOFF)/%.v: | $(HANDOFF)
	$(call require_file,$(call final_database,$*))
	DATABASE=$(call final_database,$*) NETLIST=$@ \
	$(PNR_RUN) flow/common/write_netlist.tcl > $(HANDOFF_WORK)/$*_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*_netlist.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).spef): | $(HANDOFF)
	$(call require_file,$(call final_def,$*))
	$(call spef_env,$*) SPEF_DIR=$(HANDOFF) SPEF_CORNERS="$(HANDOFF_CORNERS)" \
	$(EXTRACT_RUN) scripts/flat_timing_spef.tcl > $(HANDOFF_WORK)/$*_spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*_spef.log; exit 1; }

# Views of the top
$(HANDOFF)/mpls_lookup_%.lib: $(HANDOFF)/mpls_lookup_%.spef
	$(call require_file,$(BANK_VIEW_DIR)/mpls_bank_$*.lib)
	ABSTRACT_CORNER=$* ABSTRACT_DB=$(call final_database,mpls_lookup) ABSTRACT_SPEF=$< \
	ABSTRACT_SDC=constraints/mpls_lookup_func.sdc ABSTRACT_DIR=$(HANDOFF) ABSTRACT_WORK=$(HANDOFF_WORK) \
	ABSTRACT_LIB_FILES="$(call cell_libs,$(corner_code_$*)) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
	  $(BANK_VIEW_DIR)/mpls_bank_$*.lib" \
	$(PNR_RUN) scripts/flat_timing_abstract.tcl > $(HANDOFF_WORK)/abstract_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract_$*.log; exit 1; }

$(HANDOFF)/mpls_lookup.lef: $(HANDOFF)/mpls_lookup_slow.lib

# Standalone constraints
# A session with the project's constraints on the level's final database
# writes the SDC of a mode and corner (scripts/handoff_sdc.tcl). The words
# of a set name are the level's two, the mode and the corner.
set_level = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
set_mode = $(word 3,$(subst _, ,$(1)))
set_corner = $(word 4,$(subst _, ,$(1)))
handoff_sdc_libs = $(call cell_libs,$(corner_code_$(2))) $(if $(filter mpls_bank,$(1)), \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib, \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(BANK_VIEW_DIR)/mpls_bank_$(2).lib)

# One session: $(1) set, $(2) SDC read, $(3) parasitics, $(4) log and
# figures without suffix, $(5) more of the environment
define handoff_sdc_session
	$(call require_file,$(call final_database,$(call set_level,$(1))))
	$(if $(filter mpls_lookup,$(call set_level,$(1))),$(call require_file,$(BANK_VIEW_DIR)/mpls_bank_$(call set_corner,$(1)).lib))
	@echo "hand-off constraints: $(call set_level,$(1)), $(call set_mode,$(1)) mode, $(call set_corner,$(1)), $(2)"
	@HANDOFF_SDC_LEVEL=$(call set_level,$(1)) HANDOFF_SDC_MODE=$(call set_mode,$(1)) \
	HANDOFF_SDC_CORNER=$(call set_corner,$(1)) HANDOFF_SDC_FILE=$(2) HANDOFF_SDC_SPEF=$(3) \
	HANDOFF_SDC_DATABASE=$(call final_database,$(call set_level,$(1))) \
	HANDOFF_SDC_DATABASE_DATE="$$(date -r $(call final_database,$(call set_level,$(1))) '+%F %T')" \
	HANDOFF_SDC_LIB_FILES="$(call handoff_sdc_libs,$(call set_level,$(1)),$(call set_corner,$(1)))" \
	HANDOFF_SDC_FIGURES=$(4).txt $(5) \
	$(PNR_RUN) scripts/handoff_sdc.tcl > $(4).log 2>&1 || { grep -E '^error' $(4).log || tail -20 $(4).log; exit 1; }
endef

define handoff_sdc_rule
$(HANDOFF)/$(1).sdc: $(HANDOFF)/$(call set_level,$(1))_$(call set_corner,$(1)).spef
	$$(call handoff_sdc_session,$(1),constraints/$(call set_level,$(1))_$(call set_mode,$(1)).sdc,$$<,$(HANDOFF_WORK)/$(1)_sdc,HANDOFF_SDC_WRITE=$$@)
endef
$(foreach set,$(HANDOFF_SDC_SETS),$(eval $(call handoff_sdc_rule,$(set))))

$(HANDOFF):
	mkdir -p $@ $(HANDOFF_WORK)

# Each hand-off starts empty and ends with its manifest.
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j3 THREADS=4 \
	  $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@{ echo "mpls_lookup hand-off"; \
	  echo "commit $$(git -C $(ROOT) rev-parse --short=12 HEAD)$$(git -C $(ROOT) status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	  for level in mpls_lookup mpls_bank; do \
	    build=$$(if [ $$level = mpls_lookup ]; then echo $(LOOKUP_BUILD); else echo $$level; fi); \
	    echo "$$level database build/$$build, $$(date -r $(ROOT)/build/$$build/final.odb '+%F %T')"; \
	    report=$(ROOT)/$(SIGNOFF_REPORTS)/$$build/report.json; \
	    if [ -s $$report ]; then \
	      echo "$$level sign-off $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report)," \
	        "report of $$(date -r $$report '+%F %T') in $(SIGNOFF_REPORTS)/$$build"; \
	    else echo "$$level sign-off: no report in $(SIGNOFF_REPORTS)/$$build"; fi; \
	  done; \
	  echo; printf '%-26s %10s  %-16s  %s\n' file bytes sha256 contents; \
	  $(foreach file,$(HANDOFF_FILES),printf '%-26s %10s  %-16s  %s\n' $(file) \
	    $$(stat -c %s $(HANDOFF)/$(file)) $$(sha256sum < $(HANDOFF)/$(file) | cut -c 1-16) '$(about_$(file))';) \
	} > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST

# Check of the standalone constraints
# On each level's final database, one mode and corner a session, the worst
# setup and hold slack, and the worst of each port group, with the standalone
# SDC must equal those with the project's SDC within 0.5 ps. Parasitics are
# extracted afresh into the check's folder, as for flat timing.
HANDOFF_SDC_CHECK ?= $(ROOT)/build/handoff_sdc_check
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_SDC_CHECK_SETS ?= $(HANDOFF_SDC_SETS)
HANDOFF_SDC_TOLERANCE := 0.5
HANDOFF_SDC_CHECK_FIGURES = $(foreach set,$(HANDOFF_SDC_CHECK_SETS), \
  $(HANDOFF_SDC_CHECK)/$(set)_project.txt $(HANDOFF_SDC_CHECK)/$(set)_standalone.txt)
check_spef = $(HANDOFF_SDC_CHECK)/$(call set_level,$(1))_$(call set_corner,$(1)).spef

define handoff_sdc_check_rules
$(HANDOFF_SDC_CHECK)/$(1)_project.txt: $(call check_spef,$(1))
	$$(call handoff_sdc_session,$(1),constraints/$(call set_level,$(1))_$(call set_mode,$(1)).sdc,$$<,$$(@:.txt=))

$(HANDOFF_SDC_CHECK)/$(1)_standalone.txt: $(call check_spef,$(1))
	$$(call require_file,$(HANDOFF_SDC_DIR)/$(1).sdc)
	@test $(HANDOFF_SDC_DIR)/$(1).sdc -nt $(call final_database,$(call set_level,$(1))) \
	  || { echo "$(HANDOFF_SDC_DIR)/$(1).sdc is older than the level's database"; exit 1; }
	$$(call handoff_sdc_session,$(1),$(HANDOFF_SDC_DIR)/$(1).sdc,$$<,$$(@:.txt=))
endef
$(foreach set,$(HANDOFF_SDC_CHECK_SETS),$(eval $(call handoff_sdc_check_rules,$(set))))

handoff-sdc-check:
	rm -rf $(HANDOFF_SDC_CHECK)
	mkdir -p $(HANDOFF_SDC_CHECK)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 THREADS=4 \
	  FLAT_BUILD=$(HANDOFF_SDC_CHECK) FLAT_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SDC_CHECK=$(HANDOFF_SDC_CHECK) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	  HANDOFF_SDC_CHECK_SETS="$(HANDOFF_SDC_CHECK_SETS)" $(HANDOFF_SDC_CHECK_FIGURES)
	tclsh scripts/handoff_sdc_compare.tcl $(HANDOFF_SDC_CHECK) $(HANDOFF_SDC_DIR) $(HANDOFF_SDC_TOLERANCE) \
	  $(HANDOFF_SDC_CHECK_SETS) > $(HANDOFF_SDC_CHECK)/handoff_sdc_check.txt; \
	  status=$$?; cat $(HANDOFF_SDC_CHECK)/handoff_sdc_check.txt; exit $$status

# Fault case: one output budget of the bank's functional SDC at the slow
# corner 20 ps larger. The check passes here only when it fails on that set.
HANDOFF_SDC_FAULT := $(ROOT)/build/handoff_sdc_fault
HANDOFF_SDC_FAULT_SET := mpls_bank_func_slow

handoff-sdc-check-fault:
	scripts/handoff_sdc_fault.sh $(HANDOFF_SDC_FAULT) $(HANDOFF_SDC_DIR) $(HANDOFF_SDC_FAULT_SET) \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sdc-check \
	  HANDOFF_SDC_CHECK=$(HANDOFF_SDC_FAULT)/check HANDOFF_SDC_DIR=$(HANDOFF_SDC_FAULT)/sdc \
	  HANDOFF_SDC_CHECK_SETS=$(HANDOFF_SDC_FAULT_SET)
