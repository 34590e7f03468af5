Release 1.3 sign-off of the three levels
========================================

Release 1.3 adds the functional ECO ``upe_eco2`` (``runs/eco2_01.rst``) on
the kit-update ECO's database and keeps the flow of ``upe`` and ``upe_eco``.
The release run took a clean clone of ``77a20c2``, with ``build/`` on a
folder of its own, on 8 threads, and started at 09:42. It built the three
levels to GDS in 13 minutes (``make flow-gds eco-gds eco2-gds``), then ran
``make -j2 signoff``, which took each level's own checks and its whole
sign-off with ``--record``, two levels side by side, and ended at
12:30. A second make call in the clone built the views of ``upe_eco2``
(``make views-eco2``) while the first two levels ran.

An earlier release run from ``56a02f8`` ran the three levels side by side
(``make -j3 signoff``, ``SIGNOFF_JOBS=4``). At 08:54 free memory fell to
1.5 GB and the kernel stopped a 12.6 GB process of the functional ECO's
sign-off, so that run was stopped and is not a record. Its equivalence
result for ``upe_eco2`` led to the pending row of the level
(``runs/eco2_01.rst``, Equivalence at sign-off).

The layouts of ``upe`` and ``upe_eco`` are byte for byte those of release
1.2 (``6_final.def`` SHA-256 ``5a9d4d63...`` and ``c730d14c...``, the same
in the release 1.2 build). The functional ECO's DEF (``def6e0a9...``) is
the one of ``runs/eco2_01.rst``, run 2.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - closed block (``signoff run signoff/upe.toml -j 7 --record``)
     - ``SIGNOFF PASS upe: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record``
   * - kit-update ECO (``signoff run signoff/upe_eco.toml -j 7 --record``)
     - ``SIGNOFF PASS upe_eco: 31 passed; not applicable: rebuilt, levels,
       record``
   * - functional ECO (``signoff run signoff/upe_eco2.toml -j 7 --record``)
     - ``SIGNOFF OPEN upe_eco2 (not signed off): 30 passed; open: equiv;
       not applicable: rebuilt, levels, record``

Every figure that sign-off recorded for ``upe`` and ``upe_eco`` equals that
of release 1.2. The functional ECO adds 17 figures
to ``runs/signoff.csv``.

Functional ECO against the kit-update ECO
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - ``upe_eco``
     - ``upe_eco2``
   * - setup slack, worst of both modes and all corners
     - +0.466 ns
     - +0.465 ns
   * - hold slack, worst of both modes and all corners
     - +0.128 ns
     - +0.128 ns
   * - clock skew (``clock_skew_ns``)
     - 0.6387 ns
     - 0.6389 ns
   * - clock latency (``clock_latency_ns``)
     - 3.190 ns
     - 3.190 ns
   * - clock-pin slew at tt
     - 143.1 ps
     - 143.1 ps (9,728 pins)
   * - power on the workload, IR drop
     - 187.95 mW, 0.050%
     - 187.97 mW, 0.050% (0.906 mV)
   * - standard-cell area
     - 701,593 um2
     - 702,027 um2
   * - timed endpoints, under an exception
     - 46,828, 22
     - 46,836, 26
   * - frozen figures
     -
     - 49 cells added, 0 removed, 0 resized, 0 moved, 293 nets rerouted
   * - crossings
     - 3 items
     - 4 items, the hold chain under its own ``reset`` entry (2 crossings)
   * - mutants, all and control draws
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - equivalence with ``files.synth``
     - pass
     - 22 of 9,726 registers undecided, on the pending list
   * - rtl check against the design's RTL
     - pass (7 items)
     - pass (7 items), against the patched copy
   * - DRC, LVS
     - clean, clean (3,561 s and 2,392 s)
     - clean, clean (LVS 532,738 instances, 69,335 nets, 890 ports)

The four more excepted endpoints come with the set pins of the two hold
flops, which the bound of 12.8 ns from ``rst_n`` covers. They were not
listed one by one.

The mutants check of ``upe_eco2`` drew one mutant in the new unit:
``u_sram_hold.hold_q`` stuck at 0, which survived the locked bench, as the
two survivors of the earlier releases did too. The same draw's mutant 13
of ``upe_eco`` (the ``cross_rst_n`` mask of the counter reads) is number 14
here and survives on both levels, as does the reset of
``u_outp.out_crc_valid``. The bench cannot see it,
because it changes only the SRAM pins in the first edges of a power-up
reset. A copy of the patched RTL with the hold tied to 0 fails the level's
four-state run with 25 samples, as the locked RTL does, so that run is the
test that catches it.


Own checks
----------

.. list-table::
   :header-rows: 1

   * - level
     - result
     - failed, as listed
   * - ``upe`` (``make own-checks``)
     - 10 passed, 3 failed
     - cut count (1,044 nets over 80% of 1,283 tracks), four-state runs of
       the RTL (25 samples) and of the routed netlist (30 samples)
   * - ``upe_eco`` (``make own-checks-eco``)
     - 7 passed, 1 failed
     - four-state run of the routed netlist (30 samples)
   * - ``upe_eco2`` (``make own-checks-eco2``)
     - 12 passed, 0 failed
     -

The own checks of ``upe_eco2``, each bad case failing as it must: no banned
cell; equivalence of the netlist with the patched RTL (136 s); scan shift
of 8 chains of 1,215 to 1,217 flops; four-state runs of the patched RTL and
of the routed netlist and their runs without reset (2,279 and 3,250 samples
in the bad cases); clock report at the updated kit; reset order (0.913 ns
at ss and 0.344 ns at ff) and its run at a 13 ns margin; the bench with
every SRAM word stale after each core reset (20 falls in ``resets``) and its
run with the words replaced in traffic.

The views of ``upe_eco2`` (``make views-eco2``): GDS, LEF abstract,
netlist, netlist with supply pins, and a timing model and SPEF for each of
the three corners, and an SDC for each mode. All 862 output arcs of the
timing models are faster at ff than at tt and at tt than at ss.

Not checked
-----------

- The views of ``upe`` and ``upe_eco`` were not built again. Their layouts
  are those of release 1.1, whose run built them.
- A pulse on ``rst_n`` too short for the synchronizer (DR-57).
