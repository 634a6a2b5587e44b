release-1.1: SIGNOFF PASS with --release on a clean rebuild of the release commit
==================================================================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilt commit 4c2ce36 from a clean
checkout: synthesis of the 1.1 RTL, the rebuild of release 1.0 from its commit
(6fe75b7) with that commit's own RTL and scripts, the functional ECO on its routed and
filled database, fill, extraction, GDS and the hand-off views; then
``signoff run signoff/tcr.toml --release`` in both modes at SS, TT and FF, with the
frozen check judged against the rebuilt release 1.0 layout, and the project checks.
Release 1.1 is commit 4c2ce36.

Sign-off 1.6d refuses ``--record`` in a release run ("CI and releases compare figures
with the record; write it in a run of your own"), so the release was run with
``--release`` alone. The record (runs/signoff.csv) had been written beforehand from the
same layout, whose DEF and netlists equal this rebuild's, by ``--only`` runs with
``--record`` (commit 4c2ce36), and this run's record check compared all 20 items with
it. The run took 79 minutes: the rebuild 8, sign-off 27 and the project checks 44, of
which ``make drc-windows`` took most.

Sign-off summary
----------------

The whole text summary of ``signoff run``:

.. code-block:: text

   signoff 1.6d: tcr (block, asap7); logs in /var/cache/andradite/rel11_build/signoff/tcr
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
           note: the design has 48899 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 41 s
           note: latches that are listed: 3
           note: unread inputs that are listed: 54
   PASS  design       14 of 14 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 137 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  frozen       7 of 7 items passed, 245 s
           note: placement: frozen.except allows 2 changes
   PASS  placement    4 of 4 items passed, 249 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 368 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 382 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  routing      6 of 6 items passed, 613 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        16 of 16 items passed, 736 s
   PASS  power        4 of 4 items passed, 760 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 787 s
   PASS  electrical   13 of 13 items passed, 788 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 789 s
           note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 789 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       11 of 11 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 852 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 806 of 35342 compare points rest on 20000 random cycles (u_datapath.g_iterator[0].g_component[0].u_iter.product_x[10], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[11], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[12] and 803 more)
   PASS  ir           2 of 2 items passed, 975 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 1190 s
   PASS  constrained  19 of 19 items passed, 1191 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       13 of 13 items passed, 1191 s
   PASS  sdc          21 of 21 items passed, 1191 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1563 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 41260 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1598 s
           note: survivor 20 (all): rtl/tcr_cube_front.sv:38: u_datapath.u_cube_front.valid stuck at 1 in 'valid && cube', in the logic of u_datapath.u_cube_front.flag
           note: survivor 27 (all): rtl/tcr_datapath.sv:111: u_core_reset.rst stuck at 0 in '!rst', in the logic of u_datapath.op_take
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=2 bench_clocks_per_quad=2 bench_span_clocks_per_quad=4 synth_cells=48991 die_area_um2=32579 core_area_um2=31783 cell_area_um2=8984 wire_length_um=3.6834e+05 power_mw=58.367 period_ns=0.909 setup_slack_ns=0.034757 hold_slack_ns=0.007905 timed_endpoints=47974 exceptions=12 excepted_endpoints=142 max_delays_ns=6.409 quad_clocks_times_lanes=4 span_clocks_times_lanes=8
   SIGNOFF PASS tcr: 31 passed; not applicable: antenna, levels, faults

The closing lines of ``make signoff``:

.. code-block:: text

   sign-off summary
     rebuild: PASS
     signoff/tcr.toml: SIGNOFF PASS tcr: 31 passed; not applicable: antenna, levels, faults, exit 0
     project checks: 145 passed, 0 failed, exit 0
     result: PASS

The 145 project check items are the 32 checks of release 1.0 (four-state reset runs,
latency, utilization, aspect, Vt share, eight scan chains, clock report) and the 113
windows of ``make drc-windows``, each of which passed with its markers all in rules that
this run's own draw shows and sign-off does not judge:

.. code-block:: text

   drc windows: LIG.LISD.S.7 4, LIG.S.4-5 336, M1.S.2 359, M4.S.5 28, M5.S.5 8, V0.S.1 5, V2.M3.AUX.2 2782, V4.M5.AUX.2 11196, V5.M6.AUX.2 2119, V6.M7.AUX.2 9912, V7.M8.AUX.2 14231
   drc windows: 113 windows, 113 passed, 0 failed

The longest window, (9, 10), took 38 minutes, on its second clip with the 30 um reach
of the latch-up rule.

That DRC of windows was the project's own copy of sign-off's DRC check and has since
been removed, so its 113 items no longer count as checks of those windows. The DRC of
release 1.1 stands as follows.

DRC of the release layout
-------------------------

315 of the 345 windows were checked by sign-off's recorded draws, and 30 were never
checked by any of them. The forty seeded draws of runs drc-1 and drc-2 on the same
layout, recorded in ``runs/drc_draws.txt``, covered the 315, all with no judged
marker. This run's own draw of 69 windows is not in the record. No recorded draw
checked these windows (column from the west, row from the south, 9.9 by 9.54 um
each):

.. list-table:: DRC windows of the 1.1 layout that no recorded draw of sign-off checked
   :header-rows: 1
   :widths: 25 75

   * - Share under macros
     - Windows
   * - 90% or more (12)
     - (4, 1), (5, 1), (8, 1), (5, 2), (1, 3), (4, 12), (9, 12), (12, 12), (13, 12),
       (1, 13), (8, 13), (13, 13)
   * - 10% to 90% (10)
     - (0, 0), (9, 0), (13, 0), (0, 2), (16, 2), (3, 11), (16, 13), (12, 14), (13, 14),
       (16, 14)
   * - under 10% (8)
     - (17, 0), (20, 3), (0, 5), (1, 5), (0, 9), (2, 9), (18, 14), (20, 14)

``python3 flow/drc_drawn.py --draws runs/drc_draws.txt`` lists them from the record,
and the shares under macros are those of the map in run drc-2.

Frozen check
------------

Against the DEF of release 1.0 rebuilt from commit 6fe75b7
(``build/release-1.0/flow/final.def``), with ``keep = ["ports", "pins", "pin_order",
"outline", "placement", "clock_tree"]`` and the two removed gates under ``except``:

.. list-table:: Frozen figures (run release-1.1)
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 2
     - 2
     - 0
     - 0
     - 6

Every item passed with 0 changes: ports, pins, pin_order, outline, placement (with the
note that ``frozen.except`` allows 2 changes), clock_tree, and ``listed`` (no name under
``except`` that matches no change).

The ECO's cells
---------------

From ``build/eco/reports/functional_cells.rpt`` of this run, places in um of the
cell's origin:

.. code-block:: text

   added   eco_0        NOR2x1_ASAP7_75t_L      186.570    7.020 A=u_core_regs._0100_ B=u_core_regs._0667_ Y=u_core_regs._0664_
   added   eco_1        OR3x4_ASAP7_75t_SL      187.110    7.020 A=u_core_regs._0667_ B=u_core_regs._0100_ C=_5017_ Y=u_core_regs._0129_
   removed u_core_regs._1228_ NOR2x1_ASAP7_75t_R      186.624    6.750
   removed u_core_regs._0694_ OR3x2_ASAP7_75t_R       187.110    7.020

``eco_0`` drives the next state of ``x_snap_ack`` and ``eco_1`` the (inverted)
snapshot take of the 100 copy registers; both read ``u_core_regs._0667_``, the OR of
the logic reset and ``x_core_down``. They sit in the south-east corner of the core,
in the core register block below the APB pins, where the gates that they replace
stood (run eco-1).

Slack by mode and corner
------------------------

Sign-off's figures (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``
of ``build/signoff/tcr/report.json``):

.. list-table:: Worst slack (run release-1.1)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +34.8 ps
     - +185.6 ps
     - +243.2 ps
     - +24.3 ps
     - +13.6 ps
     - +7.9 ps
   * - ``shift``
     - +3,872.1 ps
     - +4,230.4 ps
     - +4,424.4 ps
     - +24.3 ps
     - +13.6 ps
     - +7.9 ps

The plan's margins hold: setup +34.8 ps at SS in ``func`` (at least +20 ps), hold
+7.9 ps at FF in both modes (at least +5 ps). Every figure of ``func`` equals release
1.0's; in ``shift`` setup at SS moved from +3,872.6 to +3,872.1 ps and setup at TT and
FF by less than 0.5 ps. Before and after the patch by the flow's timer, and at the two
re-driven nets, see run eco-1.

Goals: ``die_area_um2`` = 32,578.72 (locked 32,578.0 to 32,579.5),
``quad_clocks_times_lanes`` = 4 (at most 4), ``span_clocks_times_lanes`` = 8 (at most
8). Power on the sustained workload 58.37 mW at TT (31.02 mW of it in the macros);
static IR drop 7.80 mV, 1.11%; 0 router violations; wire length 368,344 um.

Clock report
------------

The clock tree is release 1.0's, which the frozen check holds. After clock tree
synthesis, nominal arrivals from the clock port without derates (``make clock-report``
on the rebuilt start's tree, ``build/checks/clock``):

.. code-block:: text

   clock slow clk insertion max 270.6 ps (u_bank[3].u_sram_low.u_macro/clk), min 248.7 ps (u_datapath.operand_quad[16]$_DFF_P_/CLK), mean 257.3 ps over 11296 sinks: PASS, limit 350 ps (propagated clocks)
   clock slow clk skew 21.9 ps: PASS, limit 80 ps (propagated clocks)
   clock slow pclk insertion max 125.8 ps (u_apb_reset.reset_stage$_DFF_P_/CLK), min 119.2 ps (scan_lockup_3/CLK), mean 124.6 ps over 78 sinks, skew 6.6 ps (propagated clocks)
   clock slow port registers west on clk, 85 registers, offsets -5.9 to +1.9 ps from the mean, worst 5.9 ps: PASS, limit 30 ps (propagated clocks)
   clock slow port registers north on clk, 111 registers, offsets -5.5 to +0.2 ps from the mean, worst 5.5 ps: PASS, limit 30 ps (propagated clocks)
   clock slow port registers east on clk, 294 registers, offsets -7.1 to +6.3 ps from the mean, worst 7.1 ps, 1 clock gates listed but not judged: PASS, limit 30 ps (propagated clocks)
   clock slow port registers south on pclk, 49 registers, offsets -0.4 to +1.1 ps from the mean, worst 1.1 ps: PASS, limit 30 ps (propagated clocks)
   clock fast clk insertion max 167.2 ps (u_bank[3].u_sram_low.u_macro/clk), min 143.9 ps (u_datapath.operand_entry[275]$_DFF_P_/CLK), mean 154.8 ps over 11296 sinks, skew 23.3 ps (propagated clocks)
   clock fast pclk insertion max 77.3 ps (u_apb_regs.u_core_down_sync.first_stage$_DFF_P_/CLK), min 73.2 ps (scan_lockup_3/CLK), mean 76.6 ps over 78 sinks, skew 4.0 ps (propagated clocks)
   clock fast port registers west on clk, 85 registers, offsets -4.0 to +4.9 ps from the mean, worst 4.9 ps: PASS, limit 30 ps (propagated clocks)
   clock fast port registers north on clk, 111 registers, offsets -2.9 to +4.1 ps from the mean, worst 4.1 ps: PASS, limit 30 ps (propagated clocks)
   clock fast port registers east on clk, 294 registers, offsets -1.6 to +6.6 ps from the mean, worst 6.6 ps, 1 clock gates listed but not judged: PASS, limit 30 ps (propagated clocks)
   clock fast port registers south on pclk, 49 registers, offsets -0.6 to +0.5 ps from the mean, worst 0.6 ps: PASS, limit 30 ps (propagated clocks)

On the routed and extracted layout of 1.1 (``build/eco/reports/route_func_*_clock.rpt``),
with the SRAM clock pins apart from the registers and the port registers' largest
offset from the mean:

.. code-block:: text

   clock  corner  sinks      min      max     skew     mean   sram min   sram max  ports   port off
   clk    slow   11296    230.5    257.1     26.6    243.9      248.2      255.0    498       13.5
   pclk   slow      75    116.1    117.5      1.4    116.9          -          -     51        0.7
   clk    fast   11296    136.5    156.8     20.3    146.4      148.7      153.7    498        5.0
   pclk   fast      75     70.9     72.1      1.2     71.6          -          -     51        0.7

Sign-off's own clock figures: ``clock_latency_ns`` 243.5 ps (clk at SS in ``func``), clock slew 32.8 ps, ``clock_skew_ns`` 139.7 ps (it spans the clk
and pclk trees), ``port_skew_ns`` 125.2 ps.

Read latency
------------

The latency testbench (``make sim-latency``), one line for every bank through every
iterator:

.. code-block:: text

   bank 0 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 0 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 0 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 0 as slot_r: 5 clocks from acceptance to operand (limit 6)
   bank 1 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 1 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 1 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 1 as slot_r: 5 clocks from acceptance to operand (limit 6)
   bank 2 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 2 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 2 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 2 as slot_r: 5 clocks from acceptance to operand (limit 6)
   bank 3 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 3 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 3 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 3 as slot_r: 5 clocks from acceptance to operand (limit 6)
   bank 4 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 4 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 4 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 4 as slot_r: 5 clocks from acceptance to operand (limit 6)
   bank 5 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 5 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 5 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 5 as slot_r: 5 clocks from acceptance to operand (limit 6)
   bank 6 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 6 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 6 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 6 as slot_r: 5 clocks from acceptance to operand (limit 6)
   bank 7 as slot_s: 5 clocks from acceptance to operand (limit 6)
   bank 7 as slot_t: 5 clocks from acceptance to operand (limit 6)
   bank 7 as slot_q: 5 clocks from acceptance to operand (limit 6)
   bank 7 as slot_r: 5 clocks from acceptance to operand (limit 6)
   32 passed, 0 failed

Hand-off products
-----------------

The GDS, SPEF and netlists stay build products. Their sizes and SHA-256 sums in this
run:

.. list-table::
   :header-rows: 1

   * - File in ``build/views``
     - Bytes
     - SHA-256
   * - ``tcr.gds``
     - 110967878
     - ``dd98b7dedeaa0f6388d28e1a0c93f99316b00fc7dcc8afa535ec994a2852ef04``
   * - ``tcr_ss.spef``
     - 64416534
     - ``12bb0ba25ecf2e46d64cc705ae0f90536e67e647fdcdcff46c10a2a29af4a65b``
   * - ``tcr_ff.spef``
     - 64416534
     - ``12bb0ba25ecf2e46d64cc705ae0f90536e67e647fdcdcff46c10a2a29af4a65b``
   * - ``tcr.v``
     - 13560531
     - ``ccf04c99c310a13523ed5a6a1908fc0444540cea8c9f9b30002c91a80e8f891a``
   * - ``tcr_lvs.v``
     - 45053123
     - ``098e837cd040c64e529aeea941c4bf1504ab0ab2bf7ca8362adffe71ed4997e3``

The GDS differs from a build of the same commit on another day only in the time stamps
of its library and structure records. The committed views in ``views/`` (the LEF, both
Liberty models, both SDC files and the pin order) passed sign-off's rebuilt check
against this run's build.

Not checked in full
-------------------

- The DRC deck of this run ran on 69 of the die's 345 windows, which are not in the
  record. The forty recorded draws of runs drc-1 and drc-2 checked 315 of 345, and the
  30 windows listed above were never checked by any of them.
- 806 of the 35,342 compare points of the ``rtl`` check rest on 20,000 random cycles.
- Every path through a macro, and the macros' power, rest on the kit's typical-only
  view and the specification's power figures.
- Mutants 20 and 27 of the default draw survived, as in release 1.0.
