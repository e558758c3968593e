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

The design is not signed off. The slice signs off: `signoff run` gives
SIGNOFF PASS with 28 checks on its layout of commit `731f21d`, under the
current limits with the outline as a die-area goal (slice route 13 in
`runs/index.rst`). RTL is frozen at commit `3fcafc5`; the later changes, each
with its reason, are listed in `doc/plan.rst` (RTL freeze).

The top built with the flow of commit `8e3b7d7` against that slice
(`runs/top_floorplan.rst`, top route 10) reaches GDS with 0 router markers.
Its full signoff run passes every check except clock slew, which is
61.8 ps against 60 ps on 2 of 16,396 clock pins: setup +5.3 ps, hold
+10.3 ps, port registers within the limit, DRC, LVS, routing, power
(57.6 mW) and IR drop (1.21% VDD and 0.92% VSS against the top's 1.6%) all
pass. Flat timing of the two layouts meets the insertion cap (535.5 ps) and
the skew across both levels (91.4 ps), and misses the slice port budgets,
mainly on the scan ports in `func`; the one rebudget of the slice
constraints has not been made. The project's own checks and the scan shift
simulation pass on these layouts.

The floorplan of this top places the units by data flow: the statistic
unit in a widened west column beside the `st_*` pins, the egress gather
between its memories and the fabric skids in the east column, with hold
mended by delay cells and the top's clock taps by column. The committed flow
(commit `98171b9`) also puts the ready registers of the input skids beside
their pins; that layout has reached global route only (setup -81.0 ps, with
the core reset to the skid readies now the worst path).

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
- The slice, signed off (SIGNOFF PASS, commit `731f21d`).
- Both levels to GDS with the committed flow of their commits, ECO and Vt
  stages included; a clean `make signoff` from an empty build folder has
  not been run.
- Coverage at 100% of lines and branches at both levels, in CI.
- The top's floorplan, clock, hold and route closed to one open signoff
  item (clock slew), with power and IR drop measured at the top.

Open (each is listed in `signoff/pending` where signoff judges it):
- Top clock slew: 61.8 ps against 60 ps at the typical corner on two
  clock pins of the egress (`u_egress/credits[4]`).
- Flat timing: setup -64.6 ps and slice inputs up to 741.7 ps against
  300 ps from `scan_in` in `func`, the far slice's `in_last` at 538.4 ps,
  slice outputs early down to -56.3 ps against -40 ps, and hold -4.7 ps on
  `axi_clk` from `rst_n`. The one rebudget of the slice constraints is to be
  made from these figures, with a budget per mode for the scan ports.
- Top timing paths that need an RTL change: the residual skid's gamma bit
  runs from the east column to the join and back to the skid's clock gates
  (-45.5 ps at global route, taken up by the later stages in top route 10).
- A clean `make signoff` from an empty build folder, and the hand-off
  views and release.
- Three surviving mutants (top #105, slice #4 and #109) are shown to be
  equivalent at the ports in `runs/mutants.rst`; signoff still counts
  them as survivors, within its limits.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff (commit `731f21d`): setup +6.5 ps, hold +5.3 ps; top signoff (commit `8e3b7d7`): setup +5.3 ps, hold +10.3 ps | `runs/top_floorplan.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis (estimate corrected to 46,500; ceiling 52,000) | `doc/plan.rst` (Design size) |
| top size | about 15,000 cells, corrected to 54,000, ceiling 108,000 | 53,416 logic cells after synthesis; signoff size passes (commit `8e3b7d7`) | `doc/plan.rst` (Design size) |
| SLVT share | at most 25% of cells | slice 3.8% (55,739 cells), top 6.0% (72,409), whole design 4.3% (layouts of commits `731f21d` and `8e3b7d7`) | `make check-vt-mix` |
| slice utilization | 54% | 53.79% on the slice of commit `731f21d`; die 24,450.3 um2 against the 24,451 um2 goal | `make check-utilization`, signoff goals |
| channels between slices | at most 12 um | 11.98 um (top of commit `8e3b7d7`) | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 609.34 x 299.70 um (2.03:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5, top on M2-M7; signoff routing passes at both levels (commits `731f21d`, `8e3b7d7`) | `runs/top_floorplan.rst` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, slow: `clk` latest register 535.5 ps, skew 91.4 ps; `axi_clk` 529.3 ps, skew 10.7 ps (layouts of commits `731f21d` and `8e3b7d7`) | `runs/top_floorplan.rst` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.24% VDD, 0.34% VSS; top 1.21% VDD, 0.92% VSS with its bumps as sources (signoff runs of commits `731f21d` and `8e3b7d7`) | `runs/top_floorplan.rst` |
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
