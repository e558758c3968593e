Slice rebudget and the clean build
==================================

The slice constraints were rebudgeted once (commit ``3214521``) from the
flat timing of the top of commit ``8e3b7d7`` with the slice of commit
``731f21d`` (``top_floorplan.rst``, Flat timing). The new bounds and the
figures behind them are in the budget document (Leoben-ARN slice budget,
Rebudget):

.. list-table::
   :header-rows: 1

   * - port group
     - before
     - after
   * - data inputs, late and early
     - 300, -10 ps
     - 560, -10 ps
   * - data outputs, late and early
     - 300, -40 ps
     - 350, -70 ps
   * - scan inputs in ``func``
     - 300, -10 ps
     - 760, -10 ps
   * - scan ports in ``shift``
     - 2,100 ps late
     - 2,300 ps late

Every level was then built again from an empty build folder with
``make signoff``.

Slice global route with the new budget
--------------------------------------

With the new set the slice's timing-driven placement changed, and the
global route after repair ended far from the earlier runs (slice route 14)::

    wns max -202.16      (first route, before repair)
    wns max -757.88      (route after repair, 99 congestion iterations)

The worst paths ran inside lane 0's rescale multiplier, with nets of one
or two sinks at 40 to 49 fF and slews up to 807 ps. The guide of one of
them (``u_mul3/scale_carry[9]``, pins 17 um apart at y = 4 um) spanned
y = 0 to 98.6 um. The gamma store blocks M1 to M4, and the slice has no
horizontal layer above it, so a net across the store runs round its top.
Both rescale lanes had been placed over both sides of the store:

.. list-table:: Rescale cells by side of the gamma store after placement
   :header-rows: 1

   * - lane
     - slice route 14, west
     - slice route 14, east
     - slice route 15, west
     - slice route 15, east
   * - 0
     - 3,318
     - 4,854
     - 4,761
     - 3,260
   * - 1
     - 2,679
     - 4,640
     - 630
     - 6,631

384 nets had guides more than 40 um longer than their pins' box, 34 of them
in lane 0's multiplier and 331 in the row buffer (whose nets to the outer
memories pass the channels).

The fix (commit ``0933612``, ``flow/global_place.tcl``) moves each rescale
lane's cells that lie on the wrong side of the store to the mirror position
across it, lane 0 west and lane 1 east, and places the slice again from
there. 8,177 cells were moved, and the second placement left most of each
lane on its side. Slice route 15 then ended the first global route at
-207.16 ps and the route after repair at -35.02 ps (TNS -227.19 ps, hold
-7.54 ps, no overflow) in 1 min 14 s, against 99 congestion iterations
before.

The old set on the same netlist and flow (slice route 14A, a run of the
constraints of commit ``731f21d`` for comparison) gave -215.75 ps and then
-12.83 ps, as the signed-off slice did. It was stopped at detailed route.

Slice to signoff
----------------

Slice route 15 went on to GDS in the same ``make signoff``. Its detailed
route ended with 0 markers. Routed and extracted, before the ECO stage, it
read setup -26.31 ps and hold -12.94 ps. The ECO stage's router stopped
twice on a pin without an access point (``DRT-1231`` at
``u_acc.u_add/aligned_1[32]/SI``, then at a row-buffer flop's SI), and its
third round, with both cells' nets unrouted as well, converged to 0
markers. After the Vt stage the flow read setup +0.21 ps and hold -6.97 ps
at the outputs that the new -70 ps bound holds; signoff's own extraction
reads both as met.

``signoff run`` on this slice gives SIGNOFF PASS with 29 checks under the
rebudgeted constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - slice route 13 (old constraints)
     - slice route 15 (rebudgeted)
   * - setup, hold (ps)
     - +6.5, +5.3
     - +5.7, +5.1
   * - clock latency, skew (ps)
     - not kept
     - 460.4, 50.9
   * - port registers from their mean (ps)
     - within 30
     - 25.0
   * - clock slew (ps)
     - 37.4
     - 38.6
   * - placed cells, cell area
     - 55,739, 7,004 um2
     - 55,408, 6,977.6 um2
   * - utilization, die
     - 53.79%, 24,450.3 um2
     - 53.68%, 24,450.3 um2
   * - power (typical), IR drop
     - not kept here, 0.24% / 0.34%
     - 48.2 mW, 0.22%

Top against the new slice
-------------------------

The top was placed against the new slice's clock-stage views and routed
against its final views, from the same folder. The clock stage set the
register target at 529.6 ps (trunk 296.8 ps, slice tree 227.1 ps) with 831
delay buffers, whose chains now stand at the centre of the pins they drive.
Hold repair at the clock stage took 2,625 delay cells, against 4,932 with
the old slice constraints, since the slice now holds its outputs 70 ps past
its mean.

After the global route's repair the top read setup -78.04 ps on one path,
the top's ``scan_in[3]`` straight into ``u_slice1/scan_in[2]`` over an
unbuffered 58 fF net (818 ps of slew at the slice pin), with every other
endpoint within 6 ps. The detailed route ended with 0 markers after eight
passes. Routed, the top read setup -28.87 ps and hold -3.62 ps. The ECO
stage's router stopped twice on pins without access points and converged
in its third round, and after the Vt stage the top read setup +5.26 ps and
hold +9.95 ps in the flow. SLVT cells are 4,220 of 71,877 (5.9%).

Flat timing of the clean build
------------------------------

``make -j 4 flat-timing`` on the signoff netlists and parasitics of both
levels of this build, against the rebudgeted slice set:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - ``clk`` latest register, skew across both levels
     - 523.1 ps, 88.8 ps
     - 368.9 ps, 73.4 ps
     - 595 ps, 100 ps
   * - ``axi_clk`` latest register, skew
     - 530.5 ps, 10.2 ps
     - 346.7 ps, 11.1 ps
     - 714 ps, 100 ps
   * - setup ``clk``, ``axi_clk`` (``func``)
     - +21.2 ps on ``axi_clk``; -19.4 ps on one ``clk``-launched path
       (``rst_n`` to ``u_regs.axi_rdata[2]``, an ``axi_clk`` register)
     - +102.8 ps, +193.3 ps
     - 0
   * - hold ``clk``, ``axi_clk``
     - +28.4 ps, +18.0 ps
     - +6.0 ps, +13.4 ps
     - 0

Worst external delay of each port group over the four instances, ``func``,
slow corner (ps):

.. list-table::
   :header-rows: 1

   * - group
     - late (budget)
     - early (budget)
   * - reset
     - 371.2 ``u_slice3`` (560)
     - 92.4 ``u_slice2`` (-10)
   * - ingress
     - 564.8 ``u_slice3/in_last`` (560)
     - 70.6 (-10)
   * - gamma write
     - 596.5 ``u_slice1/gw_bank`` (560)
     - 72.4 (-10)
   * - rescale command
     - 493.8 (560)
     - 59.1 (-10)
   * - ingress ready
     - 261.3 (350)
     - 27.5 (-70)
   * - write-back
     - 259.4 (350)
     - -75.6 ``u_slice3/wb_data[2]`` (-70)
   * - statistic
     - 163.5 (350)
     - -67.7 (-70)
   * - normalized output
     - 53.3 (350)
     - -64.0 (-70)
   * - scan input
     - 742.9 ``u_slice1/scan_in[2]`` (760)
     - 46.9 (-10)
   * - scan output
     - 592.1 ``u_slice2/scan_out[3]`` (350)
     - -59.1 (-70)

The insertion cap, the skew across both levels and hold at both corners
pass; the ``axi_clk`` hold miss of the earlier layouts is gone. Four
groups miss their new bound on this top: ``gw_bank`` of the far slices and
``in_last`` of ``u_slice3`` by 36.5 and 4.8 ps, one write-back bit early by
5.6 ps, and ``u_slice2/scan_out[3]`` in ``func`` by 242 ps, whose top chain
flop stands far from the pin (551.8 ps at the fast corner as well). In
``shift`` the scan ports meet their 2,300 ps bound. The rebudget is not
repeated, so these are to be closed in the top's layout: the spine
registers of ``gw_bank`` nearer the far slices, and the top chain's next
flop after ``u_slice2/scan_out[3]`` beside the pin.
