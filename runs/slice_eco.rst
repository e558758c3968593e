Slice ECO stage
===============

The ECO stage (``flow/eco.tcl``) mends the last violations of the routed
slice: it reads the extracted parasitics, repairs slew, setup and hold,
legalizes the new cells with every other cell locked, unroutes the nets of
new, moved and resized cells and of the route's markers, and routes again
for at most 20 passes. On the slice with M2 rails (flow of commit
``b1140a0``, routed in 30 passes with 21 markers left) it stopped in the
router every time.

Pins without an access point
----------------------------

The router stopped in its second pass on a pin that the repair had not
touched::

    nets to route again: 482
    [INFO DRT-0199]   Number of violations = 2391.
    [ERROR DRT-1231] Pin u_input.res\[56\]$_DFF_P_/SE does not have access point

None of the flop's nets was unrouted, and the nearest changed cell stands
1.4 um away, three rows down. Repeating the route in the same session
with that flop's nets unrouted stopped again on
``u_rowbuf/g_entry[0].g_step[1].chunk[45]`` (scan input), and a third
attempt in that session no longer converged (2,423 violations after 16
passes). So the stage now lists the cell of such a pin and ends, and
``mk/flow.mk`` repeats it, up to five rounds, each starting afresh from the
routed database with the listed cells' nets unrouted as well (commit
``49384da``). The run below was started with both cells listed; a
clean build reaches that state only if its first two rounds stop on the
same pins, which has not been checked.

Cells that grow
---------------

With the stop removed, the route converged to 34 markers, but the final
stage's placement check failed on 11 overlaps::

    [WARNING DPL-0005] Overlap check failed (11).
     hold14252 (BUFx2_ASAP7_75t_R) overlaps _3299_ (AND3x2_ASAP7_75t_L)
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The repair had sized 18 cells up in place, and the stage had locked them
with the unchanged cells. Letting the grown cells move to legal sites
left the router's first pass with 9,575 violations against 2,717, and
4,674 after four passes, so that run was stopped. The setup repair of the
stage now leaves out sizing up (``-sequence
unbuffer,vt_swap,swap,buffer,clone,split``), and only cells that kept their
width stay locked.

Registers on a clock branch
---------------------------

The one register pin over the clock slew limit in the slice's last
signoff run (65.4 ps at the typical corner,
``u_rescale.g_lane[1].u_mul3/scale_carry_1[46]``) hangs on a branch net of
the tree, 34 um from its buffer, together with seven leaf buffers. One other
register sits on such a net. The stage moves each to the nearest leaf
buffer of its branch::

    u_reduce.u_sum/significand_a\[5\]$_SDFF_PP0_: clock from clknet_4_14_0_clk_regs to clknet_leaf_121_clk_regs
    u_rescale.g_lane\[1\].u_mul3/scale_carry_1\[46\]$_DFF_P_: clock from clknet_4_6_0_clk_regs to clknet_leaf_0_clk_regs

Result
------

The stage of commit ``454c1bb`` (run with the two cells above listed)
repaired the slice before routing and routed in 20 passes::

    routed: setup -69.85 ps, hold 0.73 ps, 20 electrical violations
    [INFO RSZ-0038] Inserted 30 buffers in 41 nets.
    [INFO RSZ-0051] Resized 71 instances: 1 up, 0 up match, 0 down, 70 VT
        final |       0 |      79 |            0 |    +0.0% |  10.070 |   0.000 | ...
    nets to route again: 477
    [INFO DRT-0199]   Number of violations = 191.

The final stage then passed its placement check, and reads, with the
flow's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the ECO, final stage
   * - setup WNS, slow
     - -69.85 ps
     - -32.13 ps
   * - setup TNS, slow
     - not kept
     - -574 ps
   * - hold, fast
     - +0.73 ps
     - -5.62 ps
   * - router markers
     - 21
     - 191
   * - cells, SLVT share
     - not read
     - 54,628, 2.2%

The repair's own figures (setup +0.006 ps, hold +10.07 ps) were optimistic
because the new nets had no parasitics in that session (``EST-0027``, wire
load models). All 191 markers lie in x = 30 to 50 um, y = 110 to 117 um,
the box below the pin edge where the first route left its 21 markers, and
the worst setup path runs from the gearbox select ``u_input.step`` through
that box into lane 1's three-input adder, with 46 ps on a BUFx3 that drives
2.1 fF of detoured wire::

     1    2.13   14.92   45.93  609.45 v rebuffer15285/Y (BUFx3_ASAP7_75t_SL)

The worst hold paths end at the row buffer's write data pins
(``u_rowbuf/g_bank[2].u_sram.u_macro/wd_in[58]``). The box's crowding is
a placement matter (input registers, their input buffers and hold
buffers, and two clock buffers of the input stage in about 10 x 7 um), so
the next layout of the slice starts from placement. Not yet done: a
placement density limit or padding for that box, and parasitics for the
ECO's new nets from the global route.

Signoff
-------

``signoff run signoff/arn_slice.toml -j 4 --record`` on this layout (flow
of commit ``454c1bb``) ended in 21 passed checks and these misses::

    FAIL  lvs          6 of 7 items passed, 158 s
            fail shorts: 16 shorts: VDD to in_res[45] to net14716 to net15211, VSS to in_part[23] to in_peer[41] to net14556, ...
    FAIL  routing      4 of 21 items passed, 682 s
    FAIL  electrical   7 of 13 items passed, 763 s
            fail slew/func/SS: 8 pins over; worst u_rescale.g_lane[0].u_mul3/_3569_/A 0.3534 ns (at most 0.32), ...
    FAIL  slack        33 of 36 items passed, 764 s
            fail setup/func/SS: -0.032131 ns (at least 0), u_input.step$_SDFFE_PN0P_/QN to g_lane[1].u_lane.u_add3/aligned_1[49]$_SDFF_PP0_/D; 65 of 7880 endpoints miss, by 0.5741 ns in all
            fail hold/func/FF: -0.005622 ns (at least 0), u_rowbuf/g_entry[0].g_step[0].chunk[58]$_DFF_P_/QN to u_rowbuf/g_bank[2].u_sram.u_macro/wd_in[58]; 1 of 7880 endpoints miss, by 0.005622 ns in all
    FAIL  clocks       10 of 11 items passed, 996 s
            fail pending/*: nothing fails under the pending row arn_slice:clocks: remove the row
    OPEN  drc          3 of 5 items passed, 1234 s
            fail rule/M4.AUX.3: 8 of 'M4 may not bend' at (42.19, 111.79) in arn_slice, ...
            fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (46.16, 115.31) in arn_slice, ...
    SIGNOFF FAIL arn_slice (not signed off): 21 passed; failed: routing, lvs, slack, clocks, electrical; open: drc

The clock slew check now passes on every register pin, so its pending row
is removed. The routing, LVS and DRC misses all lie in the crowded box,
and the routing check counts 164 markers there in 16 rules. The slew miss
in lane 0's rescale multiplier has not been read. Static drop, the bench
on the final netlist, gate-level simulation, equivalence, coverage and
mutants pass. The misses stand in ``signoff/pending``.
