mkl_top: the tiles' clock pins one buffer later
================================================

Run ``top_route_16`` in ``runs.csv``, the layout of commit ``354e9e1``. It
is ``top_route_14`` with one buffer in front of each tile's clock pin, on
the same tile (``tile_route_05``, rebuilt byte for byte) and the same
synthesized top. It repeats exactly at 8 threads: the working checkout and
an experiment clone gave the same DEF (SHA-256 ``7a7efdf0...``) and GDS
(``176f966c...``).

The miss
--------

On ``top_route_14``, flat timing over the top and its twelve tiles (own
check, on the netlists and parasitics of ``signoff_top_05``) missed hold by
1.9 ps at FF, from ``col_data[8]`` into ``u_col_memory.beat_q[8]``. The
top's own timing met the same path by 8.3 ps.

Both count the input's budget from the mean clock arrival at the registers
(sign-off's rule, in "signoff help timing"). At the top the tiles are
macros, so the mean is over the top's own 12,463 registers. In the flat run
it is over all 32,755, of which 20,280 are the tiles'. The mean clock
arrival of each group, on sign-off's parasitics, read in the flat run (a
scratch query of sign-off's own latency procedure, mean of early and late):

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - top registers
     - tiles' registers
     - tiles against top
     - all registers
   * - ``top_route_14``
     - SS
     - 347.8 ps
     - 341.5 ps (336.1 to 349.2 by tile)
     - -6.3 ps
     - 343.9 ps
   * - ``top_route_14``
     - FF
     - 235.3 ps
     - 220.7 ps (217.7 to 224.6)
     - -14.6 ps
     - 226.3 ps
   * - ``top_route_16``
     - SS
     - 349.1 ps
     - 362.5 ps (355.3 to 369.8)
     - +13.4 ps
     - 357.4 ps
   * - ``top_route_16``
     - FF
     - 236.3 ps
     - 232.2 ps (228.8 to 235.8)
     - -4.1 ps
     - 233.8 ps

So on ``top_route_14`` the flat reference came 9 ps earlier at FF than the
top's own, and every input's hold in the flat run was that much worse.

Cause. The tree builder balances each tile's clock pin against the
insertion delay that the tile's view gives at the slow corner. The tiles'
own trees are mostly cells, whose delay at FF is about 0.6 of that at SS,
while the top's branches that they are balanced against are mostly wire,
which one set of RC rules times alike at both corners. A tile balanced at
SS therefore comes early at FF.

The fix
-------

A wire can't be added cheaply, so a cell centres the tiles across the two
corners instead. Cells tried on ``top_route_14`` in sta, one in front of
each tile's clock pin, on sign-off's parasitics (the new net unannotated);
mean delay added over the twelve tiles and the slew at a tile's pin:

======================  ======  ======  ======
cell                    SS      FF      slew
======================  ======  ======  ======
BUFx6f_ASAP7_75t_SL     13.2    7.8     12.1
BUFx4f_ASAP7_75t_SL     15.1    8.9     15.3
BUFx3_ASAP7_75t_SL      16.8    9.7     18.8
BUFx2_ASAP7_75t_SL      20.4    11.6    25.3
BUFx4_ASAP7_75t_SL      22.2    13.6    18.9
BUFx4_ASAP7_75t_R       34.5    17.7    25.6
HB1xp67_ASAP7_75t_SL    36.7    20.1    66.6
======================  ======  ======  ======

(ps; the slew is sta's worst over both corners.) The later the tiles come
at SS, the less room the inputs keep for setup in the flat run and the
larger the spread of all clock sinks at SS; the earlier at FF, the less room
for hold. BUFx3 in SLVT was taken from the middle of the table, and the
estimate from it was a spread of about 26 ps at SS against the clock
check's 34.

In the layout the buffer sits beside the tree's last buffer, 4.6 to 6.5 um
from the pin. The tiles' registers came 19.2 to 24.2 ps later at SS and
10.2 to 13.1 ps later at FF, more than in sta, since the buffer drives that
wire too, and the spread at SS came out 29.4 ps.

Results, on sign-off's parasitics (a run of its extraction alone):

.. list-table::
   :header-rows: 1

   * - check
     - ``top_route_14``
     - ``top_route_16``
   * - flat timing, worst hold at FF
     - -1.9 ps (``col_data[8]``)
     - +5.2 ps (``u_dig_fifo.out_q[27]``, inside the top)
   * - flat timing, worst setup at SS
     - +12.3 ps (inside a tile)
     - +12.3 ps (inside a tile)
   * - top alone, worst input hold at FF
     - +8.3 ps
     - +6.7 ps (``col_data[109]``)
   * - top alone, worst input setup at SS
     - +24.3 ps
     - +41.8 ps (``dig_ready``)
   * - top alone, paths into the tiles, hold at FF
     - +26.9 ps
     - +14.8 ps (``scan_in[90]``)
   * - spread of all clk sinks, SS / FF
     - 22.2 / 26.4 ps
     - 29.4 / 18.4 ps
   * - flow, setup at SS / hold at FF
     - +8.26 / +5.56 ps
     - +18.74 / +5.50 ps

At SS the spread is now set by the tiles, 355.5 to 370.1 ps against the top
registers' 340.7 to 360.5 ps (``check_clock``); the twelve tiles themselves
lie 14.6 ps apart, as the tree builder balanced them. Choosing the cell tile
by tile would narrow that, and is not done.

The case with the top's hold margin at 10 ps
--------------------------------------------

``top_route_17`` is commit ``354e9e1`` with the top's hold margin at 10 ps,
built in an experiment clone and judged by the clock check on a run of
sign-off's extraction alone. Flow timing +13.11 ps setup at SS and +9.29 ps
hold at FF. The spread of all ``clk`` sinks is 30.2 ps at SS and 16.6 ps at
FF (limit 34), the tiles again the latest sinks at SS (354.9 to 369.1 ps
against the top registers' 338.9 to 357.1 ps). Against ``top_route_15``
(25.2 and 27.3 ps) the spread moved from FF to SS, as on the delivered
layout.
