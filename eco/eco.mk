# RELEASE 1.3
# Release 1.3 is a metal-only change of release 1.2's routed top. The frozen
# design is the default base, built from rtl/, tb/ and flow/ as they stand.
# The ECO's RTL and bench changes are the patches below, which make applies
# to copies of the files that they touch in the ECO's build folder; every
# other source is read from the tree. The ECO stage (flow/top/eco.tcl)
# rewires spare cells of the base's final top database, and writes its
# results beside the patched RTL's synthesis in the ECO's build folder.
# The ECO is made on the default base, whose build folder is build, and its
# own build folder lies in it. Its scripts run with BUILD set to that folder.
ECO_BASE = build
ECO_BUILD = $(ECO_BASE)/eco
ECO_PATCHES = eco/nms_apb.patch eco/nms_tb.patch eco/nms_reset_x_tb.patch
ECO_CHANGED = rtl/top/nms_apb.sv tb/nms_tb.sv tb/reset_x/nms_reset_x_tb.sv
ECO_STAGE = 7_eco
# A deliberate bug for sign-off's fault runs, applied after the patches.
ECO_FAULT ?=

# A list of sources with the ECO's copies in place of the files that the
# patches touch, and the same for the files that a file list names.
eco_files = $(foreach file,$(1),$(if $(filter $(file),$(ECO_CHANGED)),$(ECO_BUILD)/$(file),$(file)))
ECO_LISTS = rtl/files.f tb/files.f

# Each level's last database, which the own checks read: the tile's is the
# base's, and the top's is the ECO's.
ECO_TILE_LAST = $(ECO_BASE)/nms_tile/results/6_final
ECO_TOP_LAST = $(ECO_BUILD)/ponderosa_nms/results/$(ECO_STAGE)

# OWN CHECKS
# A check's make file reads the ECO's top, the base's tile and the patched
# sources under these settings, and writes to $(ECO_BUILD)/checks. The base's
# build folder holds the stages before the ECO (scripts/check_inputs.mk).
ECO_CHECK_SETTINGS = BUILD=$(ECO_BUILD) BASE_BUILD=$(ECO_BASE) TOP_LAST=$(ECO_STAGE) \
  TILE_LAST=$(notdir $(ECO_TILE_LAST)) SOURCES=eco

# PATCHED SOURCES
# The copies are rewritten only when their text changes, so that a step that
# reads them is remade by content. The hardened tile is the base's, which
# the ECO's build folder reaches through a link, so that a level's scripts
# run there with BUILD set to it.
.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.txt
$(ECO_BUILD)/sources.txt: $(ECO_PATCHES) $(ECO_CHANGED) $(ECO_LISTS) eco/eco.mk FORCE
	@rm -rf $(ECO_BUILD)/new && mkdir -p $(ECO_BUILD)/new
	@for file in $(ECO_CHANGED) $(ECO_LISTS); do \
	  mkdir -p $(ECO_BUILD)/new/$$(dirname $$file) && cp $$file $(ECO_BUILD)/new/$$file || exit 1; \
	done
	@for patch in $(ECO_PATCHES) $(ECO_FAULT); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@for list in $(ECO_LISTS); do \
	  for file in $(ECO_CHANGED); do \
	    sed -i "s|^$$file\$$|$(ECO_BUILD)/$$file|" $(ECO_BUILD)/new/$$list; \
	  done; \
	done
	@cd $(ECO_BUILD)/new && find . -type f | sort | xargs sha256sum > ../sources.new
	@for file in $(ECO_CHANGED) $(ECO_LISTS); do \
	  mkdir -p $(ECO_BUILD)/$$(dirname $$file); \
	  cmp -s $(ECO_BUILD)/new/$$file $(ECO_BUILD)/$$file || cp $(ECO_BUILD)/new/$$file $(ECO_BUILD)/$$file; \
	done
	@test -e $(ECO_BUILD)/nms_tile || ln -s ../nms_tile $(ECO_BUILD)/nms_tile
	@rm -rf $(ECO_BUILD)/new
	@if cmp -s $(ECO_BUILD)/sources.new $@; then rm $(ECO_BUILD)/sources.new; \
	else mv $(ECO_BUILD)/sources.new $@; echo "eco: patched sources written"; fi

.PHONY: FORCE
FORCE:
