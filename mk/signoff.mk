# Sign-off of every level and the hand-off views

.PHONY: signoff signoff-tile signoff-engine own-checks handoff

SIGNOFF_OUT := build/signoff
HANDOFF := build/handoff

# Build both levels to GDS, run the sign-off command on each, then the project's own checks
# Every step runs, so that each check has a verdict; make fails if any of them failed.
signoff:
	@status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some step failed, see above"; exit 1; fi
	@echo "signoff: every step passed"

signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/tile.toml --out $(SIGNOFF_OUT)/tile

signoff-engine: engine-final
	$(SIGNOFF) run signoff/engine.toml --out $(SIGNOFF_OUT)/engine

# The project's own checks on the routed levels
own-checks: tile-final engine-final
	@status=0; \
	for target in check-targets-tile check-targets-engine cell-checks-tile cell-checks-engine \
	  stage-slack-tile scan-cut-proof flat-timing scan-shift-tile scan-shift-engine tile-latency four-state; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "== $$target: FAILED"; status=1; }; \
	done; \
	exit $$status

# Four-state reset simulation
.PHONY: four-state
four-state:
	tests/four_state/run.sh

# Hand-off views of each level: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: tile-final tile-views engine-final engine-views
	@mkdir -p $(HANDOFF)/tile $(HANDOFF)/engine
	cp $(TILE)/6_final.gds $(TILE)/fab_tile.lef $(TILE)/fab_tile_slow.lib $(TILE)/fab_tile_typ.lib \
	  $(TILE)/fab_tile_fast.lib $(TILE)/6_2_route.spef constraints/tile_func.sdc constraints/tile_shift.sdc $(HANDOFF)/tile/
	cp $(ENGINE)/6_final.gds $(ENGINE)/fab_engine.lef $(ENGINE)/fab_engine_slow.lib $(ENGINE)/fab_engine_typ.lib \
	  $(ENGINE)/fab_engine_fast.lib $(ENGINE)/6_final.spef constraints/engine_func.sdc constraints/engine_shift.sdc $(HANDOFF)/engine/
	env NETLIST_DB=$(TILE)/6_final.odb NETLIST=$(HANDOFF)/tile/fab_tile.v $(OPENROAD) scripts/write_netlist.tcl
	env NETLIST_DB=$(ENGINE)/6_final.odb NETLIST=$(HANDOFF)/engine/fab_engine.v $(OPENROAD) scripts/write_netlist.tcl
	@ls -l $(HANDOFF)/tile $(HANDOFF)/engine
