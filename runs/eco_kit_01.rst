Kit-update ECO, first try on the baseline layout
================================================

The try ran ``make eco`` (``flow/eco_kit.tcl``) on a baseline layout, not on
the closed design: the routed and filled database of the flow at
``SLOTS_PER_PIPE = 8`` (42,969 cells of synthesis, 538,549 instances with
taps and fillers), built by the flow before ``846d7d7`` and copied to
``build/flow``. The updated views came from ``make kit`` (commit
``56595e2``). Every run used 4 threads on a shared machine, so run times are
upper bounds.

Banned cells
------------

The script found the banned masters from the update's list and replaced all
14,496 instances. ``make eco-check-banned-bad`` fails on the baseline DEF
with ``FAIL 14496 banned instances of 22 cells``.

.. list-table::
   :header-rows: 1

   * - banned cell
     - baseline
     - ECO
     - replacement
   * - ``sdfxtp_1``
     - 6,538
     - 0
     - ``sdfxtp_2``
   * - ``sdfrtp_1``
     - 1,686
     - 0
     - ``sdfrtp_2``
   * - ``sedfxtp_1``
     - 1,003
     - 0
     - ``sedfxtp_2``
   * - ``sdfstp_1``
     - 1
     - 0
     - ``sdfstp_2``
   * - ``dlygate4sd1_1``
     - 141
     - 0
     - ``dlygate4sd2_1``
   * - ``o22ai_1``, ``_2``, ``_4``
     - 3,002, 131, 12
     - 0
     - ``o221ai`` of the same drive, ``C1`` high
   * - ``a22oi_1``, ``_2``
     - 966, 77
     - 0
     - ``a221oi``, ``C1`` low
   * - ``o211ai_1``, ``_2``, ``_4``
     - 469, 43, 1
     - 0
     - ``o2111ai``, ``D1`` high
   * - ``o31ai_1``, ``_2``, ``_4``
     - 206, 23, 1
     - 0
     - ``o311ai``, ``C1`` high
   * - ``a211oi_1``, ``_2``
     - 81, 3
     - 0
     - ``a2111oi``, ``D1`` low
   * - ``a31oi_1``
     - 47
     - 0
     - ``a311oi``, ``C1`` low
   * - ``o2bb2ai_1``
     - 54
     - 0
     - ``o2bb2a_1`` and ``inv_1``
   * - ``a2bb2oi_1``, ``_2``
     - 10, 1
     - 0
     - ``a2bb2o_1`` and ``inv_1``, ``inv_2``
   * - total
     - 14,496
     - 0
     -

The tied inputs share 1,255 tie cells. The netlist right after the swap
(``build/eco/steps/1_swap.odb``) was proved equal to the RTL at
``SLOTS_PER_PIPE = 8`` by the equivalence check of ``make eco-equiv``
(``EQUIVALENT``, 20 s).

Timing before and after the capacitance change
----------------------------------------------

Extracted with the kit's rules and with the updated ones (``make
eco-timing-start``), the baseline database with its own cells:

.. list-table::
   :header-rows: 1

   * - figure
     - kit capacitance
     - met1 to met4 +15%
   * - worst setup slack at ss (ns)
     - +0.291
     - -0.259
   * - setup TNS (ns)
     - 0
     - -1.272
   * - worst hold slack at ss / ff (ns)
     - +0.644 / +0.176
     - +0.647 / +0.178
   * - slew / capacitance / fanout misses
     - 4 / 0 / 0
     - 10 / 0 / 0

The 15% alone takes 0.55 ns from the worst path, a chain of about 40 cells
from ``u_slots.g_slot[0].crc_pending`` to ``u_lookup.entry_inslot[9]``, so
the 0.3 ns kept for the update does not cover this layout.

Routing and repair
------------------

Four versions of the script were run. Figures at global routes are the
script's own estimates with the updated layer RC settings.

.. list-table::
   :header-rows: 1

   * - version
     - after the swap, setup WNS / TNS at ss (ns)
     - global route overflow (tracks)
     - detailed route
   * - A: ``a22oi`` to ``a22o`` and an inverter, wires of untouched nets kept,
       incremental global route, repair on global routes
     - -0.904 / -85.2
     - 21,444 after the incremental route
     - 147,233 violations in the first pass, 117,315 after it; stopped
   * - B: as A, every signal net routed anew
     - -1.351 / -710.0
     - 10,854
     - 5,476 after 21 minutes; stopped
   * - C: five-input cells with tied inputs, repair on global routes
     - -1.212 / -154.1
     - 7,395, then 10,518 after the repair
     - 52,031 in the first pass; stopped
   * - D: as C, repair left to the extracted wires
     - -1.212 / -154.1
     - 7,395
     - 1,242 after 10 iterations, 1 after the antenna repair and a second call

The causes, and what changed:

- The swap moves pins on 35,465 of 70,806 signal nets (flops that the
  legalizer shifted, clock leaves, every replaced gate). Kept wires of the
  other nets blocked those routes (A), so every signal net is now routed
  anew.
- An inverter after each non-inverting cell added two stages to 5,000 paths
  and 2.3 um of row to each (B). The five-input cell with a tied input keeps
  one stage, and took TNS after the swap from -710 to -154 ns (C).
- Repair on global routes chased estimates about 1 ns worse than
  extraction, resized about 9,000 cells and raised the overflow by a third,
  and the router then stalled (B, C). Repair now runs on extracted wires
  after the first detailed route (D).
- What is left for the router is one spot, x 1,900 to 2,200 um and y 300 to
  500 um, where the mid-strip registers of ``u_outp`` and ``u_rspq`` stand
  in full rows. Every flop there is a site wider, and the legalizer moved
  315 cells by more than 12 rows (up to 124 um) for want of room. A run of D
  without a bound on the router was at 958 violations after 18 minutes of
  routing, and all 1,262 of an earlier iteration lay there.

Run D was started with the router held to 10 iterations a call
(``ECO_ROUTE_ITERATIONS=10``) and one extracted round. It took 30 minutes on
4 threads from the start to the routed database (``4_route.odb``), 28 of them
in detailed routing, and stopped in the extracted round::

    [WARNING DRT-9910] 1 violations are left after 4 rounds; this call does not close the route.
    [WARNING RCX-0572] Net _06993_ touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The short lies on met4 at (1,967.7, 405.5) um, in the spot above.

Partial sign-off
----------------

``signoff run signoff/upe_eco.toml --only slack,electrical,frozen --out
build/signoff/eco_try -D results=build/eco/try`` judged a DEF written from
``4_route.odb``, so it shows the swap at the new capacitance before any
repair:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 341 s
   FAIL  electrical   13 of 19 items passed, 345 s
           fail slew/func/ss_100C_1v60: 728 pins over; worst rebuffer26037/A 1.543 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst remap27271/Y 218.1 fF (at most 209.7)
           fail slew/func/tt_025C_1v80: 8 pins over
   FAIL  slack        41 of 42 items passed, 346 s
           fail setup/func/ss_100C_1v60: -0.92756 ns (at least 0), u_lookup.entry_valid[128]$_DFFE_PP0P_/Q
           to u_tx.skid_data[52]$_DFF_P_/D; 138 of 23400 endpoints miss, by 28.95 ns in all
   figures: period_ns=12.8 setup_slack_ns=-0.92756 hold_slack_ns=0.13717

Hold meets at every corner and mode (+0.137 ns). Ports, pin shapes, pin
order and the outline are as closed.

Not run or not reached
----------------------

- The extracted repair round, fill, the outline, pin and macro check of the
  script, and the results (``make eco`` did not finish), so there is no ECO
  netlist, GDS, ``make eco-check-banned``, ``make eco-timing`` or
  ``eco-equiv`` of a finished ECO. The equivalence check ran on the netlist
  after the swap only.
- The whole sign-off of the ECO, and its [[fault]] entry for banned cells.
- Repair on global routes is no longer run at all, so the routed repair must
  close 0.93 ns of setup and 728 slew pins in one or two rounds, which no
  run has shown yet.
- The sdfrtn_1 replacement is written but untried: neither the baseline nor
  the closed design holds one.

Next steps: spread the register-packed spot, or let its unchanged cells move
by a few sites, before the router runs; stop the script on any violation left
after detailed routing, since extraction refuses the layout; then the
extracted rounds and the whole sign-off.
