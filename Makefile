include tools/tools.mk

BUILD_DIR ?= build
THREADS ?= 8
LEVELS = mtb_core corowa_mtb
CORNERS = SS TT FF
MODES = func shift
STAGES = floorplan place cts groute route final

RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON = flow/platform.tcl flow/common.tcl tools/layout_hooks.tcl
PARTITION = $(BUILD_DIR)/mtb_core
TOP = $(BUILD_DIR)/corowa_mtb
VIEWS = $(PARTITION)/views/mtb_core.lef $(foreach corner,$(CORNERS),$(PARTITION)/views/mtb_core_$(corner).lib)

# CPUS pins every run to a set of processors (taskset's list, such as 0-7); empty leaves them free
CPUS ?=
PIN = $(if $(CPUS),taskset -c $(CPUS))
STAMP = python3 scripts/stamp.py

export BUILD_DIR THREADS

.PHONY: all check-floorplan early flow-ci images signoff FORCE abstract-mtb_core layout-mtb_core layout-corowa_mtb \
  $(foreach level,$(LEVELS),synth-$(level) $(foreach stage,$(STAGES) gds check equivalence early signoff,$(stage)-$(level))) \
  signoff-mtb_core-eco signoff-corowa_mtb-eco
.DELETE_ON_ERROR:
.SECONDARY:

# every result: both levels through GDS, the partition's views, the layout checks and the floorplan check
all: layout-mtb_core layout-corowa_mtb gds-mtb_core gds-corowa_mtb

# each level's layout through fill with its checks, and the partition's views; the GDS streams apart
layout-mtb_core: final-mtb_core abstract-mtb_core check-mtb_core
layout-corowa_mtb: final-corowa_mtb check-corowa_mtb check-floorplan

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD_DIR)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): $(BUILD_DIR)/$(level)/$(stage).odb)))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD_DIR)/$(level)/final/$(level).gds))
$(foreach level,$(LEVELS),$(eval check-$(level): $(foreach mode,$(MODES),$(BUILD_DIR)/$(level)/checks_$(mode).txt)))
abstract-mtb_core: $(VIEWS)

# Each stage depends on a stamp of its sources' contents, which scripts/stamp.py rewrites only when
# they change; a fresh checkout with build/ kept then reruns nothing.
level_sources = flow/$(1)/setup.tcl $(wildcard constraints/$(1).*.sdc) /opt/signoff/sdc.tcl $(FLOW_COMMON)
stage_sources = flow/$(2).tcl $(call level_sources,$(1)) \
  $(if $(filter floorplan place,$(2)),flow/scan.tcl) \
  $(if $(filter floorplan,$(2)),flow/$(1)/floorplan.tcl) \
  $(if $(filter cts,$(2)),flow/$(1)/clock.tcl) \
  $(if $(filter check,$(2)),tools/sdc_messages.tcl)

# Synthesis stamps are written while the Makefile is read: reached through the layout's pattern
# rules, a stamp that a rule rewrites in the same run can leave the netlist remade for no change.
synth_sources = $(RTL) $(wildcard constraints/$(1).*.sdc) /opt/signoff/sdc.tcl tools/synth.tcl flow/platform.tcl
$(foreach level,$(LEVELS),$(shell $(STAMP) $(BUILD_DIR)/$(level)/synth.inputs $(call synth_sources,$(level))))

$(foreach stage,$(STAGES),$(eval \
$(BUILD_DIR)/%/$(stage).inputs: FORCE ; @$$(STAMP) $$@ $$(call stage_sources,$$*,$(stage))))

# A stamp serves one target alone: make takes a stamp that it has visited as changed for the next
# target that depends on it, even when the file kept its date.
$(foreach mode,$(MODES),$(eval \
$(BUILD_DIR)/%/check_$(mode).inputs: FORCE ; @$$(STAMP) $$@ $$(call stage_sources,$$*,check)))

$(PARTITION)/abstract_%.inputs: FORCE
	@$(STAMP) $@ $(call stage_sources,mtb_core,abstract)

$(BUILD_DIR)/%/gds.inputs: FORCE
	@$(STAMP) $@ scripts/merge_gds.py

$(BUILD_DIR)/%/image.inputs: FORCE
	@$(STAMP) $@ scripts/layout_image.py

$(BUILD_DIR)/%/equivalence.inputs: FORCE
	@$(STAMP) $@ tools/equivalence.tcl flow/platform.tcl $(RTL) $(wildcard models/*.v)

FORCE:

# Synthesis writes its netlist beside the last one and replaces it only when it differs, so that an RTL
# change in one level leaves the other's layout and GDS as they were. The done file records the run.
keep_netlist = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

$(foreach level,$(LEVELS),$(eval $(BUILD_DIR)/$(level)/synth/$(level).v: $(BUILD_DIR)/$(level)/synth/done ;))

$(PARTITION)/synth/done: $(PARTITION)/synth.inputs
	mkdir -p $(@D)
	$(PIN) $(SYNTHESIS) top mtb_core netlist $(@D)/mtb_core.v.new sdc constraints/mtb_core.func.sdc reports $(@D) \
	  rtl "$(RTL)" threads $(THREADS) stages $(@D)/stages > $(@D)/synth.log 2>&1
	$(call keep_netlist,$(@D)/mtb_core.v)
	touch $@

$(TOP)/synth/done: $(TOP)/synth.inputs $(PARTITION)/views/mtb_core_SS.lib
	mkdir -p $(@D)
	$(PIN) $(SYNTHESIS) top corowa_mtb netlist $(@D)/corowa_mtb.v.new sdc constraints/corowa_mtb.func.sdc \
	  reports $(@D) rtl "$(RTL)" blackbox mtb_core libs $(PARTITION)/views/mtb_core_SS.lib threads $(THREADS) \
	  stages $(@D)/stages > $(@D)/synth.log 2>&1
	$(call keep_netlist,$(@D)/corowa_mtb.v)
	touch $@

# layout stages, each from the database of the one before
previous_floorplan = synth/$(1).v
previous_place = floorplan.odb
previous_cts = place.odb
previous_groute = cts.odb
previous_route = groute.odb
previous_final = $(if $(filter corowa_mtb,$(1)),eco.odb,route.odb)

.SECONDEXPANSION:
$(foreach stage,$(STAGES),$(eval \
$(BUILD_DIR)/%/$(stage).odb: $(BUILD_DIR)/%/$$$$(call previous_$(stage),$$$$*) $(BUILD_DIR)/%/$(stage).inputs ; \
	LEVEL=$$* $$(PIN) $$(ROUTER) flow/$(stage).tcl > $$(@D)/$(stage).log 2>&1))

# At the top a stage after routing balances each partition's clock tap; it reads the partition's
# port registers' clock window, one corner a session.
$(TOP)/port_clock_%.inputs: FORCE
	@$(STAMP) $@ flow/corowa_mtb/port_clock.tcl flow/flat_design.tcl flow/platform.tcl $(wildcard constraints/mtb_core.*.sdc) /opt/signoff/sdc.tcl

$(TOP)/port_clock_%.txt: $(PARTITION)/final.odb $(TOP)/port_clock_%.inputs
	LEVEL=corowa_mtb CORNER=$* $(PIN) $(ROUTER) flow/corowa_mtb/port_clock.tcl > $(TOP)/port_clock_$*.log 2>&1

$(TOP)/eco.inputs: FORCE
	@$(STAMP) $@ flow/eco.tcl flow/corowa_mtb/taps.tcl $(call level_sources,corowa_mtb)

$(TOP)/eco.odb: $(TOP)/route.odb $(TOP)/eco.inputs $(TOP)/port_clock_SS.txt $(TOP)/port_clock_FF.txt $(VIEWS)
	LEVEL=corowa_mtb $(PIN) $(ROUTER) flow/eco.tcl > $(@D)/eco.log 2>&1

# the top reads the partition as a hard block at every stage
$(foreach stage,$(STAGES),$(TOP)/$(stage).odb): $(VIEWS)

# partition views for the top, from the routed database, one corner a session
$(PARTITION)/views/mtb_core_%.lib: $(PARTITION)/final.odb $(PARTITION)/abstract_%.inputs
	mkdir -p $(@D)
	LEVEL=mtb_core CORNER=$* $(PIN) $(ROUTER) flow/abstract.tcl > $(@D)/abstract_$*.log 2>&1

$(PARTITION)/views/mtb_core.lef: $(PARTITION)/views/mtb_core_SS.lib

# timing and constraint checks of the final layout, one mode a session
$(BUILD_DIR)/%/checks_func.txt: $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/check_func.inputs
	LEVEL=$* MODE=func $(PIN) $(ROUTER) flow/check.tcl > $(@D)/check_func.log 2>&1

$(BUILD_DIR)/%/checks_shift.txt: $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/check_shift.inputs
	LEVEL=$* MODE=shift $(PIN) $(ROUTER) flow/check.tcl > $(@D)/check_shift.log 2>&1

$(TOP)/checks_func.txt $(TOP)/checks_shift.txt: $(VIEWS)

# GDS: the cells' layouts merged into the final DEF, and at the top the partition's GDS as well
$(PARTITION)/final/mtb_core.gds: $(PARTITION)/final.odb $(PARTITION)/gds.inputs
	$(PIN) $(PYTHON_EXE) scripts/merge_gds.py --def $(PARTITION)/final/mtb_core.def --lef $(PARTITION)/final/lef.list \
	  --out $@ > $(PARTITION)/gds.log 2>&1

$(TOP)/final/corowa_mtb.gds: $(TOP)/final.odb $(TOP)/gds.inputs $(PARTITION)/final/mtb_core.gds
	$(PIN) $(PYTHON_EXE) scripts/merge_gds.py --def $(TOP)/final/corowa_mtb.def --lef $(TOP)/final/lef.list \
	  --block mtb_core=$(PARTITION)/final/mtb_core.gds --out $@ > $(TOP)/gds.log 2>&1

# placement pictures for the documents, generated and committed; the top's holds the partition's
# placement in each of its instances
images: doc/mtb_core.png doc/corowa_mtb.png

doc/mtb_core.png: $(PARTITION)/final.odb $(PARTITION)/image.inputs
	$(PYTHON_EXE) scripts/layout_image.py --def $(PARTITION)/final/mtb_core.def --lef $(PARTITION)/final/lef.list \
	  --width 600 --columns 3 --out $@ --command "make $@"

doc/corowa_mtb.png: $(TOP)/final.odb $(PARTITION)/final.odb $(TOP)/image.inputs
	$(PYTHON_EXE) scripts/layout_image.py --def $(TOP)/final/corowa_mtb.def --lef $(TOP)/final/lef.list \
	  --block mtb_core=$(PARTITION)/final/mtb_core.def,$(PARTITION)/final/lef.list --out $@ --command "make $@"

# equivalence of each level's final netlist to the RTL
$(foreach level,$(LEVELS),$(eval equivalence-$(level): $(BUILD_DIR)/$(level)/equivalence/pass))

$(BUILD_DIR)/%/equivalence/pass: $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/synth/$$*.v $(BUILD_DIR)/%/equivalence.inputs
	rm -f $@
	mkdir -p $(@D)
	$(PIN) $(EQUIVALENCE_SETUP) level $* rtl "$(RTL)" threads $(THREADS) > $(@D)/setup.log 2>&1
	cd $(realpath $(BUILD_DIR))/$* && $(PIN) $(EQUIVALENCE) --config equivalence/job.yaml > equivalence/check.log 2>&1
	touch $@

$(TOP)/equivalence/pass: $(VIEWS)

# CI: both levels at full size through detailed routing, the flow's checks, then equivalence
flow-ci: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.odb check-$(level))
	python3 scripts/check_flow.py --build $(BUILD_DIR) --pending signoff/pending $(LEVELS)
	$(MAKE) $(foreach level,$(LEVELS),equivalence-$(level))

# checks
check-floorplan: place-mtb_core place-corowa_mtb
	python3 scripts/check_floorplan.py --level mtb_core $(PARTITION)/place.def
	python3 scripts/check_floorplan.py --level corowa_mtb --lef $(PARTITION)/views/mtb_core.lef $(TOP)/place.def

early: $(foreach level,$(LEVELS),early-$(level))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD_DIR)/%/place.odb
	$(SIGNOFF) signoff/$*.toml --early $(BUILD_DIR)/$*/place.def

early-corowa_mtb: abstract-mtb_core

# The whole sign-off, one level at a time, the partition first: the base pair, then the revision's.
# A top's run reads its partition's run from the same build folder. SIGNOFF_JOBS checks side by side.
SIGNOFF_JOBS ?= 4
.NOTPARALLEL: signoff
signoff: signoff-mtb_core signoff-corowa_mtb signoff-mtb_core-eco signoff-corowa_mtb-eco own-checks

# the project's own checks of both revisions, which the sign-off command does not make
.PHONY: own-checks
own-checks: check-floorplan check-flat scan-mtb_core scan-corowa_mtb reset-netlist-mtb_core \
  check-floorplan-eco check-flat-eco scan-mtb_core-eco scan-corowa_mtb-eco reset-netlist-mtb_core-eco \
  one-lane-rate

signoff-mtb_core: gds-mtb_core
	$(SIGNOFF) signoff/mtb_core.toml -j $(SIGNOFF_JOBS)

signoff-corowa_mtb: gds-corowa_mtb abstract-mtb_core
	$(SIGNOFF) signoff/corowa_mtb.toml -j $(SIGNOFF_JOBS)

signoff-mtb_core-eco: gds-mtb_core-eco revision
	$(SIGNOFF) signoff/mtb_core-eco.toml -j $(SIGNOFF_JOBS)

signoff-corowa_mtb-eco: gds-corowa_mtb-eco abstract-mtb_core-eco revision
	$(SIGNOFF) signoff/corowa_mtb-eco.toml -j $(SIGNOFF_JOBS)

include tests/tests.mk
include tests/reset/reset.mk
include tests/scan/scan.mk
include flow/flat.mk
include formal/formal.mk
include eco/eco.mk
include flow/revision.mk
include flow/revision_top.mk
include flow/views.mk
