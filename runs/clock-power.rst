Clock network power
===================

In the release 1.0 database the clock network took 11.09 of 28.13 mW of
standard-cell power at full load (run ``power-window-1.0``). The tree
builder gives every clock gate an H-tree of its own, built from its
characterization buffer (BUFx12 SLVT) down to leaves of 5 to 16 registers,
and adds dummy loads to even out the branches.

Account
-------

``make own-clock-account`` (``scripts/clock_power_account.py``) traces the
clock network from the ``clk`` and ``hclk`` pins in the database and adds
up sign-off's per-instance power of each part. The parts add up to
sign-off's ``clock_power_mw`` exactly, and the script stops when they
differ by more than 0.5% (it was seen to fail on an ``instances.tsv`` cut
short, with 3,288 clock cells left without power).

.. list-table:: Release 1.0 clock network by part, mW at TT (run ``power-window-1.0``)
   :header-rows: 1

   * - Part
     - Cells
     - Full load
     - Idle
     - Partial
   * - Root tree to the gates, 40 delay buffers and 15 dummy loads included
     - 112
     - 1.333
     - 1.333
     - 1.333
   * - Register-bank clock gates (ICGx2)
     - 281
     - 0.361
     - 0.200
     - 0.225
   * - Gated branches, 1,103 dummy loads included
     - 3,059
     - 8.241
     - 0.163
     - 1.065
   * - Ungated branch, 4 delay buffers and 15 dummy loads included
     - 86
     - 0.795
     - 0.795
     - 0.795
   * - Macro clock gates (ICGx5)
     - 24
     - 0.337
     - 0.017
     - 0.046
   * - ``hclk`` network
     - 34
     - 0.028
     - 0.028
     - 0.028
   * - Sum, equal to sign-off's ``clock_power_mw``
     - 3,596
     - 11.094
     - 2.535
     - 3.491

By cell, the 2,086 BUFx12 tree buffers took 9.11 mW (5.78 mW of it
internal power) and the dummy loads 0.75 mW. The gated branches are where
the power goes, and in them the cause is the cell count and size, not the
wire: a leaf BUFx12 drove on average 8 registers.

Fix
---

``flow/scripts/cts_tree.tcl`` builds the root tree as before, without
dummy loads. ``flow/scripts/cts.tcl`` then rebuilds each register gate's
branch (``flow/scripts/clock_branches.tcl``): the tree builder's buffers
below the gate are removed, the gate's registers are split into groups of
at most 24 by cuts across the longer side of each group's box, each group
gets one leaf buffer at its centre, and each leaf buffer and gate is sized
to the smallest cell whose worst slew at its loads is within 40 ps at SS.
The adjustments of ``clock_adjust.tcl`` and the repairs follow as before.
The rebuild runs in a session of its own, because ``repair_design``
crashed (``sta::dbNetwork::net`` in ``RepairDesign::repairDriver``) in the
session that built the tree once its buffers were removed, and passed in a
fresh session on the saved tree.

Attempts
--------

All trials ran the clock tree stage on the release 1.0 placement, tree and
adjustments only, with placement parasitics at SS. The power column is
OpenSTA's clock group at a default activity of 0.1, a comparison between
trials and not a power figure.

.. list-table:: Trials of the clock tree stage
   :header-rows: 1

   * - Run
     - Tree
     - Clock cells
     - Largest arrival
     - Port offset
     - Largest sink slew
     - Clock group
   * - ``cts-v0``
     - As in release 1.0
     - 2,454 (1,032 dummy loads)
     - 325.8 ps
     - 21.9 ps
     - 47.1 ps
     - 24.9 mW
   * - ``cts-v1``
     - No dummy loads, sink clustering (24 sinks, 30 um, BUFx4)
     - 2,379
     - 382.8 ps, 38 sinks over 350
     - 40.6 ps
     - 117.7 ps
     - 21.4 mW
   * - ``cts-v2``
     - As v1, BUFx4 tree buffer, BUFx6f leaves, 20 um
     - 2,340
     - 382.7 ps, 176 sinks over 350
     - 76.6 ps
     - 141.0 ps
     - 16.0 mW
   * - ``cts-v3``
     - As v2, BUFx6f tree buffer, balanced levels, 25 um
     - 2,424
     - 324.2 ps
     - 69.4 ps
     - 95.8 ps
     - 17.1 mW
   * - ``cts-v4``, ``cts-v5``
     - Every clock buffer sized down to its load (40 ps), with and without
       dummy loads
     - 2,124 and 2,117 resized, mostly to BUFx2
     - register mean 393 and 396 ps
     -
     -
     -
   * - ``cts-b1``
     - Gated branches rebuilt, 24 registers a leaf
     - 1,179 (2 dummy loads)
     - 338.2 ps
     - 21.9 ps
     - 47.1 ps
     - 9.0 mW
   * - ``cts-b2``
     - As b1, and the ungated registers fed in groups from the root net of
       the nearest gate, behind a BUFx2 that stands for the gate
     - 1,151
     - 410.0 ps, 49 sinks over 350
     - 106.0 ps
     - 223.3 ps
     - 8.7 mW

The tree builder's own clustering (v1 to v3) did not lower the buffer
count, because each gate still got an H-tree with its stop criterion of 15
sinks a leaf, and it broke the skew. Sizing every buffer to its load (v4,
v5) put about 90 ps on the register mean, far over the 350 ps cap. The
ungated rebuild (b2) put a few far groups on long leaf nets, so it was
left out and the ungated registers keep the tree builder's branch. The
plan's wish to feed them from the nearest level of the main tree, and to
give launching and capturing branches more common path, is not done.

Result
------

Run ``cts-fifth-trial`` is the committed clock tree stage on the placement
with the gate-grouped scan chains (``runs/hold-buffers.rst``), followed by
global route, detailed route, the final stage and the ECO round
(``route-fifth-trial``, ``eco-fifth-trial``). Sign-off's ``power`` check
then ran on its final database with the full-load window
(``power-fifth-trial``). The clock tree stage of the release chain
reproduced the trial's cell counts exactly (54,518 cells, 1,312 SLVT).

.. list-table:: Clock tree stage and full-load power
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rebuilt tree (trial runs)
   * - Tree buffers below the register gates
     - 1,956 BUFx12
     - 684 leaf buffers (384 BUFx6f, 74 BUFx8, 11 BUFx12, 35 BUFx4,
       10 BUFx3, 170 BUFx2)
   * - Register gates resized
     - none
     - 3 ICGx3, 6 ICGx4
   * - Dummy loads
     - 1,142
     - 0
   * - Register mean, largest arrival, placement estimate
     - 303.4 ps, 325.8 ps
     - 300.2 ps, 338.9 ps
   * - ``clk`` port registers from the mean, estimate
     - 21.9 ps
     - 23.4 ps
   * - Cells after the clock tree stage
     - 58,290, 5.7% SLVT
     - 54,518, 2.4% SLVT
   * - Clock network power at full load
     - 11.094 mW
     - 5.249 mW (-52.7%)
   * - Power at full load
     - 66.746 mW
     - 61.023 mW
