Setup before the ECO round
==========================

In run ``signoff-third`` setup closed only in the ECO round. Global route
had repaired setup to its margin of 5 ps, and the routed and extracted
design then read 19 ps worse::

    grt: after repair
    worst slack max 5.00
    final: func slow setup -13.7 ps, tns -108.6 ps, hold 6.4 ps
    final: func fast setup 285.5 ps, tns 0.0 ps, hold -4.1 ps
    eco: 2405 nets changed, wires of 0 of them cleared

Every failing path ran from ``u_switch_allocator.credit_nonzero_nogate``
through the allocator to the staging registers of input port 0. It
launched from the ungated register branch at 309 ps and was captured
behind the port 0 region gate at 266 ps::

    154.33 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
    309.09 ^ u_switch_allocator.credit_nonzero_nogate[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1271.01 ^ g_port[0].u_input_port.u_region_gate.u_cell/GCLK (ICGx2_ASAP7_75t_SL)
   1332.72 ^ g_port[0].u_input_port.g_stage[0].read_slot[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    -13.66   slack (VIOLATED)

The ECO round then put 1,161 hold buffers in at a margin of 5 ps, against
the flow's 2 and 3 ps, and took setup to +5.5 ps.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
   * - The ungated branch sits behind four delay buffers that the tree
       builder adds to balance it against the deepest gated branch. After
       routing it arrives 25 ps after the register mean, where the
       allocator loop launches.
     - One delay buffer is taken out after the tree is built (the clock
       closure record), so the branch launches about 21 ps earlier.
   * - Global route repairs setup to 5 ps on its own estimate, which read
       19 ps better than the routed and extracted design.
     - Global route repairs setup to 20 ps.
   * - The flow repaired hold to 2 or 3 ps, and the ECO round to 5 ps, so
       the ECO added most of the hold buffers.
     - The clock tree and global route stages repair hold to 5 ps, as the
       ECO round does.

Result
------

Run ``signoff-fourth`` (commit 3a15676 for the stages up to the final
database)::

    grt: after global route
    worst slack max -19.28
    grt: after repair
    worst slack max 20.16
    worst slack min 1.44
    final: func slow setup 14.1 ps, tns 0.0 ps, hold 19.0 ps
    final: func fast setup 274.9 ps, tns 0.0 ps, hold -4.7 ps
    eco: before, worst setup 14.1 ps, worst hold -4.7 ps
    eco: after, func setup 14.8/270.2 ps, func hold 21.3/1.1 ps, shift setup 789.0/888.9 ps, shift hold 30.9/5.5 ps (slow/fast)

The routed and extracted design now meets setup with 14.1 ps to spare, and
the ECO round repairs only hold at FF.

The ECO round itself stopped twice in detailed route with DRT-1231 (a pin
without access point), each time at the scan input of a staging register
beside a new hold buffer or a moved cell::

    [ERROR DRT-1231] Pin g_port\[4\].u_input_port.stage_data\[2\]\[332\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin g_port\[1\].u_input_port.stage_data\[0\]\[331\]$_DFF_P_/SI does not have access point

Both nets were unchanged and kept their wires. Clearing the wires of every
cell within 1 um of the 5,095 new or moved cells (22,679 nets) did not
help. The round now clears every signal wire, clock nets aside, and routes
again on the guides of its incremental global route, which finished with
0 violations. A stop by DRT-1231 would clear the stopped cell's wires and
route again, three times at most; it did not occur.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff-third``
     - ``signoff-fourth``
   * - Global route, before repair
     - -27.5 ps, TNS -1,046.7 ps
     - -19.3 ps, TNS -475.9 ps
   * - Global route, after repair
     - +5.0 ps, hold +1.2 ps
     - +20.2 ps, hold +1.4 ps
   * - Hold buffers, clock tree and global route stages
     - 2,608 and 46
     - 3,205 and 409
   * - Routed and extracted, setup at SS
     - -13.7 ps, TNS -108.6 ps
     - +14.1 ps
   * - Routed and extracted, hold at FF
     - -4.1 ps
     - -4.7 ps
   * - ECO round
     - 10 cells resized, 1,161 hold buffers, 2,405 nets routed again
     - 471 hold buffers, every signal net routed again
   * - After the ECO round, flow extraction
     - setup +5.5 ps, hold +4.9 ps
     - setup +14.8 ps, hold +1.1 ps
   * - Sign-off, setup at SS and hold at FF
     - +5.5 ps, +4.5 ps
     - +14.8 ps, +1.1 ps
