Kit-update ECO on the baseline and the closed layout
====================================================

The try ran ``make eco`` (``flow/eco_kit.tcl``) on a baseline layout, not on
the closed design: the routed and filled database of the flow at
``SLOTS_PER_PIPE = 8`` (42,969 cells of synthesis, 538,549 instances with
taps and fillers), built by the flow before ``846d7d7`` and copied to
``build/flow``. The updated views came from ``make kit`` (commit
``56595e2``). Runs A to D used 4 threads and run E used 8, on a shared
machine, so run times are upper bounds. Run F, at the end, is the first
run on the closed design.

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

Partial sign-off of run D
-------------------------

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

Run E: local legalization, checked routes, one extracted round
--------------------------------------------------------------

Run E (``make eco FLOW_THREADS=8``, log ``build/eco/eco_kit.log``) changed
two things. Legalization now frees every unchanged cell within 10 um of a
changed one (``ECO_LEGAL_WINDOW``) and asks the placer to keep moves under
10 um, while taps, clock tree cells and macros stay locked. Every detailed
route is checked against its own violation report, goes on from its wires
if any are left, takes up the wires of the nets at the markers before the
third and last try (``ECO_ROUTE_TRIES``), and stops the script if any are
left after that. The router was held to 20 iterations a call and one
extracted round ran.

.. list-table::
   :header-rows: 1

   * - figure
     - run D (every unchanged cell locked)
     - run E
   * - cells free to give way
     - 0
     - 39,625
   * - unchanged cells moved
     - 0
     - 4,865
   * - cells moved over 12 rows, farthest move
     - 315, 123.7 um
     - 15, 50.9 um
   * - first detailed route
     - 1,242 violations after 10 iterations (916 s)
     - clean (450 s, then 19 s for the antenna repair)
   * - route after the repair
     - not reached
     - clean (1,015 s, then 189 s for the antenna repair)
   * - ``make eco`` from start to results
     - stopped at extraction after 30 minutes
     - 1,755 s

Both routes ended clean at the first try, so neither the second call nor
the take-up of nets ran. The router's first pass after the repair found
47,520 violations and took 17 minutes on the 9,246 touched nets, twice the
first full route. Its violations sat in two spots, x 1,900 to 2,200 um with
y 300 to 500 um (the register rows above) and x 2,500 to 2,700 um with y 600
to 800 um. The legalizer moved no unchanged cell in the repair round.

The repair on extracted wires did this, with the flow's margins (setup 0.1
ns, hold 0.15 ns, slew 25%, capacitance 20%):

.. list-table::
   :header-rows: 1

   * - step
     - found
     - changed
   * - ``repair_design``
     - 2,022 slew and 4 capacitance misses
     - 1,425 cells resized, 1,759 buffers
   * - ``repair_timing -setup``
     - 200 endpoints, -0.712 ns
     - 146 cells resized, -0.321 ns by its estimate
   * - ``repair_timing -hold``
     - 12 endpoints, -0.008 ns
     - 293 cells resized, 1,646 buffers

``make eco-timing`` extracted the result with the updated rules:

.. list-table::
   :header-rows: 1

   * - figure
     - after the swap, global routes
     - routed, before the repair
     - result (``make eco-timing``)
   * - worst setup slack at ss (ns)
     - -1.124
     - -0.836
     - -0.976
   * - setup TNS at ss (ns)
     - -352.0
     - -21.6
     - -10.3
   * - worst hold slack at ss / ff (ns)
     - +0.507 / +0.089
     - +0.577 / +0.156
     - +0.627 / +0.173
   * - slew / capacitance / fanout misses
     - 537 / 0 / 0
     - 510 / 0 / 0
     - 529 / 11 / 0

One round does not close the baseline. The worst slews are on the repair's
own buffers in the second spot, for example::

    load_slew42776/A                        0.75    2.42   -1.67 (VIOLATED)
    load_slew42520/A                        0.75    2.36   -1.61 (VIOLATED)

``load_slew42776`` at (2,474.8, 641.9) um is fed from ``load_slew42775``
300 um away, across that spot. The repair priced the new nets before they
were routed, and the routes round the congestion came out far longer.

Checks on the result of run E:

- ``make eco-check-banned``: ``PASS no banned instance among 72708 in
  build/eco/results/upe.v``. ``make eco-check-banned-bad`` fails on the
  baseline DEF as before.
- ``make eco-equiv``: ``EQUIVALENT`` in 22 s. The baseline is at
  ``SLOTS_PER_PIPE = 8``, so the check was given a private copy of the RTL
  with that value in ``build/rtl8`` (``FLOW_RTL=...``), which is never
  committed.
- The script's own check: ``outline, 890 pins and 10 macros as in the closed
  database``.
- ``make eco-gds``: 2,684 pin shapes copied to datatype 20, no holes. Its
  first call stopped because the merge step had no log folder, which is now
  made.

Partial sign-off of run E
-------------------------

``signoff run signoff/upe_eco.toml --only slack,electrical,frozen,routing
--out build/signoff/eco_try2`` judged the result of run E
(``build/eco/results``, the default of its ``[vars]``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 420 s
   PASS  routing      6 of 6 items passed, 1071 s
   FAIL  electrical   11 of 19 items passed, 578 s
           fail slew/func/ss_100C_1v60: 485 pins over; worst load_slew42776/A 2.386 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 10 pins over; worst load_slew42775/X 475.8 fF (at most 353.4)
           fail slew/func/tt_025C_1v80: 42 pins over
           fail slew/func/ff_n40C_1v95: 10 pins over
   FAIL  slack        39 of 42 items passed, 579 s
           fail recovery/func/ss_100C_1v60: -0.14524 ns (at least 0), u_core_reset_sync.domain_rst_q$_DFF_P_/Q
           to u_swap.port_valid[1]$_DFF_PP0_/RESET_B; 8 of 2329 endpoints miss, by 0.8651 ns in all
           fail setup/func/ss_100C_1v60: -0.08245 ns (at least 0), u_lookup.entry_valid[163]$_DFFE_PP0P_/Q
           to u_tx.skid_data[53]$_DFF_P_/D; 5 of 23400 endpoints miss, by 0.1979 ns in all
           fail output_setup/func/ss_100C_1v60: -0.49976 ns (at least 0), u_tx.link_tx_data[73]$_DFF_P_/Q
           to link_tx_data[73]; 1 of 430 endpoints miss, by 0.4998 ns in all
   figures: wire_length_um=6.8605e+06 period_ns=12.8 setup_slack_ns=-0.49976 hold_slack_ns=0.17081

The shift mode fails the same slew and capacitance items. Sign-off's
setup miss (-0.082 ns over 5 endpoints) is far smaller than that of ``make
eco-timing`` (-0.976 ns), and we have not yet found which of the two
extractions differs. Recovery and the output path are new misses against
run D. Hold passes everywhere (+0.171 ns). The routed layout has no open,
short or spacing fault by sign-off's own check, and ports, pin shapes, pin
order and the outline are as closed. The antenna, DRC and LVS items were not
run.

Run F: the flow's routed repair, on the closed layout
-----------------------------------------------------

Run F used the closed design itself: a copy of the closed block's routed
build (``SLOTS_PER_PIPE = 4``, the new floorplan and clock trunk) in
``build/flow`` and ``build/platform``, the views of ``make kit``, and ``make
eco eco-gds FLOW_THREADS=8``. After the first clean detailed route the ECO no
longer runs its own repair round. It hands ``4_route.odb`` to the flow's own
repair after routing (``flow/eco.tcl``, the same script and options as the
flow's ``5_4_eco`` step) in ``build/eco/repair``, with the updated Liberty at
both corners, the updated layer RC settings, the updated maximum extraction
rules and the update's banned cells added to the flow's list. A finishing
script then places fill, checks the outline, pins, macros and banned cells,
and writes the results.

The swap replaced 13,775 banned instances. Legalization moved 2,037
unchanged cells (farthest 43.6 um) and the first detailed route ended clean
at the first try. ``make eco`` took 414 s from start to results (76 s to
the first route, 330 s in the repair, 8 s to finish), well inside the 35
minutes allowed.

The closed database with its own cells, timed by ``make eco-timing-start``
at the old and the new capacitance, and the result of run F by ``make
eco-timing``:

.. list-table::
   :header-rows: 1

   * - figure
     - closed, old capacitance
     - closed, new capacitance
     - run F result
   * - worst setup slack at ss (ns)
     - +0.655
     - +0.066
     - +0.205
   * - worst hold slack at ss / ff (ns)
     - +0.527 / +0.138
     - +0.529 / +0.142
     - +0.516 / +0.100
   * - slew / capacitance / fanout misses
     - 20 / 0 / 0
     - 31 / 0 / 0
     - 42 / 0 / 0

The repair ran three rounds and three more on slew and hold, each routed
before the next extraction:

.. list-table::
   :header-rows: 1

   * - round
     - slew misses found, buffers added
     - setup ends found
     - hold ends found, hold buffers
     - nets rerouted
     - slew pins over after it (flow's report)
   * - before round 1
     -
     -
     -
     -
     - 108
   * - 1 (one clock net split)
     - 1,039, 968
     - 136
     - 4,760, 3,083
     - 11,360
     - 54
   * - 2
     - 219, 54
     - 37 (2,363 buffers, 1,804 resized)
     - 69, 141
     - 8,034
     - 46
   * - 3
     - 91, 18
     - 23
     - 555, 557
     - 1,492
     - 42
   * - slew and hold 1 to 3
     - 23, 11, 11 (5 buffers)
     - 25, 27, 28
     - 85, 129, 35 (281 buffers)
     - 399, 327, 26
     - 41, 41, 41

The slew misses left are all on the clock trunk nets, which the repair
keeps whole because the trunk is built and balanced by script::

    clk_trunk_2_0/A                         0.75    1.13   -0.38 (VIOLATED)
    clk_tap_1_east_south_7_input/A          0.75    1.11   -0.36 (VIOLATED)

The same pins stood at 0.76 ns in the closed flow's own last report. The
trunk nets are as long as in the closed layout (``clk_trunk_2`` 1,152 um
against 1,084 um, the others within 5 um), so the new capacitance itself
takes them over the limit. Every hold repair ended with ``RSZ-0064``, and
``u_swap.port_rsp_data[53]`` stayed at -0.049 ns in the repair's own report.

Checks on the result of run F:

- ``make eco-check-banned``: ``PASS no banned instance among 78387 in
  build/eco/results/upe.v``.
- ``make eco-equiv`` against the RTL of the closed design passed. Its
  first call was rejected, because the paralleled drivers of the clock trunk
  and taps make nets with two sources (``clk_trunk_0`` from ``clk_root_0``
  and ``clk_root_1``). The checker's inputs now keep one driver of such a
  net when all its drivers are the same cell on the same inputs (81 dropped
  here). Drivers on different inputs are all kept, so the checker still
  rejects a real short. A two-driver netlist of that kind kept both drivers
  when tried, but the checker was not run on it.
- The finishing script: ``outline, 890 pins and 10 macros as in the closed
  database``.
- ``make eco-gds``: 2,668 pin shapes copied to datatype 20, no holes.

Partial sign-off of run F
-------------------------

``signoff run signoff/upe_eco.toml --only
slack,electrical,frozen,routing,antenna -j 8 --out build/signoff/eco3``:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 308 s
           error run: yosys exited with 1: .../frozen/start.v:633755: ERROR: Cannot add cell
           `\clk_branch_0_east_north_0' because a signal with the same name was already created at
           .../frozen/start.v:27724.7-27724.32!
   FAIL  antenna      0 of 1 items passed, 334 s
           fail nets: 1 nets break an antenna rule: clk_leaf_1_west_south_12 on met3 at
           u_lookup.u_stream_table_in.u_macro/clk1 (ratio 1530.80, at most 400.00)
   FAIL  electrical   15 of 19 items passed, 570 s
           fail slew/func/ss_100C_1v60: 45 pins over; worst clk_trunk_2_0/A 1.102 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 15 pins over; worst clk_trunk_2_0/A 0.8165 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 45 pins over; worst clk_trunk_2_0/A 1.102 ns (at most 0.75)
           fail slew/shift/tt_025C_1v80: 15 pins over; worst clk_trunk_2_0/A 0.8165 ns (at most 0.75)
   PASS  slack        42 of 42 items passed, 572 s
   PASS  routing      6 of 6 items passed, 946 s
   figures: wire_length_um=6.5309e+06 period_ns=12.8 setup_slack_ns=0.25116 hold_slack_ns=0.040306

Setup, hold, recovery and the output paths pass at every corner and mode
(setup +0.251 ns, hold +0.040 ns). The 45 slew pins at ss are all on the
clock trunk, its taps and the branch nets of ``clk_branch_2``, and no
capacitance item fails. Against run E on the baseline, the misses of
recovery (-0.145 ns), output setup (-0.500 ns) and setup (-0.082 ns), the
485 slew pins on signal nets and the 10 capacitance pins are gone.

The antenna fault is on a clock leaf net that the ECO routed anew into the
clock pin of an SRAM. The same item passes on the closed layout
(``build/signoff/eco3_closed_antenna``, ``-D
results=build/flow/results/sky130hd/upe/base``). The layout tool's own
check on the ECO database finds the pin within its limit (side area ratio
304 against 3,872), so the two checks do not model that pin alike, and
``repair_antennas`` never saw it. The frozen item could not run, because
the netlist of the closed database holds a net and a cell that share the
name ``clk_branch_0_east_north_0``, which the reader refuses. A check that
cannot run counts as failed.

Not run in run F:

- The whole sign-off of the ECO (DRC, LVS, equivalence by the sign-off
  command and the rest) and the closed block's own sign-off on this copy.
- A fix for the trunk slew. It needs a stronger or split trunk stage at
  the new capacitance, which is a change to the clock tree and not to the
  repair.
- A fix for the antenna fault and for the name clash that stops the frozen
  item.

Not run or not reached in runs A to E
-------------------------------------

- A second extracted round. With one round ``make eco`` took 1,755 s on 8
  threads, and a second would add about 20 minutes of routing, past the 30
  minutes allowed for the closed database. Setup at ss (-0.976 ns) and 529
  slew misses are therefore still open on the baseline.
- The whole sign-off of the ECO (antenna, DRC, LVS, equivalence and the
  rest), and its [[fault]] entry for banned cells.
- The take-up of nets at the markers before the last route: no route of run
  E needed it, so it has not been seen to run.
- The sdfrtn_1 replacement is written but untried: neither the baseline nor
  the closed design holds one.
- The ECO on the closed design itself (``SLOTS_PER_PIPE = 4``, new
  floorplan), done since in run F.

Next steps: price the repair's buffers on routed wires before they are
placed in the congested spots, or give those spots room before the first
route, so that one extracted round closes slew and setup within the time.

Run G: the release
------------------

The release run (``runs/signoff_04.rst``) ran ``make eco`` on the release's
closed database in 245 s on 8 threads: 69 s to the first clean route, the
flow's routed repair, and the finish. It replaced 13,775 banned instances.

.. list-table::
   :header-rows: 1

   * - banned cell
     - closed
     - ECO
   * - ``sdfxtp_1``, ``sdfrtp_1``, ``sedfxtp_1``, ``sdfstp_1``
     - 5,738, 1,751, 996, 1
     - 0
   * - ``dlygate4sd1_1``
     - 952
     - 0
   * - ``o22ai_1``, ``_2``, ``_4``
     - 1,720, 115, 9
     - 0
   * - ``a22oi_1``, ``_2``, ``_4``
     - 1,697, 96, 6
     - 0
   * - ``o211ai_1``, ``_2``
     - 291, 5
     - 0
   * - ``o2bb2ai_1``, ``_2``
     - 161, 3
     - 0
   * - ``a211oi_1``, ``_2``
     - 119, 6
     - 0
   * - ``o31ai_1``, ``_2``
     - 43, 5
     - 0
   * - ``a31oi_1``, ``_2``
     - 36, 3
     - 0
   * - ``a2bb2oi_1``
     - 22
     - 0

Legalization moved 1,940 unchanged cells, the farthest 54.2 um. The repair
inserted 1,025 buffers for slew and setup and 3,015 for hold, and resized
about 1,850 cells. The sign-off of the result and the clock figures are in
``runs/signoff_04.rst``. The antenna fault and the frozen item that could not
run in run F both pass here, the second because the tree's cells no longer
share a name with a net.
