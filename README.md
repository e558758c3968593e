# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![final top level](runs/leoben_arn_final.png)

The top level at its final stage (flow of commit `e60e515`, the layout of
its signoff run): the four slices in two rows around the spine, the egress
SRAMs in the west column.

## Status

The design is not signed off. The slice signs off: `signoff run` gives
SIGNOFF PASS with 26 checks on its layout of commit `c3fc853`
(`runs/slice_pins.rst`). RTL is frozen at commit `3fcafc5`; the later
changes, each with its reason, are listed in `doc/plan.rst` (RTL freeze).

The top of commit `e60e515`, built against that slice, reaches GDS and has
had its first full signoff run with all checks running
(`runs/top_final.rst`): 13 checks pass, among them crossings, gatesim,
levels, the bench, coverage and mutants, and structure and equiv pass with
the current configuration. It misses setup by 72.2 ps and hold by 49.7 ps,
port skew (162.3 ps against 50 ps), clock slew, DRC (57 V1.S.3) and routing
(14 open clock nets), and power and IR drop did not run because the locked
limits name a memory power for a macro that is inside the slice. Flat
timing of the two layouts and the project's own checks have run on it; the
checks and the scan shift simulation pass, and flat timing fails.

The RTL and flow changes that these results call for are committed
(`cb85b32`, `c142623`, `4765b01`; `runs/top_ports.rst`): the gamma hold as
a register, the reply table's valid bits packed, the spine's per-slice
registers kept apart in synthesis, M2 rails in the top's grid, the port
skids' registers beside their pins and repeaters to far clock sinks. A top
built with them reached global route at -31.4 ps, against -43.4 ps, but its
detailed route did not converge, and it has not reached signoff
(`runs/top_ports.rst`).

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/numerics.rst`),
  the review table (`doc/design_review.rst`, R1 to R18), the integration notes
  and the slice budget derivation (`doc/budget.rst`).
- Two Murphi models of the statistic exchange (`make model`), with no error.
- The bit-exact Python model, the full RTL of both levels and a self-checking
  testbench whose runs all pass, bit for bit against the model, on the RTL
  of commit `cb85b32` too.
- Scan stitched by clock gate and location (four chains a slice, nine at
  the top, one of them for the `axi_clk` flops); the shift simulation
  flushes all 4 slice chains and all 9 top chains of the final netlists
  of commits `c3fc853` and `e60e515`.
- The slice, signed off (SIGNOFF PASS, commit `c3fc853`).
- Both levels to GDS with the committed flow of their commits, ECO and Vt
  stages included; a clean `make signoff` from an empty build folder has
  not been run.
- Coverage at 100% of lines and branches at both levels, in CI.
- A full signoff run at both levels, flat timing at both corners in both
  modes, and the project's own checks (Vt mix, utilization, channels,
  latencies, a four-state reset simulation, scan shift, flat timing with
  per-port slice budgets, insertion and skew), each seen to fail on a bad
  input.

Open (each is listed in `signoff/pending` where signoff judges it):
- Top: the misses of its signoff run above, and a layout of the committed
  flow, whose detailed route did not converge (3,524 markers after three
  passes, most of them end-of-line keep-outs on M2 and M4;
  `runs/top_ports.rst`).
- Power and IR drop at the top: the locked `macro_mw.fakeregfile_128x64`
  names a memory that stands inside the slice, and signoff stops on it.
- Flat timing: clk insertion 731.4 ps and skew 240.4 ps at the slow
  corner, and slice inputs up to 720.4 ps against 300 ps, from the spread
  port skids and the merged spine registers; then the one rebudget of the
  slice constraints, which also has to give the scan ports a budget of
  their own in each mode.
- The top has about 53,400 logic cells after synthesis, against 45,000
  allowed by the size check (1.5 times the ceiling of 30,000).
- Three surviving mutants (top #105, slice #4 and #109) are shown to be
  equivalent at the ports in `runs/mutants.rst`; signoff still counts
  them as survivors, within its limits.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff: setup +6.5 ps, hold +5.3 ps; top signoff (commit `e60e515`): setup -72.2 ps, hold -49.7 ps | `runs/slice_pins.rst`, `runs/top_final.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis | `build/arn_slice/vt_mix.txt` |
| top size | about 15,000 cells, ceiling 30,000 | about 53,400 logic cells after synthesis | open |
| SLVT share | at most 25% of cells | slice 3.8% (55,739 cells), top 6.6% (82,604), whole design 4.5% (layouts of commits `c3fc853` and `e60e515`) | `make check-vt-mix` |
| slice utilization | 54% | 53.79% on the slice of commit `c3fc853` | `make check-utilization` |
| channels between slices | at most 12 um | 11.98 um (top of commit `e60e515`) | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 549.34 x 299.70 um (1.83:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5, signoff routing passes; top routed on M2-M7 with no router marker, 14 open clock nets at signoff | `runs/slice_pins.rst`, `runs/top_final.rst` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, slow: `clk` latest register 731.4 ps, skew 240.4 ps; `axi_clk` 570.8 ps, skew 9.8 ps (layouts of commits `c3fc853` and `e60e515`) | `runs/top_final.rst` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.24% VDD, 0.34% VSS; top not run (the locked memory power stops it) | `runs/slice_pins.rst` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 (netlists of commits `c3fc853` and `e60e515`) | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20 (signoff run of commit `c3fc853`); top 30 of 30 and 19 of 20 (signoff run of commit `e60e515`) | `runs/mutants.rst` |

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
