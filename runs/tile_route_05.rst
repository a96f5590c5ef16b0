mkl_tile: supply over the pin edge, and the first passing sign-off
====================================================================

Run ``tile_route_05`` in ``runs.csv``, commit ``184d661``, from the netlist
and settings of ``tile_route_04`` with one change to the power grid.

Cause
-----

Sign-off's ``ir`` check of ``tile_route_02`` read 0.616% of static drop on
``VDD`` and 0.603% on ``VSS`` against 0.5%. Its voltage file, binned by x in
steps of 2.7 um, read 3.0 to 4.3 mV over the first 16 um from the pin edge
and 1.5 to 2.8 mV over the rest. The worst cells were the clock's leaf
buffers at x = 3.8 um, which drive the port registers of the bit slices
there; they lie midway between two M5 straps 5.4 um apart, so their current
runs up to 2.7 um along the M1 and M2 rails before it reaches a via stack.

Change
------

Three more M5 pairs (0.120 um, 0.072 um apart) at an offset of 3.0 um from
the first, which halve the strap pitch over the first 16 um of the core
(``flow/mkl_tile.tcl``, ``grid_straps``; ``flow/pdn.tcl`` takes a strap count).
Nothing else changed.

Results
-------

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
place        25.84        0.00       -10.09     ideal      8
cts          15.61        0.00       3.64       2.97       15
groute       -3.74        -3.74      7.16       2.59       15
droute       3.62         0.00       6.26       2.21       7
eco          5.63         0.00       6.54       2.35       6
final        5.63         0.00       6.54       2.35       2
============ ============ ========== ========== ========== ========

The repair on the global routes ended 3.7 ps short at one end, which
detailed routing and the ECO's sizing closed. The router ended with no
violations, no unrouted net and no open supply. The tile has 21,524 cells
(3,329 um2, 65% of the core), 18.9% of them SLVT.

Sign-off
--------

``signoff_tile_03``, a whole run with ``--record`` from a clean clone of
``184d661`` on a frozen copy of this layout, at 8 cores (34 minutes), passed
26 checks and failed ``record`` only on its own pending row, which the next
commit dropped together with the recorded ``runs/signoff.csv``.
``signoff_tile_04``, a whole run from a clean clone of ``148dec2`` on the same
copy, gave::

    PASS  ir      drop/VDD: 0.27443 % (at most 0.5), 1.92 mV at clkbuf_leaf_3_clk (5.022, 69.39)
                  drop/VSS: 0.35314 % (at most 0.5), 2.47 mV at clkbuf_leaf_33_clk (5.022, 89.64)
    PASS  slack   setup/func/SS: 0.006876 ns, bcast_in[21] to p_in_q[21]$_DFF_P_/D
    PASS  clocks  slew/func/TT: 26.286 ps (at most 60); port_skew/func/SS/clk: 0.0020101 ns (at most 0.034)
    PASS  record  17 of 17 items passed
    figures: synth_cells=20011 cell_area_um2=3296.1 wire_length_um=1.5842e+05 power_mw=22.228
             period_ns=0.68 setup_slack_ns=0.006876 hold_slack_ns=0.002095
    SIGNOFF PASS mkl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Sign-off's setup slack (6.9 ps) is 1.2 ps above the flow's, and its hold
slack (2.1 ps) 0.3 ps below the flow's at FF. The first ``ir``-only run on
this layout (``tile_ir_03``, ``--only ir,power``) read the same drop.

Not checked here: shift mode in the flow, and the slices' 2 um after
routing (``make check-slices`` reads them).
