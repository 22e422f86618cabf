# Chimbote-A2A build, checks and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
MEMORY_MODELS := $(wildcard memories/*.sv)
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',').replace('+', '') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: all lint bench model ci signoff clean

# SIGNATURES
# A product depends on the committed files and make settings it reads through build/signatures/STAGE.sha256,
# their sha256 rewritten at parse time only when it changes, so the new dates of a fresh checkout rebuild nothing.
SIGNATURES := $(BUILD)/signatures
signature = $(or $(shell bash scripts/signature.sh $(SIGNATURES)/$(1).sha256 '$(3)' $(2)),$(error no signature for $(1)))

all: bench

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module chimbote_a2a $(RTL_FILES) $(MEMORY_MODELS)

$(BUILD)/bench/Vchimbote_a2a_tb: $(call signature,bench,$(RTL_FILES) $(BENCH_FILES) $(MEMORY_MODELS))
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module chimbote_a2a_tb \
	  --Mdir $(BUILD)/bench $(RTL_FILES) $(MEMORY_MODELS) $(BENCH_FILES) > $(BUILD)/bench/build.log 2>&1 || { tail -30 $(BUILD)/bench/build.log; exit 1; }

bench: $(BUILD)/bench/Vchimbote_a2a_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  $(BUILD)/bench/Vchimbote_a2a_tb $$args +period_ns=1.176 > $(BUILD)/bench/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BUILD)/bench/$$run.log | tail -1)" = "BENCH PASS" ]; then echo "pass $$run"; else echo "FAIL $$run"; failed=$$((failed+1)); fi; \
	done; \
	grep -h '^FIGURE' $(BUILD)/bench/*.log || true; \
	test $$failed -eq 0

# PHYSICAL FLOW
include flow/partition/partition.mk
include flow/top/top.mk

# OWN CHECKS
include scripts/checks_scan.mk
include scripts/checks_targets.mk
include scripts/checks_flat.mk
include scripts/checks_split.mk

# HAND-OFF VIEWS
include scripts/handoff.mk

# SIGN-OFF
# Rebuilds every level to GDS, runs the sign-off command at both levels and then the own checks.
signoff:
	bash scripts/signoff.sh

# REFERENCE MODEL
model:
	$(PYTHON) model/throughput.py

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/bench
