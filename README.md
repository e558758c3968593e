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

The placement figures below come from the RTL of commit `89b66b6` and the
floorplan scripts of commit `b2af316`; the testbench and mutant figures from
commit `8aa7fc7`, whose RTL is the same. The design is not signed off: it has been
taken through placement at both levels, and clock trees, routing, GDS and the
full `signoff run` have not been made yet.

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/numerics.rst`),
  the review table (`doc/design_review.rst`) and the integration notes.
- Two Murphi models of the statistic exchange (`make model`), with no error.
- The bit-exact Python model, the full RTL of both levels and a self-checking
  testbench whose twelve runs all pass, bit for bit against the model.
- Mutants at both levels, above the bars.
- Constraints by mode and the flow through placement for both levels on
  their designed floorplans, at 1.0 GHz: the slice meets setup at SS and the
  top misses it by 16.2 ps.

Open (each is listed in `signoff/pending` where signoff judges it):
- The top has 53,606 logic cells after synthesis, against 45,000 allowed
  by the size check (1.5 times the ceiling of 30,000).
- The top's last setup paths, into the LAYER counter, need a register stage.
- Scan stitching, clock trees, hold repair, routing, GDS, IR drop, the full
  signoff run, flat timing, the insertion and skew script, coverage and the
  four-state reset simulation.
- The slice is 49.9% full at placement; the 54% target is judged on the
  routed slice.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice WNS +4.66 ps, top WNS -16.24 ps (TNS -85.3 ps) at placement, ideal clocks | `runs/slice_final_placement.rst`, `runs/top_final_placement.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | bench, workload run |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 45,689 cells, 5,911 um2 after synthesis | `doc/plan.rst`, Sizing of LANES |
| top size | about 15,000 cells, ceiling 30,000 | 53,606 logic cells after synthesis | open |
| SLVT share | at most 25% of cells | slice 0.1%, top 0.4% at placement | placement runs |
| slice utilization | 54% | 49.9% at placement, about 54% expected once routed (estimate) | `runs/slice_final_placement.rst` |
| channels between slices | at most 12 um | 12.0 um | `scripts/check_floorplan.py` |
| outlines | top about 2:1, slice at most 2:1 | top 568.35 x 299.70 um (1.90:1), slice 218.16 x 117.18 um (1.86:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | set in the flow; not routed yet | `mk/flow.mk` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | not measured, no clock tree yet | |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | not run | |
| testbench | every run passes | 12 of 12 | `make test` |
| mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 18 of 20, top 26 of 30 and 18 of 20 | CI signoff |

Figures that rest on ideal clocks or on the fakeram models, which have only a
typical timing view, are estimates.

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
| `make ci-place` | the slice through global placement with the CI checks and the floorplan check |
| `make slice-views` | abstract LEF and Liberty models of the placed slice |

`.ci/run` installs what CI needs and runs `make test`, `signoff run --only
lock,design,bench` at both levels, the slice through global placement and
`signoff run --early` at both levels.
