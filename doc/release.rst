Release 1.1
===========

Release 1.1 adds the clip register ``CLIP`` at ``0x001C`` and reads ID ``0x42464E02`` (interface specification, "Register map"). It repairs the entry into a core reset, so that no transfer completes on the edge at which the core domain takes its reset and every core register takes it on one edge, and keeps the page of a weight write-back from its read. The shift-mode SDCs clock every register, and ``fabric_rst_n`` has the AHB-Lite budget of 1.0 ns (``doc/integration.rst``, Release 1.1; ``runs/reset_entry.rst``). Both levels are laid out from their sources.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - ``b61c823``: the design, its constraints and flow as built and signed off. Later commits add the records of the run and these notes, and the ``engine-fix`` target; among the build's inputs they change nothing
   * - RTL freeze
     - commit ``fb18ad3`` (first frozen at ``035da03``); ID reads ``0x42464E02``
   * - Layout
     - the tile's database, DEF, netlist, GDS, LEF and Liberty views are release 1.0.1's byte for byte; the engine's layout is new, from the same floorplan and flow with a stage for the last misses after the swaps
   * - First ``make signoff``
     - fresh clone of ``00de5a5`` from an empty build folder, pulled forward to ``d815e5d`` at 02:49 UTC, 02:20 to 04:42 UTC on 2026-12-28: the tile passed, and the engine missed sign-off on five items, each mended in ``b61c823`` (``runs/reset_entry.rst``, ``runs/excerpts/release_1.1/bfn_engine_signoff_first.txt``)
   * - Sign-off run
     - ``make signoff`` again in the same clone, pulled forward to ``b61c823``, 05:15 to 06:15 UTC: the stages whose inputs had not changed were kept from the first run; all ten steps pass; tile SIGNOFF PASS (27 checks), engine SIGNOFF PASS (29 checks); at the engine setup +11.4 ps at SS, hold +0.9 ps at FF, port registers within 34.6 ps of the mean, clock-pin slew 59.2 ps at TT, 161.5 mW and 1.72% of IR drop; flat timing, the register clock check and every other own check pass (``runs/excerpts/release_1.1/``). No run from an empty build folder has gone through to the end at ``b61c823``
   * - Release bars
     - ``signoff run --release`` on the same files: tile SIGNOFF PASS (28 checks, 05:36 to 05:50 UTC); engine SIGNOFF PASS (30 checks, 05:51 to 06:35 UTC) (``runs/excerpts/release_1.1/bfn_tile_release.txt``, ``bfn_engine_release.txt``)
   * - Hand-off views
     - ``make handoff`` on the same build, 06:17 to 06:22 UTC: both levels' views in ``build/handoff/``, the engine's Liberty views rewritten and checked within 0.00 ps at 875 inputs at each corner; the pin order tables came out unchanged and the clock latency table new (``doc/clock_latency.csv``); ``make check-clocks-handoff`` found every clock pin of both levels clocked in both modes under the hand-off SDCs; ``make handoff-timing`` was not run

Known weaknesses of 1.1
-----------------------

* The sign-off of release 1.1 rests on a ``make signoff`` that reused the unchanged stages of an earlier run in the same clone, not on one run from an empty build folder.
* Hold at FF is +0.9 ps on the ``feed_tready`` paths into the port registers of port 2, where setup leaves no room for a delay cell.
* The column-2 free clock net's driver is at its largest size and at SLVT, 59.2 ps at TT against the limit of 60 ps.
* The engine bench cannot show the order in which the ports and the rest of the core domain take a reset; ``make unit-tests`` holds it at the synchronizer. RTL simulation has no setup window, so a fall of ``core_rst_n`` within an edge's window is not simulated.
* The engine timed on the tile's views still differs from the flat run by more than 5 ps in the groups of release 1.0 (``signoff/pending``); the flat run is the check that counts across the tile boundaries.

Release 1.0.1
=============

Release 1.0.1 is release 1.0's design and RTL built so that two clean builds of one commit give the same databases, DEF, GDS and SPEF byte for byte, with a slew limit on every input of the engine's Liberty views. 

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - ``f1a37a3`` on the branch ``release-1.0.1`` (from ``e56ac77`` and ``aa86e48``), merged into the main line without change
   * - RTL
     - that of release 1.0 (frozen at ``9ee04ea``); ID reads ``0x42464E01``
   * - Changes from 1.0
     - the engine's synthesis buffers its assign statements in a fixed order; both levels stream their GDS without time stamps; the SPEF carries the commit's time; the clock tree stage orders the port registers by name; the engine's Liberty views carry a slew limit on each input (``runs/determinism.rst``, ``doc/integration.rst``)
   * - Builds compared
     - two fresh clones of ``f1a37a3`` at paths of different length, each built in one piece from an empty build folder, 21:54 UTC on 2026-12-26 to 01:34 UTC on 2026-12-27: all 45 stage outputs of both levels the same byte for byte, final database, DEF, netlist, SPEF and GDS among them (``runs/determinism.rst``, ``runs/excerpts/builds_1.0.1.txt``)
   * - Sign-off run
     - ``make signoff`` in one piece in the first clone, 21:54 UTC to 02:30 UTC: all nine steps pass; tile SIGNOFF PASS (27 checks), engine SIGNOFF PASS (29 checks); at the engine setup +0.07 ps at SS (``feed_tready[3]`` into its port register; +3.4 ps in the flow's own timing and in the flat run), hold +5.2 ps at FF, port registers within 28.9 ps of the mean at SS, clock-pin slew 48.8 ps at TT with none of 5,495 pins over, 161.5 mW and 1.72% of IR drop; the tile's figures are release 1.0's; flat timing and every own check pass (``runs/excerpts/release_1.0.1/``)
   * - Release bars
     - ``signoff run --release`` on the same files: tile SIGNOFF PASS (28 checks, 01:15 to 01:46 UTC); engine SIGNOFF PASS (30 checks, 02:32 to 03:07 UTC) (``runs/excerpts/release_1.0.1/bfn_tile_release.txt``, ``bfn_engine_release.txt``)
   * - Hand-off views
     - ``make handoff`` on the same build: 02:25 to 02:34 UTC, both levels' views in ``build/handoff/``, the engine's Liberty views rewritten and checked within 0.00 ps at 875 inputs at each corner; the pin order tables came out unchanged and the clock latency table new (``doc/clock_latency.csv``); ``make handoff-timing`` was not run
   * - Layout
     - not release 1.0's: the tile's final database is byte for byte release 1.0's, while the engine's layout differs from the tree stage on (the port registers' clock buffers are numbered by name), and its ECO reroutes the whole engine as 1.0's did

Known weaknesses of 1.0.1
-------------------------

* The five AHB write-data pins with the longest wires inside need a ``BUFx4`` to meet the engine's new input slew limits at SS, while the engine is signed off with a ``BUFx2`` on every input (``doc/integration.rst``).
* The engine timed on the tile's views still differs from the flat run by more than 5 ps in the groups of release 1.0 (``signoff/pending``); the flat run is the check that counts across the tile boundaries.
* The engine's ECO stage takes the wires off every net and routes the whole engine again (``runs/eco_clip.rst``): it repeats, but it does not keep the routed wires of the nets that it did not change.

Release 1.0
===========

Release 1.0 is cut from the databases of the one-piece ``make signoff`` at commit ``590c158``, which gave SIGNOFF PASS at both levels, with the hand-off views that ``make handoff`` wrote from them and the release bars run on the same files.

Status
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - ``590c158``: the design, its constraints and flow as built and signed off. Later commits add the records of that run and these notes; among the build's inputs they change only a comment block in ``flow/bfn_engine/clock_slew.tcl`` (its figures corrected), so a rebuild at a later commit redoes the engine from that stage with the same commands
   * - RTL freeze
     - commit ``9ee04ea`` (first frozen at ``035da03``)
   * - Sign-off run
     - ``make signoff`` in one piece from an empty build folder in a fresh clone at ``590c158``, 08:59 to 12:17 UTC on 2026-12-26 (3 h 18 min): all nine steps pass; tile SIGNOFF PASS (27 checks), engine SIGNOFF PASS (29 checks); setup +3.3 ps at SS and hold +5.1 ps at FF at the engine, +19.4 ps and +9.8 ps at the tile; flat timing and every own check pass (``runs/excerpts/own_checks.txt``)
   * - Release bars
     - ``signoff run --release`` on the same files: tile SIGNOFF PASS (28 checks, 12:17 to 12:45 UTC); engine SIGNOFF PASS (30 checks, 12:17 to 13:03 UTC) (``runs/excerpts/bfn_tile_release.txt``, ``bfn_engine_release.txt``)
   * - Hand-off views
     - ``make handoff`` on the same build, 12:18 UTC: GDS, LEF, Liberty at SS and FF (each written in a session with its corner alone and its input constraints rewritten from the level's own timing, checked within 0.5 ps), netlists, SPEF and stand-alone SDC for ``func`` and ``shift``, for both levels, in ``build/handoff/``; the generated tables of ``doc/integration.rst`` (pin order, clock latency, timing on the tile's views) come from it
   * - Integration notes
     - ``doc/integration.rst``

Open items
----------

* The engine timed on the tile's views differs from the flat run by more than 5 ps on the paths out of a tile and into the operand registers (``make handoff-timing`` on the release build; ``signoff/pending``, ``doc/integration.rst``, ``runs/hand_off_views.rst``). Three attempts are recorded; the flat run, which meets every boundary group by 13.5 ps or more, is the check that counts there.

Earlier runs
------------

* ``make signoff`` in a fresh clone at ``0bab580``: tile SIGNOFF PASS; engine SIGNOFF FAIL on one register clock pin at 61.6 ps at TT against 60, which the clock slew stage of ``590c158`` answers (``runs/engine_routing.rst``).
* ``make signoff`` in a fresh clone at ``89b587c``: tile SIGNOFF PASS; engine SIGNOFF FAIL (slack 0.06 ps short on one endpoint), which the swap stage's 3 ps margin (``0bab580``) answers.
* The fourth pass's working build had SIGNOFF PASS at both levels from databases that no one-piece run made; its views were written before the views' rewrite and are superseded.

Known weaknesses
----------------

* The engine's setup margin on the ``feed_tready`` decode into the feeder-link ports is a few picoseconds at most, and the decode meets only with SLVT cells from the swap stage and the delay cells that hold repair leaves there.
* The clock slew stage's bound, 54 ps at TT against the limit of 60, was set from one observation of what the ECO's reroute moves (3.4 ps). It resizes drivers and moves none: the release build's worst register clock pin, 52.5 ps at TT, is on a leaf ``BUFx16f`` some 25 um from its nine registers, where the wire sets the slew and a larger size would not lower it.
* The engine's databases from two clean clones of the same commit differ byte for byte. The causes were found after the release: the order of the synthesised pass-through buffers and of the clock tree's port-register buffers followed the memory layout of the process, which the clone's path moves, and the GDS and SPEF carry the time of writing (``runs/determinism.rst``; fixed in release 1.0.1). The tile's final database is the same in every clean run.
* The ECO session times the cells that it adds with no wire on their nets. It lifts the hold cells that it added where setup has less than 80 ps, a margin set from one observed cell.
* Sign-off reads the swap stage's last endpoint up to 0.26 ps worse than the stage's own session, which loads both corners; the 3 ps margin was set from two runs.
* The Liberty views give each output one clock-to-output delay, from the late path, and take an ideal clock edge at the tile's pin, so the paths out of a tile read up to 14.1 ps optimistic on hold at SS against the flat run (release build). The flat timing is the check that counts across the tile boundaries.
* The engine's views carry no slew limit on their inputs; the engine is signed off with a ``BUFx2`` driving each input (integration notes). Release 1.0.1 adds the limits.
* The feeder-link port registers arrive up to 32.4 ps from the mean at SS in the release build (``feed_port[6]``'s ``out_q[20]``, early), beyond the 30 ps on which the plan bases those ports' budget; sign-off's limit is 50 ps, and the port paths meet their budgets with the arrival as built (setup +3.3 ps at worst).
* The port budgets' input delays count from a reference pin, which earns no common-path credit, so the ``feed_tready`` paths carry about 46 ps of on-chip variation at SS.
* The SRAMs are the kit's fakeram abstracts with one typical timing view and no transistor layout, so every figure through them is an estimate, and LVS sees them as black boxes. The engine counts each SRAM at its Liberty power plus the specification's figure for the macro, which may count the macros twice; the static drop is then on the safe side.
* The row weight buses, the tile's hold buffers and the saturation of ``FRAMING_ERRORS`` are not simulated on their own.
