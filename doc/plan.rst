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

Head latency is therefore 6 cycles, against the specification's limit of 9.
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
pair, 32 at four VCs, used as a circular queue. That depth is the credit
count that the upstream sender starts with. The credit loop from a flit on
the rx pins to its credit back on the upstream's counter is 4 cycles plus
the upstream's own register, so far fewer than 32 credits keep one VC
streaming, and the rest absorb the time a VC waits for its output.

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
reaches every flip-flop.

Power
-----

Every register bank has an enable and sits behind a clock gate. Each input
port and the allocator have a region enable, which is high while the unit
has any work. The region enable is folded into the enable of every bank
of the unit, and synthesis puts one leaf gate on each distinct enable, so
every flip-flop sits behind exactly one gate. Only the input port's staging
status, which is in the allocation loop and takes its enables at D, hangs
on a region gate of its own. The SRAM wrapper gates each macro's read and
write clock with its enable, so an idle macro is never clocked.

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

Floorplan
---------

Data flows from each edge inwards and back out to the same edge. Each
port's macro pair sits between its pins and the centre. The macros stand
upright, because their 210 signal pins lie on M4 along one long edge and a
turned macro could neither fan them out nor reach its M4 supply stripes from
M5.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Macro pair
   * - 0, 1
     - West edge, upper and lower
     - Back to back, one macro's pins toward the edge channel, the other's
       toward the centre
   * - 2, 3
     - East edge, upper and lower
     - As ports 0 and 1, mirrored
   * - 4
     - North edge, centre
     - Facing each other across a channel from the edge toward the centre
   * - 5
     - South edge, centre
     - As port 4, mirrored

The allocator and crossbar sit at the centre, where 786 bits arrive from the
inputs and 786 leave to the outputs. ``clk`` enters at the middle of the
south edge, ``hclk`` and the AHB pins at the north edge beside port 4.
Macros keep a 2 um halo and channels of at least 10 um for their pins, and
every macro input has room for about five hold buffers. The macros' clock
pins join the register tree after it is built, because the tree builder
would otherwise put them on a separate tree with its own latency.

Core size
~~~~~~~~~

Utilization is the routed design's cell area (fill and decap excluded, taps
included) plus the macro area, over the core. Scan flip-flops, taps, hold
and repair buffers add 20 to 35% to the synthesised cell area, so the core
is sized from the routed estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells, synthesised at ``NUM_VC = 3``
     - 7,600 um2
   * - Standard cells, routed (30% more)
     - about 9,900 um2
   * - Macros, 12 x 8.36 x 33.6 um
     - 3,371 um2
   * - Core at 52%
     - about 25,500 um2, 160 x 160 um

The first routed run fixes the outline at RTL freeze.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails, M5 and M6 stripes, and M7, M8 and M9 a mesh with
straps of 1.6 um on M8 and M9 and one M9 strap over each macro pair. Signals
use M1 to M7, and M8 and M9 carry power only.

The supply comes from one bump array at 50 um pitch, with VDD and VSS
bumps alternating in both directions. Each rail's bumps therefore form a
checkerboard with 71 um between nearest neighbours. A 162 um core holds
about 10.5 bump sites at this pitch (its area over 50 um squared), about
five a rail, and each VDD bump carries about 17 mA at full load. Each bump is modelled as feed points on the M9 straps
under its footprint, and the analysis takes the worse of two offsets of the
array against the die.

Static drop is linear in current, so the specification's 3% of 0.7 V at
1.25 times full load is 2.4% (16.8 mV) at full load. Full load is about
36 mW in the macros (3 mW each) and 25 mW in the cells, about 87 mA.

Clock tree
~~~~~~~~~~

.. list-table:: Insertion budget at SS
   :header-rows: 1

   * - Segment
     - ps
   * - Trunk from the south pin to the port regions
     - 100
   * - Distribution
     - 135
   * - Leaf gate
     - 45
   * - Leaf buffers
     - 40
   * - Total, of the specification's 350
     - 320

Clock buffers and gates are SLVT, and clock wires run on M5 and above.
Port registers must be clocked within 30 ps of the mean arrival.

The tree builder balances the few ungated registers on ``clk`` against the
gated leaves with chains of delay buffers, and leaves some of them, most of
them port registers, up to 70 ps late. After the tree is built, each port
register, macro clock gate or register over 340 ps that arrives more than
20 ps after the mean is moved to the input of a buffer further up its own
chain, the one that brings it nearest the mean. No register leaves its clock
gate. On the second placement this took the largest arrival from 375 ps to
335 ps and the port registers to within 30 ps (run ``cts-lift-nearest``).
The leaf nets of those ungated registers span up to 91 um, and the lift
does not shorten them, so their clock slew stays over the limit (run
``signoff-second``).

Sizing parameter
----------------

``NUM_VC`` moves the cell count most. Each VC adds 2,304 staging
flip-flops (three entries of a full flit in each of six ports) and, with
their multiplexers and status, about 11,600 cells. The first synthesis gave
50,302 cells at ``NUM_VC = 3`` and 61,909 at ``NUM_VC = 4``, of which about
4,000 and 5,000 are buffers that placement replaces (the VC count record in
``runs/``). ``NUM_VC = 3`` comes
nearest the specification's 48,000 placed cells and is built. The two QM
classes then share VC 2, with class 2's rate and order.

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
     - No traffic, time base running
   * - ``partial``
     - Port 0 to port 4 at half rate, ASIL-D only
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
       access in the first cycle after
   * - ``registers``
     - Register access, ERROR cases, the interrupt with the bus idle
