Release 1.0
===========

Release 1.0 hands the chip team the views of both levels from the working build of the fourth full pass. The design is not signed off in one piece: the last one-piece ``make signoff`` from an empty build folder in a fresh clone (commit ``f6588b8``) gave the tile SIGNOFF PASS and the engine SIGNOFF FAIL on setup slack alone, and the ECO change that mends that miss (commit ``0dd9336``) was run over the working build, where the engine's whole sign-off run reads SIGNOFF PASS. A one-piece ``make signoff`` at ``0dd9336`` has not been run.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - the commit that adds these notes; the engine's databases were built by the flow at commit ``f6588b8`` up to detailed routing and at ``0dd9336`` from the ECO on; the tile's by the flow of the third pass, unchanged since
   * - RTL freeze
     - commit ``9ee04ea`` (first frozen at ``035da03``)
   * - One-piece sign-off
     - ``make signoff`` in a fresh clone at ``f6588b8``, 20:29 UTC on 2026-12-25 to 00:15 UTC on 2026-12-26: tile SIGNOFF PASS (27 checks); engine SIGNOFF FAIL (28 passed; slack failed, -14.9 ps setup at SS on ``feed_tready[7]`` into ``credit_q[0]``); own checks pass but the flat timing (-14.7 ps on the same path)
   * - Tile sign-off
     - SIGNOFF PASS, 27 checks, within that ``make signoff``; release bars SIGNOFF PASS, 28 checks, on the same tile files (``--release``, 00:52 to about 01:15 UTC on 2026-12-26)
   * - Engine sign-off
     - SIGNOFF PASS, 29 checks, on the working build at ``0dd9336`` (``signoff run signoff/bfn_engine.toml --record``, 00:19 to 00:51 UTC on 2026-12-26); release bars SIGNOFF PASS, 30 checks, on the same files (``--release``, 00:52 to 01:22 UTC)
   * - Hand-off views
     - ``make handoff`` in ``build/handoff/`` from the working build: GDS, LEF, Liberty at SS and FF, netlists, SPEF and stand-alone SDC for ``func`` and ``shift``, for both levels
   * - Integration notes
     - ``doc/integration.rst``

Open items
----------

* A one-piece ``make signoff`` from an empty build folder at ``0dd9336`` or later. The working build and the clean clone were not the same database (their global routes read -35.9 and -31.7 ps after trees with the same figures, and the databases differ already before the tree, for a cause not analysed), so the working build's pass does not show that a clean run passes.
* The tile's Liberty views are optimistic against the flat run (``make handoff-timing`` fails; see below and ``signoff/pending``).

Known weaknesses
----------------

* The engine meets setup at SS by 0.2 ps, on the ``feed_tready`` decode into the feeder-link ports' ``credit_q`` registers. The decode meets only with SLVT cells and with the delay cells that hold repair leaves on it: HB4xp67 cells from the tree stage's repair and HB2xp67 pads from the ECO, whose setup room the ECO checks at twice the hold shortfall plus 10 ps, not at the pad's own delay on routed wires.
* The ECO session times the cells that it adds with no wire on their nets. It now lifts the hold cells that it added where setup has less than 80 ps, a margin set from one observed cell (an HB4xp67 that took 146 ps at SS once routed, about twice what the session had counted).
* The tile's Liberty views read the paths across the tile boundary up to 59 ps more optimistic than the flat timing, since ``write_timing_model`` carries no on-chip variation on its checks, one clock-to-output delay per output and an ideal clock edge (the diagnosis is in the integration notes). The engine's own sign-off times the boundary on these views; the flat timing, which meets every boundary group by 15.1 ps or more, is the check that counts there.
* The port budgets' input delays count from a reference pin, which earns no common-path credit, so the ``feed_tready`` paths carry about 46 ps of on-chip variation at SS.
* The SRAMs are the kit's fakeram abstracts with one typical timing view and no transistor layout, so every figure through them is an estimate, and LVS sees them as black boxes. The engine counts each SRAM at its Liberty power plus the specification's figure for the macro, which may count the macros twice; the static drop is then on the safe side.
* The row weight buses, the tile's hold buffers and the saturation of ``FRAMING_ERRORS`` are not simulated on their own.
