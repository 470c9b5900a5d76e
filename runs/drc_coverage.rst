DRC on the windows of the L
===========================

The sign-off command's drc check runs the kit's deck on windows of an even grid over the die's bounding box,
17 columns of 9.62 um by 18 rows of 9.45 um, 306 in all, of which 258 cover part of the L. A draw checks 62 of
them, the default one in every sign-off run and another for each ``--seed``. Release 1.0 had three passing
draws on its final GDS, which covered 133 of the 258 windows. This pass runs further draws on the release 1.1
GDS until the windows of the L are covered, or as far as the session allowed.

Every draw counted here ran on the GDS of the release 1.1 layout, whose SHA-256 begins ``e8d40ca3``: the working
build, the clean clone of the record run and the clean clone of the release run streamed the same file byte for
byte. Each is a complete ``signoff run signoff/cli_rsrp.toml -j 4 --only drc --seed N`` with its own ``--out``,
the command that ``make drc-draws`` repeats for each seed of its list. The record run's own check stands for
the default draw.

Choosing the seeds
------------------

The draw does not favour every window alike. Over the first 20 seeds some dense windows of the lane array came
up 13 or 14 times and others not at all, and the windows that lie mostly over an SRAM came up least. To spend
whole draws only where they add windows, we started the drc check for about 150 seeds in scratch folders,
read the window clips that it writes in its first 90 seconds, stopped it and deleted the folder. Those stopped
runs count for nothing; they only told which windows each seed draws. The seeds of ``make drc-draws`` are a
greedy cover of those draws, each one taken for the windows that it adds.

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

Every draw passed: no marker outside the rule classes that stock blocks break too (13 to 16 classes a draw,
about 30,000 markers, which the command notes and does not judge).

Coverage
--------

``scripts/drc_windows.py --jobs 14 --require-all`` on the default draw of the release run and the 40 seeded
draws (the count that ``make drc-draws`` makes):

.. code-block:: text

   windows drawn together: 254 of the L's 258 (98%), 306 in the bounding box; 3 clips unplaced
   windows of the L not drawn or unplaced: 4: [(8, 11), (8, 12), (14, 7), (14, 9)]
   FAIL: 4 windows of the L are not covered

Windows are counted in columns and rows from the die's origin. The four left lie over two SRAMs: (8, 11) and
(8, 12) over the fourth SRAM of set 0 (x 76.7 to 85.0 um, y 95.0 to 137.0 um), and (14, 7) and (14, 9) over the
third SRAM of set 1 (x 133.8 to 142.1 um, y 49.7 to 91.7 um). None of about 150 probed draws placed them. The
SRAMs are empty cells in the GDS, so such a window holds only the routing above the macro and the cells at its
edges. The three unplaced clips each hold one cell and nothing else; two of them lie as near to (14, 9) as to
(15, 9), so one of them may be (14, 9), but they are not counted.

Release 1.0's three draws covered 133 of the 258 windows on its own GDS; those draws do not count for this one.

Not done: the windows listed above were not covered by a passing draw on this GDS, and so were not checked. A
draw that held one of them was not found among the probed seeds, or was found too late to run in this session.
