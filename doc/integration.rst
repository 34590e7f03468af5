Limpkin-UPE integration notes
=============================

``upe`` is a hard block for the top level of the storage bridge. It is a 4:1
strip with the link layer and PHY on its west side and the DMA fabric and the
descriptor memory on its east side. The ports and their behaviour are
specified in Limpkin-UPE interface. These notes say what the chip has to
provide around the block.

The figures below are taken from the closed layout of release 1.1, built
from the frozen RTL with ``SLOTS_PER_PIPE`` = 4 and the clock trunk in stages
of two regions on two lines (the flow's final DEF and reports, and the run
record Trunk stages of two regions, on two lines). The release run of ``make
signoff`` (``runs/signoff_06.rst``) built that layout, ran the kit-update
ECO on it and signed both off; the ECO's own figures are under Kit-update
ECO. Releases 1.2 (``runs/signoff_07.rst``) and 1.3 (``runs/signoff_08.rst``)
rebuilt both layouts byte for byte, so everything below holds for them too.
Release 1.3 adds the functional ECO, which the chip takes, and its changes
are under Functional ECO.

Outline
-------

The outline was fixed at RTL freeze and is the same in the kit-update ECO.
Coordinates are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - item
     - lower left
     - upper right
     - size (um)
   * - die
     - (0, 0)
     - (4,983.64, 1,264.80)
     - 4,983.64 x 1,264.80 (6,303,308 um2)
   * - core
     - (10.12, 10.88)
     - (4,973.52, 1,253.92)
     - 4,963.40 x 1,243.04, 457 rows of the ``unithd`` site

The block holds ten SRAM macros (two ``sky130_sram_1kbyte_1rw1r_8x1024_8``,
four ``sky130_sram_1kbyte_1rw1r_32x256_8`` and four
``sky130_sram_2kbyte_1rw1r_32x512_8``). They are inside the outline and
covered by the LEF abstract, so the chip sees them only through the block's
supply current.

Pins
----

The block has 888 signal pins. The table counts them by edge and layer in the
final DEF. Spans are of the pin centres along the edge. West and east pins are
0.80 um deep and 0.30 um wide on met3, at a pitch of 1.36 um or more. North
and south pins are 0.485 um deep and 0.14 um wide on met2, at a pitch of
0.92 um or more.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge (um)
   * - west
     - ``link_rx_*``, ``link_tx_*``, ``clk``, ``rst_n``, ``ctl_rst_n``
     - 299
     - met3
     - y = 404.26 to 1,206.66
   * - east
     - ``m_axis_*``, ``s_axis_*``, ``ctx_req_*``, ``ctx_rsp_*``
     - 472
     - met3
     - y = 49.30 to 771.46
   * - north
     - ``s_axil_*``, ``axil_clk``
     - 99
     - met2
     - x = 1,900.03 to 2,000.31
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - met2
     - x = 1,930.39 to 4,932.35

On the west edge the link pins take y = 404.26 to 824.50 um, with ``clk`` at
y = 651.78 um among them, and the resets sit apart at the top (``ctl_rst_n``
at y = 1,203.94 um, ``rst_n`` at 1,206.66 um). The east pins end 20 um below
the packet buffer row. The order of the pins along an edge was chosen by the
pin placer and is kept by the ECO. The LEF abstract gives every pin's place.

Signals inside the block use met1 to met4, and met5 and part of met4 carry the
power grid. The abstract blocks met1 to met5 over the whole block, so the chip
routes nothing across it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction, place
     - requirement
   * - ``clk``
     - in, west, met3, y = 651.78 um
     - 78.125 MHz (12.8 ns) with a 50% duty cycle in functional use, at most
       20 MHz (50 ns) in scan shift
   * - ``rst_n``
     - in, west, met3, y = 1,206.66 um
     - core reset, active low, asynchronous to ``clk`` (see Resets)
   * - ``ctl_rst_n``
     - in, west, met3, y = 1,203.94 um
     - control reset, with the same rules as ``rst_n``
   * - ``axil_clk``
     - out, north, met2, x = 1,901.87 um
     - the control clock forwarded (see The forwarded clock). Clocks the
       AXI4-Lite master and nothing else

The block is timed with 0.38 ns of setup and 0.05 ns of hold uncertainty on
every clock, and the jitter of ``clk`` at the pin must stay inside them. The
duty cycle matters because ``ctl_clk`` takes its high phase from ``clk``, and
the SRAMs give read data after the falling edge, leaving their capture flops
only the low phase.

The block has its own clock tree, from the ``clk`` pin along two trunk
lines with a stage every two regions, to taps in each quarter of each of 8
regions. The project's clock report measured it on the closed layout with
extracted wires:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, min to max (ns)
     - mean (ns)
     - skew (ns)
     - port registers from the mean (ns)
   * - ss, 1.60 V, 100 C
     - 2.790 to 3.175
     - 2.965
     - 0.386
     - 0.210
   * - tt, 1.80 V, 25 C
     - 1.533 to 1.786
     - 1.641
     - 0.253
     - 0.146
   * - ff, 1.95 V, -40 C
     - 1.011 to 1.198
     - 1.092
     - 0.187
     - 0.106

The specification's limits of 3.5 ns insertion delay and 0.7 ns skew are met
at every corner. The chip must balance its own registers that talk to the block
to the mean arrival above.

Port timing
-----------

Port budgets of ``clk`` ports count from the mean clock arrival at the
block's registers, and the block's timing models include that arrival in
their port timing. The chip's clock tree must bring the neighbouring
registers (link layer, DMA fabric, descriptor memory port) to that arrival,
or the budgets below no longer hold. The AXI4-Lite ports are timed against
``axil_clk`` at the block's pin instead.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside share (ns)
     - earliest change after the edge (ns)
   * - ``link_rx_*``, ``link_tx_*``
     - func
     - ``clk`` (12.8 ns)
     - 5.8
     - 0
   * - ``m_axis_*``, ``s_axis_*``
     - func
     - ``clk``
     - 5.1
     - 0
   * - ``ctx_req_*``, ``ctx_rsp_*``
     - func
     - ``clk``
     - 7.0
     - 0
   * - ``s_axil_*``
     - func
     - ``axil_clk`` at the block's pin (25.6 ns)
     - 12.8
     - 0
   * - ``scan_in*``, ``scan_out*``
     - func
     - ``clk``
     - 5.12
     - 0
   * - ``scan_in*``, ``scan_out*``
     - shift
     - ``clk`` (50 ns)
     - 20.0
     - 0

In scan shift every other port keeps its functional share against the 50 ns
clock. ``scan_en`` and ``scan_mode`` are static in each mode and are not
timed. The reset inputs are not timed against ``clk`` from outside. The block
bounds its own wire from each reset pin to its synchronizer to 12.8 ns.

For an input, the outside share is the time from the outside register's clock
edge to the block's pin. For an output, it is the time from the block's pin
to the outside register, its setup included. The block keeps the rest of the
cycle. Inputs may change at the clock edge but not before it, and outputs
change no earlier than the edge. The port timing assumes a
``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF on each output. A
stronger driver or a lighter load is safe, and anything weaker or heavier
needs the block's timing to be rerun.

The context port has the largest share (7.0 ns) because the descriptor memory
is across the die.

The forwarded clock
~~~~~~~~~~~~~~~~~~~

``axil_clk`` leaves on the north edge. It is the block's control clock
``ctl_clk`` forwarded through a buffer, 39.0625 MHz, high for the first 6.4 ns
of every second ``clk`` cycle and low for the next 19.2 ns. The AXI4-Lite
master must be clocked by ``axil_clk`` and by no other copy of the divided
clock, because the slave's ports are timed against ``axil_clk`` at the block's
pin.

- The master's outputs (the block's ``s_axil_*`` inputs) must reach the
  block's pins at most 12.8 ns after the rising edge of ``axil_clk`` at the
  ``axil_clk`` pin, and must not change before that edge.
- The block's ``s_axil_*`` outputs change no earlier than that edge and are
  stable at most 12.8 ns after it. The master has the other 12.8 ns of the
  cycle, less its wire delay and the delay of ``axil_clk`` from the block's
  pin to its registers.
- For hold at the master, the delay of ``axil_clk`` from the block's pin to
  the master's registers must be shorter than the fastest data path from the
  block's pins to those registers, less their hold time. Route ``axil_clk``
  beside the AXI4-Lite bus and buffer it no more than the data.

``axil_clk`` stops, low, only while both resets are asserted. It keeps running
through a reset of either domain alone. During scan shift it follows ``clk``
at the shift rate.

Resets
------

Each reset input is sampled by a two-flop synchronizer on ``clk``, so the
block enters and leaves reset on clock edges. The core logic is in reset from
the third rising edge of ``clk`` after ``rst_n`` falls, and the control logic
from the third rising edge of ``axil_clk`` after ``ctl_rst_n`` falls. Each
leaves reset on the third edge after its input rises. Limpkin-UPE interface,
section Clocks and resets, gives every count. The chip must keep to two rules:

- ``clk`` runs while either reset is asserted, because the synchronizers
  sample the resets with it.
- Each reset input is held low for at least 8 ``clk`` cycles. A shorter pulse
  may be missed.

On ``upe_eco2``, the level that the chip takes, ``rst_n`` must also be low
before the first rising edge of ``clk`` after power-up, so that the SRAM
hold chain is set before any edge. A shorter pulse on ``rst_n`` can there
drop memory accesses without resetting the core, so the chip must never
produce one (plan section Functional ECO: memory selects held from
power-up).

The reset inputs need no timing against ``clk``. Until the logic behind a
reset is in reset, its ports keep working, so a beat transferred in the first
three cycles after a reset input falls may be lost. Outside logic that shares
a reset with the block is reset at once, and the table gives the reason why
each piece must share it.

.. list-table::
   :header-rows: 1

   * - block reset
     - domain
     - reset the outside logic with it
     - reason
   * - ``ctl_rst_n``
     - control (``ctl_clk``, ``axil_clk``)
     - AXI4-Lite master
     - AXI4-Lite has no one-sided reset. A control reset abandons the
       transfer that was open, and a master left running would wait for its
       response for ever.
   * - ``rst_n``
     - core (``clk``)
     - the descriptor memory's port logic
     - A beat held in the port across a core reset could be stored as another
       stream's context, and a torn write-back would make the memory take the
       next fetch as data. The memory must discard a write-back that the reset
       cuts in half, and must send no answer after the reset to a fetch that
       it took before it. The engine matches answers against the fetches that
       it has started, including one not yet on ``ctx_req``, so an old answer
       that arrives after ``START`` would be stored in place of the context
       that firmware restored.
   * - ``rst_n``
     - core (``clk``)
     - the DMA fabric's ``s_axis`` source and ``m_axis`` sink
     - The reset clears the buffer entries, and the engine takes the first
       ``s_axis`` beat after it as the start of a chunk. A packet cut on
       ``m_axis`` before ``m_axis_tlast`` must be discarded by the sink.

The link layer needs no shared reset. While the core is in reset,
``link_rx_ready``, ``s_axis_tready`` and ``ctx_rsp_ready`` are low and the
core's valid outputs are low. After the release the engine takes no link or
DMA beat until firmware writes ``COMMAND.START``. It then discards every beat
without ``link_rx_header`` where a packet should start, so the rest of a
packet cut by the reset is dropped and the first header starts the first
packet.

The DMA fabric's two stream ports share the core reset because AXI4-Stream
has no start-of-packet flag. A source left running after a core reset would
continue a chunk that the reset cut, and the engine would store its remaining
beats as a new packet with a valid CRC-32. A sink left running would join a
packet that the reset cut on ``m_axis`` to the first packet after the reset.

Descriptor memory
-----------------

The memory holds 2,048 contexts of 128 bits, one for each stream of each pipe,
at index {pipe, stream ID} (``ctx_req_index`` bit 10 is the pipe, 0 for OUT).
The context format is in Limpkin-UPE interface, section Streams, contexts and
slots. The memory's port must do the following.

- Take one request beat per cycle. A fetch is one beat, and a write-back is
  two beats with the same index, bits 63 to 0 and then 127 to 64.
- Answer fetches in request order, each with two beats that echo the fetch's
  index, bits 63 to 0 and then 127 to 64, the second with ``ctx_rsp_last``.
- Start each answer at most 32 cycles after its request, or in the cycle
  after the previous answer ends if that is later. Four fetches in
  consecutive cycles are then answered in cycles 32 to 39 after the first.
- Store a write-back before it handles any later request, so a later fetch
  of the same index returns the written context.

The engine has at most 4 fetches outstanding, keeps ``ctx_rsp_ready`` high
outside a core reset, and drops an answer whose index matches no outstanding
fetch. It may send a fetch ahead of a waiting write-back of another stream,
but never ahead of the write-back of the same stream. While a context is in
the engine, the copy in the memory is stale.

DMA fabric
----------

On ``s_axis`` the fabric sends IN data in chunks. A chunk is a run of beats
with one ``s_axis_tid`` that ends at ``s_axis_tlast`` or with the beat that
brings it to 1,024 bytes, whichever comes first. That is the 64th beat of an
aligned chunk and the 65th of one whose first beat starts above lane 0. The
fabric must keep TID constant within a chunk. The engine holds each chunk as
one packet in one of 8 buffer entries and lowers ``s_axis_tready`` at the
start of a chunk while all entries are taken. A fabric that interleaved
streams inside a chunk would fill every entry with partial packets and
stall. The byte enable rules of a chunk are in
Limpkin-UPE interface, section IN pipe.

On ``m_axis`` the engine sends OUT payload with ``m_axis_tid`` set to the
stream ID, aligned to the stream's buffer pointer. A packet whose last beat
has ``m_axis_tuser`` high failed its CRC-32. The host resends it, and the
engine forwards the resent copy to the same buffer address, since the
pointer advances only on a good packet. The fabric may therefore write the
failed copy and let the resend overwrite it, or discard it, but it must not
count it as delivered.

Link layer
----------

The link layer keeps these duties, and none of them reaches the engine.

- It checks and generates the header CRC-16 and the link control word. The
  engine ignores bytes 12 to 15 of a received header and drives them with
  zeros.
- It passes each header packet as one beat with ``header``, ``last`` and all
  16 byte enables high.
- It passes a DPH followed at once by its DPP on the same port, with no other
  packet between them, though ``link_rx_valid`` may be low between beats. The
  engine does the same on ``link_tx``, where ``link_tx_valid`` may be low
  between beats.
- It holds a beat while ``link_rx_ready`` is low, which can happen in any
  cycle.

The data CRC-32 is checked and generated by the engine.

Firmware sequence
-----------------

Bring-up after both resets:

1. Release ``ctl_rst_n``, together with the AXI4-Lite master, and ``rst_n``.
2. Write ``DEVICE`` (``ADDRESS``, ``OUT_EP``, ``IN_EP``) and ``CTRL``
   (``OUT_ENABLE``, ``IN_ENABLE``).
3. Write the contexts of the streams into the descriptor memory.
4. Write ``COMMAND.START``, then read ``STATUS`` until ``RUNNING`` is 1. A
   second ``START`` while the engine runs has no effect, and it is safe to
   write it again if ``RUNNING`` stays 0.

After a core reset alone, ``CTRL`` and ``DEVICE`` keep their values, but the
contexts that were in the engine are lost and the counters are 0. Firmware
restores the descriptor memory and repeats step 4.

After a control reset alone, ``CTRL`` and ``DEVICE`` are 0, so both pipes are
disabled and their headers are dropped and counted, while the core keeps its
streams and stays running. Firmware repeats step 2 and needs no ``START``.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - functional use
     - scan test
   * - ``scan_mode``
     - low
     - high for the whole test. Bypasses both reset synchronizers and the
       divider's, so ``rst_n`` and ``ctl_rst_n`` reach the flops directly and
       must be held high while shifting
   * - ``scan_en``
     - low
     - high to shift. Opens all clock gates, and ``ctl_clk`` and
       ``axil_clk`` then follow ``clk``
   * - ``scan_in[7:0]``
     - any value
     - chain inputs, timed against ``clk``
   * - ``scan_out[7:0]``
     - ignored
     - chain outputs, timed against ``clk``
   * - ``clk``
     - 78.125 MHz
     - shift clock, at most 20 MHz (50 ns)

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The closed layout
has 9,723 scan flops in 8 chains of 1,215 to 1,217 elements, which include 3
lockup latches where a chain passes from ``clk`` flops to ``ctl_clk`` flops
(the flow's chain list of the closed layout). One load of the longest chain
takes 1,217 x 50 ns = 60.85 us. The kit-update ECO replaces the banned flops
by their drive-strength-2 versions under the same names, so the chains keep
their order, and its scan shift simulation runs on that order. The
functional ECO's level, laid out again from the repaired RTL, has 9,772 scan
flops in 8 chains of 1,221 to 1,226 elements with 4 lockup latches, so one
load takes 1,226 x 50 ns = 61.3 us (``build/eco2/results/scan_chains.txt``).

Power grid
----------

The block has two supply nets, ``VDD`` and ``VSS``, and joins the SRAMs'
``vccd1`` and ``vssd1`` to them. The final DEF holds this grid:

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch per net (um)
     - first strap (um)
     - straps
     - ends
   * - met1
     - rails along the row edges
     - 0.48
     - 5.44
     - ``VSS`` y = 10.88, ``VDD`` y = 13.60
     - 229 of each net
     - west and east core edges
   * - met4
     - vertical straps over the standard cells
     - 1.6
     - 27.14
     - ``VSS`` x = 23.69, ``VDD`` x = 37.26
     - 183 ``VSS``, 182 ``VDD``
     - north and south die edges
   * - met5
     - horizontal straps over the whole strip, macros included
     - 1.6
     - 27.2
     - ``VSS`` y = 24.48, ``VDD`` y = 38.08
     - 46 ``VSS``, 45 ``VDD``
     - west and east die edges

Every met4 strap reaches both the north and the south edge, but only 28 of
each net run unbroken, since a strap stops where a macro stands in its way.
The macros have their supply rings on met3 and met4, and the met5 straps that
cross a macro join its ring. Every met5 strap runs from the west edge to the
east edge. In the final DEF the supply pins cover every met5 strap over its
whole length and every met4 strap segment, with a shape at each strap end.

The chip must feed the grid at the strap ends, because sky130 has no layer
above met5. It should join every met5 strap on both the west and the east
edge, by running its own met5 straps on at the block's pitch and offset, or by
a ring on each of those edges that takes them all. The met4 ends on the north
and south edges may be joined too, and add parallel paths.

IR-drop share
~~~~~~~~~~~~~

The block's static drop limit is the specification's 3% per rail (54 mV of
1.8 V), with 6 mW per SRAM. The sign-off command feeds each net over its
block pins on the highest layer, which here are the whole met5 straps. Its
figure (0.05% in the run record Third whole sign-off run, on the frozen RTL,
on an earlier layout with a larger die) therefore stands for a chip grid that
holds every strap at the supply along its length, which the chip cannot do.

For a grid fed at both ends of every met5 strap, we estimate a worst drop of
22.6 mV (1.26%) on a strap over the north macro row (Limpkin-UPE design plan,
section Power grid). A strap fed at one end only drops about four times as
much (I R / 2 against I R / 8 for an even load). Summing the same loads
roughly, a north strap fed from the west or the east edge alone would drop
about 90 mV (5%), over the limit, so both edges must be fed.

The drop of the chip's grid up to the strap ends adds to the block's. The
chip's own share is therefore its total budget less the block's 3%. With a
chip budget of 5%, for example, the chip's grid may drop at most 2% at the
block's strap ends. The chip should plan with the block's limit, not with our
estimate, which rests on an estimated cell power.

Kit-update ECO
--------------

After sign-off the kit was updated: the drive-strength-1 scan flops, the
``dlygate4sd1`` delay cell and every four-input AND-OR-invert and OR-AND-invert
cell are banned, and met1 to met4 capacitance per unit length is 15% higher.
The ECO replaces every banned instance on the closed database and recloses
timing at the new capacitance. For the chip it changes the following.

.. list-table::
   :header-rows: 1

   * - view
     - closed block
     - ECO
   * - outline, pins, pin order
     - as above
     - the same (held by the ECO's frozen check)
   * - macros
     - ten SRAMs at their places
     - the same (the ECO script fails if one moves)
   * - LEF abstract
     - footprint, pins, blockages
     - the same footprint and pins
   * - netlist
     - closed block's cells
     - banned flops and delay cells replaced by stronger ones, banned
       AND-OR-invert and OR-AND-invert cells by five-input cells with a tied
       input or by a non-inverting cell and an inverter, repair buffers
       added, clock gates and leaf buffers copied on 62 clock nets (copies
       named ``*_split1``), and no banned cell left
   * - clock latency from ``clk`` to the registers and SRAMs, own report
     - ss 2.790 to 3.175 ns, tt up to 1.786, ff up to 1.198
     - ss 2.970 to 3.429 ns, tt up to 1.918, ff up to 1.281, at the updated
       kit
   * - timing models and SPEF
     - the kit's Liberty and extraction rules
     - the updated Liberty, and met1 to met4 capacitance raised by 15% in
       the extraction rules
   * - GDS
     - closed layout
     - swapped cells legalized near their places, and every signal net
       routed again except the clock tree's trunk, tap and branch nets,
       which keep their wires where none of their cells changed

A chip that takes the ECO's views must use the updated kit for its own
cells and wires as well, since the block's views were made with it. The
ECO's equivalence with the RTL, its banned-cell check and its scan shift
simulation are part of the ECO's sign-off. On the closed layout the ECO
replaced 13,133 banned instances (``runs/signoff_06.rst``). Its clock
latency is 0.18 ns longer on average at ss than the closed block's (0.25 ns
at the latest sink), and the chip's tree must allow for that when it
changes from the closed block's views to the ECO's. The ECO's insertion
delay is within the 3.5 ns limit of the specification at every corner.

Functional ECO
--------------

The functional ECO (``upe_eco2``) holds every SRAM select and write enable
inactive from power-up, and it carries five design repairs (Limpkin-UPE
design plan, sections Functional ECO: memory selects held from power-up and
Functional ECO: design repairs). The repaired RTL is laid out again by the
closed block's flow and the kit-update ECO, and the hold is then added by
the scripted ECO. The chip takes the views of this level. For the chip it
changes the following against the kit-update ECO.

.. list-table::
   :header-rows: 1

   * - view
     - kit-update ECO
     - functional ECO
   * - outline, pins, pin order, macros
     - as above
     - the same: every pin has the closed block's shape (held by the level's
       frozen check and the ECO script)
   * - function
     - the locked RTL
     - the locked RTL with ``eco/repair.patch`` and ``eco/sram_hold.patch``.
       The faults DR-67 to DR-71 are repaired, and the interface's
       statements on victim order, ERDYs, IN resends and ACK order hold
   * - netlist
     - as above
     - a new netlist of the repaired RTL, with the two flops
       ``u_sram_hold.meta_q$_DFF_PN1_`` and ``u_sram_hold.hold_q$_DFF_PN1_``,
       a tie cell, an OR gate at each of the 26 gated SRAM pins
       (``*.csb0_hold``, ``*.csb1_hold``, ``*.web0_hold``) and 23 buffers on
       the hold net
   * - scan chains
     - 8 chains of 1,215 to 1,216 flops
     - 8 chains of 1,221 to 1,224 flops. Chain 5 takes the two hold flops
       ahead of ``u_core_reset_sync``. The chain list of the level is
       ``build/eco2/results/scan_chains.txt``
   * - clock latency, own report at the updated kit
     - ss up to 3.429 ns, tt 1.918, ff 1.281
     - ss up to 3.418 ns, tt 1.903, ff 1.267
   * - resets
     - as under Resets
     - ``rst_n`` must also be low before the first rising edge of ``clk``
       after power-up, and a pulse shorter than 8 cycles can leave stale
       data in the memories
   * - timing models, SPEF, GDS
     - updated kit
     - updated kit, from the new layout

The reference of the level's equivalence check (``files.synth`` of
``signoff/upe_eco2.toml``) is ``build/eco2/reference.v``. It is the
repaired RTL synthesized without the banned cells (``build/eco2/kit/reference.v``,
as the kit-update ECO's reference is built) with the changed logic of the
hold patch, the hold unit and one OR gate at each of the 26 gated macro
pins, synthesized alone from the patched copy and joined at those pins
(plan section Functional ECO: memory selects held from power-up, Patch and
level). Sign-off proves the routed netlist equal to that reference, the
project's own check proves the reference equal to the patched RTL, and
sign-off's rtl check compares the routed netlist with the patched RTL
directly (``runs/eco2_03.rst``). A chip flow that runs its own equivalence
check on the block can take the patched RTL or this netlist as the golden
design.

Hand-off views
--------------

The views are built from the final database by ``make views``, from the
kit-update ECO's database by ``make views-eco``, and from the functional
ECO's database by ``make views-eco2`` into ``build/views-eco2/`` (file list
in the README). The chip takes the views of ``upe_eco2``. Each corner's
timing model and SPEF are written in a session that has only that corner's
libraries loaded, with the corner's own extraction rules (max RC at ss, nominal
at tt, min at ff). Each SDC is written from a session with all three corners
and their parasitics, so its port delays name the register nearest the mean
clock arrival at every corner. The ECO's views take the updated kit: the
Liberty without the banned cells, and met1 to met4 capacitance raised by 15%
in the extraction rules.

The views leave out or simplify the following.

- The SRAMs have a typical view only. Their delays at ss and ff are the
  typical ones with a 10% derate, so every path through an SRAM in the slow
  and fast timing models, and in any chip timing with these SPEF files, is an
  estimate. So are the SRAM figures of these notes.
- The timing models are of the functional mode. Scan shift is given only by
  ``upe_shift.sdc``, and ``scan_in`` and ``scan_out`` have no arcs in the
  models because ``scan_en`` is held low.
- The models are written without the block's ``set_driving_cell`` on the
  inputs, so their arcs follow the input transition that the chip gives. The
  SDC files keep the ``sky130_fd_sc_hd__buf_2`` driver of the port timing.
- The models include the block's clock tree, so their clock-to-output arcs
  and checks count from the ``clk`` pin, and the chip's tree must not
  balance the block's registers a second time.
- The LEF abstract blocks every layer that the block uses (met1 to met5) over
  its whole area, so the chip routes nothing across the block.
- ``upe.v`` leaves out the cells that have no Liberty view (taps, fill and
  decap). ``upe_pwr.v`` holds every cell with its supply pins, for LVS at the
  chip.
- The SPEF files take wire resistance and capacitance from the kit's
  extraction rules, and the resistance of each cut from the kit's nominal
  technology LEF, because the flow's technology LEF gives cuts none. This is
  how the sign-off extracts as well.
- No view gives the block's supply current or its grid's resistance. The chip
  plans its grid with the block's limit above.
