mkl_top: scan enable and SRAM clock slews
=========================================

Run ``top_route_03`` in ``runs.csv``, from the netlist and tile views of
``top_route_02``. Sign-off's slack, clocks and electrical checks were run on
a frozen copy of ``top_route_02``, and two slew faults came out that the
flow's timing had not judged.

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
clock comes 34 ps after the registers' mean at SS, against 22 ps before.

Results
-------

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
place        30.11        0.00       -3.87      ideal      44
cts          6.10         0.00       10.41      2.12       41
groute       18.94        0.00       17.31      5.15       16
droute       7.63         0.00       17.83      5.31       19
eco          7.63         0.00       17.83      5.31       12
final        7.63         0.00       17.83      5.31       10
============ ============ ========== ========== ========== ========

The tree is 274 to 376 ps deep (``CTS-0901``, tile pins included), with the
registers' mean at 392 ps at SS after the tree, against 459 ps in
``top_route_01``. The worst end is now a ``col_data`` input into the column
memory's beat register.

========================= ============= =============
segment (SS setup, ps)    top_route_02  top_route_03
========================= ============= =============
SP to P_in                79.49         92.56
P_out to SP               59.04         101.67
mid-spine to tile         99.02         98.16
column stream inputs      28.03         7.63
``dig_ready``             37.84         31.99
stream outputs            50.43         46.00
========================= ============= =============

Global routing ended without overflow (7 gcell edges over the adjusted
capacity, with free tracks), and the router with no violations, no unrouted
net and no open supply. The top has 79,234 logic cells (12,027 um2, 54% of
the core with the macros), 22.0% of them SLVT. ``make ci-flow`` passes at
both levels.

Not checked
-----------

Drc, lvs and IR drop on ``final.gds``, shift mode and the slices' 2 um after
routing.
