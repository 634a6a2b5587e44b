power-1: where the release 1.2 logic power goes, busy and idle
===============================================================

Sign-off gives 60.2 mW at TT on the bench's sustained workload, of which 31.0 mW is
counted to the macros, and leaves 29.2 mW to the block's own logic and clock. This run
breaks that figure down by group, by unit and by register, and measures the same
layout with the ports idle.

The release 1.2 layout (run release-1.2, commit b4efc52) was copied into ``build/flow``
(``final.odb``, ``final.v``, ``final.spef``), and ``make power-report`` and
``make power-idle`` were run on it with the scripts of commit 13617a0. No stage of the
layout was run.

What the figures rest on:

- Activity from gate-level runs of the routed netlist with the kit's cell models and no
  delays, four-state from power-up X. The busy run is the bench's ``+test=workload``
  (6.04 us of simulated time, 112 s) and ends with BENCH PASS. The idle run is the idle
  testbench (``tests/idle``), whose window of 4,096 core clocks opens at the first
  ``clk`` edge after 2,000 ns (36 s, IDLE PASS). Its dump starts at 2,000 ns. Every one
  of the 253,068 pins was annotated from the VCD in both runs. Glitches are left out.
- The TT Liberty of every Vt (0.7 V, 25 C), the functional constraints, and the SPEF
  that the final stage extracted. That extraction uses the platform's one set of rules,
  which has a single nominal model and serves every corner, so it stands for the
  typical parasitics.
- The SRAM macros' typical-only views. Their figures are estimates.

Busy against sign-off
---------------------

The report gives 40.156 mW for the block, 11.012 mW of it in what the SRAM views state
(8.919 mW internal, 2.062 mW leakage), and 29.143 mW of logic. Sign-off recorded
60.156 mW (``runs/signoff.csv``), which is 40.156 mW plus the specification's
assumption for the macros to the last digit, so its macro part is 31.012 mW and its
logic part 29.144 mW. The two logic figures agree to 0.001 mW: both take the routed
layout with its parasitics at TT and activity from a run of the same workload without
cell delays, as sign-off's own note on its power check says. The report's figure is
0.06 mW below the 29.2 mW quoted from sign-off only because that figure is 60.2 less
31.0, both rounded.

Note that the specification's assumption is 20.0 mW for the eight 256x64 and eight
256x32 macros (8 x 1.5 mW plus 8 x 1.0 mW), not 31.0 mW. Sign-off adds it to the
11.0 mW that the SRAM views already state, so the macros are counted twice over in the
31.0 mW.

Groups and units
----------------

.. list-table:: Power by group at TT (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Busy
     - Idle
   * - clock tree (buffers and their wire)
     - 393
     - 6.050
     - 5.871
   * - clock gates
     - 26
     - 0.035
     - 0.024
   * - registers
     - 11,730
     - 15.377
     - 10.995
   * - hold buffers
     - 4,187
     - 0.352
     - 0.001
   * - other logic
     - 44,151
     - 7.330
     - 0.051
   * - logic
     - 60,487
     - 29.143
     - 16.942
   * - macros, by the SRAM views
     - 16
     - 11.012
     - 2.062

Leakage is 0.075 mW of the logic on the workload (0.058 mW in the 6,026 SLVT cells,
0.012 mW in 12,234 LVT and 0.005 mW in 42,227 RVT) and 0.077 mW in idle. The clock tree
(6.050 mW) and the registers' internal power (14.299 mW), most of it at their clock
pins, come to 20.3 mW, 70% of the busy logic.

Units are taken from instance names (the patterns stand in ``flow/power_report.tcl``).
The 10,114 cells without a unit in their name (the buffers of repair and hold fixing,
and some cells of synthesis) are counted to the unit that drives them.

.. list-table:: Power by unit at TT (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Busy
     - Idle
   * - plane iterators
     - 9,197
     - 2.674
     - 1.247
   * - reciprocal and multipliers
     - 13,702
     - 4.566
     - 1.448
   * - cube unit and replay
     - 3,912
     - 1.849
     - 0.965
   * - LOD
     - 3,132
     - 1.135
     - 0.415
   * - datapath stages and collect
     - 8,236
     - 4.073
     - 2.253
   * - crossbar and bank stations
     - 9,131
     - 2.954
     - 1.620
   * - operand buffer
     - 3,850
     - 2.187
     - 1.886
   * - request port
     - 1,251
     - 0.604
     - 0.279
   * - write path
     - 3,007
     - 2.157
     - 0.631
   * - east port
     - 2,216
     - 0.479
     - 0.011
   * - registers (core and APB)
     - 1,785
     - 0.383
     - 0.294
   * - sequencer
     - 72
     - 0.032
     - 0.023
   * - clock tree
     - 393
     - 6.050
     - 5.871

Registers
---------

.. list-table:: Largest register groups on the workload
   :header-rows: 1

   * - Register
     - Flops
     - mW
     - Clock gate
   * - ``u_datapath.recip_operands``
     - 640
     - 1.054
     - ``u_datapath.u_gate_recip``
   * - ``u_crossbar.data_q``
     - 433
     - 0.653
     - none
   * - ``u_operand_buffer.entry_data[0]`` to ``[3]``
     - 4 x 433
     - 4 x 0.53
     - none
   * - ``u_datapath.u_collect.quad_result``
     - 268
     - 0.382
     - ``u_datapath.u_gate_collect``
   * - ``u_datapath.result_4``
     - 268
     - 0.382
     - ``u_datapath.u_gate_lod``
   * - ``u_datapath.recip_control``
     - 250
     - 0.351
     - ``u_datapath.u_gate_recip``
   * - ``u_datapath.u_replay.held_direction``
     - 192
     - 0.283
     - ``u_datapath.u_gate_ahead``
   * - ``u_write_path.north_word``
     - 107
     - 0.210
     - none
   * - ``u_bank[0]`` to ``[7].data_q``
     - 8 x 96
     - 8 x 0.13
     - none

A flop draws 1.2 to 1.6 uW on the workload, of which about 1.1 uW is its clock pin alone
(the idle figure of a group on the free-running clock). 4,297 flops (5.78 mW) hang on the free-running ``clk``, 7,354 (9.59 mW)
behind a clock gate and 79 on ``pclk``.

Idle
----

In idle the logic still draws 16.9 mW, 58% of its busy figure. The data has stopped
(hold buffers and other logic fall to their leakage), but the clock has not: 10,009 of
the 11,730 register clock pins toggle on every clock, and only 1,721 (14.7%) sit behind
a gate that is off (the eight bank read gates, the two east port gates and the operand
gate).

.. list-table:: Registers whose clock toggles in idle, by clock source
   :header-rows: 1

   * - Clock source
     - Flops
     - mW in idle
     - Reason in the RTL
   * - ``clk``, no gate, enable registers
     - 4,136
     - 4.497
     - enable registers on the free-running clock: the operand buffer's entries
       (1,732), the bank stations' write data (``data_q``, 768), the write
       path's queue and north word (535), the crossbar's ``data_q`` (433) and
       pipe fields (189), and the request port's queue (237), among others
   * - ``clk``, no gate, plain registers
     - 161
     - 0.215
     - loaded on every clock: the status counters (``quads``, ``stalls``,
       ``replays``), valids, credits and the reset synchronizer
   * - ``u_datapath.u_gate_recip``
     - 1,439
     - 1.676
     - clocked by the datapath's advance (``adv``), not by a stage valid
   * - ``u_datapath.u_gate_ahead``
     - 1,501
     - 1.649
     - ``adv`` and not ``hold``, both true with no quad in the pipe
   * - ``u_datapath.u_gate_multiply``
     - 841
     - 0.918
     - ``adv``
   * - ``u_datapath.u_gate_lod``
     - 651
     - 0.714
     - ``adv``
   * - ``u_datapath.u_gate_collect``
     - 500
     - 0.547
     - ``adv``
   * - ``u_datapath.u_gate_back``
     - 455
     - 0.496
     - ``adv``
   * - ``u_datapath.u_gate_array``
     - 246
     - 0.268
     - ``adv``
   * - ``pclk``, no gate
     - 79
     - 0.009
     - the APB registers and scan lockups on the free-running APB clock

``adv`` is high whenever the east output register can take a result, so the seven
stage gates pulse on every clock of an idle block. The idle testbench lists exactly
these seven gates in ``tests/cases/idle_gates.tsv``. The per-group lines are in
``build/flow/reports/power_idle.rpt`` and the register tables in
``power_busy_registers.rpt`` and ``power_idle_registers.rpt``.

Checks
------

The report fails where it cannot measure. It was seen to fail on a layout folder
without ``final.odb`` (no file), on the idle VCD read under a scope that it does not
hold (the reader's error), and on the idle VCD read one level too high, where no pin
was annotated.

Not checked: power at SS or FF, glitch power, the clock gates' and SRAMs' power from a
model other than their views, and power with the two clocks running but ``rst_n`` held.
The idle run's registers that no reset clears stay unknown from power-up and count as
not switching, which is what a quiet register does.
