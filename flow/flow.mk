UOC2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_DIR ?= $(UOC2_ROOT)/build/pnr
PNR_NETLIST ?= $(UOC2_ROOT)/build/synth/uoc2.v
PNR_SDC ?= $(UOC2_ROOT)/constraints/uoc2_func.sdc
PNR_CONFIG = $(UOC2_ROOT)/flow/config.mk
PNR_RESULTS = $(PNR_DIR)/results/asap7/uoc2/base
PNR_THREADS = 8

# DONT_USE_CELLS goes on the command line, where the platform cannot
# overwrite it; DFFHQx4 has no scan twin. RVT stays loaded for the inverters
# and buffers that synthesis chose, but repair may not pick it, because
# timing-driven placement otherwise moved some 48,000 LVT gates to RVT.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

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

# input stamps
# A stage waits on a stamp that holds a hash of its inputs and settings,
# not on the inputs' dates. The stamp is written anew only when the hash
# changes, so a fresh checkout, whose files all carry new dates, rebuilds only
# what has changed. A third argument adds settings of the stage's own.
PNR_STAMPS = $(PNR_DIR)/stamps
PNR_SETTINGS = $(PNR_DONT_USE) $(PNR_THREADS)

define pnr-stamp
$(PNR_STAMPS)/$(1): $(2) pnr-always
	@mkdir -p $(PNR_STAMPS)
	@set -o pipefail; { echo '$(PNR_SETTINGS) $(3)'; cat $(2) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: pnr-always
$(eval $(call pnr-stamp,outline,$(PNR_NETLIST) $(UOC2_ROOT)/flow/outline.py))
$(eval $(call pnr-stamp,synth,$(PNR_NETLIST) $(PNR_SDC)))
$(eval $(call pnr-stamp,floorplan,$(addprefix $(UOC2_ROOT)/flow/,config.mk floorplan.tcl pdn.tcl scan_swap.tcl)))
$(eval $(call pnr-stamp,place,$(addprefix $(UOC2_ROOT)/flow/,pins.tcl place_skip_io.tcl place_ports.tcl spares.tcl scan_stitch.tcl)))
$(eval $(call pnr-stamp,repair,$(UOC2_ROOT)/flow/repair_place.tcl))
$(eval $(call pnr-stamp,timing,$(PNR_SDC) $(UOC2_ROOT)/flow/report_timing.tcl))
$(eval $(call pnr-stamp,picture,$(UOC2_ROOT)/flow/picture.tcl))

# stages
.PHONY: pnr-floorplan pnr-place pnr-global-place pnr-repair pnr-detail-place pnr-picture pnr-clean

pnr-floorplan: $(PNR_DIR)/2_floorplan.def
pnr-global-place: $(PNR_DIR)/3_3_place_gp.def
pnr-repair: $(PNR_DIR)/3_4_place_resized.def
pnr-detail-place pnr-place: $(PNR_DIR)/3_place.def $(PNR_DIR)/placed.png
pnr-picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/outline.mk: $(PNR_STAMPS)/outline
	mkdir -p $(PNR_DIR)/logs
	python3 $(UOC2_ROOT)/flow/outline.py --netlist $(PNR_NETLIST) --lef $(PNR_LEFS) \
	  --utilization 62 --aspect 1.6 > $@.tmp
	mv $@.tmp $@
	cat $@

$(PNR_RESULTS)/1_synth.odb: $(PNR_DIR)/outline.mk $(PNR_STAMPS)/synth
	mkdir -p $(PNR_RESULTS)
	cp -p $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp -p $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth

$(PNR_DIR)/2_floorplan.def: $(PNR_RESULTS)/1_synth.odb $(PNR_STAMPS)/floorplan
	$(ORFS_MAKE) do-floorplan
	$(call pnr-def,2_floorplan,2_floorplan)

$(PNR_DIR)/3_1_place_gp_skip_io.def: $(PNR_DIR)/2_floorplan.def $(PNR_STAMPS)/place
	$(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(call pnr-def,3_2_place_iop,3_1_place_gp_skip_io)

$(PNR_DIR)/3_3_place_gp.def: $(PNR_DIR)/3_1_place_gp_skip_io.def
	$(ORFS_MAKE) do-3_3_place_gp
	$(call pnr-def,3_3_place_gp,3_3_place_gp)

$(PNR_DIR)/3_4_place_resized.def: $(PNR_DIR)/3_3_place_gp.def $(PNR_STAMPS)/repair
	$(ORFS_MAKE) do-3_4_place_resized
	$(call pnr-def,3_4_place_resized,3_4_place_resized)

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_4_place_resized.def
	$(ORFS_MAKE) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call pnr-def,3_place,3_place)

# layout picture
# The router draws no pictures, so OpenROAD itself renders the placed DEF.
PNR_PICTURE_EXE ?= openroad

$(PNR_DIR)/placed.png: $(PNR_DIR)/3_place.def $(PNR_STAMPS)/picture
	cd $(PNR_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" \
	  PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_OUT=$@ \
	  $(PNR_PICTURE_EXE) -exit -no_init $(UOC2_ROOT)/flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

pnr-clean:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/objects $(PNR_DIR)/reports \
	  $(PNR_DIR)/stamps $(PNR_DIR)/*.def $(PNR_DIR)/outline.mk $(PNR_DIR)/placed.png \
	  $(PNR_DIR)/3_place.timing*

# floorplan and scan check
PNR_CHECK = python3 $(UOC2_ROOT)/scripts/check_floorplan.py --config $(PNR_CONFIG) \
  --pdn $(UOC2_ROOT)/flow/pdn.tcl --lef $(PNR_LEFS)

.PHONY: check-floorplan check-floorplan-bad check-floorplan-macros-bad

check-floorplan: $(PNR_DIR)/3_place.def
	$(PNR_CHECK) --def $(PNR_DIR)/3_place.def --floorplan-def $(PNR_DIR)/2_floorplan.def

# a small layout with a plain flop, a pin on the wrong edge, no macros, too
# much SLVT and a barred cell must fail
check-floorplan-bad:
	$(PNR_CHECK) --def $(UOC2_ROOT)/tests/cases/floorplan_bad.def; test $$? -eq 1

# bank-1 tag macro 24 nm off the M4 tracks, and a data pair 20 nm apart
check-floorplan-macros-bad:
	$(PNR_CHECK) --def $(UOC2_ROOT)/tests/cases/floorplan_macros_bad.def > $(PNR_DIR)/macros_bad.log; \
	  status=$$?; cat $(PNR_DIR)/macros_bad.log; test $$status -eq 1 && \
	  grep -q "^FAIL macro tracks: 1 macros" $(PNR_DIR)/macros_bad.log && \
	  grep -q "^FAIL macro gaps: 1 macro pairs" $(PNR_DIR)/macros_bad.log

# slow-corner timing of the placed design, for records and the CI gate
PNR_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach m,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

.PHONY: pnr-timing
pnr-timing: $(PNR_DIR)/3_place.timing

$(PNR_DIR)/3_place.timing: $(PNR_DIR)/3_place.def $(PNR_STAMPS)/timing
	cd $(PNR_DIR) && PNR_IN=$(PNR_RESULTS)/3_place.odb PNR_SDC=$(PNR_SDC) PNR_REPORT=$@ \
	  PNR_SLOW_LIBS="$(PNR_SLOW_LIBS)" $(OPENROAD_EXE) -exit -no_init -threads $(PNR_THREADS) \
	  $(UOC2_ROOT)/flow/report_timing.tcl > $(PNR_DIR)/logs/3_place_timing.log 2>&1
	cat $@ $@.units
