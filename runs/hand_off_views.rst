Liberty views of the hardened levels
====================================

What the views left out
-----------------------

The engine's flow and its sign-off run time each tile on the tile's Liberty view, and the chip times the engine on the engine's. Both views are written by OpenSTA's ``write_timing_model``. On the working build of the fourth full pass (ECO at commit ``0dd9336``), the check of the tile views against the flat record (``make handoff-timing``) read the engine on the tile views up to 52.2 ps optimistic on setup at SS and 22.6 ps on hold (``excerpts/view_timing_working_build_raw.txt``). Probes of the tile's final database and of its SS view found three faults in the inputs of the view:

* Each setup and hold constraint was one figure, written without the SDC's 5% on-chip variation. With every input driven by an ideal 20 ps ramp, an input delay of 0 and the derates, the view read each input's setup slack 9.8 to 42.6 ps larger than the routed tile, and its hold slack -2.1 to +10.2 ps larger.
* The figure did not change with the input's slew, while the tile's first cell slows with it: at 320 ps the view read setup up to 86.9 ps too large.
* The inputs had no slew limit. The engine's repair and its sign-off therefore saw no limit at the tile pins, while the first cell inside has the kit's 320 ps. Timed with a limit on each pin, the engine had 349 tile inputs over it at SS, the worst ``u_tile_r1_c0/weight_in[3]`` at 578.5 ps (``excerpts/tile_pin_slew_working_build.txt``): the weight buses leave the spine through one ``BUFx3`` for four tiles of a row. The flat timing check reads slack only and did not show these.

The engine's own views have the first two faults. Timed the same way on the working build, its input constraints read 15.4 to 137.0 ps optimistic on setup at SS and 10.1 to 97.8 ps at FF.

What changed
------------

``scripts/view_margin.tcl`` times each constrained input of a level twice under the same boundary conditions, in the routed database with its parasitics and in the written view alone in a wrapper, at input transitions of 5 to 320 ps. ``scripts/view_margin.py`` writes each constraint as a table over the input's transition that gives the level's own figure at each, and the rewritten view is timed again and must match within 0.5 ps (it matched within 0.01 ps at every input and transition, both levels, both corners). The tile's inputs also get ``max_transition``: 320 ps less what the tile's wire adds behind the pin, 305.4 to 319.9 ps. The tile's flow writes its views this way (commit ``89b587c``), so the engine's placement, tree, global route, ECO and sign-off all hold the limits; ``make handoff`` writes the engine's views this way (commit ``fd8ba8e``), without slew limits, for the reason in the integration notes.

With the rewritten tile view, ``repair_design`` at the working build's placement found 557 tile pins over their limits and left none, with 273 buffers on 253 nets (``excerpts/tile_pin_slew_working_build.txt``).

Before and after, on one engine
-------------------------------

The working build's engine, timed on the tile's views as written and as rewritten; the engine's netlist, parasitics, SDC and flat record are the same in both (``excerpts/view_timing_working_build_raw.txt`` and ``excerpts/view_timing_working_build_margined.txt``). Difference is the slack on the views less the flat slack, in ps; the shift mode reads the same as the functional one.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Group
     - Written view
     - Rewritten view
   * - SS setup
     - boundary
     - +36.2
     - -7.2
   * - SS setup
     - partial sums
     - +41.8
     - -0.1
   * - SS setup
     - operands
     - +52.2
     - -21.4
   * - SS setup
     - scaling
     - +8.5
     - +8.5
   * - SS hold
     - boundary
     - +8.7
     - +4.0
   * - SS hold
     - partial sums
     - +22.6
     - +14.1
   * - SS hold
     - operands
     - -5.2
     - +6.6
   * - SS hold
     - scaling
     - +10.2
     - +10.2
   * - FF setup
     - boundary
     - +27.2
     - -1.2
   * - FF setup
     - partial sums
     - +23.5
     - -0.0
   * - FF setup
     - operands
     - +59.0
     - -2.8
   * - FF setup
     - scaling
     - +3.8
     - +3.8
   * - FF hold
     - boundary
     - +4.9
     - +4.9
   * - FF hold
     - partial sums
     - +11.8
     - +6.6
   * - FF hold
     - operands
     - -2.4
     - +2.1
   * - FF hold
     - scaling
     - +4.9
     - +4.9

What is left:

* The operand paths at SS read 21.4 ps pessimistic: their tile pins had slews of up to 578 ps on this build, beyond the tables' 320 ps, where OpenSTA extrapolates. A build made with the rewritten views keeps them under the limits.
* The paths out of a tile (scaling, and the partial sums' hold) are unchanged: each output still has one clock-to-output figure, from the late path, and the tile's clock pin is taken with an ideal edge. Liberty has one figure an arc for both early and late analysis, so the early path cannot be written beside the late one.

On the first build made with them
---------------------------------

The one-piece ``make signoff`` at ``89b587c`` built the engine on the rewritten tile views (``engine_routing.rst``, fifth full pass), and was resumed from the swap stage at ``0bab580`` to write its hand-off (``make handoff``, ``make handoff-timing``):

* Slew at the tile pins at SS, with the views' limits: no pin over, the highest tile input at 232.9 ps (``u_tile_r0_c3/weight_in[36]``), against 578.5 ps on the fourth pass's engine. Sign-off's electrical check passed in the clean run.
* The engine's hand-off views: input constraints moved by +9.8 to +99.1 ps on setup and -35.5 to +17.5 ps on hold at FF, and matched the routed engine within 0.01 ps after the rewrite.
* The engine on the tile views against the flat run (``doc/view_timing.csv``): every setup group at FF and the boundary and partial-sum setup at SS within 3 ps. Four groups still differ by more than 5 ps: hold on the partial sums (+14.1 ps at SS, +6.5 ps at FF) and into the scaling units (+10.3 ps at SS), which are paths out of a tile, and the operand registers at SS (setup -10.5 ps, hold +6.5 ps), whose pins are driven over long wires whose waveform is not the ramp that the tables were made with. ``make handoff-timing`` therefore still fails, and the item stays in ``signoff/pending``.
