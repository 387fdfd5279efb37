# Naiad-BFN

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC, built in ASAP7 for 1.0 GHz at the slow corner. Each engine maps 32 beam signals onto 128 feed-element signals: every feed sample is the complex dot product of 32 beam samples and 32 weights (8-bit I/Q), summed exactly at 22 bits and scaled to 12 bits by a programmable shift with round-half-even and saturation. Beams arrive on a 64-bit AXI4-Stream port, feeds leave on eight 48-bit feeder-link ports, and weights and shifts are written over AHB-Lite. The engine `bfn_engine` holds eight copies of one hardened matrix tile `bfn_tile` and twelve SRAMs.

![Placed engine: two rows of four tiles facing the SRAM spine](runs/img/bfn_engine_place.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). The design is **not signed off**. The tile `bfn_tile` passes its whole sign-off run (SIGNOFF PASS, 26 checks). The engine `bfn_engine` is routed with no violation, but its ECO stopped in its reroute (a pin without access point), so it has no final database, GDS or whole sign-off run yet, and its checks stand open in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 feed samples every 64 cycles | `frame_cycles` 64, no framer underrun | bench `workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26/30 and 14/20 mutants | 12 of 12 runs; 100% and 100%; 30/30 and 20/20 | engine function checks |
| Tile cells | about 22,000 (size limit 44,000) | 18,064 synthesised, 20,464 routed | tile sign-off |
| Top cells | about 14,000 (size limit 28,000) | 20,141 synthesised, 23,446 after tree, repair and global route (tiles and SRAMs one each) | engine synthesis, engine global route |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks, nothing pending | tile sign-off (`make tile-signoff`) |
| Tile setup at SS, 1.0 GHz | slack >= 0 | +17.6 ps (routed, extracted) | tile sign-off |
| Tile hold at FF | slack >= 0 | +9.1 ps | tile sign-off |
| Tile clock | skew, slew at typical at most 60 ps | 17 ps skew at SS, 22.7 ps slew | tile sign-off |
| Engine setup at SS | slack >= 0 | -34.2 ps on the routed, extracted database before its ECO; -73.9 ps on global routes (scan input of the lower right tile from its west-edge port, timed through the tile's view; then the feeder-link clock gate enables) | engine global route (`make engine-grt`) |
| Engine hold at FF | slack >= 0 | -36.7 ps on the routed, extracted database before its ECO; -42.0 ps on global routes (feeder-link ready inputs) | engine detailed route (`make engine-final`), engine global route |
| Engine clock | port registers near the mean arrival | 122 ps skew among the top's registers at SS, beam and feed port registers within 68 ps of the mean, tile registers within 32 ps | engine clock tree (`make engine-cts`) |
| Engine routing | no overflow | 0 overflow at global route, 13.6% of resources; detailed route: 0 violations after five iterations (56 min on twelve threads), no antenna violation | engine global and detailed route, `runs/engine_routing.rst` |
| SLVT share | at most 28% at each level | tile 2.0% (final), engine 0.6% (global route) | tile final, engine global route |
| Tile outline | about 1.5 : 1, 58% utilisation | 85.536 x 56.7 um (1.51 : 1), 53.5% routed | tile sign-off |
| Engine outline | about 2 : 1, channels at most 12 um | 438.048 x 215.73 um (2.03 : 1), 12 um | engine floorplan |
| Static IR drop | 1% tile, 2% engine | tile 0.11%; engine not yet measured | tile sign-off |
| Flat timing across both levels | slack >= 0 in both modes at SS and FF | not yet run: needs the engine's final netlist and parasitics | `make flat-timing` |
| Register slices | each register in its slice, within 2 um | 572 registers, 0.000 um | tile detailed placement and route |
| DRC, LVS | no class of error beyond a stock block's | tile: DRC and LVS pass; engine: no GDS yet | tile sign-off |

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
| `make engine-final`, `make engine-views`, `make engine-signoff` | The engine to GDS, its hand-off views and its whole sign-off run |
| `make signoff` | Both levels from their sources to GDS, both whole sign-off runs, and the project's own checks with their failing cases: SLVT share, tile outline, register slices after routing, engine floorplan and channels, scan shift through every chain, flat timing across both levels in both modes at SS and FF, and the four-state reset check. It takes hours and runs outside CI |
| `make handoff` | GDS, LEF, Liberty (SS and FF), netlists, SPEF and SDC of both levels in `build/handoff/` |

`build/` holds every generated file; nothing in it is committed. Stages restart from the first one whose inputs changed in content.

## Documents

* `doc/plan.rst`: the design specification with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, formats, registers, resets and the cases where requests meet.
* `doc/integration.rst`: notes for the chip team.
* `doc/design_review.rst`: the review findings with the test or run that covers each.

## Status

The RTL is frozen at commit `035da03`; a later RTL change needs a reason from a report, a review or a failing test.

Open items are listed in `signoff/pending` with their figures. The engine's clock tree was rebuilt (`runs/engine_clock_tree.rst`) and its global route has no overflow (`runs/engine_routing.rst`, with the congestion map), and its third detailed route converged with no violation, once the tree stage took out the clock buffers and the double-spacing rule that the tree builder gave to the small clock gates in the 20 um channel between the weight store's SRAMs, where the first routes had most of their violations. On its extracted wires it had -34.2 ps setup at SS and -36.7 ps hold at FF; the ECO that repairs them stopped in its reroute with a pin without access point, so the GDS, the hand-off views and the whole sign-off run of the engine are not done yet. The flat timing across both levels and the scan-shift simulation of the engine's chains wait for its final netlist; the scan-shift check runs on the tile's final netlist, with its failing case.

The SDC sets no slew limit on clock paths, so there is no clock-slew check of the project's own; `signoff` judges clock-pin slew at the typical corner.
