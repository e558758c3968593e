Leoben-ARN specification
========================

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of one
scale-up link group of an inference accelerator. Eight ranks run a transformer
layer tensor-parallel, and each rank owns a 1,024-element shard of every
8,192-wide row. For each row the block adds the peers' summed partial GEMM
output, the local partial and the residual in FP32, writes the new residual
back, exchanges the sum of squares with the seven peer ranks and returns its
shard RMS-normalized and scaled by gamma, in BF16, for the all-gather.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels. The
slice ``arn_slice`` is a hardened partition placed four times (``u_slice0`` to
``u_slice3``). The top ``leoben_arn`` holds the link, fabric, statistic and
register logic and the egress buffer. The specification estimates about
120,000 placed cells; the design as synthesized has about 240,000 (Design
size below) and 24 SRAM macros. Ports, message formats, registers, resets and
ordering rules are given in Leoben-ARN interface, and every rounding in
Numeric formats.

Data flow
---------

A row shard arrives as 64 beats of 256 bits (16 BF16 elements) on each of the
link ingress, local partial and residual streams. Quarter s of beat k, which
holds elements 16k+4s to 16k+4s+3, goes to slice s, so every slice holds 256
elements of each row. A lane takes one element a cycle. With two lanes in each
of four slices the block takes 8 elements a cycle and one row shard every 128
cycles, which is half the peak rate of the 256-bit streams. Peer statistics
return within 900 cycles, so about seven rows are open at a time and the 16
row-buffer slots leave room for a slow peer.

1. Ingress join. The top accepts the link beat, the partial beat and the
   residual beat of one index in the same cycle, at most one row beat every two
   cycles. A row takes row-buffer slot ``row[3:0]`` and the gamma bank that the
   bank bit selects, both latched in the slot table at its first beat. The
   first beat waits while that slot is in use. Gamma beats are taken in the
   idle cycles of the residual stream, between rows or between the beats of a
   row. A layer change costs no row time when every row of the layer two back
   has been normalized by the time the load begins, which takes layers of at
   least ten rows with peers answering within 900 cycles and each load in the
   last row of the layer before it. The first beat also waits until the own
   statistic word of the slot's previous row has been sent.
2. Slice accumulate. Each lane adds its three inputs with a single rounding to
   FP32, writes the sum to the row buffer, rounds it to BF16 for the residual
   write-back, and squares and accumulates it into four interleaved partial
   sums. At the end of the row one adder sums the ``LANES`` x 4 partials with a
   single rounding, and the slice returns that sum with its slot.
3. Statistic. The top adds the four slice sums with a single rounding and sends
   the rank's statistic on ``st_out``. Peer words are stored by source rank in
   the reply table. When the oldest open row has its own word and all seven
   peer words present, one nine-input adder forms the group sum and the
   reciprocal square root gives the row's scale, which is broadcast with slot
   and gamma bank to the four slices.
4. Rescale. Each slice reads the row's FP32 sums and its gamma, forms
   x times scale times gamma with a single rounding to BF16 and returns four
   elements a quarter. Rows are normalized in ingress order. The row buffer and
   gamma of the oldest row are prefetched.
5. Egress. The top gathers four quarters into a 256-bit beat, writes it to the
   egress buffer and sends each row with its header as beat credits allow. A
   beat that finds the buffer empty and a credit available goes straight to
   the output register. When a read and a write meet on one SRAM pair, the
   read goes first and the new beat waits one cycle in the gather register.
   Beats arrive at most one every two cycles, so the write always finds a
   free cycle. With the write first, reads would lock at one every two cycles
   and a backlog could not drain while rows keep arriving.

The top gives work to a slice only when it has room for the result, so no
slice output can be stalled and the slice has no ``wb_ready`` or ``nm_ready``.
Write-back quarters are taken by the top's write-back queue, and the ingress
is held once that queue and the beats in flight would fill it. Rescale
commands are limited by count. A slice holds one active and one pending
command, and the top sends the next command only after the 64th normalized
quarter of an earlier one has been gathered and an egress buffer row has been
reserved for the new one. The row's slot is freed when its 64th quarter has
been gathered.

Units
-----

.. list-table:: Slice units
   :header-rows: 1

   * - unit
     - contents
   * - input stage
     - registered input ports, gearbox from four-element quarters to
       ``LANES`` elements a cycle
   * - lane (x ``LANES``)
     - three-input FP32 adder, BF16 rounding for the write-back, FP32 squarer,
       four-way interleaved accumulator, rescale multiplier with BF16 rounding
   * - row buffer
     - four ``fakeram_256x128``, 16 rows x 256 FP32 sums, bank given by the
       128-bit word index mod 4
   * - gamma store
     - one ``fakeregfile_128x64``, two layers x 256 BF16, bank given by
       address bit 6, read and write clocks from ``clk`` through their own
       clock gates
   * - reduce and control
     - end-of-row adder of the partials, slot and rescale sequencing with one
       active and one pending command, registered output ports

A write and a read that meet on one row-buffer bank in one cycle are resolved
in favour of the read, and the write waits in a two-entry buffer. The write
and the read stream each move one 128-bit word in two cycles, so together they
use a quarter of the cycles of the four banks.

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - contents
   * - ingress
     - link, partial and residual input registers, three-stream join, gamma
       split, slot table, spine registers to the slices
   * - statistic
     - four-input slice adder, own words held by slot and sent in row order
       on ``st_out``, reply table of 32 entries x 7 FP32 words with a valid
       bit each and a row tag, head copy of the oldest entry, nine-input
       adder, reciprocal square root
   * - egress
     - quarter gather, egress buffer of four ``fakeram_256x128`` (8 rows of
       1,024 BF16, beat k in the two SRAMs of pair k mod 2), credit counter,
       header
   * - fabric
     - residual write-back queue and ``fab_wb`` output
   * - registers
     - AXI4-Lite slave on ``axi_clk`` with RANK, EPSILON, LAYER and STATUS
   * - clocking
     - clock gates and reset pipelines, behind wrappers

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - size (um)
     - per slice
     - top
     - total
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
     - 4
     - 20
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1
     - 0
     - 4

The stock model of ``fakeregfile_128x64`` has the wrong ports, so the project
supplies its own with separate read and write clocks. The reply table is built
from flops (7,168 data bits, 224 valid bits and 352 tag bits), because it is
written by source rank and read a whole entry at a time. It brings the top
above the 15,000 cells first estimated, and the count from the first synthesis
replaces that estimate.

Statistic exchange
------------------

Every rank sends one statistic word per row and receives seven. A rank forms
its own word about 23 cycles after the row's last element, and the peers'
words arrive in any order. The exchange rests on three rules.

* A rank frees a row's slot only after it has normalized the row, and it
  normalizes a row only when its own word is formed and every peer word is in
  the reply table.
* A slot is taken by a new row only once the own word of its previous row has
  been accepted on ``st_out``. The own words waiting for ``st_out`` therefore
  never exceed the 16 slots, even while ``st_out_ready`` stays low and the
  peers' words keep arriving.
* Rows complete in ingress order. The completion test looks only at the oldest
  open row o, which is the next row to be normalized.

The lead of a peer follows from the first two rules. A peer P can take row n
only after it has freed the slot of row n-16, which needs this rank's word for
row n-16. This rank has sent words only for rows it has taken, and it holds at
most 16 rows from o, so P has normalized at most row o+15 and its words lie in
o to o+31. A word for a row before o cannot be legal either, because o is
normalized only once every peer word of every earlier row has arrived. The
legal words at any time thus cover a window of 32 rows starting at o, and
entry ``row[4:0]`` of the 32-entry reply table is never wanted by two rows at
once.

An entry holds a valid bit per peer rank, the seven FP32 words and the row tag
``row[15:5]``, which is meaningful while any valid bit is set. The word of
source rank r for row n is handled as follows.

.. list-table:: Handling of a peer word
   :header-rows: 1

   * - case
     - outcome
   * - r equal to RANK
     - dropped, STATUS.STAT_ERRORS incremented
   * - row count loaded and (n - o) mod 2^16 of 32 or more
     - dropped as outside the window, STATUS.STAT_ERRORS incremented
   * - entry ``n[4:0]`` has no valid bit set
     - stored, tag set to ``n[15:5]``, bit r set
   * - entry holds row n, bit r clear
     - stored, bit r set
   * - entry holds row n, bit r set
     - dropped as a duplicate, STATUS.STAT_ERRORS incremented
   * - entry holds another row
     - dropped, STATUS.STAT_ERRORS incremented

The window test catches a late copy of a word for a row that has already been
normalized. Such a word finds its entry released and would otherwise hold it
against the row 32 later. The window needs o, which is loaded from the header
of the first row beat after the core reset. Until then the window test is off
and ``st_in_ready`` is high as soon as RANK is written, so the peers' early
words are stored by the tag test alone. No late copy can exist at that time,
because the link layer drops every word in flight at the core reset.

A word is registered at ``st_in`` and stored in the next cycle. The completion
test does not read the table. It reads a head copy of the oldest row's entry
and of its own word, so the select from 32 entries is kept off the completion
path. A word stored for the oldest row is written into the head copy in the
same cycle. When the oldest row changes, the head copy is fetched again from
the table in the next cycle, together with any word stored in that cycle, and
the completion test waits for that cycle. Rows therefore complete at most
every second cycle, far above the one row in 128 cycles that the ingress
delivers.

When the test passes, the seven words and the own word enter the nine-input
adder, which is a four-stage pipeline, and the entry's valid bits are cleared
at the same clock edge. A store and a release of one entry in the same cycle
would keep the old bits, since the store takes precedence. The window and the
completion test make that case unreachable, and the pipeline model checks it.
The own word is kept by slot until the row completes. The rescale command for
the row is sent when fewer than two commands are outstanding and an egress
buffer row is free, and the completion waits for that.

A core reset is applied to the whole group at once. Every rank, both sides of
the link layer and the local memory fabric discard the words, beats and
credits in flight before any rank leaves reset. The block cannot tell an old
word from a new one of the same row number. The link layer's egress side also
grants its credits again from zero, because the block's counter starts at
zero.

Model check
-----------

The statistic exchange is checked with two Murphi models in
``verif/murphi``, which ``make model`` translates with rumur, compiles and runs.
The message model has one rule per message or local step of a group of ranks.
The pipeline model has one rule per clock cycle of one rank's statistic unit.
A message that a state does not expect is an assertion failure in both.

.. list-table:: Model sizes
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - ranks
     - 8
     - 2
     - 3 (own rank and two peers)
   * - row-buffer slots and own-statistic queue
     - 16
     - 2
     - 2
   * - reply table entries
     - 32
     - 4
     - 4
   * - row numbers
     - mod 2^16
     - mod 8
     - mod 8
   * - egress buffer and credits
     - 8 rows, 255 beat credits
     - 1 row, 1 row credit
     - one stall input
   * - nine-input adder stages
     - 4
     - one step
     - 4

The message model checks that an entry holds at most one row, that each rank
normalizes row n with the words of row n from every rank and from after the
last core reset, that rows are normalized in ingress order, that the
own-statistic queue does not overflow, and that the group can drain to idle
from every state. It contains the core reset of the group, RANK written at any
time after it, ``st_out`` backpressure and the link credit loop. A cover point
shows that a peer reaches a lead of entries minus one, the reduced form of the
31-row lead, and the lead is asserted never to exceed it.

The pipeline model has the ``st_in`` register, the table with valid bits, tags
and words, the window test, the head copies with their bypass and refetch
cycle, the own statistic by slot, the release, a stall of the completion and
the four adder stages. Peers offer legal words for any row of the window,
before and after the first row beat, as well as duplicates, late copies of
the row before the window and words with the own rank as source. The model
checks that exactly the legal words are stored, that rows leave the adder in
order with the legal words of their own row, that the head copies equal the
table whenever they are used, that no store meets a release, and that the
table entry of the oldest row is complete once all its words are in.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - ``arn_stat_messages``
     - 334,504
     - 1,682,796
     - 10 s
     - no error, every cover point hit
   * - ``arn_stat_pipeline``
     - 281,088
     - 11,483,136
     - 30 s
     - no error, every cover point hit

The models leave the following out. With three ranks the message model did
not finish within ten minutes, so it has two. The lead bound concerns one pair
of ranks and holds at two, and words of two peers meeting on one entry are
covered by the pipeline model, which did not finish within five minutes with
four ranks. The
message model treats the rescale, the gather and the slot release as one step
and counts credits in rows. The pipeline model has no reset and takes the own
statistic at any time rather than from the slice path. It offers no words
ahead of the window, which the message model shows a correct peer never
sends, and no late copies before the first row beat, which the reset contract
excludes. Row numbers are counted modulo 8, enough that a late copy cannot
wrap into the window while it is in flight. The reciprocal square root and
the broadcast are not modelled.

Each model was also run with one rule changed, to see it fail. Each
counterexample is a testbench run.

.. list-table:: Counterexamples
   :header-rows: 1

   * - change
     - counterexample
     - rule kept
     - run
   * - slot taken again before its word has left
     - with ``st_out_ready`` low a rank forms the words of rows 0 and 1,
       completes row 0 on the peer's word, takes row 2 into the slot of row 0
       and forms a third word for a queue of two
     - a slot waits for the own word of its previous row
     - ``+test=r11_credit_gaps``
   * - reply table only as large as the slot count
     - rank 1 still waits on row 0 when rank 0 completes it, takes row 2 and
       sends its word, two rows ahead in a table of two entries
     - 32 entries for 16 slots
     - ``+test=reply_errors``
   * - link layer keeps its words over the reset
     - rank 0's word of row 0 from before the reset is stored for rank 1's
       new row 0
     - reset contract covers the link layer
     - ``+test=r8_core_reset``
   * - link layer keeps its credit count over the reset
     - the credit that a rank held at the reset is lost, its egress row never
       leaves and both ranks stop
     - reset contract covers the egress side
     - ``+test=r8_core_reset``
   * - ``st_in_ready`` high before RANK is written
     - rank 1 takes rank 0's word while RANK still reads 0 and drops it as
       its own
     - readies held until RANK is written
     - ``+test=early_peer``
   * - tag test without the window test
     - a late copy of the word for the row before the oldest finds its entry
       released and is stored
     - window test once the row count is loaded
     - ``+test=reply_errors``
   * - no test of the rank bit
     - a second copy of a stored word is stored again
     - duplicate dropped and counted
     - ``+test=reply_errors``
   * - window test on from reset
     - a word for the first row, taken with the first row beat, is compared
       with the reset value of the row count and dropped
     - window off until the first row beat
     - ``+test=early_peer``
   * - entry released when the row leaves the adder
     - a word for the row three ahead of the new oldest row arrives two cycles
       after the completion, meets the old tag and is dropped
     - release at the completion
     - ``+test=reply_errors``
   * - head copy without the store bypass
     - a word for the oldest row is stored in the table but not in the head
       copy, so the row would never complete
     - store written into the head copy
     - ``+test=r1_back_to_back_replies``
   * - completion without the refetch cycle
     - the row after a completion is tested on the head copy of the row just
       completed and completes with its words
     - completion waits for the refetch
     - ``+test=burst_completed_rows``

Arithmetic
----------

The formats, special values and roundings are defined in Numeric formats. Every
sum has a fixed order, so the reference model is bit-exact and outputs are
compared bit for bit.

.. list-table:: Order of the sums
   :header-rows: 1

   * - sum
     - operands
     - order
   * - three-input add
     - peer, partial and residual element
     - exact sum, one rounding
   * - accumulator
     - squares of a lane's elements
     - lane l takes elements with index mod ``LANES`` equal to l in increasing
       order, and its j-th element goes to partial j mod 4
   * - slice sum
     - the ``LANES`` x 4 partials
     - exact sum, one rounding
   * - rank statistic
     - the four slice sums
     - exact sum, one rounding
   * - group sum
     - own word, seven peer words, 8,192 x EPSILON
     - exact sum, one rounding
   * - rescale
     - row-buffer sum, scale and gamma
     - exact product, one rounding to BF16

Only the accumulator rounds between additions, and its order is fixed by lane
and partial. The other sums are exact before their single rounding, so their
result does not depend on arrival order and every rank computes the same
scale.

Latency
-------

The specification bounds two latencies without contention. Stage depths are
the first budget, and the depths measured on the RTL replace them.

.. list-table:: Last element at ingress to the statistic at ``st_out`` (bound 24)
   :header-rows: 1

   * - stage
     - cycles
   * - input register
     - 1
   * - join and split
     - 1
   * - spine register
     - 1
   * - slice input register and gearbox (last element in the second pair)
     - 2
   * - three-input add
     - 3
   * - square
     - 2
   * - accumulate
     - 3
   * - partials adder
     - 4
   * - return to the top
     - 2
   * - four-input slice adder
     - 3
   * - output register
     - 1
   * - total
     - 23

.. list-table:: Last peer statistic in to the first normalized element at egress (bound 32)
   :header-rows: 1

   * - stage
     - cycles
   * - input register
     - 1
   * - table write
     - 1
   * - nine-input adder, with the completion test on the head copy in its
       first cycle
     - 4
   * - reciprocal square root: seed, interpolation and one Newton-Raphson
       step, whose four products share one multiplier
     - 11
   * - broadcast
     - 2
   * - multiply and round
     - 4
   * - output gearbox
     - 1
   * - return to the top
     - 2
   * - gather
     - 1
   * - egress bypass
     - 2
   * - output register
     - 1
   * - total
     - 30

The first path leaves one cycle and the second two. The testbench's
workload run measures 23 cycles on the first path and 28 on the second,
because the egress bypass takes one cycle, not two. The reciprocal square
root is iterative, since it forms one value a row, so a second row that
completes within 15 cycles of the first waits for it; that is contention and
outside the bound. In the second path the
last word is written into the head copy in the table write cycle, so the
completion test in the first adder cycle sees it without a select from the
table. The refetch cycle after a completion delays the next row by one cycle
only when both rows are ready together, which is contention and outside the
bound.

Floorplan
---------

The slice is sized from its expected placed area. The plan assumed 26,000
cells at about 0.15 um2, 3,900 um2 after synthesis, which scan (11 to 13% on
ASAP7), repair and the clock tree (8 to 24%) and the hold buffers at the SRAM
inputs take to about 5,300 um2 of placed cells. With the 5,899 um2 of macros
that needed about 20,740 um2 at the specification's utilization of 54%, for
example 192 x 108 um. The first placed slice had 45,689 cells and 6,636 um2
of cells and taps at placement, and filled 61.3% of that outline. Its clock
tree and hold repair added 5% to that area, and 2% more is allowed for the
repair after routing, which gives 6,636 x 1.07 + 5,899 = 13,000 um2 and
24,074 um2 of core at 54%. On 430 rows and a width on both the site and the M5
pitch this is 208.66 x 117.18 um (1.78:1). The outline and the pins were fixed
with it at RTL freeze, and all four instances share one abstract.

The slice has one pin edge, a long edge that faces the spine, with its clock
pin at the middle. About 490 pins on 209 um are one pin per 0.43 um. The
ports stand in data-flow order at an even pitch on each side of the clock
pin: ingress, gamma write and write-back in the west half at 0.28 um, the
statistic, rescale and normalized output in the east half at 0.68 um, and
the three operands of one ingress bit side by side, since they meet in one
adder. Left to the pin placer, the 199 ingress pins stood 0.096 um apart in
19 um, and the router could not reach the registers below them. The
slice routes on M1 to M5, of which only M2 and M4 run east-west, and each
row-buffer SRAM blocks M1 to M4 over 84 of the 117 um. The four SRAMs
therefore stand two at each end of the south edge, every pin edge turned to
the middle (MY in the west, R0 in the east), so that one placement area lies
between them. The inner SRAM of each end faces that area. The outer one faces
a 16 um channel without rows, which carries only its own wiring up and over
the inner SRAM, with its clock and control pins at the top, next to the clock
tree. Back-to-back pairs at a quarter and three quarters of the width split
the logic into three columns, and their global route did not converge
(Leoben-ARN design review, R18). The gamma store stands at the middle of the
south edge.

The top holds the slices in two rows of two with a horizontal spine between
them. The southern slices are placed R0 and MY and the northern ones MX and
R180, so that every pin edge faces the spine.

.. list-table:: Top outline
   :header-rows: 1

   * - region
     - width (um)
     - height (um)
   * - four slices
     - 2 x 208.66
     - 2 x 117.18
   * - channel between the west and east slices
     - 12
     - 2 x 117.18
   * - spine
     - 429
     - 54
   * - strip north of the slices
     - 429
     - 10
   * - west column
     - 140
     - full height
   * - east column
     - 40
     - full height
   * - top
     - 609.34
     - 299.70

The width is 140 + 208.66 + 12 + 208.66 + 40 um, rounded to whole sites, and
the height 117.18 + 54 + 117.18 + 10 um, rounded to whole rows, 2.03:1. The
spine carries the ingress join and the per-slice registers, whose scale and
gamma bank reach the four slices over equal distances from its centre, and
one register hop covers the far slice on M6 and M7. The wide
streams run along the spine rather than over the slices. A 40 um spine held
6,740 um2 of the top's cells (43%, the placer's density limit) and its global
route overflowed 4,203 times, nearly all on horizontal layers where the reply
table meets the wide streams. At 54 um the spine is 31% full and the same
route overflows 9 times. The strip north of the slices holds the registers of
the AXI, clock and test ports, which detailed placement could not fit
otherwise. The west column holds, from the edge inwards, the link port
registers in a 12 um strip, the four egress SRAMs in two mirrored pairs with
the egress gather in the 30 um between them, their pin edges facing it, and a
60 um strip for the statistic unit beside the ``st_*`` pins. With a west
column of 80 um the reply table and the two sums had been placed in the west
half of the spine, where the tree, hold and repair cells took 5 um bins to 88
to 96% of their sites by the global route. The east column holds the fabric
skids and the write-back, and the AXI slave sits on the north edge above the
centre. Each of the three units starts its global placement at the centre of
its column (``flow/pdn_top.tcl``). The top routes on M1 to M7
and few of its signals cross the slices.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz, divided by the clock
controller from the source of ``clk`` so that each of its rising edges meets a
rising edge of ``clk`` at the pins. The SDC times the two as synchronous
clocks. In ``shift`` both run at 100 MHz.

The insertion delay from ``clk`` to any core flop, the slices' included, is
capped at 595 ps, and from ``axi_clk`` to its flops at 714 ps. The top's trunk
from the pin to each slice clock pin takes about 250 ps and the slice tree at
most 300 ps, which leaves 45 ps. The ``clk`` pin sits on the north edge above
the centre of the slice array. The trunk runs down the channel between the
northern slices, where its buffers are placed, to that centre and then in an H
to the four slice clock pins, whose branches are equal because each pin is at
the middle of its edge. The top's own flops are targeted at the arrival of the
slice flops (trunk plus slice tree), and port registers at both levels stay
within 30 ps of their clock's mean arrival. The slice tree counts as the
slice's early views give it behind an ideal clock pin, because the trunk
drives each slice pin with a fast edge, and the top's clock wires are
estimated on M6, which the routed top matched best. Two port registers that face each
other are thus at most 60 ps apart, and skew across both levels stays under
the specification's 100 ps. SRAM clock pins hang on the register tree, not on
a separate macro tree.

Resets are synchronous, since no ASAP7 scan flop has an asynchronous reset,
and are distributed through registered pipelines. A core reset clears the
datapaths, the slot and reply tables, the own-statistic queue, the credit
counter, the gamma bank bit, LAYER, RANK, EPSILON and the egress pointers.
Every core-domain ready and the AXI readies are low while it lasts, and an AXI
transaction whose handshakes completed before the reset took effect is
answered with SLVERR. The ingress readies and ``st_in_ready`` stay low until
RANK is written. An AXI reset clears the AXI handshake state and the error
counts and holds the AXI readies low, while the configuration and the datapath
keep running.

Power
-----

Power is about 65 mW a slice and 50 mW for the top, 0.31 W in all, or 0.49 A
at 0.63 V. A slice draws 2.7 W/mm2 over its 208.66 x 117.18 um, and the grid is
designed for 3.5 W/mm2, 30% above that. The macros take 18 mW of each slice
and 16 mW of the top.

The static drop of 2% per rail (12.6 mV) is shared as 0.4% (2.5 mV) inside the
slice and 1.6% (10.1 mV) at the top, because the two drops add. The slice grid
has M1 rails doubled on M2 and M3 and M5 straps, with its supply pins on the
M5 straps. With M1 rails alone the slice dropped 0.87% on VSS, all of it on
the rails under the clock tree's largest buffers, and the M2 rails halve the
rail resistance (``runs/slice_signoff.rst``). The
top grid has M1 rails, full M6 and M7 straps over the slices, and M8 and M9
for power only, fed from a bump array on M9. A grid of this kind drops 1.3% at
1.6 W/mm2 with bumps 50 um apart (Leoben-ARN design review, R4), and the drop
grows with power density and with the square of the bump pitch. At 3.5 W/mm2 that gives 1.82% at 40 um and
1.16% at 32 um, so each rail's bumps are at most 32 um apart over the slices,
which leaves 0.44% of the top's share. Signoff is given several source points
under each bump.

Test
----

The design has full scan. SDFH flops are swapped in after synthesis and
stitched by location after global placement. Each slice has four chains. The top has nine. Eight are
on ``clk`` and each passes two of the 16 slice chains and a share of the top's
``clk`` flops, and one holds the ``axi_clk`` flops, so no chain crosses
clocks. Within a chain the flops of one clock gate are stitched in one run,
because neighbours under different gates share little of the tree and fail
hold under 5% derate. Clock
gates take ``scan_en`` as test enable, and ``test_mode`` holds every SRAM chip
enable low. The scan ports are not registered. ``scan_en`` is a buffered tree
timed in ``shift`` and ``test_mode`` is held by case analysis in each mode.
The flow's stages are timed with the functional set, which holds ``scan_en``
at 0, so the ECO stage releases it and repairs its hold against the early
input delay of the ``shift`` set.

Sizing of LANES
---------------

``LANES`` is set in ``arn_pkg`` and never overridden at an instance. Three
lanes do not divide a four-element quarter, so the RTL accepts one or two and
stops elaboration otherwise. Both settings were synthesized by the flow's own
script (``flow/synth.tcl``, LVT and RVT cells at the slow corner) with the
arithmetic units of the first placed run.

.. list-table:: Slice size by LANES
   :header-rows: 1

   * - LANES
     - elements a cycle
     - cycles per row
     - slice cells
     - slice cell area (um2)
   * - 1
     - 4
     - 256
     - 26,238
     - 3,447
   * - 2
     - 8
     - 128
     - 45,689
     - 5,911

One lane comes nearest the specification's estimate of 26,000 cells a slice,
but it halves the throughput to a row every 256 cycles, against the
specification's bound of 128. ``LANES`` is therefore 2. The cell count is
higher than estimated because about 85% of the slice is floating-point
arithmetic, which maps to many small ASAP7 cells, while its area is within
12% of the 5,300 um2 that the floorplan estimate assumed.

Design size
-----------

The estimates of the specification are replaced by the counts of the first
synthesis. Each lane costs about 19,500 cells (the three-input adder, the
squarer, the accumulator and the rescale multiplier, all in FP32), so a slice
has 26,238 cells with one lane and about 46,500 with two. The top's own logic
has 53,416 cells against the estimate of 15,000, since the reply table (32
entries of seven FP32 words with their valid bits, about 7,200 registers)
takes 15,300 of them and the four-input and nine-input adders 13,100. The
estimates become 46,500 cells a slice and 54,000 for the top's own logic, and
the cell ceilings of the signoff limits are twice these (52,000 and 108,000).

.. list-table:: Design size after synthesis
   :header-rows: 1

   * - level
     - specification
     - one lane
     - two lanes (built)
   * - slice
     - 26,000
     - 26,238
     - 46,505
   * - top's own logic
     - 15,000
     - 53,416
     - 53,416
   * - whole design (four slices and top)
     - 120,000
     - about 158,000
     - about 240,000

The whole design is therefore about twice the specification's 120,000 cells.
``LANES`` stays at 2, because one lane would halve the throughput.

RTL freeze
----------

The RTL is frozen at commit ``3fcafc5``, after the register stage before the
LAYER counter and the registered ``st_out_ready`` and ``fab_wb_ready`` that
the top's placement called for. The slice outline of 208.66 x 117.18 um and
its pins are fixed with it, so all four slice instances keep one abstract. A
later RTL change needs a reason from a report, a review or a failing test,
and is listed below. The pin positions were changed once after the freeze,
with the same ports on the same edge, at commit ``60e429b``: the pin placer
had set the 199 ingress pins 0.096 um apart in 19 um, and every routing,
DRC and LVS miss of the slice lay in the box below them
(``runs/slice_pins.rst``). Once the design has been signed off, changes are made
as an ECO on the frozen design.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``57e6a8d``
     - The skid buffer's data registers load whenever its port is ready, valid
       or not, so that no port input reaches a clock-gate enable. The slice
       RTL is unchanged.
     - The top's first clock tree: ``fab_res_valid`` missed the enable of the
       ingress head gate by 244 ps, because a gate leads its registers by its
       own tree (``runs/top_clock.rst``).
   * - ``5ab852e``
     - The skid buffer's data registers take a load enable in place of their
       clock gates, and the scan enable no longer reaches the skids.
     - The top's second clock tree: the ingress head gate's enable, which
       comes from the join's ready, missed by 262 ps before repair, 240 ps of
       it the gate's lead over its 257 registers (``runs/top_clock.rst``).
   * - (revert of ``5ab852e``)
     - The clock gates of the skid buffer's data registers are restored.
     - With load enables the placed top missed setup by 297.6 ps after
       repair, against 4.25 ps with the gates (``runs/top_clock.rst``).
   * - ``cb85b32``
     - The ingress's gamma hold is a register, loaded from the next state of
       the slot table and the bank bit, so that it equals the combinational
       comparison in every cycle. The reply table's valid bits are a packed
       array. The slice RTL is unchanged.
     - The top's signoff run on the layout of commit ``e60e515``: setup
       -72.2 ps from ``u_ingress/bank`` through that comparison to the
       residual skid's gate enable, and 7,308 registers unmatched in the
       ``rtl`` check, since synthesis took the unpacked valid array for a
       memory and renamed its bits (``runs/top_final.rst``).
