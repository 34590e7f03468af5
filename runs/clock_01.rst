Clock tree built by script
==========================

The stock tree missed the insertion limit by 0.83 ns at ss
(``route_03.rst``). We replaced it with the tree of the plan, section Clock
tree: a trunk of paralleled ``clkinv_16`` stages on the centre line of the
channels, taps fed from the trunk, branches and leaves of ``clkbuf_16``
cells built by script, clock gates cloned beside their registers, and delay
cells that even out the taps and leaves. The tree builder now builds only the
one leaf level under each clock gate. All runs below are on the netlist of
``846d7d7`` (37,356 cells, 9,723 registers), 4 threads, seed 17, with
``make flow-cts`` and ``make flow-route`` in ``build/flow`` of this branch,
and the figures come from ``make flow-clock-report`` over every register and
macro clock pin (9,746 sinks).

Structure as built
------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - count
   * - root
     - 2 x ``clkbuf_16`` beside the pin
     - 1
   * - trunk stages
     - 3 x ``clkinv_16`` each
     - 4
   * - taps (at most 16 loads)
     - ``clkbuf_8`` driving 2 x ``clkbuf_16`` or 2 x ``clkinv_16``
     - 55
   * - branches (at most 6 leaves)
     - ``clkbuf_16``
     - 96
   * - leaves (at most 28 sinks within 200 um)
     - ``clkbuf_16``
     - 323
   * - clock gates (86 in the netlist)
     - ``sdlclkp_4``, at most 32 sinks within 200 um a copy
     - 498
   * - delay cells of the balancing step
     - ``clkbuf_1`` (taps), ``clkbuf_2`` (leaves)
     - 85 and 969

A sink is 8 to 14 cells below the pin, delay cells included, against 10 to
16 levels of the stock tree.

Budget against measurement
--------------------------

The farthest path at ss, from the plan's budget and from the routed run
``route 5`` below (extracted with the max rules, no derate). Its latest
sink, ``u_swap.cross_valid[2]`` in the east band, has no delay cell.

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ns)
     - measured, routed (ns)
   * - root
     - 0.44
     - 0.53
   * - trunk to region 4
     - 0.91
     - 1.54
   * - tap input and tap pair
     - 0.68
     - 0.72
   * - gate or branch
     - 0.42
     - 0.53
   * - leaf
     - 0.36
     - 0.35
   * - latest sink
     - 2.80
     - 3.67

The trunk is the main miss. On estimated wires its four stages took
1.18 ns, and routed 1.54 ns, against 0.91 ns planned. The branch misses by
0.11 ns. The extracted trunk nets carry 0.31
to 0.38 pF and about 760 ohm of segment resistance each, several times the
wide met3 of the budget, so the rule of twice the width does not reach the
extracted wires as planned, and the taps, placed at the centre of their
loads, lengthen each trunk net to about 1.5 mm.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion at ss (ns)
     - skew ss / tt / ff (ns)
   * - stock tree (``route_03``)
     - routed, after the post-route ECO
     - 3.603 to 4.334
     - 0.731 / 0.378 / 0.245
   * - cts 6
     - trunk, taps, branches and leaves by script, balanced on the
       placement estimate; clock tree stage
     - 3.118 to 3.364
     - 0.247 / 0.293 / 0.266
   * - route 3
     - the same tree routed, without the post-route ECO
     - 3.135 to 3.869
     - 0.734 / 0.500 / 0.345
   * - route 4
     - balanced on a global route, taps fed by ``clkbuf_8``, smaller
       leaves and branches; routed, without the ECO
     - 3.600 to 4.059
     - 0.459 / 0.296 / 0.212
   * - route 5
     - each trunk stage at the west edge of its region, balanced to 0.3 ns
       below the latest sink; routed, without the ECO
     - 3.181 to 3.669
     - 0.488 / 0.397 / 0.287
   * - cts 8
     - tap pairs on the trunk without the ``clkbuf_8``, branches of four
       leaves; clock tree stage, global route estimate with derate
     - 3.888 to 4.314
     - not routed
   * - route 8
     - route 5 with leaves of 24 sinks and branches of 4 leaves; routed,
       without the ECO; not kept
     - 3.151 to 3.694
     - 0.543 / 0.429 / 0.317

Route 5 is the tree of this branch. Its scripts were run again from the
placement (route 7) and gave the same figures. The report lines are::

    slow       9746  3.181  3.439  3.669  0.488  3.203- 3.550  0.230
    typical    9746  1.695  1.913  2.092  0.397  1.722- 1.964  0.179
    fast       9746  1.116  1.277  1.404  0.287  1.146- 1.326  0.127
    FAIL slow: insertion delay 3.669 ns at u_swap.cross_valid[2]$_DFF_PP0_/CLK over 3.5 ns

The port registers stayed within 0.38 ns of the mean at ss in every run
(limit 0.5 ns). At tt no register clock pin passed 0.135 ns of slew on the
placement estimate of the tree that route 4 routed. On the routed tree of
route 7, extracted with the nominal rules, 48 register clock pins pass the
150 ps limit at tt, the worst at 0.160 ns, so the sign-off clocks check
would fail on slew too. ``make flow-clock-report-bad`` still fails as it
must on that database.

Failures and their fixes
------------------------

- The tree builder leaves a net with several drivers alone (CTS-9354), so
  taps of two paralleled cells got no tree. The tree builder now works only
  under the clock gates, and the script builds the levels under the taps.
- The clock inverter repair that runs before the tree builder moved the
  inverting taps of regions 1 and 3 to their sinks and removed their nets
  (CTS-0056 on the next step). Every cell that the script places is kept
  from later changes.
- The first taps drove a whole quadrant, up to 132 loads and 1.0 pF with
  0.74 ns of slew, in the middle of the strip. Taps now take at most 16
  loads each, 55 taps in all.
- Repair after global routing refuses a net with parallel drivers
  (RSZ-9360). The trunk and tap nets are kept out of repair, which cleared
  it.
- The post-route ECO then stopped with ODB-0373, since its split of slow
  clock nets connects a copy of a driver to a kept trunk net. The routed
  runs above are therefore the router's database (``FLOW_ECO=0``). The ECO
  has to leave kept nets alone before it can run on this tree.
- Balanced on the placement estimate (route 3), the far regions came out
  about 0.5 ns later once routed, because the estimate saw neither the
  trunk's real resistance nor its detours. Balancing on a global route
  (route 4) met the skew at every corner, but that estimate is about 0.3 ns
  late where delay cells were added, so every padded sink was pushed to
  4.06 ns. Route 5 balances to 0.3 ns below the estimate's latest sink.
- With the tap pairs hung on the trunk directly (cts 8), the trunk was slow
  before balancing and fast after it, since the delay cells took the pairs'
  load off it, so every tap was padded to a target that no longer held. The
  ``clkbuf_8`` in front of each pair was put back.

What is left
------------

Route 5 meets skew at every corner (0.488 ns at ss against 0.7, and the
planned 0.55) and insertion at tt and ff, and misses insertion at ss by
0.17 ns (3.669 ns against 3.5, and 0.47 ns over the planned 3.2). Its latest
sink has no delay cell, so the levels above the leaves must get faster: the
trunk's resistance (the wide rule did not show in the extracted nets), and
the branch and tap levels, which take 1.25 ns where the plan gave 1.1.
Smaller leaves would also bring the slew at tt under 150 ps. Insertion
delay stays in ``signoff/pending``.

Not run: the post-route ECO on this tree, which stops on the kept trunk and
tap nets, the sign-off clocks check, and the kit update's capacitance.
