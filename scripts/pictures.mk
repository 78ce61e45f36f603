# Layout pictures of the routed bank and top
# The pictures are always redrawn, so that TOP_DEF=... (and TOP_PICTURE=... for other names)
# can point them at another top layout.

.PHONY: pictures pictures-bank pictures-top

BANK_DEF ?= build/mpls_bank/final.def
TOP_DEF ?= build/mpls_lookup/final.def
BANK_LEF ?= build/mpls_bank/abstract/mpls_bank.lef
TOP_PICTURE ?= runs/mpls_lookup
PICTURE_BUILD ?= build/pictures
PICTURE_PAIR ?= bank[0].u_bank bank[1].u_bank
PICTURE_MARGIN ?= 12

PICTURE_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads 4

# One run at a time, each on four threads
.NOTPARALLEL: pictures
pictures: pictures-bank pictures-top

pictures-bank:
	@mkdir -p $(PICTURE_BUILD)
	PICTURE_LEFS="$(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	PICTURE_DEF=$(BANK_DEF) PICTURE_WORK=$(PICTURE_BUILD)/mpls_bank \
	PICTURE_IMAGE=runs/mpls_bank_layout.png \
	$(PICTURE_RUN) scripts/layout_pictures.tcl > $(PICTURE_BUILD)/mpls_bank.log 2>&1 \
	  || { tail -20 $(PICTURE_BUILD)/mpls_bank.log; exit 1; }

# The close view of one bank pair and the spine between them
pictures-top:
	@mkdir -p $(PICTURE_BUILD)
	PICTURE_LEFS="$(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BANK_LEF)" \
	PICTURE_DEF=$(TOP_DEF) PICTURE_WORK=$(PICTURE_BUILD)/mpls_lookup \
	PICTURE_IMAGE=$(TOP_PICTURE)_layout.png PICTURE_CLOSE_IMAGE=$(TOP_PICTURE)_bank_pair.png \
	PICTURE_CLOSE_BLOCKS="$(PICTURE_PAIR)" PICTURE_CLOSE_MARGIN=$(PICTURE_MARGIN) \
	$(PICTURE_RUN) scripts/layout_pictures.tcl > $(PICTURE_BUILD)/mpls_lookup.log 2>&1 \
	  || { tail -20 $(PICTURE_BUILD)/mpls_lookup.log; exit 1; }
