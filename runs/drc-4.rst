drc-4: sign-off's DRC drawn over the release 1.3 layout, seeds in order from 1
===============================================================================

Sign-off's DRC runs the platform's deck on 69 of the die's 345 windows (23 columns by
15 rows of 9.9 by 9.54 um), which its seed chooses. This run draws it on the release
1.3 layout with ``signoff run signoff/tcr.toml --only drc --seed N --out FOLDER -j 2``
for N = 1, 2, 3 and so on in order, up to 13 draws side by side, each with its own
folder, from a checkout at commit faa3b7b that held a copy of the layout's DEF and GDS.
That DEF is byte-identical to the DEF of the release run (release-1.3, SHA-256
a09907adcf94...), and no build wrote the copy while the draws ran.

Each draw's windows were read from its window files by ``read_run`` of
``flow/drc_drawn.py`` when it ended, and ``flow/drc_drawn.py --write-draws`` keeps them
in ``runs/drc_draws_1.3.txt``, the seeds in order and the release run's draw last;
``python3 flow/drc_drawn.py --draws runs/drc_draws_1.3.txt`` rebuilds the counts below
and lists the windows never checked. The bulk of each draw's folder was then deleted
for space.

Seeds 1 to 55 ran from 01:31 to 05:10 on 23 December. Every one passed with no judged
marker. Together with the release run's own draw, which added 1, they checked 282
of the 345 windows (81.7%), short of the 311 that nine in ten needs. The
run goes on from seed 56 on the same layout. The gain falls as the draws go on,
because sign-off draws the windows mostly under the macros seldom. A draw took
18.6 to 35.2 minutes with two jobs, the longer ones while up to 13 ran side by
side on 15 cores.

Draws
-----

.. list-table:: Draws of run drc-4 on the release 1.3 layout, in seed order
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
     - 43,079 in 15 rules
     - 1,319 s
   * - 2
     - 51
     - 120
     - 0
     - 42,140 in 14 rules
     - 1,331 s
   * - 3
     - 24
     - 144
     - 0
     - 43,994 in 15 rules
     - 1,126 s
   * - 4
     - 17
     - 161
     - 0
     - 42,217 in 15 rules
     - 1,113 s
   * - 5
     - 13
     - 174
     - 0
     - 42,539 in 15 rules
     - 1,194 s
   * - 6
     - 7
     - 181
     - 0
     - 42,470 in 14 rules
     - 1,198 s
   * - 7
     - 10
     - 191
     - 0
     - 41,295 in 14 rules
     - 1,250 s
   * - 8
     - 6
     - 197
     - 0
     - 41,948 in 14 rules
     - 1,289 s
   * - 9
     - 6
     - 203
     - 0
     - 42,435 in 15 rules
     - 1,289 s
   * - 10
     - 3
     - 206
     - 0
     - 42,314 in 14 rules
     - 1,294 s
   * - 11
     - 5
     - 211
     - 0
     - 41,899 in 15 rules
     - 1,274 s
   * - 12
     - 2
     - 213
     - 0
     - 43,115 in 14 rules
     - 1,329 s
   * - 13
     - 5
     - 218
     - 0
     - 42,135 in 15 rules
     - 1,312 s
   * - 14
     - 4
     - 222
     - 0
     - 43,028 in 15 rules
     - 1,351 s
   * - 15
     - 2
     - 224
     - 0
     - 42,483 in 15 rules
     - 1,298 s
   * - 16
     - 4
     - 228
     - 0
     - 42,448 in 15 rules
     - 1,327 s
   * - 17
     - 1
     - 229
     - 0
     - 41,227 in 14 rules
     - 1,320 s
   * - 18
     - 3
     - 232
     - 0
     - 43,785 in 15 rules
     - 1,307 s
   * - 19
     - 2
     - 234
     - 0
     - 42,699 in 14 rules
     - 1,901 s
   * - 20
     - 3
     - 237
     - 0
     - 43,197 in 14 rules
     - 1,938 s
   * - 21
     - 3
     - 240
     - 0
     - 40,958 in 14 rules
     - 1,891 s
   * - 22
     - 2
     - 242
     - 0
     - 44,037 in 14 rules
     - 1,988 s
   * - 23
     - 3
     - 245
     - 0
     - 42,087 in 15 rules
     - 2,100 s
   * - 24
     - 2
     - 247
     - 0
     - 41,207 in 14 rules
     - 2,101 s
   * - 25
     - 1
     - 248
     - 0
     - 43,268 in 15 rules
     - 2,076 s
   * - 26
     - 3
     - 251
     - 0
     - 41,111 in 14 rules
     - 2,090 s
   * - 27
     - 3
     - 254
     - 0
     - 42,648 in 14 rules
     - 2,114 s
   * - 28
     - 2
     - 256
     - 0
     - 43,750 in 15 rules
     - 2,051 s
   * - 29
     - 1
     - 257
     - 0
     - 43,738 in 15 rules
     - 2,077 s
   * - 30
     - 2
     - 259
     - 0
     - 42,189 in 15 rules
     - 2,048 s
   * - 31
     - 2
     - 261
     - 0
     - 42,195 in 14 rules
     - 2,019 s
   * - 32
     - 0
     - 261
     - 0
     - 43,843 in 15 rules
     - 1,358 s
   * - 33
     - 1
     - 262
     - 0
     - 43,236 in 15 rules
     - 1,337 s
   * - 34
     - 1
     - 263
     - 0
     - 43,126 in 15 rules
     - 1,390 s
   * - 35
     - 1
     - 264
     - 0
     - 42,187 in 15 rules
     - 1,354 s
   * - 36
     - 1
     - 265
     - 0
     - 43,449 in 16 rules
     - 1,354 s
   * - 37
     - 0
     - 265
     - 0
     - 42,662 in 14 rules
     - 1,320 s
   * - 38
     - 5
     - 270
     - 0
     - 38,732 in 14 rules
     - 1,333 s
   * - 39
     - 1
     - 271
     - 0
     - 41,801 in 14 rules
     - 1,350 s
   * - 40
     - 0
     - 271
     - 0
     - 42,203 in 16 rules
     - 1,244 s
   * - 41
     - 1
     - 272
     - 0
     - 42,497 in 14 rules
     - 1,271 s
   * - 42
     - 0
     - 272
     - 0
     - 42,832 in 14 rules
     - 1,277 s
   * - 43
     - 0
     - 272
     - 0
     - 43,093 in 14 rules
     - 1,256 s
   * - 44
     - 0
     - 272
     - 0
     - 42,725 in 14 rules
     - 1,256 s
   * - 45
     - 1
     - 273
     - 0
     - 42,773 in 15 rules
     - 1,247 s
   * - 46
     - 0
     - 273
     - 0
     - 42,571 in 15 rules
     - 1,206 s
   * - 47
     - 1
     - 274
     - 0
     - 42,919 in 14 rules
     - 1,244 s
   * - 48
     - 0
     - 274
     - 0
     - 40,772 in 14 rules
     - 1,241 s
   * - 49
     - 0
     - 274
     - 0
     - 42,477 in 14 rules
     - 1,268 s
   * - 50
     - 1
     - 275
     - 0
     - 41,369 in 14 rules
     - 1,232 s
   * - 51
     - 1
     - 276
     - 0
     - 43,806 in 16 rules
     - 1,255 s
   * - 52
     - 2
     - 278
     - 0
     - 42,555 in 15 rules
     - 1,220 s
   * - 53
     - 1
     - 279
     - 0
     - 42,310 in 15 rules
     - 1,266 s
   * - 54
     - 0
     - 279
     - 0
     - 42,668 in 15 rules
     - 1,254 s
   * - 55
     - 2
     - 281
     - 0
     - 42,254 in 15 rules
     - 1,276 s

Every draw passed with no judged marker, so there was nothing to fix. The markers that
each draw shows lie in the rules that stock blocks break and sign-off does not judge.

Coverage
--------

.. list-table:: Windows by the share that macros cover
   :header-rows: 1

   * - Windows
     - Count
     - Checked at least once
     - Times drawn in all
   * - under 10% macro
     - 197
     - 177
     - 3,191
   * - 10% to 90% macro
     - 106
     - 85
     - 642
   * - 90% or more macro
     - 42
     - 20
     - 31
   * - all
     - 345
     - 282 (81.7%)
     - 3,864

Map of the windows, north at the top (``S`` checked by a draw; never drawn: ``M`` 90%
or more under macros, ``p`` 10% to 90%, ``o`` under 10%):

.. code-block:: text

   14 ppSSppSSSSSSpSSSpoSSoSo
   13 SMpSSMSSSMSSMMSSpSSooSo
   12 SMSSMMSSSSSSMSSSSSSSSSo
   11 pMSpMSSSSMSoMMSSSSSSSSS
   10 SSSSSSSSSSSSpSSSSSSSSSS
    9 oooSSSSSSSSSSSSSSSSSSSS
    8 SSSSSSSSSSSSSSSSSSSSSSS
    7 SSSSSSSSSSSSSSSSSoSSSSS
    6 ooSSSSSSSSSSSSSSSSSSSSS
    5 oooSSSSSSSSSSSSSSSSSSSS
    4 ppSSSSSSSSSSSSSSSSSSSSS
    3 SMSSSSSSMSSSSMSSpSSSoSS
    2 pMSSSSSSMSSSSSSSpSSSoSS
    1 SSSSSMSSMSSSMSSSSSSSSSo
    0 ppSSpSSSSSSSppSSSSSSSSS

Windows that no draw checked
----------------------------

.. list-table:: DRC windows of the 1.3 layout that no draw of sign-off has checked yet (column from the west, row from the south)
   :header-rows: 1
   :widths: 25 75

   * - Share under macros
     - Windows
   * - 90% or more (22)
     - (5, 1), (8, 1), (12, 1), (1, 2), (8, 2), (1, 3), (8, 3), (13, 3), (1, 11), (4, 11), (9, 11), (12, 11), (13, 11), (1, 12), (4, 12), (5, 12), (12, 12), (1, 13), (5, 13), (9, 13), (12, 13), (13, 13)
   * - 10% to 90% (21)
     - (0, 0), (1, 0), (4, 0), (12, 0), (13, 0), (0, 2), (16, 2), (16, 3), (0, 4), (1, 4), (12, 10), (0, 11), (3, 11), (2, 13), (16, 13), (0, 14), (1, 14), (4, 14), (5, 14), (12, 14), (16, 14)
   * - under 10% (20)
     - (22, 1), (20, 2), (20, 3), (0, 5), (1, 5), (2, 5), (0, 6), (1, 6), (17, 7), (0, 9), (1, 9), (2, 9), (11, 11), (22, 12), (19, 13), (20, 13), (22, 13), (17, 14), (20, 14), (22, 14)
