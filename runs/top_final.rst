Top against the slice with spread pins
======================================

The top was rebuilt from its link stage against the slice of
``runs/slice_pins.rst`` (new pin positions, same outline and ports) with
the flow of commit ``e60e515``: trunk buffers named apart from their nets,
tree repeaters, the ECO stage that compares pin connections and moves or
buffers far clock sinks, and the Vt stage. It reached GDS. No signoff run
has read this layout yet, so every figure below comes from the flow's own
extraction.

Clock stage
-----------

The first clock run against the new slice (top clock 8) measured the top's
registers before any padding at 357.7 to 781.1 ps, and padded everything
to a target of 735.5 ps, over the 595 ps cap::

    round 1: slice flops 457.0 ps (trunk 227.7), top registers 357.7 to 781.1 ps, 99th percentile 736.8 ps

The latest registers (``u_egress/ram_ce[1]``, ``ram_addr``,
``credit_pipe``) sat in the west column below one buffer of the free tree
at x = 296 um, whose net ran 250 um west to two leaves. A tree buffer that
drives another stage more than 80 um away now gets a repeater every 50 um
(commit ``46f0068``); 364 were added, and the same placement read::

    round 1: slice flops 457.0 ps (trunk 227.7), top registers 346.3 to 619.4 ps, 99th percentile 558.0 ps
    trunk 332.5 ps, slice tree 229.3 ps, register target 561.8 ps

Route, ECO and Vt stages
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (slow)
     - hold
     - note
   * - global route, after repair
     - -43.4 ps
     - -17.0 ps
     - no overflow
   * - detailed route (30 minutes), extracted
     - -78.3 ps
     - -45.7 ps
     - 0 markers, 172 electrical violations
   * - ECO stage, after its route
     - -113.6 ps
     - -49.7 ps
     - two rounds (the first stopped on DRT-1231 at a reply-table flop's scan enable); 26 far clock sinks buffered, one moved; 700 hold buffers; 3,588 nets routed again, 0 markers
   * - Vt stage
     - -18.9 ps
     - -49.7 ps
     - 380 swaps; 101 slew pins down to 4
   * - final stage, new extraction
     - -72.2 ps
     - -49.7 ps
     - 82,604 cells, SLVT 6.6%

The first final stage stopped on 12 overlaps: the Vt move of
``repair_timing`` had also taken some cells to a larger size (AND5x1 to
AND5x2, BUFx3 to BUFx4f). The Vt stage now keeps every cell at its own
size (commit ``e60e515``; 11 cells here), and the final stage passed.

The worst setup path is again the gamma bank's path from ``u_ingress/bank``
to the enable of the residual skid's head gate, which crosses about 320 um
of the spine. The Vt stage read -18.9 ps on the ECO's extracted wires and
the final stage's extraction reads -72.2 ps; the difference has not been
read. The hold miss (-49.7 ps) did not move in the Vt stage's rounds, and
its path has not been read either. The setup miss on that path needs a
register stage or a placement of its cone near the skid, which is a design
change still to be made.

What was not run
----------------

No signoff run, no flat timing and none of the project's own checks have
run on this layout. The top's V1.S.3 markers, seen over the spine in the
signoff run of commit ``454c1bb``, lie at a fixed offset from the M5
straps, where the top's grid joins its M1 rails to M5 with stacked vias;
the slice lost its V1.S.3 markers when it took M2 rails, and the top's grid
has not been changed yet.
