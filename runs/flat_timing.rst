First flat timing
=================

``make flat-timing`` (``scripts/flat_timing.tcl``) timed the assembled
design for the first time on routed, extracted layouts of both levels: the
top after its ECO stage (``runs/top_eco.rst``) with the SPEF of its signoff
run, and the slice of ``runs/slice_eco.rst`` with the SPEF of its signoff
run, read once for each of the four instances. Each corner took about five
minutes.

.. list-table::
   :header-rows: 1

   * - figure (mode ``func``)
     - slow
     - fast
   * - setup, ``clk``
     - -108.5 ps (307 endpoints)
     - +94.6 ps
   * - hold, ``clk``
     - -11.9 ps (14 endpoints)
     - -21.6 ps (181 endpoints)
   * - hold, ``axi_clk``
     - -10.0 ps (3 endpoints)
     - -3.9 ps (3 endpoints)
   * - latest ``clk`` register
     - 559.6 ps (cap 595)
     - 408.8 ps
   * - ``clk`` skew across both levels
     - 153.8 ps (cap 100)
     - 142.2 ps
   * - ``axi_clk`` latest register, skew
     - 534.7 ps, 9.6 ps
     - 347.7 ps, 10.3 ps
   * - loaded nets without parasitics
     - 1,644
     - 1,644

The skew runs from the slice flops (``u_slice0/g_lane[0].u_acc``) to the
top's statistic output skid, which is clocked about 150 ps later. Every
slice's inputs then read late against the slice budget of 300 ps, because
the budget counts from the mean arrival at the slice's flops and the
spine's registers launch that much later: 649 ps at ``u_slice1/in_slot[1]``
at the slow corner, and up to 757 ps at the scan inputs, whose chains run
from the top's flops. Outputs read early by up to 71.6 ps against 40 ps::

    FAIL  budget u_slice1 input late         649.3 ps       <= 300  worst at u_slice1/in_slot[1], margin -349.3 ps
    FAIL  budget u_slice3 input late         756.5 ps       <= 300  worst at u_slice3/scan_in[2], margin -456.5 ps
    FAIL  budget u_slice3 output early       -71.6 ps       >= -40  worst at u_slice3/scan_out[1], margin -31.6 ps

In ``shift`` the same hold misses appear, setup has over 7.4 ns to spare,
and the scan inputs read up to 2,257 ps late against the slice's shift
budget of 300 ps.

These figures are not yet a basis for the rebudget. The 1,644 nets without
parasitics are the top's own clock trunk, delay and tap nets
(``clk_trunk_0`` to ``clk_trunk_4``, ``clk_delay_*``, ``axi_clk_tap``), and
the top's signoff run reports the same 822 nets for each corner::

    fail SS: 822 of 82912 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_0, clk_trunk_1, ...

Each of these nets has the name of the buffer that drives it
(``flow/cts_top.tcl``, ``clock_buffer``), so that in the SPEF the driver
pin ``clk_trunk_0:Y`` reads as an inner node of the net ``clk_trunk_0``
and the net is left open::

    *D_NET *65188 0.00318697
    *CONN
    *I *156527:A I *D BUFx16f_ASAP7_75t_SL
    *I *156526:Y O *D BUFx16f_ASAP7_75t_SL

with ``*65188`` the net and ``*156526`` the buffer, both named
``clk_trunk_0``. The trunk's extracted wires are then most likely
missing from the top's clock arrivals, at signoff and in this run, and so
from the insertion and skew figures above; this has not been checked by
timing a renamed copy. The next clock run of the top gives the
buffers names of their own, and the rebudget waits for flat timing on
that layout. The full per-port tables are in ``build/flat/`` of the run and are not
committed.
