mkl_top: clock gates on the registers that hold (top_route_21 to top_route_25)
==================================================================================

Runs ``top_route_21`` to ``top_route_25`` in ``runs.csv``, on the tile
``tile_route_06`` (rebuilt byte for byte, DEF ``17626653...``) and with power
recovery at both levels (``runs/top_route_20.rst``). Figures are at the
steady window (``runs/power_window.rst``); the baseline is release 1.1's
515.92 mW for the top with its tiles.

Cause
-----

In the breakdown of release 1.1 (``power_base_top``,
``runs/power_breakdown.rst``), 11,244 of the top's 12,463 registers change
their output in under a tenth of the window's cycles, and their clock pins
draw 19.3 of the 21.7 mW of register clock pins, besides the leaf buffers
that drive them. The largest groups: the digest FIFO's ring (2,770
registers, 4.9 mW, never changes in the window, since the sink is always
ready and digests pass through the output and skid registers), the absorb
unit's children queue (1,536, 2.5 mW) and the digest store's staging
entries (1,536, 2.5 mW), which hold in over 99.7% of the cycles. Each was
written as a register with a hold path, loaded on its enable and clocked in
every cycle.

Fix
---

``rtl/mkl_gated_register.sv`` loads ``d`` with its clock gated by the
enable, one clock gate (test enable on ``scan_en``) for each slice of at
most 64 bits, so that no gate clocks more registers than a leaf buffer
does. The FIFO's ten ring entries and its output and skid registers, the
absorb unit's three children entries and the store's three pairs of
staging entries use it, each gate enabled by exactly the condition that
loaded the register before, so the function is unchanged: 111 gates in
front of 6,459 registers. Synthesis gives 29,400 cells for 36,937.

Five layouts decided the clock tree and the last port buffer:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - clock tree
     - result
   * - ``top_route_21``
     - the register gates left to the tree builder; each SRAM's gate hung
       beside the leaf nearest the SRAM, among leaves with no gate above
       them (the fix for ``top_route_19``)
     - the workload passes on the final netlist and the netlist is proved
       equal to the RTL; top alone 127.95 mW (``power_top_route_21``), with
       the tiles 444.77 mW, -13.8%; but the spread of all ``clk`` sinks is
       100.9 ps at SS: the SRAM of bank 0, lane 2 came at 314.2 ps against
       the registers' 391.1 ps mean, its gate hung on the feed of the
       nearest leaf with no gate above it. Not kept.
   * - ``top_route_22``
     - the SRAMs' gates also left on the tree, as ICGx8DC (DEF
       ``dcb878a2...``)
     - SRAMs at 409.4 to 421.2 ps among the registers' 406.5 to 431.7; the
       tiles behind their BUFx3 at 428.5 to 443.2 ps, 18.5 ps after the
       registers' mean, so the spread is 36.7 ps at SS (20.2 at FF). Not
       kept.
   * - ``top_route_23``
     - as ``top_route_22`` with BUFx12f in SLVT in front of each tile's
       clock pin, the fastest of eight buffers tried in sta on
       ``top_route_22`` (4.6 ps under BUFx3 at SS, 1.8 ps at FF)
     - spread 27.6 ps at SS and 20.0 ps at FF; setup +33.1 ps and hold
       +5.9 ps at sign-off; but sign-off's electrical check failed one
       item, ``port_buffers``: ``hreadyout`` came straight from a NAND2,
       which synthesis now gave no other load, so placement's rule (a
       buffer at each output whose driver also feeds inner registers) left
       it alone
   * - ``top_route_24``
     - as ``top_route_23`` with placement buffering every output that a
       gate drives
     - one more buffer moved the whole placement and tree: spread 35.4 ps
       at SS (tiles 380.4 to 404.8 ps, registers 369.4 to 401.5). Not kept.
   * - ``top_route_25``
     - ``top_route_23``'s placement, tree and detailed route byte for byte
       (DEF ``a9747955...`` after detailed routing); the ECO stage then
       buffers each output that a gate drives alone: ``hreadyout``, one
       cell placed and two nets routed again
     - kept: figures below

top_route_25
------------

Layout of commit ``a6284cc``: DEF ``b3270096...``, GDS ``70e77428...``
(the same after commit ``a78f476``, which joins the ECO's new buffer to the
supplies in the ECO stage itself: CI's layout check of that stage had found
its VDD and VSS open in run ``ci_09``, which the finish stage then joined),
tile DEF ``17626653...`` (``tile_route_06``); 9,969 um2 of cells (release
1.1: 10,610), 22.0% SLVT; flow timing at the end +22.3 ps setup at SS and
+6.1 ps hold at FF, no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_20``
     - ``top_route_25``
   * - top alone, sign-off's power check
     - 152.49 mW
     - 134.82 mW (``power_top_route_25``)
   * - top with its tiles (12 x 26.402 mW)
     - 469.31 mW, -9.0%
     - 451.64 mW, -12.5%
   * - setup and hold, sign-off (``slack``)
     - +20.4 and +5.8 ps
     - +33.1 and +5.9 ps (``slack_top_route_25``, 48 of 48 items; electrical 13 of 13)
   * - flat over the top and its tiles, own check
     - +11.5 and +5.8 ps
     - +17.0 and +5.9 ps
   * - spread of all ``clk`` sinks, own check, SS and FF
     - 28.4 and 24.6 ps
     - 27.6 and 20.0 ps (``clock_top_route_25``, limit 34)

Sign-off's runs on these layouts, each alone with its own ``--out``
(excerpts)::

    power_tile_route_06:  PASS  power        3 of 3 items passed, 717 s
                          figures: power_mw=26.402
    slack_tile_route_06:  PASS  electrical   13 of 13 items passed, 75 s
                          PASS  slack        30 of 30 items passed, 75 s
                          figures: period_ns=0.68 setup_slack_ns=0.007987 hold_slack_ns=0.001898
    power_top_route_25:   PASS  power        4 of 4 items passed, 839 s
                          figures: power_mw=134.82
    slack_top_route_25:   PASS  electrical   13 of 13 items passed, 1138 s
                          PASS  slack        48 of 48 items passed, 1139 s
                          figures: period_ns=0.68 setup_slack_ns=0.033095 hold_slack_ns=0.005912

Own flat timing (``flat_top_route_25``, on the netlists and parasitics of
``slack_top_route_25`` and ``slack_tile_route_06``)::

    PASS flat_timing: WNS 17.0 ps, TNS 0.0 ps, worst hold 5.9 ps (ss 17.0/20.2, ff 165.8/5.9; with parasitics)

Breakdown of ``power_top_route_25`` (excerpt of the script's report)::

    By kind (mW):
      tiles                                      316.828   70.1%
      combinational logic                         57.488   12.7%
      SRAMs: stated per macro                     52.000   11.5%
      clock network: register clock pins          10.655    2.4%
      clock network: clock tree buffers            8.419    1.9%
      SRAMs: clock pin                             2.213    0.5%
      registers: data side                         2.050    0.5%
      leakage                                      1.800    0.4%
      clock network: clock gates                   0.136    0.0%
    By unit (mW, leakage included; the clock network apart):
      spine                           59.369   13.1%  logic 54.840, registers 4.529
      column memory                   46.439   10.3%  SRAMs 42.584, logic 0.515, registers 3.340
      digest store                    15.250    3.4%  SRAMs 13.234, logic 0.097, registers 1.918
      clock network                    8.609    1.9%
      scheduler                        2.719    0.6%  logic 1.025, registers 1.694
      absorb                           1.989    0.4%  logic 0.942, registers 1.047
      digest FIFO                      0.206    0.0%  logic 0.081, registers 0.125

Against the baseline the register clock pins fell from 21.69 to 10.66 mW,
the clock tree's buffers from 11.50 to 8.42 mW and the SRAMs' clock pins
from 47.47 to 2.21 mW; the spine's repeaters stand about where they were
(59.4 mW against 60.2). The clock tree is deeper behind the gates (the mean
insertion at SS rose from 357.1 ps on ``top_route_20`` to 422.0 ps), which
``top_route_21`` (127.95 mW, an unbalanced tree) shows costs about 7 mW.

Clock check excerpt::

    SS clk: 12487 sinks, mean insertion 422.0 ps, 411.6 to 439.2 ps, skew 27.6 ps, 17.2 ps at most from the mean
      fakeram_256x128: 8, mean 422.2 ps, 418.0 to 427.2 ps
      fakeram_256x64: 4, mean 416.2 ps, 414.0 to 419.0 ps
      mkl_tile: 12, mean 433.8 ps, 426.2 to 439.2 ps
      registers: 12463, mean 422.0 ps, 411.6 to 436.4 ps
    FF clk: 12487 sinks, mean insertion 274.1 ps, 263.5 to 283.5 ps, skew 20.0 ps, 10.6 ps at most from the mean
    PASS check_clock mkl_top: skew 27.6 ps, mean insertion up to 422.0 ps (limit 34 ps)

Checks of the RTL and netlists: the locked bench passes on the RTL (16 of
16 runs) and the workload on the final netlist (sign-off's power run);
``make equiv-top`` proves the final netlist equal to the RTL (EQUIVALENT);
``make unit``, ``make proofs proofs-bad`` and ``make lint lint-bad`` pass
(one waiver moved a line). The proof of survivor 91 reads the gated
registers of ``mkl_store`` in their enable form
(``tests/proofs/mkl_gated_register_enable.sv``), since the proof has one
clock: read as they are, the proof stopped with an error in a CI run from a
clean clone (``ci_08``), and with that model it passes and its bad copy
fails. Sign-off's coverage and mutants pass
(``lock,design,coverage,mutants`` on the RTL of this commit): the draw's
survivors are 2 (``more_blocks`` of context 7, the former 3), 91 (the load
of ``u_store.current_tag_q``) and a new one, 100: ``node_take`` stuck at 1
in the enable of the absorb unit's children entry 2, slice 0. That mutant
writes the store's offered children into entry 2 in every cycle in which
entry 2 is the next to be written, which corrupts it only while the queue is
full and entry 2 not yet read; the locked bench never fills the queue. A
new unit bench, ``tests/unit/mkl_absorb_tb.sv``, fills it in bursts
(8,259 of 20,000 cycles full) and passes on the RTL; on a copy with that
mutant it fails (218 errors, the first at cycle 437, 37 bits of the rate
word wrong).
