mkl_top: a CTRL write that frst_n cuts (top_route_28 and top_route_29)
======================================================================

One layout run of the top carries the repair of issue 27, on the tile
``tile_route_06``, whose RTL it doesn't touch and which was not rebuilt
(DEF ``17626653...``). The test of the project's own that shows it is a
unit bench and two proofs.

Cause
-----

The register file judged a CTRL write at the edge that ends its data phase
from ``write_q``, which ``frst_n`` clears only at that same edge, and from
``hwdata``, which a master in reset drives with no defined value. Since
issue 23, ``req`` and the held configuration are kept over ``frst_n``, so a
write whose data phase ``frst_n`` cut started a tree whenever bit 0 read 1
at that edge. A write of 0 to CTRL then left BUSY set and a tree waiting for
columns that nobody sends.

Fix
---

``req`` now sets on ``start_taken``, the START's decision gated with
``frst_n`` (commit ``48722fc``). The held configuration still loads on the
ungated decision and never samples ``frst_n``, so a ``req`` that rises as
``frst_n`` falls at that edge finds this START's configuration. A proof of
one edge with two independent samples of ``frst_n`` (``start_edge``, commit
``f81ea31``) passes on that design and fails on the plain gating of the
START's decision, as it must::

    start edge, proof: PASS, as it must
    [build/proofs/start_edge_bad] summary:   failed assertion start_edge_check.held_current at start_edge_check.sv:34.7-34.96
    start edge, bad: FAIL, as it must

Two edges with every flop's sample free showed one more case on that design.
``busy_state_q`` also took ``start_taken``, so when ``req`` saw ``frst_n``
high and ``busy_state_q`` saw it low, the next edge was not busy, and a
back-to-back START there reloaded the held configuration with COL_BEATS
and TREE_LOG already cleared by ``frst_n`` while ``req`` was high.
``busy_state_q`` now takes the ungated decision too (commit ``ea0291c``),
and the two-edge proof passes on it.

Tests
-----

The unit bench ``mkl_handshake_tb`` has a new test of cut CTRL writes
(``test_cut_start``), and ``test_fabric_reset_handshake`` now expects a tree
only when ``frst_n`` was high at the edge that ends the START's data phase.
On the register file before the repair (``ec6d310``) the bench failed 39 of
19,927 checks, for example::

    FAIL at 9049047 ps: CTRL write of 0 cut at 1400 ps: STATUS 0x01, expected 0x00
    FAIL at 9298847 ps: CTRL write of 0 cut at 1400 ps: 1 trees, expected 0
    FAIL at 6578847 ps: fabric reset 0 clk cycles into a START, frst_n 0 at the end of its data phase: 1 trees

On the repaired RTL: ``mkl_handshake_tb: PASS, 17625 checks, 91 trees``,
and every other unit bench passes.

=========================================== =========== ==========
trial (fall of ``frst_n`` after edge A)     before      after
=========================================== =========== ==========
CTRL write of 0, bit 0 set at 1.4 ns        tree, BUSY  nothing
START, bit 0 still set at D                 tree        nothing
START, bit 0 cleared at D                   nothing     nothing
START, fall 0.1 to 2.499 ns (six trials)    tree        nothing
START, fall 2.501 to 4.9 ns (four trials)   one tree    one tree
=========================================== =========== ==========

Layouts
-------

``top_route_28`` was the layout of the first repair (RTL of ``af19d72``),
with the flow's setup +5.1 ps at SS and hold +3.7 ps at FF. It was rejected
once the two-edge proof failed on that RTL, and its tile sign-off was
stopped after 12 minutes. ``top_route_29`` is the layout of ``ea0291c``,
built at 8 threads in the working checkout: DEF ``7d79e9fd...``, GDS
``f73da4ed...``, 28,977 cells from synthesis, the flow's setup +13.6 ps at
SS and hold +6.2 ps at FF, no router violation, 22.0% SLVT, and a ``fclk``
chain of 53.

On its final netlist, equivalence to the RTL passed (EQUIVALENT, with
``scan_en`` held at 0) and so did the reset copy check::

    PASS check_reset_copies mkl_top: 4 reset copies, none reaches the D side of more than 1 flop of its domain

Whole sign-off, with ``--record``
----------------------------------

In the working checkout, on ``ea0291c``, ``signoff run
signoff/mkl_tile.toml --record -j 7`` (``signoff_tile_07``, 15:25 to 16:17
UTC) and then ``signoff run signoff/mkl_top.toml --record -j 10``
(``signoff_top_08``, 16:17 to 18:58 UTC, beside CI's run ``ci_14``). The
tile's layout is unchanged, but its bench runs the whole top, so its run
records the top's RTL too, and the top's ``levels`` check failed on the run
of ``bccbae3``::

    fail mkl_tile: build/signoff/mkl_tile/report.json says PASS, but changed since: rtl/mkl_ahb_regs.sv

The two runs::

    SIGNOFF PASS mkl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 2181 s
    PASS  crossings    9 of 9 items passed, 7170 s
    PASS  power        4 of 4 items passed, 7554 s
            note: each mkl_tile counts with the 26.4 mW of its own run
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mkl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items from the top's report::

    setup/func/SS    0.025869 ns (at least 0), col_data[80] to u_col_memory.beat_q[80]$_DFF_P_/D
    hold/func/FF     0.005883 ns (at least 0), u_spine.sp[587]$_DFF_P_/QN to u_spine.sp[601]$_DFF_P_/SI
    drop/VDD 1.4863 %, drop/VSS 1.5234 %

=================== ==================== ====================
figure              ``signoff_top_07``   ``signoff_top_08``
=================== ==================== ====================
layout              ``top_route_27``     ``top_route_29``
setup at SS         +15.9 ps             +25.9 ps
hold at FF          +5.6 ps              +5.9 ps
cells at synthesis  28,904               28,953
cell area           10,012 um2           10,755 um2
power with tiles    452.4 mW             457.4 mW
drop VDD / VSS      1.487% / 1.523%      1.486% / 1.523%
=================== ==================== ====================

The tile's figures equal ``signoff_tile_06``'s: setup +8.0 ps, hold
+1.9 ps, 26.40 mW, drop 0.306% on VDD and 0.378% on VSS. The top with its tiles draws 457.4 mW
at the steady window, 11.3% under release 1.1's 515.9 mW and inside the goal
of 464.3 mW. The cell area rose by 7.4% for a one-gate change of RTL. The
new netlist missed setup by 28.9 ps at global route, against 73.7 ps before,
but repair took a different course there, and the routed top now holds
8,421 BUFx6f cells, 7,935 of them named ``rebuffer``, against 1,511 in
``top_route_27``. Their cost is the 4.9 mW above; we did not look further.

Own checks on those runs' parasitics and layouts, all passed: flat timing
+17.0 ps setup and +5.9 ps hold; clock spread of all ``clk`` sinks 24.7 ps
at SS and 24.9 ps at FF (tile 5.9 ps); drop split 0.378% + 1.523% = 1.901%
of 2.5%; four-state, SLVT (16.5% and 22.0%), scan shift (48 chains of 53
to 266 flops), slices (1.50 um) and reset copies.

Not run
-------

The hand-off folders and the views' comparison were not written on these
layouts, and ``make release`` was not run. The tile's layout was not
rebuilt in this run's checkout: its DEF is the one that ``signoff_tile_06``
judged. The rise in the top's cell area was left as it is, since a new
layout would have needed another whole sign-off of both levels.
