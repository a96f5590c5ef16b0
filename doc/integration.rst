Integration notes
=================

``mkl_top`` is delivered to the accelerator's top level as a hard block of
204.60 x 826.20 um. Both of its streams use the south edge, which abuts the
commit unit, its signals route on M1 to M7, and it takes its supply on M9.
Inside it holds twelve copies of the hardened tile ``mkl_tile`` and twelve
SRAMs (eight ``fakeram_256x128`` and four ``fakeram_256x64``). The sizes and
margins behind the layout are derived in :doc:`floorplan`, and the behaviour
at the ports and registers is given in :doc:`interface`.

Hand-off views
--------------

Each level is built in stages, and every stage writes under
``build/<level>/`` (``build/mkl_tile`` or ``build/mkl_top``). The views and
the make targets that write them are these:

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 44

   * - view
     - level
     - make target
     - file
   * - synthesized netlist
     - both
     - ``synth-tile``, ``synth-top``
     - ``build/mkl_tile/synth/mkl_tile.v``, ``build/mkl_top/synth/mkl_top.v``
   * - placed netlist and DEF, with the scan chains stitched
     - both
     - ``place-tile``, ``place-top``
     - ``build/<level>/place.v``, ``build/<level>/place.def``
   * - LEF abstract
     - both
     - ``mkl_tile-views``, ``mkl_top-views`` (``views`` for both)
     - ``build/<level>/views/<level>.lef``
   * - Liberty at SS, TT and FF
     - both
     - ``mkl_tile-views``, ``mkl_top-views``
     - ``build/<level>/views/<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - SDC
     - both
     - none, kept as sources
     - ``constraints/mkl_tile.sdc``, ``constraints/mkl_top.sdc``
   * - routed netlist, DEF and GDS
     - both
     - ``mkl_tile-finish``, ``mkl_top-finish``
     - ``build/<level>/final.v``, ``final.def``, ``final.gds``
   * - SPEF at SS, TT and FF
     - both
     - ``signoff-tile``, ``signoff-top`` (the sign-off command extracts)
     - ``build/signoff/<level>/parasitics/SS.spef`` and so on

``place-tile`` and ``place-top`` are the Makefile's short names for the
layout targets ``mkl_tile-place`` and ``mkl_top-place`` of
``flow/flow.mk``, and ``floorplan-tile`` and ``floorplan-top`` stop one stage
earlier. Each level's views are written from its routed database (the
stage that ``VIEW_STAGE_<level>`` names, ``final`` for both), one corner in
each session, since with several corners loaded the fast view got the slow
corner's clock-to-output, and without the constraints' driving cells, which
the timing model would count into every arc. The top's timing views leave
out the path exceptions that name ``-through`` or ``-to`` points, as the
layout tool warns, so they may be tighter than the block.

The SDC files hold both modes, ``func`` and ``shift``, chosen by
``SIGNOFF_MODE`` (a Tcl variable or an environment variable, ``func`` when
neither is set). They count the port budgets from the mean clock arrival at
the block's registers through ``at_mean_arrival``, which they take from the
sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), so they can only be
read where that helper is installed.

Pins
----

The south edge carries the two streams and nothing else. Its 410 pins are
spread from 10.225 to 194.375 um at a pitch of 0.450 um and alternate
between M5 and M7. From west to east they follow the commit unit's order,
with every bus in ascending bit order:

======================  =====  ====================
ports                   pins   x (um)
======================  =====  ====================
``col_valid``           1      10.225
``col_last``            1      10.675
``col_ready``           1      11.126
``col_data[127:0]``     128    11.576 to 68.757
``dig_valid``           1      69.207
``dig_ready``           1      69.657
``dig_level[4:0]``      5      70.108 to 71.909
``dig_index[15:0]``     16     72.359 to 79.112
``dig_data[255:0]``     256    79.563 to 194.375
======================  =====  ====================

This order is defined in ``flow/pins/generate.py``, which writes
``flow/pins/mkl_top_south.pins`` with a line for each pin (port, edge,
position in um and layer). The generator takes the die width from the
settings of both levels, keeps 10 um free at each end of the edge, and uses the layers
of ``stream_layers`` in ``flow/mkl_top.tcl``. Make runs it again whenever the
generator or either settings file changes, so the file is not edited by
hand. A change of the commit unit's order belongs in the generator.

The other 350 ports are placed by the pin placer within fixed stretches of
the west and east edges, and their exact positions are in the top's DEF:

* ``clk``, ``rst_n``, ``fclk``, ``frst_n`` and the AHB ports on the west edge,
  from 20 to 150 um above the south edge.
* ``scan_in`` and ``scan_out`` bits 96 to 143 on the east edge, from 20 to
  150 um, and ``scan_en`` on the east edge from 150 to 160 um.
* The chains of each tile (bits 8t to 8t+7) on the die edge of the tile's
  column, west for even tiles and east for odd ones, from 165 um up to
  5 um below the north edge.

Clocks and resets
-----------------

The targets are set at SS (0.63 V, 100 C), and hold must also be met at FF.
The two clocks are asynchronous to each other:

=======  ===========  ===========  ===============  ==============  =============================
clock    ``func``     ``shift``    setup            hold            drives
                                   uncertainty      uncertainty
=======  ===========  ===========  ===============  ==============  =============================
clk      680 ps       10 ns        20 ps            8 ps            ring, scheduler, SRAMs and
                                                                    both streams
fclk     2.5 ns       10 ns        60 ps            8 ps            AHB register file
=======  ===========  ===========  ===============  ==============  =============================

The block builds its own clock trees from its ``clk`` and ``fclk`` pins, and
the tile clocks are gated inside it. Because the port budgets count from the
mean clock arrival at the block's registers, the accelerator's clock at the
commit unit must be aligned with that arrival rather than with the clock pin.
The insertion delay is not known until the block has a clock tree.

=========  ======  ============  ============================  ================
reset      active  assertion     deassertion                   minimum low
=========  ======  ============  ============================  ================
rst_n      low     asynchronous  any time, synchronized by     3 ``clk`` cycles
                                 two flops inside
frst_n     low     asynchronous  synchronous to ``fclk``, as   2 ``fclk`` cycles
                                 the AMBA rule requires
=========  ======  ============  ============================  ================

``frst_n`` is used as delivered, so the accelerator must release it on an
``fclk`` edge. Flip-flops reset synchronously, so each clock must run while
its reset is low. The constraints bound ``rst_n`` to one ``clk`` period from
its pin and ``frst_n`` to one ``fclk`` period. What each reset does, alone
and together, is given in :doc:`interface`.

Port timing
-----------

Each budget is the time that the logic outside the block takes. An input
arrives that long after the clock edge, and an output must be at its pin that
long before the next edge. The constraints assume a ``BUFx2_ASAP7_75t_R``
driving every input and a ``BUFx4_ASAP7_75t_R`` driving each clock pin, and a
load of 4 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 17 17

   * - ports
     - clock
     - dir
     - ``func``
     - ``shift``
   * - ``col_valid``, ``col_data``, ``col_last``, ``dig_ready``
     - clk
     - in
     - 306 ps
     - 306 ps
   * - ``col_ready``, ``dig_valid``, ``dig_data``, ``dig_level``,
       ``dig_index``
     - clk
     - out
     - 272 ps
     - 272 ps
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - fclk
     - in
     - 1.25 ns
     - 1.25 ns
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - fclk
     - out
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in[142:0]``, ``scan_en``
     - clk
     - in
     - 340 ps
     - 5 ns
   * - ``scan_out[142:0]``
     - clk
     - out
     - 340 ps
     - 5 ns
   * - ``scan_in[143]``, ``scan_out[143]``
     - fclk
     - in, out
     - 1.25 ns
     - 5 ns

The minimum delay outside is 0 for every port. In ``func`` the scan ports
carry no data, so their setup is not checked there and their hold is. The
tile's own budgets (560 ps in and 540 ps out) split the spine's segments
inside the block and are derived in :doc:`floorplan`.

Scan
----

Scan flops are swapped in after the floorplan and stitched after the first
placement, so the synthesized netlists have no chains and the placed ones
do. ``scan_en`` must be held at 0 in normal operation. In ``shift`` it is 1,
both clocks run at 10 ns, and the tile clock gates are held open by their
test enable.

==========  ===================================  ======  =============
scan bits   chains                               clock   flops a chain
==========  ===================================  ======  =============
0 to 95     tile t, chain c at bit 8t+c          clk     211 or 212
96 to 142   the top's ``clk`` chains             clk     about 250
143         the top's ``fclk`` chain             fclk    64
==========  ===================================  ======  =============

No chain crosses a tile boundary. ASAP7's scan flops have only an inverted
output, so each chain inverts its data at every flop, and the top's chains
shift their falling-edge flops first. The 10 synchronizer flops with an
asynchronous reset are not in any chain. The top's chain count follows its
first synthesis (see :doc:`floorplan`).

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, 1.600 um wide and running the height of the core. There are 13 of
each net, with the ``VSS`` straps centred at 5.08 + 16.20 k um and the
``VDD`` straps 3.20 um east of them (k = 0 to 12). M8 straps of the same width
and pitch run east to west beneath them.

The block's static drop budget is 2.5% per rail, 2.0% in the top's grid and
0.5% in each tile's. The top's share is counted from the accelerator's bumps,
which must land on the M9 straps, down to the tiles' M6 pins. Any drop in
the accelerator's supply before the bumps comes on top of the 2.5%. The
analysis counts 5 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram_256x64``.

SRAM timing
-----------

The SRAMs have a single Liberty view, at typical conditions. The constraints
derate their delays by 10% either way and grow their setup and hold checks by
10% at every corner. A read takes 218 ps from the clock in that view, which
the late derate makes 240 ps, and every SRAM output is registered before any
logic. All timing on SRAM paths, at SS and at FF, and the SRAMs' share of the
power are estimates.

Registers
---------

The register file is a zero-wait-state AHB-Lite slave on ``fclk``. Its map,
its responses and the start handshake are given in :doc:`interface`.

Open items
----------

The figures below are those of the run records (``runs/signoff_runs.rst``).
The tile is signed off; the top is not.

* The top's DRC shows M4.S.2 markers (744 in ``signoff_top_02``) on every
  SRAM's pin edge, between the kit's fakeram signal pins and the same
  abstracts' own M4 supply stripes 24 nm from them. The kit has no layout
  for these macros, so the GDS carries their LEF shapes; a real SRAM's
  layout, merged at the chip, replaces them and must be checked there.
* The project's clock check reads a spread of all the top's ``clk`` sinks
  over its 34 ps limit: the SRAMs' clock pins come late and the tiles' early
  against the registers' mean. Sign-off's clock checks and the timing at
  both levels and flat pass.
* Every figure that rests on the SRAMs' typical-only view is an estimate,
  and so are the SRAMs' share of the power and drop.
