Surviving mutants
=================

The signoff runs of commit ``454c1bb`` left two mutants alive at each
level. One now has a test, and the other three cannot be shown at any port
or register that the specification describes. The arguments below were
checked by cycle traces of every top output (and, for the slice mutants,
of every output of all four slices) with the mutant applied by hand to the
RTL, identical to the design's traces in all 12 bench runs.

Top #10, gamma store read enable without ``test_mode``
------------------------------------------------------

``rtl/arn_regfile_128x64.sv:19``, ``~test_mode`` stuck at 1 in
``ren & ~test_mode`` (``u_slice3``). No run normalized a row with
``test_mode`` high, so nothing asked the store to read then. Segment 5 of
``r10_layer_change`` now normalizes two rows with ``test_mode`` high. Their
rows carry the same sixteen elements in every beat, so any word the row
memory returns holds the right sums, and a quarter comes out as normalized
only if its gamma was read. The bench allows at most 8 of 128 such
quarters per slice::

    design:  test_mode gamma: slice 3 gave 4 of 128 quarters as normalized
    mutant:  CHECK FAILED cycle 13657: test_mode gamma: slice 3 gave 128 of 128 quarters as normalized

``signoff run --only bench,mutants`` on the top with the new bench: all 30
mutants of the first draw caught, 19 of 20 in control logic, and #10
``caught, test=r10_layer_change``.

Top #105, ``head_ok`` stuck at 1 in ``head_complete``
-----------------------------------------------------

``rtl/arn_top_reply_table.sv:203``. ``head_complete`` reaches only
``commit``. ``head_entry`` copies ``norm_row[4:0]`` every cycle, so
``head_ok`` is 0 only in the cycle after ``norm_row`` changes. That happens
after a commit, when ``scale_idle`` and ``own_ok`` are 0, or when the first
row of a reset is taken, when no own statistic can be present for at least
126 cycles. In each case ``commit`` is 0 with or without the mutant. The
term is redundant, and the mutant is equivalent.

Slice #4, inverted clock at the top operand gate of the row buffer
------------------------------------------------------------------

``rtl/arn_clock_gate.sv:8`` at ``u_rowbuf.g_operand[1].g_top.u_gate``. The
top half of the operand register then loads at the falling edge inside
its enabled cycle, with the same data, since its enable and data come from
rising-edge registers. Its only reader, the lower half, takes it only in a
cycle in which the top half does not load, and the first shift after reset
needs a load first. Only ``scan_en`` high shows the difference, which the
functional runs never set.

Slice #109, ``step + 1'b1`` as ``step + 1'b0``
----------------------------------------------

``rtl/arn_slice_input.sv:83``. ``step`` is one bit wide and is 1 in every
cycle with a valid element in both designs. The mutant leaves it at 1 in
idle cycles, where it changes only data tagged invalid, and every register
that it can reach is written only under a valid tag.
