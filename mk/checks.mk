# ============================================================================
# Scan shift and flat timing on the final netlists
# ============================================================================

CHECKS := build/checks

# Final netlists, parasitics and chain lists
# Each can be pointed at a stage's files on the command line while the final ones are built.
CHECKS_TILE_NETLIST ?= $(TILE)/final.v
CHECKS_TILE_SPEF ?= $(TILE)/final.spef
CHECKS_TILE_CHAINS ?= $(TILE)/scan_chain.tsv
CHECKS_ENGINE_NETLIST ?= $(ENGINE)/final.v
CHECKS_ENGINE_SPEF ?= $(ENGINE)/final.spef
CHECKS_ENGINE_CHAINS ?= $(ENGINE)/scan_chains.tsv

SCAN_SCRIPTS := scripts/check_scan_shift.tcl scripts/check_scan_shift.v

# Scan shift through every chain
.PHONY: check-scan-tile check-scan-engine check-scan-negative
check-scan-tile: $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) $(SCAN_SCRIPTS)
	@mkdir -p $(CHECKS)/logs
	@echo "[checks] scan shift of bfn_tile"
	@set -o pipefail; SCAN_LEVEL=bfn_tile SCAN_CHAINS=$(CHECKS_TILE_CHAINS) SCAN_NETLISTS="$(CHECKS_TILE_NETLIST)" \
		SCAN_WORK=$(CHECKS)/scan_tile tclsh scripts/check_scan_shift.tcl 2>&1 | tee $(CHECKS)/logs/scan_tile.log

check-scan-engine: $(CHECKS_ENGINE_NETLIST) $(CHECKS_TILE_NETLIST) $(CHECKS_ENGINE_CHAINS) $(SCAN_SCRIPTS)
	@mkdir -p $(CHECKS)/logs
	@echo "[checks] scan shift of bfn_engine with its tiles"
	@set -o pipefail; SCAN_LEVEL=bfn_engine SCAN_CHAINS=$(CHECKS_ENGINE_CHAINS) \
		SCAN_NETLISTS="$(CHECKS_ENGINE_NETLIST) $(CHECKS_TILE_NETLIST)" \
		SCAN_WORK=$(CHECKS)/scan_engine tclsh scripts/check_scan_shift.tcl 2>&1 | tee $(CHECKS)/logs/scan_engine.log

# The check must fail on a tile netlist whose chain skips the flop at position 300.
# The skipped flop takes one inversion with it, so the chain measures one shorter and inverted.
check-scan-negative: $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) $(SCAN_SCRIPTS) tests/cases/scan_skip_flop.tcl
	@mkdir -p $(CHECKS)/negative $(CHECKS)/logs
	@tclsh tests/cases/scan_skip_flop.tcl $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) 300 $(CHECKS)/negative/bfn_tile_skip.v
	@echo "[checks] scan shift of the tile with a flop skipped, which must fail"
	@if SCAN_LEVEL=bfn_tile SCAN_CHAINS=$(CHECKS_TILE_CHAINS) SCAN_NETLISTS=$(CHECKS)/negative/bfn_tile_skip.v \
		SCAN_WORK=$(CHECKS)/negative/scan_tile tclsh scripts/check_scan_shift.tcl > $(CHECKS)/logs/scan_negative.log 2>&1; then \
		echo "FAIL: check_scan_shift passed a chain with a flop skipped"; exit 1; \
	elif awk '/MISMATCH/ && $$5 == $$4 - 1 { found = 1; print } END { exit !found }' $(CHECKS)/logs/scan_negative.log; then \
		echo "PASS: check_scan_shift measured the chain one flop short"; \
	else \
		tail -n 5 $(CHECKS)/logs/scan_negative.log; echo "FAIL: check_scan_shift failed for another reason"; exit 1; \
	fi

# Flat timing of both levels, one session for each mode and corner
# The sessions read the engine's hand-off SDC, written from the final database with the port
# budgets' reference pins written out. The project's SDC would place the budgets again at the
# mean clock arrival of every register that the flat netlist shows, the tiles' own included,
# which the engine's sign-off and its hand-off leave out: on the third full pass that moved
# the feeder-link budgets 4.5 ps later at SS, a budget that the engine was not signed off for.
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_SDC_DIR := build/handoff
FLAT_INPUTS := $(CHECKS_ENGINE_NETLIST) $(CHECKS_ENGINE_SPEF) $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_SPEF) \
	$(FLAT_SDC_DIR)/bfn_engine.func.sdc $(FLAT_SDC_DIR)/bfn_engine.shift.sdc scripts/flat_timing.tcl
FLAT_STA := sta -no_init -no_splash -threads 1 -exit
FLAT_FILES := FLAT_ENGINE_NETLIST=$(CHECKS_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(CHECKS_ENGINE_SPEF) \
	FLAT_TILE_NETLIST=$(CHECKS_TILE_NETLIST) FLAT_TILE_SPEF=$(CHECKS_TILE_SPEF)

# Each session keeps its verdict, so that make -j runs them side by side and the summary shows all four.
$(CHECKS)/flat/%/verdict: $(FLAT_INPUTS)
	@mkdir -p $(@D) $(CHECKS)/logs
	@echo "[checks] flat timing, $*"
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	if FLAT_MODE=$$mode FLAT_CORNER=$${corner^^} FLAT_SDC=$(FLAT_SDC_DIR)/bfn_engine.$$mode.sdc $(FLAT_FILES) FLAT_OUT=$(@D) \
		$(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS)/logs/flat_$*.log 2>&1; then \
		echo PASS > $@; \
	else \
		echo FAIL > $@; \
	fi
	@grep "^flat_timing: \(PASS\|FAIL\)" $(CHECKS)/logs/flat_$*.log || tail -n 5 $(CHECKS)/logs/flat_$*.log

.PHONY: flat-timing flat-timing-negative
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/verdict)
	@for session in $(FLAT_SESSIONS); do \
		if [ -f $(CHECKS)/flat/$$session/summary.txt ]; then \
			cat $(CHECKS)/flat/$$session/summary.txt; \
		else \
			echo "$$session: no summary, see $(CHECKS)/logs/flat_$$session.log"; \
		fi; \
	done | tee $(CHECKS)/flat/summary.txt
	@if grep -q FAIL $^; then \
		echo "FAIL: flat timing, see $(CHECKS)/logs/flat_*.log"; exit 1; \
	fi
	@echo "PASS: flat timing in both modes at SS and FF"

# Run a flat timing session that must fail: $(call flat_must_fail,NAME,SETTINGS,PATTERN)
flat_must_fail = @echo "[checks] flat timing with $(1), which must fail"; \
	if FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(FLAT_SDC_DIR)/bfn_engine.func.sdc $(FLAT_FILES) \
		FLAT_OUT=$(CHECKS)/negative/flat_$(1) $(2) $(FLAT_STA) scripts/flat_timing.tcl \
		> $(CHECKS)/logs/flat_negative_$(1).log 2>&1; then \
		echo "FAIL: flat timing passed with $(1)"; exit 1; \
	elif grep "$(3)" $(CHECKS)/logs/flat_negative_$(1).log; then \
		echo "PASS: flat timing failed with $(1)"; \
	else \
		tail -n 5 $(CHECKS)/logs/flat_negative_$(1).log; echo "FAIL: flat timing failed with $(1) for another reason"; exit 1; \
	fi

# The session must fail on a missing SPEF, on a tile left as a black box and on a core clock
# period cut from 1000 to 700 ps.
flat-timing-negative: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/negative $(CHECKS)/logs
	@rm -f $(CHECKS)/negative/absent.spef
	$(call flat_must_fail,missing_spef,FLAT_TILE_SPEF=$(CHECKS)/negative/absent.spef,FAIL missing)
	@echo "// no modules" > $(CHECKS)/negative/no_tile.v
	$(call flat_must_fail,black_box,FLAT_TILE_NETLIST=$(CHECKS)/negative/no_tile.v,FAIL 8 black boxes)
	@sed 's/^create_clock -name core_clk -period 1000\.0* /create_clock -name core_clk -period 700 /' \
		$(FLAT_SDC_DIR)/bfn_engine.func.sdc > $(CHECKS)/negative/bfn_engine.func.sdc
	@if cmp -s $(FLAT_SDC_DIR)/bfn_engine.func.sdc $(CHECKS)/negative/bfn_engine.func.sdc; then \
		echo "FAIL: the period cut found no core_clk period of 1000 ps"; exit 1; \
	fi
	$(call flat_must_fail,short_period,FLAT_SDC=$(CHECKS)/negative/bfn_engine.func.sdc,FAIL func SS: setup slack -)
