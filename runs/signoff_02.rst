Second whole sign-off run
=========================

The sign-off command on the layout of ``route_01`` (RTL of ``c0e8e90``, flow
of ``ddb66f6``), with the configuration, bench and pending list of
``fecdeeb``, 10 cores, 66 minutes, recorded into ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed
    PASS  bench        13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 413 pins over; worst u_swap.fill_data[22]$_DFF_P_/SCD 2.657 ns (at most 0.75)
    OPEN  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 158.59 ps (at most 150), u_slots.g_slot[12].counts_q[40]$_DFF_P_/CLK; 3 of 10386 pins over
    FAIL  drc          3 of 4 items passed
            fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1938.73, 846.27) in upe
    SIGNOFF FAIL upe (not signed off): 26 passed; failed: drc; open: clocks, electrical

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (worst over modes and corners)
     - +1.266 ns / +0.092 ns
   * - clock latency / skew (sign-off's figures)
     - 4.20 ns / 1.30 ns
   * - port registers from the mean arrival
     - 0.40 ns
   * - clock-pin slew at tt
     - 158.6 ps
   * - power on the workload (typical corner)
     - 164.8 mW, of which 95.3 mW in the macros
   * - static IR drop
     - 0.91 mV (0.05%)
   * - cells (synthesized / placed with taps, fill and buffers)
     - 39,585 / 57,884
   * - utilization
     - 48.4%
   * - wire length
     - 5.47 m

The DRC marker is new against ``signoff_01``: a met3 hole of less than
0.2 um2 left by the router in the lookup channel at (1938.73, 846.27) um.
Density was not checked (the configuration does not ask for it). The IR drop
is computed with the grid fed over all its top straps, which the plan's
hand-off (fed at every strap end) resembles but does not state as bump
positions, so it says little about the chip's own drop.

The slew, clock slew and clock tree misses stay listed in
``signoff/pending``. Runs ``eco_01`` and ``route_02`` show the first steps
against them.
