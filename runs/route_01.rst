First pass to GDS
=================

Commit ``ddb66f6`` (flow) on the RTL of ``c0e8e90``, 8 threads, seed 17,
slow and fast corners in the flow, sign-off figures from runs of the
sign-off command on the saved layout.

Global routing failed at first (GRT-0116). The overflow sat in the 45 um
strips between the north macro rows and the core edge and in the lookup
channel: the placer had put about 920 cells into the edge strips of the
lookup cluster, whose nets can only leave along the strip or through the
40 um gaps between macros. A lower placement density and other layer
adjustments left 4,800 to 26,000 tracks of overflow. Soft placement
blockages over the edge strips, with adjustments of 0.3, 0.3, 0.1 and 0.1 on
met1 to met4, brought it to 3,499 tracks over the adjusted capacity with no
edge over its raw tracks, and detailed routing then finished with no
violations in 2 min 10 s. The congestion map is ``route_01_congestion.png``:
the hot spots are the gap between ``u_context_0`` and ``u_context_1`` and the
east half of the lookup channel.

The placement is far from the planned west-to-east order: about 13,000 cells
sit in one 250 um column near x = 2,000 um, and the west band holds about
150. Region guides by unit are the next step for both congestion and the
clock tree.

The stock tree builder gave the best tree of the settings we tried
(``-max_skew 0.4``, strong cells only, ``-max_skew 0``, and a planned trunk of
clkinv_16 stages built by script). The trunk reached its 8 taps at 3.1 ns at
ss, but the trees below the taps were not balanced against each other
(3.46 to 5.82 ns, 2.37 ns of skew), so it is not in the flow.

.. list-table:: Clock after routing (``make flow-clock-report``)
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - macros (ns)
     - port registers from the mean (ns)
   * - ss, max RC
     - 3.691 to 4.885
     - 1.194
     - 3.691 to 4.442
     - 0.381
   * - tt, nominal RC
     - 2.052 to 2.621
     - 0.570
     - 2.052 to 2.390
     - 0.160
   * - ff, min RC
     - 1.364 to 1.706
     - 0.341
     - 1.364 to 1.553
     - 0.095

Insertion (limit 3.5 ns) and skew (limit 0.7 ns) miss at ss. The latest sinks
are the registers behind the slot clock gates in the crowded lookup channel.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WS (ns)
     - overflow
     - DRC
     - utilization
   * - placement and repair
     - 0
     - 0
     - -0.05 (ideal clocks)
     -
     -
     - 48.0%
   * - clock tree
     - 0
     - 0
     - 0.15
     -
     -
     -
   * - global route
     - -3.99 (estimated wires)
     - -4.56
     - 0.15
     - 3,499
     -
     -
   * - detailed route and final
     - 0 (worst +1.28)
     - 0
     - 0.106
     -
     - 0
     - 48.4%

Not checked in this record: the KLayout DRC and LVS, which the sign-off run
covers (see ``signoff_01.rst``).
