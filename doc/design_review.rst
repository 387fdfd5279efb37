Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. Each finding below came with a failing case worked through the plan, and the plan was fixed before the RTL was written. Cases R14 to R17 came from a second reading of the plan and are handled the same way. Cases R23 to R26 are faults of the reset scheme and constraints found in the built design, and R27 to R29 came from a review of the repaired reset scheme by a reviewer who had only the requirements and the plan. The last column names the bench run (``+test=NAME`` of ``tb/bfn_engine_tb.sv``) or the flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The row-0 tiles took ``psum_in`` = 0 at every column. With all beams and weights at 1 + 0j, row 0 gave I = 8 instead of 32, and the column-0 tile of row 1 read an undriven bus.
     - high
     - Only the column-0 tile of each row takes zero; every other tile takes its west neighbour's ``psum_out``.
     - ``ones`` (every feed checked for I = B); four-state simulation
   * - R2
     - The shift bank changed at the block boundary while slot 63 of the old block was still in the pipeline, so samples 1 to 7 of feeds 119 and 127 were scaled with the new shift (960 expected with shift 10, 480 seen with shift 11). A swap taken while idle hit the tail of the last block the same way.
     - high
     - A page bit is fixed when a block starts and travels with its data. It selects the weight page at the read and the shift bank at scaling.
     - ``swap`` (back-to-back blocks on different banks, and a swap during the tail)
   * - R3
     - The output page was read only once complete, at one beat in eight cycles per port. Two blocks took 1,033 cycles, 64.6 cycles a frame, and a framer at exactly the line rate underran.
     - medium
     - Each port reads at a fixed offset (480 cycles) after the page's first write, so every word is written before it is read at the line rate. A block starts only when its output page has been read out.
     - ``workload`` (framers at exactly one beat in eight, ``frame_cycles`` at most 64, no underrun)
   * - R4
     - One run enable for every tile stage froze the product and partial-sum stages when the input stopped, so the last samples of a stream never left the array.
     - medium
     - The run enable is delayed inside the tile by one cycle per stage.
     - ``gaps`` (a one-cycle gap at a block boundary, and the end of a stream)
   * - R5
     - The tile's product stage was described two ways (eight complex products, against 32 real products feeding two 17-term trees).
     - medium
     - Eight complex products of 17-bit I and Q, a local-sum stage over the tile's beams, and a partial-sum stage.
     - First synthesis of the tile: flop count by group in the run record
   * - R6
     - An AHB write in the first cycle after ``fabric_rst_n`` rose was dropped with OKAY, because a release synchronizer held the slave in reset while ``ahb_hreadyout`` was 1.
     - high
     - ``fabric_rst_n`` is used as the fabric domain's synchronous reset with no release synchronizer. An access in that first cycle waits until the core side of the crossing is out of reset.
     - ``fabric_reset`` (write and read in the first fabric cycle after release, from each core-clock phase)
   * - R7
     - A reset on one side cleared the request FIFO's write pointer while the other side still saw it non-empty, and a stale page swap was replayed. Writes in the 6 ns before the fabric side saw a core reset got OKAY and were lost.
     - high
     - Register writes are not posted: OKAY is given only after the core domain has done the write. Either reset clears both sides of the crossing through synchronizers, and a level handshake cannot replay a request.
     - ``core_reset``, ``fabric_reset`` (each reset in each cycle of a transfer, at minimum length, after 1 to 16 writes, from a random start; both together)
   * - R8
     - With ``TILE_BEAMS`` = 7 a sample is seven beats, so fixed four-beat staging put beams of sample 1 into the word of sample 0.
     - medium
     - Half 0 takes beats 0 to 3 of a sample and half 1 the rest of the same sample; each word closes at the sample boundary.
     - Model at B = 24, 28 and 32; bench runs at the chosen value
   * - R9
     - The size limits allowed 66,000 tile cells, three times the estimate.
     - medium
     - The limits set ``cells`` so that 1.5 times it is twice the estimate.
     - ``signoff run`` size check at each level
   * - R10
     - The 80 x 54 um tile held 2,506 um\ :sup:`2` at 58%, but 22,000 cells need about 2,780 um\ :sup:`2` after synthesis and more after routing.
     - high
     - The tile is sized from the trial synthesis for 58% final utilisation.
     - Floorplan record of the tile; utilisation check on the routed tile
   * - R11
     - A 700 ps product stage needed about 44% SLVT cells in the multiplier cone, over the 28% cap.
     - high
     - Four tile stages with a local-sum stage ahead of the partial-sum add. The product stage is budgeted at about 850 ps with LVT first and SLVT only from repair.
     - Placed timing of the tile at SS; SLVT share check
   * - R12
     - The spine bus was planned on M5 to M7 over the SRAMs, but M5 and M7 run north-south, and M6 alone over the input corner turn had fewer tracks than wires.
     - medium
     - East-west wires on M4 and M6 in the strips beside the SRAMs and on M6 over them, with a track budget for each cross-section.
     - Global route of the top with no overflow; congestion map in the run record
   * - R13
     - The top had no room for hold buffers on the 1,904 SRAM inputs (50 ps hold against 33 to 45 ps clock-to-output at FF).
     - medium
     - The SRAM clock pins join the register tree after it is built, about 30 ps ahead of the registers that drive them.
     - Hold at FF in sign-off of the top; hold-buffer count in the run record
   * - R14
     - A page swap taken only at the next block start held a following weight write with wait states until beam traffic resumed, so a processor on the same bus could lock itself out.
     - high
     - SWAP takes effect at once for every block that starts after it, since each block keeps its own page. Writes wait only while a block tied to the shadow page is still in flight, and a held access completes at most 530 core cycles after its address phase.
     - ``hold`` (swap with no following block, then a write)
   * - R15
     - A core reset alone in mid-block, with the channelizer not reset, left the beam stream misaligned for good, since the plan gave no rule for ``beam_tlast``.
     - high
     - The input realigns on ``beam_tlast``: a block with an early or missing ``beam_tlast`` is dropped and counted in FRAMING_ERRORS.
     - ``framing`` (core reset after beat 37 with the source running on)
   * - R16
     - The crossing resets asserted asynchronously into a domain that was still running, so an AHB response or a FIFO pop could change inside a setup window.
     - high
     - Each reset reaches the other domain through a two-flop synchronizer, for assertion and release alike. The minimum reset lengths include those cycles.
     - ``core_reset``, ``fabric_reset``; crossings check in sign-off
   * - R17
     - Held weight and shift writes were released when the swap was taken, while the old block's last samples were still being scaled with that page, and a write that first arrived in that window was not held at all.
     - high
     - Writes to the shadow page or bank wait while any block tied to it is in flight, whether or not a swap is pending.
     - ``hold`` (write arriving between the swap and the old block's last sample)

Release 1.1
-----------

The plan for the clip register and its ECO was read the same way against the released RTL and flow, and fixed before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - CLIP was defined on samples sent but set at scaling, so a read between the scaling and the port's beat (feed 0, sample 7 saturated near cycle 8 of a block, sent near cycle 928) disagreed with the definition.
     - high
     - CLIP is defined at scaling; the interface specification gives the lead over the port, which has no bound while the port is held back.
     - ``stall`` (CLIP read before a held-back port sends the saturated beat, and after)
   * - R19
     - At shift 1, x = -4097 rounds to -2048, in range, but the saturate stage's fields are those of a saturating quotient rounded up, so a flag built there reports a clip that did not happen.
     - high
     - The flag is computed in the round stage from the whole quotient and registered beside the rounded value.
     - ``regs`` (x = -4097, 4095 and -6145 at shift 1 on chosen ports) and the model's own test of the same values
   * - R20
     - Routing only the changed nets stopped on a pin without access point, and routing the whole design again moved the ``feed_tready`` paths by 10 to 20 ps against 3.3 ps of margin.
     - high
     - New cells only where the neighbours keep pin access, checked before routing; every other wire kept: held as fixed copies during the route and checked unchanged after it and in the final DEF; held nets that cross a new cell, that lie in the router's markers, or that the router's check with every net regular names against the base's markers, given back for another route in rounds, at most eight routes and 400 nets, then the stage fails.
     - ECO stage logs (pin access check, nets given back against their bound), ``eco_wires.py`` on the final DEF files, feed-port slack at SS and FF against the base's port budgets (``make eco-check``); on the 1.0.1 base in the working tree: 8 nets given back in the first run, 7 in the second and third, 0 markers at the end of each (``runs/eco_clip.rst``); the feed-port data paths are the base's, and the first runs' feed-port misses came from the port budgets' reference register, which the new registers moved. Seventh run (working tree at ``f20ffd3``): change route in five routes, repair route in four, 878 nets routed again, 27,157 base nets kept with their wires, the feed-port figures at or above the base's with the budgets at the base's times, and sign-off ``routing``, ``lvs``, ``drc`` and ``frozen`` pass (``runs/excerpts/eco_seventh/``). Release 1.1 is laid out from its sources, so the ECO is no longer part of the build; its scripts run at ``8c4e765``
   * - R21
     - The nearest clock leaf of a new flop can be a port register's group buffer, where eight more loads move the port registers and their slew.
     - high
     - Each new flop's leaf is chosen by query, never one that clocks a port register or whose pins already exceed 60 ps of slew at SS. The routes of the change keep two tracks from every held clock wire on M4 to M7, and a base net beside a clock net keeps its wires: its new loads take a copy of its driver, and a dead gate on it stays.
     - ECO checks: port-register arrivals within 1 ps of the base at SS and FF, clock slew on every leaf that the ECO touched; sign-off ``clocks``. In the working tree the first run moved port registers 2.86 ps (coupling of new wires to a clock trunk); with the keep-outs all but two stayed within 0.3 ps, and those two moved 2.56 ps where a rerouted base net had left a clock net's side; with the dead gate on that net kept, all 511 stayed within 0.21 ps at SS after the route (fourth run, stopped before its repair; ``runs/eco_clip.rst``). Seventh run, after repair and swaps: all 511 within 0.67 ps at SS and 0.27 ps at FF, clock-pin slew 14.48 ps at worst on the 7 touched clock nets, sign-off ``clocks`` passes (``runs/excerpts/eco_seventh/own_checks.txt``). Release 1.1 is laid out from its sources, so the ECO is no longer part of the build; its scripts run at ``8c4e765``
   * - R22
     - Two clean builds could never match byte for byte, since the GDS writer stamps the time into its headers, and a fix that changed no layout left the base at the unfixed release commit.
     - high
     - Both levels stream their GDS without time stamps, the SPEF carries the commit's time, and the synthesized netlist no longer depends on the build path; the commit with these fixes is release 1.0.1 and the base.
     - Two clean builds of ``f1a37a3`` in one piece, all 45 stage outputs of both levels the same byte for byte (``runs/determinism.rst``)
   * - R23
     - ``core_rst_n`` falls 300 ps after a core edge while the channelizer holds a beat with ``beam_tready`` at 1, or while every feeder-link port holds a beat with its framer ready. The asynchronous assertion reached every core register before the next edge, but ``beam_tready`` and ``feed_tvalid`` were registers that fell only on that edge, so the beam beat and one beat on each port were handed over on the edge at which the core domain took its reset.
     - high
     - The core reset is synchronized on assertion as well as release, and the two port handshake registers take an early copy, so they fall one edge before the edge at which the domain takes its reset.
     - ``reset_entry``, and the quiet window of every reset run; ``make unit-tests`` (reset synchronizer: both outputs change only at a clock edge, the early copy one edge ahead)
   * - R24
     - A WEIGHT write with ACTIVE_PAGE at 1 has read its word from page 0 when ``core_rst_n`` falls late in the merge cycle. A reset net that spans the domain reached the sequencer's active page before the edge and the weight store's write-back after it, and the write-back, which took its page from ACTIVE_PAGE live, wrote page 0's merged word over the live page 1.
     - high
     - Every core register takes the synchronized reset on one edge, and the weight store keeps the page of a read-modify-write from its read to its write-back.
     - ``make unit-tests`` (the weight store with the reset reaching the page one edge early, at TILE_BEAMS 8 and 6)
   * - R25
     - In shift mode the SDCs held ``scan_en`` at 1, so OpenSTA passed no rising edge through any clock gate, and every register behind one (all but the tile's three run-enable flops) was left unclocked and untimed in sign-off and in the hand-off SDCs.
     - medium
     - The tile's shift SDC leaves ``scan_en`` free, so that both the SI and the D input of every scan flop are timed at the shift rate. The engine's holds SE at 1 on its scan flops and at 0 on its clock gates, which pass the clock on the same arc, since a free ``scan_en`` reaches both clock domains.
     - ``make check-clocks`` and its failing case with ``scan_en`` held at 1 (612 of 620 clock pins of the synthesized tile and 4,916 of 5,962 of the engine unclocked); both sign-off runs in shift mode
   * - R26
     - ``fabric_rst_n``, the AHB-Lite HRESETn, was given 500 ps outside, so its paths took 1.5 ns inside against the bus's 1.0 ns. At 1.0 ns outside, its direct path into the core side's synchronizer could not meet the one core period of a crossing.
     - medium
     - The functional SDC gives it the AHB-Lite budget of 1.0 ns, and it is registered once in the fabric domain ahead of the core side's synchronizer.
     - engine sign-off, port budgets and slack in ``func``
   * - R27
     - A fabric reset one fabric cycle after a WEIGHT write's data phase: the core side still carries the request out after the fabric half has been reset. With reset request fields this would write the reset data to the reset address.
     - medium
     - None: the request and response words have no reset and load only with a new request or reply, so the write is carried out in full, as the interface allows.
     - not covered by a directed run
   * - R28
     - A WEIGHT write held by SHADOW_BUSY when a fabric reset of minimum length comes, and a STATUS read after it.
     - medium
     - None: the core side's hold state is left on the crossing's abort, which the core side's copy of the fabric reset drives, so the held access is not carried out.
     - not covered by a directed run
   * - R29
     - The interface counted the core reset's edges from the pin, where the wire to the synchronizer is unknown, and left the outcome of an access after a fabric reset while the core domain is in reset open.
     - low
     - The edges are counted at the synchronizer, which the SDC places within 500 ps of the pin, and such an access gets ERROR.
     - ``make unit-tests`` (edge counts); the access case is not covered by a directed run
