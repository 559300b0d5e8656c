# Tile clock tree, routing and finishing

.PHONY: tile-cts tile-route-global tile-route tile-eco-repair tile-eco-route tile-eco tile-final tile-picture

# Detailed routing passes; empty for the settings' bound
TILE_ROUTE_END_ITER ?=

TILE_BACKEND_TCL := flow/tile/settings.tcl flow/tile/backend_settings.tcl $(COMMON_TCL)

tile-cts: tile-place
	@$(STAGE) tile-cts $(TILE)/logs/6_1_cts.log \
	  --in "$(TILE)/5_place.odb flow/tile/cts.tcl $(TILE_BACKEND_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/6_1_cts.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/cts.tcl
	@cat $(TILE)/reports/6_1_cts_summary.txt $(TILE)/reports/6_1_cts_corners.txt $(TILE)/reports/6_1_cts_clock.txt | head -n 12

tile-route: tile-cts
	@$(STAGE) tile-route $(TILE)/logs/6_2_route.log \
	  --in "$(TILE)/6_1_cts.odb flow/tile/route.tcl $(TILE_BACKEND_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/6_2_route.odb" -- \
	  $(TILE_ENV) LD_PRELOAD=$(JEMALLOC) ROUTE_END_ITER=$(TILE_ROUTE_END_ITER) $(OPENROAD) flow/tile/route.tcl
	@cat $(TILE)/reports/6_2_route.txt $(TILE)/reports/6_2_route_corners.txt

# The routing stage through its global route only, writing that route's timing and overflow: a
# clock stage's figure to judge before detailed routing
tile-route-global: tile-cts
	@$(STAGE) tile-route-global $(TILE)/logs/6_2_global_route.log \
	  --in "$(TILE)/6_1_cts.odb flow/tile/route.tcl $(TILE_BACKEND_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/reports/6_2_global_route_corners.txt" -- \
	  $(TILE_ENV) ROUTE_GLOBAL_ONLY=1 $(OPENROAD) flow/tile/route.tcl
	@grep -h Total $(TILE)/reports/6_2_route_global.log | tail -n 1
	@cat $(TILE)/reports/6_2_global_route_corners.txt

# Clock, electrical and timing repairs on the routed database, with every signal wire dropped
tile-eco-repair: tile-route
	@$(STAGE) tile-eco-repair $(TILE)/logs/6_3_eco_repair.log \
	  --in "$(TILE)/6_2_route.odb flow/tile/eco.tcl flow/tile/eco_reports.tcl $(TILE_BACKEND_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/6_3_eco_repaired.odb $(TILE)/reports/6_3_eco_repairs.txt $(TILE)/reports/6_3_eco_taps.txt" -- \
	  $(TILE_ENV) LD_PRELOAD=$(JEMALLOC) $(OPENROAD) flow/tile/eco.tcl
	@cat $(TILE)/reports/6_3_eco_repairs.txt

# The repaired tile routed again from scratch, to no markers
tile-eco-route: tile-eco-repair
	@$(STAGE) tile-eco-route $(TILE)/logs/6_3_eco_route.log \
	  --in "$(TILE)/6_3_eco_repaired.odb flow/tile/eco_route.tcl $(TILE_BACKEND_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/6_3_eco_routed.odb $(TILE)/reports/6_3_eco_route.txt $(TILE)/reports/6_3_eco_drc.rpt" -- \
	  $(TILE_ENV) LD_PRELOAD=$(JEMALLOC) $(OPENROAD) flow/tile/eco_route.tcl
	@cat $(TILE)/reports/6_3_eco_route.txt

# Checks, extraction and timing of the ECO's routed database, in a session of its own
tile-eco: tile-eco-route
	@$(STAGE) tile-eco $(TILE)/logs/6_3_eco.log \
	  --in "$(TILE)/6_3_eco_routed.odb $(TILE)/reports/6_3_eco_taps.txt $(TILE)/reports/6_3_eco_drc.rpt flow/tile/eco_checks.tcl flow/tile/eco_reports.tcl $(TILE_BACKEND_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/6_3_eco.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/eco_checks.tcl
	@cat $(TILE)/reports/6_3_eco_repairs.txt $(TILE)/reports/6_3_eco_route.txt $(TILE)/reports/6_3_eco.txt $(TILE)/reports/6_3_eco_corners.txt

# Filler, then the GDS by KLayout from the final DEF
tile-final: $(TILE_FINAL_PREREQ)
	@$(STAGE) tile-final $(TILE)/logs/6_final.log \
	  --in "$(TILE)/$(TILE_FINAL_STAGE).odb flow/tile/final.tcl flow/finish/stream.tcl $(TILE_BACKEND_TCL)" \
	  --out "$(TILE)/6_final.odb $(TILE)/6_final.gds" -- \
	  $(TILE_ENV) FINAL_INPUT=$(TILE)/$(TILE_FINAL_STAGE).odb $(OPENROAD) flow/tile/final.tcl
	@cat $(TILE)/reports/6_final.txt
	@for stamp in $(TILE_VIEW_STAMPS); do \
	  if [ -f $$stamp ] && [ $(TILE)/6_final.odb -nt $$stamp ]; then rm -f $$stamp; fi; \
	done

# Write the views from the final database. The tile-views recipe hashes 5_place.odb as its input,
# so tile-final clears the stamp of each view older than the final database.
TILE_VIEW_STAMPS := $(addsuffix .stamp,$(TILE)/fab_tile.lef $(TILE)/fab_tile_slow.lib $(TILE)/fab_tile_typ.lib $(TILE)/fab_tile_fast.lib)

tile-views: tile-final

# Layout picture of the finished tile: cell density, by the engine's picture script, which reads any database
tile-picture: tile-final
	@$(STAGE) tile-picture $(TILE)/logs/picture.log \
	  --in "$(TILE)/6_final.odb flow/engine/picture.tcl" \
	  --out "$(TILE)/tile_final.png" -- \
	  $(TILE_ENV) PICTURE_DB=$(TILE)/6_final.odb PICTURE=$(TILE)/tile_final.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_init -no_splash -threads $(THREADS) flow/engine/picture.tcl
