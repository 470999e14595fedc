# The revised issue rule as an ECO on the routed partition: the patched RTL of eco/eco.mk is synthesized,
# its changed cones are copied into the base's final database, and the base's final and check stages
# run on the result in a folder of its own.

include tools/revision.mk

ECO = $(BUILD_DIR)/mtb_core-eco
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))

.PHONY: eco-mtb_core synth-mtb_core-eco route-mtb_core-eco final-mtb_core-eco gds-mtb_core-eco \
  check-mtb_core-eco check-eco-mtb_core equivalence-mtb_core-eco scan-mtb_core-eco

# every result of the ECO: GDS, the ECO's limits, timing, scan and equivalence
eco-mtb_core: gds-mtb_core-eco check-eco-mtb_core check-mtb_core-eco scan-mtb_core-eco equivalence-mtb_core-eco

synth-mtb_core-eco: $(ECO)/synth/mtb_core.v
route-mtb_core-eco: $(ECO)/route.odb
final-mtb_core-eco: $(ECO)/final.odb
gds-mtb_core-eco: $(ECO)/final/mtb_core.gds
check-mtb_core-eco: $(ECO)/checks_func.txt $(ECO)/checks_shift.txt
check-eco-mtb_core: $(ECO)/eco_check.txt
equivalence-mtb_core-eco: $(ECO)/equivalence/pass

# synthesis of the patched RTL, as the base's
$(ECO)/synth.inputs: $(REVISION)/applied FORCE
	@$(STAMP) $@ $(REVISION_RTL) $(wildcard constraints/mtb_core.*.sdc) /opt/signoff/sdc.tcl tools/synth.tcl flow/platform.tcl

$(ECO)/synth/mtb_core.v: $(ECO)/synth/done ;

$(ECO)/synth/done: $(ECO)/synth.inputs
	mkdir -p $(@D)
	$(PIN) $(SYNTHESIS) top mtb_core netlist $(@D)/mtb_core.v.new sdc constraints/mtb_core.func.sdc reports $(@D) \
	  rtl "$(REVISION_RTL)" threads $(THREADS) stages $(@D)/stages > $(@D)/synth.log 2>&1
	$(call keep_netlist,$(@D)/mtb_core.v)
	touch $@

# the edit list: cones of the endpoints that the revision changes, against the base's final netlist
$(ECO)/edits.inputs: FORCE
	@$(STAMP) $@ scripts/eco_cones.py

$(ECO)/edits.txt: $(ECO)/synth/mtb_core.v $(PARTITION)/final.odb $(ECO)/edits.inputs
	python3 scripts/eco_cones.py --revised $(ECO)/synth/mtb_core.v --layout $(PARTITION)/final/mtb_core.v \
	  --lef-list $(PARTITION)/final/lef.list --liberty $(ECO_LIBERTY) --out $@ > $(ECO)/edits.log 2>&1 \
	  || { cat $(ECO)/edits.log; false; }

# edits, placement, scan and incremental routing on the base's final database
$(ECO)/revision.inputs: FORCE
	@$(STAMP) $@ flow/mtb_core/revision.tcl $(call level_sources,mtb_core) flow/mtb_core-eco/setup.tcl

$(ECO)/route.odb: $(PARTITION)/final.odb $(ECO)/edits.txt $(ECO)/revision.inputs
	LEVEL=mtb_core-eco $(PIN) $(ROUTER) flow/mtb_core/revision.tcl > $(ECO)/revision.log 2>&1

# The base's fill and check stages run on the revision's folder through its own setup, which takes
# the partition's; their stamps name the partition's sources.
$(ECO)/final.inputs: FORCE
	@$(STAMP) $@ $(call stage_sources,mtb_core,final) flow/mtb_core-eco/setup.tcl

$(foreach mode,$(MODES),$(eval \
$(ECO)/check_$(mode).inputs: FORCE ; @$$(STAMP) $$@ $$(call stage_sources,mtb_core,check) flow/mtb_core-eco/setup.tcl))

$(ECO)/final/mtb_core.gds: $(ECO)/final.odb $(ECO)/gds.inputs
	$(PIN) $(PYTHON_EXE) scripts/merge_gds.py --def $(ECO)/final/mtb_core.def --lef $(ECO)/final/lef.list \
	  --out $@ > $(ECO)/gds.log 2>&1

# the ECO's limits: cells added or resized, flops moved and clock cells, against the base's DEF
$(ECO)/eco_check.inputs: FORCE
	@$(STAMP) $@ scripts/check_eco.py

$(ECO)/eco_check.txt: $(ECO)/final.odb $(PARTITION)/final.odb $(ECO)/eco_check.inputs
	python3 scripts/check_eco.py --base $(PARTITION)/final/mtb_core.def --revised $(ECO)/final/mtb_core.def \
	  > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# the revision's final netlist against the patched RTL
$(ECO)/equivalence.inputs: $(REVISION)/applied FORCE
	@$(STAMP) $@ tools/equivalence_revision.tcl flow/platform.tcl $(REVISION_RTL) $(wildcard models/*.v)

$(ECO)/equivalence/pass: $(ECO)/final.odb $(ECO)/synth/mtb_core.v $(ECO)/equivalence.inputs
	rm -f $@
	mkdir -p $(@D)
	$(PIN) $(EQUIVALENCE_REVISION_SETUP) folder $(ECO) top mtb_core rtl "$(REVISION_RTL)" threads $(THREADS) \
	  > $(@D)/setup.log 2>&1
	cd $(realpath $(ECO)) && $(PIN) $(EQUIVALENCE) --config equivalence/job.yaml > equivalence/check.log 2>&1
	touch $@

# scan shift through every chain of the revised netlist, against the chain lengths that the revision
# stage traced
ECO_SCAN = $(BUILD_DIR)/scan/mtb_core-eco

scan-mtb_core-eco: $(ECO)/final.odb
	$(if $(SIMULATOR),,$(error SIMULATOR is not set; tools/tools.mk holds the simulator's command))
	mkdir -p $(ECO_SCAN)
	$(SCAN_SCRIPT) setup --level mtb_core --partition $(ECO)/final/mtb_core.v --partition-log $(ECO)/revision.log \
	  --cells $(SCAN_CELLS) --memory $(SCAN_MEMORIES) --out $(ECO_SCAN) \
	  > $(ECO_SCAN)/setup.log 2>&1 || { cat $(ECO_SCAN)/setup.log; false; }
	$(PIN) $(SIMULATOR) -f $(ECO_SCAN)/files.f tests/scan/scan_tb.sv $(SIMULATOR_TOP) scan_tb \
	  $(SIMULATOR_SEED) $(SCAN_SEED) $(SIMULATOR_THREADS) $(SCAN_THREADS) $(SIMULATOR_GATES) \
	  > $(ECO_SCAN)/sim.log 2>&1; \
	$(SCAN_SCRIPT) verdict --level mtb_core --trace $(ECO_SCAN)/trace.txt --table $(ECO_SCAN)/scan_chains_pkg.sv \
	  --log $(ECO_SCAN)/sim.log --status $$?
