Top floorplan by data flow
==========================

The two top runs of ``top_ports.rst`` did not converge in detailed
routing (3,347 and 3,524 markers). Read from the global route's database of
the second one (``scripts/top_density.tcl``, cell area in 5 um bins over the
rows, fill, decap and taps left out), the cause was the density that the
placement left and the hold cells added to it, not the router:

.. list-table:: Second run of ``top_ports.rst`` (commit ``4765b01``), clock stage
   :header-rows: 1

   * - column
     - mean
     - 90th percentile
     - 99th percentile
     - max
     - bins over 80%
   * - west (link registers, egress)
     - 18.9%
     - 55.4%
     - 97.8%
     - 102.6%
     - 22
   * - spine
     - 34.0%
     - 62.7%
     - 88.4%
     - 95.7%
     - 26
   * - east (fabric)
     - 17.9%
     - 62.2%
     - 91.6%
     - 97.5%
     - 19

The quadratic start of global placement had drawn the reply table and both
sums into the west half of the spine, and the clock stage's hold repair had
put 11,657 cells into the design, every one a BUFx2 of 13 ps at the fast
corner, although the script meant to free the platform's delay cells (it
freed only their LVT versions, which the resizer did not take).

Changes
-------

Commits ``66d950b`` and ``8e3b7d7``:

* The west column grows from 80 to 140 um (outline 609.34 x 299.70 um,
  2.03:1). East of the egress memories a 60 um strip takes the statistic
  unit beside the ``st_*`` pins, and the egress gather keeps the 30 um
  between the memories.
* The statistic, egress and fabric units start global placement at the
  centre of their columns, and the top's global placement starts from there
  (``-skip_initial_place``, ``flow/global_place_top.tcl``), at a target
  density of 0.45 instead of 0.60.
* Hold is mended with ``HB4xp67`` and ``HB3xp67`` alone (34 ps at the fast
  corner for 1.4 times the area of a BUFx2).
* The top's own registers get a free and a gated tap in each column; the
  west and east taps sit at the end of a branch along the spine.

Placement regions were tried first and dropped. With one region per unit the
global placer counted the macros of the whole die into each region (fixed
area 109,798 um2 against a region of 17,935 um2) and stopped::

    [INFO GPL-0019] Utilization:                    -9.420 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

A start from random positions inside each column was also tried: its first
timing-driven round came at an overflow of 0.18, with the wire length ten
times that of a normal start, and repair inserted 80,710 buffers. Starting
each unit at its column's centre gave a normal first round (wire length
774 mm against 752 mm).

Run A: floorplan and hold cells
-------------------------------

The flow of commit ``66d950b`` (taps at the centre only) against the signed-off
slice. Placement setup was -6.3 ps with ideal clocks. The clock stage
reached the statistic unit in the west column late::

    round 1: slice flops 456.9 ps (trunk 227.6), top registers 349.1 to 626.9 ps, 99th percentile 605.3 ps
    trunk 373.9 ps, slice tree 229.3 ps, register target 604.0 ps

The target of 604.0 ps is over the 595 ps cap, so run A was not taken past
a trial detailed route. That route, with the M2 rails in the grid, went
from 26,937 markers after the first pass to 4,395, 2,858, 83, 10, 6, 6 and
0 after the eighth, in 22 minutes on 12 threads, against 3,524 after three
passes for the second run of ``top_ports.rst``. With the density lower, the
M2 rails stay in the grid.

Run B: taps by column
---------------------

The flow of commit ``8e3b7d7`` restarted from run A's placement::

    west: 1255 flops, 287 clock gates, taps at 68.0 um
    spine: 2084 flops, 6 clock gates, taps at 354.7 um
    east: 555 flops, 10 clock gates, taps at 585.7 um
    round 2: slice flops 526.7 ps (trunk 297.4), top registers 296.6 to 550.1 ps, 99th percentile 520.9 ps
    slow  clk      16260 registers  min  508.4  mean  525.5  max  541.0 ps;  1709 on port paths    -7.7 to   +9.0 ps from the mean
    fast  clk      16260 registers  min  347.5  mean  362.2  max  381.2 ps;  1709 on port paths   -11.4 to  +13.3 ps from the mean

Far sinks fell from 44 to 3, and the memories now hang on the west column's
own leaves.

.. list-table:: Hold cells of the clock stage by path class
   :header-rows: 1

   * - class
     - second run of ``top_ports.rst`` (BUFx2)
     - run B (HB4xp67)
   * - input ports to their registers
     - 5,391
     - 1,761
   * - scan paths between top registers
     - 3,014
     - 2,073
   * - functional paths between top registers
     - 2,926
     - 729
   * - slice outputs into the top
     - 71
     - 367
   * - top registers into the egress memories
     - 251
     - 0
   * - scan input ports
     - 4
     - 2
   * - all
     - 11,657
     - 4,932

.. list-table:: Density after the clock stage
   :header-rows: 1

   * - column
     - second run of ``top_ports.rst``, 99th percentile and max
     - run B, 99th percentile and max
     - run B, bins over 80%
   * - west
     - 97.8%, 102.6%
     - 82.6%, 99.5%
     - 18
   * - spine
     - 88.4%, 95.7%
     - 42.9%, 55.6%
     - 0
   * - east
     - 91.6%, 97.5%
     - 85.6%, 91.1%
     - 10

The bins over 80% left in run B are in the port strips, where the input port
registers stand beside their pins with about two delay cells a bit. The
inputs have a minimum delay of 0 at the mean clock arrival, and the launch
clock of an input delay gets no reconvergence credit against the capture
clock, so each bit needs the full on-chip variation of its tree.

Global route of run B: no overflow (M2 at 25%), setup -99.2 ps after
repair, hold +6.0 ps. The three worst paths are each a single cause:

* ``scan_in[3]`` to ``u_slice1/scan_in[2]`` in ``func``, -99.2 ps: the
  port's buffer drives 263 ps of unbuffered wire (793 ps slew) to the slice.
  In ``func`` the scan inputs carry the 500 ps budget of the SDC.
* ``u_ingress/u_part_skid.in_ready`` to ``fab_part_ready``, -58.6 ps: the
  ready register was placed by the join, 250 um from its pin. The ready
  registers of the three input skids now stand beside their pins (run C).
* ``u_ingress/u_res_skid.out_data[256]`` (the gamma bit) to the residual
  skid's clock gates, -45.5 ps: the join's take runs from the east column to
  the spine and back, and the gates lead their registers by their own tree.
  The cure is a register stage between the pins and the join, which changes
  the RTL.

The V1.S.3 markers
------------------

Read in the GDS of commit ``e60e515`` at the marker (182.877, 142.790 um),
the grid's via from the M1 rail to M5 (``via1_2_120_18_1_3_36_36``) holds
three V1 cuts from 182.787 to 182.877 um, and its M2 pad ends at 182.879 um,
2 nm beyond the last cut. A signal V1 at 182.880 um stands 27 nm from it,
corner to corner, against the 30 nm of V1.S.3 for cuts without a 5 nm M2
end-cap. All 57 markers lie on the 5.4 um pitch of the M5 straps. With M2
rails each of these cuts sits inside a continuous M2 rail, as in the slice,
which lost the same markers so.

Run C: ready registers at the pins
----------------------------------

The flow of run B with the ready registers of the three input skids fixed
beside their pins (``flow/pdn_top.tcl``), from the power grid stage:
registers 512.5 to 540.6 ps (target 526.6 ps), 4,973 hold cells, no overflow,
setup -81.0 ps after the global route's repair. The partial skid's ready and
the scan input path are no longer among the misses. The worst path is now
``rst_n`` to ``u_ingress/u_res_skid.in_ready`` (-81.0 ps): the core reset
enters on the north edge with the 500 ps budget of the SDC and reaches the
ready registers at both side edges without a register on the way. The
residual skid's gamma bit follows at -40.7 ps. Run C was not routed.

Run B: route, ECO, Vt stage and signoff
---------------------------------------

Run B went on from its global route with the committed flow of commit
``8e3b7d7``. Its detailed route ran from 27,214 markers after the first pass
to 4,372, 2,605, 59, 6, 3 and 0 after the seventh. The ECO stage read::

    routed: setup -25.22 ps, hold -4.27 ps, 66 electrical violations
    nets to route again: 461

and its route ended with 0 markers after 20 passes at most (1,066 after the
first). No register was more than 60 um from its leaf, so the ECO stage added
no far-register buffer. The Vt stage made 68 swaps and no pin swap, and its
own figure equals the final stage's::

    swapped: setup 5.26 ps, hold 10.26 ps, 0 pins over the slew limit

``signoff run signoff/leoben_arn.toml -j 12 --record`` on that layout, with
the signed-off slice of slice route 13 (42 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - top of commit ``e60e515`` (``top_final.rst``)
     - run B (commit ``8e3b7d7``)
   * - slack
     - setup -72.2 ps, hold -49.7 ps
     - setup +5.3 ps, hold +10.3 ps
   * - clocks
     - port registers up to 162.3 ps from the mean, clock slew 124.2 ps on 9 pins
     - port registers within the limit; clock slew 61.8 ps against 60 ps on 2 of 16,396 pins (``u_egress/credits[4]``)
   * - electrical
     - slew 444.9 ps on 4 pins
     - passes
   * - routing, lvs, parasitics
     - 14 open ``clk_far_*`` nets
     - pass
   * - drc
     - 57 V1.S.3
     - passes (379 of 1,891 windows, as the tool draws them)
   * - power
     - stopped on the memory limit of the slice's register file
     - 57.6 mW (top's own cells and its egress memories)
   * - ir
     - not run
     - 1.21% (VDD, 8.45 mV) and 0.92% (VSS, 6.44 mV), against 1.6%
   * - rtl
     - 7,308 of 16,190 registers unmatched
     - passes
   * - size
     - 53,416 logic cells against 45,000
     - passes against 108,000

The other checks passed in run B. The run's own verdict was SIGNOFF
FAIL, because the rows of ``signoff/pending`` for the checks that now pass
had to go (the tool's words: "nothing fails under the pending row ... remove
the row") and because ``levels`` found no slice run in the worktree's signoff
folder; with the slice's own report copied in, ``signoff run --only levels``
passed. The rows are removed, and clock slew is the one open item of the top
at signoff.

Flat timing
-----------

``make -j 2 flat-timing`` on the signoff netlists and parasitics of run B and
of slice route 13:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - ``clk`` latest register
     - 535.5 ps
     - 375.1 ps
     - 595 ps
   * - ``clk`` skew, both levels
     - 91.4 ps
     - 72.3 ps
     - 100 ps
   * - ``axi_clk`` latest register, skew
     - 529.3 ps, 10.7 ps
     - 345.7 ps, 11.9 ps
     - 714 ps, 100 ps
   * - setup, ``func``
     - -64.6 ps (``scan_in[3]`` into ``u_slice1``)
     - +92.5 ps
     - 0
   * - hold ``axi_clk``
     - -4.7 ps (``rst_n`` to ``u_regs.configured``)
     - +2.6 ps
     - 0
   * - slice inputs, late
     - up to 741.7 ps (``u_slice1/scan_in[2]``); functional up to 538.4 ps (``u_slice3/in_last``)
     - up to 707.8 ps; functional 365.0 ps
     - 300 ps
   * - slice outputs, early
     - down to -56.3 ps (``u_slice1/nm_data[33]``)
     - down to -37.0 ps
     - -40 ps
   * - slice outputs, late
     - up to 337.9 ps (``u_slice3/scan_out[1]``)
     - up to 241.7 ps
     - 300 ps

The insertion cap and the skew across both levels hold at both corners,
against 731.4 ps and 240.4 ps for the layouts of ``top_final.rst``. The
slice budgets are missed mainly by the scan ports in ``func``, where they
carry the same budget as the data ports, and by ``in_last`` of the far slice.
These figures are the input of the one rebudget, which has not been made.

On the same two layouts, ``make checks`` passes (SLVT 6.0% of the top's
72,409 cells, 3.8% of the slice's, 4.3% of the whole design; slice
utilization 53.79%; channels 11.98 um; row interval 128 cycles, latencies 23
and 28 cycles; 0 of 15 control outputs unknown after reset), and
``make scan-shift`` flushes 4 of 4 slice chains and 9 of 9 top chains.

The clock slew miss comes from the padding: the last delay buffer of one
leaf (``clk_delay_241``, a BUFx4 placed at the leaf's first sink, x = 221 um)
drives 12 registers spread from x = 151.7 to 224.5 um in the north strip, and
``u_egress/credits[4]``, 70 um away, sees 61.8 ps at the typical corner.
