Andradite-TCR integration notes
===============================

Andradite-TCR (``tcr``) is the texture coordinate resolver of one shader cluster, and
the GPU carries 32 of them. It is delivered as one flat hard block in ASAP7, clocked
at 1.1 GHz. It takes quad requests from the cluster's dispatcher on the west edge and
coefficient writes from triangle setup on the north edge, and sends resolved quads to
the texture unit pair on the east edge. Its registers are reached over APB on the
south edge. The interface specification states the behaviour at every port.

Measured figures come from run release-1.0, the clean rebuild of the release commit
6fe75b7 (tag ``v1.0``) that passed sign-off, and the caption of each table names its
source. Its layout, parasitics and views are byte-identical to those of run signoff-4
(commit 07d7fbc), on whose build the figures that sign-off does not report were
measured. Timing, clock arrival,
power and IR drop are taken from sign-off's own reports of that run. Timing is at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C) under the block's functional constraints, with
sign-off's extraction of the routed database. The few figures that sign-off does not
report, such as the arrival at the SRAM clock pins, were measured on the same database
with the same extraction and constraints. Coordinates are in um from the lower-left
corner of the die. Sections Release 1.4, Release 1.3, Release 1.2 and Release 1.1 give
what those releases change, with the figures of their own release runs.

Release 1.4
-----------

Release 1.4 changes how the clock gates behave in a scan test and nothing else. The test enable of every clock gate is ``scan_en`` in place of
``test_mode`` (section Test mode and scan), so each gate follows its own enable in the
capture cycle. It is a metal-only ECO of the release 1.3 layout. For the chip:

- Function in functional use (``test_mode`` and ``scan_en`` at 0), pins, pin order,
  outline and the abstract LEF are unchanged: the LEF and pin order rebuild equal to
  release 1.3's, and sign-off's frozen check held ports, pins, pin order, outline, the
  base layers (every cell, fill included, in its place) and the clock tree to the
  release 1.3 layout, with no cell added, removed, resized or moved.
- The chip's GDS takes the block's M1 to M7 and the vias up to V6 anew. Of the 58,874
  nets, 45 have new wiring: the 44 that lose or gain a pin (branches of the
  ``test_mode`` tree and nets of the ``scan_en`` tree near the gates) and the output of
  one of the moved gates, whose pin access moved by 36 nm. V7, M8, V8 and M9, the
  power grid, are as they were.
- Test: patterns and the test model written for release 1.3 no longer hold, because in
  capture each gated register group now loads only when its enable is 1. They must be
  made again with every gate's test enable on ``scan_en``. The chains, their lengths
  and the shift procedure are those of release 1.3.
- Liberty models (``views/1.4``): every port arc is within 1.6 ps of release 1.3's at
  SS and 0.6 ps at FF, and within 0.1 ps for the clock-to-output arcs. The largest
  change is the setup of ``req_valid``, whose path into the request register's gate
  runs beside one of the changed nets. The constraints of the views name other
  reference registers for the port budgets, at the same budgets.
- Timing, power and drop (run eco-2, sign-off of the ECO's layout): setup +35.1 ps at
  SS and hold +6.4 ps at FF in ``func``, hold +7.3 ps at FF in ``shift``, 49.5 mW on the
  sustained workload at TT and 0.91% of static drop, all as in release 1.3. The clock
  tree is release 1.3's, cell for cell.
- Capture coverage (run eco-2, ``make capture-check``): of the stuck-at faults on the
  70 gates' enable pins, 102 of 140 are seen at a scan output or port after one capture
  edge of random patterns, against 0 of 140 in release 1.3, and 921 of the 998 faults
  of their enable cones, against 793. The faults that capture cannot see are listed in
  section Test mode and scan.

Release 1.3
-----------

Release 1.3 (commit d47e555, run release-1.3) is a new layout of the block from its
RTL, at the outline, pins and pin order of releases 1.0 to 1.2, with clock gating that
cuts its power. For the chip:

- Function, pins, pin order, outline and the abstract LEF are unchanged: the committed
  LEF and pin order rebuild equal, and sign-off's frozen check held ports, pins, pin
  order and outline to the rebuilt release 1.0 layout. Results, latency in clocks (20,
  22 for a quad that spans faces), throughput and every register read are those of
  release 1.2.
- Power at TT (run release-1.3, sign-off's power check and ``make power-report`` and
  ``make power-idle``):

  .. list-table:: Power of one block and of the GPU's 32 at TT
     :header-rows: 1

     * - Workload
       - Logic, one block
       - Block with the macros, one block
       - 32 blocks
     * - sustained workload (release 1.2)
       - 29.2 mW
       - 60.2 mW
       - 1,925 mW
     * - sustained workload
       - 18.5 mW
       - 49.5 mW
       - 1,583 mW
     * - idle (release 1.2)
       - 16.9 mW
       - 19.0 mW
       - 608 mW
     * - idle
       - 1.2 mW
       - 3.3 mW
       - 104 mW

  The block figure on the workload is sign-off's: the logic, the 11.0 mW that the
  SRAMs' typical-only views state and the specification's assumption of 20 mW for the
  macros at full rate. In idle no macro is accessed, so the assumption does not apply
  and the figure is the logic and the 2.1 mW of leakage in the SRAM views. Idle means
  both clocks running, both resets done and no transfer on any port; 98.2% of the
  register clock pins then sit behind a clock gate that is off. The SRAM figures are
  estimates.
- Liberty models: the SS model's margins against the port budgets are, inputs and then
  outputs, west +79.8 and +177.1 ps (release 1.2: +82.2 and +258.2), north +141.8 and
  +174.0 ps (+79.8 and +170.5), east +110.8 and +221.7 ps (+201.2 and +206.3), scan
  ports on ``clk`` +270.2 and +249.4 ps (+271.3 and +232.6), and APB +4,039.1 and
  +4,504.9 ps (+4,289.0 and +4,348.4). The mean insertion delay in the models' headers
  is 256.2 ps for ``clk`` at SS (234.4) and 154.0 ps at FF (143.6).
- Timing, clock arrival and IR drop (run release-1.3): setup +35.1 ps at SS and hold
  +6.4 ps at FF in ``func``, hold +7.3 ps at FF in ``shift``; ``clk`` insertion 248.8
  to 297.8 ps at SS, with the SRAMs clocked 40 ps ahead of the registers by design, so
  that the skew over all sinks is 49.0 ps; the port registers within 13.9 ps of the
  mean arrival at SS and 13.5 ps at FF; 0.91% of static drop (6.37 mV).
- Scan: the same eight chains and ports, in an order set after the clock tree, with
  lockup latches (DLLx1, named ``scan_lockup_*``) where a chain changes leaf of the
  tree. A chain's length in flops is unchanged; the latches add no shift stage.
- Spare cells as in release 1.2, about 1% of the logic cells that global placement
  leaves: 42 clusters of the same twelve cells (504 cells for 49,745 logic cells),
  listed with their places by ``reports/spares.rpt`` of the layout build.

Release 1.2
-----------

Release 1.2 (commit b4efc52, run release-1.2) is a new layout of the block from
its RTL, at the outline, pins and pin order of releases 1.0 and 1.1. For the chip:

- Pins, outline and the abstract LEF are unchanged: the committed LEF and the pin
  order rebuild equal, and sign-off's frozen check held ports, pins, pin order and
  outline to the rebuilt release 1.0 layout. The power grid, its M8 and M9 straps and
  the supply pins are built by the same script as in release 1.0.
- Results: every reciprocal is now one of the two FP32 values nearest 1/x, and a power
  of two gives its reciprocal exactly (interface specification, section Reciprocal).
  The s and t of a projective quad therefore change in their last bits, and with
  q = 1 they come back unchanged, with q a power of two exactly scaled. The face-local
  coordinates of cube quads change the same way and can now reach 0.0 and 1.0 exactly
  at a face edge (section Known limits). Nothing else at the ports changes.
- Latency: the reciprocal array has five stages instead of four, so a quad's result
  reaches ``res_valid`` one clock later: 20 clocks after the iterator operand register
  takes the quad's first beat, 22 for a quad whose two beats are both replayed
  (microarchitecture, section Datapath). Throughput is unchanged, one quad every two
  clocks and four for a quad that spans faces, and the East port stays valid/ready.
- ``ERR`` and ``CTRL`` writes over a core reset have two outcomes (interface
  specification, section APB registers); the hardware is that of release 1.1.
- Liberty models: the SS model's margins against the port budgets are, inputs and then
  outputs, west +82.2 and +258.2 ps (release 1.1: +145.1 and +257.2), north +79.8 and
  +170.5 ps (+103.9 and +177.8), east +201.2 and +206.3 ps (+225.8 and +262.8), scan
  ports on ``clk`` +271.3 and +232.6 ps (+294.1 and +246.1), and APB +4,289.0 and
  +4,348.4 ps (+3,990.8 and +4,388.2). The mean insertion delay in the models' headers
  is 234.4 ps for ``clk`` at SS (230.2) and 143.6 ps at FF (139.8).
- Timing, clock arrival, power and IR drop (run release-1.2): setup +33.7 ps at SS and
  hold +5.6 ps at FF in ``func``, hold +6.7 ps at FF in ``shift``; ``clk`` insertion
  253.0 to 273.5 ps at SS with 20.4 ps of skew after the tree, and the port registers
  within 7.0 ps of the mean arrival at SS and 12.4 ps at FF; 60.2 mW on the sustained
  workload at TT; 1.26% of static drop (8.79 mV). These supersede the release 1.0
  figures of the tables below.
- Power when idle (run power-1): with both clocks running, both resets done and no
  transfer on any port, the block draws 19.0 mW at TT, 16.9 mW of it in the logic and
  2.1 mW of leakage in the SRAM views. No macro is accessed, so the specification's
  assumption for the macros at full rate does not apply. On the sustained workload the
  logic draws 29.1 mW. The SRAM figures are estimates.
- Spare cells for a metal-only fix: 46 clusters of twelve cells, each two NAND2x1, two
  NOR2x1, two INVx1, one BUFx2, one AOI21x1, one OAI21x1, one AO22x1 and two
  DFFHQNx1, all RVT, with every input on the cluster's own TIELOx1 (``spare_N_low``).
  The kit has no 2:1 multiplexer cell; AO22x1 with one of the inverters forms one.
  They stand at the logic centroid of each region of the core, 20 clusters in the
  central channel, 19 in the east region and 7 in the pin channels, and
  ``reports/spares.rpt`` of the layout build lists every cell with its place. A fix
  that needs new logic can use them by changing metal and vias only: disconnect the
  inputs from the tie net and wire them to the nets of the fix. The spare flops have
  their clock on the tie net too, so a flop taken into use must be joined to a leaf of
  the clock tree nearby, whose skew the fix must then check.

Release 1.1
-----------

Release 1.1 (commit 4c2ce36, run release-1.1) is a functional ECO on the routed
database of release 1.0 (commit 6fe75b7). For the chip:

- Pins, outline and the abstract LEF are those of release 1.0: the committed LEF, both
  SDC files and the pin order are unchanged, and sign-off's frozen check held ports,
  pins, pin order, outline, placement and the clock tree to the rebuilt release 1.0
  layout.
- Behaviour: a read of ``STATUS``, ``ERR`` or a counter that overlaps a core reset
  completes as if it had started in reset, or with a value that the core held before
  ``rst_n`` fell, and never with a value that the core held after the fall, however
  short the reset (interface specification, section APB registers). Release 1.0 could
  return a copy that the core took again after a reset shorter than about two ``pclk``
  periods, loaded with as little as 0.8 ns of settling. Nothing else at the ports
  changes.
- Layout: two cells added (``eco_0``, NOR2x1 at (186.570, 7.020); ``eco_1``, OR3x4 at
  (187.110, 7.020)) and two removed, in the core register block at the south-east
  corner below the APB pins; six nets rerouted; no other cell moved or resized. Cell
  area grows by 0.03 um2 to 8,983.99 um2.
- The Liberty models change slightly: no table value of the SS model moves by more
  than 0.62 ps (``apb_prdata[1]`` clock-to-output) and none of the FF model by more
  than 0.24 ps, where 26 tables take a new index template; area grows by 0.03 um2.
  The models that run release-1.1 wrote equal the committed ones byte for byte, and
  those differ from release 1.0's by these amounts.
- Timing, clock arrival, power and IR drop: sign-off of run release-1.1 gives the
  same worst slack as release 1.0 in every mode and corner to 0.1 ps in ``func`` (setup +34.8 ps at SS,
  hold +7.9 ps at FF) and to 0.5 ps in ``shift``, the same clock arrivals (the clock
  tree is release 1.0's), 58.37 mW on the sustained workload at TT and 1.11% of static
  drop.

The tables below carry the figures of release 1.0 where 1.1 leaves them as they were.

Outline
-------

The outline has been fixed since RTL freeze.

.. list-table:: Outline and contents (release-1.0)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 227.664 x 143.100 um, 32,578.7 um2
   * - core
     - 225.504 x 140.940 um, 31,782.5 um2, with its lower-left corner at (1.080, 1.080)
   * - macro rows
     - south y = 1.080 to 43.080, north y = 99.984 to 141.984
   * - macro field
     - x = 5.076 to 166.596
   * - cells
     - 57,874 cells of 8,984.0 um2, 4,844 taps and 16 macros, 55.2% of the core

The cells include the 1,313 hold buffers that the ECO stage inserted in functional mode
at FF.

Abstract
--------

The abstract is ``tcr.lef``. It blocks the signal layers over the whole block and
leaves the two power layers to the chip's grid, apart from the block's straps.

=============  ==================================================================
Layer          Contents of the abstract
=============  ==================================================================
M1 to M7       obstruction over the whole block, and the signal pins
M8             obstruction over the block's ``VDD`` and ``VSS`` straps only
M9             ``VDD`` and ``VSS`` pins on the block's M9 straps, with nothing
               over them
=============  ==================================================================

Signals inside the block use M2 to M7. The chip's M8 can cross the block between the
block's M8 straps, which leave 120.7 um of the block's 143.1 um height open on that
layer (release-1.0). The chip's M9 grid lands on the supply pins.

Pins
----

.. list-table:: Pins by edge (release-1.0, pin order view)
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Centres along the edge (um)
     - Pitch (um)
     - Neighbour
   * - West
     - ``req_valid``, ``req_ready``, ``req_data``
     - 66
     - M4
     - y = 65.292 to 77.772
     - 0.192
     - dispatcher
   * - North
     - ``coef_valid``, ``coef_ready``, ``coef_data``
     - 130
     - M5
     - x = 73.452 to 98.220
     - 0.192
     - triangle setup
   * - East
     - ``res_valid``, ``res_ready``, ``res_data``
     - 290
     - M4
     - y = 43.788 to 99.276
     - 0.192
     - texture unit pair
   * - South
     - ``rst_n``, ``clk``, ``pclk``, ``presetn``
     - 4
     - M5
     - x = 108.684 to 111.708
     - 1.008
     - clock and reset
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
       ``apb_pprot``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 106
     - M5
     - x = 186.492 to 206.652
     - 0.192
     - APB and tester

Each pin is 24 nm wide and reaches 84 nm into the die from its edge. Within a run the
ports follow the order of the table, and the bits of each bus rise from bit 0, south to
north on the west and east edges and west to east on the north and south edges. The
West pins lie in the central channel between the macro rows, the North pins over the
north macro row and the East pins beside the east region. The clock and reset pins lie
under the pin channel of bank B6, next to the centre of the south edge.

The pin order view, ``tcr_pin_order.txt``, gives each edge with its pin count and then
every pin with its layer and centre (x, y). It is written from the placed pins. Every
port is timed with a ``BUFx2_ASAP7_75t_R`` driving it and a 5 fF load.

Power grid
----------

The block's ``VDD`` and ``VSS`` pins are its M9 straps. Inside, the grid runs from M9
down through M8, M7, M6 and M5 to the M1 and M2 rails, and from M5 to the macros' M4
supply stripes. The M8 and M9 straps below are read from the routed database of
release-1.0, and they match the settings of the grid stage.

.. list-table:: Top straps, in um (release-1.0, read from the routed database)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - ``VSS`` centres
     - ``VDD`` centres
     - Straps per net
     - Extent
   * - M8
     - horizontal
     - 1.600
     - 21.600
     - y = 3.080 + 21.6 k
     - y = 6.280 + 21.6 k
     - 7 (k = 0 to 6)
     - x = 1.808 to 219.880 (``VSS``), 2.896 to 223.080 (``VDD``)
   * - M9
     - vertical
     - 1.600
     - 21.600
     - x = 3.080 + 21.6 k
     - x = 6.280 + 21.6 k
     - 11 (k = 0 to 10)
     - y = 1.071 to 142.029

The first ``VSS`` strap of each layer is centred 2.0 um inside the core edge, and each
``VDD`` strap is centred 3.2 um beyond its ``VSS`` strap, 1.6 um clear of it. A chip
grid with the same width, pitch and centres lands on the block's straps. A chip M9 strap
over the block must lie on a pin of the same net, and a chip M8 strap that crosses the
block must keep the layer's spacing to the block's M8 straps, which the abstract
obstructs.

Static IR drop
--------------

The specification allows a static drop of 2% on each rail. In a hierarchy that limit
covers the whole path from the chip's supply to the cells, and the chip grid's drop to
the block's M9 pins adds to the drop inside the block. Sign-off measures only the part
inside the block. It feeds each rail at ideal supplies on the block's 11 M9 pin shapes,
each along its whole length, because the sign-off configuration names no other feed
points.

.. list-table:: Block part of the drop (release-1.0, sign-off's ir check at TT, 0.70 V)
   :header-rows: 1

   * - Rail
     - Block drop
     - Worst point
     - Left for the chip grid within 2%
   * - ``VDD``
     - 1.08% (7.59 mV)
     - (76.599, 141.210)
     - 0.92% (6.41 mV)
   * - ``VSS``
     - 1.11% (7.80 mV)
     - (76.194, 127.440)
     - 0.89% (6.20 mV)

Both worst points lie in the pin channel of bank B1, in the north macro row. On ``VDD``
it is the input buffer of ``coef_data[58]`` at the north edge, and on ``VSS`` a clock
buffer further down the channel. The chip grid must hold its drop to the block's M9 pins
within what the table leaves. The drop along the M9 straps over the block is counted in
the chip's part, because sign-off takes the pin shapes as ideal. The drop was measured
at the typical corner with the sustained workload's activity. It was not measured at the
slow corner (0.63 V), where 2% is 12.6 mV. Because the macros' power is assumed, the
figures are estimates.

Power
-----

.. list-table:: Power on the sustained workload (release-1.0, sign-off's power check at TT)
   :header-rows: 1

   * - Part
     - Power
   * - macros
     - 31.0 mW
   * - cells
     - 27.4 mW
   * - block
     - 58.4 mW

The macros are assumed to draw 20 mW at full rate (1.5 mW for each of eight
``fakeram_256x64`` and 1.0 mW for each of eight ``fakeram7_256x32``), and sign-off
adds this to what the SRAM view states. The macro figure is therefore an estimate.

Clocks
------

``clk`` (909 ps) and ``pclk`` (10 ns) are asynchronous to each other. Each has its
own tree inside the block, from its port at the centre of the south edge. The ``clk``
tree is built to an insertion delay of at most 350 ps to every flop and SRAM clock pin
at the slow corner, with skew within 80 ps. The dispatcher and the texture unit are
built to the same cap, which lets the port budgets stand unchanged between neighbours.

.. list-table:: Nominal clock arrival from the clock port, in ps (release-1.0, sign-off's timing, SRAM pins measured)
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Insertion
     - Skew
     - Mean over registers
     - SRAM clock pins
   * - ``clk``
     - SS
     - 11,280
     - 229.8 to 257.1
     - 27.3
     - 243.5
     - 248.5 to 254.5
   * - ``clk``
     - FF
     - 11,280
     - 136.5 to 157.1
     - 20.6
     - 146.4
     - 149.0 to 153.9
   * - ``pclk``
     - SS
     - 78
     - 117.4 to 123.1
     - 5.7
     - 118.3
     -
   * - ``pclk``
     - FF
     - 78
     - 72.0 to 73.6
     - 1.5
     - 72.8
     -

Each arrival is taken midway between the early and the late arrival, which cancels the
5% derates. The ``pclk`` sinks include the three lockup latches of the scan chains,
which are its latest sinks at SS. The 16 SRAM clock pins are not register sinks and are
listed apart. The project's clock report judges the tree after clock tree synthesis,
where release-1.0 gave 248.7 to 270.6 ps at SS with 21.9 ps of skew.

The port budgets count from the mean arrival of the clock at the block's registers,
not from the clock port. The tree holds the port registers of every edge within 30 ps
of that mean at every corner, and sign-off allows 45 ps on ``clk``.

.. list-table:: Clock arrival at the port registers, in ps (release-1.0, sign-off's timing)
   :header-rows: 1

   * - Edge
     - Clock
     - Registers
     - SS arrival
     - SS offset from the mean
     - FF arrival
     - FF offset from the mean
   * - West
     - ``clk``
     - 85
     - 237.1 to 245.2
     - -6.4 to +1.8
     - 143.3 to 148.5
     - -3.1 to +2.2
   * - North
     - ``clk``
     - 111
     - 238.0 to 245.5
     - -5.4 to +2.0
     - 144.1 to 149.3
     - -2.3 to +2.9
   * - East
     - ``clk``
     - 294
     - 229.8 to 248.2
     - -13.7 to +4.7
     - 141.3 to 150.9
     - -5.1 to +4.5
   * - South, scan
     - ``clk``
     - 13
     - 237.1 to 253.9
     - -6.4 to +10.4
     - 143.8 to 151.4
     - -2.6 to +5.0
   * - South, APB
     - ``pclk``
     - 49
     - 117.4 to 120.3
     - -0.9 to +2.0
     - 72.0 to 73.5
     - -0.8 to +0.7

A port register is one that an input of the edge reaches, or that reaches an output of
the edge, through logic alone. On the south edge the scan registers are the first flops
of the five chains that start on ``clk`` and the last flops of all eight chains.
Sign-off's widest offset on ``clk`` is the 13.7 ps of ``u_core_regs.sent_q`` at SS.
After clock tree synthesis the project's clock report put the port registers within 7.1
ps of the mean at SS and 6.6 ps at FF in release-1.0. Equal caps do not make the insertion
delays equal. A difference between this block's mean arrival and a neighbour's shifts
the time available on the paths between them, and the chip's timing with both blocks'
Liberty models accounts for it. The budgets assume that the chip delivers ``clk`` to
neighbouring blocks' clock ports without further offset.

Port timing
-----------

Each port is constrained with the specification's budget outside the block, counted
from the block's mean clock arrival, and a minimum outside delay of 0. The slack below
is what remains inside the block. A setup slack can be added to the outside budget, and
a hold slack is how far the outside minimum delay may fall below 0.

.. list-table:: Port paths by edge, functional mode, in ps (release-1.0, sign-off's timing)
   :header-rows: 1

   * - Edge
     - Outside budget
     - Setup slack at SS, inputs
     - Setup slack at SS, outputs
     - Hold slack at FF, inputs
     - Hold slack at FF, outputs
   * - West
     - 320
     - 124.1
     - 254.7
     - 21.3
     - 96.2
   * - North
     - 455
     - 78.2
     - 176.9
     - 20.7
     - 77.9
   * - East
     - 365
     - 196.8
     - 260.4
     - 19.4
     - 51.6
   * - South, scan on ``clk``
     - 320
     - 291.6
     - 241.7
     - 22.8
     - 94.9
   * - South, APB on ``pclk``
     - 5,000
     - 4,009.2
     - 4,373.3
     - 7.9
     - 133.4

The scan inputs of the table are those of chains 0, 1, 2, 4 and 5. The other three
reach ``pclk`` registers and are covered in section Clock crossings. In shift mode the
data ports have 5,000 ps each way against ``scan_clk``. The scan ports then have
4,700.8 ps of setup slack at SS on ``scan_in`` and 4,654.6 ps on ``scan_out``, and
22.3 ps and 95.3 ps of hold slack at FF.

The worst slack of the whole block in release-1.0 was +34.8 ps for setup, in functional
mode at SS, and +7.9 ps for hold at FF in both modes. In functional mode the worst hold
path is the APB input of the table (``apb_pwdata[8]``). The flow's extraction reads
+27.3 ps and +8.1 ps on the same database.

Each budget counts from the clock pin of one register near the mean arrival, which the
timer picks when it reads the constraints (``u_req_port.reg_word[27]`` for ``clk`` at SS
in sign-off). A register behind a clock gate can lie as near the mean with its early and
late arrivals further apart. A session on the same database and extraction that picked
such a register read the ``coef_ready`` output about 30 ps tighter at SS, for setup and
for hold alike, and port figures from another session can differ from the table by that
much.

Clock crossings
---------------

Paths between ``clk`` and ``pclk`` pass through two-flop synchronizers and held
handshake data, and with ``scan_en`` at 0 also through the scan connections where
chains 3, 6 and 7 pass between the two clocks. The block's constraints bound them in
both directions with ``set_max_delay 909 -ignore_clock_latency`` and take them out of
hold checks. This keeps the skew between the bits of each crossing within one core
period.

.. list-table:: Worst crossing inside the block, slack against the bound in ps (release-1.0, sign-off's timing)
   :header-rows: 1

   * - Direction
     - Bound
     - Slack at SS
     - Slack at FF
     - Path
   * - ``clk`` to ``pclk``
     - 909
     - 584.4
     - 748.1
     - ``u_core_regs.x_snap_idle`` to ``u_apb_regs.apb_prdata[0]``
   * - ``pclk`` to ``clk``
     - 909
     - 492.7
     - 710.4
     - ``u_apb_regs.x_cfg_lod_offset[5]`` to ``u_core_regs.cfg_lod_offset[5]``
   * - ``clk`` to ``pclk``, from a port
     - 909
     - 252.7
     - 390.2
     - ``scan_in[3]`` to ``u_apb_reset.reset_stage``

The scan inputs ``scan_in[3]``, ``scan_in[6]`` and ``scan_in[7]`` start their chains on
``pclk`` registers. Like the other scan inputs they have a 320 ps budget against ``clk``
in the block's constraints, so their paths cross from ``clk`` to ``pclk`` and fall under
the bound, with no hold check. In the timing models their setup and hold arcs are
against ``pclk``. The chip must apply ``set_max_delay 909 -ignore_clock_latency`` from
``clk`` to ``pclk`` and ``set_false_path -hold`` to the paths into these three pins, as
the block's constraints do.

The timing models leave out the crossings inside the block, and their header states the
two bounds. Where the chip times the block through its models, the bounds stand as
signed off with the block. Where the chip times the block flat, from its netlist and
parasitics, it must carry the block's two 909 ps bounds and its two hold false paths
between ``clk`` and ``pclk``. A clock group that declares ``clk`` and ``pclk``
asynchronous must not replace them, because it leaves the skew between the bits of each
crossing untimed.

Resets
------

``rst_n`` resets the core, which holds ``ERR`` and the counters, and ``presetn`` the
APB logic and ``CTRL``. Each is active low, asserted asynchronously at any time and
released inside the block through its own synchronizer. The clock of the domain must
run while its reset is held, because the logic reset asserts and the registers clear
on clock edges. The interface specification, section Resets, gives the edges at which
the logic reset asserts and releases and what a reset of each domain alone does.

Each domain can be reset alone, and no order is required between the two. After a
core reset ``req_ready`` stays 0 until the core has fetched its configuration from
the APB registers, and after an APB reset the core accepts no request until it has
fetched the configuration again. No port takes part in a transfer while the logic
behind it is in reset. The coefficient store is kept across either reset and is not
cleared at power-up, so setup must write every entry that a request will read.

The reset pins have no port budget. The block's constraints bound the path from each
pin to its synchronizer with ``set_max_delay 500 -ignore_clock_latency`` and take both
pins out of hold checks. Within that bound sign-off times recovery at the synchronizers'
clear pins and setup at ``u_core_reset.reset_stage`` and ``u_apb_reset.reset_stage``.
The tightest of these paths in release-1.0, from ``rst_n``, had 334.1 ps of slack at SS.
In the timing models ``rst_n`` has a setup arc against ``clk`` and ``presetn`` one
against ``pclk``, with no hold arc, and the header gives neither pin a budget. The chip
must bound the path from its reset source to each pin. In flat timing it must keep the
block's 500 ps bound and the hold false paths on both pins.

Test mode and scan
------------------

In functional use ``test_mode`` and ``scan_en`` are tied to 0. Scan is full, in eight
chains balanced within one flop of each other, with 11,722 flops in all. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains (release-1.3, kept by release 1.4)
   :header-rows: 1

   * - Chain
     - Ports
     - Length
     - Clocks
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,465
     - ``clk``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,465
     - ``clk``
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,465
     - ``clk``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,466
     - ``pclk``, then ``clk``
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,465
     - ``clk``
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,465
     - ``clk``
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,465
     - ``pclk``, then ``clk``
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,466
     - ``pclk``, then ``clk``

The length is the number of shift cycles from ``scan_in`` to ``scan_out``. Chains 3, 6
and 7 start with ``pclk`` flops and have a lockup latch where they pass to the ``clk``
flops. Since release 1.3 every chain also has lockup latches where it steps from one
leaf of the clock tree to another, which add no shift cycle. With those at the
crossings the layout has 814 lockup latches, as sign-off's structure check lists them
(run release-1.3). Release 1.0's chains were 1,418 and 1,419 flops long, 11,351 in
all. The scan shift simulation of release-1.0 passed all eight chains with ``pclk`` at
0 and at ±2.5 ns from ``clk``, and that of release 1.4's routed netlist passed them too
(run eco-2).

``test_mode`` bypasses the reset synchronizers and holds every SRAM's chip enable low.
``scan_en`` selects the scan input of every scan flop and is the test enable of every
clock gate. Every gate is therefore open while the chains shift, and in the capture
cycle each gate follows its own enable as in functional use, so a pattern tests the
enable logic together with the registers behind it. Release 1.3 took the test enable
from ``test_mode``, which held every gate open through capture as well.

.. list-table:: Pin values of a scan test
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``clk``, ``pclk``
     - ``rst_n``, ``presetn``
     - Other inputs
   * - functional use
     - 0
     - 0
     - 909 ps and 10 ns, asynchronous
     - as the system drives them
     - as the system drives them
   * - shift
     - 1
     - 1
     - ``scan_clk``, 100 MHz, on both ports
     - 1 (inactive)
     - ``scan_in`` as the pattern gives, the others steady
   * - capture
     - 1
     - 0
     - one rising edge on each port
     - as the pattern gives
     - as the pattern gives

In test mode each reset pin drives the first reset register of its domain directly
(plan, section Resets), so in capture the pattern sets ``rst_n`` and ``presetn`` like
any other input, and the logic reset seen at the capture edge is the value shifted
into the second reset register. The scan shift simulation holds both pins at 1 while
the chains shift, and the chains are checked only in that state.

``scan_en`` falls after the last shift edge and rises again after the capture edge.
It must change within the budget of the other inputs in shift: between 0 and 5 ns after
the scan clock's edge, counted from the mean clock arrival at the registers. The
block's constraints hold ``scan_en`` constant in both timed modes (0 in the functional
mode, 1 in shift), so sign-off times no path from it and the timing models carry no arc
for it. Timed under the shift constraints with its case analysis lifted
(``make scan-en-timing``, run eco-2), its paths meet that budget with +2,665.5 ps of
setup at SS, at the SRAM gate of bank 6, and +34.8 ps of hold at FF, at a scan flop of
the multipliers. From the port it takes 139.4 to 974.7 ps to the 70 clock gates and
69.4 to 976.8 ps to the 11,722 scan flops at FF, and up to 2,053.7 ps at SS. The block is timed in the functional mode
and in scan shift only, and capture at the functional clock is not a timed mode.

The paths between ``clk`` and ``pclk`` registers have no hold check in any mode (section
Clock crossings). With one capture edge on both clock ports, the ``pclk`` registers,
whose tree is the shorter (section Clocks), can change before the ``clk`` registers
that they feed have taken their data. A pattern must therefore treat every ``clk``
register whose data comes from a ``pclk`` register, such as the first stage of each
synchronizer into the core, as unknown after capture, or give the two clocks their
capture edges apart in an order that the pattern generator models.

Capture does not test the following:

- The SRAMs. ``test_mode`` holds their chip enables low, so no pattern reads or writes
  them, and the enables of the bank stations' SRAM clock gates, which clock only the
  macros, cannot be observed. Logic that only feeds the macros' inputs, such as the
  chip enable gating and the buffers between the station registers and the macro pins,
  is not tested either. A bank's read register takes the macros' read data when its
  ``pending_q`` is set, and a pattern must treat what it captures then as unknown. The
  enables of the eight read register gates are therefore not tested either: with
  ``pending_q`` at 1 the correct capture is unknown, and with it at 0 a gate held open
  loads the unknown read data.
- The four reset synchronizer flops, two in each domain, which clear asynchronously
  and are not on the chains. ``test_mode`` bypasses them, so their path to the first
  reset register is not tested either.
- The lockup latches, which lie only on the shift path. A shift through every chain
  tests them.
- A gate enable of the core registers (configuration copy, counters and snapshot) that
  is stuck at 1, because those registers repeat their load conditions in their data
  (microarchitecture, section Clock gating).

The block contains no memory test of its own.

GDS and the SRAM macros
-----------------------

The kit ships no layout for its SRAMs. In ``tcr.gds`` the cells ``fakeram_256x64`` and
``fakeram7_256x32`` are therefore empty, while their 16 instances are placed as in the
routed database. The chip's GDS merge must put a layout into each of the two cells
under the same name, without moving or renaming the instances. Each layout must meet
the following:

- its origin is the lower-left corner of the LEF outline, 16.720 x 42.000 um for
  ``fakeram_256x64`` and 8.360 x 42.000 um for ``fakeram7_256x32``
- its pins and M4 supply stripes lie where the macro's LEF puts them, because the
  block's signal wires and the vias from its M5 supply straps end on them
- it draws nothing above M4, because the block routes M5 to M7 over the macros

Sign-off took both macros as black boxes with their LEF pins for DRC and LVS. The
checks at the macro boundary must therefore be run on the chip's merged GDS.

Known limits
------------

In releases 1.0 and 1.1 the reciprocal approaches 1/x from below and truncates, with a
relative error below 2^-17 (interface specification of release 1.1, section
Reciprocal). ``rcp(1.0)`` is 0x3F7FFFC0, which is 1 - 2^-18, so a projective quad with
q = 1 does not return s and t unchanged. The projected coordinate ``mul(s, rcp(q))`` is
truncated once more, which adds a relative error below 2^-23. Over all 2^23 fractions
the steps of the specification give a largest error of 4.61 x 10^-6 (2^-17.7) for
``rcp``. The sum of the two errors therefore stays below 2^-17, and both pull the
coordinate toward zero. A coordinate of at most 1 on a texture of 16,384 (2^14) texels
is off by less than 2^14 x 2^-17 = 1/8 texel. With q = 1 the offset is about
2^14 x 2^-18 = 1/16 texel. The error grows in proportion to the coordinate and to the
texture size.

In release 1.2 every reciprocal is one of the two FP32 values nearest 1/x and a power
of two gives its reciprocal exactly, so cube coordinates now reach the face edges. At
a face edge, where \|sc\| = \|ma\| and rcp(ma) is a normal number, the face-local
coordinate is exactly 1.0 or +0 wherever ma times rcp(ma) comes to 1 or more. That
holds for every power of two and for 4,192,094 of the 2^23 fractions of ma, about
half. For the other fractions the coordinate stays one step inside the edge, at
0x3F7FFFFF (1 - 2^-24) instead of 1.0 and at 0x33000000 or 0x33800000 (2^-25 or
2^-24) instead of +0. Releases 1.0 and 1.1 never reached either edge. The direction
(s, t, r) = (1.0, 1.0, 0.5), for example, lies on face +Y with sc = ma = 1.0, and its
s coordinate is 0x3F800000 in release 1.2 against 0x3F7FFFE0 before. With sc = -ma it
is +0 against 0x36000000. A texel address formed as floor(c x size) from a coordinate
c = 1.0 equals the face size, so the texture unit must clamp it to the face's last
texel.

In the request format (interface specification, section Quad request), the four lowest
bits of ``lod_bias`` (``req_data[53:50]``) never change a result. Every other term of
the LOD sum is a multiple of 16 in units of 2^-8, and ``lod`` steps by 32 of those
units, so bits below 16 cannot reach it.
The netlist leaves these four inputs unread.

Hand-off views
--------------

The views are written from the final routed database, after the ECO and fill, by
``make views``. It writes every file below into ``build/views`` and then reads them back
in one session: the pins of the abstract, both timing models and the pin order are
compared with the ports of the netlist, each SPEF is read on the linked netlist, both SDC
files are read on it, and the GDS outline is compared with the abstract. The same
target checks that the abstract's supply pins lie on M9 with no obstruction over them,
that M8 and M9 stay open to the chip's grid and that every signal pin lies on M4 or M5
at the edge of its interface. It then times the SS model against the budgets in its
header. A missing or extra pin, a loaded net without parasitics, a constraint that
matches nothing or a negative margin stops the target. Each file can also be made alone
by naming it as the target.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Contents
   * - GDS
     - ``tcr.gds``
     - the merged layout of ``make gds``, in which the SRAMs are empty cells
   * - LEF
     - ``tcr.lef``
     - abstract with every signal pin, obstructions on M1 to M7 over the block and on
       M8 over the block's straps, and ``VDD`` and ``VSS`` pins on M9
   * - Liberty
     - ``tcr_ss.lib``, ``tcr_ff.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       with the routed parasitics, the clock tree delays and the port checks
   * - Netlist
     - ``tcr.v``
     - gate-level Verilog without taps, decaps and fill, for timing and equivalence
   * - LVS netlist
     - ``tcr_lvs.v``
     - gate-level Verilog with every instance and the supply connections
   * - SPEF
     - ``tcr_ss.spef``, ``tcr_ff.spef``
     - parasitics extracted from the routed database with the platform's rules
   * - SDC
     - ``tcr_func.sdc``, ``tcr_shift.sdc``
     - the constraints of each mode as the layout used them after the clock tree
   * - Pin order
     - ``tcr_pin_order.txt``
     - the pins of each edge in order, with layer and position in um

Each timing model is written in a session that holds only its own corner, from a copy
of the functional constraints without the ``set_driving_cell`` lines, so that no port
driver of the block's own constraints enters the arcs. The model leaves out the
bounded crossings inside the block (section Clock crossings). The platform's
extraction rules hold a single model, so both SPEF files come from the same
extraction. The SDC files give times in ps and loads in fF. Their port delays count
from a register clock pin at the block's mean clock arrival, which is how the port
budgets are defined.

The abstract obstructs M1 to M7 over the whole die. On M8 it obstructs only the
block's own straps, so the chip's M8 grid can cross the block between them, and the
``VDD`` and ``VSS`` straps on M9 are pin shapes with no obstruction over them, for the
chip's M9 grid to land on. Each timing model begins with a header of comments that
gives the budget of every port group, the bounds between ``clk`` and ``pclk``, and the
mean insertion delay of each clock at the model's corner. The arcs count from the
clock port, so against the model an input's external delay is its budget plus that
delay, and an output's is its budget less that delay. Because the models carry no
driver on the clock ports, the header's delays are lower than sign-off's mean arrival
(230.2 ps against 243.5 ps for ``clk`` at SS in release-1.0).

The six small views (``tcr.lef``, ``tcr_ss.lib``, ``tcr_ff.lib``, ``tcr_func.sdc``,
``tcr_shift.sdc`` and ``tcr_pin_order.txt``) are also committed in ``views/``. After a
new layout, ``make views-commit`` copies them there from ``build/views`` once ``make
views`` has passed. Sign-off's rebuilt check compares each committed file with the one
that its clean rebuild writes, the timing models entry by entry. In release-1.0 all six
matched.

In release-1.0 the read back found 596 pins in the abstract, both models and the pin
order, and 596 ports in the netlist. Every loaded net was annotated in both SPEF files,
and the GDS top cell measured 227.664 x 143.100 um. The SS model met every budget, as
the table shows. Because the model is timed alone, with ideal input transitions and the
header's insertion delays, its margins differ from the port slacks of section Port
timing by up to 41 ps.

.. list-table:: Margins of the SS model against the port budgets, in ps (release-1.0, ``make views``)
   :header-rows: 1

   * - Edge
     - Clock
     - Budget
     - Worst input
     - Worst output
     - Budgeted inputs without an arc
   * - West
     - ``clk``
     - 320
     - +145.1 (``req_data[20]``)
     - +257.2
     - 4
   * - North
     - ``clk``
     - 455
     - +103.9 (``coef_valid``)
     - +177.8
     - 21
   * - East
     - ``clk``
     - 365
     - +225.8 (``res_ready``)
     - +262.8
     - 0
   * - South, scan
     - ``clk``
     - 320
     - +294.1
     - +246.1 (``scan_out[4]``)
     - 0
   * - South, APB
     - ``pclk``
     - 5,000
     - +3,991.4 (``apb_paddr[9]``)
     - +4,388.2
     - 29

An input without an arc reaches no register, because the netlist leaves it unread (the
four low bits of ``lod_bias`` on the west edge, for example). ``scan_in[3]``,
``scan_in[6]`` and ``scan_in[7]`` have their arcs against ``pclk``, and the check times
them against the 909 ps bound from ``clk``, where the worst of them has +294.1 ps. The
ports ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en`` and ``test_mode`` have no
budget, and of these only the two resets have arcs (section Resets).

Status
------

A clean rebuild of the release 1.2 commit b4efc52 gave SIGNOFF PASS in both modes at
SS, TT and FF (run release-1.2), with the frozen check judged and the 32 project checks
passed. For release 1.0:

A clean rebuild of the release commit 6fe75b7 gave SIGNOFF PASS in both modes at SS,
TT and FF (run release-1.0). All 29 applicable sign-off checks passed, the rebuilt
check among them (the record check reads N/A in a run that writes the record), and
the 32 project checks passed. The README gives the measured figures against the
targets.
