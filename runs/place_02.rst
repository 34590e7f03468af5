Macro rows and global route overflow
====================================

All runs take the netlist of ``846d7d7`` (``SLOTS_PER_PIPE`` = 4, 37,356
cells) through synthesis, placement, the clock tree and global routing
(``make flow-grt``, 4 threads, seed 17, on a shared machine). Overflow is
the sum of tracks over the adjusted capacity on every gcell edge, first after
the router's own iterations and then after the repairs that follow them,
which is what detailed routing would get. Slack is the worst setup slack at
ss with global-route parasitics (no run had a negative one unless listed).
Nets per cut come from ``make flow-cuts``. Runs 0 to 9 use the stock clock
tree. From run C on, the clock tree of the clock distribution work (trunk,
taps and branches built by script) is built in every run.

Cause
-----

On the floorplan of ``846d7d7`` (run 0) the lookup and buffer channels were
not full: the lookup columns carried 44% to 63% of their tracks and the
buffer channel 53% to 65%. The overflow (3,454 tracks) lay in two places.
Global placement packed the free stream core (lookup pipeline, slots,
scheduler, response queue, swap engine) at a density of 0.55 into a ball in
the middle region near x = 2,400 um, and the west mouth of the buffer
channel carried every net of the fenced buffer control (entry table, read
data, OUT payload and context port passing through) at once.

Fix
---

- One row per cluster, staggered (runs 1 and 2), put all traffic through the
  999 um where the two rows must overlap. Its channel of 294 um (1,088
  tracks with the edge strips) carried 873 to 1,049 nets, and overflow rose
  to 13,000 to 25,000 tracks. Fencing the stream core above the contexts
  packed it into one blob. Dropped.
- The lookup cluster keeps its two rows, and the four packet buffers stand in
  one north row up to the east end (run 3). The buffer channel and its mouth
  are gone, and the buffer control has 781 um of height under its macros.
- The stream core stays free, but at a density of 0.40 instead of 0.55 it
  spreads over the lookup channel, the middle and the space under the west
  half of the buffer row (run 4). Gaps of 60 um between macros carry each
  context's port 0 wiring, which overflowed the 40 um gaps on every context in
  run 1.
- Placement is timing- and routability-driven. On the old floorplan that
  doubled the overflow (runs 0 and 0b) but gained 0.5 ns of slack; on the new
  one it cut the overflow by a quarter to a third and gained 0.06 to 0.09 ns
  (runs 3 and 4), so both are on.
- The router was still lowering the overflow at its 30th congestion
  iteration. With 100 it ended at 494 instead of 677 on the same placement
  (runs 4b and 8a).

Tried and dropped, each worse at global route on the same settings: the link
transmit registers fenced in the west band (3,562 against 1,300 without
them, and the stream core moved east), soft blockages in the gaps between macros (1,300 and 1,324 where the
same run without them had 876 and 721), partial blockages holding the gaps to
a quarter of their area (1,901 and 1,904 after the router's iterations,
against 508), the stream core fenced east of the lookup cluster (5,267 to
63,435, stopped), a density of 0.30 (3,333), the control block moved to the
west band (1,454), gaps of 80 um in the lookup cluster (936), a west band of
150 um (1,914 after the router's iterations) and 1,600 um instead of 1,100 um
left free for the stream core under the buffer row (1,437 after the router's
iterations). Every blockage that cleared the foot of the gap pushed the stream
core into lookup column 3 and raised the total.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - floorplan and settings
     - overflow, first / final
     - fullest lookup cut
     - fullest buffer cut
     - slack at global route (ns)
     - design area (um2)
     - placement (s)
   * - 0
     - ``846d7d7``: two rows per cluster, density 0.55
     - 3,174 / 3,454
     - 802 of 1,283 (63%)
     - 768 of 1,174 (65%)
     - +0.51
     - 2,981,110
     - 131 to 191
   * - 0b
     - as 0, timing- and routability-driven
     - 6,711 / 6,771
     -
     -
     - +1.01
     - 3,002,210
     - 322
   * - 1
     - one row per cluster, staggered, stream core fenced above the contexts
     - 14,572 / 12,996
     - 1,374 of 2,424 (57%)
     - overlap 914 of 1,088 (84%)
     - -2.73 (TNS -6.72)
     - 3,000,540
     - 123
   * - 2
     - as 1 with the OUT path and link transmit fenced, gaps of 60 um, flags
       off / on
     - 26,278 / 24,557 and 21,646 / 18,677
     - 2,309 of 2,424 (95%)
     - overlap 1,049 of 1,088 (96%)
     - -4.16 and -1.22
     - 3,028,210
     - 193 and 284
   * - 3a
     - lookup in two rows, buffers in one north row, density 0.55
     - 4,476 / 4,441
     - 793 of 1,283 (62%)
     - 961 of 2,369 (41%)
     - +1.05
     - 2,969,750
     - 163
   * - 3b
     - as 3a, timing- and routability-driven
     - 2,913 / 2,860
     - 1,141 of 1,283 (89%)
     - 923 of 2,369 (39%)
     - +1.14
     - 2,977,880
     - 244
   * - 4a
     - as 3a with gaps of 60 um, density 0.40
     - 1,108 / 1,212
     - 1,069 of 1,283 (83%)
     - 1,104 of 2,369 (47%)
     - +0.88
     - 2,990,490
     - 155
   * - 4b
     - as 4a, timing- and routability-driven
     - 677 / 876
     - 1,059 of 1,283 (83%)
     - 1,020 of 2,369 (43%)
     - +0.94
     - 2,986,840
     - 180
   * - 9
     - ``73d1b3e``: as 4b with 100 congestion iterations
     - 508 / 577
     - 1,035 of 1,283 (81%)
     - 1,002 of 2,369 (42%)
     - +0.93 (TNS 0)
     - 2,988,570
     - 124
   * - A
     - as 9 with the clock tree, lookup columns reordered (``u_context_0``
       over ``u_context_1`` next to the stream core, ``u_context_3`` over
       ``u_stream_table_in``)
     - 1,629 / 2,343
     -
     -
     - +0.31
     - 3,059,283
     - 182
   * - B
     - as A with ``u_context_2`` and ``u_context_3`` exchanged
     - 3,324 / 3,246
     -
     -
     -
     -
     -
   * - C
     - as 9 with the clock tree
     - 748 / 1,017
     -
     -
     - +0.57
     - 3,051,717
     - 112
   * - D
     - as C, port 0 capture registers fenced along each context's edge strip
     - 886 / 829
     -
     -
     - +1.03
     - 3,037,364
     - 114
   * - E
     - as C, met1 and met2 adjustments of 0.1 over the lookup cluster
       (global route only)
     - 2,809 / 3,151
     -
     -
     - +0.83
     -
     -
   * - F
     - as D, fences over the pins' span, lookup gaps 60 and 120 um
     - 2,166 / 2,210
     -
     -
     - +0.55
     - 3,035,012
     - 128
   * - G
     - ``236c3f2``: as F with lookup gaps 40 and 140 um
     - 319 / 297
     - 1,038 of 1,283 (81%)
     - 1,504 of 2,369 (63%)
     - +0.79 (TNS 0)
     - 3,039,382
     - 129
   * - H
     - as G with lookup gaps 40 and 150 um
     - 2,238 / 2,165
     -
     -
     - +1.22
     - 3,033,526
     -
   * - I
     - as G with seed 18
     - 319 / 297
     -
     -
     - +0.79
     - 3,039,382
     -
   * - J
     - as G with lookup gaps 30 and 150 um
     - 336 / 329
     -
     -
     - +0.95
     - 3,035,913
     - 122
   * - K
     - as G with lookup gaps 50 and 130 um
     - 1,454 / 1,488
     -
     -
     - +1.20
     - 3,033,172
     - 124
   * - L
     - as G with 200 congestion iterations (global route only)
     - 319 / 297
     -
     -
     - +0.79
     -
     -
   * - M
     - as G with 25% of met1 held back instead of 30% (global route only)
     - 857 / 867
     -
     -
     - +0.73
     -
     -

Run 9's cut count reads::

    u_stream_table_out      488.0              all    546   1143    48%
    u_context_0            1040.3              all    639   1143    56%
    u_context_1            1580.3              all   1035   1283    81%
    u_packet_0             2361.9              all   1002   2369    42%
    u_packet_1             3105.2              all    784   2369    33%
    u_packet_2             3848.6              all    587   2369    25%
    u_packet_3             4591.9              all    762   2369    32%
    FAIL cut u_context_1: 1035 nets over 80% of 1283 tracks

After run 9
-----------

In run 9 most of the 577 tracks lay at the foot of the gap between
``u_context_0`` and ``u_context_1`` (x = 1,330 um, y = 800 um), on vertical
gcell edges. The slot registers sit there, and the port 0 wiring of both
macros (write-back data and address, and the read data) climbs that one gap
to the north edge strip. Building the real clock tree on the same floorplan
(run C) raised the total to 1,017, with the same spot first, because tap and
branch nets cross the channel there.

- Port 0 reads are half-cycle paths, like port 1 reads. The port 0 capture
  registers had been left free, and in run 9 they stood 580 to 2,190 um from
  their pins, pulled towards the swap engine. They are now fenced in the edge
  strip over the span of each context's port 0 data pins, for global
  placement only (run D). Overflow stayed within the noise (829 against
  1,017), and the worst slack from a ``dout0`` pin rose from +2.58 to
  +3.79 ns.
- The gap at the foot of the slots is widened and the other lookup gap
  narrowed, so the cluster grows by 60 um into the middle region: 40 and
  140 um (run G) ended with 297 tracks and 30 and 150 um (run J) with 329,
  where 60 and 120 um (run F) and 40 and 150 um (run H) ended above 2,100 and
  50 and 130 um (run K) at 1,488. The remaining overflow is horizontal, in
  the channel west of ``u_context_1`` and ``u_context_3`` (x = 1,400 to
  1,500 um), with a few edges under the west end of ``u_packet_0``.

Dropped after run 9: moving ``u_context_0`` and ``u_context_1`` into one
column next to the stream core, with both stream tables nearer the west
edge (runs A and B, 2,343 and 3,246 tracks). The slots stayed at the same
place in the channel and the write-back wiring then crossed it. Holding back
less of met1 and met2 over the lookup cluster by a region adjustment (run E)
raised the overflow to 3,151 on the same placement, and it was left out. The router stops its congestion iterations early on this placement, so
200 in place of 100 (run L) changed nothing, and holding back 25% of met1 in
place of 30% (run M) gave 867.

Deciding run
------------

Run G is the deciding run, on the committed scripts (``236c3f2``, which
holds the clock tree scripts merged from the clock distribution work). Its
design area includes the 2,307,551 um2 of macros, so the standard cells with
taps, repair and the clock tree take 731,831 um2. Setup slack at global route
is +0.79 ns (TNS 0) and hold +0.16 ns. Its cut count reads::

    u_stream_table_out      488.0              all    562   1143    49%
    u_context_0            1020.0              all    598   1143    52%
    u_context_1            1640.1              all   1038   1283    81%
    u_packet_0             2361.9              all   1504   2369    63%
    u_packet_1             3105.2              all    832   2369    35%
    u_packet_2             3848.6              all    576   2369    24%
    u_packet_3             4591.9              all    652   2369    28%
    FAIL cut u_context_1: 1038 nets over 80% of 1283 tracks

The clock report on its clock tree database (``make flow-clock-report
CLOCK_STAGE=cts``, estimated wires) reads::

    corner    sinks    min   mean    max   skew        macros  ports
    slow       9746  3.216  3.334  3.485  0.270  3.236- 3.421  0.102
    typical    9746  1.754  1.891  2.035  0.281  1.802- 1.994  0.125
    fast       9746  1.175  1.305  1.435  0.260  1.225- 1.416  0.111
    PASS clock tree within the limits at every corner

Its congestion map, drawn from the router's report after its own iterations
by ``make flow-congestion-picture``, is ``place_02_congestion.png``. Orange
and red boxes are gcell edges over capacity.

What is left
------------

Zero overflow is not reached: run G ends global routing with 297 tracks on
280 gcell edges, at most 3 tracks over on any edge, and lookup column 3 still
uses 81% of its tracks, over the cut count's 80% limit. Run I, the same
scripts with another seed, gave the same result exactly, so the seed does not
move it, but the gap widths do: 10 um more in the second gap (run H) gave
2,165. Run G's figure is therefore a point on a rough surface, not a margin,
and runs G and J are the only two of the five gap pairs tried that came
under 400. Detailed routing was not run on any of these layouts. The
floorplan check (``make flow-check``) passes on run G with the least macro
gap taken as 40 um, and still rejects its bad case.
