Gate-level simulation of the synthesized netlist
================================================

The first full sign-off run (``signoff-first``) failed gatesim with none of
the 24 runs passing, and the synthesized netlist already failed in the first
clock cycle from every start. Sign-off starts each netlist run from three
random states and from all ones, and fills the bench's own uninitialised
variables the same way.

Cause
-----

A Verilator build of the RTL with ``+verilator+rand+reset+2`` (random start)
failed in the same place, so the netlist was not at fault::

    ERROR 0.533 ns cycle 0: output 2 sent VC tag 4
    ERROR 0.533 ns cycle 0: output 3 sent VC tag 4
    ERROR 0.533 ns cycle 0: output 5 sent VC tag 5

The bench judged ``pN_tx_valid``, ``pN_tx_vc`` and ``pN_rx_credit`` from the
first clock edge. The core reset is registered once at the top, so the
output registers hold their power-up values until the second edge of the
first reset. A zero start hid this, because every output then powers up
idle.

A second effect showed only in the RTL. The bridge's immediate assertion
that a pending response has a request fired at the first edge from an
all-ones start, before the reset had reached the bridge.

Fix
---

The bench judges link outputs only from the third cycle of the first core
reset on (commit 7ebaf66). The assertion waits for the bridge's core reset
flag to fall, so an all-ones start no longer trips it. A random start that
powers up with that flag low and a stale response delay can still trip it.
Sign-off simulates netlists, which carry no assertions, so only a local RTL
run can show this.

Result
------

``signoff run --only gatesim`` on the synthesized netlist of the second
chain (run ``gatesim-synth``, commit 5432cf3)::

    synth/test=workload pass passes from seed1, seed2, seed3, ones
    ...
    synth/test=mixed pass passes from seed1, seed2, seed3, ones

All twelve runs pass from every start on that netlist. The final netlist had
not been built when this ran, so that half of the check is judged by the full
run.
