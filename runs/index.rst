Runs
====

Every run below was made with the project's own flow (``mk/flow.mk``) at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps setup and 8 ps hold
uncertainty and scan flops swapped in. Runs up to placement have ideal
clocks, so their hold figures are not meaningful; later runs have the built
tree, and their hold figures are at the fast corner. The RTL changed between
most runs; each row names its state.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - slice 1
     - arn_slice
     - first complete slice
     - placement, no setup repair
     - -283.9
     - -64,001
     - ideal clock
     - not routed
     - not routed
     - 5,891 (synthesis)
     - 61%
   * - slice 3
     - arn_slice
     - arithmetic of the first units
     - placement with setup repair
     - -106.0
     - -835
     - ideal clock
     - not routed
     - not routed
     - 5,859 (synthesis)
     - 62%
   * - slice 5
     - arn_slice
     - slice operand selects reworked
     - placement with setup repair
     - +3.6
     - 0
     - ideal clock
     - not routed
     - not routed
     - 5,911 (synthesis)
     - 61.3%
   * - top 2
     - leoben_arn
     - first complete top
     - placement with setup repair
     - -58.9
     - not kept
     - ideal clock
     - not routed
     - not routed
     - not kept
     - not kept
   * - top 3
     - leoben_arn
     - statistic unit with own-word slot hold
     - placement with setup repair
     - -86.2
     - -827
     - ideal clock
     - not routed
     - not routed
     - 9,003 (synthesis, top's own)
     - 72.9%

   * - slice final
     - arn_slice
     - commit 89b66b6, outline 218.16 x 117.18 um
     - placement with setup repair
     - +4.66
     - 0
     - ideal clock
     - not routed
     - not routed
     - 6,004 (synthesis)
     - 49.9%
   * - top final
     - leoben_arn
     - commit 89b66b6, 568.35 x 299.70 um, 54 um spine
     - placement with setup repair
     - -16.24
     - -85.3
     - ideal clock
     - 9 in a trial global route
     - not routed
     - 8,963 (synthesis, top's own)
     - 70.3%

   * - slice route 1
     - arn_slice
     - commit 89b66b6, pairs at a quarter and three quarters
     - global route, stopped
     - -0.22 after the tree
     - not run
     - not run
     - 52,163 after 2 iterations
     - not routed
     - 12,864 (cells and macros)
     - 51%
   * - slice route 2
     - arn_slice
     - commit d2df455, SRAMs at the ends, row-free channels, M2 0.45
     - global route
     - -0.25 after the tree
     - not run
     - not run
     - 54 after 100 iterations
     - not routed
     - 12,940 (cells and macros)
     - 54%
   * - slice route 3
     - arn_slice
     - outer SRAMs turned upside down
     - global route with repair
     - -0.25
     - -0.2
     - -210 at the SRAM inputs before repair
     - 0
     - not routed
     - not kept
     - not kept
   * - slice route 4
     - arn_slice
     - commit f6834de, outline 208.66 x 117.18 um, M2 0.35
     - global route with repair
     - -0.51
     - -0.5
     - +15.0
     - 0
     - not routed
     - 12,856 (cells and macros, after the tree)
     - 53%
   * - slice route 5
     - arn_slice
     - commit c627ac5, the repaired design routed afresh
     - global route after repair, stopped at overflow
     - -0.51
     - -0.5
     - not kept
     - 30 after 100 iterations
     - not routed
     - not kept
     - not kept
   * - slice route 6
     - arn_slice
     - second route with M2 0.25 and 0.10 above M3
     - global route after repair
     - -30.40
     - -1,117
     - -6.05
     - 0
     - not routed
     - 12,952 (cells and macros)
     - 54%
   * - top place 4
     - leoben_arn
     - commit 3fcafc5, 549.34 x 299.70 um
     - placement with setup repair
     - -15.65
     - -27.8
     - ideal clock
     - not routed
     - not routed
     - not kept
     - not kept
   * - top clock 1
     - leoben_arn
     - commit 3fcafc5, trunk and H by script
     - clock tree with repair
     - -250 during repair
     - see record
     - -147.5 after repair
     - not routed
     - not routed
     - not kept
     - not kept
   * - slice route 7
     - arn_slice
     - commit cda8b2b, memories on free leaves of the tree
     - global route after repair
     - -48.22
     - -650.3
     - -4.35
     - 0
     - not routed
     - 12,944 (cells and macros)
     - 54%
   * - slice route 8
     - arn_slice
     - the same database
     - detailed route, stopped after pass 53
     - not timed
     - not timed
     - not timed
     - 0
     - 1 marker from pass 20
     - not kept
     - not kept
   * - top place 5
     - leoben_arn
     - commit dc10129, output skids fixed beside their pins
     - placement with setup repair
     - -4.25
     - -6.3
     - ideal clock
     - not routed
     - not routed
     - 114,734 (cells and slices)
     - 70%
   * - top clock 2
     - leoben_arn
     - commit 57e6a8d, stock tree from the ports
     - clock tree, stopped in round 1
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
     - not kept
   * - top clock 3
     - leoben_arn
     - padding to the later of both targets
     - clock tree, repair stopped
     - -261.7 before repair
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
   * - top clock 4
     - leoben_arn
     - commit 5ab852e, load-enable skids
     - clock tree with repair
     - -347.7 before repair
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
   * - top clock 5
     - leoben_arn
     - commit dc10129, gates restored
     - clock tree with repair
     - -97.5
     - not kept
     - -60.6
     - not routed
     - not routed
     - not kept
     - not kept
   * - slice route 9
     - arn_slice
     - commit 8e5ca21, route bounded at 30 passes
     - detailed route
     - -36.44 (extracted)
     - not kept
     - -3.56 (extracted)
     - 0
     - 1 short (M4)
     - 12,944 (cells and macros)
     - 54%
   * - slice final
     - arn_slice
     - commit 5b11032, ECO on the routed slice
     - GDS and views, signoff run
     - +1.43
     - 0
     - +7.45
     - 0
     - 0 (router); 27 V1.S.3 in signoff
     - 12,948 (cells and macros)
     - 53.73%
   * - top clock 6
     - leoben_arn
     - commit 4270c36, a buffer every 50 um in the trees
     - clock tree with repair
     - -89.7
     - -3,833
     - -54.4
     - not routed
     - not routed
     - not kept
     - not kept
   * - top route 1
     - leoben_arn
     - the fifth clock run
     - global route, stopped in repair
     - -144.3 before repair
     - -38,371 before repair
     - -153.6 before repair
     - 0
     - not routed
     - not kept
     - not kept
   * - top route 2
     - leoben_arn
     - the sixth clock run
     - global route, stopped in repair after three hours
     - -327.9 before repair
     - -99,796 before repair
     - -233.5 before repair
     - 0
     - not routed
     - not kept
     - not kept
   * - slice route 10
     - arn_slice
     - M2 rails, leaf split, scan order by clock gate
     - detailed route; the ECO stage stops in the router
     - -69.85 routed, before ECO
     - not kept
     - +0.73 routed, before ECO
     - 0
     - 21 router markers; signoff 5
     - not kept
     - 53%
   * - top route 3
     - leoben_arn
     - the seventh clock run, reserve lowered
     - detailed route (timed with the slice's clock-stage models)
     - -44.5 routed (-34.1 after global route, -123.6 before its repair)
     - -1,287 routed (-20,672 before repair)
     - -16.4 routed (-21.4 before repair)
     - 0
     - 0 router markers
     - 116,450 (all cells and macros)
     - 71% (the placer's figure)
   * - slice route 11
     - arn_slice
     - as slice route 10; ECO by rounds, no cell grown
     - GDS and signoff (ECO 20 passes)
     - -32.13 final stage (-69.85 routed, before ECO)
     - -574 final stage
     - -5.62 final stage
     - 0
     - 191 router markers, all below the pin edge
     - not read
     - 53%
   * - top route 4
     - leoben_arn
     - top route 3, ECO with the routed slice's views
     - GDS and signoff
     - -108.5 final stage (-44.5 routed, before ECO)
     - -369 final stage
     - +3.5 final stage (-37.2 routed, before ECO)
     - 0
     - 0 router markers
     - not read
     - not read
   * - top route 5
     - leoben_arn
     - trunk buffers named apart from their nets, with the slice of slice route 11
     - detailed route, then stopped (the slice changed)
     - -11.6 after global route's repair
     - not kept
     - +2.1 after global route's repair
     - 0
     - 0 router markers
     - not kept
     - not kept
   * - slice route 12
     - arn_slice
     - commit c3fc853, pins at an even pitch, Vt stage
     - GDS, views and signoff (SIGNOFF PASS)
     - +6.51 signoff (-14.21 routed, before ECO)
     - 0
     - +5.28 signoff
     - 0
     - 0 router markers, 0 DRC, 0 LVS
     - 7,004 (cells)
     - 54%
   * - top clock 8
     - leoben_arn
     - against slice route 12, stock tree segments
     - clock tree, stopped in hold repair
     - not kept (target 735.5 ps, over the 595 ps cap)
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
   * - top route 6
     - leoben_arn
     - commit c3fc853, tree repeaters, against slice route 12
     - see ``top_final.rst``
     - -43.4 after global route's repair
     - not kept
     - -17.0 after global route
     - 0
     - 0 router markers after the ECO stage
     - see ``top_final.rst``
     - see ``top_final.rst``
   * - top route 7
     - leoben_arn
     - commit cb85b32, port registers at the pins, against slice route 12
     - detailed route, stopped
     - -93.1 after global route's repair
     - not kept
     - not kept
     - 0
     - 3,347 router markers after nine passes
     - not kept
     - not kept
   * - top route 8
     - leoben_arn
     - commit cb85b32, spaced port registers (flow of commit 4765b01)
     - detailed route, stopped after three passes
     - -31.4 after global route's repair
     - not kept
     - +82.2 after global route
     - 0
     - 3,524 router markers after three passes
     - not kept
     - not kept
   * - slice route 13
     - arn_slice
     - commit 731f21d, ECO and Vt stages of commit e92e20a on the route of slice route 12
     - GDS, views and signoff (SIGNOFF PASS, die-area goal)
     - +6.51 signoff (-14.21 routed, before ECO)
     - 0
     - +5.27 signoff
     - 0
     - 0 router markers, 0 DRC, 0 LVS
     - 7,004 (cells)
     - 54%
   * - top route 9
     - leoben_arn
     - commit 66d950b, floorplan by data flow, against slice route 13
     - detailed route (clock target 604.0 ps, over the cap; not taken further)
     - -113.1 after global route's repair
     - -3,340
     - +8.0 after global route
     - 0
     - 0 router markers after eight passes
     - not kept
     - not kept
   * - top route 10
     - leoben_arn
     - commit 8e3b7d7, clock taps by column, from the placement of top route 9
     - GDS and signoff
     - +5.3 signoff (-25.2 routed, before ECO)
     - 0
     - +10.3 signoff
     - 0
     - 0 router markers after route and ECO; signoff DRC, LVS and routing pass
     - 12,301 (top's own cells)
     - not kept
   * - top global route 11
     - leoben_arn
     - commit 98171b9, ready registers of the input skids at their pins
     - global route
     - -81.0 after global route's repair
     - -1,504
     - +12.5 after global route
     - 0
     - not routed
     - not kept
     - not kept
   * - slice route 14
     - arn_slice
     - commit 3214521, rebudgeted constraints
     - global route (stopped)
     - -757.88 after global route's repair (-202.16 before)
     - -18,662
     - +5.83 after global route
     - 0, after 99 congestion iterations
     - not routed
     - not kept
     - not kept
   * - slice route 14A
     - arn_slice
     - constraints of commit 731f21d on the flow of commit 8673fbb, for comparison
     - global route (stopped in detailed route)
     - -12.83 after global route's repair (-215.75 before)
     - -58
     - not kept
     - 0
     - not routed
     - not kept
     - not kept
   * - slice route 15
     - arn_slice
     - commit 0933612, rescale lanes by side of the gamma store; make signoff from an empty build folder
     - GDS, views and signoff (SIGNOFF PASS, 29 checks)
     - +5.7 signoff (-35.02 after global route's repair, -26.31 routed, before ECO)
     - 0
     - +5.1 signoff
     - 0
     - 0 router markers after route and ECO (three ECO rounds); signoff DRC and LVS pass
     - 6,977.6 (cells)
     - 53.68%
   * - top route 16
     - leoben_arn
     - commit d8647ae, spine registers by slice, scan exit flops, slice abstract with its supply straps in pieces; make signoff on the clean build's folder
     - GDS and signoff (fails slack and clock slew)
     - -49.29 signoff and final stage (-120.64 after global route's repair, -44.44 routed, before ECO)
     - -73.9 (2 endpoints)
     - +10.09 final stage; signoff hold passes
     - 0
     - 0 router markers after route and ECO (two ECO rounds); signoff DRC, LVS and routing pass
     - not kept
     - 64% of the core (final stage, slices included)
   * - top global route 17
     - leoben_arn
     - flow after commit d8647ae: ingress join registers at the centre line, memory clock buffers, scan repeaters and delay cells, port hold pass with 35 ps on every input
     - global route, stopped in its repair
     - -30.4 after the clock stage (fabric data into the residual skid's head); -55.6 at global route before repair
     - not read
     - not read
     - not read
     - not routed
     - not kept
     - not read
   * - top global route 18
     - leoben_arn
     - as top global route 17, port hold pass with 30 ps and without the fabric data bits
     - global route, stopped after it
     - -72.4 after global route's repair (gamma pin to the residual skid's ready register); -13.8 after the clock stage
     - -207.4
     - -46.7 (gamma pin to the skid's gamma bit)
     - 0
     - not routed
     - not read
     - 64% of the core (slices included)
   * - top route 19
     - leoben_arn
     - commits be76bae and e202cc7, the flow of global route 18 with the residual skid's ready and held registers left to the placer and the scan cells marked after global_connect; built from the power grid stage
     - GDS and signoff (fails electrical, one slew pin)
     - +5.36 signoff (-31.49 after global route's repair, -39.09 routed, before ECO, -28.16 after the ECO stage's route, before the Vt stage)
     - 0.0
     - +4.49 signoff (+10.01 after global route)
     - 0
     - 0 router markers after route and ECO (two ECO rounds); signoff DRC, LVS and routing pass
     - 12,280.4 (cells)
     - 64% of the core (final stage, slices included)
   * - clean build 20
     - both
     - commit e202cc7, make signoff from an empty build folder, alongside top route 19's ECO stage and signoff run
     - stopped: the slice's ECO stage and the top's detailed route were killed for want of memory
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - not kept
     - not read
   * - top route 21
     - leoben_arn
     - commit ``169f618``, the top's tree balanced to the slice's insertion behind an ideal clock pin with the clock wires judged on M6, and a 10% slew margin in the top's ECO repair; built from the clock stage (the slice's ECO stage rerun, byte for byte as before)
     - GDS and signoff (SIGNOFF PASS, 29 checks; with ``--release``, 30 checks, and the slice's 29)
     - +5.22 signoff (-56.49 after global route's repair, -10.79 routed, before ECO, -11.33 after the ECO stage's route, before the Vt stage)
     - 0.0
     - +10.13 signoff (+8.21 after global route)
     - 0
     - 0 router markers after route and ECO (one ECO round); signoff DRC, LVS and routing pass
     - 12,268.8 (cells)
     - 64% of the core (final stage, slices included)
   * - clean build 22
     - both
     - commit ``0c3a0f7`` (release 1.0), make signoff from an empty build folder in a fresh clone, then make handoff and signoff run --release at both levels
     - GDS, views and signoff at both levels (SIGNOFF PASS, slice 28 checks and top 29 with the lock not compared; with ``--release``, slice 29 and top 30), own checks pass; 4 h 8 min
     - slice +5.7, top +5.22 signoff (the slice -26.31 and the top -10.79 routed, before ECO)
     - 0.0
     - slice +5.1, top +10.13 signoff
     - 0
     - 0 router markers after the ECO stages (three ECO rounds at the slice, two at the top); signoff DRC, LVS and routing pass
     - slice 6,977.6, top 12,268.8 (cells)
     - slice 53.68%, top 64% of the core
   * - clean build 23
     - both
     - commit ``412454f`` (``scan_en`` timed in ``shift``, its hold repaired in the ECO stage, the slice's model with checks on it), built from an empty build folder, then make signoff, the slice's signoff record renewed (``96def95``) and its ``scan_en`` bounds set (``59290f8``)
     - GDS and signoff at both levels (SIGNOFF PASS, slice 29 checks, top 30), flat timing passes in all four runs, own checks pass
     - slice +5.3, top +5.3 signoff (the slice -26.31 and the top -10.79 routed, before ECO, as in clean build 22)
     - 0.0
     - slice +5.4, top +7.8 signoff (``scan_en`` in ``shift``, FF)
     - 0
     - 0 router markers after the ECO stages (three ECO rounds at the slice, two at the top); signoff DRC, LVS and routing pass
     - slice 6,977.8, top 12,269 (cells)
     - slice 53.68%, top 64% of the core

The records of the runs that decided something are in this folder:
``slice_placement.rst``, ``top_placement.rst``, ``slice_final_placement.rst``,
``top_final_placement.rst``, ``slice_routing.rst``, ``slice_signoff.rst``,
``top_clock.rst``, ``top_routing.rst``, ``slice_grid.rst``, ``scan_order.rst``, ``slice_eco.rst``, ``top_eco.rst``, ``flat_timing.rst``, ``vt_stage.rst``, ``slice_pins.rst``, ``mutants.rst``, ``top_final.rst``, ``top_ports.rst``, ``top_floorplan.rst``, ``rebudget.rst``, ``top_closure.rst``, ``release.rst`` and ``scan_enable.rst``, with the pictures ``arn_slice_place.png``,
``leoben_arn_place.png`` (the top of ``top_floorplan.rst``, placed with the flow of commit ``66d950b``),
``arn_slice_final.png`` and ``leoben_arn_final.png`` (the final pictures of both levels of clean build 23, with fill), ``leoben_arn_assembled.png`` (clean build 23's top streamed with the slices merged, M2 to M5 only, made by ``make top-picture``) and ``arn_slice_m2_route.png`` (the
slice with M2 rails, routed, before its ECO stage).
