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
repair. Setup after the detailed route on this grid read -60.0 ps before
the ECO stage (-36.4 ps on the first layout). Signoff's own IR figure on a
layout with M2 rails is in the next signoff run.
