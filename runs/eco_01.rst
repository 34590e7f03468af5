Post-route ECO for slew
=======================

Runs on the routed database of ``route_01`` (the layout that the sign-off
runs judge), with ``flow/eco.tcl`` at commit ``fecdeeb``; sign-off figures
from ``signoff run --only slack,electrical`` on each result.

On that layout the sign-off command counted 413 slew misses at ss, where the
layout tool counted about 60. Two causes:

- 288 of them are scan enable pins (``SCE``). The functional constraints hold
  ``scan_en`` by case analysis, so the tool gives the scan enable tree no slew
  and never repairs it. The ECO lifts the case analysis while it repairs.
  The same lift belongs in the flow's own repair steps, which is the next
  step for a layout without the ECO.
- The rest is in the wires: the technology LEF has no cut resistances, and
  the long nets of the lookup channel come out slower once extracted. The ECO
  gives the cuts the kit's values and repairs with 25% slew and 20% load
  margins.

Splitting every clock net over 0.25 ns (run 16, 110 nets) crowded the gap
between ``u_context_0`` and ``u_context_1``, and detailed routing stalled
there at 27 to 36 faults. Splitting only the nets whose register pins are
over 0.25 ns (6 nets) routed clean after about 11 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - no ECO
     - run 15 (margins 10/10)
     - run 17 (margins 25/20)
   * - slew misses at ss / tt / ff
     - 413 / 43 / 12
     - 388 / 19 / 0
     - 36 / 7 / 0
   * - load misses at ss
     - 8
     - 2
     - 0
   * - setup / hold slack (ns)
     - 1.266 / 0.092
     - 1.266 / 0.093
     - 1.159 / 0.092
   * - routed clock at ss, latest / skew (ns)
     - 4.885 / 1.194
     -
     - 4.569 / 0.869
   * - buffers / resized / nets rerouted
     -
     - 26 / 34 / 61
     - 155 / 183 / 476

Run 15 left 73 antenna diodes unwired (repair before the check, no route
after), so the script now checks first and routes again where faults remain.
Run 20, with the script as committed, was still at 7 to 33 routing faults at
the same hot spot after 21 minutes on a loaded machine, so the stage is off by
default (``FLOW_ECO=1`` turns it on). DRC, LVS, antennas and equivalence were
not run on any ECO result, and the worst remaining misses (``load_slew27596/A``
1.584 ns at ss) sit on nets that the ECO buffered and the router then took
round the congestion. Region guides that spread the lookup channel's logic
would help both this and the clock tree.
