throughput_01: steady-window throughput by column length
=========================================================

We measured the steady-window throughput of this checkout's RTL with trees
of TREE_LOG 9, a beat offered in every cycle from before START and
``dig_ready`` high throughout, one tree for each column length. The bench
``mkl_throughput_tb`` takes its window and its count from the top-level
bench, as the specification defines them (Throughput): from the tenth job's
start to the start of the tree's last leaf, with a leaf holding its position
for 160 cycles a block and a node for 160, each up to its digest's transfer.
After each tree it checks the number of digests and beats and that STATUS
reads DONE alone. It does not check the digests' values.

Both runs were made on commit ``2bf6f76``, whose RTL is that of
``e964b87``. The first takes the bench's own list of lengths and the second
every length from 1 to 99:

::

    make throughput                                        20.2 s
    make throughput THROUGHPUT_COL_BEATS=$(seq -s, 1 99)   233.0 s

Both ended with ``mkl_throughput_tb: PASS``, and the lengths that both ran
printed the same lines, for example::

    measure: L 1 blocks 1 window 28 to 16037 busy 159910 positions 10 steady 16.018 tree 17.375
    measure: L 4 blocks 2 window 53 to 24073 busy 240100 positions 10 steady 16.007 tree 16.919
    measure: L 99 blocks 25 window 1019 to 211631 busy 2106120 positions 10 steady 16.000 tree 16.318

Results
-------

A leaf of ``L`` beats has ``L div 4 + 1`` blocks with its padding. The idle
position-cycles are the window's length times ten, less the busy ones. The
whole-tree figure counts from the first beat to the root.

====  ======  ======  ====  ===========  ==========
L     blocks  window  idle  steady       whole tree
====  ======  ======  ====  ===========  ==========
1     1       16009   180   16.018       17.375
2     1       15994   110   16.011       17.376
3     1       15986   80    16.008       17.377
4     2       24020   100   16.007       16.919
7     2       24139   0     16.000       17.015
8     3       32279   0     16.000       16.818
15    4       40356   0     16.000       16.701
16    5       48464   0     16.000       16.611
23    6       56586   0     16.000       16.570
31    8       72667   0     16.000       16.465
63    16      137404  0     16.000       16.338
99    25      210612  0     16.000       16.318
====  ======  ======  ====  ===========  ==========

The one-block leaves give the figures of issue 23's report, 16.018, 16.011
and 16.008. L = 4, a leaf of two blocks whose second holds the padding beat
alone, misses too, at 16.007, the figure that the specification gives for
one-block leaves (Digest FIFO). L = 5, 6 and 7, also of two blocks, idle no
position in the window.

Of the other lengths from 1 to 99, eight idle 10 to 40 position-cycles in
windows of about 89,000 to 178,000 cycles: L = 39, 40, 52, 53 and 78 to 81, at
most 16.0004 cycles a permutation, which prints as 16.000. Every other
length idles none and gives exactly 16.0. No tree needed more than ten ring
positions at once.

On the repaired RTL
-------------------

The repairs of issue 23 change the column writer's drop and the reset
crossings, and no stream path of a running tree. We ran the 99 lengths again
on commit ``bebecd3``, whose RTL holds the column writer's and the reset
crossings' repairs (``make throughput THROUGHPUT_COL_BEATS=$(seq -s, 1 99)``,
4 min 41 s, ``mkl_throughput_tb: PASS, 99 trees``). Its 99 measure lines
equal those of the run on ``2bf6f76`` character for character. The later
commit ``bccbae3`` changes only when ABORTED is set, and was not run here.

Not run
-------

Leaves of more than 25 blocks (L = 100 to 1023), TREE_LOG other than 9, a
source with gaps and a sink that stalls were not run. The digests were not
compared with the model. The design was not changed for throughput.
