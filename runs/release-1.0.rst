Release 1.0
===========

Release 1.0 is commit c3d972c. Run ``signoff-fourth`` built it in a fresh
clone of the repository with an empty build folder and an empty HOME, with
``make signoff THREADS=8``, and ``signoff run signoff/xbar.toml --release``
then ran on the same build.

How the run went
----------------

The clone started at commit 3a15676 at 18:15. Synthesis, floorplan, power
grid, scan, placement, clock tree, global and detailed route and the final
database ran once, at that commit. ``make signoff`` then stopped three
times, and each stop was fixed by a commit that the clone took with
``git pull``, after which ``make signoff`` went on from the first stage
whose inputs had changed. The stamps of the flow record the hashes of each
stage's inputs, so no stage ran again on unchanged inputs.

.. list-table::
   :header-rows: 1

   * - Stop
     - Fix
     - Stages run again
   * - ECO round, DRT-1231 at ``g_port[4].u_input_port.stage_data[2][332]/SI``
     - 037820b: clear the wires of the cells beside new cells
     - ECO round
   * - ECO round, DRT-1231 at ``g_port[1].u_input_port.stage_data[0][331]/SI``
     - 69902b8: route every signal net again in the ECO round
     - ECO round, GDS, views, sign-off, power runs, own checks
   * - Own checks: the own reset and scan checks could not compile the
       macro model under Icarus (SIGNOFF PASS, own checks FAIL)
     - c3d972c: leave the model's edge counting out under Icarus
     - ECO round (nothing to repair on sign-off's parasitics), sign-off,
       power runs, own checks

The commits between 3a15676 and c3d972c changed ``flow/scripts/eco.tcl``,
the testbench and macro model, ``signoff/pending``, the documents and the
run records. None of them is an input of the stages before the ECO round.
The pending rows were cleared (commit 4763a1b) before the first sign-off
run, on an own extraction of the routed design that read 33.9 ps of clock
slew at TT and 22.8 ps of port skew.

Result
------

``make signoff`` at c3d972c::

    PASS  slack        36 of 36 items passed, 324 s
    PASS  routing      6 of 6 items passed, 849 s
    PASS  gatesim      24 of 24 items passed, 938 s
    PASS  drc          3 of 3 items passed, 983 s
    PASS  mutants      2 of 2 items passed, 1067 s
    PASS  clocks       16 of 16 items passed, 1298 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xbar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: verdict SIGNOFF PASS, exit 0

The sign-off run at 69902b8 on the same build had given the same verdict
and the same 16 recorded figures. ``lock`` is N/A in the clone, which has
no locked copy beside it. ``signoff run signoff/xbar.toml --only lock``
passes in the working checkout.

``signoff run signoff/xbar.toml --release``::

    PASS  clocks       16 of 16 items passed, 1622 s
    PASS  sdc          23 of 23 items passed, 1623 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xbar: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the release run with the figures that the
``make signoff`` run had just written to ``runs/signoff.csv``.

The own checks then ran on the same build and passed::

    scan_shift: PASS, 8 chains shift with their recorded length and inversion
    reset_xcheck: PASS, no control output is unknown after reset
    gated_flops: PASS, 97.73% of flops are gated (at least 92%)
    PASS  slvt_share: 6.09% of 59331 standard cells are SLVT (at most 35%)
    PASS  utilization: 51.19% (at most 52%)
    clock_insertion: own 11976 sinks against sign-off's 11964, a difference of 12; the timer lists 11964 register clock pins
    PASS  clock_insertion: max 321.6 ps at every one of 11976 sinks (at most 350 ps)
    FIGURE idle_power_ratio_pct 13.49
    FIGURE partial_power_ratio_pct 27.82
    power_ratios: PASS, idle and partial-load targets met
    ir_drop: PASS, every rail within 2.4% of 700 mV
    own-checks: PASS, every check ran and passed

The 12 sinks that the own insertion check reads beyond sign-off's tree
count are the macros' ``wclk`` pins, which the timer does not list as
register clock pins.

The hand-off views were built from the final database and read back::

    readback: LEF macro xbar BLOCK, 166.320 x 166.320 um, 1748 signal pins, 2 supply pins, 1807 pin shapes, 13 obstructions
    readback: Liberty xbar_SS, 1 cell xbar, 1750 pins, 2633 arc sets, 5266 arcs
    readback:   setup slack 205.0 ps
    readback:   hold slack 67.7 ps
    readback: Liberty xbar_TT, 1 cell xbar, 1750 pins, 2633 arc sets, 5266 arcs
    readback:   setup slack 302.4 ps
    readback:   hold slack 47.3 ps
    readback: Liberty xbar_FF, 1 cell xbar, 1750 pins, 2633 arc sets, 5266 arcs
    readback:   setup slack 347.3 ps
    readback:   hold slack 33.7 ps
    readback: 4 passed, 0 failed

Figures of the release run are in the README's targets table and in
``runs/signoff.csv``, which this run wrote.
