Top closure after the rebudget
==============================

The clean build of commit ``0933612`` (``rebudget.rst``) left the top with
one failing signoff check, static IR drop, and flat timing with four slice
port groups and one ``axi_clk`` path over their bounds. Each was read back
to its cause, and the fixes went into one new build of the top (commit
``d8647ae``) against the unchanged slice.

Static IR drop at the top
-------------------------

The top's ``ir`` check read 2.83% on VDD and 2.98% on VSS against 1.6%,
where run B of ``top_floorplan.rst`` had read 1.21% and 0.92%. Run B had
no slice report in its signoff folder, so its power was the top's own
57.6 mW. The clean build had one, and each slice then carried its own run's
48.2 mW (``power.macro_mw`` defaults to a hardened block's own figure)::

    Total power      : 2.50e-01 W
    Worstcase IR drop: 1.98e-02 V
    Percentage drop  : 2.83 %

The worst point of each rail was a slice, at the centre of its outline
(u_slice0 at 244.5, 59.1 um). The solver's current file shows where the
slice's current went in. All 69 mA of u_slice0 entered its M5 supply straps
in one row, at y = 59.13 um, the centre of each strap, and ran 2.7 um along
the 0.12 um strap to the nearest M6 crossing on either side::

    V5 cuts in u_slice0 by row, mA:  y 50-60: 7.4   y 60-70: 52.2   rest: 9.7
    M5 0.12 um x 2.7 um at 0.463 ohm/sq: 10.4 ohm, 1.2 mA per strap

About 18 of the 19.8 mV fell in that piece of strap and its V5 cut, inside
the slice's own pin metal. The analysis takes a block's power as a current
at the centre of each of its supply shapes, and the abstract gave each
strap as one shape over the full height of the slice. In the slice the
straps take their current from the rails in every row.

The slice abstract now gives each strap as pieces of ten rows, 5.4 um, with
the joints half a piece off the strap ends (``flow/views.tcl``). A first
cut with joints at the strap ends put them under the top's M6 VSS straps in
the two mirrored slices, and the grid generator dropped 682 crossings
(``PDN-0195``); with the joints half a piece in, the top's grid has the same
148 dropped vias as before, all at the die's north edge. The same layout
analysed with the pieces added to the abstract, the slices at 48.2 mW and
every other cell at its signoff power, read 1.18% on VDD (8.23 mV), against
2.83% with whole straps in the same script.

Registers towards the slices
----------------------------

Flat timing read 596.5 ps against 560 at ``u_slice1/gw_bank`` and 564.8 ps
at ``u_slice3/in_last``. One net fed ``gw_bank`` of u_slice1 and u_slice3,
from a buffer 112 um west of their pins. The synthesized netlist held one
flop for each single-bit register of the spine (``slice_gw_bank``,
``slice_in_last``, ``slice_sc_gbank``, the three valids and
``slice_rst_n``), though the spine writes one per slice and the synthesis
script keeps its registers with the ``keep`` attribute. A four-bit register
whose bits all take the same input was reduced to one bit; the multi-bit
ones, such as ``slice_sc_scale``, kept four copies. The spine now writes
each slice's registers in a process of its own, and a synthesis of the spine
alone keeps all 1,640 flops (1,612 plain and 28 with reset), against 1,619.
Among the ports with registers of their own the worst late figure had been
334.5 ps.

Scan exit of the slices
-----------------------

``u_slice2/scan_out[3]`` read 592.1 ps against the scan output budget of
350 ps in ``func``. The chain left the slice for the top's port
``scan_out[5]`` through 130 um of wire. The top's chain order is a tour
through its port, the slice chain and its flop groups, and the tour sees the
slice chain only at its entry pin. The stitch script now takes the chain's
own flop nearest the slice's exit pin and puts it right after the slice, and
it prints the distance.

The new build
-------------

``make signoff`` on the build folder of the clean build, flow of commit
``d8647ae``. The slice stages did not run again, apart from its stitch
stage, whose database came out byte for byte the same and so stopped the
rebuild there, and its views. The slice's signoff run gave SIGNOFF PASS
with 29 checks again. The top was built from synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - clean build (``0933612``)
     - this build (``d8647ae``)
   * - clock target, delay buffers
     - 529.6 ps, 831
     - 524.2 ps, 741
   * - setup after global route
     - -78.0 ps (``scan_in[3]`` to ``u_slice1``)
     - -120.6 ps (residual skid's gamma bit to ``u_wb/space``), no overflow
   * - detailed route
     - 0 markers
     - 0 markers
   * - ECO stage
     - three rounds (``DRT-1231``)
     - two rounds (``DRT-1231``); its repair read +0.04 ps on the route's
       parasitics
   * - final stage, setup and hold
     - +5.26 ps, +9.95 ps
     - -49.29 ps, +10.09 ps
   * - SLVT cells
     - 4,220 of 71,877
     - 4,354 of 71,812 (6.1%)
   * - static IR drop, VDD and VSS (signoff)
     - 2.83%, 2.98%
     - 1.36% (9.54 mV), 1.02% (7.16 mV)

The stitch stage printed the distance from each slice chain's exit to the
flop that now follows it: 11 to 30 um for three chains, 106 to 159 um for
the other five, whose own flops the chain split had put in the statistic
unit and the spine.

The remaining setup miss is the residual skid's known path, from the gamma
bit of its head register (east column) through the ingress join to the
skid's own ``out_valid`` register::

    u_ingress/u_res_skid.out_data[256]  QN   x 577 um
    u_ingress/_3296_ .. _3298_ (join)        x  99 um
    place17672 (BUFx16f)                     x 504 um
    u_ingress/u_res_skid.out_valid      D    x 293 um, 297.7 ps slew, 98.3 ps of wire
    slack -49.29 ps (SS)

The global placer put the join's take logic in the west column, next to the
link skid, and the skid's ``out_valid`` register in the spine, 210 um from
the gate that drives it. The ECO stage's repair had read +0.04 ps on the
route's parasitics, and the same path read -49.29 ps once its own detailed
route had run; which net changed between the two has not been read.
The output skids of the top already keep their control registers beside
their pins (``flow/pdn_top.tcl``); doing the same for the three ingress
skids would put ``out_valid`` beside the gate that drives it.

Signoff of the top
------------------

``signoff run signoff/leoben_arn.toml`` on this build fails two checks and
passes the others, DRC included (3 of 3 items, after 3,092 s)::

    FAIL  slack   setup/func/SS: -0.049291 ns, u_res_skid.out_data[256]/QN to u_res_skid.out_valid/D;
                  2 of 34912 endpoints miss, by 0.07394 ns in all
    FAIL  clocks  slew/func/TT: 60.544 ps (at most 60), u_spine.slice_in_peer[47]/CLK; 3 of 16417 pins over
    FAIL  ir      nothing fails under the pending row leoben_arn:ir: remove the row
    FAIL  record  power_mw 250.28, recorded as 57.62; setup_slack_ns -0.049291, recorded as 0.005287
    PASS  drc, electrical, parasitics, corners, macros, gatesim, power, rtl, lvs, routing, exceptions,
          constrained, sdc, mutants, structure, equiv, bench, grid, coverage, placement, size, design, crossings

Static IR drop read 1.36% on VDD (9.54 mV) and 1.02% on VSS (7.16 mV) at
0.250 W, so the pending row of the drop was removed, and the figures of
``runs/signoff.csv`` were recorded again from this run.

Flat timing
-----------

``make -j 4 flat-timing`` on the signoff netlists and parasitics of both
levels. Two of the four runs stopped on a half-written copy of a sequential
library, because every run wrote its copies into one folder of the flat
timing output; ``scripts/flat_timing.tcl`` now gives each run its own, and
the two runs were started again one after the other. The shift run at the
slow corner repeats the ``axi_clk`` hold miss and the early miss of
``u_slice3/scan_out[3]``.

.. list-table::
   :header-rows: 1

   * - figure
     - clean build
     - this build
     - bound
   * - insertion ``clk`` (slow)
     - 523.1 ps
     - 533.1 ps
     - 595 ps
   * - skew ``clk`` (slow)
     - 88.8 ps
     - 97.7 ps
     - 100 ps
   * - setup ``clk`` (func, slow)
     - passes
     - -53.7 ps, 4 endpoints (the residual skid path)
     - 0
   * - setup ``axi_clk`` (func, slow)
     - -19.4 ps
     - passes
     - 0
   * - hold ``axi_clk`` (func, slow)
     - passes
     - -13.3 ps, ``rst_n`` to ``u_regs.read_tainted``
     - 0
   * - hold ``clk`` (func, fast)
     - passes
     - -1.9 ps at 3 endpoints
     - 0
   * - hold (shift, fast)
     - passes
     - ``clk`` -4.2 ps at 11 endpoints, ``axi_clk`` -2.1 ps
     - 0
   * - ``gw_bank`` of the far slices
     - 596.5 ps
     - within budget
     - 560 ps
   * - ``in_last``
     - 564.8 ps
     - within budget
     - 560 ps
   * - ``u_slice2/scan_out[3]`` (func)
     - 592.1 ps
     - within budget
     - 350 ps
   * - ``u_slice3/wb_data[2]`` early
     - -75.6 ps
     - within budget
     - -70 ps
   * - ``u_slice1/scan_in[2]`` (func)
     - within budget
     - 769.2 ps
     - 760 ps
   * - ``u_slice3/scan_out[3]`` early
     - within budget
     - -73.3 ps
     - -70 ps

The hold miss on ``axi_clk`` is counted against the mean arrival of the
assembled design, whose register nearest the mean is a slice flop at
453.5 ps: ``rst_n``'s minimum input delay of 0 then leaves the path 13.3 ps
short of the ``axi_clk`` register's hold. ``u_slice1/scan_in[2]`` is fed by
the top's ``scan_in[3]`` port over a long unrepeated net, a weakness listed
before.

Own checks
----------

``make scan-shift`` flushes every chain (slice 4 of 4, top 9 of 9, the top
at 3,848 flops a chain and 136 on ``axi_clk``). ``make checks`` passes: Vt
mix (top 6.1% SLVT of 71,812 cells, whole design 3.0%), slice utilization
53.68%, channels 11.98 um, latencies 128, 23 and 28 cycles, and no control
output unknown after reset.

Not run: ``make handoff`` on this build.

Flow changes after commit ``d8647ae``, judged at global route
-------------------------------------------------------------

Four causes were read from the build above, and one flow change was made
for each:

- The residual skid's path: the ingress join's state registers (the three
  heads' valid bits, the link and partial ready bits, the residual skid
  bit, cooldown, slot table, row and beat counts, gamma count and bank) are
  fixed in the spine at the die's centre line (``flow/pdn_top.tcl``), so
  that each fabric edge is about 300 um from the take logic instead of
  480 um from one side.
- Clock slew: the three registers over 60 ps shared their leaf with the
  clock pin of ``u_egress/u_buffer1``, whose pin is 100 um down the
  column. Each egress memory now has a leaf buffer of its own beside its
  pin, fed from the net that feeds the nearest free leaf
  (``flow/cts_top.tcl``).
- Slice scan ports: a slice scan input more than 150 um from its driver
  gets a repeater midway, and a slice scan exit whose next flop is within
  40 um gets a delay cell before it (``u_slice1/scan_in[2]`` at 333 um,
  ``u_slice3/scan_out[3]`` at 8.8 um, and four more).
- Hold at the input ports in flat timing: the port budgets count from the
  mean clock arrival, which at the top alone is that of its 16,281
  registers (508.5 ps, slow) and in the assembled design that of 30,785
  flops (489.2 ps), since the slices' flops arrive at 463.7 to 471.1 ps.
  The paths from the input ports get a second hold repair with more margin,
  every other path excluded by a hold false path that is removed again.

The cause of the 40 ps between the top's registers and the slices' flops was
also read, and not changed. The top's tree is balanced to the slice tree's
mean insertion at the slice's clock tree stage, 227.1 ps, with the trunk to
the slice pins estimated at 295.8 ps. The routed slice, with its extracted
parasitics, reads 210.4 ps (460.4 ps against its assumed 250 ps of trunk),
and the routed trunk reaches the slice pins at about 260 ps. Balancing the
top to the routed figures would move the slices about 40 ps later and
change every path between the levels, so it was left for a later build.

.. list-table::
   :header-rows: 1

   * - figure
     - run A (port hold margin 35 ps, all inputs)
     - run B (margin 30 ps, fabric data excluded)
   * - register target, delay buffers
     - 529.5 ps, 889
     - 529.5 ps, 889
   * - hold buffers, of them in the port pass
     - 5,024, 533
     - 4,703, 212
   * - setup after the clock stage's repair
     - -30.4 ps (``fab_res_data`` into the residual skid's head)
     - -13.8 ps
   * - setup after global route's repair
     - stopped, -55.6 ps before repair
     - -72.4 ps (``fab_res_gamma`` to ``u_res_skid.in_ready``)
   * - hold after global route's repair
     - not reached
     - -46.7 ps (``fab_res_gamma`` to the skid's gamma bit)
   * - overflow
     - not reached
     - 0

Run A put two delay cells (about 120 ps each at the slow corner) on the
fabric data bits, whose 550 ps budget has no room for them; none of those
bits had missed hold in flat timing, so run B left them out of the port
pass. Run B met setup within 13.8 ps after the clock stage, and the
residual skid's ``out_valid`` was no longer among the failing endpoints at
global route. Two new misses came instead. The residual skid's ready and
held registers read the gamma pin, 300 um east, inside its 550 ps budget,
and fixed at the centre they missed by 72.4 ps; the same pin's hold to the
skid's gamma bit could then not be mended without breaking that setup. The
setup repair had also removed the repeater on ``u_slice1/scan_in[2]``,
which left that net at 704 ps of slew and -59.8 ps.

The flow of this commit leaves the residual skid's ready and held registers
to the placer and marks the scan repeaters and delay cells as not to be
touched. A build of it (run C) was started from the power grid stage and
stopped in the clock stage with ``ODB-0369``, because the script marked each
new scan cell as not to be touched before connecting it; the mark now comes
after the connections. The placement of run C was not read, and no layout
of this flow exists yet.


Build of the flow of commit ``be76bae``
---------------------------------------

The flow of commit ``be76bae`` was built from its power grid stage (top
route 19 in the run table). The power grid and placement came out as in run
C. The clock stage balanced the registers to 523.7 ps with 776 delay
buffers, and the port pass added 191 hold buffers to the 4,412 of the main
hold repair. Two slice scan inputs got a repeater and three scan exits a
delay cell.

.. list-table::
   :header-rows: 1

   * - figure
     - top route 16 (commit ``d8647ae``)
     - run B
     - top route 19
   * - setup after the clock stage's repair
     - not kept
     - -13.8 ps
     - -32.1 ps (``rst_n`` to ``u_egress/lnk_out_valid``)
   * - setup after global route's repair
     - -120.64 ps
     - -72.4 ps
     - -31.5 ps (``scan_in[6]`` to a scan input in ``u_wb``), TNS -2,266.2 ps
   * - hold after global route's repair (fast)
     - not kept
     - -46.7 ps
     - +10.0 ps
   * - overflow, utilization
     - 0, 64%
     - 0, 64%
     - 0, 64%

With the residual skid's ready and held registers left to the placer, the
gamma pin's paths no longer fail, and the worst paths at global route are a
top scan input in ``func`` (-31.5 ps), the residual skid's data into
``scan_out[2]`` (-29.8 ps) and ``u_stat/reply_row`` into the reply table's
word gates (-27.4 ps and many more near it, which make up most of the TNS).

The global route stage printed ``ODB-0383`` for the five scan cells:
``global_connect`` skips cells that are not to be touched, and the clock
stage had marked them before its own ``global_connect``, so their supply
pins were left open. A read of the database confirmed ``VDD`` and ``VSS``
unconnected on all five. The mark now comes after ``global_connect`` (commit
``e202cc7``), and the build went on from the clock stage, whose figures came
out the same.

Detailed route ended with 0 markers after its passes (27,737, 4,520 and
2,869 in the first three, 0 at the end). Routed and extracted, before the
ECO stage, setup read -39.1 ps on 236 endpoints, nearly all of them word
gates of the reply table fed from ``u_stat/reply_row``. The ECO stage's
repair read +0.18 ps after 14 Vt changes and one pin swap, and its hold
repair added 23 buffers (+10.3 ps). Its router stopped once on a pin without
an access point (``DRT-1231`` on a scan input in the reply table), and the
second round, with that net's wires destroyed, ended with 0 markers.
Extracted again after the ECO stage's route, setup read -28.2 ps and 46
pins were over the slew limit. The Vt stage made 45 of those drivers faster
and swapped 16 cells for setup, which left +5.2 ps and one pin over the
slew limit. The final stage read setup 0 ps failing, hold +7.1 ps and the
same pin, ``u_ingress/place23091/A``, at 332.0 ps against 320 ps: a
``BUFx3`` at the end of a 138 um net whose driver is already SLVT.

Signoff run and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/leoben_arn.toml`` on this layout (the slice as
before) passes setup (+5.4 ps at SS, ``u_stat/reply_row[1]`` to a reply
table head gate), hold (+4.5 ps at SS, ``rst_n`` to
``u_regs.read_tainted``), clock slew (56.3 ps at TT, 74.1 ps at SS), LVS,
routing, static IR drop (1.09% VDD, 0.97% VSS), power (249.8 mW) and every
check of function. It fails electrical on the one slew pin above, in both
modes. Slack and clocks also failed, only because their rows in
``signoff/pending`` no longer had a miss under them, and record failed
because ``runs/signoff.csv`` still held the figures of commit ``d8647ae``;
both rows are removed and the figures written again from this run.

::

    FAIL  electrical   11 of 13 items passed, 552 s
    FAIL  slack        36 of 37 items passed, 557 s
    FAIL  clocks       16 of 17 items passed, 1776 s
    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL leoben_arn (not signed off): 26 passed; failed: slack, clocks, electrical, record

Flat timing of the assembled design with the signoff netlists and
parasitics (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - top route 16
     - top route 19
   * - setup ``clk``, func, SS
     - -53.7 ps
     - +5.4 ps
   * - hold ``clk``, func, FF
     - -1.9 ps
     - +4.5 ps
   * - hold ``axi_clk``, func, SS
     - -13.3 ps
     - -12.5 ps (``rst_n`` to ``u_regs.read_tainted``)
   * - hold ``clk``, shift, FF
     - -4.2 ps
     - +3.2 ps (``axi_clk`` -0.1 ps on the same path)
   * - insertion and skew, ``clk``, SS
     - 533.1 ps, 97.7 ps
     - 530.1 ps, 96.1 ps
   * - slice inputs, late and early
     - ``u_slice1/scan_in[2]`` 769.2 ps against 760 ps
     - all within budget
   * - slice outputs, early
     - ``u_slice3/scan_out[3]`` -73.3 ps against -70 ps
     - ``u_slice0/sq_slot[0]`` and ``u_slice2/nm_data[43]`` -71.9 ps,
       ``u_slice3/nm_data[59]`` -70.0 ps, against -70 ps

The remaining flat misses both come from the 40 ps between the slices'
flops and the top's registers described above. The port budgets of the
assembled design count from the register nearest the mean clock arrival,
which is a slice flop at 447.9 ps (SS), while the ``axi_clk`` register of
``u_regs`` is clocked at 560.1 ps, so the ``rst_n`` path into it misses
hold by 12.5 ps although the top alone gives it +4.5 ps. The slices'
outputs leave early by the same offset and miss their early budget by up to
1.9 ps, while the top's hold on them passes with +28.3 ps.

Budget lines of the flat run in mode ``func`` at SS (``make flat-timing``); at FF every
budget line passes in both modes, and ``shift`` at SS misses the same three:

::

    PASS  budget u_slice0 input late         311.5 ps       <= 560  worst at u_slice0/in_peer[48], margin 248.5 ps
    PASS  budget u_slice0 input early         53.5 ps       >= -10  worst at u_slice0/sc_slot[3], margin 63.5 ps
    PASS  budget u_slice0 output late        223.5 ps       <= 350  worst at u_slice0/wb_valid, margin 126.5 ps
    FAIL  budget u_slice0 output early       -71.9 ps       >= -70  worst at u_slice0/sq_slot[0], margin -1.9 ps
    PASS  budget u_slice1 input late         301.3 ps       <= 560  worst at u_slice1/gw_data[41], margin 258.7 ps
    PASS  budget u_slice1 input early         62.4 ps       >= -10  worst at u_slice1/gw_bank, margin 72.4 ps
    PASS  budget u_slice1 output late        239.3 ps       <= 350  worst at u_slice1/in_ready, margin 110.7 ps
    PASS  budget u_slice1 output early       -60.7 ps       >= -70  worst at u_slice1/wb_data[13], margin 9.3 ps
    PASS  budget u_slice2 input late         632.4 ps       <= 760  worst at u_slice2/scan_in[2], margin 127.6 ps
    PASS  budget u_slice2 input early         50.3 ps       >= -10  worst at u_slice2/scan_in[2], margin 60.3 ps
    PASS  budget u_slice2 output late        253.3 ps       <= 350  worst at u_slice2/wb_valid, margin 96.7 ps
    FAIL  budget u_slice2 output early       -71.9 ps       >= -70  worst at u_slice2/nm_data[43], margin -1.9 ps
    PASS  budget u_slice3 input late         314.9 ps       <= 560  worst at u_slice3/gw_data[11], margin 245.1 ps
    PASS  budget u_slice3 input early         61.6 ps       >= -10  worst at u_slice3/sc_slot[2], margin 71.6 ps
    PASS  budget u_slice3 output late        195.5 ps       <= 350  worst at u_slice3/in_ready, margin 154.5 ps
    FAIL  budget u_slice3 output early       -70.0 ps       >= -70  worst at u_slice3/nm_data[59], margin -0.0 ps

``make scan-shift`` flushes 4 of 4 slice chains (907 flops at most) and 9 of
9 top chains (3,849 flops at most, 136 on ``axi_clk``). ``make checks``
passes: SLVT 5.8% (top, 72,207 cells), 2.0% (slice) and 2.9% (whole),
slice utilization 53.68%, channels 11.98 um, row interval 128 cycles,
latencies 23 and 28 cycles, and 0 of 15 control outputs unknown after
reset.

A ``make signoff`` from an empty build folder at commit ``e202cc7`` was
started alongside this build and stopped after about two hours: the
kernel killed the slice's ECO stage and the top's detailed route for
want of memory (each above 16 GB, with this build's ECO stage and signoff
run on the same 47 GB machine). Its log was read and its folder discarded,
so no clean-checkout run exists for this commit.

``make -j 2 handoff`` on this layout first stopped in the top-only GDS view:
KLayout's writer takes the format from the file name and refused the
temporary name ``leoben_arn_top.gds.new``. The temporary file now ends in
``.gds``. The first run had taken 11 minutes, most of them in the four flat
timing runs, and the second built the remaining view and the manifest of
all 31 files in 26 s. The read-back of the
assembled GDS passes (4 slices and 24 memories, no other empty cell), and
the top-only GDS, with the slices as empty ``arn_slice`` cells, is 148.7 MB.

What was not run on this layout: ``signoff run --release`` at either level.


Clock balance behind the slice's clock pin
------------------------------------------

The 40 ps between the slices' flops and the top's registers was measured on
the routed top of top route 19 before anything was changed. An OpenROAD
session read its final database with the slow libraries and the routed
slice's views, and gave the clock arrival at the four slice clock pins and
the mean and 99th percentile over the top's own ``clk`` registers, first
with the wires estimated from placement for three clock wire models and then
with the extracted parasitics of the final stage.

.. list-table::
   :header-rows: 1

   * - clock wires
     - slice clock pins (ps)
     - top registers, mean (ps)
     - top registers, 99th percentile (ps)
   * - estimated on M5 (the flow's model)
     - 293.4 to 294.9
     - 522.8
     - 535.2
   * - estimated on M6
     - 282.4 to 283.5
     - 500.6
     - 513.8
   * - estimated on M7
     - 275.2 to 276.2
     - 485.7
     - 501.3
   * - extracted
     - 273.6 to 280.3
     - 498.9
     - 514.6

The same was read in the slice, as the mean arrival at its flops less the
250 ps of trunk that its SDC assumes:

.. list-table::
   :header-rows: 1

   * - slice database
     - with the SDC's driver on ``clk``
     - ideal clock pin
   * - clock stage, clock wires on M5
     - 226.2 ps
     - 193.5 ps
   * - routed, extracted
     - 210.4 ps
     - 186.1 ps

In the assembled design the slices' flops arrived 188.7 to 188.8 ps after their
clock pins, as with an ideal pin, because the top's trunk drives each pin
with a fast edge. The top's tree had been balanced to 227.1 ps, the clock
stage's figure with the ``BUFx4`` driver of the slice's SDC, and to a trunk
estimated 15 to 21 ps late. Both errors put the slices early.

Two changes were made (commit ``169f618``). The slice's early views now
write the mean insertion behind an ideal clock pin (193.5 ps), and the top's
clock stage takes that figure in place of the clock stage's own. The top's
clock stage judges the balance with the clock wires on M6, which read the
routed trunk within 6 ps and the routed registers within 2 ps on average.
The ECO stage's ``repair_design`` at the top also gets a 10% slew margin,
since the one slew pin of top route 19 had been repaired to just under the
limit on estimated wires and routed to 332 ps. The slice's ECO stage shares
the script and was rerun with no margin; its GDS, netlist and views came out
byte for byte as before, so its signoff run stands.

Top route 21 was built from the clock stage. The first balancing round read
the slices' flops at 415.5 ps and the top's registers at 492.5 ps (99th
percentile), so the arms of the H were delayed by four steps; the target
came out at 499.8 ps (523.7 ps before) with 725 delay buffers (776 before).

.. list-table::
   :header-rows: 1

   * - figure
     - top route 19
     - top route 21
   * - register target, delay buffers
     - 523.7 ps, 776
     - 499.8 ps, 725
   * - setup after global route's repair
     - -31.5 ps
     - -56.5 ps (``u_ingress/u_link_skid.out_data[259]`` to the residual
       skid's head gate)
   * - hold after global route's repair (fast)
     - +10.0 ps
     - +8.2 ps
   * - routed setup, before the ECO stage
     - -39.1 ps
     - -10.8 ps
   * - setup after the ECO stage's route
     - -28.2 ps, 46 pins over the slew limit
     - -11.3 ps, 0 pins over the slew limit
   * - final stage, setup (SS) and hold (FF)
     - +5.2 ps, +7.1 ps, one slew pin
     - +5.2 ps, +10.1 ps, no slew pin
   * - ECO stage router rounds
     - 2 (``DRT-1231`` in the first)
     - 1

The global route stage's figure was the worst of the three builds, but the
routed figure was the best. The ECO stage's repair took 154 pins under the
margin with 75 resized cells and 31 buffers, met setup with 8 more Vt
changes and 3 pin swaps, and added 19 hold buffers; its router ended with 0
markers in one round. The Vt stage swapped 62 cells.

Flat timing of the assembled design, before the signoff run, with the
flow's own netlist and extracted parasitics of the top (one extraction for
both corners) and the slice's signoff netlist and parasitics, passed in all
four runs:

.. list-table::
   :header-rows: 1

   * - figure
     - top route 19 (signoff parasitics)
     - top route 21 (flow parasitics)
   * - setup ``clk``, func, SS
     - +5.4 ps
     - +5.2 ps
   * - hold ``clk``, func, FF
     - +4.5 ps
     - +6.0 ps
   * - hold ``axi_clk``, SS
     - -12.5 ps
     - +17.6 ps
   * - insertion and skew, ``clk``, SS
     - 530.1 ps, 96.1 ps
     - 529.4 ps, 74.5 ps
   * - slice outputs, early, worst
     - -71.9 ps against -70 ps
     - -40.8 ps (``u_slice0/wb_data[37]``)
   * - slice inputs, late, worst
     - 632.4 ps against 760 ps (``u_slice2/scan_in[2]``)
     - 619.2 ps (the same pin)

Signoff run of top route 21
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/leoben_arn.toml --record`` on this layout, with the
slice's signoff run of the clean build of commit ``0933612``, gives SIGNOFF
PASS with 29 checks in 42 minutes, DRC the longest at 2,533 s. The run wrote
its figures to ``runs/signoff.csv``; record is then not judged.

::

    PASS  electrical   13 of 13 items passed, 592 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  ir           2 of 2 items passed, 1052 s
    PASS  lvs          7 of 7 items passed, 1113 s
    PASS  routing      6 of 6 items passed, 1706 s
    PASS  clocks       16 of 16 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 2533 s
    SIGNOFF PASS leoben_arn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top route 19
     - top route 21
   * - setup, SS
     - +5.4 ps
     - +5.2 ps (``u_stat/reply_row[1]`` to a reply table word gate)
   * - hold
     - +4.5 ps (SS, ``rst_n`` to ``u_regs.read_tainted``)
     - +10.1 ps (FF, ``u_ingress/join_part[235]`` to its spine register);
       the same ``rst_n`` path reads +23.8 ps at SS
   * - slew
     - 332.0 ps against 320 ps at one pin (fails)
     - no pin over the limit; the worst, ``_3010_/Y`` at SS, at 319.7 ps
   * - static IR drop, VSS
     - 0.97%
     - 0.97%
   * - clock slew, TT
     - 56.3 ps
     - 57.0 ps
   * - ``clk`` port registers from their mean, SS
     - 30.9 ps
     - 26.3 ps
   * - static IR drop, VDD
     - 1.09%
     - 1.09%
   * - power, TT
     - 249.8 mW
     - 249.8 mW

Flat timing with the signoff netlists and parasitics (``make handoff``,
which runs ``make flat-timing``) passes in all four runs and gives the same
figures as the flow's parasitics above. The slices' flops now arrive 6.7 to
15.0 ps before the top's registers on average at SS, against about 34 ps in
top route 19:

::

    clock arrival at the flops, mode func, corner slow
    clock      level         flops   min (ps)  mean (ps)   max (ps)  skew (ps)
    clk        all           30785      454.9      493.0      529.4       74.5
    clk        top           16281      467.9      498.1      529.4       61.5
    clk        u_slice0       3626      463.2      491.4      514.1       50.9
    clk        u_slice1       3626      454.9      483.1      505.8       50.9
    clk        u_slice2       3626      462.7      490.9      513.6       50.9
    clk        u_slice3       3626      455.1      483.3      506.0       50.9
    axi_clk    all             136      496.6      503.6      507.4       10.8
    axi_clk    top             136      496.6      503.6      507.4       10.8

Budget lines of every slice instance, mode ``func``, SS, then FF. The
``shift`` runs give the same lines at each corner, except the scan inputs,
which are judged against the shift budget (``u_slice2/scan_in[2]`` at
2,119.2 ps against 2,300 ps at SS).

::

    PASS  budget u_slice0 input late         295.0 ps       <= 560  worst at u_slice0/in_peer[32], margin 265.0 ps
    PASS  budget u_slice0 input early         37.4 ps       >= -10  worst at u_slice0/sc_slot[3], margin 47.4 ps
    PASS  budget u_slice0 output late        260.4 ps       <= 350  worst at u_slice0/wb_valid, margin 89.6 ps
    PASS  budget u_slice0 output early       -40.8 ps       >= -70  worst at u_slice0/wb_data[37], margin 29.2 ps
    PASS  budget u_slice1 input late         273.8 ps       <= 560  worst at u_slice1/gw_data[47], margin 286.2 ps
    PASS  budget u_slice1 input early         37.8 ps       >= -10  worst at u_slice1/sc_scale[25], margin 47.8 ps
    PASS  budget u_slice1 output late        285.6 ps       <= 350  worst at u_slice1/in_ready, margin 64.4 ps
    PASS  budget u_slice1 output early       -39.1 ps       >= -70  worst at u_slice1/nm_data[43], margin 30.9 ps
    PASS  budget u_slice2 input late         619.2 ps       <= 760  worst at u_slice2/scan_in[2], margin 140.8 ps
    PASS  budget u_slice2 input early         37.0 ps       >= -10  worst at u_slice2/scan_in[2], margin 47.0 ps
    PASS  budget u_slice2 output late        293.8 ps       <= 350  worst at u_slice2/wb_valid, margin 56.2 ps
    PASS  budget u_slice2 output early       -37.3 ps       >= -70  worst at u_slice2/wb_data[29], margin 32.7 ps
    PASS  budget u_slice3 input late         287.3 ps       <= 560  worst at u_slice3/gw_data[11], margin 272.7 ps
    PASS  budget u_slice3 input early         40.8 ps       >= -10  worst at u_slice3/sc_slot[2], margin 50.8 ps
    PASS  budget u_slice3 output late        223.9 ps       <= 350  worst at u_slice3/in_ready, margin 126.1 ps
    PASS  budget u_slice3 output early       -36.9 ps       >= -70  worst at u_slice3/sq_sum[3], margin 33.1 ps

    PASS  budget u_slice0 input late         153.8 ps       <= 560  worst at u_slice0/in_peer[32], margin 406.2 ps
    PASS  budget u_slice0 input early          8.5 ps       >= -10  worst at u_slice0/sc_slot[3], margin 18.5 ps
    PASS  budget u_slice0 output late        157.1 ps       <= 350  worst at u_slice0/wb_valid, margin 192.9 ps
    PASS  budget u_slice0 output early       -33.3 ps       >= -70  worst at u_slice0/wb_data[37], margin 36.7 ps
    PASS  budget u_slice1 input late         141.8 ps       <= 560  worst at u_slice1/gw_data[47], margin 418.2 ps
    PASS  budget u_slice1 input early         11.8 ps       >= -10  worst at u_slice1/sc_scale[25], margin 21.8 ps
    PASS  budget u_slice1 output late        180.7 ps       <= 350  worst at u_slice1/in_ready, margin 169.3 ps
    PASS  budget u_slice1 output early       -26.2 ps       >= -70  worst at u_slice1/nm_data[43], margin 43.8 ps
    PASS  budget u_slice2 input late         576.4 ps       <= 760  worst at u_slice2/scan_in[2], margin 183.6 ps
    PASS  budget u_slice2 input early         17.1 ps       >= -10  worst at u_slice2/sc_scale[31], margin 27.1 ps
    PASS  budget u_slice2 output late        172.2 ps       <= 350  worst at u_slice2/wb_valid, margin 177.8 ps
    PASS  budget u_slice2 output early       -29.3 ps       >= -70  worst at u_slice2/wb_data[29], margin 40.7 ps
    PASS  budget u_slice3 input late         139.4 ps       <= 560  worst at u_slice3/gw_data[11], margin 420.6 ps
    PASS  budget u_slice3 input early         14.3 ps       >= -10  worst at u_slice3/sc_slot[2], margin 24.3 ps
    PASS  budget u_slice3 output late        127.7 ps       <= 350  worst at u_slice3/in_ready, margin 222.3 ps
    PASS  budget u_slice3 output early       -27.4 ps       >= -70  worst at u_slice3/sq_sum[3], margin 42.6 ps

``make scan-shift`` flushes 4 of 4 slice chains and 9 of 9 top chains.
``make checks`` passes: SLVT 5.9% (top, 72,117 cells), 2.0% (slice) and
3.0% (whole), slice utilization 53.68%, channels 11.98 um, row interval 128
cycles, latencies 23 and 28 cycles, and 0 of 15 control outputs unknown
after reset. ``make handoff`` rebuilt the views of this layout with its
manifest, and the assembly read-back passes.

``signoff run --release`` ran at both levels on these layouts, each with an
``--out`` folder of its own, alongside each other and the local CI run:
SIGNOFF PASS on the slice with 29 checks (``record`` passes, DRC 1,261 s)
and on the top with 30 (``record`` passes, DRC 3,617 s). They are not the
release run, since neither layout comes from a ``make signoff`` of the
present commit in an empty build folder.

::

    SIGNOFF PASS arn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leoben_arn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run on this layout: ``make signoff`` from an empty build
folder. The top's worst slew pin, ``_3010_/Y``, stands 0.3 ps
under the limit. It is an ``INVx1`` (RVT) after a spine register, driving
``slice_in_part[169]`` to a slice pin; why the ECO stage's 10% margin left it
there was not read.
