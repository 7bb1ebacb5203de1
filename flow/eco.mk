# ECO STAGE
# The ECO's build folder runs the top's stages with BUILD set to it: the
# patched RTL's synthesis as the base's (flow/stages.mk), then the ECO stage
# on the base's final database in place of the layout stages. Its tile is
# the base's, through the folder's link.
include flow/stages.mk
include eco/eco.mk

export ECO_START_DB = $(ECO_BASE)/$(DESIGN_NAME)/results/6_final.odb
ECO_RESULTS = $(RESULTS_DIR)/$(ECO_STAGE)

.PHONY: eco eco-gds
eco: $(ECO_RESULTS).odb $(REPORTS_DIR)/$(ECO_STAGE).png $(REPORTS_DIR)/$(ECO_STAGE)_power_sources.toml
eco-gds: $(ECO_RESULTS).gds $(REPORTS_DIR)/$(ECO_STAGE)_gds_check.txt

$(eval $(call stage,$(ECO_STAGE),$(ECO_START_DB) $(TREE_FILES) flow/common/extract.tcl,eco))

$(ECO_RESULTS).gds: $(ECO_RESULTS).odb $(call keyed,$(ECO_STAGE)_gds,$(STREAM_SCRIPT) $(STREAM_INPUTS) \
  flow/common/config.mk flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk tools/tools.mk,threads=$(FLOW_THREADS))
	STREAM_DB=$(ECO_RESULTS).odb STREAM_GDS=$@ $(PNR) $(STREAM_SCRIPT) > $(LOG_DIR)/$(ECO_STAGE)_gds.log 2>&1 \
	|| (tail -30 $(LOG_DIR)/$(ECO_STAGE)_gds.log; exit 1)

$(REPORTS_DIR)/$(ECO_STAGE)_gds_check.txt: $(ECO_RESULTS).gds $(call keyed,$(ECO_STAGE)_gds_check,$(GDS_CHECK),)
	python3 $(GDS_CHECK) --gds $< --def $(ECO_RESULTS).def $(foreach block,$(BLOCK_GDS),--block $(block)) \
	> $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	@cat $@

$(REPORTS_DIR)/$(ECO_STAGE).png: $(ECO_RESULTS).odb $(call keyed,$(ECO_STAGE)_picture,flow/common/picture.tcl,)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_RESULTS).def IMAGE_FILE=$(abspath $@) \
	$(OPENROAD) flow/common/picture.tcl > $(LOG_DIR)/$(ECO_STAGE)_picture.log 2>&1
	@test -s $@ || (tail -30 $(LOG_DIR)/$(ECO_STAGE)_picture.log; echo "no picture written"; exit 1)

# The bumps over the ECO's grid, which sign-off compares with the base's list.
$(REPORTS_DIR)/$(ECO_STAGE)_power_sources.toml: $(ECO_RESULTS).odb $(call keyed,$(ECO_STAGE)_power_sources,scripts/power_sources.py \
  flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan_$(FLOORPLAN).mk,)
	python3 scripts/power_sources.py $(ECO_RESULTS).def --layer $(TOP_SUPPLY_LAYER) \
	--pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --net VDD $(BUMP_POWER_OFFSET) --net VSS $(BUMP_GROUND_OFFSET) \
	> $@.new || (rm -f $@.new; exit 1)
	mv $@.new $@

# The change alone: the signal nets of the rewired cluster, over the cells
# around it, for the release record.
ECO_PICTURE_CELLS = spare_11_*
ECO_PICTURE_AREA = 144 188 184 200
.PHONY: eco-picture
eco-picture: $(REPORTS_DIR)/$(ECO_STAGE)_change.png
$(REPORTS_DIR)/$(ECO_STAGE)_change.png: $(ECO_RESULTS).odb scripts/compare/eco_picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_RESULTS).def IMAGE_FILE=$(abspath $@) IMAGE_CELLS="$(ECO_PICTURE_CELLS)" \
	IMAGE_AREA="$(ECO_PICTURE_AREA)" $(OPENROAD) scripts/compare/eco_picture.tcl > $(LOG_DIR)/$(ECO_STAGE)_change_picture.log 2>&1
	@test -s $@ || (tail -30 $(LOG_DIR)/$(ECO_STAGE)_change_picture.log; echo "no picture written"; exit 1)
