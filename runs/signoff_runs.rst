First whole sign-off runs
=========================

These are the first runs of the sign-off command at each level, made while
the layouts were still moving, so each names the layout it read. The reports
themselves stay under ``build/`` and are not committed.

Tile, ``signoff_tile_01``
-------------------------

A whole run on ``tile_route_01`` (commit ``1f05c56``), about 60 minutes at
4 cores. 24 checks passed, among them bench, gatesim, coverage, mutants,
equiv, rtl, crossings, lvs, drc, routing and clocks::

    FAIL  slack   setup/func/SS: -0.003051 ns, bcast_in[455] to p_in_q[455]; 30 of 3380 endpoints miss
                  hold/func/FF: -0.001035 ns, bcast_in[700] to p_in_q[700]
    FAIL  ir      drop/VDD: 0.61729 % (at most 0.5), 4.32 mV at clkbuf_leaf_3_clk (3.834, 22.95)
                  drop/VSS: 0.56214 % (at most 0.5)
    FAIL  record  no runs/signoff.csv yet
    figures: synth_cells=20011 cell_area_um2=3334.3 utilisation_pct=66.0 power_mw=22.4
             clock_latency_ns=0.0966 clock_skew_ns=0.0074 port_skew_ns=0.0036

The slack misses were the input window of ``tile_route_01``. With the ring
inputs' minimum delay at 15 ps and SLVT output registers
(``tile_route_02``), a run of the timing and drop checks alone
(``signoff_tile_02``, ``--only slack,electrical,clocks,power,ir``, commit
``63e54c4``) gave::

    PASS  slack, electrical, clocks, power
    FAIL  ir      drop/VDD: 0.61586 % (at most 0.5), 4.31 mV at clkbuf_leaf_2_clk (3.834, 48.87)
                  drop/VSS: 0.603 % (at most 0.5)
    figures: power_mw=22.187 setup_slack_ns=0.012721 hold_slack_ns=0.002428

The drop peaks at x = 3.8 um, on the pin edge, where the clock's leaf
buffers drive the port registers and the M6 supply pins stop short of the
edge to leave the signal pins their tracks. The next fix is a denser M5 and
M6 supply near the pin edge, or supply pins nearer the edge between the
signal pin groups. It stays in ``signoff/pending``.

Top, ``signoff_top_01``
-----------------------

A whole run on a copy of ``top_route_01`` (the routed top of commit
``1f05c56``, taken aside while the flow went on), from a clean checkout of
commit ``cc469ff``, at 4 cores. The copy's synthesized netlist had already
been rebuilt from the reworked stream-port RTL, so equiv compared a netlist
with a layout of the RTL before it and failed for that reason alone::

    PASS  lock, size, design, rtl, placement, bench, coverage, gatesim, grid, power
    FAIL  structure  29 unread inputs not listed: hburst, hprot, htrans[0], hwdata[31:11]
    FAIL  lvs        gds/cells: g_tile[0].u_tile (mkl_tile) is not at its place in the GDS, and 11 more
    FAIL  equiv      6960 of 11764 registers' next states differ (the netlist of the newer RTL)
    FAIL  crossings  96 crossings with no [[crossing]] entry: scan_in[79] to g_tile[9].u_tile.scan_in[7]

Each has its fix in the following commits. The unread AHB inputs are
allowed with their reason, and the scan inputs are listed as static in
``func``. The GDS merge had placed the six mirrored tiles one tile width
off, because KLayout's DEF reader found no LEF size for the block and
mirrored it about its origin; ``flow/stream.py`` now places blocks from the
DEF with their LEF size. The timing, drop and DRC checks of this run were
still running when this record was written, and the run is not repeated on
``top_route_02`` yet, so the top has no whole sign-off report of its final
layout.

Flat timing, ``flat_01``
------------------------

``scripts/flat_timing.py`` on the top of ``signoff_top_01`` and the tile of
``signoff_tile_02``, each with its sign-off netlist and SPEF, at SS and FF
in ``func``::

    flat: 12 tiles, 353071 instances
    flat: ss setup -1.57 tns -4.22 hold -5.51
    flat: ff setup 174.57 tns 0.00 hold -16.68
    Startpoint: u_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_start_core.u_req_sync.stage1$_DFF_PN0_

Both misses are recovery and removal at the asynchronous clear of the
request synchronizer, driven by the core reset synchronizer's output. The
flow's repair works on setup and hold only and does not see them. The next
fix is a delay on that reset net in the ECO stage. The script prints only
the worst path of each corner, and the TNS of -4.2 ps at SS says that a few
more ends miss by a little, which this record has not read. The run also
loaded both of the kit's FF versions of the simple RVT library (211120 and
250407) and warned of arcs that differ between them, so its FF figures are
to be repeated with one version.

Mutants, ``mutants_top_01``
---------------------------

``--only coverage,mutants`` on the top (commit ``96dc2c0``): coverage
passed, and the bench caught 28 of 30 mutants over all modules and 17 of 20
in control logic. Three survivors now have a test (commit ``3a16472``): the
fabric's copy of the core reset released one edge early, the column writer's
beat count losing bit 9 across a stream gap past beat 511, and the leaf-area
wrap at the end of a bank. Two change no port under any input and stay as
survivors of that draw: ``more_blocks`` of context 7 inverted, whose only
reader samples it at the edges where it holds its true value, and the load
condition of ``u_store.current_tag_q``, a register that nothing reads. The
draw changes with the reworked stream-port RTL, so the next run is CI's.
