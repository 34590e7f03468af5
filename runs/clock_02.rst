Clock tree on the new floorplan: delay cells and trunk length
=============================================================

The designed tree (``runs/clock_01.rst``) was joined with the new floorplan
(``runs/place_02.rst``) and the post-route ECO of ``runs/repair_01.rst`` in
``build/flow`` of a working checkout, 8 threads to GDS, then 4 threads for
the trunk variants in ``build/tryN``. Each ran from the same placement. The
clock figures come from ``make flow-clock-report`` on the routed database
after the post-route ECO, and the electrical lines from ``signoff run
signoff/upe.toml --only slack,electrical,clocks`` with its own ``--out``.

Delay cells at the taps
-----------------------

The first joined layout failed electrical on 102 pins at ss::

    fail slew/func/ss_100C_1v60: 102 pins over; worst clk_tap_3_west_north_2_1/A 1.52 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst clk_tap_3_west_north_2_0_delay_0/X 82.69 fF (at most 81.49)

The balancing step sized the last delay cell of each tap for arrival alone,
and took ``clkbuf_1`` to drive the tap's pair of ``clkbuf_16`` cells. It now
takes only sizes that keep the driven pins within 0.3 ns at ss on the global
route (``UPE_CLOCK_DELAY_SLEW``), and a leaf's delay cell is upsized the same
way. The slew misses at the taps went, and 16 remained, all on the trunk::

    fail slew/func/ss_100C_1v60: 16 pins over; worst clk_trunk_2_0/A 0.8891 ns (at most 0.75)

Trunk length
------------

The trunk nets carry a rule of double width and spacing on met3 and met4,
but the router still took long parts of them on met1. The net
``clk_trunk_2`` of the five-region tree had 580 um of met1, 410 um of met3,
51 um of met2 and 24 um of met4 in the DEF. That stage was about 0.38 ns,
against 0.22 ns in the plan. Shorter trunk nets bound the resistance that
the router can put on them, so the region count was tried at 7 to 10 with
nothing else changed.

.. list-table::
   :header-rows: 1

   * - regions
     - ss insertion (ns)
     - ss skew (ns)
     - tt skew (ns)
     - ff skew (ns)
     - port registers from the mean at ss (ns)
   * - 5
     - 3.060 to 4.200
     - 1.140
     - 0.907
     - 0.735
     - 0.605
   * - 7
     - 3.168 to 4.428
     - 1.260
     - 0.913
     - 0.703
     - 0.659
   * - 8
     - 3.225 to 3.606
     - 0.381
     - 0.294
     - 0.243
     - 0.221
   * - 9
     - 3.302 to 3.719
     - 0.417
     - 0.270
     - 0.205
     - 0.208
   * - 10
     - 3.330 to 3.819
     - 0.489
     - 0.336
     - 0.267
     - 0.310

With eight regions sign-off's electrical and slack checks pass on the same
layout (``build/signoff/try8``)::

    PASS  electrical   19 of 19 items passed, 391 s
    PASS  slack        42 of 42 items passed, 392 s

Why seven regions did so much worse was not looked into. We keep eight. The insertion
delay still misses the 3.5 ns limit at ss by about 0.1 ns, and the cause, met1
on the trunk nets, is not fixed. The clocks check was not run on these
variants.
