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

Both readings were wrong, as ``flat_02`` to ``flat_05`` below show: the kit's
file named 211120 is a link to the 250407 one, so only one version was ever
read, and the script's parasitics reached no scene, so ``flat_01`` timed every
net with its pins' capacitance alone. Its misses are void.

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

Correction, from the proofs of ``make proofs`` (``tests/proofs/``): that
reason for 91 was wrong as written. ``return_tag_q`` does take
``current_tag_q`` on right reads, but that value reaches only
``land_tag_q``, and ``staged_tag_q`` takes ``land_tag_q`` only on left
landings, whose tag came from the head node. Both survivors are now proved
equal to the original at the ports of their module (``mkl_sched`` by
k-induction with four lemmas, ``mkl_store`` by signal correspondence and
PDR, both unbounded, from a start of zeros with the reset free), and each
proof fails on a bad copy that changes the ports.

Tile, ``signoff_tile_03`` and ``signoff_tile_04``
-------------------------------------------------

Whole runs on a frozen copy of ``tile_route_05`` (the tile with the denser M5
supply over its pin edge), each from a clean clone at 8 cores, about 34
minutes. ``signoff_tile_03`` (commit ``184d661``, with ``--record``) passed 26
checks and failed ``record`` only because its pending row had nothing left
to hold. ``signoff_tile_04`` (commit ``148dec2``, the row dropped and
``runs/signoff.csv`` committed)::

    PASS  ir      drop/VDD: 0.27443 % (at most 0.5); drop/VSS: 0.35314 % (at most 0.5)
    PASS  slack   setup/func/SS: 0.006876 ns, bcast_in[21] to p_in_q[21]$_DFF_P_/D
    PASS  drc, lvs, routing, clocks, electrical, bench, coverage, mutants, gatesim, equiv, rtl, crossings
    figures: synth_cells=20011 cell_area_um2=3296.1 power_mw=22.228 setup_slack_ns=0.006876 hold_slack_ns=0.002095
    SIGNOFF PASS mkl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The tile is signed off at this layout (``runs/tile_route_05.rst``):

.. image:: ../doc/img/mkl_tile.png
   :width: 120px
   :alt: the routed tile of tile_route_05

Top layout checks, ``top_lay_01``
---------------------------------

``--only ir,drc,lvs,slack,clocks,electrical,routing,grid,macros,placement,corners,parasitics``
on a frozen copy of ``top_route_07`` (the top on ``tile_route_05``, commit
``184d661``), from the main checkout with ``-D layout=``, at 6 cores. The
tile's power came from the ``--only ir,power`` run of ``tile_route_05``::

    PASS  placement, grid, lvs, macros, electrical, parasitics, slack, corners, clocks, exceptions, constrained, sdc
    FAIL  drc     rule/M4.S.2: 676 of 'Min. horizontal spacing between M4 : 40nm' at (133.90, 139.64) in mkl_top and 675 more
    FAIL  ir      drop/VDD 2.42 % (the solver's own figure in ir/VDD.log), worst in g_tile[4].u_tile

LVS now passes: the GDS merge places the mirrored tiles right. Every M4.S.2
marker lies on an SRAM's pin edge. The kit's fakeram abstracts put each
signal pin 24 nm deep on the macro's edge, and their own M4 supply stripes
start 48 nm in, so where a pin's track meets a stripe the two stand 24 nm
apart against 40. The kit has no layout for these macros, and the merged
GDS carries their LEF shapes; the top's own wires keep the rule. The row
stands in ``signoff/pending``.

The drop was worst in the west column of tiles, whose nearest ``VDD`` M9
strap east of them stood 17 um beyond their edge, with M7 straps 32.4 um
between M8 feeds. M8 and M9 carry no signal, so their pitch was halved to
16.2 um (``top_route_08``). The same solve, re-run by hand on the new layout
with the power of ``top_lay_01`` and the new M9 pins as sources, read 1.25%.

Flat timing, ``flat_02`` to ``flat_05``
----------------------------------------

``scripts/flat_timing.py`` on the top of ``top_lay_01`` and the tile of
``signoff_tile_03``, each with its sign-off netlist and SPEF, at SS and FF in
``func``. ``flat_02`` still read its parasitics with ``read_spef -corner`` and
showed 92 hold misses at FF, down to -22.7 ps, and -25.7 ps at SS. Its clock
buffers' loads were their pins' capacitance alone (2.4 fF where sign-off had
7.8 fF), and a run with the tile's SPEF in place of the top's gave the very
same figures, so no scene had parasitics. The script now reads each file
into the set named after its scene and counts the loaded drivers that no
file annotates (commit ``116f398``). ``flat_05``::

    flat: ss parasitics, 0 loaded drivers unannotated
    flat: ff parasitics, 0 loaded drivers unannotated
    flat: ss setup 12.29 tns 0.00 hold 20.46
    flat: ff setup 166.05 tns 0.00 hold 5.22
    PASS flat_timing: WNS 12.3 ps, TNS 0.0 ps, worst hold 5.2 ps (ss 12.3/20.5, ff 166.1/5.2; with parasitics)

The removal check at the request synchronizer's clear, the miss of
``flat_01``, has 73.9 ps of removal slack at FF and 355.5 ps of recovery slack
at SS. The bad case, a top SPEF that holds only the
clock's net, fails with 91,485 unannotated drivers (``flat_bad_p2``). Flat
timing on ``top_route_08`` waits for its own sign-off parasitics.

Top, ``signoff_top_02``
-----------------------

A whole run with ``--record`` on a frozen copy of ``top_route_08`` (the top
with the M8 and M9 pitch halved, on the tile of ``tile_route_05``), from a
clean clone of commit ``2ad8016`` at 8 cores, 2 hours 18 minutes. The
tile's power came from ``signoff_tile_04``, whose report the ``levels``
check read::

    PASS  lock, size, structure, design, equiv, bench, rtl, coverage, crossings, placement, gatesim, grid,
          mutants, power, ir, parasitics, electrical, slack, corners, macros, lvs, exceptions, constrained,
          clocks, sdc, routing, levels, goals
    OPEN  drc     rule/M4.S.2: 744 of 'Min. horizontal spacing between M4 : 40nm' at (133.92, 141.13) in mkl_top
                  and 743 more [open: the row in signoff/pending]
    PASS  ir      drop/VDD: 1.316 % (at most 2), 9.21 mV at _39835_ (79.029, 490.59)
                  drop/VSS: 1.2826 % (at most 2), 8.98 mV at g_tile[6].u_tile (30.65, 546.549)
    PASS  slack   setup/func/SS: 0.032406 ns, col_data[90] to u_col_memory.beat_q[90]$_DFF_P_/D
                  hold/func/SS: 0.012294 ns; removal/func/SS: 0.16729 ns at u_start_core.u_req_sync.stage1
    PASS  clocks  slew/func/TT: 29.57 ps (at most 60); port_skew/func/SS/clk: 0.0099714 ns (at most 0.034)
    PASS  mutants survivors 3 (more_blocks of context 7 inverted) and 91 (the load of u_store.current_tag_q)
    figures: synth_cells=36906 cell_area_um2=10818 wire_length_um=1.8522e+06 power_mw=448.85
             period_ns=0.68 setup_slack_ns=0.032406 hold_slack_ns=0.005295
    SIGNOFF OPEN mkl_top (not signed off): 28 passed; open: drc

.. image:: ../doc/img/mkl_top.png
   :width: 100px
   :alt: the routed top of top_route_08

The markers were 744 here and 676 in ``top_lay_01`` because the deck runs on
a sample of the die's windows. All lie on the SRAMs' pin edges, as above.
``record`` wrote the top's figures and compared none; the next whole run
compares them. The two mutants' survivors are the ones that change no port
under any input (see ``mutants_top_01``).

Flat timing and own checks on the final data
--------------------------------------------

``flat_06``: the top of ``signoff_top_02`` and the tile of
``signoff_tile_04``, each with its sign-off netlist and SPEF::

    flat: ss parasitics, 0 loaded drivers unannotated
    flat: ff parasitics, 0 loaded drivers unannotated
    flat: ss setup 12.29 tns 0.00 hold 12.29
    flat: ff setup 159.09 tns 0.00 hold 5.30
    PASS flat_timing: WNS 12.3 ps, TNS 0.0 ps, worst hold 5.3 ps (ss 12.3/12.3, ff 159.1/5.3; with parasitics)

The worst flat setup end lies inside a tile (``s_q`` to the inverse), 5.4 ps
better than the tile's own worst, a port path; flat hold at FF (5.3 ps) is
3.2 ps better than the tile's own.

``make check-drop-split``: ``PASS check_drop_split: 0.353% + 1.316% = 1.669%
of the supply`` (limit 2.5%). ``make check-xprop check-slvt check-scan-shift
check-slices`` with ``CHECK_STAGE=final`` on the same layouts: all pass
(SLVT 18.9% and 22.0%; 8 tile chains and 48 top chains shifted, 12,521 scan
flops at the top, once the chain tracer took clock inverters, commit
``2ebad9b``; slices 1.50 um worst).

``make check-clock CLOCK_STAGE=final CLOCK_PARASITICS=signoff`` fails at the
top, and stays a listed miss::

    SS clk: 12487 sinks, mean insertion 403.6 ps, 393.6 to 443.9 ps, skew 50.3 ps
      fakeram_256x128: 8, mean 435.9 ps; fakeram_256x64: 4, mean 437.7 ps
      mkl_tile: 12, mean 398.9 ps; registers: 12463, mean 403.6 ps, 393.6 to 413.2 ps
    FF clk: 12487 sinks, skew 32.1 ps
    PASS check_clock mkl_tile: skew 6.0 ps, mean insertion up to 97.4 ps (limit 34 ps)
    FAIL check_clock mkl_top: skew 50.3 ps, mean insertion up to 403.6 ps (limit 34 ps); clk skew at SS

The registers and the tiles span 19.6 ps at SS. The SRAMs' clock pins,
each on a buffer of its own beside its nearest leaf buffer since
``top_route_03`` (to keep their slew under sign-off's 60 ps), come 32 ps
after the registers' mean. Sign-off's clock and slack checks pass with it.
The next step is to take that buffer's delay out of the SRAMs' branch (a
smaller buffer from the leaf's own driver, or a leaf of its own built to the
registers' insertion) and judge it at the clock tree stage.

Third round: SRAM streams, the SRAMs' clock branch and both levels again
------------------------------------------------------------------------

The flow changes of this round are in ``runs/top_route_09.rst``.

``tile_decks_01``: ``--only drc,lvs`` on the tile of ``tile_route_05``,
streamed again without time stamps (commit ``f9e8234``), on a frozen copy
at 4 cores: both pass, the deck on 36 of the die's 66 windows.

``top_decks_01``: ``--only drc,lvs`` on ``top_route_09``'s top as streamed with
the SRAMs as empty cells, on a frozen copy at 4 cores, 45 minutes::

    PASS  lvs     7 of 7 items passed
                  note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
    FAIL  drc     fail pending/rule/M4.S.2: nothing fails under the pending row mkl_top:drc:rule/M4.S.2: remove the row
                  note: the deck ran on 349 of the die's 1743 windows; --seed draws others
                  note: 235000 markers lie in 16 rules that stock blocks break too, and are not judged

The row was dropped (commit ``71870db``). The deck's own reports
(``drc/window*.lyrdb``) still hold 409 M4.S.2 markers, which sign-off does
not count because each lies inside the box of its SRAM's pins. They were
read with a script of this round's (not committed; KLayout on the frozen
GDS, DEF and reports): each is the 24 nm gap between a signal pin of a
fakeram abstract and the same abstract's M4 supply stripe on that pin's
track; in each, the top's M4 wire that reaches the pin ends flush with the
pin's inner edge. Every top M4 shape inside an SRAM outline lies on one of
that SRAM's own pins (0.000 um2 off them, 16.7 um2 on the supply stripes,
which are the macro grid's via pads). The top's wiring adds no edge nearer
to the abstract than its own pin; left as it is.

``top_timing_01``: ``--only parasitics,slack,clocks,electrical`` on
``top_route_09`` at 4 cores, all four pass: setup +31.0 ps, hold +5.3 ps at
FF (13.97 at SS), clock skew 21.1 ps, port skew 10.8 ps, clock slew
29.4 ps. Its parasitics served the clock check (PASS, 21.5 ps at SS) and
``make worst-paths`` in ``runs/top_route_09.rst``.

Tile, ``signoff_tile_05``
~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run on the tile of ``tile_route_05`` with its GDS streamed without
time stamps, from a clean clone of commit ``f9e8234`` at 6 cores, 35
minutes::

    PASS  lock, placement, size, design, structure, equiv, parasitics, slack, electrical, corners,
          grid, lvs, crossings, exceptions, clocks, constrained, sdc, rtl, routing, power, ir,
          coverage, bench, gatesim, drc, mutants, goals, record
    figures: die_area_um2=5263.4 cell_area_um2=3296.1 power_mw=22.228 setup_slack_ns=0.006876
             hold_slack_ns=0.002095
    SIGNOFF PASS mkl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The outline goal (5264 um2) and the record (17 figures within 2% of
``runs/signoff.csv``) pass. ``make worst-paths`` on its parasitics::

    mkl_tile: max at ss, 20 paths (ps): slack, launch arrival, data delay, delay cells, cells, start -> end
    mkl_tile:      6.9    665.6     57.6   2   3  bcast_in[21] -> p_in_q[21]$_DFF_P_/D
    mkl_tile:      7.2    665.6     56.6   2   3  bcast_in[26] -> p_in_q[26]$_DFF_P_/D
    ...   (eighteen more bcast_in and absorb_in ports into their input registers, 7.4 to 10.8 ps)
    mkl_tile: min at ff, 20 paths (ps): ...
    mkl_tile:      2.1     72.1     13.4   1   2  bcast_in[588] -> p_in_q[588]$_DFF_P_/D
    mkl_tile:      2.2     72.1     13.5   1   2  bcast_in[591] -> p_in_q[591]$_DFF_P_/D
    ...   (bcast_in and absorb_in ports, 3.4 to 6.8 ps, and three shift paths at 6.7 to 6.8 ps)

Both tile margins are set by the same paths: a ring input straight into its
input register, timed by the port budget of the specification at both
ends. Its data path is one or two delay cells, which take about four times
as long at SS as at FF, so a picosecond more of hold at FF costs about four
of setup at SS. Neither margin is set by the tile's logic: its worst
logic path (``s_q`` to the inverse) had 12.3 ps in flat timing
(``flat_06``).

Top, ``signoff_top_03``
~~~~~~~~~~~~~~~~~~~~~~~

A whole run, without ``--record``, on a frozen copy of ``top_route_10`` (the
SRAM clock buffers at BUFx12f and the top's hold margin at 10 ps, on the
tile of ``tile_route_05``), from a clean clone of commit ``71870db`` at 8
cores, 1 hour 53 minutes. The ``levels`` check read ``signoff_tile_05``::

    PASS  lock, size, structure, design, equiv, bench, rtl, crossings, coverage, placement, grid,
          gatesim, mutants, lvs, drc, power, electrical, parasitics, slack, corners, ir, exceptions,
          clocks, constrained, sdc, macros, routing, levels, goals, record
    PASS  drc     3 of 3 items passed
                  note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
                  note: the deck ran on 349 of the die's 1743 windows; --seed draws others
    PASS  slack   setup/func/SS: 0.03806 ns, u_col_memory.u_writer.taken_q[0]$_SDFF_PP1_/QN to
                  u_col_memory.u_writer.option_q[1][0]$_SDFF_PP0_/D
                  hold/func/FF: 0.007508 ns, u_dig_fifo.ring_head_q[8]$_SDFFE_PP0P_/QN to u_dig_fifo.ring_q[1][12]$_DFFE_PP_/SI
    PASS  ir      drop/VDD: 1.3294 % (at most 2), 9.31 mV at clkbuf_9_20__f_clk (175.662, 56.43)
                  drop/VSS: 1.2826 % (at most 2), 8.98 mV at g_tile[6].u_tile (30.65, 546.549)
    PASS  clocks  slew/func/TT: 29.653 ps (at most 60); port_skew/func/SS/clk: 0.011314 ns (at most 0.034)
    PASS  record  18 of 18 items passed: setup_slack_ns 0.03806, recorded as 0.032406 (within 0.0136);
                  hold_slack_ns 0.007508, recorded as 0.005295; power_mw 448.9, recorded as 448.85;
                  cell_area_um2 10820, recorded as 10818; wire_length_um 1.8529e+06, recorded as 1.8522e+06
    PASS  goals   die_area_um2: 1.6904e+05 (at most 1.6905e+05)
    figures: synth_cells=36906 cell_area_um2=10820 power_mw=448.9 setup_slack_ns=0.03806 hold_slack_ns=0.007508
    SIGNOFF PASS mkl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record compared every figure with ``runs/signoff.csv`` as
``signoff_top_02`` wrote it and found each within 2%, so the file is kept
as it is. No setup, hold, slew or capacitance miss came with the new SRAM
clock branch or the SRAM streams (electrical 13 of 13, clocks 16 of 16).
The top's hold margin went from +5.3 to +7.5 ps and its setup from +32.4 to
+38.1 ps.

Top, ``signoff_top_04``
~~~~~~~~~~~~~~~~~~~~~~~

The clock check failed on ``top_route_10`` (35.3 ps, ``runs/top_route_09.rst``,
class 4), so the top's hold margin went back to 5 ps and the flow repeated
``top_route_09`` byte for byte (``top_route_11``). A whole run, without
``--record``, on a frozen copy of it, from a clean clone of commit
``4966692`` at 10 cores, 1 hour 51 minutes::

    PASS  lock, size, structure, design, equiv, bench, rtl, crossings, coverage, placement, gatesim,
          mutants, lvs, drc, power, electrical, parasitics, slack, corners, grid, ir, exceptions, clocks,
          constrained, sdc, macros, routing, levels, goals, record
    PASS  slack   setup/func/SS: 0.03104 ns (at least 0), u_col_memory.u_writer.taken_q[2]$_SDFF_PP0_/QN to u_col_memory.u_writer.option_q[1][0]$_SDFF_PP0_/D
                  hold/func/FF: 0.005337 ns (at least 0), u_spine.sp[338]$_DFF_P_/QN to u_spine.sp[352]$_DFF_P_/SI
    PASS  ir      drop/VDD: 1.345 % (at most 2), 9.41 mV at rebuffer67880 (79.11, 490.59)
                  drop/VSS: 1.402 % (at most 2), 9.81 mV at rebuffer69014 (78.732, 490.32)
    PASS  clocks  slew/func/TT: 29.4 ps (at most 60), u_spine.sp[52]$_DFF_P_/CLK; 0 of 12531 pins over
    PASS  record  pass: setup 0.03104, recorded as 0.032406 (within 0.0136); hold 0.005337, recorded as 0.005295 (within 0.0136);
                  power 448.92, recorded as 448.85 (within 8.98); wire length 1.8666e+06, recorded as 1.8522e+06 (within 3.7e+04)
    figures: cell_area_um2=10684 power_mw=448.9 setup_slack_ns=0.03104 hold_slack_ns=0.005337
    SIGNOFF PASS mkl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its parasitics equal those of ``top_timing_01`` but for the date line, so
the worst paths and the clock figures read there hold for this layout.

Own checks on the final data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``tile_route_05`` and ``top_route_11`` with the netlists and parasitics of
``signoff_tile_05`` and ``signoff_top_04`` (commit ``4966692``)::

    PASS check_xprop mkl_top: 0 of 741 samples with X or Z on col_ready, dig_valid, hreadyout, hresp; tree done
    PASS check_slvt mkl_tile: SLVT 18.9% of 21524 cells (limit 25%)
    PASS check_slvt mkl_top: SLVT 21.3% of 73496 cells (limit 25%)
    PASS check_scan_shift mkl_tile: 8 chains of 211 to 212 flops, 1690 scan flops; 0 wrong, 0 broken, 0 flops off chain
    PASS check_scan_shift mkl_top: 48 chains of 64 to 266 flops, 12521 scan flops; 0 wrong, 0 broken, 0 flops off chain
    PASS check_clock mkl_tile: skew 6.0 ps, mean insertion up to 97.4 ps (limit 34 ps)
    PASS check_clock mkl_top: skew 21.5 ps, mean insertion up to 404.3 ps (limit 34 ps)
    PASS check_slices mkl_tile: 960 registers, worst 1.50 um from its line (limit 2 um)
    PASS check_slices mkl_top: 768 registers, worst 1.50 um from its line (limit 2 um)
    PASS check_drop_split: 0.353% + 1.402% = 1.755% of the supply
    PASS flat_timing: WNS 12.3 ps, TNS 0.0 ps, worst hold 5.3 ps (ss 12.3/14.0, ff 157.8/5.3; with parasitics)

The last is ``flat_08``; its bad case (a top parasitics file that holds only
the clock's net) fails with 90,591 loaded drivers unannotated at each corner.
On ``top_route_10`` (``signoff_top_03``) the same checks had passed but the
clock check, and flat timing read +12.3 and +6.7 ps (``flat_07``).
