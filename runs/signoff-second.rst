Second full sign-off run
========================

``make signoff THREADS=8`` ran from an empty build folder through every
stage (``route-second``), the full ``signoff run`` in both modes at every
corner, the idle and partial power runs and the own checks. The RTL is that
of commit 7ebaf66, the clock tree that of commit 5432cf3, and the sign-off
run read the bench of commit 5688479. Sign-off took 25 minutes at eight
threads.

Verdict
-------

SIGNOFF FAIL, with 19 checks passing. Five checks (structure, equiv,
electrical, ir, gatesim) and record failed only because ``signoff/pending``
still listed them from the first run, and sign-off fails a pending row that
nothing fails under. The real misses are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Hold at FF -1.55 ps on one scan-in pin in func and shift
       (``p2_tx_flit[19]`` to ``p3_tx_flit[126]/SI``). Setup met at every
       corner, +8.7 ps worst at SS
   * - clocks
     - Clock slew at TT 132 ps at 31 of 11,952 clock pins, against 60 ps,
       all ungated registers on ``clk`` that the lift moved
   * - goals
     - Port skew 36.2 ps, against 30 ps
   * - rtl
     - 1,037 registers without a partner, because synthesis merged the VC
       words of register arrays (``read_pointer[1][6]`` came out as
       ``read_pointer[0][13]``), and 6,920 register next states that
       differ as a result

The hold path crosses from output port 2's chain into port 3's, and the
capture clock arrives 38 ps after the launch clock::

    0.2016   data arrival time
    0.2032   data required time
   -0.0015   slack (VIOLATED)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - +8.7 ps
   * - Hold slack, FF, func and shift
     - -1.55 ps, one endpoint
   * - Clock latency, mean at SS
     - 283 ps
   * - Port skew
     - 36.2 ps
   * - Utilization
     - 50.39% (9,722 um2 of cells, 3,371 um2 of macros, 26,244 um2 core)
   * - Wire
     - 506 mm, 678,371 vias, nothing on M8 and M9
   * - Power, workload
     - 62.6 mW (38.4 mW macros, 24.1 mW cells, 9.8 mW clock)
   * - Static IR drop
     - 1.93% (13.5 mV)
   * - DRC, LVS, routing, grid, crossings, electrical, structure, equiv
     - pass
   * - Coverage, mutants
     - 100% lines, 99.5% branches; 27 of 30 and 18 of 20

Own checks
----------

All own checks ran on the final database and passed::

    FIGURE scan_chains_passed 8 of 8
    FIGURE unknown_control_outputs 0
    FIGURE gated_flop_pct 97.73
    FIGURE slvt_cell_pct 5.97
    FIGURE utilization_pct 50.39
    FIGURE clock_insertion_max_ps 339.7
    FIGURE idle_power_ratio_pct 13.60
    FIGURE partial_power_ratio_pct 27.93
    FIGURE ir_drop_vdd_mv 13.50
    FIGURE ir_drop_vss_mv 11.00

Standard-cell power was 24.1 mW at full load, 3.3 mW idle and 6.7 mW under
partial load. No macro clock ran in the idle run, and only port 0's in the
partial run.

Causes and fixes
----------------

The tree as built already leaves the ungated registers on two leaf nets
that span up to 91 um (``clknet_5_2__leaf_clk_regs`` and
``clknet_5_3__leaf_clk_regs``, 83.5 ps of slew at SS before any lift). The
lift moved them to taps further away and raised that to 154.5 ps at SS
(132 ps at TT). A side run that lets a sink move only to a tap within 25 um
kept the largest arrival at 335 ps and the port registers within 29.7 ps,
with the slew of the tree as built (83.5 ps at SS). Those leaf nets need
splitting before the slew limit can be met, and that has not been tried.
Side runs that put a new buffer in front of each moved group stopped in
timing repair with EST-0104 (inconsistent parasitics state).

The register arrays are now mapped a word per index before synthesis
(commit fed1642), and the ECO round repairs hold to 5 ps (commit 0826b2b).
Both are in the next chain.
