# Naiad-BFN

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC, built in ASAP7 for 1.0 GHz at the slow corner. Each engine maps 32 beam signals onto 128 feed-element signals: every feed sample is the complex dot product of 32 beam samples and 32 weights (8-bit I/Q), summed exactly at 22 bits and scaled to 12 bits by a programmable shift with round-half-even and saturation. Beams arrive on a 64-bit AXI4-Stream port, feeds leave on eight 48-bit feeder-link ports, and weights and shifts are written over AHB-Lite. The engine `bfn_engine` holds eight copies of one hardened matrix tile `bfn_tile` and twelve SRAMs.

![Placed engine: two rows of four tiles facing the SRAM spine](runs/img/bfn_engine_place.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Both levels are from the third full pass: the tile re-sized to its 58% outline, the engine rebuilt from its floorplan on it with the structured clock tree, the denser power grid and the ECO that lifts hold cells off the feeder-link paths (flow at commit `bb85ccf`, RTL frozen at `9ee04ea`). The tile is signed off: its whole sign-off run reads SIGNOFF PASS and its release bars pass. The design is **not signed off**, because the engine is not: its whole run reads SIGNOFF OPEN, with every check passing but one, the clock-pin slew at the typical corner on the registers behind one clock gate of the register interface, which stands in `signoff/pending` with its figure. The flat timing across both levels misses setup by 4.5 ps on one feeder-link path.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 feed samples every 64 cycles | `frame_cycles` 64, no framer underrun, also with a weight set written beside the stream | bench `workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26/30 and 14/20 mutants | 12 of 12 runs; 100% and 100%; 30/30 and 20/20 | engine function checks |
| Tile cells | about 22,000 (size limit 44,000) | 18,064 synthesised, 19,947 routed | tile sign-off |
| Top cells | about 14,000 (size limit 28,000) | 21,464 synthesised, 24,246 final without fill (tiles and SRAMs one each) | engine synthesis, engine sign-off `size` |
| Tile sign-off | SIGNOFF PASS | **PASS**, 27 checks, nothing pending; the release bars (`--release`) pass too, 28 checks | `runs/excerpts/bfn_tile_signoff.txt` |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass, `clocks` open (its row in `signoff/pending`); release bars SIGNOFF FAIL on the same check, since they allow nothing open | `runs/excerpts/bfn_engine_signoff.txt` |
| Tile setup at SS, 1.0 GHz | slack >= 0 | +19.4 ps (routed, extracted) | tile sign-off |
| Tile hold at FF | slack >= 0 | +9.8 ps | tile sign-off |
| Tile clock | skew; clock-pin slew at TT at most 60 ps | 18.8 ps skew and 208.6 ps insertion at SS, 20.8 ps slew at TT, port registers within 10.8 ps of the mean | tile sign-off |
| Engine setup at SS | slack >= 0 | +0.05 ps in both modes, no endpoint short (second pass: -10.5 ps) | engine sign-off |
| Engine hold at FF | slack >= 0 | +4.7 ps in both modes (second pass: -9.1 ps) | engine sign-off |
| Engine clock | port registers within 50 ps of the mean arrival; clock-pin slew at TT at most 60 ps | insertion 435 ps at SS, port registers within 31.0 ps of the mean; **clock-pin slew at TT 97.2 ps** on 38 of 5,495 register clock pins behind the register interface's fabric-side clock gate (second pass: port skew 61.4 ps) | engine sign-off, `runs/engine_clock_tree.rst` |
| Engine routing | no overflow; routed clean | 0 overflow at global route; detailed route converged to 0 violations in seven iterations (47 min on twelve threads), the ECO's whole reroute in five (45 min) | `make engine-final`, `runs/engine_routing.rst` |
| SLVT share | at most 28% at each level | tile 1.7% (339 of 19,947 cells), engine 0.3% (84 of 24,246) | own SLVT check |
| Tile outline | about 1.5 : 1, 58% utilisation; die at most 4,500 um2 | 81.216 x 54.54 um (1.49 : 1, 4,430 um2), 57.9% routed | own outline check, tile sign-off `goals` |
| Engine outline | about 2 : 1, channels at most 12 um; die at most 94,000 um2 | 438.048 x 211.41 um (2.07 : 1, 92,608 um2), 12 um channels | own floorplan check, engine sign-off `goals` |
| Power | | tile 8.36 mW over the workload's streaming frames (beam_in 0.48 and weight_in 0.23 toggles per bit per cycle); engine 161.5 mW, of which the eight tiles and twelve SRAMs 144.9 mW (estimates, since the SRAM views are typical only) | `runs/power.rst`, both sign-off runs |
| Static IR drop | 1% tile, 2% engine | tile 0.30% (2.1 mV); engine 1.72% (12.1 mV) at 161.5 mW (second pass: 2.49% at 87.4 mW, with the workload averaged over its idle weight load) | both sign-off runs |
| Flat timing across both levels | slack >= 0 in both modes at SS and FF | func: **-4.5 ps** setup at SS on `feed_tready[7]` into `credit_q[1]` (the engine's own timing meets it by 0.1 ps); every other group meets, hold at FF by 5.7 ps in both modes, the tile boundaries and channels by 18.0 ps or more | `make flat-timing`, `runs/excerpts/flat_timing.txt` |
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

The third full pass re-sized the tile from its measured routed area to 58% (81.216 x 54.54 um, under its 4,500 um2 goal), with minimum input delays budgeted from the registers that launch its pins (`runs/tile_outline.rst`), and rebuilt the engine on it from the floorplan (438.048 x 211.41 um, under its 94,000 um2 goal). The engine's core clock is now a trunk along the spine with balanced taps for each tile column and edge strip (455 ps insertion and 62 ps skew among the top's registers at SS after the tree, against 617 and 179 before; `runs/engine_clock_tree.rst`). The power grid runs M7 at 10.8 um and M5 at 2.7 um where the drop was lost (`scripts/ir_layers.tcl`, `runs/engine_routing.rst`). The bench's workload streams beams while a weight set is rewritten, and both levels count power over its frames (`runs/power.rst`). The ECO lifts the hold cells that repair put on the shared `feed_tready` decode, and the swaps keep every pin within 90% of the slew limit.

On this build the tile's whole sign-off run and its release bars pass, and the engine's whole run passes 29 checks, among them slack in both modes at SS and FF, electrical, port skew, static IR drop, DRC, LVS, routing, equivalence, gate-level simulation, crossings and power. The first whole run of the engine (18:53 to 19:23 UTC) read SIGNOFF FAIL only because the clock-slew miss had no pending row yet; with the row, the second (19:25 to 20:09 UTC) read SIGNOFF OPEN (`runs/excerpts/bfn_engine_signoff.txt`, `runs/excerpts/bfn_engine_signoff_open.txt`). The engine's release bars read SIGNOFF FAIL on the same check, since they allow nothing open (`runs/excerpts/bfn_engine_release.txt`). The project's own checks pass with their failing cases: SLVT share, tile outline, register slices, engine floorplan, channels and pin order, scan shift through all ten engine chains and the tile's chain, and the four-state reset check (`runs/excerpts/own_checks.txt`). Two own checks fail and stand in `signoff/pending`: the flat timing, by 4.5 ps on one `feed_tready` path that the engine's own timing meets by 0.05 ps (`runs/excerpts/flat_timing.txt`), and the comparison of the tile's Liberty views with the flat run, since the views carry no on-chip variation on their checks (`doc/integration.rst`).

The clock-slew miss has a known cause: the tree stage builds trees only on the nets that it lists, and the gated nets of `fabric_clk` with more than eight registers are not among them, so one clock gate drives its 31 registers alone. Listing them needs the engine again from the clock tree. Release 1.0 is handed off from this build, which is not signed off (`doc/release.rst`).

`make signoff` has not run in one piece from an empty `build/` at this commit. The steps that it runs were run one by one over the working build: both flows (the tile from synthesis, the engine from its floorplan, since its synthesis did not change), both whole sign-off runs, the tile's release bars, the flat timing with its failing cases, the engine's floorplan and SLVT checks, the scan shift through every chain and the four-state check (`runs/excerpts/`). Open items stand in `signoff/pending` with their figures.

![Routed engine: the SRAM spine between the two rows of tiles, from the final GDS](runs/img/bfn_engine_route.png)

The SDC sets no slew limit on clock paths, so there is no clock-slew check of the project's own; `signoff` judges clock-pin slew at the typical corner.
