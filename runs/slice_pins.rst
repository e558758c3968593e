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
     - +6.51 ps / +5.10 ps
   * - SLVT cells
     - 2.2% of 54,628
     - 3.8% of 55,739
   * - utilization
     - 53.39%
     - 54%

The router's passes on the new pins::

    violations 14142 2344 1370 68 24 24 16 16 16 16 2 2 1 1 1 1 1 1 1 1 0

The first Vt stage on this layout left 4 pins of one net in lane 0's
rescale tree at up to 321.7 ps against the 320 ps slew limit, and the
first signoff run failed electrical on them (321.2 ps). The stage now
moves the driver of such a net one Vt faster, which cleared all four
(commit ``c3fc853``); the figures below are from that layout.

The ECO stage repaired 22 slew violations (17 buffers), 11 setup
endpoints by five Vt swaps and 39 hold endpoints by 54 buffers, and gave
the clock gate of the input stage (``u_input.u_input_gate``), 60 um or
more from its leaf buffer, a buffer of its own. It routed 910 nets again
with no marker left. The Vt stage then read +2.29 ps and +1.26 ps on the
ECO's extracted wires and swapped 6 cells faster and 22 slower::

    routed: setup 2.29 ps, hold 1.26 ps, 4 pins over the slew limit
    slew round 1: 1 drivers, 1 faster, 0 pins over
    swapped: setup 6.51 ps, hold 1.26 ps, 0 pins over the slew limit
    hold round 1, 22 gates slower: setup 6.51 ps, hold 5.10 ps, 0 pins over the slew limit

The abstract of the routed slice equals the one written after its clock
stage, which the top was placed with.

Signoff
-------

``signoff run signoff/arn_slice.toml -j 4 --record`` on this layout, in a
checkout of the same commit outside the project folder, where the lock
is not found; ``signoff run --only lock`` in the project folder passes::

    PASS  lvs          7 of 7 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 293 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  ir           2 of 2 items passed, 540 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 1028 s
    SIGNOFF PASS arn_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +6.51 ps and hold +27.3 ps at the slow corner (hold +5.28 ps over
all corners), static drop 0.238% on VDD and 0.340% on VSS against 0.4%,
clock slew 46.4 ps at most, port registers within 28.6 ps of their mean
arrival. The five pending rows of the slice (slack, electrical, routing,
DRC, LVS) are removed.
