Third full sign-off run
=======================

``make signoff THREADS=8`` ran in a fresh clone of commit fed1642 with an
empty build folder and HOME, through synthesis, floorplan, power grid,
scan, placement, clock tree, global and detailed route, fill, the ECO
round, GDS, hand-off views, the full ``signoff run`` in both modes at every
corner, the idle and partial power runs and the own checks. Only
``runs/``, ``doc/`` and ``signoff/pending`` changed in the clone during the
run. Against the second run, synthesis maps register arrays a word per
index and the ECO round repairs hold to 5 ps. The whole run took about two
hours, 28 minutes of it in ``signoff run``.

Verdict
-------

SIGNOFF OPEN, with 25 checks passing and two open, both listed in
``signoff/pending``::

    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 91.712 ps (at most 60), g_port[5].u_input_port.rx_vc_q[0]$_DFF_P_/CLK; 6 of 11952 pins over
    OPEN  goals        6 of 7 items passed
            fail port_skew_ns: 0.030554 (at most 0.03)
    SIGNOFF OPEN xbar (not signed off): 25 passed; open: clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A because the clone has no locked copy beside it. In the
working checkout, ``signoff run --only lock`` passes (2 of 2 items).
``record`` is N/A because this run wrote ``runs/signoff.csv``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ps
     - Hold at FF, ps
     - Notes
   * - Synthesis
     -
     -
     - 50,481 cells, 46,208 logic cells
   * - Placement
     -
     -
     - 51,279 cells, 1,737 port buffers, 0.6% SLVT
   * - Clock tree
     -
     -
     - 7 late sinks lifted, largest arrival 327.3 ps, clk port registers
       within 28.5 ps of the mean
   * - Global route, after repair
     - +5.0
     - +1.2
     - no overflow
   * - Final, extracted
     - -13.7 (TNS -108.6)
     - -4.1
     - allocator loop from the ungated ``credit_nonzero_nogate`` registers
   * - ECO round
     - +5.5
     - +4.9
     - 10 cells resized, 1,161 hold buffers, 2,405 nets changed and routed
       again

The ECO round's log shows that none of the 2,405 changed nets still had
wires by the time it cleared them, so the resizer had already removed the
wires of the nets that it changed.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +5.5 / +220.6 / +284.7 ps
   * - Hold slack, func, SS / TT / FF
     - +21.3 / +9.9 / +4.5 ps
   * - Setup and hold slack, shift
     - +295.0 ps at SS, +4.5 ps at FF
   * - Clock latency, mean at SS
     - 284 ps
   * - Port skew
     - 30.6 ps
   * - Clock slew at TT
     - 91.7 ps at 6 pins
   * - Utilization
     - 51.02% (9,890 um2 of cells, 3,371 um2 of macros, 26,244 um2 core)
   * - Placed cells
     - 58,907
   * - Wire
     - 507 mm, 685,272 vias
   * - Power, workload
     - 62.6 mW (38.4 mW macros, 9.8 mW clock, 1.8 mW leakage)
   * - Static IR drop
     - 1.66% (11.6 mV)
   * - DRC, LVS, routing, grid, antennas
     - pass (0 router violations; the kit has no antenna rules)
   * - RTL comparison, equivalence, gate-level simulation
     - pass
   * - Coverage, mutants
     - 100% lines, 99.5% branches; 27 of 30 and 18 of 20

The RTL comparison now pairs every register, because the flops keep the
RTL's word names (``read_pointer[1][6]``). The worst setup path is the
allocator loop, launched from the ungated ``clk_regs`` tree at 309 ps and
captured behind a region's gate.

Own checks
----------

Every own check ran on the final database and passed::

    FIGURE scan_chains_passed 8 of 8
    FIGURE unknown_control_outputs 0
    FIGURE gated_flop_pct 97.73
    FIGURE slvt_cell_pct 5.72
    FIGURE utilization_pct 51.02
    FIGURE clock_insertion_max_ps 321.4
    FIGURE idle_power_ratio_pct 13.28
    FIGURE partial_power_ratio_pct 27.67
    FIGURE ir_drop_vdd_mv 11.60
    FIGURE ir_drop_vss_mv 9.70

Standard-cell power was 24.20 mW at full load, 3.21 mW idle and 6.70 mW
under partial load. No macro clock ran in the idle run, and only port 0's
in the partial run. The clock insertion check read 11,880 sinks, fewer than
sign-off's 11,952 registers and 24 macro clock pins, and its sink list was
not compared with sign-off's.

Open
----

Six clock pins of ungated registers (``rx_vc_q`` of port 5 and its
neighbours) see 91.7 ps of slew at TT, against 60 ps, because the tree
builder puts the few ungated registers on leaf nets that span up to 91 um.
The port registers are 30.6 ps from the mean, 0.6 ps over the 30 ps goal.
Splitting those leaf nets would serve both. It has not been tried.
