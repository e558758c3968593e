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
