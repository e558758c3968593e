Top clock tree
==============

The top's clock stage (``flow/cts_top.tcl``) builds a trunk from the ``clk``
pin down the channel between the northern slices to the centre of the slice
array, an H from there to the four slice clock pins, and trees for the top's
own registers. The top's registers are targeted at the slice flops' arrival,
which is the trunk to the slice pin plus the slice's own mean insertion
(213.4 ps, written by the slice's clock stage). Every figure below is at the
slow corner on placement estimates of the wires.

First run: trunk, taps and padding to the slice target
------------------------------------------------------

The first run (RTL ``3fcafc5``) put the top's flops on one tap and its 303
clock gates on another, both at the centre, built a tree on each tap and on
every gated net, and padded each branch with delay buffers to 440.6 ps (trunk
227.2 ps and slice tree 213.4 ps)::

    clk sinks: 4 slices, 3755 flops, 303 clock gates, 4 memories
    trunk 227.2 ps, slice tree 213.4 ps, register target 440.6 ps
    slow  clk      16121 registers  min  419.5  mean  457.3  max  590.5 ps

Padding only adds delay, and the gated branches of the wide skid buffers
reached their registers at up to 590 ps without any, so the spread stayed at
171 ps. After repair, setup was -244.0 ps and hold -147.5 ps with 17,429 hold
buffers. The worst paths ran from ``fab_res_valid`` to the enable of the
ingress head gate: the enable came from the port, and the gate's clock led
its registers by 180 ps. Setup repair also copied that gate and left the
copy's scan enable unbuffered (slew 1,121 ps).

Second run: the stock tree from the ports
-----------------------------------------

With the port's valid taken out of the skid gates' enables (RTL ``57e6a8d``)
and the slices and memories taken off the clock, the stock tree builder was
run from the ports with the gates at triple drive. It treats the 305 clock
gates as macros, builds them a tree of their own and delays the register
tree to match::

    round 1: slice flops 499.8 ps (trunk 286.4), clk registers 723.6 ps, axi_clk registers 85.0 ps

The mean of 723.6 ps is beyond the cap of 595 ps by itself, so the run was
stopped. Three settings of the tree builder were then compared on the same
placement, with the top's sinks only (mean insertion in ps):

.. list-table::
   :header-rows: 1

   * - clustering (sinks, diameter; gates)
     - free flops
     - gated flops
     - clock gates
   * - 20, 40 um; 20, 40 um
     - 495 to 600, mean 538
     - 456 to 664, mean 558
     - 304 to 578
   * - automatic
     - 720 to 835, mean 763
     - 598 to 891, mean 775
     - 436 to 807
   * - 12, 20 um; 10, 30 um
     - 785 to 1,441, mean 877
     - 603 to 973, mean 865
     - 476 to 888

None of them gives the top's registers a spread below 200 ps, so the
trunk, taps and padding came back.

Third run: padding to the later of both targets
-----------------------------------------------

The stage now takes as its target the later of the slice flops' arrival and
the 99th percentile of the top's own registers before padding, and delays
the arms of the H when the top is the later. Clock gates go to triple drive
in SLVT, gate copies are no longer made in repair, and the memories hang on
the nearest leaf of the free tree::

    round 1: slice flops 440.4 ps (trunk 227.0), top registers 358.8 to 599.2 ps, 99th percentile 581.8 ps
    round 2: slice flops 565.5 ps (trunk 352.1), top registers 357.5 to 597.9 ps, 99th percentile 580.6 ps
    trunk 372.2 ps, slice tree 213.4 ps, register target 585.6 ps
    round 3: 950 delay buffers

Before repair the worst path ran from the ingress enable register to the
ingress head gate's enable, -261.7 ps: the gate's clock arrived at 390 ps
and the launching register at 631 ps, so the gate's lead over its 257
registers took 240 ps of the cycle, and the enable's own cone took 960 ps
in unrepaired cells. The enables of the reply table's word gates missed by
up to 117 ps in the same way. Setup repair did not finish its first pass in
15 minutes, and the run was stopped.

Fourth run: load enables in place of the skid gates
---------------------------------------------------

The skid buffers' data registers were given load enables in place of their
clock gates (RTL ``5ab852e``), so that their enable is timed against the
registers' own clock. The enable then reached 514 data registers along the
spine, and the placed top missed setup by 297.6 ps (TNS -164,608 ps) after
placement repair, against -4.25 ps with the gates on the same floorplan. After the tree, repair
started from -347.7 ps with 1,922 failing endpoints. The change was
reverted (``dc10129``).

Fifth run: gates restored
-------------------------

With the gates back (RTL ``dc10129``) and the output skids' gates and
handshake registers fixed beside their pins, the placed top reached setup
-4.25 ps (TNS -6.3 ps). The clock stage then gave::

    trunk 352.8 ps, slice tree 213.4 ps, register target 566.2 ps
    round 3: 976 delay buffers
    slow  clk      16121 registers  min  550.2  mean  565.6  max  603.4 ps;  1709 on port paths   -15.1 to  +37.8 ps from the mean
    slow  axi_clk    136 registers  min  568.9  mean  570.4  max  573.3 ps;   136 on port paths    -1.4 to   +2.9 ps from the mean
    fast  clk      16121 registers  min  370.3  mean  392.4  max  434.1 ps;  1709 on port paths   -14.3 to  +41.6 ps from the mean

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - fifth run
   * - spread of the top's clk registers, slow
     - 419.5 to 590.5 ps
     - 550.2 to 603.4 ps
   * - slice flops, slow (pin plus 213.4 ps)
     - 440.6 ps
     - 565.5 ps
   * - setup after repair, slow
     - -244.0 ps
     - -97.5 ps (clk), -71.6 ps (axi_clk)
   * - hold after repair, fast
     - -147.5 ps
     - -60.6 ps (clk), -21.9 ps (axi_clk)
   * - cells added by hold repair
     - 17,429
     - 18,473 (the tool's message counts 755)
   * - delay buffers in the trees
     - 320
     - 976

Setup repair fixed the skid gates' enables to within 97.5 ps. The worst
remaining setup paths are the fabric partial input to its skid data
registers, ``fab_wb_ready`` to its head gate, and ``rst_n`` to the AXI read
data registers. Hold repair found 15,620 failing endpoints, mostly scan
inputs between neighbours of a chain on different branches, and stopped
after adding 18,473 cells with -60.6 ps left. Ten slew misses of up to a few ps
remain. The top's latest register, at 603.4 ps, is 8.4 ps over the cap of
595 ps; the slice flops reach at most about 584 ps (pin 352 ps plus the
slice tree's 232 ps). Global routing, detailed routing and GDS of the top
have not been run on this tree.

Sixth run: a buffer every 50 um
-------------------------------

The latest registers of the fifth run were the fabric partial skid's, and
their clock path showed two stages of over 100 ps each::

    clkbuf_1_1_2_clk_tap_gated   (380,133)  248 ps
    clkbuf_leaf_12_clk_tap_gated (319,141)  355 ps   net of 408 um to seven loads
    u_ingress/u_part_skid.u_head_gate (334,127)  387 ps
    clkbuf_1_1_1_..._head_clock  (421,127)  464 ps
    clkbuf_leaf_9_..._head_clock (527,102)  565 ps   net of 196 um

The tree builder had left the upper levels of the gated tap's tree and of the
skid gates' trees as single nets across the top, one of them from the centre
to the east column. With a buffer at most every 50 um of such a net
(``-distance_between_buffers 50``, commit ``4270c36``), on the same
placement:

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run
     - sixth run
   * - top's clk registers before padding, 99th percentile, slow
     - 564.0 ps
     - 523.2 ps
   * - register target (trunk and slice tree)
     - 566.2 ps (352.8 and 213.4)
     - 524.4 ps (311.0 and 213.4)
   * - top's clk registers after padding, slow
     - 550.2 to 603.4 ps, mean 565.6
     - 506.0 to 564.7 ps, mean 522.5
   * - the same, fast
     - 370.3 to 434.1 ps, mean 392.4
     - 346.9 to 414.7 ps, mean 367.9
   * - port registers from the mean, slow
     - -15.1 to +37.8 ps
     - -16.6 to +42.2 ps
   * - delay buffers
     - 976
     - 869
   * - endpoints failing hold before repair
     - 15,620
     - 15,333
   * - cells added by hold repair
     - 18,473
     - 17,748
   * - setup after repair, slow
     - -97.5 ps
     - -89.7 ps (TNS -3,833 ps)
   * - hold after repair, fast
     - -60.6 ps
     - -54.4 ps

Every register is now inside the cap of 595 ps on the stage's own estimate
of the clock wires, which assumes M5; the routed wires are slower
(``top_routing.rst``). Moving each clock gate to
the centre of its registers was tried on the same placement and changed
none of these figures by more than 4 ps, so it was not kept. The hold misses
before repair are as many as before: they are scan inputs between chain
neighbours on different branches, where 5% of derate on about 400 ps of
unshared tree at the fast corner exceeds the flop-to-flop delay. The port
registers that run up to 42 ps after the mean are outside the 30 ps that
the plan allows them, and are the next item for this stage.

Seventh run: scan order by clock gate
-------------------------------------

The seventh run placed and clock-built the top again on the slice of
commit ``b1140a0``, with the chains stitched gate by gate
(``scan_order.rst``) and the tree builder's wide routing rule left off
(commit ``b6a9a93``). The trunk reached the slice pins at 331 ps, so the
register target rose to 545.3 ps (331 plus the slice tree's 213.5)::

    slow  clk      16121 registers  min  519.7  mean  543.8  max  580.6 ps;  1709 on port paths   -14.4 to  +36.8 ps from the mean
    slow  axi_clk    136 registers  min  543.2  mean  546.4  max  550.5 ps;   136 on port paths    -3.1 to   +4.1 ps from the mean
    fast  clk      16121 registers  min  357.4  mean  381.6  max  439.9 ps;  1709 on port paths   -24.2 to  +58.2 ps from the mean

Hold repair added 11,345 cells (17,748 in the sixth run), and the stage
ended with setup -71.9 ps (TNS -4,003 ps) and no hold miss on its own
estimate. The port registers still reach up to 36.8 ps after the mean at
the slow corner, against the plan's 30 ps.
