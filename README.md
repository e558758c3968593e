# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![placed top level](runs/leoben_arn_place.png)

The placed top level: the four slices in two rows around the spine, the
egress SRAMs in the west column.

## Status

The design is not signed off. RTL is frozen at commit `3fcafc5`; two later
changes to the top's skid buffers, each with its reason, are listed in
`doc/plan.rst` (RTL freeze). Figures below come from the flow of commits
`4270c36` to `5b11032` on the RTL of `dc10129`; bench, coverage and mutant
figures from the signoff run on that layout.

The slice has been taken to GDS. Its routed layout meets setup (+1.43 ps)
and hold (+7.45 ps) in signoff at every corner, and passes 24 of 27
signoff checks, among them slack, electrical, routing, LVS as far as the
kit allows, equivalence, the bench on the final netlist, coverage and
mutants. Static IR drop, the clock slew at 25 register pins and 27 V1
corner-spacing markers fail (`runs/slice_signoff.rst`). The top's clock
stage keeps every register inside the insertion cap on its own estimate
(`runs/top_clock.rst`), but not once the clock wires are routed
(`runs/top_routing.rst`); its detailed routing, GDS and signoff run have
not been reached.

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/numerics.rst`),
  the review table (`doc/design_review.rst`, R1 to R18), the integration notes
  and the slice budget derivation (`doc/budget.rst`).
- Two Murphi models of the statistic exchange (`make model`), with no error.
- The bit-exact Python model, the full RTL of both levels and a self-checking
  testbench whose runs all pass, bit for bit against the model.
- Scan stitched by location (four chains a slice, nine at the top, one of
  them for the `axi_clk` flops); the shift simulation flushes all 4 slice
  chains and all 9 top chains of the flow's placed netlists.
- The slice through detailed routing, ECO, GDS and views, with timing met
  and 54% utilization (`make check-utilization`: 53.73%).
- Coverage at 100% of lines and branches at both levels, in CI.
- The project's own checks (Vt mix, utilization, channels, latencies, a
  four-state reset simulation, scan shift, flat timing with per-port slice
  budgets, insertion and skew), each seen to fail on a bad input.

Open (each is listed in `signoff/pending` where signoff judges it):
- The slice's static IR drop (0.54% on VDD, 0.87% on VSS against 0.4%),
  local to the M1 rails under the clock tree's largest buffers.
- Clock slew at the gamma store (164 ps at the typical corner against
  60 ps): a leaf net ran around the register file. The clock stage now
  gives the registers beyond a macro their own leaf buffer (commit
  `e79569b`, 2 register pins over 50 ps at global route against 46); the
  slice has not been routed with it.
- 27 V1.S.3 markers in the routed slice.
- The routed slice's abstract reaches 0.18 um further south than the clock
  stage's abstract that the top was built with (`make check-abstract`
  fails).
- The top's detailed route, ECO, GDS and signoff run. Its global route
  ends without overflow, but only after many rounds of congestion
  iterations (about 40 minutes), and the setup repair that follows ran for
  over two hours without finishing (`runs/top_routing.rst`). Once routed, one net of the
  top's gated clock tree takes 275 ps, and the link skid's registers are
  clocked at 836 ps against the cap of 595 ps: the clock stage estimates
  clock wires on M5, and the route did not keep them there. The top's port
  registers reach up to 42 ps after their clock's mean arrival, against
  30 ps in the plan.
- Flat timing of the assembled design and the rebudget of the slice
  constraints, which need both routed levels.
- The top has about 53,400 logic cells after synthesis, against 45,000
  allowed by the size check (1.5 times the ceiling of 30,000).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff: setup +1.43 ps, hold +7.45 ps; top after its clock tree: setup -89.7 ps, hold -54.4 ps | `runs/slice_signoff.rst`, `runs/top_clock.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis | `build/arn_slice/vt_mix.txt` |
| top size | about 15,000 cells, ceiling 30,000 | about 53,400 logic cells after synthesis | open |
| SLVT share | at most 25% of cells | routed slice 2.0%; top 0.1% at placement | `build/*/6_final_vt.txt` |
| slice utilization | 54% | 53.73% on the routed slice | `make check-utilization` |
| channels between slices | at most 12 um | 11.98 um at placement | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 549.34 x 299.70 um (1.83:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M1-M5 with no marker after the ECO; top global route on M2-M7 with no overflow | `runs/slice_signoff.rst` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | slice tree 213 ps mean; top `clk` registers 506 to 565 ps, `axi_clk` 521 to 529 ps on the clock stage's estimate; up to 836 ps after global routing | `runs/top_clock.rst`, `runs/top_routing.rst` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.54% VDD, 0.87% VSS; top not run | `runs/slice_signoff.rst` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 (placed netlists) | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20; top 29 of 30 and 19 of 20 | signoff |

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
