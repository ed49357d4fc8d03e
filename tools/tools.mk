SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# every tool runs on a fixed thread count, so that runs repeat
TOOL_THREADS := 8

# synthesis
SYNTH_DIR := build/synth
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/uoc2.v
SYNTH_LOG := $(SYNTH_DIR)/synth.log
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) > $(SYNTH_LOG) 2>&1

# placement and routing, through the OpenROAD flow scripts
PNR_EXE := $(shell command -v $(PNR))
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) NUM_CORES=$(TOOL_THREADS)

# simulation
SIM_CMD = $(SIM) sim
SIM_VERILATE_CMD = $(SIM) verilate

# equivalence of the synthesized netlist and the RTL
EQUIV_DIR := build/eqcheck
EQUIV_CMD = python3 tools/eqcheck/prove.py --netlist $(SYNTH_NETLIST) --work $(EQUIV_DIR)

# equivalence of the routed netlist and the RTL
EQUIV_FINAL_DIR := build/eqcheck_final
EQUIV_FINAL_CMD = python3 tools/eqcheck/prove.py --netlist $(PNR_RESULTS)/6_final.v --work $(EQUIV_FINAL_DIR)
