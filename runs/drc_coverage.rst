DRC on the windows of the L
===========================

The sign-off command's drc check runs the kit's deck on windows of an even grid over the die's bounding box,
17 columns of 9.62 um by 18 rows of 9.45 um, 306 in all, of which 258 cover part of the L. A draw checks 62 of
them, the default one in every sign-off run and another for each ``--seed``. Release 1.0 had three passing
draws on its final GDS, which covered 133 of the 258 windows. This pass runs further draws on the release 1.1
GDS until the windows of the L are covered. It was made in two rounds: the first covered 254 windows with 40
seeds and the default draw, the second added four seeds for the four windows over SRAMs that were left.

Every draw counted here ran on the GDS of the release 1.1 layout, whose SHA-256 begins ``e8d40ca3``: the working
build, the clean clone of the record run and the clean clone of the release run streamed the same file byte for
byte. Each is a complete ``signoff run signoff/cli_rsrp.toml -j N --only drc --seed S`` with its own ``--out``,
the command that ``make drc-draws`` repeats for each seed of its list: the first round's draws on 4 cores in
scratch folders, the second round's four on 3 cores through the Makefile's own rule in the working build. The
record run's own check stands for the default draw, which the 44 seeded draws no longer need.

Release 1.2
-----------

The draw favours windows with more layout, so its choice of windows moves a little with the layout. On the
release 1.2 GDS (SHA-256 ``7602b72c...``, the same file from the working build and the clean clones of the record
and release runs) the same seeds drew slightly different windows: seed 4 drew two windows that it had not drawn
on the release 1.1 GDS and lost three. Draws on the release 1.1 GDS do not count here.

We probed all 44 seeds of the release 1.1 list and 42 new ones (2000 to 2041) on the new GDS in the same way as
before, one core each. The 44 old seeds placed 256 of the 258 windows; (4, 13) came only in new seeds 2027 and
2030, and (6, 11) only in 2011. The first 21 seeds of the old list had been drawn by then, and a greedy cover of
the 86 probed draws gave the rest: 14 more old seeds and six new ones (2004, 2011, 2014, 2024, 2027, 2037). Nine
old seeds add nothing on the new GDS and were dropped from ``make drc-draws``.

All 41 draws passed on the release 1.2 GDS, each ``signoff run signoff/cli_rsrp.toml -j 3 --only drc --seed S``
through the Makefile's own rule in the working build, five side by side (869 to 1,214 s each). Then
``make drc-draws`` ran end to end: every draw was up to date, the one-draw check failed as it must (``FAIL: 197
windows of the L are not covered`` for seed 4 alone), and the count passed:

.. code-block:: text

   windows drawn together: 258 of the L's 258 (100%), 306 in the bounding box; 4 clips unplaced
   windows of the L not drawn or unplaced: 0

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict, time on 3 cores
     - Stock markers (not judged)
     - Windows of the L placed
     - New
     - Covered so far
   * - 2
     - PASS, 928 s
     - 30,604
     - 62
     - 62
     - 62
   * - 4
     - PASS, 881 s
     - 29,462
     - 61
     - 46
     - 108
   * - 5
     - PASS, 1192 s
     - 30,853
     - 62
     - 29
     - 137
   * - 6
     - PASS, 1214 s
     - 30,428
     - 62
     - 15
     - 152
   * - 7
     - PASS, 870 s
     - 29,702
     - 62
     - 15
     - 167
   * - 10
     - PASS, 869 s
     - 30,655
     - 62
     - 14
     - 181
   * - 15
     - PASS, 959 s
     - 32,581
     - 62
     - 9
     - 190
   * - 18
     - PASS, 932 s
     - 29,695
     - 62
     - 5
     - 195
   * - 21
     - PASS, 991 s
     - 30,801
     - 61
     - 8
     - 203
   * - 23
     - PASS, 1034 s
     - 31,091
     - 62
     - 5
     - 208
   * - 24
     - PASS, 870 s
     - 31,475
     - 61
     - 2
     - 210
   * - 32
     - PASS, 884 s
     - 31,077
     - 62
     - 5
     - 215
   * - 36
     - PASS, 920 s
     - 30,729
     - 62
     - 4
     - 219
   * - 37
     - PASS, 983 s
     - 31,330
     - 62
     - 3
     - 222
   * - 39
     - PASS, 958 s
     - 31,409
     - 62
     - 3
     - 225
   * - 42
     - PASS, 949 s
     - 30,197
     - 62
     - 3
     - 228
   * - 43
     - PASS, 934 s
     - 29,714
     - 62
     - 2
     - 230
   * - 44
     - PASS, 919 s
     - 30,622
     - 62
     - 1
     - 231
   * - 45
     - PASS, 890 s
     - 29,368
     - 62
     - 2
     - 233
   * - 48
     - PASS, 902 s
     - 29,286
     - 62
     - 3
     - 236
   * - 51
     - PASS, 967 s
     - 31,300
     - 62
     - 1
     - 237
   * - 52
     - PASS, 1022 s
     - 30,465
     - 62
     - 1
     - 238
   * - 78
     - PASS, 1020 s
     - 31,911
     - 62
     - 1
     - 239
   * - 81
     - PASS, 970 s
     - 29,759
     - 62
     - 1
     - 240
   * - 88
     - PASS, 1022 s
     - 31,830
     - 61
     - 1
     - 241
   * - 89
     - PASS, 1040 s
     - 31,303
     - 62
     - 1
     - 242
   * - 90
     - PASS, 1064 s
     - 30,793
     - 62
     - 1
     - 243
   * - 103
     - PASS, 1055 s
     - 31,075
     - 62
     - 1
     - 244
   * - 104
     - PASS, 1057 s
     - 29,931
     - 62
     - 1
     - 245
   * - 181
     - PASS, 1066 s
     - 30,625
     - 62
     - 1
     - 246
   * - 187
     - PASS, 1047 s
     - 29,197
     - 62
     - 2
     - 248
   * - 201
     - PASS, 1101 s
     - 30,701
     - 62
     - 1
     - 249
   * - 1011
     - PASS, 1005 s
     - 29,691
     - 62
     - 1
     - 250
   * - 1019
     - PASS, 986 s
     - 29,886
     - 62
     - 1
     - 251
   * - 1111
     - PASS, 1028 s
     - 30,035
     - 62
     - 1
     - 252
   * - 2004
     - PASS, 1034 s
     - 30,544
     - 62
     - 1
     - 253
   * - 2011
     - PASS, 975 s
     - 29,531
     - 62
     - 1
     - 254
   * - 2014
     - PASS, 990 s
     - 31,687
     - 62
     - 1
     - 255
   * - 2024
     - PASS, 1012 s
     - 31,094
     - 62
     - 1
     - 256
   * - 2027
     - PASS, 989 s
     - 29,650
     - 62
     - 1
     - 257
   * - 2037
     - PASS, 1044 s
     - 32,827
     - 62
     - 1
     - 258

Release 1.3
-----------

Release 1.3 changes M2 to M7 and V1 to V6, so its GDS (SHA-256 ``617bb417...``, the same file from the working
build and the clean clones of the record and release runs) needs draws of its own, and draws on the release 1.2
GDS do not count. ``make eco-drc-draws`` runs the 41 seeds of ``make drc-draws`` on it through the same rule, with
the changed layout's configuration, into ``build/eco/drc``.

All draws ran in the working build, whose GDS is that file (its SHA-256 was read again before the last 22
draws started). The first 19 (seeds 2, 4, 5, 6, 7, 10, 15, 18, 21, 23, 1011, 1019, 1111, 2004, 2011, 2014,
2024, 2027 and 2037) ran two at a time on 3 cores each, beside and after the record and release runs of release
1.3; the other 22 ran when ``make -j4 eco-drc-draws DRC_CORES=3`` was started at commit 5ab61c0, which found
the first 19 passed and up to date, ran the rest four at a time on 3 cores each, then made the count. Every draw
passed, each with no marker outside the rule classes that stock blocks break too (13 to 16 classes a draw,
29,201 to 32,823 markers, which the command notes and does not judge). Times are as the draws ran, 852 to
1,725 s.

The draw follows the layout a little, but the change moved it only once: compared window by window with the
count of release 1.2's draws, 40 of the 41 seeds place the same windows on the 1.3 GDS, and seed 32 places
(1, 0) where on release 1.2 it placed (0, 11), which other seeds cover. The table gives the windows of the L
that each draw placed, in the order of the seed list:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict, time on 3 cores
     - Stock markers (not judged)
     - Windows of the L placed
     - New
     - Covered so far
   * - 2
     - PASS, 1358 s
     - 30,609
     - 62
     - 62
     - 62
   * - 4
     - PASS, 1024 s
     - 29,471
     - 61
     - 46
     - 108
   * - 5
     - PASS, 1082 s
     - 30,854
     - 62
     - 29
     - 137
   * - 6
     - PASS, 1376 s
     - 30,426
     - 62
     - 15
     - 152
   * - 7
     - PASS, 1380 s
     - 29,702
     - 62
     - 15
     - 167
   * - 10
     - PASS, 1356 s
     - 30,656
     - 62
     - 14
     - 181
   * - 15
     - PASS, 1504 s
     - 32,581
     - 62
     - 9
     - 190
   * - 18
     - PASS, 1488 s
     - 29,694
     - 62
     - 5
     - 195
   * - 21
     - PASS, 1114 s
     - 30,805
     - 61
     - 8
     - 203
   * - 23
     - PASS, 1148 s
     - 31,096
     - 62
     - 5
     - 208
   * - 24
     - PASS, 853 s
     - 31,476
     - 61
     - 2
     - 210
   * - 32
     - PASS, 872 s
     - 30,983
     - 62
     - 5
     - 215
   * - 36
     - PASS, 852 s
     - 30,730
     - 62
     - 4
     - 219
   * - 37
     - PASS, 913 s
     - 31,326
     - 62
     - 3
     - 222
   * - 39
     - PASS, 954 s
     - 31,412
     - 62
     - 3
     - 225
   * - 42
     - PASS, 958 s
     - 30,202
     - 62
     - 3
     - 228
   * - 43
     - PASS, 957 s
     - 29,714
     - 62
     - 2
     - 230
   * - 44
     - PASS, 964 s
     - 30,628
     - 62
     - 1
     - 231
   * - 45
     - PASS, 929 s
     - 29,367
     - 62
     - 2
     - 233
   * - 48
     - PASS, 907 s
     - 29,289
     - 62
     - 3
     - 236
   * - 51
     - PASS, 942 s
     - 31,298
     - 62
     - 1
     - 237
   * - 52
     - PASS, 948 s
     - 30,468
     - 62
     - 1
     - 238
   * - 78
     - PASS, 954 s
     - 31,914
     - 62
     - 1
     - 239
   * - 81
     - PASS, 932 s
     - 29,752
     - 62
     - 1
     - 240
   * - 88
     - PASS, 984 s
     - 31,828
     - 61
     - 1
     - 241
   * - 89
     - PASS, 1002 s
     - 31,308
     - 62
     - 1
     - 242
   * - 90
     - PASS, 1030 s
     - 30,795
     - 62
     - 1
     - 243
   * - 103
     - PASS, 1014 s
     - 31,071
     - 62
     - 1
     - 244
   * - 104
     - PASS, 1021 s
     - 29,937
     - 62
     - 1
     - 245
   * - 181
     - PASS, 1005 s
     - 30,626
     - 62
     - 1
     - 246
   * - 187
     - PASS, 906 s
     - 29,201
     - 62
     - 2
     - 248
   * - 201
     - PASS, 951 s
     - 30,705
     - 62
     - 1
     - 249
   * - 1011
     - PASS, 1156 s
     - 29,695
     - 62
     - 1
     - 250
   * - 1019
     - PASS, 1366 s
     - 29,882
     - 62
     - 1
     - 251
   * - 1111
     - PASS, 1725 s
     - 30,035
     - 62
     - 1
     - 252
   * - 2004
     - PASS, 1261 s
     - 30,545
     - 62
     - 1
     - 253
   * - 2011
     - PASS, 1456 s
     - 29,533
     - 62
     - 1
     - 254
   * - 2014
     - PASS, 1233 s
     - 31,687
     - 62
     - 1
     - 255
   * - 2024
     - PASS, 1146 s
     - 31,095
     - 62
     - 1
     - 256
   * - 2027
     - PASS, 999 s
     - 29,650
     - 62
     - 1
     - 257
   * - 2037
     - PASS, 1435 s
     - 32,823
     - 62
     - 1
     - 258

The count that ``make eco-drc-draws`` makes at its end, ``scripts/drc_windows.py --jobs 3 --require-all`` on
the 41 seeded draws (the default draws of the sign-off runs are not in it), exited 0:

.. code-block:: text

   build/eco/drc/seed4/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, at (12, 9) with another clip)
   build/eco/drc/seed21/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, as near to (14, 9) as to (15, 9))
   build/eco/drc/seed24/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, at (15, 9) with another clip)
   build/eco/drc/seed88/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, as near to (14, 9) as to (15, 9))
   windows drawn together: 258 of the L's 258 (100%), 306 in the bounding box; 4 clips unplaced
   windows of the L not drawn or unplaced: 0

Before it, the same count on seed 4 alone failed, as the target requires:

.. code-block:: text

   FAIL: 197 windows of the L are not covered

So every window of the L has passed the deck in at least one draw on the release 1.3 GDS, and ``make
eco-drc-draws`` ran end to end. The four unplaced clips each hold one cell and nothing else, and count for no
window.


Release 1.4
-----------

Release 1.4 is a new layout, so every mask differs and its GDS (SHA-256 ``60c0b57f...``, the same file from the
working build and the clean clones of the record and release runs) needs draws of its own. All draws ran in the
working build at that GDS, through the rule of ``make drc-draws``: the 41 seeds of releases 1.2 and 1.3 first,
four to five at a time on 3 cores each, beside the record and release runs and the continuous integration run.
Seeds 52, 78 and 81 ran twice, since one make had read the folder before another wrote their results; the
second runs stand. Every draw passed, each with no marker outside the rule classes that stock blocks break too
(13 to 16 classes a draw, 28,196 to 31,646 markers, which the command notes and does not judge). Times are as the
draws ran, 552 to 983 s.

On the new layout the 41 seeds covered 255 of the 258 windows of the L and left (1, 16), (10, 8) and (13, 5). A
draw writes its 62 clips about a minute after it starts, so 48 further seeds (3001 to 3048) were started in a
scratch folder on one core each, stopped once their clips were written, and counted with
``scripts/drc_windows.py``. Seed 3003 places (13, 5), seeds 3017 and 3024 place (1, 16), and seeds 3040, 3045
and 3046 place (10, 8). The lowest of each, 3003, 3017 and 3040, joined the list and ran in full on 4 cores.
The probes ran no deck and count for nothing.

The table gives the windows of the L that each draw placed, in the order of the seed list:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict, time
     - Stock markers (not judged)
     - Windows of the L placed
     - New
     - Covered so far
   * - 2
     - PASS, 772 s
     - 29,552
     - 62
     - 62
     - 62
   * - 4
     - PASS, 746 s
     - 29,137
     - 62
     - 44
     - 106
   * - 5
     - PASS, 663 s
     - 29,805
     - 62
     - 30
     - 136
   * - 6
     - PASS, 676 s
     - 30,327
     - 62
     - 16
     - 152
   * - 7
     - PASS, 641 s
     - 29,066
     - 62
     - 14
     - 166
   * - 10
     - PASS, 620 s
     - 29,936
     - 62
     - 13
     - 179
   * - 15
     - PASS, 966 s
     - 31,646
     - 62
     - 10
     - 189
   * - 18
     - PASS, 983 s
     - 30,106
     - 62
     - 4
     - 193
   * - 21
     - PASS, 779 s
     - 29,153
     - 61
     - 5
     - 198
   * - 23
     - PASS, 793 s
     - 30,086
     - 62
     - 7
     - 205
   * - 24
     - PASS, 781 s
     - 31,278
     - 61
     - 2
     - 207
   * - 32
     - PASS, 695 s
     - 29,944
     - 62
     - 6
     - 213
   * - 36
     - PASS, 681 s
     - 29,736
     - 62
     - 4
     - 217
   * - 37
     - PASS, 727 s
     - 30,037
     - 62
     - 3
     - 220
   * - 39
     - PASS, 729 s
     - 31,307
     - 62
     - 2
     - 222
   * - 42
     - PASS, 670 s
     - 29,896
     - 62
     - 3
     - 225
   * - 43
     - PASS, 664 s
     - 29,260
     - 62
     - 2
     - 227
   * - 44
     - PASS, 721 s
     - 30,438
     - 62
     - 1
     - 228
   * - 45
     - PASS, 700 s
     - 29,381
     - 62
     - 0
     - 228
   * - 48
     - PASS, 843 s
     - 29,051
     - 62
     - 3
     - 231
   * - 51
     - PASS, 870 s
     - 30,332
     - 62
     - 3
     - 234
   * - 52
     - PASS, 740 s
     - 30,217
     - 62
     - 1
     - 235
   * - 78
     - PASS, 703 s
     - 30,589
     - 62
     - 1
     - 236
   * - 81
     - PASS, 825 s
     - 29,145
     - 62
     - 1
     - 237
   * - 88
     - PASS, 849 s
     - 31,118
     - 61
     - 1
     - 238
   * - 89
     - PASS, 724 s
     - 30,061
     - 62
     - 1
     - 239
   * - 90
     - PASS, 705 s
     - 29,969
     - 62
     - 1
     - 240
   * - 103
     - PASS, 651 s
     - 30,200
     - 62
     - 1
     - 241
   * - 104
     - PASS, 658 s
     - 30,482
     - 62
     - 1
     - 242
   * - 181
     - PASS, 703 s
     - 30,109
     - 62
     - 1
     - 243
   * - 187
     - PASS, 730 s
     - 29,671
     - 62
     - 2
     - 245
   * - 201
     - PASS, 693 s
     - 29,349
     - 62
     - 2
     - 247
   * - 1011
     - PASS, 680 s
     - 28,196
     - 62
     - 1
     - 248
   * - 1019
     - PASS, 784 s
     - 30,209
     - 62
     - 1
     - 249
   * - 1111
     - PASS, 774 s
     - 28,685
     - 61
     - 2
     - 251
   * - 2004
     - PASS, 814 s
     - 29,981
     - 62
     - 1
     - 252
   * - 2011
     - PASS, 811 s
     - 29,789
     - 62
     - 0
     - 252
   * - 2014
     - PASS, 928 s
     - 30,218
     - 62
     - 1
     - 253
   * - 2024
     - PASS, 927 s
     - 28,995
     - 62
     - 1
     - 254
   * - 2027
     - PASS, 664 s
     - 29,173
     - 62
     - 1
     - 255
   * - 2037
     - PASS, 709 s
     - 31,275
     - 62
     - 0
     - 255
   * - 3003
     - PASS, 563 s
     - 30,807
     - 62
     - 1
     - 256
   * - 3017
     - PASS, 552 s
     - 29,944
     - 62
     - 1
     - 257
   * - 3040
     - PASS, 559 s
     - 30,280
     - 62
     - 1
     - 258

``make drc-draws DRC_CORES=5`` then ran end to end in the working build at commit faf1fa6 with the Makefile's
list of 44 seeds. It found every draw passed and up to date, and the count on all 44 (4 minutes 30 seconds)
exited 0:

.. code-block:: text

   build/drc/seed21/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, as near to (14, 9) as to (15, 9))
   build/drc/seed24/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, at (15, 9) with another clip)
   build/drc/seed88/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, as near to (14, 9) as to (15, 9))
   build/drc/seed1111/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, at (15, 9) with another clip)
   windows drawn together: 258 of the L's 258 (100%), 306 in the bounding box; 4 clips unplaced
   windows of the L not drawn or unplaced: 0

Before it, the same count on seed 4 alone failed, as the target requires:

.. code-block:: text

   FAIL: 196 windows of the L are not covered

So every window of the L has passed the deck in at least one draw on the release 1.4 GDS. The four unplaced
clips each hold one cell and nothing else, and count for no window.


Release 1.1
-----------

The sections below are the record of release 1.1's draws.

Choosing the seeds
------------------

The draw does not favour every window alike. Over the first 20 seeds some dense windows of the lane array came
up 13 or 14 times and others not at all, and the windows that lie mostly over an SRAM came up least. To spend
whole draws only where they add windows, we started the drc check for about 150 seeds in scratch folders,
read the window clips that it writes in its first 90 seconds, stopped it and deleted the folder. Those stopped
runs count for nothing; they only told which windows each seed draws. The seeds of ``make drc-draws`` are a
greedy cover of those draws, each one taken for the windows that it adds.

The first round left four windows, (8, 11), (8, 12), (14, 7) and (14, 9), which none of its probes placed. The
second round probed 178 further seeds between 1000 and 1447 in the same way, one core each, and found each of
the four in two to five of them: (8, 12) in seeds 1011, 1059 and 1086; (14, 9) in 1015, 1026, 1047, 1411 and
1418; (14, 7) in 1019, 1041, 1048, 1057 and 1068; (8, 11) in 1111 and 1429. No probed seed held two of them,
so four draws were needed; the lowest seed for each was taken.

Placing a clip on the grid
--------------------------

``scripts/drc_windows.py`` names the window of each clip. A clip carries the die's boundary, the supply straps
across the die, the cells and wires within about 0.6 um of the window and, at times, one stray cell from
elsewhere. The release 1.0 version took the median of all shape centres, which put a clip over an SRAM, where
the window holds few shapes of its own, on a neighbouring window, and in one draw two clips fell on one place.
The script now takes the grid place that the most short shapes (2 um or less) lie within 0.7 um of, and leaves
a clip unplaced where two places tie, where more than 64 short shapes lie away from the place, or where another
clip of the draw already holds it. An unplaced clip counts for no window. With ``--require-all`` it fails while
a window of the L is uncovered, and one draw alone fails it:

.. code-block:: text

   FAIL: 196 windows of the L are not covered

Draws
-----

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict, time on 4 cores
     - Stock markers (not judged)
     - Windows of the L placed
     - New
     - Covered so far
   * - default (release run)
     - PASS, in the release run
     - 31,656
     - 62
     - 62
     - 62
   * - 2
     - PASS, 664 s
     - 30,502
     - 62
     - 39
     - 101
   * - 4
     - PASS, 561 s
     - 30,459
     - 62
     - 27
     - 128
   * - 5
     - PASS, 539 s
     - 30,786
     - 62
     - 25
     - 153
   * - 6
     - PASS, 812 s
     - 31,351
     - 62
     - 8
     - 161
   * - 7
     - PASS, 662 s
     - 30,039
     - 62
     - 11
     - 172
   * - 10
     - PASS, 855 s
     - 30,518
     - 62
     - 12
     - 184
   * - 15
     - PASS, 769 s
     - 32,692
     - 62
     - 8
     - 192
   * - 18
     - PASS, 646 s
     - 29,932
     - 62
     - 2
     - 194
   * - 21
     - PASS, 608 s
     - 30,943
     - 61
     - 7
     - 201
   * - 23
     - PASS, 617 s
     - 31,071
     - 62
     - 5
     - 206
   * - 24
     - PASS, 578 s
     - 31,403
     - 61
     - 2
     - 208
   * - 32
     - PASS, 679 s
     - 31,215
     - 62
     - 5
     - 213
   * - 36
     - PASS, 749 s
     - 30,892
     - 62
     - 4
     - 217
   * - 37
     - PASS, 1089 s
     - 31,134
     - 62
     - 3
     - 220
   * - 39
     - PASS, 633 s
     - 31,318
     - 62
     - 3
     - 223
   * - 42
     - PASS, 1001 s
     - 30,077
     - 62
     - 3
     - 226
   * - 43
     - PASS, 611 s
     - 29,755
     - 62
     - 3
     - 229
   * - 44
     - PASS, 648 s
     - 30,379
     - 62
     - 1
     - 230
   * - 45
     - PASS, 650 s
     - 29,715
     - 62
     - 1
     - 231
   * - 48
     - PASS, 596 s
     - 29,408
     - 62
     - 4
     - 235
   * - 51
     - PASS, 1773 s
     - 31,588
     - 62
     - 1
     - 236
   * - 52
     - PASS, 898 s
     - 30,666
     - 62
     - 1
     - 237
   * - 56
     - PASS, 617 s
     - 31,079
     - 62
     - 0
     - 237
   * - 59
     - PASS, 1220 s
     - 30,541
     - 62
     - 1
     - 238
   * - 78
     - PASS, 956 s
     - 32,097
     - 62
     - 1
     - 239
   * - 80
     - PASS, 772 s
     - 29,506
     - 62
     - 1
     - 240
   * - 81
     - PASS, 1165 s
     - 29,755
     - 62
     - 1
     - 241
   * - 84
     - PASS, 1035 s
     - 30,112
     - 62
     - 1
     - 242
   * - 88
     - PASS, 842 s
     - 32,044
     - 61
     - 1
     - 243
   * - 89
     - PASS, 1278 s
     - 31,378
     - 62
     - 1
     - 244
   * - 90
     - PASS, 1247 s
     - 30,924
     - 62
     - 1
     - 245
   * - 103
     - PASS, 1072 s
     - 30,890
     - 62
     - 1
     - 246
   * - 104
     - PASS, 754 s
     - 30,643
     - 62
     - 1
     - 247
   * - 137
     - PASS, 688 s
     - 31,209
     - 62
     - 1
     - 248
   * - 145
     - PASS, 877 s
     - 31,163
     - 62
     - 1
     - 249
   * - 178
     - PASS, 667 s
     - 30,627
     - 62
     - 1
     - 250
   * - 181
     - PASS, 628 s
     - 30,599
     - 62
     - 1
     - 251
   * - 187
     - PASS, 834 s
     - 29,766
     - 62
     - 1
     - 252
   * - 188
     - PASS, 620 s
     - 29,559
     - 62
     - 1
     - 253
   * - 201
     - PASS, 637 s
     - 30,543
     - 62
     - 1
     - 254
   * - 1011
     - PASS, 846 s on 3 cores
     - 28,773
     - 62
     - 1: (8, 12)
     - 255
   * - 1015
     - PASS, 876 s on 3 cores
     - 32,194
     - 62
     - 1: (14, 9)
     - 256
   * - 1019
     - PASS, 880 s on 3 cores
     - 30,240
     - 62
     - 1: (14, 7)
     - 257
   * - 1111
     - PASS, 852 s on 3 cores
     - 29,694
     - 62
     - 1: (8, 11)
     - 258

Every draw passed: no marker outside the rule classes that stock blocks break too (13 to 16 classes a draw,
about 30,000 markers, which the command notes and does not judge).

Coverage
--------

``scripts/drc_windows.py --jobs 3 --require-all`` on the 44 seeded draws alone, the 40 of the first round and
the four of the second (the count that ``make drc-draws`` makes; the default draw is not needed):

.. code-block:: text

   /var/cache/.../drc/seed21/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, as near to (14, 9) as to (15, 9))
   /var/cache/.../drc/seed24/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, at (15, 9) with another clip)
   /var/cache/.../drc/seed88/drc: 62 windows, 1 unplaced: window61.gds (32 short shapes, as near to (14, 9) as to (15, 9))
   windows drawn together: 258 of the L's 258 (100%), 306 in the bounding box; 3 clips unplaced
   windows of the L not drawn or unplaced: 0

It exits 0. The same count with the release run's default draw added also gives 258 of 258. One draw alone
(seed 4) fails it, as ``make drc-draws`` requires:

.. code-block:: text

   FAIL: 196 windows of the L are not covered

Windows are counted in columns and rows from the die's origin. The four windows of the second round lie over two
SRAMs: (8, 11) and (8, 12) over the fourth SRAM of set 0 (x 76.7 to 85.0 um, y 95.0 to 137.0 um), and (14, 7) and
(14, 9) over the third SRAM of set 1 (x 133.8 to 142.1 um, y 49.7 to 91.7 um). The SRAMs are empty cells in the
GDS, so such a window holds only the routing above the macro and the cells at its edges, and the draw favours
them least. The three unplaced clips each hold one cell and nothing else, and count for no window.

``make drc-draws`` end to end
-----------------------------

The whole target was then run in the working build, whose GDS is the same file (``e8d40ca3``): all 44 draws
again through the Makefile's rule, four at a time on 3 cores each, and then the count. Every draw passed in 744
to 976 s, each with the same number of stock markers as its first-round draw, and the count gave the lines
above and exited 0, after the one-draw check had failed as required. The first draw of seed 201 in this run
also passed, but a second make started on the same target was refused by the command and overwrote its log,
so that draw was run once more (744 s, PASS).

.. code-block:: text

   FAIL: 196 windows of the L are not covered
   windows drawn together: 258 of the L's 258 (100%), 306 in the bounding box; 3 clips unplaced
   windows of the L not drawn or unplaced: 0

Every window of the L has now passed the deck in at least one draw on this GDS. The deck itself is the flow's,
and judges the rules that stock blocks keep; the classes that stock blocks break are noted and not judged, as in
every sign-off run. Release 1.0's three draws covered 133 of the 258 windows on its own GDS; those draws do not
count for this one.
