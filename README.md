# Leoben-ARN

Leoben-ARN is the all-reduce, residual-add and RMS-normalization endpoint of
an inference accelerator's scale-up port. For each 8,192-wide row it adds the
peers' summed partial GEMM output, the local partial and the residual in
FP32, writes the new residual back, exchanges the row's sum of squares with
seven peer ranks and returns the rank's 1,024-element shard normalized and
scaled by gamma, in BF16. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
as four identical hardened slices (`arn_slice`) and a top (`leoben_arn`).

![assembled top level](runs/leoben_arn_assembled.png)

The assembled top level of clean build 23, streamed with the four slice
layouts merged and drawn on M2 to M5 only: the four slices in two rows
around the spine, each with its row-buffer and gamma memories, the egress
memories in the west column and the fabric skids along the east edge.

## Targets and results

Figures are from clean build 23 (record `runs/scan_enable.rst`): the
layouts of both levels built from an empty build folder with the flow of
commit `412454f`, then `make signoff` on them, with the slice's signoff
run and flat timing made again with its `scan_en` bounds of commit
`59290f8`.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff: setup +5.3 ps, hold +5.4 ps; top signoff: setup +5.3 ps, hold +7.8 ps (`scan_en` in `shift`; +10.1 ps in `func`) | `runs/scan_enable.rst` |
| scan enable | a buffered tree timed in `shift` | timed at both levels and in flat timing; worst `scan_en` hold +7.8 ps (top, signoff, FF), +15.1 ps in the slice (own `sta` run on its signoff parasitics); setup over 4.7 ns | `runs/scan_enable.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | met in the top's signoff run at every corner and mode | `signoff run` |
| flat timing | every slice port within its budget, both corners and modes | passes in all four runs: setup +5.3 ps (SS), hold +6.3 ps (`clk`, FF, `func`), +4.4 ps (`clk`, FF, `shift`) and +14.0 ps (`axi_clk`, FF); every port of every slice instance within budget, the closest 18.5 ps inside it (`u_slice0/sc_slot[3]`, early, FF) and `scan_en` 45.9 ps inside its own | `make flat-timing` |
| slice rebudget | exactly once, from the first flat timing run with extracted parasitics | once, from the third such run: missed, since the first two were passed over | `doc/budget.rst` (Rebudget) |
| row interval | at most 128 cycles in layers of at least ten rows (peers within 900 cycles, each gamma load in the last row of the layer before it) | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis (estimate corrected to 46,500; ceiling 52,000) | `doc/plan.rst` (Design size) |
| top size | about 15,000 cells, corrected to 54,000, ceiling 108,000 | 53,090 logic cells after synthesis, 72,120 placed; signoff size passes | `doc/plan.rst` (Design size) |
| SLVT share | at most 25% of cells | slice 2.0% (55,411 cells), top 5.9% (72,120), whole design 3.0% | `make check-vt-mix` |
| slice utilization | 54% | 53.68% (slice signoff); die 24,450.3 um2 against the 24,451 um2 goal | signoff goals |
| channels between slices | at most 12 um | 11.98 um | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 609.34 x 299.70 um (2.03:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5, top on M2-M7; signoff routing passes at both levels | signoff |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, SS: `clk` latest register 529.4 ps, skew 74.5 ps; `axi_clk` 507.5 ps, skew 10.8 ps | `make flat-timing` |
| port registers | within 30 ps of the mean clock arrival (signoff limit 50 ps in `func`, 500 ps in `shift`) | `func`: `clk` 26.3 ps, `axi_clk` 7.0 ps (SS); `shift`, where `scan_en` makes every scan flop a port register: `clk` 31.3 ps at the top and 28.3 ps in the slice, over the 30 ps of the plan | `signoff run` |
| clock slew | 60 ps (kit) | 57.0 ps at TT | `signoff run` |
| electrical | slew, capacitance and fanout within the kit's limits | no pin over; worst slew 319.7 ps against 320 ps | `signoff run` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.22% VDD, 0.21% VSS; top 1.09% VDD, 0.97% VSS with its bumps as sources | `signoff run` |
| power | estimate about 0.31 W | 249.8 mW at TT in the workload, each slice at 48.2 mW | `signoff run` |
| DRC, LVS | clean | pass at both levels | `signoff run` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | `runs/mutants.rst` |

Figures that rest on ideal clocks, on placement estimates of the wires or on
the fakeram models, which have only a typical timing view, are estimates.

## Status

The design is signed off at commit `59290f8`, and release 1.0 (commit
`0c3a0f7`) is the last release. In clean build 23 (`runs/scan_enable.rst`)
the layouts of both levels were built from an empty build folder with the
flow of commit `412454f`, whose ECO stage repairs the hold of `scan_en`
for `shift`. `make signoff` on them gave SIGNOFF PASS at the top (30
checks) and at the slice (29 checks, once its signoff record had been
renewed for the two figures that timing `scan_en` moves), and every own
check passed but flat timing, which found `scan_en` at the slice pins
later than the scan inputs' bound. With `scan_en` bounds of its own in the
slice's set, which no layout reads, the slice's signoff run gave SIGNOFF
PASS again (29 checks, the `lock` compared) and flat timing passed in all
four runs. The figures are therefore from two signoff runs of the slice
and two flat timing runs, not from one `make signoff`. `make handoff` and
`signoff run --release` have not been run on this build, so the hand-off
views are those of release 1.0, whose constraints held `scan_en` by case
analysis in every mode. `signoff/pending` is empty. The slice is signed
off with the one rebudgeted slice constraint set (`doc/budget.rst`,
Rebudget), which was taken from the third flat timing run with extracted
parasitics, not from the first as the specification asks. RTL is frozen
at commit `3fcafc5`; the later changes, each with its reason, are listed
in `doc/plan.rst` (RTL freeze).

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
- `scan_en` timed in `shift` at both levels, in the slice's timing model
  and in flat timing, with its hold repaired in the ECO stage.
- Both levels signed off on the layouts of clean build 23, with flat
  timing, insertion and skew across both levels.
- Coverage at 100% of lines and branches at both levels, in CI.
- The hand-off views (`make handoff`) of release 1.0.

Open:
- The slice constraint set was rebudgeted once, as asked, but from the
  third flat timing run with extracted parasitics, where the specification
  asks for the first. The first run lacked the parasitics of the top's
  clock trunk, and the second had the spine's per-slice registers merged
  and 240.4 ps of skew across the levels, so both were passed over
  (`doc/budget.rst`, Rebudget, with their figures). A second rebudget would
  break the rule of exactly one, so this stays a miss. The `scan_en`
  bounds were set later, when the port was first timed, and are not part
  of the rebudget.
- In `shift` every scan flop is a port register through `scan_en`, and the
  top's stand within 31.3 ps of the mean at SS (the slice's within
  28.3 ps), over the 30 ps of the plan and within signoff's 500 ps.
- The hand-off views and the release checks of clean build 23 (`make
  handoff`, `signoff run --release`) have not been run.
- The top's worst slew pin stands 0.3 ps under the limit (319.7 ps against
  320 ps at `_3010_/Y`, an `INVx1` after a spine register that drives a
  slice input). The ECO stage's `repair_design -slew_margin 10` leaves nets
  that end on a slice pin, so its margin does not reach them
  (`runs/release.rst`, Open).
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
