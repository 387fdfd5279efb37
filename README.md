# Naiad-BFN

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC, built in ASAP7 for 1.0 GHz at the slow corner. Each engine maps 32 beam signals onto 128 feed-element signals: every feed sample is the complex dot product of 32 beam samples and 32 weights (8-bit I/Q), summed exactly at 22 bits and scaled to 12 bits by a programmable shift with round-half-even and saturation. Beams arrive on a 64-bit AXI4-Stream port, feeds leave on eight 48-bit feeder-link ports, and weights and shifts are written over AHB-Lite. The engine `bfn_engine` holds eight copies of one hardened matrix tile `bfn_tile` and twelve SRAMs.

![Placed engine: two rows of four tiles facing the SRAM spine](runs/img/bfn_engine_place.png)

## Targets and results

Release 1.1 is **signed off** at both levels. It adds a read-clear clip register, CLIP at `0x001C`, reads ID `0x42464E02`, and repairs the entry into a core reset, the page of a weight write-back under a reset, the shift-mode constraints and the budget of `fabric_rst_n` (`doc/interface.rst`, `doc/integration.rst`, `runs/reset_entry.rst`). Both levels are laid out from their sources: the tile's layout is release 1.0.1's byte for byte, the engine's is new.

`make signoff` ran in a fresh clone from an empty build folder (02:20 to 04:42 UTC on 2026-12-28, at `00de5a5`, pulled forward to `d815e5d` at 02:49 UTC for the bench of the new reset entry as the tile's sign-off began). Its engine missed sign-off on five items, which commit `b61c823` mends with a stage on the routed database and a new shift SDC. The same clone, pulled forward to `b61c823`, then ran `make signoff` a second time (05:15 to 06:15 UTC): the stages whose inputs were unchanged were kept from the first run, and the engine's last two stages, both views, both sign-off runs and every own check ran again. All ten steps passed: SIGNOFF PASS for `bfn_tile` (27 checks) and for `bfn_engine` (29 checks), and every own check with its failing case (`runs/excerpts/release_1.1/`). That is not one run from an empty build folder: the figures below are those of the second `make signoff` at `b61c823`. Release bars (`signoff run --release`) and `make handoff` ran on the same files (`doc/release.rst`, Release 1.1). Release 1.0.1 (`f1a37a3`) and its figures are in `doc/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 feed samples every 64 cycles | `frame_cycles` 64, no framer underrun, also with a weight set written beside the stream | bench `workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26/30 and 14/20 mutants | 12 of 12 runs; 100% and 100%; 30/30 and 18/20 (the two left, both in `bfn_reset_sync`, are caught by `make unit-tests`) | engine function checks |
| Tile cells | about 22,000 (size limit 44,000) | 18,064 synthesised, 19,947 routed | tile sign-off |
| Top cells | about 14,000 (size limit 28,000) | 21,643 synthesised; 19,789 routed as sign-off counts them (buffers and ties aside), 25,538 in the final database (tiles and SRAMs one each) | engine synthesis, engine sign-off `size` |
| Tile sign-off | SIGNOFF PASS | **PASS**, 27 checks, in the second `make signoff` at `b61c823`; release bars (`--release`) **PASS**, 28 checks, on the same files | `runs/excerpts/release_1.1/bfn_tile_signoff.txt`, `bfn_tile_release.txt` |
| Engine sign-off | SIGNOFF PASS | **PASS**, 29 checks, in the second `make signoff` at `b61c823`; release bars (`--release`) **PASS**, 30 checks, on the same files | `runs/excerpts/release_1.1/bfn_engine_signoff.txt`, `bfn_engine_release.txt` |
| Tile setup at SS, 1.0 GHz | slack >= 0 | +19.4 ps (routed, extracted) | tile sign-off |
| Tile hold at FF | slack >= 0 | +9.8 ps | tile sign-off |
| Tile clock | skew; clock-pin slew at TT at most 60 ps | 18.8 ps skew and 208.6 ps insertion at SS, 20.8 ps slew at TT, port registers within 10.8 ps of the mean | tile sign-off |
| Engine setup at SS | slack >= 0 | +11.4 ps in `func` (+8.8 ps in the flow's own timing and in the flat run, on `feed_tready[6]` into its port register), +641 ps in `shift` | engine sign-off, `runs/excerpts/release_1.1/bfn_engine_final.txt` |
| Engine hold at FF | slack >= 0 | +0.9 ps in both modes, on `feed_tready[2]` into its port register | engine sign-off |
| Engine clock | port registers within 50 ps of the mean arrival; clock-pin slew at TT at most 60 ps | port registers within 34.6 ps of the mean; clock-pin slew at TT 59.2 ps at worst (the column-2 free net's BUFx16f, at SLVT) | engine sign-off |
| Engine routing | no overflow; routed clean | 0 overflow at global route; detailed route converged to 0 violations in 28 min on twelve threads, the ECO's whole reroute likewise, and the fix stage's route of two nets; sign-off's routing check passes | `runs/excerpts/release_1.1/bfn_engine_11_route.txt`, `bfn_engine_12_eco.txt`, `bfn_engine_final.txt` |
| SLVT share | at most 28% at each level | tile 1.7% (339 of 19,947 cells), engine 0.4% (102 of 25,346) | own SLVT check |
| Register clocks | every register clocked in both modes | 0 of 620 tile and 0 of 5,962 engine clock pins unclocked in `func` and `shift` | `make check-clocks` |
| Tile outline | about 1.5 : 1, 58% utilisation; die at most 4,500 um2 | 81.216 x 54.54 um (1.49 : 1, 4,430 um2), 57.9% routed | own outline check, tile sign-off `goals` |
| Engine outline | about 2 : 1, channels at most 12 um; die at most 94,000 um2 | 438.048 x 211.41 um (2.07 : 1, 92,608 um2), 12 um channels | own floorplan check, engine sign-off `goals` |
| Power | | tile 8.36 mW over the workload's streaming frames (beam_in 0.48 and weight_in 0.23 toggles per bit per cycle); engine 161.5 mW (estimates, since the SRAM views are typical only) | `runs/power.rst`, both sign-off runs |
| Static IR drop | 1% tile, 2% engine | tile 0.30% (2.1 mV); engine 1.72% (12.0 mV) at 161.5 mW | both sign-off runs |
| Flat timing across both levels | slack >= 0 in both modes at SS and FF | passes: +8.8 ps setup at SS and +0.9 ps hold at FF; the tile boundaries and channels by 18.3 ps or more | `make flat-timing`, `runs/excerpts/release_1.1/flat_timing.txt` |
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
