# HAND-OFF VIEWS
# GDS, abstracts, timing models, netlists, parasitics, constraints and scan chains of both levels,
# with the H-tree script, its tap table and a manifest. The views are made from the final databases
# as they stand: nothing here rebuilds them, and a missing one stops the hand-off. The recipes
# write only in HANDOFF, so HANDOFF=/some/folder makes a trial hand-off beside the real one.
HANDOFF ?= $(BUILD)/handoff
# The partition's run, then the top's
HANDOFF_RUNS ?= P11 T21
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4

HANDOFF_PARTITION_FINAL ?= $(PARTITION_BUILD)/final
HANDOFF_TOP_FINAL ?= $(TOP_BUILD)/final
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_FINAL)/6_final.odb
HANDOFF_SOURCES ?= $(TOP_BUILD)/power_sources.toml
HANDOFF_INPUTS := $(addprefix $(HANDOFF_PARTITION_FINAL)/6_final.,gds v spef) \
                  $(addprefix $(HANDOFF_TOP_FINAL)/6_final.,odb gds v spef) $(HANDOFF_SOURCES) \
                  $(PARTITION_VIEWS)/dispatch_partition.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/dispatch_partition_$(corner).lib \
                    $(PARTITION_VIEWS)/clock_arrival_$(corner).txt)

HANDOFF_PARTITION := $(HANDOFF)/dispatch_partition
HANDOFF_TOP := $(HANDOFF)/chimbote_a2a
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_ENV := HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) HANDOFF_TOP_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(TOP_PLATFORM) \
               HANDOFF_PARTITION_VIEWS=$(PARTITION_VIEWS) HANDOFF_TOP_SDC=constraints/chimbote_a2a.func.sdc \
               HANDOFF_TOP_SPEF=$(HANDOFF_TOP_FINAL)/6_final.spef

.PHONY: handoff liberty-check

handoff:
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	@cmp -s $(HANDOFF_SOURCES) signoff/chimbote_a2a.sources.toml \
	  || { echo "$(HANDOFF_SOURCES) differs from the bump points of sign-off"; exit 1; }
	rm -rf $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF_LOGS) $(HANDOFF)/manifest.txt
	mkdir -p $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF_LOGS)
# partition
	cp $(HANDOFF_PARTITION_FINAL)/6_final.gds $(HANDOFF_PARTITION)/dispatch_partition.gds
	cp $(HANDOFF_PARTITION_FINAL)/6_final.v $(HANDOFF_PARTITION)/dispatch_partition.v
	cp $(PARTITION_VIEWS)/dispatch_partition.lef $(HANDOFF_PARTITION)/
	cp constraints/dispatch_partition.func.sdc constraints/dispatch_partition.shift.sdc $(HANDOFF_PARTITION)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PARTITION_VIEWS)/dispatch_partition_$$corner.lib $(HANDOFF_PARTITION)/ && \
	  cp $(PARTITION_VIEWS)/clock_arrival_$$corner.txt $(HANDOFF_PARTITION)/dispatch_partition_clock_arrival_$$corner.txt && \
	  cp $(HANDOFF_PARTITION_FINAL)/6_final.spef $(HANDOFF_PARTITION)/dispatch_partition_$$corner.spef || exit 1; \
	done
# top
	cp $(HANDOFF_TOP_FINAL)/6_final.gds $(HANDOFF_TOP)/chimbote_a2a.gds
	cp $(HANDOFF_TOP_FINAL)/6_final.v $(HANDOFF_TOP)/chimbote_a2a.v
	cp $(HANDOFF_SOURCES) $(HANDOFF_TOP)/chimbote_a2a_power_sources.toml
	cp constraints/chimbote_a2a.func.sdc constraints/chimbote_a2a.shift.sdc $(HANDOFF_TOP)/
	cp flow/top/clock_tree.tcl flow/top/trunk_split.tcl flow/top/tree_slew.tcl doc/tap_arrivals.rst $(HANDOFF_TOP)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_FINAL)/6_final.spef $(HANDOFF_TOP)/chimbote_a2a_$$corner.spef || exit 1; \
	done
	klayout -zz -rd assembled=$(HANDOFF_TOP_FINAL)/6_final.gds -rd partition=dispatch_partition \
	  -rd level=$(HANDOFF_TOP)/chimbote_a2a_top_level.gds -r flow/handoff/level_gds.py > $(HANDOFF_LOGS)/level_gds.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/level_gds.log; exit 1; }
# abstract and pins by edge
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
# timing models, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl > $(HANDOFF_LOGS)/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/liberty_$$corner.log; exit 1; }; \
	done
# scan chains
	$(PYTHON) flow/handoff/scan_description.py --top $(HANDOFF_TOP)/chimbote_a2a.v \
	  --partition $(HANDOFF_PARTITION)/dispatch_partition.v --out $(HANDOFF_TOP)/chimbote_a2a_scan_chains.txt \
	  > $(HANDOFF_LOGS)/scan_chains.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/scan_chains.log; exit 1; }
	$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --runs "$(HANDOFF_RUNS)"

# LIBERTY CHECK
# Times the top's data ports with each corner's view and with the flat netlists and parasitics of
# the hand-off. A view may be swapped in per corner, such as LIBERTY_CHECK_VIEW_SS=<the fast view>.
LIBERTY_CHECK_BUILD ?= $(BUILD)/liberty_check
LIBERTY_CHECK_CORNERS ?= SS TT FF
LIBERTY_CHECK_VIEW_SS ?= $(HANDOFF_TOP)/chimbote_a2a_slow.lib
LIBERTY_CHECK_VIEW_TT ?= $(HANDOFF_TOP)/chimbote_a2a_typical.lib
LIBERTY_CHECK_VIEW_FF ?= $(HANDOFF_TOP)/chimbote_a2a_fast.lib
liberty_check_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

liberty-check:
	@failed=0; \
	$(foreach corner,$(LIBERTY_CHECK_CORNERS), \
	  $(PYTHON) scripts/liberty_check/liberty_check.py --corner $(corner) --view $(LIBERTY_CHECK_VIEW_$(corner)) \
	    --top-netlist $(HANDOFF_TOP)/chimbote_a2a.v --partition-netlist $(HANDOFF_PARTITION)/dispatch_partition.v \
	    --top-spef $(HANDOFF_TOP)/chimbote_a2a_$(call liberty_check_name,$(corner)).spef \
	    --partition-spef $(HANDOFF_PARTITION)/dispatch_partition_$(call liberty_check_name,$(corner)).spef \
	    --build $(LIBERTY_CHECK_BUILD) --threads 4 || failed=1;) \
	test $$failed -eq 0
