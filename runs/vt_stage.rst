Vt stage after the ECO
======================

The ECO stage repairs the routed database against its extracted
parasitics, but the nets that it creates or reconnects have none until
they are routed (``EST-0027``). The slice of commit ``454c1bb`` left its
ECO stage at +0.006 ps of setup and +10.07 ps of hold in the stage's own
figures, and its final stage, on extracted wires, read -32.13 ps and
-5.62 ps. The new stage 5_5 extracts the ECO's routed database in a
session of its own and then changes only Vt flavors (``flow/vt_swap.tcl``),
which keep every footprint, pin and wire, so that the extracted
parasitics stay valid and nothing is routed again.

Setup is repaired by ``repair_timing -sequence vt_swap`` with a 5 ps
margin. Hold is repaired the other way: the gates of every path under
5 ps of hold slack, from the endpoint back to the launching register,
move one Vt slower (SLVT to LVT, LVT to RVT) where their setup slack
leaves 60 ps, in rounds.

Tool faults on the way
----------------------

The resizer's swap stopped in the global router's callback::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

With an incremental global route opened first, the swap ran, but the
written database had lost the wires of the swapped cells' nets: of 55,514
nets with wires, 55,433 kept them after 22 swaps with the incremental route
closed, and 55,336 after 52 swaps with it left open. The stage therefore reads the
routed database a second time into a database of its own, which no
router watches, makes the same swaps there and writes that copy. Its
wires matched the input's exactly (55,514 nets, 5,508,567 wire entries).

A path found by ``find_timing_paths`` is stale once a cell on any path
has been swapped (signal 11 in ``sta::Path::vertex``), so each hold round
gathers its gates before it swaps any. The first hold rounds took RVT for
slower than LVT and made hold worse (-8.85 ps); in ASAP7 the LVT cells lie
between SLVT and RVT in speed.

Result on the slice of commit ``454c1bb``
-----------------------------------------

The stage was run on the slice's final database with the final stage's
SPEF, and the final stage then ran on its output (extraction and timing
at both corners)::

    routed: setup -32.13 ps, hold -5.62 ps
    [INFO RSZ-0051] Resized 52 instances: 0 up, 0 up match, 0 down, 52 VT
    swapped: setup 5.41 ps, hold -5.62 ps
    hold round 1, 10 gates slower: setup 5.41 ps, hold 5.40 ps
    Vt swaps: 62

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after the stage (final stage's extraction)
   * - setup, slow corner
     - -32.13 ps
     - +5.41 ps
   * - hold, fast corner
     - -5.62 ps
     - +5.40 ps
   * - cells swapped
     - none
     - 52 faster, 10 slower

That layout is not used further: the next slice layout starts from new
pin positions (``runs/slice_pins.rst``). No signoff run has been made on
this output.
