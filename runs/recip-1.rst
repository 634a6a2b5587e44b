recip-1: the release 1.2 reciprocal array
=========================================

The reciprocal of release 1.2 adds a second Newton-Raphson step and a rounding add to
each lane. Four versions of the array were synthesized at 909 ps against the
slow-corner Liberty, and the floorplan's utilization was read after scan
replacement in the frozen outline. Only the five-stage version is committed
(cb05e63). The others were trial copies of the RTL.

.. list-table:: Versions of the array, synthesis at SS
   :header-rows: 1

   * - Stages
     - Cells
     - Flops
     - Cell area (um2)
     - Utilization
     - Worst reciprocal stage (ps)
   * - 4, release 1.1
     - 48,991
     - 11,355
     - 7,317.1
     - 52.14%
     - -81.3
   * - 5, R held once
     - 52,881
     - 11,678
     - 7,813.4
     - 53.78%
     - -61.5
   * - 5, R held twice (committed)
     - 51,195
     - 11,726
     - 7,791.3
     - 53.72%
     - -59.3
   * - 6, last product and rounding apart
     - 53,165
     - 11,939
     - 7,885.4
     - 54.06%
     - -74.2
   * - 9, every partial product and final add apart
     - 54,976
     - 13,096
     - 8,380.0
     - 55.88%
     - -81.9

The slack is synthesis's own report, with ideal clocks and before repair. Synthesis
spends the slack of a stage on area until its estimate of the layout just meets the
clock, so a shorter stage came back as smaller, slower logic, and the nine-stage
version reads no better than release 1.1. Each stage beyond four adds 182 flops of
control and operand pipe beside the array, and the outline is fixed, so six stages
and more fail the floorplan check (52% +- 2). The committed version keeps one
product and its final add in each stage. The cell counts of units whose RTL did not
change moved by up to 796 cells from one synthesis to the next (the operand buffer,
for 0.6% of its area), and their area by up to 6% (the write path).

Placement of the committed version, at SS with 5% derates and ideal clocks:

.. list-table:: Worst slack into the array's registers (ps)
   :header-rows: 1

   * - Path
     - 1.1, global placement
     - 1.2, global placement
     - 1.1, detailed placement
     - 1.2, detailed placement
   * - M T
     - +4.8
     - +27.4
     - +30.6
     - +30.0
   * - T D', or T d in 1.2
     - -9.7
     - +20.8
     - +28.5
     - +26.7
   * - M R
     -
     - +19.5
     -
     - +25.2
   * - R floor(E / 2^12) and rounding
     -
     - +10.8
     -
     - +27.5
   * - into the multipliers' first stage
     - +25.1
     - +15.9
     - +33.0
     - +23.7
   * - hold register into the array
     - +215.6
     - +181.4
     - +211.9
     - +181.8
   * - face comparison into the hold register
     - +27.9
     - +42.2
     - +35.2
     - +32.4
   * - whole design
     - -15.4
     - -1.8
     - +21.0
     - +22.2

With R held once, the last stage read -26.6 ps at global placement, where the path
from R through the buffers of its fanout to the partial products took 225 ps. A
second copy of R, each driving half of the rows, brought it to +10.8 ps for 48 flops.
SLVT is 8.9% of the cells after detailed placement. The clock tree, routing and
extraction were not run.

The result path, from the iterator operand register taking a quad's first beat to
``res_valid``, takes 20 clocks, against 19 in release 1.1.

Tests
-----

``make test``: 8 passed, 4 failed. The reciprocal unit run passed with 152,831,264
results and no failure, and the latency test, the model check, crossing mutant 103,
the flow to global placement, the floorplan check (53.72%), the equivalence of the
placed netlist and the early sign-off passed. The four failures come from three
causes in the tests, none from a wrong result.

- Run ``snapshot_reset`` requires a nonzero STALLS counter before its reads. Its
  traffic holds ``res_ready`` high every other clock while results leave every other
  clock, so it stalls only when the result latency is even. With the fifth stage
  STALLS stays 0 (``register 018 is 0 before the read``, 57 errors). This fails
  ``make sim``, the three jitter runs of it, and sign-off's bench and coverage.
- Sign-off's mutant check first runs the bench on the RTL as its reader takes it,
  without delays. There run ``apb_reset`` reports ``first request after the core
  reset insensitive to CTRL``, with every result right, so no mutant is run.
- ``make prove-mutant20`` stops at ``recip_control is not 4 x 54 bits``, because the
  proof's register list and miter name four stages of ``recip_control``.

A copy of the RTL with one more register after the array's result passed
``snapshot_reset``, sign-off's bench (16 of 16) and its mutant check (2 of 2, with
survivors 20 and 27 as in release 1.1, and the one mutant drawn in ``tcr_recip``
caught). A copy of the proof with four changed to five in both places passed by
k-induction in 94 s. Neither copy is committed.

Sign-off's function checks on the committed RTL (``--only lock,design,bench,mutants``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   FAIL  bench        15 of 16 items passed, 42 s
           fail run/test=snapshot_reset: BENCH FAIL: 57 errors in run snapshot_reset
   ERROR mutants      0 of 1 items passed, 42 s
           error run: with no mutant on, run test=apb_reset of tcr_tb does not pass
   figures: bench_lanes=2 bench_clocks_per_quad=2 bench_span_clocks_per_quad=4
