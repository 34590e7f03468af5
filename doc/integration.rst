Limpkin-UPE integration notes
=============================

``upe`` is a hard block for the top level of the storage bridge. It is a 4:1
strip with the link layer and PHY on its west side and the DMA fabric and the
descriptor memory on its east side. Its core is about 5,038 by 1,259 um and its
die about 5,058 by 1,281 um, an estimate until RTL freeze fixes the outline
(Limpkin-UPE design plan, section Floorplan). The ports and their behaviour
are specified in Limpkin-UPE interface. These notes say what the chip has to
provide around the block.

The hand-off views are the GDS, LEF, Liberty for the slow, typical and fast
corners, netlist, SPEF and SDC, for the closed block and for the kit-update
ECO. The ECO keeps the outline, pins and macros, and both LEFs have the same
footprint and pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``link_rx_*``, ``link_tx_*``, ``clk`` (at the middle of the edge),
       ``rst_n``, ``ctl_rst_n``
     - 299
     - met3
   * - east
     - ``m_axis_*``, ``s_axis_*``, ``ctx_req_*``, ``ctx_rsp_*``
     - 472
     - met3
   * - north
     - ``s_axil_*``, ``axil_clk``
     - 99
     - met2
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - met2

Signals inside the block use met1 to met4, and met5 carries only the power
grid.

Clocks and port timing
----------------------

``clk`` enters at the middle of the west edge, at 78.125 MHz. The block's
insertion delay is at most 3.5 ns (estimated at 2.9 ns at the slow corner),
with at most 0.7 ns of skew. Port budgets count from the mean clock arrival at
the block's registers, and the block's Liberty views include that arrival in
their port timing. The chip's clock tree must bring the neighbouring registers
(link layer, DMA fabric, descriptor memory port, AXI4-Lite master through
``axil_clk``) to that arrival, or the budgets below no longer hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside share of the cycle (ns)
     - earliest change after the edge (ns)
   * - ``link_rx_*``, ``link_tx_*``
     - ``clk`` (12.8 ns)
     - 5.8
     - 0
   * - ``m_axis_*``, ``s_axis_*``
     - ``clk``
     - 5.1
     - 0
   * - ``ctx_req_*``, ``ctx_rsp_*``
     - ``clk``
     - 7.0
     - 0
   * - ``s_axil_*``
     - ``axil_clk`` at the block's pin (25.6 ns)
     - 12.8
     - 0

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
       cuts in half. Answers still pending may be dropped or sent, because
       the engine drops answers that match no outstanding fetch.
   * - ``rst_n``
     - core (``clk``)
     - the DMA fabric's ``s_axis`` source and ``m_axis`` sink
     - The buffer entries are cleared by the reset, so the first beat that the
       engine takes on ``s_axis`` after it starts a chunk. A packet cut on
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
- Start each answer within 32 cycles of its request. The engine can send up
  to four fetches in consecutive cycles, and each answer takes two beats, so
  the memory must then start the first answer within 29 cycles to start the
  fourth within 32.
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
aligned chunk and the 65th of one whose first beat starts above lane 0. The fabric must keep TID constant within a chunk. The
engine holds each chunk as one packet in one of 8 buffer entries and lowers
``s_axis_tready`` at the start of a chunk while all entries are taken. A
fabric that interleaved streams inside a chunk would fill every entry with
partial packets and stall. The byte enable rules of a chunk are in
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
  packet between them. The engine does the same on ``link_tx``, though
  ``link_tx_valid`` may be low between beats.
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
     - chain outputs, low until the chains are stitched
   * - ``clk``
     - 78.125 MHz
     - shift clock, at most 20 MHz (50 ns)

The 8 chains are balanced to within 1%. At the planned 8,400 flops each holds
about 1,050, and one load takes 1,050 x 50 ns = 52.5 us. These counts are
estimates until the chains are stitched.

Power grid
----------

The block has two supply nets, ``VDD`` and ``VSS``, and joins the SRAMs'
``vccd1`` and ``vssd1`` to them. Its grid has met1 rails, met4 straps of
1.6 um at 27.14 um per net over the standard cells and met5 straps of 1.6 um
at 27.2 um per net across the whole strip. The met5 straps end on the west and
east edges and the met4 straps on the north and south edges.

The block is signed off with its grid fed at every strap end, as if the chip's
grid continued through it. The chip must therefore join every strap end, by
running its own met5 straps on at the block's pitch and offset, or by a ring
that takes them all. A strap fed at one end only drops four times as much
as one fed at both (I R / 2 against I R / 8 for an even load). Fed from the
west or the east edge alone, the strap of our estimate would drop 66 to 76 mV
(3.7 to 4.2%), over the limit.

IR-drop share
~~~~~~~~~~~~~

The block's static drop limit is 3% per rail (54 mV of 1.8 V), measured from
its strap ends with 6 mW per SRAM. We estimate 0.9% (Limpkin-UPE design plan,
section Power grid). The drop of the chip's grid up to the strap ends adds to
the block's. The chip's own share is therefore its total budget less the
block's 3%. With a chip budget of 5%, for example, the chip's grid may drop at most 2% at
the block's strap ends. The chip should plan with the block's limit, not with
our estimate, which rests on an estimated cell power.

Hand-off views
--------------

The views are built from the final database by ``make views``, and from the
ECO's database by ``make views-eco`` (file list in the README). Each corner's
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
  estimate.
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
