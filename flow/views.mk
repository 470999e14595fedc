# hand-off views of the final layouts, in $(BUILD_DIR)/views/REVISION

# A revision is a level's final database in $(BUILD_DIR)/REVISION: LEVEL for the base design, and
# LEVEL-NAME for a revised one, whose top reads the partition's views of the same revision.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_REVISIONS = $(LEVELS)
view_sources = flow/view_common.tcl $(call level_sources,$(1))

view_level = $(firstword $(subst -, ,$(1)))
view_partition = $(if $(filter corowa_mtb,$(call view_level,$(1))),mtb_core$(patsubst corowa_mtb%,%,$(1)))

.PHONY: views $(addprefix views-,$(VIEW_REVISIONS))

views: $(addprefix views-,$(VIEW_REVISIONS))

# $(1) revision, $(2) level, $(3) the partition's revision at the top. Every view names the revision's
# database first, so that a missing one is the error that make reports.
define view_rules
views-$(1): $(VIEWS_DIR)/$(1)/manifest.txt

$(VIEWS_DIR)/logs/$(1)/timing_%.inputs: FORCE
	@$$(STAMP) $$@ flow/view_timing.tcl $(call view_sources,$(2))

$(VIEWS_DIR)/logs/$(1)/layout.inputs: FORCE
	@$$(STAMP) $$@ flow/view_layout.tcl $(call view_sources,$(2))

$(VIEWS_DIR)/logs/$(1)/sdc_%.inputs: FORCE
	@$$(STAMP) $$@ flow/view_sdc.tcl $(call view_sources,$(2))

$(VIEWS_DIR)/logs/$(1)/readback_%.inputs: FORCE
	@$$(STAMP) $$@ flow/view_sdc_check.tcl tools/sdc_messages.tcl flow/platform.tcl

$(1)_view_env = LEVEL=$(2) REVISION=$(1)$(if $(3), BLOCK_VIEWS=$(VIEWS_DIR)/$(3))
$(1)_block_libs = $(if $(3),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(3)/mtb_core_$(corner).lib))

# Liberty, one corner a session
$(VIEWS_DIR)/$(1)/$(2)_%.lib: $(BUILD_DIR)/$(1)/final.odb $(VIEWS_DIR)/logs/$(1)/timing_%.inputs $$($(1)_block_libs)
	mkdir -p $$(@D)
	$$($(1)_view_env) CORNER=$$* $$(PIN) $$(ROUTER) flow/view_timing.tcl > $(VIEWS_DIR)/logs/$(1)/timing_$$*.log 2>&1

# netlists and the LEF abstract, which is written last
$(VIEWS_DIR)/$(1)/$(2).lef: $(BUILD_DIR)/$(1)/final.odb $(VIEWS_DIR)/logs/$(1)/layout.inputs
	mkdir -p $$(@D)
	$$($(1)_view_env) $$(PIN) $$(ROUTER) flow/view_layout.tcl > $(VIEWS_DIR)/logs/$(1)/layout.log 2>&1

$(VIEWS_DIR)/$(1)/$(2).v $(VIEWS_DIR)/$(1)/$(2)_pg.v: $(VIEWS_DIR)/$(1)/$(2).lef

# SDC, one mode a session, then read back on the written netlist in a fresh one
$(VIEWS_DIR)/$(1)/$(2)_%.sdc: $(BUILD_DIR)/$(1)/final.odb $(VIEWS_DIR)/logs/$(1)/sdc_%.inputs $$($(1)_block_libs)
	mkdir -p $$(@D)
	$$($(1)_view_env) MODE=$$* $$(PIN) $$(ROUTER) flow/view_sdc.tcl > $(VIEWS_DIR)/logs/$(1)/sdc_$$*.log 2>&1

# readback_MODE_CORNER: each corner in a session of its own, with its own libraries alone
$(VIEWS_DIR)/logs/$(1)/readback_%.pass: $(VIEWS_DIR)/$(1)/$(2)_$$$$(firstword $$$$(subst _, ,$$$$*)).sdc \
  $(VIEWS_DIR)/$(1)/$(2).v $(VIEWS_DIR)/logs/$(1)/readback_%.inputs $$($(1)_block_libs)
	rm -f $$@
	$$($(1)_view_env) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $$(PIN) $$(ROUTER) \
	  flow/view_sdc_check.tcl > $(VIEWS_DIR)/logs/$(1)/readback_$$*.log 2>&1
	touch $$@

# The final stage extracts once, with the kit's single set of RC rules, so one SPEF serves every
# corner; its name says so.
$(VIEWS_DIR)/$(1)/$(2)_SS_TT_FF.spef: $(BUILD_DIR)/$(1)/final.odb
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/final/$(2).spef $$@

$(VIEWS_DIR)/$(1)/$(2).gds: $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final/$(2).gds
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/final/$(2).gds $$@

$(1)_views = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(1)/$(2)_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEWS_DIR)/$(1)/$(2)_$(mode).sdc) \
  $(VIEWS_DIR)/$(1)/$(2).lef $(VIEWS_DIR)/$(1)/$(2).v $(VIEWS_DIR)/$(1)/$(2)_pg.v \
  $(VIEWS_DIR)/$(1)/$(2)_SS_TT_FF.spef $(VIEWS_DIR)/$(1)/$(2).gds

$(1)_readbacks = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/logs/$(1)/readback_$(mode)_$(corner).pass))

$(VIEWS_DIR)/$(1)/manifest.txt: $$($(1)_views) $$($(1)_readbacks) scripts/view_manifest.py
	python3 scripts/view_manifest.py --out $$@ $$($(1)_views)
endef

# rules for each revision asked for, and for the partition revision that a top reads
view_rule_revisions = $(sort $(VIEW_REVISIONS) $(foreach revision,$(VIEW_REVISIONS),$(call view_partition,$(revision))))
$(foreach revision,$(view_rule_revisions),$(eval \
  $(call view_rules,$(revision),$(call view_level,$(revision)),$(call view_partition,$(revision)))))
