# DRAIN MASK TEST
# White-box test of the store drain on the RTL. It builds and runs in its own folder under build/.
DRAIN_MASK_WORK ?= $(CURDIR)/build/drain_masks

.PHONY: drain-mask-test drain-mask-test-mutant

drain-mask-test:
	python3 tests/drain_masks/run_drain_masks.py --work $(DRAIN_MASK_WORK)

# The same run on a copy of the RTL with the mask mutant applied. It passes when the invariant
# check fails the run, so the mutant is caught.
drain-mask-test-mutant:
	python3 tests/drain_masks/run_drain_masks.py --work $(DRAIN_MASK_WORK) --mutant
