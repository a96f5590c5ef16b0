mkl_top: the SRAMs' clock branch, the top's hold margin and the SRAM streams
============================================================================

Runs ``top_route_09`` and ``top_route_10`` in ``runs.csv``, on the tile of
``tile_route_05`` and the top netlist of ``top_route_08`` (36,906 cells at
synthesis); both repeat exactly at 8 threads. The sign-off runs named here
are in ``runs/signoff_runs.rst``.

Class 1: the clock spread of all ``clk`` sinks
----------------------------------------------

Failing lines (``make check-clock CLOCK_STAGE=final CLOCK_PARASITICS=signoff``
on ``top_route_08`` with the parasitics of ``signoff_top_02``, commit
``2ebad9b``)::

    SS clk: 12487 sinks, mean insertion 403.6 ps, 393.6 to 443.9 ps, skew 50.3 ps
    FAIL check_clock mkl_top: skew 50.3 ps, mean insertion up to 403.6 ps (limit 34 ps); clk skew at SS

Cause. Each SRAM clock pin hangs on a buffer of its own beside the leaf
buffer of its nearest register, fed from the same net (``flow/cts.tcl``). That
buffer was a BUFx4. Driving the 25 fF pin and its wire it took 58.7 ps with
a 79 ps slew at SS, where the leaf's BUFx12f beside it takes about 30 ps,
so the SRAM pins came 32 ps after the registers' mean (clock path of
``u_col_memory.bank_sram[1].lane_sram[3]`` on the placement estimate).

Fix. The SRAM buffer is a BUFx12f, the leaf buffers' own size
(``ram_clock_buffer`` in ``flow/mkl_top.tcl``, commit ``7ef3471``). Judged at
the clock tree stage first (``scripts/check_clock.py`` on ``cts.def``,
placement estimate)::

    before  SS 64.0 ps: SRAMs 515.9 to 530.3, registers 483.8 to 504.0, tiles 466.2 to 479.0
    after   SS 39.0 ps: SRAMs 491.4 to 505.1, registers 483.8 to 505.3, tiles 466.2 to 479.0
            FF 37.0 ps (was 48.0)

The SRAMs now lie inside the registers' span. What is left over 34 ps at
this stage is the tiles, 19 ps before the registers' mean on the estimate,
which times the clock wires at M5 resistance (a mean insertion of 491 ps,
against 404 ps extracted). On sign-off's parasitics of the routed top
(``top_timing_01``, layout ``top_route_09``) the tiles are 5.5 ps before the
registers' mean, and the check passes::

    SS clk: 12487 sinks, mean insertion 404.3 ps, 393.1 to 414.6 ps, skew 21.5 ps
      fakeram_256x128: 8, mean 410.0 ps; fakeram_256x64: 4, mean 407.6 ps
      mkl_tile: 12, mean 398.8 ps; registers: 12463, mean 404.3 ps
    FF clk: skew 19.6 ps
    PASS check_clock mkl_top: skew 21.5 ps, mean insertion up to 404.3 ps (limit 34 ps)

The check at the tree stage on the placement estimate still reads 39.0 ps
and is not a gate; the final check on sign-off's parasitics is.

Flow timing, ``top_route_09`` (commit ``7ef3471``):

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
cts          -42.16       -9137.88   14.62      -24.95     41
groute       19.20        0.00       21.17      6.35       17
droute       25.37        0.00       13.50      5.67       17
final        25.37        0.00       13.50      5.67       8
============ ============ ========== ========== ========== ========

The clock tree stage ends short of setup and of hold into the SRAM inputs,
as in ``top_route_08``, and the repair on the global routes mends both. The
earlier SRAM clock costs their inputs setup and gives their outputs as
much; the worst setup end is now inside the column writer.

Class 2: the top's hold margin
------------------------------

``make worst-paths`` on ``top_timing_01`` (``top_route_09``), the worst hold
ends at FF in ``func``::

    5.3  282.0  0.1  0 2  u_spine.sp[338]$_DFF_P_/QN -> u_spine.sp[352]$_DFF_P_/SI
    6.6  282.1  0.1  0 2  u_spine.sp[456]$_DFF_P_/QN -> u_spine.sp[470]$_DFF_P_/SI
    6.7  276.9  0.1  0 2  u_spine.sp[623]$_DFF_P_/QN -> u_spine.sp[637]$_DFF_P_/SI
    ...  (all twenty are scan shift paths, QN straight to the next SI, 5.3 to 7.9 ps)
    14.1  47.3  32.6  0 3  haddr[2] -> u_ahb_regs.write_status$_SDFF_PP0_/D   (fclk, the first non-shift end)

Cause. Hold repair stops at its margin, 5 ps, and detailed routing takes
0.3 to 1 ps back; these paths have no cell between the two flops, and
their setup slack is hundreds of picoseconds.

Fix. ``hold_margin`` 10 at the top (commit ``5525f83``). ``top_route_10``:

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
cts          -42.16       -9124.57   17.99      -24.95     39
groute       23.47        0.00       23.75      10.00      19
droute       33.76        0.00       17.05      7.53       19
final        33.76        0.00       17.05      7.53       9
============ ============ ========== ========== ========== ========

2,171 delay cells (1,694 in ``top_route_09``), 74,998 cells of 10,820 um2
(with taps 11,281 um2), 22.0% SLVT; no overflow, no router violation, no
unrouted net, no open supply. Global routing reported one gcell edge over
its adjusted capacity by one track, with free tracks left.

Worst setup ends, ``make worst-paths`` on ``top_timing_01``::

    31.0  502.7  497.7  0 15  u_col_memory.u_writer.taken_q[2]$_SDFF_PP0_/QN -> u_col_memory.u_writer.option_q[1][0]$_SDFF_PP0_/D
    31.0  502.7  497.7  0 15  ... -> u_col_memory.u_writer.option_q[2][0]$_SDFF_PP0_/D
    33.7  736.3  237.9  0 12  dig_ready -> u_dig_fifo.committed_q[3]$_SDFF_PP0_/D
    ...   (sixteen more from dig_ready into u_dig_fifo, 36.9 to 39.6 ps, and col_data[46] at 38.1)

Setup at the top is limited by the column writer's option logic (fifteen
cells, with its capture flop 51 ps earlier on the tree than its launch) and
by ``dig_ready``'s port budget into the digest FIFO's output registers.

Class 3: the SRAM streams
-------------------------

The GDS merge had written the fakeram LEF abstracts into the GDS as drawn
metal. ``flow/stream.py`` now writes each cell without a layout (the kit's
SRAMs) as an empty cell, so sign-off takes it as a black box drawn as its
LEF pins, and writes the GDS without time stamps, so that one layout always
streams to the same bytes (commit ``f9e8234``). Sign-off's DRC then fails on
nothing but the pending row itself (``top_decks_01``), and the row is gone
(commit ``71870db``). What the deck still marks on M4.S.2 was read: see
``runs/signoff_runs.rst``.

Class 4: the clock spread of ``top_route_10``
---------------------------------------------

Failing line (``make checks CHECK_STAGE=final CLOCK_STAGE=final
CLOCK_PARASITICS=signoff`` on ``top_route_10`` with the parasitics of
``signoff_top_03``)::

    SS clk: 12487 sinks, mean insertion 403.2 ps, 389.1 to 424.4 ps, skew 35.3 ps, 21.3 ps at most from the mean
      mkl_tile: 12, mean 395.3 ps; registers: 12463, mean 403.2 ps, 391.9 to 424.4 ps
    FAIL check_clock mkl_top: skew 35.3 ps, mean insertion up to 403.2 ps (limit 34 ps); clk skew at SS

Cause. 28 absorb and mid-spine registers (``u_absorb.rate[477]`` to
``[509]``, ``u_spine.rate_mid[455]`` to ``[480]``) arrive 15 to 21 ps after the
registers' mean. They hang on a branch that the tree builder padded with
five buffers in a row (``clkbuf_7_6_0`` to ``clkbuf_leaf_284``), fed from
``clkbuf_6_1_0`` about 114 um away. Its cells and places are the same in
both layouts; the wire from ``clkbuf_6_1_0`` came out 6.6 fF longer in
``top_route_10`` (28.9 to 35.5 fF), and its delay at SS rose from 41.1 to
52.5 ps, as the router went round the 477 extra delay cells of the higher
hold margin. Sign-off's own clock checks count no tile and passed.

The layout tool's own extraction, written out from the final database in a
scratch session, tracks sign-off's spread closely, so it serves to judge a
routed top in three minutes:

============== ======================= ==============================
layout         layout tool's RC        sign-off's parasitics
============== ======================= ==============================
top_route_09   19.2 ps                 21.5 ps (``top_timing_01``)
top_route_10   33.2 ps                 35.3 ps (``signoff_top_03``)
============== ======================= ==============================

Fix. The hold margin is 5 ps again (commit ``4966692``), and the flow then
repeats ``top_route_09`` byte for byte (``top_route_11``: the same DEF and
GDS). The hold margin of the top goes back to +5.3 ps, set by the same scan
shift paths. The branch itself stays fragile, since its feeding wire is
long, and the lasting fix belongs in the tree: a tree builder that does not
pad a branch so far from its driver, or a rebalancing step after detailed
routing, judged by this three-minute extraction.
