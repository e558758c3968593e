Leoben-ARN integration
======================

``leoben_arn`` is the all-reduce, residual-add and RMS-normalization endpoint
of one scale-up link group, and the accelerator carries four of them. It is
delivered as a hard block in ASAP7, built for 1.0 GHz at SS (0.63 V, 100 C).
The block holds four placed instances of the hardened slice ``arn_slice``
(``u_slice0`` to ``u_slice3``) and 24 memories: the four ``fakeram_256x128``
of the egress buffer at the top, and in each slice four ``fakeram_256x128``
of the row buffer and one ``fakeregfile_128x64`` for the gamma store. Port
behaviour, formats and registers are given in Leoben-ARN interface, and the
slice's own constraints in Leoben-ARN slice budget.

Measured figures come from two layouts. The reference layout is the top of
commit ``8e3b7d7`` (top route 10 of the run table) built against the
signed-off slice of commit ``731f21d`` (slice route 13). The present layout is
clean build 23, built from an empty build folder with the flow of commit
``412454f`` and signed off with the constraints of commit ``59290f8``. It
repeats the layouts of release 1.0 (commit ``0c3a0f7``) up to the ECO
stage, which also repairs the hold of ``scan_en`` for ``shift``. Both sign off, the slice with the
constraints as rebudgeted from the reference layout's flat timing. Its
figures come from its signoff run and flat timing with the signoff
parasitics, and the tables give them a column of their own.

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 609.336 x 299.700 um (2.03:1), origin at the south-west corner
   * - area
     - 182,618 um2
   * - core
     - 0.54 um inside the die on every side, rows of 0.27 um on the
       ``asap7sc7p5t`` site
   * - slices
     - two rows of two with a 54 um spine between them, every pin edge
       facing the spine
   * - egress memories
     - west column, one mirrored pair below and one above the spine
   * - signal routing
     - M1 to M7
   * - power grid
     - M1 to M9, with M8 and M9 for power only

The outline is set by the top's floorplan, unchanged since commit
``66d950b``, and the area is that of the reference layout's signoff run.

Signal pins stand on three edges, grouped by interface in the order of the
table. Pins on the west and east edges are on M4 or M6, pins on the north
edge on M5 or M7, at least two tracks apart. Each group has a span of its
edge in proportion to its pin count, and the pin placer sets each pin within
its span. The position of each single pin is that of the layout's GDS.

.. list-table:: Signal pins by interface (coordinates from the south-west corner)
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - span (um)
   * - link ingress
     - ``lnk_in_valid``, ``lnk_in_ready``, ``lnk_in_data[255:0]``,
       ``lnk_in_header[31:0]``
     - 290
     - west
     - y 4.00 to 122.81
   * - statistic exchange
     - ``st_out_valid``, ``st_out_ready``, ``st_out_data[63:0]``,
       ``st_in_valid``, ``st_in_ready``, ``st_in_data[63:0]``
     - 132
     - west
     - y 122.81 to 176.89
   * - link egress
     - ``lnk_out_valid``, ``lnk_out_data[255:0]``, ``lnk_out_header[31:0]``,
       ``lnk_out_credit``
     - 290
     - west
     - y 176.89 to 295.70
   * - local partial
     - ``fab_part_valid``, ``fab_part_ready``, ``fab_part_data[255:0]``
     - 258
     - east
     - y 4.00 to 101.11
   * - residual and gamma
     - ``fab_res_valid``, ``fab_res_ready``, ``fab_res_data[255:0]``,
       ``fab_res_gamma``
     - 259
     - east
     - y 101.11 to 198.59
   * - residual write-back
     - ``fab_wb_valid``, ``fab_wb_ready``, ``fab_wb_data[255:0]``
     - 258
     - east
     - y 198.59 to 295.70
   * - scan and test
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``test_mode``
     - 20
     - north
     - x 294.66 to 313.26
   * - core reset and AXI clock
     - ``rst_n``, ``axi_clk``
     - 2
     - north
     - x 313.26 to 315.13
   * - AXI write
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
       ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
       ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 56
     - north
     - x 315.13 to 367.22
   * - AXI read and AXI reset
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
       ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
       ``axi_rresp[1:0]``, ``axi_aresetn``
     - 51
     - north
     - x 367.22 to 414.66
   * - core clock
     - ``clk``
     - 1
     - north
     - x 354.684, on M5

``clk`` is a pin of 0.024 x 0.4 um on M5, placed above the centre of the
slice array. The clock trunk runs from it down the channel between the
northern slices to the centre of the array and then in an H to the four
slice clock pins. ``axi_clk`` shares its span with ``rst_n``.

The block has no supply pins. VDD and VSS are fed at bumps on the M9 straps
of its grid, in a checkerboard in which the bumps of each rail stand 32 um
apart in both directions. Each bump is a pad of 16 um along its strap. The
static drop was analysed with these bumps as the only sources, five points
3 um apart along the strap under each, so the chip's bump array must meet
the block at these positions.

.. list-table:: Bumps (centres from the south-west corner)
   :header-rows: 1

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - VDD
     - 152, in 19 columns of 8
     - 24.54 + 32 i for i = 0 to 18 (24.54 to 600.54)
     - 48 + 32 j for j = 0 to 7 (48 to 272)
   * - VSS
     - 152, in 19 columns of 8
     - 8.54 + 32 i for i = 0 to 18 (8.54 to 584.54)
     - 32 + 32 j for j = 0 to 7 (32 to 256)

.. list-table:: Power grid of the top
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M9
     - VDD and VSS straps under the bumps, 16 um apart
     - 1.6
     - 32
   * - M8
     - straps
     - 1.6
     - 16
   * - M7
     - straps over the whole die, slices included
     - 0.544
     - 10.8
   * - M6
     - straps over the whole die, meeting the slices' M5 supply pins
     - 0.288
     - 5.4
   * - M5
     - straps in the top's own rows
     - 0.12
     - 5.4
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54

The slice abstract gives each of its M5 supply straps as pieces of ten rows
(5.4 um), whose joints lie between the top's M6 straps in all four
orientations. The metal is the same as one whole strap. The pieces matter to
a static IR analysis of the top, which takes a block's power as a current at
the centre of each of its supply shapes: with whole straps, each slice's
48 mW entered its grid in one row across the middle of the slice, while in
the slice the straps draw their current from the rails in every row.

The bump positions are those of the top's grid, and ``make signoff-top``
checks the feed points of the top's signoff against the grid before it runs.
The block's signals are routed on M2 to M7 and its grid covers the whole die
on M8 and M9, so no layer up to M9 is free for chip-level routing above the
block. The chip reaches the block at its edge pins and its bumps only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - source
     - insertion delay, pin to any flop
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - clock controller
     - at most 595 ps, slice flops included
   * - ``axi_clk``
     - 500 MHz
     - 100 MHz
     - the source of ``clk`` divided by two in the clock controller
     - at most 714 ps

At the pins every rising edge of ``axi_clk`` coincides with a rising edge of
``clk``. The SDC times the two as synchronous clocks with these edges
aligned, ``axi_clk`` with a period of 2 ns and its first rise at 0, and puts
30 ps of setup and 8 ps of hold uncertainty on each. In ``shift`` both run at
100 MHz with aligned rising edges. Registers pass state both ways between the
two clocks, and ``rst_n`` reaches ``axi_clk`` registers directly, so an offset
between the rising edges at the two pins costs setup margin on the crossings
of one direction and hold margin on those of the other. The block's timing
covers an offset of at most 8 ps either way, the hold uncertainty, which then
also has to cover any other error of the two edges. A core reset must not stop
or restart the divider. The block has no other clock and no asynchronous
crossing. The skew of ``clk`` over the flops of both levels is capped at
100 ps.

.. list-table:: Insertion delay and skew (ps)
   :header-rows: 1

   * - figure
     - reference layout, SS
     - reference layout, FF
     - present layout
   * - ``clk``, latest flop of both levels
     - 535.5
     - 375.1
     - 529.4 (SS), 365.6 (FF)
   * - ``clk``, skew over both levels
     - 91.4
     - 72.3
     - 74.5 (SS), 57.1 (FF)
   * - ``axi_clk``, latest flop
     - 529.3
     - 345.7
     - 507.5 (SS), 330.6 (FF)
   * - ``axi_clk``, skew
     - 10.7
     - 11.9
     - 10.8 (SS), 12.1 (FF)
   * - ``clk``, mean arrival at the top's registers
     - 525.5
     - 362.2
     - 498.1 (SS), 343.8 (FF)

The first four rows are from the flat timing of the reference layout with its
signoff parasitics. The mean arrival is from the reference top's clock stage,
with wires estimated from placement, and the routed mean was not recorded.
For the present layout the first four rows are from its flat timing and the
mean arrival from its signoff run, both with the signoff parasitics. The
top's tree is balanced to the slice's insertion behind an ideal clock pin,
193.5 ps at SS as the slice's clock stage estimates it (186.1 ps routed).
In the present layout the slices' flops arrive on average 6.6 to 14.9 ps
before the top's registers at SS.
Flat timing runs at SS and FF only, so no insertion delay or skew has been
measured at the typical corner.

Every port budget counts from the mean clock arrival at the block's
registers. The SDC takes the register whose arrival is nearest that mean as
the reference of its port delays. The link layer and the local memory fabric
must therefore clock their registers that face the block at the block's mean
``clk`` arrival, counted from the same edge at the ``clk`` pin, and the AXI
master its registers at the mean ``axi_clk`` arrival. A difference between
the two sides comes out of the budgets below. The specification keeps the
port registers within 30 ps of the mean. In the reference top's clock stage
they stood between 7.7 ps before and 9.0 ps after it at SS, and the reference
top's signoff run found them within its limit. In the present layout's
signoff run the ``clk`` port registers stand within 26.3 ps of the mean at
SS and the ``axi_clk`` port registers within 7.0 ps.

Port timing
-----------

Every functional port is registered next to its pin. A port's budget is the
external delay of the top's SDC on the far side of the pin, counted from the
mean clock arrival at the block's registers. For an input the maximum is the
latest time at which the data may still change at the pin and the minimum the
earliest. For an output the maximum is the time that the receiver needs from
the pin to its register, and the minimum the time after the edge for which it
needs the old value.

.. list-table:: Port budgets in mode ``func`` (ps)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input max, min
     - output max, min
   * - link ingress and egress
     - ``lnk_*``
     - ``clk``
     - 400, 0
     - 400, 0
   * - statistic exchange
     - ``st_*``
     - ``clk``
     - 400, 0
     - 400, 0
   * - local memory fabric
     - ``fab_*``
     - ``clk``
     - 550, 0
     - 550, 0
   * - AXI4-Lite and AXI reset
     - ``axi_*``
     - ``axi_clk``
     - 1,000, 0
     - 1,000, 0
   * - core reset
     - ``rst_n``
     - ``clk``
     - 500, 0
     - none
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500, 0
     - 500, 0
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``axi_clk``
     - 500, 0
     - 500, 0
   * - scan enable
     - ``scan_en``
     - none
     - held at 0 by case analysis
     - none
   * - test mode
     - ``test_mode``
     - none
     - held at 0 by case analysis
     - none

In ``shift`` the budgets are the same against the 10 ns clocks, except that
the scan ports carry 2,000 ps. The budgets hold under the following
electrical assumptions, and a heavier load or a weaker driver comes out of
the far side's budget.

.. list-table:: Electrical assumptions of the SDC
   :header-rows: 1

   * - item
     - value
   * - driver of every input
     - ``BUFx4_ASAP7_75t_R``
   * - load of every output
     - 10 fF
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - on-chip variation
     - 5% on cells and wires, 10% on the memories

.. list-table:: Timing results
   :header-rows: 1

   * - figure
     - reference layout
     - present layout
   * - top, setup slack over modes and corners (signoff run)
     - +5.3 ps
     - +5.2 ps, ``u_stat/reply_row[1]`` to a reply table word gate
   * - top, hold slack over modes and corners (signoff run)
     - +10.3 ps
     - +7.8 ps, ``scan_en`` to ``u_regs.stat_errors[7]`` in ``shift`` (FF);
       +10.1 ps in ``func``, ``u_ingress/join_part[235]`` to its spine
       register
   * - top, clock slew at TT (signoff run)
     - 61.8 ps against 60 ps on 2 of 16,396 clock pins
     - 57.0 ps, no pin over 60 ps
   * - setup, ``func``, SS (flat timing)
     - -64.6 ps, ``scan_in[3]`` into ``u_slice1``
     - +5.3 ps
   * - hold, ``clk``, FF (flat timing)
     - not recorded
     - +6.3 ps in ``func``, +4.4 ps in ``shift``
   * - hold, ``axi_clk``, SS (flat timing)
     - -4.7 ps, ``rst_n`` to ``u_regs.configured``
     - +16.6 ps

Flat slack is that of the assembled paths and does not depend on the slice
budget. In the present layout's flat timing every port of every slice
instance meets its budget at SS and FF in both modes. The closest are the
early input budget, with 18.5 ps of margin at ``u_slice0/sc_slot[3]`` (FF),
and the early output budget, with 29.2 ps at ``u_slice0/wb_data[37]`` (SS).
``scan_en`` stays 45.9 ps inside its late bound at ``u_slice3`` (SS). The slice's port budgets, which the reference layout missed, were
rebudgeted once from its flat timing (Leoben-ARN slice budget, Rebudget).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - active
     - length
     - budget
     - scope
   * - ``rst_n``
     - ``clk``
     - low, synchronous
     - at least 16 cycles of ``clk``
     - 500 ps, min 0
     - the whole scale-up group at once
   * - ``axi_aresetn``
     - ``axi_clk``
     - low, synchronous
     - at least 16 cycles of ``clk``
     - 1,000 ps, min 0
     - this block alone

Each reset is sampled on a rising edge of its own clock and distributed
through registered pipelines. Both are applied at power-up, and neither
waits for the other. While ``rst_n`` is low the AXI readies stay low, so the
AXI side waits for the core, and an AXI reset leaves the core running.

A core reset clears the datapaths, the slot and reply tables, the
own-statistic queue, the egress pointers, the credit counter, the gamma bank
bit, RANK, EPSILON, LAYER and the error counts. Every ready and valid of the
streams is low while it lasts, and an AXI transaction with a handshake in
that time is answered with SLVERR and has no effect. The reset must reach
all eight ranks, both sides of the link layer and the local memory fabric
together, and all of them discard the beats, statistic words and credits in
flight before any rank leaves reset. Every stream then restarts at beat 0 of
a row, and the link layer grants its egress credits again from zero. The
block cannot tell an old statistic word from a new one of the same row
number, so a core reset of one rank alone gives wrong results or stops the
group.

After a core reset an AXI access is held until the core domain has left
reset. Software then writes EPSILON and RANK and loads the gamma of the first
layer on the residual stream. The ingress readies and ``st_in_ready`` stay
low until RANK has been written (STATUS.CONFIGURED), and peer statistic words
offered earlier wait in the link layer. The first row beat sets the block's
row count, and the credit counter counts every pulse from the first edge
that samples ``rst_n`` high.

An AXI reset alone may come at any time. It clears the AXI handshake state
and the error counts in STATUS and holds the AXI readies and valids low. A
transaction still open when it starts gets no response. RANK, EPSILON, LAYER,
the gamma bank bit and the datapath keep their state, and traffic goes on.
An access offered in the first ``axi_clk`` cycle after ``axi_aresetn`` rises
is accepted and completed normally.

Power
-----

Power is signoff's figure for the testbench's workload run on the final
netlist with extracted parasitics, at the typical corner (TT, 0.7 V, 25 C).
The slice's figure is measured on ``u_slice0`` in the top's workload, and
the four slices receive the same sequence of beats and commands.

.. list-table:: Workload power at TT
   :header-rows: 1

   * - part
     - power
     - of which memories, assumed
     - run
   * - top's own cells and its four egress memories
     - 57.6 mW
     - 16.0 mW
     - signoff run of the top of commit ``8e3b7d7``
   * - one slice
     - 48.5 mW
     - 18.0 mW
     - signoff run of the slice of commit ``731f21d``
   * - whole block, top and four slices
     - 251.6 mW, about 0.36 A at 0.7 V
     - 88.0 mW
     - sum of the two runs

The top of commit ``d8647ae`` read 250.3 mW and the present layout 249.8 mW,
each with every slice counted at its own run's 48.2 mW.

The static drop is 2% of the supply per rail, shared as 0.4% inside the
slice and 1.6% in the top's grid, counted from the bumps. The package and the
chip's supply up to the bumps lie outside this budget.

.. list-table:: Static IR drop
   :header-rows: 1

   * - rail
     - slice (0.4%)
     - top (1.6%)
     - sum (2%)
     - present layout
   * - VDD
     - 0.24%
     - 1.21% (8.45 mV)
     - 1.45%
     - top 1.09% (7.64 mV), each slice at 48.2 mW, clean build 23
   * - VSS
     - 0.34%
     - 0.92% (6.44 mV)
     - 1.26%
     - top 0.97% (6.77 mV), as for VDD

The slice's drop is from the signoff run of the slice of commit ``731f21d``
and the top's from the signoff run of the top of commit ``8e3b7d7``, with the
bumps as sources. The sum adds the worst point of each level, and the two
need not coincide, so it bounds the drop from a bump to a slice cell.

Test
----

The block has full scan. Mux-D scan flops are swapped in after synthesis
and stitched by location after global placement.

.. list-table:: Test modes
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` 1.0 GHz, ``axi_clk`` 500 MHz
     - 0
     - 0
   * - ``shift``
     - both 100 MHz, rising edges aligned
     - 1
     - 1

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - ports
     - contents
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - two of the 16 slice chains and a share of the top's ``clk`` flops
       each, the eight balanced to within one flop
   * - 8
     - ``axi_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - the top's ``axi_clk`` flops

Each slice has four chains on ``clk``, and no chain crosses clocks. The
order of each chain is given in the scan chain lists of the hand-off. In the
present layout each slice chain holds 906 or 907 flops, top chains 0 to 7
hold 3,848 or 3,849 flops with their two slice chains, and chain 8 holds 136.
The scan shift simulation of the final netlists of both layouts flushes all
four slice chains and all nine top chains.

``scan_en`` is not registered. It is a buffered tree from the pin to every
scan flop and to the test enable of every clock gate, and it is timed in
``shift``. It must be held at 0 in functional operation. ``test_mode`` holds
the chip enables of every SRAM and the enables of the gamma store low, so
that a scan test leaves the memories as they were, and it is 0 in functional
operation. ``test_mode`` is held by case analysis in each mode and has no port
budget. ``scan_en`` is held at 0 in ``func``. Shift runs at 100 MHz with
2,000 ps of late and 0 ps of early external delay on each scan port,
``scan_en`` included, against ``clk``. Inside the block ``scan_en`` reaches
the slice pins up to 954 ps after the port at SS, within the slice's bound
of 3,000 ps (Leoben-ARN slice budget, Rebudget). Capture is timed only as mode
``func``, with ``test_mode`` at 0.

Estimates and items not run
---------------------------

The kit's Liberty models of ``fakeram_256x128`` and ``fakeregfile_128x64``
have one timing view, at the typical corner (0.7 V, 25 C). The flow reads
that view at every corner and derates it by 10% instead of 5%. The following
rest on these models and are estimates:

* every path into and out of the 24 memories at SS and FF, in the slack of
  both levels and in flat timing
* the memory power, which signoff takes as 4.0 mW for each
  ``fakeram_256x128`` and 2.0 mW for each ``fakeregfile_128x64``
* the static IR drop, which carries those currents

The kit has no layout for the memories either. Their cells in the GDS are
empty, so the block's DRC and LVS do not see inside them.

The following have not been run:

* flat timing at the typical corner, and with it the insertion delay and
  skew at TT
* an abstract and a timing model of the whole block, since the flow writes
  views of the slice only, so the chip takes the block from its GDS,
  netlists, parasitics and constraints
* dynamic IR drop and current density
* a capture mode with ``test_mode`` at 1, and test pattern generation

Hand-off views
--------------

``make handoff`` collects the views of the signed-off levels in
``build/handoff``, with a manifest that gives each file's size, SHA-256 and
source. The top's GDS is the assembled block, since the top's stream-out
reads the slice's GDS into the ``arn_slice`` cell. The top's own layout is
streamed once more from the same database without the slice's GDS, so that
its four ``arn_slice`` instances refer to an empty cell of that name.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff``
     - made by
   * - slice abstract
     - ``arn_slice/arn_slice.lef``
     - ``make slice-views``
   * - slice timing models at SS, TT and FF
     - ``arn_slice/arn_slice_slow.lib``, ``arn_slice_typical.lib``,
       ``arn_slice_fast.lib``
     - ``make slice-views``, one corner a session, from the ``func`` set
       with ``scan_en`` released, so that the model also carries the checks
       of ``scan_en`` for ``shift``
   * - frozen slice constraints by mode
     - ``arn_slice/arn_slice.func.sdc``, ``arn_slice.shift.sdc``
     - committed, copied by ``make handoff``
   * - slice budget table
     - ``arn_slice/budget.rst``
     - committed, copied by ``make handoff``
   * - assembled GDS
     - ``leoben_arn/leoben_arn.gds``
     - ``make top-gds``, which merges the GDS of ``make slice-gds``
   * - top GDS, slices as empty cells
     - ``leoben_arn/leoben_arn_top.gds``
     - ``make handoff``, from the database of ``make top-gds``
   * - read-back of the assembled GDS
     - ``leoben_arn/assembly.txt``
     - ``make handoff-check``
   * - final netlists
     - ``arn_slice/arn_slice.v``, ``leoben_arn/leoben_arn.v``
     - ``make signoff-slice`` and ``make signoff-top``, or the final stage
       (``make slice-final``, ``make top-final``) where a level has no
       signoff netlist
   * - parasitics at SS, TT and FF
     - ``arn_slice/arn_slice_SS.spef`` and so on,
       ``leoben_arn/leoben_arn_SS.spef`` and so on
     - ``make signoff-slice``, ``make signoff-top``
   * - top constraints by mode
     - ``leoben_arn/leoben_arn.func.sdc``, ``leoben_arn.shift.sdc``
     - committed, copied by ``make handoff``
   * - scan chain lists
     - ``arn_slice/scan_chains.txt``, ``leoben_arn/scan_chains.txt``
     - ``make slice-place``, ``make top-place``
   * - flat timing at SS and FF in both modes
     - ``flat/func_slow.rpt``, ``flat/func_slow.summary`` and so on, with
       each run's verdict in ``flat/status.txt``
     - ``make flat-timing``
   * - manifest
     - ``MANIFEST.txt``
     - ``make handoff``

``make handoff`` stops at a missing input and names it. It also stops when
a signoff netlist or SPEF is older than the final database of its level,
since it then belongs to an earlier layout. Flat timing runs again only when
one of its inputs changes, and ``make -j 2 handoff`` runs two of its four
runs at a time. A run that misses timing is handed off with its verdict,
while a run that could not read its inputs, stopped or left no report stops
the hand-off.

The read-back opens the assembled GDS once and fails when the top holds
other than four ``arn_slice``, when the memories are not four
``fakeram_256x128`` at the top and four ``fakeram_256x128`` and one
``fakeregfile_128x64`` in the slice (24 in all), or when any cell other than
the memories has no geometry in it or below it. ``make handoff-check-bad``
runs it on small assemblies written for the test: a whole one must pass, one
with three slices, one with an empty extra cell and one whose slice cell was
never merged must each fail on exactly their own misses, and an unreadable
or missing file must fail as such.
