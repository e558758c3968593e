Leoben-ARN integration notes
============================

``leoben_arn`` terminates one scale-up link group, and the accelerator carries
four of them. Each is a hard block of 568.35 x 299.70 um in ASAP7 that contains four
placed instances of the slice ``arn_slice``. It faces the link layer on its
west edge, the local memory fabric on its east edge and the AXI4-Lite
interconnect on its north edge. Port behaviour, formats and registers are
given in Leoben-ARN interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - insertion inside the block
   * - ``clk``
     - 1.0 GHz
     - clock controller
     - at most 595 ps from the pin to any flop
   * - ``axi_clk``
     - 500 MHz
     - the source of ``clk`` divided by two
     - at most 714 ps from the pin to any flop

Every rising edge of ``axi_clk`` must meet a rising edge of ``clk`` at the
pins, so that the two are timed as synchronous clocks. The AXI master must run
on the same ``axi_clk``. A core reset does not stop or restart the divider.
The link layer and the local fabric are balanced to the same insertion delay
as the block, because the port budgets count from the mean clock arrival at
the port registers. The block has no asynchronous clock domain.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum width
     - scope
   * - ``rst_n``
     - ``clk``
     - 16 cycles of ``clk``
     - the whole scale-up group at once
   * - ``axi_aresetn``
     - ``axi_clk``
     - 16 cycles of ``clk``
     - this block alone

Both resets are active low and sampled on a rising edge of their own clock.

A core reset must reach every rank of the group, both sides of the link layer
and the local memory fabric together, and all of them must discard the beats,
statistic words and credits in flight before any rank leaves reset. Every
stream then restarts at beat 0 of a row, and the link layer's egress side
grants its credits again from zero. The block cannot tell an old statistic
word from a new one of the same row number, so a rank reset alone gives wrong
results or stops the group.

After the core reset software writes RANK and EPSILON and loads the gamma of
the first layer on the residual stream. The ingress readies and
``st_in_ready`` stay low until RANK has been written, and statistic words
offered earlier wait in the link layer. An AXI reset alone can be applied at
any time and leaves the datapath and the configuration running.

Link layer and fabric
---------------------

The link layer must deliver every ``st_out`` word to the seven peer ranks and
every peer word to ``st_in``, in any order. It may hold ``st_out_ready`` low
for any time. Each ``lnk_out_credit`` pulse returns one beat credit, and the
link layer never grants more than 255. The fabric may hold ``fab_wb_ready``
low, which holds the ingress once the write-back queue is full.

Port timing
-----------

Every functional port is registered next to its pin. The budgets below are the
external delay on each side of the pin, counted from the mean clock arrival at
the port registers in mode ``func``.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - input delay (ps)
     - output delay (ps)
     - clock
   * - link ingress
     - ``lnk_in_*``
     - west
     - 0 to 400
     - 0 to 400
     - ``clk``
   * - link egress
     - ``lnk_out_*``
     - west
     - 0 to 400
     - 0 to 400
     - ``clk``
   * - statistic
     - ``st_out_*``, ``st_in_*``
     - west
     - 0 to 400
     - 0 to 400
     - ``clk``
   * - local partial, residual and gamma, write-back
     - ``fab_part_*``, ``fab_res_*``, ``fab_wb_*``
     - east
     - 0 to 550
     - 0 to 550
     - ``clk``
   * - AXI4-Lite
     - ``axi_*``
     - north
     - 0 to 1,000
     - 0 to 1,000
     - ``axi_clk``
   * - clocks, reset and test
     - ``clk``, ``axi_clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - north
     - set in the SDC
     - set in the SDC
     - per mode

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 568.35 x 299.70 um
   * - routing layers
     - M1 to M7
   * - power layers
     - M8 and M9 for power only, bumps on M9
   * - west edge
     - link ingress and egress, statistic ports
   * - east edge
     - local partial, residual and write-back ports
   * - north edge
     - AXI4-Lite, clocks, resets and scan ports, with ``clk`` above the
       centre of the slice array

The four slices take the middle of the block in two rows of two, with a 54 um
spine between the rows. The block uses every layer up to M9, so no chip-level
routing can cross it.

Power
-----

The block draws about 0.31 W, or 0.49 A at 0.63 V, of which each slice takes
about 65 mW over 208.66 x 117.18 um. The static drop of 2% per rail is shared as
1.6% in the top's grid and 0.4% in the slice grid, counted from the bumps, so
the package and the chip's supply up to the bumps are outside this budget.
The chip's bump array must give each rail a bump at most 32 um from the next
over the four slices. The slice's grid has M1 and M2 rails and M3 and M5
straps, and its supply pins are the M5 straps.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` 1.0 GHz, ``axi_clk`` 500 MHz
     - 0
     - 0
   * - ``shift``
     - both at 100 MHz
     - 1
     - 1

The block has nine scan chains. Chains 0 to 7 run on ``clk`` and chain 8 on
``axi_clk``, and no chain crosses clocks. ``scan_en`` is also the test enable
of every clock gate, and ``test_mode`` holds every SRAM chip enable low. The
scan ports are not registered, so ``scan_en`` and ``test_mode`` must be held
at the level of each mode while it lasts.

Hand-off views
--------------

The Makefile builds the following views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the assembled block with its four slices, and the slice alone
   * - LEF
     - abstracts of the block and of the slice
   * - Liberty
     - timing models of the block and of the slice at the slow and the fast
       corner
   * - netlist
     - Verilog of both levels after the last ECO
   * - SPEF
     - extracted parasitics of both levels at each corner
   * - SDC
     - constraints of both levels in ``func`` and ``shift``

The frozen slice constraint set with its budget table and the flat extracted
timing reports of the assembled block are handed over with these views.
