Slice pins at an even pitch
===========================

Every routing, DRC and LVS miss of the slice of commit ``454c1bb`` lay in
one box of about 20 x 7 um below the pin edge (``runs/slice_eco.rst``).
The pins above it were the cause. ``place_pins`` had been given a region
for each port group and put the 199 ingress pins two M5 tracks apart at
the west end of theirs::

    in_  199 pins  x 40.8-59.8 um  gap 0.096 um
    gw_   71 pins  x 73.3-80.0 um  gap 0.096 um
    nm_   65 pins  x 161.0-167.1 um  gap 0.096 um

so that 199 nets came down from M5 into the registers, input buffers and
hold buffers of the input stage within 19 um. ``flow/floorplan_slice.tcl``
now places every port itself (commit ``60e429b``): in data-flow order at
an even pitch on each side of the clock pin, 0.28 um in the west half
(ingress, gamma write, write-back) and 0.68 um in the east half
(statistic, rescale, normalized output), with the three operands of one
ingress bit side by side, since they meet in one adder. The outline and
the port list are unchanged.

The slice was rebuilt from its floorplan with that change and the flow
of commit ``e1e8e40`` (ECO stage comparing pin connections, Vt stage).

.. list-table::
   :header-rows: 1

   * - figure
     - pins by ``place_pins`` (``454c1bb``)
     - pins at an even pitch
   * - global route overflow
     - 0
     - 0
   * - setup / hold after the global route's repair
     - not kept
     - +0.06 ps / +15.0 ps
   * - detailed route
     - 21 markers after 30 passes
     - 0 markers after 21 passes, 39 minutes
   * - routed, extracted, before the ECO
     - -69.85 ps / +0.73 ps
     - -14.21 ps / -2.99 ps
   * - ECO stage's route
     - 191 markers after 20 passes
     - 0 markers
   * - final stage, setup / hold
     - -32.13 ps / -5.62 ps
     - +6.50 ps / +5.10 ps
   * - SLVT cells
     - 2.2% of 54,628
     - 3.8% of 55,739
   * - utilization
     - 53.39%
     - 54%

The router's passes on the new pins::

    violations 14142 2344 1370 68 24 24 16 16 16 16 2 2 1 1 1 1 1 1 1 1 0

The ECO stage repaired 22 slew violations (17 buffers), 11 setup
endpoints by five Vt swaps and 39 hold endpoints by 54 buffers, and gave
the clock gate of the input stage (``u_input.u_input_gate``), 60 um or
more from its leaf buffer, a buffer of its own. It routed 910 nets again
with no marker left. The Vt stage then read +2.29 ps and +1.26 ps on the
ECO's extracted wires and swapped 6 cells faster and 22 slower::

    routed: setup 2.29 ps, hold 1.26 ps
    swapped: setup 6.50 ps, hold 1.26 ps
    hold round 1, 22 gates slower: setup 6.50 ps, hold 5.10 ps

The abstract of the routed slice equals the one written after its clock
stage, which the top was placed with.
