# ============================================================================
# Model, bench and continuous integration
# ============================================================================

PYTHON ?= python3

# Regenerate the bench's cases from the reference model
.PHONY: model
model:
	$(PYTHON) model/bfn_model.py 32
	$(PYTHON) model/gen_cases.py

# Bench, coverage and mutants of the engine (the tile is tested where it stands)
.PHONY: bench coverage mutants
bench:
	signoff run signoff/bfn_engine.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench
coverage:
	signoff run signoff/bfn_engine.toml --only coverage -j $(THREADS) --out build/signoff/coverage
mutants:
	signoff run signoff/bfn_engine.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# The checks of every landing
.PHONY: ci
ci:
	scripts/run_ci.sh

# Tile views from its placed database, for the engine's early sign-off
TILE_PLACED_VIEWS := $(TILE)/placed_views
.PHONY: tile-placed-views
tile-placed-views: $(TILE_PLACED_VIEWS)/bfn_tile_ss.lib $(TILE_PLACED_VIEWS)/bfn_tile_tt.lib $(TILE_PLACED_VIEWS)/bfn_tile_ff.lib

$(TILE_PLACED_VIEWS)/bfn_tile_%.lib: $(TILE)/8_dpl.odb flow/bfn_tile/placed_views.tcl $(TILE_SDC)
	$(call logged,bfn_tile,placed_views_$*,TILE_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/bfn_tile/placed_views.tcl)

# Early sign-off of the engine's netlist against the placed tile's views
.PHONY: engine-early-placed
engine-early-placed: $(ENGINE)/1_synth.v tile-placed-views
	signoff run signoff/bfn_engine.toml --early $(ENGINE)/1_synth.v -D tile_views=$(TILE_PLACED_VIEWS) \
		--out build/signoff/bfn_engine.early_placed

# Floorplan and scan targets of the placed tile, held in CI
.PHONY: ci-check-floorplan
ci-check-floorplan: $(TILE)/8_dpl.odb
	$(call logged,bfn_tile,check_floorplan,CHECK_LEVEL=bfn_tile CHECK_DB=$(TILE)/8_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -n 3 $(TILE)/logs/check_floorplan.log

# Both levels from their sources to GDS, sign-off and the project's own checks
# It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	scripts/run_signoff.sh
