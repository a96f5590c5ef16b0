mkl_tile: clock tree, routing and views
=======================================

Runs ``tile_cts_01`` to ``tile_cts_03`` and ``tile_route_01`` in ``runs.csv``.
WNS and TNS are setup at SS, and hold is the worse of SS and FF. The flow
repairs with both corners loaded as scenes of one session, and the views are
written from the finished tile, one corner a session.

Input hold window
-----------------

Every input has a minimum delay of 0 against the registers' mean clock
arrival and a maximum of 560 ps, so a bit of ``bcast_in`` must take at least
the hold time, the 8 ps of hold uncertainty and the derate spread of the tree
at FF, and at most what the 100 ps budget leaves at SS. The input delay counts
from a reference pin, which gets no reconvergence credit, so both checks lose
10% of the clock latency to the 5% derates.

The first tree (``tile_cts_01``) used LVT buffers and the tree builder's own
skew. It came out at 145 ps and put the ``p_in_q`` registers 25 ps after the
mean, and hold repair stopped with 800 ends short::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-9488] 834 endpoints that miss hold take setup slack, which setup repair has to win back.

SLVT buffers with ``-may_skew 0`` took the tree to 100 ps with 3.7 ps of skew
(``tile_cts_02``). Hold repair then used RVT buffers, whose delay at SS is 1.9
times that at FF, and a bit that needed two of them lost setup. An RVT port
register also has a setup time of 30 to 36 ps at SS::

    ^ hold5386/Y (BUFx2_ASAP7_75t_L)     20.02
    ^ hold7754/Y (BUFx2_ASAP7_75t_L)     20.73
    -29.89  library setup time (SDFHx1_ASAP7_75t_R)
    -17.49  slack (VIOLATED)

The fix has three parts. The input port registers are swapped to SLVT before
the tree and kept from sizing (setup 13 to 23 ps, hold 5 to 7 ps). Hold repair
uses only the SLVT delay cells ``HB1xp67`` to ``HB4xp67``, which the general
list bars and which give 1.65 times their FF delay at SS. Ends that still miss
hold after the first pass may then take setup slack, and setup repair wins back
what it can.

============= ============= ============ ============ =============
run           tree (SS)     setup SS ps  hold ps      hold cells
============= ============= ============ ============ =============
tile_cts_01   145 ps, LVT   -2.56        -16.94       868
tile_cts_02   100 ps, SLVT  -0.72        -11.37       1094
tile_cts_03   100 ps, SLVT  -1.03        0.02         967
============= ============= ============ ============ =============

Routing
-------

Global routing (M2 to M6, 0.25 adjustment) has no overflow. Usage passes the
adjusted capacity on 531 gcell edges, all with free tracks. The kit states no
antenna rules, so ``check_antennas`` finds nothing and the repair adds
nothing. The router ends with no violations after six passes, and the ECO
stage repairs the last misses on extracted wires and routes its 403 nets again
without a violation.

============ ============ ========== ========== ========== ==========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ==========
place        26.22        0.00       -10.25     ideal      6
cts          -1.03        -1.05      8.38       0.02       26
groute       -4.21        -38.58     -1.15      -12.13     16
droute       -2.49        -25.46     -0.42      -11.18     4
eco          -2.85        -24.85     14.05      -0.77      4
final        -2.85        -24.97     14.06      -0.76      1
============ ============ ========== ========== ========== ==========

The finished tile has 22,028 logic cells (3,367 um2, 66% of the core), 17.9%
of them SLVT, and no unrouted net, open supply or router violation. Floorplan
takes 1 s, the GDS 3 s and the three views 7 s, so the tile goes from its
netlist to its views in about 70 s on 8 threads.

The views' insertion delay is 88 to 111 ps at SS and 49 to 62 ps at FF, by the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs. The 962 port
registers lie within 3.0 ps of the mean arrival at SS and 3.8 ps at FF.

Open
----

Setup misses by up to 2.85 ps at SS on 27 ends (24 ``p_in_q``, 2 ``absorb_q``
and ``digest_out[54]``), and hold by up to 0.77 ps at FF on 22 ``p_in_q``. The
inputs sit on the window above, which leaves 5 to 10 ps between the two checks. A minimum input delay above 0, for which the top's
spine wires have ample room, would open it.

Not checked: sign-off's own timing, drc and lvs on ``final.gds``, the IR drop,
shift mode (the flow times func), and the slices' 2 um after routing.
