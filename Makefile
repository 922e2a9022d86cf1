# Torrent-SCHED build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
BUILD ?= build
CONSTRAINTS_DIR ?= constraints
PART_VIEW_STAGE ?= 6_final
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -no_splash -exit -threads $(THREADS) -python
SCAN := $(wildcard flow/scan.py)
export FLOW_HOME PYTHON_EXE

LEVELS := tsched_part tsched_top

# Scan chains of each level: clock:count in port order, and the first port
SCAN_CHAINS_tsched_part := clk:6
SCAN_FIRST_tsched_part := 0
SCAN_CHAINS_tsched_top := clk:6,aclk:1
SCAN_FIRST_tsched_top := 24

.PHONY: all clean $(LEVELS)
all: $(LEVELS)
clean: $(addprefix clean-,$(LEVELS))

-include flow/synth.mk

# Level and stage targets
tsched_part: tsched_part-final tsched_part-views
tsched_top: tsched_top-final
%-floorplan: $(BUILD)/%/2_floorplan.odb ;
%-place: $(BUILD)/%/3_place.odb ;
%-cts: $(BUILD)/%/4_cts.odb ;
%-route: $(BUILD)/%/5_route.odb ;
%-eco: $(BUILD)/%/5_eco.odb ;
%-final: $(BUILD)/%/6_final.odb $(BUILD)/%/final.gds ;
tsched_part-views: $(BUILD)/tsched_part/views/tsched_part.lef ;

clean-%:
	rm -rf $(BUILD)/$*/[2-6]_* $(BUILD)/$*/final.* $(BUILD)/$*/stamps $(BUILD)/$*/logs $(BUILD)/$*/views

# Run one step of a level with its log, and report its time
define run_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CONSTRAINTS=$(CONSTRAINTS_DIR)/$(1).func.sdc \
	  BLOCK_VIEWS=$(BUILD)/tsched_part/views $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log && \
	echo "== $(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.log
endef

# Rewrite a stamp only when its inputs' content or settings change, so dates alone redo nothing
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | cmp -s - $@ || \
	  { { sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@; echo "== inputs of $(@F) changed"; }
endef

.PHONY: FORCE
FORCE:

# Floorplan: die and tracks, macros and pins, taps and grid
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/1_synth.v flow/common.tcl flow/%.cfg.tcl \
    flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl FORCE
	$(call stamp)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call run_step,$*,2_1_floorplan,NETLIST=$(BUILD)/$*/1_synth.v $(OPENROAD) flow/floorplan.tcl)
	$(call run_step,$*,2_2_macros,$(OPENROAD_PYTHON) flow/floorplan.py)
	$(call run_step,$*,2_3_pdn,$(OPENROAD) flow/pdn.tcl)

# Placement: scan swap, global placement, chain stitching, repair and legalization
# REGIONS=1 places the top's port queues and channels in regions of their own
# first, the alternative that the top's placement record compares. FANOUT_TREES=1
# (the default) builds the partition's planned port-ready tree
# (flow/fanout_tree.tcl); run tree-4 of the record "Port-ready fan-out tree and
# the top's hold round" placed at -3.3 ps and routed at -1.1 ps with it, against
# fix-1's -18.8 and -6.8 ps without. FANOUT_TREES=0 builds fix-1's partition
FANOUT_TREES ?= 1
$(BUILD)/%/stamps/place: $(BUILD)/%/2_floorplan.odb flow/common.tcl flow/%.cfg.tcl \
    flow/place.tcl flow/fanout_tree.tcl flow/regions.py $(CONSTRAINTS_DIR)/%.func.sdc $(SCAN) FORCE
	$(call stamp,scan chains $(SCAN_CHAINS_$*) from $(SCAN_FIRST_$*) regions $(REGIONS) fanout trees $(FANOUT_TREES))

$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place
ifneq ($(SCAN),)
	$(call run_step,$*,3_0_scan,$(OPENROAD_PYTHON) flow/scan.py replace \
	  $(BUILD)/$*/2_floorplan.odb $(BUILD)/$*/3_0_scan.odb)
ifeq ($(REGIONS),1)
	$(call run_step,$*,3_0_regions,$(OPENROAD_PYTHON) flow/regions.py \
	  $(BUILD)/$*/3_0_scan.odb $(BUILD)/$*/3_0_regions.odb)
	$(call run_step,$*,3_1_global,INPUT_DB=$(BUILD)/$*/3_0_regions.odb STEP=global $(OPENROAD) flow/place.tcl)
else
	$(call run_step,$*,3_1_global,INPUT_DB=$(BUILD)/$*/3_0_scan.odb STEP=global $(OPENROAD) flow/place.tcl)
endif
	$(call run_step,$*,3_2_stitch,$(OPENROAD_PYTHON) flow/scan.py stitch \
	  $(BUILD)/$*/3_1_global.odb $(BUILD)/$*/3_2_stitch.odb \
	  --chains $(SCAN_CHAINS_$*) --first $(SCAN_FIRST_$*) --report $(BUILD)/$*/scan_chains.json)
	$(call run_step,$*,3_3_detail,INPUT_DB=$(BUILD)/$*/3_2_stitch.odb STEP=detail FANOUT_TREES=$(FANOUT_TREES) \
	  $(OPENROAD) flow/place.tcl)
else
	$(call run_step,$*,3_1_global,INPUT_DB=$(BUILD)/$*/2_floorplan.odb STEP=global $(OPENROAD) flow/place.tcl)
	$(call run_step,$*,3_3_detail,INPUT_DB=$(BUILD)/$*/3_1_global.odb STEP=detail $(OPENROAD) flow/place.tcl)
endif

# Clock tree
$(BUILD)/%/stamps/cts: $(BUILD)/%/3_place.odb flow/common.tcl flow/%.cfg.tcl flow/%.closure.tcl flow/cts.tcl \
    $(CONSTRAINTS_DIR)/%.func.sdc FORCE
	$(call stamp)

# Only the top builds a clock trunk of its own
$(BUILD)/tsched_top/stamps/cts: flow/clock_trunk.tcl

$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts
	$(call run_step,$*,4_cts,$(OPENROAD) flow/cts.tcl)

# Routing
$(BUILD)/%/stamps/route: $(BUILD)/%/4_cts.odb flow/common.tcl flow/%.cfg.tcl flow/%.closure.tcl flow/route.tcl flow/hold_keep.tcl \
    $(CONSTRAINTS_DIR)/%.func.sdc FORCE
	$(call stamp)

$(BUILD)/%/5_route.odb: $(BUILD)/%/stamps/route
	$(call run_step,$*,5_route,$(OPENROAD) flow/route.tcl)

# Repair on the routed database, on extracted parasitics, and route what changed,
# then swap the worst paths' cells to SLVT, which keeps the wires as routed.
# A second round (ECO_ROUNDS_LEVEL=2) repairs again on the first one's extracted
# wires. The partition keeps one: its second round did not converge (record
# "Partition repair in two rounds"). The top takes two: routed whole again, its
# second round closed hold (trial eco-top-12, record "Release 1.0: make signoff
# from a clean checkout"), and the threshold swap then balances the partitions'
# clocks against their ports and mends slow pins that the last routing left.
ECO_ROUNDS_tsched_part ?= 1
ECO_ROUNDS_tsched_top ?= 2

$(BUILD)/%/stamps/eco: $(BUILD)/%/5_route.odb flow/common.tcl flow/%.cfg.tcl flow/%.closure.tcl flow/%.eco.tcl \
    flow/extract.tcl flow/eco.tcl flow/hold_keep.tcl flow/eco_wires.tcl flow/trunk_trim.tcl flow/hold_mend.tcl flow/vt_swap.tcl \
    $(CONSTRAINTS_DIR)/%.func.sdc FORCE
	$(call stamp,rounds $(ECO_ROUNDS_$*) hold round $(ECO_HOLD_ROUND_$*))

# A hold round after the threshold swap, on the last routing's extracted wires,
# that routes only what it changes (flow/eco.tcl, eco(hold_rounds)). The top
# leaves it out: in run keep-1 its routing of two hold buffers at the
# partitions' port-ready pins left six shorts and end-of-line spacings on M2
# (beside u_port0's port-ready input buffer, and on a scan-enable net of port
# 1's queue) through three routings of the named nets, for hold misses of 2.6
# and 2.4 ps at the fast corner that the swap's hold pass leaves
ECO_HOLD_ROUND_tsched_part ?= 0
ECO_HOLD_ROUND_tsched_top ?= 0
define eco_hold_round
	$(call run_step,$(1),5_9_eco_hold,ECO_ROUND=3 SOURCE_DB=$(BUILD)/$(1)/5_eco.odb SPEF=$(BUILD)/$(1)/5_eco.spef \
	  OUTPUT=5_eco_3 $(OPENROAD) flow/eco.tcl)
	$(call run_step,$(1),5_10_extract,SOURCE_DB=$(BUILD)/$(1)/5_eco_3.odb SPEF=$(BUILD)/$(1)/5_eco_3.spef \
	  $(OPENROAD) flow/extract.tcl)
	cp $(BUILD)/$(1)/5_eco_3.odb $(BUILD)/$(1)/5_eco.odb
	cp $(BUILD)/$(1)/5_eco_3.spef $(BUILD)/$(1)/5_eco.spef
endef

define eco_swap
	$(if $(filter tsched_top,$(1)),$(call eco_swap_sessions,$(1),$(2)),$(call run_step,$(1),5_6_vt_swap,\
	  SOURCE_DB=$(BUILD)/$(1)/$(2).odb SPEF=$(BUILD)/$(1)/$(2).spef OUTPUT=5_eco $(OPENROAD) flow/vt_swap.tcl))
	cp $(BUILD)/$(1)/$(2).spef $(BUILD)/$(1)/5_eco.spef
endef

# The top's swap in three sessions, each reading the SDC afresh: the clock
# balance and clock slew, then hold at the fast corner alone, as sign-off times
# it, then setup and slew (flow/vt_swap.tcl)
define eco_swap_sessions
	$(call run_step,$(1),5_6_vt_balance,VT_STEPS="balance clock_slew" SOURCE_DB=$(BUILD)/$(1)/$(2).odb \
	  SPEF=$(BUILD)/$(1)/$(2).spef OUTPUT=5_eco_balance $(OPENROAD) flow/vt_swap.tcl)
	$(call run_step,$(1),5_7_vt_hold,VT_STEPS=hold VT_CORNERS=fast SOURCE_DB=$(BUILD)/$(1)/5_eco_balance.odb \
	  SPEF=$(BUILD)/$(1)/$(2).spef OUTPUT=5_eco_hold $(OPENROAD) flow/vt_swap.tcl)
	$(call run_step,$(1),5_8_vt_setup,VT_STEPS="setup slew" SOURCE_DB=$(BUILD)/$(1)/5_eco_hold.odb \
	  SPEF=$(BUILD)/$(1)/$(2).spef OUTPUT=5_eco $(OPENROAD) flow/vt_swap.tcl)
endef

# Each round is a target of its own, with its database and extracted wires, so
# that a build stopped in a later round resumes after the last round that ended
$(BUILD)/%/5_eco_1.odb: $(BUILD)/%/stamps/eco
	$(call run_step,$*,5_1_extract,SOURCE_DB=$(BUILD)/$*/5_route.odb SPEF=$(BUILD)/$*/5_route.spef \
	  $(OPENROAD) flow/extract.tcl)
	$(call run_step,$*,5_2_eco,ECO_ROUND=1 SOURCE_DB=$(BUILD)/$*/5_route.odb SPEF=$(BUILD)/$*/5_route.spef \
	  OUTPUT=5_eco_1 $(OPENROAD) flow/eco.tcl)
	$(call run_step,$*,5_3_extract,SOURCE_DB=$(BUILD)/$*/5_eco_1.odb SPEF=$(BUILD)/$*/5_eco_1.spef \
	  $(OPENROAD) flow/extract.tcl)

$(BUILD)/%/5_eco_2.odb: $(BUILD)/%/5_eco_1.odb $(BUILD)/%/5_eco_1.spef
	$(call run_step,$*,5_4_eco,ECO_ROUND=2 SOURCE_DB=$(BUILD)/$*/5_eco_1.odb SPEF=$(BUILD)/$*/5_eco_1.spef \
	  OUTPUT=5_eco_2 $(OPENROAD) flow/eco.tcl)
	$(call run_step,$*,5_5_extract,SOURCE_DB=$(BUILD)/$*/5_eco_2.odb SPEF=$(BUILD)/$*/5_eco_2.spef \
	  $(OPENROAD) flow/extract.tcl)

# A round's recipe writes its extracted wires after its database
$(BUILD)/%/5_eco_1.spef: $(BUILD)/%/5_eco_1.odb ;
$(BUILD)/%/5_eco_2.spef: $(BUILD)/%/5_eco_2.odb ;

# The threshold swap on the last round, and after a second round the hold round
define eco_last_rule
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_eco_$(ECO_ROUNDS_$(1)).odb $(BUILD)/$(1)/5_eco_$(ECO_ROUNDS_$(1)).spef
	$$(call eco_swap,$(1),5_eco_$(ECO_ROUNDS_$(1)))
	$$(if $$(and $$(filter 2,$$(ECO_ROUNDS_$(1))),$$(filter 1,$$(ECO_HOLD_ROUND_$(1)))),$$(call eco_hold_round,$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call eco_last_rule,$(level))))

# The repair's recipe writes its extracted wires with the database, and the mend
# stage reads both; without this rule a clean build stops at the mend stage
$(BUILD)/%/5_eco.spef: $(BUILD)/%/5_eco.odb ;

# Take a level's routed database as its repaired one, without the repair, for a
# level whose repair does not yet route clean; then finish it with make LEVEL
.PHONY: %-unrepaired
%-unrepaired: $(BUILD)/%/5_route.odb
	cp $(BUILD)/$*/5_route.odb $(BUILD)/$*/5_eco.odb
	$(call run_step,$*,5_1_extract,SOURCE_DB=$(BUILD)/$*/5_eco.odb SPEF=$(BUILD)/$*/5_eco.spef \
	  $(OPENROAD) flow/extract.tcl)

# Clock slew mend of the partition on its repaired database (flow/clock_mend.tcl):
# a clock buffer of its own for each register clock pin over the level's limit
# at the typical corner; the partition's fill starts from it
FINISH_SOURCE_tsched_part := 5_mend
FINISH_SOURCE_tsched_top := 5_eco
$(BUILD)/%/stamps/mend: $(BUILD)/%/5_eco.odb $(BUILD)/%/5_eco.spef flow/common.tcl flow/%.cfg.tcl flow/%.closure.tcl flow/%.eco.tcl \
    flow/%.mend.tcl flow/clock_mend.tcl $(CONSTRAINTS_DIR)/%.func.sdc FORCE
	$(call stamp)

$(BUILD)/%/5_mend.odb: $(BUILD)/%/stamps/mend
	$(call run_step,$*,5_11_clock_mend,SOURCE_DB=$(BUILD)/$*/5_eco.odb SPEF=$(BUILD)/$*/5_eco.spef \
	  OUTPUT=5_mend $(OPENROAD) flow/clock_mend.tcl)

$(BUILD)/tsched_part/stamps/final: $(BUILD)/tsched_part/5_mend.odb

# Fill, GDS and DEF
$(BUILD)/%/stamps/final: $(BUILD)/%/5_eco.odb flow/common.tcl flow/%.cfg.tcl flow/%.closure.tcl flow/finish.tcl \
    $(CONSTRAINTS_DIR)/%.func.sdc FORCE
	$(call stamp)

$(BUILD)/%/6_final.odb $(BUILD)/%/final.gds &: $(BUILD)/%/stamps/final
	$(call run_step,$*,6_finish,FINISH_SOURCE=$(FINISH_SOURCE_$*) $(OPENROAD) flow/finish.tcl)

# Partition views: abstract LEF and one Liberty per corner, each in its own session
$(BUILD)/tsched_part/stamps/views: $(BUILD)/tsched_part/$(PART_VIEW_STAGE).odb flow/common.tcl \
    flow/tsched_part.cfg.tcl flow/tsched_part.closure.tcl flow/views.tcl flow/view_checks.tcl flow/annotation.tcl \
    $(CONSTRAINTS_DIR)/tsched_part.func.sdc FORCE
	$(call stamp)

PART_VIEWS := $(addprefix $(BUILD)/tsched_part/views/tsched_part,.lef _slow.lib _typical.lib _fast.lib \
  _slow.latency _typical.latency _fast.latency)

# The port registers' latency midway between early and late, which only the
# top's repair reads (its trunk trim), so that the stages before it do not wait on it
PART_MID_LATENCY := $(addprefix $(BUILD)/tsched_part/views/tsched_part,_slow_mid.latency _typical_mid.latency \
  _fast_mid.latency)

# The timing model leaves the derates out of its setup and hold checks, which a
# second session adds (flow/view_checks.tcl)
$(PART_VIEWS) $(PART_MID_LATENCY) &: $(BUILD)/tsched_part/stamps/views
	$(call run_step,tsched_part,views_slow,SOURCE_DB=$(BUILD)/tsched_part/$(PART_VIEW_STAGE).odb CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run_step,tsched_part,views_typical,SOURCE_DB=$(BUILD)/tsched_part/$(PART_VIEW_STAGE).odb CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call run_step,tsched_part,views_fast,SOURCE_DB=$(BUILD)/tsched_part/$(PART_VIEW_STAGE).odb CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call run_step,tsched_part,view_checks_slow,SOURCE_DB=$(BUILD)/tsched_part/$(PART_VIEW_STAGE).odb CORNER=slow VIEW_MODEL=$(BUILD)/tsched_part/views/tsched_part_slow_model.lib VIEW_OUT=$(BUILD)/tsched_part/views/tsched_part_slow.lib $(OPENROAD) flow/view_checks.tcl)
	$(call run_step,tsched_part,view_checks_typical,SOURCE_DB=$(BUILD)/tsched_part/$(PART_VIEW_STAGE).odb CORNER=typical VIEW_MODEL=$(BUILD)/tsched_part/views/tsched_part_typical_model.lib VIEW_OUT=$(BUILD)/tsched_part/views/tsched_part_typical.lib $(OPENROAD) flow/view_checks.tcl)
	$(call run_step,tsched_part,view_checks_fast,SOURCE_DB=$(BUILD)/tsched_part/$(PART_VIEW_STAGE).odb CORNER=fast VIEW_MODEL=$(BUILD)/tsched_part/views/tsched_part_fast_model.lib VIEW_OUT=$(BUILD)/tsched_part/views/tsched_part_fast.lib $(OPENROAD) flow/view_checks.tcl)

# The top reads the partition's views
$(BUILD)/tsched_top/stamps/floorplan $(BUILD)/tsched_top/stamps/place: $(PART_VIEWS)
$(BUILD)/tsched_top/stamps/eco: $(PART_MID_LATENCY)

# Project checks of the placed levels: floorplan and scan targets, then the same
# check on a deliberately damaged copy, which must fail
CHECK_LEVELS ?= tsched_part

.PHONY: check-floorplan ci ci-place
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/3_place.odb)
	@for level in $(CHECK_LEVELS); do \
	  echo "== floorplan and scan targets of $$level"; \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py $$level $(BUILD)/$$level/2_floorplan.odb \
	    $(BUILD)/$$level/3_place.odb || exit 1; \
	done
	@mkdir -p $(BUILD)/checks
	$(OPENROAD_PYTHON) tests/faults/damage_floorplan.py $(BUILD)/tsched_part/2_floorplan.odb $(BUILD)/checks/damaged_floorplan.odb
	$(OPENROAD_PYTHON) tests/faults/damage_floorplan.py $(BUILD)/tsched_part/3_place.odb $(BUILD)/checks/damaged_place.odb
	@echo "== the same check on a damaged copy, which must fail"
	@status=0; $(OPENROAD_PYTHON) scripts/check_floorplan.py tsched_part $(BUILD)/checks/damaged_floorplan.odb \
	    $(BUILD)/checks/damaged_place.odb > $(BUILD)/checks/damaged.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ok  )|checks passed' $(BUILD)/checks/damaged.log | grep -v '^ok'; \
	  if [ $$status -eq 0 ]; then echo "the check passed a damaged floorplan"; exit 1; fi; \
	  if ! grep -Eq '^[0-9]+ of [0-9]+ checks passed' $(BUILD)/checks/damaged.log; then \
	    echo "the check did not finish on the damaged floorplan"; exit 1; fi; \
	  echo "the check failed the damaged floorplan, as it must"

# The partition through placement, for CI
ci-place: tsched_part-place

# Landing checks
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Bump map of the top: rebuilt from its routed database, and the committed copy must match
TOP_BUMPS := signoff/tsched_top.bumps.toml

$(BUILD)/tsched_top/bumps.toml: $(BUILD)/tsched_top/6_final.odb scripts/bumps.py
	$(OPENROAD_PYTHON) scripts/bumps.py $< $@

.PHONY: check-bumps signoff
check-bumps: $(BUILD)/tsched_top/bumps.toml
	@cmp -s $< $(TOP_BUMPS) || { echo "$(TOP_BUMPS) differs from the routed top's bump map in $<"; exit 1; }
	@echo "$(TOP_BUMPS) matches the routed top"

# Full sign-off: every level to GDS, the signoff command on each, and the project's own checks
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# The project's own checks
-include scripts/*.mk
