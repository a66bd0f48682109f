Release 1.1 chain
=================

Run ``signoff-fifth`` is one uninterrupted ``make signoff THREADS=8`` from
a fresh clone at commit e99600f, with an empty build folder and an empty
HOME, placed beside the locked copy of the limits and the testbench so
that sign-off's ``lock`` check runs. It started at 05:46 and ended after
150 minutes. Release 1.1 is not signed off: the run's sign-off failed one
goal.

How the run went
----------------

Every stage ran once, in order, and none stopped. A first chain at commit
c31a7d6 was stopped after six minutes, in synthesis, when the trial chain
showed that its ECO round would do nothing with hold at +0.9 ps. Commit
e99600f makes the round repair whenever hold is under its 5 ps margin, and
the chain was started again from an empty clone.

The stages gave the same database as the trial chain before it, which ran
the same scripts at other thread counts::

    cts: 54518 cells, 1312 SLVT (2.4%)
    eco: before, worst setup 11.5 ps, worst hold 0.9 ps
    eco: 88 new cells
    eco: 175 nets changed, wires of 0 of them cleared, 175 nets to route
    eco: 175 nets routed in 1 attempts
    eco: after, func setup 11.5/273.0 ps, func hold 19.3/2.3 ps, shift setup 783.4/886.4 ps, shift hold 23.5/6.1 ps (slow/fast)

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 419 s
    PASS  routing      6 of 6 items passed, 861 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  clocks       16 of 16 items passed, 1580 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail utilisation_pct/min: 48.36 (at least 50)
    SIGNOFF FAIL xbar (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=9190.8 wire_length_um=5.2624e+05 power_mw=61.023 setup_slack_ns=0.011503 hold_slack_ns=0.002317 ...

The goals that this release set passed::

    pass clock_latency_ns 0.28636 (at most 0.35)
    pass port_skew_ns 0.02197 (at most 0.03)
    pass clock_power_mw 5.2486 (at most 8.32)

The utilization goal holds the routed design between 50% and 52% of the
core. The core was fixed at RTL freeze from the first routed run, and
release 1.0 filled 51.19% of it. Release 1.1 took 743 um2 of clock and
hold buffers out of the same logic (cell area 9,190.8 against 9,933.8 um2),
so it fills 48.36%. Raising the figure again needs a smaller core, which is
a new floorplan with its pins, grid and bumps, and this release did not
make one. The goal stands in ``signoff/pending`` from commit 04b236d. Sign-off then ran
again on the same build in the same clone, after ``git pull`` to commit
964e1d9, which changed only that list, records and documents (run
``signoff-fifth-open``)::

    OPEN  goals        8 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN xbar (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release``, which allows nothing open, was not run.

Own checks
----------

The idle and partial power runs and every own check ran on the same build
and passed::

    scan_shift: PASS, 8 chains shift with their recorded length and inversion
    reset_xcheck: PASS, no control output is unknown after reset
    gated_flops: PASS, 97.73% of flops are gated (at least 92%)
    PASS  slvt_share: 2.87% of 54666 standard cells are SLVT (at most 35%)
    PASS  utilization: 48.36% (at most 52%)
    FIGURE clock_insertion_max_ps 342.9
    hold_count: PASS 1981 hold buffers, at most 2042
    power_ratios: PASS idle standard-cell power is 12.90% of the workload's (at most 15%)
    power_ratios: PASS partial standard-cell power is 26.13% of the workload's (at most 40%)
    ir_drop: PASS VDD drops 11.20 mV, 1.60% of 700 mV (at most 2.4%, 16.8 mV)
    ir_drop: PASS VSS drops 11.60 mV, 1.66% of 700 mV (at most 2.4%, 16.8 mV)
    own-checks: PASS, every check ran and passed

``make signoff`` returned an error because the sign-off verdict was FAIL.
``runs/signoff.csv`` holds the 16 figures that this run recorded.

.. list-table:: Release 1.0 and the release 1.1 chain
   :header-rows: 1

   * - Figure
     - ``signoff-fourth`` (1.0)
     - ``signoff-fifth`` (1.1)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL, 27 checks pass, utilization goal fails
   * - Setup at SS, hold at FF
     - +14.8 ps, +1.1 ps
     - +11.5 ps, +2.3 ps
   * - Clock network power, full load over the window
     - 11.094 mW
     - 5.249 mW
   * - Power, full load over the window
     - 66.746 mW
     - 61.023 mW
   * - Idle and partial ratios over the window
     - 11.10%, 23.82%
     - 12.90%, 26.13%
   * - Largest insertion, port skew, clock slew at TT
     - 321.6 ps, 19.8 ps, 34.1 ps
     - 342.9 ps, 22.0 ps, 51.4 ps
   * - Hold buffers
     - 4,243
     - 1,981
   * - Standard cells, SLVT share
     - 59,331, 6.09%
     - 54,666, 2.87%
   * - Cell area, utilization
     - 9,933.8 um2, 51.19%
     - 9,190.8 um2, 48.36%
   * - Wire
     - 506,268 um
     - 526,242 um
   * - IR drop at full load, VDD and VSS
     - 1.859%, 1.597% (window)
     - 1.596%, 1.659%
   * - Chain
     - resumed three times after fixes
     - one uninterrupted run, 150 minutes
