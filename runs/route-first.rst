First detailed route
====================

Detailed routing (``flow/scripts/drt.tcl``) ran with six threads on the
globally routed database of the first clock tree (run ``grt-first``: no
overflow, setup +5 ps and hold +7 ps on global-route parasitics), which was
built on the placement before the last scan change. The router's own
lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 25579.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3692.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 2848.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 126.
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 11.
    Total wire length = 504807 um.
    [INFO DRT-0195] Start 5th guides tiles iteration.
        Completing 70% with 0 violations.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire, um
   * - M2
     - 104,938 (first pass)
   * - M3
     - 189,031 (first pass)
   * - M4
     - 120,872 (first pass)
   * - M5
     - 60,020
   * - M6
     - 31,320
   * - M7
     - 1,609
   * - M8, M9
     - 0

The markers fell from 25,579 to 11 in four passes and reached none during
the fifth, about 100 minutes after the start. Signals stay on M2 to M7, and
M8 and M9 carry only the power mesh.

What was not reached
--------------------

The routed database had not been written when the run was stopped. It was
later written from the router's session and finished by hand into the
database of ``final-first`` and ``signoff-first``, so the flow's own antenna
check has no result for this run. The routed chains since then
(``route-second`` and later) start from the placement of the current flow.
