Release 1.0: release_1.0
=========================

Release 1.0 is commit ``c9b1ce5``. We cloned it into an empty folder, linked
``build`` to an empty folder, and ran one command there::

    make release SIGNOFF_CORES=10 RELEASE_RUN=release_1.0

It ran from 16:27 to 19:45 UTC on 2026-12-26 (3 h 18 min), and its largest
process used 19 GB.
It synthesized and laid out both levels, signed each off with the release
bars (``signoff run --release``), ran our own checks on the final data,
wrote the hand-off folders, and compared the hand-off views and the flow's
views with the layout. The clone held no uncommitted change afterwards.

A first start on commit ``e7468ea`` was stopped after 26 minutes, while
the tile was still being signed off. By then the remaining differences of
the top's hand-off views had been traced to the layout tool's joint timing
of tied gate inputs, and ``c9b1ce5`` turns that off for the hand-off views
(see below).

Layouts
-------

The flow rebuilt both layouts byte for byte. The tile's DEF and GDS
(``f020281e...``, ``890c18fd...``) are those of ``tile_route_05``, and the
top's (``e6d9f9c0...``, ``4f9151cd...``) those of ``top_route_11``. The
flow's views equal the earlier ones too, so both sign-off runs read the same
inputs as ``signoff_tile_05`` and ``signoff_top_04``.

Sign-off
--------

The tile took 31 minutes and the top 1 h 58 min, at 10 cores::

    figures: ... power_mw=22.228 period_ns=0.68 setup_slack_ns=0.006876 hold_slack_ns=0.002095 timed_endpoints=7032
    SIGNOFF PASS mkl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  ir      drop/VDD: 1.345 % (at most 2), 9.41 mV at rebuffer67880 (79.11, 490.59)
                  drop/VSS: 1.402 % (at most 2), 9.81 mV at rebuffer69014 (78.732, 490.32)
    PASS  slack   setup/func/SS: 0.03104 ns, u_col_memory.u_writer.taken_q[2] to u_col_memory.u_writer.option_q[1][0]
                  hold/func/FF: 0.005337 ns, u_spine.sp[338] to u_spine.sp[352] (SI)
    PASS  record  18 of 18 items passed
    figures: ... cell_area_um2=10684 power_mw=448.92 setup_slack_ns=0.03104 hold_slack_ns=0.005337 timed_endpoints=73686
    SIGNOFF PASS mkl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true``, and every figure equals that of
``signoff_tile_05`` or ``signoff_top_04``. The tile's drop is 0.274% on VDD
and 0.353% on VSS.

Own checks
----------

::

    PASS check_xprop mkl_top: 0 of 741 samples with X or Z on col_ready, dig_valid, hreadyout, hresp; tree done
    PASS check_slvt mkl_tile: SLVT 18.9% of 21524 cells (limit 25%)
    PASS check_slvt mkl_top: SLVT 21.3% of 73496 cells (limit 25%)
    PASS check_scan_shift mkl_tile: 8 chains of 211 to 212 flops, 1690 scan flops; 0 wrong, 0 broken, 0 flops off chain
    PASS check_scan_shift mkl_top: 48 chains of 64 to 266 flops, 12521 scan flops; 0 wrong, 0 broken, 0 flops off chain
    PASS check_clock mkl_tile: skew 6.0 ps, mean insertion up to 97.4 ps (limit 34 ps)
    PASS check_clock mkl_top: skew 21.5 ps, mean insertion up to 404.3 ps (limit 34 ps)
    PASS check_slices mkl_tile: 960 registers, worst 1.50 um from its line (limit 2 um)
    PASS check_slices mkl_top: 768 registers, worst 1.50 um from its line (limit 2 um)
    PASS check_drop_split: 0.353% + 1.402% = 1.755% of the supply
    PASS flat_timing: WNS 12.3 ps, TNS 0.0 ps, worst hold 5.3 ps (ss 12.3/14.0, ff 157.8/5.3; with parasitics)
    FAIL flat_timing: loaded drivers without parasitics: {'ss': 90591, 'ff': 90591} (...)
    flat_timing: the bad case fails, as it must

The other bad cases are run by CI, not by the release.

Hand-off
--------

::

    PASS handoff_sdc mkl_tile func: mkl_tile_func.sdc names no helper and times alike: setup 6.86 ps at SS, hold 2.14 ps at FF, with the project's SDC 6.86 and 2.14
    PASS handoff_sdc mkl_tile shift: mkl_tile_shift.sdc names no helper and times alike: setup 4757.89 ps at SS, hold 2.14 ps at FF, with the project's SDC 4757.89 and 2.14
    PASS handoff mkl_tile: 14 files in build/handoff/mkl_tile, 980 signal pins on the west edge, sign-off PASS
    PASS handoff_sdc mkl_top func: mkl_top_func.sdc names no helper and times alike: setup 31.04 ps at SS, hold 5.34 ps at FF, with the project's SDC 31.04 and 5.34
    PASS handoff_sdc mkl_top shift: mkl_top_shift.sdc names no helper and times alike: setup 4041.36 ps at SS, hold 5.34 ps at FF, with the project's SDC 4041.36 and 5.34
    PASS handoff mkl_top: 14 files in build/handoff/mkl_top, 792 signal pins on the east and south and west edges, sign-off PASS

Each timing view was written on sign-off's parasitics of its corner. Every
driver that has a load was annotated (243 drivers without one at the tile
and 589 at the top, unread inputs and unused outputs). The folders, in
bytes:

=================== =========== =================== ===========
``mkl_tile``        bytes       ``mkl_top``         bytes
=================== =========== =================== ===========
MANIFEST            1,415       MANIFEST            1,407
mkl_tile.def        27,370,506  mkl_top.def         278,265,889
mkl_tile.gds        32,239,206  mkl_top.gds         289,964,972
mkl_tile.lef        148,655     mkl_top.lef         121,668
mkl_tile.v          4,804,216   mkl_top.v           92,081,563
mkl_tile.pg.v       6,990,226   mkl_top.pg.v        143,215,525
mkl_tile_ss.lib     2,583,506   mkl_top_ss.lib      1,816,440
mkl_tile_tt.lib     2,637,572   mkl_top_tt.lib      1,775,709
mkl_tile_ff.lib     2,606,760   mkl_top_ff.lib      1,784,651
mkl_tile_ss.spef    38,925,601  mkl_top_ss.spef     195,293,716
mkl_tile_tt.spef    38,925,601  mkl_top_tt.spef     195,293,716
mkl_tile_ff.spef    38,925,601  mkl_top_ff.spef     195,293,716
mkl_tile_func.sdc   414,849     mkl_top_func.sdc    335,225
mkl_tile_shift.sdc  414,869     mkl_top_shift.sdc   320,092
mkl_tile_pins.csv   34,223      mkl_top_pins.csv    28,138
=================== =========== =================== ===========

Each manifest begins::

    level mkl_top
    run release_1.0
    commit c9b1ce53380dce4838ae3dfb29a23309e9793e70
    sign-off 1.6d PASS with the release bars (build/signoff/mkl_top/report.json)

Views against the layout
------------------------

::

    PASS compare_views mkl_tile: 60 figures within max(0.5 ps, 1%), worst bcast_in[0] hold at SS: view 71.35 ps, layout 71.42 ps, diff -0.07 ps (-0.1%, optimistic); 15 ports at SS, FF, 20 ps in, 4 fF out, derates sdc
    PASS compare_views mkl_top: 100 figures within max(0.5 ps, 1%), worst hreadyout min at FF: view 110.42 ps, layout 111.13 ps, diff -0.71 ps (-0.6%, pessimistic); 25 ports at SS, FF, 20 ps in, 4 fF out, derates sdc
    FAIL compare_views mkl_tile: 22 differences over the tolerance, worst sbox_out[31] min at SS: view 152.60 ps, layout 149.96 ps, diff +2.64 ps (+1.8%, optimistic); 15 ports at SS, FF, 20 ps in, 4 fF out, derates sdc
    FAIL compare_views mkl_top: 69 differences over the tolerance, worst col_data[63] setup at SS: view -115.58 ps, layout -129.05 ps, diff +13.47 ps (+10.4%, pessimistic); 25 ports at SS, FF, 20 ps in, 4 fF out, derates sdc
    make[1]: *** [flow/checks.mk:167: check-flow-views] Error 1
    make: *** [Makefile:60: release] Error 2

The first two lines are ``make check-views``, on the hand-off views, and
the last two ``make check-flow-views``, on the flow's views. The latter fail
as in ``views_01`` (tile) and ``views_02`` (top), figure for figure, and that failure is
the release's exit status of 2. It stays a listed miss. The top was laid out
and signed off on the tile's flow view, and flat timing over the whole
covers its error (hold +5.3 ps above).

How the hand-off views were brought to sign-off's timing, in scratch
hand-offs of the tree on ``signoff_tile_05`` and ``signoff_top_04``:

============================================  =========  ==========  ==============
views                                         tile       top         top, largest
============================================  =========  ==========  ==============
flow's (layout tool's extraction)             22 flags   69 flags    +13.47 ps
on sign-off's parasitics                      0 of 60    12 flags    -12.09 ps
on sign-off's parasitics, tied inputs apart   0 of 60    0 of 100    -0.71 ps
============================================  =========  ==========  ==============

The twelve flags of the middle row were all pessimistic, each on a path
through a gate with two inputs on one signal (``col_ready``'s earliest
arrival through an OA332 with A2 = A3 and B2 = B3, 12.1 ps early at SS;
``dig_ready``'s hold through an AO332, 7.8 ps long; the AHB inputs' setup
through an AO32 with A1 = B1, 5.4 ps long). The layout tool timed those
gates' inputs as switching together and sign-off did not. With that off
the layout tool's own report matched every view figure within 0.4 ps, and
the views matched sign-off's timing. ``frst_n``, outside the sample, had
moved most (its falling setup arc by 50 ps at SS).

That also corrects ``views_01``. The tile outputs' 1 to 3 ps there were put
down to the view's output pin capacitance being counted twice. The hand-off
views carry the same kind of pin capacitance (0.78 fF on ``sbox_out[31]``)
and agree within 0.09 ps, so the difference was the layout tool's
extraction, which zeroing the capacitance happened to offset.

CI on a clean clone of ``c9b1ce5`` with an empty home folder passed its
three parts in 31.6 minutes, the new bad case among them::

    Error: views.tcl, 47 views: absorb_in[0] drives 1 pins and 0 ports but has no parasitics in tests/cases/handoff_bad/one_net.spef
    handoff views: the bad case fails, as it must

Not done in this run: CI's bad cases (CI ran them), TT and other slews in
the views' comparison, and the reset and scan ports in its sample.
