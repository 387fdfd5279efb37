# ============================================================================
# Engine level: bfn_engine
# ============================================================================

ENGINE := build/bfn_engine
ENGINE_RTL := $(sort $(wildcard rtl/bfn_*.v)) rtl/bfn_params.vh
ENGINE_SDC := constraints/bfn_engine.func.sdc
ENGINE_KIT := flow/common/kit.tcl flow/bfn_engine/engine.tcl
ENGINE_TILE_LEF := $(TILE)/views/bfn_tile.lef
ENGINE_TILE_LIBS := $(TILE)/views/bfn_tile_ss.lib $(TILE)/views/bfn_tile_ff.lib

.PHONY: engine-synth engine-floorplan engine-pins engine-pdn engine-scan engine-gpl engine-dpl engine-place
engine-synth: $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-pins: $(ENGINE)/3_pins.odb
engine-pdn: $(ENGINE)/4_pdn.odb
engine-scan: $(ENGINE)/5_scan.odb
engine-gpl: $(ENGINE)/6_gpl.odb
engine-dpl: $(ENGINE)/7_dpl.odb
engine-place: engine-dpl

.PHONY: engine-clean
engine-clean:
	rm -rf $(ENGINE)

# Synthesis with ORFS
# The tile is a black box and the SRAMs come from their Liberty. DONT_USE_CELLS must be given on
# the command line because the platform sets it: DFFHQx4 has no scan twin, and RVT and SLVT are
# barred so that mapping uses LVT alone.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
# ORFS runs serially, as for the tile (Makefile, synthesis).
ENGINE_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/bfn_engine/config.mk WORK_HOME=$(CURDIR)/$(ENGINE)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ENGINE_DONT_USE)"
ENGINE_ORFS_RESULTS := $(CURDIR)/$(ENGINE)/orfs/results/asap7/bfn_engine/base

$(ENGINE)/1_synth.stamp: $(ENGINE_RTL) flow/bfn_engine/config.mk $(ENGINE_SDC) flow/common/assign_buffers.py FORCE
	$(stamp) "ENGINE_DONT_USE=$(ENGINE_DONT_USE)"

# The assign statements get their buffers from flow/common/assign_buffers.py, in a fixed order.
$(ENGINE)/1_synth.v: $(ENGINE)/1_synth.stamp
	rm -rf $(ENGINE)/orfs
	$(call logged,bfn_engine,1_synth,$(ENGINE_ORFS) $(ENGINE_ORFS_RESULTS)/1_2_yosys.v)
	cp $(ENGINE)/orfs/reports/asap7/bfn_engine/base/synth_stat.txt $(ENGINE)/1_synth_stat.txt
	python3 flow/common/assign_buffers.py $(ENGINE_ORFS_RESULTS)/1_2_yosys.v $@ BUFx2_ASAP7_75t_L A Y
	@grep -E "cells$$|Chip area" $(ENGINE)/1_synth_stat.txt

# Floorplan: outline, tiles and SRAMs
$(ENGINE)/2_floorplan.stamp: $(ENGINE)/1_synth.v flow/bfn_engine/floorplan.tcl $(ENGINE_KIT) $(ENGINE_TILE_LEF) FORCE
	$(stamp)

$(ENGINE)/2_floorplan.odb: $(ENGINE)/2_floorplan.stamp
	$(call logged,bfn_engine,2_floorplan,$(OPENROAD) flow/bfn_engine/floorplan.tcl)
	@grep "^floorplan: die" $(ENGINE)/logs/2_floorplan.log

# Pins
$(ENGINE)/3_pins.stamp: $(ENGINE)/2_floorplan.odb flow/bfn_engine/pins.tcl $(ENGINE_KIT) $(ENGINE_TILE_LEF) FORCE
	$(stamp)

$(ENGINE)/3_pins.odb: $(ENGINE)/3_pins.stamp
	$(call logged,bfn_engine,3_pins,$(OPENROAD) flow/bfn_engine/pins.tcl)
	@grep "^pins:" $(ENGINE)/logs/3_pins.log

# Taps and power grid
$(ENGINE)/4_pdn.stamp: $(ENGINE)/3_pins.odb flow/bfn_engine/pdn.tcl $(ENGINE_KIT) $(ENGINE_TILE_LEF) FORCE
	$(stamp)

$(ENGINE)/4_pdn.odb: $(ENGINE)/4_pdn.stamp
	$(call logged,bfn_engine,4_pdn,$(OPENROAD) flow/bfn_engine/pdn.tcl)
	@grep "PSM-0040\|TAP-000" $(ENGINE)/logs/4_pdn.log

# Scan flops
$(ENGINE)/5_scan.stamp: $(ENGINE)/4_pdn.odb flow/bfn_engine/scan.tcl flow/common/scan.tcl $(ENGINE_KIT) $(ENGINE_TILE_LEF) FORCE
	$(stamp)

$(ENGINE)/5_scan.odb: $(ENGINE)/5_scan.stamp
	$(call logged,bfn_engine,5_scan,$(OPENROAD) flow/bfn_engine/scan.tcl)
	@grep "^scan:" $(ENGINE)/logs/5_scan.log

# Timing-driven global placement
$(ENGINE)/6_gpl.stamp: $(ENGINE)/5_scan.odb flow/bfn_engine/global_place.tcl $(ENGINE_KIT) $(ENGINE_SDC) $(ENGINE_TILE_LEF) \
		$(ENGINE_TILE_LIBS) FORCE
	$(stamp)

$(ENGINE)/6_gpl.odb: $(ENGINE)/6_gpl.stamp
	$(call logged,bfn_engine,6_gpl,$(OPENROAD) flow/bfn_engine/global_place.tcl)
	@grep "RSZ-002[78]\|^elapsed" $(ENGINE)/logs/6_gpl.log

# Repair and detailed placement
$(ENGINE)/7_dpl.stamp: $(ENGINE)/6_gpl.odb flow/bfn_engine/detail_place.tcl $(ENGINE_KIT) $(ENGINE_SDC) $(ENGINE_TILE_LEF) \
		$(ENGINE_TILE_LIBS) FORCE
	$(stamp)

$(ENGINE)/7_dpl.odb: $(ENGINE)/7_dpl.stamp
	$(call logged,bfn_engine,7_dpl,$(OPENROAD) flow/bfn_engine/detail_place.tcl)
	@grep -A8 "^summary" $(ENGINE)/logs/7_dpl.log

# Floorplan and scan check, on the stitched chains
.PHONY: engine-check-floorplan engine-check-floorplan-negative
engine-check-floorplan: $(ENGINE)/8_chains.odb
	$(call logged,bfn_engine,check_floorplan,CHECK_LEVEL=bfn_engine CHECK_DB=$(ENGINE)/8_chains.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -n 1 $(ENGINE)/logs/check_floorplan.log

# The check must fail on a database with a turned SRAM, a moved beam pin, two swapped feed pins
# and a cut chain.
engine-check-floorplan-negative: $(ENGINE)/8_chains.odb
	$(call logged,bfn_engine,negative_floorplan,NEGATIVE_DB=$(ENGINE)/8_chains.odb $(OPENROAD) flow/bfn_engine/negative_floorplan.tcl)
	@echo "[bfn_engine] check_floorplan on the damaged database, which must fail"
	@if CHECK_LEVEL=bfn_engine CHECK_DB=$(ENGINE)/negative/8_chains_damaged.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(ENGINE)/logs/check_floorplan_negative.log 2>&1; then \
		echo "FAIL: check_floorplan passed a damaged engine"; exit 1; \
	fi
	@for found in "is R0, not MY" "beam_tdata\[0\] is on the east edge" "scan_in\[9\]: 0 ways on" \
		"feed_tdata\[11\] is not south of feed_tdata\[10\]"; do \
		grep -q "$$found" $(ENGINE)/logs/check_floorplan_negative.log || { echo "FAIL: no '$$found'"; exit 1; }; \
	done
	@echo "PASS: check_floorplan failed as it must"

# Layout picture of the placed engine
.PHONY: engine-image
engine-image: runs/img/bfn_engine_place.png

runs/img/bfn_engine_place.png: $(ENGINE)/7_dpl.odb flow/bfn_engine/image.tcl flow/common/layout_image.py
	mkdir -p runs/img
	$(call logged,bfn_engine,image_shapes,$(OPENROAD) flow/bfn_engine/image.tcl)
	$(call logged,bfn_engine,image,klayout -zz -rd source_file=$(ENGINE)/7_dpl_shapes.txt -rd target_file=$@ -r flow/common/layout_image.py)

# Early sign-off on the synthesised netlist
.PHONY: engine-early
engine-early: $(ENGINE)/1_synth.v
	signoff run signoff/bfn_engine.toml --early $(ENGINE)/1_synth.v --out build/signoff/bfn_engine.early

# ============================================================================
# Engine layout: scan chains to GDS
# ============================================================================

ENGINE_LAYOUT := flow/bfn_engine/layout.tcl flow/common/report.tcl $(ENGINE_KIT)
ENGINE_TIMING := $(ENGINE_SDC) $(ENGINE_TILE_LIBS)

.PHONY: engine-chains engine-cts engine-grt engine-route engine-eco engine-swap engine-fix engine-final
engine-chains: $(ENGINE)/8_chains.odb engine-check-floorplan
engine-cts: $(ENGINE)/9_cts.odb
engine-grt: $(ENGINE)/10_grt.odb
engine-route: $(ENGINE)/11_route.odb
engine-eco: $(ENGINE)/12_eco.odb
engine-swap: $(ENGINE)/13_swap.odb
engine-fix: $(ENGINE)/14_fix.odb
engine-final: $(ENGINE)/final.gds $(ENGINE)/reports/final_timing.rpt

# Scan chains by location
$(TILE)/scan_chain.tsv: $(TILE)/6_gpl.odb

$(ENGINE)/8_chains.stamp: $(ENGINE)/7_dpl.odb flow/bfn_engine/scan_stitch.tcl flow/bfn_engine/scan_chains.tcl $(ENGINE_KIT) $(TILE)/scan_chain.tsv FORCE
	$(stamp)

$(ENGINE)/8_chains.odb: $(ENGINE)/8_chains.stamp
	$(call logged,bfn_engine,8_chains,$(OPENROAD) flow/bfn_engine/scan_stitch.tcl)
	@grep "^scan:\|^elapsed" $(ENGINE)/logs/8_chains.log

$(ENGINE)/scan_chains.tsv: $(ENGINE)/8_chains.odb

# Clock trees, SRAM clocks, timing repair at both corners
$(ENGINE)/9_cts.stamp: $(ENGINE)/8_chains.odb flow/bfn_engine/clock_tree.tcl flow/bfn_engine/clock_drivers.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING) FORCE
	$(stamp)

$(ENGINE)/9_cts.odb: $(ENGINE)/9_cts.stamp
	$(call logged,bfn_engine,9_cts,$(OPENROAD) flow/bfn_engine/clock_tree.tcl)
	@grep "^clocks\|^repair:" $(ENGINE)/logs/9_cts.log | tail -n 44
	@sed -n '/^summary/,/^elapsed/p' $(ENGINE)/logs/9_cts.log

# Global route, repair on its wires, antennas
$(ENGINE)/10_grt.stamp: $(ENGINE)/9_cts.odb flow/bfn_engine/global_route.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING) FORCE
	$(stamp)

$(ENGINE)/10_grt.odb: $(ENGINE)/10_grt.stamp
	$(call logged,bfn_engine,10_grt,$(OPENROAD) flow/bfn_engine/global_route.tcl)
	@grep -E "GRT-0096|^Layer +Resource|^Total +[0-9]" $(ENGINE)/logs/10_grt.log
	@sed -n '/^summary/,/^elapsed/p' $(ENGINE)/logs/10_grt.log

# Congestion map and its picture
# The router fills the heat map only with the GUI loaded, on an offscreen display here.
$(ENGINE)/reports/10_grt_congestion.csv $(ENGINE)/reports/10_grt_macros.txt &: $(ENGINE)/10_grt.odb flow/bfn_engine/congestion_map.tcl
	$(call logged,bfn_engine,congestion_map,QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) flow/bfn_engine/congestion_map.tcl)

.PHONY: engine-congestion-image
engine-congestion-image: runs/img/bfn_engine_congestion.png

runs/img/bfn_engine_congestion.png: $(ENGINE)/reports/10_grt_congestion.csv flow/bfn_engine/congestion_image.py
	mkdir -p runs/img
	$(call logged,bfn_engine,congestion_image,klayout -zz -rd source_file=$< -rd macro_file=$(ENGINE)/reports/10_grt_macros.txt \
		-rd target_file=$@ -r flow/bfn_engine/congestion_image.py)
	@grep "^congestion:" $(ENGINE)/logs/congestion_image.log

# Detailed route
# The router runs on twelve threads, since nothing else runs beside it in a full build but the
# tile's checks, which take the rest of a 15-core machine. Its result depends on the thread
# count, which is fixed here.
ENGINE_ROUTE_THREADS := 12
ENGINE_ROUTER := openroad -no_init -threads $(ENGINE_ROUTE_THREADS) -exit

$(ENGINE)/11_route.stamp: $(ENGINE)/10_grt.odb flow/bfn_engine/detail_route.tcl $(ENGINE_KIT) FORCE
	$(stamp) ENGINE_ROUTE_THREADS=$(ENGINE_ROUTE_THREADS)

$(ENGINE)/11_route.odb: $(ENGINE)/11_route.stamp
	$(call logged,bfn_engine,11_route,$(ENGINE_ROUTER) flow/bfn_engine/detail_route.tcl)
	@grep "^route:\|^elapsed" $(ENGINE)/logs/11_route.log

# Parasitics of a routed database, extracted in a session of their own
$(ENGINE)/%.spef: $(ENGINE)/%.odb flow/bfn_engine/extract.tcl
	$(call logged,bfn_engine,extract_$*,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/bfn_engine/extract.tcl)

# Register clock-pin slew on the routed wires at the typical corner
# It lists the clock drivers that the ECO resizes.
$(ENGINE)/11_clock_drivers.stamp: $(ENGINE)/11_route.odb $(ENGINE)/11_route.spef flow/bfn_engine/clock_slew.tcl \
		flow/bfn_engine/clock_drivers.tcl $(ENGINE_KIT) $(ENGINE_SDC) $(TILE)/views/bfn_tile_tt.lib FORCE
	$(stamp)

$(ENGINE)/11_clock_drivers.tsv: $(ENGINE)/11_clock_drivers.stamp
	$(call logged,bfn_engine,11_clock_slew,$(OPENROAD) flow/bfn_engine/clock_slew.tcl)
	@grep "^clock_slew:" $(ENGINE)/logs/11_clock_slew.log

# ECO on the extracted wires, incremental route and fill
# It always runs, and changes no routed cell when nothing misses, so the final database always
# comes from this stage.
$(ENGINE)/12_eco.stamp: $(ENGINE)/11_route.odb $(ENGINE)/11_route.spef $(ENGINE)/11_clock_drivers.tsv flow/bfn_engine/eco.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING) FORCE
	$(stamp) ENGINE_ROUTE_THREADS=$(ENGINE_ROUTE_THREADS)

$(ENGINE)/12_eco.odb: $(ENGINE)/12_eco.stamp
	$(call logged,bfn_engine,12_eco,$(ENGINE_ROUTER) flow/bfn_engine/eco.tcl)
	@grep "^eco:\|^elapsed" $(ENGINE)/logs/12_eco.log

# Threshold-voltage swaps on the ECO's extracted wires
# A swap keeps each cell's outline and pins, so no wire changes.
$(ENGINE)/13_swap.odb: $(ENGINE)/12_eco.odb $(ENGINE)/12_eco.spef flow/bfn_engine/vt_swap.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING)
	$(call logged,bfn_engine,13_swap,$(OPENROAD) flow/bfn_engine/vt_swap.tcl)
	@grep "^vt_swap: \(before\|round\|after\|left\|[0-9]* swaps\)" $(ENGINE)/logs/13_swap.log

# Register clock-pin slew on the swap stage's wires at the typical corner
# It lists the clock drivers that the fix stage changes.
$(ENGINE)/13_clock_drivers.stamp: $(ENGINE)/13_swap.odb $(ENGINE)/12_eco.spef flow/bfn_engine/clock_slew.tcl \
		flow/bfn_engine/clock_drivers.tcl $(ENGINE_KIT) $(ENGINE_SDC) $(TILE)/views/bfn_tile_tt.lib FORCE
	$(stamp)

$(ENGINE)/13_clock_drivers.tsv: $(ENGINE)/13_clock_drivers.stamp
	$(call logged,bfn_engine,13_clock_slew,CLOCK_SLEW_STAGE=final $(OPENROAD) flow/bfn_engine/clock_slew.tcl)
	@grep "^clock_slew:" $(ENGINE)/logs/13_clock_slew.log

# Last misses on the swap stage's database
# The listed clock drivers change, the driver of a pin over its slew limit takes a faster cell
# of its size, and an endpoint still short of hold a delay cell, with only the changed cells'
# nets routed again.
$(ENGINE)/14_fix.stamp: $(ENGINE)/13_swap.odb $(ENGINE)/12_eco.spef $(ENGINE)/13_clock_drivers.tsv flow/bfn_engine/fix.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING) FORCE
	$(stamp) ENGINE_ROUTE_THREADS=$(ENGINE_ROUTE_THREADS)

$(ENGINE)/14_fix.odb: $(ENGINE)/14_fix.stamp
	$(call logged,bfn_engine,14_fix,$(ENGINE_ROUTER) flow/bfn_engine/fix.tcl)
	@grep "^fix: \(before\|after\|HB\|u_\|[0-9]* delay\|[0-9]* drivers\|[0-9]* router\)" $(ENGINE)/logs/14_fix.log | cut -c1-300

# Final database, DEF and netlist
# One recipe writes all three, so that make sees the DEF and netlist change with the database.
$(ENGINE)/final.odb $(ENGINE)/final.def $(ENGINE)/final.v &: $(ENGINE)/14_fix.odb flow/bfn_engine/final.tcl
	$(call logged,bfn_engine,final,$(OPENROAD) flow/bfn_engine/final.tcl)

# Timing on the final extraction at both corners
$(ENGINE)/reports/final_timing.rpt: $(ENGINE)/final.odb $(ENGINE)/final.spef flow/bfn_engine/final_report.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING)
	$(call logged,bfn_engine,final_report,$(OPENROAD) flow/bfn_engine/final_report.tcl)
	@grep "^clocks" $(ENGINE)/logs/final_report.log | tail -n 44
	@sed -n '/^summary/,/^elapsed/p' $(ENGINE)/logs/final_report.log

# Stream the GDS
# The technology file lists its LEFs relative to the DEF's folder, so it is written there. The
# kit ships no layout for the fakeram macros, which stay empty cells, and the tile's cells are
# read from its own GDS.
ENGINE_KIT_DIR := $(FLOW_HOME)/platforms/asap7
ENGINE_VTS := L R SL
ENGINE_SRAM_LEFS := $(foreach sram,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(ENGINE_KIT_DIR)/lef/$(sram).lef)
$(ENGINE)/klayout.lyt: $(ENGINE_KIT_DIR)/KLayout/asap7.lyt $(ENGINE_TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(ENGINE) \
		--lef-files $(ENGINE_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(ENGINE_VTS),$(ENGINE_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(ENGINE_SRAM_LEFS) $(ENGINE_TILE_LEF)

$(ENGINE)/final.gds: $(ENGINE)/final.def $(ENGINE)/klayout.lyt $(TILE)/final.gds flow/common/stream.py
	$(call logged,bfn_engine,gds,klayout -zz -rd design_name=bfn_engine -rd in_def=$(ENGINE)/final.def \
		-rd in_files="$(foreach vt,$(ENGINE_VTS),$(ENGINE_KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd block_files=$(TILE)/final.gds -rd empty_cells="fakeram.*" \
		-rd out_file=$@ -rd tech_file=$(ENGINE)/klayout.lyt -r flow/common/stream.py)
	@grep "^stream:" $(ENGINE)/logs/gds.log

# Hand-off views
# Each Liberty view is written in a session with its corner alone, from the final extraction.
ENGINE_VIEWS := $(ENGINE)/views
.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)/bfn_engine.lef $(ENGINE_VIEWS)/bfn_engine_ss.lib $(ENGINE_VIEWS)/bfn_engine_ff.lib \
	$(ENGINE_VIEWS)/bfn_engine.v $(ENGINE_VIEWS)/bfn_engine.spef $(ENGINE_VIEWS)/bfn_engine.gds \
	$(ENGINE_VIEWS)/bfn_engine.func.sdc $(ENGINE_VIEWS)/bfn_engine.shift.sdc $(ENGINE_VIEWS)/bfn_engine.chains.tsv

$(ENGINE_VIEWS)/bfn_engine_ss.lib $(ENGINE_VIEWS)/bfn_engine.lef &: $(ENGINE)/final.odb $(ENGINE)/final.spef flow/bfn_engine/views.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING)
	$(call logged,bfn_engine,views_ss,ENGINE_VIEW_CORNER=SS $(OPENROAD) flow/bfn_engine/views.tcl)
	@grep "^views:" $(ENGINE)/logs/views_ss.log

$(ENGINE_VIEWS)/bfn_engine_ff.lib: $(ENGINE)/final.odb $(ENGINE)/final.spef flow/bfn_engine/views.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING)
	$(call logged,bfn_engine,views_ff,ENGINE_VIEW_CORNER=FF $(OPENROAD) flow/bfn_engine/views.tcl)
	@grep "^views:" $(ENGINE)/logs/views_ff.log

$(ENGINE_VIEWS)/bfn_engine.v: $(ENGINE)/final.v
	@mkdir -p $(ENGINE_VIEWS)
	cp $< $@

$(ENGINE_VIEWS)/bfn_engine.spef: $(ENGINE)/final.spef
	@mkdir -p $(ENGINE_VIEWS)
	cp $< $@

$(ENGINE_VIEWS)/bfn_engine.gds: $(ENGINE)/final.gds
	@mkdir -p $(ENGINE_VIEWS)
	cp $< $@

$(ENGINE_VIEWS)/bfn_engine.chains.tsv: $(ENGINE)/scan_chains.tsv
	@mkdir -p $(ENGINE_VIEWS)
	cp $< $@

$(ENGINE_VIEWS)/bfn_engine.%.sdc: constraints/bfn_engine.%.sdc
	@mkdir -p $(ENGINE_VIEWS)
	cp $< $@

# Layout picture of the routed engine
.PHONY: engine-route-image
engine-route-image: runs/img/bfn_engine_route.png

runs/img/bfn_engine_route.png: $(ENGINE)/final.gds flow/common/gds_image.py
	mkdir -p runs/img
	$(call logged,bfn_engine,route_image,klayout -zz -rd gds_file=$(ENGINE)/final.gds \
		-rd layer_file=$(ENGINE_KIT_DIR)/KLayout/asap7.lyp -rd image_file=$@ -r flow/common/gds_image.py)

# Sign-off of the engine, whole
.PHONY: engine-signoff
engine-signoff: $(ENGINE)/final.gds $(ENGINE)/final.odb
	signoff run signoff/bfn_engine.toml --out build/signoff/bfn_engine_full

# SLVT share of the final engine
.PHONY: engine-check-slvt
engine-check-slvt: $(ENGINE)/final.odb
	$(call logged,bfn_engine,check_slvt,CHECK_DB=$(ENGINE)/final.odb $(OPENROAD) scripts/check_slvt.tcl)
	@tail -n 1 $(ENGINE)/logs/check_slvt.log
