Surviving mutants
=================

Sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic. The draw at commit 4aa9bb2 caught 26 and 18, with survivors
7, 17, 22, 26, 94 and 104. Each survivor was applied by hand to a scratch
copy of the RTL and run through all twelve bench runs.

Mutant 22 could change an output. It sticks bit 9 of ``~raw_slack`` at 0 in
the stamp correction of input 1, so a head whose corrected stamp carries up
to that bit gets a slack 1,024 or more too large and can lose a race it
should win. No run checked order after a stamp-bit error. The ``secded`` run
now races 960 heads with one stamp bit in error against clean heads 8 cycles
either side (commit 5688479). With the mutant forced by hand::

    ERROR 17091.178 ns cycle 16033: stamp bit races: race 72 on output 3 not won by input 1 against input 4
    ERROR 17091.178 ns cycle 16033: stamp bit races: 20 of 960 races lost by the earlier deadline
    BENCH FAIL

Sign-off then caught 27 of 30 and 18 of 20 (run ``mutants-stamp``, in a
separate clone at four threads).

SRAM clock edges
----------------

Section "Clock gating and power" of the Sestriere-XBAR interface states
that no SRAM is clocked while the switch is idle, and that under a load from
port 0 to port 4 only the SRAMs of input port 0 are clocked. The bench now
checks this at the macro pins. The macro model in ``tb/`` counts the rising
edges at ``wclk`` and ``rclk`` of each instance and publishes them in a
package that the bench reads. The ``idle`` and ``partial`` runs find each
instance's input port and half from its instance path, which the mutant
and gate-level netlists keep for macros, and print the counts every 500
(``idle``) or 480 (``partial``) cycles and after the drain. A run fails on
any edge at a macro that must stay stopped (all twelve in ``idle``, all but
the pair of input 0 in ``partial``), on a pair of input 0 that never
clocks in ``partial``, and on an instance that can't be placed::

    SRAM wclk/rclk edges, low and high macro of inputs 0 to 5: 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0
    SRAM wclk/rclk edges, low and high macro of inputs 0 to 5: 1247/1247 1247/1247 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0 0/0

The first line is the end of ``idle`` and the second the end of
``partial`` (run ``bench-mutants``). With the read clock gate of the SRAM
wrapper enabled by a constant 1 in a scratch copy of the RTL, both runs
fail::

    ERROR 2721.498 ns cycle 2553: idle: 2500 rclk edges at the high macro of input 5, which must not be clocked
    ERROR 2732.158 ns cycle 2563: partial: 2510 rclk edges at the high macro of input 5, which must not be clocked

Sign-off then caught mutant 7 in the ``idle`` run (its log, then the
summary line and the two report items without their paths)::

    ERROR 2721.498 ns cycle 2553: idle: 2500 wclk edges at the low macro of input 1, which must not be clocked
    PASS  mutants      2 of 2 items passed, 448 s
    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Gate-level simulation of the synthesized and final netlists gives the same
counts, and all 24 of its items pass (run ``tb-gatesim``, ``signoff run
--only gatesim``).

Checks that the bench can't hold
--------------------------------

Counting at the input region gates and an assertion on the held AHB request
were also written, as monitors bound to the clock gate cell and to
``xbar_ahb_bridge``. In a scratch build the region counts were 0 at every
input in ``idle`` and non-zero only at input 0 in ``partial``, and the
assertion failed in the ``ahb_reset`` run once the write data register was
loaded on every ``hclk`` edge::

    ERROR 740.063 ns: held AHB request changed from 114 1 08200000 to 114 1 00000000 while the phases differed

Sign-off's design check rejects a bench that reaches inside the design, so
neither monitor is kept::

    fail bench/inside: 4 places where the bench reaches inside the design: tb/xbar_tb.sv:375 bind fakeregfile_128x64,
         tb/xbar_tb.sv:376 bind ICGx2_ASAP7_75t_SL, tb/xbar_tb.sv:377 bind xbar_clock_gate, tb/xbar_tb.sv:378 bind xbar_ahb_bridge

The mutant netlist is also flat and keeps only the names of macros and cell
instances, so the bridge registers could not be observed there in any case.
The bench therefore does not check the held request itself. Its write data
is now checked at the pins, as the next section describes.

Held AHB write data
-------------------

Mutant 104 loads the held write data register of the bridge from
``ahb_hwdata`` on every ``hclk`` edge instead of only when a request is
sent. Back-to-back writes can't show it at any clock ratio. A case was
written in a scratch copy of the bench that writes different data to the
24 ``RATE``, six ``TX_COUNT`` and six ``RX_COUNT`` registers and to
``IRQ_EN``, one write after the other, and reads them all back with ``clk``
at 4, 6.3 and 11.7 ``hclk`` periods. It passed with the mutant applied by
hand to a scratch copy of the RTL, and its 225 AHB trace lines matched the
clean RTL's. The master must hold ``ahb_hwdata`` through the wait states,
and the data phase can't end before the acknowledge, which the ``clk`` side
returns three cycles after the access. The register therefore reloads the
same data for as long as the access can still use it.

The data on the bus can change under a pending request only through an AHB
reset. Section "AHB reset (ahb_hresetn)" of the Sestriere-XBAR interface
states that an access that had already crossed into the ``clk`` domain
still takes place there, once. The bench drives ``ahb_hwdata`` to 0 during
the reset, and the mutant writes that 0 when the access comes after the
next ``hclk`` edge. At the stated clocks the access comes within three
``clk`` cycles (3.2 ns) of the request, ahead of that edge (3.75 ns), so the
existing AHB-reset cases pass.

The ``ahb_reset`` run now repeats its six AHB-reset cases with ``clk`` at
3.7 ``hclk`` periods (13.873 ns), then returns to the stated period. The
ratio is not a whole number, so the two clocks meet at a new phase in each
case. This pass is outside the stated ``clk`` period, where the bound of 3
``hclk`` cycles on the access does not hold. The run doesn't time the
access, and every other check of the run holds there. With the mutant in a
scratch copy of the RTL, the cases that reset 1, 3 and 5 cycles into the
write fail, and the clean RTL passes (also from three random starts)::

    AHB resets again with clk at 13.873 ns, 3.7 hclk periods
    ERROR 3461.322 ns cycle 1631: TX_COUNT 5 read 0000000c: the interrupted write of 08240000 took place late, twice or with other data
    ERROR 4224.392 ns cycle 1686: TX_COUNT 5 read 0000000c: the interrupted write of 08340000 took place late, twice or with other data
    ERROR 4876.470 ns cycle 1733: TX_COUNT 5 read 0000000c: the interrupted write of 08440000 took place late, twice or with other data
    BENCH FAIL

Sign-off's mutant netlist gives the same three lines when its
``104.log.cmd`` is repeated, and the mutation check now lists mutant 104 as
caught by ``test=ahb_reset`` (run ``bench-mutants2``). The slow pass also
reaches the one branch that no run took before, a request that waits in
the bridge for an earlier acknowledge after an AHB reset
(``xbar_ahb_bridge.sv`` line 127), so branch coverage is now 100 %.
Gate-level simulation of the synthesized and final netlists passes all 24
items, and each ``ahb_reset`` log shows the slow pass (run
``tb-gatesim2``, ``signoff run --only gatesim``).

Survivors
---------

The remaining three change no output in any run that the specification
allows. All twelve runs pass under each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - 17, bit 2 of the staging shift enable stuck at 0
     - A read is issued only while staged and in-flight flits are at most
       two, so the third slot is never full while a read is in flight.
   * - 26, write address of the body-flit slack
     - Body slack is compared only between heads of one class at one
       output. At ``NUM_VC = 3`` each class has its own VC, and no head of
       that class can be offered while the packet holds the output VC.
   * - 94, region clock enable of port 4 stuck at 1
     - An idle region then clocks only slots marked invalid, which make no
       offer. Only power changes, at a region gate that the bench can't see.

Mutant 94 breaks the specification's idle-power property, which RTL
simulation can't show at the pins. The power ratio check measures it on
the final netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``signoff-third``
     - Run ``bench-mutants``
     - Run ``bench-mutants2``
   * - Mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - 19 of 20
   * - Survivors
     - 7, 17, 26, 94, 104
     - 17, 26, 94, 104
     - 17, 26, 94
   * - Line coverage
     - 100 %
     - 100 % (569 of 569)
     - 100 % (569 of 569)
   * - Branch coverage
     - 99.49 %
     - 99.49 % (195 of 196)
     - 100 % (196 of 196)
   * - Bench time, twelve runs (``rtl_simulation_s``)
     - 13.1 s
     - 12.2 s
     - 10.9 s

Run ``bench-mutants`` was ``signoff run --only
design,bench,mutants,coverage -j 3`` on the working tree at commit a4def06
with the new bench, and passed all four checks with the same draw as
before. Because the macro model changed, the macros check was run as well
and passes 7 of 7 items (run ``tb-macros``). The power check, which also
simulates the model, was not run.

Run ``bench-mutants2`` was the same command on the working tree at commit
dc7ec02 with the slow AHB-reset pass, and passed all four checks with the
same draw. The ``ahb_reset`` run grew from 3.3 us to 7.3 us of simulated
time. The bench time is lower although that run is longer, so it varies with
the load on the machine more than with the runs. The macros and power
checks were not run, because neither the macro model nor the workload run
changed.
