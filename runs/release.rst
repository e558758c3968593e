Release 1.0
===========

Release 1.0 is commit ``0c3a0f7``. A fresh clone of that commit, with
``build`` linked to an empty folder under ``/var/cache``, was built with
``make signoff``, then ``make handoff``, and ``signoff run --release`` was
run at both levels, each with its own ``--out``. This is clean build 22 in
the run table. Beside the build ran six short OpenROAD sessions on the
routed top of an earlier build folder (see Open), from 1 h 37 min to
1 h 52 min, the slice's release run from 3 h 5 min to 3 h 24 min, and the
top's release run from 3 h 37 min to 4 h 33 min, beside the top's signoff
run, the own checks and ``make handoff``.

Build
-----

``make signoff`` ended with exit status 0 after 4 h 7 min 36 s (started
01:03:29, ended 05:11:05). Its largest process peaked at 22.8 GB resident,
and the machine's memory in use, sampled once a minute, peaked at 38.4 GB
of 47 GB during the top's detailed route beside the slice's ECO stage.

.. list-table::
   :header-rows: 1

   * - step
     - finished after
     - note
   * - slice route
     - 1 h 1 min
     -
   * - top route
     - 1 h 33 min
     - beside the slice's ECO stage
   * - slice ECO stage
     - 2 h 19 min
     - two rounds stopped by DRT-1231, the third routed clean
   * - slice GDS and views
     - 2 h 22 min
     -
   * - top ECO stage
     - 2 h 50 min
     - one round stopped by DRT-1231, the second routed clean
   * - top GDS
     - 2 h 57 min
     -
   * - slice signoff run
     - 2 h 41 min
     - beside the top's ECO stage, 4 jobs
   * - top signoff run
     - 3 h 48 min
     - 8 jobs
   * - flat timing, scan shift, own checks
     - 4 h 8 min
     -

The layouts repeat those of the earlier builds exactly. The slice's final
netlist and its three Liberty views, and the top's routed database, final
netlist and final DEF have the same MD5 sums as those of top route 21 and
slice route 15. The slice's GDS differs only in the time stamps of its library and structure records (208 records, read record by record).

Signoff
-------

The ``lock`` check compares the committed limits with a reference copy
kept outside the repository. The fresh clone had none beside it, so the
check had nothing to judge in ``make signoff``'s two runs (N/A). For the
release runs the reference copy was placed beside the clone, and the check
passed at both levels.

.. list-table::
   :header-rows: 1

   * - run
     - slice (``arn_slice``)
     - top (``leoben_arn``)
   * - ``make signoff``
     - SIGNOFF PASS, 28 checks; N/A lock, frozen, antenna, rebuilt, levels,
       faults
     - SIGNOFF PASS, 29 checks; N/A lock, frozen, antenna, rebuilt, faults
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks, 19 min at 4 jobs
     - SIGNOFF PASS, 30 checks, 56 min at 8 jobs

Figures of the top's signoff run in ``make signoff``::

    setup/func/SS        0.005219 ns, u_stat/reply_row[1]$_DFF_P_/QN to u_stat/u_reply_table/g_entry[27].g_word[0].u_word_gate.u_cell/ENA
    hold/func/FF         0.010125 ns
    port_skew/func/SS/clk      0.026339 ns (at most 0.05); 0 of 1722 port registers over
    port_skew/func/SS/axi_clk  0.0069709 ns (at most 0.1); 0 of 136 port registers over
    slew/func/TT         57.021 ps (at most 60), u_stat/epsilon_term[3]$_DFF_P_/CLK; 0 of 16417 pins over
    slew/func/SS         0 pins over; worst _3010_/Y 0.3197 ns (at most 0.32)
    drop/VDD             1.092 % (at most 1.6), 7.64 mV at clk_repeat_67_buf (351.378, 244.35)
    drop/VSS             0.96743 % (at most 1.6), 6.77 mV at clk_repeat_65_buf (351.378, 244.08)
    total                249.8 mW on the run test=workload, mode func, corner TT

The slice's run gave setup +5.7 ps, hold +5.1 ps, 48.2 mW and a die of
24,450 um2, the figures of slice route 15.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS and FF in both modes
     - FLAT TIMING PASS in all four runs: setup +5.2 ps (``clk``, SS), hold
       +6.0 ps (``clk``, FF), ``axi_clk`` hold +17.6 ps (SS) and +14.0 ps
       (FF), ``clk`` insertion 529.4 ps and skew 74.5 ps (SS); every port of
       every slice instance within budget, the closest an early output of
       ``u_slice0`` (``wb_data[37]``) 29.2 ps inside at SS
   * - scan shift
     - slice 4 of 4 chains, top 9 of 9 chains
   * - Vt mix
     - SLVT 5.9% of 72,117 top cells, 2.0% of 55,408 slice cells, 3.0% of
       the whole
   * - utilization, channels
     - slice 53.68%; channels 11.98 um in both rows
   * - latencies
     - row interval 128, statistic 23, normalization 28 cycles
   * - four-state reset
     - 0 of 15 control outputs unknown after reset

The FF figures of the early outputs in the flat run are::

    PASS  budget u_slice0 output early       -33.3 ps       >= -70  worst at u_slice0/wb_data[37], margin 36.7 ps
    PASS  budget u_slice1 output early       -26.2 ps       >= -70  worst at u_slice1/nm_data[43], margin 43.8 ps
    PASS  budget u_slice2 output early       -29.3 ps       >= -70  worst at u_slice2/wb_data[29], margin 40.7 ps
    PASS  budget u_slice3 output early       -27.4 ps       >= -70  worst at u_slice3/sq_sum[3], margin 42.6 ps

Hand-off
--------

``make handoff`` ran after ``make signoff`` and ended with exit status 0
after 22 min 26 s. It wrote 32 files with their manifest, headed "hand-off of
leoben_arn from commit 0c3a0f7". The read-back of the assembled GDS gave
ASSEMBLY PASS (four slices, 24 memories, no empty cell but the memories),
and the hand-off's own four flat timing runs each gave exit 0 and FLAT
TIMING PASS::

    func_slow    exit 0   FLAT TIMING PASS
    func_fast    exit 0   FLAT TIMING PASS
    shift_slow   exit 0   FLAT TIMING PASS
    shift_fast   exit 0   FLAT TIMING PASS

Open
----

The top's worst slew pin, ``_3010_/Y`` (an ``INVx1`` of RVT after a spine
register, driving ``u_slice2/in_part[41]`` over 100 um), stands 0.3 ps
under the limit. Its cause was read on the routed database of top route 21
in OpenROAD sessions of their own. At the ECO stage's input the pin read
308.4 ps on the routed parasitics, above the 288 ps that a 10% margin aims
at, and ``repair_design -slew_margin 10`` left it as it was (154 violations
found, 79 nets repaired). Run again on placement estimates, the same
command left 19 driver pins above 288 ps, and every one of them drives a
slice input, so the repair does not reach nets that end on a hardened
block's pin. The ECO stage's route then added 0.7 fF to the net (18.37 to
19.06 fF of wire), and the pin read 319.7 ps. A repair of these nets is
not part of this release.
