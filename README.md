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

Release 1.0 is signed off at commit c3d972c. Run `signoff-fourth`
([runs/release-1.0.rst](runs/release-1.0.rst)) built it with `make signoff`
in a fresh clone with an empty build folder: every stage to a routed,
filled and streamed GDS, the hand-off views with their read-back, the full
`signoff` in both modes (`func`, `shift`) at every corner, the idle and
partial power runs and the project's own checks. The verdict was SIGNOFF
PASS with 27 checks passing, every own check passed, and `signoff run
signoff/xbar.toml --release` on the same build gave SIGNOFF PASS with 28
checks passing. The ECO round stopped twice and the own checks once during
that chain, and each stop was fixed in a commit and resumed in the same
clone, as the release record lists.

Release 1.1 recovers standard-cell power in the clock network and measures
power over the 1,920 cycles of full load that the workload run holds. The
RTL and the testbench are those of release 1.0. Each gated branch of the
clock tree is rebuilt as one level of sized leaf buffers, without dummy
loads ([runs/clock-power.rst](runs/clock-power.rst)), the scan chains are
stitched through one clock gate's flops at a time
([runs/hold-buffers.rst](runs/hold-buffers.rst)), and the ECO round routes
only the nets that it changed ([runs/eco-round.rst](runs/eco-round.rst)).

Release 1.1 is not signed off. Run `signoff-fifth`
([runs/release-1.1.rst](runs/release-1.1.rst)) was one uninterrupted
`make signoff THREADS=8` from a fresh clone at commit e99600f, beside the
locked copy of the limits and testbench. Its sign-off passed 27 checks,
`lock` among them, and failed one goal: routed utilization is 48.36%
against at least 50%, because the same logic with fewer clock and hold
buffers fills less of the core that was fixed at RTL freeze. That goal is
now listed in `signoff/pending`, and sign-off on the same build then read
SIGNOFF OPEN with 28 checks passing (run `signoff-fifth-open`).
`signoff run --release`, which allows nothing open, was not run. Clock
network power at full load fell from 11.09 to 5.25 mW.

The RTL is frozen at commit 7ebaf66 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
The outline that the first routed run on it fixed is a 166.32 x 166.32 um
die with a 162 x 162 um core. A later RTL change needs a reason from a
report, a review finding or a failing test.

## Targets

Release 1.0 is run `signoff-fourth` at commit c3d972c, with its power and
drop measured again over the full-load window in run `power-window-1.0`.
Release 1.1 is run `signoff-fifth` at commit e99600f, with its sign-off,
its idle and partial power runs and its own checks. Its stages gave the
same database as the trial chain before it.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Clock | 937.5 MHz (1.06666 ns) | setup +14.8 ps at SS, hold +1.1 ps at FF, both modes | setup +11.5 ps at SS, hold +2.3 ps at FF, both modes |
| Throughput per output | 100% | 100% | 100% |
| Head latency | at most 9 cycles | 6 cycles | 6 cycles |
| Placed cells | about 48,000 | 46,208 logic cells at synthesis, 59,331 after the tree, repair and ECO | 46,208 at synthesis, 54,666 after the tree, repair and ECO |
| Utilization | 52% | 51.19% | 48.36%, under the 50% goal (pending) |
| Outline | at most 1.2:1, die at most 27,663 um2 | 166.32 x 166.32 um die (27,662 um2), 162 x 162 um core, 1:1 | same outline |
| SLVT cells | at most 35% | 6.09% of 59,331 cells (own check) | 2.87% of 54,666 cells (own check) |
| Gated flops | at least 92% | 97.73% (own check) | 97.73% (own check) |
| Clock insertion | at most 350 ps | largest 321.6 ps at SS over 11,976 sinks (own check), mean 283.4 ps (sign-off) | largest 342.9 ps at SS over 11,976 sinks (own check), mean 286.4 ps (sign-off) |
| Port register skew | within 30 ps of the mean | 19.8 ps | 22.0 ps |
| Clock slew | 60 ps at TT (sign-off) | 34.1 ps, 0 of 11,952 pins over | 51.4 ps, 0 of 11,952 pins over |
| Clock network power, full load | at most 8.32 mW (25% below 1.0) | 11.094 mW | 5.249 mW |
| Hold buffers | at most 2,042 (half of 1.0's, aim) | 4,243 | 1,981 (own check) |
| DRC, LVS, routing, antennas | clean | pass, 0 router violations | pass, 0 router violations |
| RTL comparison, equivalence, gate-level simulation | pass | pass | pass |
| Static IR drop, full load | 2.4% of 0.7 V per rail | 1.859% VDD, 1.597% VSS over the window (1.63% and 1.39% over the whole run) | 1.596% VDD, 1.659% VSS |
| Full-load power | (reference for the ratios) | 66.75 mW over the window, 38.62 mW of it in the macros (estimate) | 61.02 mW, 38.63 mW in the macros (estimate) |
| Idle power | at most 15% of full load | 11.10% of the standard-cell power (3.12 of 28.13 mW), no macro clocked | 12.90% (2.89 of 22.39 mW), no macro clocked |
| Partial-load power | at most 40% of full load | 23.82% (6.70 mW), only port 0's macros clocked | 26.13% (5.85 mW), only port 0's macros clocked |
| Mutants | 85% and 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches |

The run names are rows of [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something. `runs/signoff.csv` holds the
main figures of run `signoff-fifth`, written by `signoff run --record`, and
the next run's record check compares with it.

## What is open

- Mutant 94 (an input port's region gate enable stuck open) survives. It
  changes only which flip-flops are clocked, never an output, and the
  testbench may not look inside the design, which sign-off's bench check
  enforces ([runs/mutants.rst](runs/mutants.rst)).
- Release 1.1 is not signed off. Its routed utilization, 48.36%, is under
  the 50% goal, because the outline stayed as fixed at RTL freeze while the
  clock and hold buffers shrank. The goal stands in `signoff/pending`, and
  a smaller core would need a new floorplan
  ([runs/release-1.1.rst](runs/release-1.1.rst)).
- Hold at FF is met with 2.3 ps to spare in release 1.1 (1.1 ps in
  release 1.0), below the 5 ps margin that the ECO round
  repairs to. The round judges its repair on the final stage's extraction
  with the new nets estimated, and the routed result reads less
  ([runs/eco-round.rst](runs/eco-round.rst)).
- Clock insertion in release 1.1 is 342.9 ps at its
  largest, 7 ps within the 350 ps cap. Routing put it 4 ps above the clock
  tree stage's estimate, and the late-sink lift acts only above 340 ps.
- The ECO round's incremental route stopped with DRT-1231 on the release
  1.0 database at an untouched scan input across a gcell line. The cause
  is not removed, and the round falls back to routing every signal net
  again on such a stop ([runs/eco-round.rst](runs/eco-round.rst)).
- The ungated registers keep the tree builder's branch with its delay
  chain, and the launching and capturing branches were not given more
  common path. A rebuild of the ungated branch failed on slew and
  insertion ([runs/clock-power.rst](runs/clock-power.rst)).
- Functional hold buffers rose from 1,189 to 1,819, on the input ports and
  the register paths into the macros, while those on shift paths fell from
  3,054 to 162 ([runs/hold-buffers.rst](runs/hold-buffers.rst)).
- Paths and power through the macros rest on the kit's typical-only view of
  `fakeregfile_128x64` and a 3 mW estimate a macro, so they are estimates.
- The locked limits set the planned size at 96,000 cells, twice the
  specification's 48,000. The table above measures the cell count against
  48,000.
- `lock` is N/A in a clone that has no locked copy beside it. Run
  `signoff-fifth` ran beside one, and `lock` passed there, as it does in
  the working checkout.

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
