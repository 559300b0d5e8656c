# Engine (fab_engine): synthesis with the tile as a macro, then the project's own stages

.PHONY: engine engine-synth engine-floorplan engine-pdn engine-bumps engine-scan engine-global-place engine-chains engine-place \
  engine-cts engine-global-route engine-route engine-final engine-views engine-picture engine-routed-picture engine-early clean-engine

ENGINE := build/engine
# Detailed routing passes; empty for the settings' bound
ENGINE_ROUTE_END_ITER ?=
# Stages through placement read the tile's early views, from its placed database; the clock tree
# and later stages read its final views, from the routed tile.
ENGINE_ENV_EARLY := env LEVEL=engine DESIGN=fab_engine BUILD_DIR=$(ENGINE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TILE_DIR=$(TILE)/early
# ENGINE_TILE_VIEWS_FROM=cts gives the clock tree and global route the tile's interim views from its
# clock stage, for a trial before the tile is routed; the routed engine and its sign-off need the final ones.
ENGINE_TILE_VIEWS_FROM ?= final
ifeq ($(ENGINE_TILE_VIEWS_FROM),cts)
ENGINE_TILE_DIR := $(TILE)/cts_views
ENGINE_TILE_VIEWS_TARGET := tile-cts-views
else ifeq ($(ENGINE_TILE_VIEWS_FROM),final)
ENGINE_TILE_DIR := $(TILE)
ENGINE_TILE_VIEWS_TARGET := tile-views
else
$(error ENGINE_TILE_VIEWS_FROM is final or cts, not '$(ENGINE_TILE_VIEWS_FROM)')
endif
ENGINE_ENV := env LEVEL=engine DESIGN=fab_engine BUILD_DIR=$(ENGINE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TILE_DIR=$(ENGINE_TILE_DIR)
ENGINE_SDC := constraints/engine_func.sdc constraints/engine_shift.sdc
ENGINE_RTL = rtl/fab_engine.sv rtl/fab_pkg.sv flow/lib/fab_clock_gate.sv $(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv))
ENGINE_TCL := flow/engine/settings.tcl $(COMMON_TCL)
ENGINE_TILE_VIEWS := $(ENGINE_TILE_DIR)/fab_tile.lef $(ENGINE_TILE_DIR)/fab_tile_slow.lib $(ENGINE_TILE_DIR)/fab_tile_typ.lib $(ENGINE_TILE_DIR)/fab_tile_fast.lib
ENGINE_EARLY_VIEWS := $(TILE)/early/fab_tile.lef $(TILE)/early/fab_tile_slow.lib $(TILE)/early/fab_tile_typ.lib $(TILE)/early/fab_tile_fast.lib
# The tile abstract in the engine's layout: the routed tile's, so that the layout holds the LEF given to
# sign-off and integration. CI, which stops the engine at its floorplan, gives the early one.
ENGINE_FLOORPLAN_LEF ?= $(TILE)/fab_tile.lef

engine: engine-final

engine-synth: $(ENGINE_EARLY_VIEWS)
	@$(STAGE) engine-synth $(ENGINE)/logs/1_synth.log \
	  --in "$(ENGINE_RTL) $(ENGINE_EARLY_VIEWS) flow/engine/config.mk flow/common/synth.sh constraints/engine_func.sdc" \
	  --out "$(ENGINE)/1_synth.v" -- \
	  env THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" TILE_DIR=$(abspath $(TILE))/early SYNTH_OUT=$(ENGINE) SYNTH_WORK=build/flow_$(notdir $(ENGINE)) flow/common/synth.sh engine
	@grep -E "Number of cells|Chip area" $(ENGINE)/reports/1_synth_stat.txt | tail -n 2

# The tile's abstract and timing views come from the tile flow
$(ENGINE_EARLY_VIEWS) &:
	$(MAKE) tile-early-views

$(ENGINE_TILE_VIEWS) &:
	$(MAKE) $(ENGINE_TILE_VIEWS_TARGET)

engine-floorplan: engine-synth $(ENGINE_FLOORPLAN_LEF)
	@$(STAGE) engine-floorplan $(ENGINE)/logs/2_floorplan.log \
	  --in "$(ENGINE)/1_synth.v $(ENGINE_EARLY_VIEWS) $(ENGINE_FLOORPLAN_LEF) flow/engine/floorplan.tcl $(ENGINE_TCL) $(ENGINE_SDC)" \
	  --out "$(ENGINE)/2_floorplan.odb" -- \
	  $(ENGINE_ENV_EARLY) TILE_LEF=$(ENGINE_FLOORPLAN_LEF) $(OPENROAD) flow/engine/floorplan.tcl
	@cat $(ENGINE)/reports/2_floorplan.txt

engine-pdn: engine-floorplan
	@$(STAGE) engine-pdn $(ENGINE)/logs/3_pdn.log \
	  --in "$(ENGINE)/2_floorplan.odb flow/engine/pdn.tcl $(ENGINE_TCL)" \
	  --out "$(ENGINE)/3_pdn.odb" -- \
	  $(ENGINE_ENV_EARLY) $(OPENROAD) flow/engine/pdn.tcl

# Bump feed points on the M9 straps, for the sign-off configuration's [power] sources
engine-bumps: engine-pdn
	@$(STAGE) engine-bumps $(ENGINE)/logs/3_bumps.log \
	  --in "$(ENGINE)/3_pdn.odb flow/engine/bumps.tcl $(ENGINE_TCL)" \
	  --out "$(ENGINE)/reports/power_sources.toml" -- \
	  $(ENGINE_ENV_EARLY) $(OPENROAD) flow/engine/bumps.tcl
	@tail -n 1 $(ENGINE)/logs/3_bumps.log

engine-scan: engine-pdn
	@$(STAGE) engine-scan $(ENGINE)/logs/4_scan.log \
	  --in "$(ENGINE)/3_pdn.odb flow/engine/scan.tcl flow/engine/clocks.tcl $(ENGINE_TCL)" \
	  --out "$(ENGINE)/4_scan.odb" -- \
	  $(ENGINE_ENV_EARLY) $(OPENROAD) flow/engine/scan.tcl

engine-global-place: engine-scan
	@$(STAGE) engine-global-place $(ENGINE)/logs/5_1_global_place.log \
	  --in "$(ENGINE)/4_scan.odb flow/engine/global_place.tcl $(ENGINE_TCL) $(ENGINE_SDC)" \
	  --out "$(ENGINE)/5_1_global_place.odb" -- \
	  $(ENGINE_ENV_EARLY) $(OPENROAD) flow/engine/global_place.tcl

engine-chains: engine-global-place
	@$(STAGE) engine-chains $(ENGINE)/logs/5_2_scan_chains.log \
	  --in "$(ENGINE)/5_1_global_place.odb flow/engine/chains.tcl flow/engine/clocks.tcl $(ENGINE_TCL) $(ENGINE_SDC)" \
	  --out "$(ENGINE)/5_2_scan_chains.odb" -- \
	  $(ENGINE_ENV_EARLY) $(OPENROAD) flow/engine/chains.tcl

engine-place: engine-chains
	@$(STAGE) engine-place $(ENGINE)/logs/5_3_place.log \
	  --in "$(ENGINE)/5_2_scan_chains.odb flow/engine/place.tcl flow/engine/routing.tcl $(ENGINE_TCL) $(ENGINE_SDC)" \
	  --out "$(ENGINE)/5_place.odb" -- \
	  $(ENGINE_ENV_EARLY) $(OPENROAD) flow/engine/place.tcl
	@cat $(ENGINE)/reports/5_place_summary.txt $(ENGINE)/reports/5_place_congestion.txt

# Clock trees with the memories on the register tree, then setup and hold repair at both corners
engine-cts: engine-place
	@$(STAGE) engine-cts $(ENGINE)/logs/6_1_cts.log \
	  --in "$(ENGINE)/5_place.odb flow/engine/cts.tcl flow/engine/clock_trunk.tcl flow/engine/clocks.tcl flow/engine/routing.tcl flow/engine/timing.tcl $(ENGINE_TCL) $(ENGINE_SDC) $(ENGINE_TILE_VIEWS)" \
	  --out "$(ENGINE)/6_1_cts.odb" -- \
	  $(ENGINE_ENV) $(OPENROAD) flow/engine/cts.tcl
	@cat $(ENGINE)/reports/6_1_cts_summary.txt $(ENGINE)/reports/6_1_cts_corners.txt $(ENGINE)/reports/6_1_cts_clock.txt

# Global routing and antenna repair, then detailed routing
engine-global-route: engine-cts
	@$(STAGE) engine-global-route $(ENGINE)/logs/6_2_global_route.log \
	  --in "$(ENGINE)/6_1_cts.odb flow/engine/global_route.tcl flow/engine/routing.tcl flow/engine/timing.tcl $(ENGINE_TCL) $(ENGINE_SDC) $(ENGINE_TILE_VIEWS)" \
	  --out "$(ENGINE)/6_2_global_route.odb $(ENGINE)/reports/6_2_global_route.txt" -- \
	  $(ENGINE_ENV) $(OPENROAD) flow/engine/global_route.tcl
	@cat $(ENGINE)/reports/6_2_global_route.txt $(ENGINE)/reports/6_2_global_route_corners.txt

engine-route: engine-global-route
	@$(STAGE) engine-route $(ENGINE)/logs/6_2_route.log \
	  --in "$(ENGINE)/6_2_global_route.odb $(ENGINE)/reports/6_2_global_route.txt flow/engine/route.tcl flow/engine/routing.tcl flow/engine/timing.tcl $(ENGINE_TCL) $(ENGINE_SDC) $(ENGINE_TILE_VIEWS)" \
	  --out "$(ENGINE)/6_2_route.odb" -- \
	  $(ENGINE_ENV) LD_PRELOAD=$(JEMALLOC) ROUTE_END_ITER=$(ENGINE_ROUTE_END_ITER) $(OPENROAD) flow/engine/route.tcl
	@cat $(ENGINE)/reports/6_2_route.txt $(ENGINE)/reports/6_2_route_corners.txt

# Views for chip integration from the finished engine: its abstract, and a timing model a corner to a session
ENGINE_VIEW_SOURCES := flow/engine/views.tcl $(ENGINE_TCL) $(ENGINE_SDC) $(ENGINE_TILE_VIEWS)

engine-views: engine-final
	@for view in lef slow typ fast; do \
	  out=$(ENGINE)/fab_engine_$$view.lib; [ $$view = lef ] && out=$(ENGINE)/fab_engine.lef; \
	  $(STAGE) engine-view-$$view $(ENGINE)/logs/7_view_$$view.log \
	    --in "$(ENGINE)/6_final.odb $(ENGINE)/6_final.spef $(ENGINE_VIEW_SOURCES)" --out "$$out" -- \
	    $(ENGINE_ENV) VIEW=$$view $(OPENROAD) flow/engine/views.tcl || exit 1; \
	done

# Filler, then the GDS by KLayout with the tile's GDS
engine-final: engine-route
	@$(STAGE) engine-final $(ENGINE)/logs/6_final.log \
	  --in "$(ENGINE)/6_2_route.odb flow/engine/final.tcl flow/finish/stream.tcl flow/finish/names.tcl $(ENGINE_TCL) $(TILE)/6_final.gds" \
	  --out "$(ENGINE)/6_final.odb $(ENGINE)/6_final.gds $(ENGINE)/6_final.spef" -- \
	  $(ENGINE_ENV) $(OPENROAD) flow/engine/final.tcl
	@cat $(ENGINE)/reports/6_final.txt

# Layout picture of the placed engine for the floorplan page
# The routed engine with the global router's congestion map
engine-routed-picture: engine-route
	@$(STAGE) engine-routed-picture $(ENGINE)/logs/picture_routed.log \
	  --in "$(ENGINE)/6_2_route.odb flow/engine/picture.tcl" \
	  --out "$(ENGINE)/engine_routed_congestion.png" -- \
	  $(ENGINE_ENV) PICTURE_DB=$(ENGINE)/6_2_route.odb PICTURE=$(ENGINE)/engine_routed_congestion.png \
	  PICTURE_MAP="Routing Congestion" QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -gui -no_init -no_splash -threads $(THREADS) flow/engine/picture.tcl

engine-picture: engine-place
	@$(STAGE) engine-picture $(ENGINE)/logs/picture.log \
	  --in "$(ENGINE)/5_place.odb flow/engine/picture.tcl" \
	  --out "$(ENGINE)/engine_placed.png" -- \
	  $(ENGINE_ENV_EARLY) PICTURE_DB=$(ENGINE)/5_place.odb PICTURE=$(ENGINE)/engine_placed.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_init -no_splash -threads $(THREADS) flow/engine/picture.tcl

# Constraints and taps of the placed engine
engine-early: engine-place
	$(SIGNOFF) run signoff/engine.toml --early $(ENGINE)/5_place.odb

clean-engine:
	rm -rf $(ENGINE) build/flow_engine
