rtl-timing-1: deeper datapath pipeline, not adopted
===================================================

Before the clock tree was built, the datapath was restructured in a private copy to
give every datapath stage +60 ps of slack in synthesis's ideal-clock report: carry-save
sums in the iterators with the leading-zero count moved a stage earlier, the cube
front's comparisons registered, a fifth reciprocal stage, and the cube back and LOD
one and two stages deeper. No result bit changed: the copy passed the datapath tests
against the reference model (about 145,000 quads) and all eleven bench runs.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - RTL
     - Cells
     - Flops
     - SLVT
     - Worst datapath stage
   * - as in the flow
     - frozen
     - 47,522
     - 11,355
     - 7.2%
     - -72.5 ps
   * - as in the flow
     - deeper
     - 52,196
     - 13,094
     - 0.8%
     - -20.9 ps
   * - aimed at 0.88 of the period
     - deeper
     - 52,380
     - 13,094
     - 2.2%
     - +69.6 ps

Synthesis sizes each stage to just meet the clock by its own estimate, so slack made
in the RTL came back as smaller, slower logic, and the target was reached only by
aiming synthesis below the period. The routed design of the frozen RTL met setup by
+31 ps (route-1), so the change, which adds 4,700 cells, 1,700 flops and five clocks
of latency, was not adopted and the RTL stayed frozen. Equivalence and layout of the
deeper pipeline were not run.
