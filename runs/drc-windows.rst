DRC windows of both dies
========================

The sign-off's DRC check runs the kit's deck on a draw of each die's 10 um
windows: 36 of the tile's 48 and 160 of the top's 800. ``--seed`` draws
others. These runs took further draws, each with its own ``--out``, to see
how much of each die the deck has checked.

No file of a run names its windows, so ``scripts/drc_windows.py`` places each
clip that a run wrote (``drc/windowN.gds``) on the window grid from the
shapes that it holds. The grid has the die size over 10 um windows along each
axis, rounded up, spread evenly from edge to edge (9.429 x 9.498 um pitch on
the tile, 9.8465 x 9.9713 um on the top). The script reads the seed from the
command that each run folder keeps, and fails when a folder has no drc
report, a clip lies off the grid, or the runs are of different layouts. It
failed as it should on an empty folder (exit 1), and in trials on the
release 1.0 runs on a folder without the drc check and on a clip moved off
the grid.

Release 2.3
-----------

The runs read the layouts of ``make-signoff-12`` (commit 277c8f1; one-row
top DEF sha256 29dfc59f…, folded top 8302f399…), built again from the flow
of release 2.3, whose placements differ from every earlier release's, so no
earlier draw counts. Each further seed ran with ``signoff run
signoff/LEVEL.toml --only drc -j N --seed N --out DIR`` at commit fe89de2,
whose sign-off configuration is 277c8f1's, beside other runs, so their times
say little. ``runs/drc-windows-2.3/`` holds the script's output for each
top. Every run passed with no violation.

========  ==========================================  ==========================
Level     Draws                                       Union
========  ==========================================  ==========================
Folded    default and seeds 1, 2, 3, 4, 7 and 13      440 of 810 windows, 55.0%
One-row   default and 41 seeds (listed below)         800 of 800 windows, 100%
========  ==========================================  ==========================

The folded top's seeds 1 to 4 ran in order, at ``-j 4``; with 335 windows
drawn by the first four runs, seeds 6 to 13 were started at ``-j 1`` and
stopped once their 162 clips stood, and ``scripts/drc_draw_preview.py``
counted 28 to 40 new windows for each. Seeds 7 and 13, with 40 each, ran in
full. Each folded draw took 1,345.8 to 1,582.4 s in the check. Its other
370 windows were not drawn.

The one-row top's seeds were chosen from their clips, as for release 2.0's
top below. Seeds 3 to 122 and 124 to 178 were read so. Seed 123's preview
failed, since two previews of it were started into one folder, and was not
repeated. Each further draw was taken greedily by the windows that it added
to the draws run or started, and the order was worked out again, with
redundant seeds pruned, as more previews were read; only seed 154 drew window
c29 r11 among the 175 previews. Seeds 1 and 2 ran at
``-j 3`` and seeds 3, 8 and 9 at ``-j 5``; of the other 36, the first two
pairs ran at ``-j 4`` and the rest at ``-j 3``, up to five at a time. Each
took 990.3 to 1,902.9 s in the check. The union grew by draw as follows
(new windows, then the union), in the order the runs ended:

=======  =====  =====  =======  =====  =====  =======  =====  =====
Draw     New    Union  Draw     New    Union  Draw     New    Union
=======  =====  =====  =======  =====  =====  =======  =====  =====
default  160    160    61       16     610    64       6      756
2        65     225    32       15     625    130      5      761
1        47     272    77       14     639    140      5      766
9        49     321    91       15     654    134      5      771
3        36     357    43       13     667    60       4      775
8        32     389    35       11     678    106      5      780
4        30     419    105      12     690    10       3      783
14       28     447    80       11     701    33       3      786
40       29     476    98       10     711    87       3      789
15       30     506    176      10     721    66       3      792
57       24     530    172      8      729    175      3      795
79       21     551    75       7      736    83       2      797
107      22     573    20       7      743    73       2      799
88       21     594    55       7      750    154      1      800
=======  =====  =====  =======  =====  =====  =======  =====  =====

Release 2.0
-----------

The runs read the layouts of ``make-signoff-9`` (tile DEF sha256 0d94ab57…,
top DEF 97e6d9dd…), which are release 2.0's byte for byte, built again on
the replaced machine. Draws that had run on the same layouts before the
machine was replaced (the top at 688 windows after 16 draws) were lost with
its build folder and are not counted. Every run passed with no violation.
The default draws are those of ``make-signoff-9``. Each other seed ran with
``signoff run signoff/LEVEL.toml --only drc -j N --seed N --out DIR`` and
its own folder: the tile's at ``-j 2``, the top's four at a time at ``-j 4``
or ``-j 3``, beside the sign-off and other runs, so their times say little;
each top draw took 1,611.6 to 3,930.8 s in the check. ``runs/drc-windows-2.0/``
holds the script's output for both levels, with every draw's windows and the
number of draws that covered each window.

=====  ==========================================  =========================
Level  Draws                                       Union
=====  ==========================================  =========================
tile   default, seeds 1 to 4                       48 of 48 windows, 100%
top    default and 39 seeds (listed below)         800 of 800 windows, 100%
=====  ==========================================  =========================

The tile's default draw took 36 windows, seed 1 added 8, seed 2 three, seed
3 none and seed 4 the last one, as on release 1.2's layouts.

The top's seeds were chosen from their clips. The check writes every clip of
its draw before the deck runs on any, so each candidate seed was started
alone at ``-j 1`` and stopped once its 160 clips stood, about three minutes
in, and ``scripts/drc_draw_preview.py`` placed the clips on the window grid.
Seeds 1 to 73, 75, 77, 79, 102 to 107 and 109 were read so, and the full
draws took them in order of the windows each added to those drawn before.
A stopped run counts for nothing: the union holds only the full runs that
``scripts/drc_windows.py`` read, each with a finished deck log on every
clip. The union grew by draw as follows (new windows, then the union):

=======  =====  =====  =======  =====  =====  =======  =====  =====  =======  =====  =====
Draw     New    Union  Draw     New    Union  Draw     New    Union  Draw     New    Union
=======  =====  =====  =======  =====  =====  =======  =====  =====  =======  =====  =====
default  160    160    107      25     604    51       8      743    69       2      786
1        83     243    30       19     623    36       7      750    19       2      788
2        54     297    31       20     643    66       6      756    47       2      790
3        55     352    46       18     661    11       5      761    32       2      792
105      50     402    57       13     674    79       5      766    106      2      794
42       50     452    24       16     690    63       4      770    15       1      795
21       34     486    52       16     706    56       4      774    91       2      797
40       32     518    59       12     718    7        4      778    82       1      798
39       33     551    45       9      727    35       3      781    41       1      799
34       28     579    109      8      735    10       3      784    88       1      800
=======  =====  =====  =======  =====  =====  =======  =====  =====  =======  =====  =====

The first 21 draws ran in the session of the release's record, the next
seven (36 to 7) in the session of the spare-cell trials, in the same greedy
order from the same clips, one or two at a time at ``-j 3`` beside the
trials, which took 2,712 to 3,234 s each in the check. The last twelve (35
to 88) ran at ``-j 3``, four at a time beside the mutant proofs and CI, and
took 3,006.8 to 3,829.3 s each in the check.

No three seeds in a row added nothing, so the help was not needed to explain
a stall. The command's help says only that a die of over 36 windows is
checked on 36 of them or a fifth, whichever is more. The draw is not uniform
over the top: over the 84 draws first read from their clips, a window over
the tile row came up in 9.6% of draws and one in the strip south of it in
7.1%, against 42% to 48% in the west and east columns and 34% in the north
strip (a window counted by its centre; the tile row spans x 70.8 to 447.8 um
and y 28.1 to 142.6 um). Together those 84 draws took 799 of the 800
windows.

The 22 windows that the first 28 draws left (19 over the tile row, two in
the south strip and one in the north strip) were drawn by the seeds queued
then, in greedy order from their clips: 35, 10, 69, 19, 47, 32, 106 and 15
took 17 of them. The one window that no screened seed drew, column 37 and
row 8 (x 364.3 um, y 79.8 um, over tile 6), needed more screening: seeds
74, 76, 78, 80 to 94, 101, 108, 110, 131 and 132 were read from their clips
in the same way, and only seed 88 drew it, so that window comes up in about
one draw of a hundred. The greedy order over all 107 screened seeds then
took 91, 82, 41 and 88 for the last five. The union of the 40 full runs
covers all 800 windows, and every run passed with no violation.

Release 1.2
-----------

The runs read the layouts of ``make-signoff-7`` and of the release runs
(tile DEF sha256 54e25f41…, top DEF a9134000…), which the closure runs in
``build/`` reproduced byte for byte. Every run passed with no violation.
Each seed ran with ``signoff run signoff/LEVEL.toml --only drc -j N --seed N
--out DIR`` and its own folder, two to four at a time beside the sign-off,
release and CI runs (``-j 3`` or ``-j 4``), so their times say little; each
top draw took 1,016 to 1,560 s in the check. ``runs/drc-windows-1.2/`` holds
the script's output for both levels, with every draw's windows and the
number of draws that covered each window.

=====  ==========================================  =========================
Level  Draws                                       Union
=====  ==========================================  =========================
tile   default, seeds 1 to 4                       48 of 48 windows, 100%
top    default, seeds 1 to 28 and 101 to 110       770 of 800 windows, 96.3%
=====  ==========================================  =========================

The tile's default draw took 36 windows, seed 1 added 8, seed 2 three, seed
3 none and seed 4 the last one. The top's draws kept adding windows to the
end: the union stood at 441 after six draws, 540 after nine, 644 after 15,
702 after 21, 737 after 27, 751 after 31 and 770 after 39, so no three seeds
in a row added nothing. The draw is not uniform over the top. The windows
over the west and east columns and the north strip were drawn in most
draws, and those over the tile row about once in eight, so the last windows
came slowly. The 30 windows left, 23 of them over the tile row and the others in the
columns and strips (listed in ``runs/drc-windows-1.2/spf_fabric.txt``), were
not checked, because the session's time ran out while the draws went on.

Release 1.1
-----------

The runs read the layouts of ``make-signoff-5`` (tile DEF sha256 1cfa3c51…,
top DEF 22267d3d…), with the default draws of the whole sign-off beside
them. Every run passed with no violation.

=====  =======  ===========  =======================
Level  Seed     Time (s)     Windows
=====  =======  ===========  =======================
tile   default  383          36 of 48
tile   1        941          36
tile   2        1,241        36
tile   3        642          36
top    default  1,007        160 of 800
top    1        2,023        160
top    2        1,690        160
top    3        1,763        160
top    4        2,023        160
=====  =======  ===========  =======================

The default draws are those of ``make-signoff-5``. The seeds ran with
``signoff run signoff/LEVEL.toml --only drc -j 4 --seed N --out DIR`` (the
tile's at ``-j 3``), two at a time beside other runs, so their times say
little. The tile's four draws covered all 48 windows, 100% of the die. The
top's five covered 395 of 800 windows, 49.8% of the die, and the other 405
were not checked; ``runs/drc-windows-1.1/`` holds the script's output for
both levels, with every window's corner and the number of draws that covered
it. The same seeds drew some other windows than on the release 1.0
layouts, so a draw depends on the layout as well as the seed.

Release 1.0
-----------

The same seeds ran on the release 1.0 layouts (tile DEF e70d9e5e…, top DEF
177f6dfc…), with the same draws. Every run passed with no violation.

=====  =======  ===========  =======================
Level  Seed     Time (s)     Windows
=====  =======  ===========  =======================
tile   default  441          36 of 48
tile   1        446          36
tile   2        452          36
tile   3        492          36
top    default  1,718        160 of 800
top    1        1,742        160
top    2        1,770        160
top    3        1,640        160
top    4        1,786        160
=====  =======  ===========  =======================

The tile's four draws covered all 48 windows, the top's five covered 395 of
800 (49.8% of the die). The draw is not uniform over the top, so each new
seed added fewer new windows (81, 57, 52, then 45).

Not run: the top's other windows, in either release.
