ROUTE_CONFIG = $(UOC2_ROOT)/flow/route_config.mk

# hold cells
# From the tree on, the HB delay cells are free, so that hold repair pads a
# path with one cell where it took three or four BUFx2. The patterns bar
# every other cell of the barred sizes, as in placement, because dont-use
# patterns take no character classes.
ROUTE_DONT_USE = $(filter-out *xp*_ASAP7*,$(PNR_DONT_USE)) \
  $(foreach letter,A B C D E F G I J K L M N O P Q R S T U V W X Y Z HA,$(letter)*xp*_ASAP7*)

ROUTE_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(ROUTE_CONFIG) UOC2_ROUTE_SDC=$(PNR_SDC) \
  UOC2_CTS_TREE_ARGS='$(PNR_CTS_TREE_ARGS)' CTS_ARGS='$(PNR_CTS_KEEP_ARGS)' \
  UOC2_HOLD_REPAIR_ARGS='$(PNR_HOLD_REPAIR_ARGS)' DONT_USE_CELLS='$(ROUTE_DONT_USE)'
ROUTE_REPORTS = $(PNR_DIR)/reports/asap7/uoc2/base

# hold margins by stage (ps)
# The tree stage repairs to the full margin on placement estimates. The
# global route stage repairs only ends that miss by more than 1 ps, because
# a repair at 0 or above also pads ends that already meet. The hold trim
# stage then sets the margin on the extracted layout.
CTS_HOLD_MARGIN = 10
GRT_HOLD_MARGIN = -1

.PHONY: pnr-cts pnr-grt pnr-route pnr-hold pnr-final route-open-bad

pnr-cts: $(PNR_DIR)/4_cts.def
pnr-grt: $(PNR_DIR)/5_1_grt.def
pnr-route: $(PNR_DIR)/5_route.def
pnr-hold: $(PNR_DIR)/5_4_hold.def
pnr-final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

# input stamps, as for placement
ROUTE_SETTINGS = $(PNR_CTS_TREE_ARGS) $(PNR_CTS_KEEP_ARGS) $(ROUTE_DONT_USE) $(CTS_HOLD_MARGIN)
$(eval $(call pnr-stamp,cts,$(ROUTE_CONFIG) $(PNR_CONFIG) $(PNR_SDC) \
  $(addprefix $(UOC2_ROOT)/flow/,cts.tcl post_cts.tcl scan_order.tcl route_report.tcl),$(ROUTE_SETTINGS)))
$(eval $(call pnr-stamp,grt,$(addprefix $(UOC2_ROOT)/flow/,route_grt_pre.tcl route_layers.tcl route_grt.tcl),$(GRT_HOLD_MARGIN)))
$(eval $(call pnr-stamp,route,$(addprefix $(UOC2_ROOT)/flow/,route_drt.tcl route_repair.tcl)))
$(eval $(call pnr-stamp,hold,$(addprefix $(UOC2_ROOT)/flow/,hold_trim.tcl clock_slew.tcl check_routed.tcl),$(HOLD_TRIM_SETTINGS)))
$(eval $(call pnr-stamp,final,$(addprefix $(UOC2_ROOT)/flow/,final.tcl final_report.tcl)))

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/3_place.def $(PNR_STAMPS)/cts
	$(ROUTE_MAKE) HOLD_SLACK_MARGIN=$(CTS_HOLD_MARGIN) do-4_1_cts do-4_cts
	$(call pnr-def,4_cts,4_cts)

# the stage fails when global routing leaves any overflow, so detailed
# routing never starts on it
$(PNR_DIR)/5_1_grt.def: $(PNR_DIR)/4_cts.def $(PNR_STAMPS)/grt
	$(ROUTE_MAKE) HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) do-5_1_grt
	$(call pnr-def,5_1_grt,5_1_grt)

$(PNR_DIR)/5_route.def: $(PNR_DIR)/5_1_grt.def $(PNR_STAMPS)/route
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call pnr-def,5_route,5_route)

# hold trim
# Hold is repaired on estimates before routing, so the routed design is
# extracted and the hold buffers that its slack does not need are taken out.
# Ends still short then get buffers on the extracted wires. Its settings:
# the guard under the margin when a buffer goes (ps), the setup slack that
# a string's driver must keep (ps), and the rounds of removal.
HOLD_TRIM_GUARD = 4
HOLD_TRIM_SETUP_FLOOR = 20
HOLD_TRIM_ROUNDS = 2

# Before the trim, clock pins whose slew at the slow corner exceeds the
# bound (ps) get a buffer of their own.
CLOCK_SLEW_BOUND = 60
CLOCK_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
HOLD_TRIM_SETTINGS = $(HOLD_TRIM_GUARD) $(HOLD_TRIM_SETUP_FLOOR) $(HOLD_TRIM_ROUNDS) $(PNR_HOLD_REPAIR_ARGS) \
  $(CLOCK_SLEW_BOUND) $(CLOCK_SLEW_BUFFER)

$(PNR_DIR)/5_4_hold.def: $(PNR_DIR)/5_route.def $(PNR_STAMPS)/hold
	rm -f $(ROUTE_REPORTS)/5_4_hold_drc.rpt
	$(ROUTE_MAKE) run RUN_SCRIPT=$(UOC2_ROOT)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_4_hold \
	  HOLD_TRIM_GUARD=$(HOLD_TRIM_GUARD) HOLD_TRIM_SETUP_FLOOR=$(HOLD_TRIM_SETUP_FLOOR) \
	  HOLD_TRIM_ROUNDS=$(HOLD_TRIM_ROUNDS) CLOCK_SLEW_BOUND=$(CLOCK_SLEW_BOUND) \
	  CLOCK_SLEW_BUFFER=$(CLOCK_SLEW_BUFFER) > /dev/null
	$(call pnr-def,5_4_hold,5_4_hold)

# The final stage takes the hold stage's database as it stands, which is
# what the flow's fill step does with metal fill off. The merge takes the
# final stage's own DEF, written without routing obstructions.
$(PNR_DIR)/final.def $(PNR_DIR)/final.gds &: $(PNR_DIR)/5_4_hold.def $(PNR_STAMPS)/final
	cp $(PNR_RESULTS)/5_4_hold.odb $(PNR_RESULTS)/6_1_fill.odb
	cp $(PNR_RESULTS)/5_route.sdc $(PNR_RESULTS)/6_1_fill.sdc
	$(ROUTE_MAKE) do-6_final.sdc do-6_report do-gds
	cp $(PNR_RESULTS)/6_final.def $(PNR_DIR)/final.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final.gds

# clock skew and insertion delay, one corner a session
PNR_FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) \
  $(foreach m,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
CLOCK_STAGE ?= 6_final
CLOCK_PORT_LIMIT ?= 30
CLOCK_MACRO_LIMIT ?= 30

# $(7) is the exit status that the check must end with, 3 for a missed limit
define clock-report
	mkdir -p $(dir $(5)) && cd $(PNR_DIR) && CLOCK_IN=$(1) CLOCK_LIBS="$(3)" CLOCK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PNR_LEFS)" \
	  CLOCK_SDC=$(6) CLOCK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl CLOCK_SPEF=$(4) \
	  CLOCK_CORNER=$(2) CLOCK_REPORT=$(5) CLOCK_PORT_LIMIT=$(CLOCK_PORT_LIMIT) \
	  CLOCK_MACRO_LIMIT=$(CLOCK_MACRO_LIMIT) $(OPENROAD_EXE) -exit -no_init -threads $(PNR_THREADS) \
	  $(UOC2_ROOT)/flow/clock_report.tcl > $(5).log 2>&1; \
	  status=$$?; cat $(5); test $$status -eq $(7)
endef

CLOCK_SPEF = $(if $(filter 6_final,$(CLOCK_STAGE)),$(PNR_RESULTS)/6_final.spef)

.PHONY: pnr-clock-report pnr-clock-report-bad

pnr-clock-report:
	$(call clock-report,$(PNR_RESULTS)/$(CLOCK_STAGE).odb,slow,$(PNR_SLOW_LIBS),$(CLOCK_SPEF),$(ROUTE_REPORTS)/clock_$(CLOCK_STAGE)_slow.rpt,$(PNR_SDC),0)
	$(call clock-report,$(PNR_RESULTS)/$(CLOCK_STAGE).odb,fast,$(PNR_FAST_LIBS),$(CLOCK_SPEF),$(ROUTE_REPORTS)/clock_$(CLOCK_STAGE)_fast.rpt,$(PNR_SDC),0)

# two registers clocked 90 ps late, on a port path, must fail the limit
pnr-clock-report-bad:
	$(call clock-report,$(UOC2_ROOT)/tests/cases/clock_skewed.def,slow,$(PNR_SLOW_LIBS),,$(PNR_DIR)/clock_bad/clock_skewed.rpt,$(UOC2_ROOT)/tests/cases/clock_skewed.sdc,3)

# the routed-net check that ends the hold trim must fail on a net left open
route-open-bad: $(PNR_DIR)/final.def
	! $(ROUTE_MAKE) run RUN_SCRIPT=$(UOC2_ROOT)/tests/route/open_net.tcl RUN_LOG_NAME_STEM=route_open_bad \
	  > $(PNR_DIR)/route_open_bad.out 2>&1
	grep "routed-net check failed as it must" $(PNR_DIR)/route_open_bad.out
