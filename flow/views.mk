VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR = $(VIEWS_ROOT)/build/views
VIEWS_A0_DB ?= $(VIEWS_ROOT)/build/pnr/results/asap7/uoc2/base/6_final.odb
VIEWS_A0_GDS ?= $(VIEWS_ROOT)/build/pnr/final.gds
VIEWS_B0_DB ?= $(VIEWS_ROOT)/build/b0/final.odb
VIEWS_B0_GDS ?= $(VIEWS_ROOT)/build/b0/final.gds

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef

# cell libraries of one corner; the SRAM macros have a typical view only
views-libs = $(foreach vt,LVT RVT SLVT,$(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(VIEWS_PLATFORM)/lib/NLDM/$(macro).lib)

VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_FILES = uoc2.gds uoc2.lef uoc2.v uoc2.spef $(foreach corner,$(VIEWS_CORNERS),uoc2_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),uoc2_$(mode).sdc)

# The timing models come from a copy of the functional constraints without
# set_driving_cell, because the model would otherwise count the buffer on
# the clock port into every arc and show the top too much hold slack.
$(VIEWS_DIR)/uoc2_func_model.sdc: $(VIEWS_ROOT)/constraints/uoc2_func.sdc
	mkdir -p $(VIEWS_DIR)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@.tmp
	mv $@.tmp $@

# $(1) design, $(2) database, $(3) GDS
# A0's GDS is copied, not named as a prerequisite: it has a rule in the
# routing stages, and naming it would let make route the block again.
define views-design
$(VIEWS_DIR)/$(1)/uoc2.gds: $(2)
	mkdir -p $$(@D)
	cp $(3) $$@

$(VIEWS_DIR)/$(1)/uoc2.lef $(VIEWS_DIR)/$(1)/uoc2.v $(VIEWS_DIR)/$(1)/uoc2.spef &: $(2) $(VIEWS_ROOT)/flow/views_layout.tcl
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	VIEWS_DB=$(2) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_RULES=$(VIEWS_RULES) \
	  $$(VIEWS_PNR) $(VIEWS_ROOT)/flow/views_layout.tcl > $(VIEWS_DIR)/$(1)/logs/layout.log 2>&1

$(VIEWS_DIR)/$(1)/uoc2_%.lib: $(2) $(VIEWS_DIR)/$(1)/uoc2.spef $(VIEWS_DIR)/uoc2_func_model.sdc $(VIEWS_ROOT)/flow/views_model.tcl
	VIEWS_DB=$(2) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_SPEF=$(VIEWS_DIR)/$(1)/uoc2.spef \
	  VIEWS_SDC=$(VIEWS_DIR)/uoc2_func_model.sdc VIEWS_CORNER=$$* \
	  VIEWS_LIBS="$$(call views-libs,$$(shell echo $$* | tr a-z A-Z))" \
	  $$(VIEWS_PNR) $(VIEWS_ROOT)/flow/views_model.tcl > $(VIEWS_DIR)/$(1)/logs/model_$$*.log 2>&1

$(VIEWS_DIR)/$(1)/uoc2_%.sdc: $(2) $(VIEWS_DIR)/$(1)/uoc2.spef $(VIEWS_ROOT)/constraints/uoc2_%.sdc $(VIEWS_ROOT)/flow/views_sdc.tcl
	VIEWS_DB=$(2) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_SPEF=$(VIEWS_DIR)/$(1)/uoc2.spef \
	  VIEWS_SDC=$(VIEWS_ROOT)/constraints/uoc2_$$*.sdc VIEWS_MODE=$$* VIEWS_LIBS="$$(call views-libs,SS)" \
	  $$(VIEWS_PNR) $(VIEWS_ROOT)/flow/views_sdc.tcl > $(VIEWS_DIR)/$(1)/logs/sdc_$$*.log 2>&1

# every view read back by other tools
$(VIEWS_DIR)/$(1)/check.rpt: $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES)) $(addprefix $(VIEWS_ROOT)/flow/,views_check_lef.tcl views_check_liberty.tcl views_check_netlist.tcl)
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CHECK_LEF=$(VIEWS_DIR)/$(1)/uoc2.lef \
	  openroad -exit -no_init $(VIEWS_ROOT)/flow/views_check_lef.tcl > $(VIEWS_DIR)/$(1)/logs/check_lef.log 2>&1
	VIEWS_CHECK_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/uoc2_$(corner).lib)" \
	  sta -exit -no_init $(VIEWS_ROOT)/flow/views_check_liberty.tcl > $(VIEWS_DIR)/$(1)/logs/check_liberty.log 2>&1
	VIEWS_LIBS="$$(call views-libs,SS)" VIEWS_CHECK_NETLIST=$(VIEWS_DIR)/$(1)/uoc2.v VIEWS_CHECK_SPEF=$(VIEWS_DIR)/$(1)/uoc2.spef \
	  sta -exit -no_init -threads $$(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views_check_netlist.tcl > $(VIEWS_DIR)/$(1)/logs/check_netlist.log 2>&1
	{ grep -h -E '^(lef|liberty|netlist|spef) |annotated' $(addprefix $(VIEWS_DIR)/$(1)/logs/check_,lef.log liberty.log netlist.log); \
	  echo; cd $(VIEWS_DIR)/$(1) && ls -l $(VIEWS_FILES) | awk '{printf "%-16s %12d bytes\n", $$$$9, $$$$5}'; } > $$@.tmp
	mv $$@.tmp $$@
	cat $$@
endef

$(eval $(call views-design,a0,$(VIEWS_A0_DB),$(VIEWS_A0_GDS)))
$(eval $(call views-design,b0,$(VIEWS_B0_DB),$(VIEWS_B0_GDS)))

.PHONY: views views-b0 views-clean

views: $(VIEWS_DIR)/a0/check.rpt

views-b0: $(VIEWS_DIR)/b0/check.rpt

views-clean:
	rm -rf $(VIEWS_DIR)
