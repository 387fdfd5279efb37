Tile power on the sustained workload
====================================

The power check of each level simulates the bench's workload run (``+test=workload``) with the level's final netlist in place of its RTL, counts the toggles and high time of every pin itself (no VCD or SAIF is written), and hands that activity to OpenSTA with the extracted parasitics at the typical corner. The tile has no bench of its own. It is tested where it stands in the engine bench, all eight copies as netlists, and its power is that of ``dut.u_tile_r0_c0`` (``bench.instance`` in ``designs/bfn_tile.json``). The engine counts each tile at the power of the tile's own sign-off run and each SRAM at its Liberty power plus the specification's figure for that macro.

Activity is counted over the whole run unless the configuration gives a ``[power]`` window. The runs below were made before ``signoff/bfn_tile.toml`` and ``signoff/bfn_engine.toml`` gave one; both now count over the window of the measured frames that the bench prints as ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``, so the sign-off figures are the window columns.

You can repeat the tile's figures on its final database with::

   signoff run signoff/bfn_tile.toml --only power,ir --out DIR
   tclsh scripts/tile_power.tcl DIR

The script prints the toggle rate of each tile port group (toggles per bit per cycle) from the activity that the power check annotated, and the power of the check's clock, register and combinational groups split into internal, switching and leakage power. It fails when the activity, the group list or the instance table of the run is missing. The window figures come from the same configuration with ``[power]`` ``from_ns = "workload_from_ns"`` and ``to_ns = "workload_to_ns"`` added.

Cause
-----

Live traffic streams beams without pause. Its beam samples and weights are random-like, about 0.5 toggles per bit per cycle on the data bits. The row weight bus carries four new words in every eight-cycle slot, which gives 0.25 on ``weight_in``, and ``weight_load`` pulses once a slot (0.25). A new weight set is written into the shadow page at the register rate while the beams stream. Its 4,096 weights and 128 shifts take about 100 us to write, or about 200 blocks.

The old workload run loaded its set over AHB with the array idle (93.2 us), streamed ten blocks (about 5 us) and read the peaks. The power check averaged all 104.9 us, so the tile pins saw 5% of the streaming activity:

.. code-block:: text

   PASS  power        3 of 3 items passed, 285 s
   figures: power_mw=0.55712

   pin           bits     mean      min      max    high
   beam_in        128   0.0234   0.0159   0.0305   0.061
   weight_in      128   0.0127   0.0094   0.0144   0.395

The values themselves are close to live traffic. Within the streaming window (94,848 to 98,880 ns) the beams toggle at 0.43 and the weights at 0.19, and the tile takes 7.54 mW, 13.5 times the signed-off 0.557 mW. The window also holds the pipeline's drain, in which the tile is idle for 12% of the cycles. Two of the case's twelve blocks are corner blocks (mostly one value on every beam), and the even feeds of its weight set are corner feeds (ties, saturation, zero and extreme weights) whose four column words are often equal. Computed from the case files over whole blocks, these give 0.48 on ``beam_in`` and 0.22 to 0.23 on ``weight_in``. Both are kept, because the bench's rounding and saturation checks need them.

Fix
---

The workload run now streams the case's twelve blocks in turn, back to back, while the bench writes the same set again into the other page at the register rate. It swaps to that page, streams two more blocks and drains. Every output is still predicted from the generated cases, because both pages hold the one set. The frame figure is measured over the whole stream and still reads 64 cycles with register writes running beside it.

.. code-block:: text

   [93199 ns] workload: streaming blocks back to back, every port ready one cycle in eight
   [94884 ns] workload: writing the set to the shadow page while the blocks stream
   [195971 ns] workload: set 0 written to page 0 (4212 writes)
   [196756 ns] workload: 205 blocks sent
   FIGURE frame_cycles 64
   FIGURE workload_from_ns 94848
   FIGURE workload_to_ns 198720

The first load still takes 93 us with the array idle, because the pages hold no known weights after power-up. The whole run therefore streams for about half its length. The bench window (94,848 to 198,720 ns) now covers about 104 us of live-like traffic, so the power figure matches live traffic only once the configurations set the window.

Results
-------

Toggle rates at the tile pins, in toggles per bit per cycle (``dut.u_tile_r0_c0``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Live traffic
     - Before, whole run
     - Before, window
     - After, whole run
     - After, window
   * - ``beam_in`` (128)
     - 0.5
     - 0.023
     - 0.428
     - 0.249
     - 0.483
   * - ``weight_in`` (128)
     - 0.25
     - 0.013
     - 0.194
     - 0.118
     - 0.228
   * - ``weight_load``
     - 0.25
     - 0.012
     - 0.219
     - 0.128
     - 0.249
   * - ``psum_out`` (44)
     -
     - 0.023
     - 0.420
     - 0.243
     - 0.472

Tile power at TT in uW, by the power check's groups. The runs are ``power_before`` and ``power_after`` (the repository's configuration, whole run) and ``window_before`` and ``window_after`` (with the window), all on the final database of the tile's last whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Group
     - Before, whole run
     - Before, window
     - After, whole run
     - After, window
   * - Clock network (119 cells)
     - 134.8
     - 602.8
     - 396.9
     - 668.4
   * - Registers (615)
     - 69.2
     - 1,069.4
     - 643.7
     - 1,201.5
   * - Combinational logic
     - 353.1
     - 5,870.5
     - 3,409.8
     - 6,599.6
   * - Internal
     - 316.6
     - 4,204.0
     - 2,491.3
     - 4,717.3
   * - Switching
     - 205.2
     - 3,313.9
     - 1,930.9
     - 3,727.6
   * - Leakage
     - 35.4
     - 24.7
     - 28.2
     - 24.7
   * - Total
     - 557.1
     - 7,542.6
     - 4,450.4
     - 8,469.5
   * - Static IR drop (limit 1%)
     - 0.109%
     - 0.273%
     - 0.163%
     - 0.308%

Within the window after the fix, the clock network takes 396.7 uW internal and 271.3 uW switching, the registers 926.8 and 273.1 uW, and the combinational logic 3,393.8 and 3,183.2 uW. The worst drop lies at the product stage's clock buffer ``clkbuf_1_1__f_product_clk`` (57.5, 40.8 um) on both rails.

The tile's database was rebuilt after these runs. On the rebuilt database the final bench (run ``power_final``) gives the same pin toggle rates to four places and 4.39 mW over the whole run (clock network 408.7 uW, registers 637.9 uW, combinational logic 3,345.4 uW), with a worst drop of 0.156% on VSS.

Engine
------

The engine's power check was run with the new bench on the engine's final database, over the whole run (``engine_after``) and over the window (``engine_window_after``). Neither run can count the tiles at the new figures. The first counts them at the 0.557 mW of the tile's last whole run, and the second, whose configuration has another name, finds no tile run and counts nothing. The tile rows of the two right-hand columns therefore take the tile runs above, eight times, and their totals are estimates.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Signed off
     - After, whole run
     - After, window
   * - Engine's own cells
     - 5.09
     - 10.98
     - 17.00
   * - SRAMs, Liberty power
     - 33.85
     - 33.97
     - 34.10
   * - SRAMs, specification's figures
     - 44.00
     - 44.00
     - 44.00
   * - Eight tiles
     - 4.46
     - 35.60
     - 67.76
   * - Total
     - 87.39
     - 124.6
     - 162.9

The check itself printed 93.40 mW (whole run) and 95.09 mW (window). The engine's static drop (already over its 2% share on both rails) was measured at 87.39 mW and was not run again, so it is understated too.

Bench run time
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Workload, RTL (simulated time, CPU time)
     - 105 us, 5.0 s
     - 205 us, 12.4 s
   * - All twelve runs, RTL (``rtl_simulation_s``)
     - 20.2 s
     - 28.4 s
   * - Workload with activity counting (power check, wall time)
     - 17 s
     - 166 s
   * - Tile power check (wall time)
     - 285 s
     - 671 s

The machine was shared with other flows throughout (load 6 to 9 on 15 cores). A later bench run on the same sources took 33.0 s over all runs, against the bench's budget of 40 s, so you should watch this figure in CI. Counting the activity of eight gate-level tiles through 100 us of full traffic is what slows the power check.

Not done
--------

- Neither configuration sets the ``[power]`` window yet, so the sign-off figure stays the whole-run average (4.39 mW for the rebuilt tile) until it does.
- The engine's window run read the tile's views while they were being rewritten, which can move the loads on the tile pins slightly.
- The tile's whole sign-off run, the engine's IR drop and the gate-level runs of the new workload were not repeated.
- Glitch power is left out, because the activity comes from a simulation without cell delays.
