# The revised top in $(BUILD_DIR)/corowa_mtb-eco: the base top's layout, unchanged, with the revised
# partition's views and GDS. The ECO keeps the partition's outline, pins and obstructions, which the
# abstracts' comparison holds, so the top's database, netlist and parasitics are the base's.

TOP_ECO = $(BUILD_DIR)/corowa_mtb-eco
ECO_VIEWS = $(ECO)/views/mtb_core.lef $(foreach corner,$(CORNERS),$(ECO)/views/mtb_core_$(corner).lib)
TOP_FILES = final/corowa_mtb.def final/corowa_mtb.v final/corowa_mtb.spef final_checks.txt synth/corowa_mtb.v

.PHONY: abstract-mtb_core-eco top-eco gds-corowa_mtb-eco check-corowa_mtb-eco scan-corowa_mtb-eco \
  check-floorplan-eco flat-timing-eco clock-report-eco floorplan-figures-eco check-flat-eco

# every result of the revised top: GDS, views and the flow's timing checks
top-eco: gds-corowa_mtb-eco check-corowa_mtb-eco

abstract-mtb_core-eco: $(ECO_VIEWS) $(ECO)/views/lef_check.txt
gds-corowa_mtb-eco: $(TOP_ECO)/final/corowa_mtb.gds
check-corowa_mtb-eco: $(TOP_ECO)/checks_func.txt $(TOP_ECO)/checks_shift.txt

# revised partition views, from its final database, one corner a session, as the base's
$(ECO)/abstract_%.inputs: FORCE
	@$(STAMP) $@ $(call stage_sources,mtb_core,abstract) flow/mtb_core-eco/setup.tcl

$(ECO)/views/mtb_core_%.lib: $(ECO)/final.odb $(ECO)/abstract_%.inputs
	mkdir -p $(@D)
	LEVEL=mtb_core-eco CORNER=$* $(PIN) $(ROUTER) flow/abstract.tcl > $(@D)/abstract_$*.log 2>&1

$(ECO)/views/mtb_core.lef: $(ECO)/views/mtb_core_SS.lib

# The revised abstract against the base's: the top is kept only while they agree. The script's
# stamp keeps a fresh checkout from streaming the top's GDS again for a new file date alone.
$(ECO)/lef_check.inputs: FORCE
	@$(STAMP) $@ scripts/compare_lef.py

$(ECO)/views/lef_check.txt: $(ECO)/views/mtb_core.lef $(PARTITION)/views/mtb_core.lef $(ECO)/lef_check.inputs
	python3 scripts/compare_lef.py --macro mtb_core $(PARTITION)/views/mtb_core.lef $(ECO)/views/mtb_core.lef \
	  > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# The base top's final files, copied as they are; the database goes last, since the rules below
# take it for all of them.
$(TOP_ECO)/final.odb: $(TOP)/final.odb $(TOP)/synth/corowa_mtb.v
	mkdir -p $(TOP_ECO)/final $(TOP_ECO)/synth
	$(foreach file,$(TOP_FILES),cp $(TOP)/$(file) $(TOP_ECO)/$(file) &&) true
	sed 's|[^ ]*/mtb_core\.lef$$|$(ECO)/views/mtb_core.lef|' $(TOP)/final/lef.list > $(TOP_ECO)/final/lef.list
	grep -qx '$(ECO)/views/mtb_core.lef' $(TOP_ECO)/final/lef.list
	cp $(TOP)/final.odb $@

$(addprefix $(TOP_ECO)/,$(TOP_FILES) final/lef.list): $(TOP_ECO)/final.odb

# GDS: the base top's DEF with the revised partition's layout in its six instances
$(TOP_ECO)/final/corowa_mtb.gds: $(TOP_ECO)/final.odb $(TOP_ECO)/gds.inputs $(ECO)/final/mtb_core.gds \
  $(ECO)/views/lef_check.txt
	$(PIN) $(PYTHON_EXE) scripts/merge_gds.py --def $(TOP_ECO)/final/corowa_mtb.def --lef $(TOP_ECO)/final/lef.list \
	  --block mtb_core=$(ECO)/final/mtb_core.gds --out $@ > $(TOP_ECO)/gds.log 2>&1

# The top's timing and constraint checks with the revised partition's views, one mode a session,
# through the revision's own setup; their stamps name the top's sources.
$(foreach mode,$(MODES),$(eval \
$(TOP_ECO)/check_$(mode).inputs: FORCE ; @$$(STAMP) $$@ $$(call stage_sources,corowa_mtb,check) flow/corowa_mtb-eco/setup.tcl))

$(TOP_ECO)/checks_func.txt $(TOP_ECO)/checks_shift.txt: $(ECO_VIEWS) $(ECO)/views/lef_check.txt

# scan shift through every chain of the revised top, whose chains 0 to 3 pass the revised partitions
TOP_ECO_SCAN = $(BUILD_DIR)/scan/corowa_mtb-eco

scan-corowa_mtb-eco: $(TOP_ECO)/final.odb $(ECO)/final.odb
	$(if $(SIMULATOR),,$(error SIMULATOR is not set; tools/tools.mk holds the simulator's command))
	mkdir -p $(TOP_ECO_SCAN)
	$(SCAN_SCRIPT) setup --level corowa_mtb --netlist $(TOP_ECO)/final/corowa_mtb.v --log $(TOP)/place.log \
	  --partition $(ECO)/final/mtb_core.v --partition-log $(ECO)/revision.log \
	  --cells $(SCAN_CELLS) --memory $(SCAN_MEMORIES) --out $(TOP_ECO_SCAN) \
	  > $(TOP_ECO_SCAN)/setup.log 2>&1 || { cat $(TOP_ECO_SCAN)/setup.log; false; }
	$(PIN) $(SIMULATOR) -f $(TOP_ECO_SCAN)/files.f tests/scan/scan_tb.sv $(SIMULATOR_TOP) scan_tb \
	  $(SIMULATOR_SEED) $(SCAN_SEED) $(SIMULATOR_THREADS) $(SCAN_THREADS) $(SIMULATOR_GATES) \
	  > $(TOP_ECO_SCAN)/sim.log 2>&1; \
	$(SCAN_SCRIPT) verdict --level corowa_mtb --trace $(TOP_ECO_SCAN)/trace.txt \
	  --table $(TOP_ECO_SCAN)/scan_chains_pkg.sv --log $(TOP_ECO_SCAN)/sim.log --status $$?

# the floorplan and scan targets on the revised partition's final DEF
check-floorplan-eco: $(ECO)/final.odb
	python3 scripts/check_floorplan.py --level mtb_core --key floorplan/mtb_core-eco $(ECO)/final/mtb_core.def

# Flat timing, clock reports and floorplan figures of the revised partition and top (flow/flat.mk).
# Their scripts read the levels from BUILD_DIR/mtb_core and BUILD_DIR/corowa_mtb and write to
# BUILD_DIR/flat, so they are given a folder of links to the revision's folders.
ECO_LEVELS = $(BUILD_DIR)/levels-eco

$(ECO_LEVELS)/links:
	mkdir -p $(ECO_LEVELS) $(BUILD_DIR)/flat-eco
	ln -sfn ../mtb_core-eco $(ECO_LEVELS)/mtb_core
	ln -sfn ../corowa_mtb-eco $(ECO_LEVELS)/corowa_mtb
	ln -sfn ../flat-eco $(ECO_LEVELS)/flat
	touch $@

$(eval $(call flat_rules,-eco,$(ECO_LEVELS),$(ECO_VIEWS) $(ECO)/views/lef_check.txt,$(ECO_LEVELS)/links))
