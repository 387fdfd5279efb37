Runs
====

Each row is one run of a level's flow, at the slow corner (SS) for setup and the fast corner (FF) for hold unless a column says otherwise. Slack is in ps. From the clock tree on, the engine's cell count includes its eight tiles and twelve SRAMs, one cell each, and leaves out the taps. The records beside this table give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 10 10 10 10

   * - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Cells
     - Cell area (um\ :sup:`2`)
   * - bfn_tile
     - synthesis, TILE_BEAMS 6, 7, 8
     -
     -
     -
     -
     -
     - 14,034 / 15,970 / 18,064
     - 1,669 / 1,906 / 2,154
   * - bfn_tile
     - detailed placement, ideal clock
     - +19.7
     - 0
     -
     -
     -
     - 19,189
     - 2,307
   * - bfn_tile
     - clock tree and repair
     - +6.2
     - 0
     - +11.5
     -
     -
     - 20,398
     - 2,411
   * - bfn_tile
     - global route and repair
     - +0.7
     - 0
     - +10.1
     - 0
     -
     - 20,464
     - 2,418
   * - bfn_tile
     - detailed route, ECO (nothing to repair), whole sign-off: SIGNOFF PASS
     - +17.6
     - 0
     - +9.1
     - 0
     - 0
     - 20,376
     - 2,412
   * - bfn_tile
     - global route on the first outline with the minimum input delays (outline probe, ``tile_outline.rst``)
     - +2.7
     - 0
     - +10.3
     - 0
     -
     - 20,149
     - 2,395
   * - bfn_tile
     - clock tree and repair, 81.216 x 54.54 um outline
     - +6.3
     - 0
     - +10.5
     -
     -
     - 19,861
     - 2,370
   * - bfn_tile
     - global route and repair
     - +1.2
     - 0
     - +10.0
     - 0
     -
     - 19,947
     - 2,380
   * - bfn_tile
     - detailed route, ECO (nothing to repair), routed at 57.9 %
     - +19.4
     - 0
     - +9.3
     - 0
     - 0
     - 19,947
     - 2,380
   * - bfn_engine
     - synthesis, first complete RTL
     -
     -
     -
     -
     -
     - 30,164
     -
   * - bfn_engine
     - synthesis after the area cut
     -
     -
     -
     -
     -
     - 20,141
     -
   * - bfn_engine
     - detailed placement, ideal clock
     - +33.7
     - 0
     -
     - 0 (trial global route)
     -
     - 21,063
     - 3,475
   * - bfn_engine
     - clock tree and repair, first attempt
     - -369.1
     - -2,988
     - -4.4
     -
     -
     -
     -
   * - bfn_engine
     - clock tree and repair, split branches, every early group padded
     - -101.1
     - -1,295
     - -41.3
     -
     -
     - 27,200
     -
   * - bfn_engine
     - global route and repair on that tree
     - -113.7
     - -1,719
     - -32.4
     - 0
     -
     - 28,022
     -
   * - bfn_engine
     - clock tree and repair, rebuilt in one tree-builder run
     - -34.7
     - -519
     - -64.1
     -
     -
     - 25,300
     -
   * - bfn_engine
     - global route and repair on the rebuilt tree
     - -39.2
     - -596
     - -37.6
     - 0
     -
     - 26,158
     -
   * - bfn_engine
     - detailed route on that global route (eight threads), stopped in its second iteration
     -
     -
     -
     -
     - 16,708 after the first iteration
     -
     -
   * - bfn_engine
     - clock tree and repair, small gates' buffers taken out, HB cells for hold
     - -28.7
     - -214
     - -40.3
     -
     -
     - 23,315
     -
   * - bfn_engine
     - global route and repair on that tree, M2 and M3 kept freer
     - -72.0
     - -429
     - -46.2
     - 0
     -
     - 23,489
     -
   * - bfn_engine
     - detailed route on that global route (twelve threads), stopped in its third iteration
     -
     -
     -
     -
     - 11,551 / 2,321 after the first / second iteration
     -
     -
   * - bfn_engine
     - clock tree and repair, also without the double-spacing rule on small gates' nets
     - -28.7
     - -214
     - -40.3
     -
     -
     - 23,315
     -
   * - bfn_engine
     - global route and repair on that tree
     - -73.9
     - -509
     - -42.0
     - 0
     -
     - 23,446
     -
   * - bfn_engine
     - detailed route on that global route (twelve threads), converged in five iterations
     -
     -
     -
     -
     - 7,876 after the first iteration, 0 after the fifth
     -
     -
   * - bfn_engine
     - ECO on the routed database: 180 cells, 4,888 nets rerouted; stopped by DRT-1231
     - -34.2 before
     - -271 before
     - -36.7 before
     -
     - 3,572 / 602 after the first / second iteration
     -
     -
   * - bfn_engine
     - ECO with the same edits, whole reroute on the guides (twelve threads), converged in five iterations
     - -30.7 after
     - -183 after
     - -27.1 after
     -
     - 8,158 after the first iteration, 0 after the fifth
     - 23,626
     -
   * - bfn_engine
     - threshold-voltage swaps on the routed wires (86 on paths, 8 for slew), final extraction
     - -6.9
     - -12.6
     - -19.8
     -
     - 0
     - 23,626
     - 3,851
   * - bfn_engine
     - whole sign-off run on the final files: SIGNOFF OPEN (26 passed; slack, clocks, ir open)
     - -6.6
     -
     - -18.8
     -
     - 0
     - 23,626
     - 3,851
   * - bfn_engine
     - second full pass (frozen RTL, commit 9ee04ea): clock tree with driver sizing and port joins, repair
     - +3.6
     - 0
     - -28.0
     -
     -
     - 25,092
     -
   * - bfn_engine
     - global route and repair on that tree
     - -70.1
     - -3,716
     - -26.9
     - 0
     -
     -
     -
   * - bfn_engine
     - detailed route on that global route (twelve threads), converged in five iterations
     -
     -
     -
     -
     - 8,219 after the first iteration, 0 after the fifth
     -
     -
   * - bfn_engine
     - ECO on the routed database (setup repair, 43 HB2 cells on 42 hold endpoints, 25 of them on a branch ahead of the endpoint), whole reroute on the guides, converged in seven iterations
     - -47.8 before
     - -2,547 before
     - -33.0 before
     -
     - 8,194 after the first iteration, 0 after the seventh
     -
     -
   * - bfn_engine
     - threshold-voltage swaps on the routed wires (30 on paths, 4 for slew), final extraction; one slew miss left (1.6 ps)
     - -8.8
     - -8.8
     - -9.3
     -
     - 0
     -
     - 85,714 with fill
   * - bfn_engine
     - whole sign-off run on the final files within make signoff: SIGNOFF FAIL (25 passed; electrical failed on one slew pin that had no pending row; slack, clocks and ir open), then a whole run with the rows brought up to date: SIGNOFF OPEN (26 passed; slack, clocks, ir and electrical open)
     - -10.5
     - -12.9
     - -9.1
     -
     - 0
     -
     -
   * - bfn_engine
     - third full pass (81.216 x 54.54 um tile, 438.048 x 211.41 um engine): structured clock tree and repair
     - +3.9
     - 0
     - -16.0
     -
     -
     - 24,289
     -
   * - bfn_engine
     - global route and repair, M5 grid at 5.4 um
     - -34.6
     - -442
     - -2.9
     - 0
     -
     - 24,413
     -
   * - bfn_engine
     - global route and repair, M5 grid at 2.7 um (the floorplan, grid and tree run again from the grid stage)
     - -37.1
     - -521
     - +5.5
     - 0
     -
     -
     -
   * - bfn_engine
     - detailed route on that global route (twelve threads), converged in seven iterations
     -
     -
     -
     -
     - 10,491 after the first iteration, 0 after the seventh
     -
     -
   * - bfn_engine
     - ECO, first attempt: stopped by GRT-0703 after removing the hold buffers on paths short of setup
     - -12.8 before
     - -90 before
     - -3.7 before
     -
     -
     -
     -
   * - bfn_engine
     - ECO with the lifted hold cells resized to BUFx2 (8 cells), repair, whole reroute on the guides (twelve threads), converged in five iterations
     - -12.8 before
     - -90 before
     - -3.7 before
     -
     - 10,603 after the first iteration, 0 after the fifth
     -
     -
   * - bfn_engine
     - threshold-voltage swaps on the routed wires (10 on paths, 7 for slew, no slew miss left), final extraction
     - +0.1
     - 0
     - +5.6
     -
     - 0
     - 1,058,294 with fill
     - 83,974 with fill
   * - bfn_tile
     - whole sign-off run on the 81.216 x 54.54 um tile: SIGNOFF PASS (27 checks); release bars: SIGNOFF PASS (28 checks)
     - +19.4
     - 0
     - +9.8
     -
     - 0
     -
     - 2,380
   * - bfn_engine
     - whole sign-off run on the third pass's final files: SIGNOFF FAIL (28 passed; clocks failed with no pending row), then a whole run with the row: SIGNOFF OPEN (29 passed; clocks open); release bars: SIGNOFF FAIL on clocks
     - +0.05
     - 0
     - +4.7
     -
     - 0
     - 24,441
     - 3,895
   * - bfn_engine
     - clock tree and repair, fourth pass: trees on fabric_clk's large gates, leaf drivers centred (working build, commit f6588b8)
     - +3.9
     - 0
     - -16.0
     -
     -
     - 24,285
     -
   * - bfn_engine
     - global route and repair, fourth pass, working build
     - -35.9
     - -416
     - +2.0
     - 0
     -
     - 24,406
     -
   * - bfn_engine
     - global route and repair, fourth pass, clean clone within make signoff (same tree figures, another global route)
     - -31.7
     - -339
     - +1.3
     - 0
     -
     -
     -
   * - bfn_engine
     - detailed route, fourth pass: working build 7 iterations (53 min), clean clone 8 (64 min)
     -
     -
     -
     -
     - 0 after the last iteration
     -
     -
   * - bfn_engine
     - ECO and swaps at commit f6588b8, working build: -22.0 before, -73.1 after the reroute, then swaps
     - -19.2
     - -69
     - +2.7
     -
     - 0
     -
     -
   * - bfn_engine
     - make signoff in one piece from an empty build in a fresh clone at commit f6588b8 (20:29 to 00:15 UTC): ECO -10.9 before, -67.6 after the reroute, swaps to -14.7; tile SIGNOFF PASS (27 checks); engine SIGNOFF FAIL (28 passed, slack failed, clocks passed); flat timing -14.7 ps; every other own check passes
     - -14.9
     - -43
     - +4.9
     - 0
     - 0
     -
     - 3,894
   * - bfn_engine
     - ECO with the ECO's own hold cells lifted under 80 ps of setup, and swaps (working build from the routed database): -30.7 after the reroute
     - +0.4
     - 0
     - +4.2
     -
     - 0
     -
     -
   * - bfn_engine
     - whole sign-off run on the working build at commit 0dd9336 (00:19 to 00:51 UTC): SIGNOFF PASS (29 checks); flat timing passes
     - +0.2
     - 0
     - +4.6
     - 0
     - 0
     - 24,416
     - 3,894
   * - bfn_tile, bfn_engine
     - release bars (``--release``) on the working build at commit 0dd9336: tile SIGNOFF PASS (28 checks), engine SIGNOFF PASS (30 checks)
     -
     -
     -
     -
     -
     -
     -
   * - bfn_engine
     - make signoff in a fresh clone at commit 44abd84, stopped by hand in the tile's build after 11 minutes to take the tile views' rewrite (``hand_off_views.rst``)
     -
     -
     -
     -
     -
     -
     -
   * - bfn_engine
     - placement to global route on the working build with the rewritten tile views (commit fd8ba8e): repair buffered every tile pin over its slew limit; global route -1.7 ps (fourth pass: -35.9)
     - -1.7
     - -1.7
     - -0.6
     - 0
     -
     -
     -
   * - bfn_tile, bfn_engine
     - make signoff in one piece from an empty build in a fresh clone at commit 89b587c (02:09 to 05:23 UTC, 3 h 14 min): global route -1.7, ECO -9.8 before and -12.9 after the reroute, swaps to +0.2 in the flow's timing; tile SIGNOFF PASS (27 checks); engine SIGNOFF FAIL (28 passed, slack failed: -0.06 ps setup at SS on ``feed_tready[1]`` into ``out_q[14]``); every own check passes, flat timing +0.2 ps setup at SS and +5.8 ps hold at FF
     - -0.06
     - -0.06
     - +5.8
     - 0
     - 0
     -
     - 3,939
   * - bfn_engine
     - the clean run at 89b587c resumed from the swap stage at commit 0bab580 (3 ps setup margin, 12 swaps), with ``make -o`` on the ECO database; the engine's placement was rebuilt because its stamp now lists the tile views, byte for byte as before (the chain stage's stamp did not change); whole sign-off run (05:42 to 06:15 UTC): SIGNOFF PASS (30 checks); flat timing passes (+3.0 ps setup at SS, +5.8 ps hold at FF); hand-off written, ``make handoff-timing`` fails on four groups (``hand_off_views.rst``)
     - +2.8
     - 0
     - +5.8
     - 0
     - 0
     -
     - 3,939
   * - bfn_tile, bfn_engine
     - make signoff in one piece from an empty build in a fresh clone at commit 0bab580 (05:21 to 08:32 UTC, 3 h 11 min): global route -1.7, ECO -20.8 before and -6.1 after the reroute, swaps to +3.6 (4 swaps); tile SIGNOFF PASS (27 checks) and its release bars PASS (28); engine SIGNOFF FAIL (28 passed, clocks failed: one clock pin 61.6 ps at TT against 60); slack passes; every own check passes, flat timing +3.6 ps setup at SS and +5.0 ps hold at FF
     - +3.6
     - 0
     - +5.0
     - 0
     - 0
     -
     - 3,938
   * - bfn_engine
     - the clean run at 0bab580 resumed from its routed database at commit 590c158 (``make -o`` on the tree, route and extraction; the ECO on eight threads, not the build's twelve): the new clock slew stage read 65.0 ps at TT on the routed wires and listed one ICGx2 for an ICGx3 (49.7 ps); ECO -20.8 before, -1.6 after its reroute, swaps to +4.2; ``signoff run --only clocks,slack,electrical``: all three PASS, worst register clock pin 51.3 ps at TT (was 61.6), setup +4.2, hold +5.3 (``engine_routing.rst``, ``excerpts/bfn_engine_clock_slew_resumed.txt``)
     - +4.2
     - 0
     - +5.3
     - 0
     - 0
     -
     -
   * - bfn_tile, bfn_engine
     - make signoff in one piece from an empty build in a fresh clone at commit 590c158 (08:59 to 12:17 UTC, 3 h 18 min): global route -1.7 / -0.6; the clock slew stage read 64.2 ps at TT after detailed routing and made one ICGx2 an ICGx3 (49.9 ps); ECO -10.7 before and +1.3 after its reroute, swaps to +3.3; tile SIGNOFF PASS (27 checks); engine SIGNOFF PASS (29 checks), worst register clock pin 52.5 ps at TT; every own check passes, flat timing +3.3 ps setup at SS and +5.1 ps hold at FF
     - +3.3
     - 0
     - +5.1
     - 0
     - 0
     -
     - 3,938
   * - bfn_tile, bfn_engine
     - release on the databases of the make signoff at 590c158, in the same clone (12:17 to 13:03 UTC): ``make handoff`` wrote every view of both levels (the engine's two Liberty views rewritten and checked within 0.00 ps at 875 inputs and transitions each); ``make handoff-timing`` fails on four groups (hold on the partial sums +14.1 ps at SS and +6.5 ps at FF, into the scaling units +10.2 ps at SS; operands at SS -11.3 ps setup and +6.5 ps hold), as listed in ``signoff/pending``; ``signoff run --release``: tile SIGNOFF PASS (28 checks), engine SIGNOFF PASS (30 checks)
     - +3.3
     - 0
     - +5.1
     - 0
     - 0
     -
     - 3,938
   * - bfn_engine
     - synthesis of the 1.0 RTL in four clones (three at paths of one length, one a character longer), with and without ``insbuf``: the netlist followed the path's length, and with the assign statements buffered by ``flow/common/assign_buffers.py`` it was the same in all (``determinism.rst``)
     -
     -
     -
     -
     -
     - 21,484
     -
   * - bfn_engine
     - stages 2 to 10 twice side by side from one netlist (16:08 to 16:28 UTC): every database byte for byte the same (``determinism.rst``)
     -
     -
     -
     -
     -
     -
     -
   * - bfn_tile, bfn_engine
     - two clean builds at e56ac77, in clones at paths of different length (17:14 UTC): the same files up to ``8_chains.odb``, then two port clock buffers numbered the other way round in ``9_cts.odb``; stopped in detailed routing (10,226 and 10,096 violations at 10% of the first iteration) (``determinism.rst``)
     -
     -
     -
     -
     -
     -
     -
   * - bfn_tile, bfn_engine
     - two clean builds at aa86e48 (18:43 UTC): the tile and engine stages 1 to 8 the same; the tree stage stopped in both on a tile register's NULL handle (``determinism.rst``)
     -
     -
     -
     -
     -
     -
     -
   * - bfn_engine
     - ECO trial of release 1.1 on the release 1.0 database (590c158), 956-cell patch (matches by structure alone): placed (largest move 19.9 um), pin access clean, 1,313 nets with changed pins, 186 base cells removed; stopped at 90% of the router's first pass at 8,243 violations (``eco_clip.rst``)
     -
     -
     -
     -
     -
     -
     -
   * - bfn_engine
     - ECO trial of release 1.1 on the release 1.0 database, 367-cell patch (proven matches by function): placed (largest move 18.9 um), pin access clean, 611 nets with changed pins, 75 base cells removed; the two scaling units' new flops 124.4 and 157.2 um from their gated clock leaves; stopped at 70% of the router's first pass at 6,673 violations (``eco_clip.rst``)
     -
     -
     -
     -
     -
     -
     -
   * - bfn_tile, bfn_engine
     - two clean builds of release 1.0.1 (started at aa86e48 at 18:43 UTC, resumed at f1a37a3 at 19:33 UTC from the tree stage), clones at paths of different length: tile and engine up to detailed routing byte for byte the same (37 files); engine global route -21.8 / -115.8 at SS, detailed route 0 markers, clock slew stage 50.8 ps worst at TT and nothing to resize, ECO from -23.2 setup and -9.2 hold at FF; the ECO and the first clone's ``make signoff`` were still running at 21:21 UTC (``determinism.rst``)
     - -21.8
     - -115.8
     - +2.8
     - 0
     - 0
     -
     -
   * - bfn_tile, bfn_engine
     - release 1.0.1 (f1a37a3): ``make signoff`` in one piece from an empty build folder in a fresh clone, 21:54 to 02:30 UTC, all nine steps pass; tile SIGNOFF PASS 27 checks (its final database byte for byte release 1.0's), engine SIGNOFF PASS 29 checks: setup +0.07 ps at SS (flow and flat run +3.4), hold +5.2 ps at FF, port registers within 28.9 ps at SS, clock-pin slew 48.8 ps at TT, 161.5 mW, IR 1.72%; engine detailed route 10,304 violations in its first iteration to 0 (69 min), ECO reroute 10,357 to 0 (``release.rst``, ``excerpts/release_1.0.1/``)
     - +0.07
     - 0
     - +5.2
     - 0
     - 0
     - 25,057
     - 4,007.5
   * - bfn_tile, bfn_engine
     - release 1.0.1 (f1a37a3): second clean build in one piece (``make tile-final tile-views engine-final``) in a fresh clone at a path of another length, 21:54 to 01:34 UTC, beside the first; all 45 stage outputs of both levels the same byte for byte as the first's (``determinism.rst``, ``excerpts/builds_1.0.1.txt``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bfn_tile
     - release 1.0.1 release bars (``signoff run --release``) on the first build's files, 01:15 to 01:46 UTC: SIGNOFF PASS, 28 checks (``excerpts/release_1.0.1/bfn_tile_release.txt``)
     - +19.4
     - 0
     - +9.8
     - 
     - 0
     - 
     - 
   * - bfn_engine
     - release 1.0.1 release bars (``signoff run --release``) on the first build's files, 02:32 to 03:07 UTC: SIGNOFF PASS, 30 checks (``excerpts/release_1.0.1/bfn_engine_release.txt``)
     - +0.07
     - 0
     - +5.2
     - 0
     - 0
     - 
     - 
   * - bfn_engine
     - release 1.1 ECO in the working tree on a copy of release 1.0.1's second clean build (01:37 to 03:09 UTC): 367 cells added, 76 removed, 652 nets routed with 8 held nets given back, 27,181 base nets' wires kept; after 27 swaps setup -115.5 ps at SS, hold -10.2 ps at FF, 142 slew misses; own checks: port-register arrivals moved 2.86 ps (bound 1), four feed-port slacks worse, LEF in another pin order: fail; not signed off (``eco_clip.rst``, ``excerpts/bfn_engine_eco.txt``)
     - -115.5
     - -115.5
     - -10.2
     - 0
     - 0
     - 
     - 
   * - bfn_tile
     - trial of the ECO route with held nets (``eco_route.tcl``) on the release 1.0 tile, by hand: 20 buffers inserted, 40 nets to route, 20,204 held; first route 3 markers against held M2 wires, 3 nets given back, second route 0 markers; 20,201 nets with the base's DEF text (``eco_clip.rst``)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - bfn_engine
     - release 1.1 ECO, second run, working tree on the same base copy (03:48 to 05:46 UTC): clock keep-outs in the route (4,477 obstructions), repair stage and second route, base port order in the DEF; 367 cells added and 65 by repair, 7 and 4 held nets given back; swaps to setup +3.5 ps at SS and hold +5.2 ps at FF in the stage's view; own checks: two port registers 2.56 ps off (bound 1), feed-port setup from the inputs -0.19 ps at SS, the budgets' reference register moved by the new registers: fail (``eco_clip.rst``)
     - +3.5
     - 0
     - +5.2
     - 0
     - 0
     - 
     - 
   * - bfn_engine and bfn_tile
     - ``make base-tile`` in a fresh clone of ``b10ba41`` (03:30 to 06:25 UTC): the base's worktree and build ran through the tile and the engine up to the engine's ECO stage, beside the ECO runs; stopped there to free the machine, so no result (``eco_clip.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bfn_engine
     - release 1.1 ECO, third run, working tree at ``3c6992f`` (05:59 to 08:25 UTC): driver copy for one clock-coupled net, swap margin 8 ps, feed ports measured against the base's budgets; 368 cells added and 72 by repair, 76 removed, 737 nets routed, 27,177 base nets kept; setup +13.8 ps at SS and hold +5.2 ps at FF in the stage's view, 3 slew misses (328.4 ps); LEF the base's byte for byte; own checks: two port registers 2.56 ps off, four feed-port figures 0.01 to 0.03 ps worse: fail; ``signoff run --only`` (08:16 to 08:50 UTC): setup +10.1 ps, hold +4.3 ps; equiv, placement, slack, clocks PASS; frozen one unused exception; routing (58 rule violations and 4 shorts on M2, M4, M5), lvs (8 shorts) and electrical (3 slew pins, 13 ports without a buffer) FAIL; SIGNOFF FAIL (``eco_clip.rst``, ``excerpts/bfn_engine_eco.txt``)
     - +10.1
     - 0
     - +4.3
     - 0
     - 62
     - 
     - 
   * - bfn_engine
     - release 1.1 ECO, fourth run, clone of ``e01c922`` with copies of the working tree's base and synthesis (07:33 to 08:44 UTC): three dead gates kept beside clock-coupled nets, 70 cells removed, 649 nets routed in two routes; after the route, at SS against the base's budgets, all 511 port registers within 0.21 ps of the base; stopped in its repair stage (``eco_clip.rst``)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - bfn_engine
     - release 1.1 ECO, fifth run, ``make signoff`` in the working tree at ``0e78f12`` on the same base copy (10:00 to 12:14 UTC): held nets crossing new cells given to the router (10), the router's check after each route, ports' new loads behind their buffers; tile SIGNOFF PASS (27 checks); the change's route failed its bound of four routes (checks: 29, 13 and 10 new markers, 15, 8 and 4 held nets given back); stopped after the engine checks started the route again (``eco_clip.rst``)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - bfn_engine
     - release 1.1 ECO, sixth run, working tree at ``cb96c59`` (``make`` from 12:45 UTC) and ``7e7b5bc`` (rounds 7 and 8 by hand): the route in rounds on the last result, 652 nets in the first route and 15, 29, 6, 2, 2, 46 and 47 in the next; new markers in the checks 22, 8, 5, 5, 5, 6 and 5, 4 or 5 of them within one routed net; the eighth check passes but for 5 markers within one routed net, left to sign-off; then all 511 port registers within 0.20 ps at SS; repair (``make`` from 14:38 UTC) 120 cells added, 23 slew misses left, 235 nets routed in three routes whose last check passes but for 1 marker within one net; 9 swaps to setup +8.1 ps at SS and hold +6.2 ps at FF in the stage's view, no slew miss; final database written, own checks and sign-off not run (``eco_clip.rst``, ``excerpts/bfn_engine_eco_rounds.txt``)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - bfn_engine
     - release 1.1 ECO, sixth run's result checked (working tree, 15:25 to 16:03 UTC on 2026-12-27): sign-off 29 checks pass, ``routing`` fails on 3 end-of-line keep-outs between two nets that the change routed, ``record`` on the wire length; the ECO's checks fail on 4 feed-port figures worse by 0.05 to 0.07 ps, traced to the reference register's clock moving (``eco_clip.rst``, ``excerpts/bfn_engine_eco_sixth_checks.txt``)
     - +7.7
     -
     - +4.7
     -
     - 3
     -
     -
   * - bfn_engine
     - release 1.1 ECO, seventh run, working tree at ``f20ffd3`` (``make`` 15:56 to 18:17 UTC, router at 8 threads): change route in five routes (652, 15, 43, 47, 52 nets; new markers 40, 28, 28, 13, the last all within one net), repair 119 cells added, its route in four routes; feed-port round 5 swaps; then ``scripts/run_signoff.sh`` at ``b75e193`` 18:17 to 19:15 UTC, all ten steps pass, engine SIGNOFF PASS 30 checks, tile SIGNOFF PASS 27 checks, ECO checks pass (port registers within 0.67 ps at SS); release bars PASS (tile 28, engine 31 checks); ``make handoff`` (``eco_clip.rst``, ``excerpts/eco_seventh/``)
     - +7.7
     - 0
     - +4.8
     -
     - 0
     -
     - 4,048.5
   * - all
     - release 1.1 ``make signoff`` from an empty build folder in a fresh clone of ``4d8e0a4`` (15:25 UTC), pulled forward to ``8f510ba``, ``cc99e4c`` and ``f20ffd3`` between 15:55 and 16:06 UTC while its tile was routed (ECO scripts and checks only, no file that the base's step reads): the base, tile and engine of release 1.0.1, built 15:25 to 18:09 UTC, byte for byte the working tree's base; stopped at 18:09 UTC when its ECO began, since its ECO and sign-off, about three more hours, could not end in the time left
     -
     -
     -
     -
     -
     -
     -
   * - all
     - CI (``.ci/run``) on fresh clones with an empty HOME: ``3c6992f`` beside an ECO route, pass, 11 min 25 s; ``edef1a8`` beside a sign-off DRC run, pass, 11 min 49 s; ``0e78f12`` beside an ECO route, pass, 12 min 22 s; ``f20ffd3`` beside an ECO route and a clean base build, pass, 10 min 33 s; ``cc58d55`` beside two sign-off runs, pass, 6 min 47 s; ``462c3ce``, pass, 6 min 17 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bfn_tile
     - release 1.1, first ``make signoff``: fresh clone of ``00de5a5`` from an empty build folder, 02:20 UTC on 2026-12-28; tile to GDS and views 02:20 to 02:49 UTC, database, DEF, netlist, GDS, LEF and Liberty views byte for byte release 1.0.1's; SIGNOFF PASS, 26 checks (the lock not found from the clone's folder) (``reset_entry.rst``)
     - +19.4
     - 0
     - +9.8
     - 0
     - 0
     - 19,947
     - 2,379.6
   * - bfn_engine
     - release 1.1, first ``make signoff``, pulled forward to ``d815e5d`` at 02:49 UTC: global route 0 overflow, -16.1 ps (TNS -157.0); detailed route 0 markers in 28 min; ECO before repair -31.2 ps, hold -5.6 ps at FF, then repair and whole reroute; swaps: +8.8 ps at SS, hold -8.1 ps at FF; sign-off 04:15 to 04:42 UTC SIGNOFF FAIL: hold -8.1 ps at FF into an SRAM pin, a 322.6 ps slew, clock-pin slew 60.3 ps at TT, 81 shift-mode setup misses of ``scan_en`` across the clocks, an unlisted shift-mode crossing; flat timing failed on the same hold; 7 of 10 steps (``reset_entry.rst``, ``excerpts/release_1.1/bfn_engine_signoff_first.txt``)
     - +10.9
     - 0
     - -8.1
     - 0
     - 0
     - 25,537
     - 4,033.4
   * - bfn_engine
     - release 1.1, second ``make signoff`` in the same clone, pulled forward to ``b61c823``, 05:15 to 06:15 UTC, unchanged stages kept from the first run: clock slew on the swap stage's wires at TT 60.3 ps, the column-2 driver to SLVT 59.2 ps; fix stage one HB1xp67 at the SRAM pin (hold -8.1 to +11.7 ps before extraction), one register to SLVT for slew, two nets routed again, 0 markers, 25 min; final +8.8 ps at SS, +0.9 ps hold at FF; engine SIGNOFF PASS 29 checks (setup +11.4 ps), tile SIGNOFF PASS 27 checks; all ten steps pass; release bars PASS (tile 28, engine 30 checks); ``make handoff`` (``reset_entry.rst``, ``excerpts/release_1.1/``)
     - +11.4
     - 0
     - +0.9
     - 0
     - 0
     - 25,538
     - 4,033.5
   * - all
     - CI (``.ci/run``) on fresh clones with an empty HOME: ``ac8b63c``, pass, 6 min 8 s; ``b61c823`` beside a ``make signoff``, pass, 8 min 12 s; ``84a777b``, pass, 5 min 28 s
     -
     -
     -
     -
     -
     -
     -

Records
-------

* ``tile_trial_synthesis.rst``: the choice of ``TILE_BEAMS``.
* ``tile_outline.rst``: the tile's minimum input delays and its outline derived from the measured routed area.
* ``engine_area.rst``: the top's cell count cut from 30,164 to 20,141.
* ``engine_clock_tree.rst``: the top's clock tree rebuilt, with the trials of the tree builder's settings.
* ``hand_off_views.rst``: what the Liberty views of both levels left out (on-chip variation and slew on their input constraints, the tile pins' slew limits), their rewrite and its effect on one engine.
* ``engine_routing.rst``: the top's global route with its congestion map, and its detailed routes: where their violations lay and what changed for the next.
* ``determinism.rst``: why clean builds of one commit differed, the fixes, and the two clean builds of release 1.0.1 compared file by file.
* ``eco_clip.rst``: the clip register's ECO on the release 1.0.1 layout: the patch, its proof, the change stage's runs and the route in rounds (its scripts run at ``8c4e765``).
* ``reset_entry.rst``: release 1.1's core reset repair and constraint repairs, their tests, and its two ``make signoff`` runs.
* ``excerpts/``: short report excerpts of the tile's stages and sign-off run, and of the top's tree, routes, ECO, swaps and final timing.
