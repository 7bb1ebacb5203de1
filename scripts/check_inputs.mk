# LAST DATABASES
# TOP_LAST and TILE_LAST name the stage of each level's last database, which
# the own checks read, and BASE_BUILD the build folder that holds the stages
# before it.
BASE_LAST = 6_final
TOP_LAST ?= $(BASE_LAST)
TILE_LAST ?= $(BASE_LAST)
BASE_BUILD ?= $(BUILD)
level_last = $(if $(filter top,$(1)),$(TOP_LAST),$(TILE_LAST))

# Equivalence and scan simulation read the placed layout, which make test
# reaches before routing. A later last database has no placed stage of its
# own, so they read that one.
placed_or_last = $(if $(filter $(BASE_LAST),$(1)),3_3_place,$(1))
