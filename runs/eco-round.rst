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

Open
----

The final hold at FF of the trial round, +2.3 ps, is below the round's
5 ps margin. The repair is judged on the final stage's extraction with the
new nets estimated, and the routed and extracted result reads less. A
second repair pass after extraction was not tried. The cause of the
DRT-1231 stop on the release 1.0 database is not removed, only routed
around by the fallback.
