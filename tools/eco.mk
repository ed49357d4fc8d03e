# B-step: synthesis of the patched RTL and the layout edit, by tool
B0_SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT) $(abspath build/b0/synth) $(abspath build/b0/rtl) > build/b0/synth/synth.log 2>&1
B0_ECO_CMD = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)

# B-step: equivalence of the edited layout's netlist (or of B0_NETLIST) and the patched RTL
B0_EQUIV_CMD = python3 tools/eqcheck/prove_b0.py --netlist $(or $(B0_NETLIST),$(B0_RESULTS)/6_final.v) \
  --names $(B0_ECO)/names.txt --rtl $(B0_BUILD)/rtl --a0-synth $(SYNTH_DIR) --work build/eq_b0
