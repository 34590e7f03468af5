Clock trunk fed at the middle of the core
=========================================

The release tree (``runs/clock_02.rst``) misses the 3.5 ns insertion limit
at ss by 0.106 ns (3.606 ns), and by 0.344 ns once the kit update raises the
wire capacitance (3.844 ns, ``runs/eco_kit_02.rst``). Its trunk is a chain
from the clock pin on the west edge: the root pair drives region 0, and
three ``clkinv_16`` at the west edge of each further region drive that
region from the one before, so region 7 is seven stages from the root.

Where the time goes
-------------------

The latest sink of the release layout at ss, from the own clock report's
extracted parasitics of the closed database, derates off (layout tool,
``report_checks -format full_clock_expanded`` to
``u_swap.port_rsp_data[39]``):

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ns)
   * - clock pin
     - 0.118
   * - root, two ``clkbuf_16`` (0.283 pF)
     - 0.381
   * - seven trunk stages, three ``clkinv_16`` each
     - 0.174 to 0.327 each, 1.767 in all
   * - tap input ``clkbuf_8``
     - 0.404
   * - tap pair ``clkinv_16``
     - 0.163
   * - branch ``clkbuf_16``
     - 0.416
   * - leaf ``clkbuf_16``
     - 0.337
   * - at the register's clock pin
     - 3.589 (3.606 with the report's own arrival)

Try: a feeder to the middle
---------------------------

If the trunk started at the middle of the core, the outermost regions would
be four stages away instead of seven. The try (patch
``runs/clock_03_center_feed.diff`` on ``74fc6dd``, working checkout with
``build/`` on its own folder, ``make flow-final flow-clock-report``, 8
threads) let the root pair drive a feeder net ``clk_trunk_feed`` along the
corridor to x = 2,491.8 um, where three ``clkinv_16`` drive each of the two
middle regions, and each further region is driven from its inner
neighbour; a region's taps invert where its depth is odd. Everything else
(taps, branches, leaves, balancing, routing rule) stayed as in the release.

Results, own clock report on the routed database after the post-route ECO:

.. list-table::
   :header-rows: 1

   * - corner
     - release tree: insertion, skew (ns)
     - fed at the middle: insertion, skew (ns)
   * - ss
     - 3.606, 0.381
     - 5.087, 0.718
   * - tt
     - 2.060, 0.294
     - 3.070, 0.506
   * - ff
     - 1.399, 0.243
     - 2.101, 0.397

The feeder made it worse. It was routed on met3 and met4 as meant (2,586 and
373 um, 8 um of met1), but the extraction gives it 2,363 ohm and 0.633 pF
of wire, 0.878 pF with its six inverter inputs, so the first stage after it
took 1.838 ns at ss (input slew 1.87 ns) against 0.17 to 0.33 ns for a
stage of one region. That is about 0.8 ohm per micron, vias included,
against 0.157 in the flow's met3 layer setting, and a wire's own delay
grows with the square of its length, so a trunk needs a stage about
every region's width (620 um) whichever way it is fed. From a pin on the
west edge, that is seven stages to the east end, as built. The global-route
estimate, on the flow's layer settings, did not show this: it gave 3.84 ns
for the latest sink in both trees.

The patch was not kept. The trunk stays as in the release.

What could still shorten the tree, not tried here: inverting cells in place
of the buffers of the lower levels (tap input, branch, leaf: 1.16 ns of the
path, each a two-stage buffer), at the price of four to five times their
input load on the level above; or the clock pin at the middle of the north or
south edge, which changes the pin plan that integration takes
(``doc/integration.rst``).
