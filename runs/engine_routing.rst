Engine top: global and detailed route
=====================================

Global route of the engine on M2 to M7 (M8 and M9 carry the supply mesh alone), with a layer adjustment of 0.25, after the rebuilt clock tree (``make engine-grt``).

Global route
------------

No layer overflows, before or after repair and its incremental route. M7 serves only the drops to the tile pins and the wires across the tiles.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1149804        149333           12.99%             0 /  0 /  0
   M3             1463140        167122           11.42%             0 /  0 /  0
   M4             1113818        195262           17.53%             0 /  0 /  0
   M5             1256229        140839           11.21%             0 /  0 /  0
   M6              977055        174870           17.90%             0 /  0 /  0
   M7              970014         12671            1.31%             0 /  0 /  0
   Total          6930060        840097           12.12%             0 /  0 /  0

.. image:: img/bfn_engine_congestion.png
   :alt: Global-route congestion of the engine: use of each routing cell, macros grey

The congestion map (``make engine-congestion-image``) shows the load where the plan puts it: along the spine between the two tile rows, heaviest beside the weight store and the input corner turn in the middle, where the 512-bit read bus turns towards both rows, and along the upper tiles' south edges, where their beam and weight pins are. Cells reach full use there, and nowhere overflow. Antenna repair found no net and no pin over the kit's ratio.

Timing on the global routes after repair: -39.2 ps setup at SS (the eight feeder-link clock gate enables, see the clock tree record) and -37.6 ps hold at FF, with 26,158 cells.

Detailed route
--------------

First route, on the first tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route of the engine (``make engine-route`` at commit 6225da3, eight threads) left 16,708 violations after its first iteration, which took 64 minutes and 7.7 CPU hours, and 13,114 about a third of the way through the second, when it was stopped. The tile had 3,805 after its first iteration (7 minutes on four threads, 26 CPU minutes) and routed clean after five.

A run of the first iteration alone on the same global-route database (14 threads, 47 minutes, 8.0 CPU hours, the same 16,708 violations) wrote the violation list. Its types and layers: end-of-line keep-out on M2 3,981, M2 rechecks 1,918, M3 spacing 1,670, M2 shorts 1,282, M3 rechecks 1,215, and the rest under 900 each; 559 of them touch the supply grid, none the M7 straps. Where they lie, in 20 um squares:

.. list-table::
   :header-rows: 1

   * - area
     - violations
     - what is there
   * - x 260 to 300, y 80 to 160 um
     - 7,385
     - the 20 um channel between the weight store's SRAMs, whose pins face it from both sides
   * - x 400 to 438, y 60 to 140 um
     - 2,496
     - the east strip: the feeder-link output registers and their multiplexers
   * - x 320 to 360, y 120 to 160 um
     - 2,262
     - the band over the output corner turn's SRAMs: the peak registers

The nets most often named are the channel registers' gated clocks and their tree (3,743 of the named sources). The channel's cells filled 93 to 97% of each 5 um square there (the engine's free area as a whole: 18%), and 703 of its cells were BUFx16f clock buffers: the tree builder gave each of the 384 clock gates of the channel and peak registers, which clock four or five registers each, a root and two leaf BUFx16f, 1,152 buffers in all, and the scan paths between these registers, stitched by location across gates, then took 665 of the 1,083 hold buffers in the channel.

Changes for the second tree and route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A clock gate with eight registers or fewer drives them itself: the buffers under it are taken out after the tree is built, and the early groups are padded as before (``make engine-cts``).
- Hold repair may use the kit's HB delay cells, which the platform bars with every ``*xp*`` cell.
- The global route keeps more of M2 and M3 free for pin access: adjustments of 0.6 on M2, 0.45 on M3, 0.3 on M4 and 0.2 above, in place of a flat 0.25.
- The router runs on twelve threads.

