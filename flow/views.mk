# hand-off views of the final layouts, in $(BUILD_DIR)/views/REVISION

# A revision is a level's final database in $(BUILD_DIR)/REVISION: LEVEL for the base design, and
# LEVEL-NAME for a revised one, whose top reads the partition's views of the same revision.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_REVISIONS = $(LEVELS) mtb_core-eco corowa_mtb-eco

view_level = $(firstword $(subst -, ,$(1)))
view_partition = $(if $(filter corowa_mtb,$(call view_level,$(1))),mtb_core$(patsubst corowa_mtb%,%,$(1)))
view_sources = flow/view_common.tcl $(call level_sources,$(call view_level,$(1)))
view_env = LEVEL=$(call view_level,$(1)) REVISION=$(1)$(if $(call view_partition,$(1)), BLOCK_VIEWS=$(VIEWS_DIR)/$(call view_partition,$(1)))
view_block_libs = $(foreach partition,$(call view_partition,$(1)),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(partition)/mtb_core_$(corner).lib))
view_files = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(1)/$(2)_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEWS_DIR)/$(1)/$(2)_$(mode).sdc) \
  $(VIEWS_DIR)/$(1)/$(2).lef $(VIEWS_DIR)/$(1)/$(2).v $(VIEWS_DIR)/$(1)/$(2)_pg.v \
  $(VIEWS_DIR)/$(1)/$(2)_SS_TT_FF.spef $(VIEWS_DIR)/$(1)/$(2).gds
view_readbacks = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/logs/$(1)/readback_$(mode)_$(corner).pass))

.PHONY: views $(addprefix views-,$(VIEW_REVISIONS))

views: $(addprefix views-,$(VIEW_REVISIONS))

# $(1) revision, $(2) level. The database and its GDS come first, so that a missing database is the
# error that make reports. Reached first through a view instead, make 4.4 took the partition's
# synthesis as out of date in a complete build, and reran the whole flow; it does the same for
# checks_func.txt ahead of final/mtb_core.gds under one target.
define view_rules
views-$(1): $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final/$(2).gds $(VIEWS_DIR)/$(1)/manifest.txt

# netlists and the LEF abstract
$(VIEWS_DIR)/logs/$(1)/layout.inputs: FORCE
	@$$(STAMP) $$@ flow/view_layout.tcl $(call view_sources,$(1))

$(VIEWS_DIR)/$(1)/$(2).v $(VIEWS_DIR)/$(1)/$(2)_pg.v $(VIEWS_DIR)/$(1)/$(2).lef &: $(BUILD_DIR)/$(1)/final.odb \
  $(VIEWS_DIR)/logs/$(1)/layout.inputs
	mkdir -p $$(@D)
	$(call view_env,$(1)) $$(PIN) $$(ROUTER) flow/view_layout.tcl > $(VIEWS_DIR)/logs/$(1)/layout.log 2>&1

# The final stage extracts once, with the kit's single set of RC rules, so one SPEF serves every
# corner; its name says so.
$(VIEWS_DIR)/$(1)/$(2)_SS_TT_FF.spef: $(BUILD_DIR)/$(1)/final.odb
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/final/$(2).spef $$@

$(VIEWS_DIR)/$(1)/$(2).gds: $(BUILD_DIR)/$(1)/final/$(2).gds
	mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/final/$(2).gds $$@

$(VIEWS_DIR)/logs/$(1)/manifest.inputs: FORCE
	@$$(STAMP) $$@ scripts/view_manifest.py

$(VIEWS_DIR)/$(1)/manifest.txt: $(call view_files,$(1),$(2)) $(call view_readbacks,$(1)) \
  $(VIEWS_DIR)/logs/$(1)/manifest.inputs
	python3 scripts/view_manifest.py --out $$@ $(call view_files,$(1),$(2))
endef

# Liberty, one corner a session: $(1) revision, $(2) level, $(3) corner
define view_timing_rules
$(VIEWS_DIR)/logs/$(1)/timing_$(3).inputs: FORCE
	@$$(STAMP) $$@ flow/view_timing.tcl $(call view_sources,$(1))

$(VIEWS_DIR)/$(1)/$(2)_$(3).lib: $(BUILD_DIR)/$(1)/final.odb $(VIEWS_DIR)/logs/$(1)/timing_$(3).inputs \
  $(call view_block_libs,$(1))
	mkdir -p $$(@D)
	$(call view_env,$(1)) CORNER=$(3) $$(PIN) $$(ROUTER) flow/view_timing.tcl > $(VIEWS_DIR)/logs/$(1)/timing_$(3).log 2>&1
endef

# SDC, one mode a session: $(1) revision, $(2) level, $(3) mode
define view_sdc_rules
$(VIEWS_DIR)/logs/$(1)/sdc_$(3).inputs: FORCE
	@$$(STAMP) $$@ flow/view_sdc.tcl $(call view_sources,$(1))

$(VIEWS_DIR)/$(1)/$(2)_$(3).sdc: $(BUILD_DIR)/$(1)/final.odb $(VIEWS_DIR)/logs/$(1)/sdc_$(3).inputs \
  $(call view_block_libs,$(1))
	mkdir -p $$(@D)
	$(call view_env,$(1)) MODE=$(3) $$(PIN) $$(ROUTER) flow/view_sdc.tcl > $(VIEWS_DIR)/logs/$(1)/sdc_$(3).log 2>&1
endef

# the written SDC read back on the written netlist in a fresh session, with one corner's libraries
# alone: $(1) revision, $(2) level, $(3) mode, $(4) corner
define view_readback_rules
$(VIEWS_DIR)/logs/$(1)/readback_$(3)_$(4).inputs: FORCE
	@$$(STAMP) $$@ flow/view_sdc_check.tcl tools/sdc_messages.tcl flow/platform.tcl

$(VIEWS_DIR)/logs/$(1)/readback_$(3)_$(4).pass: $(VIEWS_DIR)/$(1)/$(2)_$(3).sdc $(VIEWS_DIR)/$(1)/$(2).v \
  $(VIEWS_DIR)/logs/$(1)/readback_$(3)_$(4).inputs $(call view_block_libs,$(1))
	rm -f $$@
	$(call view_env,$(1)) MODE=$(3) CORNER=$(4) $$(PIN) $$(ROUTER) flow/view_sdc_check.tcl \
	  > $(VIEWS_DIR)/logs/$(1)/readback_$(3)_$(4).log 2>&1
	touch $$@
endef

# each revision asked for, and the partition revision that a top reads
view_rule_revisions = $(sort $(VIEW_REVISIONS) $(foreach revision,$(VIEW_REVISIONS),$(call view_partition,$(revision))))
$(foreach revision,$(view_rule_revisions),$(eval $(call view_rules,$(revision),$(call view_level,$(revision)))) \
  $(foreach corner,$(CORNERS),$(eval $(call view_timing_rules,$(revision),$(call view_level,$(revision)),$(corner)))) \
  $(foreach mode,$(MODES),$(eval $(call view_sdc_rules,$(revision),$(call view_level,$(revision)),$(mode))) \
    $(foreach corner,$(CORNERS),$(eval $(call view_readback_rules,$(revision),$(call view_level,$(revision)),$(mode),$(corner))))))
