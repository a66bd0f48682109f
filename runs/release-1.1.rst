Release 1.1 chain
=================

Run ``signoff-seventh`` is one uninterrupted ``make signoff THREADS=8``
from a fresh clone at commit e939c4e, with an empty build folder and an
empty HOME, placed beside the locked copy of the limits and the testbench
so that sign-off's ``lock`` check runs. It started at 12:45 and ended at
16:12, after 3 hours 27 minutes (the sign-off verdict came after 2 hours 54 minutes). Its sign-off gave SIGNOFF PASS with 28 checks passing, every own check passed, and ``signoff run signoff/xbar.toml --release`` on the same build gave SIGNOFF PASS with 29 checks passing (run ``release-1.1``). Release 1.1 is signed off at commit e939c4e.

Release 1.1 took two chains on a new, smaller core before this one, and one
on release 1.0's core before that. Each is described below.

The smaller core
----------------

Run ``signoff-fifth`` (commit e99600f) was the first chain of release 1.1,
on the 162 um core fixed at RTL freeze. Its sign-off passed 27 checks and
failed one goal::

    FAIL  goals        8 of 9 items passed, 0 s
            fail utilisation_pct/min: 48.36 (at least 50)

The rebuilt clock branches and gate-grouped scan chains took 743 um2 of
clock and hold buffers out of the same logic (9,190.8 um2 of cells against
9,933.8 um2 in release 1.0), so it filled less of the same core. The
floorplan sized the core from the synthesised cell area times 1.33, the
growth of release 1.0. Commit 46b422c sizes it with the growth measured in
that run, 1.20, which gives a 157.68 um core in a 162.00 um die. The plan's
core size section has the derivation, and its review against the
requirements alone is O1 to O5 in the design review. The early drop on the
new grid was 2.08% at worst (run ``ir-early-sixth``), and ``make ci`` in a
fresh clone passed its 8 steps with the placed design at 48.9% (run
``ci-sixth``).

First chain on the new core
---------------------------

Run ``signoff-sixth`` was one uninterrupted ``make signoff THREADS=8``
from a fresh clone at commit 46b422c, from 09:42 to 13:18. Every stage ran
once and none stopped. Its sign-off passed every goal, the utilization at
50.98%, and failed one item::

    FAIL  electrical   11 of 13 items passed, 255 s
            fail slew/func/SS: 1 pins over; worst p5_tx_valid$_DFF_P_/SI 0.323 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst p5_tx_valid$_DFF_P_/SI 0.323 ns (at most 0.32)
    SIGNOFF FAIL xbar (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on that build. The slew miss is a scan hop of 86 um
from an SDFHx1 at the centre, which the ECO round did not look at. Commit
e939c4e makes the round upsize the driver of every pin over its slew or
load limit, and run ``eco-upsize-trial`` showed the fix on a copy of the
build (the ECO record in ``runs/`` has the lines). The chain was then
started again from an empty clone.

How the release chain went
--------------------------

Every stage ran once, in order, and none stopped. The stages up to the ECO
round wrote the same stage reports as run ``signoff-sixth``, and the round
did what it did in run ``eco-upsize-trial``::

    cts: 54453 cells, 1196 SLVT (2.2%)
    eco: before, worst setup 16.0 ps, worst hold -1.7 ps
    eco: before, 1 pins over their slew or load limit
    eco: u_switch_allocator.input_vc_open_nogate[5]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L for p5_tx_valid$_DFF_P_/SI
    eco: 81 new cells
    eco: 167 nets routed in 1 attempts
    eco: after, 0 pins over their slew or load limit
    eco: after, func setup 16.0/299.4 ps, func hold 23.8/5.0 ps, shift setup 776.8/887.7 ps, shift hold 28.3/7.8 ps (slow/fast)

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 64 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  crossings    7 of 7 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  grid         7 of 7 items passed, 295 s
    PASS  bench        16 of 16 items passed, 322 s
    PASS  macros       7 of 7 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  parasitics   3 of 3 items passed, 538 s
    PASS  electrical   13 of 13 items passed, 539 s
    PASS  corners      11 of 11 items passed, 540 s
    PASS  slack        36 of 36 items passed, 541 s
    PASS  coverage     4 of 4 items passed, 613 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  ir           2 of 2 items passed, 938 s
    PASS  routing      6 of 6 items passed, 1174 s
    PASS  rtl          7 of 7 items passed, 1255 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1589 s
    PASS  exceptions   3 of 3 items passed, 2082 s
    PASS  clocks       16 of 16 items passed, 2083 s
    PASS  constrained  19 of 19 items passed, 2083 s
    PASS  sdc          23 of 23 items passed, 2086 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL xbar (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL xbar (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL xbar (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    PASS  slvt_share: 2.83% of 54582 standard cells are SLVT (at most 35%)
    PASS  utilization: 50.98% (at most 52%)
    PASS  aspect ratio: 1.000 (at most 1.2)
    PASS  clock_insertion: max 329.4 ps at every one of 11976 sinks (at most 350 ps)

The goals of the release passed, among them the utilization that the run
on the 162 um core missed::

    utilisation_pct/min | 50.983 (at least 50)
    utilisation_pct/max | 50.983 (at most 52)
    clock_latency_ns | 0.25904 (at most 0.35)
    port_skew_ns | 0.022179 (at most 0.03)
    clock_power_mw | 5.0924 (at most 8.32)

``runs/signoff.csv`` holds the 16 figures that this run recorded.

Release
-------

``signoff run signoff/xbar.toml --release --out ... -j 7`` (run
``release-1.1``) started on the same build, in the same clone, as soon as
the chain's sign-off had printed its verdict at 15:39, while the chain's
power runs and own checks went on beside it, and ended at 16:13::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the chain's sign-off, and ``record``
compared the figures with those that the chain had just written.

Own checks
----------

The idle and partial power runs and every own check ran on the same build and passed:

::

    reset_xcheck: PASS, no control output is unknown after reset
    gated_flops: PASS, 97.73% of flops are gated (at least 92%)
    scan_shift: PASS, 8 chains shift with their recorded length and inversion
    PASS  slvt_share: 2.83% of 54582 standard cells are SLVT (at most 35%)
    PASS  utilization: 50.98% (at most 52%)
    FIGURE clock_insertion_max_ps 329.4
    hold_count: PASS 1966 hold buffers, at most 2042
    power_ratios: PASS idle standard-cell power is 12.28% of the workload's (at most 15%)
    power_ratios: PASS partial standard-cell power is 25.69% of the workload's (at most 40%)
    power_ratios: PASS idle clocks no macro
    power_ratios: PASS partial clocks only the macros of ports 0
    ir_drop: PASS VDD drops 8.17 mV, 1.17% of 700 mV (at most 2.4%, 16.8 mV)
    ir_drop: PASS VSS drops 8.33 mV, 1.19% of 700 mV (at most 2.4%, 16.8 mV)
    own-checks: PASS, every check ran and passed

.. list-table:: Release 1.0 and the chains of release 1.1
   :header-rows: 1

   * - Figure
     - ``signoff-fourth`` (1.0)
     - ``signoff-fifth`` (162 um core)
     - ``signoff-seventh`` (157.68 um core)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL, utilization goal fails
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, hold at FF
     - +14.8 ps, +1.1 ps
     - +11.5 ps, +2.3 ps
     - +16.0 ps, +5.0 ps
   * - Clock network power, full load over the window
     - 11.094 mW
     - 5.249 mW
     - 5.092 mW
   * - Power, full load over the window
     - 66.746 mW
     - 61.023 mW
     - 60.94 mW
   * - Idle and partial ratios over the window
     - 11.10%, 23.82%
     - 12.90%, 26.13%
     - 12.28%, 25.69%
   * - Largest insertion, port skew, clock slew at TT
     - 321.6 ps, 19.8 ps, 34.1 ps
     - 342.9 ps, 22.0 ps, 51.4 ps
     - 329.4 ps, 22.2 ps, 52.6 ps
   * - Hold buffers
     - 4,243
     - 1,981
     - 1,966
   * - Standard cells, SLVT share
     - 59,331, 6.09%
     - 54,666, 2.87%
     - 54,582, 2.83%
   * - Cell area, utilization
     - 9,933.8 um2, 51.19%
     - 9,190.8 um2, 48.36%
     - 9,177.6 um2, 50.98%
   * - Wire
     - 506,268 um
     - 526,242 um
     - 529,284 um
   * - IR drop at full load, VDD and VSS
     - 1.859%, 1.597% (window)
     - 1.596%, 1.659%
     - 1.17%, 1.19%
   * - Chain
     - resumed three times after fixes
     - one uninterrupted run, 150 minutes to the verdict
     - one uninterrupted run, 3 hours 27 minutes (the sign-off verdict came after 2 hours 54 minutes)
