Release sign-off of both levels
===============================

The release run of ``make signoff`` took a clean clone of ``198203d``, with
``build/`` on a folder of its own, on 8 threads. It built the closed block to GDS (about 7 minutes), the kit update
and the ECO on the closed database (245 s), and ran the own checks of both
levels. Four things then went wrong, and the record says how each was
handled.

- A fault in the ECO's make include, pulled into the clone while the own
  checks ran, stopped the four-state runs, the bench in the four-state
  simulator and the clock report of the closed level. They were run again by
  hand in the same clone (``scripts/ci_steps.py`` with the same targets).
- The first sign-off runs failed on two gaps of the configuration:
  ``structure`` on the 80 nets with paralleled clock drivers (trunk and taps,
  not listed under ``[[allow]]``), and, at the ECO level, ``size`` and
  ``equiv`` on a reference netlist that held banned cells, which the updated
  Liberty no longer describes. The clone was brought forward to ``1a77df9``,
  which lists those drivers and gives the ECO a reference netlist synthesized
  from the RTL without the banned cells (``make eco-synth``). Nothing that
  the closed layout or the ECO depends on changed, so make rebuilt neither.
- The machine's disk filled while both runs were going, and both stopped. They
  were started again by hand in the clone with the sign-off command's own
  ``--out`` (``build/signoff/release2_upe`` and ``release2_upe_eco``),
  ``-j 7`` each, side by side, with ``--record``.
- The ECO's run was then stopped by the machine's memory limit at 848 s,
  while the hand-off views and two timing sessions ran beside the two
  sign-off runs, and there was no time to start it again.

Closed block
------------

``signoff run signoff/upe.toml -j 7 --record --out build/signoff/release2_upe``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  bench        15 of 15 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  crossings    3 of 3 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  antenna      1 of 1 items passed, 351 s
    PASS  grid         7 of 7 items passed, 560 s
    PASS  parasitics   3 of 3 items passed, 620 s
    PASS  electrical   19 of 19 items passed, 622 s
    PASS  slack        42 of 42 items passed, 626 s
    PASS  corners      12 of 12 items passed, 649 s
    PASS  placement    4 of 4 items passed, 703 s
    PASS  power        3 of 3 items passed, 723 s
    PASS  gatesim      24 of 24 items passed, 774 s
    PASS  macros       15 of 15 items passed, 844 s
    PASS  routing      6 of 6 items passed, 1072 s
    PASS  exceptions   3 of 3 items passed, 1223 s
    PASS  constrained  19 of 19 items passed, 1252 s
    PASS  clocks       22 of 22 items passed, 1253 s
    PASS  sdc          20 of 20 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1331 s
    PASS  rtl          7 of 7 items passed, 1496 s
    PASS  lvs          12 of 12 items passed, 2373 s
    PASS  drc          3 of 3 items passed, 3611 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed on the closed block, in 60
minutes beside the ECO's run, and the figures were recorded into
``runs/signoff.csv``. The project's own clock report and four-state check
still fail on this layout (below), so the block is not signed off as a
whole.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (worst over modes and corners)
     - +1.228 ns / +0.127 ns
   * - mean clock arrival of ``clk`` at ss (sign-off)
     - 3.400 ns
   * - port registers from the mean arrival
     - 0.286 ns
   * - clock-pin slew at tt
     - 135.8 ps
   * - power on the workload (typical corner)
     - 183.8 mW, of which 32.1 mW in the clock and 95.3 mW in the SRAMs
   * - static IR drop
     - 0.91 mV (0.05%)
   * - cells (synthesized, as sign-off counts them)
     - 37,346
   * - die / core area
     - 6,303,308 / 6,169,705 um2
   * - standard-cell area
     - 683,049 um2
   * - wire length
     - 6.24 m

Not checked: density (the configuration does not ask for it), the inside of
the SRAM macros in DRC and LVS, and glitch power. The IR drop is computed with
the grid fed over all its top straps, so it says little about the chip's own
drop (``doc/integration.rst`` says where the chip must feed it). 86 of 30,119
compare points of the RTL check rest on random cycles rather than a proof.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (and the bad case)
     - pass: utilization 46.0% at the floorplan, 10 macros, clock corridor
       582.4 to 682.4 um, 888 pins on their edges, 9,723 scan flops in 8
       chains of 1,215 to 1,217
   * - nets across the floorplan cuts (and the bad case)
     - **fail**: ``u_context_1`` carries 1,060 nets over 80% of 1,283 tracks
   * - scan shift simulation (and a broken chain)
     - pass: 96 bits through each of the 8 chains; chain 3 broken fails
   * - four-state run on the RTL and the placed netlist (and no reset)
     - **fail**: 25 and 30 SRAM port samples unknown on the first three edges
       of a power-up reset (DR-38); no control output unknown after reset;
       the bad cases fail as they must
   * - bench in the four-state simulator
     - pass, 12 runs
   * - clock report (and a lowered limit)
     - **fail** at ss on insertion only, see below

The clock report over every register and macro clock pin, on the routed
database with extracted parasitics::

    corner    sinks    min   mean    max   skew        macros  ports
    slow       9746  3.225  3.385  3.606  0.381  3.278- 3.493  0.221
    typical    9746  1.766  1.888  2.060  0.294  1.813- 1.994  0.172
    fast       9746  1.157  1.266  1.399  0.243  1.207- 1.361  0.134
    FAIL slow: insertion delay 3.606 ns at u_swap.port_rsp_data[39]$_DFF_P_/CLK over 3.5 ns

Global routing ended with 373 tracks of overflow (3 at most on any gcell
edge), and detailed routing with no violation.

Repair cells by class (``scripts/repair_classes.py``), buffers and inverters
only:

.. list-table::
   :header-rows: 1

   * - class
     - frozen layout, 8 slots (``signoff_03``)
     - release, after placement
     - release, final
     - ECO, final
   * - port buffers
     - 782
     - 727
     - 727
     - 727
   * - scan paths
     - 4,644
     - 1,064
     - 5,872
     - 7,604
   * - hold from clock skew
     - 1,898
     - 0
     - 2,115
     - 3,493
   * - SRAM paths
     - 2,339
     - 1,931
     - 2,008
     - 2,040
   * - long east-west nets
     - 6,593
     - 5,575
     - 5,996
     - 6,475
   * - slew and load
     - 2,324
     - 447
     - 467
     - 986
   * - setup
     - 5,511
     - 7,660
     - 8,017
     - 8,017
   * - all repair cells
     - 24,152 (160,373 um2)
     - 17,404 (114,550 um2)
     - 25,220 (162,701 um2)
     - 29,374 (187,854 um2)

The post-route ECO now adds about 150 cells where it added about 4,700,
and the slew class fell from 2,324 to 467. Hold is the class that did not
fall: the hold repair after the clock tree adds about 6,400 cells, two thirds
on scan paths. The designed tree keeps skew within 0.38 ns over the block, but
neighbouring flops of one chain sit under different taps, gates and
balancing cells, so the shift paths between them need padding. Stitching the
chains by clock branch rather than by location is the cure, and it is not
done.

Kit-update ECO
--------------

``signoff run signoff/upe_eco.toml -j 7 --record --out build/signoff/release2_upe_eco``::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  crossings    3 of 3 items passed, 334 s
    PASS  antenna      1 of 1 items passed, 440 s
    PASS  coverage     3 of 3 items passed, 441 s
    PASS  placement    4 of 4 items passed, 511 s
    PASS  parasitics   3 of 3 items passed, 652 s
    FAIL  electrical   17 of 19 items passed, 656 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst _40210_/Y 1.291 ns (at most 0.75), load_slew39499/A 1.291 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 8 pins over; worst _40210_/Y 1.291 ns (at most 0.75), load_slew39499/A 1.291 ns (at most 0.75)
    PASS  grid         7 of 7 items passed, 660 s
    PASS  slack        42 of 42 items passed, 664 s
    PASS  corners      17 of 17 items passed, 679 s
    PASS  gatesim      24 of 24 items passed, 694 s
    PASS  macros       15 of 15 items passed, 785 s
    PASS  power        3 of 3 items passed, 826 s
    PASS  frozen       4 of 4 items passed, 848 s

The run was stopped by the machine's memory limit (exit 137) at 848 s,
while the closed block's run, the hand-off views and two timing sessions
went on beside it, so routing, IR drop, clocks, the port budget checks,
mutants, the RTL check, DRC and LVS of the ECO were not reached, and the run
gave no verdict. Of the 20 checks that ran, electrical failed on 8 slew pins
at ss on long nets that the repair's buffers detour round (worst
``_40210_/Y`` 1.291 ns), and every other passed. Equivalence, size and
structure pass with the reference netlist synthesized without the banned
cells, and frozen keeps ports, pins, pin order and outline. Worst setup in
the slack check's reports is +0.283 ns (func, ss) and worst hold +0.116 ns
(ff).

The ECO's own checks: no banned instance among 72,242 (pass), the check
fails on the closed database with 13,775 (pass), the kit update's bad case
fails (pass), equivalence of the ECO netlist with the RTL (pass, 103 s), the
scan shift through the ECO netlist (pass on all 8 chains), and the clock
report at the updated kit (**fail**)::

    corner    sinks    min   mean    max   skew        macros  ports
    slow       9746  3.426  3.895  4.542  1.117  3.485- 4.373  0.647
    typical    9746  1.842  2.233  2.714  0.872  1.924- 2.620  0.482
    fast       9746  1.207  1.527  1.909  0.702  1.282- 1.849  0.381

The ECO routes every signal net anew, the trunk's included, and three trunk
nets came back with 280 to 440 um of met1 (``clk_trunk_2`` to ``_4``), where
the closed block's had at most 151 um. That, more than the 15% of
capacitance, moved the tree: the closed database timed at the new
capacitance before the ECO (``make eco-timing-start``) loses only 0.42 ns of
setup. Keeping the wires of the tree's kept nets through the ECO is the
next step. It was written and not run in this session, so it is not in the
repository.

Timing of the closed database and of the ECO at the layout tool's view
(``make eco-timing-start``, ``make eco-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - closed, old capacitance
     - closed, new capacitance
     - ECO result
   * - worst setup at ss (ns)
     - +1.194
     - +0.778
     - +0.423
   * - worst hold at ss / ff (ns)
     - +0.446 / +0.123
     - +0.489 / +0.143
     - +0.544 / +0.125
   * - slew, capacitance, fanout misses
     - 0, 0, 0
     - 0, 0, 0
     - 12, 1, 0

Not run
-------

- Any layout after this one. The trunk-wire change for the ECO and a chain
  order that follows the clock tree are left for the next run.
- The views were built for both levels (``make views``, ``make views-eco``)
  but not read back into another tool, apart from the check that each model
  is faster at ff than at tt and at tt than at ss.
