Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and got only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second review
of the plan added cases C1 to C5, D1 onwards are faults found while the
specification was written, H1 and H2 were found while the hand-off was
built, L1 onwards in the closure of the layouts and in release 1.1, and P1
onwards in the power work of release 1.2. The table keeps the result. Bench runs are named
by their plusargs (``+test=NAME``), and the runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - A start toggle whose two ends reset in different domains. After one
       START and a finished tree, a reset of one side alone returns its
       copy of the toggle to 0 and the other side sees an edge, which
       starts a tree nobody asked for.
     - serious
     - Four-phase request and acknowledge on levels. Each side holds a
       synchronized copy of the other side's reset, so a one-sided reset
       returns both sides to idle.
     - bench ``reset_handshake``: each reset alone and both together in
       each cycle of the handshake
   * - R2
     - START, then a STATUS read in the next transfer shows idle because
       busy returns through two synchronizers, and the driver writes a new
       configuration into the running tree. A fabric reset mid-tree also
       changed the configuration that the core was reading.
     - serious
     - BUSY is set by the START write in the fabric domain and cleared by
       the returning acknowledge. The core copies the configuration when
       it takes the request. START and configuration writes while busy get
       ERROR.
     - bench ``busy`` and ``fabric_reset``
   * - R3
     - The tile clock gate was enabled while the ring held a job, so the
       edge that loads the first job of a tree was gated off and leaf 0
       hashed stale state.
     - serious
     - The enable comes from the scheduler's next state, at least one cycle
       ahead of the first load, and stays on through the last digest
       capture.
     - bench ``restart``; four-state simulation with no unknown in S at the
       first load
   * - R4
     - ``col_ready`` as a synchronously reset flop stays high for the edge
       after ``rst_n`` falls and takes a beat in reset. An extra
       synchronizer on ``frst_n`` held the register file in reset for two
       edges after the bus released it, and the first write was lost.
     - serious
     - The core reset synchronizer's output forces ``col_ready`` and
       ``dig_valid`` low from assertion. ``frst_n`` is used as delivered.
     - bench ``core_reset`` and ``fabric_reset``
   * - R5
     - A column of 275 blocks fills a bank without one whole leaf, so the
       stream hangs.
     - minor
     - Length capped at 256 blocks after padding (COL_BEATS at most 1023).
       A larger one is refused with ERROR and CFG_ERROR.
     - bench ``shapes``: 1020 and 1023 beats run, 1024 is refused
   * - R6
     - One tree at a time can't show 16 cycles per permutation over the
       whole tree, since the ring fills and drains.
     - serious
     - The figure is measured over the steady part of the tree, as the
       specification defines it. The whole-tree figure is printed too.
     - bench ``workload`` prints both
   * - R7
     - A leaf started with only block 0 written. The commit unit pauses,
       and when the position comes due there is no block.
     - serious
     - A leaf starts only once its whole column is in the column memory.
     - bench ``backpressure``: a pause of several hundred cycles
       mid-column
   * - R8
     - The plan spoke of six tile segments, while its own table gives
       eight.
     - minor
     - Wording fixed: five inverse, one affine, two MDS.
     - bench ``timing``: a one-block and a two-block leaf differ by exactly
       160 cycles
   * - R9
     - With SP at mid-height the farthest broadcast pin is about 430 um
       away, which leaves a few tens of ps in 680 ps. Moving SP can't help.
     - serious
     - LVT or SLVT port and spine flops, trunks on M7 in the middle of the
       spine, SLVT repeaters, and a trial route of one broadcast bit.
     - runs ``top_place_05`` (SP to P_in +55 ps at placement) and
       ``top_route_01`` (-36 ps after routing, on the routed tile's views);
       closed in ``release_1.0``: the top's sign-off setup slack is
       +31.0 ps with its worst path in the column writer, and flat timing
       over the top and its twelve tiles, where the broadcast paths end,
       +12.3 ps
   * - R10
     - A 72 um spine has too few M7 tracks for the 1,152 ring wires below
       SP and the 1,800 wires between rows 1 and 2.
     - serious
     - Spine widened to 92 um, broadcast on M7, collect on M5, capacity
       constants made beside tiles 8 to 11.
     - runs ``top_groute_01`` and ``top_route_01``: no overflow, one gcell
       edge one track over at the SP block
   * - R11
     - ``absorb_in`` and ``ctl_*`` from the south band need 526 to 644 um
       to reach rows 5 and 6.
     - minor
     - A mid-spine register stage, outside the ring.
     - runs ``top_place_05`` and ``top_route_01``: the absorb path meets
       after routing (it missed by 59 ps at the trial global route)
   * - R12
     - The MDS row pair is about 24,500 XOR2 without sharing, which makes
       the tile about 33,000 cells.
     - minor
     - The MDS is written as one constant product per input slot, so that
       synthesis shares terms. The outline follows the first count.
     - first synthesis (``runs/cells.rst``): 20,011 cells, 13% under the
       estimate, so the outline is 51.30 x 102.60 um
   * - C1
     - Final coefficients outside the tile-pair form. The one hardened
       tile holds 48 of the 576 coefficients, so a matrix whose rows for
       tile 1 are not tile 0's applied to permuted inputs can't be built
       from the parameter file, and every digest would be wrong.
     - serious
     - The specification makes the form a condition on the final values,
       and the constants generator refuses a matrix outside it, so no
       wrong tile can be built silently. Twelve tile masters, which the
       suggested fix needs, contradict the one hardened tile that the
       requirements fix, so that fix is left open.
     - the generator's self-test of the form check (``model/test_model.py``)
   * - C2
     - A fabric reset alone mid-tree clears BUSY, and a new START then
       overwrites the running tree's configuration.
     - serious
     - The core takes a request only when idle. BUSY includes the
       synchronized acknowledge, which stays high while the core runs,
       and reads 1 for the transfers taken at the first two ``fclk``
       edges after ``frst_n`` rises.
     - bench ``fabric_reset``
   * - C3
     - A START written while the fabric's copy of the core reset is still
       active is acknowledged and then lost.
     - serious
     - BUSY reads 1 while that copy is active and for two cycles after, and
       a START then gets ERROR.
     - bench ``core_reset`` and ``reset_handshake``
   * - C4
     - The top's drop check has no load for the twelve tiles, so both
       levels can pass while the real drop exceeds the limit.
     - serious
     - The top's drop analysis loads each tile with the power of the
       tile's own sign-off run, and the split is checked by our own
       script.
     - the top's sign-off run and the drop-split check
   * - C5
     - A bank refilled only after all its blocks have been read leaves
       eight positions idle for about 850 cycles with 23-block leaves.
     - serious
     - A leaf's area is rewritten once the leaf stored there has been read,
       counted leaf by leaf across both banks. Block reads go first and
       hold the column beat off for that cycle.
     - bench ``long_leaves`` and the second tree of ``workload``
   * - D1
     - The digest store is single-port. A child read for a node start and
       the write of a finishing digest can fall in one cycle, and bursts
       of finishing jobs leave no free cycle for the reads.
     - serious
     - Writes go first, children are staged ahead in free cycles, and a
       node starts only once its children are staged.
     - bench ``deep`` and ``workload``
   * - D2
     - A configuration write in the first cycle after ``frst_n`` rises
       must be taken (R4), but BUSY must read 1 then (C2).
     - minor
     - The post-reset window refuses only START. Configuration writes are
       refused only while the handshake is active.
     - bench ``fabric_reset``
   * - H1
     - The block's SDC takes the port budgets' reference from a helper of
       the sign-off command (``at_mean_arrival``), which the accelerator's
       owner does not have, so the constraints can't be read there.
     - serious
     - ``make handoff`` writes each mode's constraints as plain SDC from
       the routed layout, with the reference register pin written out,
       and ``scripts/handoff_sdc.py`` fails if the file names the helper
       or times the level otherwise than the project's SDC.
     - runs ``handoff_01`` and ``release_1.0`` (both levels, both modes
       pass), and the bad case ``make handoff-sdc-bad`` in CI
   * - H2
     - Sign-off times the top with the tile's view and never holds a view
       to its layout, and the top's model leaves out exceptions with
       ``-through`` or ``-to``, so a view can be wrong with every check
       passing.
     - serious
     - ``make handoff`` writes the hand-off views on sign-off's parasitics,
       with gates whose inputs share a signal timed arc by arc as sign-off
       times them. ``make check-views`` compares each level's hand-off view
       with its own timing on sign-off's parasitics for a sample of every
       interface's ports, and passes at both levels (worst 0.07 ps at the
       tile, 0.71 ps at the top). The flow's views, which the top's
       sign-off read in release 1.0, failed the same test by up to 3 ps at
       the tile, which flat timing covered; see L7.
     - runs ``views_01``, ``views_02`` and ``release_1.0``, and the bad
       cases ``make check-views-bad`` and ``make handoff-views-bad``
   * - L1
     - The GDS merge wrote the SRAMs' LEF abstracts into the top's GDS as
       drawn metal, so the DRC deck read pin and obstruction shapes as
       wires and failed the top on them.
     - serious
     - ``flow/stream.py`` writes each cell that has no layout (the kit's
       SRAMs) as an empty cell, so sign-off takes it as a black box drawn
       as its LEF pins, and writes the GDS without time stamps.
     - runs ``top_decks_01`` (commit ``f9e8234``) and ``release_1.0``
       (DRC clean); ``runs/top_route_09.rst``
   * - L2
     - Each SRAM clock pin hung on a BUFx4 of its own, which took 58.7 ps
       with a 79 ps slew at SS, so the SRAMs were clocked 32 ps after the
       registers' mean and the spread of all ``clk`` sinks was 50.3 ps.
     - serious
     - The SRAMs' own clock buffers are BUFx12f, the leaf buffers' size
       (commit ``7ef3471``).
     - run ``top_timing_01`` on ``top_route_09``: spread 21.5 ps at SS
       (``check-clock``); ``runs/top_route_09.rst``
   * - L3
     - The RTL was not linted at closure, so unused signals, width
       mismatches and dead code could stand unseen.
     - minor
     - ``make lint`` runs every lint class of the simulator on both
       levels and fails on a message without a written waiver or a waiver
       that matches nothing. It found no fault: 26 messages stand with their
       reasons, and one width mismatch in the column memory was fixed with
       byte-identical netlists (commit ``4c3e3af``).
     - ``make lint`` and its two bad cases in CI; ``tools/lint_report.rst``
   * - L4
     - Two mutants of the top's control logic survived sign-off's draw (3,
       ``more_blocks`` of context 7 inverted; 91, the load condition of
       ``u_store.current_tag_q``), and the run record claimed without a run
       that they change no port, with a wrong reason for 91.
     - minor
     - None needed in the design. Both are proved equal to the original at
       the ports of their module by unbounded proofs (k-induction with four
       lemmas for ``mkl_sched``, signal correspondence and PDR for
       ``mkl_store``), and each proof fails on a copy that changes the
       ports. The reason for 91 is corrected in ``runs/signoff_runs.rst``.
       Assumption of both proofs: the two copies start from all zeros, with
       the reset free. ``mkl_store`` has registers without a reset
       (``current_tag_q``, the queue entries), so the proof of 91 covers a
       power-up with zeros in them only; a start from any contents equal in
       both copies is not proved.
     - ``make proofs`` and ``make proofs-bad`` in CI (``tests/proofs/``)
   * - L5
     - The four-state check's bad case (no reset on the digest FIFO's valid
       flop) failed by a stalled tree, never by an X on a control output,
       so it did not show that the check catches what it is for.
     - minor
     - A second bad case takes the reset off the flop that drives
       ``hresp``, which is then X in 8 samples while the tree finishes.
       The check names its cause, and each bad case must fail for its own.
     - ``make check-xprop-bad`` in CI (commit ``403f3ff``)
   * - L6
     - One branch of the top's clock tree, 28 absorb and mid-spine
       registers on a 114 um leg into a BUFx4, moved 11 ps on a 6.6 fF
       longer route and took the spread of all ``clk`` sinks to 35.3 ps
       (limit 34). On the top synthesized for the new tile views, the SLVT
       limit had also swapped 94 tree buffers to LVT (spread 44.8 ps).
     - serious
     - The tree builder buffers every leg past 80 um, and the SLVT limit
       never swaps a cell on a clock net (commits ``0090c64``, ``9fbdbf1``).
     - ``check-clock`` on sign-off's parasitics, worst of SS and FF:
       26.4 ps with a hold margin of 5 ps and 27.3 ps with 10 ps
       (``top_route_14``, ``top_route_15``), where the branch moved 2.1 ps;
       ``runs/top_route_12.rst``
   * - L7
     - The top was synthesized, laid out and signed off on tile views
       timed on the layout tool's own extraction, 1.0 to 3.0 ps off the
       tile's timing on sign-off's parasitics, while the integrator gets
       views on sign-off's parasitics.
     - serious
     - The tile's views are written on the parasitics of a run of
       sign-off's extraction, so the top reads the delivered views, and
       ``make handoff`` stops if the two differ. The flow's views on its
       own extraction, and their check, are gone (commit ``d002d27``).
     - run ``release_1.1`` attempt 1: the tile's views equal the hand-off
       views of ``release_1.0`` byte for byte
   * - L8
     - The output buffers that keep the port load off inner paths left
       the inner net with the port's name in the DEF, so sign-off's
       netlist tied 278 ports to their buffers' inputs, while the layout
       tool's netlist, the flow and CI's equivalence proof passed.
     - serious
     - The port keeps its net and name, and the logic moves to the new net
       (commit ``23fefe5``). CI runs sign-off's structure check on each
       final layout.
     - ``release_1.1`` attempt 1 (structure, equivalence, RTL and
       gate-level bench failed), ``signoff_top_05`` on the fixed layout
   * - L9
     - The tree builder balanced the tiles' clock pins at SS, and their
       registers came 14.6 ps before the top's at FF. Flat timing counts
       the port budgets from the mean over all registers, so an input
       that met hold at the top by 8.3 ps missed it flat by 1.9 ps.
     - moderate
     - One BUFx3 in SLVT in front of each tile's clock pin, after the
       tree (commit ``354e9e1``): the tiles now come 13.4 ps after the top
       registers at SS and 4.1 ps before them at FF.
     - own flat timing check on ``top_route_16``, hold +5.2 ps;
       ``runs/top_route_16.rst``
   * - P1
     - The power check averaged the whole workload run (reset, fill, drain
       and the gap between its two trees), while the README and the
       integration notes called the figure the sustained workload: at the
       steady window release 1.1's top with its tiles draws 515.9 mW, not
       449.5.
     - moderate
     - Each level's configuration sets ``[power] from_ns`` and ``to_ns``
       to the window of the bench's ``cycles_per_permutation`` figure,
       218.183 to 3299.943 ns (commit ``cd95b08``).
     - sign-off power runs ``power_base_tile`` and ``power_base_top``;
       ``runs/power_window.rst``
   * - P2
     - Every SRAM was clocked in every cycle, and its view charges each
       clock edge whatever the select does: 47.5 mW of the 515.9.
     - moderate
     - A clock gate in each SRAM wrapper, enabled by the select (commit
       ``9f572b3``): 2.2 mW left.
     - ``power_top_route_18`` and its breakdown; the locked bench on the
       RTL; ``make equiv-top`` on the final netlist;
       ``runs/top_route_18.rst``
   * - P3
     - The flow repaired for timing and never gave back the size that
       paths with slack did not need; on ``top_route_18`` the spine's
       repeaters rose by 5.6 mW.
     - minor
     - Power recovery on the global routes at both levels, with setup and
       hold repaired again to their margins (commit ``66cb92e``): the
       tile 26.77 to 26.40 mW, the top with its tiles 476.1 to 469.3 mW.
     - ``power_tile_route_06``, ``power_top_route_20``, sign-off slack of
       both, own flat timing; ``runs/top_route_20.rst``
   * - P4
     - 11,244 of the top's registers change in under a tenth of the
       window's cycles, and their clock pins draw 19.3 mW.
     - moderate
     - Clock gates on register slices of at most 64 bits, each enabled by
       the condition that loaded the register (commit ``4ab19c7``): the
       register clock pins 10.7 mW, the top with its tiles 451.6 mW.
     - ``power_top_route_25`` and its breakdown; the locked bench on the
       RTL and the workload on the final netlist; ``make equiv-top``;
       ``runs/top_route_25.rst``
   * - P5
     - With register slices behind gates, the clock tree step hung two of
       the store's SRAM gates on the feed of a leaf that was itself behind
       a slice's gate, so those SRAMs were clocked only when the staging
       registers loaded: every node digest of the workload was wrong on
       the final netlist (``top_route_19``). Hung beside the nearest
       ungated leaf instead, one SRAM came 77 ps early (``top_route_21``),
       and with the SRAMs' gates on the tree the tiles came 18.5 ps late at
       SS, a spread of 36.7 ps (``top_route_22``).
     - serious
     - The SRAMs' gates stay on the tree, and each tile's clock buffer is
       BUFx12f (commit ``6494990``): spread 27.6 ps at SS, 20.0 ps at FF.
     - sign-off's power run (workload on the final netlist) and own clock
       check on ``top_route_25``; ``runs/top_route_25.rst``
   * - P6
     - Sign-off's mutant draw found a survivor in the new enables (100:
       ``node_take`` stuck at 1 for the absorb unit's children entry 2,
       slice 0). It corrupts the entry only while the queue is full, which
       the locked bench never reaches.
     - minor
     - None in the design. The unit bench ``mkl_absorb_tb`` fills the
       queue in bursts; it passes on the RTL and fails on a copy with the
       mutant (218 errors).
     - ``make unit``; ``runs/top_route_25.rst``
   * - P7
     - With the gated registers synthesis drove ``hreadyout`` from a NAND2
       with no other load, and placement buffers only outputs whose driver
       also feeds inner registers, so sign-off's ``port_buffers`` item
       failed (``top_route_23``). Buffering at placement instead moved the
       clock tree and spread it to 35.4 ps (``top_route_24``).
     - moderate
     - The ECO stage buffers each output that a gate drives alone, on the
       routed database (commit ``a6284cc``): one cell and two nets.
     - sign-off's electrical check on ``top_route_25``;
       ``runs/top_route_25.rst``
