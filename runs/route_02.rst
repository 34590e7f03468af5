Scan enable trees in the slew repair
====================================

Run ``exp1``: the flow of ``fecdeeb`` with ``flow/hooks/pre_resize.tcl``,
which lifts the case analysis on ``scan_en`` and ``scan_mode`` for the slew
and load repair after placement, so those trees are repaired like other nets.
The post-route ECO stayed off. Figures from ``signoff run --only
slack,electrical`` on the result (8 minutes on 4 cores).

.. list-table::
   :header-rows: 1

   * - figure
     - route_01 (sign-off layout)
     - exp1
   * - slew misses at ss / tt / ff
     - 413 / 43 / 12
     - 359 / 20 / 1
   * - worst slew at ss (ns)
     - 2.657 (``u_swap.fill_data[22]`` SCD)
     - 1.763 (``antbuf26310/A``)
   * - load misses at ss
     - 8
     - 1
   * - setup / hold slack (ns)
     - 1.266 / 0.092
     - 1.185 / 0.120

The repair after placement inserted only 29 more buffers, so most of the
scan enable misses had come from the routed wires rather than a missing
tree. The gain is real but small, and the remaining misses sit on antenna
and repair buffers in the lookup channel. The whole sign-off run
(``signoff_02.rst``) judged the layout before this change.
