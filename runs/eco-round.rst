ECO round
=========

In release 1.0 the ECO round cleared the wires of every signal net after
its repair and routed them all again on their guides (43 minutes of
detailed route), because an incremental route had stopped twice with
DRT-1231 at scan inputs beside the new hold buffers. Its final hold at FF
was +1.1 ps, below the round's own 5 ps margin, because the repair had
been judged on wires that were then all routed anew.

Change
------

``flow/scripts/eco.tcl`` now routes only the nets whose pins changed or
moved, and prints how many::

    eco: 175 nets changed, wires of 0 of them cleared, 175 nets to route
    eco: 175 nets routed in 1 attempts

The count of cleared wires is 0 because ``repair_timing`` already drops the
wires of the nets that it edits. New cells are legalized one site clear of
their neighbours, and the padding is taken off before fill. The round also
runs when hold is above 0 but under its 5 ps margin, since sign-off's
extraction can read a few ps apart from the flow's. A route that stops with
DRT-1231 falls back, once, to the release 1.0 method of routing every
signal net again, and the log says so. A later stop clears the stopped
cell's nets only, three times at most. The stopped pin is read from the
router's captured output, because a first test found the log file not yet
written when it was read.

Attempts
--------

.. list-table:: ECO rounds
   :header-rows: 1

   * - Run
     - Database
     - Round
     - Outcome
   * - ``eco-incr-a``
     - Release 1.0, before its round (setup +14.1 ps, hold -4.7 ps)
     - 626 new cells, 1,251 nets routed incrementally, new cells padded
     - Stopped after about 21 minutes of detailed route, in the second
       pass, with DRT-1231 at
       ``g_port[4].u_input_port.stage_data[2][332]/SI``, the same pin as
       in release 1.0. The retry then read no pin from the log file and
       stopped the round
   * - ``eco-incr-b``
     - As ``eco-incr-a``
     - Retry with the stopped cell's 4 nets cleared
     - Ended unfinished in the retry's second pass, when the test was
       stopped. No result
   * - ``eco-fifth-trial``
     - Trial chain with the rebuilt tree (setup +11.5 ps, hold +0.9 ps)
     - 88 hold buffers, 175 nets routed incrementally
     - Routed in one attempt in 29 minutes at 4 threads, no DRT-1231.
       After extraction: setup +11.5 ps at SS, hold +2.3 ps at FF in func
       and +6.1 ps in shift

The stopped pin's net (``_07473_``, from ``stage_data[2][204]`` to that
``SI`` and one gate input) was not touched by the round, and pin access
itself reported no cell without an access point. Its M2 shape spans
x = 52,901 to 53,024 database units, and the gcell line at x = 53,010
(93 x 570) crosses it. The router raises DRT-1231 when a pin's shape lies
inside a routing window but none of its access points do, so a window edge
along that line is the likely cause. This is read from the router's source
and the geometry, and was not traced in the router.

Slew misses on the routed database
----------------------------------

Run ``signoff-sixth`` (the 157.68 um core) passed every sign-off check but
one item::

    FAIL  electrical   11 of 13 items passed, 255 s
            fail slew/func/SS: 1 pins over; worst p5_tx_valid$_DFF_P_/SI 0.323 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst p5_tx_valid$_DFF_P_/SI 0.323 ns (at most 0.32)

The pin is the scan input of the south port's valid register, and its net
is a scan hop of 86 um from ``u_switch_allocator.input_vc_open_nogate[5]``,
an ungated flop at the centre, whose SDFHx1 ``QN`` also drives three gates
beside it. The net carries 21.5 fF of wire. The stages repair slew to 10%
under the limit on estimated wires, and the routed and extracted net read
323 ps at SS in both the flow's extraction and sign-off's, so the ECO
round, which looked only at setup and hold, left it.

The round now lists the pins over their slew or load limit from
``report_check_types``, runs when it finds any, and gives the driver of
each the next drive of the same cell before timing repair. It stops with
an error if a miss remains. On the database of run ``signoff-sixth``, with
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Driver
     - Slew at ``p5_tx_valid$_DFF_P_/SI``, SS
     - Worst slack over limit, whole design
   * - SDFHx1 (as routed)
     - 323.0 ps
     - -0.9%
   * - SDFHx2
     - 187.9 ps
     - 13.7%
   * - SDFHx3
     - 150.3 ps
     - 13.7%

Run ``eco-upsize-trial`` repeated the final stage and the round on a copy
of that build (6 threads)::

    eco: before, worst setup 16.0 ps, worst hold -1.7 ps
    eco: before, 1 pins over their slew or load limit
    eco: u_switch_allocator.input_vc_open_nogate[5]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L for p5_tx_valid$_DFF_P_/SI
    eco: 1 drivers upsized, 0 pins still over their limit
    eco: 81 new cells
    eco: 167 nets changed, wires of 0 of them cleared, 167 nets to route
    eco: 167 nets routed in 1 attempts
    eco: after, 0 pins over their slew or load limit
    eco: after, func setup 16.0/299.4 ps, func hold 23.8/5.0 ps, shift setup 776.8/887.7 ps, shift hold 28.3/7.8 ps (slow/fast)

Sign-off's ``electrical`` check then passed 13 of 13 items and ``slack``
36 of 36 on that database (setup +16.0 ps at SS, hold +5.0 ps at FF). The
five extra routed nets are the upsized flop's. The cause, a long hop
between gate groups in the scan order, is not removed.

Open
----

The final hold at FF of the trial round on the 162 um core, +2.3 ps, was
below the round's 5 ps margin. On the 157.68 um core the round left
+5.0 ps (run ``signoff-sixth``). The repair is judged on the final stage's extraction with the
new nets estimated, and the routed and extracted result reads less. A
second repair pass after extraction was not tried. The cause of the
DRT-1231 stop on the release 1.0 database is not removed, only routed
around by the fallback.
