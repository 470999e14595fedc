# verification targets: reference model, unit benches, the sign-off command's function checks, and CI

UNIT_BUILD = $(BUILD_DIR)/unit
UNIT_FLAGS = --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique
MEMORY_MODELS = models/fakeram_256x64.v models/fakeram7_64x256.v models/fakeram7_128x64.v
UNITS = mulred_lane linear_layer perm_engine compress_unit mtb_core corowa_top

.PHONY: model-check unit $(addprefix unit-,$(UNITS)) function $(addprefix function-,$(LEVELS)) ci

model-check:
	python3 -m model check
	python3 -m model diagonal

unit: $(addprefix unit-,$(UNITS))

# each unit bench closes with "N passed, N failed"; the verdict script reads that line
$(addprefix unit-,$(UNITS)): unit-%: tests/unit/%_tb.sv $(RTL) $(MEMORY_MODELS)
	mkdir -p $(UNIT_BUILD)/$*
	verilator $(UNIT_FLAGS) --top-module $*_tb -Mdir $(UNIT_BUILD)/$* -o sim -y rtl -y models \
	  rtl/goldilocks_pkg.sv tests/unit/$*_tb.sv > $(UNIT_BUILD)/$*/build.log 2>&1
	$(UNIT_BUILD)/$*/sim > $(UNIT_BUILD)/$*/run.log 2>&1 || true
	scripts/unit_verdict.sh $(UNIT_BUILD)/$*/run.log

function: $(addprefix function-,$(LEVELS))

# lock, design, bench, coverage and mutants
$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/signoff-ci/$*

ci:
	scripts/ci.sh
