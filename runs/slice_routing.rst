Slice clock tree and global routing
===================================

These runs took the slice from placement through its clock tree and global
routing. All are at the slow corner for setup and the fast corner for hold,
with the functional constraints, 5% OCV and scan flops stitched into four
chains (except the first trial, which used the placement of the previous
floorplan without chains).

Clock tree
----------

The first tree, with the flow's single-drive clock gates, put the gated flops
110 ps behind the free ones, and the tree builder then delayed the whole
register tree by six buffers to match them::

    [INFO CTS-0018]     Created 11 clock buffers.
     1    3.91    9.83   19.19  323.89 ^ delaybuf_24_clk/Y (BUFx16f_ASAP7_75t_SL)
    ...
            598.34 network latency u_rescale.g_lane[1].u_mul3/exponent_base_2[2]$_DFF_P_/CLK

The flow now sets every clock gate to triple drive before the tree is built,
and clusters at most 12 sinks within 20 um. On the final floorplan the flop
arrivals at the slow corner, measured over all 3,626 flops, are:

.. list-table::
   :header-rows: 1

   * - tree
     - earliest flop (ps)
     - median (ps)
     - latest flop (ps)
     - spread (ps)
   * - single-drive gates, first floorplan
     - 450
     - 490
     - 536
     - 86
   * - triple-drive gates, final floorplan
     - 429
     - 463
     - 482
     - 53

Arrivals include the 250 ps of source latency that the slice constraints
assume for the top's trunk, so the slice tree's mean insertion is 213 ps,
inside its share of 300 ps. These figures come from the placement estimate of
the clock wires; the routed figures are in the flat timing.

Global routing
--------------

The first global route of the slice did not converge. After two iterations it
showed 52,163 overflows, nearly all of them in cells of zero capacity::

    violation type: Horizontal congestion
        srcs: net:u_rowbuf/bank_data\[399\] net:u_rowbuf/bank_data\[400\] ...
        comment: capacity:0 usage:4 overflow:4

The slice routes on M1 to M5, where only M2 and M4 run east-west, and every
row-buffer SRAM blocks M1 to M4 over 84 of the slice's 117 um. The back-to-back
pairs at a quarter and three quarters of the width split the logic into three
columns, joined only by the 31 um above the SRAMs. The write data reach all
four SRAMs and the read data of all four meet at the operand register, so
these nets crossed the SRAMs where no horizontal track exists. The placement
at a target density of 0.60 also crowded the cells near the pin edge and the
centre and left the corners empty.

The floorplan now stands two SRAMs at each end of the south edge with every
pin edge turned to the middle, and the placement density is 0.45 (design
review, R18). The steps and their global routes:

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow after 2 iterations
     - final overflow
     - note
   * - pairs at a quarter and three quarters, density 0.60
     - 52,163
     - stopped after 25 min
     - the first trial
   * - two SRAMs at each end, cells in the channels
     - 23,771
     - not run
     - the placer put 3,165 lane and rescale cells in the channels
   * - channels without rows, M2 adjustment 0.45
     - 14,502
     - 54 after 100 iterations (35 min)
     - M2 35, M4 19
   * - outer SRAMs turned upside down
     - 10,960
     - 0
     - their clock pins fell at the foot of the channel; hold -210 ps at the
       SRAM inputs
   * - channels without rows, M2 adjustment 0.35
     - not run
     - 0
     - kept

The turned SRAMs put the read data next to the passage above the inner SRAM,
but their clock and control pins moved to the foot of an empty channel, far
from any leaf of the tree, and the hold miss at their inputs would have taken
thousands of delay cells. The kept floorplan leaves the clock and control pins
at the top of each channel.

On the kept floorplan the global route ends with no overflow::

    Total          2094395        615595           29.39%             0 /  0 /  0

Setup after global routing read -121.7 ps before repair and -0.51 ps after it,
and hold repair added 912 cells to reach the 15 ps margin.

Routing the repaired design
---------------------------

An incremental route of the repaired design (1,100 new cells, about 1,000
resized) ran for over 30 minutes and was stopped; the stage now routes the
repaired design afresh. That route ended after 100 iterations with 30
overflows::

    M2              470868        203766           43.27%             1 /  0 / 8
    M4              536251        123209           22.98%             1 /  0 / 22
    [ERROR GRT-0116] Global routing finished with congestion.

All 30 lie at x = 42 to 47 um and y = 84 to 116 um, in the passage above the
west inner SRAM, where the outer SRAM's wiring crosses and where the placer
also put part of lane 1's three-input adder and the input registers::

    H 16 17 1 47.3100 96.3300 net:net12483 net:g_lane\[1\].u_lane.u_add3/_0669_ ...
    H 0 1 1 47.3100 84.3600 net:u_rowbuf/bank_data\[386\]

The second route now gives up fewer tracks (M2 adjustment 0.25 in place of
0.35, 0.10 in place of 0.15 above M3), and ends without overflow::

    Total          2185768        618007           28.27%             0 /  0 /  0

Its wires detour more than the first route's, and timing at the end of the
stage reads:

.. list-table::
   :header-rows: 1

   * - check
     - after the first route and repair
     - after the second route
   * - setup WNS, slow (ps)
     - -0.51
     - -30.40
   * - setup TNS, slow (ps)
     - -0.5
     - -1,117
   * - hold, worst (ps)
     - +15.0
     - -6.05
   * - slew violations
     - 0
     - 4 (worst -26.6 ps)
   * - utilization
     - 53%
     - 54%

A partial placement blockage over the passages above the inner SRAMs, to
keep them for the crossing wiring, was not tried.

Clock tree with the memories on free leaves
-------------------------------------------

Reading the tree of the sixth route showed one row-buffer SRAM hung on the
nearest leaf of a gated branch, the accumulator's, so that the memory lost
its clock whenever that gate was closed. The clock stage now hangs each
memory on the nearest leaf of the ungated tree only (commit ``cda8b2b``).
The rerun gave setup -2.13 ps and hold +14.76 ps after the tree, and a
global route with no overflow at setup -48.2 ps (TNS -650 ps), hold -4.35 ps
and 790 hold buffers.

First detailed route
--------------------

The first detailed route of that design, on eight threads with no limit on
its passes, brought the markers down quickly and then stalled on one::

    pass      0     1     2     3     4     5     6     7     8     9    10    11    12    13    14
    markers 14729  2570  1870  204   102   96    66    63    33    29    21    10    9     9     2

One marker stayed from about the twentieth pass on, and pass 53 ran for more
than 70 minutes before the run was stopped. The stage now ends after 30
passes (commit ``8e5ca21``) and leaves whatever remains to the ECO stage,
which routes again after its repairs and ends after 20 passes.

Second detailed route
---------------------

The same database, routed again on eight threads and stopped after 30
passes, took 48 minutes (39 of them in the passes) and ended on one marker::

    pass      0      1     2     3    4    5    6    7    8    9   10   11   12   13   14   16 to 30
    markers 10428  2364  1749  202   82   96   59   63   33   29   21   10    9    9    2    1

    violation type: Short
        srcs: net:net12491 net:VSS
        bbox = (47.5880, 111.2280) - (47.6920, 111.2400) on Layer M4

The short lies at the top of the passage above the west inner SRAM, where
the global route had crowded before. The router reported 358,250 um of wire,
554,836 vias and no antenna violation. The ECO stage now routes every net
named in the route's marker report again, together with the nets of the
cells it adds or changes.
