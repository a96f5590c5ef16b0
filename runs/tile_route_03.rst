mkl_tile: electrical repair with scan_en free
=============================================

Runs ``tile_route_03`` and ``tile_route_04`` in ``runs.csv``, from the
netlist and settings of ``tile_route_02``. Only the flow's electrical repair
changed, at both levels (``runs/top_route_03.rst`` tells how the top found
each fault). In ``tile_route_03`` it runs with the case analysis on
``scan_en`` lifted, since sign-off checks the slews of the enable's tree
without it, and it added 65 cells to that tree. In ``tile_route_04`` it also
keeps 5% of each slew limit in hand and runs again after hold repair on the
global routes and in the ECO.

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
place        23.49        0.00       -10.09     ideal      8
cts          19.53        0.00       4.47       4.07       12
groute       4.99         0.00       9.25       7.44       12
droute       4.70         0.00       8.60       6.80       8
eco          5.43         0.00       7.92       5.40       5
final        5.43         0.00       7.92       5.40       2
============ ============ ========== ========== ========== ========

These are ``tile_route_04``. Global routing ended without overflow, and the
router with no violations, no unrouted net and no open supply. The tree is
103 to 107 ps at SS with 3.3 ps of skew. The tile has 21,494 logic cells
(3,315 um2, 65% of the core), 18.0% of them SLVT, with 964 delay cells.

Sign-off's slack, clocks, electrical and sdc checks pass on frozen copies of
both runs::

    tile_route_03  figures: period_ns=0.68 setup_slack_ns=0.01222 hold_slack_ns=0.004887
    tile_route_04  figures: period_ns=0.68 setup_slack_ns=0.008739 hold_slack_ns=0.003522

============== =========== ======= ========== =====
run            setup SS ps hold ps cells      SLVT
============== =========== ======= ========== =====
tile_route_02  10.65       2.84    21,453     18.1%
tile_route_03  9.13        5.45    21,518     18.4%
tile_route_04  5.43        5.40    21,494     18.0%
============== =========== ======= ========== =====

Not checked here: drc, lvs, the IR drop (still open from ``tile_route_02``),
shift mode in the flow and the slices' 2 um after routing.
