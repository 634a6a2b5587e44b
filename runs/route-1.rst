route-1: clock tree, routing and GDS
====================================

The placed design was taken through the clock tree, global and detailed routing,
the ECO stage, fill, the final database and the GDS, with the flow of commit
bf3a189 on the netlist of synth-1.

Clock tree
----------

The tree builder took the SRAM clock pins behind their bank clock gates as sinks of
the one clk tree and balanced them with the registers, so no separate macro tree
formed and the pins stayed connected. Nominal arrivals from the clock port, without
derates, over 11,090 sinks:

.. list-table::
   :header-rows: 1

   * - Stage and corner
     - Insertion
     - Skew
     - SRAM pins
     - Port registers from the mean
   * - after the tree, SS
     - 240.3 to 260.1 ps
     - 19.8 ps
     - 254.3 to 260.1 ps
     - 9.6 ps
   * - after the tree, FF
     - 141.0 to 159.2 ps
     - 18.2 ps
     - 152.6 to 159.1 ps
     - 9.8 ps
   * - routed, SS
     - 223.6 to 249.0 ps
     - 25.4 ps
     - 240.8 to 247.0 ps
     - 8.3 ps
   * - routed, FF
     - 132.3 to 149.6 ps
     - 17.3 ps
     - 143.8 to 149.2 ps
     - 6.6 ps

A second attempt hung each SRAM gate on the net above its stations' leaf buffers, so
that a bank's stations and macros share a branch. The builder then put a buffer
under each gate, the SRAMs arrived at 285 to 306 ps, skew rose to 78.4 ps and hold
repair needed 4,929 buffers, so it was reverted. Each bank's SRAM gate keeps a branch
of its own that shares only the upper levels with its stations.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - func SS setup WNS
     - func FF hold WNS
     - shift SS / FF hold WNS
   * - clock tree
     - +25.2 ps
     - +5.8 ps
     - +16.9 / +5.8 ps
   * - global route
     - +30.7 ps
     - +5.2 ps
     - +16.4 / +5.2 ps
   * - routed, extracted
     - +31.0 ps
     - +5.4 ps
     - +16.9 / +5.4 ps

TNS is 0 at every stage. The first global routes overflowed on 4,134 tracks; with a
capacity adjustment of 0.25 the router ended with no overflow and a peak use of 94%.
Detailed routing left no violation, with 362,589 um of wire and 541,919 vias. The
ECO stage found nothing below its margins and copied the database.

The first full run failed sign-off's electrical check with "147 ports meet logic
with no buffer or pad between". Buffers on every port (204 inputs, 333 outputs) cured
it, and ``signoff run --only slack,electrical`` then passed in both modes at SS, TT
and FF, with +47.7 ps of setup at SS and +5.35 ps of hold at FF.

The final design has 55,141 cells (8,717 um2), 4,837 taps and 16 macros on the
31,661 um2 core, 54.6% utilization. About 4,100 cells are hold buffers, 680 of them
on the SRAM inputs, whose view asks 50 ps of hold. Placement's repair swapped about
30,000 cells to RVT, which leaves the mix at 17.6% LVT, 8.4% SLVT and 74.0% RVT; the
plan allows RVT for leakage, and the SLVT share is within its cap.

Not run here: DRC, LVS, power and IR drop (the full sign-off run), and equivalence of
the routed netlist, which ended without an answer (see the README).
