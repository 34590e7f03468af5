Runs
====

One row per run that decided something. WNS and TNS are setup figures at the
slow corner, hold the worst hold slack over the corners, overflow the global
route tracks over the adjusted capacity, DRC the router's or the sign-off's
count, area the standard-cell area. Figures on SRAM paths are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place_01 run 1
     - ``a7706e2``
     - global placement
     - -8.31
     - -12,717
     -
     -
     -
     -
     - ``place_01.rst``
   * - place_01 run 2
     - ``a7706e2``
     - timing repair after placement
     - -2.25
     - -6.73
     - -0.05 (ideal clocks)
     -
     -
     -
     - ``place_01.rst``
   * - place_01 run 3
     - ``8f04648``
     - timing repair after placement
     - 0.00
     - 0.00
     - -0.05 (ideal clocks)
     -
     -
     - 2,942,721 (with macros)
     - ``place_01.rst``
   * - route_01 run 3
     - ``ddb66f6``
     - global route, failed
     - 0
     - 0
     - 0.15
     - 27,346
     -
     -
     - ``route_01.rst``
   * - route_01 run 7
     - ``ddb66f6``
     - GDS
     - 0
     - 0
     - 0.099
     - 3,507
     - 0
     -
     - ``route_01.rst``
   * - signoff_01
     - ``8f79ab6``
     - whole sign-off
     - +0.786 (slack)
     - 0
     - +0.083
     -
     - 0 (KLayout)
     - 643,350
     - ``signoff_01.rst``
   * - eco_01 run 17
     - ``fecdeeb``
     - ECO and GDS
     - +1.159 (slack)
     - 0
     - +0.092
     - 563 (ECO routing)
     - 0 (router)
     -
     - ``eco_01.rst``
   * - eco_01 run 20
     - ``fecdeeb``
     - ECO, detailed route not converged
     -
     -
     -
     -
     - 7 to 33 (router)
     -
     - ``eco_01.rst``
   * - signoff_02
     - ``c0e8e90`` layout, ``fecdeeb`` configuration
     - whole sign-off
     - +1.266 (slack)
     - 0
     - +0.092
     -
     - 1 (KLayout m3.7)
     - 641,320
     - ``signoff_02.rst``
   * - route_02 (exp1)
     - ``e505670``
     - GDS
     - +1.185 (slack)
     - 0
     - +0.120
     -
     -
     -
     - ``route_02.rst``

   * - synth_02
     - ``1116322``
     - synthesis (frozen RTL)
     - +0.06 (estimate)
     -
     -
     -
     -
     - 455,755
     - ``synth_02.rst``
   * - route_03 (old netlist)
     - ``d50780d`` flow, ``c0e8e90`` RTL
     - GDS
     - +0.749 (slack)
     - 0
     - +0.146
     - 1,333
     - 0 (KLayout)
     -
     - ``route_03.rst``
   * - route_03 (frozen netlist)
     - ``6c2f7fb``
     - GDS
     - +0.475 (flow)
     - 0
     - +0.178
     - 4,533
     - 0 (router)
     - 774,087
     - ``route_03.rst``
   * - signoff_03
     - ``6c2f7fb`` layout, ``eefa0e3`` configuration
     - whole sign-off
     - +0.560 (slack)
     - 0
     - +0.172
     - 4,533
     - 0 (KLayout)
     - 707,413
     - ``signoff_03.rst``
   * - place_02 run 0
     - ``846d7d7``
     - global route
     - +0.51 (slack)
     - 0
     - +0.15
     - 3,454
     -
     - 673,559
     - ``place_02.rst``
   * - place_02 run 1
     - one row per cluster, staggered
     - global route
     - -2.73
     - -6.72
     - +0.14
     - 12,996
     -
     - 692,989
     - ``place_02.rst``
   * - place_02 run 9
     - ``73d1b3e``
     - global route
     - +0.93 (slack)
     - 0
     - +0.15
     - 577
     -
     - 681,019
     - ``place_02.rst``
   * - place_02 run G
     - ``236c3f2``
     - global route, with the clock tree
     - +0.79 (slack)
     - 0
     - +0.16
     - 297
     -
     - 731,831
     - ``place_02.rst``
   * - clock_02, five regions
     - ``1d13c57``
     - GDS
     - +0.869 (slack)
     - 0
     - +0.041
     - 2,195
     - 0 (router)
     -
     - ``clock_02.rst``
   * - clock_02, eight regions
     - ``14c04a7``
     - GDS
     - +1.249 (slack)
     - 0
     - +0.067
     - 373
     - 0 (router)
     -
     - ``clock_02.rst``
   * - signoff_04, closed block
     - ``198203d`` layout, ``1a77df9`` configuration
     - whole sign-off, SIGNOFF PASS
     - +1.228 (slack)
     - 0
     - +0.127
     - 373
     - 0 (KLayout)
     - 683,049
     - ``signoff_04.rst``
   * - signoff_04, kit-update ECO
     - ``198203d`` ECO, ``1a77df9`` configuration
     - sign-off stopped after 20 checks
     - +0.283 (slack reports)
     - 0
     - +0.116
     -
     - not reached
     -
     - ``signoff_04.rst``
   * - clock_03, trunk fed at the middle
     - ``74fc6dd`` and the patch beside the record
     - GDS, own clock report
     - (clock only)
     -
     -
     -
     -
     -
     - ``clock_03.rst``
   * - eco_kit_02 run J, tree's wires kept, slow drivers upsized
     - ``74fc6dd``
     - ECO, whole trial sign-off, FAIL on clock-pin slew
     - +0.543 (slack)
     - 0
     - +0.130
     -
     - 0 (KLayout)
     -
     - ``eco_kit_02.rst``
   * - eco_kit_02 run L, gates copied, drive 0 left out
     - ``9895f5d``
     - ECO, partial sign-off
     - +0.540 (slack)
     - 0
     - +0.128
     -
     -
     -
     - ``eco_kit_02.rst``
   * - signoff_05, closed block
     - ``9895f5d``
     - whole sign-off, SIGNOFF PASS
     - +1.228 (slack)
     - 0
     - +0.127
     - 373
     - 0 (KLayout)
     - 683,049
     - ``signoff_05.rst``
   * - signoff_05, kit-update ECO (run M)
     - ``9895f5d``
     - whole sign-off, SIGNOFF PASS
     - +0.540 (slack)
     - 0
     - +0.128
     -
     - 0 (KLayout)
     - 717,573
     - ``signoff_05.rst``
   * - clock_04, trunk resistance of the release layout
     - ``9895f5d``
     - analysis of the routed layout
     -
     -
     -
     -
     -
     -
     - ``clock_04.rst``
   * - clock_05 run C, two-region stages on one line
     - ``a88d80c`` with the run's script
     - routed, own clock report, ECO
     - +1.007 (slack)
     - 0
     - +0.151
     -
     -
     -
     - ``clock_05.rst``
   * - clock_05 run G, two-region stages on two lines
     - ``218b975``
     - routed, own clock report, ECO
     - +1.145 (slack)
     - 0
     - +0.151
     - 400
     - 0 (router)
     -
     - ``clock_05.rst``
   * - signoff_06, closed block (release 1.1)
     - ``fe4f62e``
     - whole sign-off, SIGNOFF PASS
     - +1.032 (slack)
     - 0
     - +0.129
     - 400
     - 0 (KLayout)
     - 665,673
     - ``signoff_06.rst``
   * - signoff_06, kit-update ECO (release 1.1)
     - ``fe4f62e``
     - whole sign-off, SIGNOFF PASS
     - +0.466 (slack)
     - 0
     - +0.128
     -
     - 0 (KLayout)
     - 701,593
     - ``signoff_06.rst``
   * - recovery_02 run D
     - ``fe4f62e`` with the run's change
     - global route, stopped (``GRT-0116``)
     -
     -
     -
     -
     -
     - 708,523 at the tree
     - ``recovery_02.rst``
   * - recovery_02 run A
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.985 (flow)
     - 0
     - +0.151 (flow)
     - 1,354
     - not read
     - 678,502 at global route
     - ``recovery_02.rst``
   * - recovery_02 run B
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.976 (flow)
     - 0
     - +0.151 (flow)
     - 876
     - not read
     - 656,193 at global route
     - ``recovery_02.rst``
   * - recovery_02 run C
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.506 (flow)
     - 0
     - +0.151 (flow)
     - 1,519
     - not read
     - 661,449 at global route
     - ``recovery_02.rst``
   * - recovery_02 run E
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.021 (flow)
     - 0
     - +0.151 (flow)
     - 1,927
     - not read
     - 659,376 at global route
     - ``recovery_02.rst``
   * - recovery_02 run F
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.730 (flow)
     - 0
     - +0.151 (flow)
     - 1,368
     - not read
     - 660,117 at global route
     - ``recovery_02.rst``
   * - recovery_02 run G
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.258 (flow)
     - 0
     - +0.151 (flow)
     - 426
     - not read
     - 664,610 at global route
     - ``recovery_02.rst``
   * - recovery_02 run H
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.953 (flow)
     - 0
     - +0.151 (flow)
     - 2,339
     - not read
     - 675,393 at global route
     - ``recovery_02.rst``
   * - recovery_02 run I
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.886 (flow)
     - 0
     - +0.104 (flow)
     - 1,640
     - not read
     - 659,351 at global route
     - ``recovery_02.rst``
   * - recovery_02 run J
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.265 (flow)
     - 0
     - +0.151 (flow)
     - 1,680
     - not read
     - 653,136 at global route
     - ``recovery_02.rst``
   * - recovery_02 run K
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.135 (flow)
     - 0
     - +0.151 (flow)
     - 467
     - not read
     - 660,018 at global route
     - ``recovery_02.rst``
   * - recovery_02 run L
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.082 (flow)
     - 0
     - +0.150 (flow)
     - 600
     - not read
     - 660,971 at global route
     - ``recovery_02.rst``
   * - recovery_02 run M
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.329 (flow)
     - 0
     - +0.151 (flow)
     - 567
     - not read
     - 661,439 at global route
     - ``recovery_02.rst``
   * - recovery_02 run N
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.504 (flow)
     - 0
     - +0.151 (flow)
     - 915
     - not read
     - 667,027 at global route
     - ``recovery_02.rst``
   * - recovery_02 run O
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.386 (flow)
     - 0
     - +0.151 (flow)
     - 481
     - not read
     - 674,448 at global route
     - ``recovery_02.rst``
   * - recovery_02 run P
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.734 (flow)
     - 0
     - +0.151 (flow)
     - 686
     - not read
     - 658,508 at global route
     - ``recovery_02.rst``
   * - recovery_02 run Q
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +1.165 (flow)
     - 0
     - +0.151 (flow)
     - 770
     - not read
     - 658,162 at global route
     - ``recovery_02.rst``
   * - recovery_02, release flow at seed 23
     - ``fe4f62e``
     - post-route ECO
     - +1.145 (flow)
     - 0
     - +0.151 (flow)
     - 392
     - not read
     - 663,216 at global route
     - ``recovery_02.rst``
   * - recovery_02 run R
     - ``fe4f62e`` with the run's change
     - post-route ECO
     - +0.866 (flow)
     - 0
     - +0.152 (flow)
     - 592
     - not read
     - 687,700 at global route
     - ``recovery_02.rst``
   * - signoff_07, closed block (release 1.2)
     - ``a522e9c``
     - whole sign-off, SIGNOFF PASS
     - +1.032 (slack)
     - 0
     - +0.129
     - 400
     - 0 (KLayout)
     - 665,673
     - ``signoff_07.rst``
   * - signoff_07, kit-update ECO (release 1.2)
     - ``a522e9c``
     - whole sign-off, SIGNOFF PASS
     - +0.466 (slack)
     - 0
     - +0.128
     -
     - 0 (KLayout)
     - 701,593
     - ``signoff_07.rst``
   * - eco2_01 run 1
     - ``d0a7d49`` before its layer settings
     - stopped in the first hook, no edit
     -
     -
     -
     -
     -
     -
     - ``eco2_01.rst``
   * - eco2_01 run 2, functional ECO on the release 1.2 database
     - ``d0a7d49``
     - routed, filled, own checks
     - +0.472 (own extraction)
     - 0
     - +0.127 (own extraction)
     -
     - 0 (router)
     - 702,027
     - ``eco2_01.rst``
   * - signoff_08, closed block (release 1.3)
     - ``77a20c2``
     - whole sign-off, SIGNOFF PASS
     - +1.032 (slack)
     - 0
     - +0.129
     - 400
     - 0 (KLayout)
     - 665,673
     - ``signoff_08.rst``
   * - signoff_08, kit-update ECO (release 1.3)
     - ``77a20c2``
     - whole sign-off, SIGNOFF PASS
     - +0.466 (slack)
     - 0
     - +0.128
     -
     - 0 (KLayout)
     - 701,593
     - ``signoff_08.rst``
   * - signoff_08, functional ECO (release 1.3)
     - ``77a20c2``
     - whole sign-off, SIGNOFF OPEN (equivalence)
     - +0.465 (slack)
     - 0
     - +0.128
     -
     - 0 (KLayout)
     - 702,027
     - ``signoff_08.rst``
   * - eco2_02, functional ECO reference from the kit-update ECO's
       reference and the changed logic alone
     - ``af5e7db``
     - sign-off equiv, mutants, gatesim (``--only``), layouts of release 1.3
     -
     -
     -
     -
     -
     - 702,027
     - ``eco2_02.rst``
   * - signoff_09, closed block (release 1.4)
     - ``af5e7db``
     - whole sign-off, SIGNOFF PASS
     - +1.032 (slack)
     - 0
     - +0.129
     - 400
     - 0 (KLayout)
     - 665,673
     - ``signoff_09.rst``
   * - signoff_09, kit-update ECO (release 1.4)
     - ``af5e7db``
     - whole sign-off, SIGNOFF PASS
     - +0.466 (slack)
     - 0
     - +0.128
     -
     - 0 (KLayout)
     - 701,593
     - ``signoff_09.rst``
   * - signoff_09, functional ECO (release 1.4)
     - ``af5e7db``
     - whole sign-off, SIGNOFF PASS
     - +0.465 (slack)
     - 0
     - +0.128
     -
     - 0 (KLayout)
     - 702,027
     - ``signoff_09.rst``
   * - eco2_03 run A, repaired base with the flow's own pins
     - ``aee3a15``
     - functional ECO to GDS
     - +0.484 (own timing)
     - 0
     - +0.137
     - 730
     - 0 (router)
     -
     - ``eco2_03.rst``
   * - eco2_03, ``upe`` with the packet capture registers free
     - ``aee3a15``
     - global route, stopped (GRT-0116)
     -
     -
     -
     - 50,716
     -
     -
     - ``eco2_03.rst``
   * - eco2_03 run C, packet capture registers fenced under their pins
     - ``ebdd41b`` with the fence, which was not kept
     - global route, stopped (GRT-0116)
     -
     -
     -
     - 68,286
     -
     -
     - ``eco2_03.rst``
   * - signoff_10 run 2, functional ECO (run D with the pin shapes)
     - ``dbc8d27``
     - whole sign-off, SIGNOFF FAIL (mutants, clocks)
     - +0.691 (slack)
     - 0
     - +0.131
     - 2,345
     - 0 (KLayout)
     - 709,292
     - ``signoff_10.rst``
   * - signoff_10 run 3, functional ECO (release 1.5, run E)
     - ``c4ae2d0``
     - whole sign-off, SIGNOFF PASS
     - +0.699 (slack)
     - 0
     - +0.129
     - 2,345
     - 0 (KLayout)
     - 709,552
     - ``signoff_10.rst``
   * - eco2_04, floorplan and scan check and cut count of the repaired base
     - ``edc333c``
     - own checks on the base's placement and global route (both pass,
       worst cut 79%)
     -
     -
     -
     - 2,345
     -
     -
     - ``eco2_04.rst``
