Sestriere-XBAR plan
===================

Sestriere-XBAR is a six-port network-on-chip switch for an ADAS SoC, one of
twelve in its network. It carries ASIL-D, ASIL-B and QM traffic on shared
128-bit links and forwards one flit per output per cycle (120 Gb/s a port)
on the LPDDR5X-7500 controller clock, 937.5 MHz. It is built as one flat
block, ``xbar``, on ASAP7 with about 48,000 standard cells and twelve
``fakeregfile_128x64`` 1R1W macros. The interface specification gives its
pins, flit format, registers and fault outcomes. This page gives the
micro-architecture, the floorplan, the clocks and the derivation of the main
sizes and margins.

The input buffers and the multiplexed crossbar follow the MultiMedia Router
(MMR: A High-Performance Multimedia Router - Architecture and Design
Trade-Offs, sections 3.2 and 3.3): each VC owns adjacent addresses of a pair
of RAM modules, a flit is interleaved across the two modules, and the
crossbar has one port per link. Bandwidth is allocated as flit slots per
round, as in section 4.1 of the same paper.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Function
   * - ``xbar``
     - 1
     - Top level. Port registers for ``time_base``, ``node_id`` and the
       registered core reset
   * - ``xbar_input_port``
     - 6
     - rx register, VC memory manager, two SRAM wrappers, staging FIFOs,
       SEC-DED check, packet framing, route decode, staging status, upstream
       credits
   * - ``xbar_switch_allocator``
     - 1
     - Offers, grants, class order, bandwidth credits, deadline order,
       round-robin, output VC ownership, downstream credit counters
   * - ``xbar_crossbar``
     - 1
     - Six 131-bit 6:1 multiplexers at the die centre
   * - ``xbar_output_port``
     - 6
     - tx register and downstream credit input register
   * - ``xbar_secded_check``
     - 6
     - Syndrome, single and double error, corrected data
   * - ``xbar_regfile``
     - 1
     - Rates, counters, fault status and interrupt enable (``clk``)
   * - ``xbar_ahb_bridge``
     - 1
     - AHB-Lite slave (``hclk``) and the toggle handshake into ``clk``
   * - ``xbar_sram_1r1w``
     - 12
     - Wrapper of ``fakeregfile_128x64`` with its read and write clock gates
   * - ``xbar_clock_gate``, ``xbar_sync``
     -
     - Wrappers of the integrated clock gate cell and of the two-flop
       synchroniser

Pipeline
--------

A flit that meets no contention moves one stage a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - RX
     - ``pN_rx_*`` captured in the rx register
   * - 1
     - WR
     - VC tag and buffer space checked, flit written to the SRAM pair at the
       VC's write pointer, the VC's SRAM count rises
   * - 2
     - RD
     - Refill picks one VC with data and staging room and drives the read
       address. The upstream credit is registered
   * - 3
     - ST
     - Read data checked, control bits corrected, framing and route decoded,
       slack taken, flit written to the VC's staging FIFO
   * - 4
     - SA
     - Allocation on the registered staging heads. The grant pops the
       staging head in the same cycle
   * - 5
     - XB
     - Popped entry, crossbar and tx register
   * - 6
     -
     - Flit on the tx pins

Head latency is therefore 6 cycles, against the specification's limit of 9,
and the ``workload`` run measured 6 (run ``signoff-fourth``).
The ST stage holds the macro's clock-to-output (218 ps, 240 ps with the 10%
derate of its typical-only view), the syndrome tree, the correction of the
control bits and the staging write, about 650 ps of 1,067, so one stage
serves and no second one is needed.

Staging depth
~~~~~~~~~~~~~

A slot that the allocator frees at the end of cycle ``t`` is seen by refill
in ``t+1``, read at the end of ``t+1``, written to staging at the end of
``t+2`` and offered in ``t+3``. A VC that sends a flit every cycle therefore
needs three flits in staging or in flight, so each VC has three staging
entries. The staging entries are extra storage behind the buffer, so the
credit goes upstream when a flit leaves the SRAM and not when it leaves the
switch.

Buffer depth and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each VC owns ``floor(128 / NUM_VC)`` adjacent addresses of its port's SRAM
pair, 42 at the built ``NUM_VC = 3``, used as a circular queue. That depth
is the credit count that the upstream sender starts with. The credit loop
from a flit on the rx pins to its credit back on the upstream's counter is
4 cycles plus the upstream's own register, so far fewer than 42 credits
keep one VC streaming, and the rest absorb the time a VC waits for its
output.

Allocation
----------

Allocation is input-first and separable, and closes in one cycle, so that a
VC can send back-to-back flits. Each input makes a first offer, its best
eligible flit, and a second offer, its best eligible flit for another output.
Every output grants among its first offers and, if it has none, among the
second offers. A second-offer grant is withdrawn when the same input's first
offer wins. The second offer is needed because a plain input-first
allocator lets one input's best VC, which keeps losing at a busy output,
hide its other VCs from idle outputs. An input with ASIL-B traffic for a busy
output and QM traffic for an idle one would otherwise never send the QM
traffic, although its rate is reserved.

Everything that can be prepared is held in registers before the cycle:
staging status with each head's slack, credit-nonzero flags, in-credit
flags and output VC owners. Inside the cycle only masking, priority
selection, the slack comparisons and the updates remain. Registers in this
loop take their enables at the D input and are kept off clock gates,
because a gate's enable setup and early clock would cost about 100 ps of
the loop.

The slacks of competing heads are compared in the allocation cycle itself,
from the registered staging status. The comparisons run beside eligibility
and the input offers and are needed only at the output grant, so they stay
off the loop's critical path. Every head is therefore ordered from its
first cycle in staging. A first design registered the pairwise order one
cycle late, for the current heads and the second staging entries. The
pipeline model and the testbench both showed that it leaves an output idle
one cycle in four when two inputs stream one-flit packets to it: at a
staging depth of three, a VC that sends every cycle holds one entry and one
read in flight, so each new head arrives from the ST stage with no order.
The direct comparison also needs 45 comparators at ``NUM_VC = 3`` instead
of 180.

Refill reads one VC per cycle. It picks, among the VCs with data in the
SRAM and fewer than three flits in staging or in flight, the one with the
fewest, and the lower VC number on a tie.

.. list-table:: Allocator loop budget at SS
   :header-rows: 1

   * - Step
     - ps
   * - Clock-to-output of the status registers
     - 60
   * - Eligibility (owner, credit, head)
     - 90
   * - First and second offer per input (slack comparison beside it)
     - 180
   * - Grant per output and withdrawal
     - 220
   * - Pop, credit, owner and status update
     - 170
   * - Setup, uncertainty (28) and OCV
     - 90
   * - Total, of 1,067
     - 810

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 1.06666 ns
     - ``func``
   * - ``hclk``
     - ``hclk``
     - 3.7495 ns
     - ``func``
   * - ``clk``, ``hclk``
     - both
     - 10 ns
     - ``shift``

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV, at SS
(0.63 V, 100 C) and FF. The two clocks are asynchronous. Every reset is
synchronous, because no ASAP7 scan flip-flop has an asynchronous reset.
``rst_n`` is registered once and then reaches every ``clk`` register in the
same cycle. The rx and credit input registers sample the raw pin instead, so
that a flit in the first cycle after reset is taken. Every clock gate is
open while its domain is in reset.

The only crossing is the AHB bridge. Its request and acknowledge phases, the
enabled fault summary and the core-in-reset flag each cross through a
two-flop synchroniser. The address, write data, read data and error are
held stable in their source registers while the phases differ, and are
sampled as qualified data. Paths between the clocks are bounded at 1 ns.
During a core reset the ``clk`` side copies the request phase into the
acknowledge without an access, and during an AHB reset the ``hclk`` side
keeps its request phase, so a reset of one domain alone neither repeats an
old access nor starts a false one. Only the ``clk`` side copies, so the two
phases can't chase each other while both resets are asserted at power-up.

Modes and test
--------------

There are two modes, ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en``
at 1). Full scan places every flip-flop on one of eight chains, with the
``hclk`` flip-flops on chain 7. Scan is inserted after synthesis by swapping
flip-flops for ``SDFH`` cells and stitching chains by location after global
placement. Clock gates take ``scan_en`` on their test pin, so a shift
reaches every flip-flop. Chains 0 to 6 hold 1,692 flip-flops each and
chain 7 holds 108 (run ``signoff-fourth``).

Power
-----

Every register bank has an enable and sits behind a clock gate. Each input
port and the allocator have a region enable, which is high while the unit
has any work. The region enable is folded into the enable of every bank
of the unit, and synthesis puts one leaf gate on each distinct enable, so
every gated flip-flop sits behind exactly one gate. Two kinds of bank have
a gate of their own from the RTL: the input port's staging status, which
is in the allocation loop and takes its enables at D, hangs on the port's
region gate, and the tx registers of each output port on its data gate.
The SRAM wrapper gates each macro's read and write clock with its enable,
so an idle macro is never clocked.

The first plan had two gating levels, a region gate above the leaf gates.
The trial clock tree on the first placed netlist reached a mean insertion
of 403 ps and 520 ps at the macro clock pins (run ``cts-trial`` in
``runs/``), so the region term was folded into the leaf enables, as the
insertion budget below provides for. The mean then fell to 309 ps (run
``cts-trial-final``).

A gate must never lose an event that no flip-flop could predict. The rx
valid and VC registers, the credit input registers, the synchronisers, the
``time_base`` register, the round counter and the allocator loop registers
are always clocked. The rx data bits have a leaf gate enabled straight from
``pN_rx_valid``. An input region opens on the registered valid, before the
SRAM write. The allocator's region stays open while any downstream credit
is outstanding, while any staging head is valid and in the cycle that ends
a round.

The measured power of the three workloads, the gated-flop share and the
list of ungated flip-flops are in the power note (Power and IR drop).

Floorplan
---------

Data flows from each edge inwards and back out to the same edge. Each
port's macro pair sits between its pins and the centre. The macros stand
upright, because their 210 signal pins lie on M4 along one long edge and a
turned macro could neither fan them out nor reach its M4 supply stripes from
M5.

``flow/scripts/floorplan.tcl`` finds each macro's port from its instance
name and places the pair from the core edges and the centre, so the layout
is the same at every core size. West and east pairs stand back to back,
one macro's pins towards the 18 um edge channel and the other's towards
the centre. North and south pairs face each other across a 24 um channel
that runs from the edge towards the centre.

.. list-table:: Macro placement, lower left corner in um (run ``signoff-fourth``)
   :header-rows: 1

   * - Port
     - Pins
     - ``u_sram_high``
     - ``u_sram_low``
   * - 0
     - West edge, upper half
     - 20.160, 106.848, R0
     - 28.520, 106.848, MY
   * - 1
     - West edge, lower half
     - 20.160, 25.824, R0
     - 28.520, 25.824, MY
   * - 2
     - East edge, upper half
     - 137.760, 106.848, MY
     - 129.400, 106.848, R0
   * - 3
     - East edge, lower half
     - 137.760, 25.824, MY
     - 129.400, 25.824, R0
   * - 4
     - North edge, centre
     - 62.784, 130.560, MY
     - 95.136, 130.560, R0
   * - 5
     - South edge, centre
     - 62.784, 2.160, MY
     - 95.136, 2.160, R0

The allocator and crossbar sit at the centre, where 786 bits arrive from the
inputs and 786 leave to the outputs. ``clk`` enters at the middle of the
south edge, ``hclk`` and the AHB pins at the north edge beside port 4.
Macros keep a 2 um halo and channels of at least 10 um for their pins, and
every macro input has room for about five hold buffers. The macros' clock
pins join the register tree after it is built, because the tree builder
would otherwise put them on a separate tree with its own latency. The pins
by side and layer are listed in the integration notes.

Core size
~~~~~~~~~

Utilization is the routed design's cell area (fill and decap excluded, taps
included) plus the macro area, over the core. Scan flip-flops, taps, hold
and repair buffers add to the synthesised cell area, so the floorplan
script sizes the core from the synthesised area times a growth factor, at
52%, and rounds the side up to a whole number of 2.16 um.

The factor was 1.33 in release 1.0, where the routed area came out at 1.29
times the synthesised area. Release 1.1 rebuilt the clock branches and
grouped the scan chains by clock gate, which took 743 um2 of clock and hold
buffers out (run ``signoff-fifth``: 9,191 um2 of cells, 1.20 times the
synthesised area, and 130 um2 of taps). On the release 1.0 core that left
48.36%, so release 1.1 sizes the core with the measured factor of 1.20.
The factor leaves out the taps, which the floorplan adds after sizing. With
them (1.21) the core rounds to the same side.

.. list-table:: Core size
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Standard cells, synthesised at ``NUM_VC = 3`` (50,481 cells)
     - 7,683 um2
     - 7,683 um2
   * - Growth factor
     - 1.33
     - 1.20
   * - Standard cells, routed estimate
     - 10,218 um2
     - 9,220 um2
   * - Macros, 12 x 8.36 x 33.6 um
     - 3,371 um2
     - 3,371 um2
   * - Core at 52%, side rounded up to 2.16 um
     - 162.00 x 162.00 um (26,244 um2)
     - 157.68 x 157.68 um (24,863 um2)
   * - Die, with 2.16 um on each side
     - 166.32 x 166.32 um (27,662 um2)
     - 162.00 x 162.00 um (26,244 um2)

With the routed cells and taps of run ``signoff-fifth`` (9,321 um2) and
the macros, the 157.68 um core comes to 51.0%. The next smaller side,
155.52 um, would give 52.5%, above the 52% target.

Every place in the floorplan is taken from the core's edges and centre.
The edge channels of 18 um and the pair channel of 24 um are unchanged, and
the space between each west or east pair and the north and south pairs
narrows from 25.9 to 23.8 um. The pin
windows are set from the die's centre, so every window of fixed length
keeps its length and the edge windows of ports 0 to 3 lose 2.16 um each.
The bump array and the mesh are derived from the die and the macros
again, so the bumps move with the die centre.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails, M5 and M6 stripes, and M7, M8 and M9 a mesh with
straps of 1.6 um on M8 and M9 and a VDD and a VSS strap over each macro
pair. Signals use M2 to M7, and M8 and M9 carry power only. The M9 straps
are the block's supply pins.

The supply comes from one bump array at 50 um pitch, with VDD and VSS
bumps alternating in both directions, so each rail's bumps form a
checkerboard with 71 um between nearest neighbours. Each bump is modelled
as feed points on the M9 straps under a 16 um footprint. The early
analysis solves two offsets of the array against the die, and sign-off
takes the worse. On the 162 um die, as on the 166.32 um die of release
1.0, that is the centred array, with five VDD and four VSS bumps. A bump
whose footprint overhangs the die feeds the straps under the part that lies
over the core.

Static drop is linear in current, so the specification's 3% of 0.7 V at
1.25 times full load is 2.4% (16.8 mV) at full load, which is the limit
that sign-off applies. Full load was planned at about 36 mW in the macros
(3 mW each) and 25 mW in the cells, about 87 mA a rail, so four VSS bumps
carry about 22 mA each. With M8 and M9 straps at about 11 um a net, the
early analysis at the floorplan gave 4.14% (run ``ir-early``), so the
pitch was halved to about 5.5 um. The power note gives the strap sizes of every layer, the
current per bump and the measured drop.

Clock tree
~~~~~~~~~~

The tree has three levels: a root tree from each clock pin to the clock
gates, one clock gate for each register bank, and one level of leaf
buffers below each gate. It is built in two steps of the flow.
``flow/scripts/cts_tree.tcl`` builds the root tree with OpenROAD's tree
builder from SLVT buffers (BUFx4 to BUFx12, BUFx12 at the root), with
clock wires estimated on M5 and routed on M5 to M7, and without dummy
loads. The 24 macro clock pins are taken off their gates while the tree is
built and joined again afterwards, and those gates are made ICGx5, because
a macro clock pin loads its gate with 25 fF. ``flow/scripts/cts.tcl`` then
replaces each gated branch that the tree builder made
(``flow/scripts/clock_branches.tcl``), adjusts the tree as built
(``flow/scripts/clock_adjust.tcl``) and repairs timing.

The tree builder gives every clock gate an H-tree of its own, down to
leaves of 5 to 16 registers, all from BUFx12. In release 1.0 that took
2,086 BUFx12 and 941 dummy loads for about 12,000 sinks, and the clock
network took 11.09 of 28.13 mW of standard-cell power at full load. Each
gated branch is now rebuilt from the sinks that the database gives for the
gate:

1. The buffers below the gate are removed.
2. The gate's registers are split into groups of at most 24. Each cut runs
   across the longer side of the group's box, and the two halves get
   registers in proportion to the number of groups that each will hold.
3. Each group gets one leaf buffer at its centre, fed from the gate.
4. Each leaf buffer takes the smallest size from BUFx2 to BUFx12 whose
   worst slew at its registers is within 40 ps at SS, and the leaves of
   one gate then all take the largest size among them, so that a leaf with
   fewer registers does not come later than its neighbours. Each gate
   takes the smallest of ICGx2 to ICGx5 whose worst slew at its leaf
   buffers is within that limit.

Every gated register is then two cells below the root tree (its gate and
its leaf buffer), until the adjustments below add a buffer ahead of a few
gates. A group of 24 registers of one gate spans a few rows, so the leaf
nets stay short. The macro clock gates are not rebuilt, since they drive
the macro pins directly, and they keep their ICGx5. The ungated registers keep the
branch that the tree builder gives them (``clk_regs``), balanced against
the gates by a chain of delay buffers.

.. list-table:: Clock gates and their sinks
   :header-rows: 1

   * - Gate
     - Gates
     - Sinks
   * - Leaf gates from synthesis (ICGx2 to ICGx4, SLVT)
     - 272
     - 9,493 ``clk`` and 94 ``hclk`` flip-flops
   * - Input port region gates
     - 6
     - 1,314 staging status flip-flops, 219 a port
   * - Output port data gates
     - 6
     - 780 tx register flip-flops, 130 a port
   * - SRAM wrapper read and write gates (ICGx5, SLVT)
     - 24
     - 24 macro clock pins
   * - No gate
     -
     - 257 ``clk`` and 14 ``hclk`` flip-flops

The insertion budget below is taken from the clock tree stage on the
placement estimate at SS, after the adjustments and before hold repair.
Routing moves it either way. In release 1.0 the routed and extracted tree
came out below its estimate (largest 321.6 against 325.8 ps). Release 1.1
came out above it, by 4.0 ps on the 162 um core (largest 342.9 against
338.9 ps, run ``timing-fifth-trial``) and by 14.3 ps on the 157.68 um
core (largest 329.4 against 315.1 ps, run ``signoff-sixth``), which leaves
20.6 ps to the specification's 350 ps. The segments below are those of the
trial chain on the 162 um core, where the largest gate clock pin, 309 ps,
belongs to one gate whose registers arrive at 338 ps.

.. list-table:: Insertion budget at SS, ``clk`` registers (run ``cts-fifth-trial``, 162 um core)
   :header-rows: 1

   * - Segment
     - Mean, ps
     - Largest, ps
   * - Root tree, clock pin to gate clock pins
     - 235
     - 309
   * - Clock gate
     - 27
     -
   * - Leaf buffer with its net
     - 34
     -
   * - Register clock pins
     - 302
     - 338

Port registers must be clocked within 30 ps of the mean arrival of their
clock's registers. ``flow/scripts/clock_adjust.tcl`` then adjusts the tree,
in this order:

1. A delay buffer of the chain ahead of the ungated branch is removed
   while the branch's estimated mean stays within 25 ps before the register
   mean. After routing, that branch arrives about 25 ps later, relative to
   the mean, than the placement estimate says.
2. Each group of ungated registers more than 25 um from its leaf buffer
   gets a BUFx4 at its centre, fed beside the leaf buffer, so that no leaf
   net reaches across the die.
3. A clock gate whose port registers arrive more than 15 ps before the
   register mean gets a BUFx4 ahead of its clock pin.
4. A clock gate whose port registers arrive more than 15 ps after the
   register mean moves, as a whole, to the input of a buffer further up its
   own chain, within 40 um, the one that brings their mean nearest the
   register mean.
5. A port register, macro clock gate or register over 340 ps that arrives
   more than 20 ps after its clock's mean moves to the input of a buffer
   further up its own chain, within 25 um, the one that brings it nearest
   the mean, at most eight to one buffer input. A clock gate's output is no
   such input, since registers moved there load the gate and make the rest
   of its registers later. No register leaves its clock gate.

A group of 24 registers can fall in two clusters some 20 um apart, and the
far cluster's clock edge is then set by the wire, whatever the leaf's size.
The ECO round on the routed database (``flow/scripts/eco.tcl``) splits
every leaf whose register clock pins read over 55 ps of slew at SS with
the flow's extraction: the cluster further from the leaf moves to a copy
of the leaf at its centre, fed from the leaf's input net. On such a net
the slew at SS is only about 10% over that at TT, where the limit of
60 ps applies.

Sign-off measures the port registers of each mode at each corner, and
the goal of 30 ps takes the largest. In mode ``shift`` ``scan_en`` is
timed and reaches every scan flip-flop, so there every register is a port
register, and the goal then covers the spread of the whole ``clk`` tree.
The adjustments above balance the port registers of ``func`` only, on
wires estimated from placement. The ECO round therefore balances the whole
tree on the routed database (``flow/scripts/clock_balance.tcl``), before
it splits slow leaves. It measures every ``clk`` register's arrival as
sign-off does, at SS and FF with the final stage's extraction, groups the
registers by the cell that drives their clock pins, and moves each group
that lies more than 24 ps from the mean by one cell change a pass:

- An early group takes the LVT master of the nearest cell, from its own
  driver up, whose subtree holds no register after the mean; a leaf with
  no such cell above it, fed by a net of its own, takes a BUFx2 (LVT)
  delay buffer at its input. The early groups are single BUFx2 leaves of
  six to nine registers on an ICGx2 gate.
- A late group takes the next larger SLVT size of its clock gate, when no
  register under the gate is before the mean, and otherwise of its own
  leaf. The late groups hang on ICGx2 gates that drive six BUFx12 leaves
  over up to 37 um of wire.

A change that leaves its group no nearer the mean, pushes it past the
other side of 24 ps, or raises an early group's clock slew over 50 ps at
SS, is taken back. Only masters change, so the estimate uses the
extracted wires. In run ``balance-eco-first`` the earliest register read
-24.0 ps of the mean before routing and -23.9 ps after routing and
extraction. After routing, eleven groups on the two gates that the
balance had not moved read up to +31.1 ps, and one other leaf +25.4 ps;
every other group lay within 24 ps.

In idle, the root tree, the clock pins of the gates and the ungated branch
toggle in every cycle, and a gated branch toggles only in the cycles in
which its gate is open.

.. list-table:: Clock tree as built (release 1.1, run ``signoff-sixth``)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Leaf buffers below the register gates
     - 684 (370 BUFx6f, 68 BUFx8, 20 BUFx12, 48 BUFx4, 7 BUFx3, 171 BUFx2)
     - ``signoff-sixth``
   * - Register gates sized up
     - 3 ICGx3, 6 ICGx4
     - ``signoff-sixth``
   * - Delay buffers removed, far-sink buffers added, gates delayed
     - 1, 12, 9
     - ``signoff-sixth``
   * - Register mean and largest arrival, SS, placement estimate
     - 278.9 ps, 315.1 ps
     - ``signoff-sixth``
   * - Largest arrival at a clock sink, SS, routed
     - 329.4 ps over 11,976 sinks of both clocks
     - ``signoff-sixth``
   * - ``clk`` port registers from the mean, SS, routed
     - 27.9 ps (input), 23.1 ps (output)
     - ``signoff-sixth``
   * - ``clk`` port registers from the mean, SS, sign-off
     - 22.2 ps (goal 30 ps)
     - ``signoff-sixth``
   * - Mean arrival at the ``clk`` registers, SS, sign-off
     - 259.0 ps
     - ``signoff-sixth``
   * - Clock slew at TT, sign-off
     - 52.6 ps, 0 of 11,952 pins over (limit 60 ps)
     - ``signoff-sixth``
   * - Clock network power at full load
     - 5.092 mW (release 1.0: 11.094 mW)
     - ``signoff-sixth``

Hold repair follows the tree. The ``hclk`` flops form a chain of their
own. The ``clk`` chains are stitched so that the flops of one clock gate
follow each other (``flow/scripts/scan_stitch.tcl``),
because a shift path between two gated branches needs hold buffers for
their skew and one inside a branch seldom does. In release 1.0, 70% of the
11,944 shift hops crossed from one gate's flops to another's, and 3,000 of
the 4,243 hold buffers sat on shift paths between different gates.

Sizing parameter
----------------

``NUM_VC`` moves the cell count most. Each VC adds 2,304 staging
flip-flops (three entries of a full flit in each of six ports) and, with
their multiplexers and status, about 11,600 cells. The first synthesis gave
50,302 cells at ``NUM_VC = 3`` and 61,909 at ``NUM_VC = 4``, of which about
4,000 and 5,000 are buffers that placement replaces (the VC count record in
``runs/``). ``NUM_VC = 3`` comes nearest the specification's 48,000 placed
cells and is built. The two QM classes then share VC 2, with class 2's rate
and order. In run ``signoff-fourth`` synthesis gave 50,481 cells (46,208
logic cells), placement 51,279, the clock tree stage 58,290, and timing
repair and the ECO round brought the final count to 59,331.

Margins
-------

The table holds each limit against the design as built, at the corner
where it binds. Release 1.0 is run ``signoff-fourth`` on the 166.32 um die
(its idle and partial ratios over the whole run), and release 1.1 is run
``signoff-seventh`` on the 162 um die (over the full-load window).

.. list-table:: Limits and as built (runs ``signoff-fourth`` and ``signoff-seventh``)
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.0
     - Release 1.1
   * - Setup at SS, after the ECO round
     - 0 ps
     - +14.8 ps
     - +16.0 ps
   * - Setup at SS, final database before the ECO round
     - 0 ps
     - +14.1 ps, TNS 0
     - +16.0 ps, TNS 0
   * - Hold at FF
     - 0 ps
     - +1.1 ps
     - +5.0 ps
   * - Largest clock insertion at SS
     - 350 ps
     - 321.6 ps
     - 329.4 ps
   * - Port registers from the mean arrival, SS
     - 30 ps
     - 19.8 ps
     - 22.2 ps
   * - Clock slew at TT
     - 60 ps
     - 34.1 ps, 0 pins over
     - 52.6 ps, 0 pins over
   * - Head latency
     - 9 cycles
     - 6 cycles
     - 6 cycles
   * - Throughput per output
     - 100%
     - 100%
     - 100%
   * - Utilization
     - 50% to 52%
     - 51.19%
     - 50.98%
   * - Aspect ratio
     - 1.2
     - 1.0
     - 1.0
   * - SLVT cells
     - 35%
     - 6.09%
     - 2.83%
   * - Gated flip-flops
     - at least 92%
     - 97.73%
     - 97.73%
   * - Idle standard-cell power
     - 15% of full load
     - 13.49%
     - 12.28%
   * - Partial-load standard-cell power
     - 40% of full load
     - 27.82%
     - 25.69%
   * - Static drop, full load, worst rail
     - 2.4% (16.8 mV)
     - 1.63% (11.43 mV, VDD)
     - 1.19% (8.33 mV, VSS)

The allocator loop was planned at 810 ps of 1,067. In run ``signoff-third``
the worst path of the final database before the ECO round started at an
ungated ``credit_nonzero_nogate`` register on the ``clk_regs`` branch,
which arrived 25 ps after the register mean, and ended behind a region's
gate, so setup closed only in the ECO round. The clock tree adjustment now
takes a delay buffer out ahead of that branch, and global route repairs
setup to 20 ps instead of 5 ps, because the routed and extracted design
read 19 ps worse than the global route estimate. The clock tree stage,
global route and the ECO round all repair hold to 5 ps. In run
``signoff-fourth`` global route left +20.2 ps, and the final database had
+14.1 ps at SS before the ECO round, on a path from the ungated crossbar
select, launched at 282 ps, and its ECO round found no setup to repair. The
power and drop figures rest on the 3 mW estimate for each macro and on the
macro's typical-only view, so they are estimates. The drop at 1.25 times
full load is the full-load drop scaled by 1.25, because sign-off has no
setting that scales the load.

Verification
------------

The link protocol and the refill and allocation pipeline are model-checked
in Murphi (see the models page). A Python reference model checks the
testbench's trace. The self-checking testbench runs the cases below, and
each serious finding of the design review is covered by a run or by a
flow step, as the review table says.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``workload``
     - Six ports streaming, long and one-flit packets. Throughput and head
       latency figures. Activity for power
   * - ``idle``
     - No traffic, time base running. Rising edges at every macro clock pin
       are counted, and any edge fails the run
   * - ``partial``
     - Port 0 to port 4 at half rate, ASIL-D only. Macro clock edges are
       counted, and only the macros of input port 0 may be clocked
   * - ``order``
     - Class order and preemption, earliest deadline, round-robin,
       competing one-flit packets, second offers
   * - ``rates``
     - Bandwidth credits across round boundaries
   * - ``sparse``
     - Packets with idle gaps across rounds, a head into an idle switch
   * - ``secded``
     - Single and double errors in control and data bits
   * - ``protocol``
     - Every protocol fault of the interface specification
   * - ``core_reset``
     - Core reset alone in mid-traffic and a flit in the first cycle after
   * - ``ahb_reset``
     - AHB reset alone in mid-transfer, a short core reset, each with an
       access in the first cycle after. The AHB-reset cases are repeated
       with ``clk`` at 3.7 ``hclk`` periods
   * - ``registers``
     - Register access, ERROR cases, the interrupt with the bus idle
   * - ``mixed``
     - Every input VC streaming to random outputs in three phases, some
       output VCs returning credits late

Release 1.2
-----------

Release 1.2 keeps a double error inside the packet that it hits, and times
``scan_en`` in mode ``shift``. It is a new layout from the changed RTL with
release 1.1's floorplan, pin placement and flow scripts. ``ID`` reads
0x5842_0101. The interface page gives the outcome of every double-error case.

Double errors
~~~~~~~~~~~~~

A double error can sit in the head or tail bit of the flit itself, so the
input port takes those bits at face value only from a flit without one
(``clean_head``, ``clean_tail``). Each input VC is idle, open or dropping,
held in ``in_packet[v]`` and ``dropping[v]``, which are never both set.

* In an open packet, a flit with a double error is accepted as the packet's
  last flit. Its staging entry is a tail with the packet's output and slack,
  so the allocator frees the output VC when it leaves, and the VC starts a
  drop.
* Outside an open packet, a flit with a double error is dropped and starts
  a drop, whatever its head and tail bits read.
* A drop ends at the next clean head, which starts its packet as from idle,
  or at the next clean tail.
* ``PKT`` is raised only for clean flits: a head inside an open packet, a
  body or tail flit on an idle VC, and a head with route value 6 or 7.

A staging entry's head bit is now ``~open_packet`` and its output and slack
are selected by ``open_packet``, a register, instead of by the corrected head
bit. Its tail bit is ``arrive_tail | (open_packet & double_error)``. The
staging data, the credit path, the allocator and the outputs are unchanged.

``double_error`` is a non-zero syndrome with even overall parity, ready at
about the time that the corrected head and tail bits are. The worst setup
path of release 1.1 (port 5's macro read through the SEC-DED check into a
staging data slot, +16.0 ps at SS in run ``signoff-seventh``) loads the data
slots on every arrival and does not pass the new terms. The slot valid bits,
the tail bit, ``in_packet``, ``dropping`` and ``fault_pkt`` take one or two
more gate levels. In release 1.1 the slot valid bits had 46.0 ps from a
macro read, ``dropping`` 52.3 ps and ``fault_pkt`` 76.7 ps at SS (timed on
release 1.1's database with the parasitics of run ``signoff-seventh``), and
the head bit and slot output select become earlier.

Scan enable
~~~~~~~~~~~

Mode ``func`` holds ``scan_en`` at 0 by case analysis, and mode ``shift``
does not hold it, so its paths through the buffer tree to every scan
flip-flop's SE pin and every clock gate's test pin are timed there, with the
outside share of 3.0 ns that every port has in ``shift``, at 10 ns. The clock
tree stage buffers the net for slew with the case analysis lifted, and
repairs hold in ``shift`` with the chains, so a hold race between the tree
and early clock branches is repaired in the same step. The stage's estimate
misses part of it: in run ``signoff-eighth`` it read +5.00 ps where
sign-off read hold misses of up to 65.5 ps from the port, which placement
leaves unbuffered under func's case analysis, to port 5's output data
registers. The ECO round therefore puts a buffer and a hold cell between
the port and its loads (runs/release-1.2.rst).
