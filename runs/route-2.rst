route-2: hold margin after extraction, and the congestion at global route
=========================================================================

The routed database of signoff-3 (commit 20d40c3) was taken through the new ECO stage
of commit b06c9a1 and the rest of the flow to GDS. Nothing before detailed routing
changed. Timing below is sign-off's own reading of the result, from
``signoff run signoff/tcr.toml --only slack,electrical``.

Why the old stage missed
------------------------

The old ECO stage loaded both corners and both modes in one session and read the
constraints before the parasitics. There it read +6.1 ps of hold at FF, while sign-off
read +1.4 ps in ``shift`` and +2.2 ps in ``func``. The worst sign-off path ran from
``scan_in[2]`` through its input buffer to ``u_bank[4].data_q[90]/SI``:

.. code-block:: text

   0.1331 ^ u_datapath.tag_4[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   reference register
   0.1684 v u_bank[4].data_q[90]$_DFFE_PP_/SI                     data arrival
   0.1670   data required time
   0.0014   slack (MET)

The port budgets count from the register nearest the mean clock arrival. Which
register that is depends on the corners loaded and on whether the extracted
parasitics are in place when the constraints are read. The old session took
``u_bank[5].read_q[64]``, whose early arrival is 6.5 ps later, so the same path read
+6.3 ps. With both modes loaded, the shift mode's case analysis also stopped gating the
SRAM clocks, and its SRAM inputs read -23 ps of hold that sign-off never sees. Each of
these was checked in a session of its own before the stage was rewritten.

Fix
---

The stage now runs three sessions, each with one mode and one corner and with the
extraction ahead of the constraints: hold in ``func`` at FF, hold in ``shift`` at FF,
then setup in ``func`` at SS. Each repairs only where its slack is under the margin of
the plan (5 ps for hold, 20 ps for setup). The route timing reports read the
parasitics before the constraints too.

.. code-block:: text

   eco_hold_func_before  fast   setup 241.9  hold 1.0
   eco_hold_func: 1313 cells added, wires taken up on 485 nets
   eco_hold_func_after   fast   setup 242.4  hold 8.1
   eco_hold_shift_before fast   setup 4406.6 hold 8.1   nothing to repair
   eco_setup_before      slow   setup 27.3   hold 24.7  nothing to repair

The router ended the ECO with no violation. The 1,313 new cells are 1,299
``BUFx2_ASAP7_75t_R`` and 14 ``BUFx4_ASAP7_75t_R``, listed with their places in
``build/flow/reports/eco_hold_func_cells.rpt``:

.. list-table::
   :header-rows: 1

   * - Paths served
     - Cells
     - Where
   * - scan inputs between neighbouring flops
     - 708
     - 375 in the central channel, 299 in the east region, 34 in the macro rows;
       their flops are in the datapath (518), the stations (98), the operand buffer
       (51), the write path (20), the crossbar (11) and the east port (8)
   * - logic
     - 483
     - 231 in the central channel, 140 in the east region, 112 in the macro rows;
       their ends are in the datapath (256), write path (107), east port (61) and
       request port (43)
   * - SRAM inputs
     - 118
     - 52 in the north row and 66 in the south row, most in front of
       ``u_bank[1].u_sram_low`` (31)
   * - port paths
     - 4
     - central channel

Sign-off's reading before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (20d40c3)
     - route-2 (b06c9a1)
   * - setup, func SS
     - +34.8 ps
     - +34.8 ps
   * - hold, func FF
     - +2.2 ps
     - +7.9 ps
   * - hold, shift FF
     - +1.4 ps
     - +7.9 ps
   * - cells after layout
     - 56,561 (8,879.9 um2)
     - 57,874 (8,984.0 um2)
   * - utilization, cells, taps and macros
     - 54.9%
     - 55.2%

Congestion at global route
--------------------------

The global routes of the unchanged placement first overflowed on 3,654 tracks over
2,496 gcell edges. With the capacity adjustment of 0.25 the router ended with 6 gcell
edges over by one track each, all of them with free tracks, and reported its tightest
area at (77.5, 136.8) to (79.8, 139.1) um, 91% of what detailed routing can fill
(route-1 read 94% before the repairs at global route). Detailed routing and the ECO's
routing both ended with no violation at this setting.

``make picture-congestion`` draws the use of each tile of 4 x 4 gcells as the larger of
its horizontal and vertical share (``doc/images/tcr_congestion.png``, white outlines
are the macros). The macros block M2 to M4, so over them M6 is the only horizontal
layer, and wires that cross a macro row fill it. The fullest tiles lie over the north
row's bank at x = 77.5 to 102.6 um, in the top 10 um of the die, at 99 to 100% of the
horizontal capacity:

.. code-block:: text

   tile 77.52 134.52 79.80 136.80 um: 100% (horizontal 567 of 568, vertical 414 of 588 tracks), nets by unit: u_bank 12, port 9
   tile 77.52 139.08 79.80 141.36 um: 100% (horizontal 567 of 568, vertical 397 of 588 tracks), nets by unit: port 20, u_bank 7, top 2, u_write_path 1
   tile 98.04 139.08 100.32 141.36 um: 99% (horizontal 564 of 568, vertical 414 of 584 tracks), nets by unit: u_bank 10, port 10, top 2, u_write_path 1

The load is the north port's fan-out, the 130 ``coef_*`` pins at x = 73.5 to 98.2 um
that land on top of that bank, and the bank stations' write data on its way to the
macros. The crossbar and the clock do not reach these tiles. The strip lies over a
macro, where no cell is placed, so no placement setting or padding can relieve it. Its
cause is the run of north pins centred over the bank; moving it over the channel at
x = 62.2 to 77.5 um would change the pin order of the hand-off and the whole layout,
and was not done, since both routers end clean.

Not checked
-----------

The figures of the fullest tiles come from the router's own use and capacity, which
count the power straps and macro obstructions as lost capacity. The picture is drawn
by the project's script, not by the router.
