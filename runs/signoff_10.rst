Sign-off of the relaid functional ECO (release 1.5)
==================================================

The level ``upe_eco2`` was laid out again from the repaired RTL
(``runs/eco2_03.rst``) and signed off three times on one build, each run
after a fix that the one before called for. ``upe`` and ``upe_eco`` were
not signed off again: their ``6_final.def`` rebuild byte for byte as in
release 1.4, where both passed (``runs/signoff_09.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``6_final.def``
   * - ``upe``
     - ``5a9d4d63ac2da3c95352b37480f45fd333692056ecb24ef8605303a9f5fbfa6d``
       (release 1.4)
   * - ``upe_eco``
     - ``c730d14c3aa95e7bdf7aa57f8ea5db0e80bb2365e05d4de5d225af121e654174``
       (release 1.4)
   * - ``upe_eco2``, run 3
     - ``bd8935471bd9e4f555f576a2b72d7c844db88829a6671e31085b447158a631a2``

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - what failed, and the fix
   * - 1 (``make signoff-eco2`` at ``ebdd41b``, stopped)
     - run D of ``runs/eco2_03.rst``
     - stopped after ``frozen`` failed
     - ``fail pins: 117 changes: axil_clk (was met2 1901.8 1264.315 1901.94
       1264.8, is met2 1901.8 1264.31 1901.94 1264.8)``. The pin places read
       back as ``place_pin`` commands draw the north pins 5 nm longer. The
       hold ECO now gives every pin the closed block's shape from its DEF
       and routes the 117 nets again (``dbc8d27``).
   * - 2 (``make signoff-eco2`` at ``dbc8d27``)
     - run D with the closed block's pin shapes
     - ``SIGNOFF FAIL upe_eco2 (not signed off): 29 passed; failed:
       mutants, clocks``
     - ``error run: the bench does not build: %Error-PINNOTFOUND:
       tests/eco2_in_resend_tb.sv:94:10: Parameter not found:
       'SLOTS_PER_PIPE'``: the mutant builds take the design with its
       parameters set, so the benches name the slot count only under a
       define (``ba89b73``). ``fail slew/func/tt_025C_1v80: 158.75 ps (at
       most 150), u_slots.g_slot[7].counts_q[60]$_DFF_P_/CLK; 3 of 9776 pins
       over``: a clock gate copy with three registers, 0.27 ns at ss, which
       the routed repair does not split below four sinks. The repaired base
       splits from two (``c4ae2d0``).
   * - 3 (``signoff run signoff/upe_eco2.toml -j 7 --record`` at
       ``c4ae2d0``, with ``make own-checks-eco2`` beside it)
     - run D with the pin shapes and the clock split
     - ``SIGNOFF PASS upe_eco2: 31 passed; not applicable: rebuilt, levels, record``
     - none

Between runs 2 and 3, ``signoff run signoff/upe_eco2.toml --only mutants``
on ``ba89b73``'s benches gave ``PASS mutants 2 of 2``, with the survivors
14 and 91 that the table in ``doc/design_review.rst`` explains.

Run 3
-----

``signoff run signoff/upe_eco2.toml -j 7 --record`` on the build of
``c4ae2d0`` (log ``build/signoff_eco2_run3.log``, report
``build/signoff/upe_eco2/report.json``, neither committed) printed::

   SIGNOFF PASS upe_eco2: 31 passed; not applicable: rebuilt, levels, record

``--record`` rewrote the level's rows of ``runs/signoff.csv``. ``make
own-checks-eco2`` on the same build gave 28 passed, 0 failed, each bad case
failing as it must.

.. list-table::
   :header-rows: 1

   * - figure (sign-off report, run 3)
     - value
   * - setup slack, ss, both modes
     - +0.699 ns
   * - hold slack, ff
     - +0.129 ns
   * - slack items / clocks items
     - 42 of 42 / 22 of 22
   * - clock skew / latency (sign-off)
     - 0.643 ns (limit 0.7) / 3.358 ns
   * - worst clock-pin slew at tt
     - 138.2 ps (limit 150)
   * - port skew
     - 0.362 ns
   * - power on the workload
     - 189.2 mW (SRAMs 95.3 mW, clock 31.3 mW)
   * - static IR drop
     - 0.05% (0.906 mV)
   * - standard-cell area / synthesized cells / registers
     - 709,552 um2 / 37,534 / 9,772
   * - wire length
     - 6.95 m
   * - DRC / LVS
     - 0 / clean (12 of 12)
   * - mutants all / control
     - 96.7% / 95.0% (survivors 14 and 91)
   * - coverage, lines / branches
     - 100% / 99.0%
   * - frozen / equiv / rtl
     - 4 of 4 / 6 of 6 / 7 of 7 (87 of 30,266 compare points on random
       cycles, as the check's note says)

Rebuild on a replaced machine
-----------------------------

On a new machine, ``make eco2-gds`` from an empty ``build/`` at the commit
that adds this record rebuilt ``upe`` and ``upe_eco2`` byte for byte
(``6_final.def`` SHA-256 ``5a9d4d63...`` and ``bd893547...`` as above). A
further whole sign-off run of ``upe_eco2`` was started on that build and
stopped unfinished; it gave no verdict, and the figures above are those of
run 3. ``upe_eco`` was not rebuilt on that machine.
