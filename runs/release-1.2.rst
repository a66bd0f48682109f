Release 1.2
===========

Release 1.2 keeps a flit read with a double error inside its packet (the
interface specification, Double errors) and times ``scan_en`` in mode
``shift``. It is a new layout from the RTL. This record gives its runs:
the bench before and after the framing change, the first layout run, the
release chain and the ``scan_en`` paths that sign-off now times.

Bench
-----

The project's testbench runs under sign-off (``signoff run
signoff/xbar.toml --only lock,design,bench``). On the RTL with the framing
change (commit 98bae21) and the bench and model of commit 4151b7a, all 16
tests passed, and the ``secded`` test printed each case's three rules as
met, for example::

    case A, rule a: the 4 clean flits behind it left on p0_tx in cycles 66 to 69
    case A, rule b: input 2's packet left on p0_tx in cycle 47, 6 cycles after it came in
    case A, rule c: flits 1 2 of the damaged packet left, the last with its error
    case B with route 7, rule a: the 4 clean flits behind it left on p1_tx in cycles 8 to 11
    case C, rule c: flits 1 2 of the damaged packet left, the last with its error

The same bench on the RTL before the change (commit 428fe2b, with the new
bench and model copied in) failed ``secded`` with 46 errors, among them::

    case A, rule b: input 2's packet from cycle 41 left on p0_tx in cycle 70, expected 47
    case B, rule a: 4 of the 4 clean flits behind the damaged packet never left on p1_tx
    case B, rule b: input 0's packet for output 1 VC 0 from cycle 20 never left on p1_tx

and ``registers`` and ``ahb_reset`` on the ``ID`` value (0x5842_0100 read).

``make bench-vc6`` copies the sources into ``build/bench-vc6/``, sets
``NUM_VC`` to 6 in the bench's constant and the top's default there, and
runs sign-off's design and bench checks on ``secded`` and ``core_reset``.
On the sources of commit ed9da2d both passed (run ``bench-vc6``, about two
minutes at six threads). With each of the four faults below applied to the
copy through ``BENCH_VC6_PATCH``, ``secded`` failed, three times on case A
traffic that did not drain and once on case A rule c, and ``core_reset``
passed.

The four faults of ``signoff/xbar.toml`` each undo one part of the rule.
Sign-off's ``faults`` check (``--only faults``) passed 4 of 4: the bench
fails on each.

First layout run (``flow-1.2-first``)
-------------------------------------

The first run of the release's stages at eight threads, in the working
checkout, stopped in the ECO round: before the round, worst setup +17.4 ps
and hold -35.3 ps, and 128 pins over their slew or load limit, and the
round stopped at ``clkleaf_681/A``, whose driver, an ``ICGx5``, has no
larger size. The clock tree stage had moved 100 late port-5 output
registers (``p5_tx_flit``) in its second lift round from their leaf
buffers onto the output net of their clock gate, which then drove 128 pins
with a clock slew of 471 to 574 ps at SS (largest at a sink 471.5 ps at
``p5_tx_flit[120]``). The lift now moves at most eight sinks onto any one
tap (commit 9bd415f), the limit of the side run in the lift's record.

Release chain (``signoff-eighth``)
----------------------------------

A fresh clone with an empty build folder and an empty HOME ran ``make place
gds handoff-views views power-sources THREADS=8`` at commit 9bd415f (79
minutes), then ``make signoff THREADS=8`` at commit 4151b7a, which changes
only the bench, the model, their faults and the sign-off configuration, so
no stage ran again.

Stage figures from the chain's log:

- Placement: 51,507 cells, 308 SLVT.
- Clock tree: the lift moved 8 sinks in round 1 and none in round 2 (110
  late sinks left, at their limit). Largest clock slew at a sink 106.4 ps
  at ``p5_tx_flit[120]``, 11,988 sinks, register mean 279.4 ps, largest
  318.1 ps, none over 350 ps. Output port registers within 37.1 ps of
  their mean, input port registers within 23.3 ps (estimates at SS before
  routing).
- Global route after repair: setup +20.27 ps, hold +5.00 ps.
- ECO round: before, setup +21.0 ps and hold -4.7 ps, no pin over its
  limit; 70 new cells; the incremental route stopped with DRT-1231 at
  ``g_port[3].u_input_port.stage_data[2][271]/SE``, and the fallback
  routed all 55,167 signal nets again. After: func setup 22.6/267.8 ps,
  func hold 19.2/3.4 ps, shift setup 313.1/629.7 ps, shift hold 19.2/3.4
  ps (slow/fast, the round's own timing).

Sign-off of ``signoff-eighth`` gave SIGNOFF FAIL with 25 checks passing,
``bench``, ``faults`` (4 of 4), ``gatesim``, ``equiv``, ``rtl``, ``drc``,
``lvs`` and ``routing`` among them, and four failing:

- ``slack``: shift hold -65.5 ps at SS (50 endpoints), -52.1 ps at TT (58)
  and -41.4 ps at FF (54), each from ``scan_en`` to the scan-enable pins of
  port 5's output data registers.
- ``electrical``: ``port_buffers``, ``scan_en`` meets logic with no buffer.
- ``clocks``: clock slew 82.3 ps at TT against 60 ps at 15 pins, worst
  ``p5_tx_flit[120]``.
- ``goals``: ``port_skew_ns`` 49.9 ps against 30 ps.

The first two have one cause. Placement buffers the inputs under the func
constraints, which hold ``scan_en`` by case analysis, so the port net kept
nine loads, among them scan-enable pins of port 5's output data registers
behind 9 ps of wire, while their clock passes a delay buffer and the output
port's data clock gate and arrives 38 ps after the reference register at
FF (0.1948 against 0.1564 ns). The clock tree stage's hold repair in
``shift`` ended at +5.00 ps on estimated wires, and the ECO round, even
with sign-off's parasitics, read shift hold +3.4 ps at fast: neither saw
the miss that sign-off reads, and why they differ was not found. The slew
miss is the eight sinks that the lift moved onto that same data clock gate
after the gates were sized: the ``ICGx2`` drove 15 loads.

The ECO round now buffers the port, a ``BUFx2`` at the port and an
``HB4xp67`` after it with the nine loads (commit 2748e5b), and upsizes a
clock gate that also drives sinks and whose loads read over 100 ps at SS
(commit 8ac1f36). A first try of the second rule, without the test for
sinks, would have upsized 33 gates that drive only leaf buffers and that
read over 100 ps at SS in the round's two-corner session, though they met
the TT limit in sign-off; it was stopped before it wrote anything. The
chain's ``make signoff THREADS=8`` was run again in the same clone at
commit 8ac1f36 (run ``signoff-ninth``). Only the ECO round and the stages
after it ran again::

    eco: reading sign-off parasitics
    eco: before, worst setup 22.6 ps, worst hold 3.4 ps
    eco: 1 clock gates with load slew over 100 ps
    eco: scan_en buffered, 9 loads moved behind a buffer and a hold cell
    eco: clock gate g_port[5].u_output_port.u_data_gate.u_cell to ICGx5_ASAP7_75t_SL, load slew 111.9 ps before, 58.6 ps after
    eco: 14 new cells
    eco: 29 nets changed, wires of 15 of them cleared, 29 nets to route
    eco: 29 nets routed in 1 attempts

Sign-off of ``signoff-ninth`` gave SIGNOFF FAIL with 27 checks passing,
``slack`` and ``electrical`` among them, and two failing::

    FAIL  clocks       14 of 16 items passed, 1339 s
            fail slew/func/TT: 63.469 ps (at most 60), g_port[4].u_input_port.stage_data[1][141]$_DFF_P_/CLK; 7 of 11952 pins over
            fail slew/shift/TT: 63.469 ps (at most 60), g_port[4].u_input_port.stage_data[1][141]$_DFF_P_/CLK; 7 of 11952 pins over
    FAIL  goals        8 of 9 items passed, 0 s
            fail port_skew_ns: 0.049681 (at most 0.03)

Both stand in ``signoff/pending`` with their figures. The seven pins over
the slew limit lie on leaf nets of the tree as built, which the round does
not resize. The register that sets the port skew was not traced. Main
figures of ``signoff-ninth``: setup +22.6 ps at SS, hold +5.0 ps at FF,
both modes; 50,601 cells at synthesis and 54,688 placed; utilization
51.03%; clock network power 5.103 mW and total 60.90 mW at full load; drop
1.50% of 0.7 V; mutants 28 of 30 and 19 of 20; coverage 100% of lines and
branches.

The own checks of ``signoff-ninth`` all passed: SLVT cells 2.66%, gated
flops 97.73%, clock insertion largest 324.8 ps at SS, 1,795 hold buffers,
idle power 12.54% and partial 25.86% of full load, drop 1.26% on VDD and
1.50% on VSS, all eight scan chains shifted at their recorded lengths on
the final netlist, and no control output unknown after reset. The own
checks of ``signoff-eighth`` were stopped unfinished, to start the ECO
round.

Clock slew and port skew (``signoff-tenth``)
--------------------------------------------

The build folder of ``signoff-ninth`` was gone, so the stages of commit
fbc929a ran again in the working checkout on this machine, at eight
threads, and repeated ``signoff-eighth``'s tree figures exactly (the lift
moved 8 sinks, 110 late sinks left; output port registers 37.1 ps from
their mean, estimate at SS). Their ECO round stopped with a Tcl error
after ``flow/scripts/eco.tcl`` was edited under it, so its final database
before the round served as the study case. Sign-off's ``clocks`` check on
that database (``--only clocks``, run ``clocks-pre-eco``) lists each
mode's port registers at each corner::

    port_skew/func/SS/clk: 0.037092 ns (at most 0.053333), p5_tx_flit[60]$_SDFF_PN0_/CLK at 0.3029, mean 0.2658; 0 of 1642 port registers over
    port_skew/shift/SS/clk: 0.049768 ns (at most 0.5), g_port[0].u_input_port.sram_count[0][4]$_SDFF_PN0_/CLK at 0.2161, mean 0.2658; 0 of 11844 port registers over
    slew/func/TT: 81.203 ps (at most 60), p5_tx_flit[120]$_SDFF_PN0_/CLK; 15 of 11952 pins over

``port_skew_ns`` is the largest of these items, and in release 1.2 it is
the ``shift`` one: with ``scan_en`` timed, every one of the 11,844 ``clk``
scan flip-flops is on a port path there, so the figure is the spread of
the whole ``clk`` tree, and its earliest register, six ``sram_count``
flops behind a ``BUFx2`` leaf of a small gate, sets it. That is why the
figure rose from 22.2 ps in release 1.1, where ``shift`` held ``scan_en``,
to 49.9 and 49.7 ps, and why upsizing port 5's data gate in
``signoff-ninth`` moved it by 0.2 ps only. In ``func`` the port registers
reached 37.1 ps, all of them port 5's output data registers. Their gate
is an ``ICGx2`` whose leaves had been sized one by one (``BUFx4`` with 13
registers beside ``BUFx6f`` with 22, 13 ps apart), and the lift had moved
eight of its registers onto the gate's own output, where they read 108 ps
of slew at SS and loaded the gate for the rest.

The clock slew misses at TT, once the ECO round has upsized that gate, lie
on leaves whose 21 or 22 registers fall in two clusters about 20 um apart.
``clkleaf_176`` (``BUFx12``) sits at one cluster of
``g_port[4].u_input_port.stage_data[1]``; the other cluster reads 62.9 ps
at TT and 68.7 ps at SS with the flow's extraction (sign-off: 63.5 ps at
TT in ``signoff-ninth``), the near one 23 to 47 ps. The edge is set by the
wire, so the leaf's size cannot mend it, and at SS the slew is only 9%
over that at TT. The placement estimate read 32.2 ps at TT for the same
pins.

Commit 7c24d56 changes the tree stage and the ECO round
(``flow/scripts/clock_branches.tcl``, ``clock_adjust.tcl``, ``cts.tcl``,
``eco.tcl``): the leaves of a gate take one size, the largest that any
of them needs; a gate's output is no tap for the lift; a gate whose port
registers come more than 15 ps late moves up its chain as a whole; and
the ECO round splits each leaf whose register clock pins read over 55 ps
at SS, moving the far cluster to a copy of the leaf fed from the leaf's
input net. ``make port-clock-report`` (``scripts/port_clock_report.tcl``)
lists, at each corner, the port registers furthest from the mean as the
constraints' helper measures them and the slowest register clock edges;
it is a diagnostic, not a check.

A side run (``cts-balance``) took the same tree stage input through the
new tree stage, routing and the new ECO round, at four and six threads.
Figures with the flow's extraction, before and after its ECO round, beside
those of fbc929a's database before its round (sign-off's for the ranges
and the slew, the round's own for slack):

.. list-table:: Side run ``cts-balance``
   :header-rows: 1

   * - Figure
     - Before the change (``clocks-pre-eco``)
     - Tree stage, estimate
     - Routed, before the ECO round
     - After the ECO round
   * - ``clk`` port registers, func, SS
     - -24.1 to +37.1 ps
     - -20.0 to +23.0 ps
     - -24.2 to +18.6 ps
     - -23.9 to +18.9 ps
   * - All ``clk`` registers, SS
     - -49.8 to +37.1 ps
     - -47.3 to +32.4 ps
     - -50.0 to +48.2 ps
     - -49.7 to +35.8 ps
   * - Slowest register clock edge, TT
     - 81.2 ps
     - 46.6 ps
     - 56.2 ps
     - 42.4 ps
   * - Setup at SS, hold at FF (flow's timing)
     - +21.0, -4.7 ps
     -
     - +20.7, -5.5 ps
     - +20.7, +4.6 ps

The round split ten leaves (4 to 10 registers each moved, 17 to 27 um
away) and routed its 209 changed nets in one attempt.

A second side run (``cts-balance-all``) balanced the gated branches of all
registers as well, delaying or moving up every gate whose registers' mean
lay over 20 ps from the register mean (74 gates delayed, 7 moved up). At
the tree stage it narrowed all ``clk`` registers to -28.4 to +33.2 ps
(estimate at SS), but widened the input port registers to 27.3 ps. Its
global route ended at setup +20.0 ps and hold +5.1 ps; it was stopped in
detailed routing to free the cores for the release chain, so its routed
spread is not known, and it was not taken into the flow. In
``cts-balance`` routing widened the late side of the whole tree by 16 ps
over the estimate, which a balance of gate means alone does not reach.

Release chain (``signoff-tenth``)
---------------------------------

A fresh clone at commit 7c24d56 with an empty build folder and an empty
HOME ran ``make signoff THREADS=8`` once, uninterrupted, from synthesis to
the own checks (22:34 to after 02:24, the cores shared with the side runs
for its first two hours). The ECO round split ten leaves, upsized one scan
driver, added 119 cells and routed its 249 changed nets in one attempt;
after it the round read func setup +6.5/+279.8 ps and hold +21.3/+3.2 ps
(slow/fast).

Sign-off gave SIGNOFF FAIL with 27 checks passing, ``slack``,
``electrical``, ``bench``, ``faults``, ``gatesim``, ``equiv``, ``drc``,
``lvs`` and ``routing`` among them. ``clocks`` passed every item and failed
only on the two pending rows of ``signoff-ninth`` for clock slew, under
which nothing failed any more; they were removed from ``signoff/pending``
after the run. ``goals`` is open on ``port_skew_ns``. From the ``clocks``
items::

    port_skew/func/SS/clk 0.029652 ns (at most 0.053333), credit_return[7]$_SDFF_PN0_/CLK at 0.2409, mean 0.2706; 0 of 1642 port registers over
    slew/func/TT 45.361 ps (at most 60), g_port[4].u_input_port.stage_data[0][325]$_DFF_P_/CLK; 0 of 11952 pins over
    port_skew/shift/SS/clk 0.048716 ns (at most 0.5), g_port[0].u_input_port.sram_count[0][4]$_SDFF_PN0_/CLK at 0.2219, mean 0.2706; 0 of 11844 port registers over

Main figures of ``signoff-tenth``: setup +6.5 ps at SS and hold +3.2 ps at
FF in both modes; 50,601 cells at synthesis and 54,577 placed; utilization
51.05%; clock mean arrival 270.6 ps at SS; clock network power 5.225 mW and
total 61.02 mW at full load; drop 1.50% of 0.7 V; mutants 93.3% and 95%;
coverage 100% of lines and branches. ``make scan-enable-report`` on the
same database: setup +4,760.2 ps at SS and +5,576.9 ps at FF, hold
+109.4 ps at SS and +26.4 ps at FF.

The own checks of ``signoff-tenth`` all passed: SLVT cells 2.68%, gated
flops 97.73%, clock insertion largest 339.9 ps at SS over 11,976 sinks,
1,679 hold buffers, idle power 12.49% and partial 25.75% of full load, drop
1.26% on VDD and 1.50% on VSS, all eight scan chains shifted at their
recorded lengths on the final netlist, and no control output unknown after
reset. The largest insertion rose from 324.8 ps in ``signoff-ninth``
toward the 350 ps cap.

Whole-tree balance in the ECO round (``signoff-eleventh``)
----------------------------------------------------------

In ``signoff-tenth`` the ``clk`` registers spread from -48.7 to +46.4 ps
of their mean at SS. With sign-off's SS parasitics on that database, 350
registers on 37 clock drivers lay beyond 30 ps.
The late ones hang on ``ICGx2`` gates that drive six ``BUFx12`` leaves
over up to 37 um of wire: gate ``_86022_`` read 153.2 ps of slew at its
output at SS, and its leaves' registers +26.3 to +46.4 ps. The early ones
hang on ``ICGx2`` gates that drive one ``BUFx2`` leaf of six to nine
registers, among them the ``sram_count`` flops of ``clkleaf_59`` at
-48.7 ps, on ``clkbuf_5_10_0_clk`` beside eleven other loads.

Commit 172ea32 adds a balance to the ECO round
(``flow/scripts/clock_balance.tcl``). It measures every register with
sign-off's own helper at SS and FF on the final stage's extraction, groups
the registers by their clock driver, and moves each group beyond 24 ps of
the mean by one master change a pass, slower (LVT, then smaller) for an
early group, faster (larger gate, then larger leaf) for a late one, or a
``BUFx2`` delay buffer ahead of an early leaf that has no slower cell left
above it. A change that gains nothing, overshoots or raises the group's
clock slew over 50 ps at SS is taken back. Downsizing a lightly loaded
cell made its group earlier, not later, so those steps were all taken
back, and the three earliest leaves needed the delay buffer. The same
commit keeps the final stage's views as ``6_finish.*`` and starts the ECO
round from them. Before, the round rewrote ``6_final.*`` in place, and ran
again with sign-off's parasitics at the next ``make`` call once those were
newer than the database: run ``signoff-tenth``'s database gained two hold
buffers after its sign-off that way, when the routed picture was drawn.

.. list-table:: ``clk`` registers from their mean, SS and FF together
   :header-rows: 1

   * - Run
     - Database, parasitics
     - Before the balance
     - After the balance
   * - ``balance-estimate``
     - ``signoff-tenth``'s final, flow's extraction, not routed again
     - -48.7 to +46.4 ps
     - -23.7 to +23.0 ps (118 changes, 3 delay buffers)
   * - ``balance-eco-first``
     - Final stage at 172ea32, routed and extracted after the round
     - -49.0 to +51.6 ps
     - -23.9 to +31.1 ps
   * - ``signoff-eleventh``
     - Final stage at ed9da2d, routed and extracted after the round
     - -49.0 to +51.6 ps
     - -23.2 to +23.4 ps

In ``balance-eco-first`` the balance ran after the round had split nine
slow leaves, whose new nets had no parasitics yet. Their registers read
early, so their gates ``_86226_`` and ``_85985_`` were barred from a larger
size, and the leaf upsizes tried in its place were taken back. Eleven
groups on those two gates stayed late (up to +31.1 ps after routing), one
other leaf read +25.4 ps, and the earliest register read -23.9 ps against
-24.0 ps estimated. Commit 5e487c1 runs the balance before the split. The
message of 5e487c1 says that every group the balance moved landed within
0.1 ps of its estimate; the run showed that for the earliest register
only. That chain was stopped after its ECO round.

Release chain (``signoff-eleventh``)
------------------------------------

A fresh clone at commit ed9da2d (5e487c1 with the port skew row taken off
``signoff/pending``) ran ``make signoff THREADS=8`` with an empty HOME
(04:57 to 07:03). Its build folder held the stages of ``signoff-tenth``
up to detailed routing, whose inputs are unchanged since 7c24d56, and
the final stage of ``balance-eco-first``; ``make`` read their stamps and
ran the ECO round, the GDS, the views, sign-off, the power runs and the own
checks anew. The round made 128 clock cell changes (107 swaps to LVT,
16 size steps on 14 clock gates, 2 on leaves, and 3 delay buffers), split
nine leaves,
buffered ``scan_en``, added 90 hold buffers and routed its 435 changed
nets in one attempt. After it the round read func setup +12.8/+283.3 ps
and hold +25.0/+5.0 ps (slow/fast).

Sign-off gave SIGNOFF PASS with 29 checks passing, ``clocks`` and
``goals`` among them. From the ``clocks`` items::

    port_skew/func/SS/clk 0.021217 ns (at most 0.053333), credit_return[16]$_SDFF_PN0_/CLK at 0.2469, mean 0.2681; 0 of 1642 port registers over
    port_skew/shift/SS/clk 0.02335 ns (at most 0.5), g_port[5].u_input_port.stage_data[2][20]$_DFF_P_/CLK at 0.2915, mean 0.2681; 0 of 11844 port registers over
    slew/func/TT 45.306 ps (at most 60), g_port[4].u_input_port.stage_data[0][325]$_DFF_P_/CLK; 0 of 11952 pins over

.. list-table:: ``signoff-tenth`` and ``signoff-eleventh``
   :header-rows: 1

   * - Figure
     - ``signoff-tenth``
     - ``signoff-eleventh``
   * - Verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 29 passed
   * - ``port_skew_ns`` (goal 30 ps)
     - 48.7 ps (shift, SS)
     - 23.4 ps (shift, SS)
   * - ``clk`` port registers in func, SS
     - 29.7 ps
     - 21.2 ps
   * - Clock slew, TT
     - 45.4 ps
     - 45.3 ps
   * - Setup at SS, hold at FF
     - +6.5 ps, +3.2 ps
     - +12.8 ps, +5.0 ps
   * - Clock mean arrival, SS
     - 270.6 ps
     - 268.1 ps
   * - Clock network power, full load
     - 5.225 mW
     - 5.154 mW
   * - Total power, full load
     - 61.02 mW
     - 60.95 mW
   * - Placed cells, utilization
     - 54,577, 51.05%
     - 54,562, 51.05%
   * - Drop, worst rail
     - 1.50%
     - 1.46%

Mutants (93.3% and 95%) and coverage (100% of lines and branches) are
unchanged.

``signoff run signoff/xbar.toml --release --out build/signoff-release``
on the same build (run ``release-1.2``, 07:05 to 07:54) gave SIGNOFF PASS
with 30 checks passing, ``record`` among them, which compared the run's
figures with ``runs/signoff.csv`` as ``signoff-eleventh`` wrote it.

The own checks of ``signoff-eleventh`` all passed: SLVT cells 2.48%, gated
flops 97.73%, clock insertion largest 312.6 ps at SS over 11,976 sinks
(339.9 ps in ``signoff-tenth``), 1,659 hold buffers, idle power 12.32% and
partial 25.58% of full load, drop 1.26% on VDD and 1.46% on VSS, all eight
scan chains shifted at their recorded lengths on the final netlist, and no
control output unknown after reset. ``make port-clock-report`` on the same
database, with sign-off's parasitics, put the ``clk`` registers at -23.2 to
+23.4 ps of the mean at SS, -17.5 to +18.9 ps at TT and -15.9 to +17.1 ps
at FF.

Scan enable paths
-----------------

Before release 1.2 both modes held ``scan_en`` by case analysis, so
sign-off timed no path from it. In release 1.2 mode ``shift`` times it
against its 3.0 ns budget (constraints/shift.sdc). ``make
scan-enable-report`` times every scan-enable pin from ``scan_en`` with the
chain's sign-off parasitics, one corner a session. It found 12,260 pins
(scan flip-flops and clock gates) and timed each at SS and FF. Arrivals
count from the clock edge and include the 3.0 ns budget.

.. list-table:: ``scan_en`` paths
   :header-rows: 1

   * - Run, corner
     - Worst setup slack
     - Latest arrival
     - Worst hold slack
     - Earliest arrival
   * - ``signoff-eighth``, SS
     - +5,013.1 ps
     - 5,025.3 ps
     - -65.4 ps
     - 260.3 ps
   * - ``signoff-eighth``, FF
     - +5,675.1 ps
     - 4,353.5 ps
     - -30.8 ps
     - 175.5 ps
   * - ``signoff-ninth``, SS
     - +4,798.1 ps
     - 5,240.3 ps
     - +101.9 ps
     - 405.5 ps
   * - ``signoff-ninth``, FF
     - +5,559.4 ps
     - 4,469.2 ps
     - +54.7 ps
     - 250.0 ps
   * - ``signoff-eleventh``, SS
     - +4,799.9 ps
     - 5,233.3 ps
     - +73.8 ps
     - 397.4 ps
   * - ``signoff-eleventh``, FF
     - +5,553.2 ps
     - 4,469.8 ps
     - +46.0 ps
     - 251.0 ps

The latest arrival is at ``u_regfile.rx_count_q[3][18]`` in every run, and
the worst hold at ``p5_tx_flit[64]`` in the first two and at
``p5_tx_flit[85]`` in ``signoff-eleventh``. In ``signoff-eighth`` sign-off read the
same endpoint worst, -65.5 ps at SS and -41.4 ps at FF; at FF the report
read 10.6 ps better than sign-off, and the cause of that difference was not
found. In ``signoff-ninth`` sign-off's ``slack`` check passed in both modes
at every corner. The report's first version read -197.8 ps at FF, because
it read the constraints without the clock tree flag, so the budget counted
from an ideal clock; it now sets the flag as the flow does after the tree.
``make scan-enable-report-selftest`` runs it under the func constraints,
where ``scan_en`` is held, and it fails as it must ("no max path from
scan_en is timed").

Excerpts
--------

``runs/release-1.2/`` holds the check lines of the sign-off runs
(``signoff-eighth.txt``, ``signoff-ninth.txt``, ``signoff-tenth.txt``,
``signoff-eleventh.txt``) and of the release run (``release-eleventh.txt``),
the port skew and slew items of
``signoff-tenth`` and ``signoff-eleventh`` (``clocks-tenth.txt``,
``clocks-eleventh.txt``) and their scan enable reports
(``scan-enable-tenth.txt``, ``scan-enable-eleventh.txt``), the worst shift hold path
at SS of ``signoff-eighth`` (``shift-hold-SS-eighth.txt``) and the scan
enable report of ``signoff-ninth`` (``scan-enable-ninth.txt``), cut from
the runs' logs and reports.
