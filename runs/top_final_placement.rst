Top placement with the larger slice and spine
=============================================

The run started at Mon Dec 21 18:39:32 UTC 2026 on commit 89b66b661c0fe0bd25f03cb266bf9ed58a69b5ed. ``git status --short rtl`` was empty, so the RTL is the committed one.

The top grows with the slice: the same arrangement (south slices R0 and MY, north slices MX and
R180, every pin edge on the spine, 12 um channels, the west column with the egress SRAMs, the east
column and the north strip) around the 218.16 x 117.18 um slice gives 568.35 x 299.70 um (1.90:1).
In the previous placement the 40 um spine held 6,740 um2 of the top's 11,323 um2 of placed cells
(43% of its area, at the placer's density limit), and global routing of that placement overflowed
4,203 times, 4,198 of them on the horizontal layers in the west half of the spine, where the reply
table of the statistic unit meets the wide streams. The spine is now 54 um (a whole number of rows),
which gives 35% more horizontal tracks.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - previous run (spine 40 um)
     - trial (spine 54 um, RTL of 18:07)
     - this run (spine 54 um)
   * - outline
     - 516.51 x 267.30 um
     - 568.35 x 299.70 um
     - 568.35 x 299.70 um
   * - top's own placed cells, in the spine
     - 11,323 um2, 6,740 um2 (43%)
     - 11,199 um2, 7,436 um2 (31%)
     - 11,198 um2, 7,402 um2 (31%)
   * - RUDY, horizontal demand over tracks in the spine (mean, 90th percentile)
     - 0.74, 1.28
     - 0.55, 1.00
     - 0.54, 0.94
   * - global-route overflow (M2 to M7, 30% derating)
     - 4,203
     - 8
     - 9
   * - worst setup slack at SS
     - -86.18 ps
     - -89.96 ps
     - -16.24 ps
   * - TNS at SS
     - -826.80 ps
     - -843.52 ps
     - -85.30 ps
   * - worst hold slack at FF (no hold repair yet)
     - -0.23 ps
     - -0.30 ps
     - -0.28 ps

The RUDY figures come from the placed DEF (each net's bounding box against the M2 to M7 tracks,
M6 and M7 only over the slices), and the overflow from a trial ``global_route -allow_congestion``
on the placed database, with ideal clocks and no clock tree; neither is part of the flow.

The eight failing endpoints are all ``u_ingress/layer[*]``. The worst path starts at
``ingress_enable`` in the spine (x = 339 um), runs through the OR trees of the ingress in the west
column (x = 47 um) and ends at the layer counter, which sits in the north strip beside the register
slave (x = 275 um, y = 294 um). About 300 ps of it are buffered wire (138 ps and 166 ps in two
BUFx12f stages). The floorplan cannot shorten that route, so it is left to the RTL, for example a
register stage between the ingress reduction and the counter. The legalizer also moved cells by up to
58 um after global placement and 46 um after the last repair, which has not been examined yet.
The slice views in this run come from the placed slice, so the top's figures are estimates.

.. list-table:: Figures at placement (ideal clocks)
   :header-rows: 1

   * - stage reached
     - detailed placement with setup repair (4_place)
   * - outline
     - 568.35 x 299.70 um
   * - cells after synthesis
     - 56017
   * - synthesized area
     - 8963 um2
   * - cells at placement
     - 62033
   * - placed area (cells, taps, macros)
     - 119072 um2
   * - utilization of the core
     - 70.3% of 169398 um2
   * - worst setup slack at SS
     - -16.24 ps
   * - TNS at SS
     - -85.30 ps
   * - worst hold slack at FF
     - -0.28 ps
   * - hold TNS (report_tns -min)
     - -0.73 ps
   * - Vt mix at placement
     - LVT 35168 56.7%, RVT 26594 42.9%, SLVT 271 0.4%

Tool lines::

   [INFO IFP-0102] Core area:                       169398.167 um^2
   [INFO TAP-0004] Inserted 4634 endcaps.
   [INFO TAP-0005] Inserted 3535 tapcells.
   scan flops: 16155
   [INFO GPL-1014] Final placement area: 12999.53 (+6.80%)
   [INFO RSZ-0094] Found 716 endpoints with setup violations.
       final |       5 |     354 |        8 |      0 |     4 |    +0.0% |    0.097 |   -15100.0 |        0.0 |      0 | u_stat/u_group_sum/distance\[43\]$_DFF_P_/D
   max displacement           58.1 u
   max displacement           46.3 u

Worst setup endpoints at SS::

   u_ingress/layer[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  941.42  957.66  -16.24 (VIOLATED)
   u_ingress/layer[5]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  941.43  955.46  -14.02 (VIOLATED)
   u_ingress/layer[15]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  947.30  960.80  -13.50 (VIOLATED)
   u_ingress/layer[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  941.49  954.68  -13.19 (VIOLATED)
   u_ingress/layer[13]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  940.76  950.79  -10.03 (VIOLATED)
   u_ingress/layer[12]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  940.74  950.68   -9.94 (VIOLATED)
   u_ingress/layer[14]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  947.02  952.18   -5.16 (VIOLATED)
   u_ingress/layer[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  941.46  944.67   -3.22 (VIOLATED)

Worst setup paths at SS:

- -16.24 ps from ``ingress_enable$_SDFF_PN0_`` to ``u_ingress/layer[4]$_SDFFE_PN0P_``
- -14.02 ps from ``ingress_enable$_SDFF_PN0_`` to ``u_ingress/layer[5]$_SDFFE_PN0P_``
- -13.50 ps from ``ingress_enable$_SDFF_PN0_`` to ``u_ingress/layer[15]$_SDFFE_PN0P_``

Worst hold paths at FF, before any hold repair:

- -0.28 ps from ``st_in_data[50] (input port clocked by clk)`` to ``u_stat/reply_rank[2]$_DFF_P_``
- -0.23 ps from ``st_in_data[25] (input port clocked by clk)`` to ``u_stat/reply_value[25]$_DFF_P_``
- -0.11 ps from ``lnk_in_data[29] (input port clocked by clk)`` to ``u_ingress/u_link_skid.out_data[29]$_DFF_P_``

Floorplan check::

   note: utilization 70.3% (119072 of 169398 um2)
   note: channel 12.0 um
   note: channel 12.0 um
   note: spine 54.0 um
   note: 16155 scan flops, chains not stitched yet
   check_floorplan leoben_arn: PASS

The placed layout is drawn in ``leoben_arn_place.png`` beside this record.

