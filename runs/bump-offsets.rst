Drop against the bump array offset
==================================

Sign-off takes the drop with one bump array at 50 um pitch whose VDD bump
sits at the die centre (``flow/bumps_centred.toml``), and the early
analysis also solves the array moved 25 um in both directions. Where the
SoC's array lands on the block is not fixed by the specification, so the
early analysis of run ``ir-early-sixth`` (the 157.68 um core, 61.0 mW
spread as at the floorplan) was repeated with the array at 18 offsets (run ``bump-offsets``, from a
scratch copy of the two scripts with the offset list replaced, which
``make bump-offsets`` now does, and which gave the 0, 0 and 15, 15 rows
again exactly)::

    offset   net     drop_mv drop_pct
    o0_0     VDD       10.23     1.46
    o0_0     VSS       14.56     2.08
    o5_5     VSS       17.03     2.43
    o10_10   VSS       19.94     2.85
    o15_15   VDD       13.89     1.98
    o15_15   VSS       23.08     3.30
    o20_20   VSS       12.44     1.78
    o25_25   VSS       12.43     1.78
    o15_0    VSS       19.37     2.77
    o0_15    VSS       18.40     2.63
    worst 3.30% against 2.4%

(The VSS rows and the worst VDD row are shown. The table below has every
offset.)

.. list-table:: Early drop by offset, percent of 0.7 V (run ``bump-offsets``)
   :header-rows: 1

   * - Offset (x, y)
     - VDD
     - VSS
   * - 0, 0 um
     - 1.46%
     - 2.08%
   * - 5, 5 um
     - 1.59%
     - 2.43%
   * - 10, 10 um
     - 1.81%
     - 2.85%
   * - 15, 15 um
     - 1.98%
     - 3.30%
   * - 20, 20 um
     - 1.62%
     - 1.78%
   * - 25, 25 um
     - 1.64%
     - 1.78%
   * - 0, 25 um
     - 1.71%
     - 1.84%
   * - 25, 0 um
     - 1.73%
     - 1.78%
   * - 0, 15 um
     - 1.74%
     - 2.63%
   * - 15, 0 um
     - 1.87%
     - 2.77%
   * - 10, 25 um
     - 1.92%
     - 2.14%
   * - 25, 10 um
     - 1.95%
     - 1.89%
   * - 15, 25 um
     - 2.09%
     - 2.34%
   * - 25, 15 um
     - 2.06%
     - 2.06%
   * - 0, 10 um
     - 1.64%
     - 2.43%
   * - 10, 0 um
     - 1.61%
     - 2.51%
   * - 0, 5 um
     - 1.53%
     - 2.25%
   * - 5, 0 um
     - 1.51%
     - 2.27%

Cause
-----

At the centred and the half-pitch offsets the VSS bumps stand around the
centre or over every quadrant. Between them the array keeps five VDD and
four VSS bumps on the die, but moves the four VSS bumps together towards
one corner, so the cells and macros of the far quadrant (ports 1 and 5 at
an offset of 15 um in both directions) draw their current over 100 um of
M8 and M9 straps. The drop peaks where the four VSS bumps stand furthest
from the opposite corner, at about 15 um in both directions.

Sign-off at the worst offset
----------------------------

The early analysis spreads 25 mW over the cells by area. Sign-off's drop
check places the measured power of each instance, so the worst offset was
run through it on the routed database of run ``signoff-sixth``, with a
copy of the configuration whose bump include names the feed points of the
15 um offset (run ``ir-offset-sixth``, ``signoff run ... --only ir``)::

    PASS  ir           2 of 2 items passed, 813 s
    drop/VDD: 1.3986 % (at most 2.4), 9.79 mV at g_port[1].u_input_port.u_sram_high.u_read_gate.u_cell (17.442, 56.97)
    drop/VSS: 1.873 % (at most 2.4), 13.1 mV at g_port[1].u_input_port.u_sram_high.u_read_gate.u_cell (17.442, 57.24)

.. list-table:: Drop at sign-off, routed database of run ``signoff-sixth``
   :header-rows: 1

   * - Bump array
     - VDD
     - VSS
   * - Centred (sign-off's own, run ``signoff-sixth``)
     - 1.17% (8.17 mV)
     - 1.19% (8.33 mV)
   * - 15 um off in both directions (run ``ir-offset-sixth``)
     - 1.40% (9.79 mV)
     - 1.87% (13.1 mV)

The worst point moves to the read clock gate of port 1's upper macro, in
the quadrant furthest from the VSS bumps, as the early analysis showed.
At the worst offset of the sweep the block stays within the limit, with
4.6 mV of the 21 mV left at 1.25 times full load. The sweep took offsets
in 5 um steps on the axes and the diagonal only, so other offsets were not
run, and the integration notes ask for a new analysis if the SoC's array
lands elsewhere. The grid was not changed.
