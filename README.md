# Naiad-BFN

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC, built in ASAP7 for 1.0 GHz at the slow corner. Each engine maps 32 beam signals onto 128 feed-element signals: every feed sample is the complex dot product of 32 beam samples and 32 weights (8-bit I/Q), summed exactly at 22 bits and scaled to 12 bits by a programmable shift with round-half-even and saturation. Beams arrive on a 64-bit AXI4-Stream port, feeds leave on eight 48-bit feeder-link ports, and weights and shifts are written over AHB-Lite. The engine `bfn_engine` holds eight copies of one hardened matrix tile `bfn_tile` and twelve SRAMs.

![Placed engine: two rows of four tiles facing the SRAM spine](runs/img/bfn_engine_place.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`); engine figures are from the second full pass (frozen RTL, commit `9ee04ea`; flow at `649c5ea`) unless a row says otherwise. The design is **not signed off**. The tile `bfn_tile` passes its whole sign-off run (SIGNOFF PASS, 26 checks), also when rebuilt from an empty build folder in a clean clone. The engine `bfn_engine` is routed to GDS with no router violation and passes DRC, LVS and 26 checks in all (SIGNOFF OPEN), but misses setup and hold by up to 10.5 ps on a few feeder-link ready paths, port skew at SS, static IR drop by 0.49 points and the slew limit on one pin by 1.6 ps, each listed in `signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 feed samples every 64 cycles | `frame_cycles` 64, no framer underrun | bench `workload` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26/30 and 14/20 mutants | 12 of 12 runs; 100% and 100%; 30/30 and 20/20 | engine function checks |
| Tile cells | about 22,000 (size limit 44,000) | 18,064 synthesised, 20,464 routed | tile sign-off |
| Top cells | about 14,000 (size limit 28,000) | 21,464 synthesised (second pass; 20,141 on the first), 25,150 final (tiles and SRAMs one each) | engine synthesis, engine sign-off `size`, own SLVT check |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks, nothing pending | tile sign-off (`make tile-signoff`) |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass; slack, clocks, ir and electrical open, each with its row in `signoff/pending` (the whole run within `make signoff` read FAIL, since the slew pin had no row yet) | engine sign-off, `runs/excerpts/bfn_engine_signoff_open.txt` and `runs/excerpts/bfn_engine_signoff.txt` |
| Tile setup at SS, 1.0 GHz | slack >= 0 | +17.6 ps (routed, extracted) | tile sign-off |
| Tile hold at FF | slack >= 0 | +9.1 ps | tile sign-off |
| Tile clock | skew, slew at typical at most 60 ps | 17 ps skew at SS, 22.7 ps slew | tile sign-off |
| Engine setup at SS | slack >= 0 | **-10.5 ps** in func mode, 4 of 15,582 endpoints (-12.9 ps in all), all from `feed_tready` inputs (first pass: -6.6 ps) | engine sign-off, `runs/engine_routing.rst` |
| Engine hold at FF | slack >= 0 | **-9.1 ps** in both modes, 3 endpoints (-24.5 ps in all), all from `feed_tready` inputs; hold at TT and SS met (first pass: -18.8 ps on 25 endpoints at FF, -6.5 ps at TT) | engine sign-off |
| Engine clock | port registers within 50 ps of the mean arrival; clock-pin slew at TT at most 60 ps | clock-pin slew passes (first pass: 133.2 ps); **port skew 61.4 ps at SS** on 9 of 507 port registers (feed-port registers early) | engine sign-off |
| Engine routing | no overflow; routed clean | 0 overflow at global route; the detailed route converged to 0 violations in five iterations (54 min on twelve threads) and the ECO's whole reroute in seven (48 min); no antenna violation | `make engine-final`, `runs/engine_routing.rst` |
| SLVT share | at most 28% at each level | tile 2.0%, engine 0.6% (final) | `make signoff` (own checks) |
| Tile outline | about 1.5 : 1, 58% utilisation | 85.536 x 56.7 um (1.51 : 1), 53.5% routed | tile sign-off |
| Engine outline | about 2 : 1, channels at most 12 um | 438.048 x 215.73 um (2.03 : 1), 12 um | engine floorplan |
| Static IR drop | 1% tile, 2% engine | tile 0.11%; engine **2.49%** on VDD at an output corner-turn SRAM and **2.05%** on VSS beside it (first pass: 3.15% and 2.43%) | tile sign-off, engine sign-off |
| Flat timing across both levels | slack >= 0 in both modes at SS and FF | func: **-13.3 ps** setup at SS and **-7.3 ps** hold at FF (`feed_tready` paths); shift: **-12.5 ps** hold at FF (a feed port register to `feed_tdata[208]`); every group across the tile boundaries and channels met | `make flat-timing` within `make signoff`, `runs/excerpts/flat_timing.txt` |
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
| `scripts/engine_excerpts.sh`, `scripts/signoff_excerpts.sh` | Write the short excerpts in `runs/excerpts/` from the engine's last build and the last `make signoff` |
| `make handoff` | GDS, LEF, Liberty (SS and FF), netlists, SPEF and SDC of both levels in `build/handoff/` |

`build/` holds every generated file; nothing in it is committed. Stages restart from the first one whose inputs changed in content.

## Documents

* `doc/plan.rst`: the design specification with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, formats, registers, resets and the cases where requests meet.
* `doc/integration.rst`: notes for the chip team.
* `doc/design_review.rst`: the review findings with the test or run that covers each.

## Status

The RTL is frozen at commit `9ee04ea`; a later RTL change needs a reason from a report, a review or a failing test. It was first frozen at `035da03`; the one change since, in the feeder-link ports (`1da008e`, `9ee04ea`), answers the engine's timing misses on the `feed_tready` paths and keeps the ports' behaviour cycle for cycle (`doc/plan.rst`, RTL freeze).

Open items are listed in `signoff/pending` with their figures. The engine runs from synthesis to GDS: clock tree (`runs/engine_clock_tree.rst`), global route with no overflow and its congestion map, detailed route, an ECO on the extracted wires that routes the design again on its guides, and a stage of threshold-voltage swaps that changes no wire (`runs/engine_routing.rst`). The second full pass rebuilt the engine from synthesis on the frozen RTL. `make signoff` then ran over that build (12:28 to 13:24 UTC on 2026-12-25, flow at commit `649c5ea`): both levels' builds were up to date, the tile's whole run passed, and the project's own checks passed (SLVT share, tile outline, register slices, engine floorplan and channels, scan shift through all ten engine chains and the tile's chain on the final netlists, four-state reset check, each with its failing case); flat timing and the engine's whole run failed on the misses below (`runs/excerpts/own_checks.txt`, `runs/excerpts/flat_timing.txt`, `runs/excerpts/bfn_engine_signoff.txt`). `make signoff` has not run in one piece from an empty `build/`: the tile alone was rebuilt from an empty build folder in a clean clone at commit `9ee04ea` (`make tile-signoff`, 09:53 to 11:31 UTC), gave the same final netlist and DEF byte for byte and passed its whole run; the engine was rebuilt from synthesis in the working build.

The engine's misses: setup (-10.5 ps) and hold (-9.1 ps) on five paths from the feeder-link ready inputs `feed_tready[k]` into their ports' ungated registers, which stay after the mean clock arrival at FF at the east edge; port skew at SS (61.4 ps against 50) on feed-port registers that the clock tree stage's port joins left early; static IR drop of 2.49% on VDD at an output corner-turn SRAM and 2.05% on VSS; and one data pin 1.6 ps over the kit's slew limit. The clock-pin slew at the typical corner, open after the first pass, now passes.

![Routed engine: the SRAM spine between the two rows of tiles, from the final GDS](runs/img/bfn_engine_route.png)

The SDC sets no slew limit on clock paths, so there is no clock-slew check of the project's own; `signoff` judges clock-pin slew at the typical corner.
