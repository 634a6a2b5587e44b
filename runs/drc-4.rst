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

Seeds 1 to 55 ran from 01:31 to 05:10 on 23 December, and seeds 56 to 111 from 05:26
to 08:05 the same day, eight side by side, on the same copy of the layout (its SHA-256
checked again before seed 56). Every draw passed with no judged marker. Together with
the release run's own draw, which added 1 window, they checked 316 of the 345 windows
(91.6%), more than the 311 that nine in ten needs. With the release run's window, the
count reached 311 at seed 98 (310 by the seeds alone, as the table below counts them);
seeds 99 to 111 were already running then and are recorded too. The gain fell as the
draws went on, because sign-off draws the windows mostly under the macros seldom: 11 of
the 42 windows that are 90% or more under macros were never drawn. A draw took 18.6 to
35.2 minutes with two jobs, the longer ones while up to 13 ran side by side on 15
cores.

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
   * - 56
     - 0
     - 281
     - 0
     - 44,509 in 14 rules
     - 1,398 s
   * - 57
     - 3
     - 284
     - 0
     - 41,361 in 15 rules
     - 1,298 s
   * - 58
     - 0
     - 284
     - 0
     - 44,888 in 14 rules
     - 1,384 s
   * - 59
     - 0
     - 284
     - 0
     - 43,204 in 14 rules
     - 1,312 s
   * - 60
     - 1
     - 285
     - 0
     - 43,788 in 14 rules
     - 1,359 s
   * - 61
     - 3
     - 288
     - 0
     - 41,989 in 14 rules
     - 1,370 s
   * - 62
     - 0
     - 288
     - 0
     - 41,894 in 14 rules
     - 1,318 s
   * - 63
     - 2
     - 290
     - 0
     - 41,805 in 15 rules
     - 1,341 s
   * - 64
     - 1
     - 291
     - 0
     - 42,581 in 14 rules
     - 1,375 s
   * - 65
     - 0
     - 291
     - 0
     - 43,467 in 14 rules
     - 1,443 s
   * - 66
     - 1
     - 292
     - 0
     - 41,905 in 15 rules
     - 1,409 s
   * - 67
     - 0
     - 292
     - 0
     - 41,299 in 14 rules
     - 1,415 s
   * - 68
     - 1
     - 293
     - 0
     - 43,283 in 15 rules
     - 1,402 s
   * - 69
     - 0
     - 293
     - 0
     - 42,787 in 14 rules
     - 1,429 s
   * - 70
     - 1
     - 294
     - 0
     - 42,939 in 14 rules
     - 1,411 s
   * - 71
     - 0
     - 294
     - 0
     - 43,363 in 14 rules
     - 1,458 s
   * - 72
     - 1
     - 295
     - 0
     - 43,362 in 15 rules
     - 1,320 s
   * - 73
     - 1
     - 296
     - 0
     - 43,687 in 14 rules
     - 1,319 s
   * - 74
     - 1
     - 297
     - 0
     - 42,454 in 14 rules
     - 1,310 s
   * - 75
     - 0
     - 297
     - 0
     - 42,019 in 14 rules
     - 1,315 s
   * - 76
     - 1
     - 298
     - 0
     - 43,711 in 14 rules
     - 1,288 s
   * - 77
     - 0
     - 298
     - 0
     - 41,964 in 16 rules
     - 1,267 s
   * - 78
     - 1
     - 299
     - 0
     - 41,243 in 14 rules
     - 1,279 s
   * - 79
     - 1
     - 300
     - 0
     - 41,166 in 15 rules
     - 1,267 s
   * - 80
     - 0
     - 300
     - 0
     - 43,306 in 15 rules
     - 1,330 s
   * - 81
     - 2
     - 302
     - 0
     - 42,861 in 14 rules
     - 1,348 s
   * - 82
     - 0
     - 302
     - 0
     - 44,006 in 15 rules
     - 1,342 s
   * - 83
     - 1
     - 303
     - 0
     - 42,367 in 14 rules
     - 1,316 s
   * - 84
     - 2
     - 305
     - 0
     - 41,516 in 14 rules
     - 1,301 s
   * - 85
     - 0
     - 305
     - 0
     - 43,187 in 15 rules
     - 1,340 s
   * - 86
     - 0
     - 305
     - 0
     - 42,648 in 15 rules
     - 1,359 s
   * - 87
     - 0
     - 305
     - 0
     - 44,307 in 14 rules
     - 1,353 s
   * - 88
     - 0
     - 305
     - 0
     - 42,255 in 14 rules
     - 1,300 s
   * - 89
     - 1
     - 306
     - 0
     - 44,048 in 15 rules
     - 1,342 s
   * - 90
     - 1
     - 307
     - 0
     - 40,801 in 14 rules
     - 1,287 s
   * - 91
     - 0
     - 307
     - 0
     - 43,898 in 14 rules
     - 1,283 s
   * - 92
     - 0
     - 307
     - 0
     - 42,814 in 14 rules
     - 1,288 s
   * - 93
     - 0
     - 307
     - 0
     - 42,510 in 14 rules
     - 1,312 s
   * - 94
     - 0
     - 307
     - 0
     - 43,340 in 14 rules
     - 1,353 s
   * - 95
     - 0
     - 307
     - 0
     - 41,369 in 14 rules
     - 1,292 s
   * - 96
     - 0
     - 307
     - 0
     - 41,773 in 14 rules
     - 1,222 s
   * - 97
     - 2
     - 309
     - 0
     - 43,523 in 14 rules
     - 1,212 s
   * - 98
     - 1
     - 310
     - 0
     - 40,949 in 14 rules
     - 1,223 s
   * - 99
     - 0
     - 310
     - 0
     - 43,347 in 15 rules
     - 1,239 s
   * - 100
     - 0
     - 310
     - 0
     - 41,262 in 14 rules
     - 1,213 s
   * - 101
     - 3
     - 313
     - 0
     - 42,287 in 15 rules
     - 1,211 s
   * - 102
     - 0
     - 313
     - 0
     - 43,235 in 15 rules
     - 1,184 s
   * - 103
     - 0
     - 313
     - 0
     - 42,229 in 14 rules
     - 1,191 s
   * - 104
     - 0
     - 313
     - 0
     - 42,306 in 15 rules
     - 1,186 s
   * - 105
     - 0
     - 313
     - 0
     - 41,026 in 15 rules
     - 1,125 s
   * - 106
     - 0
     - 313
     - 0
     - 42,578 in 15 rules
     - 1,152 s
   * - 107
     - 0
     - 313
     - 0
     - 43,843 in 14 rules
     - 1,178 s
   * - 108
     - 1
     - 314
     - 0
     - 41,190 in 14 rules
     - 1,157 s
   * - 109
     - 0
     - 314
     - 0
     - 44,279 in 14 rules
     - 1,223 s
   * - 110
     - 0
     - 314
     - 0
     - 42,280 in 14 rules
     - 1,182 s
   * - 111
     - 1
     - 315
     - 0
     - 43,849 in 15 rules
     - 1,200 s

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
     - 185
     - 6,391
   * - 10% to 90% macro
     - 106
     - 100
     - 1,282
   * - 90% or more macro
     - 42
     - 31
     - 55
   * - all
     - 345
     - 316 (91.6%)
     - 7,728

Map of the windows, north at the top (``S`` checked by a draw; never drawn: ``M`` 90%
or more under macros, ``p`` 10% to 90%, ``o`` under 10%):

.. code-block:: text

   14 SSSSpSSSSSSSpSSSpoSSoSo
   13 SMSSSSSSSSSSSMSSpSSoSSS
   12 SMSSMMSSSSSSMSSSSSSSSSS
   11 SSSSSSSSSSSSMSSSSSSSSSS
   10 SSSSSSSSSSSSSSSSSSSSSSS
    9 oooSSSSSSSSSSSSSSSSSSSS
    8 SSSSSSSSSSSSSSSSSSSSSSS
    7 SSSSSSSSSSSSSSSSSSSSSSS
    6 SoSSSSSSSSSSSSSSSSSSSSS
    5 ooSSSSSSSSSSSSSSSSSSSSS
    4 SSSSSSSSSSSSSSSSSSSSSSS
    3 SMSSSSSSSSSSSSSSSSSSoSS
    2 SSSSSSSSSSSSSSSSpSSSoSS
    1 SSSSSMSSMSSSMSSSSSSSSSS
    0 pSSSSSSSSSSSSSSSSSSSSSS

Windows that no draw checked
----------------------------

.. list-table:: DRC windows of the 1.3 layout that no draw of sign-off checked (column from the west, row from the south)
   :header-rows: 1
   :widths: 25 75

   * - Share under macros
     - Windows
   * - 90% or more (11)
     - (5, 1), (8, 1), (12, 1), (1, 3), (12, 11), (1, 12), (4, 12), (5, 12), (12, 12), (1, 13), (13, 13)
   * - 10% to 90% (6)
     - (0, 0), (16, 2), (16, 13), (4, 14), (12, 14), (16, 14)
   * - under 10% (12)
     - (20, 2), (20, 3), (0, 5), (1, 5), (1, 6), (0, 9), (1, 9), (2, 9), (19, 13), (17, 14), (20, 14), (22, 14)
