Engine top: global and detailed route
=====================================

Global route of the engine on M2 to M7 (M8 and M9 carry the supply mesh alone), after the rebuilt clock tree (``make engine-grt``), and the detailed routes that followed.

Global route
------------

The first global route, at commit 6225da3, took a layer adjustment of 0.25 on every layer. No layer overflows, before or after repair and its incremental route. M7 serves only the drops to the tile pins and the wires across the tiles.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1149804        149333           12.99%             0 /  0 /  0
   M3             1463140        167122           11.42%             0 /  0 /  0
   M4             1113818        195262           17.53%             0 /  0 /  0
   M5             1256229        140839           11.21%             0 /  0 /  0
   M6              977055        174870           17.90%             0 /  0 /  0
   M7              970014         12671            1.31%             0 /  0 /  0
   Total          6930060        840097           12.12%             0 /  0 /  0

The congestion map of that route showed the load along the spine between the two tile rows, heaviest beside the weight store and the input corner turn in the middle, where the 512-bit read bus turns towards both rows, and along the upper tiles' south edges, where their beam and weight pins are. Antenna repair found no net and no pin over the kit's ratio. Timing on its wires after repair: -39.2 ps setup at SS (the eight feeder-link clock gate enables, see the clock tree record) and -37.6 ps hold at FF, with 26,158 cells.

The current global route (the third tree below) keeps 0.6 of M2, 0.45 of M3, 0.3 of M4 and 0.2 of M5 to M7 free, and has no overflow either:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              566888         95757           16.89%             0 /  0 /  0
   M3              992190        131767           13.28%             0 /  0 /  0
   M4              992863        219693           22.13%             0 /  0 /  0
   M5             1266306        164888           13.02%             0 /  0 /  0
   M6             1118068        197305           17.65%             0 /  0 /  0
   M7             1111910         15163            1.36%             0 /  0 /  0
   Total          6048225        824573           13.63%             0 /  0 /  0

.. image:: img/bfn_engine_congestion.png
   :alt: Global-route congestion of the engine: use of each routing cell, macros grey

Its congestion map (``make engine-congestion-image``) reads against the smaller resources, so more cells show yellow; the hot cells (red) are the upper tiles' south edges, the channels of the weight store and input corner turn, and the band over the output corner turn. Antenna repair found no violation. Timing on its wires after repair: -73.9 ps setup at SS, on the scan input of the lower right tile, whose port is on the west edge 315 um away (timed in the functional mode through the tile's view), then the feeder-link clock gate enables; -42.0 ps hold at FF on the feeder-link ready inputs; 23,446 cells (``runs/excerpts/bfn_engine_10_grt.txt``).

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

Second route
~~~~~~~~~~~~

With these changes (commit bf168bd), the tree stage took 1,155 buffers out from under 385 gates and padded 131 gates with 206 BUFx2 stages; repair then needed 1,300 hold buffers, and the engine had 23,315 cells after the tree (``runs/excerpts/bfn_engine_9_cts.txt``). The channel's 5 um squares fell to 71 to 82% full. The global route had no overflow, M2 at 16.8% and M3 at 13.4% of their reduced resources (``runs/excerpts/bfn_engine_10_grt.txt``).

The detailed route, on twelve threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
     - CPU time
   * - 0
     - 11,551 (16,708 before)
     - 36 min
     - 6.0 h
   * - 1
     - 2,321
     - 61 min
     - 9.7 h
   * - 2
     - 2,036 at 60%, when it was stopped
     - 23 min so far
     -

After the second iteration half of the violations (1,167) still lay in the weight store's channel (x 260 to 300, y 80 to 160 um), 315 in the east strip and 392 over the output corner turn. 567 of the 2,321, and 440 of the 1,167 in the channel, involve a net from a small clock gate to its registers. Such a net had become a leaf net when its buffers were taken out, but it kept the double-spacing rule that the tree builder gives the root net of each tree, and as a clock net it is routed on M4 and above, so each of its four or five clock pins takes a via stack through the channel's crowded M2 and M3 under a wire that wants twice the spacing. The run was stopped in its third iteration, since at 2,000 violations and about 40 minutes an iteration it would not have finished in this session, and its cause was known.

Third tree and route
~~~~~~~~~~~~~~~~~~~~

The tree stage now also takes the double-spacing rule off each small gate's net. The tree and global route were rebuilt from it (commit ce2d01a; the tree's figures are those of the second, since the rule changes no placement), and the third detailed route, on twelve threads, left 7,876 violations after its first iteration, in 20 minutes and 3.1 CPU hours (second route: 11,551 in 36 minutes and 6.0 CPU hours). Most are on M2 (end-of-line keep-out 2,400, rechecks 1,640) and M3 (rechecks 1,037). The route then converged (``runs/excerpts/bfn_engine_11_route.txt``):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
     - CPU time
   * - 0
     - 7,876
     - 20 min
     - 3.1 h
   * - 1
     - 1,112
     - 24 min
     - 3.7 h
   * - 2
     - 956
     - 6 min
     - 0.9 h
   * - 3
     - 24
     - 3 min
     - 0.4 h
   * - 4 (guides)
     - 0
     - 0.3 min
     -

In all 56 minutes for the stage and 8.1 CPU hours for the router, 472,994 um of wire and 274,659 vias; the router's marker list is empty and the antenna check found no net and no pin over the kit's ratio.


ECO on the routed database
--------------------------

First ECO
~~~~~~~~~

The ECO stage read the routed database with its extraction: -34.2 ps setup at SS and -36.7 ps hold at FF, with 130 slew misses. It swapped the eight feeder-link clock gates to ICGx2_ASAP7_75t_L, each behind one BUFx2, repaired, put 16 HB2 cells in front of 14 hold endpoints that repair left, added 180 cells in all and took the wires off 4,888 nets: every net of a new, resized or moved cell. Its incremental detailed route left 3,572 violations after its first iteration (16.5 minutes) and 602 after its second, and stopped in its third with DRT-1231, a register's data pin (``u_spine.skew_stage[3].beams_q[33]``) without an access point, on a net that had kept its wires (commit a01bd9c).

Second ECO: a whole reroute on the guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The incremental route's first iteration had taken 16.5 minutes for a fifth of the nets, against 20 for the whole design: the router's time follows the die's area more than the count of nets. The stage now takes the wires off every signal net after the edits and routes the whole design again on the global route's guides, with the changed nets' guides updated; should the router still stop on a pin without access point, the stage takes that net's wires off and routes again, three times at most (commit 2951a24). The edits were the same as in the first ECO: against the routed database, 150 hold buffers (repair's summary line reports 2 inserted), 16 HB2 pads, the 8 clock-gate delay buffers, 4 wire buffers, one load-slew buffer and one clone, 180 cells in all, and no cell removed (a comparison of the two databases' instance names). The route converged without a stop (``make engine-eco``, ``runs/excerpts/bfn_engine_12_eco.txt``):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
     - CPU time
   * - 0
     - 8,158
     - 13.4 min
     - 2.3 h
   * - 1
     - 1,270
     - 14.6 min
     - 2.6 h
   * - 2
     - 888
     - 5.4 min
     - 0.7 h
   * - 3
     - 27
     - 2.7 min
     - 0.3 h
   * - 4 (guides)
     - 0
     - 0.3 min
     -

In all 36 minutes and 6.0 CPU hours for the router (the stage: 42 minutes), 473,357 um of wire and 275,911 vias, no router marker and no antenna violation. On the new extraction the engine had -30.7 ps setup at SS, -27.1 ps hold at FF, -4.5 ps hold at SS and 8 slew misses (``make engine-final`` at commit 0c3e3cb, ``build/bfn_engine/reports/final_timing.rpt``). Every miss but one (a peak register, -0.3 ps) lay on a path from a feeder-link ready input ``feed_tready[k]`` into the port logic of its port: 19 endpoints short of setup at SS and 28 short of hold at FF, several on the same input.

Threshold-voltage swaps
~~~~~~~~~~~~~~~~~~~~~~~

A cell of another threshold voltage has the same outline and pins, so a swap changes no wire. The stage ``13_swap`` (``flow/bfn_engine/vt_swap.tcl``, commit 5635532) reads the ECO's database and extraction, and for each endpoint short of setup at SS swaps the cells on its worst path to a faster voltage, longest delay first, and for each endpoint short of hold at FF or SS swaps cells (and last the endpoint's register) to a slower one; it keeps a swap only where the endpoint's slack rises and the worst slack of the other check through the cell and at the endpoint stays at or above zero, or no lower than before where it was already below. Clock-path cells, clock gates, macros and tiles are left as they were. A slew miss takes a faster cell of the same size where hold allows. It ran in 11 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO
     - after the swaps
   * - setup at SS, worst / total
     - -30.7 / -182.7 ps
     - -6.9 / -12.6 ps
   * - hold at FF, worst / total
     - -27.1 / -450.1 ps
     - -19.8 / -276.7 ps
   * - hold at SS, worst
     - -4.5 ps
     - +2.6 ps
   * - slew misses
     - 8
     - 0
   * - swaps
     -
     - 86 on paths, 8 for slew

Figures from ``make engine-final`` at commit 5635532 (``build/bfn_engine/logs/13_swap.log`` and ``final_report.log``). What is left is 4 setup endpoints at SS (down to -6.9 ps: one port register and three of the feeder-link clock gates' enables, -3.3, -2.0 and -0.4 ps) and 26 hold endpoints at FF (down to -19.8 ps), all on ``feed_tready`` paths. The swaps used up the window: each hold endpoint left now has 0.5 to 24 ps of setup slack at SS, and one register (``feed_port[2].credit_q[0]``) misses both.

Why the ready inputs have no window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold path runs from ``feed_tready[3]`` through an input buffer, a rebuffer, an OA211, a hold buffer and a NOR2 into ``feed_port[3].out_valid_q``: 78 ps at FF, where its register's clock arrives 88 ps after the reference register's at the same corner (437.5 late against 349.7 early), so that hold wants 105 ps with the 10 ps uncertainty and 7 ps hold time. At SS the same inputs reach other port registers through up to five levels with 650 ps of input delay, leaving about 250 ps. Three causes narrow the window:

* The port's input delay counts from a reference register's clock pin, and the launch through that pin and the capture at the port register get no common-path credit (0.0 ps of reconvergence pessimism in every such path), so the 5% derate acts on both whole clock paths: about 60 ps at SS and 40 ps at FF.
* Each ready input reaches several registers, through two to six cells on the worst paths reported, so the short path's hold padding lies on the long path's setup budget where they share cells; the ECO's hold pads sit at the endpoints, but the tree of shared cells stays.
* The kit's delay cells cost setup at SS at more than twice what they give hold at FF: with 0.6 fF of load an HB4 gave 29 ps at FF (``hold7260``) and 77 ps at SS (``hold7257``).

AXI4-Stream takes a beat in the cycle in which ``tvalid`` and ``tready`` are both high, so ``tready`` cannot be registered before the port uses it; what the RTL can do is prepare both outcomes and let ``tready`` only select between them, one multiplexer in front of each register and no clock-gate enable (today ``tready`` also reaches the output register's clock gate through ``out_load``). An estimate from the figures above says that this alone is not enough: at FF the hold endpoints' clocks arrive about 37 ps after the registers' mean (415 ps midway, against 378), so even a one-cell path needs about 85 ps of hold padding at FF, which the delay cells would turn into about 220 ps at SS, against about 250 ps of setup budget. The port registers also need their clock near the mean at FF. Both changes were made for the second full pass (below).

Other misses of the whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's whole run (``runs/excerpts/bfn_engine_signoff.txt``) leaves two more checks open besides slack:

* Clock-pin slew at TT: 133.2 ps against 60 at the worst of 424 pins. A probe on the final files (TT Liberty, final extraction) finds 373 of them behind the small clock gates that the tree stage leaves to drive four to eight registers alone, and 52 behind BUFx8 leaf buffers (up to 95 ps). On the worst gate (``u_channel_regs.shift_cell[162].u_gate.u_icg``, 13.5 fF of load) a trial swap in the probe gave 133.2 ps for the ICGx1 RVT in place, 113.4 for LVT, 101.4 for SLVT, 60.5 for ICGx2 LVT, 43.8 for ICGx3 LVT and 35.8 for ICGx4 LVT. A threshold-voltage swap is not enough, and the larger gates are wider (ICGx3 by 0.108 um), so they need a reroute. A second probe on the final files (SS and FF, final extraction, no repair) tried it: each of the 171 cells that drive register clock pins over 75 ps at SS (the trials gave TT at 0.63 to 0.69 of SS, so 75 ps at SS stands for about 52 at TT) took the next larger size until its pins met 75 ps: 164 ICGx1 RVT became ICGx2 LVT, 4 became ICGx3 LVT, and 3 BUFx8 became BUFx12f or BUFx16f. 33 pins stayed over 75 ps, and the gated registers, now clocked earlier, moved setup at SS from -6.9 to -27.0 ps (total -12.6 to -333.5 ps), hold at SS from +2.6 to -13.9 ps and the beam port register ``u_beam_in.beat_data_q[27]`` from 48.1 to 52.5 ps after the mean at SS, over the 50 ps port-skew limit. The stronger gates therefore belong in the clock tree stage, with the tree balanced to them, not in an ECO.
* Static IR drop: 3.15% on VDD and 2.43% on VSS against 2%, at the output corner turn's SRAM ``macro_slot[1]``. Each SRAM's supply pins are horizontal M4 bars across its 16.7 um width, which the grid meets only where the core's vertical M5 straps (0.12 um wide, a pair every 10.8 um) cross them, one or two a rail. A macro grid of denser M5 straps over the SRAMs needs a new grid and route.

Second full pass
----------------

The second pass rebuilt the engine from synthesis on the frozen RTL (commit 9ee04ea, with ``feed_tready`` only selecting between prepared next states in the feeder-link ports), with the SRAMs' own M5 straps (commit 258c474), the clock tree stage's driver sizing and port joins (commit e0e2466, ``runs/engine_clock_tree.rst``) and the ECO's hold pads on the hold path's own branch (commit 649c5ea). Stage by stage (``make engine-final``; excerpts in ``runs/excerpts/bfn_engine_{9_cts,10_grt,11_route,12_eco,final}.txt``, made by ``scripts/engine_excerpts.sh``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, worst / total
     - hold at FF, worst / total
     - notes
   * - clock tree and repair
     - +3.6 / 0 ps
     - -28.0 / -1,126 ps
     - 21 minutes; 1,618 hold buffers
   * - global route and repair
     - -70.1 / -3,716 ps
     - -26.9 / -462 ps
     - no overflow; the worst setup is the scan input of the lower right tile, timed in func mode through the tile's view, then ``feed_tready`` into feed port 0's output register, through a hold buffer that repair had put on the select's fanout net (a BUFx2 driving 30 loads, 174 ps of slew at SS)
   * - detailed route
     - 
     - 
     - 8,219 violations after the first iteration, 0 after the fifth; 54 minutes, 8.3 CPU hours on twelve threads; 475,804 um of wire, 288,233 vias, no antenna violation
   * - ECO: repair, hold pads, whole reroute
     - -47.8 / -2,547 ps before
     - -33.0 / -387 ps before
     - setup repair met all 94 endpoints on the estimate; repair placed no hold buffer; 43 HB2 cells on 42 endpoints, 25 of them on the hold path's branch ahead of the endpoint; 78 cells added; the reroute took seven iterations (8,194 to 0) and 48 minutes
   * - threshold-voltage swaps, final extraction
     - -8.8 / -8.8 ps (one endpoint)
     - -9.3 / -25.1 ps (four endpoints)
     - after the reroute setup read -41.0 ps and hold -15.8 ps; 30 swaps on paths and 4 for slew; hold at SS +16.4 ps; one slew miss left, ``place5290/Y`` at 321.6 ps against the kit's 320

Every endpoint left short is a ``feed_tready`` path into a feeder-link port's ungated registers: setup at SS on ``feed_port[4].credit_q[1]``, hold at FF on ``credit_q[1]`` of ports 1, 2 and 4 and ``skid_valid_q`` of port 2. Against the first pass (setup -6.6 ps on 4 endpoints, hold -18.8 ps on 25 at sign-off), the misses at FF halved and the endpoints fell from 29 to 5. Synthesis still decodes ``feed_tready`` into the credit counter through an XOR or XNOR ahead of the last gate, and the ports' ungated registers stay after the mean at FF: the port joins found no earlier tree net within reach at the east edge for most of them (16 of 21 joins undone in the tree stage).

The engine's whole sign-off run on these final files (within ``make signoff``, ``runs/excerpts/bfn_engine_signoff.txt``) passed 25 checks, among them DRC, LVS, routing, equivalence, gate-level simulation, crossings, power, macros and grid, and the clock-pin slew at TT that the first pass missed. Open: slack (setup -10.5 ps at SS on 4 endpoints, hold -9.1 ps at FF on 3 in both modes, all ``feed_tready`` paths); clocks, now on port skew at SS (61.4 ps against 50, 9 of 507 port registers, feed-port registers early: the port joins weigh both corners' errors alike, and the feed-port groups that they moved went early at SS); ir (2.49% on VDD at ``u_corner_out.macro_slot[0]`` and 2.05% on VSS at the core clock's delay buffers beside it; the worst VDD drop fell from 3.15% to 2.49% with the SRAMs' own straps, and what is left was not analysed); and electrical, one data pin (``place5290/Y``) 1.6 ps over the kit's 320 ps slew limit, which had no pending row in that run, so that it read FAIL. With the rows brought up to date, a second whole run on the same files read SIGNOFF OPEN: 26 checks pass, slack, clocks, ir and electrical open (``runs/excerpts/bfn_engine_signoff_open.txt``). Flat timing across both levels misses by -13.3 ps setup and -7.3 ps hold in func mode and -12.5 ps hold in shift mode (``runs/excerpts/flat_timing.txt``).

Static IR drop by layer
-----------------------

The engine's whole sign-off run on the second pass read a static drop of 2.49% on VDD, at the output corner turn's SRAM ``u_corner_out.macro_slot[0]``, and 2.05% on VSS, at the core clock's delay buffers beside it, against the specification's 2% for the top. Both nets are fed as in ``signoff/bfn_engine.toml``: three points along each M9 strap under a bump pad, each rail's bumps 50 um apart.

``scripts/ir_layers.tcl`` repeats that analysis and reports the drop of each layer, from M9 down to the SRAM pins (M4) and the cell rails (M1), over a window that is by default the east half of the spine between the tile rows. It takes the feed points from the sign-off configuration, the power of each instance from the sign-off run's ``power/instances.tsv``, the SRAM power of the limits, the tile's power from the tile's own run, and the kit's resistance per square and per cut as sign-off sets them (M8, M9 and V9, which the kit leaves at zero, get those of M7 and V8). The layer drops are read from OpenROAD's IR drop heat map, which is filled only with the GUI running, so you run the script with an offscreen GUI from the project's root:

.. code-block:: text

   IR_POWER=build/signoff/bfn_engine/power/instances.tsv \
   IR_BLOCK_REPORT=build/signoff/bfn_tile/report.json \
   QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/ir_layers.tcl

.. list-table::
   :header-rows: 1

   * - setting
     - default
   * - ``IR_DB``
     - ``build/bfn_engine/final.odb``
   * - ``IR_POWER``
     - ``build/signoff/bfn_engine/power/instances.tsv``
   * - ``IR_BLOCK_REPORT``
     - ``build/signoff/bfn_tile/report.json``
   * - ``IR_CONFIG``, ``IR_LIMITS``
     - ``signoff/bfn_engine.toml``, ``signoff/bfn_engine.limits.toml``
   * - ``IR_WINDOW``
     - x0 y0 x1 y1 in um, the spine's east half
   * - ``IR_OUT``
     - ``build/bfn_engine/ir_layers``, the heat maps of each net and layer
   * - ``IR_NETS``, ``IR_SUPPLY``, ``IR_THREADS``
     - ``VDD VSS``, 0.7 V (the typical corner, as in sign-off), 4

A missing input stops it with status 1:

.. code-block:: text

   [ERROR GUI-0070] ir_layers: FAIL instance power build/signoff/bfn_engine_nothere/power/instances.tsv is missing
   Error: ir_layers.tcl, 32 ir_layers: FAIL run with the GUI offscreen: QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/ir_layers.tcl

On the second pass's final database and that run's power the script reads the same worst drops as sign-off, 2.49% and 2.05%. Each layer's worst drop in the spine's east half:

.. code-block:: text

   Percentage drop  : 2.49 %   (VDD)
   Percentage drop  : 2.05 %   (VSS)
   ir_layers: VDD worst spot 17.45 mV (2.49 %) at 318.5, 87.5 um
   ir_layers: VDD   layer      window worst, mV                 at um  at spot
   ir_layers: VDD   M9                     6.42          243.5, 102.5     3.71  (+3.71)
   ir_layers: VDD   M8                     6.56          349.5, 102.5     3.72  (+0.01)
   ir_layers: VDD   M7                     8.90          349.5, 109.5        -
   ir_layers: VDD   M6                    16.41           318.5, 99.5    16.03  (+12.31)
   ir_layers: VDD   M5                    17.45          318.5, 127.5    17.43  (+1.40)
   ir_layers: VDD   M4                    17.45           318.5, 87.5    17.45  (+0.02)
   ir_layers: VDD   M1                    15.62          274.5, 144.5     5.56  (-11.89)
   ir_layers: VSS worst spot 14.38 mV (2.05 %) at 310.5, 131.5 um
   ir_layers: VSS   layer      window worst, mV                 at um  at spot
   ir_layers: VSS   M9                     6.54          370.5, 102.5     2.86  (+2.86)
   ir_layers: VSS   M8                     6.62          369.5, 110.5     2.91  (+0.05)
   ir_layers: VSS   M7                     7.55          370.5, 109.5     3.65  (+0.74)
   ir_layers: VSS   M6                    11.96          318.5, 120.5     5.27  (+1.62)
   ir_layers: VSS   M5                    12.85          318.5, 127.5    12.59  (+7.32)
   ir_layers: VSS   M4                    12.86           318.5, 90.5    12.61  (+0.02)
   ir_layers: VSS   M1                    14.38          310.5, 131.5    14.38  (+1.77)

The last column is the layer's worst within 5.4 um of the net's worst spot, with its step from the layer above. Where the spot lies beside an SRAM, that square takes in the SRAM's own M5 straps too.

Where the drop is lost
~~~~~~~~~~~~~~~~~~~~~~

The grid over the spine's east half, as the script counts it for VDD (VSS is alike):

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - via cuts to the layer below
   * - M9
     - 1.6 um every 10.8 um, north-south
     - 39,200 to M8
   * - M8
     - 1.6 um every 10.8 um, east-west
     - 16,170 to M7
   * - M7
     - 0.544 um every 21.6 um, north-south
     - 2,856 to M6
   * - M6
     - 0.288 um every 10.8 um, east-west
     - 792 to M5
   * - M5
     - 0.12 um every 10.8 um over the cells, every 2.7 um over the SRAMs
     - 10,772 to M4, the SRAM bars and the cells' via stacks

Three parts of the path lose most of the drop:

* The M8 and M9 mesh from the bumps: about 6.5 mV (0.9%) at the worst points between bumps, on both nets. The bump pads' feed points sit on the M9 straps as they are, so M9 keeps its width and positions.
* M6 at the output corner turn: the SRAM current runs along the 0.288 um M6 straps (1.3 ohm a micron) up to 11 um to the nearest M7 strap. On VDD the drop rises from about 8.6 mV on M7 to 16.4 mV on M6 over ``macro_slot[0]``. Below M6 the SRAM's own M5 straps and its M4 bars add only 1.0 mV.
* The rails of the cells between M5 straps 10.8 um apart: in the weight store's pin channel (274, 144 um) the cells' M1 stood 7 to 8.7 mV below M5, and the VSS spot at (310.5, 131.5 um) is the west end of a row piece that starts at 309.5 um beside the weight store's SRAM, where six BUFx16f delay buffers and three clock buffers draw their current over about 5 um of rail from the nearest VSS stack (x = 314.6 um), 8 mV in all.

Change to the grid
~~~~~~~~~~~~~~~~~~

``flow/bfn_engine/pdn.tcl`` now runs M7 at 10.8 um instead of 21.6 um, and the core's M5 straps at 5.4 um instead of 10.8 um. Neither M6 nor M8 and M9 change, and the cut pitches between M6 and M7 (0.078 um) and between M8 and M9 (0.114 um) stay the ones that passed DRC at sign-off. The grid is found by query as before, so the smaller tile of the next build changes nothing in the script.

The new straps take routing tracks as follows, counted on a scratch database with the new grid across the lower strip (y = 62 um), with the kit's wide-wire spacing of 0.072 um:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks under supply straps, before
     - after
     - use
   * - M7
     - 484 of 6,844 (7.1%)
     - 902 (13.2%)
     - another 6% of M7, so an 81 um tile column of the next build keeps about 1,100 of its 1,269 tracks for its 390 drops. M7 carried 1.3% of the global route's demand
   * - M6
     - 
     - no change
     - the new vias sit inside the existing M6 straps, so the spine keeps its 1,453 M6 tracks at every cut
   * - M5
     - 410 of 9,126 (4.5%)
     - 770 (8.4%)
     - drops to the tile pins, about 390 a column against about 1,550 of an 81 um column's 1,692 tracks
   * - M4
     - 
     - no change
     - the added via stacks land on the same rails as the others, so no M4 track that was free is taken

Trial
~~~~~

Each grid was built on a scratch copy of the final database: ``pdngen -ripup``, then the grid commands of ``pdn.tcl`` and ``pdngen``, and the same analysis with the same sources and power. Rebuilt this way, the present grid gave the same via counts and the same 2.49% and 2.05%, so the rebuild stands for the flow's own. The signal wires of the copy were left as they were, and the solver sees only the supply nets.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - output corner turn SRAM, VDD / VSS
   * - present: M7 every 21.6 um, M5 every 10.8 um
     - 2.49% (17.45 mV) at ``macro_slot[0]``
     - 2.05% (14.38 mV) at the delay buffers
     - 2.49% / 1.84%
   * - M7 every 10.8 um
     - 1.98% at the weight store's pin channel
     - 1.82% at the delay buffers
     - 1.43% / 1.31%
   * - M7 every 10.8 um, M5 every 5.4 um (``pdn.tcl``)
     - **1.66%** (11.61 mV) at the delay buffers
     - **1.75%** (12.27 mV) at the delay buffers
     - 1.43% / 1.31%
   * - as above, M5 every 2.7 um
     - 1.40% at ``macro_slot[1]``
     - 1.29% at ``macro_slot[2]``
     - 1.40% / 1.29%
   * - M5 every 5.4 um, SRAM grid halo 2.7 um with its straps on the rails
     - 5.35% at the delay buffers
     - 
     - 

With the new grid the analysis of the trial reads:

.. code-block:: text

   Percentage drop  : 1.66 %   (VDD)
   Percentage drop  : 1.75 %   (VSS)
   ir_layers: VDD worst spot 11.61 mV (1.66 %) at 309.5, 131.5 um
   ir_layers: VDD   layer      window worst, mV                 at um  at spot
   ir_layers: VDD   M9                     6.05          253.5, 102.5     3.45  (+3.45)
   ir_layers: VDD   M8                     6.15          252.5, 102.5     3.30  (-0.16)
   ir_layers: VDD   M7                     6.94           241.5, 99.5     4.32  (+1.03)
   ir_layers: VDD   M6                     8.91          344.5, 109.5     5.76  (+1.44)
   ir_layers: VDD   M5                     9.99          344.5, 127.5     9.11  (+3.35)
   ir_layers: VDD   M4                     9.99           344.5, 87.5     9.15  (+0.04)
   ir_layers: VDD   M1                    11.61          309.5, 131.5    11.61  (+2.47)
   ir_layers: VSS worst spot 12.27 mV (1.75 %) at 310.5, 131.5 um
   ir_layers: VSS   layer      window worst, mV                 at um  at spot
   ir_layers: VSS   M9                     5.46          370.5, 102.5     2.77  (+2.77)
   ir_layers: VSS   M8                     5.52          369.5, 110.5     2.85  (+0.08)
   ir_layers: VSS   M7                     6.11          370.5, 109.5     2.73  (-0.12)
   ir_layers: VSS   M6                     7.79          374.5, 109.5     3.37  (+0.65)
   ir_layers: VSS   M5                     9.17          371.5, 128.5     7.93  (+4.56)
   ir_layers: VSS   M4                     9.17           371.5, 86.5     7.95  (+0.03)
   ir_layers: VSS   M1                    12.27          310.5, 131.5    12.27  (+4.32)

Both nets are under the 2% with 0.34 and 0.25 points to spare, and the output corner turn's SRAMs are at 1.43% and 1.31%. What is left at the worst spot on both nets is the row piece under the clustered delay buffers. The next clock tree is not meant to need them. If a new cluster lands at the end of a row piece, M5 every 2.7 um takes the worst to the SRAMs (1.40% and 1.29%), at the cost of another 360 or so M5 tracks in the strips and twice the via stacks through M3 beside the cells. That was not adopted, to keep the strips routable. A larger SRAM grid halo cut the core straps back around each SRAM and made the row ends worse.

Not checked: the new grid was neither routed nor streamed, so DRC and LVS of the added straps and vias, and the route's congestion with them, wait for the engine's next build from the floorplan. The power and its figures are those of the second pass's workload, with the SRAMs' power from the limits, so the drops are estimates as that run's are.

Third full pass: the re-sized tile and the structured tree
-----------------------------------------------------------

The third pass rebuilt the engine from its floorplan on the 81.216 x 54.54 um tile (438.048 x 211.41 um), with the power grid's M5 at 2.7 um and M7 at 10.8 um and the structured clock tree (``engine_clock_tree.rst``). Synthesis was unchanged.

A first global route on the grid with M5 at 5.4 um had no overflow and missed setup at SS by -34.6 ps (TNS -442 ps). With M5 at 2.7 um the global route again had no overflow (M2 16.1%, M3 13.1%, M4 20.5%, M5 13.8%, M6 17.5%, M7 1.9%) and missed setup by -37.1 ps (TNS -520.5 ps), hold at FF met at +5.5 ps. The second pass had read -70.1 ps (TNS -3,716 ps) and -26.9 ps hold at the same stage. Of the 18 endpoints short of setup, 15 were ``feed_tready`` paths, and each of them held a hold buffer that repair before routing had put on the shared decode:

.. code-block:: text

   setup u_feed_out.feed_port[5].u_port.out_q[5]$_DFFE_PP_/D           -28.7 from feed_tready[5]   holdbufs hold8276
   setup u_feed_out.feed_port[3].u_port.out_last_q$_SDFFE_PP0P_/D      -27.1 from feed_tready[3]   holdbufs hold8301
   setup u_feed_out.feed_port[6].u_port.out_last_q$_SDFFE_PP0P_/D      -25.4 from feed_tready[6]   holdbufs hold8100 hold8256

On ``out_last_q`` of port 3 that buffer (an HB4xp67, 89.8 ps at SS) sat after the NOR2 that decodes ``feed_tready[3]``, while the register's own shortest path at FF, from ``skid_q[48]``, had 32 ps of hold slack: the delay served a neighbour's hold and cost this register its setup. The ECO now runs hold repair first, lifts every hold buffer off the paths still short of setup, keeps the nets that they leave from buffering during setup repair, and pads the hold misses that follow only on branches whose setup paths have room. A trial of these steps on the global route's database, with estimated wires, took setup TNS from -313.5 to -56.6 ps and mended every ``feed_tready`` miss, with one hold miss of 1.2 ps left for the padding.

Two scan paths in functional mode are left, which the earlier passes met: ``scan_out[7]`` from the last flop of chain 7 in the east strip (``u_scale_r1.psum_1_q[43]``) misses by -30.4 ps after five BUFx12f across the die to the west edge, and ``scan_in[7]`` to ``u_tile_r1_c3/scan_in`` by -24.9 ps, on one repeater and a 468 ps slew at the tile pin. The scan ports stand on the west edge, while chain 7 starts in the east tile ``u_tile_r1_c3`` and ends in the east strip, so both of its port wires cross most of the die. The ECO's repair on the routed wires is the next chance for them; a chain order that starts and ends near its ports needs the chains stage again.

The detailed route converged in seven iterations (10,491, 1,348, 1,089, 70, 4, 4, 0 violations; 47 minutes on twelve threads), against five iterations from 8,219 in the second pass: the denser M5 grid adds work in the first iterations.

The ECO's first run stopped after its hold repair with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``: removing buffers on the routed database is not carried through the incremental global route. The stage now resizes each hold cell on a path short of setup to a BUFx2 by ``replace_cell`` instead. In the second run (``runs/excerpts/bfn_engine_12_eco.txt``) eight cells were resized, setup repair met its four endpoints, no endpoint was left short of hold, and the whole reroute converged in five iterations (10,603, 1,363, 1,028, 63, 0; 45 minutes on twelve threads).

The extraction after the reroute read -41.1 ps at SS on ``credit_q[1]`` of port 7, where the ECO's own hold repair had put an HB4xp67 on the decode after its timing on the estimated wires. The threshold-voltage swaps mended it and the other three ports' misses with ten swaps on the paths (the HB4xp67 cells and the decode gates to SLVT) and seven drivers for slew, with every swap held to 288 ps of slew at its outputs and loads (``runs/excerpts/bfn_engine_final.txt``):

.. code-block:: text

   vt_swap: before ss_setup_wns_ps -41.1 ss_setup_tns_ps -94.3 ss_hold_wns_ps 24.5 ss_hold_tns_ps 0.0 ff_setup_wns_ps 132.2 ff_setup_tns_ps 0.0 ff_hold_wns_ps 5.7 ff_hold_tns_ps 0.0
   vt_swap: 7 swaps for slew, 0 slew misses left
   vt_swap: after ss_setup_wns_ps 0.1 ss_setup_tns_ps 0.0 ss_hold_wns_ps 24.5 ss_hold_tns_ps 0.0 ff_setup_wns_ps 135.8 ff_setup_tns_ps 0.0 ff_hold_wns_ps 5.6 ff_hold_tns_ps 0.0

The final database meets setup at SS by 0.1 ps and hold at FF by 5.6 ps in the flow's own timing on the final extraction, with no slew or capacitance miss. The margin on setup is thin, and the ``feed_tready`` decode still depends on SLVT cells and on where hold repair puts its delay cells.

Fourth full pass: trees on the fabric gates, and the ECO's own hold cells
--------------------------------------------------------------------------

The fourth pass changed the tree stage only (``engine_clock_tree.rst``, clock-pin slew) and ran twice at commit ``f6588b8``: once from the tree stage over the working build (``make engine-final``), and once as ``make signoff`` in one piece, from an empty build folder in a fresh clone (20:29 to about 00:30 UTC). The two did not give the same database. The working build's stages before the tree date from the third pass, and its ``8_chains.odb`` is not byte for byte the clean clone's (the cause was not analysed); the tree stage then printed the same figures in both, but the clean clone's global route read -31.7 ps (TNS -339.1 ps) at SS where the working build's read -35.9 ps (TNS -416.0 ps), both with no overflow. A result of the working build therefore does not stand for a clean run. Both detailed routes converged to 0 violations (working build 10,590 to 0 in seven iterations, 53 minutes; clean clone 10,724 to 0 in eight, 64 minutes, with the two runs side by side on the machine).

Both ended short of setup at SS after the ECO's reroute, on the ``credit_q`` registers of the feeder-link ports:

.. list-table::
   :header-rows: 1

   * - Setup at SS, worst / total (ps)
     - working build
     - clean clone
   * - before the ECO (routed, extracted)
     - -22.0 / -157.1
     - -10.9 / -66.8
   * - after the ECO's reroute (extracted)
     - -73.1 / -433.6
     - -67.6 / -398.3
   * - after the threshold-voltage swaps
     - -19.2 / -68.5
     - -14.7 / -42.1

A probe of ``feed_tready[5]`` into ``credit_q[0]`` of port 5 on the working build's databases (``11_route.odb`` and ``12_eco.odb`` with their extractions, SS) found the cause. After routing, the path met by +70.1 ps: input buffer, AND2 decode, XNOR2, AND2. After the ECO, an HB4xp67 (``hold8390``) stood between the AND2 decode and the XNOR2 and took 146.0 ps, with 126.7 ps of slew at its output:

.. code-block:: text

     2    2.5   20.2   25.1 1145.3 ^ input6311/Y (BUFx2_ASAP7_75t_L)
     3   12.5   87.1   50.1 1195.4 ^ _28526_/Y (AND2x2_ASAP7_75t_L)
     2    6.3  126.7  146.0 1341.4 ^ hold8390/Y (HB4xp67_ASAP7_75t_L)
     1    0.6   14.8   58.0 1399.3 v _28527_/Y (XNOR2x2_ASAP7_75t_L)
                             -73.1   slack (VIOLATED)

The ECO's hold repair had put it there for the FF hold of a neighbouring register. The ECO session times the cells that it adds with no wire on their nets (``EST-0027``, wire load models), while the other nets keep their extracted wires; it reported +0.5 ps of setup after its repair, so it counted at most about 73 ps for that cell, half of what it took once routed. The third pass had the same in kind (an HB4xp67 on ``credit_q[1]`` of port 7, -41.1 ps, mended by the swaps to +0.1 ps).

The ECO now makes every hold cell that it added itself a BUFx2 where the cell's worst setup path leaves less than 80 ps (``flow/bfn_engine/eco.tcl``), and the hold misses that this gives back go to the padding step, which places HB2xp67 cells on branches whose setup paths have room. Over the working build, from the routed database (``make engine-final`` from the ECO, 57 minutes for the ECO):

.. code-block:: text

   eco: 8 hold cells on paths short of setup made BUFx2
   eco: 6 hold cells added here with less than 80 ps of setup made BUFx2
   eco: 6 HB2 cells in front of 6 endpoints that repair left short of hold
   vt_swap: before ss_setup_wns_ps -30.7 ss_setup_tns_ps -94.4 ss_hold_wns_ps 19.8 ss_hold_tns_ps 0.0 ff_setup_wns_ps 132.1 ff_setup_tns_ps 0.0 ff_hold_wns_ps 4.2 ff_hold_tns_ps 0.0
   vt_swap: after ss_setup_wns_ps 0.4 ss_setup_tns_ps 0.0 ss_hold_wns_ps 19.8 ss_hold_tns_ps 0.0 ff_setup_wns_ps 139.2 ff_setup_tns_ps 0.0 ff_hold_wns_ps 4.2 ff_hold_tns_ps 0.0

After the reroute the worst path was -30.7 ps (was -73.1), and fourteen swaps met it. What is left on the decode is a weakness, not a miss: the worst paths after the reroute still held HB4xp67 cells from the tree stage's hold repair (``hold8234``, ``hold8239``) and one of the ECO's own HB2xp67 pads each (``eco_hold_38400``, ``eco_hold_68403``). The padding step checks a pad's setup room at twice the hold shortfall plus 10 ps, which does not bound the pad's own delay at SS on routed wires, and the margin after the swaps is 0.4 ps in the flow's timing.

Fifth full pass: rewritten tile views, and the swap stage's margin
------------------------------------------------------------------

The one-piece ``make signoff`` at commit ``89b587c`` built the engine on the rewritten tile views (``hand_off_views.rst``). Placement's repair buffered every tile pin over its new slew limit, and the stages read (flow's own timing, SS setup / FF hold, ps; ``excerpts/bfn_engine_*.txt`` of that run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass, clean run at ``f6588b8``
     - Fifth pass, clean run at ``89b587c``
   * - global route
     - -31.7 / +1.3
     - -1.7 / -0.6
   * - after detailed route, before the ECO
     - -10.9
     - -9.8 / +1.5
   * - after the ECO's reroute
     - -67.6
     - -12.9 / +5.8
   * - after the swaps
     - -14.7
     - +0.2 / +5.8
   * - sign-off
     - -14.9 / +4.9
     - -0.06 / +5.8

Sign-off failed on one endpoint, ``feed_tready[1]`` into ``out_q[14]`` of port 1, by 0.06 ps, where the swap stage had read +0.2 ps. The swap stage loads both corners in one session; sign-off times each corner alone, and read the stage's last endpoint 0.26 ps worse here and 0.2 ps worse on the fourth pass's working build (+0.4 to +0.2 ps). The stage now mends setup at SS to 3 ps above zero (``flow/bfn_engine/vt_swap.tcl``, commit ``0bab580``), ten times the larger difference; hold is still mended to zero. On this run's ECO database the stage then ended at +3.0 ps with 12 swaps (was 3), hold at FF unchanged at +5.8 ps:

.. code-block:: text

   vt_swap: before ss_setup_wns_ps -12.9 ss_setup_tns_ps -136.5 ss_hold_wns_ps 21.5 ss_hold_tns_ps 0.0 ff_setup_wns_ps 112.0 ff_setup_tns_ps 0.0 ff_hold_wns_ps 5.8 ff_hold_tns_ps 0.0
   vt_swap: round 1, 12 swaps: ss_setup_wns_ps 3.0 ss_setup_tns_ps 0.0 ss_hold_wns_ps 21.5 ss_hold_tns_ps 0.0 ff_setup_wns_ps 118.1 ff_setup_tns_ps 0.0 ff_hold_wns_ps 5.8 ff_hold_tns_ps 0.0
   vt_swap: after ss_setup_wns_ps 3.0 ss_setup_tns_ps 0.0 ss_hold_wns_ps 21.5 ss_hold_tns_ps 0.0 ff_setup_wns_ps 118.1 ff_setup_tns_ps 0.0 ff_hold_wns_ps 5.8 ff_hold_tns_ps 0.0

The one-piece ``make signoff`` at ``0bab580`` then read, in the same terms: global route -1.7 / -0.6 ps, -20.8 / +1.1 ps before the ECO, -6.1 / +5.0 ps after its reroute, +3.6 / +5.0 ps after 4 swaps, and at sign-off setup +3.6 ps and hold +5.0 ps. Sign-off failed on the clock check alone: one register clock pin at 61.6 ps at TT against 60, ``u_channel_regs.shift_cell[135].value_q[0]``, on the gated clock of its shift cell, which an ``ICGx2`` drives with no tree below it (four registers; gates of eight or fewer drive their registers alone). A probe of the final database at TT read the same 61.6 ps at that pin. The run at ``89b587c`` had 52.1 ps at worst on the same check. The tree stage sizes such gates for the 60 ps limit at TT on estimated wires, and no later stage checks the clock-pin slew; the ECO's swap of clock gates to ``ICGx2`` is for gates that miss setup on their enable, and swapped none in this run. It is listed in ``signoff/pending``; a check of the gated clocks' pin slew after the ECO's reroute, with a larger gate or a tree where it is over, is the next step, and a one-piece run after it.

Register clock-pin slew after routing
-------------------------------------

Probes of the ``0bab580`` run's engine databases at the typical corner (OpenSTA, each with its own extraction; the tree stage's database with placement estimates) followed the pin that sign-off failed, ``u_channel_regs.shift_cell[135].value_q[0]``, through the stages: under 48 ps after the tree stage (no register clock pin of the database was over 47.9 ps there), 65.0 ps after detailed routing, 61.6 ps after the ECO's reroute and the same on the final database. At the slow corner the same pin read 89.2 ps after the ECO: 0.69 of it at TT, the top of the 0.63 to 0.69 on which the tree stage's 60 ps bound at SS was set. The gate's four registers stand in a strip 7 um wide and 31 um tall, with the ``ICGx2`` near its north end (final DEF); the routed net leaves the gate north to the two northern registers, turns west on M6 to 5 um past the strip, runs 28 um south on M5 and comes back east on M4 to the southern one: about 58 um of wire against some 40 um for the shortest tree, a load that the tree stage's estimate did not count.

The tree stage cannot see such a detour, so a stage after detailed routing now measures what sign-off measures (``flow/bfn_engine/clock_slew.tcl``, commit ``590c158``): it reads the routed database with its extraction at TT, and for each driver of a register clock pin over 54 ps it tries the larger sizes of its family (``flow/bfn_engine/clock_drivers.tcl``, which the tree stage now shares) on the same wires and lists the first that brings all its pins under 54 ps. The ECO resizes the listed drivers ahead of its repairs and counts them as misses, so it runs whenever the list is not empty; its whole reroute then routes the resized cell's nets again. The bound is 10% under the 60 ps limit, since the reroute moved that pin by 3.4 ps in the ``0bab580`` run.

On the ``0bab580`` run's routed database, resumed at ``590c158`` (``runs.rst``; ``excerpts/bfn_engine_clock_slew_resumed.txt``), the stage listed that one gate as an ``ICGx3`` at 49.7 ps. After the ECO, the swaps and a partial sign-off run (``--only clocks,slack,electrical``), the clocks check passed with its worst pin at 51.3 ps at TT, a leaf ``BUFx16f`` of the spine's skew stage 3 whose nine registers stand some 25 um from it (wire-bound: 52.9 ps at SS on the same pins), and slack passed at +4.2 ps setup and +5.3 ps hold. That ECO ran on eight threads, not the build's twelve, so its database is not the one that the build gives; the one-piece run at ``590c158`` is the test.

The one-piece ``make signoff`` at ``590c158`` (08:59 to 12:17 UTC, ``runs.rst``) built its own engine, whose stages read (flow's own timing, SS setup / FF hold, ps): global route -1.7 / -0.6, -10.7 / +0.6 after detailed routing, +1.3 / +5.1 after the ECO's reroute and +3.3 / +5.1 after the swaps. The clock slew stage found the same gate, at 64.2 ps, and made it an ``ICGx3`` (49.9 ps on the routed wires; ``excerpts/bfn_engine_12_eco.txt``). Sign-off passed at both levels; the engine's clocks check read 52.5 ps at worst at TT, on the same ``BUFx16f`` leaf as above, with no pin over, and slack +3.3 ps setup at SS and +5.1 ps hold at FF (``excerpts/bfn_engine_signoff.txt``).
