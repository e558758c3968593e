Leoben-ARN design review
========================

The plan was checked against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets. Every fault below was shown with a failing case, and the plan was
changed before design work. Findings R13 to R17 were found on the revised
plan and are fixed in Leoben-ARN interface. R18 was found in the first global
route of the slice and changed its floorplan. The counterexamples of the model
check of the statistic exchange are listed in Leoben-ARN specification,
section Model check.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Seven peers in lockstep return a row's words on seven consecutive
       cycles. Adding each word into the entry through a 3-cycle adder
       completes the entry 12 cycles late, so the second latency path takes
       42 cycles against 32, and a word registered right after another reads
       a stale sum and is lost.
     - serious
     - Words are stored by source rank with a valid bit each, and one
       nine-input adder runs once the entry is complete. The second path is
       budgeted at 30 cycles.
     - ``+test=r1_back_to_back_replies``, ``+test=workload``
   * - R2
     - With s0 = 1.0 and s1 = s2 = 2^-24, rank 0 forms (1.0 + s1) + s2 = 1.0
       and rank 1 forms (s1 + s2) + s0 = 1 + 2^-23, so the shards of one row
       are scaled differently and the output depends on link timing.
     - serious
     - The nine-input adder rounds once, so the group sum does not depend on
       arrival order.
     - ``+test=r2_reply_order``, ``+test=fp_special_values``
   * - R3
     - Both lanes finish partials 0 to 3 at T to T+3. A tree of two-input
       adders ends at T+12 and a four-input plan at T+9, so the first path
       takes 25 to 29 cycles against 24.
     - serious
     - One adder of the ``LANES`` x 4 partials with a single rounding starts
       at T+3 and takes 4 cycles, and the spine is one register hop. The
       first path is budgeted at 23 cycles.
     - ``+test=workload`` (``stat_latency_cycles``)
   * - R4
     - A slice draws 65 mW at 3.5 W/mm2, not the die average. Scaling 1.3% at
       1.6 W/mm2 with bumps 50 um apart gives 1.84% at 40 um, above the top's
       share of 1.5%.
     - serious
     - Each rail's bumps are at most 32 um apart over the slices, with several
       source points under each bump and full M6 and M7 straps over the
       slices. The split is 0.4% in the slice and 1.6% at the top.
     - signoff ``ir`` at both levels with the bump positions as sources:
       slice 0.24% (VDD) and 0.34% (VSS), top 1.21% and 0.92% (runs, top
       floorplan)
   * - R5
     - Top flops targeted at the slice's internal latency (about 280 ps) sit
       about 300 ps before the slice flops (about 580 ps), three times the
       skew cap, and about 1,270 crossing bits need hold delay. An H rooted at
       the die centre gave branches of 91 and 131 um.
     - serious
     - Top flops target the arrival of the slice flops and port registers
       stay within 30 ps of the mean. The H is rooted at the centre of the
       slice array, with the clock pin above it and the trunk in the channel
       between the northern slices.
     - the project's flat timing of the routed levels: latest ``clk``
       register 535.5 ps, skew 91.4 ps across both levels at the slow corner
       (runs, top floorplan)
   * - R6
     - A 170 x 108 um outline is 53.4% full with the synthesized cells alone.
       Scan, growth to routing and SRAM hold buffers take it to 59 to 61%.
     - serious
     - The outline is sized from the expected placed area (about 20,700 um2,
       for example 192 x 108 um) and fixed at RTL freeze from the first
       routed slice.
     - the utilization script on the routed slice, not run yet
   * - R7
     - The AXI ports were budgeted against an internal divided clock that is
       never exported, and a core reset stopped it. A master on its own
       half-rate clock counts handshakes the slave never took, and a reset of
       odd length moves the divided edge to the other phase with 0 ps of
       input margin.
     - serious
     - ``axi_clk`` is a port, divided by the clock controller from the source
       of ``clk``, timed as synchronous with ``clk`` and declared related at
       the top. A core reset does not touch it.
     - ``+test=r7_axi_reset``, ``+test=r8_core_reset``, each with an access
       in the first cycle after the reset
   * - R8
     - A core reset alone zeroes the credit counter while the link layer
       owes no credits, so egress stops for good and every peer stalls within
       16 rows. A credit pulsed in the first cycle after reset was lost behind
       a deeper reset pipeline.
     - serious
     - A core reset is applied to the whole scale-up group. The counter's
       reset depth matches the credit input path, and every pulse is counted
       from the first edge that samples ``rst_n`` high.
     - ``+test=r8_core_reset``
   * - R9
     - A registered ``scan_en`` sits on a chain and shifts with the pattern,
       so the slice captures at every 0, and a registered ``test_mode``
       toggles during shift.
     - serious
     - Scan ports are not registered. ``scan_en`` is a buffered tree timed in
       ``shift`` and ``test_mode`` is held by case analysis.
     - the scan shift simulation through every chain of both levels, and
       ``scan_en`` timed in the ``shift`` signoff runs of both levels and in
       flat timing
   * - R10
     - Rows took ``LAYER[0]`` and gamma went to ``(LAYER+1)[0]``, so software
       had to change LAYER between two stream events it cannot see. An early
       or late write sent a row to an unwritten bank, and an AXI reset alone
       gave later rows the wrong bank, epsilon and rank.
     - serious
     - The bank bit lives in the core and toggles when a load's 64th beat is
       accepted. LAYER counts loads and is read only. RANK and EPSILON are
       cleared only by a core reset.
     - ``+test=r10_layer_change``, ``+test=r7_axi_reset``
   * - R11
     - After a credit gap with rows r-2 and r-1 buffered, the reader drains
       r-2 while row r is written to the same SRAM pair, and the backlog stays
       at two rows.
     - minor
     - Beat k of a row goes to pair k mod 2.
     - ``+test=r11_credit_gaps``
   * - R12
     - Two lanes give two elements a cycle, so the first 64-bit quarter leaves
       a slice one cycle after the first products.
     - minor
     - Counted as the output gearbox cycle of the second latency path.
     - ``+test=workload`` (``norm_latency_cycles``)
   * - R13
     - A peer word that arrives after the core reset but before RANK is
       written is compared with RANK = 0. Rank 0's word is dropped as the
       rank's own, and the row never completes anywhere in the group.
     - serious
     - The ingress readies and ``st_in_ready`` stay low until RANK is
       written, and earlier words wait in the link layer.
     - ``+test=early_peer``
   * - R14
     - A core reset of the block leaves old statistic words and half-sent
       rows in the link layer and the fabric. An old word of row n is taken
       for the new row n, and a beat from the middle of a row is taken as
       beat 0.
     - serious
     - The reset contract covers the link layer, the statistic transport and
       the fabric, which discard everything in flight before any rank leaves
       reset. The header check counts misaligned beats in
       STATUS.INGRESS_ERRORS.
     - ``+test=r8_core_reset``
   * - R15
     - Gamma loads accepted only between rows hold the row stream for 64
       cycles at every layer change.
     - minor
     - Gamma beats are accepted in any idle cycle of the residual stream,
       also between the beats of a row. A layer change then costs no row time
       when every row of the layer two back has been normalized by the time
       the load begins, which takes layers of at least ten rows with peers
       answering within 900 cycles and each load in the last row of the layer
       before it.
     - ``+test=r10_layer_change``
   * - R16
     - Rescale commands had no flow control. When rows complete in a burst,
       the next command reaches a slice that is still streaming an earlier
       row, and a third command overwrites the one waiting, so a row is never
       normalized.
     - serious
     - A slice holds one active and one pending command. The top sends the
       next command only after the 64th quarter of an earlier one has been
       gathered and an egress buffer row is reserved.
     - ``+test=burst_completed_rows``
   * - R17
     - An AXI write accepted while the core is in reset is lost, yet answered
       OKAY, so software takes RANK as written and the rank never starts.
     - serious
     - The AXI readies are low during a core reset, and a transaction whose
       handshakes completed before the reset took effect is answered with
       SLVERR.
     - ``+test=rank_write_in_reset``
   * - R18
     - The slice routes on M1 to M5, of which only M2 and M4 run east-west,
       and each row-buffer SRAM blocks M1 to M4 over 84 of the slice's 117 um.
       With back-to-back pairs at a quarter and three quarters of the width,
       the logic fell into three columns joined only by the 31 um above the
       SRAMs, while the write data reach all four SRAMs and the read data of
       all four meet at the operand register. Global routing overflowed
       52,163 times.
     - serious
     - Two SRAMs at each end of the south edge, every pin edge turned to the
       middle. The outer SRAM of each end faces a 16 um channel without rows,
       which carries only its own wiring, up and over the inner SRAM. The
       placement density was lowered from 0.60 to 0.45.
     - slice global route (runs, slice routing)

The scan shift simulation of R9 has flushed every chain of both levels on
netlists stitched by the flow, before routing. For R6 the slice outline is
sized from the growth measured through its clock tree; its routed utilization
is 53.79%. The flat timing of the routed levels gives R5 its run, with skew
across both levels of 91.4 ps, and signoff's drop analysis with the top's
bumps as sources gives R4 its run.
