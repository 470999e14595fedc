# flat timing, clock reports and floorplan figures of the final layouts, in $(BUILD_DIR)/flat; the
# revision's rules, into $(BUILD_DIR)/flat-eco, are made in flow/revision_top.mk

FLAT_CORNERS = SS FF
FLAT_SOURCES = flow/flat_design.tcl flow/platform.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

.PHONY: flat-timing clock-report floorplan-figures check-flat

# $(1) the suffix of the results' folder and targets, empty for the base, $(2) the build folder that
# the scripts read the levels from, $(3) the partition's views that the top reads, $(4) what that
# folder needs
define flat_rules
FLAT$(1) = $(BUILD_DIR)/flat$(1)
FLAT_TIMING$(1) = $$(foreach mode,$$(MODES),$$(foreach corner,$$(FLAT_CORNERS),$$(FLAT$(1))/flat_$$(mode)_$$(corner).txt))
CLOCK_REPORTS$(1) = $$(foreach level,$$(LEVELS) flat,$$(foreach corner,$$(FLAT_CORNERS),$$(FLAT$(1))/clock_$$(level)_$$(corner).txt))
FINAL_LAYOUTS$(1) = $(BUILD_DIR)/mtb_core$(1)/final.odb $(BUILD_DIR)/corowa_mtb$(1)/final.odb $(4)

flat-timing$(1): $$(FLAT_TIMING$(1))
clock-report$(1): $$(CLOCK_REPORTS$(1))
floorplan-figures$(1): $$(FLAT$(1))/floorplan.txt

check-flat$(1): $$(FLAT_TIMING$(1)) $$(CLOCK_REPORTS$(1)) $$(FLAT$(1))/floorplan.txt
	python3 scripts/check_flat.py --build $$(FLAT$(1)) --key flat$(1) --pending signoff/pending

$$(FLAT$(1))/flat_%.inputs: FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/flat.tcl flow/flat_ports.tcl tools/sdc_messages.tcl $$(FLAT_SOURCES)

$$(FLAT$(1))/reference_%.inputs: FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/flat_reference.tcl flow/flat_ports.tcl $$(FLAT_SOURCES)

$$(FLAT$(1))/clock_%.inputs: FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/clock_report.tcl $$(FLAT_SOURCES)

$$(FLAT$(1))/floorplan_figures.inputs: FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ scripts/floorplan_figures.py scripts/check_floorplan.py

# the top's reference registers of the port budgets, with the partition's view, for flat timing
$$(FLAT$(1))/reference_%.txt: $$(FLAT$(1))/reference_%.inputs $$(FINAL_LAYOUTS$(1)) $(3)
	BUILD_DIR=$(2) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $$(PIN) $$(ROUTER) \
	  flow/flat_reference.tcl > $$(FLAT$(1))/reference_$$*.log 2>&1

# one mode and one corner a session, named flat_MODE_CORNER
$$(FLAT$(1))/flat_%.txt: $$(FLAT$(1))/flat_%.inputs $$(FLAT$(1))/reference_%.txt $$(FINAL_LAYOUTS$(1))
	BUILD_DIR=$(2) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $$(PIN) $$(ROUTER) \
	  flow/flat.tcl > $$(FLAT$(1))/flat_$$*.log 2>&1

# one level and one corner a session, named clock_LEVEL_CORNER
$$(FLAT$(1))/clock_%.txt: $$(FLAT$(1))/clock_%.inputs $$(FINAL_LAYOUTS$(1)) $(3)
	BUILD_DIR=$(2) LEVEL=$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*) CORNER=$$(lastword $$(subst _, ,$$*)) \
	  $$(PIN) $$(ROUTER) flow/clock_report.tcl > $$(FLAT$(1))/clock_$$*.log 2>&1

$$(FLAT$(1))/floorplan.txt: $$(FLAT$(1))/floorplan_figures.inputs $$(FINAL_LAYOUTS$(1))
	python3 scripts/floorplan_figures.py --build $(2) --out $$@ > $$(FLAT$(1))/floorplan.log 2>&1
endef

$(eval $(call flat_rules,,$(BUILD_DIR),$(VIEWS)))
