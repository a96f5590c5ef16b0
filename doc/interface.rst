Interface
=========

This page gives what is seen at the ports and registers of ``mkl_top`` and
``mkl_tile``, closely enough to verify the block from it. The function behind
them is in :doc:`specification`.

Top ports
---------

=============== ===== ====== ==================================================
port            width clock  description
=============== ===== ====== ==================================================
clk             1            core clock, 680 ps
rst_n           1            core reset, active low, asynchronous assertion
fclk            1            fabric clock, 2.5 ns, asynchronous to ``clk``
frst_n          1            fabric reset, active low, deasserted on ``fclk``
col_valid       1     clk    a column beat is offered
col_ready       1     clk    the beat is taken at this edge
col_data        128   clk    beat, element ``4j+i`` of a block at ``[32i+31:32i]``
col_last        1     clk    last beat of a column
dig_valid       1     clk    a digest is offered
dig_ready       1     clk    the digest is taken at this edge
dig_data        256   clk    digest, element ``e`` at ``[32e+31:32e]``
dig_level       5     clk    tree level of the digest, 0 for a leaf
dig_index       16    clk    index within the level
hsel .. hrdata        fclk   AHB-Lite slave, see below
scan_en         1            scan shift enable
scan_in         144          scan chain inputs
scan_out        144          scan chain outputs
=============== ===== ====== ==================================================

The AHB-Lite ports are ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
``hwdata[31:0]`` and ``hready`` in, and ``hreadyout``, ``hresp`` and
``hrdata[31:0]`` out. ``hburst`` and ``hprot`` are accepted and not used.

Scan bits 0 to 95 are the tiles' chains, tile ``t`` chain ``c`` at bit
``8t + c``. Bits 96 to 142 are the top's ``clk`` chains and bit 143 its
``fclk`` chain. In functional mode ``scan_en`` is 0.

Streams
-------

Both streams transfer at a ``clk`` edge where valid and ready are both high.
A source that raises valid keeps it high, with its data, until the transfer.
Ready may rise and fall at any time, and a sink may wait for valid before it
raises ready.

Columns
~~~~~~~

``col_ready`` is low while no tree runs, while ``rst_n`` is low, in a cycle
where the column memory's bank being filled is read, while the writer fills
the zero beats after an early ``col_last``, and while the column memory is
full. A tree takes exactly ``2^k`` columns. Beats offered after the tree's
last column are not taken until the next tree starts, except that after a
cut last column, later beats are taken and dropped up to the next
``col_last`` while the tree runs. The tree ends with the root's transfer,
so ``col_ready`` is low from the next cycle.

A column is ``L`` beats, where ``L`` is COL_BEATS at the start. A
``col_last`` on an earlier beat, or none on beat ``L-1``, sets COL_ERROR and
is handled as :doc:`specification` states (the column is padded with zero
beats or cut after beat ``L-1``). From the cycle after an early ``col_last``
on beat ``e``, ``col_ready`` is low while the writer writes the ``L-1-e``
zero beats, one a cycle and a cycle more for each read of that bank
meanwhile.

Digests
~~~~~~~

Every digest of the tree leaves once, leaves with level 0 and nodes with
their level, the root last with level ``k`` and index 0. Digests leave in
the order in which their jobs finish, which is index order within one
level. A bench should check each digest against its tag rather than the
order across levels. ``dig_valid`` is low while ``rst_n`` is low.

Back-pressure on ``dig_ready`` never stalls a job in the ring. It delays
the start of new leaves and nodes once the digest FIFO's entries are all
reserved, and the column stream then stalls too when the column memory
fills.

Register file
-------------

The register file is a zero-wait-state AHB-Lite slave. A transfer is taken
when ``hsel``, ``htrans[1]`` and ``hready`` are high at an ``fclk`` edge.
Only word transfers are legal (``hsize`` 2 and ``haddr[1:0]`` 0). Other
sizes and unaligned addresses get an ERROR response and change nothing.
Addresses from 0x14 up read 0, and writes to them are ignored.

======= ========= ====== =====================================================
offset  name      access fields
======= ========= ====== =====================================================
0x00    CTRL      W      bit 0 START; reads 0
0x04    STATUS    R/W1C  bit 0 BUSY (read only), bit 1 DONE, bit 2 ABORTED,
                         bit 3 CFG_ERROR, bit 4 COL_ERROR
0x08    COL_BEATS RW     bits 10:0, column length in beats; reset 0
0x0C    TREE_LOG  RW     bits 4:0, tree of ``2^k`` leaves; reset 0
0x10    ID        R      0x4D4B4C01
======= ========= ====== =====================================================

Bits outside the listed fields read 0, and writes to them are ignored.

An ERROR response takes two cycles, the first with ``hreadyout`` low and
both with ``hresp`` high, and a transfer presented in the second cycle is
taken. Every other response is OKAY with ``hreadyout`` high. While
``frst_n`` is low, ``hreadyout`` is high, and ``hresp`` is low from the first
``fclk`` edge after ``frst_n`` falls. ``htrans`` SEQ is taken as NONSEQ.

Each transfer is judged against the state that the data phase ending at the
same edge leaves, so a read right after a write returns the new value, and
a START right after a configuration write is checked against the new
configuration. Writes to ID and to addresses from 0x14 up get OKAY and
change nothing. COL_BEATS and TREE_LOG keep every bit written, and their
range is checked only at a START. Both reset to 0, so a START before they
are written gets ERROR and sets CFG_ERROR.

Starting a tree
~~~~~~~~~~~~~~~

A write to CTRL is judged against the state at its address phase:

* while BUSY is 1, it gets ERROR and changes nothing, whatever its data
  (BUSY wins over the range check, so CFG_ERROR is not set then);
* with COL_BEATS outside 1 to 1023 or TREE_LOG above 16, it gets ERROR and
  sets CFG_ERROR;
* otherwise it gets OKAY, and if ``hwdata[0]`` is 1 it starts a tree and
  BUSY reads 1 from the next transfer on.

Writes to COL_BEATS and TREE_LOG while the handshake is active (its
request or the synchronized acknowledge high, outside the windows below) get
ERROR and change nothing. The core copies the configuration that the
register file held at the START, so no write can reach a tree. STATUS can be
read and cleared at any time.

BUSY reads 1 from the START write until the tree's root digest has left the
block and the handshake has returned to idle, and then DONE is set. It also
reads 1 for the transfers taken from the first ``fclk`` edge after ``rst_n``
falls to the fourth ``fclk`` edge after the core's reset synchronizer
releases (the second ``clk`` edge after ``rst_n`` rises), or the fifth when
that release meets an ``fclk`` edge, and for the transfers taken at the
first two ``fclk`` edges after ``frst_n`` rises. In those windows a START
gets ERROR, while configuration writes are taken, since the handshake
counts as idle there.

Resets and transfers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ============================================================
event             outcome
================= ============================================================
``rst_n`` alone   running tree and every job dropped, ``col_ready`` and
                  ``dig_valid`` low from the falling edge; ABORTED set if a
                  START was pending or a tree running; register contents kept
``frst_n`` alone  register file reset; a START that got OKAY starts its tree;
                  a running tree finishes and its digests all leave; BUSY
                  reads 1 until it ends, then DONE is set; a tree that ends
                  while ``frst_n`` is low may leave DONE set or clear
both              the whole block idle; no tree starts; STATUS and the
                  registers hold their reset values once both have ended
START, ``rst_n``  if the core has not yet taken the request, no tree starts
                  and ABORTED is set; if it has, the rules above apply
START, ``frst_n`` a START whose data phase ended before ``frst_n`` fell
                  starts its tree, since the request and its configuration
                  are kept over the fabric reset; a CTRL write whose data
                  phase ends at an edge with ``frst_n`` low starts nothing
================= ============================================================

"Both" means that the two resets overlap and ``rst_n`` falls before the
last ``fclk`` edge at which ``frst_n`` is low. A core reset that falls later
acts as ``rst_n`` alone.

A START that gets OKAY either starts exactly one tree or, when ``rst_n``
ends it, sets ABORTED. No reset creates a start. ABORTED is set at the
second ``fclk`` edge after ``rst_n`` falls, if a request was pending or
acknowledged at the first. A core reset within about two ``fclk`` cycles
after a tree's acknowledge falls can therefore report ABORTED rather than
DONE, although every digest of that tree has left. DONE is set, and
COL_ERROR taken from the core, at the edge at which BUSY clears at the end
of a tree's handshake. A tree that ``rst_n`` ends sets neither. When
software clears a flag in the cycle that sets it, the flag is set. The
core's request synchronizer is preset by the core reset, and the core takes
a request only after it has seen the request low, so a request raised
before a core reset never starts a tree. The fabric's copy of the core
reset is taken from the core's own reset synchronizer, so BUSY covers the
core reset until the core has left it. ``rst_n`` must be low for
at least 3 ``clk`` cycles and ``frst_n`` for at least 2 ``fclk`` cycles.
The first AHB transfer after ``frst_n`` rises is taken, and a write to
COL_BEATS or TREE_LOG there reads back.

Meeting requests
~~~~~~~~~~~~~~~~

================================ =============================================
requests that meet               outcome
================================ =============================================
column beat and block read on    the read goes first; ``col_ready`` is low in
one bank in one cycle            that cycle and the beat waits
digest write and child read on   the write goes first; the store reads a
the digest store                 ready node's children ahead, in cycles
                                 without a write, into one of three staging
                                 entries, and a node starts only once staged
two ready nodes and one free     the older node, in the order they became
ring position                    ready
ready node and ready leaf        the node
START write and a reset          see the table above
STATUS write-1-to-clear and the  the flag is set; the event wins
event that sets the flag in one
cycle
================================ =============================================

Tile ports
----------

=========== ===== ==========================================================
port        width description
=========== ===== ==========================================================
clk         1     gated core clock
bcast_in    768   spine bits for input slots 0 to 11; slot ``h'`` at
                  ``[64h'+63:64h']``, its element ``q`` at
                  ``[64h'+32q+31:64h'+32q]``; slot 0 is the tile's own pair
sbox_out    64    P_out, elements ``2g`` (bits 31:0) and ``2g+1``
absorb_in   64    added into S at a load, same element order
digest_out  64    digest register, ``y`` of the last load, same order
ctl_keep    1     1: S takes ``y ^ absorb``; 0: S takes ``absorb``
ctl_binv    1     1: the affine stage applies ``Binv``; 0: ``B``
scan_en     1     scan shift enable
scan_in     8     scan chain inputs
scan_out    8     scan chain outputs
=========== ===== ==========================================================

Every tile input is registered at the tile's boundary, and every output
comes from a register. The cycle of each port relative to a job's pass
through S is given under Ring in :doc:`specification`.
