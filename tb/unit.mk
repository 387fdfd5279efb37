# Unit tests and the engine bench at TILE_BEAMS 6

FLOW_HOME ?= /opt/orfs/flow
UNIT := build/unit
UNIT_RTL ?= rtl
UNIT_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_TESTS := unit-reset-sync unit-weight-store unit-weight-store-b24 unit-bench-b24

.PHONY: unit-tests $(UNIT_TESTS)

# Run every unit test, then fail if any missed
unit-tests:
	@failed=""; \
	for test in $(UNIT_TESTS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-tests: FAIL:$$failed"; exit 1; fi; \
	echo "unit-tests: PASS"

# Compile and run an Icarus test: $(call icarus_test,NAME,TOP,INCLUDE,FILES,PASS LINE)
# A missing tool or file fails the test, and so does a run without its PASS line.
define icarus_test
	@echo "$(1): compiling $(2)"
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "$(1): iverilog or vvp not found"; echo "$(1): FAIL"; exit 1; }
	@for file in $(4); do [ -f $$file ] || { echo "$(1): missing $$file"; echo "$(1): FAIL"; exit 1; }; done
	@mkdir -p $(UNIT)
	@iverilog -g2012 -Wno-timescale -s $(2) -I$(3) -o $(UNIT)/$(1).vvp $(4) > $(UNIT)/$(1).compile.log 2>&1 || \
		{ grep -v "^.*sorry: ifnone" $(UNIT)/$(1).compile.log | tail -n 20; echo "$(1): compilation failed"; echo "$(1): FAIL"; exit 1; }
	@vvp -n $(UNIT)/$(1).vvp | tee $(UNIT)/$(1).log
	@grep -qx "$(5)" $(UNIT)/$(1).log || { echo "$(1): FAIL, log in $(UNIT)/$(1).log"; exit 1; }
	@echo "$(1): PASS"
endef

# Reset synchronizer at random phases of the clock
UNIT_RESET_SYNC_FILES := $(UNIT_RTL)/bfn_sync.v $(UNIT_RTL)/bfn_reset_sync.v tb/bfn_reset_sync_tb.v

unit-reset-sync:
	$(call icarus_test,unit-reset-sync,bfn_reset_sync_tb,$(UNIT_RTL),$(UNIT_RESET_SYNC_FILES),RESET_SYNC PASS)

# Weight store with a core reset that reaches the sequencer one edge early
unit_weight_store_files = $(1)/bfn_weight_store.v $(1)/bfn_sram_256x128.v $(1)/bfn_clock_gate.v \
	tb/models/fakeram_256x128.v $(UNIT_KIT_CELLS) tb/bfn_weight_store_tb.v

unit-weight-store:
	$(call icarus_test,unit-weight-store,bfn_weight_store_tb,$(UNIT_RTL),$(call unit_weight_store_files,$(UNIT_RTL)),WEIGHT_STORE PASS)

# Copy the RTL with TILE_BEAMS at 6
# The tile's parameter takes its default from the define, and the engine is never built with an
# override, so a copy is the only way to build it at another size.
UNIT_B24 := $(UNIT)/b24
.PHONY: unit-rtl-b24
unit-rtl-b24:
	@rm -rf $(UNIT_B24)/rtl
	@mkdir -p $(UNIT_B24)/rtl
	@cp $(UNIT_RTL)/*.v $(UNIT_RTL)/*.vh $(UNIT_B24)/rtl/
	@sed -i 's/^`define BFN_TILE_BEAMS 8$$/`define BFN_TILE_BEAMS 6/' $(UNIT_B24)/rtl/bfn_params.vh
	@grep -qx '`define BFN_TILE_BEAMS 6' $(UNIT_B24)/rtl/bfn_params.vh || \
		{ echo "unit-rtl-b24: TILE_BEAMS not found at 8 in bfn_params.vh"; echo "unit-rtl-b24: FAIL"; exit 1; }

unit-weight-store-b24: unit-rtl-b24
	$(call icarus_test,unit-weight-store-b24,bfn_weight_store_tb,$(UNIT_B24)/rtl,$(call unit_weight_store_files,$(UNIT_B24)/rtl),WEIGHT_STORE PASS)

# Engine bench at TILE_BEAMS 6 (B = 24), every run of design.json
# Verilator builds it with the kit's cells and the project's SRAM models, because the kit's SRAM
# models OR each write into the old word.
UNIT_JOBS ?= 4

unit-bench-b24: unit-rtl-b24
	@echo "unit-bench-b24: building the engine bench at TILE_BEAMS 6"
	@command -v verilator > /dev/null && command -v python3 > /dev/null || \
		{ echo "unit-bench-b24: verilator or python3 not found"; echo "unit-bench-b24: FAIL"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(UNIT_B24)/rtl.list || \
		{ echo "unit-bench-b24: design.json unreadable"; echo "unit-bench-b24: FAIL"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(UNIT_B24)/runs.list
	@sed -i 's|^rtl/|$(UNIT_B24)/rtl/|' $(UNIT_B24)/rtl.list
	@for file in $$(cat $(UNIT_B24)/rtl.list) rtl/models/fakeram7_64x256.v tb/models/fakeram_256x128.v \
		tb/models/fakeram_256x64.v $(UNIT_KIT_CELLS) tb/bfn_engine_tb.sv; do \
		[ -f $$file ] || { echo "unit-bench-b24: missing $$file"; echo "unit-bench-b24: FAIL"; exit 1; }; \
	done
	@verilator --binary -j $(UNIT_JOBS) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module bfn_engine_tb --Mdir $(UNIT_B24)/obj -o bench -I$(UNIT_B24)/rtl \
		rtl/models/fakeram7_64x256.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(UNIT_KIT_CELLS) \
		$$(cat $(UNIT_B24)/rtl.list) tb/bfn_engine_tb.sv > $(UNIT_B24)/build.log 2>&1 || \
		{ tail -n 20 $(UNIT_B24)/build.log; echo "unit-bench-b24: build failed"; echo "unit-bench-b24: FAIL"; exit 1; }
	@failed=0; index=0; \
	while read -r run; do \
		index=$$((index + 1)); \
		$(UNIT_B24)/obj/bench $$run +period_ns=1 > $(UNIT_B24)/run$$index.log 2>&1; \
		if grep -qx "BENCH PASS" $(UNIT_B24)/run$$index.log && ! grep -q "BENCH FAIL" $(UNIT_B24)/run$$index.log; then \
			echo "unit-bench-b24: pass $$run"; \
		else \
			echo "unit-bench-b24: FAIL $$run: $$(grep -m 1 'BENCH FAIL' $(UNIT_B24)/run$$index.log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(UNIT_B24)/runs.list; \
	[ -s $(UNIT_B24)/runs.list ] || { echo "unit-bench-b24: no runs in design.json"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo "unit-bench-b24: FAIL, logs in $(UNIT_B24)"; exit 1; fi
	@echo "unit-bench-b24: PASS"
