# B-step: synthesis of the patched RTL and the layout edit, by tool
B0_SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT) $(abspath build/b0/synth) $(abspath build/b0/rtl) > build/b0/synth/synth.log 2>&1
B0_ECO_CMD = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)
