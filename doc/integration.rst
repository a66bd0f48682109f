Integration notes
=================

``xbar`` is a flat hard block of 166.32 x 166.32 um with six 128-bit link
ports, an AHB-Lite slave, eight scan chains and a power mesh whose M9
straps are its supply pins. These notes are for you if you place it in the
SoC's network. The interface specification gives the behaviour at the
pins, the plan gives the floorplan and clocks, and the power note (Power
and IR drop) gives the power and drop figures.

The measured figures below come from run ``signoff-fourth``, the release
run (``make signoff THREADS=8``, commit 3a15676 for the flow stages up to
the final database and 69902b8 for the ECO round). Its sign-off ended
SIGNOFF PASS at commit 69902b8 and again at commit c3d972c on the same
database, where every own check passed too. Each table names its run.
These notes describe release 1.0, which is the signed-off hand-off. Release
1.1 keeps the outline, pins and RTL, and its chain (run ``signoff-fifth``)
is not signed off. Its mean clock arrival at the ``clk`` registers is
286.4 ps at SS against 283.4 ps, and its hold at FF +2.3 ps against
+1.1 ps.

Outline and area
----------------

.. list-table:: Outline (run ``signoff-fourth``)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 166.32 x 166.32 um (27,662 um2), aspect ratio 1.0
   * - Core
     - 162.00 x 162.00 um (26,244 um2), 2.16 um inside each die edge
   * - Macros
     - 12 ``fakeregfile_128x64``, 3,371 um2, upright (R0 and MY)
   * - Standard cells
     - 59,331 cells, 9,934 um2, and 130 um2 of taps. Fill and decap
       excluded
   * - Utilization
     - 51.19% (cells, taps and macros over the core)
   * - Routing layers
     - Signals M2 to M7, clocks M5 to M7, M8 and M9 power only
   * - Wire
     - 506 mm, 674,329 vias

The abstract obstructs M1 to M9 over the whole die, so nothing can be
routed over the block. You connect to the signal pins at the edges and to
the supply straps on M9.

Pins
----

Each port's pins lie on its own edge, in front of its macro pair. Pins on
the west and east edges are on M4, those on the north and south edges on
M5. At ``NUM_VC = 3`` each link port has 270 pins.

.. list-table:: Pins by side (run ``signoff-fourth``)
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 540
     - ``p0_*`` on the upper half, ``p1_*`` on the lower half
   * - East
     - M4
     - 540
     - ``p2_*`` on the upper half, ``p3_*`` on the lower half
   * - North
     - M5
     - 361
     - ``p4_*`` within 24 um of the centre. ``hclk``, ``ahb_*``,
       ``scan_in[7]`` and ``scan_out[7]`` from 26 to 56 um east of the
       centre
   * - South
     - M5
     - 307
     - ``p5_*`` within 24 um of the centre, ``clk`` at the centre.
       ``time_base``, ``node_id``, ``rst_n`` and ``scan_en`` from 26 to
       52 um west of the centre. ``scan_in[6:0]`` and ``scan_out[6:0]`` in
       seven strips across the edge
   * - Supply
     - M9
     - 2
     - ``VDD`` and ``VSS`` as 30 and 31 straps across the core

Every port has a buffer between its pin and the logic behind it
(sign-off ``electrical``, item ``port_buffers``).

Clocks
------

``clk`` must be the LPDDR5X controller clock (937.5 MHz, 1.06666 ns), so
that the switch beside the memory controller needs no crossing. ``hclk``
(266.7 MHz) is asynchronous to ``clk`` and needs no phase relation. In scan
shift both clocks run at up to 100 MHz.

The block's tree is built from the ``clk`` pin at the middle of the south
edge and the ``hclk`` pin on the north edge. The port budgets below are
counted from the mean clock arrival at the block's registers, so a
neighbouring switch or the memory controller on the same link must clock
its own port registers at that same arrival. The specification caps this
block's insertion at 350 ps so that it matches the neighbouring switches
and the memory controller on this clock.

.. list-table:: Clock arrival at the registers (run ``signoff-fourth``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival (insertion)
     - 283.4 ps
     - 218.5 ps
     - 183.4 ps
   * - ``clk`` port registers, largest offset from the mean
     - 19.8 ps
     - 18.2 ps
     - 16.7 ps
   * - ``hclk`` mean arrival
     - 108.3 ps
     - 83.6 ps
     - 69.6 ps
   * - ``hclk`` port registers, largest offset from the mean
     - 2.6 ps
     - 2.2 ps
     - 2.0 ps

At SS the latest clock sink is reached at 321.6 ps (the project's clock
insertion check over all 11,976 sinks of both clocks on the final
database). The earliest ``clk`` sink, a macro write clock, was reached at
240.0 ps in run ``signoff-third``. Run ``signoff-fourth`` gives no such
figure, because its check prints only the earliest sink of both clocks (an
``hclk`` register at 113.3 ps). The port registers must be within 30 ps of
the mean, and at SS they reach 19.8 ps (``g_port[5].u_input_port.rx_vc_q[1]``,
late, at 303.2 ps).

Port timing
-----------

Every output leaves a flip-flop and every input enters one before any
logic. The exceptions are ``pN_rx_valid``, which also enables the clock
gate of the rx data bits, and ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans``, which decide the registered ``ahb_hreadyout``. The budget
is the outside world's share of the period, as input delay and as output
delay, counted from the mean clock arrival above. Your side must launch and
capture within it with the driver and load given.

.. list-table:: Port budgets, mode ``func``
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Clock
     - Outside share
     - Left to the block
     - Driver, load
   * - Adjacent switches
     - ``p0_*`` to ``p3_*``
     - West, east
     - ``clk``
     - 380 ps
     - 686.66 ps
     - BUFx4, 5 fF
   * - Distant network interfaces
     - ``p4_*``, ``p5_*``
     - North, south
     - ``clk``
     - 470 ps
     - 596.66 ps
     - BUFx4, 10 fF
   * - Time base, strap, reset
     - ``time_base``, ``node_id``, ``rst_n``
     - South
     - ``clk``
     - 470 ps
     - 596.66 ps
     - BUFx4, 10 fF
   * - AHB-Lite slave
     - ``ahb_*``
     - North
     - ``hclk``
     - 1.7 ns
     - 2.0495 ns
     - BUFx4, 10 fF

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV, and
``rst_n`` and ``ahb_hresetn`` are timed as ordinary synchronous inputs.
Paths between ``clk`` and ``hclk`` stay inside the block, bounded at 1 ns.

In run ``signoff-fourth`` the worst output path had +228.2 ps of setup
slack at SS (``p5_rx_credit[0]``) and +36.4 ps of hold slack at FF
(``p2_tx_flit[37]``). Input paths lie within the block's worst setup slack
of +14.8 ps at SS and hold slack of +1.1 ps at FF.

Resets
------

Both resets are synchronous and active low, each on its own clock. At
power-up, assert both.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum width
     - Applied alone
     - Seen at the pins
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Never. It is a network reset, and you must assert it on this switch
       and on every link partner in the same cycles, because the credit
       counters at both ends of a link can only restart together
     - From the second cycle in reset until the first cycle after it,
       every ``pN_tx_valid`` and ``pN_rx_credit`` bit is low. A flit in
       the first cycle after reset is accepted. An AHB transfer whose
       address phase ends during the reset ends with ERROR, and so may one
       that ends less than 4 ``hclk`` plus 2 ``clk`` cycles after it
   * - ``ahb_hresetn``
     - 3 ``hclk`` cycles
     - At any time. It resets the bridge only, and traffic and register
       contents carry on
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low during the reset. A
       transfer in the first cycle after it is served after wait states

Each reset alone in mid-traffic, with an access in the first cycle after
it, is a testbench run (``core_reset`` with the link models reset alike,
``ahb_reset``). The ``ahb_reset`` run repeats its six AHB-reset cases with
``clk`` at 3.7 ``hclk`` periods (13.873 ns) and then returns to the stated
period. That pass lies outside the stated clocks and is there to show an
interrupted write that takes place late or twice, because at the stated
clocks the access reaches the ``clk`` side before the next ``hclk`` edge.
Both runs passed, with the slow pass, on the RTL and on the synthesized and
final netlists in sign-off's ``bench`` and ``gatesim`` checks of run
``signoff-fourth``.

Links
-----

Link partners must be built with the same ``NUM_VC`` (3) and must start
each VC with ``floor(128 / NUM_VC)`` credits, 42 at ``NUM_VC = 3``.
``node_id`` is a static strap and must not change while ``rst_n`` is high.

Scan
----

Full scan puts every flip-flop on one of eight chains. Chains 0 to 6 hold
the ``clk`` flip-flops and chain 7 the ``hclk`` ones. No chain crosses
between the clocks, and no chain inverts.

.. list-table:: Scan chains (run ``signoff-fourth``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Pins
   * - 0 to 6
     - ``clk``
     - 1,692 each
     - South edge, chain 0 at the west end
   * - 7
     - ``hclk``
     - 108
     - North edge, beside the AHB pins

``scan_en`` is high for shift and must be held low in functional mode. It
reaches every scan flip-flop and the test pin of every clock gate, so a
shift clocks every flip-flop whatever the enables. Its net is buffered
inside the block (514 buffers in run ``signoff-fourth``). Shift both
``clk`` and ``hclk`` at up to 100 MHz (10 ns). In mode ``shift`` every
port, scan pins included, has an outside share of 3.0 ns against its own
clock.

The project's scan shift simulation on the final netlist shifted 6,857
cycles through all eight chains and found each at its recorded length and
without inversion (run ``signoff-fourth``). In mode ``shift`` sign-off gave
+289.7 ps of setup slack at SS and +1.1 ps of hold slack at FF.

Power grid
----------

The block's VDD and VSS pins are its M9 straps, 1.6 um wide, 30 of VDD and
31 of VSS at 5.464 um pitch, each running the height of the core. The grid
below them reaches M1 through straps on M8, M7, M6 and M5, so you connect
only on M9. The power note gives the strap sizes of every layer.

The block's drop was judged with one bump array at 50 um pitch over the
die, VDD and VSS bumps alternating in both directions, a VDD bump at the
die centre and each bump feeding the M9 straps of its net under a 16 um
square. At full load the block draws 62.7 mW at TT (an estimate, because
the macros count 3 mW each), 89.6 mA on each rail (run ``signoff-fourth``).

.. list-table:: Static drop inside the block (run ``signoff-fourth``)
   :header-rows: 1

   * - Rail
     - Full load
     - 1.25 x full load (scaled)
     - Left for the levels above within 21 mV (from the scaled figure)
   * - VDD
     - 11.43 mV
     - 14.29 mV
     - 6.71 mV
   * - VSS
     - 9.74 mV
     - 12.17 mV
     - 8.83 mV

The specification's limit of 3% of 0.7 V at 1.25 times full load covers
the whole path from the bump, and drops of the levels add. Your package and
the bumps' own resistance must therefore fit in what is left. If your bump
array lands at another offset, the early analysis at the shifted offset
gave a lower drop than the centred one, but sign-off was not run there.

Hand-off views
--------------

``make gds`` streams the GDS, and ``make handoff-views`` writes the views
below from the final database into
``build/flow/results/asap7/xbar/base/views`` and then reads them back.
Each Liberty view is written in an OpenROAD session with only its corner
loaded, because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses at your level.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - Routed, filled layout. The macros are black boxes with their LEF
       pins
   * - LEF abstract
     - ``views/xbar.lef``
     - Size, signal pins, M9 supply pins, obstruction on M1 to M9
   * - Netlist
     - ``views/xbar.v``
     - Final netlist after the ECO round
   * - Parasitics
     - ``views/xbar_SS.spef``, ``views/xbar_TT.spef``,
       ``views/xbar_FF.spef``
     - Extraction with via resistance, as sign-off extracts. The kit has
       one set of extraction rules, so the three files hold the same
       parasitics
   * - Constraints
     - ``views/xbar_func.sdc``, ``views/xbar_shift.sdc``
     - Each mode, written on the built tree
   * - Timing models
     - ``views/xbar_SS.lib``, ``views/xbar_TT.lib``, ``views/xbar_FF.lib``
     - ``write_timing_model`` at each corner, from
       ``views/xbar_nodrive.sdc`` (the functional constraints without
       ``set_driving_cell``, which would count the clock port's driver into
       every arc)

The read-back step (``make handoff-readback``) reads the LEF with OpenROAD
and each Liberty view with OpenSTA, checks that the Liberty pins match the
LEF pins, and times the block as a cell against ``views/xbar_nodrive.sdc``
at each corner. It checks only that the netlist, SPEF and SDC files exist
and are not empty. Run ``signoff-fourth`` printed these read-back
results (the setup and hold slacks are those of the block timed as a cell
against ``views/xbar_nodrive.sdc``)::

    readback: LEF macro xbar BLOCK, 166.320 x 166.320 um, 1748 signal pins, 2 supply pins, 1807 pin shapes, 13 obstructions
    readback: PASS  LEF abstract
    readback: Liberty xbar_SS, 1 cell xbar, 1750 pins, 2633 arc sets, 5266 arcs
    readback:   pins match the 1750 of the LEF abstract
    readback:   clocks clk hclk
    readback:   setup slack 205.0 ps
    readback:   hold slack 67.7 ps
    readback: PASS  Liberty SS
    readback:   setup slack 302.4 ps
    readback:   hold slack 47.3 ps
    readback: PASS  Liberty TT
    readback:   setup slack 347.3 ps
    readback:   hold slack 33.7 ps
    readback: PASS  Liberty FF
    readback: 4 passed, 0 failed

Paths through the macros are timed on the kit's typical-only view of
``fakeregfile_128x64`` with a 10% derate, so they and the timing models
built on them are estimates.

Open items
----------

The two clock misses of the run before, clock slew at TT and the port
register skew, are closed. Since commit 3a15676 the flow adjusts the clock
tree after it is built, and in run ``signoff-fourth`` sign-off measured a
largest clock slew of 34.1 ps at TT, with none of the 11,952 clock pins over
60 ps, and the ``clk`` port registers within 19.8 ps of the mean arrival at
SS, against 30 ps. Neither changed a pin or a budget above. The design
review lists every finding that is still open.
