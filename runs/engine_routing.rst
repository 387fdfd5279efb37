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

The first detailed route of the engine (``make engine-route``, eight threads) left 16,708 violations after its first iteration, which took 67 minutes, and 13,114 about halfway through the second. The tile, at 20,000 cells, had 263 after its first iteration, in 4 minutes, and routed clean in 24. The engine's count grew evenly as the router went across the die, not only at the macros, and global routing used 12% of the resources, so the cause is not congestion. A second run, with the violation list requested after every iteration, gave exactly the same count after its first iteration (16,708, again after about 70 minutes), but had written no list when the work stopped, so the violation types are not known. The engine therefore has no routed database, GDS, hand-off views or whole sign-off run yet.

Candidates to examine first, each from the differences between the two levels: the M7 straps (0.544 um at 21.6 um) and the M6 to M7 vias with their wider cut pitch, which only the engine has in its cell area; the pins of the tiles and SRAMs; and the double-spaced rule that the tree builder puts on the clock trunk, which spans the whole engine.
