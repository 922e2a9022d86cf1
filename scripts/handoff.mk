# Hand-off views of both revisions

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_LEVELS := tsched_part tsched_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Routed level of each revision that the views are taken from
HANDOFF_SOURCE_base_tsched_part := $(BUILD)/tsched_part
HANDOFF_SOURCE_base_tsched_top := $(BUILD)/tsched_top
HANDOFF_SOURCE_eco_tsched_part := $(BUILD)/tsched_part_eco
HANDOFF_SOURCE_eco_tsched_top := $(BUILD)/tsched_top_eco

# The views script of each level: the partition's also notes its port registers' clock latency
HANDOFF_SCRIPT_tsched_part := flow/views.tcl
HANDOFF_SCRIPT_tsched_top := scripts/handoff_views.tcl
HANDOFF_EXTRA_tsched_part := $(addprefix tsched_part_,$(addsuffix .latency,$(HANDOFF_CORNERS)))
HANDOFF_EXTRA_tsched_top :=

# The session that derates the setup and hold checks of a level's timing model.
# The top's model is left as write_timing_model gives it (its ports are timed
# on two clocks, which flow/view_checks.tcl does not handle yet).
HANDOFF_CHECKS_tsched_part := flow/view_checks.tcl
HANDOFF_CHECKS_tsched_top :=

# The top's model reads the partition's models of the same revision
HANDOFF_NEEDS_tsched_part :=
HANDOFF_NEEDS_tsched_top = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/tsched_part/tsched_part_$(corner).lib)

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
	@echo "== hand-off views of both revisions are in $(HANDOFF_DIR)"

# One revision and level: copy the layout, netlist, parasitics and constraints,
# then write the abstract and one timing model per corner, each in its own session.
# Every input is checked first, so that a missing view stops the target.
define handoff_level
HANDOFF_FILES_$(1)_$(2) := $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .v .spef .lef \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
  $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(HANDOFF_EXTRA_$(2)))

handoff-$(1): $$(HANDOFF_FILES_$(1)_$(2))

$$(HANDOFF_FILES_$(1)_$(2)) &: $(HANDOFF_SOURCE_$(1)_$(2))/6_final.odb $(HANDOFF_SOURCE_$(1)_$(2))/final.gds \
    $(HANDOFF_SCRIPT_$(2)) $(HANDOFF_CHECKS_$(2)) flow/common.tcl flow/$(2).cfg.tcl flow/$(2).closure.tcl \
    $(foreach mode,$(HANDOFF_MODES),$(CONSTRAINTS_DIR)/$(2).$(mode).sdc) $(call HANDOFF_NEEDS_$(2),$(1))
	@for input in $(addprefix $(HANDOFF_SOURCE_$(1)_$(2))/,6_final.odb final.gds 6_final.v 6_final.spef); do \
	  test -s $$$$input || { echo "hand-off of $(1) $(2): $$$$input is missing"; exit 1; }; \
	done
	@echo "== hand-off of $(1) $(2) from $(HANDOFF_SOURCE_$(1)_$(2))"
	rm -rf $(HANDOFF_DIR)/$(1)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)/logs
	cp $(HANDOFF_SOURCE_$(1)_$(2))/final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(HANDOFF_SOURCE_$(1)_$(2))/6_final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	cp $(HANDOFF_SOURCE_$(1)_$(2))/6_final.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2).spef
	for mode in $(HANDOFF_MODES); do \
	  cp $(CONSTRAINTS_DIR)/$(2).$$$$mode.sdc $(HANDOFF_DIR)/$(1)/$(2)/; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$(2) BUILD_DIR=$(HANDOFF_DIR)/$(1)/$(2) CONSTRAINTS=$(CONSTRAINTS_DIR)/$(2).func.sdc \
	    BLOCK_VIEWS=$(HANDOFF_DIR)/$(1)/tsched_part SOURCE_DB=$(HANDOFF_SOURCE_$(1)_$(2))/6_final.odb \
	    CORNER=$$$$corner $(OPENROAD) $(HANDOFF_SCRIPT_$(2)) > $(HANDOFF_DIR)/$(1)/$(2)/logs/views_$$$$corner.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_DIR)/$(1)/$(2)/logs/views_$$$$corner.log; exit 1; }; \
	  if [ -n "$(HANDOFF_CHECKS_$(2))" ]; then \
	    LEVEL=$(2) BUILD_DIR=$(HANDOFF_DIR)/$(1)/$(2) CONSTRAINTS=$(CONSTRAINTS_DIR)/$(2).func.sdc \
	      BLOCK_VIEWS=$(HANDOFF_DIR)/$(1)/tsched_part SOURCE_DB=$(HANDOFF_SOURCE_$(1)_$(2))/6_final.odb \
	      CORNER=$$$$corner VIEW_MODEL=$(HANDOFF_DIR)/$(1)/$(2)/views/$(2)_$$$${corner}_model.lib \
	      VIEW_OUT=$(HANDOFF_DIR)/$(1)/$(2)/views/$(2)_$$$$corner.lib $(OPENROAD) $(HANDOFF_CHECKS_$(2)) \
	      > $(HANDOFF_DIR)/$(1)/$(2)/logs/view_checks_$$$$corner.log 2>&1 || \
	      { tail -n 20 $(HANDOFF_DIR)/$(1)/$(2)/logs/view_checks_$$$$corner.log; exit 1; }; \
	    rm $(HANDOFF_DIR)/$(1)/$(2)/views/$(2)_$$$${corner}_model.lib; \
	  fi; \
	  echo "== $(1) $(2) views at the $$$$corner corner"; \
	done
	@if [ -d $(HANDOFF_DIR)/$(1)/$(2)/views ]; then \
	  mv $(HANDOFF_DIR)/$(1)/$(2)/views/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/views/$(2)_*.lib \
	    $(HANDOFF_DIR)/$(1)/$(2)/views/$(2)_*.latency $(HANDOFF_DIR)/$(1)/$(2)/; \
	  rm -r $(HANDOFF_DIR)/$(1)/$(2)/views; \
	fi
	@for output in $$(HANDOFF_FILES_$(1)_$(2)); do \
	  test -s $$$$output || { echo "hand-off of $(1) $(2): $$$$output was not written"; exit 1; }; \
	done
	@echo "== hand-off of $(1) $(2) is in $(HANDOFF_DIR)/$(1)/$(2)"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(revision),$(level)))))
