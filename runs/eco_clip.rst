ECO of the clip register (release 1.1)
======================================

Release 1.1 first added CLIP as a functional ECO on the release 1.0.1 layout (``doc/plan.rst``, Release 1.1). The reset repair of ``reset_entry.rst`` then changed the engine's RTL and constraints, so release 1.1 is laid out from its sources, and the ECO is no longer part of the build. Its scripts run at commit ``8c4e765``, where the make targets below exist. This record covers the flow of ``mk/eco.mk`` as far as it was run: the patch between the two synthesized netlists, its proof, and a trial of the change stage on the routed engine of release 1.0 (the clean build at ``590c158``), whose layout was at hand while release 1.0.1 was being built. The chain was not run from a clean checkout, and nothing here is signed off.

The patch
---------

Yosys maps the flattened engine with ABC in one piece, so the 1.1 netlist is not the 1.0 netlist with a few cells added: the register inputs near the change come out in other structures, and with them thousands of cones that share a node with them. Of the 5,505 register and macro inputs and outputs of the 1.1 netlist (11 registers new), 3,301 register inputs and 2 outputs had a cone of another structure than the base's. ``eco_patch.py`` therefore matches nets in three steps:

* By structure: a gate of the same type over nets of the same structure, down to the registers, ports and macros, which keep their names.
* By function: the same values over 4,096 random patterns of the leaves and 1,024 directed ones. A net that the random patterns leave at one value in all but a sixty-fourth of them, and that has no structural match, gets a pattern of its own found back through the gates (1,375 such nets; 1,024 patterns found).
* By proof: every register input that the random and directed patterns cannot tell from the base's, and every match by function that the patch would use, goes to Yosys (``eco_prove.tcl``) as a pair of combinational cones cut at the leaves; only proven ones stand.

Random and directed patterns alone were not enough: they took ``u_core_regs.rdata_q[3]`` as unchanged, and the AHB slave's state as well, since a read of ``0x001C`` needs 20 port bits at once. In the last pass (19:07 to 19:12 UTC on 2026-12-26, beside two clean builds) the proof took about four minutes in sixteen chunks, eight side by side: 3,290 of the 3,294 register inputs were proven the same as the base's, and 1,693 of the 1,713 matches by function that the patch would use. Register inputs and matches are proven in chunks of their own: in one chunk that mixed them, Yosys left 254 of 626 unproven, most of them register inputs that it proved in a chunk without matches, and it did so again when run a second time.

.. list-table:: Register inputs and outputs that the change drives anew
   :header-rows: 1

   * - Endpoint
     - Why
   * - ``u_core_regs.rdata_q[7:0]``
     - CLIP in the read-data multiplexer
   * - ``u_ahb_slave.state_q[2]``, ``state_q[3]``, ``hresp_q``
     - ``0x001C`` is a core-domain read, no longer an ERROR
   * - ``ahb_hrdata[0]``, ``ahb_hrdata[1]``
     - ID ``0x42464E02``
   * - 11 new registers
     - ``clip_3_q`` in each scaling unit, ``clip_flag_q`` and ``clip_q[7:0]`` in ``u_core_regs`` (``clip_port_q`` is merged with ``u_corner_out.tag_4_q[2:0]``)

.. list-table:: Size of the patch
   :header-rows: 1

   * - Matches taken
     - Cells added
   * - by structure alone
     - 956
   * - by structure, and by function where proven
     - 367 (11 of them registers)
   * - by structure, and by function unproven
     - 100 (and ``rdata_q[3]`` left on its 1.0 input, which is wrong)

The 367 cells are over the plan's estimate of 60 to 150: ABC mapped the read-data multiplexer of ``u_core_regs`` and the AHB slave's decode into other structures, which the patch copies where no base net is proven to carry the same function.

The change stage on the release 1.0 database
--------------------------------------------

``eco_change.tcl`` ran on the 1.0 engine's final database with the 956-cell patch (structural matches only), on four threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Base timing in the stage's session (SS and FF, base SPEF)
     - setup +3.3 ps, hold +5.1 ps, as sign-off read them
   * - Port registers
     - 601, on 73 clock nets, which no new flop may take
   * - Placement of 956 cells, base cells locked
     - largest move 19.9 um from where their pins pull them (bound 20 um)
   * - Clock leaves of the 11 new flops
     - leaves of their own clock 4 to 6 um away, none on a port register
   * - Pin access before routing
     - no pin without access point at or beside the new cells
   * - Nets with changed pins
     - 1,313, of which 357 had wires that were taken off
   * - Base cells removed
     - 186 (the old cones of the reconnected endpoints and their hold buffers)

The router on the 956-cell patch
--------------------------------

The first pass of detailed routing on that patch (the 0th iteration, four threads) rose to 8,243 violations at 90% of the die, against about 10,000 in the first iteration of routing the whole engine. The run was stopped there to free the machine for the release 1.0.1 builds, and the stage was started again on the 367-cell patch:

.. list-table:: Change stage on the 367-cell patch (release 1.0 database, four threads, 19:17 UTC)
   :header-rows: 1

   * - Step
     - Result
   * - Placement
     - largest move 18.9 um
   * - Pin access before routing
     - no pin without access point at or beside the new cells
   * - Nets with changed pins
     - 611, of which 244 had wires that were taken off
   * - Base cells removed
     - 75
   * - Clock leaves
     - the nine new flops of ``u_core_regs`` on two ungated leaves 2.0 to 27.5 um away; ``clip_3_q`` of each scaling unit on a leaf of its round-stage clock gate 124.4 and 157.2 um away
   * - Router's first pass
     - 6,673 violations at 70% of the die after 45 minutes beside the two release builds; stopped to give them the machine

The two ``clip_3_q`` flops show a fault of the placement: a new flop is pulled to the cells that it drives, which lie by the core registers, while its clock can only come from its own unit's gated tree, which has no leaf there. A flop is now placed among the registers of the leaf chosen for it (``4331ce1``).

Why the router took up the whole design
---------------------------------------

A later probe on the 1.0 database (a session with the stage's first steps and a count of the nets that have wires after each) found the cause of those thousands of violations. ``global_route -end_incremental`` takes the wires off every net of the database: 27,274 nets had wires before it and none after, so both trials routed the whole engine again, and so does the base flow's own ECO stage (``flow/bfn_engine/eco.tcl``), whose records already call its route a whole reroute. The router, given the base wires, also rewrites every regular net that it reads and moves neighbours in its way, whatever their wire type.

The stage now keeps every other wire in three steps:

* Across the incremental global route, the wires of every net not to be routed are detached from their nets and attached again after (``eco_change.tcl``); the stage fails if the global route gives any of them wires of its own.
* The changed nets are routed in a session of their own (``flow/bfn_engine/eco_route.tcl``), which reads the patched layout as DEF. Every routed net that is not to be routed is held: it becomes a special net with a copy of its wires as special wires, which the router reads as fixed shapes, and its own wires are detached across the route, since the router writes a special net's copy back as regular wires. After the route the copies go, the wires are attached again, and the stage fails if any held net's wires differ from what they were. On the database itself, with held nets, the router crashed at its end writing access points (signal 11 in ``dbITerm::setAccessPoint``); from the DEF it does not.
* A new pin under a held wire gives a marker against that held net. The held nets named in the markers are then given back to the router with their wires taken off, and the route runs again from the same DEF: three routes and 400 nets given back at most, after which the stage fails. A stop on a pin without access point gives back that pin's net and the held nets of the cells within 3 um.

After the ECO's final database, ``flow/bfn_engine/eco_wires.py`` compares the NETS sections of the base's final DEF and the ECO's: every base net that the ECO neither routed again nor removed must have the same text, pins and wires. ``make eco-check-negative`` shows it failing when no net is excused.

A trial on the routed tile of release 1.0 (``590c158``), run by hand: 20 buffers inserted into 20 nets (40 nets to route), placed by their loads with every base cell locked, and the 20,204 other nets held. The first route ended with 3 markers, each a short on M2 between a buffer's output and a held net whose wire passes over the buffer's pin; those 3 nets were given back, and the second route ended with 0 markers. The held nets' wires were unchanged in the session, and the DEF written from the result had 20,201 of the base's nets with the same text as the base's DEF (``eco_wires.py``: 0 differ, 0 missing; with no net excused it failed, 23 differ). Each route took about 7 minutes on four threads beside two engine builds.

The ECO on the release 1.0.1 base
--------------------------------

The chain of ``mk/eco.mk`` ran in the working tree on 2026-12-27 on the base of release 1.0.1: a copy of the second clean build of ``f1a37a3`` (``runs/determinism.rst``), whose files are byte for byte those of the build that was signed off, placed under ``build/base`` with the worktree of ``f1a37a3``. Its tile is linked as ``build/bfn_tile``. The patch, change and routes ran by ``make eco-patch eco-change`` until the second route, which was run by hand with the route script's new setting of eight iterations after the first make run had been stopped (below); ``make`` then took the chain on from the routed database. This is not a run from a clean checkout.

.. list-table:: ECO of release 1.1 on the release 1.0.1 base (working tree, 01:37 to 02:40 UTC)
   :header-rows: 1

   * - Step
     - Result
   * - Patch (``eco_patch.py``, proof in 16 chunks)
     - 367 cells (11 registers), 11 register inputs and 2 outputs reconnected; 4,983 register inputs proven unchanged, 4 left to the patch; the same patch as on the 1.0 netlist
   * - Base timing in the change stage (SS and FF, base SPEF)
     - setup +3.4 ps at SS, hold +6.4 ps at FF (the flow's timing of the base)
   * - Placement, base cells locked
     - largest move 19.8 um (bound 20 um)
   * - Clock leaves
     - the nine new flops of ``u_core_regs`` on two ungated leaves of ``core_clk``; ``clip_3_q`` of each scaling unit on a leaf of its round-stage gate (``u_scale_r0.round_clk``, ``u_scale_r1.round_clk``); none on the 74 clock nets of the 601 port registers
   * - Scan
     - ``clip_flag_q`` in chain 0, ``clip_q[7:0]`` in chain 1, the scaling units' flags in chains 3 and 7, each ahead of its nearest core-clock flop
   * - Pin access before routing
     - no pin without access point at or beside the new cells
   * - Nets
     - 618 with changed pins (251 had wires, taken off); 27,160 other nets' wires kept across the incremental global route; 76 base cells removed with their 76 nets; 652 nets to route
   * - Route 1 (four iterations, twelve threads)
     - 27,050 nets held; 1,332 violations after the first iteration, 23 markers at the end: 17 against a held net (shorts, spacing and end-of-line rules on M2 and one on M3, where a new pin lies under a held wire) and 6 between routed nets; 8 held nets given back, one of them the clock leaf ``clknet_2_0__leaf_u_core_regs.request_clk``; 18 minutes
   * - Route 2 (eight iterations)
     - 27,042 nets held; 1,284, 237, 178, 24, 11, 8, 8 and 0 violations; 0 markers; every held net's wires as before the route; 14 minutes
   * - Nets routed
     - 652 with changed pins and 8 given back (bound 400)

The first make run was stopped early in its second route, which ran four iterations like the first: the first route had ended with 6 markers between routed nets alone, and a route that ends with such markers only fails the stage. The route script now runs eight iterations a route, and the second route was run by hand from the same DEF with the 8 nets given back, as the make recipe runs it.

After the route (``make`` with the ECO's stages, 02:40 to 03:09 UTC):

.. list-table::
   :header-rows: 1

   * - Step or check
     - Result
   * - Extraction and threshold-voltage swaps
     - before the swaps setup -263.6 ps at SS and hold -12.1 ps at FF; 27 swaps (108 for slew); after them setup **-115.5 ps** at SS and hold **-10.2 ps** at FF, with 142 slew misses left
   * - Worst slews (SS, routed)
     - 634 ps at ``eco_29787/A1`` and 540 ps at ``u_scale_r0.clip_3_q``'s output against a limit of 320 ps: the patch's gates, mapped by synthesis without wires and mostly of the smallest drive, drive nets that now run far, each scaling unit's flag across the engine to the core registers
   * - Port-register clock arrivals (``eco_compare.py``)
     - **fail**: up to 2.86 ps from the base at SS (``u_spine.skew_stage[2].beams_q[205]``) and 2.04 ps at FF, against the bound of 1 ps, on 511 registers
   * - Feed-port slack
     - **fail** on four of the eight figures, each worse than the base's: hold to the output ports at SS +61.2 to +59.7 ps, setup to the output ports at SS +130.7 to +126.7 ps and at FF +214.1 to +213.5 ps, hold from the input ports at FF +5.2 to +3.6 ps; setup from the input ports at SS went from +0.06 to +7.10 ps
   * - Clock-pin slew of the touched clock nets at TT
     - 13.6 ps at worst on 6 nets (bound 54 ps)
   * - Kept wires (``eco_wires.py``, final DEF files)
     - pass: of 27,550 base nets, 736 routed again or removed, the other 27,181 with the same pins and wires, 0 differ
   * - LEF against the base's
     - **fail** as a byte comparison: the same lines, but the supply pins come first, since the database read back from DEF orders them so; sorted, the two files are equal
   * - Picture
     - ``runs/img/bfn_engine_eco.png``: the new cells framed in red and the new registers in blue, at the AHB slave by the west edge, the core registers in the middle and the read-data path by the east edge

So this ECO misses timing and two of its own checks, and was not signed off. The measuring script had two faults that this run found and that are mended: it lacked the helper that measures clock arrivals, and it read the SDC without the built-tree setting, which placed the port budgets at an ideal clock (the base then read -372.9 ps of feed-port hold at SS).

A repair of the new logic was tried in the working tree and is not committed: after the placement, every base cell and every net that the change did not touch were set dont_touch, and ``repair_design`` was to size the new cells and buffer the changed nets on placement estimates. It stopped at once with RSZ-3006: a buffer in front of the loads of a changed net whose load is a base cell, which dont_touch forbids. On placement estimates the patched engine read -299.1 ps of setup at SS and -49.0 ps of hold at FF before repair, the base's own nets included, since the estimate replaces their extracted wires.

The second run: keep-outs, repair and the port order
----------------------------------------------------

The first run's misses were traced before the chain was run again (working tree, 2026-12-27, 03:30 to 05:50 UTC, on the same base):

* **Port-register arrivals.** A probe of the clock path to ``u_spine.skew_stage[2].beams_q[205]`` in both layouts at SS showed every clock cell the same, but the net of the column trunk ``clock_trunk_column_2`` 2.7 fF heavier (17.63 to 20.33 fF at the trunk's output in the timing report; 14.34 to 17.04 fF in the SPEF), which put 3 ps on every register below it. The SPEF gave the cause: a weight-store write-data net that the change had routed again now ran on the track beside the trunk's M6 wire, with about 4.3 fF of coupling where the base had none. The route of the changed nets could take any free track, the ones next to clock wires included.
* **Timing.** The patch's gates keep synthesis's drive (mostly 1), and nothing sized them to their routed wires: the worst path, into ``u_scale_r1.clip_3_q``, ran through 12 new gates after a base inverter whose load had grown to 26 pins, and the flop's gated leaf is 90 ps ahead of the launching register.
* **LEF.** The DEF writer lists the supply pins first, and the route's session reads the DEF, so the ports of its database, and of the abstract written from it, come in another order than the base's.

Changes to the chain:

* ``eco_route.tcl`` puts an obstruction over every held clock wire on M4 to M7 for the route, two tracks wider on each side across the layer and one track longer at each end, and takes them off before the database is written (4,477 obstructions on the engine).
* ``eco_def.tcl`` writes the PINS section of each patched DEF back in the database's order of ports.
* ``eco_repair.tcl``, a new stage after the first route and its extraction, repairs the change alone on the extracted wires: the new cells, the changed nets (clock nets excepted) and the base cells on them are free, everything else is dont_touch. ``repair_design``, then ``repair_timing -setup`` by threshold-voltage swap, sizing and buffering only, then hold repair. A base cell that repair gave another outline keeps it only if it fits where it stands (every other base cell locked); otherwise it takes its base size at the new threshold voltage, back in its place. The cells are legalised into free sites, and every net whose pins changed or moved is routed again by a second run of ``eco_route.tcl`` (its lists and reports named ``eco_repair_route``), then extracted, and the swap stage follows.
* The repair first stopped on RSZ-3006 when base cells were dont_touch: a buffer in front of a base load is refused. Freeing the base cells on the changed nets mended that.

.. list-table:: Second run (working tree, 03:48 to 05:46 UTC)
   :header-rows: 1

   * - Step
     - Result
   * - Change
     - the same 367 cells added and 76 removed as the first run, 652 nets to route; 530 s
   * - Route 1 and 2
     - 4,477 obstructions; route 1: 1,564 violations after the first iteration, 7 markers after eight, 7 held nets given back (again the clock leaf ``clknet_2_0__leaf_u_core_regs.request_clk``); route 2: 0 markers, 1,192 s
   * - Port-register arrivals after the route (SS, before repair)
     - within 0.12 ps of the base on 509 of 511 registers; ``u_channel_regs.shift_cell[188].value_q[0]`` and ``shift_cell[10].value_q[0]`` 2.55 and 2.47 ps early
   * - Repair
     - before: setup -250.9 ps at SS, hold -11.6 ps at FF, 129 slew misses; ``repair_design`` 65 buffers, 23 slew misses left; setup -3.0 ps; hold -2.2 ps at FF; 4 base cells swapped to another threshold voltage, 2 sized in place (``_21958_`` INVx2 to INVx13, ``_22052_`` NAND2x1 to NAND2x2), 1 kept at its outline; 71 cells added; 145 nets to route again
   * - Repair route
     - route 1: 4 held nets given back; route 2: 0 markers, 997 s
   * - Swap stage (both corners in one session)
     - before setup -3.0 ps at SS, hold +5.2 ps at FF; after 3 swaps setup **+3.5 ps** at SS and hold **+5.2 ps** at FF; 3 slew misses left
   * - Port-register arrivals (``eco_compare.py``)
     - **fail** on the same two registers: 2.56 ps at SS, 1.99 ps at FF; every other register within 0.3 ps
   * - Feed-port slack
     - **fail** on four figures; setup from the input ports at SS -0.19 ps (base +0.06 ps)
   * - Touched clock nets at TT
     - 13.8 ps at worst (bound 54)

Both remaining misses were traced:

* The two registers sit below ``clock_tap_column_2``, whose net lost 1.9 fF (26.69 to 24.83 fF): the write-data net ``u_weight_store.page_macros[0].row_macros[1].u_sram.write_data[115]``, which takes a new load, ran on the track beside that net in the base (2.9 fF of coupling) and was routed elsewhere. The keep-outs stop new coupling; they cannot give back coupling that a rerouted base net takes away.
* The feed-port paths are the base's, cell for cell and wire for wire; what moved is the reference of the port budgets. The SDC places the budgets at the register nearest the mean clock arrival (``at_mean_arrival``), and the 11 new registers and the two early ones moved the mean, so the reference at SS went from ``u_cdc_regbus.core_rdata_q[9]`` to ``u_beam_in.stage_lane[2].lane_q[58]``: 0.8 ps later at setup (the input budget of ``feed_tready[5]`` then leaves -0.19 ps) and 1.8 ps earlier at hold.
* The swap stage read +3.5 ps where SS alone reads -0.19 ps: with both corners loaded, the SDC takes the register nearest the mean at both corners as the reference. Release 1.0.1 itself shows the same gap (+3.4 ps in the flow, +0.07 ps at sign-off), larger than the 0.26 ps that the stage's setup margin of 3 ps was set against.

The third run: copies of drivers beside clock nets, a wider swap margin and the base's budgets
-----------------------------------------------------------------------------------------------

Changes to the chain after the second run:

* ``eco_clock_coupled.py`` lists the base nets with 1 fF or more of coupling to clock nets in the base's SPEF (576 of the 14,194 signal nets that couple to a clock at all). ``eco_change.tcl`` gives the new loads of such a net a copy of its driver instead (three levels at most; a net driven by a register, clock gate, macro, tile or port keeps its loads), so that the net is not routed again. ``eco_repair.tcl`` keeps a base cell at its outline where one of its nets is listed.
* ``vt_swap.tcl`` mends setup to 8 ps instead of 3 ps: its margin was set against a gap of 0.26 ps between the stage and sign-off, and release 1.0.1 and the second run show 3.3 and 3.7 ps.
* ``eco_measure.tcl`` measures the change against the base's port budgets: it records the reference register of each clock that the SDC chose for the base, and with the base's table given it times the change against the same registers. ``eco_compare.py`` fails a change measured against other registers (``make eco-check-negative`` shows it).

.. list-table:: Third run (working tree, from 05:59 UTC)
   :header-rows: 1

   * - Step
     - Result
   * - Change
     - 368 cells added (the patch's 367 and ``eco_copy_24387``, an INVx4 copy of the driver of ``u_weight_store.page_macros[0].row_macros[1].u_sram.write_data[115]``, 5.7 fF to clock nets), 76 base cells removed, 654 nets to route
   * - Route
     - route 1: 7 markers, 6 held nets given back (again the clock leaf ``clknet_2_0__leaf_u_core_regs.request_clk``); route 2: 1 marker, 1 more given back; route 3: 0 markers, 1,256 s (the routes ran beside a base build in a fresh clone until 06:25)
   * - Port-register arrivals after the route (SS, before repair)
     - the same two registers 2.55 and 2.47 ps early: ``write_data[115]`` was still routed again, since the sweep took away its old load ``_27378_``, a gate of the old read path
   * - Repair
     - before: setup -252.8 ps at SS, hold -11.8 ps at FF, 121 slew misses; 66 buffers, setup -3.1 ps, hold -2.1 ps at FF; 31 base cells swapped to another threshold voltage, 1 sized in place (``_21958_`` INVx2 to INVx13), 2 kept at their outline; 72 cells added; 146 nets to route again
   * - Repair route
     - 4,547 obstructions; route 1: 5 markers, 5 held nets given back; route 2: 0 markers, 1,257 s
   * - Swap stage (margin 8 ps)
     - before setup -3.7 ps at SS and hold +5.2 ps at FF; 9 swaps; after, setup **+13.8 ps** at SS and hold **+5.2 ps** at FF in the stage's own timing; 3 slew misses left, all at the change's own gates: 328.4 ps at ``eco_27919/B`` and ``eco_27922/B`` and 321.0 ps at ``eco_27924/A`` (limit 320)
   * - Kept wires (``eco_wires.py``)
     - pass: of 27,550 base nets, 813 routed again or removed, the other 27,177 with the same pins and wires
   * - LEF against the base's
     - **pass**: the same file byte for byte
   * - Port budgets of the comparison
     - the base's reference registers at SS (``u_cdc_regbus.core_rdata_q[9]``, ``fabric_rdata_q[11]``) and at FF (``u_channel_regs.peak_cell[15].value_q[4]``, ``u_cdc_regbus.fabric_addr_q[7]``)
   * - Port-register arrivals
     - **fail** on the same two registers, 2.56 ps at SS and 1.99 ps at FF
   * - Feed-port slack against the base's budgets
     - setup from the input ports at SS +0.06 to **+10.92 ps**; four figures worse by 0.01 to 0.03 ps, which the check counts as misses: hold from the inputs at SS (+28.71 to +28.68), setup to the outputs at SS (+130.68 to +130.66), setup from the inputs at FF (+145.64 to +145.63), hold to the outputs at FF (+30.17 to +30.15)
   * - Touched clock nets at TT
     - 13.4 ps at worst on 6 nets (bound 54)
   * - Sign-off, in parts (``signoff run --only``, 08:16 UTC)
     - ``equiv`` PASS (the whole patch proved against the 1.1 synthesis); ``placement`` PASS; ``frozen`` 5 of 6 items: ports, pins, pin order, outline and placement kept, and one fail, the exception ``FILLER_*`` matching no change (sign-off finds no change of the fill), now taken out of ``signoff/bfn_engine.toml``; ``slack`` PASS (39 of 39 items: setup and hold in both modes at every corner, one corner a session); ``electrical`` **fail** on the three slew pins and on 13 AHB address ports (``ahb_haddr[2]``, ``[10]``, ``[11]``, ``[14]``, ``[15]`` and 8 more) that now meet logic with no buffer between; ``lvs`` **fail** on 8 shorts, among them wires into the inside of the new flops ``u_core_regs.clip_q[5]``, ``clip_q[4]`` and ``clip_q[0]`` and pairs of nets (``_11957_`` to ``net1799``, ``_05546_`` to ``net1800``): the router checks the held wires, which it reads as fixed shapes, against nothing else fixed, so a base wire over a new cell's pin or inner shapes on the same layer stands unseen unless a routed net meets it; ``clocks`` PASS (16 of 16); ``routing`` **fail**, 4 of 15 items: 58 rule violations and 4 shorts. 12 shorts and most corner-spacing and end-of-line violations on M2 lie by the new core-register flops (218 to 226 um, 134 to 139 um; ``_05546_`` and ``net1800``, ``_11957_`` and ``net1799``, ``_13622_`` and the inside of ``u_core_regs.clip_q[7]``). The rest are corner-spacing and end-of-line violations on M4 and M5 between new wires and held ones, and between wires of the change's route and of the repair's route (``eco_27622_Y`` and ``eco_27901_Y`` on M5). The routes had ended with 0 markers, so the router's checks against held wires, which it reads as fixed special wires, leave out rules that sign-off applies to the same shapes as regular wires; this is inferred from the results and not yet traced in the router. The run's figures: setup +10.1 ps and hold +4.3 ps (sign-off's, one corner a session); verdict SIGNOFF FAIL (frozen, routing, lvs, electrical). ``drc``, in a run of its own from 08:16 UTC, was stopped unfinished at 09:14 UTC, so it has no result.
   * - Picture
     - ``runs/img/bfn_engine_eco.png``: the 440 new cells (the change's 368 and the repair's 72) framed in red, new registers in blue

The sweep now leaves a dead gate in place, its output unconnected, where one of its input nets is listed as beside a clock net (``e01c922``), so that the net keeps its load and its wires. A fourth run with that change ran from 07:33 UTC in a clone of ``e01c922`` whose build folder held copies of the working tree's base and engine synthesis. The change stage kept three gates (``_27378_`` on ``write_data[115]``, ``_27386_`` on ``net5760``, ``_27414_`` on ``net7251``), so six fewer cells were removed (70), and 649 nets were routed in two routes (6 held nets given back, 0 markers at the end, 1,569 s for the second). Measured after that route and its extraction, at SS against the base's budgets (``eco_measure.tcl`` by hand), every one of the 511 port registers lies within 0.21 ps of the base, the two of the earlier runs included (``shift_cell[188]`` +0.13 ps, ``shift_cell[10]`` +0.21 ps). The run was stopped in its repair stage at 08:44 UTC to leave the machine to the sign-off runs, so its repair, swaps, final figures and checks are not known.

The fifth run: crossing nets, the router's check and buffered ports
-------------------------------------------------------------------

The third run's sign-off misses were traced on its own databases (working tree, 2026-12-27, from 09:25 UTC):

* LVS shorts: the router holds the other nets' wires as fixed special wires and checks them against no cell, so a base wire over a new flop's M2 pin or inner shape (``SDFHx1`` has both on M2) is never reported. ``eco_route.tcl`` now gives the router, before it routes, every held net whose wire touches a pin or inner shape of a cell on a net to route on the same layer (a pin of the net's own excepted). On the third run's patched layout this finds 10 nets in 32 s, exactly the nets of the 8 shorts that sign-off found.
* Routing violations: ``drt::check_drc`` on the third run's final database, every net regular, reports 591 markers, and on the base's final database 525 (357 of them end-of-line keep-outs, which the router does not obey and sign-off's routing check does not list). The 40 markers that the base does not have and that are not keep-outs are the shorts and the corner-spacing, spacing and end-of-line violations of sign-off's list. ``eco_route_check.tcl`` now runs this check after each route, with the base's report (made once by the same script) as the reference, and gives back the held nets of every new marker; on the third run's final database it gives back 23 nets and exits with code 3 (``runs/excerpts/bfn_engine_eco_check.txt``).
* Ports without a buffer: 13 AHB address ports have a hold delay cell (``HB4xp67``) ahead of their input buffer, and the patch's source lookup stepped over one buffer only. It now follows a port's chain of buffers and delay cells to the net that the base's logic reads.
* Slew: the three pins of 328 ps are loads of ``_06901_``, a base net of 170 um whose driver is a base ``OA21x2``. At the repair its wire read 21.6 fF and its slew 241 ps (within the margin of 10%); after the repair's route its wire read 29.5 fF. ``repair_design`` now works to margins of 30% on slew and 20% on capacitance.

The fifth run (``0e78f12``, ``make signoff`` in the working tree from 10:00 UTC, on the same base copy) passed the base step and the tile's whole sign-off (SIGNOFF PASS, 27 checks, setup +19.358 ps, hold +9.779 ps, as in release 1.0.1). The change stage added 368 cells and removed 70 (the fourth run's), with 642 nets to route. Its route did not converge within the four routes that the recipe then allowed:

.. list-table:: Fifth run, route of the change (every route routes all 652 nets and more)
   :header-rows: 1

   * - Route
     - Router markers
     - New markers in the check
     - Held nets given back
   * - 1 (10 crossing nets given before it)
     - 8
     - not checked
     - 7
   * - 2
     - 0
     - 29
     - 15
   * - 3
     - 0
     - 13
     - 8
   * - 4
     - 0
     - 10 (4 within one routed net)
     - 4; the bound of four routes was reached and the stage failed at 12:10 UTC

Each route took about 23 minutes and each check about 5. Every route routed all of the change's nets again, and with them the router made new violations beside other held wires. The sign-off script then went on to the engine's checks, and their make started the failed route again from its first route, which emptied the list of given-back nets; the run was stopped at 12:14 UTC. ``scripts/run_signoff.sh`` now runs no engine step after a failed engine build. A fifth route, run by hand with the list rebuilt from the logs, was lost when the route script was replaced during its run (OpenROAD reads a script as it runs it).

The routes now work in rounds (``cb96c59``): each route writes its result as DEF, and a later route reads that result and routes only the nets in the markers of the last route or check, with every other net held, those routed before included. The rounds accumulate the nets of earlier markers, since a marker otherwise moves between two held neighbours of one net (``net7153`` against ``_03747_`` and ``_13719_`` in turn). A version of the check that also gave the next route every net within 1 um of a marker ran once, in the sixth run's check 6: it named 110 nets, clock trunks among them, and was taken out before any route used its list. The recipe now allows eight routes: the sixth run needed eight, two of them spent on the moving marker before the rounds accumulated.

.. list-table:: Sixth run, route of the change in rounds (working tree, ``make`` from 12:45 UTC with the scripts of ``cb96c59``)
   :header-rows: 1

   * - Route
     - Nets routed
     - Time
     - New markers in the check
   * - 1 (10 crossing nets given before it)
     - 652
     - 23 min
     - 8 router markers, 7 held nets given back; 15 nets to the next route
   * - 2
     - 15
     - 6.4 min
     - 22 (4 within one routed net), 12 held nets given back
   * - 3
     - 29
     - 7.8 min
     - 8 (4 within one routed net), 2 held nets given back
   * - 4
     - 6
     - 2.7 min
     - 5 (4 within one routed net): ``_13719_`` and ``net7153``
   * - 5
     - 2
     - 2.6 min
     - 5 (4 within one routed net): ``_03747_`` and ``net7153``
   * - 6
     - 2
     - 1 min
     - 5 (4 within one routed net): ``_13719_`` and ``net7153`` again; the bound of six routes was reached

The route was then taken on by hand from round 6's result (``7e7b5bc``'s scripts, the recipe's commands with rounds 7 and 8): the round list was rebuilt from the logs as the 46 nets of every marker of routes 1 to 6, and the list of given-back nets cut back to its 31 nets before the 1 um try.

.. list-table:: Sixth run, rounds taken on by hand
   :header-rows: 1

   * - Route
     - Nets routed
     - Time
     - New markers in the check
   * - 7
     - 46
     - 9.4 min
     - 6 (5 within one routed net, ``net7153`` among them): ``eco_22725_Y`` and ``eco_22782_Y`` (corner spacing on M3)
   * - 8
     - 47
     - 8.8 min
     - 5, all within one routed net: the check passes them to sign-off

Measured after that route and its extraction, at SS against the base's budgets (``eco_measure.tcl`` by hand), all 511 port registers lie within 0.20 ps of the base (``u_channel_regs.shift_cell[10].value_q[0]`` +0.20 ps, ``u_scale_r1.psum_1_q[42]`` 0.13 ps, ``shift_cell[188]`` 0.11 ps), the clock leaf routed again for crossing a new flop included. The feed-port figures before the repair are setup from the inputs +0.06 to +0.12 ps, hold to the outputs +61.20 to +61.27 ps, and two worse: hold from the inputs +28.71 to +28.64 ps and setup to the outputs +130.68 to +130.62 ps.

``make`` then took the chain on from the routed database (14:38 UTC). The base's check report was given the date of the check script, whose change since the report was made does not touch the part that writes it, so that make would not route the change again. The repair read setup -254.5 ps at SS, hold -13.8 ps at FF and 119 slew misses before it; ``repair_design`` at the new margins inserted 116 buffers (66 in the third run) and left 23 slew misses, as many as at the margin of 10%; after setup and hold repair, setup -3.2 ps at SS and hold -2.1 ps at FF in its own view; 6 base cells swapped, 7 sized in place, 2 kept at their outline; 120 cells added and 235 nets to route again (146 in the third run). Its route ran in three routes from 14:43 to 15:09 UTC: the first routed the 235 nets (3 router markers, 3 held nets given back), the second 6 (its check: 10 new markers, 9 held nets given back), the third 20, whose check passed but for 1 marker within one routed net. The swap stage then read setup -0.1 ps at SS and hold +6.2 ps at FF, and after 9 swaps setup +8.1 ps at SS and hold +6.2 ps at FF in its own view, with no slew miss left (``vt_swap.tcl``, 15:10 UTC). The final database, GDS and final report were written; the run was stopped at 15:15 UTC while it wrote the views, so the ECO's own checks and sign-off did not run.

Checks of the sixth run's result
--------------------------------

Sign-off ran on the sixth run's final database as it stood (``signoff run`` with its own output folder, 15:25 to 16:03 UTC on 2026-12-27, ``runs/excerpts/bfn_engine_eco_sixth_checks.txt``): 29 checks passed, ``frozen``, ``equiv``, ``lvs``, ``drc``, ``electrical``, ``gatesim``, ``rtl`` and ``slack`` among them, and two failed:

* ``routing``: three end-of-line keep-out markers on M4 at (230.22, 134.21 to 134.23) um between ``_03667_`` and ``_13817_``, both routed by the change. The route's check had left every end-of-line keep-out out, as the base has 357 in the router's check and passes sign-off's; it now leaves out only those that the base's check lists (``cc99e4c``). These three were the only new end-of-line keep-outs between two nets in the change's last check; the markers within one routed net that the check passes on (``net7153``, ``net6961``, ``net1798``, ``eco_22429_Y``) were not among sign-off's violations.
* ``record``: wire length 486,300 um against the 472,532 um of release 1.0.1 in ``runs/signoff.csv`` (2% allowed). The change adds wire; a whole run with ``--record`` renews the figure.

The ECO's own checks, run by hand with the recipes' commands: all 511 port registers within 0.20 ps of the base at SS and 0.10 ps at FF, clock-pin slew 14.48 ps at worst on the 7 touched clock nets (bound 54 ps), every kept base net with its pins and wires (27,160 nets), the LEF the base's byte for byte. Four feed-port figures read worse than the base's, by 0.05 to 0.07 ps. Their paths, read in full at both corners against the base's (``report_checks`` with the clock paths expanded):

* Every feed-port path moved with the reference register of the port budgets. The measure placed the budgets at the base's reference register, but at that register's clock arrival in the change; the register's clock came 0.057 ps earlier at SS and 0.062 ps later at FF. At SS the column-2 trunk net ``clknet_0_clock_root_column_2_large_net`` lost 0.061 fF: 0.229 fF of coupling to ``net6015``, which the change routed again, less 0.049 and 0.055 fF gained from two other nets. The chip's budgets do not move with the block's clock tree, so the budgets now lie at the base's times: the base's table gives its reference register's late and early arrival, and the change's measure adds them to input delays and takes them from output delays in place of the reference pin (``eco_budgets.tcl``). The comparison fails when the change's budget times are not the base's, and a new failing case shows that. Measured so, the base's own database gives each figure again within the rounding to a femtosecond (hold to the outputs at SS +61.203 ps against +61.204 ps), and the comparison allows no loss beyond that rounding.
* One figure stayed worse: hold from ``feed_tready[5]`` into ``feed_port[5].out_q[16]`` at SS, +28.696 ps against +28.710 ps. That port's registers took their clock 0.013 ps later: ``clknet_1_0_0_clock_root_east_large_net`` had 0.060 fF more capacitance to ground and no coupling that changed by more than 0.01 fF, which fits couplings under the extraction's threshold, counted as ground, from rerouted wires near it. No route rule keeps every rerouted wire out of reach of every clock net, so the swap stage now holds the figures: with the base's tables it mends each feed-port endpoint under the base's figure (plus 0.01 ps) by one-cell threshold-voltage swaps, and keeps a swap only where every feed-port figure stays at or above its target, the other kind of slack through the cell stays at or above its margin, and the cell's slew stays bounded. On the sixth run's repaired database it made 5 swaps, and all eight figures came out at or above the base's (hold from ``feed_tready[5]`` at SS +29.496 ps); the comparison then passed, with the stage's own figures unchanged (setup +8.1 ps at SS, hold +6.2 ps at FF).

The 23 slew misses left by ``repair_design`` in the sixth run were traced on the change's database: they lie on 9 nets whose drivers took a wire buffer (``wire116``, ``wire50`` and others) from the repair, such as the scan output ``QN`` of the new ``u_scale_r0.clip_3_q`` (551 ps). The repair times each such driver's short new net with the extracted wire of the whole former net, which no longer exists after the route. After the repair's route and its extraction none is left (the swap stage found no slew miss, and sign-off's ``electrical`` passed).

The seventh run
---------------

The seventh run took the ECO again from the base's check with the scripts of ``f20ffd3``: budgets at the base's times, the feed-port round of the swap stage, and end-of-line keep-outs counted in the route's check (``make`` in the working tree from 15:56 UTC, with the router at 8 threads while a clean build of the base ran beside it; ``runs/excerpts/bfn_engine_eco_seventh.txt``).

.. list-table:: Seventh run, route of the change in rounds
   :header-rows: 1

   * - Route
     - Nets routed
     - Route ended
     - Check: new markers (within one routed net)
   * - 1 (10 crossing held nets given before it)
     - 652
     - 16:20 UTC (19 min), 8 router markers, 7 held nets given back
     - none, the router's markers go to the next route
   * - 2
     - 15
     - 16:25 UTC
     - 40 (13), 13 held nets given back
   * - 3
     - 43
     - 16:45 UTC (14 min)
     - 28 (13), 1 held net given back
   * - 4
     - 47
     - 17:02 UTC
     - 28 (17), 4 held nets given back
   * - 5
     - 52
     - 17:18 UTC
     - 13 (13): passes, the rest left to sign-off

The new markers of checks 2 to 4 were end-of-line keep-outs, end-of-line spacings and corner spacings in one crowded place at (223 to 232, 119 to 139) um, between routed nets and held ones that the rounds gave back; each round cleared the pairs of the round before and left fewer. The repair read setup -254.5 ps at SS and hold -13.9 ps at FF before it, inserted 115 buffers, added 119 cells in all, swapped 6 base cells to another threshold voltage and sized 7 in place, and gave 233 nets to its route. That route took four routes (17:30 to 18:08 UTC: 3 router markers after the first, then 16 and 5 new markers in the checks) and passed but for 4 markers within one routed net. The swap stage read setup +3.3 ps at SS and hold +4.8 ps at FF in its view, made 5 swaps for setup and 5 for the feed ports, and left setup +8.1 ps at SS and hold +4.8 ps at FF; before its feed-port round, hold from the feed inputs at SS read +28.691 ps against the base's +28.710 ps, and after it +29.491 ps, with every other feed-port figure at or above the base's. The final database, views and pictures were written at 18:17 UTC.

``scripts/run_signoff.sh``, the recipe of ``make signoff``, then ran on that build in the working tree at ``b75e193`` (18:17 to 19:15 UTC), its base and engine steps finding everything built, and passed all ten steps (``runs/excerpts/eco_seventh/``):

* ``bfn_engine`` SIGNOFF PASS, 30 checks, ``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``routing``, ``lvs`` and ``drc`` among them (``record`` renewed by the run): setup +7.7 ps at SS, hold +4.8 ps at FF, 161.79 mW, 486,303 um of wire, 32,077 timed endpoints. ``frozen`` counts 487 cells added, 70 removed, 23 resized, none moved and 878 nets routed again.
* ``bfn_tile`` SIGNOFF PASS, 27 checks, with release 1.0.1's figures to the last digit (setup +19.358 ps, hold +9.779 ps, 8.3551 mW, 79,045 um).
* The ECO's own checks with their five failing cases: all 511 port registers within 0.67 ps of the base at SS (``u_spine.skew_stage[2].beams_q[205]``) and 0.27 ps at FF, bound 1 ps; every feed-port figure at or above the base's (hold from the inputs at SS +29.491 against +28.710 ps, setup from the inputs at SS +4.817 against +0.065 ps); clock-pin slew 14.48 ps at worst on the 7 touched clock nets; 27,157 kept base nets with the same pins and wires; the LEF the base's byte for byte. The core clock's reference register came 0.36 ps earlier at SS than in the base, against 0.06 ps in the sixth run: the extra rounds routed more wires beside the trunks.
* Scan shift through every chain with the new flops, flat timing of both levels in both modes at SS and FF (worst +8.1 ps setup at SS, +4.8 ps hold at FF), the four-state check, and the tile's and engine's own checks.

The release bars ran on the same files beside it: ``bfn_tile`` SIGNOFF PASS, 28 checks (18:28 to 18:51 UTC), ``bfn_engine`` SIGNOFF PASS, 31 checks (18:28 to 19:15 UTC). ``make handoff`` wrote both levels' views (19:07 to 19:15 UTC): the engine's Liberty views match the block within 0.00 ps at 875 inputs at SS and FF, the pin order tables came out unchanged, and the clock latency table took the ECO's figures (``doc/clock_latency.csv``). This is a build of the working tree, not the clean run from a fresh clone that a release needs.

A clean build of the base ran beside it in a fresh clone (15:25 to 18:09 UTC, the tile and the engine of release 1.0.1 at 4 threads): its final database, DEF, SPEF, synthesis netlist and the tile's database and GDS are byte for byte those of the base in the working tree. That run was stopped when its ECO began, since its ECO and sign-off, about three more hours, could not end in the time left (``runs/runs.rst``).

Open
----

* The route of the change converges to markers within one routed net, which the check leaves to sign-off (same-net spacing and end-of-line on ``net6961``, ``net1798``, ``net7153`` and ``eco_22429_Y``). Sign-off's routing check did not list them on the sixth run's result.
* The feed-port figures depend on clock arrivals that rerouted wires move by hundredths of a picosecond; the swap stage mends them by swaps, and a change whose feed-port endpoints cannot be mended that way fails the comparison. The cause, couplings under the extraction's threshold, is read from the SPEF totals only.
* The slew margins of the repair (30% and 20%) are set from one net of the third run; they took the repair from 66 buffers to 116 and its route from 146 nets to 235.
* A route recipe that fails loses its list of given-back nets and its round list on the next start, so a stopped route begins again from its first route (23 minutes).
* The removed-cell list of ``[frozen]`` follows the change stage's ``eco_removed.tsv`` by hand.
* No run from a clean checkout of 1.1: the whole sign-off, the release bars and the hand-off ran on the working tree's build of the seventh run. A clean run takes about six and a half hours here: the base 2 h 45 min (at 4 threads, as release 1.0.1 was built, which its layout needs), the ECO about 2 h 20 min with the router at 8 threads, and sign-off about an hour.
* Port-register arrivals moved by up to 0.67 ps at SS in the seventh run (bound 1 ps), against 0.20 ps in the sixth: the rounds that clear end-of-line keep-outs route more wires beside the clock trunks, whose keep-out covers only the tracks beside them on M4 to M7.
* The router does not weigh end-of-line keep-outs fully while routing, so the route's check finds them and the rounds clear them pair by pair: the seventh run's change route took five routes and its repair route four.
* The pin-access check of the change stage is not seen failing: with one new cell covered by routing obstructions on M1 and M2, shifted off the placement grid by a third of a track, turned R90, or put on top of a base cell, the router's pin access still found an access point for every pin (``make eco-access-negative``, which fails; ``runs/excerpts/bfn_engine_eco_access_negative.txt``). The router's pin access rates each class of like-placed cells, not each cell among its neighbours, so this check may never fail for this library; the route, which gives back the nets of a pin without access (DRT-1231) and checks every result, is what protects the change.
* A new leaf buffer on an east branch without port registers is not tried: each new flop takes an existing leaf.
* OpenROAD has no router that adds a branch to a kept wire; a base net that gains or loses a load is routed again whole, which is why nets beside clock nets are spared by copies and kept gates rather than routed.
