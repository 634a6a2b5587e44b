signoff-2: SIGNOFF PASS on a clean rebuild
==========================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit 363f507 from a clean checkout:
synthesis, the layout flow through the ECO stage, fill, the final database and the
GDS, the hand-off views, then ``signoff run signoff/tcr.toml`` in both modes at SS,
TT and FF, and the project's checks. The fixes of signoff-1 cleared every failure.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: 41265 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   sign-off summary
     rebuild: PASS
     signoff/tcr.toml: SIGNOFF PASS tcr: 28 passed, exit 0
     project checks: 32 passed, 0 failed, exit 0
     result: PASS

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes at SS, TT, FF
     - +34.8 ps (func, SS)
   * - hold slack, worst
     - +1.4 ps (shift, FF); func +2.2 ps at FF
   * - clk insertion at SS (project clock report)
     - 248.7 to 270.6 ps, skew 21.9 ps
   * - port registers from the mean arrival
     - 7.1 ps at SS, 6.6 ps at FF
   * - static IR drop
     - 1.11% (7.75 mV), fed over the 11 M9 pin shapes of each rail
   * - power on the workload (TT)
     - 58.2 mW, of which 31.0 mW in the macros
   * - cells after layout
     - 56,561 (8,880 um2), 4,844 taps, 16 macros, 54.9% utilization
   * - SLVT share
     - 7.5% of logic cells (RVT 73.3%, LVT 19.2%)
   * - wire
     - 367,458 um on M2 to M7, 553,084 vias, no router violation

Sign-off's own figure ``clock_skew_ns`` reads 139.7 ps. It is the spread over the
sinks of both clocks, whose trees differ by design: clk's own sinks spread 27.3 ps in
sign-off's arrivals at SS and pclk's 5.7 ps.

Left alone: the hold slack at FF is thin, 1.4 ps in shift mode, which the flow's hold
margin of 5 ps did not fully keep after extraction. The mutants that survive (20 and
27 of the default draw) change no port in any cycle; 22 was answered by a new test
after this run. The SRAM timing rests on the kit's typical-only view with a 10%
derate, so every path through a macro is an estimate.

signoff-3, the same on commit 20d40c3
-------------------------------------

After the testbench gained two cases and the open-items list was settled, a second
clean rebuild of commit 20d40c3 gave the same figures and, with runs/signoff.csv
committed, the record check too:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 20 (all): rtl/tcr_cube_front.sv:38: ... 'valid && cube' ...
         note: survivor 27 (all): rtl/tcr_datapath.sv:111: ... '!rst', in the logic of u_datapath.op_take
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     project checks: 32 passed, 0 failed, exit 0
     result: PASS

Coverage was 99.9% of lines and 99.2% of branches, and 28 of 30 mutants were caught
with 20 of 20 in control logic.
