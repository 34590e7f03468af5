Trunk stages of two regions, on two lines
=========================================

The trunk of release 1.0 had a stage every region (seven stages of three
``clkinv_16``) and a rule of double width and spacing. It reached 3.606 ns
at ss on the closed block and 3.849 ns after the ECO, against 3.5 ns.
``runs/clock_04.rst`` showed that the extraction reads met3 at 0.232 ohm/um
whatever the width, that the wide rule put up to 230 um of a trunk net on
met1 and met2, and that the wires took 0.45 ns of the 2.24 ns from the pin
to the last tap input, the cells 1.79 ns. Fewer, longer stages then trade
cell delay for wire delay at a good rate.

Every run below started from the placed database of the release run
(``9895f5d``, DEF identical to the release), rebuilt the clock tree, routed,
ran the post-route ECO and the own clock report (``make flow-final
flow-clock-report``, 8 or 7 threads), in a working checkout with ``build/``
on its own folder. Where an ECO is listed, ``make eco-clock-report`` ran the
kit-update ECO on that closed database and the clock report at the updated
kit. Figures are the own clock report's, at ss unless named, with the layout
tool's extraction and derates off.

Runs
----

- **Run A** (stopped). Stages every two regions, each a ``clkinv_8``
  driving four ``clkinv_16`` so that every trunk net kept the clock's
  polarity, and taps of a ``clkinv_4`` and a ``clkinv_16`` pair. The global
  route estimate before balancing put the latest sink at 4.738 ns (3.854 ns
  for the release tree). The ``clkinv_8`` took 0.42 to 0.50 ns on a 0.6 ns
  input slew, and the ``clkinv_4`` 0.36 ns, so a non-inverting stage cost
  more than the two stages it replaced. Stopped at routing.
- **Run B**. Stages every two regions of four ``clkinv_16`` (one inversion
  each), three ``clkbuf_16`` at the root, taps as in the release, and the
  release's rule of double width and spacing. 4.388 ns and 1.534 ns of skew:
  the two western trunk nets ran 341 and 537 um on met1 (their met3 was 936
  and 698 um).
- **Run C**. As B with a rule of double spacing only. 3.189 ns, skew 0.391,
  port registers 0.227 ns from the mean, all corners pass. met1 on the trunk
  nets 1 to 45 um. The ECO on it gave 3.696 ns and 0.749 ns of skew: at the
  updated kit the far ends of the two western nets slewed 0.75 to 0.76 ns,
  over the 0.75 ns limit of the SDC (0.70 to 0.74 ns on the closed block
  already, with sign-off's extraction), the repair could not mend nets that
  it must leave alone, and its reroute put 193 um of met1 on
  ``clk_trunk_1``::

      clk_trunk_1_1/A                         0.75    0.76   -0.01 (VIOLATED)
      nets over the slew limit: 2, worst hold slack 0.010 ns

- **Run D**. As C with a ``clkbuf_16`` at each tap input in place of the
  ``clkbuf_8``. 3.419 ns, skew 0.555. The ``clkbuf_16`` took 0.446 ns, as
  the ``clkbuf_8`` did, and its larger pin doubled the trunk's pin load, so
  the wire into the second stage grew from 0.13 to 0.27 ns. Dropped.
- **Run E**. As C with the stages at 1,100, 2,210 and 3,500 um from the
  core's west edge, so that the western nets, which carry the most taps
  (22 in region 2), are shorter, and four ``clkbuf_16`` at the root. 3.227
  ns, skew 0.437. The far-end slews fell to 0.61, 0.69 and 0.60 ns. The ECO
  gave 3.473 ns, but its repair saw 0.80 to 0.82 ns at the inputs of stage 2
  and ended with one net over the limit.
- **Run E2**. As E with taps of up to 24 loads (50 taps in place of 72).
  3.271 ns; the ECO gave 3.515 ns, over the limit.
- **Run F**. The trunk as two lines, 6 um north and south of the centre
  line, each carrying the taps of its side, with two ``clkbuf_16`` at each
  root and two ``clkinv_16`` at each stage, stages at 1,100, 2,210 and 3,500
  um. 3.179 ns, skew 0.384. Worst input slew on the trunk nets 0.43 to
  0.49 ns. The ECO gave 3.462 ns, skew 0.541, with one net over the slew
  limit at the end of its repair.
- **Run G**. As F with the stages at the region edges (1,240.8, 2,481.7 and
  3,722.6 um). 3.175 ns, skew 0.386, port registers 0.210 ns from the mean.
  Worst input slew on the trunk nets 0.26 to 0.53 ns. The ECO gave 3.429 ns,
  skew 0.459, port registers 0.282 ns, no net over the slew limit.

- **Run H**. As G with three ``clkbuf_16`` at each root and three
  ``clkinv_16`` at each stage. 3.265 ns, skew 0.447; the ECO gave 3.492 ns.
- **Run I**. As G with three ``clkinv_16`` at each stage. 3.188 ns, skew
  0.486; the ECO gave 3.462 ns, skew 0.630.

Two lines halve the tap and stage pins that each trunk net carries, while
its wire stays as long, so the far-end slew falls by about a third at the
same delay.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - closed: insertion, skew at ss (ns)
     - ECO: insertion, skew at ss (ns)
   * - release 1.0
     - seven stages, one line, double width
     - 3.606, 0.381
     - 3.849, 0.494
   * - B
     - three stages, one line, double width
     - 4.388, 1.534
     -
   * - C
     - three stages, one line, double spacing
     - 3.189, 0.391
     - 3.696, 0.749
   * - D
     - as C, ``clkbuf_16`` tap inputs
     - 3.419, 0.555
     -
   * - E
     - as C, shorter western nets
     - 3.227, 0.437
     - 3.473, 0.585
   * - E2
     - as E, taps of 24 loads
     - 3.271, 0.495
     - 3.515, 0.618
   * - F
     - as E, two lines
     - 3.179, 0.384
     - 3.462, 0.541
   * - G
     - two lines, stages at the region edges
     - 3.175, 0.386
     - 3.429, 0.459
   * - H
     - as G, three cells at each root and stage
     - 3.265, 0.447
     - 3.492, 0.555
   * - I
     - as G, three cells at each stage
     - 3.188, 0.486
     - 3.462, 0.630

Run G is kept. The committed script (stages placed from
``UPE_CLOCK_TRUNK_SPAN``, two cells at each root and stage) was run again
the same way and gave the same figures at all three corners (ss 3.175 and
0.386, tt 1.786 and 0.253, ff 1.198 and 0.187 ns, port registers 0.210,
0.146 and 0.106 ns). Its flow ended with +1.145 ns of setup slack and
+0.151 ns of hold slack at the layout tool's view, and 400 tracks of
global-route overflow (373 for the release tree).

Run G's path to the latest sink (``u_swap.port_rsp_data[39]``) at ss,
closed block and ECO::

    clk_root_south_0/X                    0.656    0.686
    clk_trunk_south_1_0/Y                 1.071    1.149
    clk_trunk_south_2_0/Y                 1.445    1.582
    clk_trunk_south_3_1/Y                 1.757    1.938
    clk_tap_7_east_south_2_input_buf/X    2.241    2.443
    clk_tap_7_east_south_2_0/Y            2.404    2.613
    clk_branch_7_east_south_2_buf/X       2.824    3.060
    clk_leaf_7_east_south_7_buf/X         3.165    3.417
    u_swap.port_rsp_data[39]$_DFF_P_/CLK  3.170    3.423

The ECO adds 0.19 ns on the trunk and 0.06 ns below it (0.18 ns on average
over the sinks, 0.32 ns at most), because the trunk's loads are mostly wire.

What was not run
----------------

These runs were judged on the own clock report and on the ECO's repair log.
Sign-off was not run on any of them; the release run signs off the tree
that was kept.
