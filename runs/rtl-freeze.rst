RTL freeze
==========

The RTL is frozen at commit 7ebaf66. Every file that ``design.json`` lists
under ``files`` stays as it is at that commit. A later change needs a reason
from a report, a review finding or a failing test, and its commit message
names it.

The last changes before the freeze were the ones that scan, the clock tree,
gate-level simulation and coverage called for. The region clock gates were
folded into the leaf enables (clock tree insertion), the AHB bridge's
assertion waits for the core reset flag (all-ones start), and the loop
registers keep their ``_nogate`` names so that synthesis leaves them off the
clock gates. Coverage is 100% of lines and 99.5% of branches, and CI runs it
with the mutants (``make bench-ci``).

Outline
-------

The first routed run on the frozen RTL (``route-second``) fixes the outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 166.32 x 166.32 um, aspect ratio 1.0
   * - Core
     - 162.00 x 162.00 um, 2.16 um from each die edge
   * - Macros
     - 12 ``fakeregfile_128x64``, 3,371 um2
   * - Utilization
     - 50.3%, 13,209 um2 of standard cells (taps included, fill excluded) and
       macros on the core; 51.0% in ``signoff-third`` after its ECO round
   * - Instances
     - 61,756 with macros and taps, fill excluded, in the ECO round's route
   * - Routing
     - signals on M2 to M7, clocks on M5 to M7, power mesh on M8 and M9

Synthesis changed after the freeze (commit fed1642), so that register
arrays keep their RTL word names for the sign-off comparison with the RTL.
The RTL itself did not change.

The core was sized before placement from the synthesized cell area, a
growth of 1.33 and a 52% target (the plan's core size section). The routed
design came out at 50.3%, because the hold repair at 3 ps and 2 ps margins
added far fewer buffers than the first routed run's 15 ps margin.

Changes after the freeze
------------------------

Releases 1.0 and 1.1 carry the frozen RTL of commit 7ebaf66. Release 1.2 changes
the input port's framing logic and the ``ID`` value (commit 98bae21).

Its reason is a containment gap in the fault table of release 1.1, which used
the head, tail and route bits of a flit read with a double error as read. A
head could leave on the wrong output or merge into another packet at one
output VC, in any class. A tail bit cleared by the error held the output VC
until some later packet closed it, or left the input VC dropping every later
one-flit packet, and a head bit set in a body flit delivered the packet one
flit short with no flit in error. Each of these blocked or lost other
sources' traffic without bound, or handed a corrupted packet to its receiver
as a good one.

Release 1.2 was first planned as ECO 1 on release 1.1's database, which
dropped a head with a double error. That ECO did not route clean
incrementally (``runs/eco1.rst``), and its rule left the tail-bit cases
open, so release 1.2 is laid out again from the changed RTL with the full
containment rule (the plan's release 1.2 section). The ECO's scripts and
patches stay under ``eco/`` and run at commit d044cc8.
