# Scan shift checks

NETLIST_tsched_part ?= $(BUILD)/tsched_part/6_final.v
NETLIST_tsched_top ?= $(BUILD)/tsched_top/6_final.v
SCAN_REPORT_tsched_part ?= $(BUILD)/tsched_part/scan_chains.json
SCAN_REPORT_tsched_top ?= $(BUILD)/tsched_top/scan_chains.json
SCAN_CHECKS := $(BUILD)/checks/scan

# The ECO revision: the frozen top's netlist and chains, and the ECO partition's
# netlist with the chains that its patch stage writes, which take in any flop it adds
NETLIST_tsched_part_eco ?= $(BUILD)/tsched_part_eco/6_final.v
NETLIST_tsched_top_eco ?= $(BUILD)/tsched_top_eco/6_final.v
SCAN_REPORT_tsched_part_eco ?= $(BUILD)/tsched_part_eco/scan_chains.json
SCAN_REPORT_tsched_top_eco ?= $(SCAN_REPORT_tsched_top)
ECO_PATCH_REPORT ?= $(BUILD)/tsched_part_eco/5_eco_patch.json

.PHONY: check-scan-tsched_part check-scan-tsched_top check-scan-damaged
.PHONY: check-scan-tsched_part_eco check-scan-tsched_top_eco

check-scan-tsched_part:
	$(PYTHON_EXE) scripts/scan_shift.py $(NETLIST_tsched_part) --chains $(SCAN_REPORT_tsched_part) \
	  --work $(SCAN_CHECKS)/tsched_part

# Link the partition's netlist into the top, so that all 31 chains are shifted
check-scan-tsched_top:
	$(PYTHON_EXE) scripts/scan_shift.py $(NETLIST_tsched_top) --chains $(SCAN_REPORT_tsched_top) \
	  --partition-netlist $(NETLIST_tsched_part) --partition-chains $(SCAN_REPORT_tsched_part) \
	  --work $(SCAN_CHECKS)/tsched_top

# Take the chains that the ECO's patch stage writes. Without an added flop they
# must be the base's, which catches a report left from another run.
check-scan-tsched_part_eco:
	@test -s $(ECO_PATCH_REPORT) || { echo "$(ECO_PATCH_REPORT) is missing"; exit 1; }
	@added=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["registers_added"])' \
	    $(ECO_PATCH_REPORT)) || exit 1; \
	  echo "the ECO patch added $$added flops"; \
	  if [ "$$added" = 0 ] && ! cmp -s $(SCAN_REPORT_tsched_part_eco) $(SCAN_REPORT_tsched_part); then \
	    echo "$(SCAN_REPORT_tsched_part_eco) differs from the base's chains, with no flop added"; exit 1; fi
	$(PYTHON_EXE) scripts/scan_shift.py $(NETLIST_tsched_part_eco) --chains $(SCAN_REPORT_tsched_part_eco) \
	  --work $(SCAN_CHECKS)/tsched_part_eco

check-scan-tsched_top_eco:
	$(PYTHON_EXE) scripts/scan_shift.py $(NETLIST_tsched_top_eco) --chains $(SCAN_REPORT_tsched_top_eco) \
	  --partition-netlist $(NETLIST_tsched_part_eco) --partition-chains $(SCAN_REPORT_tsched_part_eco) \
	  --work $(SCAN_CHECKS)/tsched_top_eco

# Cut one partition chain in a copy of the netlist, which the check must fail
check-scan-damaged:
	@mkdir -p $(SCAN_CHECKS)/damaged
	$(PYTHON_EXE) tests/faults/damage_scan.py $(NETLIST_tsched_part) $(SCAN_CHECKS)/damaged/tsched_part.v \
	  $(SCAN_REPORT_tsched_part) cut
	@status=0; $(PYTHON_EXE) scripts/scan_shift.py $(SCAN_CHECKS)/damaged/tsched_part.v \
	    --chains $(SCAN_REPORT_tsched_part) --work $(SCAN_CHECKS)/damaged > $(SCAN_CHECKS)/damaged.log 2>&1 || status=$$?; \
	  grep '^FAIL' $(SCAN_CHECKS)/damaged.log || true; \
	  if [ $$status -eq 0 ]; then echo "the check passed a cut chain"; exit 1; fi; \
	  if ! grep -q 'chains failed$$' $(SCAN_CHECKS)/damaged.log; then echo "the check did not finish on the cut chain"; exit 1; fi; \
	  echo "the check failed the cut chain, as it must"
