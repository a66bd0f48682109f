Hold buffers
============

Release 1.0 ended with 4,243 hold buffers in its final netlist, all
HB4xp67 (3,208 from the clock tree stage, 409 from global route and 626
from the ECO round, counted by the stage database in which each first
appears). Its logs counted 4,085 insertions. ``make own-hold-census``
(``scripts/hold_buffers.py``) sorts each buffer by the path it sits on and
by the clock gates of its launching and capturing registers.

Cause
-----

Run ``hold-census-1.0`` on the release 1.0 databases::

    stage            functional   through logic   scan shift   shift and functional   shift from port    all
    CTS                    1112              16         2028                     44                 8   3208
    global route             12               0          397                      0                 0    409
    ECO                      42               7          575                      1                 1    626
    Q to SI hops 11944, crossing from one clock gate's group to another 8409 (70.4%)

Of the 3,000 buffers on shift paths, 2,998 sat between flops of different
clock gates. The chains were stitched by location alone, in serpentine
strips, so most hops crossed from one gated branch to another, and each
such hop had to cover the skew between two branches at FF. The functional
buffers sat on input ports into the receive banks (about 130 a port) and on
register paths into the macro pins, which need 50 ps of hold.

Fix
---

``flow/scripts/scan_stitch.tcl`` keeps the serpentine order within each
half strip but takes the flops of one clock gate together, gate by gate in
the order of each gate's first flop, and reports the hops between clock
nets::

    scan: chain 0 (clk) 1692 flops, 6064 um, 44 hops between clock nets
    scan: chain 5 (clk) 1692 flops, 6806 um, 125 hops between clock nets
    scan: chain 7 (hclk) 108 flops, 117 um, 32 hops between clock nets

The seven ``clk`` chains cross between clock nets 569 times, and their
wire grows from 15,992 to 46,142 um. The rebuilt gated branches
(``runs/clock-power.rst``) change the functional hold paths too.

Result
------

Run ``hold-census-fifth-trial`` on the databases of the trial chain
(``cts-fifth-trial`` to ``eco-fifth-trial``)::

    stage            functional   through logic   scan shift   shift and functional   shift from port    all
    CTS                    1691              58           70                     17                11   1847
    global route              5               1           40                      0                 0     46
    ECO                      57               7           24                      0                 0     88
    Q to SI hops 11944, crossing from one clock gate's group to another 601 (5.0%)

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - Cause
     - Release 1.0
     - Trial chain
   * - Scan shift paths (with shift and functional, and from a port)
     - 3,054
     - 162
   * - Functional paths
     - 1,189
     - 1,819
   * - All
     - 4,243
     - 1,981
   * - Own check, at most 2,042
     - missed
     - met

The functional count rose by 630. The register paths into the macro pins
now take about 690 buffers against about 280, and the input ports into the
receive banks about 930 against about 770. The mean register arrival is
the same as before (300 against 303 ps at the clock tree stage), so the
rise comes from how the arrivals spread within and between the rebuilt
branches, which was not traced path by path. Neither group was worked on.

On the 157.68 um core
---------------------

``make own-hold-census`` on the final database of run ``signoff-sixth``
counted 1,966 hold buffers, all HB4xp67::

    stage          functional   through logic   scan shift   shift and functional   shift from port    all
    CTS                  1662              48          100                     20                13   1843
    global route            1               0           41                      0                 0     42
    ECO                    47              10           24                      0                 0     81
    all                  1710              58          165                     20                13   1966

589 of the 11,944 ``Q`` to ``SI`` hops cross from one clock gate's group
to another (4.9%). Input ports into the receive banks and register paths
into the macros still take most of the functional buffers, as on the
162 um core.
