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
