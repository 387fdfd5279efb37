Release 1.0
===========

Release 1.0 is to be cut from the databases of a one-piece ``make signoff`` that gives SIGNOFF PASS at both levels, with its hand-off views and release bars. No such run exists yet, so release 1.0 is not cut. These notes say where it stands.

Status
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL freeze
     - commit ``9ee04ea`` (first frozen at ``035da03``)
   * - Last one-piece sign-off
     - ``make signoff`` in a fresh clone at ``0bab580``, 05:21 to 08:32 UTC on 2026-12-26: tile SIGNOFF PASS (27 checks) and its release bars SIGNOFF PASS (28 checks); engine SIGNOFF FAIL (28 passed; clocks failed on one register clock pin, 61.6 ps at TT against 60); setup +3.6 ps, hold +5.0 ps; every own check passes
   * - The run before it
     - ``make signoff`` in a fresh clone at ``89b587c``, 02:09 to 05:23 UTC: tile SIGNOFF PASS; engine SIGNOFF FAIL (slack failed by 0.06 ps on one endpoint), which the swap stage's 3 ps margin (``0bab580``) answers
   * - Resumed run
     - the same databases resumed from the swap stage at ``0bab580``: engine SIGNOFF PASS (30 checks, setup +2.8 ps at SS, hold +5.8 ps at FF, 05:42 to 06:15 UTC); flat timing passes; the hand-off written from them is in ``doc/integration.rst``. It is not a one-piece run, so nothing is released from it
   * - Earlier hand-off
     - the fourth pass's working build (ECO at ``0dd9336``) had SIGNOFF PASS at both levels and their release bars, from databases that no one-piece run made; its views were written before the views' rewrite and are superseded
   * - Hand-off views
     - ``make handoff`` writes them into ``build/handoff/`` from the final databases: GDS, LEF, Liberty at SS and FF (rewritten from each level's own timing), netlists, SPEF and stand-alone SDC for ``func`` and ``shift``, for both levels
   * - Integration notes
     - ``doc/integration.rst``

Open items
----------

* SIGNOFF PASS at both levels from one ``make signoff`` in a fresh clone, then ``make handoff`` and ``signoff run --release`` on both levels from its databases. The last run missed one register's clock-pin slew at TT by 1.6 ps after the ECO's reroute (``signoff/pending``, ``runs/engine_routing.rst``).
* The engine timed on the tile's views still differs from the flat run by more than 5 ps on the paths out of a tile (``make handoff-timing``; ``signoff/pending``, ``runs/hand_off_views.rst``).

Known weaknesses
----------------

* The engine's setup margin on the ``feed_tready`` decode into the feeder-link ports is a few picoseconds at most, and the decode meets only with SLVT cells from the swap stage and the delay cells that hold repair leaves there.
* The ECO session times the cells that it adds with no wire on their nets. It lifts the hold cells that it added where setup has less than 80 ps, a margin set from one observed cell.
* Sign-off reads the swap stage's last endpoint up to 0.26 ps worse than the stage's own session, which loads both corners; the 3 ps margin was set from two runs.
* The Liberty views give each output one clock-to-output delay, from the late path, and take an ideal clock edge at the tile's pin, so the paths out of a tile read up to about 14 ps optimistic on hold at SS against the flat run (fourth pass's engine). The flat timing is the check that counts across the tile boundaries.
* The engine's views carry no slew limit on their inputs; the engine is signed off with a ``BUFx2`` driving each input (integration notes).
* The port budgets' input delays count from a reference pin, which earns no common-path credit, so the ``feed_tready`` paths carry about 46 ps of on-chip variation at SS.
* The SRAMs are the kit's fakeram abstracts with one typical timing view and no transistor layout, so every figure through them is an estimate, and LVS sees them as black boxes. The engine counts each SRAM at its Liberty power plus the specification's figure for the macro, which may count the macros twice; the static drop is then on the safe side.
* The row weight buses, the tile's hold buffers and the saturation of ``FRAMING_ERRORS`` are not simulated on their own.
