# scan shift test of each level's final netlist

SCAN_BUILD = $(BUILD_DIR)/scan
SCAN_SCRIPT = python3 tests/scan/scan_chains.py
SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MEMORIES = $(wildcard models/fakeram*.v)
SCAN_SEED ?= 1
SCAN_THREADS ?= 3

# SCAN_BREAK = CHAIN:FLOP runs the test on a copy of the level's netlist in which the SI of that
# flop, counted from the chain's scan output, skips the flop before it, so that the test must fail
SCAN_BREAK ?=
scan_folder = $(SCAN_BUILD)/$(1)$(if $(SCAN_BREAK),_break)
scan_netlist = $(if $(SCAN_BREAK),$(call scan_folder,$(1))/$(1).v,$(BUILD_DIR)/$(1)/final/$(1).v)

scan_level_mtb_core = --partition $(call scan_netlist,mtb_core)
scan_level_corowa_mtb = --netlist $(call scan_netlist,corowa_mtb) --log $(TOP)/place.log \
  --partition $(PARTITION)/final/mtb_core.v

.PHONY: scan-mtb_core scan-corowa_mtb

scan-mtb_core scan-corowa_mtb: scan-%:
	$(if $(SIMULATOR),,$(error SIMULATOR is not set; tools/tools.mk holds the simulator's command))
	mkdir -p $(call scan_folder,$*)
	$(if $(SCAN_BREAK),$(SCAN_SCRIPT) break --level $* --netlist $(BUILD_DIR)/$*/final/$*.v \
	  --chain $(word 1,$(subst :, ,$(SCAN_BREAK))) --flop $(word 2,$(subst :, ,$(SCAN_BREAK))) \
	  --cells $(SCAN_CELLS) --out $(call scan_netlist,$*))
	$(SCAN_SCRIPT) setup --level $* $(scan_level_$*) --partition-log $(PARTITION)/place.log \
	  --cells $(SCAN_CELLS) --memory $(SCAN_MEMORIES) --out $(call scan_folder,$*) \
	  > $(call scan_folder,$*)/setup.log 2>&1 || { cat $(call scan_folder,$*)/setup.log; false; }
	$(PIN) $(SIMULATOR) -f $(call scan_folder,$*)/files.f tests/scan/scan_tb.sv $(SIMULATOR_TOP) scan_tb \
	  $(SIMULATOR_SEED) $(SCAN_SEED) $(SIMULATOR_THREADS) $(SCAN_THREADS) $(SIMULATOR_GATES) \
	  > $(call scan_folder,$*)/sim.log 2>&1; \
	$(SCAN_SCRIPT) verdict --level $* --trace $(call scan_folder,$*)/trace.txt \
	  --table $(call scan_folder,$*)/scan_chains_pkg.sv --log $(call scan_folder,$*)/sim.log --status $$?
