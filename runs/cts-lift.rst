Late clock sinks on the second placement
========================================

The second chain from a clean build (commit 7ebaf66 onwards) placed 51,211
cells, 1,735 of them port buffers, with setup at -1.99 ps (TNS -3.99 ps) at
the slow corner. The clock tree stage then ran three times on that
placement, each time on the tree that the tree builder gives, which is
saved as ``5_cts_tree.odb``.

Cause
-----

The tree builder balances the few ungated registers on ``clk``
(``rx_valid_q``, ``rx_vc_q``, ``time_base_q``, ``node_id_q``,
``pN_tx_valid``) against the gated leaves with chains of delay buffers, and
leaves them up to 70 ps behind the register mean. Most of them are port
registers, so they set both the insertion cap and the port register skew.
The 24 macro clock gates inherit the arrival of the registers beside them.

Fix
---

After the tree is built and the macro pins are joined again, a late sink is
moved to the input net of a buffer further up its own chain. Only buffers
are passed, so no register leaves its clock gate. The first version moved
every sink more than 20 ps late by one buffer a round. With four rounds,
18 sinks stayed over 350 ps. With ten rounds the cap was met, but the
lifted port registers overshot to 57 ps before the mean::

    cts: lift round 10, clk register mean 305.7 ps, 0 late sinks
    cts: 340 sink moves in all
    cts: clk input registers 860, clock mean 305.7 ps, min 248.5 ps, max 324.3 ps, largest offset 57.2 ps

``flow/scripts/clock_lift.tcl`` now moves only port registers, sinks over
340 ps and macro gates, each in one step to the buffer input whose arrival
brings the sink nearest its clock's mean::

    cts: lift round 1, clk register mean 305.8 ps, 66 late sinks
    cts: lift round 1 moved 53 sinks
    cts: lift round 2 moved 25 sinks
    cts: lift round 3 moved 4 sinks
    cts: sinks 11988, register mean 303.9 ps, smallest 113.8 ps, largest 335.1 ps, 0 over 350 ps
    cts: clk input registers 860, clock mean 305.6 ps, min 276.8 ps, max 335.1 ps, largest offset 29.5 ps
    cts: clk output registers 809, clock mean 305.6 ps, min 278.2 ps, max 330.9 ps, largest offset 27.5 ps

Figures at the slow corner with placement parasitics and clock wires on M5,
before timing repair:

.. list-table::
   :header-rows: 1

   * - Lift
     - Moves
     - Largest, ps
     - Over 350 ps
     - clk port registers from the mean, ps
   * - One buffer a round, four rounds
     - 114
     - 374.8
     - 18
     - 69 (late)
   * - One buffer a round, ten rounds
     - 340
     - 325.2
     - 0
     - 57.2 (early)
   * - Nearest the mean, three rounds
     - 82
     - 335.1
     - 0
     - 29.5

After repair and legalization the last tree gave setup +9.0 ps and hold
+0.6 ps (57,050 cells, 5.7% SLVT), against +9.1 ps and -3.4 ps for the
first and +10.7 ps and +0.6 ps for the second. The hclk port
registers are within 2.4 ps of their own mean in every version.

Clock slew
----------

The chain at eight threads repeated the last row exactly. Sign-off then
failed the clock slew at TT, 132 ps at 31 pins against 60 ps
(``signoff-second``). The tree as built already leaves those ungated
registers on leaf nets that span up to 91 um, at 83.5 ps of slew at SS, and
the lift moved them to taps further away (154.5 ps at SS)::

    g_port[0].u_input_port.time_base_q[9]$_DFF_P_/CLK: net clknet_5_2__leaf_clk_regs
      driver clkbuf_5_2__f_clk_regs BUFx12_ASAP7_75t_SL loads 12 slew 82.480087 dist 66.474

Two side runs put a new SLVT buffer in front of each moved group, first by
database edits and then with ``insert_buffer``. Both stopped in timing repair
with EST-0104 (inconsistent parasitics state). A third let a sink move only
to a tap within 25 um, for eight sinks a tap at most. It kept the largest
arrival at 335.3 ps and the port registers within 29.7 ps, and left the
slew of the tree as built (83.5 ps at SS). It was not taken into the flow,
because the slew limit stays unmet until those leaf nets are split.
