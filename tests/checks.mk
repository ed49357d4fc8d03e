.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad bounds-bad

XCHECK_FAULT := tests/faults/miss_wait_reset.patch

# four-state start of the RTL, no unknown control output after reset
xcheck:
	bash tools/xcheck.sh

# exit 1 is the caught fault, 2 would be a run that could not start
xcheck-bad:
	bash tools/xcheck.sh $(XCHECK_FAULT); test $$? -eq 1

# shift through every chain of the placed netlist
scan-shift:
	bash tools/scan_shift.sh

scan-shift-bad:
	bash tools/scan_shift.sh --cut auto; test $$? -eq 1

# every fault patch must fail the bench, first in its own checker
bounds-bad:
	bash tb/bounds_bad.sh
