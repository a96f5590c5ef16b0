Power at the steady window: the measurement and release 1.1's baseline
======================================================================

Until commit ``cd95b08`` the power check averaged the whole ``workload``
run of the bench (``+test=workload +seed=1``, 10,539.9 ns): reset, the
first tree's fill, its drain, the gap to the second tree and that tree.
The README and the integration notes called the figure "the sustained
workload". Each level's configuration now sets ``[power] from_ns`` and
``to_ns`` to the window that the bench's ``cycles_per_permutation`` figure
counts.

The window
----------

The bench counts the steady window of case ``workload_short`` (the first
tree of the run) from the tenth job's start to the start of the tree's last
leaf, and prints it in cycles from the first beat. The run repeats exactly,
so the window was read from that run's notes (the bench's own output, once
with ``+verbose``, which prints each digest's cycle and time and changes
nothing else):

::

    test workload, seed 1, clk period 0.680 ns, clk phase 0.263 ns, fclk phase 1.425 ns
    note workload: digest (0, 0) (clk cycle 821, 558.863 ns)
    note workload: digest (0, 63) (clk cycle 5492, 3735.143 ns)
    note workload: digest (6, 0) (clk cycle 6542, 4449.143 ns)
    note workload: case workload_short: 319 permutations in 6388 cycles from the first beat to the root, window 166 to 4698, 45320 busy position-cycles, at most 10 positions (clk cycle 6572, 4469.925 ns)
    FIGURE cycles_per_permutation 16.000

The root (digest (6, 0)) came at clk cycle 6542, 6388 cycles after the
first beat, so the first beat was cycle 154. The last leaf's digest
(0, 63) at cycle 5492 is 640 cycles (its 4 blocks of 160) after the
window's end, which is therefore cycle 4852 = 154 + 4698; the window's
start is 154 + 166 = 320. clk's rising edge n comes at
1.263 + (n - 1) x 0.680 ns in this run (digest (0, 0): 1.263 + 820 x 0.680
= 558.863 ns), so the window runs from 218.183 ns (the edge that opens
cycle 320) to 3299.943 ns (the edge that opens cycle 4852): 4532 cycles,
3081.76 ns, in which all ten ring positions are busy (45,320
position-cycles). Sign-off's power check confirms the window it counts:

::

    PASS  power        3 of 3 items passed, 940 s
            note: activity is counted from 218.183 to 3299.94 ns of the run's 10539.9

The baseline
------------

Release 1.1's layouts (``tile_route_05`` and ``top_route_16``, from the
release's own build folder) measured on that window, each with
``signoff run ... --only power`` and its own ``--out``, on commit
``cd95b08`` (the configuration with the window; the RTL and bench are
release 1.1's):

.. list-table::
   :header-rows: 1

   * - figure
     - whole run (``release_1.1``)
     - steady window
     - moved by
   * - tile, ``power_mw``
     - 22.23 mW
     - 26.77 mW (``power_base_tile``)
     - +20.4%
   * - top alone: its cells, its SRAMs' view and ``power.macro_mw``
     - 182.72 mW
     - 194.74 mW (``power_base_top``)
     - +6.6%
   * - top with its twelve tiles
     - 449.46 mW
     - 515.92 mW
     - +14.8%

The tile is busy in every cycle of the window, where the whole run
averages in the idle stretches in which the top gates the tiles' clocks;
so the window raised the tile most.

In ``power_base_top`` the tiles count as zero: sign-off counts each tile
with its own run's figure only when that run signed off, and
``power_base_tile`` ran the power check alone. The top's figure with its
tiles is therefore the sum that sign-off makes, 194.74 + 12 x 26.765 =
515.92 mW, written here by hand (sign-off's own note in a signed-off run:
"each mkl_tile counts with the 22.23 mW of its own run"). A whole sign-off
of the tile on the same layout (``power_base_tile_full``) passed every
check but ``record``, whose power figure (22.23 mW in ``runs/signoff.csv``)
the window has moved; so it did not stand in for the tile either.
``runs/signoff.csv`` is renewed by the next release's record run.

This baseline, 515.9 mW for the top with its tiles and 26.77 mW for the
tile, is what the power work of release 1.2 is measured against. Its
breakdown is in ``runs/power_breakdown.rst``.
