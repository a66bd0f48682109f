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

Release 1.1 is signed off at commit e939c4e. Run `signoff-seventh`
([runs/release-1.1.rst](runs/release-1.1.rst)) built it with one
uninterrupted `make signoff THREADS=8` in a fresh clone with an empty build
folder and an empty HOME, beside the locked copy of the limits and the
testbench: every stage to a routed, filled and streamed GDS, the hand-off
views with their read-back, the full `signoff` in both modes (`func`,
`shift`) at every corner, the idle and partial power runs and the
project's own checks. The verdict was SIGNOFF PASS with 28 checks passing,
`lock` among them, every own check passed, and `signoff run
signoff/xbar.toml --release` on the same build gave SIGNOFF PASS with 29 checks passing (run `release-1.1`).
Clock network power at full load fell from 11.09 mW in release 1.0 to
5.092 mW.

Release 1.1 recovers standard-cell power in the clock network and measures
power over the 1,920 cycles of full load that the workload run holds. The
RTL and the testbench are those of release 1.0. Each gated branch of the
clock tree is rebuilt as one level of sized leaf buffers, without dummy
loads ([runs/clock-power.rst](runs/clock-power.rst)), the scan chains are
stitched through one clock gate's flops at a time
([runs/hold-buffers.rst](runs/hold-buffers.rst)), and the ECO round routes
only the nets that it changed ([runs/eco-round.rst](runs/eco-round.rst))
and upsizes the driver of any pin over its slew or load limit. With fewer
clock and hold buffers the same logic filled 48.36% of release 1.0's core
(run `signoff-fifth`), so release 1.1 sizes the core from the measured
growth: a 157.68 um core in a 162.00 um die (the plan's core size section,
reviewed as O1 to O5 in the design review). The pin windows keep their
places relative to the die, so the SoC must take the pins from release
1.1's LEF abstract.

Release 1.2 keeps a flit read with a double error inside its packet, so
that the clean packets behind it are delivered, other inputs' packets for
the same output VC do not wait for it, and a packet reaches its receiver
with the flit in error or not at all (the interface's double errors), and
`ID` reads 0x5842_0101. It also times `scan_en` in mode `shift`. It is a
new layout from the RTL with the full flow, not an ECO, so every hand-off
view is new. Release 1.2 is signed off at commit ed9da2d. Run
`signoff-eleventh` ([runs/release-1.2.rst](runs/release-1.2.rst)) ran
`make signoff THREADS=8` in a fresh clone with an empty HOME. Its build
folder held the stages up to detailed routing of run `signoff-tenth` and
the final stage of run `balance-eco-first`, whose inputs are unchanged,
and `make` ran the ECO round, the GDS, the hand-off views, sign-off, the
power runs and the own checks anew. The verdict was SIGNOFF PASS with 29
checks passing, every own check passed, and `signoff run
signoff/xbar.toml --release` on the same build gave SIGNOFF PASS with 30
checks passing (run `release-1.2`). The ECO round now balances
the whole `clk` tree on the routed database, so that the port register
skew goal also holds in mode `shift`, where `scan_en` reaches every scan
flip-flop and every register counts as a port register: 23.4 ps there and
21.2 ps in `func`, against 30 ps. Later commits change documents and
records, add `make bench-vc6`, and mend the balance's step for a cell size
outside its lists, which no clock cell of this layout has (every one is a
listed size of `BUF` or `ICG`). That change cannot alter this layout's
balance, and the chain was not run again at it.

The scripts, patches and sign-off configurations of functional ECO 1, an
ECO on release 1.1's database that release 1.2 no longer uses, stay under
`eco/`, outside the build and CI. They run as of commit d044cc8.

Release 1.0 is signed off at commit c3d972c on the 166.32 um die. Run
`signoff-fourth` ([runs/release-1.0.rst](runs/release-1.0.rst)) gave
SIGNOFF PASS with 27 checks passing, and `signoff run signoff/xbar.toml
--release` on the same build SIGNOFF PASS with 28. That chain was resumed
three times after fixes, as its record lists.

The RTL is frozen at commit 7ebaf66 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets

Release 1.0 is run `signoff-fourth` at commit c3d972c, with its power and
drop measured again over the full-load window in run `power-window-1.0`.
Release 1.1 is run `signoff-seventh` at commit e939c4e, with its sign-off,
its idle and partial power runs and its own checks.
Release 1.2 is run `signoff-eleventh` at commit ed9da2d, with its sign-off,
its idle and partial power runs and its own checks.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| Clock | 937.5 MHz (1.06666 ns) | setup +14.8 ps at SS, hold +1.1 ps at FF, both modes | setup +16.0 ps at SS, hold +5.0 ps at FF, both modes | setup +12.8 ps at SS, hold +5.0 ps at FF, both modes; `scan_en` timed in shift |
| Throughput per output | 100% | 100% | 100% | 100% |
| Head latency | at most 9 cycles | 6 cycles | 6 cycles | 6 cycles |
| Placed cells | about 48,000 | 46,208 logic cells at synthesis, 59,331 after the tree, repair and ECO | 46,208 at synthesis, 54,582 after the tree, repair and ECO | 50,601 at synthesis, 54,562 after the tree, repair and ECO |
| Utilization | 52% | 51.19% | 50.98% | 51.05% |
| Outline | at most 1.2:1, die at most 26,245 um2 (27,663 for 1.0) | 166.32 x 166.32 um die (27,662 um2), 162 x 162 um core, 1:1 | 162.00 x 162.00 um die (26,244 um2), 157.68 x 157.68 um core, 1:1 | 162.00 x 162.00 um die (26,244 um2), 157.68 x 157.68 um core, 1:1 |
| SLVT cells | at most 35% | 6.09% of 59,331 cells (own check) | 2.83% of 54,582 cells (own check) | 2.48% of 54,562 cells (own check) |
| Gated flops | at least 92% | 97.73% (own check) | 97.73% (own check) | 97.73% (own check) |
| Clock insertion | at most 350 ps | largest 321.6 ps at SS over 11,976 sinks (own check), mean 283.4 ps (sign-off) | largest 329.4 ps at SS over 11,976 sinks (own check), mean 259.0 ps (sign-off) | largest 312.6 ps at SS over 11,976 sinks (own check), mean 268.1 ps at SS (sign-off) |
| Port register skew | within 30 ps of the mean | 19.8 ps | 22.2 ps | 21.2 ps in `func`; 23.4 ps in `shift`, where every register is a port register |
| Clock slew | 60 ps at TT (sign-off) | 34.1 ps, 0 of 11,952 pins over | 52.6 ps, 0 of 11,952 pins over | 45.3 ps, 0 of 11,952 pins over |
| Clock network power, full load | at most 8.32 mW (25% below 1.0) | 11.094 mW | 5.092 mW | 5.154 mW |
| Hold buffers | at most 2,042 (half of 1.0's, aim) | 4,243 | 1,966 (own check) | 1,659 (own check) |
| DRC, LVS, routing, antennas | clean | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations |
| RTL comparison, equivalence, gate-level simulation | pass | pass | pass | pass |
| Static IR drop, full load | 2.4% of 0.7 V per rail | 1.859% VDD, 1.597% VSS over the window (1.63% and 1.39% over the whole run) | 1.17% VDD, 1.19% VSS, and 1.40% and 1.87% with the bump array 15 um off (run `ir-offset-sixth`) | 1.26% VDD, 1.46% VSS (own check) |
| Full-load power | (reference for the ratios) | 66.75 mW over the window, 38.62 mW of it in the macros (estimate) | 60.94 mW, 38.65 mW in the macros (estimate) | 60.95 mW, 38.63 mW in the macros (estimate) |
| Idle power | at most 15% of full load | 11.10% of the standard-cell power (3.12 of 28.13 mW), no macro clocked | 12.28%, no macro clocked | 12.32%, no macro clocked |
| Partial-load power | at most 40% of full load | 23.82% (6.70 mW), only port 0's macros clocked | 25.69%, only port 0's macros clocked | 25.58%, only port 0's macros clocked |
| Mutants | 85% and 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches | 100% lines, 100% branches |

The run names are rows of [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something. `runs/signoff.csv` holds the
main figures of run `signoff-eleventh`, written by `signoff run --record`,
and the next run's record check compares with it.

## What is open

- Hold at FF is met with +5.0 ps in run `signoff-eleventh`, exactly the
  ECO round's margin: the round repairs hold to 5 ps before it routes and
  does not repair again after its own routing and extraction.
- The ECO round balances the `clk` tree before it splits the slow leaves,
  and does not balance again after its own routing, where it only reports
  the spread. In run `signoff-eleventh` every register lay within 23.4 ps
  of the mean after routing, against the balance's target of 24 ps and the
  goal of 30 ps. A layout whose split leaves landed further out would
  miss without a second balance.
- The flow's own timing of `scan_en` in shift reads hold met where
  sign-off read misses of up to 65.5 ps (run `signoff-eighth`); the cause
  was not found. The ECO round's buffer and hold cell on the port are sized
  from sign-off's figure, and `make scan-enable-report` read 10.6 ps more
  hold slack at FF than sign-off on the same database.
- The double-error cases run in CI at `NUM_VC` 3 only. `make bench-vc6`
  runs the `secded` and `core_reset` tests at `NUM_VC` 6 on a copy of the
  sources with the bench's constant and the top's default set to 6, and
  both pass there on the sources of commit ed9da2d. It is not part of
  `make ci`.
- Mutant 94 (an input port's region gate enable stuck open) survives. It
  changes only which flip-flops are clocked, never an output, and the
  testbench may not look inside the design, which sign-off's bench check
  enforces ([runs/mutants.rst](runs/mutants.rst)).
- The drop was signed off with a VDD bump at the die centre. The early
  analysis at 18 other offsets peaked at 3.30% with the array 15 um off in
  both directions, where sign-off's drop check then read 1.87%. Offsets off
  the axes and the diagonal were not run
  ([runs/bump-offsets.rst](runs/bump-offsets.rst)).
- The ECO round's incremental route stops with DRT-1231 at an untouched
  scan-enable or scan input pin, on release 1.0's database and again on
  release 1.2's (run `signoff-eighth`). The cause is not removed, and the
  round falls back to routing every signal net again on such a stop
  ([runs/eco-round.rst](runs/eco-round.rst)).
- A scan hop of 86 um from an ungated allocator flop to `p5_tx_valid`
  read 323 ps of slew against 320 ps once routed (run `signoff-sixth`).
  The ECO round now upsizes such a driver, but the stitcher still makes
  long hops between the gate groups, and the stages' 10% slew margin on
  estimated wires did not cover this one.
- The ungated registers keep the tree builder's branch with its delay
  chain, and the launching and capturing branches were not given more
  common path. A rebuild of the ungated branch failed on slew and
  insertion ([runs/clock-power.rst](runs/clock-power.rst)).
- Functional hold buffers rose from 1,189 in release 1.0 to about 1,700,
  on the input ports and the register paths into the macros, while those
  on shift paths fell from 3,054 to under 200
  ([runs/hold-buffers.rst](runs/hold-buffers.rst)).
- Paths and power through the macros rest on the kit's typical-only view of
  `fakeregfile_128x64` and a 3 mW estimate a macro, so they are estimates.
- The locked limits set the planned size at 96,000 cells, twice the
  specification's 48,000. The table above measures the cell count against
  48,000.
- `lock` is N/A in a clone that has no locked copy beside it. The release
  chains ran beside one, and `lock` passed there, as it does in the
  working checkout.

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
| `make ci` | The test command, in three lanes side by side: testbench with mutants and coverage, then the model cross-check (6 threads); self-tests of the own checks; flow through global placement with its checks, placement, then early sign-off beside the floorplan check and its self-test (`THREADS`) |
| `make bench` | Testbench on the RTL |
| `make bench-vc6` | The `secded` and `core_reset` tests at `NUM_VC` 6, under sign-off's design and bench checks on a copy of the sources in `build/bench-vc6/`; `BENCH_VC6_PATCH` applies a patch to the copy, such as a fault of `tests/faults/` |
| `make model` | Murphi models (not in CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make cts`, `make route`, `make final` | Clock tree, global and detailed route, fill and the final database |
| `make eco` | ECO round on the final database (`6_finish.*` copied to `6_final.*`): clock tree balance, leaf splits, slew and timing repair, with the final stage's parasitics |
| `make gds`, `make handoff-views` | GDS, and the LEF abstract, netlist, SPEF and Liberty view of each corner (SS, TT, FF) and the SDC of each mode, read back with OpenROAD and OpenSTA |
| `make routed-picture` | The layout picture above, from the final database |
| `make own-checks` | The project's own checks on the current build; fails when one cannot run |
| `make signoff` | Every stage from a clean checkout, then the sign-off run, the idle and partial power runs and the own checks |
| `make port-clock-report` | The port registers furthest from their clock's mean and the slowest register clock edges at SS, TT and FF, with the sign-off run's parasitics (a diagnostic) |
| `make scan-enable-report`, `make scan-enable-report-selftest` | Setup and hold of `scan_en` to every scan-enable pin in mode `shift` at SS and FF, with the sign-off run's parasitics, and the report run under the func constraints, where it must fail |

`THREADS` (default 8) sets the thread count of every flow stage and of `make bench-ci`, and runs
repeat exactly at a fixed count. `make signoff` took 3 hours 27 minutes
at eight threads in run `signoff-seventh`, about 70 minutes of it in the
sign-off run, the power runs and the own checks.
