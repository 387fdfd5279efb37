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

