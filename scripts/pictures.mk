# Layout pictures of the routed bank and tops
# A run draws into build/pictures, so sign-off leaves the checkout as it was. 'make update-pictures'
# then copies the pictures of record into runs/. TOP_DEF=... and TOP_PICTURE=... point a run at
# another top layout.

.PHONY: pictures pictures-bank pictures-top update-pictures

BANK_DEF ?= build/mpls_bank/final.def
TOP_DEF ?= build/mpls_lookup/final.def
BANK_LEF ?= build/mpls_bank/abstract/mpls_bank.lef
PICTURE_BUILD ?= build/pictures
TOP_PICTURE ?= mpls_lookup
PICTURE_PAIR ?= bank[0].u_bank bank[1].u_bank
PICTURE_MARGIN ?= 12
# The close view of one spare cluster and the logic around it
PICTURE_SPARE ?= spare_c035_*
PICTURE_SPARE_MARGIN ?= 10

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
	PICTURE_IMAGE=$(PICTURE_BUILD)/mpls_bank_layout.png \
	$(PICTURE_RUN) scripts/layout_pictures.tcl > $(PICTURE_BUILD)/mpls_bank.log 2>&1 \
	  || { tail -20 $(PICTURE_BUILD)/mpls_bank.log; exit 1; }

# The whole top, one bank pair with the spine between them, and one spare cluster
pictures-top:
	@mkdir -p $(PICTURE_BUILD)
	PICTURE_LEFS="$(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BANK_LEF)" \
	PICTURE_DEF=$(TOP_DEF) PICTURE_WORK=$(PICTURE_BUILD)/$(TOP_PICTURE) \
	PICTURE_IMAGE=$(PICTURE_BUILD)/$(TOP_PICTURE)_layout.png \
	PICTURE_CLOSE_IMAGE=$(PICTURE_BUILD)/$(TOP_PICTURE)_bank_pair.png \
	PICTURE_CLOSE_BLOCKS="$(PICTURE_PAIR)" PICTURE_CLOSE_MARGIN=$(PICTURE_MARGIN) \
	PICTURE_REGION_IMAGE=$(PICTURE_BUILD)/$(TOP_PICTURE)_spare_cluster.png \
	PICTURE_REGION_CELLS="$(PICTURE_SPARE)" PICTURE_REGION_MARGIN=$(PICTURE_SPARE_MARGIN) \
	$(PICTURE_RUN) scripts/layout_pictures.tcl > $(PICTURE_BUILD)/$(TOP_PICTURE).log 2>&1 \
	  || { tail -20 $(PICTURE_BUILD)/$(TOP_PICTURE).log; exit 1; }

# Pictures of record, from the last runs of 'make pictures' and 'make derivative-pictures'
RECORD_PICTURES := mpls_bank_layout mpls_lookup_layout mpls_lookup_bank_pair mpls_lookup_spare_cluster \
  mpls_lookup_4banks_layout mpls_lookup_4banks_bank_pair mpls_lookup_4banks_spare_cluster

update-pictures:
	for picture in $(RECORD_PICTURES); do \
	  test -f $(PICTURE_BUILD)/$$picture.png || { echo "missing $(PICTURE_BUILD)/$$picture.png"; exit 1; }; \
	  cp $(PICTURE_BUILD)/$$picture.png runs/$$picture.png; \
	done
