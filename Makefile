# Ridgefield-UOC2 build: RTL checks, testbench, layout, sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS := $(wildcard rtl/macros/*.sv)

-include tools/tools.mk
-include tools/pnr.mk
-include tools/route_tools.mk
-include tools/views.mk
-include tools/eco.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/views.mk
-include flow/xor.mk
-include flow/eco.mk
include tests/checks.mk
-include eco/eco.mk

.PHONY: all lint test synth place route equiv equiv-final signoff signoff-ci early model ci ci-gate ci-gate-bad clean

all: place

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module uoc2 $(RTL_FILES) $(MACRO_MODELS) tb/cells/icg_model.sv

test:
	bash tb/run_bench.sh

# synthesis
SYNTH_TARGET := $(abspath $(SYNTH_NETLIST))

synth: $(SYNTH_TARGET)

$(SYNTH_TARGET): $(RTL_FILES) $(SYNTH_SCRIPT) constraints/uoc2_func.sdc
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD)

# placement and routing, through the flow's stage targets
place: pnr-place

route: pnr-final

# equivalence of the synthesized netlist and the RTL
equiv: $(SYNTH_TARGET)
	$(EQUIV_CMD)

equiv-final: $(PNR_DIR)/final.def
	$(EQUIV_FINAL_CMD)

# sign-off
signoff-ci:
	signoff run signoff/uoc2.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

early: $(PNR_DIR)/3_place.def
	signoff run signoff/uoc2.toml --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/early

# the whole sign-off of both steppings: the command on A0's layout, then on
# B0's, the project's own checks meanwhile, then one summary. The two runs go
# one after the other: side by side they needed more than the machine's 48 GB,
# and the kernel stopped one of them. A release passes SIGNOFF_ARGS=--release.
SIGNOFF_ARGS ?=
OWN_CHECKS := check-floorplan xcheck scan-shift pnr-clock-report equiv-final b0-equiv b0-scan-shift xor xor-bad

# every check runs even when another fails, and any failure fails the target
signoff: route
	mkdir -p $(BUILD)/signoff
	: > $(BUILD)/signoff/own.txt
	$(MAKE) b0; echo "b0-layout $$?" >> $(BUILD)/signoff/own.txt
	{ signoff run signoff/uoc2.toml --out $(BUILD)/signoff/uoc2 $(SIGNOFF_ARGS) > $(BUILD)/signoff/uoc2.log 2>&1; \
	  signoff run signoff/uoc2_b0.toml --out $(BUILD)/signoff/uoc2_b0 $(SIGNOFF_ARGS) > $(BUILD)/signoff/uoc2_b0.log 2>&1; } & \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target > $(BUILD)/signoff/$$target.log 2>&1; echo "$$target $$?" >> $(BUILD)/signoff/own.txt; \
	done; \
	wait
	tail -n 1 $(BUILD)/signoff/uoc2.log $(BUILD)/signoff/uoc2_b0.log
	python3 scripts/signoff_summary.py --run A0=$(BUILD)/signoff/uoc2/report.json \
	  --run B0=$(BUILD)/signoff/uoc2_b0/report.json --checks own=$(BUILD)/signoff/own.txt

# the router's report of the last stage that routed, the hold trim's where it rerouted
ci-gate: $(PNR_DIR)/3_place.timing $(PNR_DIR)/final.def
	python3 scripts/ci_gate.py --pending signoff/pending --timing $(PNR_DIR)/3_place.timing \
	  --final $(PNR_DIR)/reports/asap7/uoc2/base/6_final_timing.rpt \
	  --drc $(firstword $(wildcard $(PNR_DIR)/reports/asap7/uoc2/base/5_4_hold_drc.rpt) $(PNR_DIR)/reports/asap7/uoc2/base/5_route_drc.rpt)

model:
	$(MAKE) -C model

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIV_DIR) $(BUILD)/signoff $(BUILD)/tb

# a negative slack and unconstrained endpoints that no pending row lists must fail the gate
ci-gate-bad:
	python3 scripts/ci_gate.py --pending tests/cases/gate_empty.pending --timing tests/cases/gate_bad.timing \
	  --final tests/cases/gate_bad.final --drc tests/cases/gate_bad.drc; test $$? -eq 1

# the README's picture, drawn from the routed GDS
picture: $(PNR_DIR)/final.gds
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(PNR_DIR)/final.gds --out doc/images/routed.png --width 720
