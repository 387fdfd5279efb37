Tile outline and minimum input delays
=====================================

The first full pass left the tile at 53.5% routed utilisation in an 85.536 x 56.7 um die (4,850 um\ :sup:`2`), over the 4,500 um\ :sup:`2` outline goal. The floorplan had been sized for 18% growth from the scan netlist, and the cells grew less. The outline check then accepted 52 to 61%, so it passed a tile that missed the 58% target. With the band narrowed to 57 to 59%, the check fails on that tile (``excerpts/bfn_tile_outline_first_pass.txt``)::

   check_outline: FAIL utilisation 53.5 % outside 57 to 59 %: die 85.536 x 56.700 um, aspect 1.509, utilisation 53.5 % (2432.6 of 4547.3 um2)

Minimum input delays
--------------------

The first pass gave ``psum_in`` and the south buses a minimum input delay of 0, against registers placed beside the pins, and hold repair put 1,053 buffers on the input paths (about 4% of the tile's area). The minimum delays are now budgeted from the registers that launch these pins, at FF:

* ``psum_in``: the west tile's ``psum_q`` reaches its ``psum_out`` pin 42 ps after its reference arrival (first-pass tile, ``psum_q[0]``: clock to QN 28.0 ps, an inverter and the output buffer). Less 15 ps of skew allowed between two neighbouring tiles' clock pins, 27 ps; 25 ps is budgeted. ``psum_out`` takes the matching minimum output delay of -30 ps, so that it changes no earlier than 40 ps after the reference arrival, and a tile that meets both meets hold between two abutted copies.
* ``beam_in``, ``weight_in``, ``weight_load``, ``run_enable``: the spine's skew and weight registers have 28 ps clock to QN at FF, and their local trees are built to the tile's insertion delay within 15 ps, which leaves 13 ps; 10 ps is budgeted.

The basis is in the functional constraints and in the plan's budget table. Shift mode takes the same minimum delays, since the same registers launch these pins; the scan ports keep 0. A first whole sign-off run of the new tile, with shift mode still at 0 on every input, missed hold in shift mode at FF by 0.2 ps from ``run_enable`` to ``run_q[1]``, a path that the flow's repair had timed with the functional 10 ps. The engine's own hold repair covers any shortfall on its side of the pins, and the flat timing shows the margin across them.

Hold buffers fell from 1,053 to 838. All but a few of those left are three on each of the 256 ``beam_in`` and ``weight_in`` bits: the operand registers take their clock about 19 ps after the reference pin's early arrival at FF (the 5% derates on a 120 ps insertion, and the beam and weight clock gates' branch), which with the 10 ps uncertainty and 5 ps of hold time still needs about 25 ps on these paths.

Outline
-------

A global route of the tile on the first outline with the new constraints measured 2,395 um\ :sup:`2` in 20,149 cells (53.1%, WNS +2.7 ps, hold +10.3 ps at FF, no overflow). With 21 um\ :sup:`2` of taps and end caps, and the few um\ :sup:`2` that routing removes, about 2,410 um\ :sup:`2` routes, so a 58% core holds 4,155 um\ :sup:`2`. The new core is 79.056 x 52.38 um (194 rows, 4,141 um\ :sup:`2`), the die 81.216 x 54.54 um (4,430 um\ :sup:`2`, 1.49 : 1).

The tile then ran from the floorplan to its final database (``make tile-final tile-views``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - 81.216 x 54.54 um
   * - Die (um\ :sup:`2`)
     - 4,850
     - 4,430
   * - Routed utilisation (cells and taps)
     - 53.5%
     - 57.9%
   * - Cells
     - 20,376
     - 19,947
   * - Cell area (um\ :sup:`2`)
     - 2,412
     - 2,380
   * - Hold buffers
     - 1,053
     - 838
   * - WNS at SS, routed (ps)
     - +17.6
     - +19.4
   * - Hold at FF, routed (ps)
     - +9.1
     - +9.3
   * - Clock latency at SS (ps)
     -
     - 208.6
   * - Detailed route violations, first iteration to last
     -
     - 3,506, 416, 224, 2, 0 (28 min)

The denser tile still routed clean in five iterations, and the ECO found nothing to repair. Every register slice passed its check after detailed placement, the clock tree, global route, detailed route and the ECO (572 registers in 17 slices, none away from its site). The own outline check passes at 57.9% and fails on the first-pass outline and on a square die (``make tile-checks tile-checks-negative``).
