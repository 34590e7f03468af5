Repair cells of release 1.1 by class and cause
==============================================

The closed block of release 1.1 (``runs/signoff_06.rst``) holds 63,402 placed
cells on 665,673 um2 of standard-cell area. Of these, 22,783 cells and
147,376 um2 are repair cells in the classes of ``scripts/repair_classes.py``,
while sign-off reads +1.032 ns of setup slack at ss and +0.129 ns of hold
slack. Before the flow is changed to recover area and power, we recorded on
this layout which stage put each class in, what the timing was when it went
in and at sign-off, and what each class repairs. Nothing was changed in the
flow or the release build.

Runs
----

Every figure below comes from the release 1.1 build, from a clean clone of
``fe4f62e`` (``runs/signoff_06.rst``), and from its sign-off folder, both
read only. The scripts are in ``scripts/diagnosis``. With the release build
in a folder of its own, one command makes all of them::

    make diagnosis DIAGNOSIS_BUILD=<release build> DIAGNOSIS_OUT=<output folder>

The target runs ``scripts/diagnosis/run_all.sh`` with the layout tool as
``LAYOUT_TOOL`` (``LAYOUT_TCL`` of ``tools/tools.mk``). The sign-off folder
is ``signoff/upe`` of the build unless ``DIAGNOSIS_SIGNOFF`` is given, and
the output goes to ``build/diagnosis`` unless ``DIAGNOSIS_OUT`` is given. A
run takes about 4 minutes on 4 threads. The output holds one folder per
section, each with a ``summary.txt``, and the instance list of every stage
database in ``names/``. We ran ``make diagnosis`` once more on the same
build, and every figure quoted here came out the same.

.. list-table::
   :header-rows: 1

   * - script
     - database, corner and parasitics
     - output
   * - ``scripts/diagnosis/stage_names.tcl``
     - ``3_2_place_iop`` to ``5_route``, instance names and masters
     - ``names/``
   * - ``scripts/repair_classes.py``
     - ``6_final.odb``
     - ``classes/``
   * - ``scripts/diagnosis/repair_stages.py``
     - instance lists of ``3_3`` to ``5_route``
     - ``stage/summary.txt``
   * - ``scripts/diagnosis/run_stages.sh``, ``cell_timing.tcl``,
       ``session.tcl``
     - ``3_2``, ``3_3``, ``3_4``, ``3_6`` at ss with placement estimates and
       ideal clocks. ``4_1`` at ss and ff with placement estimates, ``5_1``
       with global-route estimates, ``5_3_fillcell`` and ``5_route`` with the
       flow's extraction rules, ``6_final`` with sign-off's ss and ff SPEF,
       all with propagated clocks
     - ``timing/``
   * - ``scripts/diagnosis/stage_slack.py``
     - the stage tables of ``timing/`` and ``stage/cells.tsv``
     - ``stage/slack.txt``
   * - ``scripts/diagnosis/cell_nets.tcl``, ``setup_paths.py``
     - ``6_final.odb`` at ss, sign-off's SPEF and placement estimates
     - ``setup/summary.txt``
   * - ``scripts/diagnosis/run_removal.sh``, ``removal.tcl``,
       ``spef_subset.py``
     - ``6_final.odb`` in memory, ss or ff, see the removal section
     - ``removal/summary.txt``
   * - ``scripts/diagnosis/scan_hops.tcl``, ``scan_hops.py``
     - ``6_final.odb`` at ff, sign-off's ff SPEF
     - ``scan/summary.txt``
   * - ``scripts/diagnosis/sram_pins.tcl``, ``sram_pins.py``
     - ``6_final.odb`` at ss and ff, sign-off's SPEF
     - ``sram/summary.txt``
   * - ``scripts/diagnosis/layer_lengths.tcl``, ``long_nets.py``
     - ``5_route.odb`` wires, sign-off's ss SPEF, ss Liberty
     - ``long/summary.txt``
   * - ``scripts/diagnosis/gate_sizes.py``
     - ``6_final`` at ss with sign-off's SPEF
     - ``sizing/summary.txt``

Every timing run reads the committed functional constraints
(``constraints/upe_func.sdc``), with ``::clock_tree_built`` set from the
clock tree on, the ss or ff standard cells and the run-time SRAM views of the
build. The sign-off view of ``6_final.odb`` reproduces sign-off's worst
figures: setup +1.03 ns at ss and hold +0.13 ns at ff (sign-off +1.032 and
+0.1285).

Inserting stage
---------------

A cell's stage is the first stage database whose instance list holds its
name. The class is that of the committed rules on ``6_final.odb``. Cells and
um2 per class and stage:

.. list-table:: Repair cells of the closed block by inserting stage (``stage/summary.txt``)
   :header-rows: 1

   * - class
     - global placement (3_3)
     - placement resize (3_4)
     - placement repair (3_6)
     - clock tree (4_1)
     - global route (5_1)
     - post-route ECO
     - all
   * - port buffers
     - 727 / 5,066
     -
     -
     -
     -
     -
     - 727
   * - scan paths
     - 786 / 5,091
     - 90 / 764
     - 190 / 1,206
     - 2,488 / 12,195
     - 431 / 1,923
     - 121 / 980
     - 4,106
   * - hold from clock skew
     -
     -
     -
     - 1,112 / 6,207
     - 192 / 745
     - 20 / 75
     - 1,324
   * - SRAM paths
     - 1,525 / 11,432
     - 124 / 893
     - 281 / 1,824
     - 41 / 617
     - 31 / 225
     -
     - 2,002
   * - long east-west nets
     - 4,437 / 39,457
     - 176 / 1,338
     - 928 / 7,597
     - 410 / 3,273
     - 71 / 878
     - 16 / 190
     - 6,038
   * - slew and load
     -
     - 444 / 2,452
     -
     -
     - 12 / 100
     - 4 / 19
     - 460
   * - setup
     - 5,727 / 30,088
     -
     - 1,819 / 9,520
     - 567 / 3,102
     -
     -
     - 8,113
   * - other
     -
     -
     -
     -
     - 12 / 110
     - 1 (detailed route)
     - 13
   * - all
     - 13,202
     - 834
     - 3,218
     - 4,618
     - 749
     - 161 and 1
     - 22,783

Global placement put in 58% of the repair cells. Its timing-driven
iterations buffer and resize, and the buffering stays. 16,342 ``rebufferN``
cells appear in ``3_3_place_gp.odb``, and 12,475 of them are in the final
database. The flow log of that stage gives a placed area 29.96% above the
synthesized one. Most of it (+27.2%) went in at the first timing-driven
step, at 33 to 46% overflow, and at iteration 193, with 29% overflow, the
worst slack was still -4.95 ns.
The flow's report at the end of the stage reads::

    tns max -869.31
    wns max -2.40
    worst slack min -0.05

Slack when the cells went in
----------------------------

Each stage database holds the design after the repair of that stage, so the
slack read there is the slack the path kept right after the cell went in. For
the setup class we also read the slack of the first driver ahead of the new
cells in the stage database before (the root driver), which is the slack the
repair started from (at ideal clocks for the placement databases). Setup is
at ss, hold at ff. Values are p10 / median /
p90 in ns (``stage/slack.txt``).

.. list-table:: Worst slack through the repair cells
   :header-rows: 1

   * - class, figure
     - cells timed
     - at the inserting stage
     - at sign-off
   * - port buffers, setup
     - 726
     - +4.08 / +5.94 / +6.56
     - +3.18 / +5.01 / +5.80
   * - scan paths, hold (hold cells)
     - 2,878
     - +0.179 / +0.201 / +0.227
     - +0.178 / +0.199 / +0.228
   * - scan paths, setup
     - 2,998
     - +10.39 / +10.72 / +10.86
     - +10.32 / +10.69 / +10.84
   * - hold from clock skew, hold
     - 1,324
     - +0.177 / +0.213 / +0.312
     - +0.178 / +0.212 / +0.317
   * - SRAM paths, setup
     - 1,985
     - +4.30 / +7.65 / +10.50
     - +4.23 / +7.42 / +9.92
   * - long east-west nets, setup
     - 6,038
     - +2.33 / +7.23 / +9.54
     - +2.31 / +6.61 / +9.12
   * - slew and load, load slew (ns)
     - 460
     - 0.214 / 0.347 / 0.469
     - 0.198 / 0.310 / 0.396
   * - setup, setup
     - 8,113
     - +1.50 / +3.63 / +9.51
     - +1.80 / +3.54 / +9.22
   * - other, setup
     - 13
     - +2.34 / +5.17 / +7.08
     - +2.25 / +5.21 / +7.23

.. list-table:: Setup class by inserting stage, setup slack at ss (ns)
   :header-rows: 1

   * - stage
     - cells
     - root driver, stage before
     - at the inserting stage
     - at sign-off
   * - global placement
     - 5,727
     - -8.50 / +1.85 / +9.09
     - +1.24 / +3.80 / +9.96
     - +2.01 / +3.99 / +9.57
   * - placement repair
     - 1,819
     - +0.61 / +2.63 / +7.57
     - +2.52 / +3.74 / +7.60
     - +1.57 / +3.05 / +7.01
   * - clock tree
     - 567
     - +2.32 / +3.11 / +4.72
     - +1.60 / +2.85 / +6.71
     - +1.57 / +2.51 / +6.29

The stage before global placement (``3_2_place_iop``) has no buffering at
all and reads -38.0 ns, so its column for that stage only says that some
paths were far off before placement. The placement repair started from
``3_4_place_resized`` with 7 failing endpoints (-0.37 ns, -1.90 ns TNS) and,
by its own log, removed 4,804 buffers, inserted 3,324 and resized 22,900 cells
(16,537 up) on the way to +2.04 ns at ideal clocks. Its new setup-class cells
sit on paths whose driver already had +2.63 ns (median). The tree stage
repaired 385 endpoints after the tree went in and added 976 ``rebufferN``.

Every class keeps its slack from insertion to sign-off within about 1 ns at
the median. The setup class sits on paths with +3.5 ns median and +1.8 ns at
the 10th percentile at sign-off.

Setup class and rebuffer cells
------------------------------

Paths
~~~~~

Worst setup path through the output of each cell at sign-off, grouped by the
top-level unit of its start and end (``setup/summary.txt``):

.. list-table:: Setup class (8,113 cells, 81 groups)
   :header-rows: 1

   * - start unit to end unit
     - cells
     - median slack at the inserting stage (ns)
     - median slack at sign-off (ns)
   * - ``u_inp`` to ``u_inp``
     - 1,818
     - +5.13
     - +5.19
   * - ``u_swap`` to ``u_swap``
     - 890
     - +3.75
     - +3.74
   * - ``u_lookup`` to ``u_swap``
     - 656
     - +4.26
     - +3.97
   * - ``u_outp`` to ``u_outp``
     - 553
     - +6.54
     - +6.29
   * - ``u_rx`` to ``u_outp``
     - 530
     - +2.73
     - +2.91
   * - ``u_lookup`` to ``u_lookup``
     - 526
     - +3.05
     - +2.54
   * - ``u_lookup`` to ``u_tx``
     - 462
     - +2.20
     - +2.05
   * - ``u_sched`` to ``u_tx``
     - 323
     - +2.23
     - +2.03
   * - ``u_sched`` to ``u_sched``
     - 193
     - +5.09
     - +5.18
   * - ``u_swap`` to ``u_lookup``
     - 181
     - +7.48
     - +6.56

Over all 16,194 ``rebufferN`` cells the order is much the same (``u_inp`` to
``u_inp`` 3,053, ``u_swap`` to ``u_swap`` 1,870, ``u_outp`` to ``u_outp``
1,718, ``u_lookup`` to ``u_lookup`` 904), and 891 of them sit on nets that
are constant in the functional mode (scan enable trees). The largest groups
stay inside one unit, and the median slack there is 3 to 8 ns. The
cross-die groups (``u_lookup`` and ``u_sched`` to ``u_tx``, ``u_rx`` to
``u_outp``) are the tightest at about +2 ns.

Placement estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``6_final.odb`` we timed the same cells once with sign-off's ss SPEF and
once with ``estimate_parasitics -placement`` after ``setRC.tcl``, and
compared the output net of each cell. Wire delay is the arrival at the
latest load less the arrival at the driver. Ratios are estimate over
extraction, p10 / median / p90.

.. list-table::
   :header-rows: 1

   * - cells
     - wire capacitance
     - net capacitance
     - wire delay
   * - setup class
     - 0.70 / 0.84 / 1.04 (7,688 nets)
     - 0.76 / 0.91 / 1.02 (8,113)
     - 0.42 / 0.57 / 1.20 (4,637)
   * - all ``rebufferN``
     - 0.66 / 0.83 / 1.07 (15,608)
     - 0.71 / 0.89 / 1.04 (16,194)
     - 0.41 / 0.59 / 1.45 (11,391)

Nets under 1 fF of wire or 2 ps of wire delay are left out. The estimate is
low, not high. It gives 16% less wire capacitance and about half the wire
delay at the median. Over the whole final database it reads +1.19 ns at ss
against +1.03 ns with sign-off's SPEF. The setup class therefore does not come
from pessimistic estimates on the finished placement.

Removal trial
~~~~~~~~~~~~~

We loaded ``6_final.odb``, removed the listed buffers with
``remove_buffers`` and an explicit list, and timed at ss. Inverters of the
list stay, because one inverter cannot be removed alone. Two sets of
parasitics were used after the removal:

- The estimates run uses ``estimate_parasitics -placement`` for every net,
  before and after.
- The hybrid run reads sign-off's ss SPEF for every net that the removal left
  alone, and then the placement estimate of the changed nets, taken from the
  SPEF that the estimates run wrote. Of the 4,499 changed nets of the second
  list, 146 are scan-enable nets, constant in this mode, that the estimate
  does not write. They keep sign-off's figures and carry no timing.

.. list-table:: Removal on the final database at ss (``removal/summary.txt``)
   :header-rows: 1

   * - figure
     - as built
     - setup class removed
     - global-placement ``rebufferN`` removed
   * - buffers removed (um2)
     -
     - 4,788 (25,606)
     - 5,004 (28,052)
   * - inverters kept
     -
     - 3,325
     - 7,471
   * - WNS / TNS, estimates (ns)
     - +1.19 / 0
     - -4.76 / -2,310
     - -6.19 / -2,532
   * - WNS / TNS, hybrid (ns)
     - +1.03 / 0
     - -4.88 / -2,628
     - -6.10 / -2,619
   * - failing setup endpoints, hybrid
     - 0
     - 1,767
     - 1,532
   * - slew and capacitance violators, hybrid
     - 0
     - 9,927
     - 11,351
   * - after a slew and load repair (``repair_design``), estimates
     -
     - +0.10 ns, no TNS, 2,220 buffers (11,390 um2) back
     - +0.35 ns, no TNS, 2,293 buffers (12,446 um2) back

The area back is the change of the design area that the repair run reports.
Taking the buffers out alone breaks timing, because their drivers then see the
whole wire and fanout, and almost 10,000 pins go over the slew and load
limits. After a slew and load repair on the estimates (not legalized, not
routed), timing closes again with about half of the removed area back. About
14,200 um2 of the setup class and 15,600 um2 of the global-placement buffering
is therefore area that timing at this placement does not need. The remaining
slack of +0.10 ns at estimates is below the 0.5 ns that the post-route ECO
aims at, so a real flow change will give some of it back.

Scan paths and hold
-------------------

The scan chain file (``flow/placed/scan_chains.txt``) has a header line and
one line per element (chain, order, instance, clock, cell): 8 chains of 1,215
to 1,217 elements, 3 of them lockup latches (``dlxtn``). Of its 9,718 hops,
9,716 run straight from one flop's output to the next one's scan data pin
(``SCD``, the latch's ``D``). For each hop we walked both clock pins up the
tree and counted the hold cells between the two flops. Skew is the mean of
early and late clock arrival at the capture pin less that at the launch pin,
at ff with sign-off's ff SPEF and propagated clocks. Each hop is counted under
the highest level at which the two clock paths part.

.. list-table:: Scan hops at ff (``scan/summary.txt``)
   :header-rows: 1

   * - the two flops
     - hops
     - hops with hold cells
     - hold cells
     - skew p10 / median / p90 (ns)
   * - on one leaf net
     - 4,222
     - 835
     - 905
     - 0.000 / 0.000 / 0.000
   * - on different leaf nets of one branch
     - 711
     - 156
     - 158
     - -0.012 / 0.000 / +0.014
   * - on different branches of one tap
     - 298
     - 91
     - 92
     - -0.028 / 0.000 / +0.035
   * - on different taps
     - 324
     - 98
     - 105
     - -0.037 / +0.001 / +0.034
   * - behind different clock gates (or one gated)
     - 4,163
     - 1,903
     - 2,042
     - -0.037 / 0.000 / +0.035
   * - all
     - 9,718
     - 3,083
     - 3,302
     - -0.020 / 0.000 / +0.021

Crossing hops (5,496) hold 2,397 hold cells, and hops within one leaf net
hold 905. Hold cells per hop grow with skew (0.24 under zero skew, 0.35 from
0 to 0.02 ns, 0.75 from 0.02 to 0.05 ns, about 1 above 0.05 ns), but only 233
hops see more than 0.05 ns, and 2,503 of the 3,302 hold cells sit on hops
with less than 0.02 ns. 3,302 of the 4,202 hold cells of the database lie on
scan hops.

Removing hold cells at ff (hybrid parasitics as above, ff SPEF) shows what
they buy. The functional and the shift constraints give the same ends within
a few counts.

.. list-table:: Hold after removing hold cells, ff, functional constraints
   :header-rows: 1

   * - figure
     - as built
     - scan-class hold cells removed
     - every ``holdN`` removed
   * - cells removed (um2)
     -
     - 2,878 (13,663)
     - 4,202 (20,690)
   * - worst hold, hybrid (ns)
     - +0.13
     - +0.01
     - -0.11
   * - ends under 0 / 0.05 / 0.10 / 0.15 ns
     - 0 / 0 / 0 / 0
     - 0 / 11 / 215 / 1,713
     - 31 / 108 / 468 / 2,715

The scan hold cells are not needed for zero hold slack at sign-off's view. A
direct link from one flop to the next keeps at least +0.01 ns at ff. They are
there because the flow pads every end to the 0.15 ns hold margin
(``HOLD_SLACK_MARGIN``), which ``runs/repair_01.rst`` set to cover the flow's
view of hold reading up to 0.109 ns above sign-off's. Clock skew between
chain neighbours is small, and gates and taps do not change that.

SRAM paths
----------

For every signal pin of the ten macros we walked back from an input to the
first cell that is not a buffer or inverter, and forward from an output
through its whole repeater tree (``sram/summary.txt``, sign-off SPEF, min /
median / max):

.. list-table:: SRAM pins in use
   :header-rows: 1

   * - pins
     - count
     - slew at ss (ns)
     - setup at ss (ns)
     - hold at ff (ns)
     - repair cells of the class
   * - ``addr0``, ``addr1``
     - 176
     - 0.094 / 0.38 / 0.590
     - +2.71 / +8.9 / +10.73
     - +0.219 / +0.69 / +1.26
     - 453 (435 ``rebufferN``)
   * - ``din0``
     - 272
     - 0.181 / 0.399 / 0.549
     - +2.95 / +9.09 / +10.83
     - +0.200 / +0.504 / +1.74
     - 983 (918 ``rebufferN``)
   * - ``csb0``, ``csb1``, ``web0``
     - 30
     - up to 0.535
     - +1.61 and more
     - +0.289 and more
     - 70 (69 ``rebufferN``)
   * - ``dout0``, ``dout1`` (read data)
     - 379
     - 0.003 / 0.005 / 0.011
     - +3.54 / +4.6 / +5.22
     - (launch)
     - 427 (358 ``rebufferN``, 67 ``max_capN``)

1,933 of the 2,002 SRAM-class cells sit between a macro pin and its first
other cell. 1,506 of them serve the write side and 427 the read data. Most
went in during global placement (1,525 cells).

- Read data after the falling edge. The ``dout`` paths keep +3.5 to +5.2 ns
  at ss, so the half cycle is not what these cells repair. The SRAM view
  limits ``dout`` to 27.56 fF (``max_capacitance``), and 223 of the 379 read
  data trees hold more than that behind their pin (median 38.5 fF, at most
  280 fF). Each of those needs one buffer at the pin, which the model does
  ask for. The 67 ``max_capN`` cells do exactly that. The other 358 are
  timing-driven buffering of the same trees.
- Hold at the SRAM inputs needs no repair. The least hold slack of an input
  pin at ff is +0.200 ns, and the view's hold values are negative
  (-0.056 ns). No hold cell sits on an SRAM input.
- Slew on nets into SRAM pins is no reason either. Of 512 input pins, 474
  exceed the 40 ps that the kit's view sets on ``addr`` and ``wmask``. The
  run-time view drops that limit and the design-wide 0.75 ns holds (the worst
  pin reads 0.590 ns), so the input cells do not follow from a pin limit
  either. They are the global-placement buffering of long nets to macros at
  both ends of the strip, with +9 ns of median setup slack at the pin.

Long east-west nets
-------------------

The 6,038 cells of this class lie on trees that span at least 500 um east to
west. We measured, for each of them, the distance from its driver to the
cell, and took the routed length of every net of these trees per layer from
the wire shapes of ``5_route.odb`` (``long/summary.txt``).

Layer RC comes from sign-off's ss extraction. For nets of 200 um or more with
90% of their length on one layer, we fit a line through total resistance and
total capacitance against routed length. Its slope leaves out the vias at the
ends.

.. list-table:: Per-um RC, sign-off's extraction
   :header-rows: 1

   * - layer
     - nets
     - r (ohm/um)
     - c (fF/um)
   * - met1
     - 528
     - 1.672
     - 0.160
   * - met2
     - 73
     - 1.621
     - 0.126
   * - met3
     - 520
     - 0.322
     - 0.159
   * - met4
     - 269
     - 0.325
     - 0.198

For a segment of length ``l`` between two equal repeaters we take
``t = d0 + Rd (c l + Cin) + 0.38 r c l^2 + 0.69 r Cin l``, with ``Rd`` and
``d0`` from a straight line through the ss delay table of the buffer
(input slew 0.224 ns, loads 6.7 to 89 fF) and ``Cin`` its input
capacitance. The delay per length is least at
``l_opt = sqrt((d0 + Rd Cin) / (0.38 r c))``.

.. list-table:: Repeater optimum at ss
   :header-rows: 1

   * - buffer
     - Rd (kohm) / d0 (ps) / Cin (fF)
     - l_opt met3 / met4 (um)
     - length at 0.75 ns output slew, met3 / met4 (um)
   * - ``buf_4``
     - 2.47 / 276 / 2.41
     - 3,813 / 3,397
     - 1,075 / 863
   * - ``buf_8``
     - 1.54 / 240 / 6.86
     - 3,596 / 3,204
     - 1,888 / 1,515

The slew length is where the table's output transition reaches the design
limit, without the wire's own resistance. On met1 the optimum is about
1,600 um.

.. list-table:: Repeater spacing and layers of the long nets
   :header-rows: 1

   * - figure
     - p10 / median / p90
   * - driver to repeater, Manhattan (6,033 cells)
     - 6 / 259 / 644 um
   * - repair cell to repair cell (4,810)
     - 23 / 312 / 646 um
   * - routed length of the repeater's input net
     - 8 / 304 / 676 um

Every gap is shorter than the optimum on met3 or met4, and 98% are shorter
than the slew-limited length of ``buf_4`` on met4. Many gaps of a few microns
are fanout splits, not repeaters along a wire. The 7,234 nets of these trees
carry 2.52 m of wire, with 1.094 m on met1, 0.255 m on met2, 1.018 m on met3 and
0.157 m on met4, so 53% of it lies on met1 and met2 against 59% for all
signal nets. East-west wires run on the horizontal layers met1 and met3, and
the long nets run 43% of their length on met1, which has five times the
resistance of met3. The repeaters are
therefore far denser than the wires need at met3 or met4 RC. They come from
the fanout and slew buffering of global placement (4,437 of the 6,038 cells)
rather than from the delay of the wire.

Gate sizing
-----------

Sign-off's worst setup slack is +1.03 ns, so every timed cell keeps more than
1 ns at ss. The table gives the drive strengths of the cells outside the clock
tree for 1 ns and for 3 ns (``sizing/summary.txt``), and the area that sizing
every cell above ``_2`` down to ``_2`` of its own family would free. This is
an upper bound, since a smaller cell slows its path and may break slew limits.

.. list-table:: Drive strengths of cells on paths with slack over the limit (6_final, ss, sign-off SPEF)
   :header-rows: 1

   * - cells
     - ``_0`` / ``_1`` / ``_2``
     - above ``_2``
     - to ``_2`` (um2)
   * - logic, over 1 ns
     - 1,573 / 20,904 / 2,062
     - 1,292
     - 4,472
   * - registers, over 1 ns
     - 0 / 8,410 / 1,009
     - 307
     - 768
   * - buffers and inverters, over 1 ns
     - 0 / 8,594 / 6,698
     - 9,175
     - 45,660
   * - logic, over 3 ns
     - 634 / 12,188 / 1,098
     - 905
     - 2,833
   * - buffers and inverters, over 3 ns
     - 0 / 6,986 / 4,692
     - 7,044
     - 34,397

Logic is 87% at drive 1 or less, and only 2,947 logic cells are larger than
in the placement database before timing-driven placement. Downsizing logic
frees under 5,000 um2. The sizes are in the buffers and inverters, 9,175 of
them above ``_2``, which ties gate sizing to the buffering above.

Summary
-------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - inserted by
     - cause
     - fix it suggests
   * - port buffers
     - 727
     - 5,066
     - global placement
     - one buffer per switching port
     - none
   * - scan paths
     - 4,106
     - 22,160
     - clock tree (2,488) and global route
     - 2,878 hold cells pad direct flop-to-flop hops to the 0.15 ns margin,
       and the hops keep +0.01 ns without them
     - time hold with the minimum extraction at ff in the flow and lower the
       margin, or pad scan hops only to the sign-off target
   * - hold from clock skew
     - 1,324
     - 7,027
     - clock tree
     - the same 0.15 ns margin, 31 ends fail at zero without any hold cell
     - as for scan paths
   * - SRAM paths
     - 2,002
     - 14,992
     - global placement (1,525)
     - timing-driven buffering of long nets to the macros, and 223 read data
       trees over the 27.56 fF limit of ``dout``
     - keep one buffer per loaded ``dout``, drop placement buffering
   * - long east-west nets
     - 6,038
     - 52,734
     - global placement (4,437)
     - buffering every 260 to 310 um, 43% of the wire on met1
     - route long nets on met3 and met4 with repeaters at slew-limited
       spacing (about 0.9 to 1.9 mm), and avoid global-placement buffering
   * - slew and load
     - 460
     - 2,571
     - placement resize
     - slew and load limits
     - none
   * - setup
     - 8,113
     - 42,709
     - global placement (5,727) and placement repair (1,819)
     - buffering during timing-driven placement on an unfinished placement,
       and placement repair going from -0.37 to +2.04 ns
     - placement without its timing-driven buffering, or with less area for
       it, then slew and load repair and a setup repair to the ECO's 0.5 ns
   * - other
     - 13
     - 118
     - global route
     - antenna buffers
     - none

Not run or not checked
----------------------

- The stage databases hold the design after each repair. The slack before
  insertion is the root driver's in the database before, which for global
  placement is a placement without any buffering.
- Hold at each stage was read at ff with the estimates of that stage, and
  global route with global-route estimates, not with the two corners together
  as the flow times them.
- The removal trials ran in memory on ``6_final.odb``. The slew and load
  repair after removal ran on placement estimates, without legalization,
  routing or extraction, and hold at ff was not read after it. No flow was run
  with a changed setting.
- The per-um resistance includes the wire only. The optimum ignores the
  wire's resistance in the slew limit and any coupling.
- Gate sizing gives drive strengths and an area bound only. No cell was
  resized and timed.
- ``make diagnosis`` was run on the release 1.1 build only. The scripts
  expect the flow's folders (``flow/results/sky130hd/upe/base``,
  ``flow/placed``, ``platform``) and sign-off's ``parasitics`` folder.
- The class rules are those of ``scripts/repair_classes.py``, which go by
  names and loads, so a setup buffer on an SRAM net counts as SRAM and a hold
  cell on a scan path counts as scan.
