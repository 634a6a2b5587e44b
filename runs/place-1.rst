place-1: first placement of the full design
===========================================

The netlist of synth-1 was taken through the floorplan, scan replacement, pins,
taps, the power grid, global placement, scan stitching and detailed placement, at
commit d140193 in a clean checkout. The outline came from the netlist: 7,280 um2 of
cells plus 828 um2 added by the scan flops and 8,427 um2 of macros at 52%
utilization and 1.6:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Core
     - 225.504 x 140.940 um (31,782 um2), aspect 1.600
   * - Die
     - 227.664 x 143.100 um (32,579 um2)
   * - Utilization at the floorplan
     - 52.02%
   * - Central channel
     - 56.9 um
   * - Pin channels
     - 15.3 um
   * - Scan chains
     - 8, lengths within one flop, lockup latches on the three chains that cross
       from the pclk flops to the clk flops

Timing at the slow corner (SS, 0.63 V, 100 C) with 5% derates, the uncertainty
and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Setup WNS
     - TNS
     - Hold WNS
   * - global placement
     - func
     - -6.7 ps
     - -13.3 ps
     - +17.0 ps
   * - global placement
     - shift
     - +4020 ps
     - 0
     - +18.8 ps
   * - detailed placement
     - func
     - +37.8 ps
     - 0
     - +0.2 ps
   * - detailed placement
     - shift
     - +4264 ps
     - 0
     - -5.1 ps

The placed timing is within 5% of the period (-45 ps) with 83 ps to spare after
the placement repair. The worst func paths lie in the datapath: the reciprocal's
lookup into its first Newton-Raphson product, the quad collector into the LOD's
magnitude stage, and the iterator output into the replay flags. The hold misses in
shift mode come before any clock tree and are left to the hold repair after it.

A trial global route of an earlier netlist of the same size ended with no overflow
and a peak use of 95% at the south edge near the clock pins, so no blockages were
added in the channels. The request registers settle near x = 40 um rather than at
the west edge, and the west end of the central channel stays empty; timing does not
suffer from it.

Not run: the clock tree, routing, extraction and the fast corner.
