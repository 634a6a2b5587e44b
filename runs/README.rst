Run records
===========

Each row is a run that decided something. `freeze <freeze.rst>`_ records the RTL freeze and its outline.
Releases are named by their commits: tags do not travel with clones of this repository.
Release 1.0 is commit 6fe75b7, release 1.1 commit 4c2ce36, release 1.2 commit b4efc52 and release 1.3 commit d47e555. Timing is at the slow corner with 5%
derates and the uncertainty; before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - d140193
     - synthesis
     - -72.5 (ideal, unplaced)
     - -11,433
     - not timed
     - n/a
     - n/a
     - 7,280
   * - `place-1 <place-1.rst>`_
     - d140193
     - detailed placement
     - +37.8
     - 0
     - +0.2
     - not routed
     - n/a
     - 8,108 before repair
   * - `route-1 <route-1.rst>`_
     - bf3a189
     - GDS
     - +31.0 (extracted, SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0 (router)
     - 8,717
   * - `rtl-timing-1 <rtl-timing-1.rst>`_
     - not committed
     - synthesis
     - -20.9 (ideal, unplaced)
     - n/a
     - not timed
     - n/a
     - n/a
     - not adopted
   * - `signoff-1 <signoff-1.rst>`_
     - e36077f
     - full sign-off, FAIL
     - +27.4
     - 0
     - +6.0
     - 0
     - 0
     - 8,896
   * - `signoff-2 <signoff-2.rst>`_
     - 363f507
     - full sign-off, PASS
     - +34.8
     - 0
     - +1.4
     - 0
     - 0
     - 8,880
   * - `signoff-3 <signoff-2.rst>`_
     - 20d40c3
     - full sign-off, PASS
     - +34.8
     - 0
     - +1.4
     - 0
     - 0
     - 8,880
   * - `route-2 <route-2.rst>`_
     - b06c9a1
     - GDS, sign-off slack and electrical
     - +34.8
     - 0
     - +7.9 (FF, both modes)
     - 0 (6 edges within free tracks)
     - 0 (router)
     - 8,984
   * - `signoff-4 <signoff-4.rst>`_
     - 07d7fbc
     - full sign-off, PASS
     - +34.8
     - 0
     - +7.9
     - 0
     - 0
     - 8,984
   * - `release-1.0 <release-1.0.rst>`_
     - 6fe75b7 (``v1.0``)
     - full sign-off, PASS
     - +34.8
     - 0
     - +7.9
     - 0
     - 0
     - 8,984
   * - `signoff-5 <signoff-5.rst>`_
     - 1624e53
     - full sign-off, PASS
     - +34.8
     - 0
     - +7.9
     - 0
     - 0
     - 8,984
   * - `eco-1 <eco-1.rst>`_
     - 0eff734
     - functional ECO on the rebuilt release 1.0 layout, GDS
     - +27.3 (flow timer, SS, as before the patch)
     - 0
     - +8.1 (flow timer, FF, as before)
     - 0
     - 0 (router)
     - 8,984
   * - `drc-1 <drc-1.rst>`_
     - 2a4cbee
     - sign-off DRC, 16 seeded draws (232 of 345 windows); the project's check of the 113 others was later removed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - `release-1.1 <release-1.1.rst>`_
     - 4c2ce36
     - full sign-off with --release, PASS
     - +34.8
     - 0
     - +7.9 (FF, both modes)
     - 0
     - 0
     - 8,984
   * - `drc-2 <drc-2.rst>`_
     - d0e0206
     - sign-off DRC, 24 more seeded draws (315 of 345 windows); the project's check of the 30 others was later removed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - `recip-1 <recip-1.rst>`_
     - cb05e63
     - detailed placement
     - +22.2
     - 0
     - +16.5
     - not routed
     - n/a
     - 8,646 before repair
   * - `route-3 <route-3.rst>`_
     - 9391c9c
     - GDS, the release 1.2 layout at the released pins and outline
     - +33.7 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router)
     - 9,469
   * - `release-1.2 <release-1.2.rst>`_
     - b4efc52
     - full sign-off with --release, PASS
     - +33.7
     - 0
     - +5.6 (FF, func), +6.7 (FF, shift)
     - 0
     - 0
     - 9,469
   * - `drc-3 <drc-3.rst>`_
     - b4efc52
     - sign-off DRC, seeds 1 to 108 in order (315 of 345 windows, 91.3%; nine in ten reached at seed 101; no judged marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - `gating-1 <gating-1.rst>`_
     - 4811691
     - GDS, clock gating by load condition and stage occupancy; sign-off power only
     - +30.1 (routed, SS)
     - 0
     - +6.3 (routed, FF)
     - 1 track
     - 0 (router)
     - 8,920
   * - `power-1 <power-1.rst>`_
     - 13617a0
     - power at TT on the release 1.2 layout, by group and unit: 29.143 mW of logic on the workload (sign-off 29.144), 16.942 mW in idle
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,469
   * - `hold-1 <hold-1.rst>`_
     - 2052e47 to faa3b7b
     - GDS in thirteen trials of the scan order, the SRAMs' clock and the hold margin; sign-off checks on two
     - +28.2 (routed, SS, T13)
     - 0
     - +5.5 (routed, FF, T13)
     - 0
     - 0 (router)
     - 8,918 (T13)
   * - `release-1.3 <release-1.3.rst>`_
     - d47e555
     - SIGNOFF PASS with --release on a clean rebuild; 2,023 hold buffers, 18.5 mW of logic on the workload, 1.2 mW in idle
     - +35.1
     - 0
     - +6.4 (FF)
     - 0
     - 0 judged markers
     - 8,887
   * - `drc-4 <drc-4.rst>`_
     - d47e555
     - sign-off DRC, seeds 1 to 111 in order and the release run's draw (316 of 345 windows, 91.6%; nine in ten reached at seed 98; no judged marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - `eco-2 <eco-2.rst>`_
     - 28e28ed
     - release 1.4 ECO on the release 1.3 layout: SIGNOFF PASS of signoff/tcr_eco.toml (whole run, --record); 0 cells changed, 45 nets rerouted; capture enable pins 102 of 140; DRC drawn over 48 of 54 changed windows
     - +35.1
     - 0
     - +6.4 (FF)
     - 0
     - 0 judged markers
     - 8,887
