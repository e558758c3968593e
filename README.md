# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![assembled top level](runs/leoben_arn_assembled.png)

The assembled top level of commit `e202cc7` (top route 19 in
`runs/index.rst`), streamed with the four slice layouts merged and drawn on
M2 to M5 only: the four slices in two rows around the spine, each with its
row-buffer and gamma memories, the egress memories in the west column and
the fabric skids along the east edge.

## Targets and results

Figures are from the top of commit `e202cc7` (top route 19, built from its
power grid stage in the build folder of the clean build of commit
`0933612`) and the slice of that clean build, unless a row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff: setup +5.7 ps, hold +5.1 ps; top signoff: setup +5.4 ps, hold +4.5 ps | `runs/top_closure.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | met in the top's signoff run at every corner and mode | `signoff run` |
| flat timing | every slice port within its budget, both corners and modes | setup +5.4 ps (SS); every slice input within budget; slice outputs early by up to 1.9 ps past -70 ps, and `axi_clk` hold -12.5 ps from `rst_n` (fails) | `make flat-timing` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis (estimate corrected to 46,500; ceiling 52,000) | `doc/plan.rst` (Design size) |
| top size | about 15,000 cells, corrected to 54,000, ceiling 108,000 | 53,090 logic cells after synthesis, 72,207 placed; signoff size passes | `doc/plan.rst` (Design size) |
| SLVT share | at most 25% of cells | slice 2.0% (55,408 cells), top 5.8% (72,207), whole design 2.9% | `make check-vt-mix` |
| slice utilization | 54% | 53.68% (signoff, slice of the clean build); die 24,450.3 um2 against the 24,451 um2 goal | signoff goals |
| channels between slices | at most 12 um | 11.98 um | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 609.34 x 299.70 um (2.03:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5, top on M2-M7; signoff routing passes at both levels | signoff |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, SS: `clk` latest register 530.1 ps, skew 96.1 ps; `axi_clk` 528.9 ps, skew 10.6 ps | `make flat-timing` |
| clock slew | 60 ps (kit) | 56.3 ps at TT | `signoff run` |
| electrical | slew, capacitance and fanout within the kit's limits | one pin at 332.0 ps against 320 ps (fails) | `signoff run` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.22%; top 1.09% VDD, 0.97% VSS with its bumps as sources | `signoff run` |
| power | estimate about 0.31 W | 249.8 mW at TT in the workload, each slice at 48.2 mW | `signoff run` |
| DRC, LVS | clean | pass at both levels | `signoff run` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20 (signoff run of commit `731f21d`); top 30 of 30 and 19 of 20 | `runs/mutants.rst` |

Figures that rest on ideal clocks, on placement estimates of the wires or on
the fakeram models, which have only a typical timing view, are estimates.

## Status

The design is not signed off. The slice signs off with the one rebudgeted
slice constraint set: `signoff run` gives SIGNOFF PASS with 29 checks on
the slice that `make signoff` built from an empty build folder with the flow
of commit `0933612` (slice route 15 in `runs/index.rst`, record
`runs/rebudget.rst`). RTL is frozen at commit `3fcafc5`; the later changes,
each with its reason, are listed in `doc/plan.rst` (RTL freeze).

The top of commit `e202cc7` (record `runs/top_closure.rst`, section "Build
of the flow of commit be76bae") reaches GDS with 0 router markers. Its
signoff run (`signoff run signoff/leoben_arn.toml`) gives SIGNOFF FAIL on
electrical alone: one pin, `u_ingress/place23091/A`, at 332.0 ps of slew
against 320 ps at SS. Setup, hold, clock slew, port skew, DRC, LVS, IR
drop, power and every check of function pass. Its flat timing passes
setup, insertion, skew and every slice input budget, and misses the two
items listed below. The scan shift flushes every chain and the own checks
pass. No `make signoff` from an empty build folder has been completed for
this commit: one was started and stopped when the machine ran out of
memory. `signoff run --release` has not been run, and no release is made.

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
- Coverage at 100% of lines and branches at both levels, in CI.
- The top's setup, hold, clock slew, port skew, DRC, LVS, routing, static
  IR drop and power at signoff (top route 19).
- The hand-off views (`make handoff`) of the layout of commit `e202cc7`.

Open (each is listed in `signoff/pending` where signoff judges it):
- Top electrical: one slew pin 12.0 ps over its limit at the end of a
  138 um net. The ECO stage's repair read it within the limit before its
  own route, and the Vt stage cannot resize it without a new route.
- Flat timing: `axi_clk` hold -12.5 ps (SS) from `rst_n` into
  `u_regs.read_tainted`, and the slices' early output budget missed by up
  to 1.9 ps. Both come from the top's tree, which is balanced to the slice
  tree's insertion at the slice's clock stage (227.1 ps) and to the trunk's
  estimated arrival at the slice pins; the routed slice reads 210.4 ps and
  the routed trunk arrives earlier than estimated, so the slices' flops
  arrive about 40 ps before the top's registers. The assembled design's
  mean clock arrival, from which the port budgets count, then lies on a
  slice flop at 447.9 ps, while the `axi_clk` register is clocked at
  560.1 ps.
- `make signoff` from an empty build folder for this commit, and release
  1.0 with `signoff run --release` at both levels.
- Three surviving mutants (top #105, slice #4 and #109) are shown to be
  equivalent at the ports in `runs/mutants.rst`; signoff still counts
  them as survivors, within its limits.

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
| `make top-picture` | the picture of the assembled top in `build/leoben_arn/6_final_assembled.png`, copied to `runs/` |
| `make handoff`, `make handoff-check-bad` | the hand-off views of the signed-off levels in `build/handoff` with their manifest, and the GDS read-back on its bad cases |

`.ci/run` installs what CI needs and runs, in six lanes side by side with
pinned thread counts, `make test`, the own checks on their bad inputs
(`make checks-bad flat-timing-bad scan-shift-bad handoff-check-bad`),
`signoff run --only lock,design,bench,coverage,mutants` at each level, the
slice through global placement with the floorplan and scan check, and
`signoff run --early` at both levels. On this machine it takes about 11 minutes.
