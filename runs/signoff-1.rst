signoff-1: first full sign-off on a clean rebuild
=================================================

``make signoff`` rebuilt commit e36077f from a clean checkout to GDS and views and
ran ``signoff run signoff/tcr.toml`` in full, in both modes at SS, TT and FF, then
the project's checks. The rebuild and the 32 project checks passed. Sign-off passed
23 checks and failed six:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_3, scan_lockup_6, scan_lockup_7
         fail unread_input: 54 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], ...
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 125 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.reset_stage ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst u_bank[5].u_read_gate.u_icg/SE 0.3859 ns (at most 0.32)
   FAIL  equiv        4 of 6 items passed
         fail registers: 11351 of 11363 registers' next states differ from the synthesised netlist
         note: scan that the synthesised netlist lacks goes in [[inserted]]
   FAIL  rtl          4 of 6 items passed     (the same cause as equiv)
   ERROR record       runs/signoff.csv has no row for tcr

Slack, clocks, DRC, LVS, IR drop, power, routing, placement, grid, gatesim from
four starts on both netlists, coverage (99.9% of lines, 98.9% of branches) and
mutants (27 of 30, and 20 of 20 in control logic) passed. Setup slack was +27.4 ps
and hold slack +6.0 ps; power on the workload was 58.5 mW.

Causes and fixes, all in commit 363f507:

- structure: the lockup latches are listed, and so are the 54 unread inputs, which
  are the APB and coefficient bits that the specification ignores and the four
  lowest bits of ``lod_bias``, which can never change a result.
- crossings: every crossing is listed with its scheme: the handshake levels as
  synchronizers, the two reset pins as resets, and the configuration and snapshot
  words as data qualified by their synchronized requests.
- electrical: ``test_mode`` and ``scan_en`` are constant under each mode's case
  analysis, so port buffering and electrical repair passed over them, and
  ``test_mode`` drove its 50 loads at 386 ps of slew. The detailed placement stage
  now repairs both nets with the case analysis lifted. ``--only electrical`` then
  passed 13 of 13.
- equiv and rtl: the scan added by the layout is declared under [[inserted]], with
  ``scan_en`` held at 0 and the scan ports excluded.
- record: the next full run records its figures.
