# Ridgefield-UOC2 build: RTL checks, testbench, layout, sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS := $(wildcard rtl/macros/*.sv)

-include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk

.PHONY: all lint test signoff-ci early check-floorplan model ci clean

all: place

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module uoc2 $(RTL_FILES) $(MACRO_MODELS) tb/cells/icg_model.sv

test:
	python3 tb/run_bench.py --threads 4

signoff-ci:
	signoff run signoff/uoc2.toml --only lock,design,bench,mutants

early: $(BUILD)/pnr/placed.def
	signoff run signoff/uoc2.toml --early $(BUILD)/pnr/placed.def

model:
	$(MAKE) -C model

ci: signoff-ci place early check-floorplan eqcheck

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/eqcheck $(BUILD)/signoff
