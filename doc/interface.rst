Sestriere-XBAR interface
========================

Sestriere-XBAR (block ``xbar``) is a six-port switch that forwards 128-bit
flits between six network links at one flit per output per cycle. This page
gives everything that can be seen at the block's pins and registers. The
timing of each pin, the floorplan and the derivation of the sizes are in the
plan.

Revisions
---------

Two revisions of the block exist, with the same ports. This page describes
release 1.2, and the table gives where release 1.1 differs.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Differences
   * - Release 1.1
     - 0x5842_0100
     - A flit read with a double error is used as read, as a clean flit is.
       A drop ends only at a tail, and a head during it is dropped with
       ``PKT``
   * - Release 1.2
     - 0x5842_0101
     - A flit read with a double error stays inside its packet. Such a head
       is dropped with what follows, such a flit inside a packet ends the
       packet at the output, and a drop ends at the next clean head or clean
       tail (see Framing). ``scan_en`` is timed in mode ``shift``

Software can tell the revisions apart only by ``ID``.

Parameters
----------

``NUM_VC`` sets the number of virtual channels (VCs) on every link. The
depth of a VC is ``DEPTH = floor(128 / NUM_VC)`` flits. Each VC carries one
traffic class, and the VC of a flit is the same on the input and on the
output link.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - Class of VC 0, 1, 2, ...
     - ``DEPTH``
   * - 3 (built)
     - 0, 1, 2
     - 42
   * - 4
     - 0, 1, 2, 3
     - 32
   * - 5
     - 0, 1, 2, 3, 3
     - 25
   * - 6
     - 0, 1, 2, 2, 3, 3
     - 21

Class 0 is ASIL-D, class 1 ASIL-B, class 2 QM real-time and class 3 QM
best-effort. At ``NUM_VC = 3``, VC 2 carries both QM classes and takes the
rate and order of class 2.

Ports
-----

``N`` is a port number from 0 to 5. Ports 0 and 1 face west, 2 and 3 east,
4 north and 5 south.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, synchronous
   * - ``pN_rx_valid``
     - in
     - 1
     - clk
     - A flit is on ``pN_rx_flit`` in this cycle
   * - ``pN_rx_vc``
     - in
     - 3
     - clk
     - VC of that flit
   * - ``pN_rx_flit``
     - in
     - 128
     - clk
     - The flit
   * - ``pN_rx_credit``
     - out
     - ``NUM_VC``
     - clk
     - Bit ``v`` high for one cycle returns one credit of VC ``v`` upstream
   * - ``pN_tx_valid``
     - out
     - 1
     - clk
     - A flit is on ``pN_tx_flit`` in this cycle
   * - ``pN_tx_vc``
     - out
     - 3
     - clk
     - VC of that flit
   * - ``pN_tx_flit``
     - out
     - 128
     - clk
     - The flit
   * - ``pN_tx_credit``
     - in
     - ``NUM_VC``
     - clk
     - Bit ``v`` high for one cycle returns one credit of VC ``v`` from downstream
   * - ``time_base``
     - in
     - 16
     - clk
     - Low bits of the chip time base, one higher every cycle
   * - ``node_id``
     - in
     - 4
     - clk
     - Static strap, the index of this switch in the route field
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 266.7 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Bus ready
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - ERROR response when high
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - Fault interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Chain 7 holds the hclk flip-flops
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

``pN_tx_vc`` and ``pN_tx_flit`` have no meaning while ``pN_tx_valid`` is
low. ``ahb_hreadyout`` is high outside the data phase of a transfer to this
block.

Every output is driven by a flip-flop. Every input goes into a flip-flop
before any logic, with these exceptions:

* ``pN_rx_valid`` also enables the clock gate of the rx data bits.
* ``rst_n`` also clears the rx valid, rx credit, tx valid and tx credit
  registers through a gate in the cycle that samples it, so that the links
  are quiet from the second cycle in reset.
* ``pN_tx_credit`` passes that gate before its register, as ``pN_rx_valid``
  does.
* The AHB address-phase controls (``ahb_hsel``, ``ahb_hready``,
  ``ahb_htrans``) must decide the registered ``ahb_hreadyout`` at the edge
  that ends the address phase.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Head flit
     - Body or tail flit
   * - 127:120
     - Check bits ``c[7:0]``
     - Check bits ``c[7:0]``
   * - 119
     - Head, 1
     - Head, 0
   * - 118
     - Tail
     - Tail
   * - 117:102
     - Deadline stamp
     - Payload
   * - 101:54
     - Route, sixteen 3-bit fields
     - Payload
   * - 53:0
     - Payload
     - Payload

A packet is a head flit, any number of body flits and a tail flit. A
one-flit packet has both the head and the tail bit set. Route field ``k``
is bits ``54 + 3k + 2`` down to ``54 + 3k``. The switch takes field
``node_id`` as the number of its output port. The values 6 and 7 are not
ports.

SEC-DED code
~~~~~~~~~~~~

The check bits are an extended Hamming code over bits 119:0, written by the
source network interface. Number the code positions 1 to 127. Positions
that are powers of two (1, 2, 4, ..., 64) hold ``c[0]`` to ``c[6]``, and
data bit ``i`` takes the ``(i+1)``-th position that is not a power of two,
so data bit 0 is at position 3, bit 1 at 5, bit 3 at 7 and bit 119 at 127.

* ``c[k]`` for ``k`` from 0 to 6 is the XOR of the data bits whose position
  has bit ``k`` set.
* ``c[7]`` is the XOR of all 120 data bits and ``c[6:0]``.

On a flit as read, the syndrome ``s[6:0]`` is the recomputed ``c[6:0]``
XOR the received one, and the parity ``q`` is the XOR of all 128 bits.

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``s``
     - Meaning
   * - 0
     - 0
     - No error
   * - 1
     - any
     - Single error, at position ``s`` (``s = 0``: in ``c[7]``)
   * - 0
     - not 0
     - Double error

The switch never changes a flit, so the code stays end to end. Before it
uses the head, tail, stamp and route bits it corrects a single error in
them. A single error anywhere sets the port's ``SEC`` fault bit, a double
error its ``DED`` bit.

Link protocol
-------------

The sender on each link holds one credit counter per VC, which starts at
``DEPTH`` after reset. It sends a flit of VC ``v`` only with a credit of
``v``, and takes the credit with it. The switch returns the credit on
``pN_rx_credit[v]`` when the flit leaves the input buffer. On its own
outputs the switch behaves as such a sender, with ``pN_tx_credit`` as the
return path. Credits of several VCs can come back in one cycle. A receiver
never returns more credits than it took.

Flits of different VCs interleave freely on a link. Within a VC, the flits
of one packet are contiguous and in order, and the switch keeps the order of
the flits of each input VC. An output VC belongs to one input from the head
of a packet until its last flit, which is its tail unless a double error
ends the packet earlier (see Framing).

Normal operation
----------------

A flit sampled on the rx pins is written to the input buffer of its VC in
the next cycle. When the downstream VC has credit and no other traffic
competes, a head flit that arrives at an idle switch is on the tx pins 6
cycles after it was on the rx pins, and the following flits of the packet
follow one a cycle. The limit is 9 cycles. Each output sends at most one
flit a cycle, and each input sends at most one flit a cycle across the
crossbar.

Allocation
~~~~~~~~~~

In each cycle, every output grants at most one flit. A flit is eligible when
it is at the head of its input VC, the output VC is free or already belongs
to that input VC, and the output VC has at least one credit. The first flit
of a packet (its head) takes a free output VC. A packet that was dropped
(see Faults) is not sent.

Each input offers its best eligible flit to that flit's output. It also
makes a second offer, of its best eligible flit for any other output. Every
output first grants among the first offers it receives. An output with no
first offer grants among the second offers. A second offer is withdrawn, and
its output sends nothing in that cycle, when the same input's first offer is
granted. A withdrawn grant moves no round-robin pointer, takes no bandwidth
credit and is not counted in ``TX_COUNT``.

Offers are ranked by these keys, in turn:

#. In credit before excess. An offer is in credit when its output still has
   bandwidth credit for its class in the current round.
#. Class order, class 0 first. A higher class takes the output at any flit
   boundary, also in the middle of a lower class's packet.
#. Earliest deadline. Within a class, the offer with the smaller slack wins.
#. Round-robin. Among equal slacks at one output and class, the first input
   at or after the round-robin pointer wins. Whenever an output grants a
   flit of a class, whichever key decided, that output and class's pointer
   moves to the input after the winner. Every pointer starts at input 0.

Within one input, the first offer is chosen by the same keys, with the lower
VC number in place of round-robin. The second offer is chosen the same way
among the flits for the other outputs.

The slack of a packet is its head's stamp minus ``time_base`` as a signed
16-bit number, taken when the head enters the switch's staging, and it falls
by one every cycle after that. It stops at -32,768 and never wraps. Every
flit of a packet has the slack of its head. Two packets whose slacks are
within two of the -32,768 wrap at entry may be ordered either way. At
``NUM_VC`` of 3 or 4, where each class has one VC, slack decides only
between heads that compete for one free output VC. Heads are ordered from
their first cycle in staging, so two inputs that stream one-flit packets of
one class to one output keep it busy in every cycle, whichever of them has
the earlier deadlines.

At ``NUM_VC = 3`` VC 2 carries both QM classes. Its flits take class 2's
rate and order. The ``RATE`` registers of class 3 keep their reset value
and any value written, and have no effect on allocation.

Bandwidth credits
~~~~~~~~~~~~~~~~~

A round is 256 cycles. One counter, cleared by reset, counts the cycles of
the round. A flit granted in a cycle is on the tx pins two cycles later, and
rounds are counted in grant cycles. At the start of each round the bandwidth credit of each output
and class is loaded from its ``RATE`` register, and each grant on that
output and class takes one. A rate of 256 or more keeps the class in credit
for the whole round. Unused credit is lost at the end of the round. A write
to ``RATE`` takes effect at the start of the next round. The first cycle
after reset is cycle 0 of the first round.

Faults
------

Each fault sets a bit in ``FAULT``. A flit that the table says is dropped is
not sent on any output. The bit is set in the cycle after the check that
finds the fault: the buffer write for ``LINK``, the buffer read for
``SEC``, ``DED`` and ``PKT``, and the credit input register for
``CREDIT``. The ``PKT`` rows are for flits without a double error, and a
flit with one never sets ``PKT``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where seen
     - Outcome
     - Bit
   * - ``pN_rx_vc`` at or above ``NUM_VC``
     - rx
     - Flit dropped. No credit returned
     - ``LINK`` of port N
   * - Flit on a VC whose buffer is full (sent without credit)
     - rx
     - Flit dropped. No credit returned
     - ``LINK`` of port N
   * - Single error
     - Buffer read
     - Head, tail, stamp and route bits corrected before use. Flit forwarded
       unchanged
     - ``SEC`` of port N
   * - Double error
     - Buffer read
     - Head, tail and route bits not used. Inside a packet the flit is
       forwarded unchanged as the packet's last flit, and elsewhere it is
       dropped. The VC then drops what follows up to the next clean head or
       clean tail
     - ``DED`` of port N
   * - Route value 6 or 7 on a head
     - Buffer read
     - The whole packet is dropped, up to and including its tail
     - ``PKT`` of port N
   * - Head flit inside a packet
     - Buffer read
     - Flit dropped. The VC's framing state is unchanged
     - ``PKT`` of port N
   * - Body or tail flit outside a packet, on a VC that is not dropping
     - Buffer read
     - Flit dropped
     - ``PKT`` of port N
   * - Credit on ``pN_tx_credit`` that would lift a counter above ``DEPTH``
     - tx credit
     - Credit ignored
     - ``CREDIT`` of port N

The credit of every flit that reached the input buffer is returned upstream,
whether the flit is later sent or dropped.

Framing
~~~~~~~

Each input VC is idle, in a packet or dropping. It is in a packet from the
head that it accepts until the packet's last flit, and dropping from the
flit that starts a drop until the flit that ends it. A core reset makes
every VC idle. A flit is clean when it is read without a double error. The
switch uses the head, tail and route bits of a clean flit after correcting
any single error, and never uses those of a flit with a double error. A
clean body flit has the head bit 0 and the tail bit 0, and a clean tail flit
the head bit 0 and the tail bit 1.

.. list-table::
   :header-rows: 1

   * - State
     - Flit read
     - Outcome
     - Next state
     - ``PKT``
   * - Idle
     - Clean head, route value 0 to 5
     - Accepted
     - In a packet, or idle if its tail bit is set
     - No
   * - Idle
     - Clean head, route value 6 or 7
     - Dropped
     - Dropping, or idle if its tail bit is set
     - Yes
   * - Idle
     - Clean body or tail flit
     - Dropped
     - Idle
     - Yes
   * - Idle
     - Any flit with a double error
     - Dropped
     - Dropping
     - No
   * - In a packet
     - Clean body flit
     - Forwarded
     - In a packet
     - No
   * - In a packet
     - Clean tail flit
     - Forwarded
     - Idle
     - No
   * - In a packet
     - Clean head
     - Dropped
     - In a packet
     - Yes
   * - In a packet
     - Any flit with a double error
     - Forwarded unchanged to the packet's output as its last flit
     - Dropping
     - No
   * - Dropping
     - Clean head, route value 0 to 5
     - Accepted
     - In a packet, or idle if its tail bit is set
     - No
   * - Dropping
     - Clean head, route value 6 or 7
     - Dropped
     - Dropping, or idle if its tail bit is set
     - Yes
   * - Dropping
     - Clean body flit
     - Dropped
     - Dropping
     - No
   * - Dropping
     - Clean tail flit
     - Dropped
     - Idle
     - No
   * - Dropping
     - Any flit with a double error
     - Dropped
     - Dropping
     - No

A flit forwarded as the last flit of its packet frees the output VC as a
tail does, although its own head and tail bits may read otherwise.
``DED`` is set for every flit with a double error, in every state.

Double errors
~~~~~~~~~~~~~

A double error is detected but not corrected, so the head, tail, stamp and
route bits of the flit can all be wrong. The framing rule keeps such a flit
inside its packet. The clean packets after it on the same input VC are
delivered, other inputs wait for the output VC no longer than behind a clean
packet of the same length, and a packet either reaches its receiver with
the flit that holds the error or does not arrive at all. The cases below
follow from the rule for a VC that carries well-formed packets, each with
two bits flipped in one flit.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Double error in the head of a packet of two or more flits, in any of
       its bits (head or tail bit included)
     - The head and the rest of its packet are dropped, up to and including
       its tail, which ends the drop. ``DED``
   * - Double error in a one-flit packet, in any of its bits (tail bit
       flipped to 0 included)
     - The flit is dropped. The next clean head ends the drop and is
       accepted, so no other packet is lost. ``DED``
   * - Double error in a body flit, in any of its bits (head bit or tail bit
       flipped to 1 included)
     - Forwarded unchanged to the packet's output as its last flit, so the
       output VC is freed after it. The rest of the packet is dropped up to
       and including its tail, which ends the drop. ``DED``
   * - Double error in a tail flit, in any of its bits (tail bit flipped to
       0 or head bit flipped to 1 included)
     - Forwarded unchanged as the packet's last flit, so the output VC is
       freed after it. The next clean head ends the drop and is accepted, so
       no other packet is lost. ``DED``
   * - Route value 6 or 7 read in a flit with a double error
     - The route bits are not used, so the outcome is as for any other
       route value, and ``PKT`` is not set
   * - Double error in a flit that arrives while the VC is dropping
     - The flit is dropped and the drop carries on. ``DED``
   * - Double errors on two inputs in the same cycle
     - Each input deals with its own flit as above. Every other VC and port
       carries on
   * - Double error in a head while another input's packet holds the output
       VC that its route bits point to
     - The head never requests an output, so the packet that holds the VC
       is not affected
   * - Double error in the first flit written after a core reset ends
     - Dropped, with what follows, as at any other time
   * - Core reset in the middle of a drop
     - The reset ends the drop together with every packet in the switch.
       The first head after the reset starts a packet normally

Every flit in these cases reached the input buffer, so its credit is
returned upstream. A forwarded flit with a double error leaves the switch
unchanged, so every switch after it reads the same error and ends the
packet at the same flit. The end receiver must do the same and discard the
packet.

Registers
---------

The register file is reached over AHB-Lite. Every register is 32 bits wide
and aligned, and bits not listed read 0 and ignore writes. Reset values apply
after ``rst_n``, which resets the whole register file. ``ahb_hresetn`` resets
only the bridge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5842_0100 (release 1.1), 0x5842_0101 (release 1.2)
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     -
     - [3:0] ``node_id`` as sampled, [11:8] ``NUM_VC``
   * - 0x008
     - ``FAULT``
     - W1C
     - 0
     - [4N] ``SEC``, [4N+1] ``DED``, [4N+2] ``LINK``, [4N+3] ``PKT`` of input
       N. [24+N] ``CREDIT`` of output N
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - Same layout as ``FAULT``
   * - 0x040 + 16o + 4c
     - ``RATE`` of output o, class c
     - RW
     - 96, 64, 64, 32 for class 0 to 3
     - [8:0] flit slots per round
   * - 0x100 + 4N
     - ``TX_COUNT`` of output N
     - RW
     - 0
     - Flits sent on output N, wrapping. A write sets the count
   * - 0x120 + 4N
     - ``RX_COUNT`` of input N
     - RW
     - 0
     - Flits written to input N's buffer, wrapping. A write sets the count

A fault that is set in the same cycle as a write of 1 to its ``FAULT`` bit
stays set. ``TX_COUNT`` counts a flit in its grant cycle, two cycles before
it is on the tx pins, and ``RX_COUNT`` in its buffer write cycle, one cycle
after the rx pins. A count that rises in the cycle of a write to it takes
the written value. Writes to ``ID`` and ``CONFIG`` end with OKAY and are
ignored.

``ahb_irq`` is high while any bit of ``FAULT & IRQ_EN`` is set. It follows
the register within 4 hclk cycles plus 2 clk cycles, whether or not the
bus is active. A write to ``FAULT`` or ``IRQ_EN`` that leaves no enabled
fault set ends with ``ahb_irq`` already low.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer is taken in a cycle where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Its data phase holds ``ahb_hreadyout`` low
while the access crosses into the ``clk`` domain and back, then ends with
one cycle of ``ahb_hreadyout`` high. The number of wait states is not fixed.
A transfer ends with an ERROR response (``ahb_hresp`` high for two cycles,
``ahb_hreadyout`` low in the first) when:

* ``ahb_hsize`` is not 2 (32 bits), or the address is not aligned;
* the address is not in the table above;
* the ``clk`` domain is in reset at the end of the transfer's address
  phase. A transfer whose address phase ends less than 4 hclk cycles plus
  2 clk cycles after the core reset may also end with ERROR;
* ``rst_n`` is asserted before the access has taken place.

A transfer that ends with ERROR has no effect. An ERROR response may
follow wait states, and its read data has no meaning. IDLE and BUSY
transfers get a zero-wait OKAY. ``ahb_hrdata`` is 0 except in the last
cycle of a read. An access takes place in the ``clk`` domain within 3 hclk
cycles after the end of its address phase.

Resets
------

Both resets are synchronous and active low. Each is sampled on the rising
edge of its own clock. A cycle is in reset when its closing edge samples the
reset low, and the first cycle after reset is the first one whose closing
edge samples it high.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

A core reset is a network reset. The SoC asserts ``rst_n`` of this switch
and of every link partner in the same cycles, because the credit counters at
both ends of a link can only restart together. Hold it low for at least 16
``clk`` cycles. A reset drops every flit in the switch, empties every buffer,
fills every credit counter, frees every output VC, restarts the round and
sets the register file to its reset values.

* From the second cycle in reset until the first cycle after it, every
  ``pN_tx_valid`` and ``pN_rx_credit`` bit is low.
* A flit on the rx pins, or a credit on ``pN_tx_credit``, in a cycle in
  reset is ignored. A flit in the first cycle after reset is accepted, and
  so is a credit, which then overflows its full counter (``CREDIT``).
* An AHB transfer whose access has not taken place when the reset begins
  ends with ERROR. One whose access took place before it may end with either
  response. A read that ends with OKAY returns the value from before the
  reset, and the reset undoes whatever a write did.

AHB reset (``ahb_hresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold it low for at least 3 hclk cycles. It resets the bridge and nothing in
the ``clk`` domain, so traffic and register contents carry on. An access
that had already crossed into the ``clk`` domain still takes place there,
once, and its response is lost. A transfer in the first cycle after the
reset is served normally, after wait states until the bridge has settled. A
reset of either domain alone never repeats an earlier access and never
starts one that the bus did not request.

``ahb_hreadyout`` is high and ``ahb_hresp`` low during the AHB reset.
``ahb_irq`` is low from the second cycle in the AHB reset until the first
cycle after it, and then follows ``FAULT & IRQ_EN`` again.

Clock gating and power
----------------------

The block stops the clock to every idle register bank. Clock gating can't be
seen at the pins, with two exceptions that integration should know: no SRAM
is clocked while the switch is idle, and under a load from port 0 to port 4
only the SRAMs of input port 0 are clocked. The ``time_base`` register and
the round counter are always clocked.

Scan
----

Full scan. With ``scan_en`` high, every flip-flop shifts from ``scan_in[k]``
to ``scan_out[k]`` on its chain at up to 100 MHz. Chains 0 to 6 hold the
``clk`` flip-flops and chain 7 the ``hclk`` ones. Scan flip-flops have an
inverted output, so a chain's output is the input inverted once for each
inverting stage. The chain lengths and their inversion are listed in
``runs/`` with the build that made them.
