Naiad-BFN interface
===================

This is what you see at the ports and registers of ``bfn_engine``. It is written so that you can verify the engine from it alone. Cycle counts are in ``core_clk`` cycles unless a fabric cycle is named.

The engine takes a stream of beam samples, multiplies each time sample of ``B`` beams by a 128 x ``B`` complex weight matrix, scales the 128 results and sends them out on eight feeder-link channel ports. ``B`` is four times the tile parameter ``TILE_BEAMS``; the CONFIG register reports both.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``fabric_clk``
     - in
     -
     - Register-interface clock, 500 MHz, asynchronous to ``core_clk``. It may stop while no AHB access is in flight and neither reset is asserted
   * - ``core_rst_n``
     - in
     - async
     - Core-domain reset, active low, asserted and released at any time
   * - ``fabric_rst_n``
     - in
     - fabric
     - AHB HRESETn, active low, asserted and released in step with ``fabric_clk``
   * - ``test_mode``
     - in
     - static
     - 1 in test: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - static
     - 1 during scan shift
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - both
     - Scan chains (see Test below)
   * - ``beam_tdata[63:0]``
     - in
     - core
     - AXI4-Stream beam input, four beams a beat
   * - ``beam_tvalid``, ``beam_tlast``
     - in
     - core
     - Beat valid; last beat of a block
   * - ``beam_tready``
     - out
     - core
     - Beat accepted when ``beam_tvalid`` and ``beam_tready`` are both 1
   * - ``feed_tdata[383:0]``
     - out
     - core
     - Eight AXI4-Stream masters, port k in bits ``48k+47`` to ``48k``
   * - ``feed_tvalid[7:0]``, ``feed_tlast[7:0]``
     - out
     - core
     - Beat valid and last beat of a frame, bit k for port k
   * - ``feed_tready[7:0]``
     - in
     - core
     - Channel framer ready, bit k for port k
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - AHB-Lite slave outputs

Data formats
------------

A beam sample and a weight are 16 bits, ``{Q[7:0], I[7:0]}``, two's complement. A feed sample on a port is 24 bits, ``{Q[11:0], I[11:0]}``, two's complement.

For feed ``f`` and time sample ``n`` the engine computes, for each of I and Q,

.. math::

   x_f = \sum_{b=0}^{B-1} w_{f,b}\, a_b \qquad
   y_f = \mathrm{sat}_{12}\bigl(\mathrm{rhe}(x_f / 2^{s_f})\bigr)

where ``a_b`` is beam ``b`` and ``w_{f,b}`` the weight, both complex, with the ordinary complex product (I = aI wI - aQ wQ, Q = aI wQ + aQ wI). Every product and sum is exact: a product needs 17 bits and ``x_f`` needs 22 bits. ``s_f`` is the 4-bit shift of feed ``f`` (0 to 15). ``rhe`` rounds to the nearest integer with ties to the even one, and ``sat12`` clamps to -2048 to 2047. With ``s_f`` = 0, ``y_f`` is ``x_f`` saturated.

The peak of a value v is its number of significant bits below the sign bit, which is the bit length of v when v >= 0 and of -v - 1 when v < 0, so it runs from 0 to 21. The peak of a sample is the larger of the peaks of I and Q of the unshifted ``x_f``. Each feed keeps the largest peak seen since its PEAK register was last read.

Beam input
----------

The beam stream is time-major. A time sample of ``B`` beams is ``B/4`` beats: beat k of a sample carries beams 4k to 4k + 3, beam 4k + i in ``beam_tdata[16i+15:16i]``. Eight consecutive samples form a block of ``2B`` beats, and ``beam_tlast`` is 1 on the last beat of every block and on no other.

``beam_tready`` does not depend on ``beam_tvalid``. It is 0 while the core domain is in reset and while both input pages hold blocks that the array has not finished reading.

Framing
~~~~~~~

The engine counts accepted beats from 0 within each block and checks ``beam_tlast``:

* ``beam_tlast`` on beat ``2B-1``: the block is complete and is computed.
* ``beam_tlast`` on an earlier beat: the beats received so far are dropped, and the next beat is beat 0 of a new block.
* No ``beam_tlast`` on beat ``2B-1``: the block is dropped, and so is every beat up to and including the next beat with ``beam_tlast``. The beat after that is beat 0.

Each dropped block adds one to FRAMING_ERRORS, however many beats are discarded with it. FRAMING_ERRORS counts a dropped block one ``core_clk`` cycle after the beat that drops it is accepted, and a missing ``beam_tlast`` is counted at beat ``2B-1``. After a core reset the count starts at beat 0, so a channelizer that was not reset with the engine is realigned by its next ``beam_tlast`` at the cost of one dropped block.

Feeder-link ports
-----------------

Port k (0 to 7) carries feeds k, k + 8, k + 16, up to k + 120, two per beat. A frame is one time sample and takes eight beats. Beat j (0 to 7) of a frame carries feed ``k + 16j`` in bits ``[23:0]`` and feed ``k + 16j + 8`` in bits ``[47:24]`` of the port's 48-bit slice. ``feed_tlast`` is 1 on beat 7 of every frame. The frames of a block come out in time order, each port on its own.

The ports follow AXI4-Stream: once ``feed_tvalid`` is 1 it stays 1, with ``feed_tdata`` and ``feed_tlast`` unchanged, until the beat is taken or a core reset clears it (see Resets). ``feed_tvalid`` is 0 while the core domain is in reset.

Rate
~~~~

With a block of ``2B`` beats offered every 512 cycles or faster, the engine delivers all 128 feeds of one time sample every 64 cycles, so each port carries one beat every eight cycles. A framer that sets ``feed_tready`` in exactly one cycle out of every eight, at any fixed phase, finds ``feed_tvalid`` at 1 in each of those cycles from the first beat of a stream onwards, so it never underruns. A port that is held back catches up once its framer is ready again, at up to four beats in eight cycles. While it is a whole frame behind the other ports within a block, it delivers one beat in eight cycles, and it catches up when they wait for the start of the next block. A port held back for long holds back the start of later blocks, and then ``beam_tready``: nothing is lost, and no port is blocked by another beyond that.

When the engine is idle and every port ready, the first beat of a block appears on each port at most 600 cycles after the last beat of that block is accepted.

Register interface
------------------

The slave follows AHB-Lite. Only word transfers are served: an access with ``ahb_hsize`` other than 2 (32 bits), with ``ahb_haddr[1:0]`` not zero, to an unmapped address, a write to a read-only register (RO or RC) or a read of the write-only CONTROL register gets a two-cycle ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY. Reads of ID and CONFIG complete with no wait state. Every other register lives in the core domain: an access to it is passed across to the core domain and back, and completes with OKAY only after the core domain has carried it out. It takes 6 to 13 fabric cycles of wait states unless SHADOW_BUSY holds it (see Pages and banks) or a reset ends it.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 12 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x0000``
     - ID
     - RO
     - ``0x42464E02``
     - Engine identifier and version
   * - ``0x0004``
     - CONFIG
     - RO
     - see content
     - ``[5:0]`` B, ``[11:8]`` TILE_BEAMS, ``[23:16]`` number of feeds (128)
   * - ``0x0010``
     - CONTROL
     - WO
     -
     - ``[0]`` SWAP: writing 1 requests a page swap; writing 0 does nothing
   * - ``0x0014``
     - STATUS
     - RO
     - 0
     - ``[0]`` ACTIVE_PAGE, ``[1]`` SHADOW_BUSY, ``[2]`` RUNNING: a block is in the array, from its start until its last sample has been scaled
   * - ``0x0018``
     - FRAMING_ERRORS
     - RW
     - 0
     - ``[15:0]`` dropped blocks, saturating at 65535; any write clears it
   * - ``0x001C``
     - CLIP
     - RC
     - 0
     - ``[7:0]`` bit k is 1 when a sample of port k was saturated since the last read; a read clears the bits it returns
   * - ``0x0400 + 4f``
     - SHIFT[f]
     - RW
     - 0
     - ``[3:0]`` shift of feed f (0 to 127) in the shadow bank
   * - ``0x0800 + 4f``
     - PEAK[f]
     - RC
     - 0
     - ``[4:0]`` largest peak of feed f since the last read; a read clears it
   * - ``0x8000 + 128f + 4b``
     - WEIGHT[f][b]
     - RW
     - kept
     - ``[15:0]`` weight of beam b (0 to B-1) for feed f, in the shadow page

Unused bits read as 0 and are ignored on write. A WEIGHT address with b >= B is unmapped. Weights are kept in SRAM and have no reset value: a weight reads as what was last written to it.

Pages and banks
~~~~~~~~~~~~~~~

Weights are held in two pages and shifts in two banks. Page p and bank p are used together, and ACTIVE_PAGE (0 after reset) selects them. Each block is tied to the page that is active when it starts and keeps it to its last output, whatever happens to ACTIVE_PAGE meanwhile. The other page and bank are the shadow, and the register interface reads and writes only the shadow.

Writing SWAP inverts ACTIVE_PAGE at once. The write completes without waiting, whether or not a block is running, and the new page applies to every block that starts after it. The page that was active becomes the shadow, but it stays in use until the last sample of the last block tied to it has been scaled; SHADOW_BUSY is 1 for that time. While SHADOW_BUSY is 1, a WEIGHT read or write and a SHIFT write are held with wait states; they complete as soon as SHADOW_BUSY falls. Because a block is never stalled once started, a held access completes at most 530 core cycles after its address phase and needs no beam traffic. SHIFT reads and PEAK reads are never held.

A software sequence for a new weight set is therefore: write the shadow page and bank, write SWAP, and then write the next set when you like; the first write of the next set waits until the old page is free.

Saturation flags
~~~~~~~~~~~~~~~~

CLIP tells the gain control whether samples were clipped, which PEAK cannot, because the peak is taken before the shift and the shift changes at a SWAP. A feed sample is saturated when ``sat12`` changes its rounded value ``rhe(x_f / 2^s_f)`` in I or in Q. Rounding alone is not saturation: with ``s_f`` = 1, x = -4097 rounds to -2048 and is not saturated, while x = 4095 rounds to 2048 and x = -6145 rounds to -3072, and both are.

Bit k of CLIP covers the sixteen feeds of port k (feeds k, k + 8, up to k + 120). The bit is set when a saturated sample of one of them is scaled, not when the port sends it. A sample is scaled up to about 920 cycles before its port sends the beat that carries it, and while the framer holds the port back the lead grows without bound, so a read can report a sample whose beat has not left yet. Once RUNNING has fallen after a block, every sample of that block has been scaled.

A block is scaled slot by slot, eight cycles a slot. In slot s (0 to 63) the samples of feeds f = 16 (s div 8) + (s mod 8) and f + 8, which both belong to port s mod 8, are scaled within nine consecutive cycles. The slots of one port therefore come 64 cycles apart within a block, and two saturated samples of one port in different slots are at least 56 cycles apart.

A read returns the eight bits and clears the ones it returns. A sample saturated in the cycle of a read sets its bit after the read. Every saturated sample is therefore reported by exactly one read, unless a reset ends the read (see Resets).

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - WEIGHT or SHIFT write while SHADOW_BUSY is 1
     - Held until SHADOW_BUSY falls, then written to the shadow
   * - Two SWAP writes before the first old page is free
     - Each inverts ACTIVE_PAGE; SHADOW_BUSY follows the page that is then the shadow
   * - PEAK read while samples of that feed are being scaled
     - The eight samples of a feed in one slot are merged into PEAK[f] at once, two cycles (row 0) or three cycles (row 1) after the slot's last sample leaves the array, and a read never coincides with a merge. A read returns every sample merged before it and clears them; the samples of a slot not yet merged are reported by the next read. Every sample's peak is reported by exactly one read
   * - CLIP read in the cycle in which a sample of port k is saturated
     - The read returns bit k without that sample, and the next read reports it
   * - PEAK or CLIP read ended by a reset after the core domain carried it out
     - The bits that the read cleared are lost, and the next read does not report them (see Resets)
   * - SHIFT write to the shadow bank
     - Takes effect for blocks that start after the next SWAP; a running block never sees it
   * - Beam beat with a misplaced or missing ``beam_tlast``
     - As in Framing above
   * - FRAMING_ERRORS write in the cycle a block is dropped
     - The order is free: the count reads 0 or 1 afterwards

Resets
------

``core_rst_n`` is asynchronous and may be asserted and released at any time. Hold it low for at least 32 ``core_clk`` cycles and at least 8 ``fabric_clk`` cycles, with both clocks running. ``fabric_rst_n`` is synchronous to ``fabric_clk``. Hold it low for at least 4 ``fabric_clk`` cycles with both clocks running. The two resets may be asserted in any order and may overlap.

A core reset alone:

* is taken by the whole core domain on one ``core_clk`` edge, the fourth after ``core_rst_n`` falls, or the fifth when the fall reaches the reset synchronizer within the setup and hold window of an edge. The edges are counted at the synchronizer, which the wire from the pin reaches within 500 ps. ``beam_tready`` and every ``feed_tvalid`` fall to 0 on the edge before it. A transfer on an earlier edge completes as usual, and none completes on the edge at which the domain takes its reset or while the domain is in reset.
* drops every block held in the engine, complete or not.
* clears ACTIVE_PAGE, the shift banks, the peaks, CLIP and FRAMING_ERRORS. The weights are kept.
* ends any access to a core-domain register that is still waiting with ERROR, within 6 ``fabric_clk`` cycles after ``core_rst_n`` falls, and answers every such access that starts while the core domain is in reset with ERROR. An access that is in flight when ``core_rst_n`` falls completes with OKAY or with ERROR, and which of the two it gets is free. OKAY means that the core domain carried the access out. An access that a core reset ends with ERROR may still have been carried out, so rewrite a WEIGHT whose write got ERROR. ID and CONFIG are served throughout.

The core domain leaves reset on the second ``core_clk`` edge after ``core_rst_n`` rises, or the third when the rise reaches the synchronizer within the window of an edge. ``beam_tready`` rises one edge later, and the first beat offered then is taken. The register interface sees the release within 4 ``fabric_clk`` cycles: an access that starts more than 4 fabric cycles after ``core_rst_n`` rises completes normally, one that starts earlier may get ERROR.

A fabric reset alone:

* returns the AHB slave to idle, with ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at OKAY from the first ``fabric_clk`` edge with ``fabric_rst_n`` low;
* abandons a core-domain access that is in flight: it has taken effect in full or not at all, and no other access is carried out in its place. For a PEAK or CLIP read, taking effect means that the register was cleared, so its bits are lost; otherwise they stay for the next read;
* leaves the beam input, the array and the feeder-link ports running undisturbed, and keeps every core-domain register, so PEAK and CLIP go on collecting.

A transfer in the first fabric cycle after ``fabric_rst_n`` rises is taken and completes normally, with wait states while the core side of the crossing finishes its own reset. While the core domain is in reset, an access to a core-domain register gets ERROR whatever the fabric reset did before it.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. ``scan_in[i]`` shifts into chain i, which ends at ``scan_out[i]``. Chains 0 to 9 are stitched by location. Chains 0 to 7 are in the core domain, and chain k passes through the tile in row k div 4, column k mod 4, and through a share of the top level's core flops. Chain 8 holds the rest of the core domain and chain 9 the fabric domain. The chains' lengths are listed with the netlist that the flow hands over. In functional use, tie ``test_mode`` and ``scan_en`` to 0.
