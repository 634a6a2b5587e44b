eco-2: release 1.4, the clock gates' test enables moved to scan_en by a metal-only ECO
=====================================================================================

Release 1.3's 70 clock gates took their test enable from ``test_mode``, so in the
capture cycle of a scan test every gated register loaded at every edge and no fault of
the enable logic reached a scan output. Release 1.4 takes the test enable from
``scan_en``. The RTL change is ``eco/scan_enable.patch``, applied by make to a copy in
``build/eco/rtl``. The layout change is the stage ``eco/scan_enable.tcl`` on the routed
and filled release 1.3 database, which make rebuilds from ``rtl/``: its DEF was
byte-identical to the release's (SHA-256 a09907adcf94...) in this run.

Stage
-----

The stage traces the ``test_mode`` and ``scan_en`` buffer trees from their ports with
the inversion of every net, finds the gates by master and stops unless each takes its
test enable from ``test_mode`` without inversion. In the start the ``test_mode`` tree
had 15 nets and 14 buffers and inverters with 82 loads (the 70 gates, four reset bypass
pins and eight SRAM chip enable gates), and the ``scan_en`` tree 663 nets and 662
buffers and inverters with 11,722 scan flops.

Five ways of routing the change were tried on copies, each judged by the nets whose
wiring differs from the start (read from the two DEFs) and the layers that they touch:

.. list-table:: Trials of the stage (run eco-2)
   :header-rows: 1

   * - Trial
     - Moves
     - Wires of the changed nets
     - Nets with new wiring
     - Layers changed
   * - A
     - 70 gate pins to the nearest ``scan_en`` net
     - taken up and routed anew
     - 65 (61 changed, 4 neighbours)
     - M1 to M7
   * - B
     - as A
     - kept; incremental routing mends them
     - 62 (61, 1 neighbour)
     - M2 to M7, fewer pieces (635 on M2 against 2,427)
   * - C, D
     - as B, the changed nets held to M2 to M4; D also marks every other net don't-touch
     - kept
     - 62 (61, 1 neighbour), C and D equal
     - M2 to M7; 17 nets change on M5 against 12, as nets with wire above M4 are routed anew
   * - E
     - two ``test_mode`` inverters that feed only gates take their input from a
       ``scan_en`` net of the same inversion (15 and 2 gates); 53 gate pins as in A
     - kept
     - 45 (44 changed, 1 neighbour)
     - M2 to M7, V7 to M9 unchanged

E was kept. Its moves are in ``reports/scan_enable_moves.rpt`` of ``build/eco/flow``:
``rebuffer804/A`` to ``net550`` (0.8 um away, 15 gates behind it), ``rebuffer814/A``
to ``net252`` (2.2 um, 2 gates), and 53 gate pins at most 7.1 um from their new net,
which gains at most 5 pins. The router ended with 0 violations. The neighbour in every
trial is ``u_bank[7].u_sram_gate._01_``, the clock output of one of the moved gates,
whose pin access the router moved by 36 nm to make room for the gate's new test enable.
The branches that ``test_mode`` lost lay on M6 and M7 for three of its nets, so the
upper signal layers change too.

Sign-off
--------

``signoff run signoff/tcr_eco.toml -j 4 --record`` on the ECO's layout (DEF SHA-256
b78b11a962ea..., GDS bcdadd4307bd...):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 571 s
   PASS  slack        42 of 42 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 3784 s
   PASS  mutants      2 of 2 items passed, 3858 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS tcr_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 1.3 against the ECO (sign-off's figures, runs release-1.3 and eco-2)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 45
   * - setup, func, SS
     - +35.1 ps
     - +35.1 ps
   * - hold, func, FF
     - +6.4 ps
     - +6.4 ps
   * - hold, shift, FF
     - +7.3 ps
     - +7.3 ps
   * - ``power_mw``, workload at TT
     - 49.465
     - 49.465
   * - cell area
     - 8,886.54 um2
     - 8,886.54 um2
   * - static drop
     - 0.91%
     - 0.91% (6.37 mV)
   * - wire length
     - 365,176 um
     - 364,989 um
   * - synthesized cells
     - 46,761
     - 46,697 (the patched RTL)

The first frozen run listed every metal and via layer and failed on M1 to M7 and V1 to
V6 alone, so ``layers`` names V7, M8, V8 and M9. The rtl check compared the routed
netlist with the patched RTL with ``scan_en`` at 0 and ``test_mode`` free, and 869 of
36,530 compare points rest on random simulation. Sign-off's mutant check on the patched
RTL left mutants 19 and 27, the lines of release 1.3's survivors, none on a patched
line.

Timing views
------------

The LEF and pin order rebuild equal to release 1.3's. ``make eco-liberty-compare``
compares the port arcs: all 2,164 arcs are in both views, 760 equal in every value at
SS and 850 at FF. The largest differences are 1.54 ps in the setup of ``req_valid``
(SS), whose path into the request register's gate runs beside a changed net, and
0.09 ps in a clock-to-output arc; pin capacitances differ by at most 0.056 fF. The
views' constraints name other reference registers for the port budgets, as the
register nearest the mean clock arrival moves with the extraction, at the same budgets.

``make scan-en-timing`` times ``scan_en`` under the shift constraints with its case
analysis lifted: +2,665.5 ps of setup at SS (to ``u_bank[6].u_sram_gate``) and +34.8 ps
of hold at FF, 139.4 to 974.7 ps from the port to the gates at FF and up to 2,053.7 ps
at SS.

Capture fault run
-----------------

``make capture-check`` (256 random patterns of seed 1, one capture edge each with
``scan_en`` at 0, stuck-at faults on every gate's enable pin and on the 499 nets of the
enable cones, 998 faults, none sampled):

.. list-table:: Capture fault figures (run eco-2)
   :header-rows: 1

   * - Netlist
     - Enable pins
     - Cones
   * - release 1.3
     - 0 of 140
     - 793 of 998 (79.5%)
   * - ECO
     - 102 of 140 (72.9%)
     - 921 of 998 (92.3%)

The release 1.3 run is the one that shows the 95% check failing. On the ECO the misses
are 16 faults of the eight read register gates (the registers load only the unknown
SRAM outputs), 16 of the eight SRAM-only gates (their macros take no access while
``test_mode`` holds the chip enables low), 5 stuck-at-1 faults of the core register
gates (the registers load their own value whenever the enable is 0) and one stuck-at-0
of ``u_bank[0].u_data_gate``, whose enable no pattern set. Two more attempts:
2,048 patterns of seed 2 found that one (103 of 140), and a functional write and read
of every bank ahead of the patterns, which gives the SRAM outputs known values, found
the read gates' 16 (118 of 140). Together they reach 119 of 140 (85.0%). The other 21
cannot be seen in any capture, and 95% allows 7 misses, so the target stands in
``signoff/pending``. The preload is not part of the documented test procedure.

The test enable check of the same run traces every gate's test enable to its port: 70
of 70 from ``scan_en`` on the ECO's netlist, 0 of 70 on release 1.3's.

Project checks and DRC
----------------------

``make eco-checks`` on the rebuilt ECO folder: 37 passed and 1 failed, the enable pin
limit above, which stands in ``signoff/pending``. The scan shift simulation passed all
eight chains of the ECO's netlist, and the hold buffers are release 1.3's 2,023.

Sign-off's DRC was drawn with ``--only drc --seed N`` for N = 1 to 20, each with its own
folder, on a worktree that held copies of the ECO's DEF and GDS (the hashes above).
Every draw passed with no judged marker. With the whole run's draw they checked 48 of
the 54 windows that the changed pieces of wire cross (``runs/eco_windows_1.4.txt``,
``runs/drc_draws_1.4.txt``), short of nine in ten (49); never drawn: (4, 0), (5, 0), (4, 4), (2, 14), (4, 14), (5, 14).

What went wrong
---------------

The first run of the ECO's project checks ran with the ECO's folder as the flow folder,
and the checks' nested make calls rebuilt the release 1.3 layout there from the
floorplan on, over the ECO's database. The whole sign-off run had exported the ECO's
DEF and netlist at its start, and the GDS was not rewritten, so its figures stand. The
stage rules are now left out of any make call with ``LAYOUT_KEPT=1``, which the ECO's
checks set, and the ECO's folder was built again.
