Andradite-TCR integration notes
===============================

Andradite-TCR (``tcr``) is the texture coordinate resolver of one shader cluster, and
the GPU carries 32 of them. It is delivered as one flat hard block in ASAP7 with a
core of about 218 x 136 um, clocked at 1.1 GHz. It takes quad requests from the
cluster's dispatcher on the west edge and coefficient writes from triangle setup on
the north edge, and sends resolved quads to the texture unit pair on the east edge.
Its registers are reached over APB on the south edge. The interface specification
states the behaviour at every port.

Ports and edges
---------------

=======  ==========================================  =====  =====  ==================  ================
Edge     Ports                                       Pins   Layer  Neighbour           Outside budget
=======  ==========================================  =====  =====  ==================  ================
West     ``req_valid``, ``req_ready``, ``req_data``  66     M4     dispatcher          320 ps each way
North    ``coef_valid``, ``coef_ready``,             130    M5     triangle setup      455 ps each way
         ``coef_data``
East     ``res_valid``, ``res_ready``, ``res_data``  290    M4     texture unit pair   365 ps each way
South    ``apb_*``                                   88     M5     APB                 5.0 ns each way
South    ``clk``, ``rst_n``, ``pclk``, ``presetn``   4      M5     clock and reset
South    ``test_mode``, ``scan_en``, ``scan_in``,    18     M5     tester
         ``scan_out``
=======  ==========================================  =====  =====  ==================  ================

The West pins lie within the central 52 um of the west edge, between the macro rows.
The North pins lie over the north macro row near the middle of the field, and the
East pins along the whole east edge. The clock and reset pins are at the centre of
the south edge, and the APB and test pins on the south edge east of the macro field.
The order of the pins along each edge is given in the pin order file, which the flow
writes from the placed pins and which is delivered with the layout. Every port is
timed with a ``BUFx2_ASAP7_75t_R`` driving it and a 5 fF load.

Signals use M1 to M7. M8 and M9 carry only power, the block's own straps and its
supply pins on M9, where the chip's grid meets them.

Clocks
------

``clk`` (909 ps) and ``pclk`` (10 ns) are asynchronous to each other. Each has its
own tree inside the block, from its port at the centre of the south edge. The
``clk`` tree is built to an insertion delay of at most 350 ps to every flop and SRAM
clock pin at the slow corner, with skew within 80 ps. The dispatcher and the texture unit are built
to the same cap, which lets the port budgets stand unchanged between neighbours.

The port budgets count from the mean arrival of the clock at the block's registers,
not from the clock port, and the tree holds the port registers of every edge within
30 ps of that mean at every corner. Equal caps do not make the insertion delays equal. A
difference between this block's mean arrival and a neighbour's shifts the time
available on the paths between them, and the chip's timing with both blocks' Liberty
models accounts for it. The budgets assume that the chip delivers ``clk`` to
neighbouring blocks' clock ports without further offset.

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
chains balanced within one flop of each other, from ``scan_in[7:0]`` to
``scan_out[7:0]``. In shift mode ``scan_clk`` runs at 100 MHz on both ``clk`` and
``pclk``, with ``test_mode`` and ``scan_en`` at 1. The chain lengths come from the
stitched netlist and are still to come.

``test_mode`` bypasses the reset synchronizers, enables every clock gate through its
test enable and holds every SRAM's chip enable low. The reset pins then act directly
on the logic. The macros are not covered by scan, and the block contains no memory
test of its own. The block is timed in functional mode and in scan shift only.
Capture at the functional clock is not a constrained mode.

Power
-----

The block's ``VDD`` and ``VSS`` pins are on M9. Inside, the grid runs from M9 down
through M8, M7, M6 and M5 to the M1 and M2 rails and to the macros' M4 supply stripes.
The static drop on each rail must be within 2%, measured from the block's M9 pins with
the feed points placed where the chip's M9 grid would meet the block. The run records
state those points. The chip grid's own drop to the block's pins is not included and
comes on top of the block's 2%, which the chip's budget must allow for.

The macros are assumed to draw 20 mW at full rate (1.5 mW for each of eight
``fakeram_256x64`` and 1.0 mW for each of eight ``fakeram7_256x32``), about 29 mA at
0.7 V. The power of the cells comes from the sustained workload on the routed netlist
and is still to come.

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
     - abstract with every signal pin, ``VDD`` and ``VSS`` on M9, obstructions over the
       whole die from M1 to M7, and the block's own straps on M8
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
bounded crossings between ``clk`` and ``pclk``, so it is tighter there than the block.
The platform's extraction rules hold a single model, so both SPEF files come from the
same extraction. The SDC files give times in ps and loads in fF. Their port delays count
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

The block is routed and its views are written, but it is not signed off. The README
gives the measured figures against the targets and the open items.
