THREADS ?= 4
PYTHON_EXE ?= python3

include flow/common/config.mk
include eco/eco.mk

.DEFAULT_GOAL := masks
.PHONY: masks masks-flat masks-bad

TOP = ponderosa_nms
BASE_GDS ?= $(ECO_BASE)/$(TOP)/results/6_final.gds
BASE_DEF ?= $(ECO_BASE)/$(TOP)/results/6_final.def
ECO_GDS ?= $(ECO_TOP_LAST).gds
MASK_DIR ?= $(ECO_BUILD)/checks/masks

# METAL AND VIA MASKS
# A metal-only change may redraw M1 to M9 and V1 to V9, every datatype of
# each. V0 is held with the base layers: it joins M1 to the local
# interconnect (LIG, LISD) on the devices, only the cells' own layouts draw
# it, and the router never does, so a change in V0 is a change in a cell.
METAL_MASKS = M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9
KIT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_CHECK = $(PYTHON_EXE) scripts/compare/mask_layers.py --top $(TOP) \
  $(foreach file,$(KIT_LAYERS),--kit-layers $(file)) --may-differ $(METAL_MASKS)
SUMMARY = grep "^held fixed\|^metal and via\|^base layers\|^not compared\|^masks:"

# ECO AGAINST BASE
masks:
	@mkdir -p $(MASK_DIR)
	@$(MASK_CHECK) --base $(BASE_GDS) --changed $(ECO_GDS) > $(MASK_DIR)/masks.txt 2>&1; status=$$?; \
	$(SUMMARY) $(MASK_DIR)/masks.txt; exit $$status

# The same comparison as a flat XOR of every layer over the whole top, in
# tiles. It took 12 minutes on 4 threads, against 12 s for masks.
masks-flat:
	@mkdir -p $(MASK_DIR)
	@$(MASK_CHECK) --flat --threads $(THREADS) --base $(BASE_GDS) --changed $(ECO_GDS) \
	  > $(MASK_DIR)/masks_flat.txt 2>&1; status=$$?; \
	$(SUMMARY) $(MASK_DIR)/masks_flat.txt; exit $$status

# BAD INPUTS
# Copies of the base, each with one change, in case $(1) with the changed
# GDS $(2), which must end with exit $(3) and a report line matching $(5).
BAD_DIR = $(MASK_DIR)/bad
EDIT = $(PYTHON_EXE) scripts/compare/edit_gds.py --gds $(BASE_GDS) --top $(TOP)
SITE_STEP = 0.054
TRACK_STEP = 0.036
BAD_SPARE = spare_0_aoi

define bad_case
@$(MASK_CHECK) --base $(BASE_GDS) --changed $(2) > $(BAD_DIR)/$(1).txt 2>&1; status=$$?; \
$(SUMMARY) $(BAD_DIR)/$(1).txt | sed 's/^/  /'; \
if [ $$status -ne $(3) ]; then echo "masks bad input, $(4): FAIL, exit $$status"; exit 1; \
elif ! grep -q "$(5)" $(BAD_DIR)/$(1).txt; then echo "masks bad input, $(4): FAIL, no line like '$(5)'"; exit 1; \
else echo "masks bad input, $(4): PASS, exit $$status"; fi
endef

$(BAD_DIR)/moved_spare.gds: $(BASE_GDS) $(BASE_DEF) scripts/compare/edit_gds.py
	@mkdir -p $(@D)
	$(EDIT) --out $@ --move-component $(BAD_SPARE) --def $(BASE_DEF) --step $(SITE_STEP)

$(BAD_DIR)/moved_m2.gds: $(BASE_GDS) scripts/compare/edit_gds.py
	@mkdir -p $(@D)
	$(EDIT) --out $@ --move-shape 20/0 --step $(TRACK_STEP)

$(BAD_DIR)/moved_macro.gds: $(BASE_GDS) scripts/compare/edit_gds.py
	@mkdir -p $(@D)
	$(EDIT) --out $@ --move-empty --step $(SITE_STEP)

$(BAD_DIR)/renamed_top.gds: $(BASE_GDS) scripts/compare/edit_gds.py
	@mkdir -p $(@D)
	$(EDIT) --out $@ --rename-top $(TOP)_renamed

BAD_COPIES = moved_spare moved_m2 moved_macro renamed_top
masks-bad: $(foreach copy,$(BAD_COPIES),$(BAD_DIR)/$(copy).gds)
	$(call bad_case,same,$(BASE_GDS),0,the base against itself,^metal and via layers that differ: none$$)
	$(call bad_case,moved_spare,$(BAD_DIR)/moved_spare.gds,1,$(BAD_SPARE) moved by one site,^base layers that differ: .*Gate drawing (7/0))
	$(call bad_case,moved_m2,$(BAD_DIR)/moved_m2.gds,0,one M2 shape of the top moved,^metal and via layers that differ: M2 drawing (20/0)$$)
	$(call bad_case,moved_macro,$(BAD_DIR)/moved_macro.gds,1,a macro without shapes moved,^not compared: $(TOP): an instance of)
	$(call bad_case,renamed_top,$(BAD_DIR)/renamed_top.gds,1,top cell renamed,^not compared: .* has no cell $(TOP)$$)
	$(call bad_case,missing,$(BAD_DIR)/missing.gds,1,changed GDS missing,^not compared: .* is missing$$)
