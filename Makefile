# Naiad-BFN build

SHELL := /bin/bash
# The stages read FLOW_HOME from the environment, so it is exported with its default.
export FLOW_HOME ?= /opt/orfs/flow
# Written views carry the commit's time, not the time of writing, so that two builds of one commit
# give the same files.
ifndef SOURCE_DATE_EPOCH
export SOURCE_DATE_EPOCH := $(shell git log -1 --format=%ct 2>/dev/null || echo 0)
endif
THREADS := 4
OPENROAD := openroad -no_init -threads $(THREADS) -exit
STAMP := tclsh flow/common/stamp.tcl

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: FORCE help
FORCE:

help:
	@echo "tile level:  make tile-synth | tile-place | tile-check-slices-negative | tile-image | tile-early"
	@echo "tile stages: make tile-floorplan | tile-pins | tile-pdn | tile-scan | tile-gpl | tile-slices | tile-dpl"
	@echo "tile layout: make tile-cts | tile-grt | tile-route | tile-eco | tile-final | tile-views | tile-route-image"
	@echo "tile checks: make tile-checks | tile-checks-negative | tile-signoff"

# Stamp a stage's inputs by content: $(stamp) in the recipe of NAME.stamp
# The stamp changes only when an input's content or the thread count changes, and the stage's
# database depends on the stamp alone, so a stage reruns only for new content.
stamp = @$(STAMP) $@ $(filter-out FORCE,$^) THREADS=$(THREADS)

# Run a logged step: $(call logged,LEVEL,STEP,COMMAND)
# The tool's output goes to build/LEVEL/logs/STEP.log, and its tail is shown when it fails.
logged = @echo "[$(1)] $(2)"; mkdir -p build/$(1)/logs; \
	$(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }


# ============================================================================
# Tile level: bfn_tile
# ============================================================================

TILE := build/bfn_tile
TILE_RTL := rtl/bfn_tile.v rtl/bfn_clock_gate.v rtl/bfn_params.vh
TILE_SDC := constraints/bfn_tile.func.sdc
TILE_KIT := flow/common/kit.tcl

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-gpl tile-slices tile-dpl tile-place
tile-synth: $(TILE)/1_synth.odb
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pins: $(TILE)/3_pins.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-scan: $(TILE)/5_scan.odb
tile-gpl: $(TILE)/6_gpl.odb
tile-slices: $(TILE)/7_slices.odb
tile-dpl: $(TILE)/8_dpl.odb
tile-place: tile-dpl tile-check-slices

.PHONY: tile-clean
tile-clean:
	rm -rf $(TILE)

# Synthesis with ORFS
# DONT_USE_CELLS must be given on the command line because the platform sets it. DFFHQx4 has
# no scan twin, and the RVT and SLVT cells are barred so that mapping uses LVT alone.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
# ORFS runs serially (-j1): its rule for 1_2_yosys.v and 1_2_yosys.sdc names two targets
# without grouping them, so under a parallel make it ran Yosys twice at once into the same
# files, and the synthesis stopped now and then with no message (seen in CI, which runs
# make -j 3; make signoff builds the tile serially and never met it).
TILE_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/bfn_tile/config.mk WORK_HOME=$(CURDIR)/$(TILE)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ORFS_RESULTS := $(TILE)/orfs/results/asap7/bfn_tile/base

$(TILE)/1_synth.stamp: $(TILE_RTL) flow/bfn_tile/config.mk $(TILE_SDC) FORCE
	$(stamp) "TILE_DONT_USE=$(TILE_DONT_USE)"

$(TILE)/1_synth.odb: $(TILE)/1_synth.stamp
	rm -rf $(TILE)/orfs
	$(call logged,bfn_tile,1_synth,$(TILE_ORFS) synth)
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE)/1_synth.v
	cp $(TILE)/orfs/reports/asap7/bfn_tile/base/synth_stat.txt $(TILE)/1_synth_stat.txt
	cp $(TILE_ORFS_RESULTS)/1_synth.odb $@
	@grep -E "cells$$|Chip area" $(TILE)/1_synth_stat.txt

$(TILE)/1_synth.v: $(TILE)/1_synth.odb

# Floorplan
$(TILE)/2_floorplan.stamp: $(TILE)/1_synth.odb flow/bfn_tile/floorplan.tcl $(TILE_KIT) FORCE
	$(stamp)

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	$(call logged,bfn_tile,2_floorplan,$(OPENROAD) flow/bfn_tile/floorplan.tcl)
	@grep "^floorplan:" $(TILE)/logs/2_floorplan.log

# Pins
$(TILE)/3_pins.stamp: $(TILE)/2_floorplan.odb flow/bfn_tile/pins.tcl $(TILE_KIT) FORCE
	$(stamp)

$(TILE)/3_pins.odb: $(TILE)/3_pins.stamp
	$(call logged,bfn_tile,3_pins,$(OPENROAD) flow/bfn_tile/pins.tcl)
	@grep "^pins:" $(TILE)/logs/3_pins.log

# Taps and power grid
$(TILE)/4_pdn.stamp: $(TILE)/3_pins.odb flow/bfn_tile/pdn.tcl $(TILE_KIT) FORCE
	$(stamp)

$(TILE)/4_pdn.odb: $(TILE)/4_pdn.stamp
	$(call logged,bfn_tile,4_pdn,$(OPENROAD) flow/bfn_tile/pdn.tcl)

# Scan flops
$(TILE)/5_scan.stamp: $(TILE)/4_pdn.odb flow/bfn_tile/scan.tcl flow/common/scan.tcl $(TILE_KIT) FORCE
	$(stamp)

$(TILE)/5_scan.odb: $(TILE)/5_scan.stamp
	$(call logged,bfn_tile,5_scan,$(OPENROAD) flow/bfn_tile/scan.tcl)
	@grep "^scan:" $(TILE)/logs/5_scan.log

# Global placement and scan chain
$(TILE)/6_gpl.stamp: $(TILE)/5_scan.odb flow/bfn_tile/global_place.tcl flow/common/scan.tcl $(TILE_KIT) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/6_gpl.odb: $(TILE)/6_gpl.stamp
	$(call logged,bfn_tile,6_gpl,$(OPENROAD) flow/bfn_tile/global_place.tcl)
	@grep "^scan:" $(TILE)/logs/6_gpl.log

# Register slices
$(TILE)/7_slices.stamp: $(TILE)/6_gpl.odb flow/bfn_tile/slices.tcl $(TILE_KIT) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/7_slices.odb: $(TILE)/7_slices.stamp
	$(call logged,bfn_tile,7_slices,$(OPENROAD) flow/bfn_tile/slices.tcl)
	@grep "^slices:" $(TILE)/logs/7_slices.log

$(TILE)/slices.tsv: $(TILE)/7_slices.odb

# Repair and detailed placement
$(TILE)/8_dpl.stamp: $(TILE)/7_slices.odb flow/bfn_tile/detail_place.tcl flow/common/report.tcl $(TILE_KIT) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/8_dpl.odb: $(TILE)/8_dpl.stamp
	$(call logged,bfn_tile,8_dpl,$(OPENROAD) flow/bfn_tile/detail_place.tcl)
	@grep -A20 "^summary" $(TILE)/logs/8_dpl.log

# Register slice check
.PHONY: tile-check-slices tile-check-slices-negative
tile-check-slices: $(TILE)/8_dpl.odb $(TILE)/slices.tsv
	$(call logged,bfn_tile,check_slices,SLICE_DB=$(TILE)/8_dpl.odb SLICE_SITES=$(TILE)/slices.tsv $(OPENROAD) scripts/check_slices.tcl)
	@tail -n 1 $(TILE)/logs/check_slices.log

# The check must fail on a database in which one slice register was moved by 3 um.
tile-check-slices-negative: $(TILE)/8_dpl.odb $(TILE)/slices.tsv
	$(call logged,bfn_tile,move_register,$(OPENROAD) flow/bfn_tile/move_register.tcl)
	@echo "[bfn_tile] check_slices on the moved database, which must fail"
	@if SLICE_DB=$(TILE)/negative/8_dpl_moved.odb SLICE_SITES=$(TILE)/slices.tsv \
		$(OPENROAD) scripts/check_slices.tcl > $(TILE)/logs/check_slices_negative.log 2>&1; then \
		echo "FAIL: check_slices passed a moved register"; exit 1; \
	elif grep "out of place\|from its site" $(TILE)/logs/check_slices_negative.log; then \
		echo "PASS: check_slices failed on the moved register"; \
	else \
		tail -n 5 $(TILE)/logs/check_slices_negative.log; echo "FAIL: check_slices failed for another reason"; exit 1; \
	fi

# Layout picture of the placed tile
.PHONY: tile-image
tile-image: runs/img/bfn_tile_place.png

runs/img/bfn_tile_place.png: $(TILE)/8_dpl.odb flow/bfn_tile/image.tcl flow/common/layout_image.py
	$(call logged,bfn_tile,image_shapes,$(OPENROAD) flow/bfn_tile/image.tcl)
	mkdir -p runs/img
	$(call logged,bfn_tile,image,klayout -zz -rd source_file=$(TILE)/8_dpl_shapes.txt -rd target_file=$@ -r flow/common/layout_image.py)

# Early sign-off on the placed tile
.PHONY: tile-early
tile-early: $(TILE)/8_dpl.odb
	signoff run signoff/bfn_tile.toml --early $(TILE)/8_dpl.odb --out build/signoff/bfn_tile.early

# Slice check on a stage's database, which fails the stage: $(call tile_slices,STAGE)
tile_slices = $(call logged,bfn_tile,check_slices_$(1),SLICE_DB=$(TILE)/$(1).odb SLICE_SITES=$(TILE)/slices.tsv $(OPENROAD) scripts/check_slices.tcl); \
	tail -n 1 $(TILE)/logs/check_slices_$(1).log

TILE_REPORT := flow/common/report.tcl
TILE_SLICE_CHECK := $(TILE)/slices.tsv scripts/check_slices.tcl

.PHONY: tile-cts tile-grt tile-route tile-eco tile-final
tile-cts: $(TILE)/9_cts.odb
tile-grt: $(TILE)/10_grt.odb
tile-route: $(TILE)/11_route.odb
tile-eco: $(TILE)/12_eco.odb
tile-final: $(TILE)/final.gds $(TILE)/reports/final_timing.rpt

# Clock tree, timing repair at both corners, detailed placement
$(TILE)/9_cts.stamp: $(TILE)/8_dpl.odb flow/bfn_tile/clock_tree.tcl $(TILE_REPORT) $(TILE_KIT) $(TILE_SDC) $(TILE_SLICE_CHECK) FORCE
	$(stamp)

$(TILE)/9_cts.odb: $(TILE)/9_cts.stamp
	$(call logged,bfn_tile,9_cts,$(OPENROAD) flow/bfn_tile/clock_tree.tcl)
	@sed -n '/^summary/,/^wrote/p' $(TILE)/logs/9_cts.log
	$(call tile_slices,9_cts)

# Global route and repair on its wires
$(TILE)/10_grt.stamp: $(TILE)/9_cts.odb flow/bfn_tile/global_route.tcl $(TILE_REPORT) $(TILE_KIT) $(TILE_SDC) $(TILE_SLICE_CHECK) FORCE
	$(stamp)

$(TILE)/10_grt.odb: $(TILE)/10_grt.stamp
	$(call logged,bfn_tile,10_grt,$(OPENROAD) flow/bfn_tile/global_route.tcl)
	@grep -E "GRT-0096|^Layer +Resource|^Total +[0-9]" $(TILE)/logs/10_grt.log
	@sed -n '/^summary/,/^wrote/p' $(TILE)/logs/10_grt.log
	$(call tile_slices,10_grt)

# Detailed route
$(TILE)/11_route.stamp: $(TILE)/10_grt.odb flow/bfn_tile/detail_route.tcl $(TILE_KIT) $(TILE_SLICE_CHECK) FORCE
	$(stamp)

$(TILE)/11_route.odb: $(TILE)/11_route.stamp
	$(call logged,bfn_tile,11_route,$(OPENROAD) flow/bfn_tile/detail_route.tcl)
	@grep "^route:\|^elapsed" $(TILE)/logs/11_route.log
	$(call tile_slices,11_route)

# Parasitics of a routed database, extracted in a session of their own
$(TILE)/%.spef: $(TILE)/%.odb flow/bfn_tile/extract.tcl
	$(call logged,bfn_tile,extract_$*,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/bfn_tile/extract.tcl)

# ECO on the extracted wires, and fill
# It always runs, and changes no routed cell when nothing misses, so the final database always
# comes from this stage.
$(TILE)/12_eco.stamp: $(TILE)/11_route.odb $(TILE)/11_route.spef flow/bfn_tile/eco.tcl $(TILE_REPORT) $(TILE_KIT) $(TILE_SDC) $(TILE_SLICE_CHECK) FORCE
	$(stamp)

$(TILE)/12_eco.odb: $(TILE)/12_eco.stamp
	$(call logged,bfn_tile,12_eco,$(OPENROAD) flow/bfn_tile/eco.tcl)
	@grep "^eco:\|^elapsed" $(TILE)/logs/12_eco.log
	$(call tile_slices,12_eco)

# Final database, DEF and netlist
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/12_eco.odb flow/bfn_tile/final.tcl
	$(call logged,bfn_tile,final,$(OPENROAD) flow/bfn_tile/final.tcl)

# Timing on the final extraction at both corners
$(TILE)/reports/final_timing.rpt: $(TILE)/final.odb $(TILE)/final.spef flow/bfn_tile/final_report.tcl $(TILE_REPORT) $(TILE_SDC)
	$(call logged,bfn_tile,final_report,$(OPENROAD) flow/bfn_tile/final_report.tcl)
	@sed -n '/^summary/,/^elapsed/p' $(TILE)/logs/final_report.log

# Stream the GDS
# The technology file lists its LEFs relative to the DEF's folder, so it is written there.
TILE_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TILE_VTS := L R SL
$(TILE)/klayout.lyt: $(TILE_KIT_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(TILE) \
		--lef-files $(TILE_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(TILE_VTS),$(TILE_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt flow/common/stream.py
	$(call logged,bfn_tile,gds,klayout -zz -rd design_name=bfn_tile -rd in_def=$(TILE)/final.def \
		-rd in_files="$(foreach vt,$(TILE_VTS),$(TILE_KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd block_files= -rd empty_cells= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
		-r flow/common/stream.py)
	@grep "^stream:" $(TILE)/logs/gds.log

# Hand-off views
# Each Liberty view is written in a session with its corner alone, from the final extraction.
TILE_VIEWS := $(TILE)/views
.PHONY: tile-views
tile-views: $(TILE_VIEWS)/bfn_tile.lef $(TILE_VIEWS)/bfn_tile_ss.lib $(TILE_VIEWS)/bfn_tile_ff.lib $(TILE_VIEWS)/bfn_tile_tt.lib \
	$(TILE_VIEWS)/bfn_tile.v $(TILE_VIEWS)/bfn_tile.spef $(TILE_VIEWS)/bfn_tile.gds \
	$(TILE_VIEWS)/bfn_tile.func.sdc $(TILE_VIEWS)/bfn_tile.shift.sdc

# write_timing_model's views go to views/model. The views that the engine reads and the chip
# team takes are those views with each input's setup and hold constraints written as tables
# over the input's transition from the routed tile's derated timing, and each input's slew limit
# (scripts/view_margin.tcl and .py, whose header says why). The written view is timed again and
# must match the tile within 0.5 ps at every input and transition.
# The typical view serves the engine's power and clock slew checks, and is not handed off.
$(TILE_VIEWS)/model/bfn_tile_ss.lib $(TILE_VIEWS)/bfn_tile.lef &: $(TILE)/final.odb $(TILE)/final.spef flow/bfn_tile/views.tcl $(TILE_SDC)
	$(call logged,bfn_tile,views_ss,TILE_VIEW_CORNER=SS $(OPENROAD) flow/bfn_tile/views.tcl)
	@grep "^views:" $(TILE)/logs/views_ss.log

$(TILE_VIEWS)/model/bfn_tile_ff.lib: $(TILE)/final.odb $(TILE)/final.spef flow/bfn_tile/views.tcl $(TILE_SDC)
	$(call logged,bfn_tile,views_ff,TILE_VIEW_CORNER=FF $(OPENROAD) flow/bfn_tile/views.tcl)
	@grep "^views:" $(TILE)/logs/views_ff.log

$(TILE_VIEWS)/model/bfn_tile_tt.lib: $(TILE)/final.odb $(TILE)/final.spef flow/bfn_tile/views.tcl $(TILE_SDC)
	$(call logged,bfn_tile,views_tt,TILE_VIEW_CORNER=TT $(OPENROAD) flow/bfn_tile/views.tcl)
	@grep "^views:" $(TILE)/logs/views_tt.log

VIEW_MARGIN_STA := sta -no_init -no_splash -threads 1 -exit

# Write a level's view with its input constraints moved and its slew limits:
# $(call view_margin,LEVEL,CORNER,MODEL_LIB,DB,SPEF,OUT_DIR,LIMITS,TARGET[,SLEW_RULE])
# LIMITS is the folder's limits.csv, or - to write none. SLEW_RULE is view_margin.tcl's rule for
# the limits, additive unless given. The written view is timed again and must match the routed
# level within 0.5 ps at every input and transition.
define view_margin
	@rm -rf $(6)
	$(call logged,$(1),view_margin_design_$(2),MARGIN_LEVEL=$(1) MARGIN_SESSION=design \
		MARGIN_CORNER=$(shell echo $(2) | tr a-z A-Z) MARGIN_LIB=$(3) \
		MARGIN_OUT=$(6) MARGIN_DB=$(4) MARGIN_SPEF=$(5) $(if $(9),MARGIN_SLEW_RULE=$(9) )$(OPENROAD) scripts/view_margin.tcl)
	$(call logged,$(1),view_margin_model_$(2),MARGIN_LEVEL=$(1) MARGIN_SESSION=model \
		MARGIN_CORNER=$(shell echo $(2) | tr a-z A-Z) MARGIN_LIB=$(3) \
		MARGIN_OUT=$(6) MARGIN_WRAPPER=$(6)/wrapper.v $(VIEW_MARGIN_STA) scripts/view_margin.tcl)
	python3 scripts/view_margin.py $(3) $(6)/design.csv $(6)/model.csv $(7) $(8).new $(6)/shifts.csv
	$(call logged,$(1),view_margin_check_$(2),MARGIN_LEVEL=$(1) MARGIN_SESSION=model \
		MARGIN_CORNER=$(shell echo $(2) | tr a-z A-Z) MARGIN_LIB=$(8).new \
		MARGIN_OUT=$(6)/check MARGIN_WRAPPER=$(6)/wrapper.v $(VIEW_MARGIN_STA) scripts/view_margin.tcl)
	python3 scripts/view_margin.py --compare $(6)/design.csv $(6)/check/model.csv
	mv $(8).new $(8)
endef

$(TILE_VIEWS)/bfn_tile_%.lib: $(TILE_VIEWS)/model/bfn_tile_%.lib $(TILE)/final.odb $(TILE)/final.spef \
		scripts/view_margin.tcl scripts/view_margin.py $(TILE_KIT)
	$(call view_margin,bfn_tile,$*,$<,$(TILE)/final.odb,$(TILE)/final.spef,$(TILE_VIEWS)/margin_$*,$(TILE_VIEWS)/margin_$*/limits.csv,$@)

# The comparison must fail on write_timing_model's own view
.PHONY: tile-view-margin-negative
tile-view-margin-negative: $(TILE_VIEWS)/bfn_tile_ss.lib
	@echo "[bfn_tile] view comparison on write_timing_model's view, which must fail"
	@if python3 scripts/view_margin.py --compare $(TILE_VIEWS)/margin_ss/design.csv $(TILE_VIEWS)/margin_ss/model.csv \
			> $(TILE)/logs/view_margin_negative.log 2>&1; then \
		echo "FAIL: the comparison passed write_timing_model's view"; exit 1; \
	elif grep "differ" $(TILE)/logs/view_margin_negative.log; then \
		echo "PASS: the comparison failed as it must"; \
	else \
		cat $(TILE)/logs/view_margin_negative.log; echo "FAIL: the comparison failed for another reason"; exit 1; \
	fi

$(TILE_VIEWS)/bfn_tile.v: $(TILE)/final.v
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE_VIEWS)/bfn_tile.spef: $(TILE)/final.spef
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE_VIEWS)/bfn_tile.gds: $(TILE)/final.gds
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE_VIEWS)/bfn_tile.%.sdc: constraints/bfn_tile.%.sdc
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

# Layout picture of the routed tile
.PHONY: tile-route-image
tile-route-image: runs/img/bfn_tile_route.png

runs/img/bfn_tile_route.png: $(TILE)/final.gds flow/common/gds_image.py
	mkdir -p runs/img
	$(call logged,bfn_tile,route_image,klayout -zz -rd gds_file=$(TILE)/final.gds \
		-rd image_file=$@ -r flow/common/gds_image.py)

# Project checks on the final tile
.PHONY: tile-checks tile-check-slvt tile-check-outline tile-check-final-slices
tile-checks: tile-check-slvt tile-check-outline tile-check-final-slices

tile-check-slvt: $(TILE)/final.odb
	$(call logged,bfn_tile,check_slvt,CHECK_DB=$(TILE)/final.odb $(OPENROAD) scripts/check_slvt.tcl)
	@tail -n 1 $(TILE)/logs/check_slvt.log

tile-check-outline: $(TILE)/final.odb
	$(call logged,bfn_tile,check_outline,CHECK_DB=$(TILE)/final.odb $(OPENROAD) scripts/check_outline.tcl)
	@tail -n 1 $(TILE)/logs/check_outline.log

tile-check-final-slices: $(TILE)/final.odb $(TILE_SLICE_CHECK)
	$(call tile_slices,final)

# Each check must fail on a bad copy of the final database
# Run a check that must fail: $(call tile_must_fail,NAME,DB,SCRIPT,PATTERN)
tile_must_fail = @echo "[bfn_tile] $(1) on $(2), which must fail"; \
	if CHECK_DB=$(2) $(OPENROAD) $(3) > $(TILE)/logs/$(1)_negative.log 2>&1; then \
		echo "FAIL: $(1) passed a bad database"; exit 1; \
	elif grep "$(4)" $(TILE)/logs/$(1)_negative.log; then \
		echo "PASS: $(1) failed as it must"; \
	else \
		tail -n 5 $(TILE)/logs/$(1)_negative.log; echo "FAIL: $(1) failed for another reason"; exit 1; \
	fi

.PHONY: tile-checks-negative tile-check-slvt-negative tile-check-outline-negative
tile-checks-negative: tile-check-slvt-negative tile-check-outline-negative tile-check-slices-negative \
	tile-view-margin-negative

tile-check-slvt-negative: $(TILE)/final.odb flow/bfn_tile/negative_slvt.tcl
	$(call logged,bfn_tile,negative_slvt,$(OPENROAD) flow/bfn_tile/negative_slvt.tcl)
	$(call tile_must_fail,check_slvt,$(TILE)/negative/final_slvt.odb,scripts/check_slvt.tcl,FAIL.*cells SLVT)

tile-check-outline-negative: $(TILE)/final.odb flow/bfn_tile/negative_outline.tcl
	$(call logged,bfn_tile,negative_outline,$(OPENROAD) flow/bfn_tile/negative_outline.tcl)
	$(call tile_must_fail,check_outline,$(TILE)/negative/final_square.odb,scripts/check_outline.tcl,FAIL.*aspect ratio)
	$(call tile_must_fail,check_outline_first_pass,$(TILE)/negative/final_first_pass.odb,scripts/check_outline.tcl,FAIL.*utilisation)

# Sign-off of the tile, whole
.PHONY: tile-signoff
tile-signoff: $(TILE)/final.gds $(TILE)/final.odb
	signoff run signoff/bfn_tile.toml -j $(THREADS) --out build/signoff/bfn_tile_full

# Engine level, and the project targets
include flow/bfn_engine/engine.mk
include mk/project.mk
include tb/four_state.mk
include tb/unit.mk
include mk/checks.mk
include mk/handoff.mk
include mk/clocks.mk
