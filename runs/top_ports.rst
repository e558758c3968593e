Top with its port registers at the pins
=======================================

The signoff run of the top of commit ``e60e515`` (``top_final.rst``)
failed port skew, clock slew, hold and routing on the same cause. The
placer had drawn the data registers of the wide port skids towards the
slices that they feed, so that they spread along the whole spine:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - x range (um)
   * - ``u_ingress/u_link_skid.out_data``
     - 278
     - 0.6 to 492.5
   * - ``u_ingress/u_part_skid.out_data``
     - 256
     - 62.0 to 547.3
   * - ``u_ingress/u_res_skid.out_data``, ``skid_data``
     - 257 each
     - 298.4 to 546.2
   * - ``u_wb/u_out_skid.out_data``, ``skid_data``
     - 256 each
     - 356.9 to 547.0

The tree builder then left registers of the gated partial skid about
100 um from their leaf, the ECO stage's buffers beside them came 109 ps
late (the hold miss) and 14 of them did not reach their registers (the
opens), and the port registers read up to 162.3 ps from their mean.

The next top run (flow of commit ``c142623``) changed four things:

* the data registers of these skids stand beside their own pins, fixed
  before global placement (``flow/pdn_top.tcl``);
* a clock sink 40 um or more from its leaf gets repeaters before the
  padding (``flow/cts_top.tcl``; 46 sinks, 46 repeaters);
* synthesis keeps the spine's equal per-slice registers apart
  (``FLOW_SEPARATE_REGISTERS``; 43 register cells kept);
* M2 rails in the top's own rows, against the V1.S.3 markers.

.. list-table::
   :header-rows: 1

   * - stage
     - top of commit ``e60e515``
     - flow of commit ``c142623``
   * - placement, setup (ideal clocks)
     - -44.9 ps
     - -0.5 ps
   * - clock stage, top registers before padding
     - 346.3 to 619.4 ps
     - 333.4 to 493.9 ps
   * - clock stage, register target
     - 561.8 ps
     - 478.3 ps
   * - hold buffers at the clock stage
     - 12,183
     - 10,157
   * - global route, setup after repair
     - -43.4 ps
     - -93.1 ps
   * - detailed route
     - 0 markers after 30 minutes
     - 3,347 markers after nine passes (80 minutes), stopped

The setup miss at global route runs from ``u_ingress/u_res_skid.out_valid``
through the join to the residual skid's head gate, which now stands at the
east edge with its registers, so the round trip crosses the spine twice.

The detailed route did not converge. Counted in 5 x 5 um bins on the
global route's database, without fill and decap, the cells at both edges
took 90 to 115% of the sites, with up to 250 hold buffers in one bin
(x = 0 to 10 um, y = 95 to 115 um in the west, x = 535 to 545 um in the
east). The inputs of these registers have a minimum input delay of 0 at
the mean clock arrival, and with no wire left between pin and register,
hold repair added about three buffers a bit next to registers that had
been packed a site apart. The registers now keep twice their width free on
each side in their row (once in the narrow west strip, beside the egress
memories), within 30 um of the east edge and 12 um of the west edge.

Second run
----------

The same flow with the spaced registers (commit ``4765b01``):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, setup (ideal clocks)
     - +0.3 ps
   * - clock stage
     - top registers 337.6 to 490.0 ps before padding, target 478.3 ps, 34 far sinks with a repeater each, 1,029 delay buffers, 11,657 hold buffers
   * - global route, after repair
     - setup -31.4 ps (``scan_in[2]`` to its register), -14.8 ps inside (``u_wb/space`` to the residual skid's head gate), hold +82.2 ps, no overflow
   * - detailed route
     - 3,524 markers after three passes, against 469 after three passes on the top of commit ``e60e515``

The route was stopped after its third pass. The passes' tables point at M2. Of the third pass's markers,
2,103 are end-of-line keep-outs on M2 and 1,802 on M4, against 60 and 42 in
the third pass of the route of commit ``e60e515``, whose grid had no M2 rails::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    563     37    451     16    767     14    108      2    107      1      3
    eolKeepOut           0   2103      0    634      0   1802      0    393      0    144      0     12

The M2 rails take one M2 track in each row, which the slice, at 54%
utilization, could spare, while the top's spine stands at 90 to 99% of its
sites in 5 um bins. Which of the two changes (M2 rails, port registers at
the edges) costs the markers has not been separated by a run. The next run is
to take the rails out, with the V1 spacing met by a cut pitch on the M1-to-M5
connection instead, and to be judged at the third pass of the detailed route.
