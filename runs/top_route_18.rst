mkl_top: the SRAMs clocked only when selected, and a first try at gated registers
=================================================================================

Runs ``top_route_18`` and ``top_route_19`` in ``runs.csv``. Both are on the
tile of release 1.1 (``tile_route_05``, rebuilt byte for byte: DEF
``f020281e...``) and were measured at the steady window
(``runs/power_window.rst``) against the baseline of release 1.1,
515.92 mW for the top with its tiles (``runs/power_breakdown.rst``).

top_route_18: a clock gate on each SRAM
---------------------------------------

Cause (``power_base_top``): each SRAM's view charges 1.345 pJ for every
rising and every falling clock edge, whatever its select does; at 1.47 GHz
that is 3.96 mW an SRAM, 47.5 mW for the twelve, while the column SRAMs'
select is high in under a tenth of the cycles and the digest store's in
about one in fifty.

Fix (commit ``9f572b3``): each SRAM wrapper gates its macro's clock with
the select that it already drives (an ICG whose test enable is
``scan_en``), so that the macro sees an edge only in a cycle that reads or
writes it. The macro does nothing while its select is low, so the function
is the same. The clock tree step takes each gate's clock pin off the tree
in place of the SRAM's and hangs it where the SRAM's own buffer used to go,
on the net that feeds the leaf buffer nearest the SRAM's clock pin, as
ICGx8DC in SLVT (with the SRAM's 25 fF pin and a few um of wire it is
within 3 ps of the BUFx12f that it replaces, by the SS Liberty tables).

Layout: DEF ``a45029ae...``, GDS ``a3610ab0...``; 36,948 cells at synthesis;
flow timing at the end +15.3 ps setup at SS, +5.9 ps hold at FF, no router
violation; 21.6% SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at the window
     - ``top_route_18``
   * - top alone, sign-off's power check
     - 194.74 mW (``power_base_top``)
     - 154.96 mW (``power_top_route_18``)
   * - top with its twelve tiles (26.765 mW each)
     - 515.92 mW
     - 476.13 mW (-7.7%)
   * - SRAMs' clock pins
     - 47.47 mW
     - 2.21 mW
   * - spine (repeaters and registers)
     - 60.21 mW
     - 65.79 mW
   * - clock network: tree buffers, register clock pins
     - 11.50 and 21.69 mW
     - 10.91 and 21.70 mW
   * - spread of all ``clk`` sinks, own check, SS and FF
     - 29.4 and 18.4 ps (``release_1.1``)
     - 32.0 and 21.7 ps (``clock_top_route_18``, limit 34)

The spine's repeaters came out 5.6 mW above release 1.1's: timing repair
on this placement chose larger buffers (BUFx6f to BUFx16f, 1,428 BUFx12f
against 329), and so gave back an eighth of what the gates saved. The
clock check's worst corner is SS, set by the registers (357.2 to 394.6 ps
late arrival), with the SRAMs at 357.1 to 380.6 ps among them.

Checks on this commit: the locked bench passes on the RTL (16 of 16 runs);
``make unit`` and ``make proofs proofs-bad`` pass, the proof of survivor 91
now cutting out the SRAMs' clock gates as it cuts out the SRAMs; the final
netlist is proved equal to the RTL (``make equiv-top`` on
``build/mkl_top/final.v``: EQUIVALENT); ``make lint lint-bad`` passes with
two waivers moved to their new lines (commit ``3303175``).

top_route_19: clock gates on holding registers (not kept)
---------------------------------------------------------

Cause (``power_base_top``): 11,244 of the top's registers change in under a
tenth of the window's cycles and their clock pins draw 19.3 mW; the digest
FIFO's ring (2,770 registers, 4.9 mW) never changes in the window, and the
absorb unit's and the digest store's staging entries (3,072, 5.0 mW) hold
in over 99.7% of the cycles.

Tried: a register wrapper that loads on its enable by a clock gate for
each slice of at most 64 bits, in place of the hold path, on the FIFO's
ring, output and skid registers, the absorb unit's children and the
store's staging entries (111 gates, 6,459 registers). Synthesis gave 28,795
cells for 36,948, and the locked bench passed on the RTL (16 of 16 runs).

First the layout's clock tree step took each gate off the tree and hung it
on the net that fed the nearest leaf buffer. The gates' clock inputs then
came at 476 ps at SS on placement wires, 100 ps after the registers, since
ten gates of one slice position shared one such net. Hanging them in place
of the leaf buffer that the tree builder had given most of their registers
left the registers of one slice up to 163 um apart, with 80 to 88 ps of
slew. Left on the tree as the tree builder takes clock gates, the gated
registers came at 419 to 439 ps against 421 ps for the rest, so that was
routed as ``top_route_19`` (DEF ``34d16fe3...``, in an experiment clone).

It is not kept, for two faults found on it:

* Sign-off's power check, which runs the workload on the final netlist,
  failed it: ``digest (1, 0) of case workload_short is 0dbaf654...,
  expected 81d96f72...`` at clk cycle 1012, the first node, and every node
  after it. The RTL passes the same run, the synthesized netlist is proved
  equal to it, and the final netlist's proof ended with no answer
  (INCONCLUSIVE, exit 2). Cause, found in the clock tree step's database:
  two of the digest store's SRAM gates (lanes 0 and 2) had been hung on
  the net that fed the leaf buffer nearest the SRAM, and that leaf was now
  behind a register slice's gate (``u_store.g_staging[1].u_left.g_slice[1]``
  and ``u_absorb.g_entry[2].u_children.g_slice[3]``), so those SRAMs were
  clocked only when the staging registers loaded. The step then picked an
  SRAM's leaf only among nets with no clock gate between them and the
  clock port (``top_route_21``), and now leaves the SRAMs' gates on the
  tree (``runs/top_route_25.rst``).
* The spread of all ``clk`` sinks came to 34.4 ps at SS, over the clock
  check's 34 (the tiles at 383.7 to 400.1 ps, the registers at 365.6 to
  396.8).

The gated registers are kept from ``top_route_23`` on (``runs/top_route_25.rst``).
