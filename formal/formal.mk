# formal checks of single units with SymbiYosys

FORMAL_BUILD = $(BUILD_DIR)/formal
FORMAL_UNITS = compress_unit job_credits
FORMAL_JOBS ?= 2
COMPRESS_UNIT_RTL ?= rtl/compress_unit.sv
ROW_DISTRIBUTOR_RTL ?= rtl/row_distributor.sv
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

# The distributor's logic goes on after its marker, so only its assertions are cut, and every line cut must
# belong to one. The compression unit is copied as for its own check.
formal-job_credits: formal/job_credits.sby formal/row_distributor_props.sv formal/compress_unit_props.sv \
  formal/sram_64x256.sv
	rm -rf $(FORMAL_BUILD)/job_credits
	mkdir -p $(FORMAL_BUILD)/job_credits
	sed -e '/assert property.*;$$/d' -e '/assert property/,/;$$/d' $(ROW_DISTRIBUTOR_RTL) \
	  > $(FORMAL_BUILD)/job_credits/row_distributor.sv
	! diff $(ROW_DISTRIBUTOR_RTL) $(FORMAL_BUILD)/job_credits/row_distributor.sv | grep '^<' \
	  | grep -v -e 'assert property' -e '|->'
	grep -q '$(FORMAL_MARKER)' $(COMPRESS_UNIT_RTL)
	sed '\%$(FORMAL_MARKER)%,$$d' $(COMPRESS_UNIT_RTL) > $(FORMAL_BUILD)/job_credits/compress_unit.sv
	echo endmodule >> $(FORMAL_BUILD)/job_credits/compress_unit.sv
	cp $^ $(FORMAL_BUILD)/job_credits/
	cd $(FORMAL_BUILD)/job_credits && $(PIN) sby -f -j $(FORMAL_JOBS) job_credits.sby > sby.log 2>&1; \
	  result=0; \
	  for task in rounds credit; do \
	    status=$$(cut -d' ' -f1 job_credits_$$task/status 2>/dev/null || echo MISSING); \
	    echo "formal job_credits $$task: $$status"; \
	    grep -h 'failed assertion' job_credits_$$task/logfile.txt | sed 's/^.*summary: */  /'; \
	    test "$$status" = PASS || result=1; \
	  done; \
	  echo "formal job_credits: rounds is a k-induction of depth 8, credit a proof"; \
	  exit $$result
