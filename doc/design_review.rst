Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was shown with a failing case. The tables give the fix
that the plan took, or the reason for none, and the test or run that covers
it. A later review of the plan added the cases S1 to S5, and the runs to
sign-off added the closure findings C1 to C21.

A finding is serious when its failing case breaks a target of the
specification or fails a sign-off check, and minor when it costs margin,
power or time, or leaves a check weaker than it should be. Bench runs are
named as in the plan's verification table. Every bench run, with the
macro clock edge counts and the slow AHB-reset pass, passed on the RTL and
on the synthesized and final netlists in sign-off's ``bench`` and
``gatesim`` checks of run ``signoff-fourth``, the release run, whose
sign-off ended SIGNOFF PASS. The changed testbench had passed before on the
RTL in run ``bench-mutants2`` and on both netlists in run
``tb-gatesim2``.
Runs are rows of ``runs/runs.csv`` or are named in a record in ``runs/``.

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
       ``goals`` on the routed database (run ``signoff-fourth``)
   * - R2
     - Serious
     - Two LVT gating levels on an ungated tree of about 300 ps give 365 to
       390 ps of insertion against 350
     - SLVT clock cells, clock wires on M5 and above, budget re-derived, a
       trial tree on the first placed netlist, region term folded into the
       leaf enables after it (C1)
     - Own clock insertion check at SS to every clock sink of both clocks
       (C16), sign-off ``goals`` (run ``signoff-fourth``)
   * - R3
     - Serious
     - About 2.3 W/mm2 at full load. One feed point a bump exceeds 3% drop,
       and the macro Liberty's internal power would count twice
     - 1.6 um M8 and M9 straps, an M9 strap over each macro pair, bumps
       modelled by their footprint, the worse of two offsets, a run-time
       macro Liberty without internal power
     - Early drop analysis in ``make signoff``, sign-off ``ir`` and the own
       IR check per rail (run ``signoff-fourth``)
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
     - ``workload`` throughput figure at 100 (run ``signoff-fourth``)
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
       netlists (run ``signoff-fourth``)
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

These came from the runs between the first placement and the release run.
The rows of C13 and C14 left ``signoff/pending`` with the clock tree
adjustment (commit 4763a1b), and run ``signoff-fourth`` then ended SIGNOFF
PASS. C20 stays open.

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
       ``signoff-fourth``)
   * - C2
     - Serious
     - Closed
     - M8 and M9 straps at about 11 um gave an early drop of 4.14% against
       2.4% (run ``ir-early``)
     - M8 and M9 pitch halved to about 5.5 um
     - Early drop analysis, sign-off ``ir``, own IR check (run
       ``signoff-fourth``)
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
       check, sign-off ``clocks`` (run ``signoff-fourth``)
   * - C4
     - Serious
     - Closed
     - A 15 ps hold margin put 9,870 hold buffers on the D-enabled loops
       and left the routed design at 52.5% utilization (runs
       ``cts-first``, ``signoff-first``)
     - Hold margins of 3 ps in the tree stage, 2 ps after global route and
       5 ps in the ECO round. Since commit 3a15676 all three repair hold to
       5 ps (C15)
     - Sign-off ``goals`` and ``slack`` (run ``signoff-fourth``)
   * - C5
     - Serious
     - Closed
     - ``scan_en`` unbuffered on 12,256 pins with 345 ns of slew, and 11
       ports with no buffer (run ``signoff-first``)
     - ``scan_en`` repaired in the tree stage with its case analysis
       lifted, port buffers added before placement
     - Sign-off ``electrical`` (run ``signoff-fourth``)
   * - C6
     - Serious
     - Closed
     - Gate-level simulation failed from every start, because the bench
       judged link outputs before the first reset had acted (runs
       ``signoff-first``, ``gatesim-synth``)
     - The bench judges link outputs from the third cycle of the first
       reset, and the bridge assertion waits for the core reset flag
     - Sign-off ``gatesim`` on the synthesized and final netlists from
       three random starts and all ones (run ``signoff-fourth``)
   * - C7
     - Serious
     - Closed
     - The RTL comparison found 1,037 registers without a partner, because
       synthesis merged the VC words of register arrays (run
       ``signoff-second``)
     - Register arrays mapped to flip-flops a word per index right after
       elaboration (commit fed1642)
     - Sign-off ``rtl`` (run ``signoff-fourth``). 1,473 of its 38,429
       compare points rest on 20,000 random cycles, not on a proof
   * - C8
     - Serious
     - Closed
     - Hold at FF -1.55 ps on a scan-in pin after an ECO round at a 2 ps
       margin (run ``signoff-second``)
     - ECO round repairs hold to a 5 ps margin
     - Sign-off ``slack`` (run ``signoff-fourth``)
   * - C9
     - Serious
     - Closed
     - Constant outputs ``pN_tx_vc[2]`` at ``NUM_VC = 3`` and the unread
       ``ahb_htrans[0]`` (run ``signoff-first``)
     - ``[[allow]]`` entries in the sign-off configuration, each with its
       reason
     - Sign-off ``structure`` (run ``signoff-fourth``)
   * - C10
     - Serious
     - Closed
     - Bump feed points lay on no wire after a grid change (run
       ``signoff-first``)
     - ``make signoff`` writes the feed points again from the present grid
       before the sign-off run
     - Sign-off ``ir`` and ``grid`` (run ``signoff-fourth``)
   * - C11
     - Minor
     - Closed
     - The first detailed route started with 25,579 markers, two thirds of
       them on M2 beside the pins (run ``route-first``)
     - Global routing capacity of M2 and M3 reduced
     - Router markers at the end of each route, sign-off ``routing`` (run
       ``signoff-fourth``)
   * - C12
     - Minor
     - Closed
     - Mutant 22, a stuck bit in the stamp correction of input 1, survived
       because no run raced heads after a stamp-bit error (the mutant
       record)
     - ``secded`` races 960 heads with one stamp bit in error against clean
       heads
     - Sign-off ``mutants`` (runs ``mutants-stamp``, ``signoff-fourth``)
   * - C13
     - Serious
     - Closed
     - Clock slew at TT of 91.7 ps at 6 of 11,952 clock pins, against
       60 ps. The ungated registers on ``clk`` sit on leaf nets of the
       tree as built that span up to 91 um (run ``signoff-third``, 132 ps
       at 31 pins in ``signoff-second``)
     - The clock tree adjustment gives each group of ungated registers more
       than 25 um from its leaf buffer a BUFx4 at its centre (13 buffers),
       and the late-sink lift moves a sink only to a tap within 25 um. The
       clock tree stage of run ``signoff-fourth`` gave 47.1 ps at the worst
       sink at SS on placement parasitics
     - Sign-off ``clocks``: 34.1 ps at TT, 0 of 11,952 pins over 60 ps (run
       ``signoff-fourth``, SIGNOFF PASS, the clock closure record)
   * - C14
     - Serious
     - Closed
     - Port registers 30.6 ps from the mean arrival at SS, against 30 ps
       (run ``signoff-third``, 36.2 ps in ``signoff-second``). The same
       ungated registers and two gated banks that arrive early set it
     - One delay buffer taken out ahead of the ungated branch, and a BUFx4
       ahead of each of the two clock gates whose port registers arrived
       more than 15 ps before the mean. The clock tree stage of run
       ``signoff-fourth`` kept the ``clk`` port registers within 21.9 ps of
       the mean on placement parasitics
     - Sign-off ``goals``: 19.8 ps at SS
       (``g_port[5].u_input_port.rx_vc_q[1]``, late), against 30 ps (run
       ``signoff-fourth``, SIGNOFF PASS, the clock closure record)
   * - C15
     - Minor
     - Closed
     - Setup closed only in the ECO round. The final database had -13.7 ps
       at SS (TNS -108.6 ps) on the allocator loop from the ungated
       ``credit_nonzero_nogate`` registers, and the ECO round took it to
       +5.5 ps (runs ``final-third``, ``eco-third``)
     - One delay buffer taken out ahead of the ungated branch, so that it
       launches about 21 ps earlier, and setup repaired to 20 ps in global
       route, because the routed and extracted design read 19 ps worse than
       the global route estimate
     - Timing report of the final stage: +14.1 ps at SS, TNS 0, before the
       ECO round (run ``signoff-fourth``)
   * - C16
     - Minor
     - Closed
     - The own clock insertion check reads 11,880 sinks (11,856 ``clk``
       flip-flop clock pins and 24 macro clock pins), against sign-off's
       11,952 registers and 24 macro clock pins. It measures ``clk`` only,
       and its sink list was not compared with sign-off's (run
       ``signoff-third``)
     - The check reads every clock sink of both clocks, 11,976 in all
       (11,952 register clock pins and 24 macro clock pins), fails by name
       on a sink without a clock arrival, and prints sign-off's count beside
       its own (commit 8184241). A must-fail case with an open macro
       ``wclk`` joins its self-test
     - Own clock insertion check and its self-test. In run
       ``signoff-fourth`` it read 11,976 sinks, printed beside sign-off's
       tree count of 11,964. The difference is the 12 ``wclk`` pins that
       sign-off's tree count leaves out. The largest insertion was 321.6 ps
       at SS
   * - C17
     - Minor
     - Closed
     - Mutants 7 and 104 survived (27 of 30 and 18 of 20 caught, run
       ``signoff-third``). Mutant 7 (test enable of a write clock gate
       stuck at 1) changes only power. Mutant 104 (AHB write data captured
       while no request is taken) shows only when, after an AHB reset, an
       access reaches the ``clk`` side after the next ``hclk`` edge, which
       the stated clocks never allow
     - The macro model counts the clock edges at every macro, and the
       ``idle`` and ``partial`` runs fail on an edge at a macro that must
       stay stopped. The ``ahb_reset`` run repeats its AHB-reset cases with
       ``clk`` at 3.7 ``hclk`` periods
     - Sign-off ``mutants``: 28 of 30 and 19 of 20 caught, mutant 7 by
       ``idle`` and mutant 104 by ``ahb_reset``, survivors 17, 26 and 94
       (run ``signoff-fourth``, and runs ``bench-mutants`` and
       ``bench-mutants2`` of the mutant record). Sign-off ``coverage``
       lists no uncovered line or branch (run ``signoff-fourth``)
   * - C18
     - Minor
     - Closed
     - CI took 1,319 s, 22 minutes, against the 20 minutes aimed at, 898 s
       of it in the flow through global placement (CI run on commit
       1fa3574)
     - CI runs in three lanes side by side: the bench, the self-tests and
       the flow
     - CI with the lane script from a fresh clone of commit a4def06 in
       1,008 s, all 8 steps passed (the CI lanes record)
   * - C19
     - Minor
     - Closed
     - The README picture (``runs/routed.png``, drawn from the GDS in the
       GDS step) showed the standard-cell area as one flat colour, so cells,
       wires and the power mesh could not be seen (run ``signoff-third``)
     - ``flow/scripts/routed_boxes.tcl`` and ``routed_image.py`` draw the
       picture from the final database: macros, standard cells, rows, the
       M8 and M9 straps over the north-east quarter and the pin sides, with a
       legend. Signal wires are not drawn. ``make signoff`` does not draw
       it. The picture shows run ``signoff-fourth``, as its caption says
     - The picture itself
   * - C20
     - Minor
     - Open
     - Mutant 94 (region clock enable of port 4 stuck at 1) survives
       (runs ``bench-mutants2`` and ``signoff-fourth``). An idle region then clocks only slots
       marked invalid, so only power changes, at a region gate that no pin
       shows
     - None. Monitors that counted edges at the region gates were written,
       but sign-off's design check rejects a testbench that reaches inside
       the design, so none was kept (the mutant record). The power ratio
       check holds the idle power of the final netlist, but runs on no
       mutant
     - None
   * - C21
     - Serious
     - Closed
     - The ECO round of run ``signoff-fourth`` stopped twice in detailed
       route with DRT-1231, a flip-flop ``SI`` pin without an access point
       beside the new hold buffers (commits 4763a1b and 037820b, 471 hold
       buffers)
     - The ECO round clears the wires of every signal net and routes them
       all again, and retries a route stopped by DRT-1231 (commit 69902b8).
       The third try routed with no violation, with +14.8 ps of setup at SS
       and +1.1 ps of hold at FF on the flow's own extraction, below the
       5 ps hold margin of the round
     - Sign-off ``routing``, ``drc`` and ``slack`` passed (run
       ``signoff-fourth``), with +14.8 ps of setup at SS and +1.1 ps of
       hold at FF. The hold margin stays thin

Clock tree review
-----------------

Release 1.1 rebuilt the gated branches of the clock tree. The new clock
tree section of the plan was reviewed against the requirements alone, with
the cases of insertion at SS, port register skew, hold at FF and the idle
tree worked through it. The section was then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - Serious
     - The section added 20 ps for routing to the largest estimated arrival,
       338 ps, which gives 358 ps against the specification's 350 ps
     - The allowance was wrong, and the section now gives the routed
       figures. In release 1.0 the routed tree came out below its estimate
       (largest 321.6 against 325.8 ps), and in the trial chain of release
       1.1 above it (342.9 against 338.9 ps), 7 ps within the cap. No
       margin was added to the tree, so the margin stays thin
     - Sign-off's ``clock_latency_ns`` goal and the own clock insertion
       check on the routed database (run ``signoff-fifth``, 342.9 ps)
   * - K2
     - Minor
     - A gate clock pin at 309 ps plus the mean gate and leaf delays
       (27 and 34 ps) gives 370 ps, and no step moves a register gate
     - None needed. That pin belongs to one gate whose registers arrive at
       338 ps, because its leaf delay is short. The section now names the
       arrival of its registers
     - Clock tree stage report, largest arrival 338.9 ps (run
       ``cts-fifth-trial``)
   * - K3
     - Minor
     - The 30 ps port window is taken from the register mean, not from an
       absolute arrival, and the specification states no port skew figure
     - None. Sign-off measures port skew from the mean arrival of the
       clock's registers, and the 30 ps goal in ``signoff/xbar.toml`` is
       set on that figure. The absolute cap is held by K1
     - Sign-off ``port_skew_ns`` goal (run ``signoff-fifth``)
   * - K4
     - Minor
     - The ungated chain is trimmed before far sinks get their buffers, so
       those groups land later than the trim assumed, and the trim only
       removes buffers
     - None. The far-sink buffer is fed from the leaf buffer's input net,
       beside the leaf buffer, so its group keeps the leaf's arrival
     - Clock tree stage report, ungated mean against register mean (run
       ``cts-fifth-trial``)
   * - K5
     - Minor
     - A macro pin is one leaf delay (34 ps) earlier than a register, and
       the gate sizing rule could shrink a macro gate to ICGx2
     - Macro gates are not rebuilt or sized (``register_gates`` takes only
       gates that reach registers), and the section says so. The early
       macro clock is as in release 1.0
     - Clock slew and slack items of sign-off (run ``signoff-fifth``)
   * - K6
     - Minor
     - A register moved to a leaf buffer's input by the lift, or a gate
       delayed by a BUFx4, clocks apart from its neighbours, so shift hops
       next to it need hold buffers again
     - None. Hold repair runs after the adjustments, at both corners and in
       both modes, and the hold buffers are counted
     - Hold buffer census (run ``hold-census-fifth-trial``), own hold
       buffer check and sign-off ``slack`` hold items at FF (run
       ``signoff-fifth``)
   * - K7
     - Minor
     - The section did not say how ``hclk`` flops are stitched
     - The section now says that they form a chain of their own
     - Own scan shift check (run ``signoff-fifth``)
   * - K8
     - Minor
     - The section gave no idle estimate, and a lower full-load figure
       lowers the idle budget
     - The idle and partial runs are measured on the new tree with the
       same window as full load
     - Own power ratio check (run ``signoff-fifth``, 12.90% idle)
   * - K9
     - Minor
     - Leaf buffers and gates are sized to 40 ps at SS with no margin, on
       the placement estimate
     - None. The specification's limit is 60 ps at TT, and sign-off reads
       the routed slew
     - Sign-off ``clocks`` slew items (run ``signoff-fifth``)
   * - K10
     - Minor
     - The section said every gated register is exactly two cells below the
       root, while the adjustments add or skip a cell
     - The text now says so
     - This document

Outline review
--------------

Release 1.1 made the core smaller (the plan's core size section). The
changed section was reviewed against the requirements alone, with the
cases of utilization, macro channels, pin windows, the bump array and the
clock budgets worked through it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - Serious
     - With the array shifted by half a pitch, the outer bumps' 16 um
       footprints overhang the 162 um die. If only bumps whose whole
       footprint lies on the die count, two VDD and two VSS bumps are
       left, and a sheet model gives 26 mV against the 16.8 mV limit
     - None. A bump feeds the M9 straps under the part of its footprint
       that lies over the core, as the bump feed points are written. Of the
       two offsets that the flow writes, the centred array, with every
       footprint inside, is the worse, and sign-off takes it. Other offsets
       are O2
     - Early drop at both offsets (run ``ir-early-sixth``) and sign-off
       ``ir`` item (run ``signoff-sixth``)
   * - O2
     - Major
     - The two analysed offsets do not bound the drop. A sheet model gave
       1.6 times the centred drop at an offset of 15 um in both
       directions, above the limit
     - The early analysis was run at 18 offsets and read 3.30% at 15 um in
       both directions. Sign-off's drop check at that offset on the routed
       database passed at 1.87%, and the integration notes give the
       analysed alignment. The grid was not changed
     - Runs ``bump-offsets`` and ``ir-offset-sixth``
   * - O3
     - Minor
     - The section's growth factor (1.20) leaves out the taps, while
       utilization counts them (9,321 um2 of cells and taps, 1.21 times
       the synthesised area)
     - The section now names both bases. The core rounds to the same side
       with either
     - This document
   * - O4
     - Minor
     - The margins and clock figures of the plan were measured on the
       release 1.0 die
     - The figures now name the run on the new core
     - Run ``signoff-sixth``
   * - O5
     - Minor
     - The plan gives no pin window lengths, so the pin density on the
       shorter edges cannot be checked from it
     - The integration notes give each window's length and pin count
     - Pin placement at the floorplan (run ``signoff-sixth``)

Release 1.2 review
------------------

Release 1.2 keeps a flit read with a double error inside its packet (the
interface specification, Double errors) and times ``scan_en`` in mode
``shift``. It is a new layout from the RTL, not an ECO. The functional
ECO 1 that release 1.2 first was, a head read with a double error dropped
with its packet, was reviewed as E1 to E10. Its scripts, patches and
sign-off configuration stay under ``eco/``, outside the build and CI, and
run as of commit d044cc8. Bench cases named here are cases of the ``secded``
and ``core_reset`` tests of the project's testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Serious
     - A one-flit packet whose double error clears its tail bit left its
       VC dropping, so every later one-flit packet on the VC was dropped
       with ``PKT`` until the tail of a longer packet or a core reset. A
       route value of 6 or 7 read with such an error did the same
     - Release 1.2's framing rule: a flit read with a double error outside
       an open packet is dropped and starts a drop, and a drop ends at the
       next clean head or clean tail. Its head, tail and route bits are
       never used
     - Cases "case B", "case B with route 6" and "case B with route 7",
       alone and with input 1 streaming on VCs 1 and 2, "Drop rows of the
       framing table", "route values 6 and 7 on every input VC", and the
       faults ``drop_ends_on_tail_only`` and ``double_error_keeps_packet``
   * - E2
     - Major
     - A tail flit whose double error clears its tail bit was forwarded as
       a body flit, so its packet stayed open, the output VC stayed owned
       and other inputs' packets for it waited without bound
     - A flit read with a double error inside an open packet is forwarded
       unchanged as that packet's last flit, so the output VC is freed,
       and the input VC drops what follows up to the next clean head or
       tail
     - Cases "case A", alone and busy, and "double errors in mid-traffic";
       the fault ``double_error_no_tail``
   * - E3
     - Minor
     - A body flit whose double error set its head bit was refused, so its
       packet arrived one flit short with no flit in error; a body flit
       whose error set its tail bit ended the packet early
     - The same rule: such a flit is accepted as the packet's last flit,
       with its error, and the rest of the packet is dropped
     - Cases "case C", alone and busy, the ``secded`` case "head bit of a
       body flit", the ``core_reset`` case "Core reset in a drop on input
       2 VC 0", and the fault ``double_error_head_refused``
   * - E4
     - Minor
     - ``PKT`` could be lost or doubled by how the framing terms combine
       with the double error
     - ``packet_error`` is masked by the double error, which ``DED``
       reports, and set for a clean head inside a packet, a clean head
       with a route value of 6 or 7, and a clean body or tail on an idle
       VC
     - The ``FAULT`` reads of every case above, each checked against the
       reference model's fault list
   * - E5
     - Major
     - A new framing state could hold while the input region's clock gate
       is closed
     - The framing registers change only in a read cycle, when the region
       is open, and the region enable has a reset term, so a core reset
       clears ``in_packet`` and ``dropping``
     - Every case drains and checks that each credit came back, on the RTL
       and in sign-off's ``gatesim`` on both netlists of the release
   * - E6 to E10
     - None
     - Findings on the ECO's repair, hold, scan, patch method and fill
     - Not applicable to release 1.2, which is laid out from the RTL with
       the full flow
     - The records of ECO 1 stay in the run records
