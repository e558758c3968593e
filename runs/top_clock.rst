Top clock tree, first run
=========================

The first run of the top's clock stage (``flow/cts_top.tcl``) on the placed
top of commit ``3fcafc5`` built the trunk from the ``clk`` pin down the
channel between the northern slices and the H to the four slice clock pins,
and a tree for the top's own flops targeted at the slice flops' arrival::

    clk sinks: 4 slices, 3755 flops, 303 clock gates, 4 memories
    trunk and tap buffers: 18
    trunk 227.2 ps, slice tree 213.4 ps, register target 440.6 ps
    round 2: 320 delay buffers

The trunk reaches the slice pins in 227 ps, so the slice flops sit at 441 ps
from the pin, inside the cap of 595 ps. The slice tree's 213 ps is the mean
insertion that the slice's own clock stage measured and wrote for this stage.

Timing after the stage's repair did not close:

.. list-table::
   :header-rows: 1

   * - check
     - slow corner (ps)
     - fast corner (ps)
   * - setup, clk
     - -244.0
     - -69.4
   * - hold, clk
     - -147.5
     - -142.3
   * - setup, axi_clk
     - -58.2
     - +140.4
   * - hold, axi_clk
     - -4.6
     - -13.5

The worst paths end at copies of the ingress skids' clock gates, which the
stage made so that each copy drives a local group of flops. Their scan
enables were left without buffers (slew 1,121 ps on the worst, against a
limit of 320), and hold repair added 17,429 cells (1.1% of area) without
closing. The stage is the next work on the top; routing waits for it.

The stage script was revised after this run, while it ran; the committed
``flow/cts_top.tcl`` is that later revision and has not yet been run on this
placement.
