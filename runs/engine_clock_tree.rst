Engine top: clock tree
======================

The first engine clock tree split ``core_clk`` at its port into a tile branch and a register branch, each built by the tree builder, then padded every early register group and balanced the two branches with delay stages. It gave 700 ps of insertion delay at SS, -101.1 ps of setup after repair, -41.3 ps of hold at FF with 3,141 hold buffers, and took 63 minutes. Its worst path ran from ``feed_tready[5]`` into the enable of the port's output clock gate, whose clock pin the padding had left 274 ps ahead of the mean.

Diagnosis
---------

A trace of the tile branch showed where the time went (9_cts of the first tree, slow corner):

.. code-block:: text

   clkbuf_0_core_clk                BUFx12   at   2.1, 107.5   29.6 ps
   delaybuf_74 .. 79_core_clk       BUFx12   at   2.2, 108     52 .. 162 ps
   tile_clock_root                  BUFx12   at   2.6, 110.7  212.8 ps
   wire7003                         BUFx12f  at 114.3, 133.4  312.3 ps
   clkbuf_0_tile_clock              BUFx12   at 217.4, 107.7  411.6 ps
   u_tile_r0_c0_clock_delay_1       BUFx2    at  63.9, 155.5  611.8 ps

The tree builder balanced the two branch roots against each other with six delay buffers at the port, and the branch root at the west edge then drove 215 um of wire to the tree's root in the middle. The per-group padding raised the mean in each of its three passes. Each trial stage was timed by a full update (about 20 s here), and the tile and SRAM loops took most of the hour.

Trials of the tree alone, from the same placement (tree, legalisation, no repair; top registers and tile registers at SS, tile registers against the top's mean):

.. list-table::
   :header-rows: 1

   * - Tree builder settings
     - Top registers, mean (min to max)
     - Tile registers from the mean
   * - One tree, BUFx12 root, BUFx4 to BUFx8
     - 764 ps (668 to 824)
     - -61 to +13 ps
   * - The same without the tiles' insertion delay
     - 546 ps (413 to 663)
     - +33 to +153 ps
   * - BUFx16f root and levels, BUFx4 to BUFx12f
     - 704 ps (604 to 780)
     - -51 to -8 ps
   * - The same, buffers at least 60 um apart
     - 801 ps (709 to 881)
     - -93 to +1 ps
   * - BUFx16f, tiles and gates clustered 20 to a buffer within 80 um
     - 665 ps (610 to 729)
     - -63 to +26 ps

Fix
---

One tree-builder run with BUFx16f levels, the tiles' insertion delay taken from their slow views, and the tiles and clock gates clustered 20 to a buffer within 80 um. Three corrections follow, each applied in one batch and timed once: BUFx2 stages in front of each clock gate whose registers arrive more than 15 ps before the mean (46 stages on 37 gates), stages in front of early tile pins, and a move of each port register more than 20 ps from the mean to a nearby leaf net of the same gate (43 moved). The SRAMs join the register tree about 30 ps ahead of their input registers as before.

.. list-table::
   :header-rows: 1

   * - 9_cts
     - First tree
     - Rebuilt tree
   * - Top registers at SS, mean and skew
     - 703 ps, 64 ps (tiles padded to match)
     - 671 ps, 95 ps
   * - Tile registers from the top's mean at SS
     - -29 to +11 ps
     - -20 to +19 ps
   * - beam and feed port registers from the mean, SS / FF
     - 49 / 40 ps
     - 55 / 52 ps
   * - Setup at SS after repair
     - -101.1 ps
     - -34.7 ps
   * - Hold at FF after repair
     - -41.3 ps
     - -64.1 ps
   * - Hold buffers
     - 3,141
     - 2,280
   * - Run time
     - 63 min
     - 22.5 min

On the global routes the rebuilt tree gave -39.2 ps of setup at SS (the same eight clock gate enables) and -37.6 ps of hold at FF, after repair (runs table, 10_grt).

Open
----

The worst setup path is still the clock gate enable of each feeder-link port (``feed_tready`` through three gates into ``u_gate_out``): the gate's clock pin is 170 ps ahead of the reference register at SS, the RVT ICGx1 that the wrapper names needs 78 ps of setup, and an input delay with a reference pin gets no credit for the clock path that it shares with the capture clock, so 5% of the whole latency is lost each way. A trial with LVT clock gates (ICGx2 at the ports) cut that setup to 58 ps and the path's miss before repair from 112 to 96 ps. The ECO stage therefore swaps each clock gate whose enable misses setup to ICGx2_ASAP7_75t_L and, where its registers arrive over 15 ps before the mean, puts one BUFx2 in front of its clock pin. Tried on the global-route database with placement estimates, the two took the worst of these paths from -44.2 to -12.4 ps; the ECO has not yet run on a routed database. The remaining hold misses are the beam input registers, which sit on late leaf nets of the free tree with no earlier one within 50 um (up to 91 ps after the mean at FF).

Second full pass: clock-pin slew and port registers
---------------------------------------------------

The first full pass's whole sign-off run left the engine 133.2 ps of clock-pin slew at TT (limit 60) behind the small clock gates that the stage leaves to drive their registers alone, and the feeder-link ports' ungated registers, which take ``feed_tready``, 26 to 42 ps after the mean at both corners, where they missed hold at FF (``runs/engine_routing.rst``). The stage changed in two places (commit e0e2466):

* Each cell that drives register clock pins over 60 ps at SS takes the next larger size of its family, right after the tree and again after the joins, before the gated groups are balanced: ICGx1 (RVT) to ICGx2 to ICGx5 (LVT), BUFx2 to BUFx16f. On the TT/SS ratio measured on the routed engine (0.63 to 0.69), 60 ps at SS stands for about 40 at TT.
* Each group of port registers (behind one clock gate, or ungated within a 20 um square, 16 at most) takes its clock from the register tree's net, with a pin within 60 um, whose arrival plus the group's own delay lies nearest 5 ps before the mean at both corners, through a BUFx4 or BUFx8 of its own for an ungated group; a join is made only where it promises 5 ps, corrected once by what it measured, and undone where it did not gain.

Two trials of the stage ran on the netlist of commit 1da008e (before the keep attributes), one with the new port joins and one with the previous port step, both with the driver sizing (scratch runs, not kept):

.. list-table::
   :header-rows: 1

   * - After repair
     - new port joins
     - previous port step
   * - Setup at SS
     - +1.5 ps
     - -4.6 ps
   * - Hold at FF, worst / total
     - -44.5 / -3,258 ps
     - -49.6 / -2,453 ps
   * - beam and feed port registers from the mean, SS / FF
     - 63.9 / 53.0 ps
     - 61.9 / 58.8 ps
   * - Hold buffers
     - 1,744
     - 1,683

Both left the worst hold on ``feed_tready`` paths into ``credit_q``, where synthesis had merged the prepared next states with ``feed_tready`` (an AND3 three gates ahead of the register), and both left the beam input registers 52 to 72 ps after the mean at the west edge, where every tree net within reach is late. The keep attributes of commit 9ee04ea answer the first; the second stands.

The stage on the frozen RTL (``make engine-cts`` at commit 9ee04ea, 21 minutes, ``runs/excerpts/bfn_engine_9_cts.txt``): 257 drivers resized, then 14 more, none left over 60 ps at SS; 5 port groups joined (16 undone, most of them feed-port groups for which no earlier net within reach gained); port registers within 55.6 / 46.2 ps of the mean at SS / FF after the joins and 65.6 / 55.7 ps after repair; 1,618 hold buffers; setup at SS +3.6 ps, hold at FF -28.0 ps (total -1,126 ps), all on ``feed_tready`` paths, against -28.7 and -40.3 ps on the first pass.

On the final files of that pass the clock-pin slew at TT passes sign-off, but port skew at SS does not: 61.4 ps against 50 on 9 of 507 port registers, the worst ``feed_port[7].out_last_q`` early. The joins score a group by the larger of its two corners' errors; an earlier tree net is earlier at SS by more than at FF, so the chosen nets left some feed-port groups up to 40 ps early at SS after the tree (port 6's ungated registers -39.9 ps at SS, -10.9 ps at FF), and routing moved them further. A join should also keep each corner within the port-skew limit with room for routing; that has not been tried.


Structured tree along the spine
-------------------------------

The stage now builds ``core_clk`` from the floorplan instead of running the tree builder on every sink. A trunk of BUFx16f runs along the middle of the spine from the clock port on the west edge, with one buffer at each tap, and the taps stand at the west strip, at each tile column's clock pins and at the east strip. Each column's tap is a BUFx16f midway between the column's two tile pins, and it drives a BUFx12f beside each pin. Each tap also feeds three root buffers, one for the free registers, one for the small clock gates (eight registers or fewer) and one for the large gates of its region, which reaches halfway to the next column. The tree builder then builds only below the roots, the large gates' nets and ``fabric_clk`` (``-clk_nets``). The stage finds the tiles, their clock pins, the spine and the strips by query, and places each buffer at the nearest free point outside the macros, so no coordinate of the present floorplan is written in it.

The balancing that follows is done in batches, each timed once:

* BUFx2 stages in front of each early column tap bring the tile pins to the latest column.
* The target is the tiles' register arrival, which is the mean tile pin arrival plus the tile's insertion delay from its slow view (175.6 ps at SS).
* A root whose registers still arrive after the target is fed from the trunk ahead of its tap. Every early root then gets BUFx2 stages up to the target, in two rounds, because a stage adds less once it drives another BUFx2. A root of large gates is timed by its latest gate.
* Each gate more than 15 ps early gets stages of its own, as before.
* The free registers of ``fabric_clk`` get a root of their own, and its early groups are delayed to its latest.

The port-register joins, the SRAM joins and the repair at both corners are unchanged. You can run the stage on another database or into another folder by setting ``ENGINE_CTS_INPUT`` and ``ENGINE_CTS_OUTPUT``. It reads ``build/bfn_engine/8_chains.odb`` and writes ``build/bfn_engine`` by default.

Trials
~~~~~~

Every trial ran the whole stage on ``8_chains.odb`` of the second full pass (current floorplan, 85.5 x 56.7 um tile), in a scratch folder. Figures are after repair, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Finding
   * - 1
     - Tap drives the tile pins and the roots directly, one round of root stages
     - Tile pins 62 to 96 ps of slew at SS (``no larger size for clock_tap_column_2``). ``root column_2 large registers at 503.7 ps, +57.3 ps`` and ``root west free registers at 379.3 ps, -67.2 ps``: skew 200.5 ps at SS.
   * - 2
     - BUFx12f beside each tile pin, second round of root stages, large roots timed by their latest gate, late roots fed from the trunk
     - Every root within 18 ps of the target, skew 58.1 / 59.3 ps, port registers 26.9 / 28.5 ps. ``fabric_clk`` registers spread from -20.7 to +46.6 ps around their mean at SS.
   * - 3
     - Roots moved behind the tap's stages
     - The last BUFx2 then drove three roots, and the tile pins came out unbalanced (``tile pins at 343.8, 337.7, 337.1, 283.0 ps``). Stopped.
   * - 4
     - A BUFx16f on the trunk for each tile, roots on the trunk
     - The roots' wires loaded the trunk, and the tile pins came 298 to 314 ps, up to 15 ps later than in trial 2. Stopped.
   * - 5
     - Trial 2 with a root for the free ``fabric_clk`` registers
     - ``5 stages in front of 3 groups of fabric_clk, groups from 290.8 to 301.8 ps``
   * - 6
     - Trial 5 with taps closer than 80 um sharing a trunk segment (four trunk buffers instead of six)
     - ``tile pins at 306.3, 311.5, 305.0, 301.5 ps``, 10 ps later than trial 5. Stopped.

The stage in ``flow/bfn_engine/clock_tree.tcl`` is trial 5 with its comments tidied, and trial 7 ran that file with the same figures.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - 9_cts
     - Second full pass (dd9d9e5)
     - Structured tree (trial 5)
   * - Top registers at SS, mean and skew
     - 616.9 ps, 179.1 ps
     - 470.7 ps, 58.1 ps
   * - Top registers at FF, mean and skew
     - 377.7 ps, 136.8 ps
     - 290.4 ps, 59.3 ps
   * - Tile registers from the top's mean, SS / FF
     - -22.3 to +16.2 / -18.4 to +11.6 ps
     - -4.0 to +5.1 / -17.7 to +11.2 ps
   * - beam and feed port registers from the mean, SS / FF
     - 65.6 / 55.7 ps
     - 26.9 / 28.5 ps
   * - fabric_clk registers from their mean, SS / FF
     - not measured
     - 7.1 / 5.1 ps
   * - Hold buffers
     - 1,618
     - 991
   * - Setup at SS after repair
     - +3.6 ps
     - -0.3 ps
   * - Hold at FF after repair, worst / total
     - -28.0 / -1,126 ps
     - -15.4 / -17.2 ps
   * - Run time
     - 21 min
     - 12 min

Open
~~~~

Insertion is 471 ps at SS, 21 ps over the aim of 450. The trunk reaches the fourth column about 220 ps after the port (35 to 55 ps a segment, most of it the BUFx16f's own delay), the tap and the BUFx12f at the pin add about 50 ps, and the tile adds its 176 ps. Fewer trunk buffers (trial 6) and fewer stages at the pins (trials 1 and 4) made it worse. The spine keeps its length of 438 um on the smaller tile, since the SRAM row sets it, so expect about the same there.

The balance is made at SS, and the BUFx2 stages shrink more than the tiles at FF. Column 0's tiles, behind eight stages, are 17.7 ps early at FF, and the beam input registers, behind 19, are 26 ps early at FF while on the mean at SS. The port registers stay within 30 ps at both corners, with little room left for routing.

The remaining misses are the known ``feed_tready`` paths. Hold at FF is -15.4 ps from ``feed_tready[2]`` into ``credit_q[0]`` of port 2, and setup at SS is -0.3 ps from ``feed_tready[0]`` into ``out_q[46]``, so repair has no room to add delay on them.

Note that the ``scenes`` block of the stage report counts the tile and SRAM clock pins with the registers. The tile pins lead their own registers by the tile's insertion delay, so that block reads 210.8 ps of skew and 179.2 ps of port spread at SS. The ``clocks ss`` and ``clocks ff`` lines give the register figures in the table.

On the re-sized tile's floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's third pass ran the stage on the floorplan of the 81.216 x 54.54 um tile (``make engine-cts``, 561 s on four threads). The trunk's taps stand at 11.1, 61.8, 155.0, 248.2, 341.4 and 409.5 um, column 0's tap takes eight BUFx2 stages and the west strip's free-register root eighteen, and the tile pins arrive at 288.5, 279.4, 277.9 and 279.6 ps at SS. The stage's own lines:

.. code-block:: text

   clocks ss: top registers 5418, mean 455.3 ps, skew 62.4 ps
   clocks ss: beam_ and feed_ port registers within 17.3 ps of the mean
   clocks ff: top registers 5418, mean 282.1 ps, skew 55.9 ps
   clocks ff: beam_ and feed_ port registers within 21.5 ps of the mean
   repair: 1151 hold buffers, 8 of them at SRAM inputs

Insertion is 455 ps at SS, within a few ps of the 450 ps aim, and skew among the top's registers is 62.4 ps at SS, 2.4 ps over the aim of about 60. Port registers stay within 17.3 ps of the mean at SS and 21.5 ps at FF. After repair, setup at SS is +3.9 ps and hold at FF -16.0 ps (``feed_tready`` into ``credit_q`` of port 2).

Global routing then moved the east strip earlier against the mean: with the global route's wires the mean rose from 455.3 to 463.6 ps at SS, the corner turn's input registers moved from -5.8 to +3.7 ps and the feed ports' registers from -17.7 to -28.1 ps at their earliest (a probe of ``9_cts.odb`` and ``10_grt.odb`` with each stage's parasitics). The stage balances on the placement estimate of M5 for every clock wire, and the long trunk to the east strip comes out faster once routed. The ECO's handling of the setup misses that this leaves on the ``feed_tready`` paths is in ``engine_routing.rst``.

Clock-pin slew on the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third pass's whole sign-off run left the engine at SIGNOFF OPEN on one item, clock-pin slew at the typical corner: 97.2 ps against 60 on 38 of 5,495 register clock pins. The sign-off report's register table (``timing/func/TT/sta.tsv``) and a probe of the final database gave two causes:

* 31 pins behind the register interface's fabric-side request gate ``u_cdc_regbus.u_gate_fabric_request``, an ICGx5 that drove its 31 registers alone, in two groups 100 um apart (address at x = 115 to 120 um, write data at 212 to 216 um), up to 97.2 ps. The stage builds trees only on the nets that it lists, and the gated nets of ``fabric_clk`` were not listed; the stage's sizing step had taken the gate to its largest size and counted it among three drivers still over.
* 7 spine registers (``u_spine.tag_q``, ``slot_start_q[5]``), 60.0 to 63.3 ps, on a leaf of the column-2 free-register tree: a BUFx16f that the tree builder left at its branch point, 55 um west and 30 um north of its nine registers. The sizing step had reported it with no larger size.

The stage now lists the nets of ``fabric_clk``'s gates with more than eight registers for the tree builder (three gates), as it did for ``core_clk``'s, and moves each driver that has no larger size to the centre of its loads before legalisation (two leaves). On the fourth pass (``make engine-final`` from the tree stage, flow at commit ``f6588b8``) the stage reports no register clock pin over 60 ps at SS (three before), and its own lines:

.. code-block:: text

   clocks: 3 large clock gates of fabric_clk
   clocks: 253 clock drivers resized for register pin slew and 2 moved or at their largest size; 0 register clock pins still over 60 ps at the slow corner
   clocks: 3 stages in front of 3 groups of fabric_clk, groups from 313.8 to 326.9 ps at the slow corner
   clocks ss: top registers 5418, mean 456.1 ps, skew 56.7 ps
   clocks ss: beam_ and feed_ port registers within 16.8 ps of the mean
   clocks ff: top registers 5418, mean 282.1 ps, skew 55.8 ps
   clocks ff: beam_ and feed_ port registers within 20.4 ps of the mean
   repair: 1137 hold buffers, 8 of them at SRAM inputs

The ``fabric_clk`` groups arrive about 20 ps later than on the third pass (294.9 to 302.3 ps), since the request gate now drives a tree; its port budgets allow 100 ps of spread. Skew among the top's registers fell from 62.4 to 56.7 ps at SS, since the spine leaf was among the latest.
