Release 1.2 sign-off of both levels
===================================

Release 1.2 keeps the flow of release 1.1, since none of the changes in
``runs/recovery_02.rst`` met the recovery targets without losing the
overflow and the cut count. It adds the repair diagnosis
(``runs/recovery_01.rst``, ``make diagnosis``) and locks the testbench with
the limits. The release run took a clean clone of ``a522e9c``, with
``build/`` on a folder of its own, on 8 threads, and started at 05:16. It
built the closed block and the kit-update ECO to GDS in 12 minutes
(``make flow-gds eco-gds``), then ran ``make -j2 signoff``, which took each
level's own checks and its whole sign-off with ``--record`` side by side, and
ended at 07:14.

Both layouts are byte for byte those of release 1.1: the closed block's
``6_final.def`` and the ECO's have the same MD5 sums as in
``runs/signoff_06.rst`` (``1a617cf2...`` and ``f8b799ab...``). Every figure
that sign-off recorded is the same as in release 1.1, so ``runs/signoff.csv``
did not change. Only the RTL simulation time of the bench differs (6.4 s and
5.8 s against 5.2 s and 5.5 s).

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

Items of each check, from the two ``report.json`` files:

.. list-table::
   :header-rows: 1

   * - check
     - closed block
     - ECO
   * - lock
     - 3 of 3 (locked files, pending rows, limits files)
     - 2 of 2 (locked files, pending rows)
   * - design, size, structure
     - 14, 2, 7
     - 14, 2, 7
   * - bench, coverage, mutants, gatesim
     - 15, 3, 2, 24
     - 15, 3, 2, 24
   * - equiv, rtl, crossings
     - 6, 7, 3
     - 6, 7, 3
   * - placement, macros, grid, routing, antenna
     - 4, 15, 7, 6, 1
     - 4, 15, 7, 6, 1
   * - parasitics, corners, slack, electrical, clocks
     - 3, 12, 42, 19, 22
     - 3, 17, 42, 19, 22
   * - sdc, constrained, exceptions
     - 20, 19, 3
     - 20, 19, 3
   * - power, ir
     - 3, 2
     - 3, 2
   * - drc, lvs
     - 3, 12 (4,110 s and 2,800 s)
     - 3, 12 (4,585 s and 3,120 s)
   * - frozen, faults
     - not applicable
     - 4, 1

The locked files are now four, the limits and the three files of the
testbench, and none is missing or changed on either level. The closed
block's lock check holds a third item against release 1.1's two, on the
limits files that the configuration includes.

.. list-table:: Figures of the release run (the same in release 1.1)
   :header-rows: 1

   * - figure
     - closed block
     - ECO
   * - setup slack, worst over modes and corners (ns)
     - +1.032
     - +0.466
   * - hold slack, worst over modes and corners (ns)
     - +0.129
     - +0.128
   * - power on the workload (mW), clock part
     - 181.6, 30.4
     - 188.0, 32.6
   * - standard-cell area (um2)
     - 665,673
     - 701,593
   * - placed cells
     - 63,402
     - 67,122
   * - IR drop
     - 0.05%
     - 0.05%

Own checks
----------

The own checks of both levels gave the results of release 1.1
(``build/own_checks.txt`` and ``build/own_checks_eco.txt`` of the run).

.. list-table::
   :header-rows: 1

   * - check
     - closed block
     - ECO
   * - floorplan and scan targets, and the bad case
     - pass
     -
   * - nets across the floorplan cuts, and the bad case
     - **fail**: ``u_context_1`` 1,044 nets over 80% of 1,283 tracks; bad
       case rejected
     -
   * - banned cells, the closed database as bad case, kit update bad case
     -
     - pass: none among 67,132 instances
   * - equivalence of the ECO netlist
     -
     - pass
   * - scan shift of the routed netlist, and a broken chain
     - pass on all 8 chains; the broken chain fails as it must
     - pass on all 8 chains
   * - four-state run (RTL and routed netlists), and without reset
     - **fail** on the SRAM selects of DR-38, as listed; the bad cases fail
     - **fail** as on the closed block; the bad case fails
   * - bench in the four-state simulator
     - pass
     -
   * - clock report, and a lowered limit
     - pass; ss 3.175 ns, skew 0.386 ns, ports 0.210 ns
     - pass at the updated kit; ss 3.429 ns, skew 0.459 ns, ports 0.282 ns

Repair cells and recovery figures
---------------------------------

``scripts/repair_classes.py`` on the closed block's ``5_route.odb`` and the
ECO's ``6_final.odb`` of the run:

.. list-table:: Repair cells by class (cells / um2)
   :header-rows: 1

   * - class
     - closed block
     - ECO
   * - port buffers
     - 727 / 5,066
     - 727 / 5,125
   * - scan paths
     - 4,106 / 22,160
     - 4,851 / 25,349
   * - hold from clock skew
     - 1,324 / 7,027
     - 1,513 / 7,789
   * - SRAM paths
     - 2,002 / 14,992
     - 2,022 / 15,148
   * - long east-west nets
     - 6,038 / 52,734
     - 6,417 / 55,362
   * - slew and load
     - 460 / 2,571
     - 917 / 4,327
   * - setup
     - 8,113 / 42,709
     - 8,114 / 42,739
   * - other
     - 13 / 118
     - 25 / 163
   * - all
     - 22,783 / 147,376
     - 24,586 / 156,003

The targets of release 1.2 against this run and the best run of
``runs/recovery_02.rst``. No target is met.

.. list-table::
   :header-rows: 1

   * - figure
     - target (closed block)
     - release 1.2, closed
     - release 1.2, ECO
     - best run of ``recovery_02``
   * - repair cells
     - at most 14,000
     - 22,783
     - 24,586
     - 19,112 (run P)
   * - standard-cell area (um2)
     - at most 610,000
     - 665,673
     - 701,593
     - 653,136 at global route (run J), against 663,862 for the release
   * - power on the workload (mW)
     - at most 170
     - 181.6
     - 188.0
     - 178.7 (run Q, sign-off's power check alone)
   * - global-route overflow (tracks)
     - 0
     - 400
     -
     - 392 (release flow at seed 23)
   * - cut count
     - passes, at most 80%
     - fails, 81%
     -
     - 81% (the release; run P 88%)

Not run or not checked
----------------------

- The views of release 1.2 were not built in the release clone. The
  layouts are those of release 1.1, whose views ``runs/signoff_06.rst``
  describes.
- The two levels' own checks and sign-offs ran side by side, which made each
  slower than in release 1.1 (scan shift 996 s against 372 s, DRC of the
  closed block 4,110 s against 3,292 s).
