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
route 15 in `runs/index.rst`, record `runs/rebudget.rst`), and again on the
same layout in the build of commit `d8647ae`. RTL is frozen at commit
`3fcafc5`; the later changes, each with its reason, are listed in
`doc/plan.rst` (RTL freeze).

The slice's port budgets were rebudgeted once from flat timing of the
layouts of commits `731f21d` and `8e3b7d7` (inputs 560 ps, outputs 350 and
-70 ps, scan ports by mode; `doc/budget.rst`, Rebudget).

The top of commit `d8647ae` (record `runs/top_closure.rst`) reaches GDS with
0 router markers. Its signoff run passes static IR drop (1.36% on VDD and
1.02% on VSS against 1.6%, with each slice's 48.2 mW now counted), hold,
electrical, parasitics, LVS, power, rtl, gatesim, bench, coverage, sdc,
mutants, routing, macros and the rest, and fails two: setup -49.29 ps on
the residual skid's path from its gamma bit through the ingress join to its
own `out_valid` register, and clock slew 60.5 ps against 60 ps at 3 of
16,417 clock pins. DRC passes.
Flat timing of this build passes insertion (533.1 ps) and skew (97.7 ps);
the far slices' `gw_bank` and `in_last` and the scan exit of `u_slice2`
are now within budget, and two scan ports miss theirs by 9.2 and 3.3 ps.
The scan shift flushes every chain (4 of 4 in the slice, 9 of 9 at the top)
and the own checks pass.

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
- The top's floorplan, clock, hold and route.
- The top's static IR drop, with the slices' current spread over their
  supply straps in the abstract (`runs/top_closure.rst`).

The flow of this commit carries four changes made after that build, each
from a cause read in it: the ingress join's state registers fixed at the
die's centre line, a clock leaf of its own for each egress memory, scan
repeaters and delay cells at the slice pins, and a second hold repair of
the input-port paths against the assembled design's clock. They have been
judged through global route only (top global route 17 and 18 in
`runs/index.rst`, record `runs/top_closure.rst`), and no layout of this
flow has been built; every layout figure in this README is that of the
build of commit `d8647ae`.

Open (each is listed in `signoff/pending` where signoff judges it):
- Top setup -49.29 ps on the residual skid's gamma bit to its `out_valid`
  register: the join's take logic was placed in the west column and
  `out_valid` in the spine, 210 um from its driver. The output skids keep
  their control registers beside their pins; an earlier run that placed
  only the input skids' ready registers there read -81.0 ps at global
  route (top global route 11 in `runs/index.rst`).
- Top clock slew 60.5 ps against 60 ps at 3 clock pins.
- Flat timing of the build of commit `d8647ae`: setup -53.7 ps on the same
  skid path, `axi_clk` hold -13.3 ps from `rst_n` into `u_regs` against the
  flat mean arrival, `u_slice1/scan_in[2]` in `func` 769.2 ps against
  760 ps (the top's unrepeated `scan_in[3]` net), `u_slice3/scan_out[3]`
  early -73.3 ps against -70 ps, and hold at the fast corner (-1.9 ps in
  `func`, -4.2 ps in `shift`).
- The hand-off views (`make handoff`, written, not yet run on a signed-off
  top; the top-only GDS view was added and its stream-out command was run
  by hand on the layout of commit `d8647ae`, not through `make`) and the
  release.
- The top's tree is balanced to the slice tree's insertion at the slice's
  clock stage (227.1 ps) and to the trunk's estimated arrival at the slice
  pins (295.8 ps); the routed slice reads 210.4 ps and the routed trunk
  about 260 ps, so the slices' flops arrive about 40 ps before the top's
  registers. This is the cause of the flat hold misses at the input ports
  and is not changed yet.
- Three surviving mutants (top #105, slice #4 and #109) are shown to be
  equivalent at the ports in `runs/mutants.rst`; signoff still counts
  them as survivors, within its limits.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | slice signoff (flow of commit `0933612`, clean build): setup +5.7 ps, hold +5.1 ps; top signoff of commit `d8647ae`: setup -49.29 ps at 2 endpoints (fails), hold passes | `runs/top_closure.rst` |
| uncertainty and OCV | setup 30 ps, hold 8 ps, 5% | in both SDC sets | `constraints/` |
| port budgets | link and statistic 400 ps, fabric 550 ps, AXI 1,000 ps | in the SDC; early signoff of the constraints passes | `signoff run --early` |
| row interval | at most 128 cycles | 128 | `make check-latency` |
| statistic latency | at most 24 cycles | 23 | bench, workload run |
| normalization latency | at most 32 cycles | 28 | bench, workload run |
| slice size | about 26,000 cells | 46,505 cells after synthesis (estimate corrected to 46,500; ceiling 52,000) | `doc/plan.rst` (Design size) |
| top size | about 15,000 cells, corrected to 54,000, ceiling 108,000 | 53,416 logic cells after synthesis; signoff size passes (commit `8e3b7d7`) | `doc/plan.rst` (Design size) |
| SLVT share | at most 25% of cells | slice 2.0% (55,408 cells), top 6.1% (71,812), whole design 3.0% (slice of the clean build, top of commit `d8647ae`) | `make check-vt-mix` |
| slice utilization | 54% | 53.68% (signoff, slice of the clean build, commit `0933612`); die 24,450.3 um2 against the 24,451 um2 goal | signoff goals |
| channels between slices | at most 12 um | 11.98 um (top of commit `d8647ae`) | `make check-channels` |
| outlines | top about 2:1, slice at most 2:1 | top 609.34 x 299.70 um (2.03:1), slice 208.66 x 117.18 um (1.78:1) | floorplan scripts |
| routing layers | slice M1-M5, top M1-M7, M8-M9 power | slice routed on M2-M5, top on M2-M7; signoff routing passes at both levels (commits `731f21d`, `8e3b7d7`) | `runs/top_floorplan.rst` |
| insertion delay, skew | 595 ps, 714 ps, skew 100 ps | flat timing, slow: `clk` latest register 533.1 ps, skew 97.7 ps; `axi_clk` 528.7 ps (top of commit `d8647ae`) | `runs/top_closure.rst` |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice 0.22% (clean build, commit `0933612`); top 1.36% VDD, 1.02% VSS with its bumps as sources and each slice at 48.2 mW (top of commit `d8647ae`) | `runs/top_closure.rst` |
| testbench | every run passes | 12 of 12 | `make test` |
| reset | no control output unknown after reset | 0 of 15 unknown (four-state Icarus run) | `make check-reset` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI signoff |
| scan shift | every chain flushes | slice 4 of 4, top 9 of 9 (final netlists of the slice of the clean build and the top of commit `d8647ae`) | `make scan-shift` |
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

`.ci/run` installs what CI needs and runs, in six lanes side by side with
pinned thread counts, `make test`, the own checks on their bad inputs
(`make checks-bad flat-timing-bad scan-shift-bad handoff-check-bad`),
`signoff run --only lock,design,bench,coverage,mutants` at each level, the
slice through global placement with the floorplan and scan check, and
`signoff run --early` at both levels. On this machine it takes about 11 minutes.
