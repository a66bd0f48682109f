Full-load power window
======================

Release 1.0 averaged the ``workload`` run over reset, run-in and drain.
Its busiest macro clock ran in 84.2% of the ``clk`` cycles, so full-load
power, the IR drop at that power and the denominators of the idle and
partial ratios were all understated. The specification defines full load as
every port forwarding and every SRAM reading and writing in each cycle.

Window
------

The bench prints the cycles over which it measures throughput::

    Measuring throughput over cycles 126 to 2046
      output 0: 1920 flits in 1920 cycles

Cycles 126 to 2045 are those 1,920 cycles. The bench's first rising edge
is at half a period, and sign-off runs ``clk`` at 1.066 ns, so the window
is set in ``signoff/xbar.toml`` as ``power.from_ns = 133.783`` and
``power.to_ns = 2180.503`` (125.5 and 2,045.5 periods). The idle and
partial runs take the same cycles. Both release reset in cycle 25, idle
runs to cycle 2558, and the partial stream of 1,247 flits, one every other
cycle from cycle 55, runs past cycle 2045.

Baseline
--------

Run ``power-window-1.0``: ``signoff run signoff/xbar.toml --only power``
with ``-D power_test=workload``, ``idle`` and ``partial``, and ``--only
ir``, each with its own ``--out``, on the release 1.0 database (commit
c3d972c, build of run ``signoff-fourth``) with the window of commit
a28c681. Sign-off's figures, in mW::

    workload power_mw=66.746 clock_power_mw=11.094 sequential_power_mw=8.528 combinational_power_mw=8.504 macro_power_mw=38.620
    idle     power_mw=40.669 clock_power_mw=2.535  sequential_power_mw=0.354 combinational_power_mw=0.233 macro_power_mw=37.547
    partial  power_mw=44.342 clock_power_mw=3.491  sequential_power_mw=1.311 combinational_power_mw=1.899 macro_power_mw=37.641
    workload_ns=2046.72 for each run

``scripts/power_ratios.py`` on the three runs::

    FIGURE idle_power_ratio_pct 11.10
    FIGURE partial_power_ratio_pct 23.82
    power_ratios: workload macro clocks run in up to 100.0% of cycles, ports with a clocked macro: 0, 1, 2, 3, 4, 5

.. list-table:: Release 1.0 database, whole run against the window
   :header-rows: 1

   * - Figure
     - Whole run (``signoff-fourth``)
     - Window (``power-window-1.0``)
   * - Full-load power
     - 62.69 mW
     - 66.75 mW
   * - Standard-cell power at full load
     - 24.25 mW
     - 28.13 mW
   * - Clock network at full load
     - 9.81 mW
     - 11.09 mW
   * - Idle ratio (limit 15%)
     - 13.49%
     - 11.10%
   * - Partial-load ratio (limit 40%)
     - 27.82%
     - 23.82%
   * - IR drop, VDD (limit 2.4% of 0.7 V)
     - 1.63%
     - 1.859% (13.0 mV)
   * - IR drop, VSS
     - 1.39%
     - 1.597% (11.2 mV)

Both worst points lie at the read gate of port 4's high SRAM
(``g_port[4].u_input_port.u_sram_high.u_read_gate.u_cell``). The idle and
partial windows are now as long as the full-load one, and their ratios fell
because the full-load denominator rose. These figures are the baseline of
release 1.1.
