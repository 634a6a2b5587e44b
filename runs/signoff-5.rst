signoff-5: clean rebuild with the mutant proof and the crossing checker
=======================================================================

``make signoff`` rebuilt commit 1624e53 from a clean checkout. Since release 1.0
(commit 6fe75b7) only the project's own tests, proofs and documents have changed:
the proof of mutant 20 (``make prove-mutant20``), the crossing checker that the
project's simulations bind to the register blocks, and the make targets and CI steps
that run them. Sign-off reads none of these, and the run confirms that the last
commit still builds to the released layout. The whole run took 56 min 38 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 20 (all): rtl/tcr_cube_front.sv:38: u_datapath.u_cube_front.valid stuck at 1 in 'valid && cube', ...
         note: survivor 27 (all): rtl/tcr_datapath.sv:111: u_core_reset.rst stuck at 0 in '!rst', ...
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, antenna, levels, faults

   sign-off summary
     rebuild: PASS
     signoff/tcr.toml: SIGNOFF PASS tcr: 30 passed; not applicable: frozen, antenna, levels, faults, exit 0
     project checks: 32 passed, 0 failed, exit 0
     result: PASS

Slack by mode and corner, from the run's report (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +34.8
     - +185.6
     - +243.2
     - +24.3
     - +13.6
     - +7.9
   * - ``shift``
     - +3,872.6
     - +4,230.7
     - +4,424.6
     - +24.3
     - +13.6
     - +7.9

The goal reads ``die_area_um2`` = 32,578.72. Mutants reach 93.3% of the general draw
and 100% of the control draw, and coverage 99.9% of lines and 99.2% of branches.

The SPEF of both corners and both netlists (``tcr.v``, ``tcr_lvs.v``) have the SHA-256
sums of run release-1.0. The GDS differs from release-1.0's in 241 of its 11,061,411
records, all of them BGNLIB and BGNSTR records, whose only other contents are the
date of writing. Every figure in the table above equals run release-1.0.

Sign-off's mutant check still reports mutants 20 and 27 as survivors, since it takes no
proofs from the project. Both are proved to change no port (doc/design_review.rst,
Surviving mutants).

Checks outside sign-off
-----------------------

CI (``.ci/run`` on a clean clone of 1624e53 with an empty ``HOME``) passed all 11 steps
in 14 min, among them:

.. code-block:: text

   PASS  synchronizer_jitter (10 s)
   PASS  crossing_checker (7 s)
   PASS  crossing_mutant_103 (14 s)
   PASS  signoff_function (283 s)
   PASS  mutant20_proof (136 s)
   11 passed, 0 failed

``make sim-crossing-mutants CROSSING_MUTANTS=snap_take_103`` reports that mutant 103
is caught in 33 of 33 runs (``snapshot_taken_once`` in all, ``snapshot_held`` and
``snapshot_steady`` in 6 each).

Not checked in full: the same items as in run release-1.0. The DRC deck ran on 69 of
the die's 345 windows, 808 of 35,342 compare points of the ``rtl`` check rest on
random cycles, and the macros' paths and power rest on the kit's typical-only view.
