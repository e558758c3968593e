Slice placement runs
====================

Slice 1 placed the first complete slice on the planned 192.24 x 108 um
outline without setup repair. The worst paths sat in the first stages of the
squarer and of the rescale multiplier::

    g_lane[1].u_lane.u_square/low_top_1[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1196.82 1480.75 -283.93 (VIOLATED)
    u_rescale.g_lane[1].u_mul3/product_xg_1[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1196.74 1472.98 -276.25 (VIOLATED)

Slice 3 added setup repair after legalization and tied each scan input to its
own flop's output until the chains are stitched, so that every endpoint is
reported once. Repair took the slice to -106.0 ps, still in the squarer's
sticky reduction::

    [INFO RSZ-0051] Resized 923 instances: 43 up, 0 up match, 0 down, 880 VT
    g_lane[1].u_lane.u_square/sticky_high_1$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1197.29 1303.30 -106.00 (VIOLATED)

The squarer's sticky OR was moved into its second stage and the
multiplier's gamma product split over two stages, with the latencies kept.
Slice 5 then met setup at the slow corner::

    tns max 0.00
    wns max 0.00
    clk                                     3.62

It also showed that the outline is too small: 61.3% of the core is used at
placement, against the 54% that the routed slice must reach. The floorplan
check fails on it::

    FAIL utilization 61.3% above 54.0%

The slice has 45,689 cells and 5,911 um2 of cells after synthesis, against
the plan's 26,000 cells and about 5,300 um2. The outline is resized from this
area in the next run.
