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
  DONT_USE_CELLS='$(ROUTE_DONT_USE)'
ROUTE_REPORTS = $(PNR_DIR)/reports/asap7/uoc2/base

.PHONY: pnr-cts pnr-grt pnr-route pnr-final

pnr-cts: $(PNR_DIR)/4_cts.def
pnr-grt: $(PNR_DIR)/5_1_grt.def
pnr-route: $(PNR_DIR)/5_route.def
pnr-final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

# input stamps, as for placement
ROUTE_SETTINGS = $(PNR_CTS_TREE_ARGS) $(PNR_CTS_KEEP_ARGS) $(ROUTE_DONT_USE)
$(eval $(call pnr-stamp,cts,$(ROUTE_CONFIG) $(PNR_CONFIG) $(PNR_SDC) \
  $(addprefix $(UOC2_ROOT)/flow/,cts.tcl post_cts.tcl scan_order.tcl route_report.tcl),$(ROUTE_SETTINGS)))
$(eval $(call pnr-stamp,grt,$(addprefix $(UOC2_ROOT)/flow/,route_layers.tcl route_grt.tcl)))
$(eval $(call pnr-stamp,route,$(addprefix $(UOC2_ROOT)/flow/,route_drt.tcl route_repair.tcl)))
$(eval $(call pnr-stamp,final,$(addprefix $(UOC2_ROOT)/flow/,final.tcl final_report.tcl)))

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/3_place.def $(PNR_STAMPS)/cts
	$(ROUTE_MAKE) do-4_1_cts do-4_cts
	$(call pnr-def,4_cts,4_cts)

# the stage fails when global routing leaves any overflow, so detailed
# routing never starts on it
$(PNR_DIR)/5_1_grt.def: $(PNR_DIR)/4_cts.def $(PNR_STAMPS)/grt
	$(ROUTE_MAKE) do-5_1_grt
	$(call pnr-def,5_1_grt,5_1_grt)

$(PNR_DIR)/5_route.def: $(PNR_DIR)/5_1_grt.def $(PNR_STAMPS)/route
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call pnr-def,5_route,5_route)

# the merge takes the final stage's own DEF, written without routing
# obstructions
$(PNR_DIR)/final.def $(PNR_DIR)/final.gds &: $(PNR_DIR)/5_route.def $(PNR_STAMPS)/final
	$(ROUTE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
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
