CI in lanes
===========

CI ran its seven steps one after another and took 1,294 s on the last
landed commit, and 1,272 s and 1,319 s in two runs here from a fresh
clone, against an aim of 20 minutes. The
flow through global placement alone takes about 14 minutes at eight
threads, and the bench with mutants and coverage about 4 minutes at 15
threads, so only running them side by side can bring the total near the
aim.

Fix
---

``scripts/ci_steps.sh`` now starts three lanes at once:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Threads
   * - Bench
     - ``bench`` (signoff lock, design, bench, mutants, coverage), then
       ``model-check`` on its workload log
     - 6
   * - Self-tests
     - ``own-checks-selftest``
     - 1
   * - Flow
     - ``flow`` (synthesis to global placement with its checks), ``place``,
       then ``early`` beside ``floorplan`` and ``floorplan-selftest``
     - 8, then 8 + 1
       + 1

Detailed placement used to run inside ``early``. It is now a step of its
own, so that the three checks on the placed database start together. They
run with ``make -o`` on the placed database, so that no two of them rewrite
the flow's stamps at the same time. A failed placement marks the three
checks as failed and not run. Each step writes its own log under
``build/ci``, and the tail of a failed step's log is printed at the end.
Nothing that CI checked before was dropped.

Result
------

One timed run from a fresh clone of commit a4def06 with the new lane
script, an empty build folder and an empty HOME
(``env -i HOME=... bash .ci/run``)::

    ci: results
      bench                passed      308 s
      model-check          passed        2 s
      own-checks-selftest  passed       15 s
      flow                 passed      869 s
      place                passed       43 s
      early                passed       91 s
      floorplan            passed        6 s
      floorplan-selftest   passed        7 s

    ci: finished in 1003 s
    8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Wall time, s
   * - Steps in line, CI of commit a4def06
     - 7 passed
     - 1,294
   * - Lanes, commit a4def06 with the lane script
     - 8 passed
     - 1,008
   * - Lanes, commit 64a03d1 (release records)
     - 8 passed
     - 965

Another OpenROAD run of three threads shared the machine during the timed
run, and the one-minute load peaked at 12.9. The flow lane sets the total,
and placement at eight threads gave the same 51,279 cells as before.

The second timed run, from a fresh clone of commit 64a03d1 in the same way,
had the machine to itself and passed the eight steps in 965 s (bench 235 s,
flow 826 s, placement 48 s, early 88 s).

ECO 1 lanes
-----------

The bench lane runs the ECO's bench on the patched copy (``eco1-bench``,
sign-off's design and bench checks of ``xbar_eco1``) after the model
cross-check, and the self-test lane runs the ECO patch check's self-test
(``eco1-patch-selftest``) after the own checks' self-tests. Run
``ci-eco1`` timed ``make ci THREADS=4 CI_BENCH_THREADS=3`` from a fresh
clone of commit ad411e1, with an empty build folder and an empty HOME,
while an eight-thread ECO route shared the machine::

    ci: results
      bench                passed      751 s
      model-check          passed        3 s
      eco1-bench           passed      153 s
      own-checks-selftest  passed       37 s
      eco1-patch-selftest  passed        6 s
      flow                 passed     1578 s
      place                passed      126 s
      early                passed      229 s
      floorplan            passed       15 s
      floorplan-selftest   passed       17 s

    ci: finished in 1933 s
    10 passed, 0 failed

The flow lane still sets the total, and the ECO's steps end within it. The
run shows only that the lanes pass at reduced threads on a loaded machine.
CI itself (``.ci/run``, eight flow threads and six bench threads) was not
timed on a quiet machine for this commit, so the 20-minute aim is not shown
here. The quiet run of commit 64a03d1 above took 965 s without the ECO's
steps.
