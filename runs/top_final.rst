Top against the slice with spread pins
======================================

The top was rebuilt from its link stage against the slice of
``runs/slice_pins.rst`` (new pin positions, same outline and ports) with
the flow of commit ``e60e515``: trunk buffers named apart from their nets,
tree repeaters, the ECO stage that compares pin connections and moves or
buffers far clock sinks, and the Vt stage. It reached GDS. No signoff run
has read this layout yet, so every figure below comes from the flow's own
extraction.

Clock stage
-----------

The first clock run against the new slice (top clock 8) measured the top's
registers before any padding at 357.7 to 781.1 ps, and padded everything
to a target of 735.5 ps, over the 595 ps cap::

    round 1: slice flops 457.0 ps (trunk 227.7), top registers 357.7 to 781.1 ps, 99th percentile 736.8 ps

The latest registers (``u_egress/ram_ce[1]``, ``ram_addr``,
``credit_pipe``) sat in the west column below one buffer of the free tree
at x = 296 um, whose net ran 250 um west to two leaves. A tree buffer that
drives another stage more than 80 um away now gets a repeater every 50 um
(commit ``46f0068``); 364 were added, and the same placement read::

    round 1: slice flops 457.0 ps (trunk 227.7), top registers 346.3 to 619.4 ps, 99th percentile 558.0 ps
    trunk 332.5 ps, slice tree 229.3 ps, register target 561.8 ps

Route, ECO and Vt stages
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (slow)
     - hold
     - note
   * - global route, after repair
     - -43.4 ps
     - -17.0 ps
     - no overflow
   * - detailed route (30 minutes), extracted
     - -78.3 ps
     - -45.7 ps
     - 0 markers, 172 electrical violations
   * - ECO stage, after its route
     - -113.6 ps
     - -49.7 ps
     - two rounds (the first stopped on DRT-1231 at a reply-table flop's scan enable); 26 far clock sinks buffered, one moved; 700 hold buffers; 3,588 nets routed again, 0 markers
   * - Vt stage
     - -18.9 ps
     - -49.7 ps
     - 380 swaps; 101 slew pins down to 4
   * - final stage, new extraction
     - -72.2 ps
     - -49.7 ps
     - 82,604 cells, SLVT 6.6%

The first final stage stopped on 12 overlaps: the Vt move of
``repair_timing`` had also taken some cells to a larger size (AND5x1 to
AND5x2, BUFx3 to BUFx4f). The Vt stage now keeps every cell at its own
size (commit ``e60e515``; 11 cells here), and the final stage passed.

The worst setup path is again the gamma bank's path from ``u_ingress/bank``
to the enable of the residual skid's head gate, which crosses about 320 um
of the spine. The Vt stage read -18.9 ps on the ECO's extracted wires and
the final stage's extraction reads -72.2 ps; the difference has not been
read. The hold miss (-49.7 ps) did not move in the Vt stage's rounds, and
its path has not been read either. The setup miss on that path needs a
register stage or a placement of its cone near the skid, which is a design
change still to be made.

Signoff run
-----------

``signoff run signoff/leoben_arn.toml -j 8 --record`` read this layout in
40 minutes, with the signed-off slice as a hardened block. It fails, with
13 checks passed. The seven checks that Yosys stopped on in the last run
(``top_eco.rst``) now run: crossings, gatesim and levels pass, and so do
structure and equiv once the configuration lists the interface's constant
and ignored bits and holds the slices' rewired scan inputs at 0 with
``scan_en`` (both seen in ``signoff run --only structure,equiv`` on the same
layout). The misses, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing, lvs, parasitics
     - 14 open nets
     - the ECO stage's buffers beside far registers (``clk_far_*``) do not reach the clock pins
   * - slack
     - setup -72.2 ps (SS), hold -49.7 ps (FF)
     - the gamma bank's path into the residual skid's gate; a hold path into a register clocked 109 ps late through one of those buffers
   * - clocks
     - port registers up to 162.3 ps from the mean (115 of 1,719), clock slew 124.2 ps
     - the port skids' registers spread along the spine
   * - electrical
     - slew 444.9 ps on 4 pins
     - drivers already in SLVT
   * - drc
     - 57 V1.S.3
     - the grid's M1-to-M5 via stacks over the spine
   * - rtl
     - 7,308 of 16,190 registers unmatched
     - a memory inferred for the reply table's valid bits, and merged per-slice spine registers
   * - power, ir
     - not run
     - the locked ``macro_mw.fakeregfile_128x64`` names a memory that is inside the slice, not in the top's layout

The tool's lines::

    FAIL  routing      5 of 6 items passed, 600 s
            fail opens: 14 of 84775 signal nets open: clk_far_2 (clk_far_2_buf/Y on M1 at 139.841 145.836 um does not reach u_ingress/u_part_skid.out_data[155]$_DFF_P_/CLK), ...
    OPEN  clocks       11 of 16 items passed, 1374 s
            fail port_skew/func/SS/clk: 0.16231 ns (at most 0.05), u_ingress/u_part_skid.out_data[156]$_DFF_P_/CLK at 0.7314, mean 0.569; 115 of 1719 port registers over
    OPEN  drc          3 of 4 items passed, 2383 s
            fail rule/V1.S.3: 57 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
    OPEN  power        0 of 1 items passed, 523 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

The 14 open nets are all among the 26 buffers that the ECO stage placed on
the register's own site and left to the legalization, which put each one
row away. The router reported no marker on them. The Vt stage's own figure
(-18.9 ps) differed from the final stage's (-72.2 ps) because the resizer
also swapped the pins of 12 cells, which the stage does not carry over to
the database that it writes; the final stage's figure is the one that
signoff confirms.

Flat timing
-----------

``make flat-timing`` on this layout and the slice of commit ``c3fc853``,
with both signoff runs' netlists and parasitics (about five minutes a run):

.. list-table::
   :header-rows: 1

   * - figure (``func``)
     - slow
     - fast
   * - setup, ``clk``
     - -72.2 ps (30 endpoints)
     - +84.0 ps
   * - hold, ``clk``
     - -9.6 ps
     - -49.7 ps (23 endpoints)
   * - latest ``clk`` register, skew
     - 731.4 ps (cap 595), 240.4 ps (cap 100)
     - 524.4 ps, 189.7 ps
   * - ``axi_clk`` latest register, skew
     - 570.8 ps, 9.8 ps
     - 370.0 ps, 10.2 ps
   * - slice inputs, late (budget 300 ps)
     - up to 720.4 ps (``u_slice3/in_slot[0]``)
     - up to 605.0 ps
   * - slice outputs, late (budget 300 ps)
     - up to 661.3 ps (``u_slice3/scan_out[1]``), 347.7 ps without scan ports
     - up to 608.2 ps
   * - slice outputs, early (budget -40 ps)
     - -55.6 ps (``u_slice3/wb_data[33]``)
     - -34.2 ps

The trunk now has its parasitics; the only nets without are the 14 open
ones. The latest register and the skew are the far partial-skid
registers. The late slice inputs are the spine's per-slice registers,
which synthesis had merged into one register for all four slices, and the
scan ports, whose chains run from the top's flops and which the slice's
set budgets in ``func`` as in ``shift``. In ``shift`` the scan inputs
read up to 2,164 ps against the same 300 ps. The rebudget waits for a
layout with the spine's registers kept apart.

The project's own checks on these layouts (``make checks``) pass: SLVT
6.6% at the top, 3.8% in the slice and 4.5% over the whole design, slice
utilization 53.79%, channels 11.98 um, row interval 128 cycles, latencies
23 and 28 cycles, and no control output unknown after reset.
