# LAST DATABASES
# TOP_LAST and TILE_LAST name the stage of each level's last database, which
# the own checks read, and BASE_BUILD the base's build folder, which holds
# the stages before it. The ECO's settings are ECO_CHECK_SETTINGS
# (eco/eco.mk).
BASE_LAST = 6_final
TOP_LAST ?= $(BASE_LAST)
TILE_LAST ?= $(BASE_LAST)
BASE_BUILD ?= $(BUILD)
level_last = $(if $(filter top,$(1)),$(TOP_LAST),$(TILE_LAST))

# The base's equivalence and scan simulation read the placed layout, which
# make test reaches before routing. A later last database, such as the
# ECO's, has no placed stage of its own, so they read that one.
placed_or_last = $(if $(filter $(BASE_LAST),$(1)),3_3_place,$(1))

# SOURCES
# base reads the RTL and bench of the tree, eco the ECO's patched copies in
# its build folder (make eco-sources) in place of the files they replace.
SOURCES ?= base
include eco/eco.mk
# The include's first target is no check's goal.
.DEFAULT_GOAL :=

ifeq ($(SOURCES),base)
sources = $(1)
source_list = $(1)
else ifeq ($(SOURCES),eco)
sources = $(call eco_files,$(1))
source_list = $(ECO_BUILD)/$(1)

$(ECO_BUILD)/rtl/%:
	@echo "$@ is missing: FAIL, make eco-sources writes it"
	@exit 1

$(ECO_BUILD)/tb/%:
	@echo "$@ is missing: FAIL, make eco-sources writes it"
	@exit 1
else
$(error SOURCES is '$(SOURCES)', not base or eco)
endif
