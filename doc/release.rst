Release 1.0
===========

Release 1.0 hands the chip team the views of both levels from the third full pass. The tile is signed off. The engine is not: its whole sign-off run reads SIGNOFF OPEN, with 29 checks passing and one open, and its open items are below and in ``signoff/pending``. The hand-off therefore comes from the best routed database, and the views carry the open items with them.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - the commit that adds these notes; the flow that built the databases is at commit ``bb85ccf``
   * - RTL freeze
     - commit ``9ee04ea`` (first frozen at ``035da03``)
   * - Tile sign-off
     - SIGNOFF PASS, 27 checks (``signoff run signoff/bfn_tile.toml``, 16:10 to 16:31 UTC on 2026-12-25); release bars SIGNOFF PASS, 28 checks (``--release``, ended 17:37 UTC)
   * - Engine sign-off
     - SIGNOFF OPEN, 29 checks pass and ``clocks`` is open (``signoff run signoff/bfn_engine.toml``, 19:25 to 20:09 UTC on 2026-12-25); release bars SIGNOFF FAIL on ``clocks`` (``--release``, same files and times)
   * - Hand-off views
     - ``make handoff`` in ``build/handoff/``: GDS, LEF, Liberty at SS and FF, netlists, SPEF and stand-alone SDC for ``func`` and ``shift``, for both levels
   * - Integration notes
     - ``doc/integration.rst``

Open items
----------

* Engine clock-pin slew at the typical corner: 97.2 ps against 60 on 38 of 5,495 register clock pins, the worst behind the register interface's fabric-side request clock gate, which drives its 31 registers with no buffer below it. The tree stage does not list the gated nets of ``fabric_clk`` for the tree builder. The slew is on ``fabric_clk`` alone (500 MHz), and every setup, hold and pulse-width check passes with it.
* Flat timing: setup at SS misses by 4.5 ps on ``feed_tready[7]`` into ``credit_q[1]`` of feeder-link port 7, which the engine's own timing meets by 0.05 ps.
* The tile's Liberty views are optimistic against the flat run (see below).
* ``make signoff`` in one piece from an empty build folder in a fresh clone has not been run for this commit.

Known weaknesses
----------------

* The tile's Liberty views read the paths across the tile boundary up to 58 ps more optimistic than the flat timing, since ``write_timing_model`` carries no on-chip variation on its checks, one clock-to-output delay per output and an ideal clock edge (``make handoff-timing``; the diagnosis is in the integration notes). The engine's own sign-off times the boundary on these views; the flat timing, which meets every boundary group, is the check that counts there.
* The port budgets' input delays count from a reference pin, which earns no common-path credit, so the ``feed_tready`` paths carry about 46 ps of on-chip variation at SS. After the swaps they meet by 0.1 ps in the engine's own timing and miss by 4.5 ps in the flat timing.
* The ``feed_tready`` decode meets setup only with SLVT cells and delay cells that the ECO moved off the shared decode; the margin depends on where hold repair puts its cells.
* The SRAMs are the kit's fakeram abstracts with one typical timing view and no transistor layout, so every figure through them is an estimate, and LVS sees them as black boxes. The engine counts each SRAM at its Liberty power plus the specification's figure for the macro, which may count the macros twice; the static drop is then on the safe side.
* ``make signoff`` has not run in one piece from an empty build folder at this commit; its steps ran one by one on the working build.
* The row weight buses, the tile's hold buffers and the saturation of ``FRAMING_ERRORS`` are not simulated on their own.
