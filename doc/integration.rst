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

``make handoff`` writes one folder a level, ``build/handoff/mkl_top`` and
``build/handoff/mkl_tile``, from the final layouts, their abstracts and the
parasitics of the last whole sign-off run (``build/signoff``). Release 1.0's
folders are listed, file by file, in ``runs/release_1_0.rst``. Each folder
holds these files, named after its level:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``, ``LEVEL.def``
     - the routed layout; the SRAMs are empty cells in the GDS (see SRAM
       timing and layout)
   * - ``LEVEL.lef``
     - the abstract: outline, pins, and obstructions over M1 to M9
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the timing model at SS, TT and FF
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - the routed netlist without and with supply ports
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - sign-off's parasitics at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as plain SDC, in ps and fF
   * - ``LEVEL_pins.csv``
     - every signal pin by edge and position (edge, position in um, port,
       direction, layer)
   * - ``MANIFEST``
     - the commit, the run, the sign-off verdict, and each file's size and
       SHA-256

Each timing view is written from the final database on sign-off's
parasitics of its corner, one corner in each session, since with several
corners loaded the fast view got the slow corner's clock-to-output. The
constraints are read without their driving cells, which the timing model
would count into every arc. Gates with two inputs on one signal are timed
arc by arc, as sign-off times them. The views leave out the path exceptions
that name ``-through`` or ``-to`` points, as the layout tool warns. How far
they lie from the block's own timing on its parasitics is given under Timing
views against the layout.

Since commit ``d002d27`` the tile's views that the top's synthesis, layout
and sign-off read (``build/mkl_tile/views``) are written the same way, on
the parasitics of a run of sign-off's extraction, and ``make handoff`` stops
if the tile's hand-off views differ from them. Release 1.0's top was still
built on views timed on the layout tool's own extraction.

The project's SDC files hold both modes, chosen by ``SIGNOFF_MODE``, and
count the port budgets from the mean clock arrival at the block's registers
through a helper of the sign-off command. The hand-off SDC gives the same
budgets in plain commands: each ``set_input_delay`` and ``set_output_delay``
names the register clock pin nearest the mean arrival at both SS and FF in
``-reference_pin``. ``scripts/handoff_sdc.py`` writes it and fails if the
file still names the helper or if the level, timed with it alone, differs
from the project's SDC by more than 0.01 ps.

Outline and keep-outs
---------------------

The block is a rectangle of 204.60 x 826.20 um with its origin at the
south-west corner, meant to be placed unrotated (``N``) so that its south
edge abuts the commit unit. It uses every metal from M1 to M9: signals route
on M1 to M7, and M8 and M9 carry its supply straps. Its LEF obstructs M1 to
M9 over the whole outline, so nothing of the accelerator routes across it,
and the accelerator reaches it only at its pins. Its standard-cell rows end
1.08 um inside the outline, and the block assumes no halo of its own, so the
accelerator's floorplan sets the spacing to its neighbours. The pins are on
three edges and none is on the north edge:

=======  ==========================================  ==========  ============
edge     ports                                       layers      span (um)
=======  ==========================================  ==========  ============
south    the column and digest streams               M5, M7      10 to 195
west     clocks, resets, AHB, and the scan ports of  M4, M6      20 to 820
         the even tiles
east     the top's scan ports and ``scan_en``, and   M4, M6      20 to 820
         the scan ports of the odd tiles
=======  ==========================================  ==========  ============

The accelerator carries four builders, one a commit lane, so it places four
copies of the block. Each copy has its own clock, reset, AHB and scan pins,
and shares nothing with the others inside the block.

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
The mean arrival at the registers, from each clock pin, in ``release_1.1``
(sign-off's clocks figures; release 1.0's were 404, 313 and 265 ps for
``clk``):

=======  ========  ========  ========
clock    SS        TT        FF
=======  ========  ========  ========
clk      349 ps    275 ps    236 ps
fclk     79.3 ps   60.5 ps   50.8 ps
=======  ========  ========  ========

The hand-off timing views carry the insertion of their clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``). For ``clk`` rising
at a 20 ps transition these are 312.6 and 358.6 ps at SS, 249.2 and
277.8 ps at TT, and 213.5 and 242.2 ps at FF in ``release_1.1``'s views, so
a tree builder that reads
them balances the four copies' ``clk`` pins against the commit unit's
registers with the right offset. Inside the block, the arrivals at all
``clk`` sinks span 29.4 ps at SS and 18.4 ps at FF (``make check-clock`` in
``release_1.1``), and the tiles' registers come 13.4 ps after the top's
registers' mean at SS and 4.1 ps before it at FF (``runs/top_route_16.rst``).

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
its pin. In ``func`` they time the release of ``frst_n`` as an AHB input,
setup and hold, with the budget given under Port timing. Its assertion, which
raises ``hreadyout`` at any time, is bounded instead, to one ``fclk`` period
from the pin to that port. In the ``shift`` mode ``frst_n`` has no budget
and is bounded to one ``fclk`` period from its pin. What each reset does,
alone and together, is given in :doc:`interface`.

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
   * - ``frst_n``
     - fclk
     - in
     - 1.25 ns
     - none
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
96 to 142   the top's ``clk`` chains             clk     265 or 266
143         the top's ``fclk`` chain             fclk    53
==========  ===================================  ======  =============

No chain crosses a tile boundary. ASAP7's scan flops have only an inverted
output, so each chain inverts its data at every flop, and the top's chains
shift their falling-edge flops first. The 9 synchronizer flops (6 with an
asynchronous reset, and the register file's acknowledge synchronizer and
``core_reset_seen``, which have none) are not in any chain. The top's chain count follows its
first synthesis (see :doc:`floorplan`).

A test loads all 144 chains at once: with ``scan_en`` at 1, it shifts 266
``clk`` cycles (53 ``fclk`` cycles for bit 143) of data in at ``scan_in`` and
out at ``scan_out``, lowers ``scan_en`` for one capture cycle, and shifts
again. ``make check-scan-shift`` shifts a pattern through every
chain of both routed netlists.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, 1.600 um wide and running the height of the core. There are 13 of
each net, with the ``VSS`` straps centred at 5.08 + 16.20 k um and the
``VDD`` straps 3.20 um east of them (k = 0 to 12). M8 straps of the same width
and pitch run east to west beneath them.

Over the bench's whole workload run (reset, two trees with their fills and
drains, at TT, the sign-off command's power corner) release 1.1 takes
449.5 mW, of which its twelve tiles and twelve SRAMs take 367.8 mW, its
clock tree 11.6 mW and leakage 1.8 mW (``release_1.1``), so four copies take
about 1.8 W. That run is not a full ring throughout: in the steady window
of a tree, where all ten ring positions are busy, the same layouts take
515.9 mW, about 2.1 W for four copies (``power_base_top``,
``runs/power_window.rst``). The sign-off configuration now measures that
window. Release 1.2, in progress, lowers it; its figures come with that
release.

The block's static drop budget is 2.5% per rail, 2.0% in the top's grid and
0.5% in each tile's. The top's share is counted from the accelerator's bumps,
which must land on the M9 straps, down to the tiles' M6 pins. Any drop in
the accelerator's supply before the bumps comes on top of the 2.5%. The
analysis counts 5 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram_256x64``.

SRAM timing and layout
----------------------

The SRAMs have a single Liberty view, at typical conditions. The constraints
derate their delays by 10% either way and grow their setup and hold checks by
10% at every corner. A read takes 218 ps from the clock in that view, which
the late derate makes 240 ps, and every SRAM output is registered before any
logic. All timing on SRAM paths, at SS and at FF, and the SRAMs' share of the
power are estimates.

The kit ships no layout for these SRAMs, so the block's GDS carries each as
an empty cell named after its master (``fakeram_256x128``,
``fakeram_256x64``), placed as in the DEF. The memories' own layout is to be
merged into those cells at the chip, and checked there with the block's
wiring, which reaches each SRAM only on its pins. The block's sign-off takes
them as black boxes drawn as their LEF pins. The GDS holds no time stamps,
so one layout always streams to the same bytes.

Timing views against the layout
-------------------------------

Sign-off times the top with the tile's view and does not hold a view to its
layout, so ``make check-views`` does. For a sample of each interface's ports
it times the level twice at SS and at FF, once from its hand-off view and
once from its netlist with sign-off's parasitics, under the same constraints
(input delays and output delays of 0, a 20 ps transition at every input,
4 fF on every output, the SDC's derates). It flags a difference over 0.5 ps
or 1% of the layout's figure, whichever is larger. In release 1.0 the
hand-off views pass at both levels:

========  =======  ==========================================================
level     figures  worst difference, view minus layout
========  =======  ==========================================================
mkl_tile  60       ``bcast_in[0]`` hold at SS, -0.07 ps (71.35 against 71.42)
mkl_top   100      ``hreadyout`` earliest arrival at FF, -0.71 ps (-0.6%)
========  =======  ==========================================================

So the views can be used as they are for the sampled ports. That sample
left out the resets, the scan ports and TT. It now holds them (recovery of
``rst_n`` at ``clk``, setup and hold of ``frst_n`` at ``fclk``, scan inputs
and outputs of both levels, at SS, TT and FF). On release 1.0's views the
tile passes with 114 figures (worst 0.58 ps), and the top fails on one
port: ``frst_n``'s setup at ``fclk`` reads 452.8 ps in the view against
270.4 ps on the layout at SS, because ``hreadyout`` also feeds the response
register and the view times that path with the port at its largest load.
Since commit ``23fefe5`` such outputs have a buffer of their own at the
port. In ``release_1.1`` both levels pass on the widened sample: the tile
with 114 figures (worst ``scan_out[7]`` at SS, -0.58 ps) and the top with
204 (worst ``hreadyout`` at FF, +0.41 ps), ``frst_n``'s setup at ``fclk``
within 0.13 ps at every corner. Release 1.1's sample also held the recovery
of ``frst_n`` at ``clk``, and not its hold at ``fclk``, which its constraints
did not check. ``scan_en`` is held at 0 in the functional mode and has no
path in either source, and other input slews and loads were not compared.

Two causes kept the earlier views off, and both are gone from the hand-off.
The layout tool's own extraction makes the top's clock tree 5.5 to 8.7 ps
faster than sign-off's (``clk`` latency at SS 256.4 to 405.5 ps against
261.9 to 414.1 ps), so the hand-off views are written on sign-off's
parasitics. The layout tool also times a gate's inputs that carry one signal
(tied pins of an AO332 or OA332) as switching together, which sign-off does
not. At the top that moved twelve sampled figures by up to 12.1 ps, all on
the safe side (``col_ready``'s earliest arrival early, ``dig_ready``'s hold
and the AHB inputs' setup long), and ``frst_n``'s setup by 50 ps, so the
hand-off views are written with that timing off.

Release 1.0's top was laid out and signed off on the flow's own views,
which kept both causes and failed the comparison. Their largest differences
at the tile were those of the ring outputs (``sbox_out``, ``digest_out``),
whose latest and earliest arrivals came 1.0 to 3.0 ps late. That is
pessimistic for the top's setup and optimistic for its hold, which flat
timing over the top and its tiles covered (``flat_08``, hold +5.3 ps).
Those views are no longer written.

Registers
---------

The register file is a zero-wait-state AHB-Lite slave on ``fclk``. Its map,
its responses and the start handshake are given in :doc:`interface`.

Open items
----------

The figures in these notes are those of release 1.1
(``runs/release_1_1.rst``), which signed off both levels with the release
bars and wrote the hand-off folders from a clean checkout of commit
``c7e070e``, unless a line names release 1.0 (commit ``c9b1ce5``,
``runs/release_1_0.rst``).

* The spread of all ``clk`` sinks is 29.4 ps at SS against the clock
  check's 34 ps. The tiles are the latest sinks there, 14.6 ps apart among
  themselves as the tree builder balanced them; one tile clock buffer chosen
  tile by tile would narrow that, and is not done.
* Every figure that rests on the SRAMs' typical-only view is an estimate,
  and so are the SRAMs' share of the power and drop. The SRAMs' layout is
  not in the GDS.
