Leoben-ARN slice budget
=======================

The slice ``arn_slice`` is hardened once and placed four times in
``leoben_arn`` (``u_slice0`` to ``u_slice3``), so it is closed against a
single constraint set that must hold in every position. The set is given in
``constraints/arn_slice.func.sdc`` and, with the 10 ns clock of scan shift, in
``constraints/arn_slice.shift.sdc``. It holds an assumed clock latency for the
top's trunk and an input and output delay for every port. It was set from
the floorplan at RTL freeze and rebudgeted once, from the third flat timing
run of the assembled design with extracted parasitics, not from the first
as the specification asks (see Rebudget).

Every functional slice port is registered inside the slice, and its other end
is registered in the spine of the top. No logic stands between the two
registers, so each port's path runs from one to the other through the port
buffers of both levels and the wire across the boundary. The slice's pin edge faces
the spine in all four positions (R0 and MY in the south, MX and R180 in the
north), and the H of the trunk gives the four slice clock pins equal
branches. The slice side of every port is therefore the same in every
instance, and the top side differs only in the length of the spine wire,
which the budget covers for the farthest pin.

Clock latency
-------------

The slice's set gives ``clk`` a source latency of 250 ps, the trunk's share
of the insertion cap (Leoben-ARN specification, Clocks and resets). The trunk
runs from the ``clk`` pin down the channel between the northern slices to the
centre of the slice array, 10 + 117.18 + 27 = 154 um, and then in an H to the
middle of each slice's pin edge, 6 + 109.08 = 115 um across and 27 um up or
down. Every slice clock pin is thus about 296 um of wire from the block's
clock pin.

The port delays count from the mean clock arrival at the slice's registers,
and that mean includes the source latency. The trunk latency therefore drops
out of every port budget. An error in the trunk estimate moves an instance's
registers and the reference of its port budgets together, and it shows only
in the insertion delay and in the skew between the levels.

Port budgets
------------

A port's path has one cycle, 1,000 ps less the setup uncertainty of 30 ps.
The top's part is set by the longest spine hop, which reaches the far slice
from the centre of the spine on M6 and M7. The port registers of both levels
stay within 30 ps of their clock's mean arrival (Leoben-ARN specification,
Clocks and resets), and the figures below for the scan flop (``SDFHx1``, LVT)
are read from the kit's Liberty at a load of about 2 fF.

Input, late (300 ps)
   The spine register may launch 30 ps after the mean. Its clock-to-output is
   about 60 ps at SS with the late derate, which leaves about 210 ps for the
   repeated spine wire to the pin. The slice keeps 670 ps for its port
   buffer, the wire to its input register and that register's setup time of
   about 34 ps. The larger share is the slice's, because its port registers
   are placed by the slice's own flow and need not stand at the pin edge.

Input, early (-10 ps)
   The spine register may launch 30 ps before the mean, and its fastest
   clock-to-output is about 29 ps at FF (27 ps with the early derate), so data
   changes no earlier than 3 ps before the mean, before any wire delay. The
   set assumes 10 ps before the mean, which leaves 7 ps for a faster driver
   or a shorter wire.

Output, late (300 ps)
   The top needs the pin's data 300 ps before the mean capture edge. That
   covers the wire back to the spine register, its setup time of about 34 ps
   at SS and a capture up to 30 ps before the mean, so about 236 ps of wire.
   The slice keeps 670 ps from its clock to the pin.

Output, early (-40 ps)
   The spine register may capture 30 ps after the mean, and its hold time is
   about 2 ps at FF, so with no wire delay the top needs the pin's old value
   until 32 ps after the mean. The set has the slice hold it until 40 ps after
   the mean, 8 ps more. The hold uncertainty of 8 ps is applied by each level
   on top of this.

The reset ``rst_n`` comes from a registered pipeline in the spine and takes
the input budget. The scan ports ``scan_in`` and ``scan_out`` take the data
budgets in ``func``, and 2,100 ps late in ``shift`` against its 10 ns clock.
``scan_en`` is held at 0 by case analysis in ``func`` and has bounds of its
own in ``shift`` (see Rebudget). ``test_mode`` is held by case analysis in both modes
and ``clk`` carries the clock, so these two have no budget.

.. list-table:: First budget, from the floorplan at RTL freeze (ps, from the mean clock arrival at the slice's registers)
   :header-rows: 1

   * - port group
     - ports
     - direction
     - max
     - min
     - derivation
   * - reset
     - ``rst_n``
     - input
     - 300
     - -10
     - spine reset pipeline to the slice's reset register
   * - ingress
     - ``in_valid``, ``in_peer``, ``in_part``, ``in_res``, ``in_slot``,
       ``in_last``
     - input
     - 300
     - -10
     - spine register to the slice's input register
   * - ingress ready
     - ``in_ready``
     - output
     - 300
     - -40
     - slice register to the spine register
   * - gamma write
     - ``gw_valid``, ``gw_bank``, ``gw_addr``, ``gw_data``
     - input
     - 300
     - -10
     - spine register to the slice's input register
   * - write-back
     - ``wb_valid``, ``wb_data``
     - output
     - 300
     - -40
     - slice register to the spine's write-back queue
   * - statistic
     - ``sq_valid``, ``sq_slot``, ``sq_sum``
     - output
     - 300
     - -40
     - slice register to the four-input slice adder's input register
   * - rescale command
     - ``sc_valid``, ``sc_slot``, ``sc_gbank``, ``sc_scale``
     - input
     - 300
     - -10
     - broadcast register at the centre of the spine to the slice's command
       register
   * - normalized output
     - ``nm_valid``, ``nm_data``
     - output
     - 300
     - -40
     - slice register to the gather register
   * - scan chains
     - ``scan_in``, ``scan_out``
     - input, output
     - 300
     - -10, -40
     - chain flop to chain flop, as the data ports
   * - clock
     - ``clk``
     - input
     - 250
     - 250
     - source latency of the trunk

Rebudget
--------

The rebudget takes the worst late and early external delay over the four
instances from flat timing with extracted parasitics at SS and FF, and sets
the bounds from them with a margin of about 15 to 20 ps for the next layout
of the top. It is made once, and the set that results is frozen for both
levels; a later miss is closed in the layout.

The specification asks for the rebudget from the first flat timing run with
extracted parasitics. It was taken from the third, so that requirement is
not met. The first two runs were passed over because their figures came
from faults of the top that were then mended in its layout, and a budget
set from them would have carried those faults into the slice's set.

.. list-table:: Flat timing runs with extracted parasitics before the rebudget (``func``, ps)
   :header-rows: 1

   * - run
     - layouts
     - slice inputs, late
     - slice outputs, early
     - ``clk`` skew, SS
     - reason not used
   * - first
     - top of the record Top ECO stage and GDS, slice of the record Slice
       ECO stage (record First flat timing)
     - 649.3 (``u_slice1/in_slot[1]``), scan inputs 756.5, SS;
       2,257 at the scan inputs in ``shift``
     - -71.6 (``u_slice3/scan_out[1]``), SS
     - 153.8
     - 1,644 nets of the top's clock trunk had no parasitics, because each
       trunk buffer had the name of its net, so the clock arrivals from
       which every budget counts were not extracted
   * - second
     - top of commit ``e60e515``, slice of commit ``c3fc853`` (record Top
       against the slice with spread pins, Flat timing)
     - 720.4 (``u_slice3/in_slot[0]``) at SS, 605.0 at FF; 2,164 at the
       scan inputs in ``shift``
     - -55.6 (``u_slice3/wb_data[33]``) at SS, -34.2 at FF
     - 240.4
     - synthesis had merged the spine's four per-slice registers of each
       port into one, and the skew across both levels was 240.4 ps against
       its cap of 100 ps

The run behind the rebudget timed the top of commit ``8e3b7d7`` (the
floorplan by data flow, with the spine registers apart) against the slice
of commit ``731f21d``, both with their signoff parasitics (record of the
top floorplan, Flat timing). That run kept the worst figure of each side over
all ports and instances, and the worst functional input, but not the figure
of each port group: its per-port tables stayed in the build folder, which is
not kept. The data groups therefore take one bound per side, set by the
worst data port of the side, and the scan ports take bounds of their own in
each mode.

.. list-table:: Budget before and after the rebudget (ps, from the mean clock arrival at the instance's flops)
   :header-rows: 1

   * - port group
     - first max, min
     - flat worst late (instance, corner)
     - flat worst early (instance, corner)
     - after rebudget max, min
   * - reset, ingress, gamma write, rescale command (inputs)
     - 300, -10
     - 538.4 (``u_slice3/in_last``, SS); 365.0 at FF
     - no miss of -10 at either corner; figure not kept
     - 560, -10
   * - ingress ready, write-back, statistic, normalized output (outputs)
     - 300, -40
     - at most 337.9 (the worst output overall, below), SS
     - -56.3 (``u_slice1/nm_data[33]``, SS); -37.0 at FF
     - 350, -70
   * - scan inputs, ``func``
     - 300, -10
     - 741.7 (``u_slice1/scan_in[2]``, SS); 707.8 at FF
     - no miss of -10; figure not kept
     - 760, -10
   * - scan outputs, ``func``
     - 300, -40
     - 337.9 (``u_slice3/scan_out[1]``, SS); 241.7 at FF
     - as the outputs
     - 350, -70
   * - scan inputs, ``shift``
     - 2,100, -10
     - 2,241 (SS)
     - no miss; figure not kept
     - 2,300, -10
   * - scan outputs, ``shift``
     - 2,100, -40
     - no miss; figure not kept
     - as the outputs
     - 2,300, -70
   * - ``scan_en``, ``shift``
     - held by case analysis
     - not timed in that run; 2,954.1 (``u_slice3/scan_en``, SS) in clean
       build 23
     - not timed in that run
     - 3,000, -10, set when first timed
   * - clock
     - 250
     - insertion 535.5 (SS), skew across both levels 91.4
     - 375.1 (FF), 72.3
     - 250, unchanged

Reading of the new bounds:

* The inputs arrive later than the first budget because the spine's
  registers are clocked after the slice's mean (the skew across both levels
  is 91.4 ps) and the far slice's pins lie about 300 um of spine from them.
  The slice keeps 410 ps from the pin to its input register, against 670 ps
  before; every slice input is registered, so that path is its port
  buffer, the wire and the register's setup time.
* The outputs must hold their value up to 70 ps after the mean, against
  40 ps, because the top's capture registers are clocked later than the
  slice's mean. At FF the slice's clock-to-output alone does not reach that,
  so the slice's hold repair adds delay at its outputs; the top's repair
  then needs less on the same paths.
* In ``func`` the scan ports carry no data: ``scan_en`` is held at 0 by case
  analysis, which reaches the slice pins through buffers only, since
  ``scan_en`` is not registered (Leoben-ARN specification, Test). The scan
  flop's SI check has an unconditional arc in the kit's Liberty as well as
  the arcs conditioned on SE, so the chains stay timed at the clock period.
  They get a budget of their own in this mode, set by the top chain flops
  that feed the slice chains from anywhere in the top, in place of a false
  path.
* In ``shift`` a slice chain can start or end at a top scan port, whose
  tester budget is 2,000 ps of the 10 ns shift clock; the flat run read
  2,241 ps there.
* ``scan_en`` was held by case analysis in every mode of that run, so it
  is not part of the rebudget. It got its first bounds when it was first
  timed in ``shift``: 3,000 ps late, the tester's 2,000 ps at the top's
  port and up to 1,000 ps for the top's buffer tree, which reaches every
  scan flop and clock gate of the block, and -10 ps early, as the other
  inputs. The flat timing of clean build 23 reads it at up to 2,954.1 ps
  at SS (``u_slice3/scan_en``).

Budget in flat timing
---------------------

In flat timing the boundary has no delay of its own, so a budget is read as
the external delay that the slice's set would need to carry at a pin to give
the timing found there. Let M be the mean clock arrival at the flops of the
instance at the corner, each flop's arrival taken midway between its early
and late arrival. Only data launched by ``clk`` on paths that end at a check
of the mode is counted.

An input pin meets its budget when:

* the latest arrival at the pin is at most M + 300 ps, and
* the earliest arrival at the pin is at least M - 10 ps.

An output pin meets its budget when, with T the clock period, R_late the
earliest required time at the pin from the top's setup checks and R_early the
latest required time from its hold checks:

* M + T - 30 ps - R_late is at most 300 ps, and
* M + 8 ps - R_early is at least -40 ps.

The two output figures are the output delays that would give the pin the
slack it has in the assembled design, with the slice's setup and hold
uncertainties of 30 ps and 8 ps. If every port meets its budget and the slice
meets its own constraints, every path across the boundary meets its flat
check, up to the three readings below.

* The timer keeps no arrival at a hierarchical pin. The arrival is read at
  the input of the first cell inside the slice and the required time at the
  output of the slice cell that drives the pin. The flow puts a buffer at
  every port, so the wire between that cell and the pin is a few micrometres
  long. It counts against the budget on the late side and for it on the
  early side.
* The slice's own analysis adds the delay of its modelled driver
  (``BUFx4``) to the input delay, so the late input check here is stricter
  than the slice's and the early input check more lenient by that driver's
  early delay. The slice's hold slack at its inputs must cover it.
* The clock, the ports held by case analysis, an output that the top does
  not read and a port that no check of the mode reaches are listed as such
  and have nothing to meet. A port that is timed on one side only fails.

Flat timing runs
----------------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in a separate ``sta``
process for each mode (``func``, ``shift``) and corner (SS, FF), since with
several corners loaded at once the derived clock latencies mix the corners.
Each run links both final netlists, reads the top's SPEF and the slice's SPEF
once for each instance by its path, reads the top's constraints of the mode
with propagated clocks, and writes a report and a summary to ``build/flat``
(``func_slow.rpt``, ``func_slow.summary`` and so on). The netlists and SPEF
files are taken from each level's signoff run (``layout/final.v`` and
``parasitics/SS.spef`` or ``FF.spef``) when it exists, and otherwise from the
flow (``6_final.v`` and ``6_final.spef``, or ``6_final_slow.spef`` and
``6_final_fast.spef`` where a corner has its own extraction). They
can be set on the make command line as ``FLAT_SLICE_NETLIST``,
``FLAT_TOP_NETLIST``, ``FLAT_SLICE_SPEF_slow``, ``FLAT_SLICE_SPEF_fast``,
``FLAT_TOP_SPEF_slow`` and ``FLAT_TOP_SPEF_fast``.

.. list-table:: Items of a run's summary
   :header-rows: 1

   * - item
     - passes when
   * - inputs
     - every netlist, SPEF, constraint and Liberty file can be read
   * - link, cells modelled
     - the netlists link with no warning, and every connected cell has a
       timing view (tap cells have none and no pins)
   * - parasitics
     - every net with a load is annotated, in full
   * - setup, hold (each clock)
     - the worst slack of the clock's path group is at least 0, as is that of
       any other group that has paths (asynchronous, gated clock)
   * - clocked flops
     - the active edge of a clock reaches every flop
   * - insertion ``clk``, ``axi_clk``
     - the latest flop of both levels is at most 595 ps and 714 ps from its
       clock port
   * - skew ``clk``, ``axi_clk``
     - the latest minus the earliest flop of the clock, over both levels, is
       at most 100 ps
   * - budget (each instance, input and output, late and early)
     - every budgeted port of the instance meets its budget as above

Flop arrivals leave out the memories and the clock gates. The sequential
libraries are read from a copy without the condition on the clock gate's
falling arc, as signoff reads them, because with the test enable held at 1
that condition stops the rising edge at every gate and leaves the flops
behind it untimed. Warnings from the constraints and the run time are
listed in the summary for information. A run that cannot read an input,
or stops, fails, and ``make flat-timing`` fails when any run does.

``make flat-timing-bad`` runs the script on a two-slice case in
``tests/cases/flat`` whose far slice gets ``in_valid`` through a long thin
wire. The case meets setup and hold, so the target passes only when the
script fails on that instance's late input budget alone, and when a missing
SPEF fails the inputs.

For development the script runs on placed netlists with ``FLAT_NO_SPEF=1``.
Wires are then not timed and clocks stay ideal, so the budgets count from the
clock edge, and the parasitics, insertion and skew items fail. Such a run is
never a sign-off result.
