Slice power grid: M2 rails
==========================

The slice's first signoff run (``slice_signoff.rst``) failed static IR
drop at 0.54% on VDD and 0.87% on VSS against the slice's share of 0.4%,
with every worst point on an M1 rail under one of the clock tree's
BUFx16f buffers. The M3 and M5 straps tie each rail every 2.7 um, so the
drop sits in the rails themselves and in the single V1 and V2 cuts that
join a rail to a strap, not in the strap pitch.

The grid was rebuilt on the placed and clock-built slice with the rails
doubled on M2 (M1 to M2 along the whole rail, M2 to the M3 and M5
straps), and the drop was read with OpenROAD's own analysis at a uniform
activity of 0.1 and the placement's wire estimate (own script, not
committed). This estimate read higher than signoff on the first layout, so
it serves to compare grids only:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M1 rails, M3 and M5 straps (commit ``5b11032``), placed
     - 0.62%
     - 0.85%
   * - M1 and M2 rails, M3 and M5 straps, placed
     - 0.31%
     - 0.35%
   * - M1 and M2 rails (commit ``f709701``), routed, extracted
     - 0.35%
     - 0.32%

``flow/pdn_slice.tcl`` has the M2 rails from commit ``f709701``. They take
one M2 track in every row, and the global route of the slice still ended
without overflow, with 41.4% of the remaining M2 resource used after
repair.

Signoff on the routed slice
---------------------------

The slice of commit ``b1140a0`` (M2 rails, leaf split, scan order by clock
gate) was routed in 30 passes, which left 21 markers. Its ECO stage then
stopped in the router, twice::

    routed: setup -69.85 ps, hold 0.73 ps, 20 electrical violations
    nets to route again: 482
    [ERROR DRT-1231] Pin u_input.res\[56\]$_DFF_P_/SE does not have access point

Keeping the new cells a site from their neighbours, and holding the scan
flops' masters through the repair, did not change the stop, and the cause
has not been found. So that the grid could be judged, the final stage was
run on the routed database without the ECO (outside the flow) and signoff
was run on it for IR drop, clocks and DRC only::

    OPEN  clocks       8 of 10 items passed, 600 s
            fail slew/func/TT: 65.448 ps (at most 60), u_rescale.g_lane[1].u_mul3/scale_carry_1[46]$_DFF_P_/CLK; 1 of 3626 pins over
    FAIL  ir           2 of 3 items passed, 662 s
            fail pending/*: nothing fails under the pending row arn_slice:ir: remove the row
    OPEN  drc          3 of 6 items passed, 929 s
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (42.19, 109.63) in arn_slice, (42.29, 109.63) in arn_slice
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (44.08, 110.10) in arn_slice
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (44.08, 110.10) in arn_slice

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - first layout, M1 rails
     - this layout, M2 rails, before ECO
   * - static drop, VDD
     - 0.54%
     - 0.28%
   * - static drop, VSS
     - 0.87%
     - 0.29%
   * - register pins over 60 ps clock slew, typical
     - 25 (worst 164 ps)
     - 1 (65.4 ps)
   * - DRC markers judged
     - 27 (V1.S.3)
     - 5 (M4.AUX.3, M5.S.2, V4.S.1-2-3)

The static drop now meets the slice's 0.4% on both rails, so its pending
row is removed. The five DRC markers lie within 4 um of the flop whose
scan enable stops the ECO's router (placed at 41.5, 112.6 um). All 21
markers that the detailed route left lie in one box of 9 x 5 um (x = 39 to
48 um, y = 109 to 114 um), a few um below the pin edge, among the input
registers (``u_input``) and lane 1's three-input adder, where input pin
wires (``in_res[50]``, ``in_part[34]``) come down from M4 and M5. The
place is congested, not the grid as a whole, and the next change to judge
is a lower placement density or cell padding for the input registers
there.
Slack, the bench on the netlist and the other checks were not run on this
layout, since it lacks the ECO's repairs.
