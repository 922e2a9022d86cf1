# Synthesis rules for both levels

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
YOSYS ?= yosys

# Source lists from each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_FILES_tsched_part ?= $(call design_files,designs/tsched_part.json)
SYNTH_FILES_tsched_top ?= $(call design_files,design.json)

# Synthesize the top with the partition as a black box
SYNTH_BLACKBOXES_tsched_part ?=
SYNTH_BLACKBOXES_tsched_top ?= tsched_part

# Slow corner cells: LVT for flops and logic, SLVT offered to ABC for logic
SYNTH_LVT_LIBS ?= $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_SLVT_LIBS ?= $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
SYNTH_MACRO_LIBS ?= $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Cells kept out of mapping: the platform's narrow cells, scan flops and clock
# gates (placed by script or RTL), DFFHQx4 (no scan twin), set/reset flops,
# negative-edge flops and latches
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *ASRH* DFFL* DHL* DLL*

# Mapping choices
SYNTH_PERIOD_PS ?= 1111
SYNTH_ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_ADDER_MAP ?=
SYNTH_NOABC ?= 1
SYNTH_BOOTH ?= 0
SYNTH_EXTRA_MAPS ?= $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
SYNTH_FAST_LIMIT ?= 0.25
SYNTH_FAST_AREA_FACTOR ?= 1.5
SYNTH_THREADS ?= 1

# Define one rule for each level
define synth_level
build/$(1)/1_synth.v: flow/synth.tcl flow/synth.mk $$(SYNTH_FILES_$(1))
	mkdir -p build/$(1) build/synth/$(1)
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$$(SYNTH_FILES_$(1))" \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_CELL_LIBS="$$(SYNTH_LVT_LIBS)" \
	SYNTH_FAST_LIBS="$$(SYNTH_SLVT_LIBS)" \
	SYNTH_MACRO_LIBS="$$(SYNTH_MACRO_LIBS)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_PERIOD_PS=$$(SYNTH_PERIOD_PS) \
	SYNTH_ABC_SCRIPT=$$(SYNTH_ABC_SCRIPT) \
	SYNTH_ABC_DRIVER=BUFx4_ASAP7_75t_L \
	SYNTH_ABC_LOAD=3.9 \
	SYNTH_ADDER_MAP="$$(SYNTH_ADDER_MAP)" \
	SYNTH_NOABC=$$(SYNTH_NOABC) \
	SYNTH_BOOTH=$$(SYNTH_BOOTH) \
	SYNTH_EXTRA_MAPS="$$(SYNTH_EXTRA_MAPS)" \
	SYNTH_FAST_LIMIT=$$(SYNTH_FAST_LIMIT) \
	SYNTH_FAST_AREA_FACTOR=$$(SYNTH_FAST_AREA_FACTOR) \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" \
	SYNTH_REPORTS=build/$(1)/reports \
	SYNTH_SCRATCH=build/synth/$(1) \
	SYNTH_NETLIST=$$@.tmp \
	$$(YOSYS) -q -l build/$(1)/1_synth.log -c flow/synth.tcl
	mv $$@.tmp $$@

.PHONY: synth-$(1)
synth-$(1): build/$(1)/1_synth.v
endef

$(foreach level,tsched_part tsched_top,$(eval $(call synth_level,$(level))))
