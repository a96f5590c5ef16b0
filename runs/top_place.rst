mkl_top: first placements at full size
=======================================

Runs ``top_place_01`` to ``top_place_05`` and ``top_groute_01`` in
``runs.csv``. The tile enters as its placed abstract and slow view
(``build/mkl_tile/views``), so every figure here is an estimate. The SRAMs
have a typical view only, derated by 10% in the constraints.

The outline follows the tile's abstract: two columns of six 51.30 x 102.60 um
tiles with 5 um to the die edge, a 92 um spine, 8 um channels between rows
and a 165 um south band, which gives a die of 204.60 x 826.20 um. The column
SRAMs stand as four facing pairs (the two banks of one lane) and the digest
SRAMs as two pairs above the middle ones. The SP registers are placed in bit
order across the spine at mid-height, 0.096 um apart, and each tile's clock
gate beside the tile's clock pin.

Broadcast segment
-----------------

In ``top_place_01`` placement ended with repair of slew and capacitance only,
and SP to P_in missed by 209 ps. The worst path had 18 buffers, the last
three of them BUFx2 added for slew after the timing-driven placement::

    ^ u_spine.sp[219]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      85.58
    ...
    ^ load_slew46638/Y (BUFx2_ASAP7_75t_R)                703.68
    ^ load_slew46639/Y (BUFx2_ASAP7_75t_R)                756.78
    ^ load_slew46640/Y (BUFx2_ASAP7_75t_R)                823.85
    ^ g_tile[0].u_tile/bcast_in[219] (mkl_tile)           829.81
                                                         -208.97   slack (VIOLATED)

We added ``repair_timing -setup`` after legalization in the placement stage
(as for the tile). The broadcast then met by 36 ps, and the worst path of
``top_place_02`` was ``dig_ready`` into the digest FIFO at -3.10 ps.

SLVT share
----------

With the next netlist (``top_place_03``) the repair left 26,174 SLVT cells,
34.8% of the 75,163 logic cells (taps left out), against the limit of 25%.
Almost all were repeaters (``rebuffer`` 20,263 and ``load_slew`` 975). In
``top_place_04`` we barred SLVT buffers and inverters, and setup missed by
134 ps (TNS -163 ns), so that was dropped. The placement stage now swaps the
SLVT cells with the most slack back to LVT until the share is 22%, taking
only cells with 60 ps or more. 9,639 cells went back to LVT, and WNS stayed
at -5.11 ps (``top_place_05``)::

    cells: 26174 of 75163 SLVT, 9639 back to LVT, 22.0% left

================= ======== ======== ======== ====================
segment           01 (ps)  02 (ps)  05 (ps)  05, global route (ps)
================= ======== ======== ======== ====================
P_out to SP       73.95    53.25    62.55    42.05
SP to P_in        -208.97  35.75    55.35    -11.24
mid-spine to tile -29.96   46.12    38.28    -34.75
whole design      -208.97  -3.10    -5.11    -58.78
================= ======== ======== ======== ====================

Global route
------------

A global route by hand on ``top_place_05`` (M2 to M7, 0.25 adjustment) had
no overflow, with one gcell one track over at the SP block::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

With its parasitics setup reads -58.78 ps (TNS -203 ps). The worst ends are
outside the ring: ``u_absorb`` to ``u_spine.rate_mid`` (-58.78 ps) and the
mid-spine stage to the tiles' ``absorb_in`` (-34.75 ps). SP to P_in loses
67 ps from the placement estimate to the routes and misses by 11 ps. The
mid-spine stage already sits half-way, so both of its segments need stronger
repeaters or a second stage. ``dig_ready`` into the digest FIFO (-5.11 ps at
placement) reaches every entry's enable straight from the port, with 306 ps
of input delay.

Failed or not checked
---------------------

``make check-floorplan`` fails the top's scan chains (``top_scan_chains.rst``).
Everything else there passes: stream pins in order on the south edge, tile
orientation and rows, channels of 5 to 8 um, a 92 um spine, no cell in the
tile columns or over a macro, SRAM pairs, supply up to M9 and signals up to
M7. Hold, the clock tree, detailed routing, IR drop and the slice distance
after routing are not checked yet.
