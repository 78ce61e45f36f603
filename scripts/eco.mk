# Release 1.4: implicit null at the terminating entry, as a metal-only ECO on both 1.3.1 tops
# Kept for the record and outside the build: main's rtl/ and tb/ now hold the patches in eco/, so
# this file runs only at commit 500219f, where the Makefile includes it.
# Main's rtl/ and tb/ stay those of 1.3.1, so that make still rebuilds the start databases. The
# patches in eco/ are applied to a copy of the sources in build/eco/src, and the descriptions of
# both tops are written again with their file lists pointing into the copy. The copy is redone
# when the sum over its inputs changes, as for the levels' own stages.

.PHONY: eco-sources eco-reset-xcheck eco-reset-xcheck-fault eco-derivative-reset-xcheck eco-bank-count \
  eco-bank-count-fault eco-derivative-bank-count eco-bench-fault

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := $(ROOT)/build/eco
ECO_SOURCE := $(ECO_COPY)/src
ECO_TOPS := mpls_lookup mpls_lookup_4banks
ECO_DESIGNS := $(foreach top,$(ECO_TOPS),$(ECO_COPY)/$(top).json)

# Patched copy of the sources
# Sign-off runs from the repository's root, so the rewritten lists name build/eco/src, and the
# model too. A patch must apply exactly: with no fuzz, a hunk whose context moved fails.
eco-sources: $(ECO_DESIGNS)

$(ECO_COPY)/sources.sum: FORCE
	$(call record_sum,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.v tests/*.sv designs/*.json)) \
	  $(ECO_PATCHES) scripts/eco.mk)

$(ECO_DESIGNS) &: $(ECO_COPY)/sources.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests designs $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -F 0 -d $(ECO_SOURCE) < $$patch || exit 1; done
	for top in $(ECO_TOPS); do \
	  python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + "/" + path for path in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[2] + "/" + path for path in design["bench"]["files"]]; \
	    design["model"] = sys.argv[2] + "/" + design["model"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SOURCE)/designs/$$top.json build/eco/src $(ECO_COPY)/$$top.json.new \
	  && mv $(ECO_COPY)/$$top.json.new $(ECO_COPY)/$$top.json || exit 1; \
	done

# Four-state reset of the patched RTL at eight and at four banks, and the fault case
eco-reset-xcheck: $(ECO_DESIGNS)
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck.sh $(ROOT)/build/reset_xcheck/eco $(ECO_SOURCE)

eco-reset-xcheck-fault: $(ECO_DESIGNS)
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck_fault.sh $(ROOT)/build/reset_xcheck/eco_fault $(ECO_SOURCE)

eco-derivative-reset-xcheck: $(ECO_DESIGNS)
	DESIGN=designs/mpls_lookup_4banks.json SIMULATE="$(SIMULATE)" scripts/reset_xcheck.sh \
	  $(ROOT)/build/reset_xcheck/eco_4banks $(ECO_SOURCE)

# The patched bench at four and six banks, every run of the description, and the fault case
eco-bank-count: $(ECO_DESIGNS)
	DESIGN_ROOT=$(ECO_SOURCE) SIMULATE="$(SIMULATE)" scripts/bank_count.sh $(ROOT)/build/bank_count/eco $(BANK_COUNTS)

eco-bank-count-fault: $(ECO_DESIGNS)
	DESIGN_ROOT=$(ECO_SOURCE) SIMULATE="$(SIMULATE)" scripts/bank_count_fault.sh $(ROOT)/build/bank_count/eco_fault \
	  $(ECO_SOURCE)

eco-derivative-bank-count: $(ECO_DESIGNS)
	DESIGN_ROOT=$(ECO_SOURCE) DESIGN=designs/mpls_lookup_4banks.json SIMULATE="$(SIMULATE)" scripts/bank_count.sh \
	  $(ROOT)/build/bank_count/eco_4banks 4

# The patched bench must fail on the unpatched RTL, at the implicit null cases
ECO_FAULT := $(ROOT)/build/bank_count/eco_unpatched

eco-bench-fault: $(ECO_DESIGNS)
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)/design
	cp -r rtl $(ECO_FAULT)/design/
	cp -r $(ECO_SOURCE)/tb $(ECO_SOURCE)/designs $(ECO_FAULT)/design/
	diff -rq rtl $(ECO_SOURCE)/rtl > /dev/null \
	  && { echo "FAIL eco_bench_fault: the patched RTL is the unpatched one"; exit 1; } || true
	! DESIGN_ROOT=$(ECO_FAULT)/design RUNS=implicit_null SIMULATE="$(SIMULATE)" scripts/bank_count.sh $(ECO_FAULT) 8 \
	  > $(ECO_FAULT)/check.log 2>&1
	grep -c '^CASE FAILED implicit null' $(ECO_FAULT)/8/implicit_null.log
	grep -m 3 '^CASE FAILED implicit null' $(ECO_FAULT)/8/implicit_null.log
	@echo "PASS eco_bench_fault: the patched bench fails on the unpatched RTL"
