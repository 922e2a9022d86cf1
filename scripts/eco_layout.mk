# ECO revision layout: the burst allowance on the frozen partition, and the frozen top around it

ECO_PART_DIR := $(BUILD)/tsched_part_eco
ECO_TOP_DIR := $(BUILD)/tsched_top_eco
ECO_PART_DESIGN ?= designs/tsched_part_eco.json
ECO_SOURCE_DIR ?= $(BUILD)/tsched_part
ECO_SOURCE_STAGE ?= 5_mend
# The base's threshold swap leaves SLVT flops in the database, so the patch
# stage reads their Liberty beside the synthesis libraries
ECO_LIBERTY = $(SYNTH_LVT_LIBS) $(SYNTH_SLVT_LIBS) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(SYNTH_MACRO_LIBS)

# The patched sources, as the ECO design description lists them under the build folder
ECO_PART_FILES = $(if $(wildcard $(ECO_PART_DESIGN)),$(patsubst build/%,$(BUILD)/%,$(call design_files,$(ECO_PART_DESIGN))))

ECO_PART_VIEWS := $(addprefix $(ECO_PART_DIR)/views/tsched_part,.lef _slow.lib _typical.lib _fast.lib \
  _slow.latency _typical.latency _fast.latency)

.PHONY: eco-layout tsched_part_eco tsched_top_eco
eco-layout: tsched_part_eco tsched_top_eco
tsched_part_eco: $(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/final.gds $(ECO_PART_VIEWS)
tsched_top_eco: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/6_final.odb

# Run one step of the ECO partition with its log, and report its time
define eco_step
	@mkdir -p $(ECO_PART_DIR)/logs
	@echo "== tsched_part_eco $(1)"
	@start=$$(date +%s); \
	LEVEL=tsched_part BUILD_DIR=$(ECO_PART_DIR) CONSTRAINTS=$(CONSTRAINTS_DIR)/tsched_part.func.sdc \
	  BLOCK_VIEWS=$(ECO_PART_DIR)/views $(2) 2>&1 | tee $(ECO_PART_DIR)/logs/$(1).log && \
	echo "== tsched_part_eco $(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_PART_DIR)/logs/times.log
endef

# Map the ECO's own gates apart from the base logic. Mapped together, the mapper
# folds the revised eligible time into the base's multiplexers, and the patch
# stage then rebuilds the whole fan-in of the eligible-time register (575 to 787
# cells in three trials). The cut ends at the revised register inputs
# (ECO_CUT_ENDS) and stops at every net that the base logic drives, including the
# nets that the revised RTL keeps for it (ECO_CUT_KEPT). The gates inside are
# mapped for area on the RTL's own structure, since the patch stage sizes them
# again on their placement. Restructured before mapping (dc2, dch), they came to
# 330 cells, but the placed patch still missed setup by 114 ps after its repair,
# on placement parasitics.
ECO_CUT_ENDS ?= u_elig.burst_eligible*
ECO_CUT_KEPT ?= u_elig.kept_*
ECO_CUT_ABC ?= +strash;amap

# The start's subtractor and compare lie on the longest new paths into the
# eligible time, so they are mapped first and apart from the selection of E.
# Both are mapped for area: mapped for delay (+strash;dch;map), the cone came to
# 497 gates instead of 323, which leaves no room under the cell limit.
ECO_CUT_CRITICAL ?= w:u_elig.early w:u_elig.burst_start* %u
ECO_CUT_CRITICAL_ABC ?= +strash;dch;map,-a

# Leave out the base's Kogge-Stone carry map, so that the start's subtractor takes
# the tool's Brent-Kung form: about 110 cells instead of 180, at the cost of two
# more levels between the stage 1 registers and the compare. The base logic of
# this netlist is not used, since the patch stage takes it from the frozen
# database.
ECO_SYNTH_EXTRA_MAPS ?=

# Hook for the synthesis script's mapping step, which the script leaves in place
# when it imports the tool's commands
ECO_SYNTH_HOOK = proc abc {args} { \
  yosys select -set eco_ends w:$(ECO_CUT_ENDS); \
  yosys select -set eco_roots t:* t:\$$_* %d %ci1 o:* %u w:$(ECO_CUT_KEPT) %u @eco_ends %d; \
  yosys select -set eco_base @eco_roots %cie*; \
  yosys select -set eco_delta @eco_ends %cie* @eco_base %d t:\$$_* %i; \
  yosys select -assert-min 1 @eco_delta; \
  log "ECO cut: [llength [tee -q -s result.string select -list @eco_delta]] gates mapped apart"; \
  yosys select -set eco_critical $(ECO_CUT_CRITICAL) %cie* @eco_delta %i; \
  yosys select -assert-min 1 @eco_critical; \
  set script [expr {[lsearch -exact $$args -script] + 1}]; \
  yosys abc {*}[lreplace $$args $$script $$script {$(ECO_CUT_CRITICAL_ABC)}] @eco_critical; \
  yosys select -set eco_rest @eco_delta t:\$$_* %i; \
  yosys abc {*}[lreplace $$args $$script $$script {$(ECO_CUT_ABC)}] @eco_rest; \
  yosys abc {*}$$args }; \
  source flow/synth.tcl

# Synthesize the patched RTL with the base's synthesis rules, apart from the
# carry map and with the cut above; the patched copy is made again whenever a
# source or a patch changes
$(ECO_PART_DIR)/1_synth.v: $(BUILD)/eco/patched $(ECO_PART_DESIGN) flow/synth.tcl flow/synth.mk scripts/eco_layout.mk
	@test -n "$(ECO_PART_FILES)" || { echo "$(ECO_PART_DESIGN) lists no sources"; exit 1; }
	@for file in $(ECO_PART_FILES); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
	mkdir -p $(ECO_PART_DIR) $(BUILD)/synth/tsched_part_eco
	echo '$(ECO_SYNTH_HOOK)' > $(ECO_PART_DIR)/synth_eco.tcl
	SYNTH_TOP=tsched_part \
	SYNTH_FILES="$(ECO_PART_FILES)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_tsched_part)" \
	SYNTH_CELL_LIBS="$(SYNTH_LVT_LIBS)" \
	SYNTH_FAST_LIBS="$(SYNTH_SLVT_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) \
	SYNTH_ABC_DRIVER=BUFx4_ASAP7_75t_L \
	SYNTH_ABC_LOAD=3.9 \
	SYNTH_ADDER_MAP="$(SYNTH_ADDER_MAP)" \
	SYNTH_NOABC=$(SYNTH_NOABC) \
	SYNTH_BOOTH=$(SYNTH_BOOTH) \
	SYNTH_EXTRA_MAPS="$(ECO_SYNTH_EXTRA_MAPS)" \
	SYNTH_FAST_LIMIT=$(SYNTH_FAST_LIMIT) \
	SYNTH_FAST_AREA_FACTOR=$(SYNTH_FAST_AREA_FACTOR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" \
	SYNTH_REPORTS=$(ECO_PART_DIR)/reports \
	SYNTH_SCRATCH=$(BUILD)/synth/tsched_part_eco \
	SYNTH_NETLIST=$@.tmp \
	$(YOSYS) -q -l $(ECO_PART_DIR)/1_synth.log -c $(ECO_PART_DIR)/synth_eco.tcl
	mv $@.tmp $@

# Patch the base's routed and repaired database: compare the revised netlist with
# the database's own, build the cones that the base lacks, place and route them,
# then extract and time the new paths
$(ECO_PART_DIR)/stamps/patch: $(ECO_SOURCE_DIR)/$(ECO_SOURCE_STAGE).odb $(ECO_SOURCE_DIR)/scan_chains.json \
    $(ECO_PART_DIR)/1_synth.v flow/eco_patch.py flow/eco_patch_cone.py flow/eco_patch_timing.tcl flow/extract.tcl flow/eco_wires.tcl \
    flow/common.tcl flow/tsched_part.cfg.tcl flow/tsched_part.closure.tcl flow/tsched_part.eco.tcl \
    $(CONSTRAINTS_DIR)/tsched_part.func.sdc FORCE
	$(call stamp)

$(ECO_PART_DIR)/5_eco.odb: $(ECO_PART_DIR)/stamps/patch
	$(call eco_step,5_1_patch,SOURCE_DB=$(ECO_SOURCE_DIR)/$(ECO_SOURCE_STAGE).odb \
	  REVISED=$(ECO_PART_DIR)/1_synth.v LIBERTY="$(ECO_LIBERTY)" \
	  SCAN_REPORT=$(ECO_SOURCE_DIR)/scan_chains.json OUTPUT=5_eco ECO_THREADS=$(THREADS) $(OPENROAD_PYTHON) flow/eco_patch.py)
	$(call eco_step,5_2_extract,SOURCE_DB=$@ SPEF=$(ECO_PART_DIR)/5_eco.spef $(OPENROAD) flow/extract.tcl)
	$(call eco_step,5_3_timing,SOURCE_DB=$@ SPEF=$(ECO_PART_DIR)/5_eco.spef $(OPENROAD) flow/eco_patch_timing.tcl)

# Fill, GDS, netlist and parasitics, as for the base
$(ECO_PART_DIR)/stamps/final: $(ECO_PART_DIR)/5_eco.odb flow/common.tcl flow/tsched_part.cfg.tcl \
    flow/tsched_part.closure.tcl flow/finish.tcl FORCE
	$(call stamp)

$(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/final.gds &: $(ECO_PART_DIR)/stamps/final
	$(call eco_step,6_finish,$(OPENROAD) flow/finish.tcl)

# Views of the ECO partition, one corner a session, whose pins and outline must be the base's
$(ECO_PART_DIR)/stamps/views: $(ECO_PART_DIR)/6_final.odb $(ECO_SOURCE_DIR)/views/tsched_part.lef flow/common.tcl \
    flow/tsched_part.cfg.tcl flow/tsched_part.closure.tcl flow/views.tcl flow/view_checks.tcl \
    $(CONSTRAINTS_DIR)/tsched_part.func.sdc FORCE
	$(call stamp)

$(ECO_PART_VIEWS) &: $(ECO_PART_DIR)/stamps/views
	$(call eco_step,views_slow,SOURCE_DB=$(ECO_PART_DIR)/6_final.odb CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call eco_step,views_typical,SOURCE_DB=$(ECO_PART_DIR)/6_final.odb CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call eco_step,views_fast,SOURCE_DB=$(ECO_PART_DIR)/6_final.odb CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call eco_step,view_checks_slow,SOURCE_DB=$(ECO_PART_DIR)/6_final.odb CORNER=slow VIEW_MODEL=$(ECO_PART_DIR)/views/tsched_part_slow_model.lib VIEW_OUT=$(ECO_PART_DIR)/views/tsched_part_slow.lib $(OPENROAD) flow/view_checks.tcl)
	$(call eco_step,view_checks_typical,SOURCE_DB=$(ECO_PART_DIR)/6_final.odb CORNER=typical VIEW_MODEL=$(ECO_PART_DIR)/views/tsched_part_typical_model.lib VIEW_OUT=$(ECO_PART_DIR)/views/tsched_part_typical.lib $(OPENROAD) flow/view_checks.tcl)
	$(call eco_step,view_checks_fast,SOURCE_DB=$(ECO_PART_DIR)/6_final.odb CORNER=fast VIEW_MODEL=$(ECO_PART_DIR)/views/tsched_part_fast_model.lib VIEW_OUT=$(ECO_PART_DIR)/views/tsched_part_fast.lib $(OPENROAD) flow/view_checks.tcl)
	@base=$(ECO_SOURCE_DIR)/views/tsched_part.lef; \
	  if ! cmp -s <(sed '/^ *OBS/,/^ *END *$$/d' $$base) <(sed '/^ *OBS/,/^ *END *$$/d' $(ECO_PART_DIR)/views/tsched_part.lef); then \
	    echo "the ECO partition's pins or outline differ from the base's abstract $$base"; exit 1; fi; \
	  echo "== the ECO partition's abstract has the base's pins and outline"

# The top stays frozen: its netlist, parasitics, cells and wires are the base's.
# Its database is read again from the base's DEF on the ECO partition's abstract,
# and its GDS is merged again with the ECO partition's layout
ECO_TOP_FILES := $(addprefix $(ECO_TOP_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef final.gds)

$(ECO_TOP_FILES) &: $(BUILD)/tsched_top/6_final.odb $(BUILD)/tsched_top/final.gds $(ECO_PART_DIR)/final.gds \
    $(ECO_PART_VIEWS) flow/eco_top_db.tcl flow/eco_patch_stream.tcl flow/common.tcl flow/tsched_top.cfg.tcl
	@for file in $(addprefix $(BUILD)/tsched_top/,6_final.def 6_final.v 6_final.spef); do \
	  test -s $$file || { echo "$$file of the frozen top is missing"; exit 1; }; \
	done
	mkdir -p $(ECO_TOP_DIR)/logs
	cp $(BUILD)/tsched_top/6_final.def $(BUILD)/tsched_top/6_final.v $(BUILD)/tsched_top/6_final.spef $(ECO_TOP_DIR)/
	LEVEL=tsched_top BUILD_DIR=$(ECO_TOP_DIR) CONSTRAINTS=$(CONSTRAINTS_DIR)/tsched_top.func.sdc \
	  BLOCK_VIEWS=$(ECO_PART_DIR)/views SOURCE_DB=$(BUILD)/tsched_top/6_final.odb \
	  SOURCE_DEF=$(BUILD)/tsched_top/6_final.def \
	  $(OPENROAD) flow/eco_top_db.tcl 2>&1 | tee $(ECO_TOP_DIR)/logs/6_database.log
	LEVEL=tsched_top BUILD_DIR=$(ECO_TOP_DIR) CONSTRAINTS=$(CONSTRAINTS_DIR)/tsched_top.func.sdc \
	  BLOCK_VIEWS=$(ECO_PART_DIR)/views BLOCK_LAYOUTS=$(ECO_PART_DIR)/final.gds \
	  $(OPENROAD) flow/eco_patch_stream.tcl 2>&1 | tee $(ECO_TOP_DIR)/logs/6_stream.log
