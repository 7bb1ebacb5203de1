# LAST DATABASES
# TOP_LAST and TILE_LAST name the stage of each level's last database, which
# the own checks read, and BASE_BUILD the build folder that holds the stages
# before it.
BASE_LAST = 6_final
TOP_LAST ?= $(BASE_LAST)
TILE_LAST ?= $(BASE_LAST)
BASE_BUILD ?= $(BUILD)
level_last = $(if $(filter top,$(1)),$(TOP_LAST),$(TILE_LAST))

# The checks of a layout read that database. Equivalence and the scan
# simulation write their netlists from its DEF, so they start after routing.
