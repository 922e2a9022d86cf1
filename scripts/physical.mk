# Physical checks: flat timing and layout figures

SHELL := /bin/bash
THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_PYTHON ?= openroad -no_splash -exit -threads $(THREADS) -python
LEVELS ?= tsched_part tsched_top
CHECKS ?= $(BUILD)/checks
export FLOW_HOME

# Flat timing inputs: both levels' final netlists and parasitics, and the top's constraints
FLAT_TOP_NETLIST ?= $(BUILD)/tsched_top/6_final.v
FLAT_PART_NETLIST ?= $(BUILD)/tsched_part/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/tsched_top/6_final.spef
FLAT_PART_SPEF ?= $(BUILD)/tsched_part/6_final.spef
FLAT_SDC ?= constraints/tsched_top.func.sdc
FLAT_OPTIONS = --threads $(THREADS) --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
  --top-spef $(FLAT_TOP_SPEF) --part-spef $(FLAT_PART_SPEF)

# Layout figures: the database of each level at this stage
LAYOUT_STAGE ?= 6_final
LAYOUT_FLOORPLAN ?= $(BUILD)/tsched_part/2_floorplan.odb

.PHONY: check-flat-timing check-flat-timing-faults check-layout-figures

# Time both corners, each in its own session, and fail if either fails
check-flat-timing:
	@status=0; \
	for corner in slow fast; do \
	  scripts/flat_timing.sh --corner $$corner $(FLAT_OPTIONS) --sdc $(FLAT_SDC) \
	    --out $(CHECKS)/flat_timing || status=1; \
	done; \
	grep -h -E '^(setup|hold) worst|^flat timing (slow|fast):' $(CHECKS)/flat_timing/{slow,fast}.txt || true; \
	exit $$status

# Run the flat timing on a missing SPEF, on constraints without a budget reference
# and on a period cut to 500 ps; each must fail
check-flat-timing-faults:
	@mkdir -p $(CHECKS)/flat_timing/faults
	@echo "== flat timing on constraints without a budget reference, which must fail"
	@sed 's/\[at_mean_arrival \([a-z]*\)\]/"-clock \1"/' $(FLAT_SDC) > $(CHECKS)/flat_timing/faults/no_reference.sdc
	@! grep -q at_mean_arrival $(CHECKS)/flat_timing/faults/no_reference.sdc
	@status=0; scripts/flat_timing.sh --corner slow $(FLAT_OPTIONS) \
	    --sdc $(CHECKS)/flat_timing/faults/no_reference.sdc --out $(CHECKS)/flat_timing/faults/no_reference \
	    > /dev/null 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL the constraints .* name no budget reference' \
	      $(CHECKS)/flat_timing/faults/no_reference/slow.txt; then \
	    echo "flat timing did not fail on constraints without a budget reference"; exit 1; fi; \
	  echo "flat timing failed on constraints without a budget reference, as it must"
	@echo "== flat timing with a missing SPEF, which must fail"
	@status=0; scripts/flat_timing.sh --corner slow $(FLAT_OPTIONS) --sdc $(FLAT_SDC) \
	    --top-spef $(CHECKS)/flat_timing/faults/missing.spef --out $(CHECKS)/flat_timing/faults/missing_spef \
	    > /dev/null 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL missing input' $(CHECKS)/flat_timing/faults/missing_spef/slow.txt; then \
	    echo "flat timing did not fail on the missing SPEF"; exit 1; fi; \
	  echo "flat timing failed on the missing SPEF, as it must"
	@echo "== flat timing with the clock period cut to 500 ps, which must fail"
	@sed 's/^set period 1111$$/set period 500/' $(FLAT_SDC) > $(CHECKS)/flat_timing/faults/short_period.sdc
	@grep -q '^set period 500$$' $(CHECKS)/flat_timing/faults/short_period.sdc
	@status=0; scripts/flat_timing.sh --corner slow $(FLAT_OPTIONS) \
	    --sdc $(CHECKS)/flat_timing/faults/short_period.sdc --out $(CHECKS)/flat_timing/faults/short_period \
	    > /dev/null 2>&1 || status=$$?; \
	  grep -h '^FAIL' $(CHECKS)/flat_timing/faults/short_period/slow.txt || true; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL setup slack' $(CHECKS)/flat_timing/faults/short_period/slow.txt; then \
	    echo "flat timing did not fail on the short period"; exit 1; fi; \
	  echo "flat timing failed on the short period, as it must"

# Judge each level's figures, then damaged copies, which must fail
check-layout-figures:
	@mkdir -p $(CHECKS)/layout_figures
	@set -o pipefail; status=0; \
	for level in $(LEVELS); do \
	  if ! $(OPENROAD_PYTHON) scripts/layout_figures.py $$level $(BUILD)/$$level/$(LAYOUT_STAGE).odb \
	      --floorplan $(LAYOUT_FLOORPLAN) 2>&1 | tee $(CHECKS)/layout_figures/$$level.txt; then \
	    status=1; \
	  fi; \
	done; \
	exit $$status
	@for level in $(LEVELS); do \
	  echo "== layout figures of a damaged copy of $$level, which must fail"; \
	  $(OPENROAD_PYTHON) tests/faults/damage_layout.py $(BUILD)/$$level/$(LAYOUT_STAGE).odb \
	    $(CHECKS)/layout_figures/damaged_$$level.odb; \
	  status=0; \
	  $(OPENROAD_PYTHON) scripts/layout_figures.py $$level $(CHECKS)/layout_figures/damaged_$$level.odb \
	    --floorplan $(LAYOUT_FLOORPLAN) > $(CHECKS)/layout_figures/damaged_$$level.txt 2>&1 || status=$$?; \
	  grep '^FAIL' $(CHECKS)/layout_figures/damaged_$$level.txt || true; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL SLVT share' $(CHECKS)/layout_figures/damaged_$$level.txt; then \
	    echo "the check passed a damaged $$level"; exit 1; fi; \
	  if [ $$level = tsched_top ] && ! grep -q '^FAIL channel' $(CHECKS)/layout_figures/damaged_$$level.txt; then \
	    echo "the check passed a widened channel"; exit 1; fi; \
	  echo "the check failed the damaged $$level, as it must"; \
	done

# Room for the ECO in the routed partition: slack out of the flow-state SRAMs and free rows beside them
ROOM_ODB ?= $(BUILD)/tsched_part/6_final.odb
ROOM_SPEF ?= $(BUILD)/tsched_part/6_final.spef

.PHONY: check-eco-room
check-eco-room:
	@mkdir -p $(CHECKS)
	LEVEL=tsched_part BUILD_DIR=$(BUILD)/tsched_part CONSTRAINTS=constraints/tsched_part.func.sdc \
	  BLOCK_VIEWS=$(BUILD)/tsched_part/views ROOM_ODB=$(ROOM_ODB) ROOM_SPEF=$(ROOM_SPEF) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/eco_room.tcl 2>&1 | \
	  grep -v '^\[WARNING' | tee $(CHECKS)/eco_room.txt; \
	grep -q '^ECO ROOM PASS' $(CHECKS)/eco_room.txt
