RTL freeze
==========

The RTL is frozen at commit fd3979b; no RTL file has changed since. The outline is
fixed from the frozen netlist at 52% utilization and 1.6:1 (run place-1, commit
d140193) and is written into the flow settings, so it no longer follows the netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 225.504 x 140.940 um, 31,782.5 um2
   * - die
     - 227.664 x 143.100 um, 32,578.7 um2
   * - utilization at the floorplan
     - 52.02% (7,280 um2 of cells, 828 um2 added by scan, 8,427 um2 of macros)

Later RTL changes need a reason from a report, a review or a failing test. Coverage
at freeze is 99.9% of lines and 98.9% of branches, and coverage runs in CI from here.
