# Portreeve-FAB implementation

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
SIGNOFF ?= signoff
STAGE := flow/common/stage.sh

# Keep flops without a scan twin and RVT logic out of synthesis; the platform's list is repeated because make's command line replaces it
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))

.PHONY: all tile tile-synth tile-floorplan tile-pdn tile-scan tile-global-place tile-chains tile-place tile-views tile-cts-views tile-early-views tile-ir tile-early ci-flow clean-tile
all: tile

# ---------------------------------------------------------------------------
# Tile

TILE := build/tile
TILE_ENV := env LEVEL=tile DESIGN=fab_tile BUILD_DIR=$(TILE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
TILE_SDC := constraints/tile_func.sdc constraints/tile_shift.sdc
TILE_RTL = rtl/fab_pkg.sv $(sort $(wildcard rtl/lib/fab_fp32_*.sv)) flow/lib/fab_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))

# The stage that the finished tile comes from: eco (the ECO round on the routed tile) or route (the
# routed tile as it is, for a build that has not run the ECO round). Flat timing and the stage-slack
# table read the same database and its parasitics.
TILE_FINAL_FROM ?= eco
ifeq ($(TILE_FINAL_FROM),route)
TILE_FINAL_STAGE := 6_2_route
TILE_FINAL_PREREQ := tile-route
else ifeq ($(TILE_FINAL_FROM),eco)
TILE_FINAL_STAGE := 6_3_eco
TILE_FINAL_PREREQ := tile-eco
else
$(error TILE_FINAL_FROM is eco or route, not '$(TILE_FINAL_FROM)')
endif

# The detailed router's passes over the whole tile passed 18 GB with the default allocator and stayed
# between 6 and 14 GB with jemalloc (apt package libjemalloc2), which the routing stages of both levels
# use when the machine has it.
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

tile: tile-views

tile-synth:
	@$(STAGE) tile-synth $(TILE)/logs/1_synth.log \
	  --in "$(TILE_RTL) flow/tile/config.mk flow/common/synth.sh constraints/tile_func.sdc" \
	  --out "$(TILE)/1_synth.v" -- \
	  env THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" flow/common/synth.sh tile
	@grep -E "Number of cells|Chip area" $(TILE)/reports/1_synth_stat.txt | tail -n 2

tile-floorplan: tile-synth
	@$(STAGE) tile-floorplan $(TILE)/logs/2_floorplan.log \
	  --in "$(TILE)/1_synth.v flow/tile/floorplan.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/2_floorplan.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/floorplan.tcl

tile-pdn: tile-floorplan
	@$(STAGE) tile-pdn $(TILE)/logs/3_pdn.log \
	  --in "$(TILE)/2_floorplan.odb flow/tile/pdn.tcl flow/tile/settings.tcl $(COMMON_TCL)" \
	  --out "$(TILE)/3_pdn.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/pdn.tcl

tile-scan: tile-pdn
	@$(STAGE) tile-scan $(TILE)/logs/4_scan.log \
	  --in "$(TILE)/3_pdn.odb flow/tile/scan.tcl flow/tile/settings.tcl $(COMMON_TCL)" \
	  --out "$(TILE)/4_scan.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/scan.tcl

tile-global-place: tile-scan
	@$(STAGE) tile-global-place $(TILE)/logs/5_1_global_place.log \
	  --in "$(TILE)/4_scan.odb flow/tile/global_place.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/5_1_global_place.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/global_place.tcl

tile-chains: tile-global-place
	@$(STAGE) tile-chains $(TILE)/logs/5_2_scan_chains.log \
	  --in "$(TILE)/5_1_global_place.odb flow/tile/chains.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/5_2_scan_chains.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/chains.tcl

tile-place: tile-chains
	@$(STAGE) tile-place $(TILE)/logs/5_3_place.log \
	  --in "$(TILE)/5_2_scan_chains.odb flow/tile/place.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC)" \
	  --out "$(TILE)/5_place.odb" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/place.tcl
	@cat $(TILE)/reports/5_place_summary.txt

# Write each timing view in a session with one corner loaded
# The final views come from the routed tile; the early views, from the placed tile on ideal clocks,
# carry the engine through placement, so that its synthesis and floorplan need no routed tile.
TILE_VIEW_SOURCES := flow/tile/views.tcl $(COMMON_TCL) $(TILE_SDC)

tile-views: tile-final
	@for view in lef slow typ fast; do \
	  out=$(TILE)/fab_tile_$$view.lib; [ $$view = lef ] && out=$(TILE)/fab_tile.lef; \
	  $(STAGE) tile-view-$$view $(TILE)/logs/6_view_$$view.log \
	    --in "$(TILE)/6_final.odb $(TILE_VIEW_SOURCES)" --out "$$out" -- \
	    $(TILE_ENV) VIEW=$$view $(OPENROAD) flow/tile/views.tcl || exit 1; \
	done

# Interim views from the clock stage's database (the built tree on placement parasitics), for the
# engine's clock tree before the tile is routed (ENGINE_TILE_VIEWS_FROM=cts)
tile-cts-views: tile-cts
	@for view in lef slow typ fast; do \
	  out=$(TILE)/cts_views/fab_tile_$$view.lib; [ $$view = lef ] && out=$(TILE)/cts_views/fab_tile.lef; \
	  $(STAGE) tile-cts-view-$$view $(TILE)/logs/6_1_view_$$view.log \
	    --in "$(TILE)/6_1_cts.odb $(TILE_VIEW_SOURCES)" --out "$$out" -- \
	    $(TILE_ENV) VIEW=$$view VIEW_STAGE=6_1_cts VIEW_DIR=$(TILE)/cts_views $(OPENROAD) flow/tile/views.tcl || exit 1; \
	done

tile-early-views: tile-place
	@for view in lef slow typ fast; do \
	  out=$(TILE)/early/fab_tile_$$view.lib; [ $$view = lef ] && out=$(TILE)/early/fab_tile.lef; \
	  $(STAGE) tile-early-view-$$view $(TILE)/logs/5_view_$$view.log \
	    --in "$(TILE)/5_place.odb $(TILE_VIEW_SOURCES)" --out "$$out" -- \
	    $(TILE_ENV) VIEW=$$view VIEW_STAGE=5_place VIEW_DIR=$(TILE)/early $(OPENROAD) flow/tile/views.tcl || exit 1; \
	done

# Static drop of the placed grid, from estimated activity
tile-ir: tile-place
	@$(STAGE) tile-ir $(TILE)/logs/7_ir.log \
	  --in "$(TILE)/5_place.odb flow/tile/ir.tcl flow/tile/settings.tcl $(COMMON_TCL) constraints/tile_func.sdc" \
	  --out "$(TILE)/reports/7_ir.txt" -- \
	  $(TILE_ENV) $(OPENROAD) flow/tile/ir.tcl
	@cat $(TILE)/reports/7_ir.txt

# Constraints and taps of the placed tile
tile-early: tile-place
	$(SIGNOFF) run signoff/tile.toml --early $(TILE)/5_place.odb

# CI: the flow through global placement
ci-flow: tile-global-place

clean-tile:
	rm -rf $(TILE) build/flow_tile

# ---------------------------------------------------------------------------
# Other levels

-include $(sort $(wildcard mk/*.mk))
