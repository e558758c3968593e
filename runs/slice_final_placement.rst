Slice placement on the resized outline
======================================

The run started at Mon Dec 21 18:39:32 UTC 2026 on commit 89b66b661c0fe0bd25f03cb266bf9ed58a69b5ed. ``git status --short rtl`` was empty, so the RTL is the committed one.

The slice had placed at 61.3% of a 192.24 x 108 um outline, against the specification's 54% for the
routed slice, because it is larger than the plan assumed. The outline is now sized from that
placement: 6,636 um2 of cells and taps grow by 16% to routing (clock tree, hold buffers at the SRAM
pins, routing repair), and with 5,899 um2 of macros that gives 13,597 um2, or 25,180 um2 of core at
54%. Rounded to 430 rows and to a width on both the site and the M5 pitch, the outline is
218.16 x 117.18 um (1.86:1), with the same macro arrangement and the pin edge on the north side.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - previous run (192.24 x 108 um)
     - this run (218.16 x 117.18 um)
   * - placed area
     - 12,535 um2
     - 12,569 um2
   * - utilization at placement
     - 61.3%
     - 49.9%
   * - expected once routed (+16% cells)
     - 66.5%
     - 54.1%
   * - worst setup slack at SS
     - +3.62 ps
     - +4.66 ps
   * - worst hold slack at FF (no hold repair yet)
     - -10.06 ps
     - -10.01 ps

The floorplan check now fails above 54% at placement and prints the expected routed figure. The
routed figure of 54.1% rests on the 16% growth estimate; the 54% target itself can only be checked
on the routed slice, which has not been built. Hold is not repaired at this stage, and the scan
chains are not stitched yet.

``make ci-place`` passed in this run: the database check printed ``checks passed: sdc, check_setup,
5 macros, supplies`` and the floorplan check passed (below).

.. list-table:: Figures at placement (ideal clocks)
   :header-rows: 1

   * - stage reached
     - detailed placement with setup repair (4_place)
   * - outline
     - 218.16 x 117.18 um
   * - cells after synthesis
     - 46505
   * - synthesized area
     - 6004 um2
   * - cells at placement
     - 51674
   * - placed area (cells, taps, macros)
     - 12569 um2
   * - utilization of the core
     - 49.9% of 25203 um2
   * - worst setup slack at SS
     - +4.66 ps
   * - TNS at SS
     - 0.00 ps
   * - worst hold slack at FF
     - -10.01 ps
   * - hold TNS (report_tns -min)
     - -1521.60 ps
   * - Vt mix at placement
     - LVT 26864 52.0%, RVT 24786 48.0%, SLVT 24 0.0%

Tool lines::

   [INFO IFP-0102] Core area:                        25202.988 um^2
   [INFO TAP-0004] Inserted 2400 endcaps.
   [INFO TAP-0005] Inserted 1092 tapcells.
   scan flops: 3626
   [INFO GPL-1014] Final placement area: 8548.12 (+2.97%)
   [INFO RSZ-0094] Found 177 endpoints with setup violations.
       final |       0 |      27 |        0 |      0 |     0 |    +0.0% |    0.395 |    -2200.0 |        0.0 |      0 | g_lane\[1\].u_acc.u_add/aligned_1\[10\]$_SDFF_PP0_/D
   max displacement           13.1 u
   max displacement            0.1 u

Worst setup endpoints at SS::

   g_lane[0].u_lane.u_add3/aligned_1[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1197.11 1192.45    4.66 (MET)
   g_lane[1].u_acc.u_add/aligned_1[10]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1195.94 1191.00    4.94 (MET)
   g_lane[0].u_acc.u_add/aligned_1[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1183.61 1178.43    5.18 (MET)
   g_lane[0].u_acc.u_add/aligned_1[10]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1190.34 1184.82    5.53 (MET)
   g_lane[0].u_lane.u_add3/aligned_1[57]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1191.67 1185.20    6.47 (MET)
   g_lane[1].u_acc.u_add/aligned_1[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1196.69 1189.97    6.72 (MET)
   g_lane[0].u_lane.u_add3/aligned_1[58]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1197.33 1190.44    6.89 (MET)
   g_lane[1].u_acc.u_add/aligned_1[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1185.99 1178.29    7.69 (MET)

Worst setup paths at SS:

- +4.66 ps from ``u_input.quarter_valid$_SDFF_PN0_`` to ``g_lane[0].u_lane.u_add3/aligned_1[42]$_SDFF_PP0_``
- +4.94 ps from ``u_ctrl.square_stage_index[2]$_DFF_P_`` to ``g_lane[1].u_acc.u_add/aligned_1[10]$_SDFF_PP0_``
- +5.18 ps from ``u_ctrl.square_stage_index[2]$_DFF_P_`` to ``g_lane[0].u_acc.u_add/aligned_1[8]$_SDFF_PP0_``

Worst hold paths at FF, before any hold repair:

- -10.01 ps from ``in_res[49] (input port clocked by clk)`` to ``u_input.res[49]$_DFF_P_``
- -9.91 ps from ``in_res[10] (input port clocked by clk)`` to ``u_input.res[10]$_DFF_P_``
- -9.75 ps from ``in_res[43] (input port clocked by clk)`` to ``u_input.res[43]$_DFF_P_``

Floorplan check::

   note: utilization 49.9% (12569 of 25203 um2)
   note: utilization about 54.1% once routed, with 16% more cells
   note: 3626 scan flops, chains not stitched yet
   check_floorplan arn_slice: PASS

The placed layout is drawn in ``arn_slice_place.png`` beside this record.

