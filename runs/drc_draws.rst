DRC on more of the die
======================

Sign-off's DRC deck runs on a sample of each level's windows of about 10 µm:
52 of the tile's 256 and 627 of the cluster's 3,132, drawn by the run's seed
and weighted towards the windows that hold the most signal wire. Two more
draws of each level's final layout were made with ``signoff run --only drc
--seed N``, seeds 2 and 3, side by side at a pinned core count (two cores a
tile draw, four a cluster draw). The layouts are those that ``make
tile-final`` and ``make cluster-final`` rebuilt from commit 40a6b18 (the RTL,
constraints and flow of runs T6 and C22); their final DEFs are byte-identical
to those of the release run's rebuild. The reference draw, seed 0, is that
of the whole sign-off runs of the same layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Seed
     - Windows
     - Also in seed 0
     - Judged markers
     - Stock-rule markers, rules
     - Verdict
     - Time
   * - Tile
     - ``tile``
     - 0
     - 52
     - 52
     - 0
     - 23,305 in 10
     - PASS
     - 932 s, 4 cores
   * - Tile
     - ``tile.drc-seed2``
     - 2
     - 52
     - 19
     - 0
     - 23,991 in 11
     - PASS
     - 879 s, 2 cores
   * - Tile
     - ``tile.drc-seed3``
     - 3
     - 52
     - 22
     - 0
     - 22,822 in 11
     - PASS
     - 841 s, 2 cores
   * - Cluster
     - ``cluster``
     - 0
     - 627
     - 582 placed
     - 0
     - 687,998 in 17
     - PASS
     - 1,741 s, 10 cores
   * - Cluster
     - ``cluster.drc-seed2``
     - 2
     - 627
     - 240 of 578 placed
     - 0
     - 689,696 in 17
     - PASS
     - 3,504 s, 4 cores
   * - Cluster
     - ``cluster.drc-seed3``
     - 3
     - 627
     - 235 of 590 placed
     - 0
     - 698,047 in 17
     - PASS
     - 3,534 s, 4 cores

No draw found a marker in a judged rule, so nothing in the flow was changed
and neither level was signed off again. The three tile draws cover 104
distinct windows of 256 (41%). The three cluster draws cover at least 1,195
distinct windows of 3,132 (38%), counting only the windows that could be
placed.

The stock-rule markers are those that the sign-off command leaves unjudged
because stock blocks break the same rules. At both levels most of them are
via enclosure rules (``V7.M8.AUX.2``, ``V2.M3.AUX.2``, ``V4.M5.AUX.2``,
``V6.M7.AUX.2``, ``V5.M6.AUX.2`` at the cluster, 86% of its markers in seed
0), followed by ``M1.S.2`` and ``LIG.S.4-5``. The extra tile draws found
markers of one rule more than seed 0 (``V0.S.1`` in seed 2 and
``LIG.LISD.S.7`` and ``V0.S.1`` in seed 3), both in the stock list.

Windows checked
---------------

The command writes each window as a layout of every shape that touches the
window and its 0.6 µm margin, and does not list the windows. The list below
was read back from those layouts by ``flow/check/drc_windows.py``: a window is
the grid square whose zone holds every via of its layout and leaves the
fewest other shapes untouched. Squares are given as column,row from the
south-west corner of the level's bounding box, on a grid of 16 × 16 squares
of 9.963 × 9.990 µm at the tile and 54 × 58 squares of 9.848 × 9.850 µm at the
cluster. At the cluster, 43, 45 and 33 windows of the three draws hold no via
and are not placed, and 2, 4 and 4 fall between the squares of columns 35
and 36, along the notch's west inner edge. Those are listed apart.

The script was run as::

   $PYTHON_EXE flow/check/drc_windows.py --gds build/tile/final/tct_tile.gds \
     build/signoff/tile build/signoff/tile.drc-seed2 build/signoff/tile.drc-seed3

and the same for the cluster (35 minutes on a loaded machine).

.. code-block:: text

   outline (0,0;159.408,159.84), 16 x 16 = 256 squares
   tile: 52 windows, 52 placed, 52 of them also in tile; 0 between squares
     1,3 2,3 2,5 2,12 3,0 3,6 3,7 3,9 3,10 3,12 3,13 3,15 4,2 4,3 4,5 4,6 4,7 5,2 5,3 5,4 5,5 5,6 5,7 6,3 6,5 7,2 7,6 7,7 8,3 8,7 8,10 8,11 9,2 9,3 9,4 9,5 9,6 10,6 10,8 11,2 11,5 11,7 12,5 12,6 12,8 12,11 13,3 13,5 13,6 13,14 14,5 15,6
   tile.drc-seed2: 52 windows, 52 placed, 19 of them also in tile; 0 between squares
     0,11 2,3 3,2 3,4 3,5 3,6 4,1 4,3 4,4 4,5 4,6 4,13 5,2 5,6 5,7 6,2 6,5 6,6 7,1 7,3 7,4 7,6 7,8 7,10 7,14 8,0 8,1 8,2 8,3 8,4 8,7 8,9 9,2 9,3 9,4 9,6 10,1 10,3 10,5 11,3 11,5 11,6 11,11 12,2 12,3 12,4 12,6 12,7 13,3 13,4 13,15 14,4
   tile.drc-seed3: 52 windows, 52 placed, 22 of them also in tile; 0 between squares
     2,1 2,2 2,3 2,6 2,7 2,8 3,0 3,1 3,2 3,3 3,5 3,6 3,15 4,1 4,4 4,6 4,12 5,0 5,2 5,5 5,6 6,4 6,5 6,6 7,2 7,4 7,5 7,6 7,7 7,9 7,15 8,1 8,8 8,9 8,11 9,3 9,4 9,6 10,2 12,3 12,4 12,5 12,6 12,9 12,11 12,15 13,3 13,5 14,3 14,4 14,5 14,9
   together: 104 distinct placed windows of 256 (column,row from the south-west corner)

   outline (0,0;531.792,571.32), 54 x 58 = 3132 squares
   cluster: 627 windows, 582 placed, 582 of them also in cluster; 2 between squares, 43 without a via
     0,3 0,8 0,14 0,30 0,31 0,32 0,35 0,57 1,2 1,16 1,17 1,20 1,34 1,45 1,49 1,52 1,53 1,54 1,56 2,0 2,1 2,2 2,3 2,13 2,18 2,19 2,20 2,23 2,35 2,39 2,50 2,53 2,54 3,1 3,2 3,19 3,22 3,24 3,28 3,36 3,51 3,53 3,54 4,12 4,19 4,22 4,26 4,34 4,36 4,44 4,47 5,3 5,16 5,19 5,23 5,29 5,32 5,36 5,38 5,44 6,2 6,8 6,19 6,20 6,27 6,29 6,32 6,37 6,54 6,57 7,0 7,1 7,2 7,9 7,15 7,20 7,21 7,37 7,53 7,54 8,4 8,25 8,30 8,31 8,42 8,52 8,53 8,54 8,55 9,32 9,36 9,37 9,53 9,54 9,55 10,5 10,6 10,8 10,16 10,19 10,22 10,32 10,35 10,36 10,38 10,41 10,53 10,54 11,0 11,5 11,6 11,19 11,22 11,23 11,24 11,34 11,35 11,36 11,53 11,54 11,57 12,8 12,19 12,32 12,36 12,37 12,40 12,43 12,52 12,53 12,54 13,0 13,4 13,10 13,11 13,17 13,22 13,32 13,34 13,37 13,40 13,49 13,52 13,53 13,54 14,27 14,34 14,52 14,53 14,54 15,0 15,6 15,7 15,26 15,28 15,53 15,54 16,12 16,17 16,26 16,27 16,34 16,37 16,47 16,53 17,2 17,4 17,7 17,12 17,15 17,18 17,20 17,27 17,29 17,32 17,36 17,47 17,54 18,8 18,9 18,18 18,19 18,20 18,22 18,36 18,37 18,51 18,53 18,54 19,1 19,2 19,8 19,10 19,19 19,20 19,23 19,25 19,36 19,37 19,49 19,50 19,53 19,54 19,55 19,56 20,2 20,6 20,19 20,22 20,23 20,32 20,36 20,37 20,43 20,52 20,53 20,54 20,55 20,56 21,10 21,19 21,21 21,24 21,27 21,36 21,37 21,38 21,41 21,53 21,54 21,55 21,56 21,57 22,0 22,2 22,3 22,6 22,12 22,13 22,20 22,36 22,37 22,45 22,53 23,1 23,19 23,29 23,33 23,35 23,36 23,41 23,50 23,53 23,54 23,55 24,2 24,19 24,35 24,37 24,38 24,48 24,50 24,53 24,54 24,55 25,0 25,3 25,15 25,17 25,19 25,20 25,36 25,48 25,53 25,54 25,55 26,0 26,2 26,3 26,9 26,10 26,18 26,19 26,24 26,28 26,30 26,31 26,33 26,36 26,41 26,49 26,53 26,54 26,55 27,0 27,16 27,17 27,21 27,36 27,37 27,50 27,53 27,54 27,55 27,56 28,2 28,8 28,16 28,19 28,36 28,43 28,47 28,53 28,54 28,55 29,14 29,16 29,20 29,24 29,35 29,36 29,37 29,43 29,52 29,53 29,54 29,55 30,7 30,11 30,13 30,26 30,28 30,36 30,37 30,53 30,54 31,19 31,28 31,31 31,33 31,36 31,37 31,42 31,47 31,51 31,53 31,54 31,55 32,2 32,13 32,29 32,35 32,36 32,53 32,54 32,55 33,3 33,8 33,9 33,19 33,36 33,37 33,43 33,44 33,45 33,46 33,47 33,48 33,49 33,50 33,52 33,53 33,54 33,55 33,56 34,1 34,4 34,19 34,20 34,23 34,31 34,36 34,37 34,39 34,40 34,41 34,42 34,43 34,46 34,47 34,48 34,49 34,50 34,51 34,52 34,53 34,55 35,2 35,5 35,12 35,14 35,19 35,32 35,36 35,37 35,38 35,40 35,41 35,42 35,43 35,44 35,45 35,46 35,47 35,48 35,49 35,50 35,53 35,54 35,55 35,56 35,57 36,0 36,5 36,6 36,8 36,11 36,17 36,29 36,36 36,37 36,38 37,2 37,6 37,12 37,18 37,21 37,30 37,36 37,37 37,38 38,2 38,4 38,11 38,18 38,31 38,34 38,35 38,36 38,37 38,38 39,4 39,10 39,19 39,26 39,37 39,38 40,1 40,2 40,6 40,13 40,17 40,19 40,25 40,36 40,37 41,4 41,11 41,24 41,33 41,36 41,37 41,38 42,2 42,8 42,19 42,36 42,37 42,38 43,0 43,2 43,13 43,19 43,25 43,26 43,35 43,36 43,37 43,38 44,0 44,2 44,3 44,14 44,18 44,21 44,35 44,36 44,37 44,38 45,1 45,2 45,6 45,14 45,15 45,19 45,25 45,30 45,35 45,36 46,2 46,3 46,12 46,14 46,15 46,18 46,19 46,23 46,36 46,38 47,2 47,7 47,10 47,14 47,17 47,25 47,30 47,38 48,2 48,11 48,13 48,19 48,24 48,28 48,36 48,37 49,0 49,1 49,2 49,15 49,16 49,17 49,19 49,31 49,35 50,1 50,2 50,5 50,17 50,20 50,37 50,38 51,1 51,3 51,5 51,10 51,12 51,15 51,17 51,20 51,21 51,24 51,25 51,28 51,34 51,38 52,1 52,9 52,15 52,21 52,23 52,27 52,29 52,31 52,36 52,37 52,38 53,0 53,4 53,26 53,33 53,35 53,38
     between 35,57 and 36,57
     between 35,40 and 36,40
   cluster.drc-seed2: 627 windows, 578 placed, 240 of them also in cluster; 4 between squares, 45 without a via
     0,2 0,18 0,26 0,36 0,37 0,46 0,51 0,55 0,57 1,10 1,17 1,19 1,28 1,29 1,33 1,34 1,36 1,39 1,45 1,46 2,1 2,2 2,4 2,17 2,19 2,23 2,29 2,32 2,42 2,51 2,53 2,54 3,2 3,6 3,14 3,18 3,19 3,26 3,28 3,30 3,33 3,36 3,46 3,50 3,53 3,54 3,55 4,1 4,6 4,19 4,20 4,31 4,35 4,36 4,37 4,39 4,41 4,46 4,54 5,2 5,14 5,19 5,21 5,26 5,30 5,36 5,37 5,42 5,51 5,55 6,1 6,2 6,14 6,17 6,19 6,28 6,33 6,36 6,40 6,43 7,2 7,10 7,14 7,16 7,29 7,31 7,48 7,50 7,53 7,54 7,55 8,5 8,10 8,16 8,19 8,22 8,33 8,34 8,35 8,36 8,37 8,39 8,40 8,53 8,54 8,55 9,10 9,19 9,35 9,39 9,53 9,54 9,55 10,0 10,6 10,10 10,11 10,12 10,13 10,16 10,19 10,27 10,29 10,36 10,44 10,53 10,54 11,3 11,10 11,18 11,19 11,20 11,35 11,36 11,37 11,45 11,46 11,53 11,54 12,7 12,10 12,19 12,42 12,49 12,54 13,4 13,10 13,20 13,25 13,36 13,37 13,42 13,53 14,3 14,8 14,17 14,36 14,45 14,54 15,0 15,6 15,20 15,25 15,27 15,30 15,32 15,36 15,49 15,54 15,56 16,2 16,7 16,8 16,13 16,19 16,26 16,28 16,29 16,32 16,41 16,42 16,53 16,54 16,57 17,2 17,11 17,14 17,36 17,46 17,53 18,2 18,4 18,19 18,20 18,31 18,32 18,33 18,35 18,36 18,37 18,53 18,56 19,1 19,2 19,12 19,18 19,19 19,31 19,35 19,36 19,37 19,45 19,48 19,52 19,53 19,54 20,2 20,3 20,7 20,9 20,18 20,19 20,23 20,26 20,31 20,35 20,36 20,41 20,42 20,47 20,53 20,54 21,0 21,1 21,2 21,3 21,7 21,19 21,30 21,36 21,41 21,42 21,51 21,53 21,54 21,55 22,2 22,19 22,32 22,36 22,37 22,47 22,49 23,16 23,19 23,21 23,29 23,35 23,36 23,37 23,47 24,0 24,2 24,18 24,34 24,36 24,53 24,54 24,55 25,0 25,10 25,20 25,22 25,29 25,32 25,35 25,36 25,50 25,53 25,54 25,55 25,56 26,0 26,14 26,16 26,19 26,20 26,21 26,36 26,40 26,53 26,54 26,55 26,56 27,2 27,10 27,16 27,19 27,20 27,26 27,27 27,30 27,36 27,43 27,53 27,54 27,55 27,56 28,0 28,7 28,19 28,22 28,23 28,29 28,30 28,36 28,37 28,41 28,47 28,51 28,53 28,54 28,55 28,57 29,14 29,18 29,19 29,36 29,38 29,40 29,49 29,53 29,54 29,55 30,0 30,6 30,13 30,14 30,36 30,39 30,40 30,53 30,54 31,1 31,13 31,16 31,19 31,23 31,34 31,35 31,36 31,37 31,41 31,49 31,53 31,54 31,55 32,1 32,2 32,4 32,10 32,19 32,32 32,34 32,36 32,37 32,42 32,50 32,53 32,55 33,0 33,10 33,16 33,29 33,36 33,37 33,38 33,39 33,42 33,43 33,45 33,47 33,48 33,49 33,50 33,51 33,52 33,53 33,54 34,3 34,5 34,19 34,28 34,35 34,37 34,38 34,39 34,41 34,42 34,43 34,44 34,46 34,47 34,48 34,49 34,50 34,51 34,52 34,54 35,2 35,19 35,23 35,33 35,36 35,37 35,38 35,39 35,40 35,41 35,42 35,43 35,45 35,48 35,50 35,52 35,53 35,54 35,55 35,56 36,5 36,8 36,15 36,17 36,19 36,37 36,38 37,1 37,7 37,12 37,18 37,19 37,24 37,25 37,30 37,35 37,36 37,37 37,38 38,1 38,2 38,18 38,19 38,27 38,32 38,36 38,37 38,38 39,0 39,4 39,8 39,11 39,12 39,17 39,18 39,19 39,21 39,24 39,36 39,38 40,4 40,8 40,19 40,36 40,37 40,38 41,26 41,36 41,37 41,38 42,2 42,3 42,5 42,10 42,15 42,19 42,29 42,36 42,37 42,38 43,2 43,16 43,19 43,26 43,29 43,36 43,37 43,38 44,6 44,13 44,19 44,25 44,27 44,28 44,36 44,37 44,38 45,0 45,3 45,9 45,16 45,19 45,23 45,35 45,36 45,38 46,2 46,23 46,26 46,37 46,38 47,3 47,23 47,30 47,31 47,33 47,38 48,4 48,8 48,19 48,23 48,33 48,36 48,37 48,38 49,2 49,6 49,11 49,19 49,38 50,2 50,10 50,15 50,25 50,31 50,38 51,6 51,7 51,8 51,9 51,10 51,11 51,12 51,16 51,18 51,20 51,21 51,22 51,24 51,27 51,29 51,32 51,33 51,34 51,35 51,36 51,38 52,6 52,9 52,34 52,36 52,38 53,1 53,4 53,6 53,12 53,25 53,29 53,38
     between 35,56 and 36,56
     between 35,55 and 36,55
     between 35,41 and 36,41
     between 35,43 and 36,43
   cluster.drc-seed3: 627 windows, 590 placed, 235 of them also in cluster; 4 between squares, 33 without a via
     0,2 0,17 0,18 0,19 0,22 0,24 0,28 0,42 0,43 0,49 0,52 0,54 1,2 1,8 1,25 1,33 1,35 1,51 1,52 1,53 1,57 2,1 2,2 2,12 2,18 2,23 2,24 2,29 2,31 2,32 2,36 2,42 2,46 2,48 2,53 2,54 3,2 3,15 3,18 3,19 3,30 3,35 3,36 3,44 3,53 3,54 3,55 4,2 4,8 4,10 4,19 4,22 4,35 4,36 4,37 4,38 4,39 4,47 4,51 4,52 5,2 5,12 5,17 5,18 5,19 5,33 5,35 5,36 5,37 5,52 5,54 5,56 6,2 6,6 6,8 6,14 6,18 6,19 6,23 6,27 6,44 6,46 6,48 6,53 7,6 7,17 7,36 7,37 7,41 7,51 7,53 7,54 7,55 7,57 8,6 8,19 8,20 8,23 8,27 8,32 8,33 8,36 8,46 8,51 8,53 8,54 8,55 9,3 9,5 9,6 9,9 9,18 9,19 9,23 9,35 9,37 9,42 9,51 9,53 9,54 9,55 10,0 10,2 10,3 10,4 10,8 10,19 10,24 10,30 10,31 10,33 10,36 10,48 10,53 10,54 10,55 11,6 11,19 11,22 11,29 11,36 11,48 11,50 11,53 11,54 11,55 12,3 12,7 12,21 12,32 12,33 12,36 12,37 12,42 12,48 12,49 12,53 12,54 13,10 13,25 13,29 13,35 13,36 13,37 13,41 13,44 13,47 13,48 13,49 13,51 14,4 14,26 14,36 14,41 14,54 14,55 15,9 15,10 15,22 15,25 15,32 15,34 15,36 15,41 15,42 15,48 15,56 16,1 16,4 16,19 16,22 16,23 16,30 16,34 16,36 16,41 16,45 16,47 16,56 17,12 17,19 17,51 17,53 18,0 18,1 18,2 18,13 18,19 18,20 18,36 18,37 18,40 18,41 18,42 18,53 18,54 19,2 19,19 19,23 19,26 19,32 19,36 19,37 19,39 19,50 19,51 19,53 19,54 20,1 20,2 20,7 20,15 20,18 20,19 20,36 20,51 20,53 20,54 20,55 21,4 21,11 21,13 21,18 21,19 21,23 21,36 21,37 21,54 22,2 22,18 22,19 22,22 22,25 22,29 22,31 22,36 22,37 22,53 22,54 23,7 23,16 23,17 23,18 23,19 23,28 23,32 23,36 23,38 23,46 23,48 23,54 24,2 24,19 24,28 24,34 24,36 24,37 24,46 24,47 24,52 24,53 24,54 24,55 25,1 25,2 25,13 25,14 25,18 25,30 25,36 25,37 25,44 25,53 25,54 25,55 25,56 26,0 26,34 26,36 26,37 26,40 26,45 26,53 26,54 26,55 26,56 27,0 27,9 27,15 27,16 27,25 27,26 27,28 27,29 27,34 27,35 27,36 27,42 27,46 27,50 27,52 27,53 27,54 27,55 28,13 28,22 28,52 28,53 28,54 28,55 29,9 29,14 29,16 29,33 29,36 29,37 29,39 29,40 29,45 29,51 29,53 29,54 29,55 30,8 30,9 30,19 30,22 30,26 30,28 30,37 30,38 30,40 30,46 30,48 30,49 30,53 30,54 30,56 31,1 31,2 31,14 31,17 31,26 31,36 31,53 31,54 31,57 32,0 32,2 32,19 32,30 32,36 32,37 32,39 32,47 32,50 32,53 33,3 33,5 33,20 33,21 33,24 33,32 33,36 33,37 33,42 33,43 33,44 33,46 33,48 33,49 33,50 33,51 33,53 33,54 33,55 34,6 34,16 34,19 34,36 34,37 34,41 34,43 34,44 34,45 34,46 34,49 34,50 34,51 34,52 34,53 34,55 35,2 35,16 35,19 35,21 35,36 35,37 35,38 35,40 35,41 35,42 35,43 35,44 35,45 35,46 35,47 35,48 35,49 35,50 35,51 35,52 35,53 35,54 35,55 35,56 35,57 36,13 36,14 36,23 36,37 36,38 37,2 37,19 37,26 37,27 37,36 37,37 37,38 38,0 38,2 38,7 38,15 38,17 38,19 38,23 38,24 38,25 38,28 38,35 38,36 39,2 39,6 39,17 39,18 39,19 39,25 39,26 39,33 39,36 39,37 39,38 40,2 40,6 40,13 40,18 40,19 40,36 40,38 41,3 41,16 41,19 41,24 41,26 41,36 41,37 41,38 42,2 42,16 42,19 42,33 42,36 42,37 42,38 43,2 43,3 43,8 43,19 43,21 43,24 43,25 43,32 43,33 43,36 43,37 43,38 44,0 44,1 44,11 44,15 44,16 44,24 44,36 44,37 45,2 45,16 45,24 45,33 45,36 45,37 45,38 46,1 46,2 46,33 46,36 46,38 47,2 47,7 47,9 47,12 47,22 47,25 47,26 47,35 47,37 47,38 48,1 48,2 48,3 48,9 48,14 48,15 48,23 48,25 48,36 48,38 49,2 49,3 49,11 49,30 49,38 50,2 50,6 50,10 50,18 50,19 50,33 50,35 51,1 51,6 51,9 51,10 51,12 51,13 51,15 51,16 51,18 51,19 51,20 51,21 51,22 51,23 51,28 51,29 51,30 51,32 51,33 51,34 51,36 51,38 52,5 52,12 52,14 52,18 52,23 52,28 52,35 53,5 53,18 53,19
     between 35,55 and 36,55
     between 35,57 and 36,57
     between 35,47 and 36,47
     between 35,44 and 36,44
   together: 1195 distinct placed windows of 3132 (column,row from the south-west corner)

Not checked
-----------

The windows that no draw has taken, 152 at the tile and at most 1,937 at the
cluster, were not checked by the deck. The draws favour dense windows, so
the sparse ones are the least sampled. The placement of a window by the
script rests on its via shapes and is not a reading of the command's own
choice; a window without a via is only counted.

Release 1.1
-----------

The changed top's whole sign-off runs (K18 and R3) draw the default 627
windows. One more draw of the same layout, ``signoff run
signoff/cluster_eco1.toml --only drc --seed 2`` at twelve cores, passed in
1,289 s with no judged marker (690,953 markers in the 17 stock rules). The
change's 784 cells lie in 26 squares of the grid above, most of them in
36,37 (370 cells), 37,37, 36,38 and 35,37. The default draw takes 19 of those
26 squares, which hold 775 of the 784 cells, and the seed-2 draw 20 (769
cells). Together the two draws place 920 distinct windows of 3,132 (582 and
578, 240 of them shared) and take 23 of the 26 squares, with 780 of the 784
cells. The squares were read by ``flow/check/drc_windows.py`` from K18's run
folder and the seed-2 run's, in about 45 minutes.

Release 1.2
-----------

Release 1.2's whole sign-off runs (S15 and R4, the same layouts) draw the
default windows: 52 of the tile's 256 and 627 of the top's 3,132, the same
places as release 1.0's and 1.1's default draws. Two more draws of the tile,
``signoff run signoff/tile_eco2.toml --only drc --seed 2`` and ``--seed 3``
on two cores, passed in 966 s and 975 s with no judged marker. The squares
were read by ``flow/check/drc_windows.py`` from S15's run folders and those
of the two draws, and ``flow/eco2/island_windows.py`` counted the islands
whose spares stand in a square that a draw took:

.. code-block:: text

   tile_eco2: 52 placed windows take spares of 13 of 27 islands
   tile_eco2.drc-seed2: 52 placed windows take spares of 16 of 27 islands
   tile_eco2.drc-seed3: 52 placed windows take spares of 13 of 27 islands
   together: 104 placed windows of 256; spares of 21 of 27 islands; 30 of the 43 squares that hold spares
   islands in no window: 8 10 22 23 25 26

   cluster_eco2: 582 placed windows take spares of 53 of 90 islands
   together: 582 placed windows of 3132; spares of 53 of 90 islands; 62 of the 106 squares that hold spares

At the top, 43 windows of the default draw hold no via and are not placed,
and 2 fall between squares, as in release 1.1. The tile's islands 8, 10, 22,
23, 25 and 26 and 37 of the top's 90 islands stand in no placed window. Of
release 1.2's windows, 152 of the tile's 256 and at least 2,505 of the top's
3,132 were not checked by any draw. No further draw of the top was run.

Release 1.3
-----------

Release 1.3's whole sign-off run of the top (E4, layout E3) draws the default
windows, in the same 582 placed squares as release 1.2's default draw
(``flow/check/drc_windows.py`` on both run folders gave the same lists). The
DRC check passed with no judged marker. ``make eco3-drc-windows``
(``flow/eco3/wire_windows.py``) counts the squares that the change's 19
routed nets and its six taken spares stand in, and which of them the draw
took:

.. code-block:: text

   cluster_eco3: 582 placed windows take 15 of the change's 33 squares
   together: 15 of 33 squares of the change in a drawn window
   net eco3_net_0: 9 of 24 squares drawn
   net net25500: 5 of 9 squares drawn
   squares of the change in no window: 27,19 29,19 30,19 32,19 34,21 34,22 34,24 34,25 34,26 34,27 34,28 34,29 34,30 34,32 34,33 34,34 34,35 34,38

Every other net of the change lies wholly in drawn squares, apart from one
square each of three tie nets and of running's complement. The 18 squares in
no window hold most of the span (``eco3_net_0``) down the column channel
between tiles 4 and 5 (column 34) and part of the buffered pin net's old
wires at the sequencer (row 19).

One more draw of the same layout, ``signoff run signoff/cluster_eco3.toml
--only drc --seed 2 -j 12``, passed in 1,137 s with no judged marker
(692,652 markers in the 17 stock rules). It placed 578 windows, 241 of them
shared with the default draw, and together the two draws take 21 of the
change's 33 squares:

.. code-block:: text

   cluster_eco3.drc-seed2: 578 placed windows take 17 of the change's 33 squares
   together: 21 of 33 squares of the change in a drawn window
   net eco3_net_0: 13 of 24 squares drawn
   net net25500: 8 of 9 squares drawn
   squares of the change in no window: 30,19 34,21 34,22 34,24 34,25 34,26 34,27 34,29 34,30 34,32 34,33 34,34

The 12 squares left, 11 of them on the span in the channel between tiles 4
and 5 and one of the buffered pin net at the sequencer, were not checked by
any draw. The squares were read by ``flow/check/drc_windows.py`` from E4's
and the seed-2 run's folders, in about 20 minutes.
