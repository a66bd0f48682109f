Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was shown with a failing case. The tables give the fix
that the plan took, or the reason for none, and the test or run that covers
it. A later review of the plan added the cases S1 to S5, and the runs to
sign-off added the closure findings C1 to C19.

A finding is serious when its failing case breaks a target of the
specification or fails a sign-off check, and minor when it costs margin,
power or time, or leaves a check weaker than it should be. Bench runs are
named as in the plan's verification table. Every bench run passed on the
RTL and on the synthesized and final netlists in run ``signoff-third``, the
last full run. Runs are rows of ``runs/runs.csv``, most with a record in
``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - Core sized from synthesised area at 52%. Scan, taps, hold and repair
       buffers would leave the routed design at 60 to 67%
     - Utilization defined on the routed design, core planned at about
       26,000 um2 and fixed at RTL freeze from the first routed run
     - Floorplan check in CI, own utilization check and sign-off
       ``goals`` on the routed database (run ``signoff-third``)
   * - R2
     - Serious
     - Two LVT gating levels on an ungated tree of about 300 ps give 365 to
       390 ps of insertion against 350
     - SLVT clock cells, clock wires on M5 and above, budget re-derived, a
       trial tree on the first placed netlist, region term folded into the
       leaf enables after it (C1)
     - Own clock insertion check at SS to every ``clk`` flip-flop and
       macro clock pin, sign-off ``goals`` (run ``signoff-third``)
   * - R3
     - Serious
     - About 2.3 W/mm2 at full load. One feed point a bump exceeds 3% drop,
       and the macro Liberty's internal power would count twice
     - 1.6 um M8 and M9 straps, an M9 strap over each macro pair, bumps
       modelled by their footprint, the worse of two offsets, a run-time
       macro Liberty without internal power
     - Early drop analysis in ``make signoff``, sign-off ``ir`` and the own
       IR check per rail (run ``signoff-third``)
   * - R4
     - Serious
     - North and south macro pairs at the edge centre cannot face both the
       edge and the centre, and a turned macro cannot reach its M4 pins
     - North and south pairs upright, facing each other across a channel
     - Floorplan check of macro orientation in CI, floorplan picture
   * - R5
     - Serious
     - At 3, 5 or 6 VCs the depth is fractional and classes have no VC
     - Class map per ``NUM_VC``, ``floor(128 / NUM_VC)`` flits per VC,
       order and rates by class
     - Synthesis at every ``NUM_VC`` from 3 to 6 (the VC count record),
       every bench run at the built value of 3
   * - R6
     - Serious
     - A new head's deadline order is a cycle late, so one-flit packets on
       one VC reach only 50% of an output
     - A lone head takes a free output VC without the order
     - ``workload`` throughput figure at 100 (run ``signoff-third``)
   * - R7
     - Serious
     - An idle port's closed region gate loses the first flit and blocks
       the synchronous reset
     - rx valid, VC and credit inputs ungated, rx data gate enabled from the
       pin, every gate open during reset
     - ``sparse`` (head into an idle switch), ``core_reset``
   * - R8
     - Serious
     - Credits returned while regions are closed are lost, and a round ends
       unseen, so a VC starves after 32 sparse packets
     - Allocator and output regions open while credit is outstanding and at
       each round's end
     - ``sparse`` with more than 32 packets across rounds
   * - R9
     - Serious
     - A core reset alone leaves credit counts wrong at both ends of a link
     - The core reset is a network reset, an integration rule. A credit above
       the VC depth is a protocol fault
     - ``core_reset`` with the link models reset alike, ``protocol``
   * - R10
     - Serious
     - A single error in a tail bit holds an output VC for ever, one in a
       route bit misdelivers the packet
     - Head, tail, stamp and route bits corrected before use, flit forwarded
       unchanged
     - ``secded``
   * - R11
     - Serious
     - After a short reset of either domain the bridge finishes a transfer on
       the old acknowledge
     - Toggle handshake with the request phase returned, settle wait, stated
       reset widths and ERROR window
     - ``ahb_reset``
   * - m1
     - Minor
     - Allocator loop registers behind leaf gates lose about 100 ps
     - Loop registers take their enables at D and are kept off clock gates
       by the synthesis script
     - Own gated-flop check lists them as ungated, sign-off ``slack``
   * - m2
     - Minor
     - SRAM inputs need hold buffers at FF, and macro clocks get their own
       tree
     - Room for hold buffers at macro pins, macro clock pins joined to the
       register tree after it is built
     - Sign-off ``slack`` (hold at FF), own clock insertion check with the
       24 macro clock pins
   * - m3
     - Minor
     - The kit's ``fakeregfile_128x64`` model has other ports and ORs its
       writes
     - Own behavioural model with the LEF's pins
     - Sign-off ``macros`` (model against the LEF), every bench run
   * - m4
     - Minor
     - A cleared fault can leave ``ahb_irq`` high for a few cycles
     - The interrupt follows the register through its own synchroniser, and
       the acknowledge returns two cycles after the interrupt level, so a
       clearing write ends with the interrupt low
     - ``registers``
   * - m5
     - Minor
     - An overdue head's slack wraps after 32,768 cycles
     - Slack saturates at -32,768
     - ``order`` (an overdue head past the slack floor)
   * - m6
     - Minor
     - Yosys ``clockgate`` may let an enable block a synchronous reset
     - Gated banks put the reset inside the enable
     - Own four-state reset check on the RTL, the synthesized and the final
       netlists (run ``signoff-third``)
   * - m7
     - Minor
     - The ``hclk`` side learns late that the core left reset
     - ERROR window stated in the interface specification
     - ``ahb_reset``
   * - m8
     - Minor
     - A 256-cycle round is a multiple of the VC count only at four VCs
     - Kept at 256 as the requirements fix it
     - None needed
   * - m9
     - Minor
     - At five and six VCs, body flits of two VCs of one class contend
     - Every flit keeps its packet's slack
     - Not reachable at the built ``NUM_VC = 3``, where every class has a
       VC of its own. The coverage exclusion in the sign-off configuration
       gives the reason

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Serious
     - The fault summary crossed only beside the AHB acknowledge, so an
       interrupt enabled while the bus is quiet never rose
     - The enabled summary is a ``clk`` register with its own synchroniser
       into ``hclk``, independent of the handshake
     - ``registers`` (interrupt with the bus idle)
   * - S2
     - Serious
     - Input-first allocation hides an input's second VC from an idle
       output, so a reserved QM rate gets no slots at all
     - A second offer per input for another output, granted where an output
       has no first offer, withdrawn when the first offer wins
     - ``order`` (second-offer case)
   * - S3
     - Serious
     - The IR model gave each rail a full 50 um bump grid, twice the bumps
       that the pitch allows
     - One bump array at 50 um pitch with VDD and VSS alternating, the worse
       of two offsets, mesh sized from it
     - Early drop analysis, ``signoff`` ir with the bump feed points
   * - S4
     - Serious
     - A reset of one domain alone after an odd number of transfers repeats
       an old write or starts a false access
     - The ``clk`` side copies the request phase during a core reset, the
       ``hclk`` side keeps its phase during an AHB reset
     - ``ahb_reset`` after an odd number of transfers
   * - S5
     - Serious
     - Competing one-flit packets halve an output's throughput, because the
       new head's order is ready a cycle late
     - Slacks of competing heads compared in the allocation cycle itself,
       from the registered staging status. The first fix, which registered
       the order for the second staging entries too, still left an output
       idle one cycle in four
     - ``order`` (competing one-flit packets), ``workload`` throughput

Closure findings
----------------

These came from the runs between the first placement and the last full
run. Open findings are being worked. Each open miss of sign-off is also a
row of ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 7 28 26 26

   * - ID
     - Severity
     - Status
     - Failing case
     - Fix
     - Covered by
   * - C1
     - Serious
     - Closed
     - The trial tree with region and leaf gates reached a mean insertion
       of 403 ps, with 11,868 of 11,976 sinks over 350 ps (run
       ``cts-trial``)
     - Region term folded into the leaf enables, one gating level
     - Own clock insertion check, sign-off ``goals`` (run
       ``signoff-third``)
   * - C2
     - Serious
     - Closed
     - M8 and M9 straps at about 11 um gave an early drop of 4.14% against
       2.4% (run ``ir-early``)
     - M8 and M9 pitch halved to about 5.5 um
     - Early drop analysis, sign-off ``ir``, own IR check (run
       ``signoff-third``)
   * - C3
     - Serious
     - Closed
     - The tree builder left ungated registers up to 70 ps behind the mean,
       the largest arrival at 413 ps and the port registers 95.8 ps from the
       mean (run ``cts-trial-final``). Lifting one buffer a round overshot
       the port registers to 57 ps early (run ``cts-lift-rounds10``)
     - Each late sink moved in one step to the buffer up its own chain that
       brings it nearest the mean
     - Port register report of the clock tree stage, own clock insertion
       check, sign-off ``clocks`` (run ``signoff-third``)
   * - C4
     - Serious
     - Closed
     - A 15 ps hold margin put 9,870 hold buffers on the D-enabled loops
       and left the routed design at 52.5% utilization (runs
       ``cts-first``, ``signoff-first``)
     - Hold margins of 3 ps in the tree stage, 2 ps after global route and
       5 ps in the ECO round
     - Sign-off ``goals`` and ``slack`` (run ``signoff-third``)
   * - C5
     - Serious
     - Closed
     - ``scan_en`` unbuffered on 12,256 pins with 345 ns of slew, and 11
       ports with no buffer (run ``signoff-first``)
     - ``scan_en`` repaired in the tree stage with its case analysis
       lifted, port buffers added before placement
     - Sign-off ``electrical`` (run ``signoff-third``)
   * - C6
     - Serious
     - Closed
     - Gate-level simulation failed from every start, because the bench
       judged link outputs before the first reset had acted (runs
       ``signoff-first``, ``gatesim-synth``)
     - The bench judges link outputs from the third cycle of the first
       reset, and the bridge assertion waits for the core reset flag
     - Sign-off ``gatesim`` on the synthesized and final netlists from
       three random starts and all ones (run ``signoff-third``)
   * - C7
     - Serious
     - Closed
     - The RTL comparison found 1,037 registers without a partner, because
       synthesis merged the VC words of register arrays (run
       ``signoff-second``)
     - Register arrays mapped to flip-flops a word per index right after
       elaboration (commit fed1642)
     - Sign-off ``rtl`` (run ``signoff-third``). 1,473 of its 38,429
       compare points rest on 20,000 random cycles, not on a proof
   * - C8
     - Serious
     - Closed
     - Hold at FF -1.55 ps on a scan-in pin after an ECO round at a 2 ps
       margin (run ``signoff-second``)
     - ECO round repairs hold to a 5 ps margin
     - Sign-off ``slack`` (run ``signoff-third``)
   * - C9
     - Serious
     - Closed
     - Constant outputs ``pN_tx_vc[2]`` at ``NUM_VC = 3`` and the unread
       ``ahb_htrans[0]`` (run ``signoff-first``)
     - ``[[allow]]`` entries in the sign-off configuration, each with its
       reason
     - Sign-off ``structure`` (run ``signoff-third``)
   * - C10
     - Serious
     - Closed
     - Bump feed points lay on no wire after a grid change (run
       ``signoff-first``)
     - ``make signoff`` writes the feed points again from the present grid
       before the sign-off run
     - Sign-off ``ir`` and ``grid`` (run ``signoff-third``)
   * - C11
     - Minor
     - Closed
     - The first detailed route started with 25,579 markers, two thirds of
       them on M2 beside the pins (run ``route-first``)
     - Global routing capacity of M2 and M3 reduced
     - Router markers at the end of each route, sign-off ``routing`` (run
       ``signoff-third``)
   * - C12
     - Minor
     - Closed
     - Mutant 22, a stuck bit in the stamp correction of input 1, survived
       because no run raced heads after a stamp-bit error (the mutant
       record)
     - ``secded`` races 960 heads with one stamp bit in error against clean
       heads
     - Sign-off ``mutants`` (runs ``mutants-stamp``, ``signoff-third``)
   * - C13
     - Serious
     - Open
     - Clock slew at TT of 91.7 ps at 6 of 11,952 clock pins, against
       60 ps. The ungated registers on ``clk`` sit on leaf nets of the
       tree as built that span up to 91 um (run ``signoff-third``, 132 ps
       at 31 pins in ``signoff-second``)
     - Split those leaf nets. Not tried yet. Buffered lifts stopped in
       timing repair with EST-0104
     - Sign-off ``clocks``
   * - C14
     - Serious
     - Open
     - Port registers 30.6 ps from the mean arrival at SS, against 30 ps
       (run ``signoff-third``, 36.2 ps in ``signoff-second``). The same
       ungated registers set it
     - As C13
     - Sign-off ``goals``
   * - C15
     - Minor
     - Open
     - Setup closes only in the ECO round. The final database had -13.7 ps
       at SS (TNS -108.6 ps) on the allocator loop from the ungated
       ``credit_nonzero_nogate`` registers, and the ECO round took it to
       +5.5 ps (runs ``final-third``, ``eco-third``)
     - None yet
     - Timing report of the final stage, sign-off ``slack``
   * - C16
     - Minor
     - Open
     - The own clock insertion check reads 11,880 sinks (11,856 ``clk``
       flip-flop clock pins and 24 macro clock pins), against sign-off's
       11,952 registers and 24 macro clock pins. It measures ``clk`` only,
       and its sink list was not compared with sign-off's (run
       ``signoff-third``)
     - None yet
     - None yet
   * - C17
     - Minor
     - Open
     - Mutants 7, 94 and 104 survive (27 of 30 and 18 of 20 caught, run
       ``signoff-third``). Mutants 7 (test enable of a write clock gate
       stuck at 1) and 94 (region clock enable of port 4 stuck at 1) change
       only power, which the power ratio check measures on the final
       netlist and the bench does not. Mutant 104 (AHB write data captured
       while no request is taken) breaks the rule that the held request is
       stable while the phases differ, which RTL simulation at the
       specified clocks cannot show
     - None yet. Mutants 17 and 26 change no output that the specification
       allows, as the mutant record shows
     - Sign-off ``mutants``, which passes its bars
   * - C18
     - Minor
     - Open
     - CI took 1,319 s, 22 minutes, against the 20 minutes aimed at, 898 s
       of it in the flow through global placement (CI run on commit
       1fa3574)
     - None yet
     - Step times in the CI log
   * - C19
     - Minor
     - Open
     - The README picture (``runs/routed.png``, drawn from the GDS in the
       GDS step) shows the standard-cell area as one flat colour, so cells,
       wires and the power mesh cannot be seen (run ``signoff-third``)
     - None yet
     - The picture itself
