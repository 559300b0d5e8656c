# Continuous integration

CI_OUT := build/ci
CI_SIGNOFF = $(SIGNOFF) run -j 6

.PHONY: ci ci-model ci-lock ci-function ci-flow ci-early ci-checks ci-implementation

# Run the sign-off checks of the sources beside the implementation flow; each side runs its steps in order
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) ci-function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	  $(MAKE) ci-implementation; implementation=$$?; \
	  wait $$function; status=$$?; \
	  echo "== sign-off of the sources"; cat $(CI_OUT)/function.log; \
	  if [ $$implementation -ne 0 ] || [ $$status -ne 0 ]; then echo "ci: failed"; exit 1; fi
	@echo "ci: every step passed"

ci-implementation: ci-flow ci-early ci-checks

# Reference model tests
ci-model:
	python3 -m pytest -q model

# Locked limits
ci-lock:
	$(SIGNOFF) lock

# Design description, testbench, coverage and mutants of each level, then the four-state reset
# simulation and the tile latency check
ci-function: ci-model ci-lock
	$(CI_SIGNOFF) signoff/tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function
	$(CI_SIGNOFF) signoff/engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/engine_function
	tests/four_state/run.sh
	$(MAKE) tile-latency

# Tile through global placement and scan stitching; engine synthesis and floorplan, on the placed tile's abstract
ci-flow: tile-chains
	$(MAKE) engine-floorplan ENGINE_FLOORPLAN_LEF=$(TILE)/early/fab_tile.lef

# Constraints and taps before routing
ci-early: ci-flow
	$(SIGNOFF) run -j 4 signoff/tile.toml --early $(TILE)/5_2_scan_chains.odb --out $(CI_OUT)/tile_early
	$(SIGNOFF) run -j 4 signoff/engine.toml --early build/engine/1_synth.v -D tile_views=$(TILE)/early --out $(CI_OUT)/engine_early

# Floorplan and scan targets of the placed tile; the engine's run with its placement
ci-checks: ci-flow check-targets-tile
