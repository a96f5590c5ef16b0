Hand-off: handoff_01 and views_01
=================================

``handoff_01``
--------------

``make handoff HANDOFF_SIGNOFF=<signoff_tile_05 and signoff_top_03> HANDOFF_RUN=handoff_01``
in a clean clone of commit ``a11d59d``, after ``make mkl_tile-finish
mkl_top-finish views`` had rebuilt both levels there. The first rebuild ran
in one make and synthesized the top on a black box tile, which gave another
top (+15.51 / +9.38 ps in the flow); a second make rebuilt the top on the
tile's view, and its DEF, GDS and views then equalled those of
``top_route_10`` byte for byte. That fault is mended in commit ``aa020cc``.
The run took 13 minutes. The only file of the clone that differed from its
commit afterwards was the top's layout picture, which the flow redraws and
which that commit still held from ``top_route_08``.

Its constraints check::

    PASS handoff_sdc mkl_tile func: mkl_tile_func.sdc names no helper and times alike: setup 6.86 ps at SS, hold 2.14 ps at FF, with the project's SDC 6.86 and 2.14
    PASS handoff_sdc mkl_tile shift: mkl_tile_shift.sdc names no helper and times alike: setup 4757.89 ps at SS, hold 2.14 ps at FF, with the project's SDC 4757.89 and 2.14
    PASS handoff_sdc mkl_top func: mkl_top_func.sdc names no helper and times alike: setup 38.06 ps at SS, hold 7.51 ps at FF, with the project's SDC 38.06 and 7.51
    PASS handoff_sdc mkl_top shift: mkl_top_shift.sdc names no helper and times alike: setup 4052.53 ps at SS, hold 7.51 ps at FF, with the project's SDC 4052.53 and 7.51
    PASS handoff mkl_tile: 14 files in build/handoff/mkl_tile, 980 signal pins on the west edge, sign-off PASS
    PASS handoff mkl_top: 14 files in build/handoff/mkl_top, 792 signal pins on the east and south and west edges, sign-off PASS

The top's figures are those of ``signoff_top_03`` (+38.06 ps, +7.51 ps),
and the tile's hold reads 2.14 ps in this timer against sign-off's
2.095 ps. The bad case (``make handoff-sdc-bad``, a file that sources the
helper) fails on its first ``source``.

The folders, in bytes:

=================== =========== =================== ===========
``mkl_tile``        bytes       ``mkl_top``         bytes
=================== =========== =================== ===========
MANIFEST            1,432       MANIFEST            1,424
mkl_tile.def        27,370,506  mkl_top.def         278,862,064
mkl_tile.gds        32,239,206  mkl_top.gds         290,801,034
mkl_tile.lef        148,655     mkl_top.lef         121,668
mkl_tile.v          4,804,216   mkl_top.v           92,050,182
mkl_tile.pg.v       6,990,226   mkl_top.pg.v        143,122,188
mkl_tile_ss.lib     2,577,932   mkl_top_ss.lib      1,823,420
mkl_tile_tt.lib     2,634,109   mkl_top_tt.lib      1,775,293
mkl_tile_ff.lib     2,615,807   mkl_top_ff.lib      1,775,916
mkl_tile_ss.spef    38,925,601  mkl_top_ss.spef     196,506,496
mkl_tile_tt.spef    38,925,601  mkl_top_tt.spef     196,506,496
mkl_tile_ff.spef    38,925,601  mkl_top_ff.spef     196,506,496
mkl_tile_func.sdc   414,849     mkl_top_func.sdc    328,619
mkl_tile_shift.sdc  414,869     mkl_top_shift.sdc   323,244
mkl_tile_pins.csv   34,223      mkl_top_pins.csv    28,138
=================== =========== =================== ===========

The three SPEF files of a level are alike, since sign-off extracts with one
set of RC rules for every corner. Each manifest begins::

    level mkl_top
    run handoff_01
    commit a11d59d66bb03adf86ab7a8cf05c490bb32fedb8 (with uncommitted changes)
    sign-off 1.6d PASS (.../signoff/mkl_top/report.json)

where the uncommitted change is the redrawn picture. The manifests also give
each file's SHA-256; the tile's GDS is ``890c18fd34ff...`` and the top's
``f577d259e01d...``, the files that ``signoff_tile_05`` and
``signoff_top_03`` judged.

Not done here: the release bars (``signoff run --release``), which belong to
release 1.0, and a hand-off made in the same make as its sign-off run.

``views_01``
------------

``make check-views`` (commit ``ce27396``) on the views of ``tile_route_05``
and ``top_route_10`` against the netlists and parasitics of
``signoff_tile_05`` and ``signoff_top_03``::

    FAIL compare_views mkl_tile: 22 differences over the tolerance, worst sbox_out[31] min at SS: view 152.60 ps, layout 149.96 ps, diff +2.64 ps (+1.8%, optimistic); 15 ports at SS, FF, 20 ps in, 4 fF out, derates sdc
    FAIL compare_views mkl_top: 62 differences over the tolerance, worst col_data[63] setup at SS: view -112.41 ps, layout -126.54 ps, diff +14.13 ps (+11.2%, pessimistic); 25 ports at SS, FF, 20 ps in, 4 fF out, derates sdc

and ``make check-views-bad``::

    FAIL compare_views mkl_tile: 15 differences over the tolerance, worst absorb_in[31] setup at SS: view -5.70 ps, layout -25.09 ps, diff +19.39 ps (+77.3%, pessimistic); 15 ports at SS, 20 ps in, 4 fF out, derates sdc
    compare_views: the bad case fails, as it must

Some lines of the tables (ps, view minus layout):

========= ====== =============== ======== ======== =============== ============
corner    figure port            view     layout   difference      view errs
========= ====== =============== ======== ======== =============== ============
tile SS   setup  bcast_in[0]     -30.76   -30.17   -0.59 (-2.0%)   optimistic
tile SS   max    sbox_out[31]    180.19   177.17   +3.02 (1.7%)    pessimistic
tile SS   min    sbox_out[31]    152.60   149.96   +2.64 (1.8%)    optimistic
tile FF   max    digest_out[31]  110.42   109.09   +1.32 (1.2%)    pessimistic
top SS    setup  col_data[63]    -112.41  -126.54  +14.13 (11.2%)  pessimistic
top SS    hold   col_data[63]    229.89   242.25   -12.36 (-5.1%)  optimistic
top SS    min    col_ready       551.09   573.63   -22.55 (-3.9%)  pessimistic
top SS    max    dig_level[4]    704.53   716.45   -11.92 (-1.7%)  optimistic
top SS    setup  haddr[0]        413.89   402.63   +11.26 (2.8%)   pessimistic
top FF    setup  hsel            160.39   155.67   +4.72 (3.0%)    pessimistic
========= ====== =============== ======== ======== =============== ============

The causes are given in the integration notes (Timing views against the
layout). Two were measured: the tile's output pin capacitance, counted
twice (with it set to 0 in a scratch copy of the view, all 24 output
figures came within 1.02 ps), and the top's clock latency, 6.3 to 10.4 ps
longer on sign-off's parasitics than in the layout tool's report. The rest
is taken to be the two extractions' difference on data wires, which was not
checked net by net. Views written by the timer from sign-off's parasitics
were tried on the tile and were further off (3 to 7 ps, about what the
derates make, which the layout tool's views hold), so those views stay. Not compared: TT,
other slews and loads, rise and fall apart, and the ports that the top's
dropped ``-through`` and ``-to`` exceptions cover.

``views_02``
------------

``make check-views`` on the top alone, for ``top_route_11`` against the
parasitics of ``signoff_top_04`` (commit ``4966692``)::

    FAIL compare_views mkl_top: 69 differences over the tolerance, worst col_data[63] setup at SS: view -115.58 ps, layout -129.05 ps, diff +13.47 ps (+10.4%, pessimistic); 25 ports at SS, FF, 20 ps in, 4 fF out, derates sdc

The largest differences, in ps, view minus layout: ``col_ready`` earliest
arrival -20.95 at SS (pessimistic), ``dig_level[4]`` latest arrival -12.60
(optimistic), ``col_data[63]`` setup +13.47 (pessimistic) and hold -11.74
(optimistic), ``haddr[0]`` setup +10.90 and hold -3.23. They are those of
``views_01`` within 2 ps, with the same causes.
