# Naiad-BFN

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC, built in ASAP7 for 1.0 GHz at the slow corner. Each engine maps 32 beam signals onto 128 feed-element signals: every feed sample is the complex dot product of 32 beam samples and 32 weights (8-bit I/Q), summed exactly at 22 bits and scaled to 12 bits by a programmable shift with round-half-even and saturation. Beams arrive on a 64-bit AXI4-Stream port, feeds leave on eight 48-bit feeder-link ports, and weights and shifts are written over AHB-Lite. The engine `bfn_engine` holds eight copies of one hardened matrix tile `bfn_tile` and twelve SRAMs.

![Placed engine: two rows of four tiles facing the SRAM spine](runs/img/bfn_engine_place.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`; RTL frozen at `9ee04ea`). The design is **not signed off**: no one-piece `make signoff` from an empty build folder has given SIGNOFF PASS at both levels.

* The last one-piece `make signoff`, in a fresh clone at commit `f6588b8` (20:29 to 00:15 UTC, 3 h 45 min), gave the tile SIGNOFF PASS and the engine SIGNOFF FAIL on one check, setup slack: -14.9 ps at SS on `feed_tready[7]` into `credit_q[0]` of feeder-link port 7. Every other check of both levels passed, the engine's clock check among them, and every own check passed but the flat timing, which read the same path at -14.7 ps (`runs/excerpts/own_checks.txt`, `bfn_tile_signoff.txt`, `bfn_engine_signoff.txt`, `flat_timing.txt`).
* The ECO was then changed at its cause (commit `0dd9336`, `runs/engine_routing.rst`, fourth full pass) and run again over the working build from the routed database. On that build the engine's whole sign-off run reads **SIGNOFF PASS** (29 checks, `runs/excerpts/bfn_engine_signoff_working_build.txt`, figures in `runs/signoff.csv`), and its release bars (`--release`) pass as well, as do the tile's; the flat timing passes in both modes at SS and FF. A one-piece `make signoff` at that commit has not been run.

The engine column below is the working build at `0dd9336`, the tile column the tile of the third pass, which the clean run rebuilt and signed off again with the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 feed samples every 64 cycles | `frame_cycles` 64, no framer underrun, also with a weight set written beside the stream | bench `workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26/30 and 14/20 mutants | 12 of 12 runs; 100% and 100%; 30/30 and 20/20 | engine function checks |
| Tile cells | about 22,000 (size limit 44,000) | 18,064 synthesised, 19,947 routed | tile sign-off |
| Top cells | about 14,000 (size limit 28,000) | 21,464 synthesised, 24,416 placed without fill (tiles and SRAMs one each) | engine synthesis, engine sign-off `size` |
| Tile sign-off | SIGNOFF PASS | **PASS**, 27 checks, in the clean `make signoff` at `f6588b8`; release bars (`--release`) **PASS**, 28 checks, on the same tile files | `runs/excerpts/bfn_tile_signoff.txt`, `runs/excerpts/bfn_tile_release.txt` |
| Engine sign-off | SIGNOFF PASS | **PASS**, 29 checks, on the working build at `0dd9336`, and its release bars **PASS**, 30 checks; **FAIL** on slack (-14.9 ps) in the clean `make signoff` at `f6588b8` | `runs/excerpts/bfn_engine_signoff_working_build.txt`, `runs/excerpts/bfn_engine_release.txt`, `runs/excerpts/bfn_engine_signoff.txt` |
| Tile setup at SS, 1.0 GHz | slack >= 0 | +19.4 ps (routed, extracted) | tile sign-off |
| Tile hold at FF | slack >= 0 | +9.8 ps | tile sign-off |
| Tile clock | skew; clock-pin slew at TT at most 60 ps | 18.8 ps skew and 208.6 ps insertion at SS, 20.8 ps slew at TT, port registers within 10.8 ps of the mean | tile sign-off |
| Engine setup at SS | slack >= 0 | +0.2 ps in both modes (clean run at `f6588b8`: -14.9 ps) | engine sign-off |
| Engine hold at FF | slack >= 0 | +4.6 ps in both modes | engine sign-off |
| Engine clock | port registers within 50 ps of the mean arrival; clock-pin slew at TT at most 60 ps | insertion 436 ps at SS, port registers within 31.5 ps of the mean at SS and 17.7 ps at FF, clock-pin slew at TT 50.9 ps, none of 5,495 pins over (third pass: 97.2 ps) | engine sign-off, `runs/engine_clock_tree.rst` |
| Engine routing | no overflow; routed clean | 0 overflow at global route; detailed route converged to 0 violations in seven iterations (53 min on twelve threads), the ECO's whole reroute in seven (57 min with the stage) | `make engine-final`, `runs/engine_routing.rst` |
| SLVT share | at most 28% at each level | tile 1.7% (339 of 19,947 cells), engine 0.3% (82 of 24,221) | own SLVT check |
| Tile outline | about 1.5 : 1, 58% utilisation; die at most 4,500 um2 | 81.216 x 54.54 um (1.49 : 1, 4,430 um2), 57.9% routed | own outline check, tile sign-off `goals` |
| Engine outline | about 2 : 1, channels at most 12 um; die at most 94,000 um2 | 438.048 x 211.41 um (2.07 : 1, 92,608 um2), 12 um channels | own floorplan check, engine sign-off `goals` |
| Power | | tile 8.36 mW over the workload's streaming frames (beam_in 0.48 and weight_in 0.23 toggles per bit per cycle); engine 161.4 mW, of which the eight tiles and twelve SRAMs 144.9 mW (estimates, since the SRAM views are typical only) | `runs/power.rst`, both sign-off runs |
| Static IR drop | 1% tile, 2% engine | tile 0.30% (2.1 mV); engine 1.72% on VDD and 1.44% on VSS at 161.4 mW | both sign-off runs |
| Flat timing across both levels | slack >= 0 in both modes at SS and FF | working build: passes, +0.4 ps setup at SS and +4.2 ps hold at FF, the tile boundaries and channels by 15.1 ps or more; clean run at `f6588b8`: **-14.7 ps** on the path that its engine run missed | `make flat-timing`, `runs/excerpts/flat_timing.txt`, `runs/excerpts/flat_timing_working_build.txt` |
| Register slices | each register in its slice, within 2 um | 572 registers, 0.000 um after detailed placement, routing and the ECO | tile flow |
| DRC, LVS | no class of error beyond a stock block's | tile: DRC and LVS pass; engine: DRC and LVS pass (the SRAMs as black boxes from their LEF pins; DRC on 194 of 968 windows, as the command draws them) | both sign-off runs |

## Using the repository

The project needs the tools installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which judges every level and is the project's only sign-off.

| Command | What it does |
|---|---|
| `.ci/run` (`make ci`) | The test command: lock, design, bench, coverage and mutants of the engine; lock, design and bench of the tile; the tile through placement with its early sign-off and floorplan check; the engine's early sign-off on its netlist |
| `make model` | Regenerates `tests/cases/` from the reference model |
| `make bench` | Runs the engine bench through `signoff` |
| `make tile-place`, `make engine-place` | Each level through detailed placement |
| `make tile-final`, `make tile-views`, `make tile-signoff` | The tile to GDS, its hand-off views and its whole sign-off run |
| `make four-state` | Icarus reset check of the whole engine from unknown state |
| `make engine-eco`, `make engine-swap` | The engine's ECO on its routed, extracted database (repair, then a whole reroute on the guides), and the threshold-voltage swaps that change no wire |
| `make engine-final`, `make engine-views`, `make engine-signoff` | The engine to GDS, its hand-off views and its whole sign-off run |
| `make signoff` | Both levels from their sources to GDS, both whole sign-off runs, and the project's own checks with their failing cases: SLVT share, tile outline, register slices after routing, engine floorplan and channels, scan shift through every chain, flat timing across both levels in both modes at SS and FF, and the four-state reset check. It takes hours and runs outside CI |
| `scripts/engine_excerpts.sh`, `scripts/signoff_excerpts.sh` | Write the short excerpts in `runs/excerpts/` from the engine's last build and the last `make signoff` |
| `make handoff` | GDS, LEF, Liberty (SS and FF, each written with its corner alone), netlists, SPEF and stand-alone SDC (func and shift, written from the final databases) of both levels in `build/handoff/`, and the generated pin-order and clock-latency tables of `doc/integration.rst`; `make handoff-sdc-negative` shows the SDC check failing on an SDC that sources a file |
| `make handoff-timing` | The engine timed by OpenSTA on the tile's Liberty views at SS and FF in both modes, against the flat timing record |
| `scripts/ir_layers.tcl` | The engine's static drop by layer over a window, with the sign-off run's feed points and power (`runs/engine_routing.rst`) |
| `scripts/tile_power.tcl` | The tile's pin toggle rates and power by group from a sign-off run's power check (`runs/power.rst`) |

`build/` holds every generated file; nothing in it is committed. Stages restart from the first one whose inputs changed in content.

## Documents

* `doc/plan.rst`: the design specification with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, formats, registers, resets and the cases where requests meet.
* `doc/integration.rst`: notes for the chip team, with the pin order of both levels.
* `doc/release.rst`: the release notes of release 1.0.
* `doc/design_review.rst`: the review findings with the test or run that covers each.

## Status

The RTL is frozen at commit `9ee04ea`; a later RTL change needs a reason from a report, a review or a failing test. It was first frozen at `035da03`; the one change since, in the feeder-link ports (`1da008e`, `9ee04ea`), answers the engine's timing misses on the `feed_tready` paths and keeps the ports' behaviour cycle for cycle (`doc/plan.rst`, RTL freeze).

The third full pass re-sized the tile from its measured routed area to 58% (81.216 x 54.54 um, under its 4,500 um2 goal), with minimum input delays budgeted from the registers that launch its pins (`runs/tile_outline.rst`), and rebuilt the engine on it from the floorplan (438.048 x 211.41 um, under its 94,000 um2 goal) with a structured core clock tree, a denser power grid and workload power (`runs/engine_clock_tree.rst`, `runs/engine_routing.rst`, `runs/power.rst`).

The fourth pass closed the engine's two open items of the third:

* Clock-pin slew: the tree stage now builds trees on the gated nets of `fabric_clk` with more than eight registers, as it did for `core_clk`, and moves a leaf driver that has no larger size to the centre of its registers. Clock-pin slew at TT fell from 97.2 to 50.9 ps, and the clock check passed in the clean run and on the working build.
* Flat timing: the flat check reads the engine's hand-off SDC, whose port budgets name the reference pins that the engine is signed off and handed off with. The project's SDC placed them again at the mean arrival of every register in the flat netlist, the tiles' own included, which moved the feeder-link budgets 4.5 ps later. With the hand-off SDC the flat run reads what the engine's run reads (-14.7 against -14.9 ps in the clean run).

The clean `make signoff` at `f6588b8` then missed setup by 14.9 ps on the feeder-link ready decode, after the ECO's reroute: the ECO's hold repair had put an HB4xp67 there, timed in the ECO session without wires, which took 146 ps at SS once routed. The ECO now makes each hold cell that it added a BUFx2 where its setup path leaves under 80 ps (`0dd9336`). Over the working build this gave -30.7 ps after the reroute (was -73.1), +0.2 ps setup and +4.6 ps hold at sign-off after the threshold-voltage swaps, and SIGNOFF PASS. The margin is thin, and the decode still holds delay cells from the tree stage's hold repair; the working build and the clean clone are not the same database (their global routes read -31.7 and -35.9 ps after trees with the same figures, and their databases differ already before the tree, for a cause not analysed), so a one-piece `make signoff` at `0dd9336` is what decides closure, and it has not been run.

On the working build the project's own checks pass with their failing cases: SLVT share, tile outline, register slices, engine floorplan, channels and pin order, scan shift through all ten engine chains and the tile's chain, flat timing and the four-state reset check (the clean run's in `runs/excerpts/own_checks.txt`; the working build's flat timing in `runs/excerpts/flat_timing_working_build.txt`). One own check fails and stands in `signoff/pending`: the comparison of the tile's Liberty views with the flat run (`make handoff-timing`), since the views carry no on-chip variation on their checks (`doc/integration.rst`). Release 1.0 is handed off from the working build, which is not signed off in one piece (`doc/release.rst`).

![Routed engine: the SRAM spine between the two rows of tiles, from the final GDS](runs/img/bfn_engine_route.png)

The SDC sets no slew limit on clock paths, so there is no clock-slew check of the project's own; `signoff` judges clock-pin slew at the typical corner.
