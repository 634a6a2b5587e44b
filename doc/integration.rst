Andradite-TCR integration notes
===============================

Andradite-TCR (``tcr``) is the texture coordinate resolver of one shader cluster, and
the GPU carries 32 of them. It is delivered as one flat hard block in ASAP7, clocked
at 1.1 GHz. It takes quad requests from the cluster's dispatcher on the west edge and
coefficient writes from triangle setup on the north edge, and sends resolved quads to
the texture unit pair on the east edge. Its registers are reached over APB on the
south edge. The interface specification states the behaviour at every port.

Measured figures come from run signoff-3, the clean rebuild of commit 20d40c3 that
passed sign-off, and the caption of each table names its source. Tables marked routed
were timed on the routed database of signoff-3 with the flow's extraction, at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C), under the block's functional constraints. The
power and IR figures come from sign-off's power and ir checks run again on that
database, which gave the 58.2 mW of signoff-3. Coordinates are in um from the
lower-left corner of the die.

Outline
-------

The outline has been fixed since RTL freeze.

.. list-table:: Outline and contents (signoff-3)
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
     - 56,561 cells of 8,879.9 um2, 4,844 taps and 16 macros, 54.9% of the core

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
block's M8 straps, and its M9 grid lands on the supply pins.

Pins
----

.. list-table:: Pins by edge (signoff-3, pin order view)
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
signoff-3, and they match the settings of the grid stage.

.. list-table:: Top straps, in um (signoff-3, read from the routed database)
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

.. list-table:: Block part of the drop (signoff-3 database, sign-off's ir check at TT, 0.70 V)
   :header-rows: 1

   * - Rail
     - Block drop
     - Worst point
     - Left for the chip grid within 2%
   * - ``VDD``
     - 1.08% (7.54 mV)
     - (76.194, 127.170)
     - 0.92% (6.46 mV)
   * - ``VSS``
     - 1.11% (7.75 mV)
     - (76.194, 127.440)
     - 0.89% (6.25 mV)

The worst point of both rails is a clock buffer in the pin channel of bank B1, in the
north macro row. The chip grid must hold its drop to the block's M9 pins within
what the table leaves. The drop along the M9 straps over the block is counted in the
chip's part, because sign-off takes the pin shapes as ideal. The drop was measured at
the typical corner with the sustained workload's activity. It was not measured at the
slow corner (0.63 V), where 2% is 12.6 mV. Because the macros' power is assumed, the
figures are estimates.

Power
-----

.. list-table:: Power on the sustained workload (signoff-3 database, sign-off's power check at TT)
   :header-rows: 1

   * - Part
     - Power
   * - macros
     - 31.0 mW
   * - cells
     - 27.2 mW
   * - block
     - 58.2 mW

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

.. list-table:: Nominal clock arrival from the clock port, in ps (signoff-3, routed)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion
     - Skew
     - Mean over registers
     - SRAM clock pins
   * - ``clk``
     - SS
     - 11,296
     - 230.5 to 257.1
     - 26.6
     - 243.9
     - 248.2 to 255.0
   * - ``clk``
     - FF
     - 11,296
     - 136.5 to 156.8
     - 20.3
     - 146.4
     - 148.7 to 153.6
   * - ``pclk``
     - SS
     - 75
     - 116.1 to 117.5
     - 1.4
     - 116.9
     -
   * - ``pclk``
     - FF
     - 75
     - 70.9 to 72.1
     - 1.2
     - 71.6
     -

The project's clock report judges the tree after clock tree synthesis, where signoff-3
gave 248.7 to 270.6 ps at SS with 21.9 ps of skew. The arrivals include no derate.

The port budgets count from the mean arrival of the clock at the block's registers,
not from the clock port. The tree holds the port registers of every edge within 30 ps
of that mean at every corner, and sign-off allows 45 ps on ``clk``.

.. list-table:: Clock arrival at the port registers, in ps (signoff-3, routed)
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
     - 237.3 to 246.3
     - -6.7 to +2.4
     - 143.8 to 148.5
     - -2.6 to +2.1
   * - North
     - ``clk``
     - 111
     - 238.9 to 246.4
     - -5.0 to +2.5
     - 144.2 to 149.4
     - -2.2 to +3.0
   * - East
     - ``clk``
     - 294
     - 230.5 to 248.5
     - -13.5 to +4.6
     - 141.5 to 150.5
     - -4.9 to +4.1
   * - South
     - ``pclk``
     - 49
     - 116.1 to 117.5
     - -0.7 to +0.6
     - 70.9 to 72.1
     - -0.7 to +0.5

A port register is one that an input of the edge reaches, or that reaches an output of
the edge, through logic alone. After clock tree synthesis the project's clock report
put them within 7.1 ps of the mean at SS and 6.6 ps at FF in signoff-3. Equal caps do
not make the insertion delays equal. A difference between this block's mean arrival and
a neighbour's shifts the time available on the paths between them, and the chip's
timing with both blocks' Liberty models accounts for it. The budgets assume that the
chip delivers ``clk`` to neighbouring blocks' clock ports without further offset.

Port timing
-----------

Each port is constrained with the specification's budget outside the block, counted
from the block's mean clock arrival, and a minimum outside delay of 0. The slack below
is what remains inside the block. A setup slack can be added to the outside budget, and
a hold slack is how far the outside minimum delay may fall below 0.

.. list-table:: Port paths by edge, functional mode, in ps (signoff-3, routed)
   :header-rows: 1

   * - Edge
     - Outside budget
     - Setup slack at SS, inputs
     - Setup slack at SS, outputs
     - Hold slack at FF, inputs
     - Hold slack at FF, outputs
   * - West
     - 320
     - 154.5
     - 227.0
     - 12.2
     - 75.9
   * - North
     - 455
     - 82.7
     - 150.7
     - 9.2
     - 56.7
   * - East
     - 365
     - 187.2
     - 235.1
     - 12.6
     - 28.1
   * - South, APB on ``pclk``
     - 5,000
     - 3,973.0
     - 4,352.9
     - 8.1
     - 131.8

In shift mode the data ports have 5,000 ps each way against ``scan_clk``. The scan
ports then have 4,691.3 ps of setup slack at SS on ``scan_in`` and 4,626.6 ps on
``scan_out``, and 6.3 ps and 69.7 ps of hold slack at FF.

Sign-off times the block with a separate extraction, and there the worst slack of the
whole block was +34.8 ps for setup and +1.4 ps for hold, against +27.3 ps and +6.1 ps
with the flow's extraction. The port figures above can differ from sign-off's by a
few picoseconds in the same way.

Clock crossings
---------------

Paths between ``clk`` and ``pclk`` pass only through two-flop synchronizers and held
handshake data. The block's constraints bound them in both directions with
``set_max_delay 909 -ignore_clock_latency`` and take them out of hold checks. This
keeps the skew between the bits of each crossing within one core period.

.. list-table:: Worst crossing inside the block, in ps (signoff-3, routed)
   :header-rows: 1

   * - Direction
     - Bound
     - Path delay at SS
     - Path delay at FF
     - Path
   * - ``clk`` to ``pclk``
     - 909
     - 306.3
     - 151.4
     - ``u_core_regs.x_snap_idle`` to ``u_apb_regs.apb_prdata[0]``
   * - ``pclk`` to ``clk``
     - 909
     - 392.6
     - 190.6
     - ``u_apb_regs.x_cfg_lod_offset[5]`` to ``u_core_regs.cfg_lod_offset[5]``

The Liberty models leave these crossings out. Where the chip times the block through
its models, the bound stands as signed off with the block. Where the chip times the
block flat, from its netlist and parasitics, it must keep the skew between the bits of
each crossing within one core period, with the same two bounds on the block's
registers, or treat the block's crossings as its own. A clock group that declares
``clk`` and ``pclk`` asynchronous without these bounds leaves them untimed.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Each is active low,
asserted asynchronously at any time and released inside the block through its own
synchronizer. The clock of the domain must run while its reset is held, because the
logic reset asserts and the registers clear on clock edges. The interface
specification, section Resets, gives the edges at which the logic reset asserts and
releases and what a reset of each domain alone does.

Each domain can be reset alone, and no order is required between the two. After a
core reset ``req_ready`` stays 0 until the core has fetched its configuration from
the APB registers, and after an APB reset the core accepts no request until the
default configuration has arrived. No port takes part in a transfer while the logic
behind it is in reset. The coefficient store is kept across either reset and is not
cleared at power-up, so setup must write every entry that a request will read.

Test mode and scan
------------------

In functional use ``test_mode`` and ``scan_en`` are tied to 0. Scan is full, in eight
chains balanced within one flop of each other, with 11,351 flops in all. In shift mode
``scan_clk`` runs at 100 MHz on both ``clk`` and ``pclk``, with ``test_mode`` and
``scan_en`` at 1. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains (signoff-3)
   :header-rows: 1

   * - Chain
     - Ports
     - Length
     - Clocks
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,418
     - ``clk``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,419
     - ``clk``
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,419
     - ``clk``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,419
     - ``pclk``, then ``clk``
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,419
     - ``clk``
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,419
     - ``clk``
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,419
     - ``pclk``, then ``clk``
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,419
     - ``pclk``, then ``clk``

The length is the number of shift cycles from ``scan_in`` to ``scan_out``. Chains 3, 6
and 7 start with ``pclk`` flops and have a lockup latch where they pass to the ``clk``
flops. The scan shift simulation of signoff-3 passed all eight chains with ``pclk`` at 0
and at ±2.5 ns from ``clk``.

``test_mode`` bypasses the reset synchronizers, enables every clock gate through its
test enable and holds every SRAM's chip enable low. The reset pins then act directly
on the logic. The four synchronizer flops stay out of the chains because they clear
asynchronously. The macros are not covered by scan, and the block contains no memory
test of its own. The block is timed in functional mode and in scan shift only.
Capture at the functional clock is not a constrained mode.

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

The reciprocal approaches 1/x from below and truncates, with a relative error below
2^-17 (interface specification, section Reciprocal). ``rcp(1.0)`` is 0x3F7FFFC0, which
is 1 - 2^-18, so a projective quad with q = 1 does not return s and t unchanged. The
projected coordinate ``mul(s, rcp(q))`` is truncated once more, which adds a relative
error below 2^-23. Over all 2^23 fractions the steps of the specification give a largest
error of 4.61 x 10^-6 (2^-17.7) for ``rcp``. The sum of the two errors therefore stays
below 2^-17, and both pull the coordinate toward zero. A coordinate of at most 1 on a
texture of 16,384 (2^14) texels is off by less than 2^14 x 2^-17 = 1/8 texel. With q = 1
the offset is about 2^14 x 2^-18 = 1/16 texel. The error grows in proportion to the
coordinate and to the texture size.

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
files are read on it, and the GDS outline is compared with the abstract. A missing or
extra pin, a loaded net without parasitics or a constraint that matches nothing stops the
target. Each file can also be made alone by naming it as the target.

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
bounded crossings between ``clk`` and ``pclk`` (section Clock crossings). The
platform's extraction rules hold a single model, so both SPEF files come from the same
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
delay, and an output's is its budget less that delay.

Status
------

A clean rebuild of commit 20d40c3 gave SIGNOFF PASS in both modes at SS, TT and FF,
and the 32 project checks passed (run signoff-3). The README gives the measured figures
against the targets.
