# SIMULATOR
# Every run is four-state, with registers and memories starting unknown,
# except the module that sim_rtl_drawn names.
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1

# An RTL bench: file lists, model files whose modules are never tops, the
# bench's own files and its top.
sim_rtl = $(SIM) $(addprefix -f ,$(1)) $(addprefix -v ,$(2)) $(3) --top $(4)

# The same with every instance of module $(5) run in two states, starting
# from the simulator's random draw number $(6) instead of unknown values.
sim_rtl_drawn = $(call sim_rtl,$(1),$(2),$(3),$(4)) --two-state=random:$(6) --two-state-module $(5)

# A netlist bench: the kit's cell models without their timing, include
# folders, the netlist and bench files, and the top.
sim_netlist = $(SIM) -nospecify $(addprefix -v ,$(1)) $(addprefix -I ,$(2)) $(3) --top $(4)
