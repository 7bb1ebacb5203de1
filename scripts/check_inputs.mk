# LAST DATABASES
# TOP_LAST and TILE_LAST name the stage of each level's last database, which
# the own checks read, and BASE_BUILD the build folder that holds the stages
# before it.
BASE_LAST = 6_final
TOP_LAST ?= $(BASE_LAST)
TILE_LAST ?= $(BASE_LAST)
BASE_BUILD ?= $(BUILD)
level_last = $(if $(filter top,$(1)),$(TOP_LAST),$(TILE_LAST))

# Equivalence reads the last database. The scan simulation reads the placed
# layout in place of the routed one, and a later last database, which has no
# placed stage of its own, as it is.
placed_or_last = $(if $(filter $(BASE_LAST),$(1)),3_3_place,$(1))
