Trunk resistance of the release layout
======================================

``runs/clock_03.rst`` read about 0.8 ohm per micron on a feeder routed on met3
and met4 with the trunk's wide rule, and the trunk of release 1.0 was kept at
a stage every region (620 um) because of it. The flow's layer setting gives
met3 0.157 ohm/um at its minimum width of 0.3 um, so a wire of twice that
width should be near 0.08. This record takes the eight trunk nets of the
release layout (``9895f5d``, closed database, unchanged since) apart before
any change to the tree. That feeder's layout was not kept and was not
measured again.

What was read
-------------

- The routed wires of ``clk_trunk_0`` to ``clk_trunk_7`` in the flow's final
  DEF, by layer, width and via.
- Sign-off's extraction at ss (the parasitics step of the release sign-off,
  the max rules of the kit, with cut resistances of 9.3, 4.5, 3.41, 3.41 and
  0.38 ohm for mcon to via4).
- The layout tool's extraction of the own clock report at ss (the same rules
  file).
- The flow's layer setting (the platform's RC settings, used for placement,
  the tree and global-route estimates).

For each net the worst path from a driver to a load was found in the
extracted resistor network. The sum of all of a net's resistors is 1.5 to
2.3 times that path on these nets, since it counts the branches to every
load, so it is not a figure per micron of the trunk.

Results
-------

.. list-table::
   :header-rows: 1

   * - net
     - met3 and met4 (um)
     - met1 and met2 (um)
     - path, sign-off (ohm)
     - path, layout tool (ohm)
     - sign-off per um of route
   * - ``clk_trunk_0``
     - 675.6
     - 5.6
     - 260
     - 177
     - 0.38
   * - ``clk_trunk_1``
     - 644.6
     - 10.7
     - 244
     - 166
     - 0.37
   * - ``clk_trunk_2``
     - 751.9
     - 35.0
     - 478
     - 372
     - 0.61
   * - ``clk_trunk_3``
     - 472.9
     - 229.8
     - 546
     - 474
     - 0.78
   * - ``clk_trunk_4``
     - 642.2
     - 18.9
     - 230
     - 151
     - 0.35
   * - ``clk_trunk_5``
     - 691.9
     - 19.4
     - 292
     - 208
     - 0.41
   * - ``clk_trunk_6``
     - 616.9
     - 9.9
     - 186
     - 113
     - 0.30
   * - ``clk_trunk_7``
     - 554.1
     - 14.6
     - 247
     - 176
     - 0.44

The wide rule did not reach either extraction. Both were run a second time on
the same database with the rule taken off ``clk_trunk_0``, ``_1``, ``_3``
and ``_6``, and gave the same resistors and capacitances to the last digit.
The straight met3 piece of ``clk_trunk_6`` from x = 3,735.4 to 4,195.9 um is
a single resistor in sign-off's network::

    NEW met3 ( 3735430 621490 ) ( 4195890 * )     final DEF, 460.46 um
    *D_NET *29784 0.128953                        sign-off SPEF, clk_trunk_6
    7 *29784:29 *29784:31 107.077

That is 0.2325 ohm/um. The kit's max rules hold one width for met3 (0.3 um)
and 0.232242 ohm/um at it, and the nominal and min rules 0.171 and 0.127. So
the extraction reads a met3 wire of any width as one of 0.3 um, 48% above
the flow's layer setting of 0.157 ohm/um and three times the 0.078 ohm/um
that the clock plan took for the wide trunk. met1 and met2 come out at
1.665 ohm/um in the max rules (0.893 in the layer setting).

Vias and pin access take the rest. On the cleanest net, ``clk_trunk_6``,
617 um of met3 and met4 give 143 ohm at the rules' rate, and the stacks down
to the inverter and ``clkbuf_8`` pins bring the path to 186 ohm. Where the
route drops to met1 the path doubles: ``clk_trunk_3`` runs 230 um on met1
and met2 (160 um of it on met1 between x = 2,337 and 2,431 um, where its
guide is met3 only) and reads 546 ohm. The wide rule is the likely cause of
those pieces, since a second layout with the same trunk and a rule of double
spacing but normal width put 1 to 45 um of met1 on each trunk net, and one
with the wide rule 341 and 537 um on the two western nets
(``runs/clock_05.rst``).

The three settings do not agree. For ``clk_trunk_6`` the layout tool's
extraction reads 113 ohm and sign-off 186, from the same rules file. Setting
sign-off's cut resistances in the layout tool changed its figure by 1 ohm,
so the difference is in how the two extract the wire itself. The flow's
layer setting, at 0.157 ohm/um for met3 and 0.38 ohm for via3, is lower
still. Wires alone would make sign-off's tree later than the flow's, but the
cells dominate: the global-route estimate that the balancing step uses put
the release's latest sink at 3.854 ns, the layout tool's extraction at 3.606
and sign-off's parasitics at 3.674 ns (derates off).

Stage delays at ss
------------------

From sign-off's parasitics, derates off, for the latest sink
(``u_swap.port_rsp_data[39]``), the input pin of each trunk stage against
the output of the stage before::

    clk_root_1/X   0.370   clk_trunk_1_2/A  +0.050
    clk_trunk_1_2  0.222   clk_trunk_2_0/A  +0.043
    clk_trunk_2_0  0.206   clk_trunk_3_2/A  +0.113
    clk_trunk_3_2  0.227   clk_trunk_4_0/A  +0.094
    clk_trunk_4_0  0.215   clk_trunk_5_2/A  +0.045
    clk_trunk_5_2  0.196   clk_trunk_6_0/A  +0.056
    clk_trunk_6_0  0.196   clk_trunk_7_2/A  +0.035
    clk_trunk_7_2  0.157   tap input        +0.017

The wires take 0.45 ns of the 2.24 ns from the pin to the tap input, the
cells 1.79. The two nets with met1 on them take 0.21 ns of the 0.45.

Conclusion
----------

A trunk net's resistance is set by the layer's rate in the rules, 0.23 ohm/um
at ss, whatever its width, and by any piece that falls to met1. A trunk of
1,240 um on met3 then reads about 290 ohm, and its wire adds about 0.12 ns,
less than the 0.2 ns of a stage that it saves. So the tree is cut into
stages of two regions, and the trunk rule keeps the double spacing but drops
the double width (``runs/clock_05.rst``).
