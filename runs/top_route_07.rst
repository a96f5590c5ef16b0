mkl_top: on the signed-off tile, and the M8 and M9 pitch
==========================================================

Runs ``top_route_07`` and ``top_route_08`` in ``runs.csv``. Both start from
the top's netlist synthesized on the views of ``tile_route_05`` (36,930
cells at synthesis; sign-off counts 36,906 in the netlist it reads).

``top_route_07`` (commit ``184d661``) took the new tile as it came. Sign-off's
layout checks on a frozen copy (``top_lay_01``, ``runs/signoff_runs.rst``)
passed slack, clocks and electrical, and failed DRC on the SRAM abstracts'
pin edges and the static drop, 2.42% on ``VDD`` against 2.0%, worst in the
west column of tiles.

``top_route_08`` (commit ``484cd71``) halves the pitch of the M8 and M9 straps
to 16.20 um (``flow/mkl_top.tcl``, ``grid_straps``). Nothing else changed,
but placement starts from the new floorplan, so the layout is new.

Results
-------

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
cts          -41.86       -9069.38   -2.28      -36.68     38
groute       19.29        0.00       19.90      5.56       23
droute       34.67        0.00       13.97      5.49       21
eco          34.67        0.00       13.97      5.49       13
final        34.67        0.00       13.97      5.49       12
============ ============ ========== ========== ========== ========

These are ``top_route_08``; placement took 45 s. As before, the clock tree
stage ended short of setup and of hold into the SRAMs, and the repair on
the global routes mended both. ``top_route_07`` ended at 18.52 ps of setup
and 5.64 ps of hold at FF. Global routing ended without overflow, and the
router with no violations, no unrouted net and no open supply. The top has
74,926 cells (11,279 um2, 53% of the core with the macros), 22.0% of them
SLVT. CI's layout part repeated the figures exactly from a clean clone.

Sign-off (``signoff_top_02``): setup +32.4 ps, hold +5.3 ps, drop 1.316%
on ``VDD`` and 1.283% on ``VSS``, all checks passed but DRC, which is open on
its pending row. Flat timing over this top and the tile of
``tile_route_05``: +12.3 ps and +5.3 ps (``flat_06``).

Views
-----

``make mkl_top-views`` wrote the top's LEF and its Liberty at SS, FF and TT,
each corner in a session of its own from the final database and the SDC
without driving cells, about 30 s a corner. The layout tool warned that the
timing model leaves out the path exceptions with ``-through`` or ``-to``
points, so the views may be tighter than the block, and that tiles' inputs
which are tied or switch as one are modelled one by one.

Not checked here: shift mode in the flow.
