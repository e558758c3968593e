Scan enable timed in shift
==========================

Both shift sets held ``scan_en`` at 1 by case analysis, and both
functional sets at 0, so no setup or hold check started at the port in
any mode. Its arrival at the scan enable of the scan flops and at the test
enable of every clock gate was bounded by nothing, and only its slew and
capacitance were checked. The flow times the functional set, so no stage
repaired a ``scan_en`` path either.

The shift sets now give ``scan_en`` the input delays of the scan ports:
2,000 ps late and 0 ps early against ``clk`` at the top, and at the slice
first the scan inputs' bounds of 2,300 ps and -10 ps, then bounds of its
own (Results). ``test_mode`` stays held. This is
clean build 23 in the run table: the layouts of both levels built from an
empty build folder with the flow of commit ``412454f`` (``make layouts``
was stopped and started again twice while the flow changed, each time
before any stage that the change touched had run, and the later ``make``
runs found every stage's inputs unchanged), then ``make signoff`` on them.

Cause
-----

On this build's slice after its clock stage (placement parasitics), the
shift set read a hold miss at the fast corner on 21 endpoints, the slice
controller's registers next to the pin, two buffers from it::

    -10.00  373.24 v input external delay
      1.10  374.34 v scan_en (in)
     15.87  390.21 v input18616/Y (BUFx12_ASAP7_75t_R)
     24.31  414.52 v wire18864/Y (BUFx24_ASAP7_75t_R)
      1.79  416.31 v u_ctrl.add_index[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    ...
      0.32  426.54 ^ u_ctrl.add_index[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -20.49   slack (VIOLATED)

The register is clocked 43 ps after the reference register at the mean,
and the enable reaches it 42 ps after the pin. The top after its tree,
before the clock stage's hold repair, read the same kind of miss on 21
endpoints, the worst -24.7 ps at ``u_core_reset.stage[1]``, a register
clocked 47 ps after the mean one buffer from the port.

Fix
---

* The ECO stage (``flow/eco.tcl``) releases ``scan_en`` and gives it the
  shift set's early input delay (``FLOW_SCAN_ENABLE_MIN``, -10 ps at the
  slice and 0 ps at the top) before its checks, so its hold repair, with
  the stage's margin of 10 ps, covers the ``scan_en`` paths. On the
  slice's clock-stage database one hold cell mended all 27 endpoints
  under the margin.
* The slice's timing models are written with ``scan_en`` released, so
  that they carry a setup and hold check on the pin and the top's shift
  mode times ``scan_en`` into the slices. On the clock-stage database the
  fast model gained a hold check of 109.3 ps (rise) and a setup check of
  470.4 ps against ``clk``; nothing else in the file changed. The top's
  functional set holds ``scan_en`` at 0, so its flow does not see them,
  and the top's global route after repair read the figures of top route
  21 (setup -56.49 ps, hold +8.21 ps).
* ``scripts/scan_shift.py`` drives the scan enable high itself, and flat
  timing lists ``scan_en`` as a port group of its own with the scan
  budget.

Results
-------

ECO stages, against top route 21 and slice route 15 of release 1.0, whose
layouts this build repeats up to the ECO stage (the routed setup figures
are the same, -26.31 ps at the slice and -10.79 ps at the top):

.. list-table::
   :header-rows: 1

   * - ECO stage
     - slice
     - top
   * - routed hold, ``scan_en`` released (FF)
     - -26.03 ps, 94 endpoints under the margin
     - -35.25 ps, 59 endpoints under the margin
   * - hold cells
     - 101
     - 22 (19 in top route 21)
   * - router rounds (``DRT-1231`` before the last)
     - 3
     - 2

In the first ``make signoff`` on these layouts the slice's signoff run
failed on its record alone, because the change moves two recorded
figures, and that ``make signoff`` was stopped before the top's run::

    FAIL  record       16 of 18 items passed, 0 s
            fail exceptions: 3, recorded as 4 (within 0.02)
            fail timed_endpoints: 19643, recorded as 15986 (within 320)

The record was renewed at both levels with ``signoff run --only
sdc,constrained,exceptions --record`` (commit ``96def95``), and a second
``make signoff`` gave SIGNOFF PASS at the slice (29 checks) and the top (30
checks), scan shift through every chain and every own check but flat
timing, which failed in ``shift`` on ``scan_en`` alone::

    FAIL  budget u_slice3 input late        2954.1 ps      <= 2300  worst at u_slice3/scan_en, margin -654.1 ps

Every flat setup and hold check passed in both modes, with 4,761.8 ps of
setup at SS and 4.4 ps of hold at FF in ``shift``. The bound of 2,300 ps
was the scan inputs', taken over unchanged, but ``scan_en`` reaches the
slices through the top's tree to every scan flop of the block, 954 ps
after the port at SS. The slice's set now gives ``scan_en`` bounds of its
own, 3,000 ps late and -10 ps early (Leoben-ARN slice budget, Rebudget).
No layout depends on the late bound, so only the slice's signoff run and
flat timing were made again.

With those bounds (commit ``59290f8``) the slice's signoff run gave SIGNOFF
PASS (29 checks), and ``make flat-timing`` passed in all four runs. The
closest ``scan_en`` pin::

    u_slice3/scan_en             input     2954.1    3000     45.9     685.1     -10    695.1    5698.9     785.2

with 45.9 ps to spare late at SS and 358.6 ps early at FF, and the flat
slack through the pin at least 5,698.9 ps (setup) and 395.7 ps (hold).

Signoff figures of ``scan_en`` in ``shift``:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - worst hold, FF (signoff run)
     - +5.4 ps, the level's worst in ``shift``, a functional path
     - +7.8 ps at ``u_regs.stat_errors[7]`` (SE), the level's worst
   * - worst ``scan_en`` hold, FF (own ``sta`` run on the signoff
       parasitics)
     - +15.1 ps at ``u_ctrl.acc_row_end[2]`` (SE)
     - +14.5 ps at the same pin as signoff, whose reference register
       differs
   * - setup in ``shift``, SS
     - +6,378.7 ps
     - +4,758.8 ps
   * - port registers in ``shift`` (every scan flop is one)
     - 28.3 ps of the mean (limit 500)
     - 31.3 ps of the mean (limit 500)
   * - worst slew pin
     - under the limit
     - ``_3010_/Y`` 319.7 ps against 320 ps, as in release 1.0

In ``func`` the figures are those of release 1.0 within half a
picosecond: top setup +5.3 ps and hold +10.1 ps, slice setup +5.3 ps and
hold +5.4 ps, flat setup +5.3 ps (SS) and hold +6.3 ps (``clk``, FF).

Not checked
-----------

Capture with ``test_mode`` at 1 is not a mode of the constraint sets, so
``scan_en`` falling for capture and rising again is timed only as the
shift set's single-edge transfers. ``make handoff`` and ``signoff run
--release`` were not run on this build.
