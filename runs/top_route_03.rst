mkl_top: scan enable, SRAM clocks and input buffers
====================================================

Runs ``top_route_03`` to ``top_route_06`` in ``runs.csv``. The first two
start from the netlist and tile views of ``top_route_02``, the others from
the views of ``tile_route_03`` and ``tile_route_04`` and the netlists
synthesized on them. Sign-off's
slack and clock checks were run on a frozen copy of ``top_route_02``, and
with the electrical check on copies of each later run. Five faults came out
that the flow's own checks do not judge. Slack passed every time (29.1 ps of
setup and 5.0 ps of hold for ``top_route_02``).

Scan enable of SP
-----------------

With the repairs against crosstalk off from placement on, 595 SP registers
took their scan enable from one net with 618 loads, driven by a single
BUFx24. Its slew was 1.3 ns on the global routes and 1.40 ns at TT in
sign-off, against the limit of 320 ps::

    u_spine.sp[13]$_DFF_P_/SE               0.320000    1.399781   -1.079781 (VIOLATED)

Those cures had built the tree of ``scan_en`` in earlier runs. The port is
held by case analysis, and the other repairs leave its nets alone, also with
the case analysis lifted. The hook now turns the cures off in the global
route and ECO stages only, where they had added the 17,365 buffers. No net
of the ``scan_en`` tree then has more than 39 loads, and no stage reports a
slew fault. Placement's repair adds 1,687 buffers, and the swap back to LVT
holds the SLVT share at 22.0% as before.

SRAM clocks
-----------

Sign-off's clock check failed at TT, with 190 register clock pins over the
limit of 60 ps::

    slew/func/TT: 83.323 ps (at most 60), u_col_memory.u_reader.data_q[995]$_DFF_P_/CLK; 190 of 12531 pins over

All of them were on three leaf nets that each carried a facing pair of
column SRAMs besides 64 registers. The clock tree stage hung each SRAM's
clock pin on the leaf net of the register nearest to it. Each SRAM now gets
a BUFx4 of its own beside that leaf buffer, fed from the same net, and no
register clock pin is over 60 ps at TT in the flow's own timing. The SRAMs'
clock comes 26 ps after the registers' mean at SS in ``top_route_04``, against
22 ps before.

Input buffers
-------------

Sign-off's electrical check on ``top_route_03`` found 34 inputs that meet
logic or a tile with no buffer between (``frst_n``, ``haddr``, ``hsel``,
``hwdata[10:0]`` and the like, and eight tile chains' ``scan_in``)::

    port_buffers: 34 ports meet logic with no buffer or pad between: frst_n, haddr[0], ...

They all have slack to spare, so no repair had buffered them. Placement now
puts a BUFx2 on every input that does not already drive a lone buffer, 302
of them (``top_route_04``), before the timing-driven placement. Setup came
out 11 ps better than in ``top_route_03``, within the spread between runs.

Scan enable slews
-----------------

Sign-off's electrical check on ``top_route_04`` still found 7 enable pins
over the limit at SS, all on one leaf of the ``scan_en`` tree that runs
194 um up the spine from a BUFx2::

    slew/func/SS: 7 pins over; worst u_absorb.rate[488]$_DFF_P_/SE 0.3632 ns (at most 0.32)

The flow read 108 ps at that pin, because the case analysis that holds
``scan_en`` at 0 in func also changes the slews that OpenSTA gives its tree,
and sign-off checks them without it (390 ps in the flow with the case
analysis lifted). The electrical repair of the placement, clock tree and
global route stages now runs with ``scan_en`` free and holds it at 0 again
after, at both levels (``tile_route_03``, ``top_route_05``).

Delay cell slews
----------------

Sign-off's electrical check on ``top_route_05`` found 3 outputs of HB1xp67
delay cells at SRAM data inputs over the limit at SS, the worst at 330 ps,
where the flow had read 320 ps. Hold repair adds these cells after the
electrical repair of each stage. The electrical repair now keeps 5% of each
slew limit in hand and runs again after hold repair on the global routes
and in the ECO, at both levels (``tile_route_04``, ``top_route_06``).

Results
-------

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
place        5.87         0.00       19.64      ideal      29
cts          -43.45       -8198.79   -10.36     -34.18     42
groute       14.01        0.00       20.20      5.90       19
droute       5.14         0.00       19.76      5.12       17
eco          5.14         0.00       19.76      5.12       10
final        5.14         0.00       19.76      5.12       9
============ ============ ========== ========== ========== ========

These are ``top_route_06``. The clock tree stage ended short of setup and of
hold into the SRAMs, and the repair on the global routes mended both. The
worst end is now inside the column memory (``u_col_memory.address_q``).
``top_route_03`` to ``05`` ended at 7.63, 19.08 and 6.44 ps of setup and
5.31, 6.04 and 4.65 ps of hold. The tree is 264 to 374 ps deep by the tree
builder's count (tile pins included), with the registers' mean at 387 ps at
SS after the tree, against 459 ps in ``top_route_01``.

========================= ============= ============= =============
segment (SS setup, ps)    top_route_02  top_route_04  top_route_06
========================= ============= ============= =============
SP to P_in                79.49         89.10         82.17
P_out to SP               59.04         78.44         106.88
mid-spine to tile         99.02         83.50         103.35
column stream inputs      28.03         29.14         43.53
``dig_ready``             37.84         39.32         37.35
stream outputs            50.43         58.71         45.30
========================= ============= ============= =============

Global routing ended without overflow (2 gcell edges over the adjusted
capacity, with free tracks), and the router with no violations, no unrouted
net and no open supply. The top has 74,528 logic cells (11,312 um2, 53% of
the core with the macros), 21.4% of them SLVT. ``make ci-flow`` passes at
both levels. Sign-off's slack, clocks and electrical checks pass on a frozen
copy, with 13.2 ps of setup and 5.0 ps of hold::

    figures: period_ns=0.68 setup_slack_ns=0.013211 hold_slack_ns=0.004988

Not checked
-----------

Drc, lvs and IR drop on ``final.gds``, shift mode in the flow and the slices'
2 um after routing.
