# FLAT TIMING AND CLOCK TARGETS
# Both read build/signoff/{dispatch_partition,chimbote_a2a}: run signoff on both levels first.
FLAT_BUILD ?= build/flat
FLAT_ARGS ?=
PYTHON ?= python3

NEIGHBOUR_RUN ?=

.PHONY: flat-timing clock-targets neighbour-hold

flat-timing:
	$(PYTHON) scripts/flat/flat.py timing --build $(FLAT_BUILD) $(FLAT_ARGS)

# Reuses the SS func session of flat-timing when none of its inputs has changed
clock-targets:
	$(PYTHON) scripts/flat/flat.py clocks --build $(FLAT_BUILD) $(FLAT_ARGS)

# Flat timing judges its own slack, so the section is written whatever its verdict. Name the runs
# that made build/signoff, such as NEIGHBOUR_RUN="runs P5 and T5".
neighbour-hold:
	-$(PYTHON) scripts/flat/flat.py timing --build $(FLAT_BUILD) $(FLAT_ARGS)
	$(PYTHON) scripts/flat/neighbour_table.py --build $(FLAT_BUILD) --run "$(NEIGHBOUR_RUN)"
