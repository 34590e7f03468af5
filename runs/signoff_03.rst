Third whole sign-off run, on the frozen RTL
===========================================

The sign-off command on the layout of the frozen RTL (``1116322``) built by
the flow of ``6c2f7fb`` (``runs/route_03.rst``), with the bench, configuration
and pending list of ``eefa0e3``, on a shared machine, 79 minutes, recorded
into ``runs/signoff.csv``. ``make own-checks`` ran on the same layout.

::

    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew42026/A 1.103 ns (at most 0.75), load_slew42020/A 1.1 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 4 pins over; worst load_slew42026/A 1.103 ns (at most 0.75), load_slew42020/A 1.1 ns (at most 0.75)
    PASS  slack        42 of 42 items passed
    PASS  power        3 of 3 items passed
    FAIL  clocks       22 of 23 items passed
            fail pending/*: nothing fails under the pending row upe:clocks: remove the row
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row upe:drc: remove the row
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL upe (not signed off): 25 passed; failed: drc, clocks; open: electrical

The two failures are rows of ``signoff/pending`` that the layout no longer
needs: every clock item (clock-pin slew at tt 125.16 ps, port skew) and every
DRC rule now passes. The rows were removed after the run (``d1df397``), and
``signoff run signoff/upe.toml --only clocks,electrical`` on the same layout
then gave::

    OPEN  electrical   17 of 19 items passed
    PASS  clocks       22 of 22 items passed

DRC was not run again with the shorter list. The antenna check
now covers the SRAM inputs through the flow's LEF copies with gate area,
which the previous run could not check.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (worst over modes and corners)
     - +0.560 ns / +0.172 ns
   * - recovery at ss (from ``u_core_reset_sync.domain_rst_q``)
     - +1.175 ns
   * - mean clock arrival of ``clk`` at ss, tt (sign-off)
     - 4.245 ns, 2.381 ns
   * - port registers from the mean arrival at ss
     - 0.328 ns
   * - clock-pin slew at tt
     - 125.16 ps
   * - power on the workload (typical corner)
     - 169.7 mW, of which 16.6 mW in the clock
   * - static IR drop
     - 0.91 mV (0.05%) on VSS, 0.84 mV on VDD
   * - cells (synthesized, as sign-off counts them)
     - 42,959
   * - die / core area
     - 6,422,670 / 6,287,730 um2
   * - wire length
     - 6.46 m

The project's own checks on this layout: floorplan and scan targets pass
(10,779 scan flops in 8 chains of 1,347 to 1,348), the scan shift
simulation passes on every chain and fails on a broken one, the four-state
run passes and fails without reset, and the clock report fails at ss on
insertion delay (4.334 ns against 3.5) and skew (0.731 ns against 0.7). The
bench in the four-state simulator (``make sim-bench``, added after this run)
passes its 12 runs on the same RTL.

Not checked: density (the configuration does not ask for it), the inside of
the SRAM macros in DRC and LVS, and glitch power. The IR drop is computed with
the grid fed over all its top straps, so it says little about the chip's own
drop. 87 of 33,289 compare points of the RTL check rest on random cycles
rather than a proof.
