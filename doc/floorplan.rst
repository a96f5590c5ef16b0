Floorplan and clocking
======================

``mkl_top`` is a 204.60 x 826.20 um block. Twelve copies of the hardened
tile stand in two columns of six beside a 92 um spine, above a south band
165 um tall that holds the stream pins, the twelve SRAMs and the control
logic. Every tile turns the edge that carries its wide ports towards the
spine, so each bit of the ring crosses the spine once on its way out of a
tile and once on its way back. The sizes below follow from the tile's first
synthesis and from the ring's timing. The settings that build them are in
``flow/mkl_tile.tcl`` and ``flow/mkl_top.tcl``.

.. figure:: img/mkl_top_place.png

   The placed top of ``top_route_08`` (commit ``484cd71``) with its cell
   density shaded. The tiles fill the two
   columns, the spine runs between them, and the SRAM pairs sit in the
   south band.

Tile outline
------------

The tile's first synthesis gave 20,011 cells and 3,009 um2 of cell area
(``runs/cells.rst``). The floorplan swaps all 1,690 flops for scan flops,
which adds 123 um2, and the tap cells add 33 um2, so the rows must hold
3,165 um2. At 62% utilization that needs a core of 3,165 / 0.62 = 5,105 um2,
and a 2:1 core of that area is w by 2w with w = sqrt(5,105 / 2) = 50.5 um.

The outline then has to fit the ASAP7 grid. A site is 0.054 um wide and a
row 0.270 um tall, and we keep a core margin of 0.54 um (10 sites or 2 rows)
on every side. For the die to be an exact 2:1 rectangle, the core height must
be twice the core width plus 1.08 um. Both are whole numbers of rows and
sites only when the core width is a multiple of 0.27 um, which gives two
candidates near 50.5 um:

================  ==========  ===========  ================
core (um)         area (um2)  utilization  die (um)
================  ==========  ===========  ================
50.22 x 101.52    5,098       62.1%        51.30 x 102.60
50.49 x 102.06    5,153       61.4%        51.57 x 103.14
================  ==========  ===========  ================

We took the first, so the tile is 51.30 x 102.60 um, and the floorplan
reports it (``runs/tile_place.rst``)::

    scan_swap: 1690 flops swapped, 0 kept
    floorplan: die 51.30 x 102.60 um, utilization 62.1% (target 62.0%)

Placement repair brought the cells to 63.5% of the core (``tile_place_02``).

The tile is held at 62%, lower than usual, because its MDS network is bound
by wiring. Every tile takes all 768 spine bits, multiplies each input slot by
a constant map and sums the products in four groups (M1) and a final reduce
(S). Each output bit of ``y`` is a sum
over hundreds of input bits that enter along the whole pin edge, so the wires
fill the tile before the cells do. The trial global route on
``tile_place_02`` (``tile_groute_01``, M2 to M6) had no overflow, and 186
gcell edges were over the adjusted capacity while still having free tracks.
The margin is in use, and a denser tile would lose it.

Tile pin edge
-------------

The tile has 980 ports: ``bcast_in`` (768), ``absorb_in``, ``sbox_out`` and
``digest_out`` (64 each), ``ctl_keep``, ``ctl_binv``, ``clk``, ``scan_en``,
and ``scan_in`` and ``scan_out`` (8 each). All of them sit on the west edge
of the tile in its own orientation, alternating between M4 and M6 (490 on
each). ``flow/pins/generate.py`` writes them into ``flow/pins/mkl_tile.pins``.

Within each input slot the bits keep the spine's order, and the slots of one
MDS group stay together. Slot 0 is the tile's own pair. Its bits sit in the
middle of the edge, interleaved bit by bit with the same bits of
``absorb_in``, ``sbox_out`` and ``digest_out``, so that P_in, S, P_out and
the digest register of one bit sit side by side, each on the line of its own
pin. ``ctl_keep``, ``clk`` and ``ctl_binv`` follow bit 31, which puts ``clk``
at 51.30 um, the middle of the edge. The generator keeps 1.08 um free at each end, spreads the own block at
the mean pitch of 100.44 / 980 = 0.1025 um, and shares the rest of the edge
equally between the south and north sides:

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 20 14

   * - side
     - ports, south to north
     - pins
     - span (um)
     - pitch (um)
   * - south
     - ``scan_in``, ``scan_en``, slots 3, 4, 5 and 1
     - 265
     - 1.08 to 38.03
     - 0.139
   * - own
     - slot 0 interleaved with ``absorb_in``, ``sbox_out`` and
       ``digest_out``, with ``ctl_keep``, ``clk`` and ``ctl_binv`` after
       bit 31
     - 259
     - 38.03 to 64.57
     - 0.102
   * - north
     - slots 2 and 6 to 11, ``scan_out``
     - 456
     - 64.57 to 101.52
     - 0.081

With M4 at a pitch of 0.048 um and M6 at 0.064 um in y, the 102.60 um edge
has 2,137 M4 tracks and 1,603 M6 tracks. The 490 pins of each layer use 23%
of the M4 tracks and 31% of the M6 tracks. On the north side, where the
pitch is finest, neighbouring pins of one layer are 0.162 um apart, which is
3.4 M4 tracks or 2.5 M6 tracks, so at least one free track runs between any
two pins of a layer.

The pins face west because of the way the top places the tiles. The east
column takes the tile as it is (R0), which leaves its west edge facing the
spine. The west column mirrors the tile about its vertical axis (MY), which
moves the pin edge to the east, again facing the spine. This mirror keeps the
height of every pin, so both tiles of a row present the same bit order from
south to north, and one abstract serves both columns.

The slice registers follow the pins. The placement script puts each of the
960 registers of P_in, S, P_out and the digest on the row of its pin, as
near the edge as the row allows and within 1.5 um of the pin's line. That
leaves 0.5 um of the 2 um slice target for later legalization. Each group of
64 M1 registers stands in a column 14 um in from the edge, spread over the
band of its group's pins:

======  =========  ===========
group   slots      band (um)
======  =========  ===========
1       3 to 5     2.4 to 29.1
0       0 to 2     29.2 to 69.7
2       6 to 8     69.8 to 85.3
3       9 to 11    85.4 to 100.8
======  =========  ===========

Top outline
-----------

The top's outline follows the tile's abstract. Across the die there are 5 um
to the west edge, a 51.30 um tile, the 92 um spine, a second tile and 5 um to
the east edge::

    5 + 51.30 + 92 + 51.30 + 5 = 204.60 um

Up the die there are the 165 um south band, six rows of tiles with 8 um
channels between them, and 5 um to the north edge. The sum is rounded up to a
multiple of 1.08 um (four rows), so that the core, 1.08 um inside the die,
holds whole rows::

    165 + 6 x 102.60 + 5 x 8 + 5 = 825.60 um, rounded up to 826.20 um

Row r (0 to 5 from the south) holds tile 2r in the west column and tile
2r+1 in the east column, so tiles 0 to 3 are in the two lowest rows, 4 to 7
in the next two and 8 to 11 on top.

=================  ================  ====================================
part               x (um)            y (um)
=================  ================  ====================================
west tiles (MY)    5.00 to 56.30     from 165.0 + 110.6 r, 102.60 tall
spine              56.30 to 148.30   165.0 to 820.6
east tiles (R0)    148.30 to 199.60  from 165.0 + 110.6 r, 102.60 tall
south band         0 to 204.60       0 to 165.0
=================  ================  ====================================

The channels between rows are 8 um, within the 10 um that a plain channel may
have. To keep them plain, the rows are cut out of both tile columns and out
of half a channel (4 um) on the spine side, from 4 um below the lowest tiles
to the north edge. Cells in the spine can therefore be placed between
x = 60.30 and 144.30 um, which is 84 um.

The south band holds the SRAMs as facing pairs. The two SRAMs of a pair turn
their pins towards the 12 um channel between them, and the west one is
mirrored. Each pair of column SRAMs (16.72 x 84.00 um) holds the two banks
of one lane, that is the two SRAMs that take beat ``i mod 4`` of a block. The
four pairs are centred at 1/8, 3/8, 5/8 and 7/8 of the die width (25.6,
76.7, 127.9 and 179.0 um) and stand from 12 to 96 um above the south edge.
The digest SRAMs (16.72 x 42.00 um) pair lanes 0 and 1 and lanes 2 and 3,
above the two middle column pairs, from 100 to 142 um. The 23 um of the band
above the SRAMs and the gaps between the pairs hold the scheduler, the
absorb stage, the digest FIFO, the register file and the stream logic, which
continue into the spine. With the tiles and SRAMs counted, the placed top
fills 53.2% of its core (``top_place_05``, an estimate).

Spine
-----

The spine carries the ring between the tiles and SP. The broadcast trunks
run on M7 in the middle of the spine, one for each of the 768 SP bits, at
the x of its SP register. The SP registers stand in bit order across the
spine at mid-height of the tile columns (y = 492.8 um, in the channel between
rows 2 and 3), 0.096 um apart, so the trunks span 73.7 um. The collect wires
from each tile's ``sbox_out`` to SP run on M5. The spine also holds the
mid-spine register stage for ``absorb_in`` and ``ctl_*``, the capacity
constants beside tiles 8 to 11, the repeaters and the twelve tile clock
gates.

The width follows from the vertical tracks. In 92 um there are
92 / 0.064 = 1,437 M7 tracks and 92 / 0.048 = 1,916 M5 tracks. The supply
straps block about 20 of every 169 M7 tracks and 8 of every 112 M5 tracks,
which leaves about 1,260 M7 and 1,780 M5 tracks for signals. The wires that
must pass are these:

* Just below SP there are about 1,150 ring wires, the 768 trunks and the
  384 collect wires of the six tiles in rows 0 to 2.
* Between rows 1 and 2 there are about 1,800 wires. They are the 768
  trunks, 256 collect wires from tiles 0 to 3, the 512 absorb bits on their
  way up to the mid-spine stage, the 256 bits of ``absorb_in`` on their way
  back down to tiles 0 to 3, and a few control wires.

The trunks take about 61% of the free M7 tracks, and all the wires between
rows 1 and 2 take about 59% of the free M5 and M7 tracks together. A 72 um
spine would have only 1,125 M7 tracks, fewer than the ring wires below SP,
which is why the spine is 92 um. The trial global route of ``top_place_05``
(``top_groute_01``, M2 to M7) had no overflow, with one gcell edge one track
over at the SP block. This is an estimate, since the tiles enter as their
placed abstracts.

Ring timing
-----------

Of the ten ring segments, eight lie inside the tile and two cross the spine,
P_out to SP and SP to P_in. Each of these two starts at a flop in one level
and ends at a flop in the other. An RVT scan flop at SS has about 100 ps
from clock to output and 36 ps of setup, so a 680 ps cycle leaves this much
for wire and repeaters::

    680 - 20 (setup uncertainty) - 100 - 36 = 524 ps
    524 / 1.05 (5% late derate)            = about 500 ps

The constraints split each segment between the levels at the tile's pins.
The tile SDC gives the tile's inputs 560 ps of input delay and its outputs
540 ps of output delay, both counted from the mean clock arrival at the
registers:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - segment
     - top's share
     - tile's share
   * - SP to P_in
     - 560 ps from the SP clock edge to the ``bcast_in`` pin, for SP's clock
       to output, the trunk and its repeaters
     - 680 - 20 - 560 = 100 ps from the pin to P_in, for a short wire and
       setup
   * - P_out to SP
     - 540 ps from the ``sbox_out`` pin to SP, for the collect wire, its
       repeaters, the constant XOR and setup
     - 680 - 20 - 540 = 120 ps from the clock edge to the pin, for P_out's
       clock to output and a short wire

The same input budget holds for ``absorb_in`` and ``ctl_*``, and the same
output budget for ``digest_out``. The tile's share can be small because its
slice registers sit at their pins.

The top's share has to cover the longest spine wires. SP sits at
y = 492.8 um, so the ``sbox_out`` pins of a tile in row 0 or row 5 are
290 um from SP along the spine. The collect wires of a tile cross up to
77 um of the spine, which makes P_out to SP up to about 370 um. The farthest
``bcast_in`` pin is 326 um from SP along the spine, and a trunk at one side
of the SP block feeds the tiles of the far column 83 um across, so SP to
P_in is up to about 410 um. The plan allowed about 430 um for this segment
with a 108 um tile. SP to P_in is the harder of the two, because every trunk
has twelve sinks.

We measured the segments after placement. The tile's figures come from its
own database. The top's figures rest on the tile's placed abstract and slow
view, so they are estimates.

=====================  ======  ===============  ==============  ===============
segment                budget  tile_place_02    top_place_05    top_groute_01
                       (ps)    slack (ps)       slack (ps)      slack (ps)
=====================  ======  ===============  ==============  ===============
``bcast_in`` to P_in   100     53.23
P_out to ``sbox_out``  120     28.60
P_out to SP            540                      62.55           42.05
SP to P_in             560                      55.35           -11.24
mid-spine to tile      560                      38.28           -34.75
=====================  ======  ===============  ==============  ===============

``top_groute_01`` is a trial global route with its parasitics. SP to P_in
loses 67 ps there against the placement estimate and misses by 11 ps, so the
broadcast needs stronger repeaters or wider trunks before routing.

The mid-spine stage lies outside the ring. ``absorb_in`` and ``ctl_*`` would
need 526 to 644 um (the plan's estimate) to reach the top rows from the
south band, so they are registered once half-way up the spine. In
``top_groute_01`` both halves of that path miss, ``u_absorb`` to
``u_spine.rate_mid`` by 58.78 ps and the mid-spine stage to ``absorb_in`` by
34.75 ps (estimates).

Clocks
------

``clk`` enters on the west edge of the top. Its tree drives the top's
registers and the twelve tile clock gates, and the SRAMs' clock pins are
leaves of that same tree, with no tree of their own. ``fclk`` enters on the
same edge and drives only the AHB register file.

Each SRAM's clock comes through its own clock gate, which the tree
balances as a register's clock gate (ICGx8DC in SLVT, which drives the
SRAM's 25 fF pin as a leaf buffer would), and 111 gates of register slices
of at most 64 bits each get a branch of the tree below them. With them the
tree is deeper: on ``top_route_25`` the mean insertion at SS is 422 ps.
Each tile's clock pin has a BUFx12f in SLVT in front of it, after the
tree (``runs/top_route_25.rst``).

Each tile has one integrated clock gate (``ICGx1_ASAP7_75t_R``), placed in
the spine on the row of the tile's ``clk`` pin, which is in the middle of the
tile's pin edge. The nearest free row is 4 um from the tile, because the rows
are cut back at the channel. The gate's enable comes from the scheduler's
next state through a register in the scheduler and a second one in the
mid-spine stage. It rises at least one cycle before the first load of a job
into an idle ring and stays high through the edge that captures the last
digest. The gate's test enable is ``scan_en``, so every tile clock runs in
``shift``.

The tile builds its own tree from its ``clk`` pin to its 1,690 flops, and
the tile's Liberty carries the resulting insertion delay. The top's tree must
balance it. Each tile's ``clk`` pin has to be reached earlier than the top's
registers by the tile's insertion delay and the gate's delay, so that P_in,
P_out and S see the same edge as SP and the mid-spine stage. The tile's
views come from its routed database, whose tree is 95 to 99 ps deep at SS
(``tile_route_05``), and the top's tree builder balances each tile's pin to
that. Sign-off's port-register skew is 10 ps at the top and 2 ps in the tile
against 34 ps (``runs/signoff_runs.rst``). Clock nets route on M4 to M6 in
the tile and on M4 to M7 in the top.

Power grid
----------

Both levels use the same grid over the rows. It has M1 and M2 rails along
the rows (0.018 um wide), M5 straps 0.120 um wide and M6 straps 0.288 um
wide, each as a VDD and VSS pair every 5.40 um. The tile adds three M5 pairs
over the first 16 um from its pin edge, which halve the M5 pitch where the
port registers and the clock's leaf buffers that drive them sit; without
them the tile's drop was 0.62% there (``runs/tile_route_05.rst``). The
tile's grid ends on M6, and its supply pins are its M6 straps.

The top adds M7 straps 0.544 um wide every 10.80 um, and M8 and M9 straps
1.600 um wide every 16.20 um, which carry no signal. At 32.40 um the west
tiles, whose nearest ``VDD`` strap east of them stood 17 um beyond their
edge, read 2.42% of drop (``runs/signoff_runs.rst``). The top's supply pins
are its M9 straps. Each tile's M6 straps join the top's M7 through via arrays at a cut pitch of 0.078 um,
and the SRAMs join at M4 and M5 with a 2 um halo. The platform gives M8 and
M9 no resistance, so the flow sets the extraction rules' values for them.

The static drop budget is 2.5% per rail. The top takes 2.0%, from its M9
pins, which are fed at the accelerator's bumps, down to the tiles' M6 pins.
The tile takes 0.5%, from its M6 pins to its cells. The top's analysis is to
load each tile with the power of the tile's own sign-off run, and it counts
5 mW for each 256x128 SRAM and 3 mW for each 256x64. The figures of each
level's sign-off run are in ``runs/signoff_runs.rst``.

Scan
----

The tile's 1,690 flops form eight chains on ``clk`` of 211 or 212 flops.
Each chain takes one eighth of the tile's width and runs in 2 um bands from
its ``scan_in`` pin at the south end of the pin edge to its ``scan_out`` pin
at the north end (``tile_place_02``). ``scan_en`` reaches the flops through a
buffer tree. At the top, chain c of tile t is scan bit 8t+c, and its ports
sit on the die edge of the tile's column above the south band. No chain
crosses a tile boundary.

ASAP7's scan flops have only an inverted output, like the flops they
replace, so every chain inverts its data at each stage.

The top has 11,837 flops. The 10 synchronizer flops with an asynchronous
reset stay out of scan, which leaves 11,763 scan flops on ``clk`` and 64 on
``fclk``. The number of the top's chains follows this first synthesis.
At 300 flops a chain, 11,763 flops need at least 40 chains, and we give the
top 47 ``clk`` chains (scan bits 96 to 142), about 250 flops each, and one
``fclk`` chain (bit 143). Each ``clk`` chain takes an equal share of the
flops from south to north and runs through it in 4 um strips, with its
falling-edge flops first, and no chain ends on a synchronizer's first stage.
The first placement had only 31 chains, which came out at 379 or 380 flops
each (``top_place_05``, see ``runs/top_scan_chains.rst``). Today the top
has 12,458 scan flops on ``clk``, in chains of 265 or 266, and 53 on
``fclk``, and 9 synchronizer flops stay out (``top_route_26``).
