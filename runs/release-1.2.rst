release-1.2: SIGNOFF PASS with --release on a clean rebuild of the release commit
==================================================================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilt commit b4efc52 from a clean checkout
beside the project's other folders: synthesis of the 1.2 RTL, the rebuild of release
1.0 from its commit (6fe75b7) as the start of the frozen check, the layout from
floorplan to fill, extraction, GDS and the hand-off views; then
``signoff run signoff/tcr.toml --release`` in both modes at SS, TT and FF, and the
project checks. It took 34 minutes, of which sign-off took 25.5. Release 1.2 is
commit b4efc52.

Sign-off 1.6d refuses ``--record`` in a release run, so the record
(runs/signoff.csv) had been written beforehand by ``--only`` runs with ``--record`` on
the same layout (commit aabe0cf), and this run's record check compared all 20 items
with it. The layout of this run equals that of runs route-3 and drc-3: its DEF is
byte-identical, and its GDS differs only in the time stamps of the library and
structure records.

Sign-off summary
----------------

The whole text summary of ``signoff run``:

.. code-block:: text

   signoff 1.6d: tcr (block, asap7); logs in /var/cache/andradite/rel12-build/signoff/tcr
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 33 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 54
   PASS  design       14 of 14 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  crossings    8 of 8 items passed, 101 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  frozen       4 of 4 items passed, 172 s
   PASS  placement    4 of 4 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 261 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 263 s
   PASS  bench        16 of 16 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 401 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  rtl          7 of 7 items passed, 619 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 861 of 36455 compare points rest on 20000 random cycles (u_datapath.g_iterator[0].g_component[0].u_iter.product_x[10], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[11], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[12] and 858 more)
   PASS  electrical   13 of 13 items passed, 625 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 627 s
   PASS  slack        42 of 42 items passed, 629 s
           note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 629 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       11 of 11 items passed, 728 s
   PASS  power        4 of 4 items passed, 784 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 867 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 928 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 1119 s
   PASS  constrained  19 of 19 items passed, 1120 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       13 of 13 items passed, 1120 s
   PASS  sdc          21 of 21 items passed, 1121 s
   PASS  gatesim      24 of 24 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1456 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 41529 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1528 s
           note: survivor 20 (all): rtl/tcr_cube_front.sv:38: u_datapath.u_cube_front.valid stuck at 1 in 'valid && cube', in the logic of u_datapath.u_cube_front.flag
           note: survivor 27 (all): rtl/tcr_datapath.sv:111: u_core_reset.rst stuck at 0 in '!rst', in the logic of u_datapath.op_take
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=2 bench_clocks_per_quad=2 bench_span_clocks_per_quad=4 synth_cells=51195 die_area_um2=32579 core_area_um2=31783 cell_area_um2=9469.2 wire_length_um=3.9596e+05 power_mw=60.156 period_ns=0.909 setup_slack_ns=0.033693 hold_slack_ns=0.005553 timed_endpoints=49468 exceptions=12 excepted_endpoints=146 max_delays_ns=6.409 quad_clocks_times_lanes=4 span_clocks_times_lanes=8
   SIGNOFF PASS tcr: 31 passed; not applicable: antenna, levels, faults

The closing lines of ``make signoff``:

.. code-block:: text

   sign-off summary
     rebuild: PASS
     signoff/tcr.toml: SIGNOFF PASS tcr: 31 passed; not applicable: antenna, levels, faults, exit 0
     project checks: 32 passed, 0 failed, exit 0
     result: PASS

The 32 project check items are the four-state reset runs (10), the latency test, the
outline, aspect and Vt share of the design report, the eight scan chains and the
clock report after the tree (10).

Frozen check
------------

Against the DEF of release 1.0 rebuilt from commit 6fe75b7 (``make release-1.0``), with
``keep = ["ports", "pins", "pin_order", "outline"]`` and no exception, the frozen check
found 0 changes in each of ports, pins, pin order and outline. The committed abstract
LEF and pin order rebuilt equal (check rebuilt), so pins, outline and abstract are
those of releases 1.0 and 1.1.

Slack by mode and corner
------------------------

.. list-table:: Worst slack after extraction, sign-off's timing, in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +33.7
     - +162.1
     - +229.6
     - +20.6
     - +11.0
     - +5.6
   * - ``shift``
     - +4,137.9
     - +4,403.7
     - +4,547.8
     - +20.6
     - +11.4
     - +6.7

The plan's margins hold: 33.7 ps of setup at SS in ``func`` (at least 20) and 5.6 ps
of hold at FF in both modes (at least 5). The worst setup path runs from ``coef_valid``
to the write path's ``north_word`` register.

Clock report
------------

.. list-table:: Clock arrival after routing, from the clock port, without derates (``reports/route_func_*_clock.rpt``), in ps
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Min
     - Max
     - Skew
     - Mean
     - SRAM clock pins
     - Port registers from the mean
   * - ``clk``, SS
     - 11,667
     - 234.6
     - 260.4
     - 25.8
     - 248.3
     - 245.7 to 260.4
     - 13.6 (499 registers)
   * - ``clk``, FF
     - 11,667
     - 141.2
     - 162.4
     - 21.2
     - 150.3
     - 145.1 to 160.4
     - 12.1
   * - ``pclk``, SS
     - 75
     - 117.8
     - 120.0
     - 2.2
     - 118.4
     - none
     - 1.5 (52 registers)
   * - ``pclk``, FF
     - 75
     - 71.7
     - 73.5
     - 1.8
     - 72.3
     - none
     - 1.1

The project's clock report after the tree, with derates, gives ``clk`` at SS from
253.0 to 273.5 ps (mean 262.4 ps over 11,667 sinks) with 20.4 ps of skew, against
350 ps and 80 ps, and the port registers of each edge within 7.0 ps of the mean at SS
and 12.4 ps at FF, against 30 ps. Sign-off's clocks check found the ``clk`` port
registers within 11.5 ps of the mean at SS.

Read latency
------------

The latency testbench read every bank through every iterator, 32 reads, each 5 clocks
from acceptance to operand against the limit of 6:

.. code-block:: text

   bank 0 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 1 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 2 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 3 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 4 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 5 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 6 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 7 as slot_s: 5 clocks from acceptance to operand (limit 6)

The lines for ``slot_t``, ``slot_r`` and ``slot_q`` read the same for every bank.

Reciprocal unit run
-------------------

``make sim-recip`` on commit b4efc52, in the CI run on a clean clone (13 of 13 passed,
11 min 15 s):

.. code-block:: text

   latency: 5 clocks, from the edge that takes the operand to the one that registers its result
   rcp_latency: 1 passed, 0 failed
   rcp_model: 152831264 passed, 0 failed
   rcp_within_ulp: 85596179 passed, 0 failed
   rcp_power_of_two: 519 passed, 0 failed
   rcp_underflow: 33567976 passed, 0 failed
   rcp_zero: 16833303 passed, 0 failed
   rcp_infinity: 16833287 passed, 0 failed
   rcp_pass: 260896 passed, 0 failed
   RECIP PASS

Spare cells
-----------

46 clusters of twelve spare cells and a tie cell each, 552 spare cells in all (1.01%
of the 54,871 logic cells after global placement): 20 clusters in the central
channel, 19 in the east region and 7 in the pin channels of the macro rows.
``reports/spares.rpt`` of the build lists every cell with its place; run route-3 and
the integration notes (section Release 1.2) describe them.

DRC
---

This run's own draw checked 69 windows with no judged marker (41,529 markers in 15
rules that sign-off does not judge). The seeded draws on the same layout are run
drc-3. At this run, seeds 1 to 58 in order had checked 283 of the 345 windows (82.0%)
with no judged marker, short of nine in ten, and this run's draw added none. The draws
went on afterwards with seeds 59 to 108 on the same layout: together they checked 315
of the 345 windows (91.3%), every draw with no judged marker, and seed 101 reached nine
in ten. The 30 windows that no draw checked are listed there and in the README.

Sizes and checksums
-------------------

.. list-table:: Products of the release run
   :header-rows: 1

   * - File
     - Contents
     - Bytes
     - SHA-256
   * - ``build/flow/final.gds``
     - GDS, merged with the cells' layouts (SRAMs empty)
     - 115,183,076
     - ``ed23942be418a114a0ecc79896b92cfc251ecf2df4c8f92b2236d750957e0b80``
   * - ``build/flow/final.spef``
     - SPEF of the routed layout
     - 68,736,789
     - ``0948bb7f9cf667cdf7a5e6eea617a7fd803d52bbcde0e86b09cabcd594a8b469``
   * - ``build/views/tcr_ss.spef``
     - SPEF of the views, SS (equal to FF: one set of extraction rules)
     - 68,736,880
     - ``5471a59a2a60560e57f4f0016a002ce079fae2454d50145532c811813aa0443a``
   * - ``build/synth/tcr.v``
     - synthesized netlist
     - 14,162,230
     - ``87d187b4ea4097efeb23d65e4f006c3bd12843256146b6447c415f36c8d2cc9f``
   * - ``build/flow/final.v``
     - routed netlist, without taps and fill (equal to views/tcr.v)
     - 14,514,923
     - ``e5f8a27520251998290e967df5c4f767c89c63c024983228d05306e81a76fbfa``
   * - ``build/views/tcr_lvs.v``
     - netlist with physical cells, for LVS
     - 45,070,971
     - ``cd7266c87a3fa1a71baf0effa6aa62f393ff3e86d213700e44738d12ed29f825``

The GDS carries the time of the merge in its library and structure records, so its
checksum changes from one rebuild to the next. Every other file of the table equals
the one of the layout build of run route-3.
