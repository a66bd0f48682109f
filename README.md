# Sestriere-XBAR

Sestriere-XBAR (block `xbar`) is a six-port mixed-criticality network-on-chip
switch for an ADAS SoC, built on ASAP7 at 937.5 MHz. It forwards 128-bit
flits of four traffic classes (ASIL-D, ASIL-B, QM real-time, QM best-effort)
between six links at one flit per output per cycle, with class order,
per-round bandwidth credits, earliest-deadline-first arbitration, end-to-end
SEC-DED checking and an AHB-Lite register file. It holds about 50,000
standard cells and twelve `fakeregfile_128x64` 1R1W macros, at three VCs per
port (`NUM_VC = 3`).

![Routed design](runs/routed.png)

## Status

The design is signed off. Release 1.0 is commit c3d972c. Run
`signoff-fourth` ([runs/release-1.0.rst](runs/release-1.0.rst)) built it
with `make signoff` in a fresh clone with an empty build folder: every
stage to a routed, filled and streamed GDS, the hand-off views with their
read-back, the full `signoff` in both modes (`func`, `shift`) at every
corner, the idle and partial power runs and the project's own checks. The
verdict was SIGNOFF PASS with 27 checks passing, every own check passed,
and `signoff run signoff/xbar.toml --release` on the same build gave
SIGNOFF PASS with 28 checks passing. The ECO round stopped twice and the
own checks once during that chain. Each stop was fixed in a commit, and
`make signoff` went on in the same clone from the first stage whose inputs
had changed, as the release record lists.

The RTL is frozen at commit 7ebaf66 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
The outline that the first routed run on it fixed is a 166.32 x 166.32 um
die with a 162 x 162 um core. A later RTL change needs a reason from a
report, a review finding or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.06666 ns) | routed and extracted, both modes: setup +14.8 ps at SS, hold +1.1 ps at FF | `signoff-fourth`, c3d972c |
| Throughput per output | 100% | 100% | `signoff-fourth`, c3d972c (bench `workload`) |
| Head latency | at most 9 cycles | 6 cycles | `signoff-fourth`, c3d972c (bench `workload`) |
| Placed cells | about 48,000 | 46,208 logic cells at synthesis, 59,331 after the tree, repair and ECO | `signoff-fourth`, c3d972c |
| Utilization | 52% | 51.19% | `signoff-fourth`, c3d972c |
| Outline | at most 1.2:1, die at most 27,663 um2 | 166.32 x 166.32 um die (27,662 um2), 162 x 162 um core, 1:1 | `signoff-fourth`, c3d972c |
| SLVT cells | at most 35% | 6.09% of 59,331 cells (own check) | `signoff-fourth`, c3d972c |
| Gated flops | at least 92% | 97.73% (own check) | `signoff-fourth`, c3d972c |
| Clock insertion | at most 350 ps | largest 321.6 ps at SS over 11,976 sinks (own check), mean 283.4 ps (sign-off) | `signoff-fourth`, c3d972c |
| Port register skew | within 30 ps of the mean | 19.8 ps | `signoff-fourth`, c3d972c |
| Clock slew | 60 ps at TT (sign-off) | 34.1 ps, 0 of 11,952 pins over | `signoff-fourth`, c3d972c |
| DRC, LVS, routing, antennas | clean | pass, 0 router violations | `signoff-fourth`, c3d972c |
| RTL comparison, equivalence, gate-level simulation | pass | pass | `signoff-fourth`, c3d972c |
| Static IR drop, full load | 2.4% of 0.7 V per rail | 1.63% VDD (11.4 mV), 1.39% VSS (9.7 mV) | `signoff-fourth`, c3d972c |
| Full-load power | (reference for the ratios) | 62.7 mW, 38.4 mW of it in the macros (estimate) | `signoff-fourth`, c3d972c |
| Idle power | at most 15% of full load | 13.49% of the standard-cell power (3.27 of 24.25 mW), no macro clocked | `signoff-fourth`, c3d972c |
| Partial-load power | at most 40% of full load | 27.82% (6.75 mW), only port 0's macros clocked | `signoff-fourth`, c3d972c |
| Mutants | 85% and 70% | 28 of 30, 19 of 20 | `signoff-fourth`, c3d972c |
| Coverage | 90% lines and branches | 100% lines, 100% branches | `signoff-fourth`, c3d972c, and `make bench-ci` in CI |

The run names are rows of [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something. `runs/signoff.csv` holds the
main figures of the release run, written by `signoff run --record`, and the
next run's record check compares with it.

## What is open

- Mutant 94 (an input port's region gate enable stuck open) survives. It
  changes only which flip-flops are clocked, never an output, and the
  testbench may not look inside the design, which sign-off's bench check
  enforces ([runs/mutants.rst](runs/mutants.rst)).
- Hold at FF is met with 1.1 ps to spare, below the 5 ps margin that the
  ECO round repairs to, because the round routes every signal net again
  after its repair ([runs/setup-closure.rst](runs/setup-closure.rst)).
- Paths and power through the macros rest on the kit's typical-only view of
  `fakeregfile_128x64` and a 3 mW estimate a macro, so they are estimates.
- The locked limits set the planned size at 96,000 cells, twice the
  specification's 48,000. The table above measures the cell count against
  48,000.
- `lock` is N/A in a fresh clone, which has no locked copy beside it, and
  `signoff run signoff/xbar.toml --only lock` passes in the working
  checkout.

The block is flat, so flat timing across a hierarchy of hardened blocks
does not apply.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Micro-architecture, pipeline, floorplan, clocks, derivation of sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, flit format, SEC-DED code, allocation order, faults, registers, resets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | Murphi models of the link protocol and the allocation pipeline |
| [doc/integration.rst](doc/integration.rst) | User guide for chip integration: pins, budgets, clocks, resets, scan, grid, hand-off views |
| [doc/power.rst](doc/power.rst) | Power of the three workloads, gated flops, static IR drop and the grid |
| [runs/](runs/) | Table of runs and records of the runs that decided something |

## Tools

The project needs the tools of an OpenROAD-flow-scripts installation
(OpenROAD, Yosys with `read_slang`, KLayout), Verilator, Icarus Verilog,
Python 3, rumur for `make model`, and the machine's `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, in three lanes side by side: testbench with mutants and coverage and the model cross-check (6 threads); self-tests of the own checks; flow through global placement with its checks, placement, then early sign-off beside the floorplan check and its self-test (`THREADS`) |
| `make bench` | Testbench on the RTL |
| `make model` | Murphi models (not in CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make cts`, `make route`, `make final` | Clock tree, global and detailed route, fill and the final database |
| `make eco` | Timing ECO round on the final database, with sign-off's parasitics once a sign-off run has extracted them |
| `make gds`, `make handoff-views` | GDS, and the LEF abstract, netlist, SPEF and Liberty view of each corner (SS, TT, FF) and the SDC of each mode, read back with OpenROAD and OpenSTA |
| `make routed-picture` | The layout picture above, from the final database |
| `make own-checks` | The project's own checks on the current build; fails when one cannot run |
| `make signoff` | Every stage from a clean checkout, then the full sign-off run, the idle and partial power runs and the own checks |

`THREADS` (default 8) sets the thread count of every flow stage and of `make bench-ci`, and runs
repeat exactly at a fixed count. `make signoff` took two and a half hours
at eight threads in run `signoff-third`, about one hour of it in the
sign-off run, the power runs and the own checks.
