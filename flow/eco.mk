# B-step B0: the changes of eco/ built from the spare cells of the routed A0
# database, with only routing metal and vias changed

B0_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
B0_BUILD = $(B0_ROOT)/build/b0
B0_ECO = $(B0_BUILD)/eco
B0_PNR = $(B0_BUILD)/pnr
B0_RESULTS = $(B0_PNR)/results/asap7/uoc2/base
B0_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: b0-synth b0-plan b0-golden b0-layout b0-equiv b0-scan-shift b0

# A stage of B0 runs again only when the content of its inputs changes, so
# that a checkout laid anew with the same A0 database keeps its B0. The
# digest is written beside the stage's results once the stage has passed.
b0_digest = sha256sum $(1) | sha256sum | cut -c1-64
b0_unchanged = [ "$$(cat $(1) 2>/dev/null)" = "$$digest" ] && [ -f $(2) ]

B0_SCRIPTS = $(B0_ROOT)/scripts/eco_b0.py $(B0_ROOT)/scripts/eco_plan.py $(B0_ROOT)/scripts/netlist_graph.py
B0_PLAN_INPUTS = $(PNR_RESULTS)/6_final.v $(PNR_DIR)/final.def $(B0_SCRIPTS)
B0_GOLDEN_INPUTS = $(SYNTH_TARGET) $(B0_ECO)/cells.txt $(B0_SCRIPTS)
B0_LAYOUT_INPUTS = $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/5_route.sdc $(PNR_RESULTS)/6_1_fill.sdc \
  $(B0_ECO)/edits.tcl $(addprefix $(B0_ROOT)/flow/,eco.mk eco_b0.tcl route_layers.tcl route_config.mk config.mk final.tcl final_report.tcl) \
  $(B0_ROOT)/tools/eco.mk $(B0_ROOT)/constraints/uoc2_func.sdc

b0: b0-rtl b0-golden b0-layout

# the patched RTL, synthesized alone for the equivalence and the sign-off
b0-synth: b0-rtl
	mkdir -p $(B0_BUILD)/synth
	$(B0_SYNTH_CMD)

# spare cells and nets, found on A0's routed netlist
b0-plan: $(PNR_DIR)/final.def
	@mkdir -p $(B0_ECO); \
	digest=$$($(call b0_digest,$(B0_PLAN_INPUTS))); \
	if $(call b0_unchanged,$(B0_ECO)/plan.digest,$(B0_ECO)/edits.tcl); then echo "b0-plan: inputs unchanged"; exit 0; fi; \
	rm -f $(B0_ECO)/plan.digest; \
	python3 $(B0_ROOT)/scripts/eco_b0.py --netlist $(PNR_RESULTS)/6_final.v --def $(PNR_DIR)/final.def \
	  --libs $(B0_LIBS) --tcl $(B0_ECO)/edits.tcl --verilog $(B0_ECO)/planned.v --report $(B0_ECO)/plan.rpt \
	  --names $(B0_ECO)/names.txt --cells $(B0_ECO)/cells.txt && \
	cat $(B0_ECO)/plan.rpt && \
	echo $$digest > $(B0_ECO)/plan.digest

# the gate-level golden of B0: A0's synthesized netlist with the same cells,
# made anew under the spares' names, so that it keeps A0's choices where the
# RTL leaves a value open
b0-golden: b0-plan $(SYNTH_TARGET)
	@mkdir -p $(B0_BUILD)/golden; \
	digest=$$($(call b0_digest,$(B0_GOLDEN_INPUTS))); \
	if $(call b0_unchanged,$(B0_BUILD)/golden/golden.digest,$(B0_BUILD)/golden/uoc2.v); then echo "b0-golden: inputs unchanged"; exit 0; fi; \
	rm -f $(B0_BUILD)/golden/golden.digest; \
	python3 $(B0_ROOT)/scripts/eco_b0.py --netlist $(SYNTH_TARGET) --libs $(B0_LIBS) --create $(B0_ECO)/cells.txt \
	  --verilog $(B0_BUILD)/golden/uoc2.v --report $(B0_BUILD)/golden/plan.rpt && \
	echo $$digest > $(B0_BUILD)/golden/golden.digest

# the edits on A0's database, routed again, then the final report and GDS
b0-layout: b0-plan
	@mkdir -p $(B0_RESULTS) $(B0_PNR)/reports/asap7/uoc2/base $(B0_PNR)/logs/asap7/uoc2/base; \
	digest=$$($(call b0_digest,$(B0_LAYOUT_INPUTS))); \
	if $(call b0_unchanged,$(B0_BUILD)/layout.digest,$(B0_BUILD)/final.gds); then echo "b0-layout: inputs unchanged"; exit 0; fi; \
	rm -f $(B0_BUILD)/layout.digest; \
	cp $(PNR_RESULTS)/5_route.sdc $(PNR_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/ && \
	(cd $(B0_PNR) && ECO_IN=$(PNR_RESULTS)/6_final.odb ECO_EDITS=$(B0_ECO)/edits.tcl \
	  ECO_OUT=$(B0_RESULTS)/6_1_fill.odb ECO_OUT_DIR=$(B0_ECO) REPORTS_DIR=$(B0_PNR)/reports/asap7/uoc2/base \
	  UOC2_FLOW_DIR=$(B0_ROOT)/flow $(B0_ECO_CMD) $(B0_ROOT)/flow/eco_b0.tcl > $(B0_ECO)/eco.log 2>&1) && \
	$(ROUTE_MAKE) WORK_HOME=$(B0_PNR) UOC2_PNR_DIR=$(PNR_DIR) do-6_final.sdc do-6_report do-gds && \
	cp $(B0_RESULTS)/6_final.def $(B0_BUILD)/final.def && \
	cp $(B0_RESULTS)/6_final.gds $(B0_BUILD)/final.gds && \
	cp $(B0_RESULTS)/6_final.odb $(B0_BUILD)/final.odb && \
	grep "router violations\|nets to route" $(B0_ECO)/eco.log && \
	cat $(B0_PNR)/reports/asap7/uoc2/base/6_final_timing.rpt && \
	echo $$digest > $(B0_BUILD)/layout.digest

# the routed B0 netlist against the patched RTL
b0-equiv: b0-rtl
	$(B0_EQUIV_CMD)

# every scan chain of the B0 netlist shifts, with A0's stitch order
b0-scan-shift:
	SCAN_NETLIST=$(B0_RESULTS)/6_final.v SCAN_OUT=build/checks/scan_b0 bash tools/scan_shift.sh
