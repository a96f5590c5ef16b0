Power breakdown of release 1.1 at the steady window
===================================================

``scripts/power_breakdown.py`` (with ``power_breakdown.tcl`` in sta) splits
the power of one sign-off power run by kind and by unit. Its per-instance
figures are sign-off's own table of that run (``power/instances.tsv``); the
sta part reads the same database, TT parasitics, port loads and activity
file again only to find how much of each register's and SRAM's power its
clock pin draws (the instance's power with every other pin at rest), the
clock network (from the clock port through buffers and clock gates), each
instance's loads and its registers' toggle rates. The parts must add up to
the run's figure, or the script fails: a per-instance table cut short
(80,000 of the tile's 85,701 rows) failed as it must, with 15.732 mW
against 26.765 mW.

Runs: ``power_base_tile`` and ``power_base_top`` (``runs/power_window.rst``),
release 1.1's layouts at the window 218.183 to 3299.943 ns::

    python3 scripts/power_breakdown.py --run RUN --level mkl_tile --work W
    python3 scripts/power_breakdown.py --run RUN --level mkl_top --config signoff/mkl_top.toml \
        --tile-run TILE_RUN --work W

The tables below are excerpts of the script's ``breakdown.txt`` of those
two runs (generated; the generator is the script above).

How the tiles count at the top
------------------------------

Sign-off's power check at the top simulates the bench with the top's
netlist and the tiles as RTL, and counts no Liberty power for a tile: each
of the twelve tiles adds the figure of the tile's own run, which simulates
the same bench with the tiles' netlists and takes the activity of
``g_tile[0]`` (the tile configuration's ``bench.instance``), on the tile's
own parasitics and port loads. The top's tile share is therefore exactly
twelve times the tile's figure, 12 x 26.765 = 321.18 mW. It is tile 0's
activity, and in the steady window every tile holds a job in every cycle
and every state register toggles about half its bits a cycle, so the other
tiles' own figures would differ from it only by their data; they were not
measured one by one. The nets into the tiles' inputs count at the top,
charged to their top drivers with the tile view's pin capacitance. The
nets out of the tiles' outputs (``sbox_out`` of every tile and
``digest_out`` of tiles 0 to 3, to the first top cell) count in neither
level beyond the 4 fF that the tile's run puts on each output port: the
top charges a net's switching to its driver, the tile, which counts zero
there. That part was not measured here.

The tile (``power_base_tile``, 26.77 mW)
----------------------------------------

::

    By kind (mW):
      combinational logic                         18.265   68.2%
      registers: data side                         4.075   15.2%
      clock network: register clock pins           3.068   11.5%
      clock network: clock tree buffers            1.306    4.9%
      leakage                                      0.050    0.2%
      clock nets: 68, wire 24% of their capacitance

    By unit (mW, leakage included; the clock network apart):
      MDS rows                        14.919   55.7%  logic 13.907, registers 1.012
      port registers                   4.597   17.2%  logic 0.466, registers 4.131
      inverter                         4.416   16.5%  logic 2.946, registers 1.470
      clock network                    1.307    4.9%
      affine maps                      0.950    3.5%  logic 0.950
      state and output registers       0.560    2.1%  registers 0.560
      scan                             0.016    0.1%  logic 0.016

    Registers by group: count, clock pin power (mW), toggles of the output per cycle (largest, mean):
        1.462    768  0.521 0.500  p_in_q[*] (port registers)
        0.414    256  0.523 0.499  m1_q[*] (MDS rows)
        0.133     64  0.071 0.062  absorb_q[*] (port registers)
        0.122     64  0.513 0.499  digest_q[*] (state and output registers)

Logic is given the unit of the registers that it feeds: the MDS rows are
the logic into the partial sums (``m1_q``) and the final sums (``s_q`` and
``digest_q``), the inverter the logic into its five stages, and the affine
maps the logic into ``P_out``. Every tile register but ``absorb_q`` changes
about every other cycle in the window, so no clock gate inside the tile
would save much: ``absorb_q`` (64 registers, 0.13 mW of clock pins) holds
in 94% of the cycles, and ``digest_q`` is loaded every cycle although the
top reads it only in the cycle after a job's last half-round (0.12 mW of
clock pins and its data side). The tile's power is its XOR networks'
switching.

The top (``power_base_top``, 194.74 mW, and 515.92 mW with its tiles)
---------------------------------------------------------------------

::

    By kind (mW):
      tiles                                      321.177   62.3%
      combinational logic                         58.077   11.3%
      SRAMs: stated per macro                     52.000   10.1%
      SRAMs: clock pin                            47.471    9.2%
      clock network: register clock pins          21.689    4.2%
      clock network: clock tree buffers           11.504    2.2%
      registers: data side                         2.114    0.4%
      leakage                                      1.793    0.3%
      SRAMs: other pins                            0.049    0.0%
      clock network: clock gates                   0.041    0.0%
      clock nets: 449, wire 32% of their capacitance; the tree cells' switching (their nets, the pins included) 7.216 mW, their internal 4.312 mW

    By unit (mW, leakage included; the clock network apart):
      tiles                          321.177   62.3%
      column memory                   76.502   14.8%  SRAMs 72.710, logic 0.462, registers 3.330
      spine                           60.208   11.7%  logic 55.512, registers 4.696
      digest store                    32.996    6.4%  SRAMs 28.356, logic 0.145, registers 4.495
      clock network                   11.561    2.2%
      digest FIFO                      6.132    1.2%  logic 0.128, registers 6.004
      absorb                           4.492    0.9%  logic 0.948, registers 3.544
      scheduler                        2.596    0.5%  logic 0.905, registers 1.691
      scan                             0.132    0.0%  logic 0.132
      registers                        0.119    0.0%  logic 0.038, registers 0.080

    Registers by group: count, clock pin power (mW), toggles of the output per cycle (largest, mean):
        4.924   2770  0.000 0.000  u_dig_fifo.ring_q[*][*] (digest FIFO)
        2.499   1536  0.003 0.002  u_absorb.children[*] (absorb)
        1.680   1024  0.020 0.015  u_col_memory.u_reader.data_q[*] (column memory)
        1.501    768  0.521 0.500  u_spine.sp[*] (spine)
        1.251    768  0.003 0.002  u_store.left_q[*][*] (digest store)
        1.251    768  0.003 0.002  u_store.right_q[*][*] (digest store)
        0.979    512  0.082 0.062  u_spine.rate_mid[*] (spine)
        0.925    512  0.082 0.062  u_absorb.rate[*] (absorb)
        0.698    400  0.001 0.000  u_store.queue_q[*][*] (digest store)
        0.536    277  0.015 0.011  u_dig_fifo.out_q[*] (digest FIFO)
        0.454    256  0.002 0.000  u_store.valid_q[*] (digest store)
        0.451    277  0.015 0.011  u_dig_fifo.skid_q[*] (digest FIFO)

The column memory's and the digest store's SRAM figures are their Liberty
power plus ``power.macro_mw`` (5 mW for each 256x128, 3 mW for each
256x64, 52 mW in all, a fixed part of the specification). The spine's
logic is the repeaters of the broadcast and the collect wires: the layout's
37,410 repair cells (``rebuffer``, ``load_slew``, ``hold``, ``remap``) take
55.1 mW, each of the 1,536 ring wires toggling about every other cycle.

The largest single consumers are the clock tree's leaf buffers, each
BUFx12f driving about 64 register clock pins (0.027 to 0.030 mW of
switching each); among data cells, spine repeaters (``rebuffer15736``,
BUFx6f, 0.009 mW).

Registers clocked in cycles where they hold: 11,244 of the top's 12,463
registers change their output in under a tenth of the cycles of the
window, and draw 19.3 of the 21.7 mW of register clock pins. The digest
FIFO's ring never changes in the window (the sink is always ready, so the
digests pass through the output and skid registers), and the staging
registers of the absorb unit and the digest store hold in over 99.7% of
the cycles.

What the breakdown asks for
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - cause
     - share of 515.9 mW
     - change
   * - SRAMs clocked in every cycle, while their view charges 1.345 pJ an
       edge whatever the select
     - 47.5 mW, 9.2%
     - a clock gate on each SRAM, enabled by its select
       (``runs/top_route_18.rst``)
   * - registers that hold: the FIFO ring, the staging entries of absorb
       and store, the column reader's data registers
     - up to 19.3 mW of clock pins, and the leaf buffers in front of them
     - clock gates on register slices (tried in ``top_route_19``, open)
   * - cells sized up by timing repair beyond what their paths need
     - part of the logic, 58.1 mW at the top and 18.3 mW a tile
     - power recovery on paths with slack (``top_route_20``)
   * - leakage
     - 1.8 mW, 0.3%
     - none: a threshold swap alone could save at most that
