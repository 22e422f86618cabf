# TARGETS NOT MEASURED BY SIGNOFF
TARGETS_BUILD ?= $(BUILD)/targets
TARGETS_PARTITION_DB ?= $(BUILD)/partition/final/6_final.odb
TARGETS_TOP_DB ?= $(BUILD)/top/final/6_final.odb
TARGETS_PARTITION_SPEF ?=
TARGETS_TOP_SPEF ?=
TARGETS_LIMITS ?= scripts/targets/limits.toml
TARGETS_BENCH ?= tb/chimbote_a2a_tb.sv
TARGETS_THREADS ?= 2
TARGETS_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
TARGETS_MACRO_MODELS := $(filter-out memories/ICGx1_ASAP7_75t_R.sv,$(wildcard memories/*.sv))
TARGETS_SIMULATION := $(TARGETS_BUILD)/simulation/Vactivity_window
TARGETS_SIMULATION_SOURCES := $(TARGETS_MACRO_MODELS) $(TARGETS_BENCH) scripts/targets/activity_window.sv

.PHONY: targets idle-power

targets:
	@failed=0; \
	python3 scripts/targets/utilization.py $(TARGETS_PARTITION_DB) --limits $(TARGETS_LIMITS) || failed=1; \
	python3 scripts/targets/channels.py $(TARGETS_TOP_DB) --limits $(TARGETS_LIMITS) || failed=1; \
	python3 scripts/targets/slvt_share.py $(TARGETS_PARTITION_DB) $(TARGETS_TOP_DB) --limits $(TARGETS_LIMITS) || failed=1; \
	python3 scripts/targets/hold_buffers.py $(TARGETS_PARTITION_DB) $(TARGETS_TOP_DB) --limits $(TARGETS_LIMITS) || failed=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory idle-power || failed=1; \
	test $$failed -eq 0

# GATE-LEVEL ACTIVITY
# Both levels' netlists run under the testbench, with zero-delay cell models made from Liberty.
# Synthesis names most cells and nets with a leading underscore, which Verilator traces only on
# request. The C++ is compiled without optimization, since -Os takes half an hour on it.
$(TARGETS_BUILD)/netlists/partition.v: $(TARGETS_PARTITION_DB) $(call signature,targets_netlist,scripts/targets/netlist.tcl)
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_FILE=$@ openroad -no_init -no_splash -exit scripts/targets/netlist.tcl > $@.log 2>&1

$(TARGETS_BUILD)/netlists/top.v: $(TARGETS_TOP_DB) $(call signature,targets_netlist,scripts/targets/netlist.tcl)
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_FILE=$@ openroad -no_init -no_splash -exit scripts/targets/netlist.tcl > $@.log 2>&1

$(TARGETS_BUILD)/netlists/cells.v: $(TARGETS_BUILD)/netlists/partition.v $(TARGETS_BUILD)/netlists/top.v \
  $(call signature,targets_cells,scripts/targets/cell_models.py)
	python3 scripts/targets/cell_models.py $@ $(filter %.v,$^)

$(TARGETS_SIMULATION): $(addprefix $(TARGETS_BUILD)/netlists/,cells.v partition.v top.v) \
  $(call signature,targets_simulation,$(TARGETS_SIMULATION_SOURCES))
	@mkdir -p $(dir $@)
	verilator --binary --timing --trace --trace-underscore -j $(TARGETS_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  -Wno-fatal -Wno-lint -Wno-style \
	  --top-module activity_window --Mdir $(dir $@) $(filter %.v,$^) $(TARGETS_SIMULATION_SOURCES) > $(dir $@)build.log 2>&1 \
	  || { tail -n 30 $(dir $@)build.log; exit 1; }

# The window of each run must close cleanly, with no bench error before it
define targets_window
	@mkdir -p $(dir $@)
	$(TARGETS_SIMULATION) +test=$(1) +period_ns=$(TARGETS_PERIOD_NS) +activity=$(1) +activity_file=$@ $(2) \
	  > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }
	@grep -q '^ACTIVITY window' $(basename $@).log && ! grep -q 'BENCH FAIL' $(basename $@).log \
	  || { echo "no clean $(1) window in $(basename $@).log"; rm -f $@; exit 1; }
endef

$(TARGETS_BUILD)/activity/workload.vcd: $(TARGETS_SIMULATION) \
  $(call signature,targets_workload,,TARGETS_PERIOD_NS=$(TARGETS_PERIOD_NS))
	$(call targets_window,workload,+activity_cycles=500)

$(TARGETS_BUILD)/activity/idle.vcd: $(TARGETS_SIMULATION) $(call signature,targets_idle,,TARGETS_PERIOD_NS=$(TARGETS_PERIOD_NS))
	$(call targets_window,idle,+activity_cycles=128 +settle_cycles=32)

# IDLE POWER
idle-power: $(TARGETS_BUILD)/activity/idle.vcd $(TARGETS_BUILD)/activity/workload.vcd
	python3 scripts/targets/idle_power.py $(TARGETS_PARTITION_DB) $(TARGETS_TOP_DB) \
	  --idle $(TARGETS_BUILD)/activity/idle.vcd --workload $(TARGETS_BUILD)/activity/workload.vcd \
	  --partition-spef "$(TARGETS_PARTITION_SPEF)" --top-spef "$(TARGETS_TOP_SPEF)" \
	  --build $(TARGETS_BUILD)/power --limits $(TARGETS_LIMITS)
