release-1.0: SIGNOFF PASS on a clean rebuild of the release commit
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit 6fe75b7, tagged ``v1.0``, from a
clean checkout: synthesis, the layout flow with the ECO stage, fill, GDS, the hand-off
views, then ``signoff run signoff/tcr.toml`` in both modes at SS, TT and FF, and the
project checks. The run wrote runs/signoff.csv, so its record check reads N/A. The
layout, the parasitics and the views are byte-identical to those of signoff-4, and
every sign-off figure is the same.

Sign-off summary
----------------

The whole text summary of ``signoff run``:

.. code-block:: text

   signoff 1.6d: tcr (block, asap7); logs in build/signoff/tcr
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  size         2 of 2 items passed, 65 s
           note: the design has 47413 of the 100000 cells planned
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  structure    7 of 7 items passed, 77 s
           note: latches that are listed: 3
           note: unread inputs that are listed: 54
   PASS  design       14 of 14 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 529 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    8 of 8 items passed, 914 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 1052 s
   PASS  parasitics   3 of 3 items passed, 1293 s
   PASS  electrical   13 of 13 items passed, 1293 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 1296 s
           note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1296 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  equiv        6 of 6 items passed, 1383 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  rtl          7 of 7 items passed, 1386 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 808 of 35342 compare points rest on 20000 random cycles (u_datapath.g_iterator[0].g_component[0].u_iter.product_x[10], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[11], u_datapath.g_iterator[0].g_component[0].u_iter.product_x[12] and 805 more)
   PASS  bench        15 of 15 items passed, 1457 s
   PASS  power        4 of 4 items passed, 1587 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  placement    4 of 4 items passed, 1680 s
   PASS  routing      6 of 6 items passed, 1838 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       11 of 11 items passed, 2121 s
   PASS  ir           2 of 2 items passed, 2388 s
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 2441 s
   PASS  constrained  19 of 19 items passed, 2442 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       13 of 13 items passed, 2442 s
   PASS  sdc          21 of 21 items passed, 2443 s
   PASS  gatesim      22 of 22 items passed, 2609 s
   PASS  drc          3 of 3 items passed, 3312 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 41260 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3368 s
           note: survivor 20 (all): rtl/tcr_cube_front.sv:38: u_datapath.u_cube_front.valid stuck at 1 in 'valid && cube', in the logic of u_datapath.u_cube_front.flag
           note: survivor 27 (all): rtl/tcr_datapath.sv:111: u_core_reset.rst stuck at 0 in '!rst', in the logic of u_datapath.op_take
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=2 bench_clocks_per_quad=2 bench_span_clocks_per_quad=4 synth_cells=47522 die_area_um2=32579 core_area_um2=31783 cell_area_um2=8984 wire_length_um=3.6834e+05 power_mw=58.367 period_ns=0.909 setup_slack_ns=0.034757 hold_slack_ns=0.007905 timed_endpoints=47974 exceptions=12 excepted_endpoints=142 max_delays_ns=6.409 quad_clocks_times_lanes=4 span_clocks_times_lanes=8
   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The closing lines of ``make signoff``:

.. code-block:: text

   sign-off summary
     rebuild: PASS
     signoff/tcr.toml: SIGNOFF PASS tcr: 29 passed; not applicable: frozen, antenna, levels, faults, record, exit 0
     project checks: 32 passed, 0 failed, exit 0
     result: PASS

Slack by mode and corner
------------------------

.. list-table::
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
     - +3,872.6 ps
     - +4,230.7 ps
     - +4,424.6 ps
     - +24.3 ps
     - +13.6 ps
     - +7.9 ps

Goals: ``die_area_um2`` = 32,578.72 (locked 32,578.0 to 32,579.5),
``quad_clocks_times_lanes`` = 4 (at most 4), ``span_clocks_times_lanes`` = 8 (at most 8).

Clock report
------------

After clock tree synthesis, nominal arrivals from the clock port without derates
(``make clock-report``, ``build/checks/clock``):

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

On the routed and extracted layout (``build/flow/reports/route_func_*_clock.rpt``),
with the SRAM clock pins apart from the registers and the port registers' largest
offset from the mean:

.. code-block:: text

   clock  corner  sinks      min      max     skew     mean   sram min   sram max  ports   port off
   clk    slow   11296    230.5    257.1     26.6    243.9      248.2      255.0    498       13.5
   pclk   slow      75    116.1    117.5      1.4    116.9          -          -     51        0.7
   clk    fast   11296    136.5    156.8     20.3    146.4      148.7      153.7    498        5.0
   pclk   fast      75     70.9     72.1      1.2     71.6          -          -     51        0.7

After routing the port registers spread further from the mean (13.5 ps at SS, the
East edge's earliest registers, against 7.1 ps after the tree), because extracted
clock wires replace the tree's estimates. Both stay inside the plan's 30 ps and
sign-off's 45 ps.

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
     - 110961172
     - ``ee9ed96ee38da0bf10884a4f7e90fcbbedc39aac1320894643419fd1a84dc69e``
   * - ``tcr_ss.spef``
     - 64417996
     - ``49ad769a5a1a6e0cca7c41108ec3654a1af2cea8cd4d9dde8f23b55a8f80ffa0``
   * - ``tcr_ff.spef``
     - 64417996
     - ``49ad769a5a1a6e0cca7c41108ec3654a1af2cea8cd4d9dde8f23b55a8f80ffa0``
   * - ``tcr.v``
     - 13560534
     - ``be3662148dce9cad50d67739ee53e3c19b5ba0ca050a357c926f41e71f09b0df``
   * - ``tcr_lvs.v``
     - 45053184
     - ``8066e6c537f23092b880b658e469f99c42a2153d32d0f7ddb7e47b9f32a93322``

The committed views in ``views/`` (the LEF, both Liberty models, both SDC files and the
pin order) passed sign-off's rebuilt check against this run's build.

Not checked in full
-------------------

The DRC deck ran on 69 of the die's 345 windows. 808 of the 35,342 compare points of
the ``rtl`` check rest on 20,000 random cycles. Every path through a macro, and the
macros' power, rest on the kit's typical-only view and the specification's power
figures. Mutants 20 and 27 of the default draw survived, as in signoff-4.
