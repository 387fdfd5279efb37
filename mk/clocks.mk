# ============================================================================
# Register clocks in both modes
# ============================================================================

CLOCKS := build/clocks
CLOCKS_STA := sta -no_init -no_splash -threads 1 -exit
CLOCKS_SCRIPT := scripts/check_clocks.tcl

# Final netlists and the tile view that the engine is timed with
CLOCKS_TILE_NETLIST ?= $(CHECKS_TILE_NETLIST)
CLOCKS_ENGINE_NETLIST ?= $(CHECKS_ENGINE_NETLIST)
CLOCKS_TILE_LIB ?= $(TILE_VIEWS)/bfn_tile_ss.lib

# The synthesized engine is checked against the placed tile's view, which CI builds for the
# engine's early sign-off.
CLOCKS_SYNTH_TILE_LIB ?= $(TILE_PLACED_VIEWS)/bfn_tile_ss.lib

CLOCKS_SDCS := $(foreach level,bfn_tile bfn_engine,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

# Run one check that must pass: $(call clocks_pass,GROUP,LEVEL,MODE,NETLIST,SDC,TILE_LIB)
# A failed check is listed in GROUP.failed, so that every check of the group still runs.
clocks_pass = echo "[clocks] $(2) $(3) with $(5)"; \
	log=$(CLOCKS)/logs/$(1)_$(2)_$(3).log; \
	if CLOCKS_LEVEL=$(2) CLOCKS_MODE=$(3) CLOCKS_NETLIST=$(4) CLOCKS_SDC=$(5) CLOCKS_TILE_LIB=$(6) \
		$(CLOCKS_STA) $(CLOCKS_SCRIPT) > $$log 2>&1; then \
		grep "^check_clocks: .*clock pins checked" $$log; \
	else \
		grep "^check_clocks: \(.*clock pins checked\|unclocked: \|  unclocked\|FAIL\)" $$log || tail -n 5 $$log; \
		echo "$(2) $(3) failed" >> $(CLOCKS)/$(1).failed; \
	fi

# Run one check that must fail on unclocked registers: $(call clocks_fail,GROUP,LEVEL,NETLIST,SDC,TILE_LIB)
clocks_fail = echo "[clocks] $(2) shift with $(4), which must fail"; \
	log=$(CLOCKS)/logs/$(1)_$(2)_held.log; \
	if CLOCKS_LEVEL=$(2) CLOCKS_MODE=shift CLOCKS_NETLIST=$(3) CLOCKS_SDC=$(4) CLOCKS_TILE_LIB=$(5) \
		$(CLOCKS_STA) $(CLOCKS_SCRIPT) > $$log 2>&1; then \
		grep "^check_clocks: .*clock pins checked" $$log; \
		echo "$(2) shift passed with scan_en held at 1" >> $(CLOCKS)/$(1).failed; \
	elif grep -q "^check_clocks: FAIL .*: [1-9][0-9]* of [0-9]* clock pins have no clock" $$log; then \
		grep "^check_clocks: \(unclocked: \|FAIL\)" $$log; \
		echo "[clocks] $(2) failed on unclocked registers, as it must"; \
	else \
		tail -n 5 $$log; \
		echo "$(2) shift failed for another reason" >> $(CLOCKS)/$(1).failed; \
	fi

# Write a shift SDC that holds scan_en at 1, as the shift SDCs once did: $(call clocks_held_sdc,LEVEL,GROUP)
# The port and every clock gate's SE are held, since the engine's own SDC holds the gates' SE at 0.
clocks_held_sdc = mkdir -p $(CLOCKS)/$(2); \
	{ cat constraints/$(1).shift.sdc; echo; echo "set_case_analysis 1 [get_ports scan_en]"; \
	echo 'set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]'; \
	} > $(CLOCKS)/$(2)/$(1).shift.sdc

# Start a group and give its verdict
clocks_start = mkdir -p $(CLOCKS)/logs; rm -f $(CLOCKS)/$(1).failed
clocks_verdict = if [ -f $(CLOCKS)/$(1).failed ]; then \
		echo "FAIL: check_clocks, see $(CLOCKS)/logs/$(1)_*.log"; sed 's/^/  /' $(CLOCKS)/$(1).failed; exit 1; \
	fi; \
	echo "PASS: $(2)"

# Final netlists in both modes
.PHONY: check-clocks check-clocks-negative check-clocks-synth check-clocks-handoff
check-clocks: $(CLOCKS_TILE_NETLIST) $(CLOCKS_ENGINE_NETLIST) $(CLOCKS_TILE_LIB) $(CLOCKS_SDCS) $(CLOCKS_SCRIPT)
	@$(call clocks_start,final)
	@$(call clocks_pass,final,bfn_tile,func,$(CLOCKS_TILE_NETLIST),constraints/bfn_tile.func.sdc,)
	@$(call clocks_pass,final,bfn_tile,shift,$(CLOCKS_TILE_NETLIST),constraints/bfn_tile.shift.sdc,)
	@$(call clocks_pass,final,bfn_engine,func,$(CLOCKS_ENGINE_NETLIST),constraints/bfn_engine.func.sdc,$(CLOCKS_TILE_LIB))
	@$(call clocks_pass,final,bfn_engine,shift,$(CLOCKS_ENGINE_NETLIST),constraints/bfn_engine.shift.sdc,$(CLOCKS_TILE_LIB))
	@$(call clocks_verdict,final,every register of the final netlists is clocked in both modes)

# The check must fail on the final netlists with scan_en held at 1 in shift mode.
check-clocks-negative: $(CLOCKS_TILE_NETLIST) $(CLOCKS_ENGINE_NETLIST) $(CLOCKS_TILE_LIB) $(CLOCKS_SDCS) $(CLOCKS_SCRIPT)
	@$(call clocks_start,negative)
	@$(call clocks_held_sdc,bfn_tile,negative)
	@$(call clocks_held_sdc,bfn_engine,negative)
	@$(call clocks_fail,negative,bfn_tile,$(CLOCKS_TILE_NETLIST),$(CLOCKS)/negative/bfn_tile.shift.sdc,)
	@$(call clocks_fail,negative,bfn_engine,$(CLOCKS_ENGINE_NETLIST),$(CLOCKS)/negative/bfn_engine.shift.sdc,$(CLOCKS_TILE_LIB))
	@$(call clocks_verdict,negative,the check failed at both levels with scan_en held at 1)

# Synthesized netlists, for CI
# They hold the clock gates but not yet the scan flops. The group also runs the failing case,
# so that every landing sees the check fail once.
check-clocks-synth: $(TILE)/1_synth.v $(ENGINE)/1_synth.v $(CLOCKS_SYNTH_TILE_LIB) $(CLOCKS_SDCS) $(CLOCKS_SCRIPT)
	@$(call clocks_start,synth)
	@$(call clocks_pass,synth,bfn_tile,func,$(TILE)/1_synth.v,constraints/bfn_tile.func.sdc,)
	@$(call clocks_pass,synth,bfn_tile,shift,$(TILE)/1_synth.v,constraints/bfn_tile.shift.sdc,)
	@$(call clocks_pass,synth,bfn_engine,func,$(ENGINE)/1_synth.v,constraints/bfn_engine.func.sdc,$(CLOCKS_SYNTH_TILE_LIB))
	@$(call clocks_pass,synth,bfn_engine,shift,$(ENGINE)/1_synth.v,constraints/bfn_engine.shift.sdc,$(CLOCKS_SYNTH_TILE_LIB))
	@$(call clocks_held_sdc,bfn_tile,synth)
	@$(call clocks_held_sdc,bfn_engine,synth)
	@$(call clocks_fail,synth,bfn_tile,$(TILE)/1_synth.v,$(CLOCKS)/synth/bfn_tile.shift.sdc,)
	@$(call clocks_fail,synth,bfn_engine,$(ENGINE)/1_synth.v,$(CLOCKS)/synth/bfn_engine.shift.sdc,$(CLOCKS_SYNTH_TILE_LIB))
	@$(call clocks_verdict,synth,every register of the synthesized netlists is clocked in both modes)

# Hand-off SDCs on the hand-off netlists and tile view
CLOCKS_HANDOFF_INPUTS := $(HANDOFF)/bfn_tile.v $(HANDOFF)/bfn_engine.v $(HANDOFF)/bfn_tile_ss.lib \
	$(foreach level,bfn_tile bfn_engine,$(foreach mode,func shift,$(HANDOFF)/$(level).$(mode).sdc))

check-clocks-handoff: $(CLOCKS_HANDOFF_INPUTS) $(CLOCKS_SCRIPT)
	@$(call clocks_start,handoff)
	@$(call clocks_pass,handoff,bfn_tile,func,$(HANDOFF)/bfn_tile.v,$(HANDOFF)/bfn_tile.func.sdc,)
	@$(call clocks_pass,handoff,bfn_tile,shift,$(HANDOFF)/bfn_tile.v,$(HANDOFF)/bfn_tile.shift.sdc,)
	@$(call clocks_pass,handoff,bfn_engine,func,$(HANDOFF)/bfn_engine.v,$(HANDOFF)/bfn_engine.func.sdc,$(HANDOFF)/bfn_tile_ss.lib)
	@$(call clocks_pass,handoff,bfn_engine,shift,$(HANDOFF)/bfn_engine.v,$(HANDOFF)/bfn_engine.shift.sdc,$(HANDOFF)/bfn_tile_ss.lib)
	@$(call clocks_verdict,handoff,every register is clocked in both modes under the hand-off SDCs)
