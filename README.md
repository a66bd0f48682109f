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

The design is not signed off. `make signoff` rebuilds every stage from a
clean checkout to a routed, filled and streamed GDS, runs the full
`signoff` in both modes (`func`, `shift`) at every corner, the idle and
partial power runs and the project's own checks. The latest such run is
`signoff-third` ([runs/signoff-third.rst](runs/signoff-third.rst)), from a
fresh clone: SIGNOFF OPEN, with 25 checks passing and two open, the clock
slew at six ungated registers and the port skew, 0.6 ps over its 30 ps
goal. Both misses are listed in `signoff/pending` with their figures, and
below.

The RTL is frozen at commit 7ebaf66 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
The outline that the first routed run on it fixed is a 166.32 x 166.32 um
die with a 162 x 162 um core, at 50.3% utilization as the plan defines it
(51.0% in `signoff-third`).
A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.06666 ns) | routed and extracted, both modes: setup +5.5 ps at SS, hold +4.5 ps at FF | `signoff-third` |
| Throughput per output | 100% | 100% | `signoff-third` (bench `workload`) |
| Head latency | at most 9 cycles | 6 cycles | `signoff-third` (bench `workload`) |
| Placed cells | about 48,000 | 51,279 placed (46,208 logic cells at synthesis), 58,907 after the tree, repair and ECO | `signoff-third` |
| Utilization | 52% | 51.0% | `signoff-third` |
| Outline | at most 1.2:1 | 166.32 x 166.32 um die, 162 x 162 um core, 1:1 | `signoff-third` |
| SLVT cells | at most 35% | 5.72% of 58,907 cells (own check) | `signoff-third` |
| Gated flops | at least 92% | 97.73% (own check) | `signoff-third` |
| Clock insertion | at most 350 ps | largest 321.4 ps at SS (own check), mean 284 ps (sign-off) | `signoff-third` |
| Port register skew | within 30 ps of the mean | 30.6 ps (not met) | `signoff-third` |
| Clock slew | 60 ps at TT (sign-off) | 91.7 ps at 6 of 11,952 pins (not met) | `signoff-third` |
| DRC, LVS, routing, antennas | clean | pass, 0 router violations | `signoff-third` |
| RTL comparison, equivalence, gate-level simulation | pass | pass | `signoff-third` |
| Static IR drop, full load | 2.4% of 0.7 V per rail | 1.66% (11.6 mV) | `signoff-third` |
| Full-load power | (reference for the ratios) | 62.6 mW, 38.4 mW of it in the macros | `signoff-third` |
| Idle power | at most 15% of full load | 13.28% of the standard-cell power (3.21 of 24.20 mW), no macro clocked | `signoff-third` |
| Partial-load power | at most 40% of full load | 27.67% (6.70 mW), only port 0's macros clocked | `signoff-third` |
| Mutants | 85% and 70% | 27 of 30, 18 of 20 | `signoff-third` |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | `signoff-third`, and `make bench-ci` in CI |

The run names are rows of [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something. `runs/signoff.csv` holds the
main figures of the last full run, written by `signoff run --record`, and
the next run's record check compares with it.

## What is open

- Clock slew at TT is 91.7 ps at six clock pins of ungated registers on
  `clk`, against 60 ps. The tree builder puts the few ungated registers
  (`rx_valid_q`, `rx_vc_q`, `time_base_q`, `pN_tx_valid`) on leaf nets that
  span up to 91 um. The same registers set the port skew, 30.6 ps against
  30 ps. Splitting those leaf nets has not been tried
  ([runs/cts-lift.rst](runs/cts-lift.rst)).
- Both misses are rows of `signoff/pending`. No check failed outside them,
  and every own check ran and passed on the final database: scan shift
  through all eight chains, the four-state reset check on the RTL, the
  synthesized and the final netlists, gated flops, SLVT share,
  utilization and aspect ratio, clock insertion, power ratios and IR drop
  per rail (1.66% VDD, 1.39% VSS).

The locked limits set the planned size at 96,000 cells, twice the
specification's 48,000. The table above measures the cell count against
48,000.

The block is flat, so flat timing across a hierarchy of hardened blocks
does not apply.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Micro-architecture, pipeline, floorplan, clocks, derivation of sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, flit format, SEC-DED code, allocation order, faults, registers, resets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | Murphi models of the link protocol and the allocation pipeline |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration |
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
| `make ci` | The test command: testbench with mutants and coverage, model cross-check, self-tests of the own checks, flow through global placement with its checks, early sign-off, floorplan check and its self-test |
| `make bench` | Testbench on the RTL |
| `make model` | Murphi models (not in CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make cts`, `make route`, `make final` | Clock tree, global and detailed route, fill and the final database |
| `make eco` | Timing ECO round on the final database, with sign-off's parasitics once a sign-off run has extracted them |
| `make gds`, `make handoff-views` | GDS, and the LEF abstract, netlist, SPEF, SDC and one Liberty view a corner |
| `make own-checks` | The project's own checks on the current build; fails when one cannot run |
| `make signoff` | Every stage from a clean checkout, then the full sign-off run, the idle and partial power runs and the own checks |

`THREADS` (default 8) sets the thread count of every flow stage, and runs
repeat exactly at a fixed count. `make signoff` took two and a half hours
at eight threads in run `signoff-third`, about one hour of it in the
sign-off run, the power runs and the own checks.
