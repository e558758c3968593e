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
fifth clock run read -144.3 ps before repair.

The same route, repeated outside the flow on that database, gave the paths
behind these figures. The worst run from ``rst_n`` to the AXI read data
registers (-327.9 ps), from the link skid to the residual skid's head gate
(-262.3 ps), from ``fab_wb_ready`` to the write-back head gate (-247.3 ps)
and from ``fab_part_data`` to its skid registers (-220.9 ps). The clock
reaches the link skid's registers at 836 ps, against 565 ps at most in the
clock stage's estimate and the cap of 595 ps::

     12   72.74   33.41  135.43  370.31 ^ clkbuf_1_0_1_clk_tap_gated/Y (BUFx16f_ASAP7_75t_SL)
      1    2.44   49.06  274.79  645.09 ^ clk_delay_753/Y (BUFx4_ASAP7_75t_SL)
     ...
                  17.69    3.84  836.33 ^ u_ingress/u_link_skid.out_data[257]$_DFF_P_/CLK

One net of the gated tap's tree, 72.7 fF on twelve loads, takes 275 ps
from its buffer to a delay buffer in the west column once its wires are
routed. The clock stage estimates clock wires with the resistance of M5,
while the global route put this net on whatever layers it found, so the
upper levels of the top's trees are far slower than the stage measured.
Routing the clock nets on the upper layers, and buffering the trees more
closely, are the changes for the next clock run; every timing figure of
the top after its clock stage rests on this estimate until then.

A detailed route of that first global route, outside the flow on six
threads, took about 65 minutes for its first pass and reached 27,344
markers at 80% of it, so a detailed route of the top is a matter of hours
at the present congestion.


Seventh clock run: congestion in the spine
------------------------------------------

The top was placed and clock-built again on the slice of commit
``b1140a0`` (M2 rails, scan order by clock gate), with the clock nets above
the leaves held to M4 and up. The first global route on that tree again
spent its time in congestion rounds. Its log showed the cause of part of
it: the tree builder had given 616 clock nets its wide routing rule, and
the global route, when it could not place them, dropped the rule from one
net at a time and began its rounds again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stat\/u_reply_table\/g_entry\[7\].g_word\[2\].u_word_gate.gclk
    [INFO GRT-0102] Start extra iteration 1/3
    [INFO GRT-0102] Start extra iteration 2/3

The route was stopped after 55 minutes, and the top's clock stage now
builds its trees without the wide rule (commit ``b6a9a93``). On that tree
the overflow that the rounds must remove was read from a global route
bounded at three rounds (outside the flow, own script, not committed)::

    M2             1521287        427429           28.10%             3 /  0 / 176
    M4             1722737        525387           30.50%             3 /  0 / 229
    M6             1952616        315403           16.15%             2 /  0 / 45
    Total         12077062       1877026           15.54%             8 /  0 / 450
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 3%

All 450 overflows are horizontal and lie in the spine. Half of them fall in
one column of 25 x 10 um bins at x = 175 to 200 um and y = 120 to 170 um
(71, 61, 57, 36 and 32), where the trunk's west branch and the two western
slices' clock buffers sit, and the nets named there are slice port wires
(``nm_data``, ``slice_in_part``), the reply table and the slice-sum adder. Usage is
low everywhere else. The spine has only M2, M4 and M6 for east-west
wires, since M8 carries power. Giving the spine's horizontal layers back
the tracks that the global route holds in reserve (M4 to M7 adjustment
0.15, the warning's 3%), and spreading the reply table out of the spine's
centre, are the changes to judge next. The flow's own global route at the old
figures was stopped after 30 minutes of rounds.

With the top's reserve set to the warning's figure (M2 0.25, M3 0.15, M4
to M7 0.03, commit ``0352d69``), the stage's global route on the same tree
ended without overflow in two minutes, and so did its route after repair::

    Total         13474160       1848893           13.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1224556 um
    [INFO GRT-0303] Global routing runtime = 00:01:59

.. list-table::
   :header-rows: 1

   * - figure
     - second global route (sixth clock run)
     - this global route (seventh clock run)
   * - congestion rounds
     - 39 minutes
     - 2 minutes
   * - setup WNS before repair, slow
     - -327.9 ps
     - -123.6 ps
   * - setup TNS before repair
     - -99,796 ps
     - -20,672 ps
   * - hold before repair, fast
     - -233.5 ps
     - -21.4 ps
   * - setup WNS after repair
     - not reached in three hours
     - -34.1 ps (TNS -778 ps)
   * - hold after repair
     - not reached
     - -13.7 ps
   * - cells added by the stage's repair
     - not reached
     - 1,552 hold buffers, 61 buffers, 577 resized

The clock nets above the leaves held to M4 and up, and the scan order by
clock gate, account for the smaller misses before repair. After repair the
worst paths are ``fab_part_data[20]`` to its skid register (-34.1 ps) and
the reply table's head words to the nine-input adder's alignment
registers (-28.6 to -21 ps). Nine slew misses of up to 75 ps remain.
Detailed route
--------------

The detailed route of this database on twelve threads (commit
``0352d69``) ended with no marker in 26 minutes::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:12:17, elapsed time = 00:26:15, memory = 8596.02 (MB), peak = 10833.45 (MB)

The routed top was extracted and timed outside the flow (own script, not
committed), with the slice's clock-stage timing models, since the routed
slice of this flow has no views yet. The parasitics of one cloned clock
gate's net were not annotated (40 warnings on its escaped name)::

    worst slack max -44.52
    worst slack min -16.40
    tns max -1287.46

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted)
     - slow
     - fast
   * - setup, ``clk``
     - -44.5 ps
     - +90.8 ps
   * - setup, ``axi_clk``
     - +41.6 ps
     - +178.5 ps
   * - hold, ``clk``
     - +13.5 ps
     - -16.4 ps
   * - hold, ``axi_clk``
     - -0.4 ps
     - +7.2 ps
   * - latest own ``clk`` register of the top
     - 594.8 ps (cap 595)
     -
   * - ``axi_clk`` registers
     - 493.2 to 567.9 ps (cap 714)
     -

With the clock nets above the leaves on M4 and up, the top's latest own register is
clocked at 594.8 ps, against 836 ps on the sixth run's global route, and
inside the cap by 0.2 ps. The ECO stage, which mends the remaining setup
and hold misses on the routed database, needs the routed slice's views,
and the final stage, GDS and signoff of the top follow it; none has been
run on this database.
