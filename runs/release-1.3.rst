release-1.3: SIGNOFF PASS with --release on a clean rebuild of the release commit
==================================================================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilt commit d47e555 from a clean checkout
beside the project's other folders: synthesis of the gated RTL, the rebuild of release
1.0 from its commit (6fe75b7) as the start of the frozen check, the layout from
floorplan to fill, extraction, GDS and the hand-off views; then
``signoff run signoff/tcr.toml --release`` in both modes at SS, TT and FF, with the
lock check holding the testbench to its locked copy, and the project checks. It took
35 minutes. Release 1.3 is commit d47e555.

Sign-off 1.6d refuses ``--record`` in a release run, so the record (runs/signoff.csv)
had been written beforehand by a whole run with ``--record`` on the same layout
(commit 93da6cd), and this run's record check compared all 20 items with it. The
layout of this run equals the one that the record run and the DRC draws of run drc-4
read: its DEF is byte-identical (SHA-256 a09907adcf94...).

Sign-off summary
----------------

.. code-block:: text

   signoff 1.6d: tcr (block, asap7); logs in /var/cache/andradite/rel13-build/signoff/tcr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 27 s
           note: the design has 46678 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 29 s
           note: latches that are listed: 814
           note: unread inputs that are listed: 54
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 74 s
   PASS  crossings    8 of 8 items passed, 106 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 145 s
   PASS  frozen       4 of 4 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 284 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 371 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  electrical   13 of 13 items passed, 443 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 444 s
           note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 444 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          7 of 7 items passed, 594 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 868 of 36517 compare points rest on 20000 random cycles (u_datapath.g_iterator[0].g_component[0].u_iter.product_x[10], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[11], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[12] and 865 more)
   PASS  routing      6 of 6 items passed, 617 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        16 of 16 items passed, 791 s
   PASS  power        4 of 4 items passed, 857 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  clocks       13 of 13 items passed, 866 s
   PASS  constrained  19 of 19 items passed, 866 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 867 s
   PASS  sdc          21 of 21 items passed, 867 s
   PASS  macros       11 of 11 items passed, 902 s
   PASS  ir           2 of 2 items passed, 979 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1390 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 41548 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1410 s
           note: survivor 19 (all): rtl/tcr_cube_front.sv:38: u_datapath.u_cube_front.valid stuck at 1 in 'valid && cube', in the logic of u_datapath.u_cube_front.flag
           note: survivor 27 (all): rtl/tcr_datapath.sv:128: u_core_reset.rst stuck at 0 in '!rst', in the logic of u_datapath.op_take
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=2 bench_clocks_per_quad=2 bench_span_clocks_per_quad=4 synth_cells=46761 die_area_um2=32579 core_area_um2=31783 cell_area_um2=8886.5 wire_length_um=3.6518e+05 power_mw=49.465 period_ns=0.909 setup_slack_ns=0.035078 hold_slack_ns=0.006441 timed_endpoints=51176 exceptions=12 excepted_endpoints=142 max_delays_ns=6.409 quad_clocks_times_lanes=4 span_clocks_times_lanes=8
   SIGNOFF PASS tcr: 31 passed; not applicable: antenna, levels, faults

The closing lines of ``make signoff``:

.. code-block:: text

   sign-off summary
     rebuild: PASS
     signoff/tcr.toml: SIGNOFF PASS tcr: 31 passed; not applicable: antenna, levels, faults, exit 0
     project checks: 34 passed, 0 failed, exit 0
     result: PASS

The 34 project check items are the four-state reset runs (10), the latency test, the
outline, aspect and Vt share of the design report, the eight scan chains, the clock
report after the tree (10), the hold buffers against 2,093 and the register clock pins
behind a gate that is off in idle against 90%.

The frozen check found no change in ports, pins, pin order or outline against the
rebuilt release 1.0 DEF, with no exception, and the committed LEF and pin order rebuilt
equal, so pins, outline and abstract are those of releases 1.0 to 1.2.

Slack and paths
---------------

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
     - +35.1
     - +180.7
     - +247.6
     - +22.7
     - +11.8
     - +6.4
   * - ``shift``
     - +3,895.2
     - +4,242.7
     - +4,438.3
     - +22.7
     - +12.5
     - +7.3

The plan's margins hold: 35.1 ps of setup at SS in ``func`` (at least 20, release 1.2
+33.7) and 6.4 ps of hold at FF (at least 5, release 1.2 +5.6). The worst paths:

- setup, ``func`` at SS: ``u_datapath.g_iterator[0].g_component[2].quad_x[2]`` to
  ``u_iter.product_x[32]`` of the same component, inside the plane iterator's
  multiplier (release 1.2: ``coef_valid`` to the write path's ``north_word``);
- hold, ``func`` at FF: ``apb_pwdata[11]`` to ``u_apb_regs.ctrl_lod_offset[3]``, an
  APB input with its minimum delay of 0;
- hold, ``shift`` at FF: ``u_recip.residual_4[4]`` to ``u_recip.refined_copy_4[18]``
  in the reciprocal array, a functional path that shift mode times as well.

The project's chain report on the same layout (``make chain-report``) gives the paths
of the reciprocal chain: +28.6 ps inside the array, +34.0 ps from the array into the
multipliers, +27.7 ps from the face comparison into the replay stage and +127.4 ps
from the replay stage into the array, by the flow's own extraction.

Clock report
------------

The project's clock report after the tree gives ``clk`` at SS from 248.8 to 297.8 ps
over 12,471 sinks (mean 283.8 ps), against 350 ps, and 49.0 ps of skew against 80 ps.
The SRAMs are clocked 40 ps ahead of the registers by design (the earliest sink is an
SRAM clock pin), so the registers alone spread less. The port registers of each edge
lie within 13.9 ps of the mean at SS and 13.5 ps at FF, against 30 ps. Sign-off's
clocks check passed its 13 items.

Power
-----

``make power-report`` and ``make power-idle`` on the same layout (activity from
gate-level runs of the routed netlist on the bench's ``+test=workload`` and on the idle
testbench, every pin annotated, TT parasitics) against release 1.2 (run power-1):

.. list-table:: Power by group at TT (mW)
   :header-rows: 1

   * - Group
     - 1.2 busy
     - 1.3 busy
     - 1.2 idle
     - 1.3 idle
   * - clock tree
     - 6.050
     - 3.580
     - 5.871
     - 0.911
   * - clock gates
     - 0.035
     - 0.077
     - 0.024
     - 0.026
   * - registers
     - 15.377
     - 8.577
     - 10.995
     - 0.218
   * - hold buffers
     - 0.352
     - 0.283
     - 0.001
     - 0.000
   * - other logic
     - 7.330
     - 5.993
     - 0.051
     - 0.043
   * - logic
     - 29.143
     - 18.511
     - 16.942
     - 1.198
   * - macros, by the SRAM views
     - 11.012
     - 11.007
     - 2.062
     - 2.062

Sign-off's power check on the workload gives 49.465 mW (release 1.2: 60.156 mW): the
logic, the SRAM views' 11.0 mW and the specification's 20.0 mW for the macros at full
rate, so 18.47 mW of logic, 36.7% below release 1.2 against the goal of 10%. In idle
12,320 of the 12,540 register and latch clock pins (98.2%) sit behind a gate that is
off. The 220 that still toggle, in 134 groups, are the plain registers on the free-running clocks
(valids, pointers, credits, counters' enables, synchronizers and the APB registers on
``pclk``) and the lockup latches that hang on their leaves; ``reports/power_idle.rpt``
lists them with their reasons. The clock tree's 0.9 mW in idle is its trunk up to the
gates, which keeps running.

.. list-table:: Power by unit on the workload at TT (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - plane iterators
     - 2.674
     - 2.116
   * - reciprocal and multipliers
     - 4.566
     - 3.993
   * - cube unit and replay
     - 1.849
     - 1.400
   * - LOD
     - 1.135
     - 0.961
   * - datapath stages and collect
     - 4.073
     - 2.719
   * - crossbar and bank stations
     - 2.954
     - 1.258
   * - operand buffer
     - 2.187
     - 0.220
   * - request port
     - 0.604
     - 0.292
   * - write path
     - 2.157
     - 1.164
   * - east port
     - 0.479
     - 0.455
   * - registers (core and APB)
     - 0.383
     - 0.078
   * - clock tree
     - 6.050
     - 3.580

Release 1.3 also counts the scan lockup latches and the spare cells as a unit (0.246
mW), which release 1.2's report spread over the others.

Hold buffers
------------

``make hold-report`` counts the cells named ``hold*`` by region and by the pin that
their chain serves:

.. list-table:: Hold buffers
   :header-rows: 1

   * - Region and end served
     - Release 1.2 (route-3)
     - Release 1.3
   * - central channel, scan inputs
     - 1,062
     - 0
   * - central channel, logic
     - 387
     - 891
   * - east region, scan inputs
     - 626
     - 4
   * - east region, logic and output ports
     - 347
     - 617
   * - macro rows, scan inputs
     - 142
     - 5
   * - macro rows, logic
     - 1,553
     - 452
   * - macro rows, SRAM pins
     - 70
     - 54
   * - all
     - 4,187
     - 2,023

The scan inputs and the SRAMs' inputs (most of the macro rows' logic chains end on the
inverter in front of an SRAM data pin) gave up their buffers to the order by leaf and
the SRAMs' early clock (run hold-1). The logic of the central channel and the east
region gained some: the clock gates of release 1.3 put registers that feed each other
directly on different branches of the tree.

Cells, area and layout
----------------------

46,761 cells synthesized (51,195), 54,412 in the layout (60,487), 8,886.5 um2 of cell
area (9,469.2), 365,176 um of wire (395,955), 0.91% of static drop (1.26%). The router
left no violation, and sign-off's DRC draw of this run found no judged marker in its
69 windows.

DRC over the die
----------------

Sign-off's DRC over nine in ten windows is run drc-4, drawn on this layout: seeds 1 to
111 in order and this run's own draw checked 316 of the 345 windows (91.6%), and no
draw found a judged marker. The 29 windows that no draw checked, mostly under or
beside the macros, are listed there.
