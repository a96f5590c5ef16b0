Release 1.1
===========

Release 1.1 is commit ``c7e070e``, made by attempt 3 below: one ``make
release`` in a clean checkout signed off both levels with the release bars,
ran our own checks, wrote the hand-off folders and compared their views
with the layout. This record keeps the three attempts, the fixes between
them and the runs that led to the last.

Attempt 1, ``release_1.1`` on commit ``ca3dfe3``
-------------------------------------------------

We cloned commit ``ca3dfe3`` into an empty folder, linked ``build`` to an
empty folder, and ran::

    make release SIGNOFF_CORES=10 RELEASE_RUN=release_1.1

It started at 01:34 UTC on 2026-12-27. The tile was rebuilt byte for byte as
``tile_route_05`` (DEF ``b6fa8b63...`` by MD5), its views came out equal to
the hand-off views of ``release_1.0``, and it was signed off with the
release bars in 38 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mkl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top was rebuilt byte for byte as ``top_route_12`` (DEF ``1606e268...``,
GDS ``beb4219e...``). Its sign-off failed four checks in its first 36
minutes, and we stopped the run at 02:53, since a release could no longer
pass::

    FAIL  structure    5 of 7 items passed, 88 s
            fail loop: 273 combinational loops not listed under [[allow]] what = "loop": ...
            fail drivers: 278 nets with drivers that can fight not listed under [[allow]] what = "drivers": dig_data[0], ...
    FAIL  equiv        4 of 7 items passed, 126 s
            fail outputs: 273 of 313 outputs differ from the synthesised netlist: hreadyout, dig_data[0], ...
    FAIL  rtl          4 of 7 items passed, 734 s
    FAIL  gatesim      12 of 24 items passed, 2175 s
            fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: digest (0, 0) ...

Lock, size, design, bench and coverage had passed by then. No hand-off
folder was written.

Cause. The output buffers of commit ``ca3dfe3`` moved each port to a new
net and left the driver and the inner loads on the old net, which kept the
port's name in the DEF. The layout tool's own netlist renames such a net
(``net_dig_data_0_``), so the flow's timing, CI's equivalence proof of that
netlist and the flow's own checks all passed. Sign-off writes its netlist
from the DEF, where the inner net and the port share a name, so each of the
278 buffered ports was tied to its own buffer's input.

Fix. The port keeps its net and its name, and the driver and the inner loads
move to the new net (``flow/place.tcl``). CI now runs sign-off's structure
check on each level's final layout, which fails on the layout of attempt 1
(exit status 1, the same two items as above).

Sign-off of the fixed layout, ``signoff_top_05``
-------------------------------------------------

A whole ``signoff run signoff/mkl_top.toml -j 12`` (no release bars) on
``top_route_14``, the layout of commit ``23fefe5`` built in the working
checkout, from 02:59 to 05:18 UTC, with CI running beside it for 36
minutes. Every check of the design passed, among them those that failed in
attempt 1::

    PASS  structure    7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  rtl          6 of 6 items passed, 1429 s
    PASS  gatesim      24 of 24 items passed, 1921 s
    PASS  slack        48 of 48 items passed, 4963 s
            setup/func/SS 0.01517 ns, u_col_memory.u_reader.request_pair_q[2] to u_col_memory.address_q[1][7]
            hold/func/FF 0.005322 ns
    PASS  clocks       16 of 16 items passed, 6785 s
    PASS  ir           2 of 2 items passed, 7288 s
            1.2604 % (at most 2) on VDD, 1.3457 % on VSS
    PASS  routing      6 of 6 items passed, 8337 s
    PASS  mutants      2 of 2 items passed, 2846 s
            note: survivor 3 (all) ... survivor 91 (control) ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail mkl_tile: build/signoff/mkl_tile/report.json says PASS, but changed since: rtl/mkl_col_memory.sv
    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 10542, recorded as 10818 (within 216)
            fail setup_slack_ns: 0.01517, recorded as 0.032406 (within 0.0136)
            fail wire_length_um: 1.8138e+06, recorded as 1.8522e+06 (within 3.7e+04)
    figures: ... synth_cells=36924 cell_area_um2=10542 wire_length_um=1.8138e+06 power_mw=446.57 setup_slack_ns=0.01517 hold_slack_ns=0.005322
    SIGNOFF FAIL mkl_top (not signed off): 28 passed; failed: levels, record

``levels`` failed because the tile's whole run in that build folder
predates the lint's change to ``rtl/mkl_col_memory.sv``, which is part of
the top's RTL; attempt 1 signed off the tile on the changed RTL. ``record``
failed because the layout's main figures moved: cell area 2.6% down, wire
length 2.1% down and the setup slack 17 ps down, still positive. The next
release needs a run with ``--record`` of the top's figures, committed with
``runs/signoff.csv``, before its ``make release``.

Own checks on ``top_route_14`` with the parasitics of ``signoff_top_05``::

    PASS check_xprop mkl_top: 0 of 741 samples with X or Z on col_ready, dig_valid, hreadyout, hresp; tree done
    PASS check_slvt mkl_top: SLVT 22.0% of 75202 cells (limit 25%)
    PASS check_scan_shift mkl_top: 48 chains of 64 to 266 flops, 12521 scan flops; 0 wrong, 0 broken, 0 flops off chain
    PASS check_clock mkl_top: skew 26.4 ps, mean insertion up to 347.8 ps (limit 34 ps)
    PASS check_slices mkl_top: 768 registers, worst 1.50 um from its line (limit 2 um)
    PASS check_drop_split: 0.353% + 1.346% = 1.699% of the supply
    FAIL flat_timing: WNS 12.3 ps, TNS 0.0 ps, worst hold -1.9 ps (ss 12.3/18.3, ff 154.2/-1.9; with parasitics)

The flat hold miss is on ``col_data[8]`` into ``u_col_memory.beat_q[8]``
(arrival 266.78 ps against 268.67 ps required at FF). The flat run counts
that input's budget from the register nearest the mean arrival over all
registers, the tiles' included, and the tiles' clock pins come 14.7 ps
before the top registers' mean at FF (6.2 ps at SS), against 5.5 ps at SS
in ``release_1.0``. The top's own sign-off meets the same end. The tile's
checks equal those of ``release_1.0``.

The tile's hand-off from the tile's whole run (``make handoff-mkl_tile``)
found its views equal to the ones the top read; with one byte appended to
the TT view that the top reads, it stopped as it must ("the tile's tt view
differs from the one that the top read", exit status 2).

Hand-off and views, from ``signoff_top_05``
--------------------------------------------

``make handoff`` wrote both folders (14 files each); the top's manifest
records "sign-off FAIL" for that run, as it stands. ``make check-views`` on
those hand-off views, now with the reset and scan ports and at SS, TT and
FF::

    PASS compare_views mkl_tile: 114 figures within max(0.5 ps, 1%), worst scan_out[7] max at SS: view 272.63 ps, layout 273.21 ps, diff -0.58 ps (-0.2%, optimistic)
    PASS compare_views mkl_top: 204 figures within max(0.5 ps, 1%), worst hreadyout max at FF: view 137.90 ps, layout 137.48 ps, diff +0.41 ps (+0.3%, pessimistic)

    SS     setup    frst_n           fclk     313.27    313.25     0.02    0.0%  pessimistic u_ahb_regs.rdata_reg[1]$_SDFF_PP0_/D

With its own buffer on ``hreadyout``, ``frst_n``'s setup at ``fclk`` agrees
within 0.02 ps at SS, where release 1.0's view was 182.35 ps off.

Before and after, the views' comparison on release 1.0's hand-off views
(sample widened, run in a scratch folder) and on ``signoff_top_05``'s:

========== ====================== ====================== ======================
level      release 1.0, SS FF     release 1.0, widened   ``signoff_top_05``,
           sample                 sample, SS TT FF       widened sample
========== ====================== ====================== ======================
mkl_tile   60 figures, 0.07 ps    114 figures, 0.58 ps   114 figures, 0.58 ps
mkl_top    100 figures, 0.71 ps   3 flagged, 182.35 ps   204 figures, 0.41 ps
========== ====================== ====================== ======================

Left after attempt 1, and what was done
---------------------------------------

* The flat hold miss at ``col_data[8]``, 1.9 ps, with the tiles' registers
  14.6 ps ahead of the top's at FF. Commit ``354e9e1`` puts one BUFx3 in
  SLVT in front of each tile's clock pin (layout ``top_route_16``,
  ``runs/top_route_16.rst``). On a run of sign-off's extraction alone, own
  checks on that layout: flat timing +12.3 ps setup and +5.2 ps hold; the
  clock check 29.4 ps at SS and 18.4 ps at FF; the four-state, SLVT
  (22.0%), scan shift and slice checks passed.
* The record. ``signoff_top_06``: ``signoff run signoff/mkl_top.toml --only
  placement,size,routing,power,slack,constrained,exceptions,record --record
  -j 12`` on ``top_route_16``, from 07:13 to 08:43 UTC in an experiment
  clone whose layout equals commit ``354e9e1``'s byte for byte (DEF
  ``7a7efdf0...``, GDS ``176f966c...``)::

      PASS  placement    4 of 4 items passed, 663 s
      PASS  slack        48 of 48 items passed, 2656 s
      PASS  exceptions   3 of 3 items passed, 4288 s
      PASS  constrained  19 of 19 items passed, 4288 s
      PASS  power        4 of 4 items passed, 4653 s
      PASS  routing      6 of 6 items passed, 5367 s
      N/A   record       13 figures were written to runs/signoff.csv, not compared
      figures: synth_cells=36924 die_area_um2=1.6904e+05 core_area_um2=1.6678e+05 cell_area_um2=10610 wire_length_um=1.8442e+06 power_mw=449.46 period_ns=0.68 setup_slack_ns=0.029862 hold_slack_ns=0.005162 timed_endpoints=73686 exceptions=11 excepted_endpoints=654 max_delays_ns=13.18

  ``runs/signoff.csv`` took those figures in commit ``c7e070e``. The bench
  figures were not run and stay as recorded (16, 16 and 20.025 cycles).
* CI from a clean clone of ``354e9e1`` with an empty home folder: 3
  passed, 33.4 minutes.

Attempt 2, ``release_1.1`` on commit ``c7e070e``
-------------------------------------------------

One ``make release SIGNOFF_CORES=14 RELEASE_RUN=release_1.1`` in a clean
clone of ``c7e070e`` with ``build`` linked to an empty folder, from 08:45
UTC. The disk filled during the tile's sign-off; coverage, mutants,
gatesim, rtl, power and ir could not run (``OSError(28, 'No space left on
device')`` and compiler errors behind it), so the tile failed and the run
ended at 09:20::

    SIGNOFF FAIL mkl_tile (not signed off): 21 passed; failed: coverage, mutants, gatesim, rtl, power, ir, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The build folders of older runs and clones (about 60 GB) were removed, and
the same command was run again from a fresh clone of the same commit.

Attempt 3, ``release_1.1`` on commit ``c7e070e``: the release
---------------------------------------------------------------

The same command in a fresh clone of ``c7e070e``, ``build`` linked to an
empty folder, from 09:21 UTC, with nothing else running beside it. The tile
was rebuilt byte for byte as ``tile_route_05`` (DEF SHA-256
``f020281e...``) and the top as ``top_route_16`` (DEF ``7a7efdf0...``, GDS
``176f966c...``).

The tile, with the release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mkl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal release 1.0's: setup +6.9 ps at SS (``bcast_in[21]`` to
``p_in_q[21]``), hold +2.1 ps at FF, drop 0.274% on VDD and 0.353% on VSS,
power 22.2 mW, clock slew 26.3 ps at TT.

The top, with the release bars (about two hours)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  rtl          6 of 6 items passed, 246 s
    PASS  bench        16 of 16 items passed, 905 s
    PASS  coverage     3 of 3 items passed, 930 s
    PASS  gatesim      24 of 24 items passed, 1437 s
    PASS  mutants      2 of 2 items passed, 1946 s
    PASS  power        4 of 4 items passed, 2042 s
    PASS  placement    4 of 4 items passed, 2414 s
    PASS  crossings    10 of 10 items passed, 2474 s
    PASS  grid         7 of 7 items passed, 2662 s
    PASS  electrical   13 of 13 items passed, 3371 s
    PASS  parasitics   3 of 3 items passed, 3379 s
    PASS  slack        48 of 48 items passed, 3382 s
    PASS  corners      11 of 11 items passed, 3382 s
    PASS  lvs          7 of 7 items passed, 3659 s
    PASS  drc          3 of 3 items passed, 4128 s
    PASS  exceptions   3 of 3 items passed, 5755 s
    PASS  clocks       16 of 16 items passed, 5755 s
    PASS  constrained  19 of 19 items passed, 5756 s
    PASS  sdc          21 of 21 items passed, 5756 s
    PASS  ir           2 of 2 items passed, 6204 s
    PASS  macros       15 of 15 items passed, 6206 s
    PASS  routing      6 of 6 items passed, 7218 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_permutation=16 bench_cycles_per_permutation_tree=20.025 bench_cycles_per_permutation_long=16 synth_cells=36924 die_area_um2=1.6904e+05 core_area_um2=1.6678e+05 cell_area_um2=10610 wire_length_um=1.8442e+06 power_mw=449.46 period_ns=0.68 setup_slack_ns=0.029862 hold_slack_ns=0.005162 timed_endpoints=73686 exceptions=11 excepted_endpoints=654 max_delays_ns=13.18
    SIGNOFF PASS mkl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items from its report::

    setup/func/SS  0.029862 ns, u_col_memory.u_reader.request_pair_q[0]$_DFF_P_/QN to u_col_memory.address_q[1][6]$_DFF_P_/D
    hold/func/FF   0.005162 ns, u_dig_fifo.out_q[27]$_DFFE_PP_/QN to u_dig_fifo.ring_q[2][43]$_DFFE_PP_/SI
    drop/VDD       1.277 % (at most 2), 8.94 mV at clkbuf_leaf_239_clk (90.396, 490.05)
    drop/VSS       1.3304 % (at most 2), 9.31 mV at clkbuf_leaf_239_clk (90.396, 490.32)
    slew/func/TT   34.5 ps (at most 60), u_spine.sp[122]$_DFF_P_/CLK; 0 of 12531 pins over

Our own checks on the final data with the parasitics of that run::

    PASS check_xprop mkl_top: 0 of 741 samples with X or Z on col_ready, dig_valid, hreadyout, hresp; tree done
    PASS check_slvt mkl_tile: SLVT 18.9% of 21524 cells (limit 25%)
    PASS check_slvt mkl_top: SLVT 22.0% of 74948 cells (limit 25%)
    PASS check_scan_shift mkl_tile: 8 chains of 211 to 212 flops, 1690 scan flops; 0 wrong, 0 broken, 0 flops off chain
    PASS check_scan_shift mkl_top: 48 chains of 64 to 266 flops, 12521 scan flops; 0 wrong, 0 broken, 0 flops off chain
    PASS check_clock mkl_tile: skew 6.0 ps, mean insertion up to 97.4 ps (limit 34 ps)
    PASS check_clock mkl_top: skew 29.4 ps, mean insertion up to 349.1 ps (limit 34 ps)
    PASS check_slices mkl_tile: 960 registers, worst 1.50 um from its line (limit 2 um)
    PASS check_slices mkl_top: 768 registers, worst 1.50 um from its line (limit 2 um)
    PASS check_drop_split: 0.353% + 1.330% = 1.684% of the supply
    PASS flat_timing: WNS 12.3 ps, TNS 0.0 ps, worst hold 5.2 ps (ss 12.3/18.1, ff 162.3/5.2; with parasitics)

Hand-off and views::

    PASS handoff mkl_tile: 14 files in build/handoff/mkl_tile, 980 signal pins on the west edge, sign-off PASS
    PASS handoff_sdc mkl_top func: mkl_top_func.sdc names no helper and times alike: setup 29.86 ps at SS, hold 5.16 ps at FF, with the project's SDC 29.86 and 5.16
    PASS handoff mkl_top: 14 files in build/handoff/mkl_top, 792 signal pins on the east and south and west edges, sign-off PASS
    PASS compare_views mkl_tile: 114 figures within max(0.5 ps, 1%), worst scan_out[7] max at SS: view 272.63 ps, layout 273.21 ps, diff -0.58 ps (-0.2%, optimistic); 19 ports at SS, TT, FF, 20 ps in, 4 fF out, derates sdc
    PASS compare_views mkl_top: 204 figures within max(0.5 ps, 1%), worst hreadyout max at FF: view 138.28 ps, layout 137.87 ps, diff +0.41 ps (+0.3%, pessimistic); 37 ports at SS, TT, FF, 20 ps in, 4 fF out, derates sdc

``make release`` exited 0 at 12:37 UTC, 3 hours 16 minutes after it
started. The flat check's bad case (a top parasitics file that holds only
the clock's net) failed as it must, with 92,654 loaded drivers unannotated
at each corner. In the top's hand-off views, ``clk``'s clock tree paths at a
20 ps transition are 312.6 to 358.6 ps at SS, 249.2 to 277.8 ps at TT and
213.5 to 242.2 ps at FF.

Left open at release 1.1: the spread of all ``clk`` sinks at SS is 29.4 ps
against the limit of 34, set by the tiles, which the tree builder left
14.6 ps apart; the SRAMs' typical-only view and their uncounted M4.S.2
markers; sign-off's mutant draw, which lists mutants 3 and 91 as survivors
that the project's proofs cover; ``scan_en`` outside the views' comparison;
and CI's 33.4 minutes against its aim of 30.
