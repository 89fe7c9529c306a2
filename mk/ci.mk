# Checks of every landing, called by the README's test command

.PHONY: ci-lanes ci-layout ci-top ci-tile ci-mutants
.PHONY: bench-top bench-tile coverage coverage-top coverage-tile

# Cores of each lane on the 15-core CI machine. The mutant check is the longest part and
# spreads its mutants over every core it is given.
LAYOUT_CPUS ?= 0-3
TOP_CPUS ?= 4-6
TILE_CPUS ?= 7-8
MUTANT_CPUS ?= 9-14

LANE_FLAGS = --no-print-directory -j 1 --keep-going

# the checks of every landing
test: ci

# Four lanes side by side. A lane runs its parts in turn and goes on past a failed one,
# so that one run reports every check.
ci:
	$(MAKE) --no-print-directory -j 4 --keep-going --output-sync=target ci-lanes

ci-lanes: ci-layout ci-top ci-tile ci-mutants

# The layout checks share the tile's build, so they stay in one lane. The layout scripts
# pin themselves to CPUS, which is set to the lane's cores.
ci-layout:
	taskset -c $(LAYOUT_CPUS) $(MAKE) $(LANE_FLAGS) CPUS=$(LAYOUT_CPUS) \
	  tile-place check-floorplan check-placed equivalence-tile early coverage-tile

ci-top:
	taskset -c $(TOP_CPUS) $(MAKE) $(LANE_FLAGS) bench-top coverage-top

ci-tile:
	taskset -c $(TILE_CPUS) $(MAKE) $(LANE_FLAGS) lock reset-check bench-tile

ci-mutants:
	taskset -c $(MUTANT_CPUS) $(MAKE) $(LANE_FLAGS) mutants

lock:
	$(SIGNOFF) lock

# testbench on the RTL, the tile in place
bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/desna_sch.toml --only lock,design,bench --out $(BUILD)/ci/desna_sch-bench

bench-tile:
	$(SIGNOFF) run signoff/sch_tile.toml --only lock,design,bench --out $(BUILD)/ci/sch_tile-bench

# The mutant check runs the whole bench without a mutant and fails if any run fails, so
# it does not wait for the bench target.
mutants:
	$(SIGNOFF) run signoff/desna_sch.toml --only mutants --out $(BUILD)/ci/desna_sch-mutants

# line and branch coverage of all runs, the tile in place
coverage: coverage-top coverage-tile

coverage-top:
	$(SIGNOFF) run signoff/desna_sch.toml --only design,coverage --out $(BUILD)/ci/desna_sch-coverage

coverage-tile:
	$(SIGNOFF) run signoff/sch_tile.toml --only design,coverage --out $(BUILD)/ci/sch_tile-coverage
