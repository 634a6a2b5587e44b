drc-1: DRC over more of the die, on the 1.1 layout
==================================================

Sign-off's DRC cuts the die into 345 windows (23 columns of 9.9 um by 15 rows of
9.54 um) and runs the platform's deck on 69 of them, a fifth. Release 1.0 was checked
on 69. On the layout of release 1.1 (the patched database of run eco-1; the release
rebuild's GDS differs from it only in the time stamps of its library and structure
records), further samples were drawn with
``signoff run signoff/tcr.toml --only drc --seed N``, each with its own ``--out``, three
or four at a time with ``-j 2`` to ``-j 4``. Every draw passed, with no judged marker,
so there was nothing to fix in the layout.

Draws
-----

.. list-table:: Draws of run drc-1 on the 1.1 layout (the release run's own draw is not among them)
   :header-rows: 1

   * - Seed
     - New windows
     - Windows checked in all
     - Judged markers
     - Markers in rules that sign-off does not judge
     - Time
   * - 1
     - 69
     - 69
     - 0
     - 42,197 in 13 rules
     - 643 s
   * - 2
     - 50
     - 119
     - 0
     - 41,481 in 13 rules
     - 748 s
   * - 3
     - 27
     - 146
     - 0
     - 42,488 in 13 rules
     - 729 s
   * - 4
     - 22
     - 168
     - 0
     - 41,422 in 13 rules
     - 726 s
   * - 5
     - 15
     - 183
     - 0
     - 41,661 in 13 rules
     - 761 s
   * - 6
     - 5
     - 188
     - 0
     - 41,287 in 13 rules
     - 734 s
   * - 7
     - 9
     - 197
     - 0
     - 39,762 in 13 rules
     - 746 s
   * - 8
     - 5
     - 202
     - 0
     - 40,967 in 13 rules
     - 744 s
   * - 9
     - 3
     - 205
     - 0
     - 42,024 in 13 rules
     - 780 s
   * - 10
     - 6
     - 211
     - 0
     - 40,015 in 13 rules
     - 774 s
   * - 11
     - 5
     - 216
     - 0
     - 39,455 in 13 rules
     - 762 s
   * - 12
     - 4
     - 220
     - 0
     - 41,414 in 15 rules
     - 796 s
   * - 13
     - 4
     - 224
     - 0
     - 41,233 in 15 rules
     - 1,177 s
   * - 14
     - 2
     - 226
     - 0
     - 40,531 in 13 rules
     - 654 s
   * - 15
     - 3
     - 229
     - 0
     - 40,608 in 13 rules
     - 1,188 s
   * - 16
     - 3
     - 232
     - 0
     - 41,297 in 13 rules
     - 1,176 s

The new windows are counted in seed order (seed 14 ran with seeds 1 and 2). The 13
rules that every draw shows are LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, V0.S.1 and the AUX.2 enclosure rules of V2, V4, V5, V6 and V7. Seeds 12
and 13 drew window (11, 0), which holds the four DFFASRHQNx1 flops of the two reset
synchronizers, and add LIG.SDT.S.8 and V1.S.4: the kit's layout of that cell breaks
both when checked alone (one and two markers a cell), and sign-off counts both among
the rules that stock blocks break.

Coverage
--------

Sixteen draws checked 232 of the 345 windows (67.2%), short of nine in ten (311). The
draws favour windows with logic:

.. list-table:: Windows by the share that macros cover (run drc-1, seeds 1 to 16)
   :header-rows: 1

   * - Windows
     - Count
     - Checked at least once
     - Times drawn in all
   * - under 10% macro
     - 197
     - 165
     - 896
   * - 10% to 90% macro
     - 106
     - 60
     - 200
   * - 90% or more macro
     - 42
     - 7
     - 8

The gain of each draw fell from 50 new windows to 2 to 4 by the tenth, and a window
that macros cover was drawn about once in 84 draws each. At that rate nine in ten would
take several hundred draws of about 12 minutes each, so the target of nine in ten by
drawing stays pending (tool: sign-off's draw weights windows by their logic, and gives
the windows over macros too small a share for seeded draws to reach them). The
project's own check below runs the same deck on every window that no draw checked, so
that with it all 345 windows have been checked once.

An earlier reading of the draws placed each window file by the median centre of its
layers, and so misplaced windows over macros: a sliver of a cell several microns off
outvoted the few layers cut over a macro. That reading had concluded that no draw ever
reaches the 42 windows under macros; it is replaced by the median of the shapes'
centres (``flow/drc_drawn.py``), which places each of the 1,104 files in a window of
its own. Commit 2a4cbee's message gives 6 windows under macros as drawn; the count is 7.

Map of the windows, north at the top (``S`` checked by a draw; never drawn: ``M`` 90%
or more under macros, ``p`` 10% to 90%, ``o`` under 10%):

.. code-block:: text

   14 pppSppSSppSSppSSpooooSo
   13 pMpSSMSSMMSSMMSSpSSSoSo
   12 SMpSMMSSMMSSMMSSSSSSoSo
   11 pMppMMSSMMpSMMSSpSSSSSS
   10 pppSSSSSSpSSpSSSSSSSSSS
    9 oooSSSSSSSSSSSSSSSSSSSS
    8 oooSSSSSSSSSSSSSSSSSSSS
    7 SSSSSSSSSSSSSSSSSSSSSSS
    6 oooSSSSSSSSSSSSSSSSSSSS
    5 oooSSSSSSSSSSSSSSSSSSSS
    4 ppSSpSSSSSSSSSSSpSSSSSS
    3 SMppSSSSMSSSMMSSpSSSoSo
    2 pMSpSMSSMSSoMMSSpSSSoSS
    1 pMSpMMSSMMSSSMSSpoSSooo
    0 ppSSppSSppSSppSopooSSSS

Windows that no draw checked
----------------------------

The 113 windows that none of the sixteen draws checked are listed in
``tests/cases/drc_windows.txt`` (generated by ``flow/drc_drawn.py``). ``make
drc-windows`` runs the platform's deck on each of them, clipped with a 1 um halo and
flattened, and counts the markers whose centre lies inside the window. A marker fails
unless its rule has markers in the reference lists (sign-off's own list of the drawn
windows, rules that it does not judge), or the library cell under it shows the same
marker at the same place when checked alone. Markers of the latch-up rule ACTIVE.LUP.1,
which looks 30 um far, are judged on a second clip with a 30 um halo of the five layers
that the rule reads. It is one of the project checks of ``make signoff``, where the
reference is that run's own draw.

On the 123 windows that thirteen draws had left (a superset of the 113), with the lists
of those draws as reference, it passed every window with 0 judged markers in 50 minutes
on 8 jobs: 44,747 markers in 12 rules that sign-off does not judge, 11 windows judged
on the wide clip for ACTIVE.LUP.1, where the narrow clip had lost their substrate
contacts. With only seed 1's list as reference, window (11, 0) passed with its 12
markers of LIG.SDT.S.8 and V1.S.4 classed as DFFASRHQNx1's own.

In the release run (run release-1.1, commit 4c2ce36) it passed all 113 windows of the
list against that run's own draw, with 0 judged markers, in 44 minutes; window (9, 10)
alone took 38, on its second clip for the latch-up rule.

Its own tests: with two M5 bars 5 nm apart drawn into window (1, 1)
(``DRC_WINDOWS_OPTIONS="--inject 50 0"``) it failed that window on M5.S.2, M5.W.2 and
M5.W.5 and exited 2 through make; a list that names window (23, 0), outside the grid,
stops it.

.. note::

   This window check was later removed as a copy of a sign-off check, so its results
   no longer stand for the windows that it ran on. The windows that no draw of
   sign-off has checked are listed in run drc-2 and run release-1.1.

Not done
--------

- Nine in ten windows by sign-off's own draws: 232 of 345 after sixteen draws; pending
  as above.
  Run drc-2 later reached it: 24 further draws, with seeds picked for the windows they
  add, brought the count to 315 of 345, and the pending item above is closed there.
- The own check is not sign-off: it reads markers from the same deck, but its clip
  and its judging rule are the project's.
