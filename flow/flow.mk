UOC2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_DIR ?= $(UOC2_ROOT)/build/pnr
PNR_NETLIST ?= $(UOC2_ROOT)/build/synth/uoc2.v
PNR_SDC ?= $(UOC2_ROOT)/constraints/uoc2_func.sdc
PNR_CONFIG = $(UOC2_ROOT)/flow/config.mk
PNR_RESULTS = $(PNR_DIR)/results/asap7/uoc2/base
PNR_THREADS = 8

# DONT_USE_CELLS goes on the command line, where the platform cannot
# overwrite it; DFFHQx4 has no scan twin
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_DIR) UOC2_PNR_DIR=$(PNR_DIR) \
  NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)'

PNR_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# odb to def, one stage at a time
define pnr-def
	cd $(PNR_DIR) && PNR_IN=$(PNR_RESULTS)/$(1).odb PNR_OUT=$(PNR_DIR)/$(2).def \
	  $(OPENROAD_EXE) -exit -no_init -threads $(PNR_THREADS) $(UOC2_ROOT)/flow/write_def.tcl \
	  > $(PNR_DIR)/logs/$(2)_def.log 2>&1
endef

.PHONY: pnr-floorplan pnr-place pnr-global-place pnr-repair pnr-detail-place pnr-clean

pnr-floorplan: $(PNR_DIR)/2_floorplan.def
pnr-global-place: $(PNR_DIR)/3_3_place_gp.def
pnr-repair: $(PNR_DIR)/3_4_place_resized.def
pnr-detail-place pnr-place: $(PNR_DIR)/3_place.def

$(PNR_DIR)/outline.mk: $(PNR_NETLIST) $(UOC2_ROOT)/flow/outline.py $(PNR_CONFIG)
	mkdir -p $(PNR_DIR)/logs
	python3 $(UOC2_ROOT)/flow/outline.py --netlist $(PNR_NETLIST) --lef $(PNR_LEFS) \
	  --utilization 62 --aspect 1.6 > $@.tmp
	mv $@.tmp $@
	cat $@

$(PNR_RESULTS)/1_synth.odb: $(PNR_DIR)/outline.mk $(PNR_NETLIST) $(PNR_SDC)
	mkdir -p $(PNR_RESULTS)
	cp -p $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp -p $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth

$(PNR_DIR)/2_floorplan.def: $(PNR_RESULTS)/1_synth.odb \
  $(addprefix $(UOC2_ROOT)/flow/,floorplan.tcl pdn.tcl scan_swap.tcl config.mk)
	$(ORFS_MAKE) do-floorplan
	$(call pnr-def,2_floorplan,2_floorplan)

$(PNR_DIR)/3_1_place_gp_skip_io.def: $(PNR_DIR)/2_floorplan.def \
  $(addprefix $(UOC2_ROOT)/flow/,place_skip_io.tcl spares.tcl scan_stitch.tcl pins.tcl)
	$(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(call pnr-def,3_2_place_iop,3_1_place_gp_skip_io)

$(PNR_DIR)/3_3_place_gp.def: $(PNR_DIR)/3_1_place_gp_skip_io.def
	$(ORFS_MAKE) do-3_3_place_gp
	$(call pnr-def,3_3_place_gp,3_3_place_gp)

$(PNR_DIR)/3_4_place_resized.def: $(PNR_DIR)/3_3_place_gp.def
	$(ORFS_MAKE) do-3_4_place_resized
	$(call pnr-def,3_4_place_resized,3_4_place_resized)

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_4_place_resized.def
	$(ORFS_MAKE) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call pnr-def,3_place,3_place)

pnr-clean:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/objects $(PNR_DIR)/reports \
	  $(PNR_DIR)/*.def $(PNR_DIR)/outline.mk

# floorplan and scan check
PNR_CHECK = python3 $(UOC2_ROOT)/scripts/check_floorplan.py --config $(PNR_CONFIG) \
  --pdn $(UOC2_ROOT)/flow/pdn.tcl --lef $(PNR_LEFS)

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(PNR_DIR)/3_place.def
	$(PNR_CHECK) --def $(PNR_DIR)/3_place.def --floorplan-def $(PNR_DIR)/2_floorplan.def

# a small layout with a plain flop, a pin on the wrong edge and no macros must fail
check-floorplan-bad:
	$(PNR_CHECK) --def $(UOC2_ROOT)/tests/cases/floorplan_bad.def; test $$? -eq 1

# slow-corner timing of the placed design, for records and the CI gate
PNR_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach m,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

.PHONY: pnr-timing
pnr-timing: $(PNR_DIR)/3_place.timing

$(PNR_DIR)/3_place.timing: $(PNR_DIR)/3_place.def $(UOC2_ROOT)/flow/report_timing.tcl
	cd $(PNR_DIR) && PNR_IN=$(PNR_RESULTS)/3_place.odb PNR_SDC=$(PNR_SDC) PNR_REPORT=$@ \
	  PNR_SLOW_LIBS="$(PNR_SLOW_LIBS)" $(OPENROAD_EXE) -exit -no_init -threads $(PNR_THREADS) \
	  $(UOC2_ROOT)/flow/report_timing.tcl > $(PNR_DIR)/logs/3_place_timing.log 2>&1
	cat $@
