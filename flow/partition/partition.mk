export FLOW_HOME ?= /opt/orfs/flow
PARTITION_BUILD = build/partition
PARTITION_DESIGN_JSON ?= designs/dispatch_partition.json
PARTITION_RTL = $(filter-out memories/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARTITION_DESIGN_JSON)))
PARTITION_SDC = constraints/dispatch_partition.func.sdc
PARTITION_SETTINGS = flow/partition/settings.tcl

# The platform sets DONT_USE_CELLS itself, so only make's command line can add DFFHQx4.
PARTITION_DONT_USE = $(shell sed -n 's/^set dont_use_cells {\(.*\)}/\1/p' $(PARTITION_SETTINGS))
PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/partition/config.mk \
  PARTITION_DESIGN_JSON=$(PARTITION_DESIGN_JSON) \
  WORK_HOME=$(PARTITION_BUILD) \
  RESULTS_DIR=$(PARTITION_BUILD)/synth \
  LOG_DIR=$(PARTITION_BUILD)/logs/synth \
  REPORTS_DIR=$(PARTITION_BUILD)/reports/synth \
  OBJECTS_DIR=$(PARTITION_BUILD)/objects \
  NUM_CORES=4 \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)'

PARTITION_OPENROAD = openroad -no_init -no_splash -exit -threads 8

# Runs one stage script and keeps its log and run time; a failed stage shows the end of its log
define partition_stage
	@mkdir -p $(PARTITION_BUILD)/logs
	/usr/bin/time -f '%e s' -o $(PARTITION_BUILD)/logs/$(1).time \
	  $(PARTITION_OPENROAD) flow/partition/$(1).tcl > $(PARTITION_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PARTITION_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: partition-synth partition-floorplan partition-place partition-picture partition-check partition-early \
  partition-cts partition-route partition-final partition-picture-routed

# SYNTHESIS
partition-synth: $(PARTITION_BUILD)/synth/1_synth.v

$(PARTITION_BUILD)/synth/1_synth.odb: $(call signature,partition_synth,$(PARTITION_RTL) $(PARTITION_DESIGN_JSON) \
  $(PARTITION_SDC) flow/partition/config.mk flow/common/synth_clock_gates.tcl,DONT_USE_CELLS=$(PARTITION_DONT_USE))
	@mkdir -p $(PARTITION_BUILD)/logs
	$(PARTITION_ORFS) clean_synth
	/usr/bin/time -f '%e s' -o $(PARTITION_BUILD)/logs/synth.time $(PARTITION_ORFS) synth

$(PARTITION_BUILD)/synth/1_synth.v: $(PARTITION_BUILD)/synth/1_synth.odb
	cp $(PARTITION_BUILD)/synth/1_2_yosys.v $@

# FLOORPLAN
partition-floorplan: $(PARTITION_BUILD)/2_5_scan.odb

$(PARTITION_BUILD)/2_1_floorplan.odb: $(PARTITION_BUILD)/synth/1_synth.odb \
  $(call signature,partition_floorplan,flow/partition/floorplan.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,floorplan)

$(PARTITION_BUILD)/2_2_pins.odb: $(PARTITION_BUILD)/2_1_floorplan.odb \
  $(call signature,partition_pins,flow/partition/pins.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,pins)

$(PARTITION_BUILD)/2_3_macros.odb: $(PARTITION_BUILD)/2_2_pins.odb \
  $(call signature,partition_macros,flow/partition/macros.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,macros)

$(PARTITION_BUILD)/2_4_power.odb: $(PARTITION_BUILD)/2_3_macros.odb \
  $(call signature,partition_power,flow/partition/power.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,power)

$(PARTITION_BUILD)/2_5_scan.odb: $(PARTITION_BUILD)/2_4_power.odb \
  $(call signature,partition_scan,flow/partition/scan_swap.tcl flow/common/scan_chains.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,scan_swap)

# PLACEMENT
partition-place: $(PARTITION_BUILD)/3_place.odb

$(PARTITION_BUILD)/3_place.odb: $(PARTITION_BUILD)/2_5_scan.odb \
  $(call signature,partition_place,flow/partition/place.tcl $(PARTITION_SDC) flow/common/scan_chains.tcl \
  flow/common/liberty.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,place)

# CLOCK TREE
partition-cts: $(PARTITION_BUILD)/4_cts.odb

$(PARTITION_BUILD)/4_cts.odb: $(PARTITION_BUILD)/3_place.odb \
  $(call signature,partition_cts,flow/partition/cts.tcl $(PARTITION_SDC) flow/common/liberty.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,cts)

# ROUTING
partition-route: $(PARTITION_BUILD)/5_3_eco.odb

$(PARTITION_BUILD)/5_1_grt.odb: $(PARTITION_BUILD)/4_cts.odb \
  $(call signature,partition_global_route,flow/partition/global_route.tcl $(PARTITION_SDC) flow/common/liberty.tcl \
  $(PARTITION_SETTINGS))
	$(call partition_stage,global_route)

$(PARTITION_BUILD)/5_2_route.odb: $(PARTITION_BUILD)/5_1_grt.odb \
  $(call signature,partition_detail_route,flow/partition/detail_route.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,detail_route)

# FILL, NETLIST, PARASITICS AND GDS
# The GDS is merged by the flow's own klayout step from the final DEF.
partition-final: $(PARTITION_BUILD)/final/6_final.gds $(PARTITION_BUILD)/synth/1_synth.v

# ECO
# Slew, setup and hold repair on the extracted parasitics of the routed partition. Extraction runs
# in a session of its own, and only the nets that the repair changes are routed again.
$(PARTITION_BUILD)/5_3_eco.odb: $(PARTITION_BUILD)/5_2_route.odb \
  $(call signature,partition_eco,flow/partition/eco.tcl flow/partition/eco_extract.tcl flow/partition/skew_trim.tcl $(PARTITION_SDC) \
  flow/common/liberty.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,eco_extract)
	$(call partition_stage,eco)

$(PARTITION_BUILD)/final/6_final.odb: $(PARTITION_BUILD)/5_3_eco.odb \
  $(call signature,partition_final,flow/partition/final.tcl flow/common/liberty.tcl $(PARTITION_SETTINGS))
	$(call partition_stage,final)

$(PARTITION_BUILD)/final/6_final.gds: $(PARTITION_BUILD)/final/6_final.odb \
  $(call signature,partition_gds,flow/partition/config.mk)
	$(PARTITION_ORFS) RESULTS_DIR=$(PARTITION_BUILD)/final LOG_DIR=$(PARTITION_BUILD)/logs \
	  do-gds > $(PARTITION_BUILD)/logs/gds.log 2>&1 || { tail -n 30 $(PARTITION_BUILD)/logs/gds.log; exit 1; }

partition-picture: $(PARTITION_BUILD)/images/place.png

$(PARTITION_BUILD)/images/place.png: $(PARTITION_BUILD)/3_place.odb \
  $(call signature,partition_picture,flow/common/snapshot.tcl)
	@mkdir -p $(dir $@)
	SNAPSHOT_ODB=$< SNAPSHOT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/common/snapshot.tcl > $(PARTITION_BUILD)/logs/picture.log 2>&1
	@test -s $@

# The routed picture in doc/images is a copy of this one
partition-picture-routed: $(PARTITION_BUILD)/images/routed.png

$(PARTITION_BUILD)/images/routed.png: $(PARTITION_BUILD)/final/6_final.odb \
  $(call signature,partition_picture_routed,flow/common/snapshot.tcl)
	@mkdir -p $(dir $@)
	SNAPSHOT_ODB=$< SNAPSHOT_PNG=$@ SNAPSHOT_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/common/snapshot.tcl > $(PARTITION_BUILD)/logs/picture_routed.log 2>&1
	@test -s $@

# CHECKS
partition-check: $(PARTITION_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $<

partition-early: $(PARTITION_BUILD)/3_place.odb
	signoff run signoff/dispatch_partition.toml --early $<
