First whole sign-off run
========================

The sign-off command on the first routed layout (RTL of ``8f79ab6``, the flow
as committed later in ``ddb66f6``), 8 cores, 65 minutes.

::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 555 pins over; worst u_lookup.u_context_1.u_macro/addr0[4] 2.143 ns (at most 0.04), load_slew7042/A 1.896 ns (at most 0.75)
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 557.59 ps (at most 150), u_slots.g_slot[10].counts_q[36]$_DFF_P_/CLK; 19 of 10386 pins over
    ERROR mutants      0 of 1 items passed
            error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
    figures: setup_slack_ns=0.78585 hold_slack_ns=0.083275 synth_cells=39585 die_area_um2=6.3596e+06

Setup and hold close in both modes at all three corners, and the layout is
clean in DRC and LVS. The other failures and what followed:

- The RTL reader of the mutant and RTL checks refused the core's assertion
  blocks, written as ``always_ff`` with an asynchronous reset and no
  assignment. They became plain clocked blocks (``ffa4e09``).
- The bench failed on every gate-level run because it held ``scan_out`` to
  zero, which the stitched chains do not. The interface now leaves the scan
  outputs unspecified in functional use, and power and IR drop, which run
  the workload on the final netlist, could then run (``f1e884b``).
- The swap run failed a bound that was stricter than the interface; the
  probes now read the fill as the interface states it (``c0e8e90``).
- The scan ports were timed against the clock rather than its mean arrival,
  and the SRAM address and mask pins, the lockup latches, the OKAY responses
  and the ignored AXI4-Lite bits were not listed (``c0e8e90``, ``2136cbf``).
- Slew misses on long nets (376 cell pins over the SDC's 0.75 ns at ss) and
  clock pins behind the slot gates over 150 ps at typical remain for the
  layout.

Not checked in this run: metal density (not asked by the configuration).
