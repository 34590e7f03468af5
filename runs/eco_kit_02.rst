Kit-update ECO: the tree's wires kept, slow drivers upsized
===========================================================

The release ECO (run G, ``runs/eco_kit_01.rst`` and ``runs/signoff_04.rst``)
left two misses: the own clock report at the updated kit gave 4.542 ns of
insertion and 1.117 ns of skew at ss, and sign-off's electrical check found
8 slew pins over 0.75 ns at ss (worst ``_40210_/Y`` at 1.291 ns). Runs H to
J below ran ``make eco`` on a copy of the release's closed database (the
same database as run G, built from a clean clone of ``198203d``), each in a
build folder of its own, on 8 threads, with the views of ``make kit``, and
so did runs K and L. Run M is the ECO of the release run that follows
(``runs/signoff_05.rst``).

Causes
------

- Clock. Run G routed every signal net again, the 80 nets that the tree
  script builds and keeps (feeder, trunk, taps, branches) among them. Three
  trunk nets came back with 280 to 440 um of met1.
- Slew. The 8 pins were 4 nets, each driven by an ``a2111oi_0``: a banned
  ``a211oi`` widened by the swap to the five-input cell with ``D1`` tied
  low, whose four-transistor pull-up stack is slow at ss. Their nets are
  short (8 to 33 um, one ``buf_1`` load each), so no buffer helps. The
  routed repair sizes a driver to the slew that its own wire estimate gives,
  which left or took these cells at drive 0, while the extraction gave them
  0.8 to 1.5 ns; they stayed so through every round.

Run H: the tree's wires kept
----------------------------

``flow/eco_kit.tcl`` now keeps the wires of every kept clock net none of
whose cells changed (80 of 80 here), and routes the rest anew. The first
route ended clean at the first try (103 s to it). The router still moves
parts of the kept wires where it repairs near them: 75 of the 80 nets
differ from the closed database, but their total lengths by layer stayed
within 1% (met1 5,329 -> 5,309 um, met2 10,283 -> 10,337, met3 16,515 ->
16,604, met4 16,891 -> 17,008), where run G had added 280 to 440 um of met1
on each of three trunk nets. Own clock report at the updated kit
(``make flow-clock-report`` with the kit's Liberty and extraction rules, on
the result):

.. list-table::
   :header-rows: 1

   * - corner
     - closed layout, old kit
     - run G
     - run H
   * - ss insertion, skew (ns)
     - 3.606, 0.381
     - 4.542, 1.117
     - 3.844, 0.477
   * - tt insertion, skew (ns)
     - 2.060, 0.294
     - 2.714, 0.872
     - 2.178, 0.361
   * - ff insertion, skew (ns)
     - 1.399, 0.243
     - 1.909, 0.702
     - 1.477, 0.291
   * - port registers from the mean at ss (ns)
     - 0.221
     - 0.647
     - 0.297

Skew is back within 0.7 ns at every corner. Insertion at ss stays over 3.5
ns: the tree is the closed one, and the 15% of wire capacitance adds 0.24
ns to its latest sink (``runs/clock_03.rst`` on why the tree is that deep).
The slew rounds of the repair still ended with 3 nets over the limit in the
flow's own report (worst ``_40023_/Y`` 1.69 ns).

Run I: slow drivers upsized
---------------------------

``flow/eco.tcl`` (the flow's routed repair, which the ECO runs at the
updated kit) now takes the drivers of the nets still over the limit in each
slew round up by one drive, from the cell they had when reported. The flow's
report went from 10 nets over to 4 and 2, but one net stayed over
(``_40023_/Y`` 1.09 ns): the next round's repair took ``_40023_`` back to a
smaller drive, and the upsizing skipped it since it no longer matched its
reported cell.

Run J: upsized drivers kept
---------------------------

An upsized driver is now kept from later repairs (dont-touch) until the
repair ends, and may be upsized again; the slew rounds went from 3 to 5 at
most. The flow's report went from 10 nets over, to 4, to 0 in the third
slew round; seven drivers were upsized (``a2111oi_0`` to ``_1`` or ``_2``).
``make eco`` took 211 s (79 s to the first route). The closed flow's own
repair ends its first slew round with no net over the limit, so the change
leaves the closed layout as it was (the release run rebuilt it with the same
DEF, byte for byte).

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run J
   * - buffers for slew and load, setup, hold
     - 1,039, 5, 3,096
     - 917, 3, 386
   * - cells resized for slew, setup, hold
     - 835, 230, 1,006
     - 661, 109, 91
   * - worst setup at ss, hold at ss and ff (``make eco-timing``, ns)
     - +0.423, +0.544, +0.125
     - +0.300, +0.510, +0.139
   * - slew, capacitance and fanout misses (same)
     - not counted
     - 0, 0, 0
   * - own clock report at ss: insertion, skew (ns)
     - 4.542, 1.117
     - 3.844, 0.477

With the tree kept, the hold repair needed an eighth of the buffers. Setup
at ss is 0.123 ns lower than in run G (+0.300 against +0.423 ns).

Trial sign-off of run J
-----------------------

``signoff run signoff/upe_eco.toml -j 4 -D
closed=<release clone>/build/flow/results/sky130hd/upe/base --out
build/signoff/eco6_test`` on run J (its GDS by ``make eco-gds``, the
reference netlist of the release run) ran every check and ended ``SIGNOFF
FAIL upe_eco: 29 passed; failed: clocks, electrical, record``. DRC (3 of 3,
4,311 s), LVS (12 of 12), IR drop, mutants, the RTL check and the rest
passed; record failed because ``runs/signoff.csv`` had no row for
``upe_eco`` yet and the trial ran without ``--record``. The other two:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 902 s
           fail pending/*: nothing fails under the pending row upe_eco:electrical: remove the row
   FAIL  clocks       20 of 22 items passed, 1614 s
           fail slew/func/tt_025C_1v80: 165.2 ps (at most 150), u_slots.g_slot[2].counts_q[63]$_DFF_P_/CLK; 38 of 9726 pins over
           fail slew/shift/tt_025C_1v80: 165.2 ps (at most 150), u_slots.g_slot[2].counts_q[63]$_DFF_P_/CLK; 38 of 9726 pins over

Every slew item passed, so the pending row went (commit ``f9d1c04``). The
clock pins over 150 ps at tt (165 ps on the closed block's limit, where the
closed block had 135.8 ps) hang on clock gates, ``sdlclkp_4`` driving 5 to
11 registers over 100 to 170 um, and on a few leaf buffers of 21 to 27
registers. At ss the same pins see 0.24 to 0.28 ns. The repair splits a
clock net over 0.25 ns at ss by a second driver, but only behind a
one-input cell, so no gate was ever split, and the leaves stayed under 0.25.

Run K: clock gates copied, the split aimed lower
------------------------------------------------

For the ECO only, ``flow/eco_kit.mk`` now gives the repair a clock split
limit of 0.22 ns at ss (the closed flow keeps 0.25) and lets it copy a clock
gate onto the same clock, enable and test enable, except the gates whose
output is the source of a generated clock. The first round split 64 clock
nets, 49 of them behind gates. The slew rounds then ran all five: each
repair took another five-input cell to drive 0, and one net was left over
the limit (``_40023_/Y`` at 1.58 ns in the flow's report).

Run L: drive 0 of the five-input cell not used
----------------------------------------------

The closed netlist holds no ``a2111oi`` at all: all 125 come from the swap
(``a211oi_1`` and ``_2`` widened at the same drive), and every slew miss of
runs G to K was on one of them at drive 0 or 1. The ECO's repair now may
not pick ``a2111oi_0`` (``ECO_REPAIR_DONT_USE``). The first slew round
found one net over, upsized its driver (``a2111oi_1`` to ``_2``), and the
second found none. ``make eco`` took 322 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run J
     - run K
     - run L
   * - clock nets split (behind gates)
     - 1 (0)
     - 65 (49)
     - 66 (50)
   * - buffers for slew and load, setup, hold
     - 917, 3, 386
     - 917, 3, 466
     - 921, 5, 468
   * - drivers upsized in the slew rounds
     - 7
     - 9
     - 1
   * - slew rounds used, nets over after the last
     - 3, 0
     - 5, 1
     - 2, 0
   * - worst setup at ss, hold at ss and ff (``make eco-timing``, ns)
     - +0.300, +0.510, +0.139
     -
     - +0.460, +0.532, +0.141
   * - own clock report at ss: insertion, skew (ns)
     - 3.844, 0.477
     -
     - 3.849, 0.494
   * - own clock report at tt, ff: insertion, skew (ns)
     - 2.178, 0.361; 1.477, 0.291
     -
     - 2.181, 0.365; 1.480, 0.294
   * - port registers from the mean at ss (ns)
     - 0.297
     -
     - 0.295
