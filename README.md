# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![final top level](runs/leoben_arn_final.png)

The top level after its ECO stage (flow of commit `454c1bb`): the four
slices in two rows around the spine, the egress SRAMs in the west column.

## Status

The design is not signed off. RTL is frozen at commit `3fcafc5`; two later
changes to the top's skid buffers, each with its reason, are listed in
`doc/plan.rst` (RTL freeze). Both levels now reach GDS with the flow of
commit `454c1bb`: the slice with M2 rails, the clock stage's leaf split,
the scan order by clock gate and the ECO stage in rounds
(`runs/slice_eco.rst`), and the top on its seventh clock run, ECO'd with
the routed slice's views (`runs/top_eco.rst`). The figures below come from
that build and from its signoff runs, unless a row says otherwise.

The slice passes 21 of its signoff checks, among them static IR drop,
clock slew, equivalence, the bench on the final netlist, gate-level
simulation, coverage and mutants. It misses setup by 32.1 ps and hold by
5.6 ps, and its routing check counts 164 markers and its LVS check 16
shorts, all in one box of about 20 x 7 um below the pin edge where the
input registers and their buffers crowd; the next slice layout starts
from placement there. The top routes with no marker and misses setup by
108.5 ps on the gamma bank's path to the residual skid's clock gates. Its
signoff run (`runs/top_eco.rst`) passes 14 checks, among them routing,
the bench on the final netlist, coverage, constraints and mutants, and
fails slack, electrical, clocks, DRC and LVS (shorts and M4 markers that
come from the slice). Seven checks (RTL, structure, crossings,
equivalence, power, IR drop and gate-level simulation) could not run,
because Yosys refuses the final netlist, and the parasitics check fails,
for one cause: each buffer of the top's clock trunk has the name of the
net it drives. The first flat timing of the assembled design
(`runs/flat_timing.rst`) reads 153.8 ps of `clk` skew between the slices'
flops and the top's, and slice inputs up to 757 ps late against 300 ps,
with the same trunk nets unannotated, so the rebudget of the slice
constraints waits for a top clock run with distinct names.

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/numerics.rst`),
  the review table (`doc/design_review.rst`, R1 to R18), the integration notes
  and the slice budget derivation (`doc/budget.rst`).
- Two Murphi models of the statistic exchange (`make model`), with no error.
- The bit-exact Python model, the full RTL of both levels and a self-checking
  testbench whose runs all pass, bit for bit against the model.
- Scan stitched by clock gate and location (four chains a slice, nine at
  the top, one of them for the `axi_clk` flops); the shift simulation
  flushes all 4 slice chains and all 9 top chains of the final netlists
  of commit `454c1bb`.
- The slice's static IR drop and clock slew (`runs/slice_grid.rst`,
  `runs/slice_eco.rst`).
- Both levels to GDS with the committed flow, the ECO stage included (the
  slice's ECO run was started with two cells already listed, as
  `runs/slice_eco.rst` says; a clean `make signoff` has not been run).
- Coverage at 100% of lines and branches at both levels, in CI.
- The project's own checks (Vt mix, utilization, channels, latencies, a
  four-state reset simulation, scan shift, flat timing with per-port slice
  budgets, insertion and skew), each seen to fail on a bad input; on the
  final layouts the Vt mix, utilization, channels, latencies and reset
  checks pass, and flat timing fails as described above.

Open (each is listed in `signoff/pending` where signoff judges it):
- Slice: setup -32.1 ps (`u_input.step` into lane 1's three-input adder),
  hold -5.6 ps at a row buffer write data pin, 164 router markers, 16
  shorts and 28 DRC markers in the crowded box below the pin edge, and 8
  data pins of lane 0's rescale multiplier at 353 ps against the 320 ps
  slew limit.
- Top: the clock trunk's buffers share their nets' names
  (`flow/cts_top.tcl`), which leaves 822 nets without parasitics and
  stops seven signoff checks; setup -108.5 ps and slew up to 389 ps on
  the gamma bank's path into the residual skid; clock slew up to 128.8 ps
  on 12 register pins; 44 V1.S.3 markers over the spine; 14 shorts that
  come from the slice's shorts. The ECO stage times its new nets without parasitics, which
  hid both levels' final setup misses from its repair.
- Flat timing: skew across both levels, hold at the fast corner (-21.6 ps)
  and the slice port budgets, to be read again once the trunk is
  annotated; then the rebudget of the slice constraints.
- Surviving mutants, which need better tests: at the top, `~test_mode`
  stuck at 1 in the gamma store's read enable (`rtl/arn_regfile_128x64.sv`)
  and `head_ok` stuck at 1 in the reply table's completion
  (`rtl/arn_top_reply_table.sv`); in the slice, an inverted clock at one
  row buffer operand gate and an inverted constant in `step + 1'b1`
  (`rtl/arn_slice_input.sv`).
- The top has about 53,400 logic cells after synthesis, against 45,000
  allowed by the size check (1.5 times the ceiling of 30,000).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff: setup -32.1 ps, hold -5.6 ps; top final stage: setup -108.5 ps, hold +3.5 ps (flow extraction) | `runs/slice_eco.rst`, `runs/top_eco.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis | `build/arn_slice/vt_mix.txt` |
| top size | about 15,000 cells, ceiling 30,000 | about 53,400 logic cells after synthesis | open |
| SLVT share | at most 25% of cells | slice 2.2% (54,628 cells), top 5.6% (80,816), whole design 3.1% on the final netlists | `make check-vt-mix` |
| slice utilization | 54% | 53.39% on the final slice | `make check-utilization` |
| channels between slices | at most 12 um | 11.98 um on the final top | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 549.34 x 299.70 um (1.83:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5 with 191 router markers left; top routed on M2-M7 with none | `runs/slice_eco.rst`, `runs/top_eco.rst` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, slow: `clk` latest register 559.6 ps, skew 153.8 ps; `axi_clk` 534.7 ps, skew 9.6 ps; the top's trunk nets have no parasitics there, so these are not final | `runs/flat_timing.rst` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.28% VDD, 0.28% VSS; top not run (its netlist stops Yosys, see Status) | `runs/slice_eco.rst` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 (final netlists) | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20 (final layout's signoff run); top 29 of 30 and 19 of 20 (final layout's signoff run); each level has two survivors, listed as open | signoff |

Figures that rest on ideal clocks, on placement estimates of the wires or on
the fakeram models, which have only a typical timing view, are estimates.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `arn_pkg.sv` holds the sizes and latencies |
| `macros/` | simulation models of the two SRAM macros, written from their LEF and Liberty |
| `model/` | bit-exact Python reference model and the generator of the reciprocal-root seed table |
| `tb/` | self-checking top-level testbench |
| `tests/` | testbench cases and their generator, arithmetic unit tests, a clock-gate cell model for simulation |
| `verif/murphi/` | Murphi models of the statistic exchange |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | signoff configurations, locked limits and open items |
| `designs/` | design descriptions for signoff |
| `doc/` | specification, interface, numeric formats, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs the tools of this machine: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. `make model` also needs rumur.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

The test command is

    make test

which runs the model tests, the arithmetic unit tests and the twelve
testbench runs. Other targets:

| target | what it does |
|---|---|
| `make model` | Murphi models of the statistic exchange (outside CI) |
| `make slice-place`, `make top-place` | each level through placement, checkpoints in `build/<level>/` |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-gds` | the later stages of the slice; `top-*` alike |
| `make slice-views` | abstract LEF and Liberty models of the routed slice, one corner a session |
| `make ci-place` | the slice through global placement with the CI checks and the floorplan check |
| `make signoff` | every level to GDS, `signoff run` on the slice and then the top, and the own checks (hours) |
| `make checks`, `make checks-bad` | the own target checks on the routed levels, and each on its bad input |
| `make scan-shift`, `make flat-timing` | the scan shift simulation and the flat timing of the assembled design |

`.ci/run` installs what CI needs and runs `make test`, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice through global
placement with the floorplan and scan check, and `signoff run --early` at
both levels.
