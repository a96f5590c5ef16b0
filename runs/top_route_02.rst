mkl_top: spine segments, clock root and SLVT share
=================================================

Runs ``top_groute_03`` to ``top_groute_06`` and ``top_route_02`` in
``runs.csv``. The top read the views of ``tile_route_02``. The trials
``top_groute_03`` and ``04`` started from the netlist of ``top_route_01``,
so that they show the layout's fixes alone. ``top_route_02`` is the netlist
of the RTL with the digest FIFO, column memory, digest store and register
file reworked (37,287 cells, 12,531 registers).

Noise repair and the SLVT share
-------------------------------

``top_route_01`` ended with 30.1% SLVT against the limit of 25%, because
repair on the global routes had buffered 16,946 nets over the tiles against
their neighbours' noise. No limit asks for that. The router's own setting
that turns it off now stands in the top's layout hook
(in ``tools/hooks/``), which the placement, clock tree, global
route and ECO stages source. The swap back to LVT then holds the share at
22.0% in every stage from global route on::

    cells: 13396 of 60543 SLVT, 77 back to LVT, 22.0% left

Spine segments
--------------

SP to P_in and P_out to SP missed by 36.4 and 34.8 ps in ``top_route_01``.
The broadcast path started at an RVT SP register with 95 ps from clock to
QN at SS, and both paths ran through chains of a dozen BUFx2 repeaters, many
of them added against noise::

    ^ u_spine.sp[250]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)     444.88
    v u_spine.sp[250]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      540.07
    ^ rebuffer15724/Y (BUFx2_ASAP7_75t_L)                 599.22
    ...
    ^ g_tile[0].u_tile/bcast_in[250] (mkl_tile)           1008.12
     -30.57   slack (VIOLATED)

The SP registers are now swapped to SLVT before the tree with the tile's
port registers (53 ps from clock to QN at SS) and kept from sizing. With the
noise repair off, the same netlist met both segments at global route
(``top_groute_03``).

We also tried the layers that the floorplan plans for the spine, by a rule
on the nets of each segment (a net rule of the router's own, set by a hook). With the
broadcast on M6 and M7 and the collect wires on M4 and M5
(``top_groute_05``), global routing passed, but the router was left with
397,318 violations. Each trunk's twelve tile pins lie on the two tile edges,
so the shortest tree runs its vertical wire along the edge, not at the
trunk's own track, and 768 such wires met at each edge::

    581 at ( 142.45 620.53 ) - ( 144.24 659.75 ): more nets than tracks

With M4 to M7 and M4 to M6 (``top_groute_06``) 19,997 violations were left
after 395 s of detailed routing. The segments meet without the rule, so the
flow sets none.

Clock root
----------

``clk`` entered the west edge at y = 148 um, and the first three levels of
the tree only carried it up the spine to the middle of the die. The pin now
lies in the channel between tile rows 2 and 3 (y = 490 um), level with SP.
The tree has 8 to 11 levels instead of 10 to 15, and the registers' mean
arrival at SS fell by 40 ps::

    top_route_01  [INFO CTS-0901]  Latency 342.8 - 439.5 ps, skew 96.7 ps
    top_route_02  [INFO CTS-0901]  Latency 294.5 - 404.5 ps, skew 110.0 ps

The range includes the tile clock pins, which the tree reaches early by the
tile's insertion delay. A pin in the channel between rows 1 and 2 (y = 382
um) gave the same depth. We did not try the foot of the spine on the south
edge, which lies 400 um below the middle of the tree, as far as the corner
did, and would split the stream pins.

Reconvergence credit is on in every session of the flow and in sign-off's
(OpenSTA's default, which ``flow/common.tcl`` now sets), so the derates count
only where two clock paths part. Port paths still pay 10% of the latency at
their registers, since an input delay counts from a reference pin, which
gets no such credit.

============================ ============= ============= =============
segment (SS setup, ps)       top_route_01  top_groute_04 top_route_02
============================ ============= ============= =============
SP to P_in                   -36.40        20.22         79.49
P_out to SP                  -34.76        100.67        59.04
mid-spine to tile            n/a           56.55         99.02
column stream inputs         -33.17        17.15         28.03
``dig_ready``                -42.29        12.37         37.84
digest stream outputs        -6.93         -21.89        50.43
============================ ============= ============= =============

``top_route_01`` and ``top_route_02`` are after the ECO on extracted wires,
``top_groute_04`` at global route.

Results
-------

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
place        28.29        0.00       -6.83      ideal      33
cts          3.69         0.00       19.33      5.48       29
groute       22.77        0.00       20.42      7.70       16
droute       28.03        0.00       15.86      5.21       19
eco          28.03        0.00       15.86      5.21       10
final        28.03        0.00       15.86      5.21       12
============ ============ ========== ========== ========== ========

Global routing ended without overflow (2 gcell edges over the adjusted
capacity, with free tracks), and the router with no violations, no unrouted
net and no open supply. The top has 60,543 logic cells (9,413 um2), 22.0% of
them SLVT, against 95,611 and 30.1% in ``top_route_01``. The ECO found
nothing to repair.

Failed or not checked
---------------------

``check_setup`` still reports 29 unconstrained endpoints, the AHB inputs
``hburst``, ``hprot``, ``htrans[0]`` and ``hwdata[31:11]``, which drive
nothing, so ``make ci-flow`` fails on the constraints. Not checked: drc, lvs
and IR drop on ``final.gds``, shift mode and the slices' 2 um after routing.
