Core reset entry and constraint repairs (release 1.1)
=====================================================

Release 1.1 was first made as a functional ECO on the release 1.0.1 layout (``eco_clip.rst``). Four faults then changed the RTL and the constraints, so the engine is laid out anew from its sources and the ECO is no longer part of the build. Its scripts (``mk/eco.mk`` and ``flow/bfn_engine/eco_*``) stay in the tree and run at commit ``8c4e765``.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Repair
   * - A transfer completed on the edge at which the core domain took its reset
     - ``bfn_reset_sync`` cleared its release flops asynchronously, so ``core_reset`` was 1 before the next edge and every core register reset on it, while ``beam_tready`` (``ready_q``) and ``feed_tvalid`` (``out_valid_q``) were registers that fell only on that edge.
     - Both edges of ``core_rst_n`` pass a two-flop synchronizer and the assertion one more flop, so the domain takes the reset on the fourth edge after the fall. The two port handshake registers take the synchronizer's output, one edge earlier.
   * - A reset near an edge could write page 0's merged word into the live page 1
     - The reset net spans the whole domain, so an asynchronous assertion near an edge reached some registers before it and others after it. The weight store's write-back took its page from ACTIVE_PAGE live, which the sequencer had already reset.
     - Every core register takes the synchronized reset on one edge, and the weight store keeps the page from the read (``capture_page_q``, ``finish_page_q``).
   * - Registers behind clock gates were unclocked in shift mode
     - The shift SDCs held ``scan_en`` at 1, and OpenSTA passes no rising edge through an ICG whose SE is held at 1.
     - The tile's shift SDC leaves ``scan_en`` free. The engine's holds SE at 1 on its scan flops and at 0 on its clock gates, since its ``scan_en`` reaches both clock domains (see below).
   * - ``fabric_rst_n`` had 500 ps outside instead of the AHB-Lite 1.0 ns
     - The SDC gave it the budget of the other reset and test ports.
     - 1.0 ns outside, and the port is registered in the fabric domain (``fabric_reset_n_q``) ahead of the core side's synchronizer, whose crossing path has one core period.

Tests, before and after
-----------------------

Each test was run on the RTL of ``8c4e765`` with the new tests and on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - Before the repair
     - After
   * - Bench ``+test=reset_entry`` (``core_rst_n`` falls 300 ps after an edge with beats offered on every port)
     - ``beats offered: beam_tready 0 before edge 2 after the fall``
     - pass; all eight ports hand over on the first edge and none on the fourth
   * - Bench quiet window in every reset run (ports at 0 from the third edge, no handshake on the fourth)
     - the bench of release 1.0.1 passed, since it held the ports to the first edge
     - pass, 12 of 12 runs
   * - ``make unit-tests``, weight store with the reset reaching the page one edge before the store
     - ``the word of page 1 at the access address changed``
     - pass at TILE_BEAMS 8 and 6, 10 cases each
   * - ``make unit-tests``, reset synchronizer at 400 random phases
     - does not compile (no early output); the old synchronizer with the output added fails on ``reset_out changed between clock edges``
     - pass
   * - ``make check-clocks-synth`` with ``scan_en`` held at 1 in shift mode
     - 612 of 620 clock pins of the tile and 4,916 of 5,962 of the engine unclocked
     - none unclocked

The engine bench holds at most 12 runs, so ``reset_entry`` took the place of the first of its two mixed runs. With the repaired RTL the engine bench covers 100% of lines (567) and branches (240), and catches 30 of 30 data mutants and 18 of 20 control mutants. The two control mutants that survive are both in ``bfn_reset_sync`` (the test-mode select inverted in ``reset_out``, and ``rst_n_sync`` stuck at 0 in the ``reset_q`` term, so that ``reset_out`` rises with ``port_reset_out``), which no port can show in a functional run; ``make unit-tests`` catches both. The four-state check now starts at the edge at which the domain takes its reset, since the ports are unknown until the synchronizer has taken the reset.

What the tests leave out
------------------------

* RTL simulation has no setup window, so the case in which the fall reaches the synchronizer within an edge's window (the fifth edge) is not simulated.
* A beam beat taken on the domain's reset edge and one taken on the three edges before it are both dropped with their block, so the bench sees the order of the two resets only through ``beam_tready``; the unit test of the synchronizer holds the edge counts.
* Only the weight store is simulated with a split reset. With the synchronized reset no register of the core domain takes it on another edge, and that is not simulated for the other state that a core reset keeps.
* A pulse on ``core_rst_n`` of about one cycle, below the 32-cycle minimum, resets the port handshake registers without the domain, which then withdraws ``feed_tvalid`` while the data path runs on.

The first make signoff
----------------------

The first ``make signoff`` of the repaired design ran in a fresh clone of ``00de5a5`` from an empty build folder, 02:20 to 04:42 UTC on 2026-12-28. The clone was pulled forward to ``d815e5d`` at 02:49 UTC, as the tile's sign-off began, to take the bench brought to the new reset entry; no file that a build stage reads changed but comment lines of the two shift SDCs. The tile's database, DEF, netlist, GDS, LEF and Liberty views came out byte for byte those of release 1.0.1 (SHA-256 against ``excerpts/builds_1.0.1.txt``), and the tile passed sign-off. The engine built in 86 minutes: 0 overflow and -16.1 ps at SS after global route (the PEAK merge paths of ``u_channel_regs``), 0 markers after a 28-minute detailed route, -31.2 ps before the ECO's repair and +8.8 ps at SS after the swaps.

Seven of ten steps passed. The engine's sign-off failed on five items, and the floorplan check's failing case could not run (``excerpts/release_1.1/bfn_engine_signoff_first.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off's line
     - Cause
     - Fix
   * - ``hold/func/FF: -0.008125 ns``, ``u_scale_r1.scaled_4_q[3]`` to ``u_corner_out.macro_slot[3].u_sram.u_macro/wd_in[27]``
     - The SRAM pin needs 50 ps of hold. The ECO repaired hold on the extracted wires of the first route and then routed the whole engine again, which moved this path by 10.7 ps. The swap stage could only make the inverter on the path RVT (-10.7 to -8.1 ps).
     - A stage on the routed database (``flow/bfn_engine/fix.tcl``, 14_fix) puts a delay cell in front of each endpoint still short of hold where setup has 100 ps to spare, and routes only its two nets again.
   * - ``slew/func/SS: _27799_/A 0.3226 ns (at most 0.32)``
     - The net of ``u_ahb_slave.addr_q[12]`` runs to a scan input far away. The swap stage swapped the cell that owns the pin, whose input slew it cannot change, and not the driver.
     - The fix stage swaps the driver of each pin over its limit, here the register, to the faster cell of its size.
   * - ``slew/func/TT: 60.298 ps (at most 60), u_spine.tag_q[12]$_DFF_P_/CLK``
     - The BUFx16f of the column-2 free clock net was already at its largest size, at 59.6 ps on the first route's wires, and the ECO's reroute added 0.7 ps.
     - The clock slew stage measures the swap stage's wires at TT as well (bound 57 ps), and a driver that no larger size brings under it takes the same size at SLVT, which keeps its wires.
   * - ``setup/shift/SS: -4.419 ns``, ``scan_en`` to ``u_cdc_regbus.fabric_wdata_q[6]/SE``, 81 endpoints
     - With ``scan_en`` free, its 4 ns budget against the core clock reached the fabric domain's SE pins through the crossing bound of one core period. A false path there leaves the crossing without a bound, which sign-off's ``constrained`` check refuses.
     - The engine's shift SDC holds SE at 1 on its scan flops and at 0 on its clock gates, which pass the clock on the same arc.
   * - ``unlisted/shift``: ``u_cdc_regbus.fabric_reset_n_q`` to ``u_core_regs.state_q[3]``
     - In test mode the core side's crossing reset bypasses its synchronizer and takes the registered fabric reset.
     - A ``[[crossing]]`` entry for shift mode, scheme ``other``, with its reason.
   * - Step ``engine-checks``: ``can't read "::env(NEGATIVE_DB)"``
     - ``engine.mk`` went back to release 1.0.1's rules, which do not give the damaged floorplan's script the database that it now reads.
     - ``engine.mk`` passes it.

Flat timing failed on the same hold path at FF in both modes. On a copy of that run's build, the fix stage took 25 minutes at twelve threads (one HB1xp67, hold +11.7 ps at the SRAM pin, the register swapped for slew at 286.1 ps, the clock driver at 59.2 ps, 0 router markers, two nets routed again), and the final extraction gave +8.8 ps of setup at SS and +0.9 ps of hold at FF with no slew miss. Sign-off's ``crossings``, ``constrained``, ``exceptions`` and ``sdc`` checks passed there with the new shift SDC.

The second make signoff
-----------------------

The same clone was pulled forward to ``b61c823`` and ran ``make signoff`` again, 05:15 to 06:15 UTC. Every stage whose inputs had not changed in content was kept from the first run: the whole tile, and the engine up to its swap stage (``stamp: 12_eco.stamp unchanged``; the clock slew stage of the first route ran again with its changed script and wrote the same list). The engine's new clock slew stage, the fix stage, the final database, both levels' views and images, both sign-off runs and every own check ran. This is not a run from an empty build folder. The fix stage routed the same two nets with the same markers at each iteration as on the copy (313, 312, 312, 1, 1, 0), in 25 minutes. Its database, and the final database, DEF and netlist after it, came out byte for byte those of the run on the copy of the first run's build (SHA-256 ``4110a4305d1d788f`` for ``14_fix.odb`` and ``final.odb``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run
     - Second run
   * - Engine sign-off
     - FAIL, 25 checks passed
     - PASS, 29 checks
   * - Setup at SS (``func``, ``shift``)
     - +10.9 ps, -4,419 ps
     - +11.4 ps, +641.2 ps
   * - Hold at FF
     - -8.1 ps
     - +0.9 ps
   * - Clock-pin slew at TT
     - 60.3 ps
     - 59.2 ps
   * - Slew misses
     - 1 (322.6 ps)
     - 0
   * - Power, IR drop
     - 161.47 mW, 1.72%
     - 161.47 mW, 1.72%
   * - Wire length
     - 477,488 um
     - 477,510 um
   * - Steps of ``make signoff`` passed
     - 7 of 10
     - 10 of 10

The tile passed sign-off with 27 checks, since the lock was found this time. The release bars passed for the tile (28 checks, 05:36 to 05:50 UTC) and for the engine (30 checks, 05:51 to 06:35 UTC) (``excerpts/release_1.1/bfn_tile_release.txt``, ``bfn_engine_release.txt``), and ``make handoff`` wrote the views of both levels from the same build (06:17 to 06:22 UTC): the engine's Liberty views matched its timing within 0.00 ps at 875 inputs at each corner, the pin order of both levels came out unchanged, and ``make check-clocks-handoff`` found every clock pin of both levels clocked in both modes under the hand-off SDCs.
