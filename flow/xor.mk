XOR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XOR_DIR = $(XOR_ROOT)/build/xor
XOR_A0 ?= $(XOR_ROOT)/build/pnr/final.gds
XOR_B0 ?= $(XOR_ROOT)/build/b0/final.gds
XOR_THREADS ?= 4
XOR_CMD = $(PYTHON_EXE) $(XOR_ROOT)/scripts/gds_xor.py --threads $(XOR_THREADS) \
  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
XOR_VARIANT = $(PYTHON_EXE) $(XOR_ROOT)/scripts/gds_variant.py

# The layouts are no prerequisites: A0's GDS has a rule in the routing
# stages, and naming it would let make route the block again.
define xor-need
	@for file in $(1); do test -f $$file || { echo "xor: $$file is missing"; exit 2; }; done
	mkdir -p $(XOR_DIR)
endef

.PHONY: xor xor-same xor-metal xor-bad

# the B-step against A0: only routing metal and vias may differ
xor:
	$(call xor-need,$(XOR_A0) $(XOR_B0))
	$(XOR_CMD) --report $(XOR_DIR)/a0_b0.rpt $(XOR_A0) $(XOR_B0)

xor-same:
	$(call xor-need,$(XOR_A0))
	$(XOR_CMD) --report $(XOR_DIR)/a0_a0.rpt $(XOR_A0) $(XOR_A0)

# one M5 box added to A0 must pass
xor-metal:
	$(call xor-need,$(XOR_A0))
	$(XOR_VARIANT) --add 50/0 150.0 100.0 150.5 100.024 $(XOR_A0) $(XOR_DIR)/a0_metal.gds
	$(XOR_CMD) --report $(XOR_DIR)/a0_metal.rpt $(XOR_A0) $(XOR_DIR)/a0_metal.gds

# B0 with one scan flop moved by a site must fail on the placed cells and the base layers
xor-bad:
	$(call xor-need,$(XOR_A0) $(XOR_B0))
	$(XOR_VARIANT) --move SDFHx1_ASAP7_75t_L --dx 0.054 $(XOR_B0) $(XOR_DIR)/b0_moved.gds
	$(XOR_CMD) --report $(XOR_DIR)/b0_moved.rpt $(XOR_A0) $(XOR_DIR)/b0_moved.gds; \
	  status=$$?; test $$status -eq 1 && grep -q "^FAIL placed cells" $(XOR_DIR)/b0_moved.rpt && \
	  grep -q "^FAIL layer 2/0" $(XOR_DIR)/b0_moved.rpt
