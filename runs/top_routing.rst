Top global routing
==================

The top was routed globally on the tree of the sixth clock run
(``runs/top_clock.rst``), with the slice as its clock-stage abstract, by
``flow/global_route.tcl`` on four threads.

The first route needed many rounds of congestion iterations before it
ended without overflow, 39 minutes in all::

    M2             1541885        443606           28.77%             0 /  0 /  0
    M3             2049282        412318           20.12%             0 /  0 /  0
    M4             1745441        527370           30.21%             0 /  0 /  0
    M5             1781084        156007            8.76%             0 /  0 /  0
    M6             1963712        257176           13.10%             0 /  0 /  0
    M7             3101303         32718            1.05%             0 /  0 /  0
    Total         12182707       1829195           15.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1211045 um
    [INFO GRT-0303] Global routing runtime = 00:39:28

Usage is low on every layer, so the overflow that the iterations removed
was local; its places were not recorded, because the congestion report is
written only when overflow remains. With the routed wire lengths, timing
before repair read:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement estimate)
     - after the first global route
   * - setup WNS, slow
     - -89.7 ps
     - -327.9 ps
   * - setup TNS, slow
     - -3,833 ps
     - -99,796 ps
   * - hold, fast
     - -54.4 ps
     - -233.5 ps

The stage's setup repair then ran for over two hours on four threads
without finishing, so the second global route, the detailed route, the ECO
stage and GDS of the top were not reached. The same first route on the
fifth clock run read -144.3 ps before repair, so the sixth tree's
placement-level gains did not hold once the wires were routed; the paths
behind the -327.9 ps were not read before the run had to stop.
