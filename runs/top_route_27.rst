mkl_top: the repairs of issue 23 (top_route_26 and top_route_27)
=================================================================

One layout run of the top carries the repairs of issue 23, on the tile
``tile_route_06``, whose RTL they don't touch and which was rebuilt byte for
byte (DEF ``17626653...``). Each repair has a test of the project's own that
fails on the RTL before it and passes after it.

Cut last column
---------------

After a column cut at beat ``L-1`` (no ``col_last`` there), the column
writer drops the later beats up to the next ``col_last``. Only ``rst`` and
``tree_start`` ended a drop, so one that was still open when the root left
kept ``col_ready`` high between trees, and the next tree's first column was
taken before its start and dropped. The scheduler now gives the root's
transfer (``tree_end``, the cycle of the pop) to the column memory, and the
writer clears its drop there (commit ``694b303``). The unit bench
``mkl_top_reset_tb`` runs seven cut trials (COL_BEATS 1 to 4, one to three
extra beats) from mkl_top's ports and checks the next tree's digests against
the model. On the RTL before the repair every trial failed, for example::

    FAIL at 1488847 ps: COL_BEATS 1 with 1 extra beats: col_ready high in 146 of the 150 cycles from the root's transfer at 219300 ps to START at 321347 ps, the first 1 cycles after the root
    FAIL at 1488847 ps: COL_BEATS 1 with 1 extra beats: 2 beats taken after the root's transfer and before the next START
    FAIL at 1181500 ps: COL_BEATS 1 with 1 extra beats, next tree: digest (0, 1) missing

DONE after a fabric reset, and the reset copies
-----------------------------------------------

``frst_n`` cleared the acknowledge synchronizer, so a tree whose root left
within about 1.5 ns after the release set no DONE. The bench's trials
(COL_BEATS 1 to 3, ``dig_ready`` 0 to 3 ``clk`` cycles after the release)
failed in 5 of 12 before the repair::

    FAIL at 11056347 ps: COL_BEATS 1, dig_ready 0 clk cycles after the release of frst_n, root 332 ps after it: STATUS 0x00, expected 0x02

Each domain's copy of the other's reset also reached the D side of many
flops at once, which no zero-delay simulation shows. ``make
check-reset-copies`` traces every such copy through the gate netlist. On the
synthesized netlist before the repair::

    u_start_core.u_fabric_reset_sync.stage2$_DFF_PN0_, clk copy of the fclk reset (from port frst_n): D side of 19 clk flops (u_start_core.ack$_SDFFE_PP0P_, ...); over the limit of 1
    u_ahb_regs.u_core_reset_sync.stage2$_DFF_PN0_, fclk copy of the clk reset (from u_reset_sync.stage2$_DFF_PN0_/QN): D side of 14 fclk flops (u_ahb_regs.aborted$_SDFF_PP0_, ...); over the limit of 1
    FAIL check_reset_copies mkl_top: 2 of 6 reset copies reach the D side of more than 1 flop of their domain

The register file now captures each transfer at its address edge and judges
it in its data phase, so that the fabric's copy of the core reset reaches
its logic through one flop, ``core_reset_seen``. The request, the
acknowledge history, the reset tail, a held copy of the configuration and a
reset-less acknowledge synchronizer are kept over ``frst_n``, and the core
has no copy of ``frst_n`` at all: its request synchronizer presets in reset,
and it takes a request only after seeing it low (commit ``d3a37d6``). On the
final netlist of ``top_route_27``::

    u_ahb_regs.u_core_reset_sync.stage2$_DFF_PN0_, fclk copy of the clk reset (from u_reset_sync.stage2$_DFF_PN0_/QN): D side of 1 fclk flop (u_ahb_regs.core_reset_seen$_DFF_P_)
    PASS check_reset_copies mkl_top: 4 reset copies, none reaches the D side of more than 1 flop of its domain

All unit benches pass on the repaired RTL, ``mkl_top_reset_tb`` with 617
checks in 7 cut-column and 13 fabric-reset trials.

Two faults found on the way
---------------------------

* The locked bench, run by sign-off (``bench_b``, on ``d3a37d6``), failed
  ``reset_handshake`` with seed 8: STATUS read ABORTED after both resets in
  each of the 20 steps. Sign-off's simulator gives the design the bench's
  release of ``frst_n`` at the edge at which the bench releases it, so the
  abort of a core reset first seen at the last edge with ``frst_n`` low
  landed after the release. Our simulator, which passed the same bench, keeps
  ``frst_n`` low at that edge. ABORTED now needs ``frst_n`` high at the edge
  before (commit ``bccbae3``), and the bench passed 16 of 16 on that RTL
  (``bench_c``).
* Sign-off's structure check on ``top_route_26`` found 11 constant outputs,
  ``hrdata`` bits that no field or ID sets, which came from flops before and
  now come from a mux. They are listed under ``[[allow]]`` with that reason.

frst_n's release
----------------

The SDC bounded ``frst_n`` to one ``fclk`` period and took its hold off. In
``func`` it is now an AHB input (1.25 ns maximum, 0 minimum, hold checked),
and only its assertion's path to ``hreadyout`` keeps a bound, as the locked
limits' new ``frst_n`` entry asks (commit ``b80c9b5``).

One-block leaves
----------------

Not changed: ``runs/throughput_01.rst`` measures 16.018, 16.011, 16.008 and
16.007 cycles a permutation at L = 1 to 4, and 16.000 from L = 5 to 99.

Layouts
-------

``top_route_26`` was built in the working checkout on the RTL of
``d3a37d6`` (flow: setup +19.2 ps at SS, hold +2.0 ps at FF) and rejected for
the two faults above. ``top_route_27`` is the layout of ``bccbae3``, built at
8 threads in a clean clone: DEF ``46be3afb...``, GDS ``11be2ed7...``, the
flow's setup +8.5 ps at SS and hold +5.9 ps at FF, no router violation,
22.0% SLVT, 12,458 scan flops on ``clk`` and 53 on ``fclk``.

Whole sign-off, with ``--record``
----------------------------------

In that clone, ``signoff run signoff/mkl_tile.toml --record -j 4``
(``signoff_tile_06``, 100 minutes beside other runs) and then
``signoff run signoff/mkl_top.toml --record -j 12`` (``signoff_top_07``,
05:27 to 07:50 UTC)::

    SIGNOFF PASS mkl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  crossings    9 of 9 items passed, 1120 s
    PASS  gatesim      24 of 24 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 3570 s
    PASS  power        4 of 4 items passed, 4298 s
            note: each mkl_tile counts with the 26.4 mW of its own run
    PASS  slack        48 of 48 items passed, 5962 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=10012 wire_length_um=1.7962e+06 power_mw=452.41 period_ns=0.68 setup_slack_ns=0.015919 hold_slack_ns=0.005613 ...
    SIGNOFF PASS mkl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items from the top's report::

    setup/func/SS    0.015919 ns, u_col_memory.u_reader.request_pair_q[0]$_DFF_P_/QN to u_col_memory.address_q[1][5]$_DFF_P_/D
    recovery/func/SS 0.27813 ns, u_reset_sync.stage2$_DFF_PN0_/QN to u_start_core.u_req_sync.stage2$_DFF_PN1_/SETN
    drop/VDD 1.4866 %, drop/VSS 1.5234 %
    power_mw 452.41 (at most 464.33)

The tile's figures: setup +8.0 ps, hold +1.9 ps, 26.40 mW, drop 0.306% on
VDD and 0.378% on VSS. ``runs/signoff.csv`` takes both runs' figures. The
top with its tiles draws 452.4 mW at the steady window, 12.3% under release
1.1's 515.9 mW.

Own checks on those runs' parasitics and layouts, all passed: flat timing
+15.9 ps setup and +5.6 ps hold; clock spread of all ``clk`` sinks 23.2 ps
at SS and 19.3 ps at FF (tile 5.9 ps); drop split 0.378% + 1.523% = 1.901%
of 2.5%; four-state, SLVT (16.5% and 22.0%), scan shift, slices and reset
copies.

Not run
-------

The hand-off folders and the views' comparison were not written on these
layouts, and ``make release`` was not run: a release can't renew the
record, so it follows on the commit that holds ``runs/signoff.csv``.
