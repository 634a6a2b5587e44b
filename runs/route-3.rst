route-3: the release 1.2 layout at the released pins and outline
==================================================================

Release 1.2 changes the reciprocal array too much for a frozen placement, so the
block was laid out anew from its RTL (commit d44b29d for the array, flow of commit
0d8c954) at the outline, pins and pin order of releases 1.0 and 1.1. The layout is
the one that ``make gds`` builds at every commit from 9391c9c up to the release, since
no later commit changes an input of the layout. It reached GDS in 3 min 31 s on six
threads. Sign-off was run on it with every check but DRC (``--only``, run l12a in the
build) and passed all of them but the committed views, which were then renewed
(9391c9c). Its frozen check held ports, pins, pin order and outline to the rebuilt
release 1.0 layout, and the committed LEF and pin order rebuilt equal.

Three changes to the flow came with it.

- The coefficient pins stand over the north macro row. In releases 1.0 and 1.1 the
  placer put their buffers and the write path's input registers in the pin channel
  beside the pins, and the wires from there to the other banks crossed the macros on
  M6, the one horizontal layer over them. Each coefficient pin now gets its buffer at
  the top of the central channel straight below it, fixed through global placement
  (``flow/global_place.tcl``). The wires then cross the macros on M5, and the logic
  behind them is placed in the central channel.
- Spare cells for a metal-only fix are placed after global placement
  (``flow/spares.tcl``), described below.
- ``make hold-report`` and ``make chain-report`` count the hold buffers and time the
  reciprocal chain and the replay path on the extracted layout.

Timing
------

.. list-table:: Worst setup slack at SS in ``func`` after extraction (``make chain-report``)
   :header-rows: 1

   * - Path group
     - Release 1.0 and 1.1 layout (ps)
     - Release 1.2 layout (ps)
   * - inside the reciprocal array
     - +45.4 (``seed_1`` to ``estimate_2``)
     - +34.9 (``refined_3`` to ``residual_4``)
   * - reciprocal array into the multipliers
     - +27.3
     - +29.2
   * - face comparison into the replay stage
     - +49.3
     - +34.6
   * - replay stage into the reciprocal array
     - +105.0
     - +135.1

The release 1.0 and 1.1 column is from the layout that ``make release-1.0`` rebuilds,
which release 1.1 changed only by two cells in the register block. The reciprocal
chain stays the block's most critical logic, but its worst path is now the
multiplier's first stage after the array (unchanged RTL), at +29.2 ps. Sign-off
(run l12a) gives setup +33.7 ps at SS in ``func``, on the path from ``coef_valid`` to
the write path's ``north_word`` register, and hold +5.6 ps at FF, against the plan's
margins of 20 ps and 5 ps. The flow's own extracted timing read +29.2 ps and +5.9 ps.

Congestion
----------

``make picture-congestion`` gives a tile's share as the larger of its horizontal and
vertical use. Over a macro M2 to M4 are blocked and count as used, so the share there
is mostly blockage, and the report now also gives M6 alone for the north row under the
span of the coefficient pins (x 73.4 to 98.2 um).

.. list-table:: Global route over the north row under the coefficient pins
   :header-rows: 1

   * - Figure
     - Release 1.0 and 1.1 layout
     - Release 1.2 layout
   * - M6 tracks used
     - 76% of 30,060
     - 70% of 30,060
   * - fullest M6 gcell
     - 112%
     - 100%
   * - fullest tiles of the die
     - over the north bank at x 77.5 to 82 um, top 12 um, port nets 9 to 20 a tile
     - over the pin edge of bank 2's 256x32 macro at x 118.6 to 127.7 um, top and
       bottom rows, bank nets only

The coefficient port nets have left the fullest tiles. What remains at the top of the
north row is the banks' own write data and address, which reach the macros' address
and data-in pins at the end of each macro away from the central channel, since the
rows are flipped to put the read data pins next to the channel. Both routers end
without a violation.

Hold buffers
------------

``make hold-report`` counts the cells named ``hold*`` that timing repair added, by
region and by the pin that their chain serves.

.. list-table:: Hold buffers
   :header-rows: 1

   * - Region and end served
     - Release 1.0 and 1.1 layout
     - Release 1.2 layout
   * - central channel, scan inputs
     - 1,394
     - 1,062
   * - central channel, logic
     - 419
     - 387
   * - east region, scan inputs
     - 812
     - 626
   * - east region, logic and output ports
     - 797
     - 347
   * - macro rows, scan inputs
     - 118
     - 142
   * - macro rows, logic
     - 1,713
     - 1,553
   * - macro rows, SRAM pins
     - 877
     - 70
   * - all
     - 6,130
     - 4,187

The SRAM pins need far fewer (70 against 877); the cause was not traced, since this
job does not push area or power. The scan inputs still take 44% of the buffers, which
is where that work starts.

Spare cells
-----------

46 clusters of twelve spare cells stand over the logic: two each of NAND2x1, NOR2x1
and INVx1, one each of BUFx2, AOI21x1, OAI21x1 and AO22x1, and two DFFHQNx1 flops, all
RVT, with every input on the cluster's own TIELOx1. The kit has no 2:1 multiplexer
cell, so AO22 with a spare inverter stands in for one. The clusters were shared out
over a grid of 10 by 6 bins by the logic that global placement put in each, and each
sits at its bin's centroid of logic: 20 in the central channel, 19 in the east region
and 7 in the pin channels of the macro rows. The 552 spare cells are 1.01% of the
54,871 logic cells that global placement left. The gates are dont_touch, the flops are not (the clock tree
builder stops on a dont_touch flop), and ``flow/final.tcl`` lists every cluster in
``reports/spares.rpt`` and fails on a lost cell or an untied input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-1.1)
     - This layout
   * - synthesized cells
     - 48,991
     - 51,195
   * - cells in the layout, without taps and fill
     - 57,874
     - 60,487
   * - cell area
     - 8,984.0 um2
     - 9,469.2 um2
   * - wire length
     - 368,344 um
     - 395,955 um
   * - power on the workload at TT
     - 58.4 mW
     - 60.2 mW
   * - static IR drop
     - 1.11%
     - 1.26%

Not run on this layout: sign-off's DRC, which run drc-3 draws.
