Andradite-TCR plan
==================

Andradite-TCR (``tcr``) resolves texture coordinates for one shader cluster. It is
one flat block in ASAP7, clocked at 1.1 GHz (909 ps), with about 50,000 standard
cells and 16 SRAM macros. What is seen at the ports and registers is fixed in the
interface specification, and the modules and pipeline registers in the
microarchitecture. The sizes, floorplan, clocking and budgets below are the ones the
block is built to.

Throughput
----------

The cluster's fill target is 2.2 Gpixel/s. At two pixels per clock this needs
2.2 / 2 = 1.1 GHz, a period of 909 ps. The parameter ``LANES`` sets how many pixels
enter the arithmetic per clock. A quad of four pixels holds the arithmetic for
4/``LANES`` clocks, and the sequencer issues quads at least that far apart. At
``LANES`` = 2 a quad leaves every two clocks, which is 1.1 GHz x 4 / 2 = 2.2 Gpixel/s.
A cube quad that spans faces takes up to 8/``LANES`` clocks.

``LANES`` is planned at 2. Four lanes are excluded with this coefficient store,
because the single-port banks that every quad names would be read in every cycle and
setup writes to the next tile would find no free bank cycle. The first synthesis
decides between 2 and 1, and its run record keeps the counts by unit and the
decision.

The rule uses the first synthesis at ``LANES`` = 2. Let N be the cells of the units
that do not scale with ``LANES`` and L the cells per lane of those that do. ``LANES``
is cut to 1 when the one-lane count N + L lies nearer 50,000 than the two-lane count
N + 2L, that is when N + 1.5 L > 50,000. With the planned proportions (N = 21,000,
L = 14,500) every unit would have to run about 17% over, a two-lane count above
about 58,500, before the cut. A count that is still off 50,000 at the chosen
``LANES`` corrects the planned size. Nothing is padded or cut to meet it.

Units and planned cells
-----------------------

The counts leave out the hold buffers, which layout adds in front of the SRAM
inputs. The first synthesis replaces them with counts by unit.

=======================================  =========  =========  ==========  ==========
Unit                                     Scales     Planned    Release     Release
                                         with                  1.1         1.2
                                         LANES
=======================================  =========  =========  ==========  ==========
Request port and quad sequencer          no         2,500      768         834
Coefficient write path                   no         2,000      1,745       1,387
Bank stations (8)                        no         4,500      3,417       3,474
Crossbar                                 no         3,000      3,147       2,972
Operand buffer                           no         2,500      4,341       3,545
Plane iterators (3 x LANES)              yes        11,000     8,666       8,531
Cube front and replay (LANES)            yes        2,000      1,286       1,299
Reciprocal array (LANES)                 yes        6,000      3,769       7,064
Projection multipliers (2 x LANES)       yes        8,000      6,005       6,149
Cube back (2 x LANES)                    yes        2,000      2,345       2,381
Derivatives, quad collector and LOD      no         4,000      4,412       4,217
East port                                no         1,500      1,455       1,454
APB registers, crossings and resets      no         1,000      1,111       1,064
Datapath stage registers, top level      partly                6,524       6,824
Total                                               50,000     48,991      51,195
=======================================  =========  =========  ==========  ==========

The lane-scaled units come to 29,000 cells, 14,500 per lane, and the rest to 21,000.
The operand buffer holds four entries of 384 coefficient bits, about 1,540 flops,
which is where its 2,500 cells come from. The planned cell area is about
7,000 um2 after scan. The cube front, the reciprocal array and the replay path are
the hardest units and are written and synthesized first.

The two release columns count the cells of the netlist that ``make synth`` writes
from each release's RTL, grouped by the instance path of each cell. The last row
holds the datapath's own stage registers and clock gates, and the inverters that
the flat netlist keeps at the top after flops whose outputs cross a kept module.
Part of it scales with ``LANES``. The operands carried beside the reciprocal array
(64 bits a lane in each of its five stages), the lane fields of the control pipes and
the iterators' own copies of the quad position come to about 390 flops a lane, with
the inverters after them. The iterator operand register, the quad's fields and the
result register beside the LOD unit do not scale. Release 1.2 adds the second
Newton-Raphson step and a fifth stage to the reciprocal of each lane (3,295 cells over
both lanes) and a fifth stage to the control and operand pipes beside the array
(182 flops). Synthesis maps the whole design anew, so units whose RTL did
not change moved too, the operand buffer by 796 cells for 0.6% of its area and the
write path by 6% of its area. The cell area grew from 7,317 to 7,791 um2, which puts the frozen
outline at 53.7% utilization after scan replacement, against 52.1% for release 1.1.

Coefficient store
-----------------

Bank b holds varying slot b. Each bank is one ``fakeram_256x64`` and one
``fakeram7_256x32`` at the same address, written in the same cycle, which gives a
96-bit entry. The address is {buffer, primitive}, two tile buffers of 128
primitives.

======================  =============  ==========  =============
Macro                   Size (um)      Area (um2)  Signal pins
======================  =============  ==========  =============
``fakeram_256x64``      16.72 x 42.0   702.24      139
``fakeram7_256x32``     8.36 x 42.0    351.12      75
One bank                                1,053.36    214
Eight banks                             8,426.88    1,712
======================  =============  ==========  =============

Both macros have every pin on their west edge, on M4. Seen from the macro's own
origin, the read data lies at the low-y end (y = 0.05 to 18.2 um on the 256x64,
to 16.4 um on the 256x32), the write data above it, then the address, write enable,
chip enable and, near the high-y end, the clock (y = 41.7 and 41.4 um). The supply
pins are horizontal M4 stripes across the whole macro. The obstruction covers M1 to
M4 only.

The SRAM view is given at the typical corner only. It states 218 ps from clock to
read data and 50 ps of setup and of hold at every input. Every macro path is timed
with a 10% derate on the macro, which makes the clock-to-read 240 ps, and every
figure that rests on these numbers is an estimate.

Floorplan
---------

The core is sized at RTL freeze from the synthesized netlist and fixed from then on.
The plan sizes it from the estimates.

=============================================  ==================================
Quantity                                       Value
=============================================  ==================================
Cell area after scan                           about 7,000 um2
Macro area                                     8,427 um2
Core area at 52% utilization                   (7,000 + 8,427) / 0.52 = 29,667 um2
Height at 1.6 to 1                             sqrt(29,667 / 1.6) = 136.2 um
Width                                          1.6 x 136.2 = 217.9 um
Core, as planned                               218 x 136 um (29,648 um2)
Macro rows, north and south                    42 um each
Central channel                                136 - 2 x 42 = 52 um
Bank width                                     16.72 + 14 + 8.36 = 39.08 um
Macro field, four banks from x = 4 um          156.3 um, to x = 160.3 um
East region                                    218 - 160.3 = 57.7 um wide
=============================================  ==================================

Two rows of four banks lie against the north and south core edges, B0 to B3 in the
north row and B4 to B7 below them in the south row, west to east. In each bank the
256x64 macro faces east and the 256x32 macro faces west across a pin channel of at
least 14 um, so that both pin fields open into the channel. A narrower channel gives
rows too short for tap cells. Adjacent banks stand back to back. The macros are
oriented so that their read data ends face the central channel and their clock ends
face the die edge.

==============  ==================  ==================  ==================  ==============
Column          256x64 (x, um)      Pin channel         256x32              Banks
==============  ==================  ==================  ==================  ==============
0               4.00 to 20.72       20.72 to 34.72      34.72 to 43.08      B0, B4
1               43.08 to 59.80      59.80 to 73.80      73.80 to 82.16      B1, B5
2               82.16 to 98.88      98.88 to 112.88     112.88 to 121.24    B2, B6
3               121.24 to 137.96    137.96 to 151.96    151.96 to 160.32    B3, B7
==============  ==================  ==================  ==================  ==============

============  ===========  ============
Row           256x64       256x32
============  ===========  ============
North         MY           R0
South         R180         MX
============  ===========  ============

Each bank's station registers sit in its pin channel, with the address, enable and
write registers at the outer end beside the input pins and the read register at the
inner end beside the read data. The crossbar stands in the central channel at the
centre of the field (x = 82 um), west of the die's centre, which leaves the datapath
room east of it. Requests enter at the west end of the central channel and the request
port, sequencer and write path lie west of the crossbar. The iterators stand east of
it, followed by the cube front, replay stage and reciprocal array. The projection
multipliers, cube back, quad collector, LOD, East port and APB registers fill the
east region, from which results leave. Because the macros block M1 to M4 only,
M5 to M7 run over them.

Pins
~~~~

=============  ===============================  =====  ======================================  =============
Edge           Ports                            Pins   Span                                    Pitch
=============  ===============================  =====  ======================================  =============
West           ``req_*``                        66     central channel, 52 um, on M4           0.79 um
North          ``coef_*``                       130    x = 50 to 115 um, over B1, B2, M5       0.50 um
East           ``res_*``                        290    whole edge, 136 um, on M4               0.47 um
South centre   ``clk``, ``rst_n``, ``pclk``,    4      under the pin channel of B6, x = 109
               ``presetn``
South          ``apb_*``, ``scan_*``,           106    east region, x = 161 to 218 um, M5      0.54 um
               ``test_mode``, ``scan_en``
=============  ===============================  =====  ======================================  =============

The APB port has 88 pins and the test port 18. The routing tracks are 48 nm apart on
M4 and M5, which gives every edge at least nine tracks per pin. West pins stay
within the central channel because M4 is blocked over the macro rows. The coefficient write
pins are wired over the north row on M5 and M7. The die's centre (x = 109 um) falls
in the pin channel of column 2, and the clock trunk rises from the south edge
through B6's channel without crossing a macro.

Read latency
------------

The coefficient read runs from the request register to the iterator operand register
at a fixed latency for every bank. The requirement is at most six edges. The plan
uses five and holds one stage in reserve for the floorplan.

====  =============================  ==========================  ==============================================
Edge  Register                       Place                       Path into it
====  =============================  ==========================  ==============================================
0     request register               west end, central channel   West port, a buffer only
1     bank station                   outer end of each channel   issue and about 200 um of wire to column 3
2     SRAM captures the address      macro                       under 15 um, hold buffers, 50 ps setup
3     read register                  inner end of each channel   240 ps clock-to-read, under 20 um of wire
4     crossbar output register       centre of the field         up to 100 um from column 0 or 3, 8:1 select
5     iterator operand register      iterator inputs             short, operand buffer bypass
====  =============================  ==========================  ==============================================

The path into edge 3 has 909 - 27 - 240 - 25 = 617 ps before wire and skew. This is
an estimate because the clock-to-read rests on the typical-only SRAM view. The SRAM's
50 ps hold means that hold repair adds delay in front of every macro input, and
keeping each bank's stations on the same clock branch as its macros keeps that
padding small.

East port
---------

The stage groups after the operand buffer advance on ``adv``, a register in the East
port that is 1 while the skid buffer can take every result that may still arrive.
The ``res_ready`` port itself is not registered. It drives the output register's
valid and load enable directly, through that register's clock gate, which puts the
enable on one pin. The transfer is therefore seen at the edge at which it happens, and
``res_valid`` falls, or the next result is loaded, at that edge. Only the copy that
stops the stage groups passes through the ``adv`` register. The path from the port
to the clock gate's enable must close within the East input budget of about 490 ps.
Two more gates take a port directly: the request register's gate takes ``req_valid``,
which leaves 909 - 320 - 27 = 562 ps to the gate's setup, and the North register's
gate takes ``coef_valid``, which leaves 909 - 455 - 27 = 427 ps. Both gates sit where
the tree reaches the port registers, near the mean arrival.
``adv`` is registered at each edge from the occupancy that the port will have after
that edge, and that occupancy is computed with the unregistered ``res_ready``, so the
round trip from ``res_ready`` to the last stage group is one clock. The datapath
pushes at most one result a clock and only while ``adv`` is 1, so at most one result
arrives after ``res_ready`` falls. The port therefore holds the output register and
one skid entry, two results in all, and ``adv`` is 1 exactly when the skid entry
will be empty. Results then leave at one a clock while ``res_ready`` is 1, which is
twice the highest rate of the datapath at two lanes.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C. There a scan flop's clock-to-output is 85 to
100 ps and its setup about 25 ps. Cell and net delays carry a 5% derate, early and
late, and the macros 10%. A stage between distant registers also loses the clock
skew (up to 80 ps) and about 10 ps of derate on its unshared clock branches.
Registers within a unit share most of their branch, and 27 ps is allowed for both
terms there.

=============================================  ===============  ===============
Term (ps)                                      Distant          Within a unit
=============================================  ===============  ===============
Period                                         909              909
Clock to output                                100              100
Setup                                          25               25
Setup uncertainty                              27               27
Data derate, 5% of output and logic            37               40
Skew and clock derate                          90               27
Logic and wire                                 630              690
=============================================  ===============  ===============

Stages are cut to these figures. The iterator's products with the offset's sum, its
normalization, the reciprocal's lookup and each of its four products, and each FP32
multiply's partial products and final add are separate stages. The replay path from
the face comparison to the reciprocal array's input is registered at both ends. The
first synthesis and the placed timing at the slow corner show where further cuts are
needed.

Port budgets count from the mean clock arrival at the registers. Between a port and
its register there is only a buffer. An input has the period less its budget outside,
the setup and the uncertainty (25 + 27 = 52 ps). An output has the period less its
budget outside, the uncertainty and a clock-to-output of about 90 ps
(27 + 90 = 117 ps).

======  =====================  ===============  ============================  ============================
Edge    Ports                  Outside, ps      Inside, inputs, ps            Inside, outputs, ps
======  =====================  ===============  ============================  ============================
West    ``req_*``              320 each way     909 - 320 - 52 = 537          909 - 320 - 117 = 472
North   ``coef_*``             455 each way     909 - 455 - 52 = 402          909 - 455 - 117 = 337
East    ``res_*``              365 each way     909 - 365 - 52 = 492          909 - 365 - 117 = 427
South   ``apb_*`` on ``pclk``  5,000 each way   10,000 - 5,000 - 52 = 4,948   10,000 - 5,000 - 117 = 4,883
======  =====================  ===============  ============================  ============================

That is about 540, 400 and 490 ps for inputs and 470, 340 and 430 ps for outputs on
the West, North and East edges. These figures are before derate and before the port
register's own offset from the mean arrival, which the clock tree holds within 30 ps.
The minimum delay outside is 0. An input whose register is clocked late needs that
much delay in front of it, which the input buffer and hold repair supply. Every port
is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Timing margins
--------------

The routed and extracted layout keeps at least 20 ps of setup slack at SS in the
functional mode and at least 5 ps of hold slack at FF in both modes. Both figures are
met after extraction, as sign-off times them, and not only in the flow's estimates.

=====================  ======  ======================  ====================================
Check                  Corner  Margin                  Kept by
=====================  ======  ======================  ====================================
Setup, ``func``        SS      20 ps (2.2% of period)  repair after the tree and at global
                                                       route (15 ps), ECO stage (20 ps)
Hold, ``func``         FF      5 ps                    repair after the tree and at global
                                                       route, ECO stage
Hold, ``shift``        FF      5 ps                    the same
=====================  ======  ======================  ====================================

Hold is read again at the chip, with the chip's parasitics at the block's edge and
the chip's clock arrival at the clock port, so port paths and the paths next to the
edge can read a few picoseconds worse there than in the block alone. The 5 ps margin
is kept for that, so that the chip's flat timing needs no hold repair inside the
block. The setup margin covers what the SRAM views leave open. They are typical
only, with a 10% derate at SS and FF, so every path through a macro is an estimate.
20 ps is also about two buffer delays at SS, which leaves room for a metal-only
change without a new timing closure.

The ECO stage times the routed database one mode and one corner a session, as
sign-off does. The port budgets count from the register nearest the mean clock
arrival, and that register depends on which corners are loaded and on the parasitics
being in place before the constraints are read. With both corners and both modes in
one session, the flow read +6.1 ps of hold at FF where sign-off read +1.4 ps. The
stage therefore repairs hold in ``func`` at FF, then hold in ``shift`` at FF, then
setup in ``func`` at SS, each only where it has less than its margin in hand, and it
lists every cell that it adds by the kind of path that it serves.

Clocks and modes
----------------

=========  ====================================  ================================
Mode       Clocks                                Case analysis
=========  ====================================  ================================
``func``   ``clk`` 0.909 ns on port ``clk``,     ``test_mode`` = 0,
           ``pclk`` 10 ns on port ``pclk``,      ``scan_en`` = 0
           asynchronous to each other
``shift``  ``scan_clk`` 10 ns on both clock      ``test_mode`` = 1,
           ports                                 ``scan_en`` = 1
=========  ====================================  ================================

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in both modes. Paths
between ``clk`` and ``pclk`` pass only through synchronizers and held handshake data,
and they are bounded to one core period with no hold check. The specification gives
no budget for the scan and test ports. In shift mode they, and every other data port,
are timed against ``scan_clk`` with half its period each way. ``scan_en`` and
``test_mode`` are constant in both modes, so no path from them is timed, and capture,
where ``scan_en`` is 0 with ``test_mode`` at 1, is not a timed mode. ``scan_en`` is
timed against the shift budget with its case analysis lifted by ``make scan-en-timing``
(integration notes, section Test mode and scan).

Clock tree
----------

One tree serves ``clk``. It starts at the port in the centre of the south edge, rises
through B6's pin channel to the central channel, runs along it, and branches up or
down every pin channel to the macros and stations there and out to the registers on
both sides of the field and in the east region. The SRAMs hang on the register tree,
not on a tree of their own. Each bank's stations are clocked from the same branch as
its macros. Clock gates (the kit's ICG cell) gate each bank's SRAMs, each pipeline
stage group and the register groups that the microarchitecture lists (section Clock
gating), 70 gates in all. Small groups that load on a condition, such as the tickets,
``ERR`` and the APB registers, stay on the free clocks with a feedback multiplexer. A gate opens for its group's load, and a stage group's gate only while the group
holds a beat or one enters it, so every gate is off in idle (microarchitecture,
section Clock gating). The test enable of every gate is ``scan_en``, which holds the
gates open while the chains shift and leaves each to its own enable in the capture
cycle (section Scan). The bank stations' address gates open for the head request of
their bank ahead of the issue decision, so they also open while that request waits.
``pclk`` has its own small tree near the APB registers.

The SRAMs are clocked 40 ps ahead of the registers. Their inputs need 50 ps of hold at
every corner, and the registers that drive them sit on other leaves, so a balanced
tree left them short by up to 25 ps and release 1.2 had about 2,500 hold buffers in
front of them. Clocked early, the SRAMs read 40 ps earlier too, which the read
register has to spare, and their inputs need far fewer buffers. The skew over all
``clk`` sinks then includes the 40 ps, within its 80 ps.

==============================================================  ===========  ===============
Target                                                          Corner       Value
==============================================================  ===========  ===============
Insertion delay, port to every flop and SRAM clock pin          slow         at most 350 ps
Skew over all ``clk`` sinks                                     slow         at most 80 ps
Port registers of all four edges, from the mean arrival         every        within 30 ps
Sign-off bar for port registers on ``clk``                      every        45 ps
Sign-off bar for port registers on ``pclk`` and ``scan_clk``    every        500 ps
Clock pin slew                                                  typical      at most 60 ps
==============================================================  ===========  ===============

Sign-off holds every register on a port path within 5% of the period or 30 ps of the
clock's mean arrival over all its registers, whichever is larger. For ``clk`` that is
0.05 x 909 = 45 ps, and for the 10 ns clocks 500 ps. The tree holds the port
registers within 30 ps, which leaves 15 ps for the difference between the tree as built
and the extracted, derated arrivals at sign-off. The insertion cap is shared with the
dispatcher and the texture unit, which are built to the same cap, and their ports
meet this block's without budget changes. The insertion delay and skew are not
measured by sign-off and are checked by the project's clock report after clock tree
synthesis.

Resets
------

Each domain has its own reset. The interface specification, section Resets, states
the edges at which the logic reset asserts and releases and what a reset of each
domain alone does. The reset chain of each domain is built as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Cell
     - Drives
   * - synchronizer, two flops
     - flop with asynchronous clear, off the scan chains
     - the first reset register
   * - first reset register
     - scan flop
     - the second reset register only
   * - second reset register (``rst``, ``prst``)
     - scan flop
     - every synchronous reset, the reset term of the clock-gate enables, the port
       handshake gates

The synchronizer's output passes through two plain flops, which synchronizes
assertion as well as release. A pin that falls a few picoseconds before an edge
can leave the first reset register metastable, and the second one resolves it before
it reaches any handshake, gate or SRAM enable. The logic reset is timed as ordinary
data from the second register. The fate of transfers accepted before it asserts is
stated in the interface specification, section Resets.

Each port handshake (``req_ready``, ``coef_ready``, ``res_valid``, ``apb_pready``) is
gated by its own domain's second reset register. The gate opens only after that
register has released. The first transfer that can take place then falls at the
first edge at which the logic behind the port is out of reset, and it is kept.

The logic reset is ORed into the enable of every clock gate that clocks a register
with a reset, to keep those registers clocked, and cleared, while the reset is held. The bank stations' chip and write
enables are reset and their address and data registers are not, and a reset never
writes an entry. ASAP7 scan flops have no asynchronous reset, so every register past
the synchronizers uses a synchronous reset. Under ``test_mode`` the synchronizer is
bypassed and the logic reset follows the pin.

Scan
----

Scan is full, with mux-D scan flops, in eight chains balanced within one flop of each
other and shifted at 100 MHz. The chains are stitched by location after the first
global placement, and their lengths come from that run. A chain that passes between
the ``clk`` and ``pclk`` trees has a lockup latch at the crossing. Once the tree is
built, each chain is put in order again within each clock domain, leaf net by leaf
net, so that a shift passes from flop to flop on one leaf, where the skew between
them is a few picoseconds. From leaf to leaf the chain goes to the nearest leaf whose
clock is no later, and a lockup latch on the launching leaf takes every step to a leaf
whose clock is not at least 20 ps earlier, since the skew between two branches and
the derates on them would otherwise need hold buffers. No latch follows a
synchronizer's first stage. The scan ports are
in the RTL from the start, with ``scan_out`` tied low until stitching, to give the
RTL and the layout the same ports.

``test_mode`` bypasses the reset synchronizers and holds every SRAM's chip enable low.
The macros are therefore not written or read in test mode and are not covered by scan.
The four synchronizer flops of the two reset synchronizers clear asynchronously, and
the kit has no scan flop with an asynchronous clear, so they stay out of the chains.
Every other flop of both domains is on a chain: 11,722 flops in chains of 1,465 and
1,466 in the run release-1.3, whose layout release 1.4 keeps, with 814 lockup latches
in all, at the steps between leaves and where chains 3, 6 and 7 pass from the
``pclk`` flops to the ``clk`` flops.

``scan_en`` selects the scan input of every scan flop and drives the test enable of
every clock gate. While the chains shift (``test_mode`` and ``scan_en`` at 1) every
gate is open and each flop on a chain takes its neighbour's value at every edge. In
the capture cycle (``test_mode`` at 1, ``scan_en`` at 0) each gate follows its own
enable as in functional use. A group whose load condition is not met keeps the value
that was shifted into it, so a fault in the enable logic can reach a scan output.
Release 1.3 drove the test enable from ``test_mode``, which held every gate open
through capture as well, and every gated register then loaded at each edge whatever
its enable said.

Power grid
----------

=============  ============================================================
Layer          Use
=============  ============================================================
M1, M2         rails along the cell rows
M5, M6         straps over the core, and over the macros to their M4 supply
               stripes
M7, M8, M9     straps, with the block's supply pins on M9
=============  ============================================================

Signals use M1 to M7, and M8 and M9 carry chip power. The static drop on each rail
must be within 2%. The sign-off command adds the macros' assumed power to what the
SRAM view states, which makes the figure conservative.

====================================  =========  ===================  ==================
Load                                  Power      Current at 0.63 V    Current at 0.70 V
====================================  =========  ===================  ==================
``fakeram_256x64``, each              1.5 mW     2.38 mA              2.14 mA
``fakeram7_256x32``, each             1.0 mW     1.59 mA              1.43 mA
One bank                              2.5 mW     3.97 mA              3.57 mA
Eight banks                           20 mW      31.7 mA              28.6 mA
Cells                                 to come    to come              to come
====================================  =========  ===================  ==================

The power check runs at the typical corner (TT, 0.7 V) unless the sign-off
configuration names another, and there 2% is 14 mV. At the slow corner's 0.63 V, 2%
is 12.6 mV and the macros draw 31.7 mA. The grid is sized for the slow corner's
figures, which are the harder pair. The cells' current comes from the sustained
workload's activity, which is still to come.

In a hierarchy the drop limit is shared between levels, since their drops add. This
block is flat and the chip grid above it takes its own share, but no split between
the two is given anywhere the block can draw on. The block is therefore held to the
whole 2%, measured from its M9 supply pins, and the chip grid's drop to those pins
comes on top. The feed points are placed where the chip's M9 grid would meet the
block, and the run records state them.

Power
-----

Release 1.2 drew 29.1 mW of logic power on the sustained workload at TT and 16.9 mW
with the ports idle (run power-1). Clock pins and the clock tree took 70% of the busy
figure, because most registers were clocked whether or not they loaded. A flop draws
about 1.1 uW at its clock pin alone. Release 1.3 aims at 10% less logic power on the
workload, nine in ten register clock pins behind a gate that is off in idle, at most
half of release 1.2's 4,187 hold buffers, and no more cell area. The causes, largest
first:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cause (release 1.2, run power-1)
     - Fix
     - Expected saving
   * - 4,136 enable registers on the free-running clock (operand buffer entries
       1,732, bank write data 768, write path 535, crossbar 622, request port 237),
       4.5 mW in idle and about 5.6 mW on the workload
     - a clock gate per group or per entry whose enable is the load condition, which
       also drops each flop's feedback multiplexer
     - about 4 mW on the workload and 4.4 mW in idle, since most of these groups load
       rarely; some cell area
   * - 5,633 flops behind the seven datapath stage gates, which ``adv`` opens with or
       without a beat in the stage, 6.3 mW in idle
     - each stage group's gate opens only while a beat is in it or enters it
     - 6 mW in idle. Little on the workload, which keeps the stages full
   * - the clock tree below those registers, 6.05 mW busy and 5.87 mW idle
     - follows from the two fixes above: the branches behind a closed gate stop
     - 2 mW on the workload, most of the tree in idle
   * - 4,187 hold buffers, 0.35 mW and their area, 44% of them on scan inputs and
       2,500 in front of the SRAM inputs (run route-3)
     - scan chains in order by clock leaf with lockup latches between leaves, SRAM
       clocks ahead of the registers by 40 ps, and hold repaired to its margin on
       the routed database alone (section Scan and section Clock tree)
     - half the buffers, 0.2 mW and about 150 um2
   * - leakage, 0.075 mW at TT (0.058 mW in SLVT cells)
     - power recovery after the tree and on the routed database, to higher Vt where
       slack allows
     - none that counts at TT

Threshold voltages
------------------

=======  ==============================
Vt       Use
=======  ==============================
LVT      default, unrestricted
SLVT     where timing needs it, at most 32% of cells
RVT      where leakage can be saved
=======  ==============================

Hierarchy
---------

The block is one flat level. No part of it is hardened separately. Timing across
a hierarchy does not apply and the IR-drop limit is not shared inside the block.
