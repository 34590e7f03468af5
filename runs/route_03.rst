Placement by unit, the clock tree and the post-route ECO
========================================================

The layout of ``signoff_02`` missed the clock limits (insertion 4.89 ns and
skew 1.19 ns at ss), 413 slew and 8 capacitance pins at ss, the 150 ps
clock-pin slew at tt on 3 pins, and left one DRC marker. The runs below were
made first on the netlist of ``c0e8e90`` (39,595 cells) and then on the
frozen one (42,969 cells), 8 threads each.

Cause and fix
-------------

- Placement packed about 13,000 cells into one column east of the lookup
  macros, port registers included. Fences now hold the units that have a
  fixed home in their bands (link input, header decode and the divider in
  the west band, control under its north pins, the buffer control between
  its macros, the DMA and context port registers in the east band) and are
  lifted after global placement. The layout tool makes every region an
  exclusive fence, and fencing the lookup side as the floorplan table has it
  overflowed (3,021 nets across the lookup channel against 1,964 tracks), so
  the lookup pipeline, stage R, the slots and the swap engine stay free.
  Fencing ``u_tx`` west cost setup on stage R to ``link_tx_data`` and was
  dropped.
- Three clock nets ran about 2 mm round the gap between ``u_context_0`` and
  ``u_context_1`` because the clock was held to met3 and met4. met2 is now
  allowed for the clock. Holding met3 again cost 0.8 ns.
- The tree clusters 32 sinks within 200 um from a list without the weakest
  buffers. Larger clusters or a looser slew aim broke the 150 ps clock-pin
  slew at tt on 178 to 2,200 pins, and a double-width trunk rule made the
  tree 0.24 ns slower.
- Slew was repaired on estimated wires only. The post-route ECO
  (``flow/eco.tcl``) now repairs slew and load on extracted wires, then
  setup with 0.4 ns of margin and hold with 0.15 ns, in up to three rounds,
  and is on by default. Its detailed route reached zero faults in every one
  of 8 runs, at 1 to 3 minutes a round. Without its timing repair, setup fell
  to +0.079 ns and hold to -0.021 ns.
- The router closed a loop of one net round a via and left a met3 hole of
  0.154 um2. ``flow/gds_holes.py`` fills met2 to met4 holes below the rule's
  area that hold no other shape.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_02`` layout
     - new settings, old netlist
     - new settings, frozen netlist
   * - clock at ss, earliest to latest (ns)
     - 3.691 to 4.885
     - 3.432 to 4.075
     - 3.603 to 4.334
   * - skew at ss, tt, ff (ns)
     - 1.194, -, -
     - 0.643, -, -
     - 0.731, 0.378, 0.245
   * - port registers from the mean at ss (ns)
     - 0.381
     - 0.360
     - 0.374
   * - global route overflow (tracks over adjusted capacity)
     - 3,499
     - 1,333
     - 4,533, no edge short
   * - slew / capacitance misses at ss (sign-off)
     - 413 / 8
     - 0 / 0
     - 4 / 0
   * - setup / hold slack (sign-off)
     - +1.266 / +0.092
     - +0.749 / +0.146
     - see ``signoff_03.rst``
   * - time to GDS
     - about 7 min
     - 10 min 26 s
     - 13 min 24 s on a shared machine

The clock figures come from ``make flow-clock-report`` over every register
and macro clock pin at each corner. On the frozen netlist its lines are::

    slow      10802  3.603  4.048  4.334  0.731  3.603- 4.142  0.374
    FAIL slow: insertion delay 4.334 ns at u_slots.g_slot[1].counts_q[67]$_DFF_P_/CLK over 3.5 ns
    FAIL slow: skew 0.731 ns (u_lookup.u_context_2.u_macro/clk0 to u_slots.g_slot[1].counts_q[67]$_DFF_P_/CLK) over 0.7 ns

What is left
------------

The tree builder needs 10 to 16 levels. The deepest branches are the slot
counters behind their clock gates, with three or four levels below each
gate, and routing adds 0.26 ns on average and up to 0.49 ns to the
estimate. The tree also moves by up to 0.6 ns between nearly equal
placements. No tree setting came near 3.5 ns, so insertion delay and, on the
frozen netlist, skew stay in ``signoff/pending``. Resizing the latest clock
cells in the ECO took 0.04 ns off on the old netlist and made the frozen one
worse (4.363 ns), and was dropped. The planned trunk built by script, tried
earlier, did not balance the trees below its taps (``runs/route_01.rst``).

The hold repair of the ECO adds about 4,000 buffers, most of them
``clkbuf_1``, and the repair buffers and inverters of the whole flow number
about 24,000 on the frozen netlist, 158,890 um2 of the 774,087 um2 of
standard cells with taps.
