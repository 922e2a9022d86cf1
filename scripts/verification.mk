# Project verification checks

XPROP_OUT := $(BUILD)/checks/xprop
XPROP_FAULTS := enq_ready bvalid

# Four-state reset simulation in Icarus, then the same on damaged copies, which must fail
.PHONY: check-xprop
check-xprop:
	@echo "== four-state simulation of the RTL"
	scripts/xprop_sim.sh --out $(XPROP_OUT)/clean --jobs $(THREADS)
	@for fault in $(XPROP_FAULTS); do \
	  echo "== the same check with $$fault out of reset, which must fail"; \
	  $(PYTHON_EXE) tests/faults/damage_reset.py rtl $(XPROP_OUT)/$$fault/rtl --register $$fault || exit 1; \
	  status=0; \
	  scripts/xprop_sim.sh --out $(XPROP_OUT)/$$fault --rtl $(XPROP_OUT)/$$fault/rtl --runs idle --jobs 1 \
	    > $(XPROP_OUT)/$$fault.log 2>&1 || status=$$?; \
	  grep '^XPROP FAIL: ' $(XPROP_OUT)/$$fault.log | head -n 2; \
	  if [ $$status -eq 0 ]; then echo "the check passed a damaged copy"; exit 1; fi; \
	  if ! grep -q "^XPROP FAIL: [a-z_]*$$fault = .* unknown at cycle" $(XPROP_OUT)/$$fault.log; then \
	    echo "the check did not find $$fault unknown on the damaged copy"; exit 1; fi; \
	  echo "the check failed the damaged copy, as it must"; \
	done

# Directed benches of the design review; those of open cases fail until they are fixed
.PHONY: check-review
check-review:
	tests/review/run.sh --out $(BUILD)/checks/review
