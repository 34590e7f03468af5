Flow changes tried against the repair cells of release 1.1
==========================================================

``runs/recovery_01.rst`` found where the 22,783 repair cells of release 1.1
come from. We then changed the flow at each cause it named, one change a run,
and judged every run on its own routed database. None of the changes brought
the repair cells, the cell area or the global-route overflow near the
targets of release 1.2, and the changes that cut cells made the overflow and
the cut through ``u_context_1`` worse. The flow therefore stays as in release
1.1, and release 1.2 is signed off on the same layout
(``runs/signoff_07.rst``).

Runs
----

Every run is the flow of ``fe4f62e`` (release 1.1) with the one change given,
on the release's synthesized netlist, seed 17, 6 or 7 threads, from
placement through the post-route ECO (``make flow-route``), in a checkout and
build folder of its own. None went through the whole sign-off, and run Q's
layout went to its power check alone. The figures are

- repair cells and their area, by ``scripts/repair_classes.py`` on
  ``5_route.odb``;
- the standard-cell area that detailed placement reports at global route
  (``DPL-0007`` in the log of ``5_1_grt``), fill and taps excluded, which reads
  663,862 um2 on the release layout against sign-off's 665,673 um2;
- the overflow that global routing ends with (``GRT-9010``);
- the worst setup slack at ss after the post-route ECO on the flow's own
  extraction (``5_4_eco.rpt``), which reads +1.145 ns on the release layout
  against sign-off's +1.032 ns.

Options of the layout tool's own that some runs set are named in
``tools/README.rst`` (Repair settings tried for release 1.2).

.. list-table::
   :header-rows: 1

   * - run
     - change against release 1.1
     - cause it answers (``recovery_01``)
   * - A
     - timing-driven global placement keeps none of its buffering
       (``GPL_KEEP_OVERFLOW = 0``)
     - 58% of the repair cells come from global placement on an unspread
       placement
   * - B
     - global placement without timing (``GPL_TIMING_DRIVEN = 0``)
     - as A
   * - M
     - global placement keeps only its second buffering pass
       (``GPL_KEEP_OVERFLOW = 0.2``)
     - as A, the first pass ran at 33 to 46% overflow
   * - C, E, K, L, O
     - the layout tool's repair pricing and buffer choice
     - placement repair went from -0.37 ns to +2.04 ns for 7 failing ends,
       and long nets carry a repeater every 300 um
   * - G
     - after placement repair, repair buffers on paths with more than
       1.5 ns of setup slack are removed, then slew and load repair and a
       setup repair to 1.0 ns
     - removing the setup class and repairing slew closed timing again with
       half its area back
   * - H
     - the same removal after global routing, with setup repaired to
       0.5 ns and hold to the margin
     - as G
   * - N, P, Q
     - B and G together (P also bars inverters from repair)
     - as A and G
   * - F (with C and E)
     - scan chains re-stitched after the tree so that each leaf net's flops
       follow one another
     - hold cells on scan hops
   * - I, J
     - placement density 0.5 and 0.6 in place of 0.40
     - long nets and their repeaters
   * - R
     - after global placement, the 1,867 nets whose pins span 500 um or
       more east to west, and no less north to south, are given met3 and met4
       as their layers, which the buffers put on them later take over
     - long nets run 43% of their length on met1 and carry a repeater about
       every 300 um

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - repair cells
     - repair um2
     - cell area at global route (um2)
     - overflow (tracks)
     - setup after the ECO (ns)
   * - release 1.1
     - 22,783
     - 147,376
     - 663,862
     - 400
     - +1.145
   * - A
     - 24,233
     - 161,431
     - 678,502
     - 1,354
     - +0.985
   * - B
     - 20,687
     - 141,329
     - 656,193
     - 876
     - +0.976
   * - C
     - 22,682
     - 147,310
     - 661,449
     - 1,519
     - +0.506
   * - E
     - 22,529
     - 147,449
     - 659,376
     - 1,927
     - +1.021
   * - F
     - 22,785
     - 146,322
     - 660,117
     - 1,368
     - +0.730
   * - G
     - 21,801
     - 144,782
     - 664,610
     - 426
     - +1.258
   * - H
     - 24,087
     - 155,594
     - 675,393
     - 2,339
     - +0.953
   * - I
     - 23,258
     - 147,425
     - 659,351
     - 1,640
     - +0.886
   * - J
     - 21,771
     - 141,505
     - 653,136
     - 1,680
     - +1.265
   * - K
     - 22,532
     - 145,179
     - 660,018
     - 467
     - +1.135
   * - L
     - 22,638
     - 147,544
     - 660,971
     - 600
     - +1.082
   * - M
     - 22,608
     - 146,255
     - 661,439
     - 567
     - +1.329
   * - N
     - 19,629
     - 145,380
     - 667,027
     - 915
     - +1.504
   * - O
     - 23,122
     - 156,449
     - 674,448
     - 481
     - +1.386
   * - P
     - 19,112
     - 141,722
     - 658,508
     - 686
     - +0.734
   * - Q
     - 19,494
     - 141,890
     - 658,162
     - 770
     - +1.165
   * - R
     - 26,590
     - 172,749
     - 687,700
     - 592
     - +0.866

A run that combined A with the pricing of C and a setup margin of 0.5 ns
for the tree and global-route repairs (D) stopped in global routing
(``GRT-0116``) after the tree stage had added 6,711 buffers and reached
708,523 um2. Runs E to P also limited the tree stage's hold repair to ends
under the margin, as the post-route ECO does, and Q did not. The scan and
hold classes came out at 5,400 to 6,000 cells in those runs against 5,430 in
the release, so that limit gained nothing and was dropped.

Repair cells by class for the release and the runs that cut most:

.. list-table:: Repair cells by class (cells)
   :header-rows: 1

   * - class
     - release 1.1
     - B
     - G
     - J
     - P
     - Q
   * - port buffers
     - 727
     - 788
     - 727
     - 712
     - 779
     - 788
   * - scan paths
     - 4,106
     - 4,223
     - 4,636
     - 4,319
     - 4,278
     - 4,319
   * - hold from clock skew
     - 1,324
     - 1,293
     - 1,356
     - 1,237
     - 1,372
     - 1,296
   * - SRAM paths
     - 2,002
     - 2,026
     - 1,960
     - 2,144
     - 1,806
     - 1,846
   * - long east-west nets
     - 6,038
     - 5,568
     - 5,869
     - 5,717
     - 5,045
     - 5,217
   * - slew and load
     - 460
     - 2,594
     - 2,418
     - 383
     - 2,474
     - 2,474
   * - setup
     - 8,113
     - 4,174
     - 4,814
     - 7,225
     - 3,337
     - 3,528
   * - other
     - 13
     - 21
     - 21
     - 34
     - 21
     - 26
   * - all
     - 22,783
     - 20,687
     - 21,801
     - 21,771
     - 19,112
     - 19,494

What the runs showed
--------------------

Buffering of global placement. Without it the slew and load repair of the
finished placement finds the work again. In run A it found 5,846 slew
violations and put in 10,505 buffers, and placement repair then started from
-1.05 ns on 320 ends and added 11,356 buffers. Placement without timing (B)
left 2,096 fewer repair cells but only 7,700 um2 less area, and its route
ended with 876 tracks of overflow. Keeping only the second pass (M) changed nothing, since that pass
then does the work of the first (+27.8% of placed area against +29.9%).

Repair pricing. The settings of runs C, E, K and L (C and E with the scan
order by leaf as well) moved the repair cells by -254 to -101 and the repair
area by at most 2,200 um2, and barring inverters from repair (O) added 339
cells and 9,100 um2.
The overshoot of placement repair costs little area (-0.3% over the step)
and is not where the area lies.

Buffer removal. Removing the buffers on paths with more than 1.5 ns after
placement repair (6,630 buffers, 38,005 um2 in run G) and repairing slew and
setup again put 5,200 buffers back, and the tree and route stages added the
rest of the area. Together with placement without timing (N, P, Q) the count
fell to 19,112 to 19,629 cells, the lowest of all runs, with the cell area at
global route 5,700 um2 under the release at best and 3,200 um2 over it at
worst. Run P's cut through ``u_context_1`` read 1,124 nets (88%) against the
release's 1,044 (81%). The same removal after global routing (H) left the
hold slack at +0.04 ns, and hold repair then added more than the removal
saved. ``repair_timing -recover_power`` on the routed and on the
global-routed release database resized about 8,900 cells for 0.8% of area
and was taken back by the tool when its buffer step broke setup, or gained
0.1%.

Scan order by leaf. Ordering each chain so that a leaf net's flops follow one
another cut the hops between leaves from 5,481 to 1,215, but the hops grew
from 267 mm to 448 mm in all, the global-route wire from 7.53 m to 7.90 m,
and the overflow to 1,368 to 1,927 tracks. Hold cells fell to 3,214 (run F),
because the longer hops add delay. ``recovery_01`` shows that chain
neighbours see little skew (median 0, 90th percentile +0.035 ns at ff), so
the order by leaf answers no cause and was dropped. The hold cells come from
the 0.15 ns margin that ``runs/repair_01.rst`` derives, which stays.

Long nets on met3 and met4. Run R moved routing from met1 to met3 (met1
29% of its global-route capacity against 34% in the release, met3 48%
against 42%), but every later repair then saw the higher capacitance per um
that the estimate gives met3 and buffered more. The long class grew to 7,044
cells and the repair area by 25,400 um2, and the hold classes grew with it.

Placement density. At 0.5 and 0.6 the placer packed the lookup channel
tighter and the overflow rose to 1,640 and 1,680 tracks. At 0.6 the area at
global route fell by 10,700 um2 and the repair cells by 1,000.

Overflow and the cut through u_context_1
----------------------------------------

The overflow of the release sits in the lookup channel at the column of
``u_context_1`` and ``u_context_3`` (x 1,400 to 1,600 um) and under the west
end of the packet buffer row (x 2,000 to 2,450 um), as the congestion map
shows (``runs/recovery_congestion.png``, made by ``make
flow-congestion-picture`` on the release layout). In the channel at that
column the cells fill 40 to 53% of each 100 um square, with about 3,000 pins
a square. Of the 63,500 um2 of cells between the two macros, 21,600 um2 are
the slots (``u_slots``), which the plan puts there, 13,600 um2 unnamed logic
and 10,400 um2 repair buffers.

Of the 1,044 nets that the cut count finds across ``u_context_1``, 822 are
driven by repair cells and 540 have every pin within 250 um of the cut, so
half of the count is local wiring of the logic in the channel rather than
traffic through it. The cross-section is fixed by the two macro rows and
their 40 um keep-out from the core edge, and no run moved it below 80%.

The overflow figure depends on the route as much as on the placement. A
fresh global route of the release's ``5_1_grt.odb`` with the flow's layer
adjustments ended at 2,401 tracks, against 400 for the flow's own route of the
same database, and with 20% on met1 and met2 at 249. We kept the adjustments,
since they are what detailed routing of this block was tuned to, and the
overflow stays a miss.

Power
-----

Sign-off gives 181.6 mW on the workload for release 1.1, of which 95.3 mW is
the ten SRAMs (35.3 mW from their Liberty and the 6 mW each that the locked
limits add), 30.4 mW the clock and 23.4 mW the registers. The target of 170 mW would take 11.6 mW out of
the 86.3 mW that are not macros, 13%. The runs above moved the cell area by
at most 1.6%. In sign-off's own instance table of the workload, the repair
cells carry 27.9 mW, of which 16.5 mW is the long class and 15.2 mW of that
the switching of the wires that those cells drive, which stays with the wire
whatever drives it. The clock tree carries 24.6 mW and the registers
23.4 mW. Run Q's layout, with 3,289 fewer repair
cells and 5,700 um2 less area at global route, was taken to sign-off's power
check alone (``signoff run signoff/upe.toml --only power`` with an output
folder of its own) and gave 178.7 mW against 181.6 mW, 1.6% less, on the same
workload.

The channel, cut and power figures come from ``make diagnosis`` on the
release build (``scripts/diagnosis/cell_places.tcl``,
``channel_density.py``, ``cut_nets.tcl``, ``cut_nets.py``,
``fresh_route.tcl`` and ``power_by_class.py``, in the output's ``channel``
and ``power`` folders).

Not run or not checked
----------------------

- Each setting ran once. The release flow run again at seed 23 in place of
  17 gave the same repair cells (22,783, 147,376 um2) and setup slack after
  the ECO (+1.145 ns), 663,216 um2 at global route and 392 tracks of
  overflow, so the seed moves only the route. How far a small change of the
  placement moves the figures was not measured, so differences of a few
  hundred cells or a few thousand um2 between runs are not told apart from
  that.
- No run went through the kit-update ECO, the clock report of the ECO or
  sign-off, apart from run P's clock report on the closed layout (ss 3.172
  ns, skew 0.497 ns, passing) and run Q's power check.
- The cut count ran on the release and on run P only.
