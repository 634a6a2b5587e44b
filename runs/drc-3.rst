drc-3: sign-off's DRC drawn over the release 1.2 layout, seeds in order from 1
===============================================================================

Sign-off's DRC runs the platform's deck on 69 of the die's 345 windows (23 columns by
15 rows of 9.9 by 9.54 um), which its seed chooses. This run drew it on the release
1.2 layout with ``signoff run signoff/tcr.toml --only drc --seed N --out FOLDER -j 3``
for N = 1, 2, 3 and so on in order, three to five draws side by side, each with its own
folder. The layout was that of run route-3 (commit 9391c9c and later). The first
sitting below read a copy of it in a checkout of its own; the second read the layout
build itself, from a checkout at commit c58ef04, and no build ran while it drew. Both
read the same GDS (SHA-256 c48e6d1e...). Its DEF is byte-identical to the DEF of the
release run (release-1.2), and its GDS differs from the release GDS only in the time
stamps of the library and structure records.

Each draw's windows were read from its window files by ``read_run`` of
``flow/drc_drawn.py`` when it ended, and ``flow/drc_drawn.py --write-draws`` keeps them
in ``runs/drc_draws_1.2.txt``, the seeds in order and the release run's draw last;
``python3 flow/drc_drawn.py --draws runs/drc_draws_1.2.txt`` rebuilds the counts below
and lists the windows never checked. The bulk of each draw's folder was then deleted
for space.

The draws ran in two sittings on the same layout: seeds 1 to 58 from 16:35 to 20:14,
and seeds 59 to 108 from 20:41 to 23:10 on 22 December. Every one of the 108 passed
with no judged marker. Together they checked 315 of the 345 windows (91.3%), so nine
in ten (311) is reached. Seed 101 took the count from 309 to 312; seeds 102 to 108 had
been started before it ended and were let finish, and they are recorded like the rest
(seed 102 added 2 windows and seed 108 one). No later seed was started. The release
run's own draw (release-1.2, 69 windows) added none; the record holds it as
``release`` after the seeds. The gain fell as the draws went on, 7 windows over the
last ten draws, because sign-off draws the windows mostly under the macros seldom: 13
of the 42 windows with 90% or more under macros were never drawn. A draw took 12.1 to
19.3 minutes with three jobs.

Draws
-----

.. list-table:: Draws of run drc-3 on the release 1.2 layout, in seed order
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
     - 42,030 in 15 rules
     - 853 s
   * - 2
     - 51
     - 120
     - 0
     - 41,755 in 14 rules
     - 832 s
   * - 3
     - 28
     - 148
     - 0
     - 42,834 in 14 rules
     - 833 s
   * - 4
     - 20
     - 168
     - 0
     - 41,784 in 14 rules
     - 965 s
   * - 5
     - 16
     - 184
     - 0
     - 41,645 in 14 rules
     - 982 s
   * - 6
     - 4
     - 188
     - 0
     - 41,541 in 15 rules
     - 982 s
   * - 7
     - 10
     - 198
     - 0
     - 40,095 in 15 rules
     - 967 s
   * - 8
     - 3
     - 201
     - 0
     - 40,490 in 15 rules
     - 1,029 s
   * - 9
     - 2
     - 203
     - 0
     - 41,599 in 14 rules
     - 1,058 s
   * - 10
     - 8
     - 211
     - 0
     - 39,854 in 14 rules
     - 1,055 s
   * - 11
     - 7
     - 218
     - 0
     - 40,983 in 15 rules
     - 1,043 s
   * - 12
     - 4
     - 222
     - 0
     - 41,297 in 15 rules
     - 920 s
   * - 13
     - 4
     - 226
     - 0
     - 41,147 in 16 rules
     - 898 s
   * - 14
     - 4
     - 230
     - 0
     - 40,776 in 14 rules
     - 900 s
   * - 15
     - 2
     - 232
     - 0
     - 41,862 in 15 rules
     - 894 s
   * - 16
     - 3
     - 235
     - 0
     - 40,594 in 15 rules
     - 894 s
   * - 17
     - 1
     - 236
     - 0
     - 41,091 in 14 rules
     - 855 s
   * - 18
     - 2
     - 238
     - 0
     - 43,935 in 14 rules
     - 852 s
   * - 19
     - 2
     - 240
     - 0
     - 42,633 in 14 rules
     - 846 s
   * - 20
     - 3
     - 243
     - 0
     - 43,856 in 15 rules
     - 858 s
   * - 21
     - 2
     - 245
     - 0
     - 38,505 in 14 rules
     - 835 s
   * - 22
     - 1
     - 246
     - 0
     - 43,333 in 15 rules
     - 1,113 s
   * - 23
     - 1
     - 247
     - 0
     - 41,776 in 14 rules
     - 1,157 s
   * - 24
     - 2
     - 249
     - 0
     - 41,237 in 15 rules
     - 1,126 s
   * - 25
     - 1
     - 250
     - 0
     - 42,991 in 15 rules
     - 1,128 s
   * - 26
     - 3
     - 253
     - 0
     - 39,806 in 14 rules
     - 1,123 s
   * - 27
     - 1
     - 254
     - 0
     - 41,147 in 14 rules
     - 816 s
   * - 28
     - 1
     - 255
     - 0
     - 42,978 in 16 rules
     - 797 s
   * - 29
     - 1
     - 256
     - 0
     - 42,690 in 16 rules
     - 774 s
   * - 30
     - 1
     - 257
     - 0
     - 41,576 in 15 rules
     - 750 s
   * - 31
     - 2
     - 259
     - 0
     - 40,977 in 15 rules
     - 726 s
   * - 32
     - 1
     - 260
     - 0
     - 43,626 in 16 rules
     - 766 s
   * - 33
     - 2
     - 262
     - 0
     - 42,312 in 15 rules
     - 848 s
   * - 34
     - 1
     - 263
     - 0
     - 41,707 in 14 rules
     - 848 s
   * - 35
     - 0
     - 263
     - 0
     - 42,244 in 15 rules
     - 863 s
   * - 36
     - 1
     - 264
     - 0
     - 43,045 in 15 rules
     - 885 s
   * - 37
     - 1
     - 265
     - 0
     - 39,522 in 15 rules
     - 830 s
   * - 38
     - 4
     - 269
     - 0
     - 37,319 in 14 rules
     - 852 s
   * - 39
     - 0
     - 269
     - 0
     - 39,822 in 14 rules
     - 864 s
   * - 40
     - 1
     - 270
     - 0
     - 41,520 in 15 rules
     - 889 s
   * - 41
     - 0
     - 270
     - 0
     - 42,962 in 16 rules
     - 874 s
   * - 42
     - 0
     - 270
     - 0
     - 42,732 in 14 rules
     - 869 s
   * - 43
     - 0
     - 270
     - 0
     - 41,932 in 14 rules
     - 869 s
   * - 44
     - 0
     - 270
     - 0
     - 39,948 in 16 rules
     - 837 s
   * - 45
     - 2
     - 272
     - 0
     - 42,009 in 14 rules
     - 818 s
   * - 46
     - 0
     - 272
     - 0
     - 41,985 in 15 rules
     - 830 s
   * - 47
     - 2
     - 274
     - 0
     - 42,990 in 14 rules
     - 849 s
   * - 48
     - 0
     - 274
     - 0
     - 40,697 in 15 rules
     - 842 s
   * - 49
     - 0
     - 274
     - 0
     - 41,519 in 14 rules
     - 870 s
   * - 50
     - 1
     - 275
     - 0
     - 39,976 in 15 rules
     - 845 s
   * - 51
     - 0
     - 275
     - 0
     - 42,703 in 15 rules
     - 789 s
   * - 52
     - 1
     - 276
     - 0
     - 42,225 in 16 rules
     - 775 s
   * - 53
     - 1
     - 277
     - 0
     - 41,008 in 14 rules
     - 805 s
   * - 54
     - 0
     - 277
     - 0
     - 43,007 in 16 rules
     - 824 s
   * - 55
     - 2
     - 279
     - 0
     - 40,719 in 15 rules
     - 800 s
   * - 56
     - 1
     - 280
     - 0
     - 43,282 in 14 rules
     - 814 s
   * - 57
     - 3
     - 283
     - 0
     - 40,638 in 15 rules
     - 778 s
   * - 58
     - 0
     - 283
     - 0
     - 43,600 in 15 rules
     - 816 s
   * - 59
     - 0
     - 283
     - 0
     - 41,826 in 14 rules
     - 890 s
   * - 60
     - 1
     - 284
     - 0
     - 42,042 in 15 rules
     - 875 s
   * - 61
     - 2
     - 286
     - 0
     - 41,006 in 16 rules
     - 899 s
   * - 62
     - 0
     - 286
     - 0
     - 41,208 in 14 rules
     - 863 s
   * - 63
     - 2
     - 288
     - 0
     - 40,820 in 15 rules
     - 872 s
   * - 64
     - 1
     - 289
     - 0
     - 41,610 in 15 rules
     - 812 s
   * - 65
     - 0
     - 289
     - 0
     - 42,120 in 15 rules
     - 824 s
   * - 66
     - 1
     - 290
     - 0
     - 42,472 in 15 rules
     - 796 s
   * - 67
     - 0
     - 290
     - 0
     - 40,290 in 14 rules
     - 785 s
   * - 68
     - 1
     - 291
     - 0
     - 40,808 in 15 rules
     - 790 s
   * - 69
     - 0
     - 291
     - 0
     - 41,516 in 16 rules
     - 806 s
   * - 70
     - 1
     - 292
     - 0
     - 41,471 in 15 rules
     - 788 s
   * - 71
     - 0
     - 292
     - 0
     - 42,736 in 15 rules
     - 799 s
   * - 72
     - 1
     - 293
     - 0
     - 41,774 in 16 rules
     - 793 s
   * - 73
     - 1
     - 294
     - 0
     - 42,719 in 15 rules
     - 801 s
   * - 74
     - 1
     - 295
     - 0
     - 41,184 in 15 rules
     - 803 s
   * - 75
     - 0
     - 295
     - 0
     - 41,622 in 15 rules
     - 788 s
   * - 76
     - 1
     - 296
     - 0
     - 41,975 in 14 rules
     - 798 s
   * - 77
     - 1
     - 297
     - 0
     - 41,701 in 15 rules
     - 807 s
   * - 78
     - 1
     - 298
     - 0
     - 39,908 in 15 rules
     - 787 s
   * - 79
     - 1
     - 299
     - 0
     - 39,648 in 14 rules
     - 856 s
   * - 80
     - 1
     - 300
     - 0
     - 41,808 in 14 rules
     - 856 s
   * - 81
     - 2
     - 302
     - 0
     - 42,095 in 14 rules
     - 828 s
   * - 82
     - 0
     - 302
     - 0
     - 43,886 in 16 rules
     - 863 s
   * - 83
     - 1
     - 303
     - 0
     - 40,953 in 15 rules
     - 852 s
   * - 84
     - 1
     - 304
     - 0
     - 41,033 in 14 rules
     - 840 s
   * - 85
     - 0
     - 304
     - 0
     - 41,874 in 15 rules
     - 830 s
   * - 86
     - 0
     - 304
     - 0
     - 42,580 in 14 rules
     - 841 s
   * - 87
     - 0
     - 304
     - 0
     - 42,596 in 14 rules
     - 866 s
   * - 88
     - 0
     - 304
     - 0
     - 41,511 in 15 rules
     - 850 s
   * - 89
     - 0
     - 304
     - 0
     - 44,419 in 15 rules
     - 853 s
   * - 90
     - 1
     - 305
     - 0
     - 40,945 in 15 rules
     - 837 s
   * - 91
     - 0
     - 305
     - 0
     - 42,731 in 16 rules
     - 812 s
   * - 92
     - 0
     - 305
     - 0
     - 40,152 in 14 rules
     - 789 s
   * - 93
     - 0
     - 305
     - 0
     - 41,221 in 14 rules
     - 834 s
   * - 94
     - 0
     - 305
     - 0
     - 42,447 in 14 rules
     - 817 s
   * - 95
     - 0
     - 305
     - 0
     - 41,031 in 14 rules
     - 804 s
   * - 96
     - 1
     - 306
     - 0
     - 40,543 in 15 rules
     - 794 s
   * - 97
     - 2
     - 308
     - 0
     - 42,865 in 15 rules
     - 795 s
   * - 98
     - 0
     - 308
     - 0
     - 40,554 in 15 rules
     - 805 s
   * - 99
     - 0
     - 308
     - 0
     - 41,922 in 16 rules
     - 797 s
   * - 100
     - 1
     - 309
     - 0
     - 40,590 in 14 rules
     - 777 s
   * - 101
     - 3
     - 312
     - 0
     - 40,177 in 15 rules
     - 769 s
   * - 102
     - 2
     - 314
     - 0
     - 41,761 in 16 rules
     - 744 s
   * - 103
     - 0
     - 314
     - 0
     - 41,117 in 15 rules
     - 766 s
   * - 104
     - 0
     - 314
     - 0
     - 41,393 in 15 rules
     - 785 s
   * - 105
     - 0
     - 314
     - 0
     - 40,673 in 15 rules
     - 770 s
   * - 106
     - 0
     - 314
     - 0
     - 41,843 in 16 rules
     - 782 s
   * - 107
     - 0
     - 314
     - 0
     - 42,372 in 14 rules
     - 805 s
   * - 108
     - 1
     - 315
     - 0
     - 40,234 in 15 rules
     - 771 s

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
     - 187
     - 6,131
   * - 10% to 90% macro
     - 106
     - 99
     - 1,279
   * - 90% or more macro
     - 42
     - 29
     - 42
   * - all
     - 345
     - 315 (91.3%)
     - 7,452

Map of the windows, north at the top (``S`` checked by a draw; never drawn: ``M`` 90%
or more under macros, ``p`` 10% to 90%, ``o`` under 10%):

.. code-block:: text

   14 SSSSpSSSSSSSpSSSSSSSoSo
   13 SMSSSSSSSSSSSMSSpSSSSSS
   12 SMSSMMSSSSSSMMSSpSSSSSS
   11 SSSSSSSSSSSSMSSSSSSSSSS
   10 SSSSSSSSSSSSSSSSSSSSSSS
    9 oooSSSSSSSSSSSSSSSSSSSS
    8 oSSSSSSSSSSSSSSSSSSSSSS
    7 SSSSSSSSSSSSSSSSSSSSSSS
    6 SoSSSSSSSSSSSSSSSSSSSSS
    5 ooSSSSSSSSSSSSSSSSSSSSS
    4 SSSSSSSSSSSSSSSSSSSSSSS
    3 SMSSSSSSSSSSSSSSSSSSSSS
    2 SSSSSSSSSSSSSSSSpSSSSSS
    1 SSSSSMSSMMSSMSSSSSSSSSS
    0 pSSSSSSSSpSSSSSSSoSSSSS

Windows that no draw checked
----------------------------

.. list-table:: DRC windows of the 1.2 layout that no draw of sign-off checked (column from the west, row from the south)
   :header-rows: 1
   :widths: 25 75

   * - Share under macros
     - Windows
   * - 90% or more (13)
     - (5, 1), (8, 1), (9, 1), (12, 1), (1, 3), (12, 11), (1, 12), (4, 12), (5, 12), (12, 12), (13, 12), (1, 13), (13, 13)
   * - 10% to 90% (7)
     - (0, 0), (9, 0), (16, 2), (16, 12), (16, 13), (4, 14), (12, 14)
   * - under 10% (10)
     - (17, 0), (0, 5), (1, 5), (1, 6), (0, 8), (0, 9), (1, 9), (2, 9), (20, 14), (22, 14)

``python3 flow/drc_drawn.py --draws runs/drc_draws_1.2.txt`` lists the same windows from
the record.
