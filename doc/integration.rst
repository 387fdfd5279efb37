Integration notes
=================

``bfn_engine`` is a hard macro that you place twelve times in the gateway ASIC, once per feeder-link sub-band. It contains eight copies of the hardened tile ``bfn_tile`` and twelve SRAMs, and it has two clocks (``core_clk`` at 1.0 GHz and ``fabric_clk`` at 500 MHz, asynchronous to each other) and two modes (``func`` and ``shift``). What the engine does at its ports is in the interface specification (``doc/interface.rst``). Its architecture, floorplan and budgets are in the design specification (``doc/plan.rst``).

Release 1.1: the clip register and the reset repair
---------------------------------------------------

Release 1.1 adds one register and a new ID, and changes how a core reset is entered and two constraints (interface specification, "Register map" and "Resets"):

* ``CLIP`` at ``0x001C``, read-only and read-clear, reset 0. Bit k is set when a sample of feeder-link port k is saturated by its scaling unit since the last read. The flag is set when the sample is scaled, up to about 920 core cycles before the port sends it, and longer while the port is held back, so a read of ``CLIP`` can report a saturated sample that has not left the port yet. A saturation in the cycle of a read is reported by the next read. A write to ``0x001C`` gets an ERROR response.
* ``ID`` reads ``0x42464E02`` (release 1.0 and 1.0.1: ``0x42464E01``). Software that checks the ID must accept the new value.
* The core domain takes a core reset on one ``core_clk`` edge, the fourth after ``core_rst_n`` falls, and ``beam_tready`` and every ``feed_tvalid`` fall on the edge before it. In release 1.0.1 they fell on the first edge, and a transfer could complete on it.
* ``fabric_rst_n`` has the AHB-Lite budget of 1.0 ns (500 ps in release 1.0.1). The shift-mode SDCs no longer hold ``scan_en`` at 1 at the port, so every register is clocked in shift mode.

The engine is laid out anew from its sources, so take all of its views again. The tile is built by the flow of release 1.0.1 from the same RTL, and its database, GDS, LEF, netlist and Liberty views are those of release 1.0.1 byte for byte. Take again its shift-mode SDC.

Hand-off views
--------------

``make handoff`` builds both levels from their sources if they are not built yet, and writes the views from the final database of each level into ``build/handoff/``. It also rewrites the generated tables of this document (the pin order and the clock latency), so that the tables and the views always come from the same build.

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Tile
   * - Layout
     - ``bfn_engine.gds`` (the tile's layout and the kit's cells included, the SRAMs as empty cells)
     - ``bfn_tile.gds``
   * - Abstract
     - ``bfn_engine.lef``
     - ``bfn_tile.lef``
   * - Timing models
     - ``bfn_engine_ss.lib``, ``bfn_engine_ff.lib``
     - ``bfn_tile_ss.lib``, ``bfn_tile_ff.lib``
   * - Netlist
     - ``bfn_engine.v`` (instantiates ``bfn_tile``)
     - ``bfn_tile.v``
   * - Parasitics
     - ``bfn_engine.spef`` (the tiles as black boxes)
     - ``bfn_tile.spef``
   * - Constraints
     - ``bfn_engine.func.sdc``, ``bfn_engine.shift.sdc``
     - ``bfn_tile.func.sdc``, ``bfn_tile.shift.sdc``
   * - Scan chains
     - ``bfn_engine.chains.tsv``
     -

For the chip you need the engine's views. The tile's views come along because the engine's netlist instantiates ``bfn_tile`` and because a flat timing run of the engine reads the tile's netlist and parasitics for each of its eight instances.

Each Liberty view is written in an OpenROAD session with its corner alone, from the final extraction and the functional constraints without a driving cell, so the fast view carries the fast clock-to-output. OpenSTA's ``write_timing_model`` writes each input's setup and hold constraint as one figure, whatever the input's slew, leaves the SDC's 5% on-chip variation out of it, and gives the inputs no slew limit. Both levels' Liberty views are therefore rewritten before they are handed off (``scripts/view_margin.tcl`` and ``scripts/view_margin.py``):

* Each constrained input is timed twice under the same boundary conditions: in the routed level with its parasitics, and in the written view placed alone in a wrapper. The clocks are ideal at their ports, each input has an input delay of 0 on the clock that its constraints name, the 5% derates apply, and the input's transition takes each of 5, 10, 20, 40, 80, 160 and 320 ps in turn.
* Each setup and hold constraint becomes a table over the input's transition (``constrained_pin_transition``) that gives the level's own figure at each transition.
* The rewritten view is timed again and must match the level within 0.5 ps at every input and transition, or the build stops. ``make tile-view-margin-negative`` shows this comparison failing on ``write_timing_model``'s own view.
* The tile's inputs also carry a slew limit (``max_transition``): the kit's 320 ps less what the tile's wire adds between the pin and the first cell, found by driving each input with 320 ps. The engine's repair and its sign-off hold these limits at the tile pins.
* The engine's inputs carry a slew limit as well, found from a curve. At each transition above, the worst slew at the cells on each input's net is read, and the limit is the transition at which that slew reaches the kit's 320 ps, interpolated between the two transitions either side. An input that no cell reads keeps 320 ps. The engine's views measure slew from 20% to 80% of the swing (the thresholds of the SRAM views, which the session reads first), while the kit's cells measure from 10% to 90%, so an input whose first cell stands at the pin has a limit of 240 ps. The limits are given below.
* The arcs from the clocks to the outputs are left as ``write_timing_model`` wrote them (see Timing on the tile's views).

.. list-table:: Slew limits of the engine's inputs (ps, 20% to 80%), written on the databases of the release 1.0 build
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - ``beam_*``
     - 239.6 to 239.8
     - 239.5 to 239.8
   * - ``feed_tready[*]``
     - 239.7 to 239.8
     - 239.7 to 239.8
   * - ``ahb_*``, read by the engine
     - 98.6 to 239.8
     - 97.0 to 239.8
   * - ``ahb_htrans[0]``, ``ahb_hwdata[31:16]`` (not read)
     - 320
     - 320
   * - Clocks, resets, ``test_mode``, ``scan_en``, ``scan_in[*]``
     - 157.7 to 239.9
     - 153.4 to 239.8

The lowest limits are on AHB write-data pins with long wires to their first cell, and a ``BUFx2`` beside the pin, with which the engine is signed off (Port budgets), does not meet all of them at SS. Timed on these views with a ``BUFx2`` at every input, ``ahb_hwdata[2]`` receives 124.7 ps against its limit of 98.6 ps at SS, and every other input meets its limit. At FF the smallest margin is 43.8 ps. In the routed engine the wire loads the driver more, and the ``BUFx2`` exceeds the limits at SS on ``ahb_hwdata[2]``, ``[11]``, ``[12]``, ``[13]`` and ``[15]``, by up to 46 ps. Drive these five pins with a ``BUFx4`` or stronger beside the pin, which meets every limit at both corners (31.3 ps of margin at SS on the views, 21 ps in the routed engine). Note that the limits are pessimistic at long wires, because the timer adds the wire's own slew to an ideal ramp in full. With the ``BUFx2`` the cells behind these pins see at most 258 ps at SS.

The views hold the functional mode only. Time the scan shift on the netlists and parasitics, with the hand-off shift SDCs as they stand. They do not hold ``scan_en`` at 1 at the port, so that the registers behind the clock gates are clocked and timed: the tile's leaves it free, and the engine's holds SE at 1 on its scan flops and at 0 on its clock gates (design specification, section "Clocks, resets and modes"). Do not hold ``scan_en`` at 1 by case analysis at the port.

The constraints are written by ``write_sdc`` from the final database, after the project's SDC has placed its port delays against the built clock tree. They stand alone: each port delay names the register that it counts from (``-reference_pin``), apart from the delay of ``core_rst_n``, which has none because the input is asynchronous (see Port budgets). The times are in ps and the loads in fF (the file opens with ``set_units``), and no file of the build machine is named or sourced. ``make handoff`` fails if a hand-off SDC contains ``/opt/``, ``source`` or ``/var/cache``. The reference register is chosen for SS and FF at once, so a port's slack can differ by about 1 ps from the sign-off run, which chooses it for each corner alone. The reference registers follow OpenSTA's names for the flattened netlist (names such as ``u_spine.skew_stage[1].beams_q[351]$_DFF_P_/CLK``), so check that your timer finds them. Time the engine flat, with the tiles' netlists, from these files and not from the project's SDC: the project's SDC places each budget at the mean clock arrival of the registers that the timer sees, and in a flat netlist those include the tiles' own registers, which moved the feeder-link budgets 4.5 ps later at SS on the third full pass. The project's flat timing check (``make flat-timing``) reads the hand-off SDC for that reason.

The SRAMs are the kit's fakeram abstracts. They have one typical timing view, which the SDC derates by 10% either way, and no transistor layout. Every timing and power figure that passes through an SRAM is therefore an estimate, and you must replace the empty SRAM cells in the GDS with the real macros.

Placing the engine
------------------

The engine was built and analysed in R0 alone, so place it unrotated and unmirrored. Its outline and signal pins are given in the pin order table below. The edges face the neighbouring blocks:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - West, at the spine's height
     - ``beam_*``, ``core_clk``
     - the channelizer, which abuts the west edge
   * - West, below the beam pins
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - test and reset distribution
   * - North, over the west strip
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``, ``scan_in[9]``, ``scan_out[9]``
     - the fabric interconnect
   * - East, at the spine's height
     - ``feed_*``
     - the SerDes column, beyond which the channel framers sit

The channelizer abuts the west edge with no channel between the blocks. Its beam pins must meet the engine's at the same heights and on M4, and its registers must stand at its east edge, since the engine leaves the beam input 450 ps outside the block. On the east edge the ``feed_*`` wires cross the SerDes column to the framers. The 650 ps outside the block must cover that route and the framers' registers.

The abstract blocks the routing layers M1 to M9 over the area that the engine's shapes occupy, which is the outline but for a strip of about 1 um along the south edge, so no chip signal may cross the engine. Its only connections are the signal pins at the edges and the supply straps on M9. The engine keeps its cells and rails 1.08 um inside its outline. Keep your cells 1.08 um from the north, east and south edges, the same halo that the engine keeps around its macros.

Pin order
~~~~~~~~~

Every signal pin is on an edge, on M4 (west and east) or M5 (north and south). Buses run in bit order along their edge as the pin scripts (``flow/bfn_engine/pins.tcl`` and ``flow/bfn_tile/pins.tcl``) place them, and the project's floorplan check (``scripts/check_floorplan.tcl``) fails if a bit is out of order. Note that the feeder-link ports run from port 7 at the south end to port 0 at the north end, each with its data bits from the most significant one upward.

.. include:: pin_order_bfn_engine.rst

For reference, the tile's pins are placed as follows. The tile is placed eight times inside the engine, with the lower row mirrored about the x axis (MX).

.. include:: pin_order_bfn_tile.rst

Clocks
------

Every port budget counts from the mean clock arrival at the engine's registers, so the chip's tree must deliver each clock to the engine's pin early by the engine's latency. The latency below is measured on the final database with its extraction, from the clock source through the ``BUFx2_ASAP7_75t_R`` that the SDC takes as the driver of each input to the clock pins of the registers, each register counted midway between its early and late arrival. Subtract that driver's delay where your own driver takes its place. The tiles' registers take the clock at their tile's pin plus the tile's insertion delay from its view. The reference register is the one that the hand-off SDC names, nearest the mean at both corners.

.. csv-table:: Clock latency (ps), written by ``make handoff``
   :file: clock_latency.csv
   :header: "Level", "Clock", "Corner", "Sinks", "Earliest", "Mean", "Latest", "Reference register"

The engine's Liberty views carry the earliest and latest insertion delay on ``core_clk`` and ``fabric_clk`` (``min_clock_tree_path`` and ``max_clock_tree_path``), which your clock tree tool can take as the pin's insertion delay. The views were written with an ideal edge at the clock pins and no driving cell. A slow edge at the pin lengthens the engine's first clock buffer stage (inside the engine, a 47 ps slew at a tile's clock pin added about 12 ps at SS on the second full pass), so drive the clock pins with a sharp edge.

Port budgets
------------

Each budget is the time left outside the block, for input and output alike, counted from the mean clock arrival at the engine's registers. The minimum delay is 0 on all ports: an input may change no earlier than the mean arrival, and the receiving side of an output must not need it held past the mean arrival. The budgets hold at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - What it assumes
   * - ``beam_*``
     - ``core_clk``
     - 450 ps
     - the channelizer's registers at its east edge, abutting the engine
   * - ``feed_*``
     - ``core_clk``
     - 650 ps
     - the route across the SerDes column and the framers' registers; 350 ps stay inside
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 1.0 ns
     - the AHB-Lite bus and its HRESETn, with 10 fF on each AHB output
   * - ``test_mode``, ``scan_en``
     - both
     - 500 ps
     - static in each mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``core_clk``
     - 500 ps
     - functional mode
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``fabric_clk``
     - 500 ps
     - functional mode
   * - ``core_rst_n``
     - none
     - asserted and released at any time
     - asynchronous. The SDC's 500 ps input delay on ``core_clk`` and its 1.0 ns maximum delay bound only the wire to the first flops of the two synchronizers (``u_core_reset_sync.u_sync.meta_q`` and ``u_cdc_regbus.u_fabric_side_reset.u_remote_sync.meta_q``), with no hold relation
   * - Every port, scan shift
     - its clock
     - 40% of the 10 ns shift period
     - both clocks at 100 MHz

The inputs are taken as driven by a ``BUFx2_ASAP7_75t_R`` and the outputs as loaded with 4 fF, unless the table says otherwise. ``core_clk`` and ``fabric_clk`` are asynchronous, and the engine handles every crossing between them inside.

Resets
------

Both resets are active low. The interface specification (section "Resets") gives what each does. The chip's reset controller must meet these lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing
     - Minimum length
   * - ``core_rst_n``
     - asynchronous, asserted and released at any time
     - 32 ``core_clk`` cycles and 8 ``fabric_clk`` cycles, both clocks running
   * - ``fabric_rst_n``
     - synchronous to ``fabric_clk`` (the AHB HRESETn)
     - 4 ``fabric_clk`` cycles, both clocks running

The two resets may be asserted in any order and may overlap. The core domain takes both edges of ``core_rst_n`` only through its synchronizer on ``core_clk``, so a reset asserted while ``core_clk`` is stopped takes effect once the clock runs again. In scan shift, ``test_mode`` bypasses the reset synchronizers and the tester holds both resets inactive.

Power
-----

The engine takes its supply on M9 from a flip-chip bump array over the block. The supply pins are listed with the pin order above. The static IR-drop analysis of the engine assumed bumps 50 um apart in both directions for each rail, VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j) um in the engine's coordinates, each with a 16 um pad on the M9 straps of its rail that it covers. The feed points are listed in ``signoff/bfn_engine.toml`` (table ``[power]``). Your bumps must land on the same straps in the same pattern, or the analysis does not hold.

The 3% limit on static IR drop is shared between the levels, since their drops add: 1% inside each tile and 2% in the engine above the tiles. The analysis feeds the grid at the bumps, so nothing is left for a drop in the bumps or the package, which is yours to keep small. The measured drops are in each level's sign-off report.

The twelve SRAMs are counted at 44 mW (3 mW for each of the eight 16-kbit macros and 5 mW for each of the four 256 x 128 macros). The rest of the engine's power comes from the bench's sustained workload on the final netlist, in the engine's sign-off report.

Test
----

In scan shift, hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at 100 MHz. The ten chains are listed in ``bfn_engine.chains.tsv`` with their lengths, clocks and first and last flops. ASAP7's scan flops have only an inverted output, so a chain may invert: take its polarity from the netlist. Every clock gate opens while ``scan_en`` is 1. In functional use, tie ``test_mode`` and ``scan_en`` to 0.

Timing on the tile's views
--------------------------

The engine's flow and its sign-off run time the tiles on their Liberty views. ``make handoff-timing`` checks those views against the design: OpenSTA reads each view of the tile with the engine's hand-off netlist, parasitics and SDC, and compares the worst path of each group across the tile boundary and the channels with the flat run of both levels (``make flat-timing``, ``scripts/flat_timing.tcl``), in both modes at SS and FF. The groups are those of the flat run: every path through a tile pin, the partial sum from one tile to the next, the spine into the tiles' operand registers, and the east tiles into the scaling units. A difference of more than 5 ps fails the check. The table is written by ``make handoff-timing`` from its last run.

.. csv-table:: Worst slack (ps) on the tile views against the flat run
   :file: view_timing.csv
   :header: "Mode", "Corner", "Check", "Group", "On views", "Flat", "Difference", "Views are"

The clock latency table comes from release 1.0.1's build: ``make handoff`` on the databases of its one-piece ``make signoff`` at commit ``f1a37a3`` (02:25 to 02:34 UTC on 2026-12-27); the pin order tables it wrote are unchanged. The table above comes from release 1.0's build: ``make handoff`` and ``make handoff-timing`` on the databases of the one-piece ``make signoff`` at commit ``590c158``, which gave SIGNOFF PASS at both levels (12:18 to 12:28 UTC); ``make handoff-timing`` has not been run on release 1.0.1. On it the views agree with the flat run within 3 ps on setup at FF and on the boundary and partial-sum setup at SS, and ``make handoff-timing`` fails on four groups:

* Hold on the partial sums, +14.1 ps at SS and +6.5 ps at FF, and hold into the scaling units, +10.2 ps at SS (views optimistic). These are paths out of a tile. Each output of a view has one clock-to-output delay, from the late path, which early analysis derates as it stands, and the view takes an ideal edge at the tile's ``core_clk``, which the engine drives through a ``BUFx2`` with about 47 ps of slew at SS. Liberty has one figure an arc for early and late analysis alike, so the early path cannot be written beside the late one.
* Setup into the operand registers at SS, -11.3 ps (views pessimistic), and hold there, +6.5 ps (optimistic). The input constraints are written as tables over the input's slew from ideal ramps at the pin; the spine drives these pins over long wires whose waveform is not a ramp.

Before the rewrite, on the fourth pass's engine, the same check read up to 52.2 ps optimistic on setup at SS and 59.0 ps at FF, and 22.6 ps on hold (``runs/hand_off_views.rst``). The flat run has none of these approximations, so it is the check that counts for the paths across the tile boundaries and the channels; on the same build it meets every boundary group by 13.5 ps or more. For the engine's own views, whose outputs are written the same way, time the engine flat from its netlist and parasitics with the hand-off SDC where the chip's hold margin at the engine's outputs is below about 15 ps.

What was not checked
--------------------

* DRC of the engine covers only the windows that the sign-off command drew. The rest of the engine's area was not checked, and neither was the abutment with the channelizer.
* LVS treats the SRAMs as black boxes from their LEF pins, since the kit has no transistor layout for them.
* The SRAM timing and power are estimates from typical-only views.
* The Liberty views hold the functional mode alone, at SS and FF, and none was written at the typical corner for hand-off.
* Electromigration and dynamic IR drop were not analysed.
