# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty for each corner, routed netlist, parasitics
# and stand-alone constraints of each mode and corner, gathered into
# $(BUILD)/views/LEVEL, with the top's kept-box latency table. The check times
# each routed level with the handed-over constraints against sign-off's whole
# runs, and both Liberty models against their layouts.
VIEWS_MAKE = $(MAKE) --no-print-directory -f scripts/views/views.mk

.PHONY: views-check
views: tile-gds tile-abstract top-gds top-abstract
	$(VIEWS_MAKE) -j $(THREADS) views

views-check: views
	$(VIEWS_MAKE) views-check

# Each comparison once on a bad input, where it must fail.
.PHONY: views-bad
views-bad: views
	$(VIEWS_MAKE) bad
