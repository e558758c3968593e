Top placement runs
==================

Top 2 placed the first complete top on the planned 516.5 x 267.3 um outline
with a 10 um strip north of the slices for the register slave and the clock,
reset and test port registers; without the strip detailed placement failed
on 13 port buffers (DPL-0036). The worst path ran into the nine-input adder
through a long wire, because the 40 um spine was filled to the edge::

    top run 2: WNS -58.9 ps, endpoint u_stat/u_group_sum kept_c

Top 3, with the statistic unit that holds a slot until its own word has
left, placed at -86.2 ps after repair::

    final |      57 |     679 |       78 |      4 |    36 |    +0.0% |  -92.445 |   -15192.4 |     -947.5 |     22 | u_ingress/layer\[15\]$_SDFFE_PN0P_/D
    u_ingress/layer[15]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  946.62 1032.81  -86.18 (VIOLATED)

The path starts at the register slave's CONFIGURED bit on the north edge and
reaches the LAYER counter in the spine through about 500 ps of wire and a
chain of the ingress enables. CONFIGURED is now registered in the core domain
before it enables the ingress and the statistic unit, which costs one cycle
after the first RANK write and nothing in traffic.

The top's own logic was 9,003 um2 and 55,782 cells after synthesis, about
4.5 times the plan, which is why the spine filled. The reciprocal square root
has since been made iterative, which takes the top from 67,200 to 53,600
logic cells.
