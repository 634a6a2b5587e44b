synth-1: first synthesis at LANES = 2
=====================================

The full design was synthesized at 909 ps against the slow-corner Liberty (SS,
LVT with SLVT allowed), with registers kept by name and the same polarity, at the
RTL of commit fd3979b (run in a clean checkout of d140193). The run decided the number of lanes and the planned size.

.. list-table:: Cells by unit against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
   * - Request port and sequencer
     - 2,500
     - 828
   * - Coefficient write path
     - 2,000
     - 1,698
   * - Bank stations (8)
     - 4,500
     - 3,399
   * - Crossbar
     - 3,000
     - 2,960
   * - Operand buffer
     - 2,500
     - 3,535
   * - Plane iterators (3 per lane)
     - 11,000
     - 8,594
   * - Cube front and replay
     - 2,000
     - 1,261
   * - Reciprocal array
     - 6,000
     - 3,698
   * - Projection multipliers
     - 8,000
     - 6,018
   * - Cube back
     - 2,000
     - 2,337
   * - Derivatives and LOD
     - 4,000
     - 4,368
   * - East port
     - 1,500
     - 1,457
   * - APB registers, crossings, resets
     - 1,000
     - 1,122
   * - Datapath stage registers and top-level logic
     -
     - 6,247
   * - Total
     - 50,000
     - 47,522

The count is 47,522 cells, 11,355 flops and 7,280 um2, with 7.2% SLVT. The
lane-scaled units come to about 10,950 cells per lane against the planned 14,500,
and the rest to about 25,600 against 21,000, so a one-lane design would have about
36,600 cells. The count is below 50,000, so ``LANES`` stays at 2 by the plan's rule,
and the planned size is corrected to about 47,500 cells. Nothing was padded or cut.
About 9,500 of the cells are inverters after flops, because the kit's scan-capable
flops have only an inverted output and register polarity is kept.

The iterators use three components a lane, not four, since r and q are never
needed by one request. The cube front's logic merged into its neighbours, so its
count is small.

Synthesis's own layout estimate met 909 ps. Its ideal-clock report before repair
showed a worst slack of -72.5 ps and a total of -11.4 ns, all in the datapath:

.. code-block:: text

   slack  start unit                    end unit                               start -> end
   -72.5  u_datapath                    g_multiply[0].u_multiply_second        recip_operands -> high_1
   -71.8  u_datapath                    g_multiply[0].u_multiply_first         recip_operands -> low_1
   -67.0  g_recip[0].u_recip            g_multiply[0].u_multiply_second        result -> middle_1
   -57.5  g_recip[1].u_recip            g_recip[1].u_recip                     seed_1 -> estimate_2
   -56.1  g_recip[0].u_recip            g_recip[0].u_recip                     seed_2 -> refined_3

Equivalence of the netlist to the RTL passed. RVT was
barred from mapping, since with it free 95% of cells came out RVT and the estimate
missed the clock.
