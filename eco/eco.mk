# B-step B0: the A0 sources with the B0 patches applied, under build/b0

B0_DIR := $(BUILD)/b0
B0_PATCHES := eco/b0_rtl.patch eco/b0_tb.patch
B0_SOURCES = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.sh tb/cells/*.sv model/*.py)) tests/cases/gen_cases.py

.PHONY: b0-rtl b0-test b0-bench-bad

# The copy is made again only when the digest of its sources and patches changes.
b0-rtl:
	@digest=$$(sha256sum $(B0_SOURCES) $(B0_PATCHES) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(B0_DIR)/digest 2>/dev/null)" = "$$digest" ]; then echo "$(B0_DIR) is up to date"; exit 0; fi; \
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb $(B0_DIR)/model $(B0_DIR)/tests $(B0_DIR)/digest; \
	mkdir -p $(B0_DIR)/tests/cases; \
	cp -r rtl tb model $(B0_DIR)/; \
	cp tests/cases/gen_cases.py $(B0_DIR)/tests/cases/; \
	for patch in $(B0_PATCHES); do patch -d $(B0_DIR) -p1 -s -N -r - < $$patch || exit 1; done; \
	(cd $(B0_DIR) && python3 tests/cases/gen_cases.py --stepping B0 > gen.log) || exit 1; \
	echo $$digest > $(B0_DIR)/digest; \
	echo "$(B0_DIR) made from $(B0_PATCHES)"

b0-test: b0-rtl
	BENCH_OUT=$(abspath $(B0_DIR))/bench bash $(B0_DIR)/tb/run_bench.sh

# every fault of the conflict priority must fail the B0 bench
b0-bench-bad: b0-rtl
	bash eco/b0_bench_bad.sh
