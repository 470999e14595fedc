# flat timing, clock reports and floorplan figures of the final layouts, in $(BUILD_DIR)/flat

FLAT = $(BUILD_DIR)/flat
FLAT_CORNERS = SS FF
FLAT_TIMING = $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(mode)_$(corner).txt))
CLOCK_REPORTS = $(foreach level,$(LEVELS) flat,$(foreach corner,$(FLAT_CORNERS),$(FLAT)/clock_$(level)_$(corner).txt))
FINAL_LAYOUTS = $(BUILD_DIR)/mtb_core/final.odb $(BUILD_DIR)/corowa_mtb/final.odb
FLAT_SOURCES = flow/flat_design.tcl flow/platform.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

.PHONY: flat-timing clock-report floorplan-figures check-flat

flat-timing: $(FLAT_TIMING)
clock-report: $(CLOCK_REPORTS)
floorplan-figures: $(FLAT)/floorplan.txt

check-flat: $(FLAT_TIMING) $(CLOCK_REPORTS) $(FLAT)/floorplan.txt
	python3 scripts/check_flat.py --build $(FLAT) --pending signoff/pending

$(FLAT)/flat_%.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/flat.tcl flow/flat_ports.tcl tools/sdc_messages.tcl $(FLAT_SOURCES)

$(FLAT)/reference_%.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/flat_reference.tcl flow/flat_ports.tcl $(FLAT_SOURCES)

$(FLAT)/clock_%.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/clock_report.tcl $(FLAT_SOURCES)

$(FLAT)/floorplan_figures.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ scripts/floorplan_figures.py scripts/check_floorplan.py

# the top's reference registers of the port budgets, with the partition's view, for flat timing
$(FLAT)/reference_%.txt: $(FLAT)/reference_%.inputs $(FINAL_LAYOUTS) $(VIEWS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(PIN) $(ROUTER) flow/flat_reference.tcl \
	  > $(FLAT)/reference_$*.log 2>&1

# one mode and one corner a session, named flat_MODE_CORNER
$(FLAT)/flat_%.txt: $(FLAT)/flat_%.inputs $(FLAT)/reference_%.txt $(FINAL_LAYOUTS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(PIN) $(ROUTER) flow/flat.tcl \
	  > $(FLAT)/flat_$*.log 2>&1

# one level and one corner a session, named clock_LEVEL_CORNER
$(FLAT)/clock_%.txt: $(FLAT)/clock_%.inputs $(FINAL_LAYOUTS) $(VIEWS)
	LEVEL=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) \
	  $(PIN) $(ROUTER) flow/clock_report.tcl > $(FLAT)/clock_$*.log 2>&1

$(FLAT)/floorplan.txt: $(FLAT)/floorplan_figures.inputs $(FINAL_LAYOUTS)
	python3 scripts/floorplan_figures.py --build $(BUILD_DIR) --out $@ > $(FLAT)/floorplan.log 2>&1
