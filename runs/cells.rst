Cell counts at first synthesis
==============================

Both levels were synthesized at the slow corner with the project's
constraints (``make synth-tile synth-top``), aiming at 90% of the 680 ps
period with a late derate of 10%, so that placement finds some margin. The
top read the placed tile's slow view and counts each tile and SRAM as one
macro, which the table leaves out.

========= ========== ============ ========= ============== =========== =====
level     estimate   cells        flops     cell area um2  SLVT share  limit
========= ========== ============ ========= ============== =========== =====
mkl_tile  23,000     20,011       1,690     3,009          8.0%        46,000
mkl_top   30,000     34,894       11,837    5,838          2.1%        60,000
========= ========== ============ ========= ============== =========== =====

The tile comes out 13% under its estimate, so the term sharing inside each
MDS column holds and the 60 x 120 um fallback outline is not needed. An
earlier build of the same tile aimed at the full period gave 20,825 cells
and 3,092 um2, which shows what the margin costs in cells (about 4% more area
for 60 to 80 ps of slack on every inverse and MDS segment).

The top comes out 16% over its estimate, and a third of it is flip-flops.
The largest groups are the digest FIFO (3,324 with its output register), the
digest store's child and queue registers (about 2,450), the absorb stage's
staging of node children and rate (2,048), the column reader (1,142), the
768 SP flops and the 512-bit mid-spine stage. Twelve tiles and the top give
about 275,000 cells before layout, against the plan's 305,000 placed.

The tile's SLVT share is well under the 25% limit. Synthesis picks SLVT only
on the latest paths, and layout repair will add some.

Worst slack per ring segment in the tile, by synthesis's own timing (ideal
clock, wires by fan-out, against the full 680 ps period with the 10% late
derate):

========== ========== ===================================================
segment    slack ps   worst path
========== ========== ===================================================
P_in-M1    71         ``p_in_q[503]`` to ``m1_q[137]``, 10 cells
M1-S       300        final reduce, keep and absorb
S-I1       72         ``s_q[7]`` to ``element[0].u_inverse.i1_q[6]``, 14 cells
I1-I2      58         ``i1_q[12]`` to ``i2_q[38]`` (element 0), 14 cells
I2-I3      78
I3-I4      77
I4-I5      67         ``i4_q[6]`` to ``i5_q[6]`` (element 1), 10 cells
I5-P_out   81
P_out-SP   29         ``p_out_q[0]`` to ``sbox_out[0]`` against 120 ps
SP-P_in    69         ``bcast_in`` to ``p_in_q`` against 100 ps
========== ========== ===================================================

I1-I2 (the norm into GF(2^8) beside the 16-bit products) and I4-I5 are the
longest logic segments, and P_in-M1 is the one that placement will stretch
most, since it fans the 768 pins across the tile into the group sums. M1-S
has 300 ps to spare, so a later change could move one level of the MDS
reduction from P_in-M1 into M1-S.
