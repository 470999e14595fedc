# four-state reset simulations: make -f Makefile -f tests/reset/reset.mk reset-rtl reset-netlist-mtb_core
# reset-rtl also runs the crossing bench, in which each reset alone cuts register accesses at several clock ratios

RESET_BUILD = $(BUILD_DIR)/reset
RESET_SEED ?= 1
RESET_THREADS ?= 2
RESET_TIMEOUT ?= 900
RESET_PLUSARGS ?=
RESET_MODELS = models/fakeram_256x64.v models/fakeram7_64x256.v models/fakeram7_128x64.v
RESET_NETLIST = $(BUILD_DIR)/mtb_core/final/mtb_core.v

# RESET_FAULT=1 swaps in a copy of node_out.sv whose entry count has lost its reset, to see the check fail
RESET_FAULT ?=
RESET_RTL = $(if $(RESET_FAULT),$(patsubst rtl/node_out.sv,$(RESET_BUILD)/fault/node_out.sv,$(RTL)),$(RTL))

# kit cell models, read in place; the platform models the RVT cells only, so the LVT and SLVT cells,
# which share their logic, get renamed copies in the build folder
CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*.v))
CELL_VARIANTS = $(foreach vt,L SL,$(patsubst %.v,$(RESET_BUILD)/cells/%_$(vt).v,$(notdir $(CELL_MODELS))))

# $(1) bench, $(2) file list, $(3) log, $(4) more options
reset_run = timeout $(RESET_TIMEOUT) $(PIN) $(SIMULATOR) -f $(2) $(SIMULATOR_TOP) $(1)_reset_tb \
  $(SIMULATOR_SEED) $(RESET_SEED) $(SIMULATOR_THREADS) $(RESET_THREADS) $(4) $(RESET_PLUSARGS) > $(3) 2>&1

.PHONY: reset-rtl reset-netlist-mtb_core reset-netlist-mtb_core-eco

reset-rtl: $(if $(RESET_FAULT),$(RESET_BUILD)/fault/node_out.sv)
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(RESET_RTL) $(RESET_MODELS) tests/reset/corowa_mtb_reset_tb.sv > $(RESET_BUILD)/corowa_mtb_rtl.f
	@printf '%s\n' $(RESET_RTL) $(RESET_MODELS) tests/reset/mtb_core_reset_tb.sv > $(RESET_BUILD)/mtb_core_rtl.f
	@printf '%s\n' $(RESET_RTL) $(RESET_MODELS) tests/reset/crossing_reset_tb.sv > $(RESET_BUILD)/crossing_rtl.f
	@status=0; \
	$(call reset_run,corowa_mtb,$(RESET_BUILD)/corowa_mtb_rtl.f,$(RESET_BUILD)/corowa_mtb_rtl.log); \
	tests/reset/verdict.sh corowa_mtb rtl$(if $(RESET_FAULT),-fault) $(RESET_BUILD)/corowa_mtb_rtl.log $$? || status=1; \
	$(call reset_run,mtb_core,$(RESET_BUILD)/mtb_core_rtl.f,$(RESET_BUILD)/mtb_core_rtl.log); \
	tests/reset/verdict.sh mtb_core rtl$(if $(RESET_FAULT),-fault) $(RESET_BUILD)/mtb_core_rtl.log $$? || status=1; \
	$(call reset_run,crossing,$(RESET_BUILD)/crossing_rtl.f,$(RESET_BUILD)/crossing_rtl.log); \
	tests/reset/verdict.sh crossing rtl$(if $(RESET_FAULT),-fault) $(RESET_BUILD)/crossing_rtl.log $$? \
	  "both resets alone against the register port" || status=1; \
	exit $$status

# The final netlist is read where the layout left it; this target never builds it. The revision's
# run reads the revised partition's netlist.
RESET_ECO_NETLIST = $(BUILD_DIR)/mtb_core-eco/final/mtb_core.v
reset-netlist-mtb_core: RESET_RUN = mtb_core_netlist
reset-netlist-mtb_core: RESET_KIND = netlist
reset-netlist-mtb_core-eco: RESET_NETLIST = $(RESET_ECO_NETLIST)
reset-netlist-mtb_core-eco: RESET_RUN = mtb_core-eco_netlist
reset-netlist-mtb_core-eco: RESET_KIND = revised netlist

reset-netlist-mtb_core reset-netlist-mtb_core-eco: $(CELL_VARIANTS)
	@test -n "$(CELL_MODELS)" || { echo "reset mtb_core $(RESET_KIND): FAIL, no cell models in '$(CELL_DIR)'"; exit 1; }
	@test -s $(RESET_NETLIST) || { echo "reset mtb_core $(RESET_KIND): FAIL, $(RESET_NETLIST) is missing"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(CELL_VARIANTS) $(RESET_MODELS) $(RESET_NETLIST) tests/reset/mtb_core_reset_tb.sv \
	  > $(RESET_BUILD)/$(RESET_RUN).f
	@$(call reset_run,mtb_core,$(RESET_BUILD)/$(RESET_RUN).f,$(RESET_BUILD)/$(RESET_RUN).log,$(SIMULATOR_GATES)); \
	tests/reset/verdict.sh mtb_core "$(RESET_KIND)" $(RESET_BUILD)/$(RESET_RUN).log $$?

$(RESET_BUILD)/cells/%_L.v: $(CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(RESET_BUILD)/cells/%_SL.v: $(CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# exactly one line goes, or the rule fails
$(RESET_BUILD)/fault/node_out.sv: rtl/node_out.sv
	@mkdir -p $(@D)
	grep -v "^      count <= 2'd0;$$" $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 1
