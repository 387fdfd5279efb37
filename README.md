# Naiad-BFN

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC, built in ASAP7 for 1.0 GHz at the slow corner. Each engine maps 32 beam signals onto 128 feed-element signals: every feed sample is the complex dot product of 32 beam samples and 32 weights (8-bit I/Q), summed exactly at 22 bits and scaled to 12 bits by a programmable shift with round-half-even and saturation. Beams arrive on a 64-bit AXI4-Stream port, feeds leave on eight 48-bit feeder-link ports, and weights and shifts are written over AHB-Lite. The engine `bfn_engine` holds eight copies of one hardened matrix tile `bfn_tile` and twelve SRAMs.

![Placed engine: two rows of four tiles facing the SRAM spine](runs/img/bfn_engine_place.png)

## Targets and results

Release 1.0.1 is **signed off** at both levels and is the current release. One `make signoff` in one piece, from an empty build folder in a fresh clone of `f1a37a3` (branch `release-1.0.1`; 21:54 UTC on 2026-12-26 to 02:30 UTC on 2026-12-27, beside a second build and other work), passed all nine steps: SIGNOFF PASS for `bfn_tile` (27 checks) and for `bfn_engine` (29 checks), and every own check with its failing case (`runs/excerpts/release_1.0.1/`). A second clean clone of the same commit at a path of another length gave all 45 stage outputs of both levels the same byte for byte (`runs/determinism.rst`, `runs/excerpts/builds_1.0.1.txt`). Release bars (`signoff run --release`) and `make handoff` ran on the same files (`doc/release.rst`, Release 1.0.1). Release 1.0.1 is the 1.0 RTL with the fixes that make builds repeat and with a slew limit on every input of the engine's Liberty views; its tile's final database is byte for byte release 1.0's.

Release 1.1 adds a read-clear clip register, CLIP at `0x001C`, and reads ID `0x42464E02` (`doc/interface.rst`, `doc/plan.rst`, Release 1.1). Its RTL, specification, model and bench are done (commit `aaad1a4`; the bench's 12 runs, 100% line and branch coverage, 30 of 30 and 20 of 20 mutants). It is made as a functional ECO on the release 1.0.1 layout (`mk/eco.mk`, `runs/eco_clip.rst`): `make signoff` builds the base in a worktree under `build/base`, links its tile, and takes the engine from the ECO. The ECO places and routes the change with every other wire held and its routes kept two tracks off the clock wires, spares the base nets beside clock nets (their new loads take a copy of the driver, and dead gates on them stay), gives the router every held net that crosses a new cell, checks each route with the router's own check with every net regular against the base's markers and routes the nets of new markers again in rounds, repairs the new logic on its routed wires (buffers, sizing and threshold-voltage swaps; base cells only swapped or sized in place), routes the repaired nets again the same way, and swaps cells until every feed-port figure is at or above the base's. Its own checks hold each port register's clock within 1 ps of the base at SS and FF, every feed-port slack at or above the base's with the port budgets at the base's times, the clock-slew bound on every touched clock net, every other base net's wires, and the LEF. In the seventh run, a build of the working tree at `f20ffd3` (15:56 to 18:17 UTC on 2026-12-27), the recipe of `make signoff` then passed all ten steps (`runs/excerpts/eco_seventh/`): SIGNOFF PASS for `bfn_engine` (30 checks, `frozen`, `equiv`, `rtl`, `gatesim`, `routing`, `lvs` and `drc` among them; setup +7.7 ps at SS, hold +4.8 ps at FF; 487 cells added, 70 removed, 23 resized, none moved, 878 nets rerouted) and for `bfn_tile` (27 checks, release 1.0.1's figures), the ECO's checks with their failing cases (port registers within 0.67 ps at SS and 0.27 ps at FF), scan shift through every chain, flat timing and the four-state check; the release bars passed at both levels and `make handoff` wrote the views. That was a working tree's build: one `make signoff` from an empty build folder in a fresh clone of 1.1, about six and a half hours here, has not run, and **release 1.1 is not signed off**.

The figures below are those of release 1.0.1's `make signoff` at `f1a37a3`. Release 1.0's are in `doc/release.rst` and `runs/excerpts/` (one-piece run at `590c158`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 feed samples every 64 cycles | `frame_cycles` 64, no framer underrun, also with a weight set written beside the stream | bench `workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26/30 and 14/20 mutants | 12 of 12 runs; 100% and 100%; 30/30 and 20/20 | engine function checks |
| Tile cells | about 22,000 (size limit 44,000) | 18,064 synthesised, 19,947 routed | tile sign-off |
| Top cells | about 14,000 (size limit 28,000) | 21,464 synthesised; 19,659 routed as sign-off counts them (buffers and ties aside), 25,057 in the final database (tiles and SRAMs one each) | engine synthesis, engine sign-off `size`, own SLVT check |
| Tile sign-off | SIGNOFF PASS | **PASS**, 27 checks, in the clean `make signoff` at `f1a37a3`; release bars (`--release`) **PASS**, 28 checks, on the same files | `runs/excerpts/release_1.0.1/bfn_tile_signoff.txt`, `bfn_tile_release.txt` |
| Engine sign-off | SIGNOFF PASS | **PASS**, 29 checks, in the clean `make signoff` at `f1a37a3`; release bars (`--release`) **PASS**, 30 checks, on the same files | `runs/excerpts/release_1.0.1/bfn_engine_signoff.txt`, `bfn_engine_release.txt` |
| Tile setup at SS, 1.0 GHz | slack >= 0 | +19.4 ps (routed, extracted) | tile sign-off |
| Tile hold at FF | slack >= 0 | +9.8 ps | tile sign-off |
| Tile clock | skew; clock-pin slew at TT at most 60 ps | 18.8 ps skew and 208.6 ps insertion at SS, 20.8 ps slew at TT, port registers within 10.8 ps of the mean | tile sign-off |
| Engine setup at SS | slack >= 0 | +0.07 ps in both modes, on `feed_tready[3]` into its port register (+3.4 ps in the flow's own timing and in the flat run) | engine sign-off, `runs/excerpts/release_1.0.1/bfn_engine_final.txt` |
| Engine hold at FF | slack >= 0 | +5.2 ps in both modes | engine sign-off |
| Engine clock | port registers within 50 ps of the mean arrival; clock-pin slew at TT at most 60 ps | port registers within 28.9 ps of the mean at SS, 18.8 ps at TT and 19.4 ps at FF; clock-pin slew at TT 48.8 ps at worst, none of 5,495 pins over | engine sign-off |
| Engine routing | no overflow; routed clean | 0 overflow at global route; detailed route converged to 0 violations (69 min on twelve threads beside a second build), the ECO's whole reroute likewise; sign-off's routing check passes | `runs/excerpts/release_1.0.1/bfn_engine_11_route.txt`, `bfn_engine_12_eco.txt` |
| SLVT share | at most 28% at each level | tile 1.7% (339 of 19,947 cells), engine 0.3% (72 of 25,057) | own SLVT check |
| Tile outline | about 1.5 : 1, 58% utilisation; die at most 4,500 um2 | 81.216 x 54.54 um (1.49 : 1, 4,430 um2), 57.9% routed | own outline check, tile sign-off `goals` |
| Engine outline | about 2 : 1, channels at most 12 um; die at most 94,000 um2 | 438.048 x 211.41 um (2.07 : 1, 92,608 um2), 12 um channels | own floorplan check, engine sign-off `goals` |
| Power | | tile 8.36 mW over the workload's streaming frames (beam_in 0.48 and weight_in 0.23 toggles per bit per cycle); engine 161.5 mW (estimates, since the SRAM views are typical only) | `runs/power.rst`, both sign-off runs |
| Static IR drop | 1% tile, 2% engine | tile 0.30% (2.1 mV); engine 1.72% on VDD and 1.44% on VSS at 161.5 mW | both sign-off runs |
| Flat timing across both levels | slack >= 0 in both modes at SS and FF | passes: +3.4 ps setup at SS and +6.4 ps hold at FF; the tile boundaries and channels by 15.1 ps or more | `make flat-timing`, `runs/excerpts/release_1.0.1/flat_timing.txt` |
| Register slices | each register in its slice, within 2 um | 572 registers, 0.000 um after detailed placement, routing and the ECO | tile flow |
| DRC, LVS | no class of error beyond a stock block's | tile: DRC and LVS pass; engine: DRC and LVS pass (the SRAMs as black boxes from their LEF pins; DRC on 194 of 968 windows, as the command draws them) | both sign-off runs |

## Using the repository

The project needs the tools installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which judges every level and is the project's only sign-off.

| Command | What it does |
|---|---|
| `.ci/run` (`make ci`) | The test command: lock, design, bench, coverage and mutants of the engine; lock, design and bench of the tile; the unit tests; the tile through placement with its early sign-off and floorplan check; the engine's early sign-off on its netlist; the register clock check of both levels' synthesized netlists with its failing case |
| `make model` | Regenerates `tests/cases/` from the reference model |
| `make bench` | Runs the engine bench through `signoff` |
| `make tile-place`, `make engine-place` | Each level through detailed placement |
| `make tile-final`, `make tile-views`, `make tile-signoff` | The tile to GDS, its hand-off views (Liberty rewritten with input constraints from the tile's own timing and a slew limit on each input; `make tile-view-margin-negative` shows the check of the rewrite failing on the unwritten view) and its whole sign-off run |
| `make four-state` | Icarus reset check of the whole engine from unknown state |
| `make unit-tests` | The reset synchronizer at random phases of its clock, the weight store with a core reset that reaches the active page one edge before the store (at TILE_BEAMS 8 and 6), and the engine bench built at TILE_BEAMS 6 on a copy of the RTL |
| `make check-clocks`, `make check-clocks-negative` | Every clock pin of every register, clock gate, SRAM and tile clocked in both modes at both levels, on the final netlists; the failing case holds `scan_en` at 1 in shift mode |
| `make engine-eco`, `make engine-swap`, `make engine-fix` | The engine's ECO on its routed, extracted database (the clock drivers that the clock slew stage lists at TT resized, repair, then a whole reroute on the guides), the threshold-voltage swaps that change no wire, and the last misses mended with only the changed nets routed again (clock drivers listed at TT on the final wires, slew drivers, delay cells for hold) |
| `make engine-final`, `make engine-views`, `make engine-signoff` | The engine to GDS, its hand-off views and its whole sign-off run |
| `make signoff` | Both levels from their sources to GDS with their hand-off views, both whole sign-off runs, and the project's own checks with their failing cases: SLVT share, tile outline, register slices after routing, engine floorplan and channels, register clocks in both modes, scan shift through every chain, flat timing across both levels in both modes at SS and FF, and the four-state reset check. It takes hours and runs outside CI |
| `scripts/engine_excerpts.sh`, `scripts/signoff_excerpts.sh` | Write the short excerpts in `runs/excerpts/` from the engine's last build and the last `make signoff` |
| `make handoff` | GDS, LEF, Liberty (SS and FF, each written with its corner alone, its input constraints rewritten from the level's own timing and checked within 0.5 ps), netlists, SPEF and stand-alone SDC (func and shift, written from the final databases) of both levels in `build/handoff/`, and the generated pin-order and clock-latency tables of `doc/integration.rst`; `make handoff-sdc-negative` shows the SDC check failing on an SDC that sources a file |
| `make handoff-timing` | The engine timed by OpenSTA on the tile's Liberty views at SS and FF in both modes, against the flat timing record |
| `scripts/compare_builds.sh A B` | The SHA-256 of each stage's output of two build folders, which fails on any difference or missing file |
| `scripts/ir_layers.tcl` | The engine's static drop by layer over a window, with the sign-off run's feed points and power (`runs/engine_routing.rst`) |
| `scripts/tile_power.tcl` | The tile's pin toggle rates and power by group from a sign-off run's power check (`runs/power.rst`) |

`build/` holds every generated file; nothing in it is committed. Stages restart from the first one whose inputs changed in content.

## Documents

* `doc/plan.rst`: the design specification with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, formats, registers, resets and the cases where requests meet.
* `doc/integration.rst`: notes for the chip team, with the pin order of both levels.
* `doc/release.rst`: the release notes of releases 1.0, 1.0.1 and 1.1.
* `doc/design_review.rst`: the review findings with the test or run that covers each.

## Status

The RTL is frozen at commit `fb18ad3`; a later RTL change needs a reason from a report, a review or a failing test. Since its first freeze at `035da03` it has changed three times: the feeder-link ports (`1da008e`, `9ee04ea`) for the engine's `feed_tready` timing, the CLIP register (`aaad1a4`), and the core reset repair (`fb18ad3`) for the faults R23 to R26 of `doc/design_review.rst` (`doc/plan.rst`, RTL freeze).

The clip register was first made as a functional ECO on the release 1.0.1 layout (`runs/eco_clip.rst`). The reset repair changed the engine's RTL and constraints, so release 1.1 is laid out from its sources instead. The ECO's scripts (`mk/eco.mk`, `flow/bfn_engine/eco_*`, `scripts/eco_excerpts.sh`) stay in the tree outside the build and CI. They run at commit `8c4e765`, where `make signoff` builds the ECO; there `make eco-access-negative`, the failing case of the ECO's pin-access check, does not fail, a listed miss (`runs/eco_clip.rst`, Open).

The run records give the causes and fixes that shaped the flow: the tile's outline (`runs/tile_outline.rst`), the engine's clock tree and routes (`runs/engine_clock_tree.rst`, `runs/engine_routing.rst`), the hand-off views (`runs/hand_off_views.rst`), repeatable builds (`runs/determinism.rst`), power (`runs/power.rst`) and the reset repair with its two `make signoff` runs (`runs/reset_entry.rst`). The comparison of the engine timed on the tile's views with the flat run (`make handoff-timing`) stands in `signoff/pending` after three attempts; the flat run is the check that counts across the tile boundaries.

![Routed engine: the SRAM spine between the two rows of tiles, from the final GDS](runs/img/bfn_engine_route.png)

The SDC sets no slew limit on clock paths, so there is no clock-slew check of the project's own: the flow's clock slew stage sizes the drivers against sign-off's 60 ps at the typical corner, and `signoff` judges it.
