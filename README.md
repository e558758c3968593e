# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![placed top level](runs/leoben_arn_place.png)

The top level after placement (flow of commit `66d950b`, the placement of
top route 10): the four slices in two rows around the spine, the egress
SRAMs and the statistic unit in the west column, the fabric skids in the
east column.

## Status

The design is not signed off. The slice signs off with the one rebudgeted
slice constraint set: `signoff run` gives SIGNOFF PASS with 29 checks on
the slice that `make signoff` built from an empty build folder with the flow
of commit `0933612` (setup +5.7 ps, hold +5.1 ps, IR drop 0.22%; slice
route 15 in `runs/index.rst`, record `runs/rebudget.rst`). RTL is frozen at
commit `3fcafc5`; the later changes, each with its reason, are listed in
`doc/plan.rst` (RTL freeze).

The slice's port budgets were rebudgeted once from flat timing of the
layouts of commits `731f21d` and `8e3b7d7` (inputs 560 ps, outputs 350 and
-70 ps, scan ports by mode; `doc/budget.rst`, Rebudget). With the new set
the rescale lanes spread over both sides of the gamma store and the global
route detoured across it (-757.9 ps); each lane is now placed on its own
side of the store.

The top of the same build, against that slice, reaches GDS with 0 router
markers (setup +5.26 ps and hold +9.95 ps in the flow). Its signoff run
passes setup and hold (slack), electrical, parasitics, LVS, power, rtl,
gatesim, bench, coverage and the clock checks, with the clock slew miss of
the earlier top mended by placing the clock padding's buffers at the centre
of their sinks. It fails static IR drop: 2.83% on VDD and 2.98% on VSS
against the top's 1.6%, worst inside `u_slice0`, where the earlier top read
1.21% and 0.92%. The cause has not been read yet. Flat timing of this build passes the
insertion cap (523.1 ps), the skew across both levels (88.8 ps) and hold at
both corners, and misses one `axi_clk` setup path from `rst_n` (-19.4 ps)
and four slice port groups against the new bounds (`runs/rebudget.rst`).
The top's DRC, the scan shift and the own checks of this build had not
finished when this state was committed.

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/numerics.rst`),
  the review table (`doc/design_review.rst`, R1 to R18), the integration notes
  and the slice budget derivation (`doc/budget.rst`).
- Two Murphi models of the statistic exchange (`make model`), with no error.
- The bit-exact Python model, the full RTL of both levels and a self-checking
  testbench whose runs all pass, bit for bit against the model.
- Scan stitched by clock gate and location (four chains a slice, nine at
  the top, one of them for the `axi_clk` flops); the shift simulation
  flushes every chain of the final netlists.
- The one rebudget of the slice constraints (`doc/budget.rst`, Rebudget).
- The slice, signed off with the rebudgeted set (SIGNOFF PASS, flow of
  commit `0933612`, built by `make signoff` from an empty build folder).
- Both levels to GDS with `make signoff` from an empty build folder, ECO and
  Vt stages included.
- Coverage at 100% of lines and branches at both levels, in CI.
- The top's floorplan, clock, hold and route; the top's clock slew.

Open (each is listed in `signoff/pending` where signoff judges it):
- Top static IR drop: 2.83% VDD and 2.98% VSS against 1.6%, worst inside
  `u_slice0`, in the top of the clean build; cause not yet read.
- Flat timing of the clean build: `gw_bank` of the far slices 596.5 ps
  against 560 ps, `u_slice3/in_last` 564.8 ps, `u_slice2/scan_out[3]` in
  `func` 592.1 ps against 350 ps, `u_slice3/wb_data[2]` early -75.6 ps
  against -70 ps, and setup -19.4 ps from `rst_n` into `u_regs`; to be
  closed in the top's layout.
- The top's DRC, the scan shift and the own checks on the clean build (the
  earlier layouts passed all three).
- The top's `scan_in[3]` drives `u_slice1/scan_in[2]` over an unbuffered
  58 fF net at global route (818 ps of slew at the slice pin); the ECO
  stage mends its timing, but the long net stays unrepeated.
- Top timing paths that need an RTL change: the residual skid's gamma bit
  runs from the east column to the join and back to the skid's clock gates
  (-45.5 ps at global route, taken up by the later stages in top route 10).
- The hand-off views (`make handoff`, written, not yet run on a signed-off
  top) and the release.
- Three surviving mutants (top #105, slice #4 and #109) are shown to be
  equivalent at the ports in `runs/mutants.rst`; signoff still counts
  them as survivors, within its limits.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff (flow of commit `0933612`, clean build): setup +5.7 ps, hold +5.1 ps; top signoff of the same build: slack passes (flow: setup +5.26 ps, hold +9.95 ps) | `runs/rebudget.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis (estimate corrected to 46,500; ceiling 52,000) | `doc/plan.rst` (Design size) |
| top size | about 15,000 cells, corrected to 54,000, ceiling 108,000 | 53,416 logic cells after synthesis; signoff size passes (commit `8e3b7d7`) | `doc/plan.rst` (Design size) |
| SLVT share | at most 25% of cells | slice 3.8% (55,739 cells), top 6.0% (72,409), whole design 4.3% (layouts of commits `731f21d` and `8e3b7d7`) | `make check-vt-mix` |
| slice utilization | 54% | 53.68% (signoff, slice of the clean build, commit `0933612`); die 24,450.3 um2 against the 24,451 um2 goal | signoff goals |
| channels between slices | at most 12 um | 11.98 um (top of commit `8e3b7d7`) | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 609.34 x 299.70 um (2.03:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5, top on M2-M7; signoff routing passes at both levels (commits `731f21d`, `8e3b7d7`) | `runs/top_floorplan.rst` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, slow: `clk` latest register 523.1 ps, skew 88.8 ps; `axi_clk` 530.5 ps, skew 10.2 ps (clean build, flow of commit `0933612`) | `runs/rebudget.rst` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.22% (clean build, commit `0933612`); top 2.83% VDD, 2.98% VSS with its bumps as sources (same build, fails); the earlier top of commit `8e3b7d7` read 1.21% and 0.92% | `runs/rebudget.rst` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 (netlists of commits `731f21d` and `8e3b7d7`) | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20 (signoff run of commit `731f21d`); top 30 of 30 and 19 of 20 (signoff run of commit `8e3b7d7`) | `runs/mutants.rst` |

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
| `make handoff`, `make handoff-check-bad` | the hand-off views of the signed-off levels in `build/handoff` with their manifest, and the GDS read-back on its bad cases |

`.ci/run` installs what CI needs and runs, in five lanes side by side with
pinned thread counts, `make test`, `signoff run --only
lock,design,bench,coverage,mutants` at each level, the slice through global
placement with the floorplan and scan check, and `signoff run --early` at
both levels. On this machine it takes about 11 minutes.
