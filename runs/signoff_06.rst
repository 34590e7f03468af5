Release 1.1 sign-off of both levels
===================================

The release run of ``make signoff`` took a clean clone of ``fe4f62e``, with
``build/`` on a folder of its own, on 8 threads, and started at 01:05. It
synthesized the RTL and built the closed block to GDS in about 6 minutes,
then ran the closed level's own checks and its whole sign-off, the kit
update, the ECO, the ECO level's own checks and its whole sign-off, each
sign-off with ``--record``, one after the other in one make call. The
closed block's DEF is byte for byte that of run G of ``runs/clock_05.rst``.

While the release run went, a trial checkout with the same closed layout
ran the ECO's sign-off ahead of it (no ``--record``), as an early look at
the tree after the update. That run is not a record of the release, and its
figures are not used below.

Closed block
------------

``signoff run signoff/upe.toml -j 7 --record`` (out ``build/signoff/upe``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  bench        15 of 15 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  crossings    3 of 3 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 299 s
    PASS  placement    4 of 4 items passed, 360 s
    PASS  parasitics   3 of 3 items passed, 503 s
    PASS  electrical   19 of 19 items passed, 504 s
    PASS  grid         7 of 7 items passed, 508 s
    PASS  slack        42 of 42 items passed, 515 s
    PASS  corners      12 of 12 items passed, 517 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  power        3 of 3 items passed, 720 s
    PASS  exceptions   3 of 3 items passed, 898 s
    PASS  clocks       22 of 22 items passed, 899 s
    PASS  constrained  19 of 19 items passed, 899 s
    PASS  sdc          20 of 20 items passed, 912 s
    PASS  routing      6 of 6 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 1155 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  rtl          7 of 7 items passed, 1315 s
    PASS  lvs          12 of 12 items passed, 2085 s
    PASS  drc          3 of 3 items passed, 3292 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from the run's report, against release 1.0 (``runs/signoff_05.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst over modes and corners (ns)
     - +1.228
     - +1.032
   * - hold slack, worst over modes and corners (ns)
     - +0.127
     - +0.129
   * - clock latency as sign-off reads it at ss (ns)
     - 3.400
     - 3.033
   * - port registers from the mean (ns)
     - 0.286
     - 0.261
   * - clock-pin slew at tt (ps)
     - 135.8
     - 140.7
   * - power on the workload (mW), clock part
     - 183.8, 32.1
     - 181.6, 30.4
   * - IR drop
     - 0.05% (0.91 mV)
     - 0.05% (0.91 mV)
   * - standard-cell area (um2)
     - 683,049
     - 665,673
   * - placed cells
     -
     - 63,402
   * - wire length (m)
     - 6.24
     - 6.24

The setup slack keeps more than the 0.3 ns that the plan holds for the kit
update, and the hold slack stays where the margin of ``runs/repair_01.rst``
leaves it.

The project's own checks on this layout (``build/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (and the bad case)
     - pass: utilization 46.0% at the floorplan, 10 macros, clock corridor
       582.4 to 682.4 um, 8 chains of 1,215 to 1,217 flops
   * - nets across the floorplan cuts (and the bad case)
     - **fail**: ``u_context_1`` carries 1,044 nets over 80% of 1,283 tracks
   * - scan shift simulation of the routed netlist (and a broken chain)
     - pass (372 s and 366 s)
   * - four-state run on the RTL and the routed netlist (and no reset)
     - **fail**: 25 and 30 SRAM port samples selected or unknown on the
       first three edges of a power-up reset (DR-38); no control output
       unknown; the bad cases fail as they must
   * - bench in the four-state simulator
     - pass
   * - clock report (and a lowered limit)
     - pass at every corner::

           corner    sinks    min   mean    max   skew        macros  ports
           slow       9746  2.790  2.965  3.175  0.386  2.816- 3.066  0.210
           typical    9746  1.533  1.641  1.786  0.253  1.582- 1.690  0.146
           fast       9746  1.011  1.092  1.198  0.187  1.061- 1.134  0.106
           PASS clock tree within the limits at every corner

Repair cells by class (``scripts/repair_classes.py`` on both databases of
this run, buffers and inverters only), against release 1.0:

.. list-table::
   :header-rows: 1

   * - class
     - closed, 1.0
     - closed, 1.1
     - ECO, 1.0
     - ECO, 1.1
   * - port buffers
     - 727
     - 727
     - 727
     - 727
   * - scan paths
     - 5,872
     - 4,106
     - 6,217
     - 4,851
   * - hold from clock skew
     - 2,115
     - 1,324
     - 2,249
     - 1,513
   * - SRAM paths
     - 2,008
     - 2,002
     - 2,025
     - 2,022
   * - long east-west nets
     - 5,996
     - 6,038
     - 6,416
     - 6,417
   * - slew and load
     - 467
     - 460
     - 945
     - 917
   * - setup
     - 8,017
     - 8,113
     - 8,017
     - 8,114
   * - all repair cells
     - 25,220 (162,701 um2)
     - 22,783 (147,376 um2)
     - 26,628 (170,034 um2)
     - 24,586 (156,003 um2)

The closed block has 4,202 hold cells (2,878 on scan paths). Repair on scan
paths fell by about 1,800 cells against release 1.0; the cause was not
analysed.

Kit-update ECO
--------------

The ECO on this closed database found 13,133 banned instances (13,775 on
release 1.0's), kept the wires of the tree's 80 trunk, tap and branch nets,
and took 228 s (swap and first route 63 s, routed repair 223 s). Its repair
split 62 clock nets, 48 of them by a copy of their gate. Its DEF is byte for
byte that of the trial checkout's ECO on the same closed layout.

``signoff run signoff/upe_eco.toml -j 7 --record`` (out
``build/signoff/upe_eco``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        15 of 15 items passed, 103 s
    PASS  crossings    3 of 3 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  grid         7 of 7 items passed, 476 s
    PASS  parasitics   3 of 3 items passed, 520 s
    PASS  electrical   19 of 19 items passed, 523 s
    PASS  slack        42 of 42 items passed, 531 s
    PASS  corners      17 of 17 items passed, 557 s
    PASS  placement    4 of 4 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 658 s
    PASS  macros       15 of 15 items passed, 716 s
    PASS  antenna      1 of 1 items passed, 725 s
    PASS  frozen       4 of 4 items passed, 767 s
    PASS  power        3 of 3 items passed, 826 s
    PASS  mutants      2 of 2 items passed, 1026 s
    PASS  exceptions   3 of 3 items passed, 1176 s
    PASS  clocks       22 of 22 items passed, 1178 s
    PASS  constrained  19 of 19 items passed, 1257 s
    PASS  sdc          20 of 20 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  routing      6 of 6 items passed, 1370 s
    PASS  rtl          7 of 7 items passed, 1580 s
    PASS  lvs          12 of 12 items passed, 2471 s
    PASS  drc          3 of 3 items passed, 3646 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upe_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of release 1.0
     - ECO of release 1.1
   * - setup slack, worst over modes and corners (ns)
     - +0.540
     - +0.466
   * - hold slack, worst over modes and corners (ns)
     - +0.128
     - +0.128
   * - clock latency as sign-off reads it at ss (ns)
     - 3.535
     - 3.190
   * - clock skew as sign-off reads it (ns)
     - 0.556
     - 0.639
   * - port registers from the mean (ns)
     - 0.339
     - 0.346
   * - clock-pin slew at tt (ps)
     - 147.4
     - 143.1
   * - power on the workload (mW), clock part
     - 190.1, 34.2
     - 188.0, 32.6
   * - IR drop
     - 0.05% (0.91 mV)
     - 0.05% (0.91 mV)
   * - standard-cell area (um2)
     - 717,573
     - 701,593
   * - cells added, resized, moved against the closed database
     - 3,204, 14,339, 6,522
     - 3,591, 13,725, 6,291
   * - nets rerouted
     - 51,303
     - 50,467

The setup slack keeps 0.166 ns over the 0.3 ns of the plan. Sign-off's
clock skew of the ECO rose from 0.556 to 0.639 ns, 0.061 ns under the
0.7 ns limit; the own clock report reads 0.459 ns at ss.

The ECO level's own checks (``build/own_checks_eco.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - no banned cell
     - pass: no banned instance among 67,132 in ``build/eco/results/upe.v``
   * - the same check on the closed database
     - fails as it must, with 13,133 banned instances
   * - kit update on a bad case
     - fails as it must
   * - equivalence of the ECO netlist with the RTL
     - pass (122 s)
   * - scan shift simulation through the ECO netlist
     - pass on all 8 chains (425 s)
   * - four-state run on the ECO netlist (and no reset)
     - **fail**: 30 SRAM port samples selected or unknown on the first three
       edges of a power-up reset (DR-38); no control output unknown; the bad
       case fails as it must
   * - clock report at the updated kit
     - pass at every corner::

           corner    sinks    min   mean    max   skew        macros  ports
           slow       9746  2.970  3.146  3.429  0.459  3.034- 3.206  0.282
           typical    9746  1.613  1.731  1.918  0.305  1.680- 1.785  0.187
           fast       9746  1.055  1.148  1.281  0.225  1.110- 1.196  0.133
           PASS clock tree within the limits at every corner

While the ECO's sign-off ran, a second make call in the same clone built
the hand-off views of both levels (``make views-eco views``): GDS, LEF,
Liberty at ss, tt and ff (each corner in its own session), netlist with and
without supply pins, SPEF at three corners, and the SDC of both modes. For
each level, 862 of 862 output arcs of the timing models are faster at ff
than at tt and at tt than at ss. The views were not read back into another
tool.
