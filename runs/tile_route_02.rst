mkl_tile: input window and ECO
==============================

Run ``tile_route_02`` in ``runs.csv``, from the same netlist as
``tile_route_01``. WNS and TNS are setup at SS, and hold is the worse of SS
and FF.

Input window
------------

``tile_route_01`` missed setup by 2.85 ps at SS and hold by 0.77 ps at FF,
all on port registers. Every input had a minimum delay of 0, so a bit of
``bcast_in`` needed about 25 ps of delay at FF between its pin and P_in, and
the 100 ps that the tile keeps of the cycle had only 5 to 10 ps to spare
between the two checks.

The top launches every ring input from a flop of its own, so data can't
change at a tile pin sooner than that flop's clock to output. The fastest
flop the top may use gives QN 22.3 ps after the clock at FF
(``DFFHQNx1_ASAP7_75t_SL`` at 5 ps of slew and 0.72 fF), or 21.2 ps under the
early derate. We kept 6 ps of that for the skew between the top's flops and
the tile's, and raised the minimum input delay of ``bcast_in``,
``absorb_in`` and ``ctl_*`` to 15 ps (``constraints/mkl_tile.sdc``). The scan
ports keep 0. The top's hold check through the tile's view holds the top to
that minimum, and the top meets it with 30 ps to spare.

An input now needs 15 to 20 ps of delay at SS for hold, within the 55 to 60
ps that setup leaves it. At the old hold margin of 5 ps most inputs still got
two delay cells, because one ``HB1xp67`` gives 18 to 25 ps at SS, and setup
ended at 1.66 ps::

    ^ bcast_in[247] (in)                      673.44
    ^ hold2083/Y (HB1xp67_ASAP7_75t_SL)       697.26
    ^ hold1232/Y (HB2xp67_ASAP7_75t_SL)       729.68
      1.66   slack (MET)

The tile's hold margin is now 2 ps, which one cell covers.

Output registers
----------------

With the inputs open, the worst end was ``digest_out[54]``, whose register
was LVT and took 84 ps from clock to QN at SS, against 120 ps for the whole
segment. The output registers (P_out and the digest) are now swapped to SLVT
with the input registers before the tree, 915 registers in all, which adds
0.6% to the SLVT share.

ECO
---

The ECO pads no end that already meets hold any more (a hold margin just
under 0). In a trial with the 15 ps inputs, its padding for coupling put 40
delay cells on P_in ends that met hold, and setup fell from 0.06 to -10.77 ps
once they were routed::

    [INFO RSZ-9495] 67 endpoints meet hold too narrowly for coupling and variation.
    [INFO RSZ-0032] Inserted 40 hold buffers.

The ECO also takes the delay cells off ends that are short of setup and lets
hold repair put back what each still needs. On the trial with the 5 ps
margin, that took 70 cells off, put 2 back and moved setup from 1.66 to 4.17
ps. In this run no end was short, so it took none.

Results
-------

============ ============ ========== ========== ========== ========
stage        setup SS ps  TNS SS ps  hold SS ps hold FF ps time (s)
============ ============ ========== ========== ========== ========
place        26.22        0.00       -10.09     ideal      6
cts          16.80        0.00       3.89       2.32       12
groute       6.64         0.00       5.55       3.38       8
droute       10.65        0.00       3.60       2.84       5
eco          10.65        0.00       3.60       2.84       4
final        10.65        0.00       3.60       2.84       3
============ ============ ========== ========== ========== ========

Global routing ended without overflow (534 gcell edges over the adjusted
capacity, all with free tracks), and the router with no violations, no
unrouted net and no open supply. The tree is 97 to 104 ps at SS with 6.3 ps
of skew. The finished tile has 21,453 logic cells (3,317 um2, 65% of the
core), 18.1% of them SLVT, with 921 delay cells against 967 in
``tile_cts_03``.

============== =========== ========== ======= ========== =====
run            setup SS ps TNS SS ps  hold ps cells      SLVT
============== =========== ========== ======= ========== =====
tile_route_01  -2.85       -24.97     -0.76   22,028     17.9%
tile_route_02  10.65       0.00       2.84    21,453     18.1%
============== =========== ========== ======= ========== =====

Not checked
-----------

Sign-off's own timing, drc and lvs on ``final.gds``, the IR drop, shift
mode (the flow times func) and the slices' 2 um after routing. Hold at FF
has 2.84 ps in the flow's own timing, and flat timing has read hold inside a
block 4 to 6 ps worse than the block alone, so the top's flat run is the
check that counts here. Sign-off's port entries for these inputs still allow
a minimum of 0 only and must take 15 ps.
