Second routed chain
===================

``make signoff THREADS=8`` rebuilt every stage from an empty build folder on
the RTL of commit 7ebaf66, with the clock tree of commit 5432cf3. This is
the first routed database built from the present placement, with folded
clock gates, buffered ports, a buffered scan enable and the present power
grid. The stage times are for eight threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ps
     - Hold at FF, ps
     - Notes
   * - Placement
     - -1.99 (TNS -3.99)
     -
     - 51,211 cells, 1,735 of them port buffers, 0.6% SLVT
   * - Clock tree, after repair
     - +9.0
     - +0.6
     - 57,050 cells, 5.7% SLVT, largest arrival 335.1 ps, 33 hold buffers
   * - Global route, before repair
     - -23.5 (TNS -1,836)
     - -3.9
     - no overflow, 617,758 um of estimated wire
   * - Global route, after repair
     - -1.6
     - +2.0
     - 95 hold buffers, 175 cells resized
   * - Detailed route
     -
     -
     - 0 markers after 22 minutes, 506,017 um of wire, 677,668 vias, no
       antenna violation
   * - Final, extracted
     - -1.9
     - -4.5
     - utilization 50.3% (13,209 um2 of cells and macros on a 162 um core)
   * - ECO round
     - +8.7
     - -1.5
     - 2 cells resized, 135 hold buffers on scan-in paths, 0 markers

Shift mode met at both corners throughout (final: setup +763.6 ps at SS,
hold +7.0 ps at FF). Global routing used 40% of M2 and M3 and 28% of M4::

    M2              400854        159964           39.91%             0 /  0 /  0
    M3              699513        283334           40.50%             0 /  0 /  0
    M4              719252        203705           28.32%             0 /  0 /  0
    Total          3533028        858765           24.31%             0 /  0 /  0

Detailed routing started from 19,979 markers (2,932 and 2,019 after the
next two passes) and took 22 minutes, against 25,579 markers and 78 minutes
at six threads for the first routed run, which had flat global-route
adjustments.

ECO
---

The final database missed setup on one allocator path by 1.9 ps and hold on
scan-in pins by 4.5 ps at FF. The hold misses are func-mode checks on the
``SI`` pins of scan flops whose chain neighbour sits next to them::

    0 |       0 |       0 |            0 |    +0.0% |  -4.500 | -14.115 | u_switch_allocator.credit_nonzero_nogate[7]$_DFF_P_/SI
    final |   0 |     135 |            0 |    +0.1% |   2.002 |   0.000 | g_port[5].u_input_port.stage_data[2][197]$_DFF_P_/SI

The round repaired setup by two threshold-voltage swaps and hold by 135
buffers at a 2 ps margin. After routing the buffers (204 markers at first,
none after five passes) and extracting again, hold read -1.5 ps at FF. The
margin for the next round is 5 ps. The round's log reported no cleared
wires although 135 nets were split, and the router still left no marker, so
the log now counts changed nets apart from cleared wires.

Not checked
-----------

The figures above are the flow's own, with OpenRCX parasitics and no via
resistance. Sign-off's own extraction and timing are in the full run's
record.
