# formal checks of single units with SymbiYosys

FORMAL_BUILD = $(BUILD_DIR)/formal
FORMAL_UNITS = compress_unit
FORMAL_JOBS ?= 2
COMPRESS_UNIT_RTL ?= rtl/compress_unit.sv
FORMAL_MARKER = ^  // assertions start

.PHONY: formal $(addprefix formal-,$(FORMAL_UNITS))

formal: $(addprefix formal-,$(FORMAL_UNITS))

# The reader takes none of the unit's concurrent assertions, so the unit is copied without them, from its
# marker line on; the properties restate the one that the check is about.
formal-compress_unit: formal/compress_unit.sby formal/compress_unit_props.sv formal/sram_64x256.sv
	rm -rf $(FORMAL_BUILD)/compress_unit
	mkdir -p $(FORMAL_BUILD)/compress_unit
	grep -q '$(FORMAL_MARKER)' $(COMPRESS_UNIT_RTL)
	sed '\%$(FORMAL_MARKER)%,$$d' $(COMPRESS_UNIT_RTL) > $(FORMAL_BUILD)/compress_unit/compress_unit.sv
	echo endmodule >> $(FORMAL_BUILD)/compress_unit/compress_unit.sv
	cp $^ $(FORMAL_BUILD)/compress_unit/
	cd $(FORMAL_BUILD)/compress_unit && $(PIN) sby -f -j $(FORMAL_JOBS) compress_unit.sby > sby.log 2>&1; \
	  result=0; \
	  for task in order age trip reach; do \
	    status=$$(cut -d' ' -f1 compress_unit_$$task/status 2>/dev/null || echo MISSING); \
	    echo "formal compress_unit $$task: $$status"; \
	    grep -h 'failed assertion' compress_unit_$$task/logfile.txt | sed 's/^.*summary: */  /'; \
	    test "$$status" = PASS || result=1; \
	  done; \
	  echo "formal compress_unit: order and age are proofs, trip a bounded check of 16 cycles, reach the covers of the premise"; \
	  exit $$result
