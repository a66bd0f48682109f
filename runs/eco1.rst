ECO 1: a head with a double error is dropped
============================================

Release 1.2 is release 1.1 with one functional change, made as an ECO on
release 1.1's final database. A head flit read with a double error was used
as read in release 1.1, so its packet could leave on the wrong output or
merge into another packet on the same output VC, in any class, ASIL-D
included. That containment gap in the fault table of release 1.1 is the
reason for an RTL change after the freeze. Release 1.2 drops such a head
with the rest of its packet and sets ``DED``, and ``ID`` reads 0x5842_0101.
The interface gives the outcome of every case and the plan gives the
change, its timing and the patch method.

The RTL, model and testbench changes are the patches in ``eco/``, which
``make eco1-src`` applies to a copy under ``build/eco1/src``. ``rtl/``,
``tb/`` and ``model/`` stay release 1.1's, so make still rebuilds that
release.

Patch
-----

``make eco1-synth`` synthesizes the patched copy with the release's script
and settings. ``make eco1-patch`` writes release 1.1's final netlist from
its database and compares it with the new netlist by random simulation
(``scripts/eco_patch.py``), with every register, macro output and input as
a free variable and ``scan_en`` at 0. Registers match by name. A register
whose D input differs has changed, and the new netlist's cone of that input
is copied back to the first nets whose values agree with a release net. The
release cells that then drive nothing are removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers matched by name
     - 11,952
   * - Changed registers
     - 79: in each input port ``dropping[0..2]``, ``fault_pkt`` and the nine
       ``g_stage[v].valid[k]`` bits, and bit 0 of the bridge's read data
       (``ID``)
   * - Cells added (``eco1_cell_0`` to ``eco1_cell_310``)
     - 311, the most INVx1 (47), NOR2x1 (38), NAND2x1 (29), OR3x1 (25) and
       OR2x2 (24)
   * - Cut nets, where the copies meet release nets
     - 317
   * - Dead release cells removed
     - 220, 22 of them repair buffers and none a hold cell
   * - Points compared after the patch
     - 14,833, with four fresh sets of 32,768 vectors

The first patch missed the ``ID`` bit, because plain random vectors never
read address 0, and took some cuts where signatures agreed by chance. The
vectors now hold the high bits of every bus at 0 in some blocks, nets that
are almost constant are never cut, and each patch must agree with four
fresh sets of vectors before it is written. The check is simulation only.
An ABC proof of the whole netlists did not finish in 20 minutes, so
sign-off's ``equiv`` is the proof.

The tool's own lines::

    eco_patch: 79 points differ, 79 of them register inputs
    eco_patch: patch 2: 311 cells, 317 cut nets, 79 registers rewired
    eco_patch: patch 2: 4 fresh vector sets agree
    eco_patch: PASS

Placement and repair
--------------------

``flow/scripts/eco_place.tcl`` reads release 1.1's final database and never
writes it. It adds the 311 cells with an ``eco1_`` prefix, rewires the 79
register inputs, removes the 220 dead cells and the nets they leave empty,
and places each new cell at the mean place of the cells it connects to.
Every release cell is locked, the fill is taken out, and legalization gives
the new cells one free site on each side, as the timing ECO round does.
Repair then works on the new cells' paths only, with every release cell and
every unchanged net marked dont_touch, at a 5 ps setup margin and a 5 ps
hold margin::

    eco: before, func setup 16.0/299.6 ps, func hold 23.8/5.0 ps, shift setup 776.8/887.7 ps, shift hold 28.3/7.8 ps (slow/fast)
    eco: 311 cells and 311 nets added
    eco: 79 registers rewired
    eco: 220 dead cells removed, 220 nets left without pins removed
    eco: placed, estimated, func setup 16.0/299.6 ps, func hold 23.8/5.0 ps, shift setup 776.8/887.7 ps, shift hold 28.3/7.8 ps (slow/fast)
    eco: repair added 0 cells
    eco: 821 nets changed, global route

The new cells moved 1.2 um at most in legalization, and no release cell
moved or changed size. These slacks rest on the release's extraction with
the new nets estimated from placement, and the worst paths of the release
are unchanged by them.

Routing
-------

Only the 821 changed nets lose their wires: the new nets, the cut nets that
gain loads, the nets that lose a dead cell's load and the rewired register
inputs. Detailed routing nevertheless runs its passes over the whole die,
about 10 minutes each at eight threads. Four runs of the route stage were
made, each from the same placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Fallback on a stop
     - Outcome
   * - ``eco1-route-first``
     - The timing ECO round's: clear every signal net on the first DRT-1231
     - Stopped in the third pass with DRT-1231 at the scan enable pins of
       two untouched flops, ``g_port[4].u_input_port.stage_data[1][322]``
       and ``g_port[3].u_input_port.fault_ded``, and cleared 54,352 nets.
       Stopped by hand, because it would route the whole block again
   * - ``eco1-route-second``
     - Clear the nets of the cells that the stop names (8 nets)
     - Routed to the end with 203 violations left (M2 shorts, spacing and
       end-of-line keep-out between new and release wires), which the stage
       did not check. Stopped by hand
   * - ``eco1-route-third``
     - Clear the changed nets again with the stopped cells' nets, and stop
       the stage on any violation left
     - The same 203 violations after all 64 passes, so the stage stopped with
       ``eco: the route ended with 203 violations``
   * - ``eco1-route-fourth``
     - As the third, and on violations clear every net that they name,
       release nets included, and route again
     - Attempt 2 ended with the same 203 violations. Attempt 3 cleared the
       187 nets that they name and ended with 203 again. Stopped by hand in
       attempt 4

The 203 violations of the second and third runs lie beside new wires
across the die, the most within 2 um of a new cell, and some name a supply
rail. The fourth run shows that routing every net that they name again
leaves the same count, so they do not come from the order of routing. They
more likely come from the places of the new cells, whose pins the router
cannot reach cleanly beside the release wires and rails. That was not
confirmed, and placing the new cells with more room is the next step.
Each DRT-1231 stop costs a route of about 25 minutes, and the cause of the
stop at untouched scan enable pins is not known. Run ``signoff-seventh``'s
timing ECO round met no such stop with its 81 hold cells.

Two experiments followed on the placed database, outside make, to find the
cause.

* Release wires over the new cells. Of the 311 new cells, 284 lie under M2
  wires of unchanged release nets, and a few under M1 wires, 585 nets in
  all, read from the release DEF. Run ``eco1-route-blocking`` cleared the
  543 of them that are still in the database and not clock nets, with the
  changed nets and the two stopped cells' nets, and routed. Its second pass
  still had 206 violations, and it then stopped with DRT-1231 at another
  untouched scan pin (``g_port[2].u_input_port.slot_nogate[1][32]``,
  ``SI``). So wires over the new cells are not the cause either.
* Every signal net routed again (run ``eco1-route-all``), clock nets kept,
  as the release 1.0 ECO rounds did after a DRT-1231 stop. It routes all
  54,352 signal nets and so misses the ``nets_rerouted`` target, and was
  run to learn whether the placed patch can be routed clean at all. It
  ended clean after 9 passes and 50 minutes at eight threads (20,885,
  2,343, 1,576, 28, ..., 2, 0 violations), with no DRT-1231 stop.

So the placed patch routes, and the violations come from routing the
changed nets against release wires that the incremental route keeps. The
stage now falls back to that full route once a rip-up attempt has failed
too (commit f5e9170), which has not yet run inside the stage.
``nets_rerouted`` is then to be listed as missed after the four attempts
above. The routed database of the experiment was
not carried on through the hold rounds, fill, GDS or sign-off.

Targets
-------

The ECO's targets in ``signoff/xbar_eco1.toml`` were set from the patch plan
before any sign-off run of the ECO: at most 1,200 cells added, 1,300
removed, none moved and 1,000 nets routed again. The plan counted the fill
under the new cells at two sites a cell and without the one-site padding
on each side. The placement of the second run removed 1,170 fill cells with
the 220 dead cells, 1,390 in all, so ``cells_removed`` is expected to miss
its target. The fourth run routes more nets than the 821 changed ones, and
``nets_rerouted`` will tell whether it stays within 1,000. The targets are
kept as they were set.

What did not run
----------------

* No ECO database has been finished by the stage yet, so there is no GDS,
  no hand-off view and no timing on extracted parasitics of the ECO.
* ``signoff run signoff/xbar_eco1.toml`` has run only its ``design`` and
  ``bench`` checks (every bench run passes, with the review's cases) and its
  ``faults`` check (the eight mutants of the patched lines are caught).
* The own checks have not run on the ECO.
* ``make signoff`` for both releases from a clean checkout has not run, so
  release 1.2 is not signed off.
