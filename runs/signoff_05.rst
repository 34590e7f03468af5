Release sign-off of both levels, with the ECO that keeps the tree
=================================================================

The release run of ``make signoff`` took a clean clone of ``9895f5d``, with
``build/`` on a folder of its own, on 8 threads, and
started at 17:07. It synthesized the RTL and built the closed block to GDS
in about 6 minutes. The closed block's DEF is byte for byte the one of the
earlier release run (``runs/signoff_04.rst``), since nothing that the closed
flow reads changed. make then ran the closed level's own checks and its
whole sign-off, the ECO level's own checks and its whole sign-off, each
with ``--record``.

While the closed level's checks ran, a second make call in the same clone
built the ECO, its GDS and the reference netlist (``make eco-gds
eco-synth``; the ECO took 176 s), then the hand-off views of both levels
(``make views-eco views``), and ran the ECO level's own checks once ahead of
time (``make own-checks-eco``). ``make signoff`` found those targets up to
date when it reached the ECO level, and ran the ECO's own checks again and
its sign-off. The ECO's DEF and netlist are byte for byte those of run L
(``runs/eco_kit_02.rst``), so the figures of run L hold for this ECO (run
M).

Closed block
------------

``signoff run signoff/upe.toml -j 7 --record`` (out ``build/signoff/upe``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  bench        15 of 15 items passed, 235 s
    PASS  crossings    3 of 3 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  placement    4 of 4 items passed, 362 s
    PASS  antenna      1 of 1 items passed, 557 s
    PASS  grid         7 of 7 items passed, 564 s
    PASS  parasitics   3 of 3 items passed, 579 s
    PASS  electrical   19 of 19 items passed, 580 s
    PASS  slack        42 of 42 items passed, 582 s
    PASS  corners      12 of 12 items passed, 597 s
    PASS  power        3 of 3 items passed, 714 s
    PASS  gatesim      24 of 24 items passed, 718 s
    PASS  macros       15 of 15 items passed, 837 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1293 s
    PASS  exceptions   3 of 3 items passed, 1293 s
    PASS  clocks       22 of 22 items passed, 1295 s
    PASS  constrained  19 of 19 items passed, 1295 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  sdc          20 of 20 items passed, 1316 s
    PASS  rtl          7 of 7 items passed, 1611 s
    PASS  lvs          12 of 12 items passed, 2414 s
    PASS  drc          3 of 3 items passed, 3661 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 17 recorded figures equal those of the earlier release run, so
``runs/signoff.csv`` did not change. Figures from the run's report: setup
+1.228 ns and hold +0.127 ns worst over modes and corners, mean clock
arrival of ``clk`` at ss 3.400 ns, port registers 0.286 ns from it,
clock-pin slew 135.8 ps at tt, power 183.8 mW on the workload (32.1 mW
clock, 95.3 mW SRAMs), IR drop 0.91 mV (0.05%), 37,346 cells as sign-off
counts them, standard-cell area 683,049 um2, wire length 6.24 m.

The project's own checks on this layout (``build/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (and the bad case)
     - pass: utilization 46.0% at the floorplan, 10 macros, clock corridor
       582.4 to 682.4 um, 8 chains of 1,215 to 1,217 flops
   * - nets across the floorplan cuts (and the bad case)
     - **fail**: ``u_context_1`` carries 1,060 nets over 80% of 1,283 tracks
   * - scan shift simulation (and a broken chain)
     - pass (829 s and 762 s)
   * - four-state run on the RTL and the placed netlist (and no reset)
     - **fail**: 25 and 30 SRAM port samples selected or unknown on the
       first three edges of a power-up reset (DR-38); the bad cases fail as
       they must
   * - bench in the four-state simulator
     - pass
   * - clock report (and a lowered limit)
     - **fail** at ss on insertion only::

           corner    sinks    min   mean    max   skew        macros  ports
           slow       9746  3.225  3.385  3.606  0.381  3.278- 3.493  0.221
           typical    9746  1.766  1.888  2.060  0.294  1.813- 1.994  0.172
           fast       9746  1.157  1.266  1.399  0.243  1.207- 1.361  0.134
           FAIL slow: insertion delay 3.606 ns at u_swap.port_rsp_data[39]$_DFF_P_/CLK over 3.5 ns

Kit-update ECO (run M)
----------------------

``signoff run signoff/upe_eco.toml -j 7 --record`` (out
``build/signoff/upe_eco``)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  bench        15 of 15 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  crossings    3 of 3 items passed, 213 s
    PASS  antenna      1 of 1 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  placement    4 of 4 items passed, 400 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  parasitics   3 of 3 items passed, 570 s
    PASS  electrical   19 of 19 items passed, 571 s
    PASS  slack        42 of 42 items passed, 580 s
    PASS  corners      17 of 17 items passed, 590 s
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  power        3 of 3 items passed, 598 s
    PASS  frozen       4 of 4 items passed, 621 s
    PASS  macros       15 of 15 items passed, 695 s
    PASS  exceptions   3 of 3 items passed, 943 s
    PASS  clocks       22 of 22 items passed, 1005 s
    PASS  constrained  19 of 19 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  sdc          20 of 20 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  routing      6 of 6 items passed, 1193 s
    PASS  rtl          7 of 7 items passed, 1423 s
    PASS  lvs          12 of 12 items passed, 2286 s
    PASS  drc          3 of 3 items passed, 3748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 10 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upe_eco: 31 passed; not applicable: rebuilt, levels, record

The ECO level passes every check of the sign-off command, and its 17
figures were recorded into ``runs/signoff.csv`` for the first time. The run
took about 62 minutes, DRC the longest (3,748 s). Figures from the report: setup
+0.540 ns and hold +0.128 ns worst over modes and corners, mean clock arrival
of ``clk`` at ss 3.535 ns, port registers 0.339 ns from it, clock-pin slew
147.4 ps at tt (limit 150), power 190.1 mW on the workload (34.2 mW clock),
IR drop 0.91 mV (0.05%), 39,055 cells in the reference synthesis without the
banned cells, 69,618 placed cells, standard-cell area 717,573 um2, wire
length 6.38 m. Against the closed database the command counts 3,204 cells
added, 14,339 resized, 6,522 moved and 51,303 nets rerouted.

The ECO level's own checks (``build/own_checks_eco.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - no banned cell
     - pass: no banned instance among 69,628 in ``build/eco/results/upe.v``
   * - the same check on the closed database
     - fails as it must, with 13,775 banned instances
   * - kit update on a bad case
     - fails as it must (a layer RC file left unscaled, a banned cell left
       in a Liberty)
   * - equivalence of the ECO netlist with the RTL
     - pass (127 s)
   * - scan shift simulation through the ECO netlist
     - pass on all 8 chains (534 s)
   * - clock report at the updated kit
     - **fail** at ss on insertion only::

           corner    sinks    min   mean    max   skew        macros  ports
           slow       9746  3.355  3.554  3.849  0.494  3.395- 3.677  0.295
           typical    9746  1.816  1.973  2.181  0.365  1.856- 2.090  0.208
           fast       9746  1.186  1.320  1.480  0.294  1.236- 1.422  0.160
           FAIL slow: insertion delay 3.849 ns at u_swap.port_rsp_data[39]$_DFF_P_/CLK over 3.5 ns

Timing at the layout tool's view (``make eco-timing`` on run L, the same
database): worst setup at ss +0.460 ns, hold +0.532 ns at ss and +0.141 ns
at ff, no slew, capacitance or fanout miss. The closed database timed at the
old and the new capacitance before the ECO (``make eco-timing-start``,
``runs/signoff_04.rst``): setup at ss +1.194 and +0.778 ns.

Repair cells by class (``scripts/repair_classes.py`` on both databases of
this run, buffers and inverters only):

.. list-table::
   :header-rows: 1

   * - class
     - closed
     - ECO of the last release (run G)
     - ECO (run M)
   * - port buffers
     - 727
     - 727
     - 727
   * - scan paths
     - 5,872
     - 7,604
     - 6,217
   * - hold from clock skew
     - 2,115
     - 3,493
     - 2,249
   * - SRAM paths
     - 2,008
     - 2,040
     - 2,025
   * - long east-west nets
     - 5,996
     - 6,475
     - 6,416
   * - slew and load
     - 467
     - 986
     - 945
   * - setup
     - 8,017
     - 8,017
     - 8,017
   * - all repair cells
     - 25,220 (162,701 um2)
     - 29,374 (187,854 um2)
     - 26,628 (170,034 um2)

Hand-off views
--------------

``make views-eco`` and ``make views`` in the same clone wrote GDS, LEF
abstract, Liberty at ss, tt and ff, the netlist with and without supply
pins, SPEF at the three corners and the SDC of both modes into
``build/views-eco`` and ``build/views``. The check that every output arc is
faster at ff than at tt and at tt than at ss passed on both (862 of 862).
They were not read back into another tool.

Not run
-------

- A layout that closes clock insertion at ss (``runs/clock_03.rst``), or a
  chain order that follows the clock tree.
- The sign-off command's density check (the configuration does not ask for
  it), the inside of the SRAM macros in DRC and LVS, and glitch power.
