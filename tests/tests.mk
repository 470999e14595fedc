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

# the throughput runs of the testbench on a tree of 1,024 leaves, too long for the sign-off's bench
LARGE_TESTS = workload throughput_s2
LARGE_FLAGS = --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique

define large_bench
$(1)/sim: $(2)
	mkdir -p $(1)
	verilator $$(LARGE_FLAGS) --top-module corowa_mtb_tb -Mdir $(1)/obj -o ../sim -y $(3) -y models \
	  $(3)/goldilocks_pkg.sv $(4)/poseidon2_ref_pkg.sv $(4)/corowa_mtb_tb.sv > $(1)/build.log 2>&1

$(1)/%.log: $(1)/sim
	$(1)/sim +test=$$* +leaves_log=10 > $$@.new 2>&1 || true
	mv $$@.new $$@
endef

$(eval $(call large_bench,$(BUILD_DIR)/large,$(RTL) tb/corowa_mtb_tb.sv tb/poseidon2_ref_pkg.sv,rtl,tb))

.PHONY: throughput-large
throughput-large: $(foreach test,$(LARGE_TESTS),$(BUILD_DIR)/large/$(test).log)
	for log in $^; do scripts/bench_verdict.sh $$log || exit 1; done
