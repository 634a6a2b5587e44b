signoff-4: clean rebuild with the hold ECO, the outline goal and the committed views
====================================================================================

``make signoff`` rebuilt commit 07d7fbc from a clean checkout: synthesis, the layout
flow with the new ECO stage, fill, GDS, the hand-off views, then
``signoff run signoff/tcr.toml`` and the project checks. It is the first full run
with the outline goal ``die_area_um2`` from the locked limits and with the committed
views compared by the ``rebuilt`` check.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 20 (all): rtl/tcr_cube_front.sv:38: ... 'valid && cube' ...
         note: survivor 27 (all): rtl/tcr_datapath.sv:111: ... '!rst', in the logic of u_datapath.op_take
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, antenna, levels, faults

   sign-off summary
     rebuild: PASS
     signoff/tcr.toml: SIGNOFF PASS tcr: 30 passed; not applicable: frozen, antenna, levels, faults, exit 0
     project checks: 32 passed, 0 failed, exit 0
     result: PASS

Slack by mode and corner, from the run's report:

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
     - +34.8 ps
     - +185.6 ps
     - +243.2 ps
     - +24.3 ps
     - +13.6 ps
     - +7.9 ps
   * - ``shift``
     - +3,872.6 ps
     - +4,230.7 ps
     - +4,424.6 ps
     - +24.3 ps
     - +13.6 ps
     - +7.9 ps

The layout, the views and the route timing equal those of route-2 to the last digit,
so the flow repeats exactly from a clean checkout at its fixed thread counts. The
goal reads die_area_um2 = 32,578.72 against the locked 32,578.0 to 32,579.5.

Not checked in full: the DRC deck ran on 69 of the die's 345 windows; 808 of 35,342
compare points of the ``rtl`` check rest on 20,000 random cycles; every path through
a macro and the macros' power rest on the kit's typical-only view and the
specification's power figures. Mutants 20 and 27 still survived this run.
