include tools/tools.mk

BUILD_DIR ?= build
THREADS ?= 8
LEVELS = mtb_core corowa_mtb
CORNERS = SS TT FF

RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON = flow/platform.tcl flow/common.tcl flow/scan.tcl
PARTITION = $(BUILD_DIR)/mtb_core
TOP = $(BUILD_DIR)/corowa_mtb

export BUILD_DIR THREADS

.PHONY: all check-floorplan early $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) early-$(level)) abstract-mtb_core
.DELETE_ON_ERROR:

all: place-mtb_core place-corowa_mtb check-floorplan

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD_DIR)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD_DIR)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD_DIR)/$(level)/place.odb))
abstract-mtb_core: $(PARTITION)/views/mtb_core.lef $(foreach corner,$(CORNERS),$(PARTITION)/views/mtb_core_$(corner).lib)

# synthesis
$(PARTITION)/synth/mtb_core.v: $(RTL) constraints/mtb_core.func.sdc constraints/mtb_core.common.sdc tools/synth.tcl flow/platform.tcl
	mkdir -p $(@D)
	$(SYNTHESIS) top mtb_core netlist $@ sdc constraints/mtb_core.func.sdc reports $(@D) \
	  rtl "$(RTL)" threads $(THREADS) > $(@D)/synth.log 2>&1

$(TOP)/synth/corowa_mtb.v: $(RTL) constraints/corowa_mtb.func.sdc constraints/corowa_mtb.common.sdc \
                constraints/corowa_mtb.crossings.sdc tools/synth.tcl flow/platform.tcl $(PARTITION)/views/mtb_core_SS.lib
	mkdir -p $(@D)
	$(SYNTHESIS) top corowa_mtb netlist $@ sdc constraints/corowa_mtb.func.sdc reports $(@D) \
	  rtl "$(RTL)" blackbox mtb_core libs $(PARTITION)/views/mtb_core_SS.lib threads $(THREADS) > $(@D)/synth.log 2>&1

# layout stages, each from the database of the one before
.SECONDEXPANSION:
$(BUILD_DIR)/%/floorplan.odb: $(BUILD_DIR)/%/synth/$$*.v flow/floorplan.tcl flow/%/setup.tcl flow/%/floorplan.tcl $(FLOW_COMMON)
	LEVEL=$* $(ROUTER) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1

$(BUILD_DIR)/%/place.odb: $(BUILD_DIR)/%/floorplan.odb flow/place.tcl flow/%/setup.tcl $(FLOW_COMMON)
	LEVEL=$* $(ROUTER) flow/place.tcl > $(@D)/place.log 2>&1

$(TOP)/floorplan.odb: $(PARTITION)/views/mtb_core.lef

# partition views for the top, one corner a session
$(PARTITION)/views/mtb_core_%.lib: $(PARTITION)/place.odb flow/abstract.tcl
	mkdir -p $(@D)
	LEVEL=mtb_core CORNER=$* $(ROUTER) flow/abstract.tcl > $(@D)/abstract_$*.log 2>&1

$(PARTITION)/views/mtb_core.lef: $(PARTITION)/views/mtb_core_SS.lib

# checks
check-floorplan: place-mtb_core place-corowa_mtb
	python3 scripts/check_floorplan.py --level mtb_core $(PARTITION)/place.def
	python3 scripts/check_floorplan.py --level corowa_mtb --lef $(PARTITION)/views/mtb_core.lef $(TOP)/place.def

early: $(foreach level,$(LEVELS),early-$(level))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD_DIR)/%/place.odb
	$(SIGNOFF) signoff/$*.toml --early $(BUILD_DIR)/$*/place.def

early-corowa_mtb: abstract-mtb_core

include tests/tests.mk
