BUILD ?= build

# SPLIT CHECK
# The unit bench of offset_request against the coalescing rule. SPLIT_REQUEST names the file
# that stands in for rtl/offset_request.sv, such as a copy from tests/cases.
SPLIT_BUILD ?= $(BUILD)/split_check
SPLIT_REQUEST ?= rtl/offset_request.sv
SPLIT_SOURCES := rtl/chimbote_pkg.sv $(SPLIT_REQUEST) tb/offset_request_split_tb.sv

.PHONY: split-check

$(SPLIT_BUILD)/Voffset_request_split_tb: $(call signature,split_check,$(SPLIT_SOURCES),SPLIT_REQUEST=$(SPLIT_REQUEST))
	@mkdir -p $(SPLIT_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module offset_request_split_tb \
	  --Mdir $(SPLIT_BUILD) $(SPLIT_SOURCES) > $(SPLIT_BUILD)/build.log 2>&1 || { tail -n 30 $(SPLIT_BUILD)/build.log; exit 1; }

# Verilator ends the log with its own lines, which start with a dash
split-check: $(SPLIT_BUILD)/Voffset_request_split_tb
	@$(SPLIT_BUILD)/Voffset_request_split_tb > $(SPLIT_BUILD)/run.log 2>&1; \
	last=$$(grep -v '^- ' $(SPLIT_BUILD)/run.log | tail -n 1); \
	grep -v '^- ' $(SPLIT_BUILD)/run.log | tail -n 2; \
	test "$$last" = "SPLIT CHECK PASS"
