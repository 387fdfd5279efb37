Naiad-BFN design specification
==============================

Naiad-BFN is the forward-link beam-to-feed matrix engine of a gateway beamforming ASIC. It maps B beam signals onto 128 feed-element signals of an unprocessed satellite feed array. Every feed sample is the complex dot product of B beam samples and B calibration-corrected weights, both 8-bit I/Q, summed exactly at 22 bits and scaled to 12 bits by a programmable shift per feed with round-half-even and saturation. The gateway ASIC carries twelve engines, one per 15.6 MHz feeder-link sub-band. The engine is built in ASAP7 and runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface specification (``doc/interface.rst``). This document gives the architecture, the floorplan, the clocking and the budgets that the implementation follows.

Size
----

The tile parameter ``TILE_BEAMS`` is the number of complex multipliers in one tile, and B = 4 x ``TILE_BEAMS``. It is set once, in ``rtl/bfn_params.vh``, as the default of the tile's parameter; the tile is hardened with that value and instantiated with no override. The value was chosen from the first ORFS synthesis of the tile at the slow corner (LVT, flat, same settings for all three), as the one whose cell count is nearest the estimate of 22,000:

.. list-table::
   :header-rows: 1

   * - ``TILE_BEAMS``
     - B
     - Cells
     - Area (um\ :sup:`2`)
     - Flops
   * - 6
     - 24
     - 14,034
     - 1,668.6
     - 483
   * - 7
     - 28
     - 15,970
     - 1,906.3
     - 549
   * - 8
     - 32
     - 18,064
     - 2,154.4
     - 615

``TILE_BEAMS`` is 8, so B is 32. The frame stays 64 cycles and the feed count 128 at every value.

Schedule
--------

A frame is 64 core cycles and carries one time sample of all 128 feeds. A block is eight time samples and takes 512 cycles in the array. The sequencer starts a block when a complete input block is held and the output page that the block will write has been read out. It then runs the 512 cycles without a stall, and back-to-back blocks start exactly 512 cycles apart.

A block has 64 slots of eight cycles. In slot s, row 0 computes feed f = 16 (s div 8) + (s mod 8) and row 1 computes feed f + 8. During the eight cycles of a slot the beam bus carries samples t = 0 to 7 of the block while the weights stay fixed, so each tile loads one weight word per slot. The pair (f, f + 8) at sample t is beat s div 8 of frame t on port s mod 8.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Module
     - Level
     - Clock
     - Function
   * - ``bfn_beam_in``
     - top
     - core
     - AXI4-Stream slave, beat count, ``beam_tlast`` framing, four-beat staging into 256-bit half words
   * - ``bfn_corner_in``
     - top
     - core
     - Input corner turn, 4 x fakeram7_64x256: page (2) x beam half (2), address = sample
   * - ``bfn_weight_store``
     - top
     - core
     - 4 x fakeram_256x128: page (2) x row (2), address = 4 x slot + column; register-side read-modify-write of one 16-bit weight, written back to the page that it read
   * - ``bfn_sequencer``
     - top
     - core
     - Start rule, slot and sample counters, page tags, ACTIVE_PAGE, SWAP, SHADOW_BUSY
   * - ``bfn_spine``
     - top
     - core
     - Beam skew stages, row weight buses and per-tile weight load, per-column run enable, result tags
   * - ``bfn_tile`` (8)
     - tile
     - core
     - Eight complex multipliers, local sum, partial-sum adder
   * - ``bfn_scale`` (2)
     - top
     - core
     - Shift, round-half-even, 12-bit saturation, peak of each sample
   * - ``bfn_channel_regs``
     - top
     - core
     - Two banks of 128 shifts, 128 peaks
   * - ``bfn_corner_out``
     - top
     - core
     - Output corner turn, 4 x fakeram_256x64: page (2) x half (2), half = slot bit 5, address = {slot[4:0], sample}
   * - ``bfn_feed_out``
     - top
     - core
     - Eight AXI4-Stream master ports with their read schedule
   * - ``bfn_core_regs``
     - top
     - core
     - Core side of the register map
   * - ``bfn_ahb_slave``
     - top
     - fabric
     - AHB-Lite slave, address checks, ID and CONFIG
   * - ``bfn_cdc_regbus``, ``bfn_cdc_reset``
     - top
     - both
     - Register crossing (four-phase handshake) and the crossing resets
   * - ``bfn_sram_*``, ``bfn_clock_gate``, ``bfn_sync``, ``bfn_reset_sync``
     - both
     -
     - Wrappers of the SRAM macros, the ICG cell, two-flop synchronizers and the reset synchronizer

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 24 34 22

   * - Memory
     - Macros
     - Organisation
     - Accesses a cycle
   * - Input corner turn
     - 4 x fakeram7_64x256
     - page x beam half, address = sample; words 0 to 7 of each page hold a block
     - one write (input page), two reads (array page)
   * - Weight store
     - 4 x fakeram_256x128
     - page x row, address = 4 x slot + column
     - one read per row in slot cycles 0 to 3 (active page); register access (shadow page)
   * - Output corner turn
     - 4 x fakeram_256x64
     - page x half, half = slot bit 5, 48 of 64 bits used
     - one write; up to one read per macro

The input page being filled and the page being read by the array are different macros, and so are the active and shadow weight pages, so no SRAM port is ever asked for two accesses in one cycle.

The output corner turn is written slot by slot and read frame by frame. Port k reads beat j of frame t of a page in cycle 480 + 64 t + 8 j + k after the page's first write, or later if it is held back, never earlier. Half 0 (slots 0 to 31) is complete 256 cycles after the first write, and every read of half 1 is scheduled at cycle 512 or later, when the page's last write is done, so a read never meets a write on the same macro and never reads an unwritten word. A page is released when all eight ports have read its 64 words each.

Each port buffers two beats: its output register, which drives ``feed_tdata``, ``feed_tvalid`` and ``feed_tlast``, and one skid entry, with a credit count that lets a read be granted only against a free place. ``feed_tready`` comes from the framer with 650 ps of input delay and cannot be registered first, since AXI4-Stream takes a beat in the cycle in which ``tvalid`` and ``tready`` are both high. Every register that it decides (the credits, the valid and skid flags, the last flag, the output word and the read request's eligibility) therefore has both next values prepared from registered state, kept apart through synthesis, and ``feed_tready`` only selects between them; no clock-gate enable depends on it. The output register's gate opens whenever a beat waits, and the register keeps its beat unless ``feed_tready`` takes it.

Tile
----

The tile has four register stages: operands (beam and weight registers, 2 x 128 bits), complex products (8 x 34 bits), local sum (2 x 20 bits) and partial sum (2 x 22 bits). The weight register is loaded once per slot; each stage is clocked through its own clock gate, opened by a run enable that is delayed one cycle per stage, so the last samples of a stream leave the array when the input stops. The datapath has no reset. A sample on ``beam_in`` in cycle n reaches ``psum_out`` in cycle n + 4, and ``psum_in`` is sampled in cycle n + 3. Each column of a row gets the beams one cycle after its west neighbour, so the partial sum passes one tile per cycle, from the west neighbour's partial-sum register across the channel and through the 22-bit adders into this tile's partial-sum register.

The operand, product and partial-sum registers are placed in bit slices by ``flow/bfn_tile/slices.tcl``: the operand slices along the south pins in lane order, the product slices above their multiplier lanes, and the partial-sum slice at the east pins. ``scripts/check_slices.tcl`` checks every such register after detailed placement and after routing: inside its slice and within 2 um of its site.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup / hold
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - 30 / 10 ps
     - everything but the register interface
   * - ``fabric_clk``
     - 2.0 ns, asynchronous to ``core_clk``
     - 60 / 10 ps
     - AHB slave and the fabric side of the crossing

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. OpenSTA passes no rising clock edge through a clock gate whose SE is held at 1, so the shift SDCs do not hold ``scan_en`` at 1 at the port, which would leave every register behind a gate unclocked. The tile's shift SDC leaves ``scan_en`` free, so that both the SI and the D input of each scan flip-flop are timed at the shift rate. The engine's holds SE at 1 on its scan flip-flops and at 0 on its clock gates, which pass the clock on the same arc: its ``scan_en`` reaches both clock domains, and a path from it into the other domain would be a crossing with no bound that its 40% shift budget can meet. Every register is clocked in ``shift`` at both levels. Every flip-flop is a scan flip-flop, and each chain stays in one clock domain. Clock gates are the kit's integrated clock-gate cells with their test enable on ``scan_en``: the RTL names ICGx1, and the engine's clock tree stage takes larger ones where their register pins need it for clock slew.

``core_rst_n`` reaches the core domain through ``bfn_reset_sync``, which takes both of its edges through a two-flop synchronizer (``u_sync``) and delays the assertion by one more flop (``reset_q``). An assertion taken asynchronously would reach the registers on different edges, since the reset net spans the whole domain, whereas the synchronized ``core_reset`` is taken by every core register on the same edge. The early output ``port_reset`` resets the two port handshake registers, ``ready_q`` of ``bfn_beam_in`` (``beam_tready``) and ``out_valid_q`` of each ``bfn_feed_port`` (``feed_tvalid``), one edge before ``core_reset`` reaches the rest of the domain, so no port completes a transfer on the edge at which the domain takes its reset. Both outputs are released on the same edge, the second after ``core_rst_n`` rises, and in test mode both follow ``core_rst_n`` directly. A register access to the weight store keeps the page of its read (``capture_page_q``, then ``finish_page_q``) for its write-back, so the word is written back to the page that was read even if ACTIVE_PAGE changes in between.

``fabric_rst_n`` is the fabric domain's synchronous reset, with no release synchronizer. Each reset reaches the other side of the register crossing through a two-flop synchronizer, for assertion and release alike, so no reset enters a running domain asynchronously. ``fabric_rst_n`` is registered once in the fabric domain (``fabric_reset_n_q``) ahead of the core side's synchronizer, because its AHB-Lite budget of 1.0 ns outside leaves no room for the wire within the one core period that a crossing path is given. Register writes are not posted: OKAY is given only once the core domain has carried the write out. The resets' effects and minimum lengths are in the interface specification.

Floorplan
---------

Tile
~~~~

The tile is 81.216 x 54.54 um (1.49 : 1), with a core of 79.056 x 52.38 um (194 rows). The outline is derived from measured area, so that the routed cells and taps fill 58% of the core. The first full pass sized the core for 18% growth from the scan netlist, but the cells grew less and the tile routed at 53.5% in an 85.536 x 56.7 um die. With the minimum input delays below, the tile measured 2,395 um\ :sup:`2` of cells after global routing on that outline, about 2,410 um\ :sup:`2` routed with taps, so the core must hold 4,155 um\ :sup:`2` at 58%. The own outline check holds the routed tile to 57 to 59%. The tile routes on M1 to M6 with its supply pins on M6. ``psum_in`` is on the west edge and ``psum_out`` on the east edge, bit k of both at the same height, so the partial sum crosses each channel straight. The beam, weight and control pins are on the south edge, lanes west to east with the beam and weight bits of each lane together.

Engine
~~~~~~

The engine is 438.048 x 211.41 um (2.07 : 1, 92,608 um\ :sup:`2`), routed on M1 to M7 with an M8 and M9 power mesh. The upper row of four tiles lies along the north edge and the lower row along the south edge, mirrored about the x axis, so the south edges of both rows face the spine. The channels between tiles in a row are 12 um.

The spine between the rows is 100 um tall. Its twelve SRAMs stand in one row at mid-height: the input corner turn at the west, the weight store in the middle, the output corner turn at the east, each with a pin-access channel of 10 um on its pin edge (facing pairs share a 20 um channel). Register strips along both edges of the spine hold the beam skew stages at each column's pins. A 20 um west strip holds the beam input and, at its north end, the register interface with the AHB pins. A 20 um east strip holds the scaling units, the shift and peak tables and the feeder-link registers, where the two partial sums arrive from the east ends of the rows.

The spine's east-west bus runs on M4 and M6 in the strips and on M6 over the SRAMs, which block M1 to M4; M5 and M7 carry the drops to the tile pins. The track budget at each cross-section:

.. list-table::
   :header-rows: 1

   * - Cross-section
     - Wires
     - M6 tracks over the SRAMs
     - M4 + M6 tracks in the strips
     - Use
   * - Input corner turn, east end
     - 1,252
     - 731
     - 1,108 + 831
     - 49%
   * - Weight store, west end
     - 612
     - 1,312
     - 333 + 250
     - 34%
   * - Output corner turn
     - 720
     - 656
     - 1,208 + 906
     - 26%

Clock structure
---------------

``core_clk`` enters on the west edge at the spine. Its tree is balanced to the eight tile clock pins, allowing for the tiles' own insertion delay from their timing views, and to the top's registers. The SRAM clock pins are joined to the register tree after it is built, about 30 ps ahead of the registers that drive them, so that the SRAMs' 50 ps hold is met without a buffer on each of their inputs; their read paths have the room. ``fabric_clk`` enters at the north-west corner with the AHB pins and clocks only the register interface. On both clocks, a clock gate with more than eight registers drives a tree of its own, and a gate with eight or fewer drives its registers alone, sized so that every register clock pin stays within the 60 ps slew limit at the typical corner. The tree stage sizes these drivers on estimated wires at the slow corner; after detailed routing, a stage reads the extracted wires at the typical corner and lists each driver whose register pins are over 54 ps with the larger size that brings them under, and the ECO resizes those ahead of its repair and reroute (``runs/engine_routing.rst``, clock-pin slew after routing).

Tile views at the top
---------------------

The tile is timed at the top on its Liberty views. Their input constraints are written from the routed tile's own derated timing, as tables over the input's slew, and each input carries its slew limit, so that the engine's repair and sign-off see the tile's boundary as the flat netlist has it (``runs/hand_off_views.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Basis
   * - Tile partial-sum cycle
     - 1,000 ps
     - 250 ps from the west tile's register to its ``psum_out`` pin, 10 ps across the channel, 740 ps inside this tile to its partial-sum register
   * - Tile partial-sum hold
     - ``psum_in`` changes no earlier than 25 ps after the tile's mean clock arrival, ``psum_out`` no earlier than 40 ps
     - the west tile's ``psum_q`` reaches its pin 42 ps after its mean arrival at FF, and the engine's tree holds two neighbouring tiles' clock pins within 15 ps of each other
   * - Tile south inputs
     - 400 ps outside, 570 ps inside; changes no earlier than 10 ps after the tile's mean arrival
     - spine registers at the tile's pins, 28 ps clock to output at FF, within 15 ps of the tile's mean arrival
   * - Beam input, west edge
     - 450 ps outside
     - the channelizer abuts the west edge
   * - Feeder-link ports, east edge
     - 650 ps outside, 350 ps inside
     - registers at the east edge within 30 ps of the mean clock arrival
   * - AHB-Lite and ``fabric_rst_n`` (HRESETn), north edge
     - 1.0 ns outside
     - against ``fabric_clk``
   * - SLVT share
     - at most 28% of cells at each level
     - LVT first, SLVT only from repair
   * - Static IR drop
     - 1% in the tile, 2% at the top
     - the drops of the two levels add up to the 3% limit
   * - SRAM power
     - 44 mW
     - 3 mW for each 16-kbit macro (8), 5 mW for each 256 x 128 macro (4)
   * - Slew at a tile pin
     - 305.4 to 319.9 ps at SS, a limit for each input in the tile's views
     - the kit's 320 ps at the first cell inside, less what the tile's wire from the pin adds

RTL freeze
----------

The RTL was first frozen at commit ``035da03``, once both levels had been synthesized and placed at full size. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason. The first full pass called for one change: the engine's whole sign-off run missed setup and hold on the paths from ``feed_tready`` into the feeder-link ports (``runs/engine_routing.rst``), and the ports were changed so that ``feed_tready`` only selects between prepared next states (commits ``1da008e`` and ``9ee04ea``; the ports behave the same cycle for cycle). Release 1.1 made two more changes: the CLIP register (commit ``aaad1a4``, below), and the reset repair of commit ``fb18ad3``, whose reasons were failing cases at the ports and in the weight store (design review, R23 to R26). The RTL is frozen at commit ``fb18ad3``.

Sign-off against the budgets
----------------------------

The ``make signoff`` of release 1.1 at commit ``b61c823`` (06:15 UTC on 2026-12-28, the second run in its clone) gave SIGNOFF PASS at both levels, and its figures stand against the budgets above (``runs/runs.rst``, ``runs/excerpts/release_1.1/``): the tile met setup at SS by 19.4 ps and hold at FF by 9.8 ps; the engine met setup by 11.4 ps and hold by 0.9 ps, and the flat run of both levels met every group across the tile boundaries and channels by 18.3 ps or more. The feeder-link port registers arrived within 34.6 ps of the mean, the worst register clock pin had 59.2 ps of slew at TT, SLVT was 1.7% of the tile's cells and 0.4% of the engine's, and the static drop was 0.30% in the tile and 1.72% in the engine, at 161.5 mW with the SRAMs counted at their 44 mW.

Release 1.1: clip register
--------------------------

Release 1.1 adds one core-domain register, CLIP at ``0x001C``, and ID reads ``0x42464E02``. Bit k of CLIP is set when a sample of port k (slot mod 8 = k) is saturated by its scaling unit, and a read returns the bits and clears them. The interface specification gives the register's full behaviour. The gain control needs it because the peak is taken before the shift, and the shift in use changes at a page swap, so the peak alone cannot tell whether samples were clipped. It adds a few cells at the top, leaves every existing register and its name as it was, and does not touch the tile. Release 1.1 lays the engine out anew from its sources, with the reset repair, and the tile's layout is that of release 1.0.1.

A sample is saturated when ``sat12`` changes its rounded value in I or in Q. That is the case when the quotient x / 2\ :sup:`s` rounded down is above 2047, is 2047 and rounds up, or is below -2048 unless it is -2049 and rounds up to -2048. The flag is therefore computed in the round stage of ``bfn_scale``, where the whole quotient is known, and registered beside the rounded value. The saturate stage cannot compute it, because the fields registered for it (below, round-up and the low 12 bits) are the same for a quotient of -2049 and one of -6145 when both round up. At shift 1, x = -4097 gives -2048.5, which rounds to the even -2048 and is in range, while x = -12289 gives -6144.5 and saturates, and both reach the saturate stage with the same fields. x = 4095 at shift 1 gives 2047.5, which rounds to 2048 and saturates to 2047, so it sets the flag. x = -6145 at shift 1 (quotient -3073) saturates and sets it too.

The flag is qualified by the round stage's valid and goes with the sample's port index, which is the same for both rows of a slot, to ``bfn_core_regs``. There, both are registered on arrival and set one of the eight CLIP bits. A read takes the bits in its execute cycle and clears only those, so a flag that arrives in the same cycle stays set and is returned by the next read. A bit is set when the sample is scaled, which is ahead of the beat on the port.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock and reset
     - Content
   * - ``u_scale_r0.clip_3_q``, ``u_scale_r1.clip_3_q``
     - 1 each
     - round-stage clock gate, no reset
     - the row's sample in the round stage saturates, in I or Q
   * - ``u_core_regs.clip_flag_q``
     - 1
     - ``core_clk``, core reset
     - either row's flag, registered on arrival
   * - ``u_core_regs.clip_port_q``
     - 3
     - ``core_clk``, no reset
     - port index of that sample (slot bits 2:0)
   * - ``u_core_regs.clip_q``
     - 8
     - ``core_clk``, core reset
     - CLIP

Synthesis merges ``clip_port_q`` with the identical tag register of the output corner turn (``u_corner_out.tag_4_q[2:0]``), so the synthesized engine gains 11 flip-flops (5,495 to 5,506) and grows from 21,484 to 21,644 cells.
