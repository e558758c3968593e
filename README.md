# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![placed top level](runs/leoben_arn_place.png)

The placed top level (flow of commit `b1140a0`): the four slices in two rows
around the spine, the egress SRAMs in the west column.

## Status

The design is not signed off. RTL is frozen at commit `3fcafc5`; two later
changes to the top's skid buffers, each with its reason, are listed in
`doc/plan.rst` (RTL freeze). The slice figures below come from two layouts:
the first (flow of commits `4270c36` to `5b11032`, RTL of `dc10129`), which
was taken to GDS and through a full signoff run, and the second (flow of
commit `b1140a0`), which has M2 rails, the clock stage's leaf split and
the scan order by clock gate and was routed but stops in its ECO stage.
The top's figures come from its seventh clock run and global route (flow
of commit `0352d69`). Bench, coverage and mutant figures are from the
first signoff run and from CI.

The slice's first layout meets setup (+1.43 ps) and hold (+7.45 ps) in
signoff at every corner and passes 24 of 27 signoff checks, among them
slack, electrical, routing, LVS as far as the kit allows, equivalence, the
bench on the final netlist, coverage and mutants (`runs/slice_signoff.rst`).
On the second layout, before its ECO stage, signoff reads a static drop of
0.28% and 0.29% against 0.4% and one register pin over the clock slew
limit, against 25 (`runs/slice_grid.rst`). The ECO stage of that layout
stops in the router on one scan-enable pin without an access point, so
`make signoff` does not reach the slice's GDS at present. The top's global
route now ends without overflow in two minutes, and its detailed route
with no marker in 26 minutes. Routed and extracted, it reads setup
-44.5 ps and hold -16.4 ps with the slice's clock-stage models, and its
latest own register is clocked at 594.8 ps against the cap of 595 ps (the slice flops behind the slice pins are not in this figure)
(`runs/top_routing.rst`); its ECO stage, GDS and signoff run have not been
reached.

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/numerics.rst`),
  the review table (`doc/design_review.rst`, R1 to R18), the integration notes
  and the slice budget derivation (`doc/budget.rst`).
- Two Murphi models of the statistic exchange (`make model`), with no error.
- The bit-exact Python model, the full RTL of both levels and a self-checking
  testbench whose runs all pass, bit for bit against the model.
- Scan stitched by clock gate and location (four chains a slice, nine at
  the top, one of them for the `axi_clk` flops); the shift simulation
  flushes all 4 slice chains and all 9 top chains of the placed netlists
  of commit `b1140a0`, and the slice's chains of its final stage's netlist
  before the ECO.
- The slice's static IR drop, with M1 and M2 rails (`runs/slice_grid.rst`).
- Coverage at 100% of lines and branches at both levels, in CI.
- The project's own checks (Vt mix, utilization, channels, latencies, a
  four-state reset simulation, scan shift, flat timing with per-port slice
  budgets, insertion and skew), each seen to fail on a bad input.

Open (each is listed in `signoff/pending` where signoff judges it):
- The slice's ECO stage on the M2-rail layout: the router stops with
  DRT-1231 on `u_input.res[56]`'s scan enable; the cause has not been
  found. Until it is, the slice has no final layout, GDS or views with the
  new grid.
- Clock slew of 65.4 ps against 60 ps at one register pin of the rescale
  multiplier (typical corner).
- Five DRC markers (M4, M5 and V4 spacing) near that flop in the layout
  before the ECO stage, where the detailed route left its last markers.
- The top's ECO stage, GDS and signoff run, which need the routed slice's
  views. The routed top's latest own register has 0.2 ps left under the
  595 ps cap. The top's port registers reach up to 36.8 ps after their
  clock's mean arrival at the clock stage, against 30 ps in the plan.
- Flat timing of the assembled design and the rebudget of the slice
  constraints, which need both routed levels.
- The top has about 53,400 logic cells after synthesis, against 45,000
  allowed by the size check (1.5 times the ceiling of 30,000).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff (first layout): setup +1.43 ps, hold +7.45 ps; top routed, before its ECO: setup -44.5 ps, hold -16.4 ps (estimate, slice clock-stage models) | `runs/slice_signoff.rst`, `runs/top_routing.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis | `build/arn_slice/vt_mix.txt` |
| top size | about 15,000 cells, ceiling 30,000 | about 53,400 logic cells after synthesis | open |
| SLVT share | at most 25% of cells | routed slice 2.0% (first layout); top 4.5% after its clock stage (3,919 of 87,910 cells) | `build/*/6_final_vt.txt` |
| slice utilization | 54% | 53.73% on the routed slice | `make check-utilization` |
| channels between slices | at most 12 um | 11.98 um at placement | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 549.34 x 299.70 um (1.83:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M1-M5 (first layout: no marker after the ECO); top routed on M2-M7 with no marker | `runs/slice_signoff.rst`, `runs/top_routing.rst` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | slice tree 213.5 ps mean; top `clk` registers up to 594.8 ps and `axi_clk` 493.2 to 567.9 ps on the routed top (519.7 to 580.6 ps for `clk` on the clock stage's estimate) | `runs/top_clock.rst`, `runs/top_routing.rst` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.28% VDD, 0.29% VSS with M2 rails (0.54% and 0.87% with M1 rails alone); top not run | `runs/slice_grid.rst` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 (placed netlists, scan order by clock gate) | `make scan-shift` |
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
