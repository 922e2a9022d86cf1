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

# Run a damaged copy, which must fail with the named output unknown: label, folder, options, output
define xprop_must_fail
	@status=0; \
	  scripts/xprop_sim.sh --out $(2) $(3) --runs idle --jobs 1 > $(2).log 2>&1 || status=$$?; \
	  grep '^XPROP FAIL: ' $(2).log | head -n 2; \
	  if [ $$status -eq 0 ]; then echo "the check passed $(1)"; exit 1; fi; \
	  if ! grep -q "^XPROP FAIL: [a-z_]*$(4) = .* unknown at cycle" $(2).log; then \
	    echo "the check did not find $(4) unknown on $(1)"; exit 1; fi; \
	  echo "the check failed $(1), as it must"
endef

# The ECO revision: its RTL with its own bench, then the ECO partition's netlist
# in that RTL top on the kit's cell models, each also on a damaged copy
XPROP_ECO_OUT := $(XPROP_OUT)/eco
XPROP_ECO_NETLIST ?= $(BUILD)/tsched_part_eco/6_final.v
XPROP_ECO_OPTIONS = --rtl $(ECO_BUILD)/rtl --bench $(ECO_BUILD)/tb --plusargs +revision=eco

# Allow each netlist run 30 minutes: the core reset run takes about 10 on gates
XPROP_NETLIST_SECONDS ?= 1800

.PHONY: check-xprop-eco
check-xprop-eco: $(ECO_BUILD)/patched
	@echo "== four-state simulation of the ECO revision's RTL"
	scripts/xprop_sim.sh --out $(XPROP_ECO_OUT)/rtl $(XPROP_ECO_OPTIONS) --jobs $(THREADS)
	@echo "== the same with enq_ready out of reset, which must fail"
	$(PYTHON_EXE) tests/faults/damage_reset.py $(ECO_BUILD)/rtl $(XPROP_ECO_OUT)/enq_ready/rtl --register enq_ready
	$(call xprop_must_fail,the damaged RTL,$(XPROP_ECO_OUT)/enq_ready,$(XPROP_ECO_OPTIONS) \
	  --rtl $(XPROP_ECO_OUT)/enq_ready/rtl,enq_ready)
	@echo "== four-state simulation of the ECO partition's netlist in the RTL top"
	scripts/xprop_sim.sh --out $(XPROP_ECO_OUT)/netlist $(XPROP_ECO_OPTIONS) --partition $(XPROP_ECO_NETLIST) \
	  --jobs $(THREADS) --time-limit $(XPROP_NETLIST_SECONDS)
	@echo "== the same with the D pin of the dep_valid flop open, which must fail"
	@mkdir -p $(XPROP_ECO_OUT)/dep_valid
	$(PYTHON_EXE) tests/faults/damage_netlist.py $(XPROP_ECO_NETLIST) $(XPROP_ECO_OUT)/dep_valid/tsched_part.v \
	  --register dep_valid
	$(call xprop_must_fail,the damaged netlist,$(XPROP_ECO_OUT)/dep_valid,$(XPROP_ECO_OPTIONS) \
	  --partition $(XPROP_ECO_OUT)/dep_valid/tsched_part.v,dep_valid)

# Directed benches of the design review; those of open cases fail until they are fixed
.PHONY: check-review
check-review:
	tests/review/run.sh --out $(BUILD)/checks/review
