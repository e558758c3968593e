Top ECO stage and GDS
=====================

The routed top of ``top_routing.rst`` (seventh clock run, no router marker)
went through the ECO stage of commit ``454c1bb``, the final stage and GDS,
now timed with the routed slice's views (``runs/slice_eco.rst``) in place
of its clock-stage models. The ECO stage, extraction included, took 19
minutes on 12 threads, and its route needed no second round::

    routed: setup -44.52 ps, hold -37.23 ps, 250 electrical violations
    [INFO RSZ-0039] Resized 76 instances.
    [INFO RSZ-0038] Inserted 15 buffers in 111 nets.
        final |       0 |     128 |        0 |      2 |    12 |    +0.0% |   -0.882 |   -30542.4 |       -0.9 |      1 | u_ingress/u_part_skid.out_da...
    [INFO RSZ-0032] Inserted 1522 hold buffers.
    nets to route again: 3476
    [INFO DRT-0199]   Number of violations = 0.

Hold at the fast corner was 37.2 ps short with the routed slice's views,
against 16.4 ps with the clock-stage models, much as expected of a top
balanced to the clock-stage latency of its blocks. The final stage, with
the flow's own extraction, reads:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - final stage
   * - setup WNS, slow, ``clk``
     - -44.52 ps
     - -108.50 ps
   * - setup WNS, slow, ``axi_clk``
     - not read
     - +10.75 ps
   * - setup TNS, slow
     - not read
     - -369 ps
   * - hold, fast
     - -37.23 ps
     - +3.48 ps
   * - router markers
     - 0
     - 0
   * - cells, SLVT share
     - not read
     - 80,816, 5.6%

The two worst paths run from the gamma bank register ``u_ingress/bank`` to
the enables of the residual skid's clock gates (-108.5 and -103.5 ps),
where an OR2x6 behind a BUFx16f net of 43 fF adds 205 ps::

     3   43.36   20.34   72.35 1080.38 v u_ingress/place15387/Y (BUFx16f_ASAP7_75t_SL)
     3    2.98   36.28  205.15 1285.53 v u_ingress/_5917_/Y (OR2x6_ASAP7_75t_SL)

The next worst, -17.3 ps, run from the reply table's head words to the
group sum. The ECO's repair read -0.9 ps, because the nets that it made
had no parasitics in that session (``EST-0027``), and 1,522 hold buffers
went in on that basis. Parasitics for those nets from the incremental
global route, and a second ECO round on the final database, are the next
steps; neither has been run.

Signoff
-------

``signoff run signoff/leoben_arn.toml -j 8 --record`` on this layout, with
the slice as a hardened block (its views and GDS from
``runs/slice_eco.rst``), ended in 43 minutes::

    SIGNOFF FAIL leoben_arn (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, lvs, parasitics, slack, clocks, electrical, levels; open: size

Seven checks could not run, each for the same reason::

    ERROR equiv        0 of 1 items passed, 24 s
            error run: yosys exited with 1: .../layout/final.v:86591: ERROR: Cannot add cell `\axi_clk_tap' because a signal with the same name was already created at .../layout/final.v:63707.7-63707.18!

and the others failed as follows::

    FAIL  parasitics   0 of 3 items passed, 365 s
            fail SS: 822 of 82912 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_0, clk_trunk_1, clk_trunk_2, clk_trunk_3, clk_trunk_4 and 817 more
    FAIL  electrical   7 of 13 items passed, 365 s
            fail slew/func/SS: 106 pins over; worst u_ingress/_5917_/A 0.3894 ns (at most 0.32), _3105_/Y 0.3703 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 368 s
            fail setup/func/SS: -0.1085 ns (at least 0), u_ingress/bank$_SDFFE_PN0P_/QN to u_ingress/u_res_skid.u_head_gate.u_cell/ENA; 52 of 34596 endpoints miss, by 0.4141 ns in all
    FAIL  lvs          6 of 7 items passed, 676 s
            fail shorts: 14 shorts: VDD to net18571 to net18631 to slice_in_res[109], VSS to slice_in_part[151] to slice_in_part[215] to slice_in_part[23], ...
    FAIL  clocks       13 of 16 items passed, 1358 s
            fail port_skew/func/SS/clk: 0.052461 ns (at most 0.05), u_core_reset.stage[0]$_DFF_P_/CLK at 0.4655, mean 0.5179; 2 of 1718 port registers over
            fail slew/func/TT: 128.76 ps (at most 60), u_ingress/u_part_skid.out_data[34]$_DFF_P_/CLK; 12 of 16257 pins over

    FAIL  drc          3 of 6 items passed, 2552 s
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (122.40, 115.28) in leoben_arn, (122.50, 115.28) in leoben_arn; stock blocks have none
            fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (122.74, 171.96) in leoben_arn, ...
            fail rule/V1.S.3: 44 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (53.28, 135.25) in leoben_arn, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail arn_slice: build/signoff/arn_slice/report.json says FAIL

The naming fault of ``runs/flat_timing.rst`` is behind the seven checks
that could not run (RTL, structure, crossings, equivalence, power, IR drop
and the gate-level simulation of the final netlist), since Yosys refuses
a cell and a net of one name, and behind the parasitics miss, so every
clock figure of this run lacks the trunk's wires. The M4 markers lie in
the crowded boxes of ``u_slice0`` and ``u_slice2`` (the deck ran on 341 of
1,705 windows), and the LVS
shorts are the slice's, seen through its pins. The 44 V1.S.3 markers are
the top's own, spread over the spine, and have not been read. Hold passes
at every corner, and routing, grid, placement, the bench on the final
netlist, coverage, corners, constraints, exceptions, the SDC, mutants (29
of 30, 19 of 20, with two survivors that need better tests) and the goals
pass. The next clock run of the top names its buffers apart from their
nets; it has not been run.
