Power and IR drop
=================

The switch stops the clock of every register bank that has no work. Each
flip-flop bank sits behind one integrated clock gate, and the SRAM wrapper
gates the read and write clock of each ``fakeregfile_128x64`` by its
enable, so no macro is clocked while its port is idle. Below each gate, one
level of leaf buffers drives the registers (the clock tree section of the
plan). The power grid is a mesh from M1 to M9, fed from one bump array on
the M9 straps.

Two databases are compared on this page. Release 1.0 is the final database
of run ``signoff-fourth`` (commit c3d972c), measured again with the
full-load window in run ``power-window-1.0``. Release 1.1 is the final
database of run ``signoff-seventh`` (commit e939c4e), one uninterrupted
``make signoff THREADS=8`` with the rebuilt gated branches on the 157.68 um
core in the 162 um die, and its figures come from that chain's sign-off,
its idle and partial power runs and its own checks. Every release 1.1
figure that this page gave for run ``signoff-sixth`` (commit 46b422c), the
chain before it on the same core, is unchanged in run ``signoff-seventh``
to the digits given. Sections that give only one run say so.

Workloads
---------

The testbench defines the three workloads. Each run releases the core
reset in cycle 25. Power is measured over the 1,920 ``clk`` cycles 126 to
2045 of each run, from 133.783 to 2,180.503 ns at sign-off's 1.066 ns
(``power.from_ns`` and ``power.to_ns`` in ``signoff/xbar.toml``). These are
the cycles over which the ``workload`` run measures throughput, and in them
every port forwards a flit each cycle, so each SRAM is written and read in
each cycle.

.. list-table:: Workloads of the power runs
   :header-rows: 1

   * - Workload
     - Bench run
     - Traffic as the bench drives it
     - Run length
   * - Full load
     - ``workload``
     - Every input streams at full rate to its own output (0 to 4, 1 to
       3, 2 to 5, 3 to 0, 4 to 1, 5 to 2), one-flit packets mixed with
       long ones. The run ends with 13 AHB reads of the counters and fault
       status, after the window
     - 2,522 ``clk`` cycles
   * - Idle
     - ``idle``
     - No flits, no AHB transfer, ``time_base`` advancing every cycle
     - 2,557 ``clk`` cycles
   * - Partial load
     - ``partial``
     - Input 0 to output 4 on VC 0 (ASIL-D) at half rate, a flit every
       other cycle from cycle 55, 1,247 flits in all. Every other port is
       idle
     - 2,567 ``clk`` cycles

Activity
~~~~~~~~

Sign-off's ``power`` check simulates the named bench run on the final
netlist (Verilator, without cell delays) with ``clk`` at 1.066 ns and
``hclk`` at 3.75 ns, counts the toggles of every pin within the window, and
computes power with OpenSTA at the typical corner (TT) in mode ``func``
with parasitics extracted from the final layout. Clock pins are annotated
too, so stopped clocks count, and every pin of the design is annotated.
The idle and partial runs are the same check started by ``make
own-power-runs`` with ``-D power_test=idle`` and ``-D power_test=partial``,
each into its own folder. Glitches are not counted, because the simulation
has no cell delays.

Results
-------

Standard-cell power is split into sign-off's groups. The clock network,
sequential and combinational groups add up to the standard-cell power and
each holds its own leakage. The release 1.0 columns are from run
``power-window-1.0``. The release 1.1 columns are from run
``signoff-seventh``, full load from its sign-off ``power`` check and idle
and partial load from its two extra power runs.

.. list-table:: Power at TT over the window, mW
   :header-rows: 1

   * - Group
     - Full load, 1.0
     - Full load, 1.1
     - Idle, 1.0
     - Idle, 1.1
     - Partial, 1.0
     - Partial, 1.1
   * - Clock network
     - 11.094
     - 5.092
     - 2.535
     - 2.148
     - 3.491
     - 2.478
   * - Sequential
     - 8.528
     - 8.570
     - 0.354
     - 0.354
     - 1.311
     - 1.320
   * - Combinational
     - 8.504
     - 8.629
     - 0.233
     - 0.235
     - 1.899
     - 1.929
   * - Standard cells in all
     - 28.126
     - 22.292
     - 3.122
     - 2.737
     - 6.701
     - 5.727
   * - Macros (estimate)
     - 38.620
     - 38.648
     - 37.547
     - 37.547
     - 37.641
     - 37.644
   * - Total
     - 66.746
     - 60.940
     - 40.669
     - 40.284
     - 44.342
     - 43.371

The specification sets the idle budget on standard-cell power, and the
partial-load budget is measured the same way. ``make own-power-ratios``
(``scripts/power_ratios.py``) takes each run's total less its macro power
and divides by that of full load. The rebuilt tree saves more at full load
than idle, so both ratios rose, and both stay within their limits.

.. list-table:: Power ratios (runs ``power-window-1.0`` and ``signoff-seventh``)
   :header-rows: 1

   * - Workload
     - 1.0
     - 1.1
     - Limit
   * - Idle
     - 11.10%
     - 12.28%
     - 15%
   * - Partial load
     - 23.82%
     - 25.69%
     - 40%

Clock network
~~~~~~~~~~~~~

``make own-clock-account`` (``scripts/clock_power_account.py``) traces the
clock network from the clock pins in the final database and adds up
sign-off's power of each instance by part. The parts add up to sign-off's
``clock_power_mw``, and the script stops when they differ by more than
0.5%. Delay buffers and dummy loads are counted in the part where they
hang.

The release 1.0 parts are from run ``clock-account-1.0``. The chain of run
``signoff-seventh`` does not include ``make own-clock-account``, so its
outputs give only the sum of each workload. The release 1.1 parts below
come from ``make own-clock-account`` on that run's final database and its
three power runs (run ``clock-account-1.1``), and they equal those of run
``signoff-sixth``.

.. list-table:: Clock network power by part, mW at TT
   :header-rows: 1

   * - Part
     - Cells, 1.0
     - Cells, 1.1
     - Full load, 1.0
     - Full load, 1.1
     - Idle, 1.0
     - Idle, 1.1
   * - Root tree to the gates
     - 112
     - 89
     - 1.333
     - 1.145
     - 1.333
     - 1.145
   * - Register-bank clock gates
     - 281
     - 281
     - 0.361
     - 0.539
     - 0.200
     - 0.205
   * - Gated branches
     - 3,059
     - 679
     - 8.241
     - 2.314
     - 0.163
     - 0.023
   * - Ungated branch
     - 86
     - 70
     - 0.795
     - 0.733
     - 0.795
     - 0.733
   * - Macro clock gates
     - 24
     - 24
     - 0.337
     - 0.337
     - 0.017
     - 0.017
   * - ``hclk`` network
     - 34
     - 17
     - 0.028
     - 0.025
     - 0.028
     - 0.025
   * - Sum, equal to ``clock_power_mw``
     - 3,596
     - 1,160
     - 11.094
     - 5.092
     - 2.535
     - 2.148

The gated branches of release 1.0 held 1,956 BUFx12 tree buffers and 1,103
dummy loads. Those of release 1.1 hold 679 leaf buffers, most of them
BUFx6f, and no dummy load. The gates' power rose because each now drives
its leaf buffers' wires directly. In idle, the root tree and the ungated
branch are most of what is left, and neither was changed.

Macro power
~~~~~~~~~~~

The macro figure is an estimate. Sign-off adds the specification's 3 mW to
each of the twelve macros (``power.macro_mw`` in the limits file), whatever
the workload, and to that the macro Liberty's leakage and the switching of
the nets that the macros drive. The kit's Liberty of
``fakeregfile_128x64`` also charges internal power on each clock edge,
which would count the macros twice, so
``make views`` gives sign-off a copy without internal power
(``scripts/strip_macro_power.tcl``).

.. list-table:: Macro power, mW (run ``signoff-fourth``)
   :header-rows: 1

   * - Part
     - Full load
     - Idle
     - Partial load
   * - Estimate, 12 x 3 mW
     - 36.000
     - 36.000
     - 36.000
   * - Liberty leakage, 12 x 0.129 mW
     - 1.547
     - 1.547
     - 1.547
   * - Switching of the macro output nets
     - 0.899
     - 0
     - 0.091

The kit's view of ``fakeregfile_128x64`` has a typical corner only, so
every path through a macro, and the power and IR drop that rest on the
macros, are estimates. The timing constraints derate the macro's cells by
10% either way for that reason.

Macro clocks
~~~~~~~~~~~~

``scripts/power_ratios.py`` reads the toggle rate of every ``rclk`` and
``wclk`` pin from each run's activity. A macro counts as clocked when its
clock rises in more than 2% of the ``clk`` cycles, which leaves out the
edges that reach it while every gate is open in reset.

.. list-table:: Macro clocks (run ``signoff-fourth``)
   :header-rows: 1

   * - Workload
     - Ports whose macros were clocked
     - Busiest macro clock, share of ``clk`` cycles
   * - Full load
     - 0, 1, 2, 3, 4, 5
     - 84.2%
   * - Idle
     - none
     - 0.0%
   * - Partial load
     - 0
     - 48.6%

Those shares are over the whole run. Over the window, the busiest macro
clock runs in 100% of the cycles at full load and 50.0% under partial load
(runs ``power-window-1.0`` and ``signoff-seventh``). Under partial load
the macros of port 4 stay off, because port 4 only sends. The buffer of a port is on its input side.

The testbench checks the same property at the macro pins. Its macro model
counts the rising edges at ``wclk`` and ``rclk`` of every instance, and the
``idle`` and ``partial`` runs fail on any edge at a macro that must stay
stopped (all twelve in ``idle``, all but the pair of input port 0 in
``partial``) and on a pair of input port 0 that is never clocked in
``partial``. Both runs passed with these counts on the RTL (run
``bench-mutants``) and on the synthesized and final netlists (run
``tb-gatesim``), and again in sign-off's ``bench`` and ``gatesim`` checks
of run ``signoff-fourth``, whereas the power ratio check reads the final
netlist only.

Gated flops
-----------

``make own-gated-flops`` (``scripts/gated_flops.py``) traces the clock pin
of every flip-flop back through buffers and inverters until it meets an
integrated clock gate (gated) or the ``clk`` or ``hclk`` port (ungated). It
runs on the synthesized and on the final netlist, which give the same
figure. Macros are not flip-flops and are left out. Each of their 24 clock
pins has a gate of its own in the SRAM wrapper.

.. list-table:: Gated-flop share (run ``signoff-fourth``)
   :header-rows: 1

   * - Flip-flops
     - Behind a clock gate
     - Ungated
     - Share
     - Limit
   * - 11,952
     - 11,681
     - 271 (257 on ``clk``, 14 on ``hclk``)
     - 97.73%
     - at least 92%

Run ``signoff-seventh`` gives the same counts and share on its synthesized
and final netlists.

A flop stays on an ungated branch where a gate would lose an event that no
flop could predict, or where the gate's enable would cost the allocator
loop its margin. The groups below are the check's own list on the final
netlist of the same run, printed in full with ``--groups 60``.

.. list-table:: Ungated flip-flops (run ``signoff-fourth``)
   :header-rows: 1

   * - Group
     - Flops
     - Reason
   * - Allocator loop registers (``*_nogate``: credit-nonzero, granted VC,
       in-credit, input VC open, output VC busy, round counter) and the
       crossbar select
     - 116
     - They take their enables at D or load every cycle. A gate's enable
       setup and early clock would cost about 100 ps of the one-cycle loop,
       and the round counter must see every round end
   * - Link inputs (``rx_valid_q``, ``rx_vc_q``, the credit input
       registers ``credit_return``, ``time_base_q``, ``node_id_q``, the
       registered core reset)
     - 63
     - Port registers that must capture a flit, a credit or a reset that
       arrives while the port is idle. ``time_base`` changes every cycle
   * - Event pulses (``rx_accept``, ``fault_sec``, ``fault_ded``,
       ``fault_pkt``, ``fault_link``) and ``pN_tx_valid``
     - 36
     - They load every cycle. The region can close right after an event,
       and the pulse must still fall in the next cycle
   * - AHB bridge and interrupt (response data and error, response delay,
       core reset flag and hold, host state, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_irq``, ``irq_level``, eight synchroniser
       stages)
     - 56
     - Synchroniser stages sample every cycle. The other registers load
       every cycle or have their synchronous reset above their enable, and
       Yosys ``clockgate`` gates only banks whose reset sits inside the
       enable (design review finding m6)

The final netlist of run ``signoff-seventh`` leaves the same 271 flops
ungated, in the same four groups.

Static IR drop
--------------

Sign-off's ``ir`` check solves the static drop of each rail at the
full-load power of the window with the kit's layer resistances, ideal
supplies at the bump feed points and each instance's power from the
full-load run. The feed points are those of the centred bump array
(``flow/bumps_centred.toml``, 135 points for VDD and 108 for VSS).

The specification's limit is 3% of 0.7 V (21 mV) at 1.25 times full load.
Static drop on a resistive grid is linear in current, so the sign-off
limit is set at 2.4% of 0.7 V (16.8 mV) at full load, and the 1.25 times
figures below are the full-load drops scaled by 1.25. Sign-off's power
check has no setting that scales the workload's power, so a direct run at
1.25 times full load was not made. The mean is taken over every pin in
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.

.. list-table:: Static drop per rail at full load over the window
   :header-rows: 1

   * - Rail and release
     - Power
     - Worst
     - Mean
     - 1.25 x full load, worst (scaled)
     - Limit at 1.25 x
   * - VDD, 1.0 (run ``power-window-1.0``)
     - 66.7 mW
     - 13.01 mV (1.859%)
     - 2.56 mV
     - 16.27 mV (2.32%)
     - 21 mV (3%)
   * - VSS, 1.0
     - 66.7 mW
     - 11.18 mV (1.597%)
     - 4.42 mV
     - 13.98 mV (2.00%)
     - 21 mV (3%)
   * - VDD, 1.1 (run ``signoff-seventh``)
     - 60.9 mW
     - 8.17 mV (1.167%)
     - 2.49 mV
     - 10.21 mV (1.46%)
     - 21 mV (3%)
   * - VSS, 1.1
     - 60.9 mW
     - 8.33 mV (1.191%)
     - 3.79 mV
     - 10.42 mV (1.49%)
     - 21 mV (3%)

Averaged over the whole run, as release 1.0 was signed off (run
``signoff-fourth``, 62.7 mW), the drops were 11.43 mV on VDD and 9.74 mV
on VSS.

``make own-ir-drop`` (``scripts/ir_drop.py``) reads both rails from the
sign-off report and holds each to 2.4% of 0.7 V. It passed in run
``signoff-fourth`` with 11.40 mV and 9.74 mV, and in run ``signoff-seventh``
with 8.17 mV and 8.33 mV. It reads the drop from the text of sign-off's
items, which gives three digits (11.4 mV), so its VDD figure for release
1.0 is below the 11.43 mV in the table.

In run ``signoff-fourth`` the worst drop of both rails lay at the north
edge, in port 4's ``u_sram_high`` read clock gate at (73.9, 162.8) um for
VDD and (73.9, 162.5) um for VSS. Every VDD point within 90% of the worst
lies on the north edge between x = 73 and 93 um, between the two macros of
port 4, about 50 um from the nearest VDD bump. The south edge centre,
between the macros of port 5, reaches 9.9 mV.

In run ``signoff-seventh`` the VDD worst lies at the south edge, in the leaf
buffer ``clkleaf_679`` at (71.4, 6.2) um, and the VSS worst in port 1's
``u_sram_high`` read clock gate at (17.4, 57.2) um on the west side. Of the
61 VDD points within 90% of the worst, 54 lie on the south edge between
x = 71 and 83 um, between the two macros of port 5, about 47 um from the
nearest VDD bump, and the other 7 at port 1's read clock gate. The north
edge centre, between the macros of port 4, reaches 7.24 mV. The VSS points
within 90% of the worst lie on the west and east sides, beside the macros
of ports 0 to 3. Run ``signoff-sixth`` had its worst drops in the same
places. These places were read from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``. The run writes no picture of the drop map, and none
is kept in the repository.

Bump model
~~~~~~~~~~

The bumps form one array at 50 um pitch, with VDD and VSS alternating in
both directions, so each rail's bumps lie on a checkerboard 71 um apart.
``flow/scripts/bumps.tcl`` takes each bump as a 16 um square and makes
every M9 strap of its own net under that square a feed point, one every
2 um along the strap. Where the array lands on the die is not known, so
the script writes two offsets: centred, with a VDD bump at the die centre,
and shifted by 25 um in both directions. The footprint is an assumption,
because the bump size is not known.

The flow's early analysis (``make ir-early``) spreads 61 mW over the power
grid database, 3 mW to each macro and 25 mW over the cells by area, and
solves both offsets. The centred array is the worse one, so the sign-off
configuration takes its feed points. Sign-off was not run at the shifted
offset. The bump offset record (``runs/bump-offsets.rst``) moves the array
of release 1.1 to 18 offsets, where the early drop peaked at 3.30% with the
array 15 um off in both directions (run ``bump-offsets``), and sign-off's
drop check at that offset gave 1.87% on VSS and 1.40% on VDD (run
``ir-offset-sixth``, on the database of run ``signoff-sixth``). That check
was not repeated on the database of run ``signoff-seventh``.

.. list-table:: Early drop at both offsets, full load (run ``signoff-fourth``)
   :header-rows: 1

   * - Array
     - VDD bumps
     - VSS bumps
     - VDD drop
     - VSS drop
   * - Centred
     - 5
     - 4
     - 12.53 mV (1.79%)
     - 15.36 mV (2.19%)
   * - Shifted
     - 8
     - 8
     - 11.65 mV (1.66%)
     - 11.71 mV (1.67%)

Current per bump
~~~~~~~~~~~~~~~~

Full load draws 62.69 mW / 0.7 V = 89.6 mA on each rail, and 112.0 mA at
1.25 times full load (run ``signoff-fourth``). The table shares it evenly between a rail's bumps.
The share of each bump was not measured.

.. list-table:: Mean current per bump (run ``signoff-fourth``)
   :header-rows: 1

   * - Array and rail
     - Bumps
     - Full load
     - 1.25 x full load
   * - Centred, VDD
     - 5
     - 17.9 mA
     - 22.4 mA
   * - Centred, VSS
     - 4
     - 22.4 mA
     - 28.0 mA
   * - Shifted, either rail
     - 8
     - 11.2 mA
     - 14.0 mA

Grid
----

``flow/scripts/pdn.tcl`` builds the grid after the floorplan. Each row is
a VDD and VSS strap pair of the width given.

.. list-table:: Power grid as built (run ``signoff-fourth``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a pair
     - Share of the layer
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um, on the cell rails of every row
     - cell rails
   * - M5
     - vertical
     - 0.12 um, 0.072 um apart
     - 5.4 um
     - 4%
   * - M6
     - horizontal
     - 0.288 um, 0.096 um apart
     - 5.4 um
     - 11%
   * - M7
     - vertical
     - 0.544 um
     - 5.464 um
     - 20%
   * - M8
     - horizontal
     - 1.6 um
     - 5.400 um
     - 59%
   * - M9
     - vertical
     - 1.6 um
     - 5.464 um
     - 59%
   * - M5 over each macro
     - vertical
     - 0.12 um, 0.072 um apart
     - 2.7 um
     - crosses the macro's M4 supply pins

The sizes follow from these choices:

* The M1 and M2 rails follow the cell rows and carry each cell's current
  to the first via.
* M5 and M6 tie the rails to the upper mesh every 5.4 um (20 rows) and
  take 4% and 11% of their layers, which leaves their tracks to signals
  and to the clock tree on M5 to M7.
* M8 and M9 carry no signals, so their straps can be wide and dense. The
  first grid had them at about 11 um, which gave 4.14% in the early
  analysis against 2.4% (run ``ir-early``). At a target of 5.5 um the
  centred array gave 2.19% in the early analysis of run ``signoff-fourth``
  and 1.63% in its sign-off. The script snaps the M9 pitch so that the
  pattern is centred on the north and south macro pairs and repeats a whole
  number of times out to the west and east pairs (5.464 um), and the M8
  pitch alike between the lower and upper west pairs (5.400 um). Every
  macro pair then has a VDD and a VSS strap over it.
* M7 carries signals too, so it keeps one strap pair per M9 pitch.
* The macro grid adds M5 straps at 2.7 um over each macro, which cross
  the macro's M4 supply pins and connect to them. Vias from M6 to M7 and
  from M8 to M9 are spread (0.078 um and 0.114 um cut pitch) to keep the
  deck's cut spacing.

M9 ends up with 30 VDD and 31 VSS straps over the 162 um core, and these
are the supply pins of the block's abstract. On the 157.68 um core of
release 1.1 the same rule gives an M9 and M7 pitch of 5.248 um and an M8
pitch of 5.631 um, and M9 holds 29 VDD and 30 VSS straps (run
``signoff-seventh``, as in run ``signoff-sixth``).

Not measured
------------

The following figures were not measured in run ``signoff-fourth``: the
power of the full-load measurement window alone, glitch power, the drop at
the shifted bump offset in sign-off, the drop at 1.25 times full load from
a direct run, the current through each bump, and a drop map picture.
Run ``signoff-seventh`` measured the window itself and left the other
figures unmeasured too.
