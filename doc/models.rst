Protocol and pipeline models
============================

Two Murphi models check the switch's link protocol and the input port's
refill and allocation pipeline. They are written from the Sestriere-XBAR
interface (sections Link protocol, Allocation and Faults) and from the
Sestriere-XBAR plan (sections Pipeline and Staging depth). You run them with
``make model``, which generates each checker with rumur, compiles it and runs
it with two threads. The models are not run in CI.

Link protocol model
-------------------

``formal/link_protocol.m`` is a message model. Every rule is one event, and
rumur explores every order of events. It contains:

* two upstream senders, each with a credit counter per VC, which send
  packets of one or two flits on any VC with credit, and interleave VCs
  freely;
* a VC buffer per input VC, and the upstream credit return, which carries
  one credit back when a flit leaves the buffer;
* one output with a downstream credit counter per VC and an owner per output
  VC;
* a downstream receiver that holds every flit it gets and returns its credits
  at any later time.

A sender can also send a two-flit packet with a bad route (route field 6 or
7). The switch drops it at the buffer read, up to and including its tail,
and still returns its credits. The output grants any eligible flit, so every
ranking of the Allocation section is covered.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Inputs, outputs
     - 2, 1
   * - VCs
     - 2, symmetric
   * - Input buffer depth (upstream credits)
     - 2 flits per VC
   * - Downstream depth
     - 1 flit per VC
   * - Packets
     - 1 or 2 flits, good or bad route

Every flit carries its packet's sequence number on its input VC. The receiver
takes exactly the next number from each input VC and checks that the body
and tail of an open packet come from the input that owns the output VC. A
message that the receiving state does not expect is an error: a flit on a
full buffer, a head inside a packet or a body outside one at the buffer read,
a head for an owned output VC, a flit of a dropped packet at the output, and
a credit that would lift a counter above its depth.

The model checks:

.. list-table::
   :header-rows: 1

   * - Property
     - How
   * - Ownership
     - The owner of an output VC is the input of the packet open at the
       receiver, and a waiting body always holds its output VC
   * - Data
     - Sequence numbers, head and tail bits, and the drop of bad packets at
       the receiver
   * - Order
     - Sequence numbers per input VC
   * - Credits
     - Credits, flits and credits in flight add up to the depth on every link
       and VC, and no counter leaves 0 to depth
   * - Deadlock
     - Liveness: from every reachable state a state with every packet
       delivered or dropped can be reached

The model leaves out the rx register. A send writes the VC buffer at once.
The rx register only delays that write and no other event reads it, so every
order of events that it allows is also reached by sending later, and the
credit counter that it holds down is then checked at a higher value. With
the rx register the model reached 4,695,284 states and took 260 s of the
300 s limit. The model also leaves out staging, cycle timing, the first and
second offers, a second output, bandwidth credits, SEC-DED errors, faulty
senders and reset. Staging and timing are in the pipeline model.

Pipeline model
--------------

``formal/pipeline.m`` is a cycle model. Its only rule is one clock cycle of
the whole pipeline, and its parameters are what the cycle cannot predict:
the SRAM write of each input and the content of each input's SRAM read.

.. list-table::
   :header-rows: 1

   * - State
     - Model
   * - SRAM
     - Flit count per input VC
   * - RD/ST register
     - The flit read in the last cycle and its VC, one per input
   * - Staging
     - Three entries per input VC, with a read pointer and a count
   * - Crossbar register
     - The input, VC and slot popped in the last cycle
   * - Output VC
     - Owner and downstream credit per VC, credit input register
   * - Round-robin pointer
     - One per VC, which is one per class at this size
   * - Receiver
     - Open packet, its source and the flits held per VC

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Model
   * - 1
     - WR
     - SRAM count of the VC rises at the end of the cycle
   * - 2
     - RD
     - Refill picks one VC whose SRAM count is above 0 and whose registered
       staging entries plus reads in flight are below 3, fewest first, ties
       to the lower VC. The SRAM count falls
   * - 3
     - ST
     - The read flit is written at slot first + count of the staging
   * - 4
     - SA
     - The allocator grants on the registered staging heads and their stamps,
       and the grant pops the head
   * - 5
     - XB
     - The slot popped in the last cycle is read and goes to the receiver

Each input offers its eligible flit of the lowest VC, which is class order at
this size. Two heads for one free output VC are ranked by stamp in the same
cycle, and equal stamps go to the input at the round-robin pointer. Every
grant on a VC, whichever key decided it, moves that VC's pointer to the input
after the winner. A head is therefore ordered from its first cycle in
staging. The receiver returns each credit one cycle after the flit reaches
it, and the allocator counts it one cycle after the pins.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Inputs, outputs
     - 2, 1
   * - VCs
     - 2 (VC 0 before VC 1 in class order)
   * - Staging
     - 3 entries per VC
   * - SRAM
     - 1 flit per VC, with a write allowed in the cycle that reads the last
       flit so that one flit a cycle streams through
   * - Downstream depth
     - 3 flits on VC 0, unlimited on VC 1
   * - Input 0 traffic
     - VC 0 packets of 1 or 2 flits, stamp 1. VC 1 one-flit packets, one at a
       time in the port
   * - Input 1 traffic
     - VC 0 one-flit packets, stamp 0, 1 or 2

The stamp stands for a packet's slack. Two waiting packets' slacks fall
together, so their stamps give their order for as long as both wait.

The model checks, as assertions inside the cycle:

.. list-table::
   :header-rows: 1

   * - Property
     - Failure
   * - No staging overflow
     - A write to a staging with 3 entries, and entries plus reads in flight
       above 3
   * - No overwrite before the crossbar read
     - A write to a slot that is still valid or that the crossbar reads in
       the same cycle, and a crossbar read of a slot that no longer holds the
       popped flit
   * - Order
     - A flit that is not the next one read from its input VC
   * - Ownership
     - A head for an owned output VC, a body of another input
   * - Credits
     - Downstream credits, held flits and credits in flight do not add up to
       the depth
   * - Back-to-back flits
     - Input 0 VC 0, alone at the output with downstream credit, popped in
       the last cycle and with SRAM data in the two cycles before, is not
       popped
   * - Busy output
     - Both inputs had a VC 0 head in the last cycle and have one now, the
       output granted in the last cycle, a VC 0 flit is eligible and the
       output does not grant VC 0

The busy output check can only fail if a rule holds back an eligible head.
It is kept to catch any such rule. A copy of the model in which two heads
with equal stamps hold the output VC fails it in 38,856 states.

The model leaves out the rx register and the upstream credit loop (the rx
register is also left out of the link model), SEC-DED, framing faults and
drops, the second offer and a second output, bandwidth credits, slack
saturation and the wrap, and classes that share a VC. The deadline and
round-robin ranking is taken as the rule of the model and is not checked
against anything else. To keep the run short, input 1 sends one-flit packets
on VC 0 only, input 0 holds one VC 1 flit at a time, input 0 stamps are all
1, the receiver does not stall, and the staging entries are rotated so that
the oldest is in slot 0 after every cycle. The rotation merges states that
differ only by the read pointer, because no rule depends on slots other than
relative to it.

Running the models
------------------

``make model`` builds into ``build/model/``, prints the progress of each
checker every 20 s and ends each model with a verdict line. It fails when a
checker finds an error, runs past 300 s or ends without a verdict. The log of
each run, with any counterexample trace, is ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1

   * - Model
     - Verdict
     - States
     - Rules fired
     - Run time
   * - ``link_protocol``
     - Pass
     - 816,493
     - 5,884,365
     - 44 s
   * - ``pipeline``
     - Pass
     - 551,516
     - 4,637,699
     - 54 s

The run times are for two threads, without generating and compiling the
checker, and the link protocol model's time includes rumur's liveness pass.
Generating and compiling the pipeline checker takes about two minutes more.

Modelling decisions
-------------------

The specification does not state one rule that the pipeline model needs. It
takes the choice below, which is also what the input port RTL does, and it
must be stated in the plan.

* When more than one VC of an input can be refilled, refill reads the VC with
  the fewest registered staging entries plus reads in flight, and takes the
  lower VC on a tie. The plan says only that refill picks one VC with data
  and staging room.

The model also shows that an ST write never lands in the slot that the
crossbar reads in the same cycle, so the staging needs no rule for a write
and a read of one slot at one edge.

Findings
--------

Output idle behind a head from ST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier allocation scheme registered the pairwise deadline order of
competing heads one cycle late, from the current heads and from the entry
behind a pop. A head that entered a staging that was empty after that
cycle's pop was fresh and had no order in its first cycle. A fresh head took
a free output VC if it was alone, and the output VC waited one cycle when
another head competed for it. The model of that scheme had a fresh flag per
staging VC and an order register per VC, and granted neither head of a
contest in which either head was fresh. It found the output idle while a
flit was eligible (42,240 states, one thread). The cycles below count from
the first SRAM write, with input A as input 0 and input B as input 1, both
sending one-flit packets on VC 0 to one output:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Both inputs write a packet, A with stamp 1, B with stamp 0
   * - 1
     - Both are read (RD)
   * - 2
     - Both enter empty stagings and are fresh. B writes its next packet
   * - 3
     - Both fresh, so output VC 0 waits. B's next packet is read. The order
       (B first) is registered
   * - 4
     - B wins and is popped. Its next packet enters from ST at the same edge
       and is fresh
   * - 5
     - A is ordered and B's head is fresh, so output VC 0 waits again and the
       output is idle

The checker's trace, cut to the fields that change the outcome:

.. code-block:: text

   Assertion failed: output idle while a flit is eligible

   Rule "cycle", write0: 1, write1: 1, kind0: 0, kind1: 0 fired.
   port[0].sram[0]:1
   port[1].sram[0]:1
   Rule "cycle", write0: 0, write1: 0, kind0: 0, kind1: 0 fired.
   port[0].read.flit.stamp:1
   port[1].read.flit.stamp:0
   Rule "cycle", write0: 0, write1: 1, kind0: 0, kind1: 0 fired.
   port[0].staging[0].fresh:true
   port[1].staging[0].fresh:true
   Rule "cycle", write0: 0, write1: 0, kind0: 0, kind1: 0 fired.
   port[0].staging[0].fresh:false
   port[1].staging[0].fresh:false
   port[1].read.flit.stamp:0
   order[0]:SECOND
   Rule "cycle", write0: 0, write1: 0, kind0: 0, kind1: 0 fired.
   port[1].staging[0].fresh:true
   order[0]:Undefined
   crossbar.input:1
   Rule "cycle", write0: 0, write1: 0, kind0: 0, kind1: 0 fired.

At staging depth 3 an input that wins every cycle settles at one entry and
one read in flight, so each of its new heads comes from ST and is fresh. The
output then idles one cycle in four while B keeps the earlier deadlines. The
testbench showed the same loss, 75% on one output. The earlier model had
also let a fresh head give way to an ordered competitor, a rule that the
specification did not have, and passed with it.

As a result the design was changed. The allocator now compares the
registered head slacks in the allocation cycle itself, from registers and
beside eligibility and the input offers. Every head is ordered from its first
cycle in staging, and the fresh state, the wait rule and the order registers
are gone. The round-robin pointer of an output and class now moves on every
grant of that class at that output, not only on equal slacks.

Head that entered an empty staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the earlier scheme "entered an empty staging" could be read two ways. If
the staging had to be empty before the edge, a head that entered in the
cycle its predecessor was popped counted as ordered, although the only order
registered for it had been taken for a next entry that did not exist, and
the model found two heads ranked with no order. The model therefore read it
as empty after the pop. Because the order is now taken in the allocation
cycle, the question no longer arises.

The link protocol model found no counterexample.

Bench cases
~~~~~~~~~~~

Each counterexample is a testbench case:

* Two inputs send one-flit ASIL-D packets to one output at full rate, with
  either input's deadlines earlier and with equal deadlines. After the first
  contest the output must send a flit in every cycle in which one is
  eligible. The ``order`` run covers this case.
* An input streams one-flit packets on one VC, so that each head enters
  staging in the cycle its predecessor is popped, while a head of another
  input waits for the same output VC. While the streamed deadlines are
  earlier than the waiting head's, the streaming input must keep winning.
  The first streamed head with a later deadline must lose to the waiting head
  in its first cycle in staging. The ``order`` run covers this case, with
  the streamed deadlines climbing to one cycle either side of the waiting
  head's.

Limits
------

Both models are small. They check two inputs and one output, two VCs, and
packets of at most two flits. The pipeline model takes one input's stamps as
fixed and does not stall the receiver. The link model's deadlock check is a
liveness property over a nondeterministic allocator, so it shows that
progress is always possible, not that the allocator's ranking finds it.
Every rule of the Allocation section that ranks offers, apart from deadline
order, round-robin and class order between two VCs, is outside both models.
