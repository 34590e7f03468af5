Functional ECO: SRAM selects held from power-up
===============================================

These runs built the level ``upe_eco2`` (plan section Functional ECO: memory
selects held from power-up) on a copy of the release 1.2 build: the
kit-update ECO's database of a clean clone of ``a522e9c``, the same
database that ``runs/signoff_07.rst`` signed off (DEF ``f8b799ab...``). The
scripts are those of ``d0a7d49`` and the commits after it up to
``56a02f8``. Every layout run used 8 threads and seed 17.

Run 1: stopped in the first hook
--------------------------------

``flow/eco_hold.tcl`` sources the flow's hook for global routing, which
reads the flow's routing layers from the environment. The first run had
none and stopped there, before any edit. The make include now passes the
flow's layer settings as the kit-update ECO does.

Run 2: the change
-----------------

The script read the database (532,719 instances, 69,153 nets), removed the
fillers and metal fill, and added the two hold flops (``sdfstp_2``) and a
tie cell beside the core reset synchronizer and one ``or2_2`` at each of the
26 gated macro pins. The four ``web0`` pins of the packet buffers stayed
tied. Legalization with every other cell locked moved the new cells by at
most 12.8 um. The repair, with every other cell and net held, found one
net over the slew and load limits (``u_sram_hold.hold_q``) and gave it 20
repeaters. 76 nets had changed pins and lost their wires. The detailed
route went from 86 violations to none in its own iterations, so the first
try ended clean. The whole script took 20 s.

.. code-block:: text

   select gates: 26
   nets with changed pins: 76
   detailed route 1: 0 violations
   outline, 890 pins and 10 macros as at the start
   cells added 145, start cells moved or resized 0

The 145 cells of the last line counted new filler instances too. The script
now leaves fill out of that count, and sign-off's frozen check gives the
figures below.

Checks on the result
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off frozen (``--only``, keep ports, pins, pin order, outline)
     - pass. cells_added 49, cells_removed 0, cells_resized 0, cells_moved
       0, nets_rerouted 293 (0.4% of the nets)
   * - sign-off structure, crossings, placement, macros (``--only``)
     - pass, 6 crossings, the hold chain taken with scheme ``reset``
   * - own timing (``make eco2-timing``, extraction at the updated kit)
     - setup +0.472 ns at ss, hold +0.127 ns at ff, no slew, load or
       fanout miss
   * - clock report at the updated kit (``make eco2-clock-report``)
     - pass. ss 3.409 / 0.449 ns, tt 1.901 / 0.297 ns, ff 1.265 / 0.218 ns
       (largest insertion / skew), 9,748 sinks
   * - equivalence with the patched RTL (``make eco2-equiv``)
     - equivalent
   * - scan shift (``make eco2-scan-shift``)
     - 8 of 8 chains, 1,215 to 1,217 flops
   * - four-state run of the routed netlist and its bad case
     - pass, no SRAM selected or unknown from the first edge. The bad case
       (resets unknown) fails
   * - banned cells (``make eco2-check-banned``)
     - none among 67,183 instances of the netlist

Four-state run of the patched RTL
---------------------------------

With the project's four-state bench as it stood, the patched RTL still took
an unknown select on the first edge (10 samples, all at 12.8 ns). The bench
declares ``rst_n`` low from time 0, which gives the hold chain's
asynchronous set no falling edge, so the set acted only on the first clock
edge, together with the macros' input registers. The level's patched bench
(``eco/four_state_tb.patch``) drives ``rst_n`` low 1 ns into power-up,
before the first edge at 6.4 ns. With it the patched RTL passes, and the
locked RTL still fails (25 samples), so the change and not the bench
removes the fault.

Reset order
-----------

``scripts/reset_order.tcl`` took three tries to measure anything.

- Its first version stopped on a wrong pattern for the macro pins.
- The second found no path from ``rst_n`` to any macro pin (0 of 26) and
  failed. The constraints give both resets a hold false path, so the timer
  computes no early arrival from them. The check now takes the reset
  exceptions off in its own session.
- The third compares the synchronizer's setup slack on the latest fall
  with each macro pin's setup slack on the earliest fall, each against its
  own clock pin, since arrivals alone leave out the clock skew between the
  synchronizer (2.05 ns at ss) and the macros (up to 2.48 ns).

.. code-block:: text

   PASS ss: the fall of rst_n has 8.068 ns to spare at the synchronizer and at most 7.155 ns
     at the 26 macro pins (u_inp.u_packet_0.u_macro/csb0), a lead of 0.913 ns
   PASS ff: the fall of rst_n has 11.039 ns to spare at the synchronizer and at most 10.695 ns
     at the 26 macro pins (u_inp.u_packet_0.u_macro/csb0), a lead of 0.344 ns

The lead at ff is 0.044 ns above the margin of 0.3 ns. It comes from the
set-to-output delay of the hold flop, two repeaters and the gate, and no
delay was added for it.

Stale SRAM words
----------------

``make sim-bench-eco2-scramble`` ran the locked bench's ``resets`` test
(20 falls of ``rst_n``) and ``workload`` on the patched RTL with every SRAM
word filled with random data at each fall. Both ended with ``BENCH PASS``.
Its bad case fills the words once in traffic, after the 400th beat on
``link_tx``, and the workload fails (``IN stream 64 byte 800 is fa,
expected d5`` and more).

Equivalence at sign-off
-----------------------

The first release run (commit ``56a02f8``, ``make -j3 signoff``, stopped
when memory ran out) gave the level's sign-off equivalence check as an
error: 22 of 9,726 registers undecided, all of them ``u_outp.term_value``,
the CRC-32 data term. Their next states are XOR networks of up to 243
inputs. The routed netlist inherits the network of the closed block's
synthesis. The patched RTL's synthesis draws its cells anew (37,548 cells
against 39,055 for the kit-update ECO's reference from the locked RTL), and
its cone of ``term_value[0]`` has 277 cells against 358 in that reference,
with another split of the XOR terms. The check's solver stops at its
conflict limit on such a pair. The rest of its miter (4,546 AND nodes) was
still open after 400 s of a separate proof run in ABC with no conflict
limit.

.. list-table::
   :header-rows: 1

   * - reference for ``upe_eco2``
     - cells
     - undecided registers
   * - patched RTL synthesized, as ``upe_eco``'s reference
     - 37,548
     - 22
   * - the same, operators built as in ``upe_eco``'s reference
     - 37,548 (the same netlist)
     - 22
   * - the same, operators built as in the closed block's synthesis
     - 37,729
     - 24
   * - the locked RTL with the hold unit alone added, unconnected
       (synthesis only, no check)
     - 37,540
     -

The last row shows that the draw changes with any addition to the text, so
no setting ties the CRC network to the database's. The reference stays the
patched RTL synthesized plainly, the item is listed as pending with a
``tool:`` reason, and the project's own check stands in: ``make
eco2-equiv`` proves the routed netlist equal to the patched RTL. A
reference built from ``upe_eco``'s reference netlist with the patch added
as gates would likely be decided, but it is not the patched RTL's
synthesis, so it was not taken.

Not checked here
----------------

- Timing and power of the level at sign-off, and the views. The release
  run gives them (``runs/signoff_08.rst``).
- A pulse on ``rst_n`` shorter than the synchronizer can see (DR-57). No
  run covers it.
