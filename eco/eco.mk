# revised issue rule: the frozen RTL and testbench with the patches in eco/ applied to a copy

REVISION = $(BUILD_DIR)/revision
REVISION_PATCHES = eco/issue_select.patch eco/tb.patch eco/perm_engine_tb.patch
REVISION_RTL = $(patsubst %,$(REVISION)/%,$(RTL))
REVISION_LEVELS = mtb_core-eco corowa_mtb-eco

.PHONY: revision leaf-wait unit-perm_engine-eco $(addprefix function-,$(REVISION_LEVELS))

revision: $(REVISION)/applied

$(REVISION)/sources.inputs: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tests/unit/perm_engine_tb.sv $(REVISION_PATCHES)

# The copy is made afresh for any change of rtl/, tb/ or a patch, and a patch that no longer applies
# stops the build.
$(REVISION)/applied: $(REVISION)/sources.inputs
	rm -rf $(REVISION)/rtl $(REVISION)/tb $(REVISION)/tests
	cp -r rtl tb $(REVISION)/
	mkdir -p $(REVISION)/tests/unit
	cp tests/unit/perm_engine_tb.sv $(REVISION)/tests/unit/
	for file in $(REVISION_PATCHES); do \
	  patch -d $(REVISION) -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	touch $@

$(REVISION_RTL) $(REVISION)/tb/corowa_mtb_tb.sv: $(REVISION)/applied

# longest leaf wait on the revised engine at each lane count, against two, one and no compression contexts
LEAF_WAIT_LANES = 2 1
LEAF_WAIT_LOGS = $(foreach lanes,$(LEAF_WAIT_LANES),$(REVISION)/leaf_wait_$(lanes)/run.log)

$(REVISION)/leaf_wait.inputs: FORCE
	@$(STAMP) $@ eco/leaf_wait_tb.sv $(REVISION_PATCHES) $(RTL) $(MEMORY_MODELS)

$(REVISION)/leaf_wait_%/run.log: $(REVISION)/applied $(REVISION)/leaf_wait.inputs
	mkdir -p $(@D)
	verilator $(UNIT_FLAGS) --top-module leaf_wait_tb -GLANES=$* -Mdir $(@D) -o sim -y $(REVISION)/rtl -y models \
	  $(REVISION)/rtl/goldilocks_pkg.sv eco/leaf_wait_tb.sv > $(@D)/build.log 2>&1
	$(@D)/sim > $@.new 2>&1 || true
	mv $@.new $@

# every lane count is judged, also after a failing one
leaf-wait: $(LEAF_WAIT_LOGS)
	status=0; \
	for log in $^; do \
	  grep -H '^FIGURE' $$log; \
	  scripts/unit_verdict.sh $$log || status=1; \
	done; \
	exit $$status

# the engine's unit bench with the cycle model of the revised rule
unit-perm_engine-eco: $(REVISION)/applied
	mkdir -p $(REVISION)/unit-perm_engine
	verilator $(UNIT_FLAGS) --top-module perm_engine_tb -Mdir $(REVISION)/unit-perm_engine -o sim -y $(REVISION)/rtl \
	  -y models $(REVISION)/rtl/goldilocks_pkg.sv $(REVISION)/tests/unit/perm_engine_tb.sv \
	  > $(REVISION)/unit-perm_engine/build.log 2>&1
	$(REVISION)/unit-perm_engine/sim > $(REVISION)/unit-perm_engine/run.log 2>&1 || true
	scripts/unit_verdict.sh $(REVISION)/unit-perm_engine/run.log

# lock, design, bench, coverage and mutants of the revision
$(addprefix function-,$(REVISION_LEVELS)): function-%: $(REVISION)/applied
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/signoff-ci/$*

# the revision's throughput runs on a tree of 1,024 leaves
$(eval $(call large_bench,$(REVISION)/large,$(REVISION)/applied,$(REVISION)/rtl,$(REVISION)/tb))

.PHONY: throughput-large-eco
throughput-large-eco: $(foreach test,$(LARGE_TESTS),$(REVISION)/large/$(test).log)
	for log in $^; do scripts/bench_verdict.sh $$log || exit 1; done

# One lane: the revision with every core's lane count at 1, on a tree of 1,024 leaves at L = 8. The
# top instantiates mtb_core without parameters, so the copy's default of LANES is set to 1, and the
# bench's limit becomes that of one lane. A pattern that no longer matches stops the build.
ONE_LANE = $(REVISION)/one_lane
ONE_LANE_CHUNKS = 2 4 6

$(ONE_LANE)/applied: $(REVISION)/applied
	rm -rf $(ONE_LANE)/rtl $(ONE_LANE)/tb
	mkdir -p $(ONE_LANE)
	cp -r $(REVISION)/rtl $(REVISION)/tb $(ONE_LANE)/
	sed -i 's/^  parameter int LANES = 2$$/  parameter int LANES = 1/' $(ONE_LANE)/rtl/mtb_core.sv
	grep -q '^  parameter int LANES = 1$$' $(ONE_LANE)/rtl/mtb_core.sv
	sed -i 's/CYCLES_PER_PERMUTATION_GOAL = 36\.0;/CYCLES_PER_PERMUTATION_GOAL = 60.0;/' $(ONE_LANE)/tb/corowa_mtb_tb.sv
	grep -q 'CYCLES_PER_PERMUTATION_GOAL = 60\.0;' $(ONE_LANE)/tb/corowa_mtb_tb.sv
	touch $@

$(ONE_LANE)/sim: $(ONE_LANE)/applied eco/one_lane_rate.sv
	verilator $(LARGE_FLAGS) --top-module corowa_mtb_tb -Mdir $(ONE_LANE)/obj -o ../sim -y $(ONE_LANE)/rtl -y models \
	  $(ONE_LANE)/rtl/goldilocks_pkg.sv $(ONE_LANE)/tb/poseidon2_ref_pkg.sv $(ONE_LANE)/tb/corowa_mtb_tb.sv \
	  eco/one_lane_rate.sv > $(ONE_LANE)/build.log 2>&1

$(ONE_LANE)/s%.log: $(ONE_LANE)/sim
	$(PIN) $(ONE_LANE)/sim +test=workload +leaves_log=10 +chunk_log=$* > $@.new 2>&1 || true
	mv $@.new $@

# Every S is judged, also after a failing one: the bench's own figure and that of the block's done
# pulses, each against 60 cycles, and the bench's other errors. A miss stands as pending only under a
# row of signoff/pending; a log without a figure or the bench's verdict fails.
.PHONY: one-lane-rate
one-lane-rate: $(foreach chunk,$(ONE_LANE_CHUNKS),$(ONE_LANE)/s$(chunk).log)
	grep -H -e '^RATE' -e '^FIGURE' $^ || true
	python3 scripts/check_one_lane.py --pending signoff/pending $^
