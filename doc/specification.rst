Transomlight-MKL specification
==============================

Transomlight-MKL builds Merkle-tree commitments for the commit unit of a
binary-field proof accelerator. Each leaf is an encoded matrix column that
arrives on a 128-bit stream, and each node hashes its two children. The hash
is a sponge over the Vision Mark-32 permutation in GF(2^32), with 24 state
elements, of which 16 are rate and 8 are capacity. The block is hardened on
ASAP7 at 1.47 GHz (680 ps) as twelve copies of one tile, ``mkl_tile``, around
a top level, ``mkl_top``, that holds the spine, the scheduler, twelve SRAMs
and an AHB-Lite register file. It finishes one permutation every 16 cycles.

The ports, the registers and the order of events seen at them are in
:doc:`interface`. The review of this plan is in :doc:`design_review`.

Field
-----

GF(2^32) is built as an iterated quadratic tower. A 2n-bit element is
``a = a0 + a1*X`` with ``a0`` the low n bits and ``a1`` the high n bits, both
elements of the n-bit subfield, and the generator of each level obeys
``X^2 = t*X + 1``. Here ``t`` is the generator of the level below, which is
the subfield element with only bit n/2 set, and ``t = 1`` at the lowest level
(n = 1). So GF(4) has ``X^2 = X + 1``, and the bit pattern 2 of GF(4) is a
cube root of unity, written ``w`` below.

Multiplication follows from the definition::

    (a0 + a1 X)(b0 + b1 X) = (a0 b0 + a1 b1) + (a0 b1 + a1 b0 + a1 b1 t) X

The inverse uses the norm into the subfield, so one 2n-bit inverse costs one
n-bit inverse and three n-bit multiplies::

    N     = a0^2 + a0 a1 t + a1^2
    a^-1  = ((a0 + a1 t) N^-1) + (a1 N^-1) X

Zero maps to zero, because the norm of zero is zero and every level maps
zero to zero. The hardware recurses from GF(2^32) to GF(2^4) and looks up the
GF(2^4) inverse in a table. This follows the subfield structure of the
compact S-box in "Low-Latency Masking with Arbitrary Protection Order Based
on Click Elements" (section V, the Canright S-box). Its masking and
self-timed handshakes do not apply here, because the block is fully
synchronous.

Bit order
~~~~~~~~~

Element ``e`` of a 768-bit state vector is bits ``[32e+31:32e]``. Element
``4j+i`` of a block is bits ``[32i+31:32i]`` of beat ``j`` of that block, so
a 512-bit block is four 128-bit beats and holds elements 0 to 15. A 256-bit
digest holds elements 0 to 7 in the same order.

Permutation
-----------

A permutation adds the initial constant ``K0`` and then runs 16 half-rounds.
Half-round ``h`` (0 to 15) applies, to every element, the field inverse and
then the affine map, then the MDS mix over all 24 elements, and then adds
the half-round constant ``K[h+1]``::

    x = x + K0
    for h in 0..15:
        x[e] = inverse(x[e])                     for every element e
        x[e] = Binv(x[e]) if h is even else B(x[e])
        x    = M x
        x    = x + K[h+1]

The constants ``K0`` to ``K16`` are 24 elements each.

Affine map
~~~~~~~~~~

``B(x) = L(x) + c``, where ``L(x) = l0 x + l1 x^2 + l2 x^4 + l3 x^8`` is a
linearized polynomial and ``c`` is one field element. ``L`` is GF(2)-linear,
so it is a 32 x 32 bit matrix, and ``Binv(x) = Linv(x) + Linv(c)``. The
generator draws ``l0`` to ``l3`` until ``L`` is invertible. The same ``B`` is
used for every element.

MDS matrix for identical tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twelve identical tiles can compute twelve different row pairs only if every
row pair is the same two rows applied to a permuted input. We get that with a
row-scaled Cauchy matrix over a group of twelve affine maps of the field.

Let ``A = {0, beta, w beta, w^2 beta}`` for a nonzero ``beta``. The group
Gamma has the twelve maps ``g(y) = w^k y + A[j]`` for ``k`` in 0 to 2 and
``j`` in 0 to 3, and map ``4k + j`` is tile ``4k + j``. Tile 0 is the
identity. Composition is ``(k1, a1) . (k2, a2) = (k1 + k2 mod 3,
w^k1 a2 + a1)``. Gamma acts freely outside ``A``, since ``w^k y + a = y``
with ``k`` nonzero forces ``y = a / (w^k + 1)``, which lies in ``A``.

Tile ``g`` owns elements ``2g`` and ``2g+1``. Row ``(g, r)`` is element
``2g + r`` and column ``(h, q)`` is element ``2h + q``. With ``xi0``,
``xi1``, ``eta0`` and ``eta1`` outside ``A`` and in four different orbits of
Gamma::

    M[(g, r), (h, q)] = 1 / (xi_r + (g^-1 . h)(eta_q))

Since ``(g^-1 . h)(eta) = w^-k (h(eta) + a)`` for ``g = (k, a)``, each entry
equals ``w^k / (g(xi_r) + h(eta_q))``. That is a Cauchy matrix on the 24 row
points ``g(xi_r)`` and 24 column points ``h(eta_q)``, with row ``(g, r)``
scaled by ``w^k``. The four orbits are disjoint, so the 48 points are
distinct and the matrix is MDS.

Substituting ``h = g . h'`` gives the tile-pair form::

    y[(g, r)] = sum over h', q of M[(0, r), (h', q)] * x[(g . h', q)]

So every tile holds the two base rows of tile 0, and the top wires the
tile's input slot ``h'`` (bits ``[64h'+63:64h']`` of ``bcast_in``, element
``q`` of the slot at ``[64h'+32q+31:64h'+32q]``) to spine pair ``g . h'``.
Slot 0 is the tile's own pair. The generator checks that the 48 points are
distinct, that the full matrix equals the tile-pair form, and that ``M`` is
invertible.

Constants on the spine
~~~~~~~~~~~~~~~~~~~~~~

The MDS mix is linear, so ``M x + K = M (x + Minv K)``. The spine adds
``C[h] = Minv K[h+1]`` to the 768 bits that it broadcasts in half-round
``h``, and the tiles hold no per-element constants. The affine constant
``c`` is the same for every element and sits in the tile. ``K0``, the
absorbed block and the capacity constants reach a tile on ``absorb_in``.

Constants file
~~~~~~~~~~~~~~

All constants live in one generated SystemVerilog package,
``rtl/mkl_constants_pkg.sv``, and in ``model/mkl_constants.json`` for the
Python model. Both are written by ``model/gen_constants.py`` from SHAKE-256
of the seed string ``Transomlight-MKL constants 1``, read as little-endian
32-bit words in the order that the generator lists (``beta``, the four
Cauchy points, ``l0`` to ``l3``, ``c``, ``K0`` to ``K16``, ``CAP_LEAF`` and
``CAP_NODE``). A draw that fails its condition is drawn again from the next
words. The values are our own.
Final values from the algorithm owner change no structure as long as they
keep the MDS form above. The package holds ``L`` and ``Linv`` as bit
matrices, ``c`` and ``Linv(c)``, the per-slot constant products of the base
rows (a 32-to-64-bit map for each of the 24 input slots), ``K0``, the
capacity constants, the 16 spine constants and the pair map
``PAIR_MAP[g][h'] = g . h'``.

Sponge and tree
---------------

Leaf
~~~~

A column of ``L`` beats (the COL_BEATS register, 1 to 1023) is padded to
``P = floor(L/4) + 1`` blocks. Padding appends one beat whose element 0 is 1
and whose other elements are 0, then zero beats up to the end of the block.
A column of a multiple of four beats therefore gets a whole block of
padding. A leaf starts from a state whose rate is zero and whose capacity is
``CAP_LEAF``. Each block is added into elements 0 to 15 and the permutation
follows. The leaf digest is elements 0 to 7 after the last permutation.

Node
~~~~

A node's state starts with the left child's digest in elements 0 to 7, the
right child's in elements 8 to 15, and ``CAP_NODE`` in the capacity. One
permutation follows, and the digest is elements 0 to 7.

Tree
~~~~

A tree has ``2^k`` leaves (the TREE_LOG register, 0 to 16), all of the same
length. Level 0 holds the leaf digests, and node ``(l+1, i)`` hashes
``(l, 2i)`` and ``(l, 2i+1)``. The root is ``(k, 0)``. With ``k = 0`` the
single leaf digest is the root. Every digest of the tree, leaves and nodes,
leaves the block on the digest stream with its level and index.

Ring
----

The half-round loop is a ring of exactly 10 registers, state register to
state register:

======== ======== ===================================================
register where    input logic
======== ======== ===================================================
S        tile     final MDS reduce, then ``S = (keep ? y : 0) ^ absorb``
I1 to I5 tile     field inverse in five steps
P_out    tile     ``B`` or ``Binv`` (two 32 x 32 bit maps and a mux)
SP       top      collect from all tiles, add the spine constant
P_in     tile     broadcast wire from the spine
M1       tile     MDS partial sums, one group of input slots each
======== ======== ===================================================

A job's data sits in S in cycle ``c``, in I1 in ``c+1``, and so on to M1 in
``c+9``, and S takes it back at the end of ``c+9``. The ring therefore holds
10 independent jobs, one per ring position, and position ``p`` is at S in
every cycle whose number is ``p`` modulo 10. A permutation takes 16 laps of
10 cycles, so a fully busy ring finishes one permutation every 16 cycles.

The tile registers every input at its boundary and drives every output from
a register. For a job that is at S in cycle ``c``:

* ``absorb_in`` and ``ctl_keep`` must hold the load's values in cycle
  ``c-2``, since the tile's port registers pass them on in ``c-1``, when S
  is loaded.
* ``ctl_binv`` must hold the half-round's choice in cycle ``c+4``, since the
  affine stage uses it in ``c+5``.
* ``sbox_out`` shows the job's data in ``c+6``, SP takes it at the end of
  ``c+6``, and ``bcast_in`` must hold SP's value in ``c+7``.
* ``digest_out`` shows ``y`` of the load at the end of ``c-1`` in cycle
  ``c``. The top reads the digest of a finished job there.

In every half-round but the last of a permutation, S is loaded with
``keep = 1`` and ``absorb = 0``. When a permutation ends, its position takes
its next job at the same load:

* The next block of the same leaf: ``keep = 1``, ``absorb = block + K0`` in
  the rate and ``K0`` in the capacity.
* A new leaf's first block: ``keep = 0``, ``absorb = block + K0`` in the rate
  and ``CAP_LEAF + K0`` in the capacity.
* A node: ``keep = 0``, ``absorb = children + K0`` in the rate and
  ``CAP_NODE + K0`` in the capacity.
* Nothing: the position is idle, and its contents are ignored.

The tile holds eight of the ten segments, five for the inverse, one for the
affine map and two for the MDS, and the spine holds two. The capacity
constants are made beside tiles 8 to 11, so only the 512 rate bits of
``absorb_in`` travel from the south band.

Scheduler
---------

The top keeps one context per ring position: idle or busy, leaf or node,
level and index, block number, and half-round 0 to 15. It decides each load
a few cycles ahead, which it can do because a permutation's end is known
160 cycles in advance. A position that comes free takes, in this order of
priority:

1. the next block of its own leaf, while the leaf has blocks left, so a leaf
   holds its position from its first block to its last;
2. the oldest ready node, that is a node whose two children are both in the
   digest store;
3. the next leaf in index order whose whole column is in the column memory
   (its last beat written);
4. nothing.

A leaf or node is started only when the digest FIFO has a free entry, which
it reserves. Back-pressure on ``dig_ready`` therefore stalls no job in the
ring; it can only delay new ones. Leaves start in index order and all have
the same length, and each node takes one permutation, so the digests of one
level finish in index order.

A tree ends when its root digest has left on the digest stream. The next
tree may start only after that, so the ring drains between trees.

Timing of a load
~~~~~~~~~~~~~~~~

For a job that is at S in cycle ``c``, the top works 8 cycles ahead:

======== ==================================================================
cycle    step
======== ==================================================================
``c-8``  the load is decided; the block read, the node take and the FIFO
         reservation are issued
``c-4``  the column memory's block arrives (read latency 4), and the absorb
         word is formed: block or children, each XOR the rate part of
         ``K0``, or zero
``c-3``  the south band holds the absorb word, ``ctl_keep`` and the
         capacity code
``c-2``  the mid-spine stage drives ``absorb_in`` and ``ctl_keep``; tiles 8
         to 11 get zero, ``K0``, ``CAP_LEAF ^ K0`` or ``CAP_NODE ^ K0``
``c``    the digest of a job that ended at the load is read from tiles 0 to 3
``c+1``  the digest is pushed into the FIFO, and written into the store
         below level ``k``
``c+4``  ``ctl_binv`` reaches the tiles (1 in even half-rounds)
``c+6``  SP takes ``sbox_out ^ SPINE_CONST[h]`` at the end of the cycle
======== ==================================================================

An idle position loads ``keep = 0`` with a zero absorb word, so its S holds
zero. The tile clock gates open at ``c-6`` before the first load into an
idle ring and close two cycles after the edge that captures the last
digest. ``tree_done`` follows the root's transfer on the digest stream by
one cycle.

The digest FIFO holds 12 digests. A start reserves an entry 8 cycles before
its load, while the job that ended at the same position still holds its own
entry until its digest leaves, so ten positions that finish in ten
consecutive cycles would need 20 entries never to refuse a start. With 12,
trees of 512 leaves miss the rate of 16.0 for the shortest leaves, whose
ends bunch: 16.018, 16.011 and 16.008 cycles per permutation at L = 1, 2
and 3 (one block) and 16.007 at L = 4 (two blocks, the second holding only
the padding beat), over the steady window below. L = 5 to 99 (two to 25
blocks) measure 16.000 (``runs/throughput_01.rst``). We keep 12 entries,
because each entry is 277 flops.

Throughput
~~~~~~~~~~

The sustained rate is one permutation every 16 cycles while every ring
position is busy. A tree also costs a fill of about 160 cycles and a drain of
about 160 cycles for each level above the last leaf, since the nodes on the
path to the root run one after another. The bench measures the steady part
of a tree: from the cycle in which the tenth ring position gets its first
job to the start of the tree's last leaf. After that start no leaf is left
to fill a position that comes free, so the rest of the tree belongs to the
drain. Over the window the bench counts the busy position-cycles, which it
reconstructs from the digests' times (a leaf of ``P`` blocks holds its
position for ``160 P`` cycles, a node for 160), and reports::

    cycles_per_permutation = 16 * (10 * window_cycles) / busy_position_cycles

which is exactly 16.0 when no position idles in the window. The whole-tree
figure, from the first column beat to the root digest, is reported too.

The rate holds while the column memory keeps at least ten leaves in flight
and a few ready, which is the case for leaves of up to 25 blocks (see
Memories). Between trees the ring drains and refills.

Memories
--------

All macros are single-port and sit behind wrappers, and every SRAM output is
registered before any logic. Their Liberty is typical only, so their paths
carry a 10% derate and every figure that rests on them is an estimate.

Column memory
~~~~~~~~~~~~~

Eight ``fakeram_256x128`` form two banks of four. One address of a bank holds
one 512-bit block, and beat ``i`` of a block goes to SRAM ``i mod 4`` of the
bank. Leaf ``j`` is stored in bank ``j mod 2`` at block addresses
``s*P .. s*P + P - 1`` with ``s = (j div 2) mod Q`` and ``Q = floor(256/P)``,
so the memory holds ``2Q`` leaves. A leaf's area is written again only after
all blocks of the leaf that was there have been read, and since leaves are
read in order this is a count: the writer may start leaf ``j`` only while
``j - read_done < 2Q``. A leaf may start in the ring as soon as its last
beat is written, while later leaves still fill the same bank.

A block read uses all four SRAMs of its bank in one cycle, and has priority.
A read request is registered before it reaches the SRAMs, so ``col_ready``
is low in the cycle after a request for the bank that the writer fills. A
beat taken in cycle ``t`` lands in a capture register beside the port and is
written in ``t+2``, or later while its bank is read, from a write register of
its bank. The block is valid 4
cycles after its request. The writer starts 11 cycles after ``tree_start``,
once ``P`` and ``Q`` are computed, and a leaf counts as ready 2 cycles after
its last beat.

Leaves of up to 25 blocks give ``2Q >= 20``, which covers the ten leaves in
the ring, the one being written and nine ready. Longer leaves are correct
but may leave positions idle.

The padding is added when a block is read: beat ``L`` of the column is the
padding beat and later beats are zero. The writer writes exactly ``L`` beats
per column:

* ``col_last`` on beat ``e < L-1`` (early): the writer writes zero beats for
  ``e+1`` to ``L-1`` with ``col_ready`` low, the leaf is hashed as if those
  beats were zero, and COL_ERROR is set.
* no ``col_last`` on beat ``L-1`` (late): the leaf is complete at beat
  ``L-1``, later beats are taken and dropped up to and including the next
  ``col_last`` while the tree runs, and COL_ERROR is set. The root's
  transfer ends a drop that is still open after a cut last column.

Digest store
~~~~~~~~~~~~

Four ``fakeram_256x64`` hold 256 digests of 256 bits. Digest ``(l, i)`` for
``l < k`` is written at address ``16*(l mod 16) + (i mod 16)``, and a valid
bit per address marks it live. When a digest is written and its sibling is
live, the parent becomes ready and joins the ready-node queue (16 deep).
Writes go first. In cycles without a write the store reads the children of
the oldest ready nodes into three staging entries, and a node can start
only once it is staged. A start clears the children's valid bits.

The store never overwrites a live entry. At each level, digests finish in
index order, so at most one left child waits for its sibling. Every ready
node was made ready by one finished job, and with nodes first in priority
it starts at the next free position after it is ready. At most ten
positions finish in one lap, so at most five nodes of one level are ready
at once, and the live entries of one level span at most 11 consecutive
indices, within 16. The RTL asserts that no write meets a live entry, and
the bench runs trees of all depths up to 16 levels with leaves of one and of
many blocks.

Clocks and resets
-----------------

``clk`` (680 ps) drives the ring, the scheduler, the SRAMs and both
streams. ``fclk`` (2.5 ns, asynchronous to ``clk``) drives only the AHB
register file.

The top gates each tile's clock with one integrated clock gate. The gates'
enable comes from the scheduler's next state. It rises at least one cycle
before the first load of a job into an idle ring and stays high through the
edge that captures the last digest. The gates' test enable takes
``scan_en``.

Each SRAM's wrapper gates the SRAM's clock with the select that it drives,
so that the SRAM sees a clock edge only in a cycle that reads or writes
it. Registers that hold in most cycles (the digest FIFO's ring, output and
skid registers, the absorb unit's children entries and the digest store's
staging entries) have their clock gated by the condition that loads them,
one gate for each slice of at most 64 bits. All these gates take
``scan_en`` as their test enable too.

``rst_n`` asserts asynchronously and deasserts through a two-flop
synchronizer. Its output also forces ``col_ready`` and ``dig_valid`` low
from the moment ``rst_n`` falls, so no beat is taken or offered in reset.
``frst_n`` follows the AMBA rule (asynchronous assertion, deassertion
synchronous to ``fclk``) and is used as delivered, so the first AHB
transfer after reset is accepted, and ``hreadyout`` is high during reset.
Flip-flops reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. The synchronizers stay out of the scan chains. They use
asynchronous-reset flops, except the register file's acknowledge
synchronizer and ``core_reset_seen``, which have no reset, so that
``frst_n`` leaves them alone. Tiles have no reset, since every tile
register is data that the top's control overwrites.

Minimum lengths: ``rst_n`` low for at least 3 ``clk`` cycles, and ``frst_n``
low for at least 2 ``fclk`` cycles. The register file's copy of the core
reset asserts at once, so that even the shortest core reset is caught, and
one flop (``core_reset_seen``) samples it for all the logic behind it, which
therefore agrees in every cycle. The core has no copy of ``frst_n``, because
a fabric reset leaves the start handshake alone.

What a reset does:

* ``rst_n`` alone ends the running tree and drops every job, column beat
  and digest in flight. The fabric side sees the core reset, returns the
  start handshake to idle and sets ABORTED if a START was pending or a tree
  was running. While the register file sees the core in reset, and for a
  short tail after it, STATUS.BUSY reads 1 and a START gets an ERROR
  response, so a start is never accepted and then lost. The interface gives
  the window in ``fclk`` edges.
* ``frst_n`` alone clears the register file's registers and its response,
  and keeps the start handshake: the request, the configuration held for
  it, the acknowledge synchronizer and the view of the core. A START that got
  OKAY starts its tree, and a running tree finishes with the configuration
  it copied at its start. BUSY reads 1 for the transfers taken at the first
  two ``fclk`` edges after ``frst_n`` rises and while the core still runs,
  so software can't start a second tree into the running one, and DONE is
  set once the tree's acknowledge falls after ``frst_n`` has risen.
* Both together return the whole block to idle.

Start handshake
~~~~~~~~~~~~~~~

A start is a four-phase request and acknowledge that acts on levels:

1. A write to CTRL with bit 0 set raises ``req`` and sets BUSY at once,
   unless ``frst_n`` is low at the edge that ends its data phase.
2. The core, when idle and not in reset, sees ``req`` through a two-flop
   synchronizer, copies the configuration held for the request into its own
   registers, starts the tree and raises ``ack``. After a core reset it
   takes a request only once the synchronizer has shown ``req`` low.
3. The fabric sees ``ack`` and drops ``req``.
4. When the root digest has left, the core drops ``ack`` once it sees
   ``req`` low. The fabric sees ``ack`` fall, sets DONE and clears BUSY.

BUSY is ``req``, the synchronized ``ack``, the register file's view of the
core reset with its tail, or the transfers taken at the first two ``fclk``
edges after ``frst_n`` rises, so a STATUS read right after START already
shows busy. A START
while BUSY, and a configuration write while ``req`` or the synchronized
``ack`` is high outside the reset windows, get an ERROR response and change
nothing. A
START whose COL_BEATS or TREE_LOG is out of range also gets ERROR and sets
CFG_ERROR. The configuration crosses as held data: the register file copies
COL_BEATS and TREE_LOG at each START write that passes these checks, and
the copy changes only at the next one, which BUSY refuses until ``ack`` has
fallen. A START cut by ``frst_n`` loads the copy too, so a ``req`` that
rises as ``frst_n`` falls at that edge finds its own START's configuration.
COL_ERROR crosses the other way, held by the core from the end of the tree
until the next start, and the fabric takes it when it sees ``ack`` fall.

Scan
----

Scan is inserted after the floorplan. Chains have at most 300 flops and one
clock domain each, and none crosses a tile boundary. Each tile brings its
8 chains to the top's scan ports, and the top adds 47 chains in ``clk`` and
one in ``fclk``. In ``func`` the constraints hold ``scan_en`` at 0, and in
``shift`` at 1, with both clocks at 10 ns.

Floorplan
---------

The tile is a 2:1 rectangle with its long edge vertical, at 62% utilization,
which is lower than usual because the MDS network is bound by wiring. Every
wide port sits on the long edge that faces the spine, on M4 and M6, in spine
bit order, with the tile's own pair in the middle of the edge. Tiles in the
left column are mirrored (MY) so that their pin edge faces the spine.

The top has a south band with the stream pins, the SRAMs and the control
logic, and above it two columns of six tiles with a central spine. Tiles 0
to 3 sit in the two rows nearest the south band, 4 to 7 in the next two and
8 to 11 on top. The spine carries the broadcast trunks on M7, the collect
wires on M5, the SP registers at mid-height in bit order, a mid-spine
register stage for ``absorb_in`` and ``ctl_*``, and the tile clock gates.
The top routes M1 to M7 and uses M8 and M9 for power. Tiles route M1 to M6,
with supply straps up to M6. The static drop budget of 2.5% is split 2.0%
for the top and 0.5% for the tile.

The main sizes and margins are derived in :doc:`floorplan`.

Size
----

The MDS runs at 24 columns a cycle, the top of the size parameter's range
of 8 to 24, which gives one permutation every 16 cycles. The plan estimated
23,000 cells a tile and 30,000 in the top, about 305,000 placed cells in all.
At that setting synthesis gives 20,011 cells a tile and 36,906 in the top,
about 277,000 with twelve tiles (as sign-off's size check counts them), and
the routed levels hold 21,524 and 73,496 cells, about 332,000, once scan,
the clock trees and timing and hold repair are in (``tile_route_05`` and
``top_route_11``, without taps and fill). The estimate was made before the
first synthesis, and these counts replace it. Of the top's cells, 12,463 are
registers on ``clk`` and 68 on ``fclk``. Nothing is added to the function or
left out of it to meet the estimate.
