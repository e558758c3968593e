Leoben-ARN interface
====================

Leoben-ARN has two clocks, seven streams and an AXI4-Lite register slave.
This document gives what is seen at the ports of ``leoben_arn`` and of its
hardened slice ``arn_slice``, the message formats, the register map, the
behaviour of each reset and the outcome wherever two requests meet on one
resource. The numeric definitions are in the document Numeric formats.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 500 MHz, made from the source of ``clk`` by division;
       every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``axi_aresetn``
     - in
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1 in scan test; holds every SRAM chip enable low
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - scan chains 0 to 7 on ``clk``, chain 8 on ``axi_clk``

``test_mode`` holds the chip enables of every SRAM and the enables of the
gamma store low, so that scan test leaves the memories as they were. The
control logic goes on: a gamma load taken while ``test_mode`` is 1 still
toggles the bank bit and counts in LAYER but stores nothing in the gamma
store (the slice's register copy of word 0 is still written), a row taken then
keeps the sums of the earlier row in its slot, and what the egress buffer
returns then is undefined. A row taken while ``test_mode`` is 1, or one that
takes a bank loaded then, gives undefined normalized values. ``test_mode`` is
0 in functional operation.

Both resets are sampled on a rising edge of their own clock and must be held
low for at least 16 cycles of ``clk``. The AXI master runs on the same
``axi_clk``. The readies and valids named below are low at every edge after
the first one that samples their reset low. For the AXI readies in a core
reset, that edge is the first ``axi_clk`` edge that samples ``rst_n`` low. A
transfer at that first edge is discarded with the rest of the traffic in
flight (an AXI transaction is then answered as described below).

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, and until the block is out of reset:

* ``lnk_in_ready``, ``fab_part_ready``, ``fab_res_ready`` and ``st_in_ready``
  are low, and ``lnk_out_valid``, ``st_out_valid`` and ``fab_wb_valid`` are low;
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, so that no
  register access is accepted while the registers behind it are in reset;
* the datapaths, the slot table, the reply table, the own-statistic queue, the
  egress buffer pointers, the credit counter, the gamma bank bit, LAYER, RANK,
  EPSILON and the error counts are cleared.

After the core reset the ingress readies and ``st_in_ready`` stay low until
RANK has been written once (STATUS.CONFIGURED is 1). A peer statistic that is
offered earlier waits in the link layer and is taken, with its source rank
compared against the new RANK, once RANK is written.

An AXI transaction any of whose handshakes takes place at an edge that
samples ``rst_n`` low, or that would take effect while the core domain is in
reset, is answered with SLVERR, read data 0, and has no effect. The response
itself is always given unless ``axi_aresetn`` is also low. A transaction
whose handshakes and execution all fall outside the core reset completes
normally with OKAY, also when its AW came before the reset and its W after
it.

A core reset is applied to the whole scale-up group at once: to all eight
ranks, to both sides of the link layer and to the local memory fabric. All of
them discard the beats, statistics and credits in flight before any rank
leaves reset, and every stream restarts at beat 0 of a row. This is a
requirement on the system, because the block cannot tell an old statistic or a
beat from the middle of a row from new traffic (the row header still lets it
count such a beat as a protocol error, see Link ingress).

The credit counter is zero after reset and counts every pulse on
``lnk_out_credit`` from the first edge that samples ``rst_n`` high.

AXI reset alone
~~~~~~~~~~~~~~~

While ``axi_aresetn`` is low, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low and the AXI
handshake state is cleared. A transfer at the first edge that samples
``axi_aresetn`` low, and any transaction still held then, has no effect and
gets no response. The error counts in STATUS are cleared. With the first
edge that samples ``axi_aresetn`` high taken as edge 0 of ``clk``, the counts
leave out a peer statistic transferred on ``st_in`` up to edge 2 and a row
beat taken up to edge 3, and count those from edges 3 and 4 on. RANK,
EPSILON, LAYER, the gamma bank bit and the datapath keep their state and
traffic goes on. An access offered in the first ``axi_clk`` cycle after
``axi_aresetn`` rises is accepted and completed normally.

Streams
-------

Every stream except the egress link and the credit input uses valid and
ready. A transfer takes place on a rising edge of ``clk`` at which both are
high. A valid, once high, stays high with its data unchanged until the
transfer. Every functional port is registered next to its pin, so a ready
reflects the state of the cycle before.

.. list-table:: Top-level streams
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lnk_in_valid``, ``lnk_in_ready``
     - in, out
     - 1
     - link ingress handshake
   * - ``lnk_in_data``
     - in
     - 256
     - the peers' summed partials, 16 BF16 elements, element e in bits
       [16e+15:16e]
   * - ``lnk_in_header``
     - in
     - 32
     - row header of this beat
   * - ``lnk_out_valid``
     - out
     - 1
     - one egress beat, sent only against a credit
   * - ``lnk_out_data``
     - out
     - 256
     - 16 normalized BF16 elements
   * - ``lnk_out_header``
     - out
     - 32
     - row header of this beat
   * - ``lnk_out_credit``
     - in
     - 1
     - one pulse returns one beat credit
   * - ``st_out_valid``, ``st_out_ready``
     - out, in
     - 1
     - own statistic handshake
   * - ``st_out_data``
     - out
     - 64
     - statistic word
   * - ``st_in_valid``, ``st_in_ready``
     - in, out
     - 1
     - peer statistic handshake
   * - ``st_in_data``
     - in
     - 64
     - statistic word
   * - ``fab_part_valid``, ``fab_part_ready``
     - in, out
     - 1
     - local partial handshake
   * - ``fab_part_data``
     - in
     - 256
     - 16 BF16 elements of the local partial GEMM output
   * - ``fab_res_valid``, ``fab_res_ready``
     - in, out
     - 1
     - residual and gamma handshake
   * - ``fab_res_data``
     - in
     - 256
     - 16 BF16 residual elements, or 16 BF16 gamma values
   * - ``fab_res_gamma``
     - in
     - 1
     - 1 marks a gamma beat
   * - ``fab_wb_valid``, ``fab_wb_ready``
     - out, in
     - 1
     - residual write-back handshake
   * - ``fab_wb_data``
     - out
     - 256
     - 16 BF16 elements of the new residual

Row header
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - lnk_in
     - lnk_out
   * - [15:0]
     - row number
     - checked
     - row number of the beat
   * - [21:16]
     - beat index k, 0 to 63
     - checked
     - beat index
   * - [24:22]
     - rank
     - ignored
     - RANK
   * - [31:25]
     - reserved
     - ignored
     - 0

Statistic word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - FP32 sum of squares of the source rank's shard of the row
   * - [47:32]
     - row number
   * - [50:48]
     - source rank
   * - [63:51]
     - reserved, 0 on ``st_out``, ignored on ``st_in``

Row shards
~~~~~~~~~~

A row shard is 1,024 BF16 elements, carried as 64 beats of 16 elements on each
of ``lnk_in``, ``fab_part`` and ``fab_res``. Beat k carries elements 16k to
16k+15. Rows arrive in the same order on the three streams, beat 0 first, and
the row number increments by one per row (modulo 2^16).

Link ingress
~~~~~~~~~~~~

Each of ``lnk_in``, ``fab_part`` and ``fab_res`` has its own input buffer
behind its port register, so the three transfers of one beat need not take
place in the same cycle. The block joins the streams behind the buffers
and takes a row beat once the heads of all three hold one (for ``fab_res``, a
beat with ``fab_res_gamma`` = 0). At most one row beat is taken every two
cycles. The depth of the buffers is not part of the interface, so a source
must not rely on one stream being taken ahead of the others. A beat is at
ingress in the cycle of the last of its three transfers, and the latency
bounds count from that cycle and end at the first edge at which the output's
valid is high. The first beat of a row is held back while the row-buffer slot
``row[3:0]`` is still in use by an earlier row, and until the statistic word
of the slot's previous row has been sent on ``st_out``.

After a core reset the block takes the row number of the first beat from its
header and counts rows itself from then on. Each accepted beat whose header
row number or beat index differs from the count is counted in
STATUS.INGRESS_ERRORS and processed as the count says.

Gamma
~~~~~

A beat with ``fab_res_gamma`` = 1 carries 16 gamma values. A load is 64 such
beats, beat k for elements 16k to 16k+15, and is accepted alone, in any cycle
in which no row beat is taken. Gamma beats may come between rows or between
the beats of a row, in idle cycles of the residual stream.

The block holds two gamma banks and a bank bit. A load writes the bank that
the bit does not select. The bit toggles when the 64th beat of a load is
accepted, and LAYER (its count and bit 16 together) follows one cycle later. A row takes the bank that the bit selects at its
first beat, so rows take gamma in stream order. To give the last row of layer
L the gamma of layer L, the fabric sends the 64th gamma beat of layer L+1 after
the first beat of that row.

A gamma beat is held back while a row that takes the bank it would write has
not been normalized completely. A load therefore begins only after the last
residual beat of every row that takes the bank it writes (the load of layer
L+1 after the last row of layer L-1), because its held beats would otherwise
stop those rows on ``fab_res``.

A layer change costs no row time when every row of the layer two back has
been normalized by the time the load begins. With peers answering within 900
cycles and each load in the last row of the layer before it, that takes
layers of at least ten rows.

Residual write-back
~~~~~~~~~~~~~~~~~~~

Every accepted row beat gives one ``fab_wb`` beat, in the same order, holding
the three-input sums of its elements rounded to BF16. While ``fab_wb_ready``
is low, write-back beats queue in the block, and the ingress is held once the
queue and the beats in flight fill it.

Statistic exchange
~~~~~~~~~~~~~~~~~~

When all four slices have returned a row's sum of squares the block sends one
statistic word with source rank RANK on ``st_out``. Words wait in a 16-entry
queue while ``st_out_ready`` is low; sixteen rows in flight never overflow it.

Peer words arrive on ``st_in`` in any order. ``st_in_ready`` is high whenever
the core is out of reset and RANK has been written. A word from source rank r
for row n is stored in entry n[4:0] of the reply table, in the word of rank r.

.. list-table:: Outcome of a peer statistic
   :header-rows: 1

   * - case
     - outcome
   * - entry free
     - stored; the entry now holds row n
   * - entry holds row n, bit of rank r clear
     - stored
   * - entry holds row n, bit of rank r set (duplicate)
     - dropped, STATUS.STAT_ERRORS incremented; the first word is kept
   * - entry holds another row
     - dropped, STATUS.STAT_ERRORS incremented
   * - source rank equal to RANK
     - dropped, STATUS.STAT_ERRORS incremented
   * - row n outside the window, (n - o) mod 2^16 >= 32 for the oldest open
       row o
     - dropped, STATUS.STAT_ERRORS incremented

A peer can lead this rank's oldest open row by at most 31 rows, because it
needs this rank's statistic before it frees a slot, so every legal reply finds
its entry free or holding its own row. The window test starts with the first
row beat after a core reset, which sets o. Before it only the tag test acts,
so that peer words sent after RANK is written but before the first row beat
are kept. A late copy of a word whose row is already normalized falls outside
the window and is dropped. When no row is open, o is the next row to be
normalized. o advances at the earliest two cycles after the transfer of the
word that completes row o, and later while the row waits for the adder, the
reciprocal square root, a free command slot in the slices or a free egress
row. A dropped word adds one to STATUS.STAT_ERRORS, whatever the
number of reasons.

The oldest row whose own statistic has been formed is normalized once its
entry holds the words of all seven peers, whether or not that statistic has
left on ``st_out``. One adder forms own + replies + 8,192 x EPSILON
with a single rounding, so the result does not depend on arrival order and is
the same on every rank. The entry is then freed. Rows are normalized in
ingress order.

Egress
~~~~~~

The normalized row leaves on ``lnk_out`` as 64 beats, beat 0 first, with the
header of each beat. One beat is sent per credit, and the block sends at most
one beat per cycle. Each pulse on ``lnk_out_credit`` returns one beat credit,
and the counter holds up to 255 credits; the link layer must never grant more.
Up to eight normalized rows wait in the egress buffer for credits. A beat that
finds the buffer empty and a credit available goes straight to the output
register.

Slice ports
-----------

The slice has one pin edge, which faces the spine. Every functional slice port
is registered inside the slice, and the top registers the other end, so each
slice port has a full cycle less the budget of the other side. The four slices
receive the same sequence of beats and commands, so their outputs of one cycle
belong together. None of the slice outputs can be stalled: the top reserves
room for them before it gives the work.

.. list-table:: ``arn_slice`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and registered core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains
   * - ``in_valid``
     - in
     - 1
     - one quarter of a row beat, at most one every ``BEAT_INTERVAL`` cycles
   * - ``in_ready``
     - out
     - 1
     - high once the slice is out of reset
   * - ``in_peer``, ``in_part``, ``in_res``
     - in
     - 64
     - four BF16 elements each, element e in bits [16e+15:16e]
   * - ``in_slot``
     - in
     - 4
     - row-buffer slot of the row
   * - ``in_last``
     - in
     - 1
     - the quarter of beat 63
   * - ``gw_valid``
     - in
     - 1
     - gamma write, any cycle
   * - ``gw_bank``, ``gw_addr``
     - in
     - 1, 6
     - gamma bank and beat index k
   * - ``gw_data``
     - in
     - 64
     - four BF16 gamma values
   * - ``wb_valid``, ``wb_data``
     - out
     - 1, 64
     - one write-back quarter for every input quarter, in input order
   * - ``sq_valid``, ``sq_slot``, ``sq_sum``
     - out
     - 1, 4, 32
     - the row's FP32 sum of squares over the slice's 256 elements
   * - ``sc_valid``, ``sc_slot``, ``sc_gbank``
     - in
     - 1, 4, 1
     - rescale command: slot and gamma bank of the row
   * - ``sc_scale``
     - in
     - 32
     - FP32 reciprocal square root of the row
   * - ``nm_valid``, ``nm_data``
     - out
     - 1, 64
     - one normalized quarter, four BF16 values, 64 for each command

Slice s receives quarter s of every beat (elements 16k+4s to 16k+4s+3 of the
shard). Element 4k+e of the slice's row is element e of quarter k. In the
slice, lane l takes element 4k+e when e mod ``LANES`` = l, in order of e.

The slice holds one active and one pending rescale command. The top sends a
command only while fewer than two of its commands have not returned their
64th normalized quarter, and only after it has reserved an egress buffer row
for it. The slot of a row is free once the top has gathered the 64th
normalized quarter of the row.

Registers
---------

The register slave is AXI4-Lite on ``axi_clk`` with 32-bit data and a 12-bit
byte address. Address bits [1:0] are ignored, and 0x010 to 0xFFF are
unmapped. It holds one write and one read in progress. AW and W may
arrive in either order or together. The write takes effect, and B is given,
once both are held and the previous write's B has been accepted. A read takes
effect once the previous read's R has been accepted. Write strobes select the
bytes written. A read and a write that take effect in the same cycle on one
register return the value from before the write.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset (core)
     - description
   * - 0x000
     - RANK
     - RW
     - 0
     - [2:0] this rank; any write sets STATUS.CONFIGURED
   * - 0x004
     - EPSILON
     - RW
     - 0
     - [30:0] magnitude of the FP32 epsilon; bit 31 reads 0 and is taken as 0
   * - 0x008
     - LAYER
     - RO
     - 0
     - [15:0] completed gamma loads, modulo 2^16, [16] gamma bank taken by
       new rows
   * - 0x00C
     - STATUS
     - RO
     - 0
     - see below

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - field
     - description
   * - [4:0]
     - SLOTS
     - row-buffer slots in use, 0 to 16, counted from a row's first accepted
       beat
   * - [5]
     - CONFIGURED
     - RANK written since the core reset
   * - [15:8]
     - CREDITS
     - egress beat credits not yet given to a beat
   * - [23:16]
     - STAT_ERRORS
     - dropped peer statistics, saturating at 255
   * - [31:24]
     - INGRESS_ERRORS
     - ingress beats whose header disagreed with the count, saturating at 255

A write to LAYER, STATUS or an unmapped address, and a read of an unmapped
address, are answered with SLVERR and have no other effect; the read data is
then 0. Reserved bits read 0. The error counts are cleared by either reset.

A row takes EPSILON when its group sum is formed. Software changes EPSILON
only while no row is open, so that every rank of the group uses one value for
a row. Software changes RANK only while no row is open, because it is the
source rank of the own statistic words, the rank of the egress header and the
rank of the own-rank test on ``st_in``.
