Repair cells by class, hold padding and slew after the post-route ECO
======================================================================

About a fifth of the standard-cell area of the routed block is buffers and
inverters that the repair steps added. We counted them by class on the
layout that ``signoff_03`` judged and on a fresh run of the 4-slot netlist,
found the cause of each class, and changed the post-route ECO where the
cause lies in it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - ``baseline``
     - the layout of ``signoff_03`` (8 slots, ``runs/route_03.rst``), read only
   * - ``main4``
     - ``make flow-gds`` of ``846d7d7`` (4 slots, 37,356 cells), seed 17,
       4 threads, on a shared machine
   * - ``eco1`` to ``eco3``
     - the ECO of this change on the routed database of ``main4``
       (``5_3_fillcell.odb``), with everything before it kept. ``eco3`` ran
       the committed script before its extra rounds learned to stop when idle,
       so it ran one idle round more. The committed script, run again on the
       same database, added the same cells and reported setup +0.564 ns and
       hold +0.124 ns. Sign-off ran as
       ``build/signoff/slack_main4`` and ``slack_eco3`` (``--only
       slack,electrical``).

``scripts/repair_classes.py`` counts the classes. It runs
``scripts/repair_classes.tcl`` in the layout tool (``--tool`` takes
``LAYOUT_TCL`` of ``tools/tools.mk``) on each database given, and with
``--libs``, ``--sdc`` and ``--set-rc`` it also times each hold cell at the
corner of those libraries. The figures below come from the fast corner with
the committed functional constraints and the scan inputs freed.

Classes
-------

Every buffer and inverter (also delay cells) with one input and one output is
taken in. Cells of the synthesized netlist (``_N_``, ``u_*``) and of the
clock tree (``clkbuf_*``, ``clkload*``, the ECO's ``*_splitN`` and every cell
that drives a clock pin) are counted apart. A chain of such cells forms a
tree from the first driver that is not one of them, and each cell is judged
by where its tree starts and by the loads below it. The first rule that holds
gives the class.

.. list-table::
   :header-rows: 1

   * - order
     - class
     - rule
   * - 1
     - port buffers
     - named ``inputN`` or ``outputN``
   * - 2
     - scan paths
     - every load below is a scan data or scan enable pin, or the tree starts
       at ``scan_en`` or ``scan_mode``
   * - 3
     - hold from clock skew
     - named ``holdN`` (the flow's hold repair)
   * - 4
     - SRAM paths
     - the tree starts at an SRAM output, or an SRAM pin is among the loads
   * - 5
     - long east-west nets
     - the tree spans at least 500 um east to west, and no less than north to
       south
   * - 6
     - slew and load
     - named ``load_slewN``, ``max_capN``, ``max_lengthN``, ``wireN`` or
       ``fanoutN``
   * - 7
     - setup
     - named ``rebufferN``, ``splitN``, ``cloneN`` or ``remapN``
   * - 8
     - other
     - the rest (antenna buffers ``antbufN`` off long nets)

Counts
------

Cells and area of each class. The die of ``main4`` is 4,984 by 1,265 um.

.. list-table:: Repair cells (cells / um2)
   :header-rows: 1

   * - class
     - ``baseline`` final
     - ``main4`` placed
     - ``main4`` tree
     - ``main4`` routed
     - ``main4`` after ECO
     - ``eco3`` after ECO
   * - port buffers
     - 782 / 5,637
     - 717 / 3,161
     - 712 / 5,353
     - 712 / 5,232
     - 712 / 5,277
     - 712 / 5,232
   * - scan paths
     - 4,644 / 23,392
     - 1,008 / 6,958
     - 1,495 / 9,099
     - 1,855 / 11,783
     - 3,966 / 20,974
     - 2,032 / 12,819
   * - hold from clock skew
     - 1,898 / 8,291
     - 0 / 0
     - 140 / 616
     - 663 / 3,366
     - 3,010 / 12,725
     - 715 / 3,612
   * - SRAM paths
     - 2,339 / 18,754
     - 2,138 / 15,883
     - 2,105 / 17,188
     - 2,153 / 17,735
     - 2,155 / 17,761
     - 2,155 / 17,761
   * - long east-west nets
     - 6,593 / 60,575
     - 4,663 / 42,876
     - 4,682 / 43,228
     - 5,528 / 51,760
     - 5,748 / 53,548
     - 5,645 / 53,015
   * - slew and load
     - 2,324 / 14,784
     - 2,163 / 13,339
     - 2,013 / 12,416
     - 2,194 / 14,387
     - 2,246 / 14,701
     - 2,233 / 14,663
   * - setup
     - 5,511 / 28,304
     - 3,383 / 16,156
     - 3,573 / 17,534
     - 3,812 / 19,736
     - 3,812 / 19,759
     - 3,812 / 19,770
   * - other
     - 61 / 636
     - 0 / 0
     - 0 / 0
     - 31 / 338
     - 31 / 338
     - 31 / 338
   * - all repair cells
     - 24,152 / 160,373
     - 14,072 / 98,374
     - 14,720 / 105,433
     - 16,948 / 124,335
     - 21,680 / 145,081
     - 17,335 / 127,209

The old ECO added 4,732 cells to ``main4`` (4,401 of them hold buffers) and
4,286 to ``baseline``. ``eco3`` added 387.

Cause and fix by class
----------------------

- Hold from clock skew and hold on scan paths. Every hold cell pads a path
  whose clock takes a share of the check: the median of capture less launch
  arrival, less the reconvergence credit, plus the 0.05 ns hold uncertainty,
  is 0.13 to 0.15 ns, and 93 to 100% of the cells sit on paths where it is
  0.1 ns or more (``main4`` after the tree and after routing). A direct link
  from one scan flop to the next then needs padding to reach the 0.15 ns
  margin. The old ECO found 208 ends under the margin in its first round and
  added 3,662 buffers, because the layout tool's hold repair also pads ends
  that already meet the margin. The ECO now pads only the ends under it
  (option in ``tools/eco.tcl``), which took the ECO's hold buffers from
  4,401 to 176. The stitch order (by place, before the tree exists)
  and the tree's skew are the remaining cause. Ordering each chain by clock
  leaf after the tree was not tried.
- The delay cell ``dlygate4sd1`` is left out of the ECO's hold repair, since
  the kit update bans it. The hold repairs after the tree and at global route
  still use it (113 cells at global route in ``main4``).
- Long east-west nets. The units talk across the 5 mm die between the lookup
  macros in the west and the packet macros in the east, and 5,500 repair cells
  sit on trees that span 0.5 mm or more. The first global route ends with an
  overflow of 3,350 tracks, and the detours below lie in the middle band.
  This belongs to the floorplan. A larger driver does not help, because
  these wires are resistive over their length.
- Setup. Repair after placement starts from -2.80 ns at ideal clocks and adds
  9,512 buffers while it takes out 4,913, and resizes 21,523 cells, which
  leaves +2.39 ns. Of its 9,280 ``rebufferN`` cells that remain after global
  route, the rules count 3,883 as long nets, 1,800 as SRAM paths and 3,044 as
  setup. Not changed here.
- SRAM paths. The SRAMs stand at the two ends of the die, and their data and
  addresses run to logic in between. Not changed here.
- Slew and load, port buffers. The remaining repair of slew, and one buffer at
  each port that switches, which sign-off asks for. Not changed.

Slew pins at ss
---------------

On ``baseline`` the four pins of ``signoff_03`` are two nets, each from one
repair buffer to the next::

    net32344  load_slew37111 (clkbuf_8) -> load_slew42020   86 um apart, 1,514 um of wire
    net36846  load_slew41631 (buf_6)    -> load_slew42026   84 um apart, 1,383 um of wire

The router took them round the crowded middle of the die. The last round of
the ECO made them, and nothing repaired them after their routing. ``main4``
ends the old ECO with 25 pins over 0.75 ns at ss in the flow's own report and
24 at sign-off (worst ``antbuf35576/A`` 2.477 ns), all of the same kind.

``eco1`` added rounds after the last one that reroute the nets over the limit
and repair them. Each new net was again routed round the same spot, up to
2.2 mm for 75 um between its pins, and the last report had 10 pins over the
limit (worst 3.67 ns) and a setup miss of -2.23 ns on those nets. ``eco2``
and ``eco3`` bound every net that a round reroutes to twice its pin box, or
that and 100 um (set in ``tools/eco.tcl``), so that it is
routed first and gives way last. After the second round one pin was left
(``load_slew3922/A`` 0.88 ns), and the first extra round cleared it.

``eco3`` also reads the constraints again before the first round, so that the
output and input budgets follow the tree as the router left it, as sign-off
reads them. Its first round then found 163 ends under the hold margin, not
208, and its second 20, not 186. Its extra rounds also repair hold, and end
once a round changes nothing. Two ends stay under the margin: the repair
cannot pad ``u_sched.out_dec_align[0]$_DFF_P_/SCD`` (+0.124 ns), and on
``u_inp.input_stream[5]$_DFF_P_/D`` the slew repair and the hold repair
resize the same driver up and down again.

On sign-off, ``eco3`` passes every slew and capacitance item at every corner
and mode (the only failure of the group is the pending row for the old slew
pins, now removed), with setup +0.517 ns at ss (``u_outp.term_valid``) and
hold +0.117 ns (``u_sched.out_dec_align[0]``, func and shift).

.. list-table:: ECO runs on ``main4``
   :header-rows: 1

   * - figure
     - old ECO
     - ``eco1``
     - ``eco2``
     - ``eco3``
   * - hold buffers added, by round
     - 3,662, 553, 186
     - 211, 192, 10, 3, last round's log not kept
     - 211, 199, 50, 1
     - 152, 19, 5, 0
   * - nets rerouted, by round
     - 7,305, 1,450, 527
     - 1,118, 586, 141, 117, last round's log not kept
     - 1,118, 565, 169, 3
     - 1,003, 203, 24, 1
   * - slew / capacitance pins over at ss, flow's report
     - 25 / 2
     - 10 / 2
     - 0 / 0
     - 0 / 0
   * - worst setup at ss / hold, flow's reports (ns)
     - +0.35 / +0.18
     - -2.23 / +0.15
     - no miss / +0.12
     - +0.56 / +0.12
   * - slew pins at ss, sign-off
     - 24
     - not run
     - not run
     - 0 (no slew or capacitance miss at any corner)
   * - setup at ss / hold, sign-off (ns)
     - +0.258 / +0.172
     - not run
     - not run
     - +0.517 / +0.117

Hold margin
-----------

We compared the flow's final hold with sign-off's on ``baseline``, endpoint by
endpoint. The ECO of ``baseline`` judged hold with the slow extraction at both
corners and with the constraints that the flow wrote at global route.
Sign-off reads the committed constraints, with the minimum extraction at the
fast corner.
``scripts/hold_correlation.py`` replays both views in the layout tool and a
third with every wire capacitance raised by 15% (the kit update raises met1 to
met4, which carry every signal), and compares each end with the tables of a
sign-off run on the same layout (``signoff run signoff/upe.toml --only slack
--out build/signoff/slack_baseline -D results=...``). Its run is
``hold_baseline``.

.. list-table:: Worst hold, ``baseline`` (fast corner)
   :header-rows: 1

   * - view
     - worst hold (ns)
     - at
   * - flow's final report (``5_4_eco.rpt``)
     - +0.18
     -
   * - replay of the ECO's view
     - +0.180
     - ``u_lookup.cd_stream[3]$_DFF_P_/D``
   * - replay with sign-off's extraction and constraints
     - +0.176
     - same
   * - sign-off, func and shift (``slack_baseline``)
     - +0.1719
     - same
   * - the same with wire capacitance +15%
     - +0.178
     - same

.. list-table:: Differences per endpoint, 11,609 ends under 0.3 ns at sign-off (ns)
   :header-rows: 1

   * - difference
     - least
     - median
     - 99th percentile
     - most
   * - ECO's view less sign-off
     - -0.027
     - +0.014
     - +0.069
     - +0.109
   * - +15% capacitance less as built
     - -0.012
     - +0.005
     - +0.021
     - +0.034

The flow reads hold up to 0.109 ns higher than sign-off, and the kit
update's capacitance takes up to 0.012 ns more. An end that the flow leaves
at the margin therefore keeps at least 0.15 - 0.109 - 0.012 = 0.029 ns at
sign-off after the kit update. The margin stays at 0.15 ns. A margin under
0.121 ns would not cover the worst end. Reading the fast corner with the
minimum extraction in the ECO would take most of the 0.109 ns out (the
replay with it is within 0.051 ns of sign-off) and would allow a smaller
margin and fewer hold cells. That was not tried. On ``main4`` with ``eco3``
the two agree within 0.007 ns at the worst end (+0.124 ns in the flow,
+0.117 ns at sign-off), which lies under the margin because the repair could
not pad it.

Setup at ss is another matter. On ``main4`` sign-off read +0.258 ns
(``link_tx_data[79]``) where the flow's final report read +0.35 ns. A session
of ours that read the constraints again, so that the output budgets follow
the tree as built, gave +0.318 ns, and the rest is extraction. The output path
itself has nothing left to repair (a register, the port buffer and the wire),
so its slack follows from the hold cells and the tree. The ECO now reads the
constraints again and aims at 0.5 ns of setup slack, and with far fewer hold
cells ``eco3`` ends at +0.56 ns in the flow and +0.517 ns at sign-off.

A session like the replays above, with setup reported at ss, lost 0.55 ns on
its worst setup path with 15% more wire capacitance
(``u_lookup.entry_inslot[9]$_DFFE_PP0P_/D`` on ``baseline``, +0.291 to
-0.259 ns). If that holds at sign-off, the 0.3 ns kept for the kit update
does not cover the long nets.

Not run or not met
------------------

- The new ECO ran on ``main4``'s routed database only. Fill and the final
  report ran on its result, but not the GDS, DRC, LVS, antennas, clocks or
  equivalence, and no whole flow from synthesis was run with it.
- The hold repairs after the tree and at global route still pad with
  ``dlygate4sd1`` and still pad ends that meet the margin. Only the ECO
  changed.
- The class rules use names and loads. A buffer that setup repair put on a
  scan path counts as scan, and a hold cell on a long net counts as hold.
- The correlation holds for the ``baseline`` layout. It was not repeated on
  the 4-slot layout.
- The two setup sessions above are not in the repository. They load both
  corners in one session, and their setup at ss reads 0.27 ns under
  sign-off's on ``baseline``, so their kit-update figure is only a guide.
- The DEF written by the final report was signed off for timing and
  electrical checks only, and ``signoff/pending`` lost its slew row on that
  evidence.
