TOP_BUILD       := $(BUILD)/top
TOP_ORFS        := $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS     := $(TOP_ORFS)/results/asap7/chimbote_a2a/base
FLOW_HOME       ?= /opt/orfs/flow
TOP_PLATFORM    := $(FLOW_HOME)/platforms/asap7
TOP_SDC         ?= $(abspath constraints/chimbote_a2a.func.sdc)
# The views come from the routed partition with its extracted parasitics. CI, which stops at
# placement, takes them from the placed partition with PARTITION_SPEF empty.
PARTITION_DB    ?= $(BUILD)/partition/final/6_final.odb
PARTITION_SPEF  ?= $(BUILD)/partition/final/6_final.spef
PARTITION_SDC   ?= constraints/dispatch_partition.func.sdc
PARTITION_VIEWS ?= $(TOP_BUILD)/partition_views
PARTITION_LEF   ?= $(PARTITION_VIEWS)/dispatch_partition.lef
PARTITION_LIB   ?= $(PARTITION_VIEWS)/dispatch_partition_slow.lib
TOP_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ENV         := TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
                   PLATFORM_DIR=$(TOP_PLATFORM) THREADS=4
TOP_OPENROAD    := openroad -no_init -no_splash -exit -threads 8
TOP_ORFS_MAKE   = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS) \
                  NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ENV)

.PHONY: top-views top-synth top-floorplan top-place top-scan top-cts top-hold top-route top-gds top-final

# PARTITION VIEWS
$(PARTITION_VIEWS)/views.stamp: $(PARTITION_DB) $(PARTITION_SPEF) \
  $(call signature,top_views,$(PARTITION_SDC) flow/partition_views.tcl, \
  PARTITION_DB=$(PARTITION_DB) PARTITION_SPEF=$(PARTITION_SPEF))
	rm -rf $(PARTITION_VIEWS)/new
	mkdir -p $(PARTITION_VIEWS)/new
	for corner in lef slow fast typical; do \
	  PARTITION_DB=$(PARTITION_DB) PARTITION_SPEF=$(PARTITION_SPEF) PARTITION_SDC=$(PARTITION_SDC) VIEW_DIR=$(PARTITION_VIEWS)/new \
	    VIEW_CORNER=$$corner PLATFORM_DIR=$(TOP_PLATFORM) \
	    $(TOP_OPENROAD) flow/partition_views.tcl > $(PARTITION_VIEWS)/new/$$corner.log 2>&1 \
	    || { tail -20 $(PARTITION_VIEWS)/new/$$corner.log; exit 1; }; \
	done
	# A view that comes out the same keeps its date, so an ECO inside the partition that
	# leaves its pins alone does not take the top back to synthesis.
	for file in $(PARTITION_VIEWS)/new/*; do \
	  cmp -s $$file $(PARTITION_VIEWS)/$$(basename $$file) || mv $$file $(PARTITION_VIEWS)/; \
	done
	rm -rf $(PARTITION_VIEWS)/new
	touch $@

# The stamp carries the date of the last writing, so views that kept their
# own older date are not written again on every run.
$(PARTITION_LEF) $(PARTITION_LIB): $(PARTITION_VIEWS)/views.stamp ;

top-views: $(PARTITION_VIEWS)/views.stamp

# SYNTHESIS
$(TOP_BUILD)/synth/1_synth.v: $(PARTITION_LEF) \
  $(call signature,top_synth,$(RTL_FILES) design.json $(TOP_SDC) flow/top/config.mk flow/top/canonicalize.tcl, \
  DONT_USE_CELLS=$(TOP_DONT_USE))
	mkdir -p $(TOP_BUILD)/synth
	$(TOP_ORFS_MAKE) clean_synth > $(TOP_BUILD)/synth/make.log 2>&1
	$(TOP_ORFS_MAKE) synth >> $(TOP_BUILD)/synth/make.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/make.log; exit 1; }
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth/1_synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

top-synth: $(TOP_BUILD)/synth/1_synth.v

# FLOORPLAN, PINS, MACROS, POWER
# Each stage reads the database of the one before and writes its own, with its log beside it.
define top_stage
	@mkdir -p $(dir $@)
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/$(1).tcl > $(@:.odb=.log) 2>&1 || { tail -30 $(@:.odb=.log); exit 1; }
endef

$(TOP_BUILD)/floorplan/2_1_floorplan.odb: $(TOP_BUILD)/synth/1_synth.v \
  $(call signature,top_floorplan,flow/top/floorplan.tcl flow/top/common.tcl)
	$(call top_stage,floorplan)

$(TOP_BUILD)/floorplan/2_2_pins.odb: $(TOP_BUILD)/floorplan/2_1_floorplan.odb \
  $(call signature,top_pins,flow/top/pins.tcl flow/top/common.tcl)
	$(call top_stage,pins)

$(TOP_BUILD)/floorplan/2_3_macros.odb: $(TOP_BUILD)/floorplan/2_2_pins.odb \
  $(call signature,top_macros,flow/top/macros.tcl flow/top/common.tcl)
	$(call top_stage,macros)

# The bump points that sign-off reads are committed beside its configuration,
# and the stage stops when the floorplan has moved them.
$(TOP_BUILD)/floorplan/2_4_power.odb: $(TOP_BUILD)/floorplan/2_3_macros.odb \
  $(call signature,top_power,flow/top/power.tcl flow/top/common.tcl)
	$(call top_stage,power)
	@cmp -s $(TOP_BUILD)/power_sources.toml signoff/chimbote_a2a.sources.toml \
	  || { echo "the bump points moved: copy $(TOP_BUILD)/power_sources.toml to signoff/chimbote_a2a.sources.toml"; exit 1; }

top-floorplan: $(TOP_BUILD)/floorplan/2_4_power.odb

# PLACEMENT
$(TOP_BUILD)/place/3_place.odb: $(TOP_BUILD)/floorplan/2_4_power.odb $(PARTITION_LIB) \
  $(call signature,top_place,flow/top/place.tcl flow/top/spine_cuts.tcl flow/top/common.tcl $(TOP_SDC))
	$(call top_stage,place)

# PICTURE
$(TOP_BUILD)/place/3_place.png: $(TOP_BUILD)/place/3_place.odb \
  $(call signature,top_picture,flow/top/shapes.tcl flow/top/common.tcl flow/top/picture.py)
	$(TOP_OPENROAD) flow/top/shapes.tcl > $(TOP_BUILD)/place/shapes.log 2>&1 || { tail -30 $(TOP_BUILD)/place/shapes.log; exit 1; }
	klayout -zz -rd shapes=$(TOP_BUILD)/place/shapes.txt -rd png=$@ -r flow/top/picture.py

top-place: $(TOP_BUILD)/place/3_place.odb $(TOP_BUILD)/place/3_place.png

# OWN STAGES AFTER PLACEMENT
# Same as a floorplan stage, with the run name and the document that the
# clock tree stage writes its tap table into.
TOP_RUN      ?= T21
TOP_STEP_ENV := $(TOP_ENV) TOP_RUN=$(TOP_RUN) DOC_TAP_TABLE=doc/tap_arrivals.rst
define top_step
	@mkdir -p $(dir $@) $(TOP_BUILD)/reports
	$(TOP_STEP_ENV) $(TOP_OPENROAD) flow/top/$(1).tcl > $(@:.odb=.log) 2>&1 || { tail -30 $(@:.odb=.log); exit 1; }
endef

# SCAN
$(TOP_BUILD)/scan/4_1_scan.odb: $(TOP_BUILD)/place/3_place.odb $(PARTITION_LIB) \
  $(call signature,top_scan,flow/top/scan.tcl flow/top/common.tcl flow/top/libraries.tcl flow/common/scan_chains.tcl \
  $(TOP_SDC))
	$(call top_step,scan)

top-scan: $(TOP_BUILD)/scan/4_1_scan.odb

# CLOCK TREE
$(TOP_BUILD)/cts/4_2_cts.odb: $(TOP_BUILD)/scan/4_1_scan.odb $(PARTITION_LIB) \
  $(call signature,top_clock_tree,flow/top/clock_tree.tcl flow/top/common.tcl flow/top/libraries.tcl \
  flow/top/clock_figures.tcl flow/top/balance.tcl $(TOP_SDC))
	$(call top_step,clock_tree)

top-cts: $(TOP_BUILD)/cts/4_2_cts.odb

# HOLD
$(TOP_BUILD)/hold/4_3_hold.odb: $(TOP_BUILD)/cts/4_2_cts.odb \
  $(call signature,top_hold,flow/top/hold.tcl flow/top/common.tcl flow/top/libraries.tcl flow/top/clock_figures.tcl \
  flow/top/crossings.tcl $(TOP_SDC))
	$(call top_step,hold)

$(TOP_BUILD)/hold/4_4_neighbours.odb: $(TOP_BUILD)/hold/4_3_hold.odb \
  $(call signature,top_neighbours,flow/top/neighbours.tcl flow/top/common.tcl flow/top/libraries.tcl \
  flow/top/clock_figures.tcl flow/top/crossings.tcl $(TOP_SDC))
	$(call top_step,neighbours)

top-hold: $(TOP_BUILD)/hold/4_4_neighbours.odb

# ROUTING
# The tree's nets are routed first, on their own, and every later route goes round them.
$(TOP_BUILD)/route/4_5_clock_route.odb: $(TOP_BUILD)/hold/4_4_neighbours.odb \
  $(call signature,top_clock_route,flow/top/clock_route.tcl flow/top/common.tcl flow/top/libraries.tcl \
  flow/top/clock_figures.tcl $(TOP_SDC))
	$(call top_step,clock_route)

$(TOP_BUILD)/route/5_0_global_route.odb: $(TOP_BUILD)/route/4_5_clock_route.odb \
  $(call signature,top_global_route,flow/top/global_route.tcl flow/top/common.tcl flow/top/libraries.tcl \
  flow/top/clock_figures.tcl flow/top/crossings.tcl flow/top/balance.tcl $(TOP_SDC))
	$(call top_step,global_route)

$(TOP_BUILD)/route/5_1_global_route.odb: $(TOP_BUILD)/route/5_0_global_route.odb \
  $(call signature,top_route_repair,flow/top/route_repair.tcl flow/top/hold_endpoints.tcl flow/top/fixed_pins.tcl flow/top/common.tcl flow/top/libraries.tcl \
  flow/top/clock_figures.tcl flow/top/crossings.tcl flow/top/balance.tcl flow/top/spine_cuts.tcl $(TOP_SDC))
	$(call top_step,route_repair)

$(TOP_BUILD)/route/5_2_route.odb: $(TOP_BUILD)/route/5_1_global_route.odb \
  $(call signature,top_detail_route,flow/top/detail_route.tcl flow/top/common.tcl)
	$(call top_step,detail_route)

# ECO
# Slew, setup and hold repair on the extracted parasitics of the routed top;
# only the nets that it changes are routed again. The register groups are
# balanced on the same parasitics first. Each round starts from the final
# wires of the one before and mends what its route left. Arguments are the
# round's folder, its stage number, its input database and any settings of its own.
TOP_ECO_FILES := flow/top/eco.tcl flow/top/hold_endpoints.tcl flow/top/slew_split.tcl flow/top/fixed_pins.tcl flow/top/common.tcl \
  flow/top/libraries.tcl flow/top/clock_figures.tcl flow/top/balance.tcl flow/top/crossings.tcl flow/top/eco_extract.tcl \
  flow/top/eco_common.tcl flow/top/eco_balance.tcl flow/top/eco_route.tcl flow/top/tree_repair.tcl flow/top/tree_opens.py $(TOP_SDC)

top_eco_env = $(4) ECO_INPUT=$(3) ECO_SPEF=$(1)/eco_before.spef ECO_BALANCED=$(1)/$(2)_eco_balanced.odb ECO_PLACED=$(1)/$(2)_eco_placed.odb \
  ECO_ROUTED=$(1)/$(2)_eco_routed.odb ECO_OUTPUT=$(1)/$(2)_eco.odb $(TOP_STEP_ENV)

define top_eco_round
	@mkdir -p $(1) $(TOP_BUILD)/reports
	$(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/eco_extract.tcl > $(1)/$(2)_eco_extract.log 2>&1 \
	  || { tail -30 $(1)/$(2)_eco_extract.log; exit 1; }
	$(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/eco_balance.tcl > $(1)/$(2)_eco_balance.log 2>&1 \
	  || { tail -30 $(1)/$(2)_eco_balance.log; exit 1; }
	$(if $(5),$(call top_port_trim,$(1),$(2),$(3),$(4)),$(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/eco.tcl \
	  > $(1)/$(2)_eco.log 2>&1 || { tail -30 $(1)/$(2)_eco.log; exit 1; })
	# Only the changed nets are routed first. Where a kept wire leaves a pin without
	# an access point (DRT-1231), the wires around that pin are cleared and the route
	# runs again; after three such pins, every net outside the tree is routed again.
	blocked=''; for attempt in 1 2 3 4; do \
	  if ECO_ROUTE=changed BLOCKED_PINS="$$blocked" $(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/eco_route.tcl \
	      > $(1)/$(2)_eco_route_$$attempt.log 2>&1; then exit 0; fi; \
	  pin=$$(grep -o 'Pin .* does not have access point' $(1)/$(2)_eco_route_$$attempt.log | sed 's/^Pin //; s/ does not.*//'); \
	  [ -n "$$pin" ] || { tail -30 $(1)/$(2)_eco_route_$$attempt.log; exit 1; }; \
	  blocked="$$blocked $$pin"; \
	done; \
	ECO_ROUTE=all $(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/eco_route.tcl > $(1)/$(2)_eco_route_all.log 2>&1 \
	  || { tail -30 $(1)/$(2)_eco_route_all.log; exit 1; }
	# The tree nets that the route left open are routed again. A pin without an access
	# point stops that route too, and then loses its net's wire in the next session.
	blocked=''; for attempt in 1 2 3 4 5 6; do \
	  if BLOCKED_PINS="$$blocked" $(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/tree_repair.tcl \
	      > $(1)/$(2)_tree_repair_$$attempt.log 2>&1; then exit 0; fi; \
	  pin=$$(grep -o 'Pin .* does not have access point' $(1)/$(2)_tree_repair_$$attempt.log | sed 's/^Pin //; s/ does not.*//'); \
	  [ -n "$$pin" ] || { tail -30 $(1)/$(2)_tree_repair_$$attempt.log; exit 1; }; \
	  blocked="$$blocked $$pin"; \
	done; exit 1
endef

$(TOP_BUILD)/route/5_3_eco.odb: $(TOP_BUILD)/route/5_2_route.odb $(call signature,top_eco,$(TOP_ECO_FILES))
	$(call top_eco_round,$(TOP_BUILD)/route,5_3,$(TOP_BUILD)/route/5_2_route.odb)

$(TOP_BUILD)/eco2/5_4_eco.odb: $(TOP_BUILD)/route/5_3_eco.odb $(call signature,top_eco_second,$(TOP_ECO_FILES))
	$(call top_eco_round,$(TOP_BUILD)/eco2,5_4,$(TOP_BUILD)/route/5_3_eco.odb)

$(TOP_BUILD)/eco3/5_5_eco.odb: $(TOP_BUILD)/eco2/5_4_eco.odb $(call signature,top_eco_third,$(TOP_ECO_FILES))
	$(call top_eco_round,$(TOP_BUILD)/eco3,5_5,$(TOP_BUILD)/eco2/5_4_eco.odb)

# TRUNK REPEATER AND LAST ROUND
# Extraction reads the tree's wires at about 12 ohm/um whatever their width, so the
# trunk's one long segment gets a repeater at its middle (see trunk_split.tcl), and a fourth
# round repairs on the faster tree.
$(TOP_BUILD)/eco4/5_6_trunk.odb: $(TOP_BUILD)/eco3/5_5_eco.odb \
  $(call signature,top_trunk,flow/top/trunk_split.tcl flow/top/common.tcl flow/top/libraries.tcl flow/top/clock_figures.tcl \
  flow/top/crossings.tcl flow/top/eco_common.tcl flow/top/tree_opens.py $(TOP_SDC))
	@mkdir -p $(dir $@)
	TRUNK_INPUT=$< TRUNK_OUTPUT=$@ $(TOP_STEP_ENV) $(TOP_OPENROAD) flow/top/trunk_split.tcl > $(@:.odb=.log) 2>&1 \
	  || { tail -30 $(@:.odb=.log); exit 1; }

# After the repeater the groups keep their place against the taps, so this round
# repairs without a balance. With one, on run T11's first try, the fourth and fifth
# rounds moved two core groups by up to 110 ps and the hold repair took 561 cells.
$(TOP_BUILD)/eco4/5_7_eco.odb: $(TOP_BUILD)/eco4/5_6_trunk.odb $(call signature,top_eco_fourth,$(TOP_ECO_FILES))
	$(call top_eco_round,$(TOP_BUILD)/eco4,5_7,$(TOP_BUILD)/eco4/5_6_trunk.odb,ECO_BALANCE=0)

# A fifth round splits the nets whose extraction breaks the slew limit, and gives
# a partition pin fed by a top register 18 ps of hold margin in place of 5: the
# partition's timing view leaves out the derate on its internal clock and data
# paths, which flat timing of run T11 put at 11.8 to 13.0 ps on the register bus.
# The groups are balanced first. Without a balance, on the top built in one piece
# (run T13), the setup repair crashed on its first resize (signal 11 in the global
# router's callback of swapMaster), and with one it ran through.
TOP_ECO_FIFTH := ECO_BALANCE=1 ECO_SLEW_SPLIT=1 ECO_PARTITION_HOLD_MARGIN=18
$(TOP_BUILD)/eco5/5_8_eco.odb: $(TOP_BUILD)/eco4/5_7_eco.odb $(call signature,top_eco_fifth,$(TOP_ECO_FILES),$(TOP_ECO_FIFTH))
	$(call top_eco_round,$(TOP_BUILD)/eco5,5_8,$(TOP_BUILD)/eco4/5_7_eco.odb,$(TOP_ECO_FIFTH))

# ROOT GATE, TREE REPEATERS, TAP TRIM AND LAST ROUND
# The root gate takes its SLVT twin of the same footprint. A tree net that the fifth
# round's extraction still finds over the slew limit gets a repeater at its middle,
# and the earlier pair of the tree gets delay buffers that bring the taps together
# (see tree_slew.tcl). A sixth round balances every group to the taps' new mean and
# repairs as the fifth did.
$(TOP_BUILD)/eco6/5_9_tree.odb: $(TOP_BUILD)/eco5/5_8_eco.odb \
  $(call signature,top_tree_slew,flow/top/tree_slew.tcl flow/top/slew_split.tcl flow/top/common.tcl flow/top/libraries.tcl \
  flow/top/clock_figures.tcl flow/top/crossings.tcl flow/top/eco_common.tcl flow/top/tree_opens.py $(TOP_SDC))
	@mkdir -p $(dir $@)
	TREE_INPUT=$< TREE_OUTPUT=$@ TREE_SLEW_REPORT=$(TOP_BUILD)/eco5/eco_slew_after.rpt TREE_SPEF=$(TOP_BUILD)/eco5/eco_after.spef $(TOP_STEP_ENV) $(TOP_OPENROAD) \
	  flow/top/tree_slew.tcl > $(@:.odb=.log) 2>&1 || { tail -30 $(@:.odb=.log); exit 1; }

# The sixth round's balance may leave every group as it is, and its setup repair is then
# the first edit of the session (see eco.tcl).
TOP_ECO_SIXTH := ECO_BALANCE=1 ECO_SLEW_SPLIT=1 ECO_PARTITION_HOLD_MARGIN=18 ECO_ROUTER_INIT=1
$(TOP_BUILD)/eco6/5_10_eco.odb: $(TOP_BUILD)/eco6/5_9_tree.odb $(call signature,top_eco_sixth,$(TOP_ECO_FILES),$(TOP_ECO_SIXTH))
	$(call top_eco_round,$(TOP_BUILD)/eco6,5_10,$(TOP_BUILD)/eco6/5_9_tree.odb,$(TOP_ECO_SIXTH))

# PORT-PATH TRIM
# The seventh round repairs only the port paths, against the budgets that
# sign-off reads one corner at a time (see port_budgets.tcl). The reference
# registers come from a slow and a fast session, and the trim swaps hold and
# buffer cells on the paths under the setup target.
define top_port_trim
for corner in slow fast; do \
	  REFERENCE_CORNER=$$corner $(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/port_references.tcl \
	    > $(1)/$(2)_port_reference_$$corner.log 2>&1 || { tail -30 $(1)/$(2)_port_reference_$$corner.log; exit 1; }; \
	done
	$(call top_eco_env,$(1),$(2),$(3),$(4)) $(TOP_OPENROAD) flow/top/eco_ports.tcl > $(1)/$(2)_eco.log 2>&1 \
	  || { tail -30 $(1)/$(2)_eco.log; exit 1; }
endef

TOP_PORT_FILES := flow/top/eco_ports.tcl flow/top/port_references.tcl flow/top/port_budgets.tcl $(TOP_ECO_FILES)
$(TOP_BUILD)/eco7/5_11_eco.odb: $(TOP_BUILD)/eco6/5_10_eco.odb $(call signature,top_port_trim,$(TOP_PORT_FILES))
	$(call top_eco_round,$(TOP_BUILD)/eco7,5_11,$(TOP_BUILD)/eco6/5_10_eco.odb,ECO_BALANCE=0,port)

top-route: $(TOP_BUILD)/eco7/5_11_eco.odb

# FINAL DATABASE, VIEWS AND PICTURE
$(TOP_BUILD)/final/6_final.odb: $(TOP_BUILD)/eco7/5_11_eco.odb \
  $(call signature,top_final,flow/top/final.tcl flow/top/common.tcl flow/top/libraries.tcl flow/top/clock_figures.tcl \
  $(TOP_SDC))
	$(call top_step,final)

# The picture is drawn from the assembled GDS, since OpenROAD's offscreen view of
# the whole die showed only the instance outlines.
$(TOP_BUILD)/final/6_final.png: $(TOP_BUILD)/final/6_final.gds $(call signature,top_final_picture,flow/top/gds_picture.py)
	klayout -zz -rd gds=$(abspath $<) -rd png=$(abspath $@) -r flow/top/gds_picture.py > $(TOP_BUILD)/final/picture.log 2>&1
	@test -s $@ || { tail -20 $(TOP_BUILD)/final/picture.log; exit 1; }

# ASSEMBLED GDS
# The partitions' GDS is merged in as a macro's, beside the kit's cells. The
# layer file names its LEFs relative to the DEF's folder, so it is made
# there; a DEF streamed with a layer file from elsewhere loses its vias.
PARTITION_GDS ?= $(BUILD)/partition/final/6_final.gds
TOP_CELL_GDS  := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS  := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef $(abspath $(PARTITION_LEF))

$(TOP_BUILD)/final/klayout.lyt: $(TOP_BUILD)/final/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TOP_GDS_LEFS) --reference-dir $(abspath $(TOP_BUILD)/final)

$(TOP_BUILD)/final/6_final.gds: $(TOP_BUILD)/final/6_final.odb $(TOP_BUILD)/final/klayout.lyt $(PARTITION_GDS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=chimbote_a2a \
	  -rd in_def=$(abspath $(TOP_BUILD)/final/6_final.def) -rd in_files="$(TOP_CELL_GDS) $(abspath $(PARTITION_GDS))" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TOP_BUILD)/final/klayout.lyt) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final/gds.log; rm -f $@; exit 1; }

top-gds: $(TOP_BUILD)/final/6_final.gds

# TAP TABLE AT SS, TT AND FF
$(TOP_BUILD)/reports/tap_arrivals_routed.txt: $(TOP_BUILD)/final/6_final.odb \
  $(call signature,top_tap_table,flow/top/tap_table.tcl flow/top/common.tcl flow/top/libraries.tcl flow/top/clock_figures.tcl $(TOP_SDC))
	$(TOP_STEP_ENV) $(TOP_OPENROAD) flow/top/tap_table.tcl > $(TOP_BUILD)/reports/tap_table.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/reports/tap_table.log; exit 1; }

top-final: $(TOP_BUILD)/final/6_final.odb $(TOP_BUILD)/final/6_final.png $(TOP_BUILD)/final/6_final.gds \
  $(TOP_BUILD)/reports/tap_arrivals_routed.txt

# FINAL TIMING, ONE CORNER A SESSION
$(TOP_BUILD)/final/timing.txt: $(TOP_BUILD)/final/6_final.odb \
  $(call signature,top_final_timing,flow/top/final_timing.tcl flow/top/common.tcl flow/top/libraries.tcl $(TOP_SDC))
	for corner in slow fast; do \
	  TIMING_CORNER=$$corner $(TOP_STEP_ENV) $(TOP_OPENROAD) flow/top/final_timing.tcl > $(TOP_BUILD)/final/timing_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/final/timing_$$corner.log; exit 1; }; \
	done
	grep -h -A3 '^corner' $(TOP_BUILD)/final/timing_slow.log $(TOP_BUILD)/final/timing_fast.log > $@

top-final: $(TOP_BUILD)/final/timing.txt
