# Checks of every landing, called by the README's test command

# the checks of every landing
test: ci

ci: lock bench mutants reset-check early check-floorplan check-placed equivalence-tile

lock:
	$(SIGNOFF) lock

# testbench on the RTL, the tile in place
bench:
	$(SIGNOFF) run signoff/desna_sch.toml --only lock,design,bench --out $(BUILD)/ci/desna_sch-bench
	$(SIGNOFF) run signoff/sch_tile.toml --only lock,design,bench --out $(BUILD)/ci/sch_tile-bench

mutants: bench
	$(SIGNOFF) run signoff/desna_sch.toml --only mutants --out $(BUILD)/ci/desna_sch-mutants

