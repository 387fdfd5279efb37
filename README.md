# Naiad-BFN

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC, built in ASAP7 for 1.0 GHz at the slow corner. Each engine maps 32 beam signals onto 128 feed-element signals: every feed sample is the complex dot product of 32 beam samples and 32 weights (8-bit I/Q), summed exactly at 22 bits and scaled to 12 bits by a programmable shift with round-half-even and saturation. Beams arrive on a 64-bit AXI4-Stream port, feeds leave on eight 48-bit feeder-link ports, and weights and shifts are written over AHB-Lite. The engine `bfn_engine` holds eight copies of one hardened matrix tile `bfn_tile` and twelve SRAMs.

![Placed engine: two rows of four tiles facing the SRAM spine](runs/img/bfn_engine_place.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). The design is **not signed off**. The tile `bfn_tile` passes its whole sign-off run (SIGNOFF PASS, 26 checks). The engine `bfn_engine` is routed to GDS with no router violation and passes DRC and LVS, but its whole sign-off run is SIGNOFF OPEN: 26 checks pass, and it misses timing on the feeder-link ready inputs, the clock-pin slew limit at the typical corner and the static IR drop limit, each listed in `signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 feed samples every 64 cycles | `frame_cycles` 64, no framer underrun | bench `workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26/30 and 14/20 mutants | 12 of 12 runs; 100% and 100%; 30/30 and 20/20 | engine function checks |
| Tile cells | about 22,000 (size limit 44,000) | 18,064 synthesised, 20,464 routed | tile sign-off |
| Top cells | about 14,000 (size limit 28,000) | 20,141 synthesised, 23,626 final (tiles and SRAMs one each) | engine synthesis, engine final (`make engine-final`) |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks, nothing pending | tile sign-off (`make tile-signoff`) |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass, slack, clocks and ir open, each with its row in `signoff/pending` | engine sign-off (`make engine-signoff`), `runs/excerpts/bfn_engine_signoff.txt` |
| Tile setup at SS, 1.0 GHz | slack >= 0 | +17.6 ps (routed, extracted) | tile sign-off |
| Tile hold at FF | slack >= 0 | +9.1 ps | tile sign-off |
| Tile clock | skew, slew at typical at most 60 ps | 17 ps skew at SS, 22.7 ps slew | tile sign-off |
| Engine setup at SS | slack >= 0 | **-6.6 ps** in func mode, 4 of 15,582 endpoints, all from `feed_tready` inputs (-30.7 ps after the ECO's reroute, before the threshold-voltage swaps) | engine sign-off (`make engine-signoff`), `runs/engine_routing.rst` |
| Engine hold at FF | slack >= 0 | **-18.8 ps** in both modes, 25 endpoints, and -6.5 ps at TT, 6 endpoints, all from `feed_tready` inputs (-27.1 ps before the swaps) | engine sign-off |
| Engine clock | port registers near the mean arrival; clock-pin slew at TT at most 60 ps | port registers pass; 117.7 ps skew among the top's registers at SS; **clock-pin slew up to 133.2 ps at TT**, at 424 of 5,495 pins, behind the small clock gates and some leaf buffers | engine sign-off, engine final |
| Engine routing | no overflow; routed clean | 0 overflow at global route; the ECO's whole reroute converged to 0 violations in five iterations (36 min on twelve threads), no antenna violation | engine ECO (`make engine-eco`), `runs/engine_routing.rst` |
| SLVT share | at most 28% at each level | tile 2.0%, engine 0.7% (final) | `make signoff` (own checks) |
| Tile outline | about 1.5 : 1, 58% utilisation | 85.536 x 56.7 um (1.51 : 1), 53.5% routed | tile sign-off |
| Engine outline | about 2 : 1, channels at most 12 um | 438.048 x 215.73 um (2.03 : 1), 12 um | engine floorplan |
| Static IR drop | 1% tile, 2% engine | tile 0.11%; engine **3.15%** on VDD and 2.43% on VSS, at an output corner-turn SRAM | tile sign-off, engine sign-off |
| Flat timing across both levels | slack >= 0 in both modes at SS and FF | func: **-13.4 ps** setup at SS and **-14.0 ps** hold at FF (`feed_tready` paths); shift: **-7.7 ps** hold at FF (a feed port register to `feed_tdata[171]`); every group across the tile boundaries and channels met | `make flat-timing`, `runs/excerpts/flat_timing.txt` |
| Register slices | each register in its slice, within 2 um | 572 registers, 0.000 um | tile detailed placement and route |
| DRC, LVS | no class of error beyond a stock block's | tile: DRC and LVS pass; engine: DRC and LVS pass (the SRAMs as black boxes from their LEF pins; DRC on 194 of 968 windows, as the command draws them) | tile sign-off, engine sign-off |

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
| `make handoff` | GDS, LEF, Liberty (SS and FF), netlists, SPEF and SDC of both levels in `build/handoff/` |

`build/` holds every generated file; nothing in it is committed. Stages restart from the first one whose inputs changed in content.

## Documents

* `doc/plan.rst`: the design specification with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, formats, registers, resets and the cases where requests meet.
* `doc/integration.rst`: notes for the chip team.
* `doc/design_review.rst`: the review findings with the test or run that covers each.

## Status

The RTL is frozen at commit `035da03`; a later RTL change needs a reason from a report, a review or a failing test.

Open items are listed in `signoff/pending` with their figures. The engine runs from synthesis to GDS: clock tree (`runs/engine_clock_tree.rst`), global route with no overflow and its congestion map, detailed route, an ECO on the extracted wires that routes the design again on its guides, and a stage of threshold-voltage swaps that changes no wire (`runs/engine_routing.rst`). `make signoff` ran over the existing build (05:45 to 06:43 UTC on 2026-12-25, commit 5635532; it has not been run from an empty `build/`): both levels' builds, the tile's whole run, and the project's own checks passed (SLVT share, tile outline, register slices, engine floorplan and channels, scan shift through all ten engine chains and the tile's chain on the final netlists, four-state reset check, each with its failing case); flat timing and the engine's whole run failed on the misses below (`runs/excerpts/own_checks.txt`, `runs/excerpts/flat_timing.txt`, `runs/excerpts/bfn_engine_signoff.txt`).

The engine's misses: setup and hold on the paths from the feeder-link ready inputs `feed_tready[k]` into their ports' logic, which leave no window between hold at FF and setup at SS (an RTL change in which `feed_tready` only selects between prepared outcomes, and the port registers clocked nearer the mean arrival at FF, are the fixes that `runs/engine_routing.rst` works out; neither has been made); clock-pin slew at the typical corner behind the small clock gates that the tree stage leaves without a buffer, and behind some leaf buffers; and static IR drop at an output corner-turn SRAM.

![Routed engine: the SRAM spine between the two rows of tiles, from the final GDS](runs/img/bfn_engine_route.png)

The SDC sets no slew limit on clock paths, so there is no clock-slew check of the project's own; `signoff` judges clock-pin slew at the typical corner.
