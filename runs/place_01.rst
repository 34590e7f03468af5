First placements of the full RTL
================================

Commits ``a7706e2`` to ``8f04648``, flow through timing repair after
placement, seed 17, 8 threads, ideal clocks, slow corner (ss, 1.60 V,
100 C) with 5% OCV, 0.38 ns setup uncertainty and scan flops swapped in.

Run 1 stopped at global placement. Before any buffering the worst path was
the fan-out of the cache entry bits at stage CD::

    u_lookup.cd_entry_valid$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.33   19.64   -8.31 (VIOLATED)

That is an unbuffered net of 256 loads, so we added the stock steps after
global placement (resizing, detailed placement and timing repair) to the
placement flow instead of changing the RTL. Run 2 then met every core path
(worst clk slack +2.08 ns) but missed the AXI4-Lite ready outputs by 2.25 ns::

    s_axil_arready (output)                12.42   14.67   -2.25 (VIOLATED)

The path starts at the control reset synchronizer, whose gate was not
declared as a clock, so the timer launched it on the clk edge in the middle
of the control cycle. The gate opens with ctl_clk, and while it stays open
longer the synchronizer is held in reset, so run 3 declares its output as a
generated clock with the edges of ctl_clk. The miss went away.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - worst clk slack (ns)
     - area (um2)
     - utilization
   * - 1
     - global placement
     - -8.31
     - -12,717
     - -8.31
     -
     - 45.0%
   * - 2
     - timing repair
     - -2.25
     - -6.73
     - +2.08
     -
     -
   * - 3
     - timing repair
     - 0.00
     - 0.00
     - +1.92
     - 2,942,721
     - 47.9%

Hold was not repaired at this stage (worst -0.05 ns with ideal clocks). The
SRAM paths rest on typical-only views and are estimates.
