mkl_top: clock tree and routing on the routed tile
==================================================

Runs ``top_route_01`` and ``top_groute_02`` in ``runs.csv``. The top read the
finished tile's abstract and its SS and FF views, and synthesis ran again on
the new SS view and the current RTL (36,191 cells, 12,038 registers).

Tile pins off the top's tracks
------------------------------

The first detailed route stopped before its first pass::

    [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/sbox_out[32] (mkl_tile).
    4708 pins have none ... 4708 pins of blocks lie on no track of their layer

The tile's pins lie on its own M4 and M6 tracks (pitches 48 and 64 nm), and a
tile origin at 165 um falls half a pitch off the top's. The floorplan now puts
each tile on the 192 nm grid that both layers share, which moves no tile by
more than 0.1 um, and the route ended with no violation.

Clock tree
----------

The tree is the tool's, bounded to 20 ps of skew with no skew on purpose, with
SLVT buffers and no copies of the twelve tile clock gates. The SRAM clock pins
come off the clock before the tree and go onto the leaf net of their nearest
register after it (3 to 10 um away). The tile clock pins are balanced to the
insertion delay that the tile's view states, so they arrive 90 ps before the
registers. The tree reaches the far tiles from the clock pin in the south west
corner, and the registers come out late with it::

    [INFO CTS-0901]  Latency 342.8 - 439.5 ps, skew 96.7 ps (tile pins included)
    network latency g_tile[3].u_tile/clk               202.33 (FF) to 214.80 (SS) earliest
    network latency u_store.lane_sram[3].u_sram.u_macro/clk   476.78 (FF) to 495.37 (SS) latest

At 440 ps of latency the 5% derates take 44 ps from every port path, which
times from a reference pin without reconvergence credit. The registers on the
stream ports' paths stay close to the mean (midway between early and late
arrival, as sign-off takes it): 3,542 of them lie within 10.0 ps at SS and
5.7 ps at FF, against the rule of 30 ps.

Results
-------

Global routing (M2 to M7, 0.25 adjustment) ends without overflow, and the
router with no violations, no unrouted net and no open supply.

============ ============ ============= ========== ========== ========
stage        setup SS ps  TNS SS ps     hold SS ps hold FF ps time (s)
============ ============ ============= ========== ========== ========
place        -19.29       -6558.22      4.87       ideal      52
cts          -73.79       -187393.74    18.04      -3.21      55
groute       -56.15       -55811.91     17.45      6.16       41
droute       -53.19       -65624.22     16.78      6.50       29
eco          -42.28       -69905.63     16.78      6.31       23
final        -42.29       -69915.32     16.78      6.31       10
============ ============ ============= ========== ========== ========

The failing ends after the ECO, by start and end:

======================== ====== =========
segment                  ends   worst ps
======================== ====== =========
dig_ready to u_dig_fifo  3,244  -42.29
SP to P_in               502    -36.40
col_valid to col memory  42     -33.17
col_data to col memory   110    -29.77
P_out to SP              14     -34.76
u_store to u_store       27     -18.20
======================== ====== =========

``dig_ready`` still reaches every digest FIFO entry's enable from the port
(3,244 ends). SP to P_in and P_out to SP miss by 35 ps, about the derate that
the tree's latency costs them.

SLVT share
----------

Repair on the global routes buffered 16,946 nets for the noise of their
neighbours over the tiles, which no limit asks for, and took the top from
76,755 to 95,578 logic cells::

    [INFO RSZ-9972] Found 17022 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 17365 buffers in 16946 nets.

SLVT rose to 34%, and the swap back to LVT (cells with 60 ps of slack or more)
left 30.1% after the ECO, against the limit of 25%. A trial with that repair
turned off by the router's own setting (``top_groute_02``, not adopted) added
one buffer, kept 77,691 cells and 25.4% SLVT, and setup read -67.58 ps
instead of -56.15 ps at global route.

Failed or not checked
---------------------

Setup at SS (-42.29 ps) and the SLVT share (30.1%) fail. ``check_setup``
reports 30 unconstrained endpoints: ``hburst``, ``hprot``, ``htrans[0]`` and
``hwdata[31:11]``, which drive nothing, and ``u_ahb_regs.startup[1]``.
Not checked: sign-off's own timing and clock checks (the AHB and scan ports'
registers were not measured), drc, lvs and IR drop on ``final.gds``, shift
mode and the slices' 2 um after routing.
