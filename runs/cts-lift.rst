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

Not checked
-----------

The last row comes from a side run at four threads. The chain that
``make signoff`` runs repeats it at eight threads, and its figures are in
the full run's record. Clock slew after the moves is judged only by the
sign-off run.
