Power recovery at both levels: tile_route_06 and top_route_20
=============================================================

Runs ``tile_route_06`` and ``top_route_20`` in ``runs.csv``: the layouts of
commit ``66cb92e`` (the SRAMs' clock gates of ``top_route_18`` and power
recovery on the global routes of both levels), built at 8 threads in an
experiment clone. Tile DEF ``17626653...``, GDS ``21200e4b...``; top DEF
``d079faca...``, GDS ``27c95c77...``. All figures are at the steady window
(``runs/power_window.rst``).

Cause
-----

In the breakdown of release 1.1 (``runs/power_breakdown.rst``) logic takes
18.3 of the tile's 26.8 mW and 58.1 mW at the top, most of the latter the
spine's repeaters; and on ``top_route_18`` timing repair chose larger
repeaters than release 1.1's, so the spine rose by 5.6 mW. The flow
repaired for timing only and never gave back what paths with slack did not
need.

Fix
---

After the repairs on the global routes, ``repair_timing -recover_power
100`` makes cells on paths with spare slack smaller or of a higher
threshold, and setup, hold and slews are then repaired again to the same
margins as before (``flow/groute.tcl``, ``power_recovery`` in each level's
settings). At the top the SLVT limiter then took 4,192 cells back to LVT.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tile power, sign-off
     - 26.77 mW (``power_base_tile``, ``tile_route_05``)
     - 26.40 mW (``power_tile_route_06``)
   * - tile logic, by the breakdown
     - 18.27 mW
     - 17.97 mW
   * - tile setup and hold, sign-off (``slack``)
     - +6.9 and +2.1 ps (``release_1.1``)
     - +8.0 and +1.9 ps (``slack_tile_route_06``)
   * - tile cells, SLVT
     - 3329 um2, 18.9%
     - 3281 um2, 16.5%
   * - top alone, sign-off's power check
     - 154.96 mW (``top_route_18``)
     - 152.49 mW (``power_top_route_20``)
   * - spine, by the breakdown
     - 65.79 mW
     - 62.38 mW
   * - top with its tiles
     - 476.13 mW
     - 469.31 mW = 152.49 + 12 x 26.402
   * - against release 1.1's 515.92 mW
     - -7.7%
     - -9.0%
   * - top setup and hold, sign-off (``slack``)
     - +29.9 and +5.2 ps (``release_1.1``)
     - +20.4 and +5.8 ps (``slack_top_route_20``)
   * - spread of all ``clk`` sinks, own check
     - 29.4 and 18.4 ps at SS and FF (``release_1.1``)
     - 28.4 and 24.6 ps (``clock_top_route_20``, limit 34)

Flat timing over the top and its twelve tiles (own check, on the netlists
and parasitics of ``slack_top_route_20`` and ``slack_tile_route_06``)::

    PASS flat_timing: WNS 11.5 ps, TNS 0.0 ps, worst hold 5.8 ps (ss 11.5/19.2, ff 148.4/5.8; with parasitics)

Both final netlists are proved equal to their RTL (``make equiv-tile`` and
``make equiv-top`` on ``build/LEVEL/final.v``: EQUIVALENT).

Sign-off's power check of ``power_top_route_20`` counted no tile, since
the tile's run (``power_tile_route_06``) ran the power check alone; the
figure with the tiles is sign-off's sum written by hand, as in
``runs/power_window.rst``.

At the clock check, the tiles are again the latest sinks at SS (365.1 to
375.3 ps against the registers' 348.0 to 376.5) and sit on the registers'
mean at FF (239.5 against 239.0 ps).

The result stays 1.0 point short of the 10% that release 1.2 asks for
(464.33 mW). The next lever the breakdown names is the registers that
hold (up to 19.3 mW of clock pins): its first try is ``top_route_19`` in
``runs/top_route_18.rst``, and ``top_route_25`` (``runs/top_route_25.rst``)
takes it to 12.5%.
