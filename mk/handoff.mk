# Hand-off views and integration tables

HANDOFF := build/handoff

# Hand-off files of each level
HANDOFF_TILE := $(addprefix $(HANDOFF)/bfn_tile,.gds .lef _ss.lib _ff.lib .v .spef)
HANDOFF_ENGINE_COPIES := $(addprefix $(HANDOFF)/bfn_engine,.gds .lef .v .spef .chains.tsv)
HANDOFF_ENGINE := $(HANDOFF_ENGINE_COPIES) $(HANDOFF)/bfn_engine_ss.lib $(HANDOFF)/bfn_engine_ff.lib
HANDOFF_CONSTRAINTS := $(foreach level,bfn_tile bfn_engine,$(foreach mode,func shift,$(HANDOFF)/$(level).$(mode).sdc))
HANDOFF_DOC := doc/pin_order_bfn_tile.rst doc/pin_order_bfn_engine.rst doc/clock_latency.csv

.PHONY: handoff
handoff: $(HANDOFF_TILE) $(HANDOFF_ENGINE) $(HANDOFF_CONSTRAINTS) $(HANDOFF_DOC)
	@ls -l $(HANDOFF)

# Copy the views that the level's flow writes
$(HANDOFF_TILE): $(HANDOFF)/%: $(TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ENGINE_COPIES): $(HANDOFF)/%: $(ENGINE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The engine's Liberty views with each input's setup and hold constraints moved to the routed
# engine's derated timing, as the tile's are (Makefile, hand-off views), and each input's slew
# limit by the curve rule of scripts/view_margin.tcl. The engine's views measure slew from 20%
# to 80% and its cells from 10% to 90%, which the tile's additive rule would count as wire.
$(HANDOFF)/bfn_engine_%.lib: $(ENGINE_VIEWS)/bfn_engine_%.lib $(ENGINE)/final.odb $(ENGINE)/final.spef \
		scripts/view_margin.tcl scripts/view_margin.py $(ENGINE_LAYOUT) $(ENGINE_TILE_LIBS)
	@mkdir -p $(@D)
	$(call view_margin,bfn_engine,$*,$<,$(ENGINE)/final.odb,$(ENGINE)/final.spef,$(ENGINE_VIEWS)/margin_$*,$(ENGINE_VIEWS)/margin_$*/limits.csv,$@,curve)

# Check a hand-off SDC: $(call handoff_check_sdc,FILE)
# The chip team has neither the sign-off script that the project's SDC sources nor this
# machine's folders, so the file must name neither and must still create its clocks.
handoff_check_sdc = if grep -n -E '/opt/|source|/var/cache' $(1); then \
		echo "FAIL: $(1) names a path of the build machine or sources a file"; exit 1; \
	elif ! grep -q '^create_clock' $(1); then \
		echo "FAIL: $(1) creates no clock"; exit 1; \
	fi; \
	echo "[handoff] $(1) stands alone"

# Write a level's SDC from its final database: $(call handoff_write_sdc,LEVEL,MODE,SETTINGS)
# The functional session also writes the clock latency at both corners.
handoff_write_sdc = $(call logged,$(1),handoff_$(2),HANDOFF_MODE=$(2) HANDOFF_SDC=$(HANDOFF)/$(1).$(2).sdc $(3) \
		$(OPENROAD) flow/$(1)/handoff_sdc.tcl); \
	$(call handoff_check_sdc,$(HANDOFF)/$(1).$(2).sdc)

# Stand-alone SDC of the tile
$(HANDOFF)/bfn_tile.func.sdc $(TILE)/reports/handoff_latency.csv &: $(TILE)/final.odb $(TILE)/final.spef \
		constraints/bfn_tile.func.sdc flow/bfn_tile/handoff_sdc.tcl $(TILE_KIT)
	@mkdir -p $(HANDOFF) $(TILE)/reports
	$(call handoff_write_sdc,bfn_tile,func,HANDOFF_LATENCY=$(TILE)/reports/handoff_latency.csv)

$(HANDOFF)/bfn_tile.shift.sdc: $(TILE)/final.odb $(TILE)/final.spef constraints/bfn_tile.shift.sdc flow/bfn_tile/handoff_sdc.tcl \
		$(TILE_KIT)
	@mkdir -p $(HANDOFF)
	$(call handoff_write_sdc,bfn_tile,shift)

# Stand-alone SDC of the engine
$(HANDOFF)/bfn_engine.func.sdc $(ENGINE)/reports/handoff_latency.csv &: $(ENGINE)/final.odb $(ENGINE)/final.spef \
		constraints/bfn_engine.func.sdc flow/bfn_engine/handoff_sdc.tcl $(ENGINE_LAYOUT) $(ENGINE_TILE_LIBS)
	@mkdir -p $(HANDOFF) $(ENGINE)/reports
	$(call handoff_write_sdc,bfn_engine,func,HANDOFF_LATENCY=$(ENGINE)/reports/handoff_latency.csv)

$(HANDOFF)/bfn_engine.shift.sdc: $(ENGINE)/final.odb $(ENGINE)/final.spef constraints/bfn_engine.shift.sdc \
		flow/bfn_engine/handoff_sdc.tcl $(ENGINE_LAYOUT) $(ENGINE_TILE_LIBS)
	@mkdir -p $(HANDOFF)
	$(call handoff_write_sdc,bfn_engine,shift)

# The check must fail on the project's own SDC, which sources the sign-off script.
.PHONY: handoff-sdc-negative
handoff-sdc-negative:
	@mkdir -p $(CHECKS)/logs
	@echo "[handoff] SDC check on constraints/bfn_engine.func.sdc, which must fail"
	@if ( $(call handoff_check_sdc,constraints/bfn_engine.func.sdc) ) > $(CHECKS)/logs/handoff_sdc_negative.log 2>&1; then \
		echo "FAIL: the SDC check passed a file that sources another"; exit 1; \
	elif grep -E "names a path|source" $(CHECKS)/logs/handoff_sdc_negative.log; then \
		echo "PASS: the SDC check failed as it must"; \
	else \
		cat $(CHECKS)/logs/handoff_sdc_negative.log; echo "FAIL: the SDC check failed for another reason"; exit 1; \
	fi

# Tables of the integration notes
doc/pin_order_%.rst: $(HANDOFF)/%.lef scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

doc/clock_latency.csv: $(TILE)/reports/handoff_latency.csv $(ENGINE)/reports/handoff_latency.csv
	cat $^ > $@

# Engine timing on the tile's views, against the flat record

VIEW_SESSIONS := func_ss func_ff shift_ss shift_ff
VIEW_TOLERANCE := 5
VIEW_STA := sta -no_init -no_splash -threads 1 -exit
VIEW_INPUTS := $(HANDOFF)/bfn_engine.v $(HANDOFF)/bfn_engine.spef $(HANDOFF)/bfn_engine.func.sdc $(HANDOFF)/bfn_engine.shift.sdc \
	$(HANDOFF)/bfn_tile_ss.lib $(HANDOFF)/bfn_tile_ff.lib scripts/view_timing.tcl

# Each session keeps its verdict, as the flat sessions do, so that make -j runs them side by side.
$(CHECKS)/views/%/verdict: $(VIEW_INPUTS) $(CHECKS)/flat/%/verdict
	@mkdir -p $(@D) $(CHECKS)/logs
	@echo "[checks] engine on the tile views, $*"
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	if VIEW_MODE=$$mode VIEW_CORNER=$${corner^^} VIEW_SDC=$(HANDOFF)/bfn_engine.$$mode.sdc \
		VIEW_ENGINE_NETLIST=$(HANDOFF)/bfn_engine.v VIEW_ENGINE_SPEF=$(HANDOFF)/bfn_engine.spef \
		VIEW_TILE_LIB=$(HANDOFF)/bfn_tile_$$corner.lib VIEW_FLAT=$(CHECKS)/flat/$*/summary.txt \
		VIEW_TOLERANCE=$(VIEW_TOLERANCE) VIEW_OUT=$(@D) $(VIEW_STA) scripts/view_timing.tcl > $(CHECKS)/logs/views_$*.log 2>&1; then \
		echo PASS > $@; \
	else \
		echo FAIL > $@; \
	fi
	@grep "^view_timing: \(PASS\|FAIL\)" $(CHECKS)/logs/views_$*.log || tail -n 5 $(CHECKS)/logs/views_$*.log

# The comparison table goes to the integration notes even when a group differs, so that the
# notes always show the last run.
.PHONY: handoff-timing
handoff-timing: $(foreach session,$(VIEW_SESSIONS),$(CHECKS)/views/$(session)/verdict)
	@for session in $(VIEW_SESSIONS); do \
		[ -f $(CHECKS)/views/$$session/rows.csv ] || { echo "FAIL: no comparison for $$session, see $(CHECKS)/logs/views_$$session.log"; exit 1; }; \
	done
	@cat $(foreach session,$(VIEW_SESSIONS),$(CHECKS)/views/$(session)/rows.csv) > doc/view_timing.csv
	@cat $(foreach session,$(VIEW_SESSIONS),$(CHECKS)/views/$(session)/summary.txt) | tee $(CHECKS)/views/summary.txt
	@if grep -q FAIL $^; then \
		echo "FAIL: the tile views differ from the flat record by more than $(VIEW_TOLERANCE) ps, see doc/integration.rst"; exit 1; \
	fi
	@echo "PASS: the tile views agree with the flat record within $(VIEW_TOLERANCE) ps"
