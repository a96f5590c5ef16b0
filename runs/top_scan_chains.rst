mkl_top: scan chains over 300 flops
====================================

Run ``top_place_05`` in ``runs.csv``.

The top has 11,837 flops. The scan swap leaves out the 10 synchronizer flops
with an asynchronous reset, and of the 11,827 scan flops 11,763 run on
``clk`` and 64 on ``fclk``. The ports give the top 31 ``clk`` chains (bits 96
to 126), which hold at most 9,300 flops at 300 a chain, so the stitch spreads
the flops evenly and every ``clk`` chain comes out at 379 or 380::

    scan_stitch: WARNING 11763 flops on clk need more than 31 chains of 300
    scan_stitch: chain 96 on clk, 379 flops
    ...
    scan_stitch: chain 127 on fclk, 64 flops

``make check-floorplan`` fails on each of them::

    FAIL chains:96: 379 flops on clk, 379 flops against 1 to 300

The registers by unit, from the synthesized netlist:

=============== =====
unit            flops
=============== =====
u_dig_fifo      3,342
u_store         2,630
u_absorb        2,054
u_col_memory    1,451
u_spine         1,345
u_sched           922
other              93
=============== =====

Either the top holds at most 9,300 ``clk`` flops, for example with the
digest FIFO in an SRAM or with fewer entries, or the port map gives the top
at least 40 ``clk`` chains. The tile chains (211 or 212 flops) and the
``fclk`` chain (64) meet the limit, and every tile chain reaches its own
tile's pins straight from the top's ports.
