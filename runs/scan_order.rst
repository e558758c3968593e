Scan order by clock gate
========================

After the top's sixth clock run, hold repair added 17,748 cells to the
top, more than a third of its logic. The pre-repair hold misses were read on
that run's tree database (placement parasitics, fast corner, own script, not
committed): 8,056 endpoints of ``clk`` failed, 6,200 of them at scan inputs
and 3,746 of those in the reply table. The reply table's entries each have
a clock gate of their own, and the stitcher up to commit ``22f30eb`` made one
tour through all flops of a chain by location, so that a chain stepped from
one gate's flops to another's at almost every hop. Two flops under
different gates share the tree only down to the root of the gated taps, and
5% of derate on the unshared 350 to 400 ps at the fast corner is more than
the flop-to-flop delay of a scan hop.

``flow/scan_stitch.tcl`` now groups each chain's flops by the clock net
they have before the tree (the output of their gate). It makes one tour
through the port, the block path and the centres of the groups, then a
tour through each group, which is opened at its longest step and entered
at the end nearer the chain. The chain lengths and the split between
chains are unchanged. The hop and wire counts are from the same placed
top; the hold figures are from the clock stages of commit ``b1140a0``
against ``f709701`` (slice) and ``4270c36`` (top):

.. list-table::
   :header-rows: 1

   * - figure
     - one tour by location
     - tour by clock gate
   * - scan hops between flops of different gates, top
     - 11,243
     - 728
   * - scan wire, top (Manhattan, 9 chains)
     - 27,320 um
     - 86,782 um
   * - scan wire, slice (4 chains)
     - 5,757 um
     - 7,880 um
   * - hold buffers in the slice's clock stage (the repair's message)
     - 3,068
     - 2,272
   * - cells added by hold repair in the top's clock stage
     - 17,748
     - 11,345

The longer chains cost about 60 mm of wire at the top, against 1.2 m of
routed wire, and the top's hold repair adds 6,400 fewer cells. The top's clock stage on
the new order ends with setup -71.9 ps (TNS -4,003 ps) and no hold miss on
its own estimate, against -89.7 ps and -54.4 ps before.
