# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![assembled top level](runs/leoben_arn_assembled.png)

The assembled top level of commit `169f618` (top route 21 in
`runs/index.rst`), streamed with the four slice layouts merged and drawn on
M2 to M5 only: the four slices in two rows around the spine, each with its
row-buffer and gamma memories, the egress memories in the west column and
the fabric skids along the east edge.

## Targets and results

Figures are from the top of commit `169f618` (top route 21, built from its
clock stage in the build folder of the clean build of commit `0933612`)
and the slice of that clean build, unless a row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff: setup +5.7 ps, hold +5.1 ps; top signoff: setup +5.2 ps, hold +10.1 ps | `runs/top_closure.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | met in the top's signoff run at every corner and mode | `signoff run` |
| flat timing | every slice port within its budget, both corners and modes | passes in all four runs: setup +5.2 ps (SS), hold +6.0 ps (`clk`, FF) and +14.0 ps (`axi_clk`, FF); every port of every slice instance within budget, the closest 29.2 ps inside it | `make flat-timing` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis (estimate corrected to 46,500; ceiling 52,000) | `doc/plan.rst` (Design size) |
| top size | about 15,000 cells, corrected to 54,000, ceiling 108,000 | 53,090 logic cells after synthesis, 72,117 placed; signoff size passes | `doc/plan.rst` (Design size) |
| SLVT share | at most 25% of cells | slice 2.0% (55,408 cells), top 5.9% (72,117), whole design 3.0% | `make check-vt-mix` |
| slice utilization | 54% | 53.68% (signoff, slice of the clean build); die 24,450.3 um2 against the 24,451 um2 goal | signoff goals |
| channels between slices | at most 12 um | 11.98 um | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 609.34 x 299.70 um (2.03:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5, top on M2-M7; signoff routing passes at both levels | signoff |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, SS: `clk` latest register 529.4 ps, skew 74.5 ps; `axi_clk` 507.4 ps, skew 10.8 ps | `make flat-timing` |
| port registers | within 30 ps of the mean clock arrival (signoff limit 50 ps) | `clk` 26.3 ps, `axi_clk` 7.0 ps (SS) | `signoff run` |
| clock slew | 60 ps (kit) | 57.0 ps at TT | `signoff run` |
| electrical | slew, capacitance and fanout within the kit's limits | no pin over; worst slew 319.7 ps against 320 ps | `signoff run` |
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

Both levels give SIGNOFF PASS, and the project's own checks pass, but the
design is not yet signed off as a whole: that needs one `make signoff` from
an empty build folder, which has not been completed for the present commit.

The slice signs off with the one rebudgeted slice constraint set:
`signoff run` gives SIGNOFF PASS with 29 checks on the slice that
`make signoff` built from an empty build folder with the flow of commit
`0933612` (slice route 15 in `runs/index.rst`, record `runs/rebudget.rst`).
Its ECO stage was rerun with the flow of commit `169f618` and its GDS,
netlist and views came out byte for byte the same. RTL is frozen at commit
`3fcafc5`; the later changes, each with its reason, are listed in
`doc/plan.rst` (RTL freeze).

The top of commit `169f618` (top route 21, record `runs/top_closure.rst`,
section "Clock balance behind the slice's clock pin") was built from its
clock stage in the build folder of that clean build. Its signoff run
(`signoff run signoff/leoben_arn.toml`) gives SIGNOFF PASS with 29 checks,
and `signoff/pending` is empty. Flat timing of the assembled design passes
at SS and FF in both modes with every slice port within its budget, the
scan shift flushes every chain, the own checks pass, and `make handoff`
builds every view of this layout. `signoff run --release` on these two
layouts gives SIGNOFF PASS at both levels (29 checks at the slice, 30 at the
top), but it is not the release run, and no release is made.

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
- The top, signed off against that slice (SIGNOFF PASS, top route 21).
- Flat timing with every slice port within budget, insertion and skew
  across both levels (top route 21).
- Coverage at 100% of lines and branches at both levels, in CI.
- The hand-off views (`make handoff`) of the layout of commit `169f618`.

Open:
- `make signoff` from an empty build folder at the present commit, and
  release 1.0 with `signoff run --release` at both levels. In the clean
  build of commit `0933612` the slice took about three hours to its GDS, and
  the top's ECO stage, which reads the routed slice, waits for it.
- The top's worst slew pin stands 0.3 ps under the limit (319.7 ps against
  320 ps at `_3010_/Y`, an `INVx1` after a spine register); the ECO stage's
  10% slew margin did not reach it, and why was not read.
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
