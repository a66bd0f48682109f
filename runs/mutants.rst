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

The other five change no output in any run that the specification allows,
so no check was added for them. All twelve runs pass under each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - 7, test enable of a write clock gate stuck at 1
     - The macro still writes only when its write enable is high. Only power
       changes.
   * - 17, bit 2 of the staging shift enable stuck at 0
     - A read is issued only while staged and in-flight flits are at most
       two, so the third slot is never full while a read is in flight.
   * - 26, write address of the body-flit slack
     - Body slack is compared only between heads of one class at one
       output. At ``NUM_VC = 3`` each class has its own VC, and no head of
       that class can be offered while the packet holds the output VC.
   * - 94, region clock enable of port 4 stuck at 1
     - An idle region then clocks only slots marked invalid, which make no
       offer. Only power changes.
   * - 104, AHB write data captured while no request is taken
     - The clk side uses the held data within three clk cycles of the
       request, before the next hclk edge can change it.

Mutant 104 breaks the rule that the held request is stable while the
handshake phases differ. RTL simulation at the specified clocks cannot show
it, and the crossing scheme in the sign-off configuration rests on that
rule. Mutants 7 and 94 break the specification's idle-power property, which
the power ratio check measures on the final netlist, not the bench.
