mkl_top on the delivered tile views, and a clock tree that routing can't break
=============================================================================

Runs ``top_trial_01`` to ``top_trial_03`` and ``top_route_12`` to
``top_route_15`` in ``runs.csv``. All are on the tile of ``tile_route_05``,
which the flow rebuilds byte for byte, and repeat exactly at 8 threads.
``top_route_12`` is the layout of commit ``ca3dfe3`` and ``top_route_14``
that of commit ``23fefe5``, which mends its output buffers (see the last
section); ``top_route_13`` and ``top_route_15`` are the same commits with
the hold margin of the top at 10 ps.

The tile's views
----------------

Until now the top was synthesized, laid out and signed off on tile views
timed on the layout tool's own extraction, which put the tile's ring outputs
1.0 to 3.0 ps later than the tile's own timing on sign-off's parasitics
(``check-flow-views``, 22 differences in ``release_1.0``). The tile's views
are now written from the final database on the parasitics of a run of
sign-off's extraction alone, one corner a session, with the views' hook
(commit ``d002d27``). They come out byte for byte as the hand-off views of
``release_1.0``, so the top is now built on the views that the integrator
receives, and ``make handoff`` stops if the two ever differ. The flow no
longer writes views on its own extraction, and ``check-flow-views`` is gone
with them.

The top's synthesis reads the tile's slow view, so the top was synthesized
again: 36,924 cells against 36,906, and a different placement from there on.

First layout on the new views
-----------------------------

``top_trial_01`` (new views, flow otherwise as in ``release_1.0``) failed in
two ways. The ECO left a hold miss at FF on ``col_data[8]`` (-5.06 ps in the
flow), and the spread of all ``clk`` sinks on the layout tool's extraction
was 48.1 ps at SS against the limit of 34::

    SS clk: 12487 sinks, mean insertion 343.4 ps, 331.4 to 379.5 ps, skew 48.1 ps
      earliest u_store.left_q[2][27]$_DFFE_PP_/CLK, latest u_spine.capacity_mid[0][2]$_SDFF_PP0_/CLK

The long-leg fix below alone (``top_trial_02``, ``top_trial_03`` with a hold
margin of 10 ps) mended the flow's timing (+29.7 ps setup, +6.4 ps hold)
but not the spread: 44.8 and 44.6 ps. The latest sinks there were eight
scheduler and spine registers (``u_spine.tile_binv[5]``, ``u_sched.binv``
and others) 33 ps after the mean. Their clock came through a row of six
padding buffers beside ``clkbuf_leaf_9``, all of them LVT.

Cause. The tree is built in SLVT, and the flow then holds the SLVT share at
22% by swapping the SLVT cells with the most slack back to LVT
(``limit_slvt``). Clock buffers have the most slack of all, so they went
first: 94 of the 510 tree buffers of ``top_trial_02`` were LVT, against none
in ``release_1.0``, where the share had been met before the swaps reached
them. (The message of commit ``9fbdbf1`` gives 430 buffers, the count of
``release_1.0``'s tree; the flow's comment has 510.) A padding chain of LVT buffers is much slower than the SLVT chain
that the tree builder balanced.

Fix. Cells on clock nets still count towards the share, but are never
swapped (``on_clock_net`` in ``flow/scenes.tcl``, commit ``9fbdbf1``). The
tile's layout is unchanged byte for byte, since none of its tree buffers had
been swapped.

The fragile branch
------------------

In ``release_1.0`` 28 absorb and mid-spine registers hung on five buffers
fed from ``clkbuf_6_1_0`` over a 114 um leg into a BUFx4, which saw 52.5 ps
of slew at SS. ``top_route_10`` routed that leg 6.6 fF longer, and the
branch came 11 ps later (``runs/top_route_09.rst``). No other leg below the
trunk was as long. The tree builder now buffers every leg past 80 um
(``clock_buffer_distance`` in ``flow/mkl_top.tcl``, commit ``0090c64``).

The branch's registers (``u_absorb.rate[470]`` to ``[509]`` and
``u_spine.rate_mid[455]`` to ``[480]``, 66 in all, which hold the 28) and the
longest leg on their clock paths, at SS on sign-off's parasitics, from the
clock check's arrivals and a scratch timing session:

=============== ==================== ================ ============ ===========================
layout          insertion at SS      from all sinks'  clock slew   longest leg above them
                                     mean
=============== ==================== ================ ============ ===========================
top_route_11    423.8 to 440.3 ps    -7.2 to +9.3 ps  34.6 ps      114.3 um, 52.5 ps slew
top_route_12    396.7 to 407.2 ps    -5.7 to +4.8 ps  40.0 ps      81.3 um, 44.8 ps slew
top_route_13    393.5 to 404.5 ps    -4.9 to +6.1 ps  40.1 ps      not read
top_route_14    365.3 to 381.3 ps    -7.4 to +8.5 ps  40.8 ps      80.6 um, 27.1 ps slew
top_route_15    364.8 to 384.6 ps    -9.5 to +10.3 ps 41.0 ps      not read
=============== ==================== ================ ============ ===========================

The insertion figures carry the SDC's late derate (1.05), as sign-off's
clock arrivals do.

Spread of all clk sinks
-----------------------

``scripts/check_clock.py`` (limit 34 ps) on each layout. "Layout RC" is the
layout tool's extraction written out in a scratch session, "sign-off RC"
the parasitics of a run of sign-off's extraction alone on that layout:

=============== ============ =============== =============== ===============
layout          hold margin  layout RC, SS   sign-off RC, SS sign-off RC, FF
=============== ============ =============== =============== ===============
top_route_11    5 ps         19.7 ps         21.5 ps         19.6 ps
top_route_10    10 ps        33.2 ps         35.3 ps         not run
top_trial_01    5 ps         48.1 ps         not run         not run
top_trial_02    5 ps         44.8 ps         not run         not run
top_trial_03    10 ps        44.6 ps         not run         not run
top_route_12    5 ps         18.5 ps         20.5 ps         22.1 ps
top_route_13    10 ps        16.0 ps         15.3 ps         17.6 ps
top_route_14    5 ps         not run         22.2 ps         26.4 ps
top_route_15    10 ps        not run         25.2 ps         27.3 ps
=============== ============ =============== =============== ===============

The sign-off RC of ``top_route_14`` is that of the whole run
``signoff_top_05``; the others come from runs of sign-off's extraction
alone. The layouts of commit ``ca3dfe3`` keep 11.9 ps (hold margin 5 ps) and
16.4 ps (10 ps) under the limit, and those of ``23fefe5`` 7.6 and 6.7 ps,
where the old tree broke it at the higher margin. The higher margin moved
the branch by at most 3.2 ps on ``ca3dfe3`` and 2.1 ps on ``23fefe5``,
against 11 ps on the old tree. The spread at FF on ``23fefe5`` is set by
the tiles (``g_tile[6]`` and ``g_tile[2]``, earliest) against
``u_store.left_q[2][212]`` (latest), not by the branch.

Outputs with inner loads
------------------------

The comparison of the top's views, widened to the reset ports, flagged
``frst_n``'s setup at ``fclk`` on the views of ``release_1.0``: 452.8 ps in
the view against 270.4 ps on the layout at SS. ``hreadyout`` also feeds the
response register, and the timing view times that inner path with the port
at its largest load (92 fF). Each output whose driving cell is not a
register and whose net has inner loads now gets a BUFx4 of its own at the
port (commit ``ca3dfe3``): 279 at the top, ``col_ready``, ``hreadyout`` and
the digest outputs, which come from their registers' QN through an
inverter. The tile has no such output.

Output buffers and net names
----------------------------

The first output buffers (commit ``ca3dfe3``) moved each port to a new net
and left the driver and the inner loads on the old net, which kept the
port's name in the DEF. The layout tool's netlist renames that net, so the
flow and CI's equivalence proof passed, but sign-off writes its netlist
from the DEF, and there each port was tied to its own buffer's input:
release 1.1's first attempt failed structure, equivalence, the RTL check and
the gate-level bench on ``top_route_12`` (``runs/release_1_1.rst``). Commit
``23fefe5`` keeps each port on its own net and moves the logic, which gives
``top_route_14``. ``top_route_12`` and ``top_route_13`` stand here for their
clock trees only, which the names do not touch.

Flow timing
-----------

``top_route_14`` (commit ``23fefe5``), the flow's own extraction:

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
cts          -2.71        -62.19     17.44      -7.63      88
groute       2.34         0.00       18.48      6.04       42
droute       8.26         0.00       18.53      5.56       26
final        8.26         0.00       18.53      5.56       12
============ ============ ========== ========== ========== ========

``top_route_15`` ends at +19.71 ps setup and +7.94 ps hold. The design area
of ``top_route_14`` is 88,208 um2 with the macros, 22.0% SLVT.

``top_route_12`` (commit ``ca3dfe3``), the flow's own extraction:

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
cts          -42.46       -8458.05   18.58      -14.10     61
groute       14.88        0.00       19.10      6.15       27
droute       23.27        0.00       18.35      5.37       26
final        23.27        0.00       18.35      5.37       12
============ ============ ========== ========== ========== ========

``top_route_13`` ends at +33.51 ps setup and +8.59 ps hold. Both have no
router violation, and global routing leaves one gcell edge one track over
its adjusted capacity with free tracks, as before. The design area is
88,613 um2 with the macros (88,350 in ``top_route_11``), 21.9% SLVT.

Not run here
------------

No whole sign-off run was made on ``top_route_13`` or ``top_route_15``;
they were judged by the clock check only. ``top_route_14`` was signed off
in ``signoff_top_05`` (``runs/release_1_1.rst``).
