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
