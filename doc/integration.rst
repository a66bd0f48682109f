Integration notes
=================

``xbar`` is a flat hard block of 162.00 x 162.00 um with six 128-bit link
ports, an AHB-Lite slave, eight scan chains and a power mesh whose M9
straps are its supply pins. These notes are for you if you place it in the
SoC's network. The interface specification gives the behaviour at the
pins, the plan gives the floorplan and clocks, and the power note (Power
and IR drop) gives the power and drop figures.

These notes describe release 1.1. Its RTL, testbench, ports and budgets
are those of release 1.0, but its outline is 4.32 um smaller each way than
release 1.0's 166.32 um die, and every pin window is placed again relative
to the new die, so take the pins from this release's LEF abstract. The
README gives the sign-off status of each release.

Release 1.2 is a new layout, built from RTL in which a flit read with a
double error stays inside its packet, and its ``ID`` reads 0x5842_0101
(the interface specification, Revisions). It also times ``scan_en`` in
mode ``shift`` (see Scan). The pin placement script and the die are
release 1.1's. Every hand-off view of release 1.2 is new, so take its LEF
abstract, both SDC files and the other views from its own build.

The measured figures below are release 1.1's. They come from run
``signoff-sixth``, a full ``make signoff THREADS=8`` chain from a fresh
clone at commit 46b422c, unless a table or sentence names another run. The
release chain of release 1.1 (run ``signoff-seventh``, commit e939c4e)
repeated its stages up to the ECO round with the same stage reports, and
differs from it only in the ECO round, which also upsized one scan flop for
slew.

Outline and area
----------------

.. list-table:: Outline (run ``signoff-sixth``)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 162.00 x 162.00 um (26,244 um2), aspect ratio 1.0
   * - Core
     - 157.68 x 157.68 um (24,863 um2), 2.16 um inside each die edge
   * - Macros
     - 12 ``fakeregfile_128x64``, 3,371 um2, upright (R0 and MY)
   * - Standard cells
     - 54,582 cells, 9,178 um2, and 128 um2 of taps. Fill and decap
       excluded
   * - Utilization
     - 50.98% (cells, taps and macros over the core)
   * - Routing layers
     - Signals M2 to M7, clocks M5 to M7, M8 and M9 power only
   * - Wire
     - 529 mm, 684,034 vias

The abstract obstructs M1 to M9 over the whole die, so nothing can be
routed over the block. You connect to the signal pins at the edges and to
the supply straps on M9.

Pins
----

Each port's pins lie on its own edge, in front of its macro pair. Pins on
the west and east edges are on M4, those on the north and south edges on
M5. At ``NUM_VC = 3`` each link port has 270 pins. The pin windows are set
relative to the die, and their lengths below are those on the 162 um die,
each with the number of pins assigned to it.

.. list-table:: Pins by side (run ``signoff-sixth``)
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Ports
     - Windows
   * - West
     - M4
     - 540
     - ``p0_*`` on the upper half, ``p1_*`` on the lower half
     - Two of 73 um, 270 pins each
   * - East
     - M4
     - 540
     - ``p2_*`` on the upper half, ``p3_*`` on the lower half
     - Two of 73 um, 270 pins each
   * - North
     - M5
     - 361
     - ``p4_*`` within 24 um of the centre. ``hclk``, ``ahb_*``,
       ``scan_in[7]`` and ``scan_out[7]`` from 26 to 56 um east of the
       centre
     - 48 um with 270 pins (``p4_*``), 30 um with 91 pins
   * - South
     - M5
     - 307
     - ``p5_*`` within 24 um of the centre, ``clk`` at the centre.
       ``time_base``, ``node_id``, ``rst_n`` and ``scan_en`` from 26 to
       52 um west of the centre. ``scan_in[6:0]`` and ``scan_out[6:0]`` in
       seven strips across the edge
     - 48 um with 270 pins (``p5_*``), 26 um with 22 pins, seven strips
       of 4 um with 2 pins each
   * - Supply
     - M9
     - 2
     - ``VDD`` and ``VSS`` as 29 and 30 straps across the core
     - None

The ``clk`` pin and the scan strip of chain 3 lie inside the ``p5_*``
window, and the strips of chains 2 and 4 overlap its ends. The strip of
chain 1 lies inside the window of ``time_base``. In run ``signoff-sixth``
those two windows hold 276 and 24 pins in all.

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

.. list-table:: Clock arrival at the registers (run ``signoff-sixth``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival (insertion)
     - 259.0 ps
     - 196.2 ps
     - 162.4 ps
   * - ``clk`` port registers, largest offset from the mean
     - 22.2 ps
     - 20.4 ps
     - 19.7 ps
   * - ``hclk`` mean arrival
     - 98.2 ps
     - 74.6 ps
     - 61.1 ps
   * - ``hclk`` port registers, largest offset from the mean
     - 10.0 ps
     - 9.5 ps
     - 9.1 ps

At SS the latest clock sink is reached at 329.4 ps (the project's clock
insertion check over all 11,976 sinks of both clocks on the final database
of run ``signoff-sixth``). The earliest sink of both clocks is an ``hclk``
register at 100.7 ps. The earliest ``clk`` sinks are the read and write
clocks of a macro (``g_port[1].u_input_port.u_sram_high``), reached at
220.6 ps on the same database. The port registers must be within 30 ps of
the mean, and at SS they reach 22.2 ps
(``g_port[3].u_input_port.rx_flit_q[74]``, early, at 236.9 ps).

Port timing
-----------

Every output leaves a flip-flop and every input enters one before any
logic, with these exceptions:

* ``pN_rx_valid`` also enables the clock gate of the rx data bits.
* ``rst_n`` also clears the rx valid, rx credit, tx valid and tx credit
  registers through a gate in the cycle that samples it, so that the links
  are quiet from the second cycle in reset.
* ``pN_tx_credit`` passes that gate before its register, as ``pN_rx_valid``
  does.
* ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` decide the registered
  ``ahb_hreadyout``.

The budget is the outside world's share of the period, as input delay and
as output delay, counted from the mean clock arrival above. Your side must
launch and capture within it with the driver and load given.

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

In run ``signoff-sixth`` the worst output path had +160.6 ps of setup
slack at SS (``p4_rx_credit[1]``) and +41.2 ps of hold slack at FF
(``p1_tx_flit[80]``). The worst input path had +83.9 ps of setup slack at
SS (``rst_n``) and +14.2 ps of hold slack at FF (``scan_in[4]``). The
block's worst setup slack, +16.0 ps at SS, and its worst hold slack,
+5.0 ps at FF, are on internal paths.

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
``signoff-sixth``.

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

.. list-table:: Scan chains (run ``signoff-sixth``)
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
inside the block (513 buffers in run ``signoff-sixth``). Shift both
``clk`` and ``hclk`` at up to 100 MHz (10 ns). In mode ``shift`` every
port, scan pins included, has an outside share of 3.0 ns against its own
clock. Release 1.2 times ``scan_en`` in mode ``shift`` like every other
port, with an outside share of 3.0 ns against ``clk`` and against
``hclk``, for setup and hold at every corner, and meets both. The port
drives one buffer. Its latest arrival at the scan-enable pins is 5,233.3 ps
at SS and 4,469.8 ps at FF after the clock edge, the 3.0 ns share
included, and its earliest 397.4 ps at SS and 251.0 ps at FF, with hold
slack of +73.8 ps at SS and +46.0 ps at FF (``make scan-enable-report``,
run ``signoff-eleventh``). Because ``scan_en`` reaches every scan
flip-flop, every register is a port register in mode ``shift``, and there
the ``clk`` registers reach 23.4 ps from their mean at SS, within the same
30 ps as the port registers of ``func`` (sign-off, run ``signoff-eleventh``).

The project's scan shift simulation on the final netlist shifted 6,857
cycles through all eight chains and found each at its recorded length and
without inversion (run ``signoff-sixth``). In mode ``shift`` the same run's
sign-off gave +241.9 ps of setup slack at SS and +5.0 ps of hold slack at
FF.

Power grid
----------

The block's VDD and VSS pins are its M9 straps, 1.6 um wide, 29 of VDD and
30 of VSS at 5.248 um pitch, each running the height of the core (run
``signoff-sixth``). The grid below them reaches M1 through straps on M8,
M7, M6 and M5, so you connect only on M9. The power note gives the strap
sizes of every layer.

The block's drop was judged with one bump array at 50 um pitch over the
die, VDD and VSS bumps alternating in both directions, a VDD bump at the
die centre and each bump feeding the M9 straps of its net under a 16 um
square. At full load the block draws 60.9 mW at TT (an estimate, because
the macros count 3 mW each), 87.1 mA on each rail (run ``signoff-sixth``).

.. list-table:: Static drop inside the block (run ``signoff-sixth``)
   :header-rows: 1

   * - Rail
     - Full load
     - 1.25 x full load (scaled)
     - Left for the levels above within 21 mV (from the scaled figure)
   * - VDD
     - 8.17 mV
     - 10.21 mV
     - 10.79 mV
   * - VSS
     - 8.33 mV
     - 10.42 mV
     - 10.58 mV

The specification's limit of 3% of 0.7 V at 1.25 times full load covers
the whole path from the bump, and drops of the levels add. Your package and
the bumps' own resistance must therefore fit in what is left.

The drop was judged at sign-off with the bump array aligned so that a VDD
bump sits at the die centre. The early analysis, which spreads the load as
at the floorplan, was also run at 18 other offsets and read the most,
3.30% of 0.7 V, with the array 15 um off in both directions (run
``bump-offsets``). Sign-off's drop check at that offset on the routed
database gave 1.87% on VSS (13.1 mV) and 1.40% on VDD (run
``ir-offset-sixth``), within the limit, with 4.6 mV left at 1.25 times full
load. The offsets were taken in steps of 5 um along the axes and the
diagonal only, so analyse the drop again if your array lands elsewhere.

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
and are not empty. Run ``signoff-sixth`` printed these read-back
results (the setup and hold slacks are those of the block timed as a cell
against ``views/xbar_nodrive.sdc``)::

    readback: LEF macro xbar BLOCK, 162.000 x 162.000 um, 1748 signal pins, 2 supply pins, 1807 pin shapes, 13 obstructions
    readback: PASS  LEF abstract
    readback: Liberty xbar_SS, 1 cell xbar, 1750 pins, 2633 arc sets, 5266 arcs
    readback:   pins match the 1750 of the LEF abstract
    readback:   clocks clk hclk
    readback:   setup slack 168.8 ps
    readback:   hold slack 75.5 ps
    readback: PASS  Liberty SS
    readback:   setup slack 291.4 ps
    readback:   hold slack 51.5 ps
    readback: PASS  Liberty TT
    readback:   setup slack 364.9 ps
    readback:   hold slack 34.1 ps
    readback: PASS  Liberty FF
    readback: 4 passed, 0 failed

Paths through the macros are timed on the kit's typical-only view of
``fakeregfile_128x64`` with a 10% derate, so they and the timing models
built on them are estimates.

Open items
----------

The block meets its drop limit at the two bump array offsets that sign-off
and the bump offset record analysed, and the other offsets were not run.
Hold at FF is met with 5.0 ps to spare in run ``signoff-sixth``, which is
the ECO round's own margin, so a top-level flat timing run may read a few
ps less. The design review lists every finding that is still open.
