# ============================================================================
# Release 1.1: the clip register as a functional ECO on the release 1.0.1 layout
# ============================================================================

# The base is release 1.0.1, built by that commit's own rules in a worktree of its own, so that
# this tree's sources never rebuild the released layout.
BASE_COMMIT := f1a37a3
BASE := build/base
BASE_TREE := $(BASE)/tree
BASE_BUILD := $(BASE_TREE)/build
BASE_ENGINE := $(BASE_BUILD)/bfn_engine
BASE_TILE := $(BASE_BUILD)/bfn_tile

.PHONY: base eco-patch eco-change
base: $(BASE_ENGINE)/final.odb

# Check out the base
$(BASE)/tree.stamp:
	rm -rf $(BASE_TREE)
	git worktree prune
	git worktree add --detach $(BASE_TREE) $(BASE_COMMIT)
	touch $@

# Build the base to its final database
# The base's files carry its own commit's time, so this tree's SOURCE_DATE_EPOCH is not passed.
$(BASE_ENGINE)/final.odb $(BASE_ENGINE)/final.def $(BASE_ENGINE)/final.spef $(BASE_ENGINE)/1_synth.v \
		$(BASE_ENGINE)/scan_chains.tsv $(BASE_ENGINE)/views/bfn_engine.lef &: $(BASE)/tree.stamp
	env -u SOURCE_DATE_EPOCH $(MAKE) -C $(BASE_TREE) --no-print-directory tile-final tile-views engine-final \
		build/bfn_engine/final.spef build/bfn_engine/views/bfn_engine.lef

# The tile of release 1.1 is the base's
# Its RTL and flow are those of release 1.0.1, so it is built once, in the base's tree, and this
# tree's build/bfn_tile links to it. A folder of its own there would be a second tile.
.PHONY: base-tile
base-tile: $(BASE_ENGINE)/final.odb
	@if [ -e $(TILE) ] && [ ! -L $(TILE) ]; then \
		echo "FAIL: $(TILE) is a folder of its own, not the base's tile"; exit 1; fi
	ln -sfn base/tree/build/bfn_tile $(TILE)
	@echo "base-tile: $(TILE) is $(BASE_TILE)"

# Functional patch between the base's synthesis and this tree's
# The patch script lists the register inputs that it cannot match by structure and the matches
# by function that it would use; Yosys proves them in sixteen chunks, eight side by side, and the
# script then writes the patch with only proven matches taken.
ECO := $(ENGINE)/eco
ECO_LEFS := $(ENGINE_KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ENGINE_KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ENGINE_KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ENGINE_SRAM_LEFS) $(BASE_TILE)/views/bfn_tile.lef
ECO_LIBERTY := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(ENGINE_KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group))
ECO_PATCH_INPUTS := $(BASE_ENGINE)/1_synth.v $(ENGINE)/1_synth.v flow/bfn_engine/eco_patch.py flow/bfn_engine/eco_prove.tcl

eco-patch: $(ECO)/patch.tsv

$(ECO)/patch.tsv: $(ECO_PATCH_INPUTS)
	@mkdir -p $(ECO)
	echo $(ECO_LIBERTY) > $(ECO)/liberty.txt
	$(call logged,bfn_engine,eco_patch,python3 flow/bfn_engine/eco_patch.py $(BASE_ENGINE)/1_synth.v $(ENGINE)/1_synth.v \
		$(ECO)/candidates.tsv $(ECO)/liberty.txt $(ECO_LEFS))
	@grep "^eco_patch:" $(ENGINE)/logs/eco_patch.log
	@failed=0; for wave in "0 1 2 3 4 5 6 7" "8 9 10 11 12 13 14 15"; do \
		pids=""; for chunk in $$wave; do \
			PROVE_LIBERTY="$(ECO_LIBERTY)" PROVE_BASE=$(ECO)/candidates.tsv.$$chunk.base.v \
			PROVE_CHANGED=$(ECO)/candidates.tsv.$$chunk.changed.v PROVE_STATUS=$(ECO)/status.txt.$$chunk \
			yosys -q -l $(ENGINE)/logs/eco_prove_$$chunk.log -c flow/bfn_engine/eco_prove.tcl > /dev/null 2>&1 & \
			pids="$$pids $$!"; done; \
		for pid in $$pids; do wait $$pid || failed=1; done; done; \
	if [ $$failed -ne 0 ]; then echo "eco_prove: FAIL, see $(ENGINE)/logs/eco_prove_*.log"; exit 1; fi
	cp $(ECO)/candidates.tsv.candidates $@.candidates
	$(call logged,bfn_engine,eco_patch_proven,python3 flow/bfn_engine/eco_patch.py --proven $(ECO)/status.txt \
		$(BASE_ENGINE)/1_synth.v $(ENGINE)/1_synth.v $@ $(ECO)/liberty.txt $(ECO_LEFS))
	@grep "^eco_patch:" $(ENGINE)/logs/eco_patch_proven.log

# The base nets beside the clock nets, whose new loads take a copy of their driver
# (flow/bfn_engine/eco_clock_coupled.py): 1 fF of coupling to clock nets or more
$(ECO)/clock_coupled.tsv: $(BASE_ENGINE)/final.def $(BASE_ENGINE)/final.spef flow/bfn_engine/eco_clock_coupled.py
	@mkdir -p $(ECO)
	python3 flow/bfn_engine/eco_clock_coupled.py $(BASE_ENGINE)/final.def $(BASE_ENGINE)/final.spef 1.0 $@

# The change on the base's final database: new cells placed, the rest kept
# The edits and placement write a patched DEF with the changed nets unrouted; a session of its
# own reads it and routes those nets with every other net's wires held, then fills.
eco-change: $(ECO)/14_change.odb

$(ECO)/14_patched.def $(ECO)/eco_touched.txt $(ECO)/scan_chains.tsv $(ECO)/eco_added.tsv $(ECO)/eco_removed.tsv \
		$(ECO)/eco_removed_nets.txt $(ECO)/eco_clock_nets.txt &: $(ECO)/patch.tsv $(BASE_ENGINE)/final.odb $(BASE_ENGINE)/final.spef \
		$(BASE_ENGINE)/scan_chains.tsv $(ECO)/clock_coupled.tsv flow/bfn_engine/eco_change.tcl flow/bfn_engine/eco_def.tcl \
		$(ENGINE_LAYOUT) $(ENGINE_TIMING)
	$(call logged,bfn_engine,eco_change,ECO_BASE_DB=$(BASE_ENGINE)/final.odb ECO_BASE_SPEF=$(BASE_ENGINE)/final.spef \
		ECO_CLOCK_COUPLED=$(ECO)/clock_coupled.tsv \
		ECO_PATCH=$(ECO)/patch.tsv ECO_BASE_CHAINS=$(BASE_ENGINE)/scan_chains.tsv ECO_OUTPUT_DB=$(ECO)/14_patched.odb \
		ECO_OUTPUT_DIR=$(ECO) $(OPENROAD) flow/bfn_engine/eco_change.tcl)
	@grep "^eco_change: \(patch\|new cells\|pin access\|.* nets to route\|.* cells added\|.* couples to a clock\)" $(ENGINE)/logs/eco_change.log

ECO_ROUTE_LEFS := $(ENGINE_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)

# A route of listed nets with every other net's wires held, and the router's check of its
# result with every net regular: eight routes at most, each of the nets in the markers so far
# with every other net held, those routed before included (flow/bfn_engine/eco_route.tcl and
# flow/bfn_engine/eco_route_check.tcl)
# $(1): name of the route, $(2): DEF, $(3): nets to route, $(4): output database
define eco_route_recipe
	@mkdir -p $(ENGINE)/logs
	: > $(ECO)/$(1)_release.txt
	rm -f $(ECO)/$(1)_round.txt $(ECO)/$(1)_routed.def
	@for attempt in 1 2 3 4 5 6 7 8; do \
		echo "[bfn_engine] $(1), route $$attempt"; \
		ECO_ROUTE_NAME=$(1) ECO_ROUTE_DEF=$(2) ECO_ROUTE_NETS=$(3) ECO_ROUTE_ATTEMPT=$$attempt \
			ECO_ROUTE_RELEASE=$(ECO)/$(1)_release.txt ECO_ROUTE_LEFS="$(ECO_ROUTE_LEFS)" \
			ECO_ROUTE_OUTPUT_DB=$(4) ECO_ROUTE_OUTPUT_DIR=$(ECO) \
			$(ENGINE_ROUTER) flow/bfn_engine/eco_route.tcl > $(ENGINE)/logs/$(1)_$$attempt.log 2>&1; \
		status=$$?; \
		grep "^eco_route: \(route [0-9]* from\|.* nets held\|.* held nets cross\|the route\|.* given back to\|route again\|nets routed\|wrote\)" \
			$(ENGINE)/logs/$(1)_$$attempt.log; \
		if [ $$status -eq 3 ]; then continue; fi; \
		if [ $$status -ne 0 ]; then tail -n 30 $(ENGINE)/logs/$(1)_$$attempt.log; exit 1; fi; \
		echo "[bfn_engine] $(1), check $$attempt"; \
		ECO_ROUTE_NAME=$(1) ECO_ROUTE_DB=$(4) ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_RELEASE=$(ECO)/$(1)_release.txt \
			ECO_ROUTE_OUTPUT_DIR=$(ECO) ECO_CHECK_REPORT=$(ECO)/base_route_check.rpt \
			$(ENGINE_ROUTER) flow/bfn_engine/eco_route_check.tcl > $(ENGINE)/logs/$(1)_check_$$attempt.log 2>&1; \
		status=$$?; \
		grep "^eco_route_check: \(.* markers over\|.* markers that\|.* markers name\|route again\|PASS\)" $(ENGINE)/logs/$(1)_check_$$attempt.log; \
		if [ $$status -eq 0 ]; then exit 0; fi; \
		if [ $$status -ne 3 ]; then tail -n 30 $(ENGINE)/logs/$(1)_check_$$attempt.log; exit 1; fi; \
	done; echo "FAIL: $(1): eight routes and held nets still in the way"; exit 1
endef

# The router's check of the base, whose markers the routes' checks leave aside
$(ECO)/base_route_check.rpt: $(BASE_ENGINE)/final.odb flow/bfn_engine/eco_route_check.tcl
	$(call logged,bfn_engine,eco_base_check,ECO_CHECK_BASE=1 ECO_CHECK_DB=$(BASE_ENGINE)/final.odb ECO_CHECK_REPORT=$@ \
		$(ENGINE_ROUTER) flow/bfn_engine/eco_route_check.tcl)
	@grep "^eco_route_check:" $(ENGINE)/logs/eco_base_check.log

# The route of the change
$(ECO)/14_change.odb $(ECO)/eco_route_nets.txt $(ECO)/eco_route_clock_nets.txt &: $(ECO)/14_patched.def $(ECO)/eco_touched.txt \
		$(ECO)/base_route_check.rpt flow/bfn_engine/eco_route.tcl flow/bfn_engine/eco_route_check.tcl
	$(call eco_route_recipe,eco_route,$(ECO)/14_patched.def,$(ECO)/eco_touched.txt,$(ECO)/14_change.odb)

# Parasitics of the changed database, in a session of their own
$(ECO)/14_change.spef: $(ECO)/14_change.odb flow/bfn_engine/extract.tcl
	$(call logged,bfn_engine,eco_extract,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/bfn_engine/extract.tcl)

# Repair of the change on its extracted wires: the patched layout for a second route
$(ECO)/15_repaired.def $(ECO)/eco_repair_touched.txt $(ECO)/eco_repair_added.tsv $(ECO)/eco_repair_resized.tsv &: \
		$(ECO)/14_change.odb $(ECO)/14_change.spef $(ECO)/eco_added.tsv $(ECO)/eco_route_nets.txt $(ECO)/clock_coupled.tsv \
		flow/bfn_engine/eco_repair.tcl flow/bfn_engine/eco_def.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING)
	$(call logged,bfn_engine,eco_repair,ECO_REPAIR_DB=$(ECO)/14_change.odb ECO_REPAIR_SPEF=$(ECO)/14_change.spef \
		ECO_REPAIR_ADDED=$(ECO)/eco_added.tsv ECO_REPAIR_ROUTED=$(ECO)/eco_route_nets.txt \
		ECO_REPAIR_CLOCK_COUPLED=$(ECO)/clock_coupled.tsv ECO_REPAIR_OUTPUT_DIR=$(ECO) \
		$(OPENROAD) flow/bfn_engine/eco_repair.tcl)
	@grep "^eco_repair: \(before\|after\|.* free\|.* base cells swapped\|.* cells added\|.* nets to route\)" $(ENGINE)/logs/eco_repair.log

# The route of the nets that repair changed
$(ECO)/15_repair.odb $(ECO)/eco_repair_route_nets.txt $(ECO)/eco_repair_route_clock_nets.txt &: $(ECO)/15_repaired.def \
		$(ECO)/eco_repair_touched.txt $(ECO)/base_route_check.rpt flow/bfn_engine/eco_route.tcl flow/bfn_engine/eco_route_check.tcl
	$(call eco_route_recipe,eco_repair_route,$(ECO)/15_repaired.def,$(ECO)/eco_repair_touched.txt,$(ECO)/15_repair.odb)

$(ECO)/15_repair.spef: $(ECO)/15_repair.odb flow/bfn_engine/extract.tcl
	$(call logged,bfn_engine,eco_extract_repair,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/bfn_engine/extract.tcl)

# Every net that the ECO routed, and its cells added
$(ECO)/eco_rerouted.txt: $(ECO)/eco_route_nets.txt $(ECO)/eco_repair_route_nets.txt
	sort -u $^ > $@
$(ECO)/eco_all_added.tsv: $(ECO)/eco_added.tsv $(ECO)/eco_repair_added.tsv
	{ head -n 1 $<; tail -q -n +2 $^ | sort; } > $@

# Threshold-voltage swaps on the repaired database's extracted wires
# With the base's SS and FF tables, the swaps also hold each feed-port figure to the base's
# (flow/bfn_engine/vt_swap.tcl).
$(ECO)/16_swap.odb: $(ECO)/15_repair.odb $(ECO)/15_repair.spef flow/bfn_engine/vt_swap.tcl $(ENGINE_LAYOUT) $(ENGINE_TIMING) \
		$(ECO)/measure_base_ss.tsv $(ECO)/measure_base_ff.tsv
	$(call logged,bfn_engine,eco_swap,SWAP_INPUT=$(ECO)/15_repair SWAP_OUTPUT=$@ SWAP_BASE_SS=$(ECO)/measure_base_ss.tsv \
		SWAP_BASE_FF=$(ECO)/measure_base_ff.tsv $(OPENROAD) flow/bfn_engine/vt_swap.tcl)
	@grep "^vt_swap: \(before\|after\|[0-9]* swaps\|feed-port\)" $(ENGINE)/logs/eco_swap.log

# Picture of the ECO region, with the new cells marked
.PHONY: eco-image
eco-image: runs/img/bfn_engine_eco.png

runs/img/bfn_engine_eco.png: $(ECO)/16_swap.odb $(ECO)/eco_all_added.tsv flow/bfn_engine/eco_image.tcl flow/common/layout_image.py
	mkdir -p runs/img
	$(call logged,bfn_engine,eco_image_shapes,ECO_IMAGE_DB=$(ECO)/16_swap.odb ECO_IMAGE_ADDED=$(ECO)/eco_all_added.tsv \
		ECO_IMAGE_SHAPES=$(ECO)/eco_shapes.txt $(OPENROAD) flow/bfn_engine/eco_image.tcl)
	@grep "^eco_image: window" $(ENGINE)/logs/eco_image_shapes.log
	$(call logged,bfn_engine,eco_image,klayout -zz -rd source_file=$(ECO)/eco_shapes.txt -rd target_file=$@ \
		-rd image_width=1000 -rd image_height=1000 -r flow/common/layout_image.py)

# The ECO's own checks against its base
# Port-register arrivals and feed-port slack at SS and FF, each corner in a session of its own,
# for the base and the change, and the clock-pin slew at TT of every clock net that the change
# touched. flow/bfn_engine/eco_compare.py then holds the change to its bounds.
.PHONY: eco-check eco-check-negative
eco-check: $(ECO)/compare.txt $(ECO)/wires.txt $(ECO)/lef.txt

# The change keeps the engine's abstract: its LEF is the base's, byte for byte
$(ECO)/lef.txt: $(BASE_ENGINE)/views/bfn_engine.lef $(ENGINE)/views/bfn_engine.lef
	@if cmp $^ > $@.new; then echo "eco_lef: PASS, $(ENGINE)/views/bfn_engine.lef is the base's" > $@; \
	else cat $@.new; echo "eco_lef: FAIL, the LEF differs from the base's"; exit 1; fi
	@rm -f $@.new
	@cat $@

$(ECO)/measure_base_%.tsv: $(BASE_ENGINE)/final.odb $(BASE_ENGINE)/final.spef flow/bfn_engine/eco_measure.tcl $(ENGINE_TIMING)
	$(call logged,bfn_engine,eco_measure_base_$*,MEASURE_DB=$(BASE_ENGINE)/final.odb MEASURE_SPEF=$(BASE_ENGINE)/final.spef \
		MEASURE_CORNER=$(shell echo $* | tr a-z A-Z) MEASURE_OUT=$@ $(OPENROAD) flow/bfn_engine/eco_measure.tcl)

# The clock nets that the change touched: the new flops' leaves and any clock net given back to
# the router
$(ECO)/eco_measured_clock_nets.txt: $(ECO)/eco_clock_nets.txt $(ECO)/eco_route_clock_nets.txt $(ECO)/eco_repair_route_clock_nets.txt
	cat $^ | sort -u > $@

# The change is measured against the base's port budgets (flow/bfn_engine/eco_measure.tcl).
$(ECO)/measure_change_tt.tsv: MEASURE_REFERENCE :=
$(ECO)/measure_change_ss.tsv: MEASURE_REFERENCE := $(ECO)/measure_base_ss.tsv
$(ECO)/measure_change_ff.tsv: MEASURE_REFERENCE := $(ECO)/measure_base_ff.tsv
$(ECO)/measure_change_ss.tsv: $(ECO)/measure_base_ss.tsv
$(ECO)/measure_change_ff.tsv: $(ECO)/measure_base_ff.tsv
$(ECO)/measure_change_%.tsv: $(ECO)/16_swap.odb $(ECO)/16_swap.spef flow/bfn_engine/eco_measure.tcl flow/bfn_engine/eco_budgets.tcl $(ENGINE_TIMING) \
		$(ECO)/eco_measured_clock_nets.txt
	$(call logged,bfn_engine,eco_measure_change_$*,MEASURE_DB=$(ECO)/16_swap.odb MEASURE_SPEF=$(ECO)/16_swap.spef MEASURE_REFERENCE=$(MEASURE_REFERENCE) \
		MEASURE_CORNER=$(shell echo $* | tr a-z A-Z) MEASURE_CLOCK_NETS=$(if $(filter tt,$*),$(ECO)/eco_measured_clock_nets.txt) \
		MEASURE_OUT=$@ $(OPENROAD) flow/bfn_engine/eco_measure.tcl)

$(ECO)/16_swap.spef: $(ECO)/16_swap.odb flow/bfn_engine/extract.tcl
	$(call logged,bfn_engine,eco_extract_swap,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/bfn_engine/extract.tcl)

# Every base net that the change neither routed again nor removed keeps its pins and wires, as
# the two final DEF files write them
$(ECO)/wires.txt: $(BASE_ENGINE)/final.def $(ENGINE)/final.def $(ECO)/eco_rerouted.txt $(ECO)/eco_removed_nets.txt \
		flow/bfn_engine/eco_wires.py
	python3 flow/bfn_engine/eco_wires.py $(BASE_ENGINE)/final.def $(ENGINE)/final.def $(ECO)/eco_rerouted.txt \
		$(ECO)/eco_removed_nets.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(ECO)/compare.txt: $(ECO)/measure_base_ss.tsv $(ECO)/measure_change_ss.tsv $(ECO)/measure_base_ff.tsv \
		$(ECO)/measure_change_ff.tsv $(ECO)/measure_change_tt.tsv flow/bfn_engine/eco_compare.py
	python3 flow/bfn_engine/eco_compare.py $(filter %.tsv,$^) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# The pin-access check of the change stage must fail on a new cell whose placement is spoilt
# (flow/bfn_engine/eco_access_negative.tcl). It does not yet: none of its four faults makes the
# router's pin access report a pin without an access point, so this target fails, a listed miss
# kept apart from eco-check-negative (runs/eco_clip.rst, Open).
.PHONY: eco-access-negative
eco-access-negative: $(ECO)/14_patched.def $(ECO)/eco_added.tsv
	@failed=0; for fault in cover shift rotate overlap; do \
		echo "[bfn_engine] ECO pin-access check with one new cell spoilt: $$fault, which must fail"; \
		ECO_ACCESS_FAULT=$$fault ECO_ACCESS_DB=$(ECO)/14_patched.odb ECO_ACCESS_ADDED=$(ECO)/eco_added.tsv \
			$(OPENROAD) flow/bfn_engine/eco_access_negative.tcl > $(ENGINE)/logs/eco_access_negative_$$fault.log 2>&1; \
		status=$$?; grep "^PASS: \|^FAIL: " $(ENGINE)/logs/eco_access_negative_$$fault.log || \
			{ tail -n 20 $(ENGINE)/logs/eco_access_negative_$$fault.log; failed=1; }; \
		[ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# The comparison must fail on a change whose port registers moved by 2 ps, and the wire check
# on the change's DEF with no net excused
eco-check-negative: $(ECO)/compare.txt $(ECO)/wires.txt $(ECO)/lef.txt
	@echo "[bfn_engine] LEF comparison with one pin's layer changed, which must fail"
	sed '0,/LAYER M4 ;/s//LAYER M5 ;/' $(ENGINE)/views/bfn_engine.lef > $(ECO)/bfn_engine_moved_pin.lef
	@if cmp -s $(BASE_ENGINE)/views/bfn_engine.lef $(ECO)/bfn_engine_moved_pin.lef; then \
		echo "FAIL: the LEF comparison passed a changed pin"; exit 1; \
	else echo "PASS: the LEF comparison failed as it must"; fi
	@echo "[bfn_engine] ECO wire check with no net listed as routed again, which must fail"
	@if python3 flow/bfn_engine/eco_wires.py $(BASE_ENGINE)/final.def $(ENGINE)/final.def /dev/null \
			> $(ECO)/wires_negative.txt; then \
		echo "FAIL: the wire check passed a DEF whose changed nets were not listed"; exit 1; \
	elif grep -q "differ from the base\|eco_wires: FAIL" $(ECO)/wires_negative.txt; then echo "PASS: the wire check failed as it must"; \
	else cat $(ECO)/wires_negative.txt; exit 1; fi
	@echo "[bfn_engine] ECO comparison of a change measured against another reference register, which must fail"
	awk -F'\t' 'BEGIN{OFS="\t"} $$1=="reference" {$$3="u_other_register/CLK"} {print}' \
		$(ECO)/measure_change_ss.tsv > $(ECO)/measure_change_ss_other_reference.tsv
	@if python3 flow/bfn_engine/eco_compare.py $(ECO)/measure_base_ss.tsv $(ECO)/measure_change_ss_other_reference.tsv \
			$(ECO)/measure_base_ff.tsv $(ECO)/measure_change_ff.tsv $(ECO)/measure_change_tt.tsv > $(ECO)/compare_negative_reference.txt; then \
		echo "FAIL: the comparison passed a change measured against other port budgets"; exit 1; \
	elif grep -q "not the base's" $(ECO)/compare_negative_reference.txt; then echo "PASS: the comparison failed as it must"; \
	else cat $(ECO)/compare_negative_reference.txt; exit 1; fi
	@echo "[bfn_engine] ECO comparison of a change whose budgets lie at its own clock arrival, which must fail"
	awk -F'\t' 'BEGIN{OFS="\t"} $$1=="reference_arrival" {arrival[$$2]=$$3} $$1=="budget_time" {$$3=arrival[$$2]} {print}' \
		$(ECO)/measure_change_ss.tsv > $(ECO)/measure_change_ss_own_budgets.tsv
	@if python3 flow/bfn_engine/eco_compare.py $(ECO)/measure_base_ss.tsv $(ECO)/measure_change_ss_own_budgets.tsv \
			$(ECO)/measure_base_ff.tsv $(ECO)/measure_change_ff.tsv $(ECO)/measure_change_tt.tsv > $(ECO)/compare_negative_budgets.txt; then \
		echo "FAIL: the comparison passed a change timed against its own clock arrivals"; exit 1; \
	elif grep -q "budget time" $(ECO)/compare_negative_budgets.txt; then echo "PASS: the comparison failed as it must"; \
	else cat $(ECO)/compare_negative_budgets.txt; exit 1; fi
	@echo "[bfn_engine] ECO comparison with one port register moved 2 ps, which must fail"
	awk -F'\t' 'BEGIN{OFS="\t"} $$1=="arrival" && !done {$$3=sprintf("%.2f",$$3+2.0); done=1} {print}' \
		$(ECO)/measure_change_ss.tsv > $(ECO)/measure_change_ss_moved.tsv
	@if python3 flow/bfn_engine/eco_compare.py $(ECO)/measure_base_ss.tsv $(ECO)/measure_change_ss_moved.tsv \
			$(ECO)/measure_base_ff.tsv $(ECO)/measure_change_ff.tsv $(ECO)/measure_change_tt.tsv > $(ECO)/compare_negative.txt; then \
		echo "FAIL: the comparison passed a moved port register"; exit 1; \
	elif grep -q "FAIL" $(ECO)/compare_negative.txt; then echo "PASS: the comparison failed as it must"; \
	else cat $(ECO)/compare_negative.txt; exit 1; fi
