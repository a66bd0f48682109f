Clock slew and port skew
========================

Run ``signoff-third`` left two misses in the clock tree, both set by the
ungated registers on ``clk``::

    FAIL  slew/func/TT  91.712 ps (at most 60), g_port[5].u_input_port.rx_vc_q[0]$_DFF_P_/CLK; 6 of 11952 pins over
    FAIL  port_skew_ns  0.030554 (at most 0.03)
    port_skew/func/SS/clk  0.030554 ns, p4_tx_flit[16]$_SDFF_PN0_/CLK at 0.2537, mean 0.2843

Cause
-----

The tree builder puts the 257 ungated registers on a branch of their own
(``clk_regs``), an H-tree of five levels over the whole die behind a chain
of four delay buffers. Most of them lie in the centre, but the link
registers of each port (``rx_valid_q``, ``rx_vc_q``, ``rx_accept``,
``fault_*``, ``pN_tx_valid``) lie at the die edges, up to 57 um from the
nearest leaf buffer. The leaf ``clknet_5_16__leaf_clk_regs`` held twelve
of them between y = 3 um and y = 126 um, with a slew of 100 ps at SS
(placement estimate, tree as built). The late-sink lift then moved some of
them to taps further away.

The same branch set the setup miss before the ECO round (the setup record
in ``runs/setup-closure.rst``). After routing, the ungated registers came
25 ps after the register mean, although the placement estimate put them
3 ps after it, because their branch has the longest wires of the tree.

The port skew came from the other side: the gated branches of output port
4 (130 tx registers) and of one input bank (128 registers) arrived 24 and
20 ps before the register mean, and the lift only moves late sinks.

Fix
---

``flow/scripts/clock_adjust.tcl`` (which replaces ``clock_lift.tcl``)
adjusts the tree as built, in this order:

1. A delay buffer of the chain ahead of the ungated branch is removed while
   the branch's estimated mean stays within 25 ps before the register
   mean. One buffer (21 ps) was removed.
2. Every ungated register more than 25 um from its leaf buffer joins a
   group of such registers within a 50 um square, and each group gets a
   BUFx4 at its centre, fed from the leaf buffer's input net, so that the
   group keeps the leaf's arrival. Thirteen buffers were added.
3. A BUFx4 is put ahead of each clock gate whose port registers arrive on
   average more than 15 ps before the register mean. Two gates were
   delayed.
4. The lift still moves late port registers and macro gates, but only to a
   tap within 25 um.

``insert_buffer`` stopped with a segmentation fault on the tree's nets in
every form tried (with and without ``-net`` and ``-location``), so the
buffers are made in the database. With the database edits and a fresh
``estimate_parasitics -placement`` the repairs that follow ran without the
EST-0104 error of the earlier side runs.

Attempts
--------

.. list-table:: Clock tree stage on the ``signoff-third`` placement, SS, placement parasitics, before repair
   :header-rows: 1

   * - Version
     - Largest sink slew, ps
     - Largest arrival, ps
     - Port registers from the mean, ps
   * - Tree as built
     - 100 (``clknet_5_16__leaf_clk_regs``)
     - 355
     - not measured
   * - Lift only (``signoff-third``)
     - not measured in the stage
     - 327.3
     - 28.5
   * - Split over every register on ``clk``, macros included
     - stopped, ODB-0440 on a net looked up by name
     - not measured
     - not measured
   * - Split of ungated registers, buffer fed from the leaf net
     - 47.1
     - 354.2 (six port 5 registers behind a 43 um leaf wire)
     - 49.2
   * - Split fed beside the leaf buffer (taken)
     - 47.1 (a macro ``rclk``; registers lower)
     - 325.8
     - 21.9

The first split also gave buffers to far sinks of gated leaves and to the
macro read clocks, whose location is the macro's corner. It was limited to
the ungated registers, which were the only ones over the slew limit.

Result
------

Run ``signoff-fourth`` (commit 3a15676 for the stages up to the final
database, 69902b8 for the ECO round and sign-off), clock tree stage::

    cts: 1 delay buffers taken out of the ungated tree
    cts: 13 leaf buffers added for far sinks
    cts: 2 clock gates delayed
    cts: largest clock slew at a sink 47.1 ps at g_port[3].u_input_port.u_sram_high.u_macro/rclk
    cts: sinks 11988, register mean 303.4 ps, smallest 114.1 ps, largest 325.8 ps, 0 over 350 ps
    cts: clk input registers 860, clock mean 305.1 ps, min 283.2 ps, max 325.8 ps, largest offset 21.9 ps
    cts: clk output registers 809, clock mean 305.1 ps, min 288.1 ps, max 317.9 ps, largest offset 17.0 ps

.. list-table:: Sign-off
   :header-rows: 1

   * - Figure
     - ``signoff-third``
     - ``signoff-fourth``
   * - Clock slew at TT, worst pin
     - 91.7 ps, 6 pins over 60 ps
     - 34.1 ps, 0 pins over
   * - Port register skew, SS
     - 30.6 ps (``p4_tx_flit[16]``, early)
     - 19.8 ps (``g_port[5].u_input_port.rx_vc_q[1]``, late)
   * - Mean ``clk`` arrival, SS
     - 284.3 ps
     - 283.4 ps
   * - Largest insertion, SS (own check)
     - 321.4 ps
     - 321.6 ps (11,976 sinks; the third run read 11,880)

Sign-off's own lines in ``signoff-fourth``::

    port_skew/func/SS/clk  0.019797 ns (at most 0.053333), g_port[5].u_input_port.rx_vc_q[1]$_DFF_P_/CLK at 0.3032, mean 0.2834; 0 of 1643 port registers over
    slew/func/TT  34.107 ps (at most 60), g_port[4].u_input_port.stage_data[1][307]$_DFF_P_/CLK; 0 of 11952 pins over
    port_skew_ns  0.019797 (at most 0.03)

Both rows left ``signoff/pending``, and the run ended SIGNOFF PASS. An own
estimate on the routed design before the sign-off run, extracted as
sign-off extracts, had read 33.9 ps of slew at TT and 22.8 ps of port skew
at SS without the derate.
