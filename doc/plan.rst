Limpkin-UPE design plan
=======================

Limpkin-UPE is the protocol engine of a USB 3.2 Gen 1x2 storage bridge. It
sits between the link layer, which has already de-striped both lanes, and the
bridge's DMA fabric. It moves 16 bytes per cycle in each direction at
78.125 MHz (the lane rate over 64) and runs the bulk streams protocol for two
bulk pipes. The OUT pipe carries host data from ``link_rx`` to ``m_axis``, and
the IN pipe carries device data from ``s_axis`` to ``link_tx``. What is seen
at the ports and registers is specified in Limpkin-UPE interface. This
document says how the engine is built, placed and clocked.

The engine is one flat sky130hd block, ``upe``, with ten SRAM macros, about
37,000 standard cells and full scan. We keep it flat because the stream switch
path crosses four units and should stay inside one timing run, and one
sign-off run at this size is affordable. There are no hardened partitions, so
``upe`` is the only level.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - unit
     - work
     - main state
   * - ``u_rx``
     - link receive
     - input registers, packet framing, header and payload split
     - one beat of skid
   * - ``u_hdr``
     - header unit
     - decodes ACK, ERDY, NRDY, data and other transaction headers, builds
       ACK, ERDY, NRDY and data headers with sequence numbers and stream IDs
     - sequence state of each pipe
   * - ``u_lookup``
     - stream lookup
     - stream ID to slot through the stream tables, slot to context through
       the context cache, tag check, miss detection
     - two stream tables, four context macros, valid, in-slot, primed and
       fresh bits of the 256 cache entries
   * - ``u_slots``
     - active slots
     - contexts of the streams that are interleaving now
     - ``SLOTS_PER_PIPE`` slots per pipe, in flops
   * - ``u_sched``
     - scheduler
     - stage R, the stream state machine of each pipe (Prime Pipe, Move Data,
       NoStream), choice among primed streams, ERDY
     - round-robin pointers
   * - ``u_swap``
     - swap engine
     - miss queue, victim write-back and fetch over the context port
     - miss queue of 4, up to 4 swaps in flight
   * - ``u_rspq``
     - response queue
     - all response headers ahead of ``link_tx``, bypassed when empty
     - 16 entries
   * - ``u_outp``
     - OUT payload
     - CRC-32 check, strip crossing, byte alignment to the buffer pointer,
       ``m_axis`` output
     - pipeline registers
   * - ``u_inp``
     - IN payload
     - ``s_axis`` input, packet buffer, packing, CRC-32 generation, strip
       crossing
     - four buffer macros, table of 8 packet entries
   * - ``u_tx``
     - link transmit
     - output register, a DPH and then its DPP
     - one beat
   * - ``u_ctl``
     - control
     - AXI4-Lite slave, 32-bit registers, counters
     - registers on ``ctl_clk``, counters on ``clk``
   * - ``u_clocks``
     - clocks
     - divider gate for ``ctl_clk``, forwarded ``axil_clk``
     - divider enable flop

OUT data enter on the west edge. The header goes down the lookup pipeline, and
the payload goes east through the CRC-32 check and one mid-strip register stage
to the aligner and ``m_axis``, with TID set to the stream ID. Because the
payload is forwarded cut-through, a CRC-32 failure can only be flagged on the
last beat (``m_axis_tuser``), and the host's retry resends the packet. The ACK
for an OUT data packet is queued when its CRC-32 result is known, as a plain
ACK or as one that asks for a retry. The stream's context advances only on a
good CRC, and later packets of that stream are dropped while its retry is
outstanding.

IN data enter on the east edge as completions tagged by TID. The DMA fabric
keeps TID constant for 1,024 bytes or until TLAST, so completions of
different streams arrive in any order but only one buffer entry fills at a
time. The bytes of a chunk are packed from byte 0 before the buffer write, so
a 1,024-byte chunk that arrives in 65 beats from an unaligned address still
fills the 64 beats of one entry. The
buffer holds 8 packet entries of 64 beats (8 KB). A new chunk waits for a free
entry, and an entry is freed when the host acknowledges its packet, because a
retry is resent from the buffer. The scheduler sends buffered packets of
primed streams in its own order.

Active slots set the size of the block. ``SLOTS_PER_PIPE`` is planned at 8 and
may be set from 4 to 12. It is set once, after the first synthesis count, to
the value that comes nearest 37,000 cells. That many streams per pipe
interleave with no swap.

The planned size is about 37,000 standard cells in the synthesized netlist.
The sign-off limit on the count (``cells``, 74,000) is a ceiling at twice
that size, not the size target, because synthesis settings alone move the
count by about half. The netlist at 4 slots per pipe has 37,356 cells.

Rates
~~~~~

The ports move 16 bytes a cycle, which is 16 x 78.125 MHz = 1,250 MB/s each
way. The link figures below are derived from the packet format. The
testbench's workload run measures them as ``out_mbytes_per_s`` and
``in_mbytes_per_s``.

- A 1,024-byte packet is one DPH beat and a DPP of 1,024 + 4 = 1,028 bytes,
  which takes ceil(1,028 / 16) = 65 beats. It holds a link port for 66
  cycles, and one pipe alone then moves 1,024 / 66 x 78.125 MHz = 1,212 MB/s.
- With both pipes loaded, each link port also carries one header for every
  packet of the other pipe (the OUT ACK on ``link_tx``, the host's IN ACK on
  ``link_rx``). That is 67 cycles a packet, or 1,024 / 67 x 78.125 MHz =
  1,194 MB/s each way, above the 1,000 MB/s that Gen 1x2 needs.
- The DMA ports are not the limit. A 1,024-byte chunk takes 64 cycles on
  ``s_axis``, and an OUT packet leaves on ``m_axis`` in 64 beats (65 when the
  buffer pointer is not 16-byte aligned) within the 66 cycles it took on the
  link.
- An IN entry is held from the first beat of its chunk until its packet is
  acknowledged, that is 64 cycles to fill, 66 to send and the acknowledgment
  round trip. At one packet every 66 cycles the 8 entries give each packet
  8 x 66 = 528 cycles. The full rate therefore holds for round trips up to
  528 - 64 - 66 = 398 cycles, about 400 (5.1 us). The workload's host answers
  100 cycles after a packet ends, which needs (64 + 66 + 100) / 66 = 3.5
  entries.

Stream switch pipeline
----------------------

A request for a cached stream is answered in 6 cycles, counted from the cycle
in which its header is transferred on ``link_rx`` to the cycle in which the
response header is transferred on ``link_tx`` with ``link_tx_ready`` high.
Every header takes this path, hit or miss, so responses leave in header order.
The bench figure ``switch_cycles`` counts the responses that stage R decides,
such as the DPH sent for an IN request or an NRDY. An OUT acknowledgment waits
for the payload's CRC-32 and is not a switch.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - RX
     - header beat captured in the link input register
   * - 1
     - T
     - pipe and stream ID drive port 1 of that pipe's stream table
   * - 2
     - TD
     - table data valid after the falling edge, captured beside the macro
       (slot index)
   * - 3
     - C
     - slot index drives port 1 of the four context macros
   * - 4
     - CD
     - context data valid after the falling edge, captured beside the macros,
       valid bit and tag checked
   * - 5
     - R
     - active-slot tags compared with the slot flops, fill and eviction
       history checked, stream state machine stepped, response header built
   * - 6
     - TX
     - response header transferred on ``link_tx`` from the output register

Each SRAM read takes one cycle because the macro registers its address on the
rising edge and drives data after the falling edge. Stage R loads the
``link_tx`` output register at the end of cycle 5, and an uncontended switch
takes 6 - 0 = 6 cycles, which is the specification's limit.

The pipeline has these hazards, stalls and bypasses, and no others. The
pipeline model run by ``make model`` holds the same set.

1. Stage R compares the header's stream with the active-slot tags as the
   previous header's stage R left them. Each stage R therefore sees all slot
   changes made before it. A stream that holds an active slot uses the slot's
   context. Its cache entry is marked in-slot, is stale and is not read.
2. Port 0 of the context cache writes at slot eviction (write-back) and at a
   swap fill. The stream tables forward a fill to a port-1 read of the same
   index on the same edge. The context cache does not forward. A header whose
   context read is older than a slot write-back to the same index is answered
   NRDY at stage R, its stream is marked primed, and an ERDY follows. This
   keeps two 96-bit forwarding registers and their multiplexer out of stage R,
   at the cost of one NRDY and ERDY exchange for a stream whose slot was given
   up by one of the two headers before it.
3. A port-0 event that lands after a header's table or context read, while
   the header is in stages TD to CD, is caught at stages CD and R. Victim
   reads and slot write-backs are matched by index against the entry that
   the context read named, from the cycle of that read to stage R. Fills
   are matched by stream against the miss queue, the swaps not yet filled
   and the fills of the two cycles after the table read. A victim read
   behind the header makes it miss. A fill or write-back behind it makes the
   answer NRDY with the stream primed, so a header never starts a second
   swap for a stream that was filled behind it. The pipeline model holds
   this form and fails when fills are kept for one cycle only.
4. A header whose stream misses is answered NRDY at stage R, and its stream
   joins the miss queue unless it is already queued or being swapped. The
   receive path does not stall on a miss, but ``link_rx_ready`` is low
   whenever the miss queue could not take every header already in the
   pipeline. No miss is lost.
5. The victim is taken from the entries never used since reset, then those
   that are valid, not in-slot, not primed and not fresh, then primed ones
   that are not fresh, then fresh ones, primed or not, each group in turn
   around the cache from the last victim, so a context just fetched is not
   the next one written back. The search pointer only moves forward, to the
   entry after each victim, and for two cycles after a victim read only an
   entry after the victim in its own group of 16 is taken, since the group
   choice of those cycles still stems from the old pointer. An
   entry is fresh from its fill until its stream first takes a slot or the
   entry is read as a victim, so two uncached streams cannot evict each other
   before the host comes back for them. A primed candidate is held while the
   scheduler queues its ERDY (in room beyond the reservations of hazard 7)
   and clears its primed bit, and only then is it read. At most 16 entries
   are in-slot, so a victim always exists and a cache full of primed entries
   never holds ``link_rx_ready`` low. A victim read starts only when no slot write-back is
   waiting, and an entry whose write-back is pending is still in-slot, so it
   is not a candidate. The victim's valid bit is cleared in the cycle of the
   victim read, so a header for the victim misses, and its fetch queues
   behind the victim's write-back on the in-order context port. When
   the victim read and stage R name the same entry in one cycle, stage R
   treats the entry as gone and the header misses. Its stream joins the miss
   queue, whose check compares against fetches only, and its fetch follows
   its own write-back. The pipeline model holds this guard and gives a
   context in two places without it.
6. A stream answered NRDY, because it missed or because no slot was idle, is
   marked primed. For a cached stream this is the primed bit of its cache
   entry, and for a missing one the bit is set at the fill. The scheduler
   sends ERDY for primed streams as slots become idle. It visits an entry
   that the swap engine needs as a victim, and then entries just filled,
   ahead of its round-robin, alternating with round-robin visits. Slot
   eviction picks an idle slot (no packet in flight, no acknowledgment
   pending).
7. Every response, ERDY included, goes through the one response queue of 16
   entries ahead of the transmit output, so an ERDY cannot overtake an NRDY
   for the same stream. The ACKs of forwarded OUT packets stay in the queue,
   with their positions listed in arrival order. The oldest is shown ahead of
   the head whenever the transmitter is not inside a DPP, and a sent ACK
   leaves a gap that the head skips in one cycle. The room rule counts gaps,
   so the reservations below are unchanged, and a host that keeps to one OUT
   packet in flight is not held behind queued IN data headers. An empty queue is bypassed, and an uncontended
   response still leaves in cycle 6. The lookup pipeline does not stall, and
   ``link_rx_ready`` is low whenever the queue could not take all the headers
   already in the pipeline together with one acknowledgment for each OUT
   packet that awaits its CRC-32 result. An ERDY is queued only into room
   beyond both.
8. The payload of an OUT data packet waits in the OUT path until stage R has
   decided its header. A hit releases it with the stream's buffer pointer for
   the aligner, and a miss drops it. The CRC-32 stages and the strip crossing
   give that delay, which is why the aligner sits at the east end.

A context is in one place at any time: an active slot, the context cache, in
flight on the context port or the descriptor memory.

Miss swap
---------

A swap must finish within one packet time (64 cycles) when the descriptor
memory answers within 32 cycles. The memory takes one request beat per cycle
and answers in request order. Responses echo the request's index, and a
response that matches no outstanding fetch is dropped. Up to 4 swaps are in
flight. Fetch requests go ahead of write-backs, except that a fetch of a
stream waits for that stream's own write-back.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - missing header transferred on ``link_rx``
   * - 5
     - miss found at stage R, stream enters the miss queue
   * - 6
     - victim read on port 0, its valid bit cleared
   * - 7 to 9
     - fetch request crosses the strip
   * - 10
     - fetch request transferred on ``ctx_req``
   * - 42, 43
     - response beats on ``ctx_rsp``
   * - 44 to 46
     - response crosses back
   * - 47
     - context, table entry, valid bit and tag written in one cycle

The count ``swap_cycles`` runs from the transfer of the missing header to the
fill. For one miss it is 10 cycles to the request, 32 to the first response
beat, one more beat, 3 cycles back across the strip and the write, that is
10 + 32 + 1 + 3 + 1 = 47 cycles, which leaves 17 cycles of the 64.

Four misses in consecutive cycles (headers in cycles 0 to 3) reach stage R in
cycles 5 to 8 and put their fetches on ``ctx_req`` in cycles 10 to 13. Each
answer is two beats, so a memory that takes 32 cycles for the first answer
sends the four answers in cycles 42 to 49. The last fill then lands in cycle
49 + 3 + 1 = 53, which is 50 cycles after its header. A memory that starts
every answer within 32 cycles of its own request is faster than that, and
then no fill lands later than 47 cycles after its header. The victims' eight
write-back beats follow the fetches on ``ctx_req``.

A victim read is captured by the port-0 capture registers of the four
context wrappers, which stand beside the macros' port-0 data pins (see Macro
rows), and the swap engine's record buffers take the words from there one
cycle later. The rest of the cache side (fill register, port-0 multiplexers)
and the queue are placed freely, and the port registers stand in the east band. Contexts cross
the strip in 64-bit beats.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances (``*/u_macro`` inside each)
     - macro
     - size (um)
     - use
     - port 0 (read and write)
     - port 1 (read)
   * - ``u_lookup/u_stream_table_out``, ``u_lookup/u_stream_table_in``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 455.3 x 446.46
     - stream ID to slot, one table per pipe
     - swap fill
     - lookup
   * - ``u_lookup/u_context_0`` to ``u_context_3``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - 256 contexts of 128 bits, ``u_context_i`` holds bits 32i + 31 to 32i
     - slot write-back, fill, victim read
     - lookup
   * - ``u_inp/u_packet_0`` to ``u_packet_3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - 512 beats of 128 bits, 32 bits in each macro
     - write from ``s_axis``
     - read to ``link_tx``

Each macro sits behind a wrapper (``upe_sram_table``, ``upe_sram_context``,
``upe_sram_packet``). Because read data appear after the falling edge, each
read is captured by flops placed beside the data pins, with no logic between
the pins and those flops. The port-1 data pins face the centre channel for that
reason. Port 0 faces the die edge. Its reads (victim reads, and tag reads
on ``u_context_3``) are half-cycle paths too, so their capture registers are
fenced beside the port-0 data pins. Port 0 writes have a full cycle.

The Liberty views of the macros are typical-only and carry a 10% derate, so
all figures on SRAM paths are estimates. Their 40 ps transition limit on
the address and mask pins is met by no cell at the slow corner. The flow
therefore uses a run-time copy of the views without that limit, the SDC sets a
real limit on those pins, and sign-off lists them as macro pins with that
reason.

The context fields are given in Limpkin-UPE interface, section Streams,
contexts and slots. The valid, in-slot and primed bits of each cache entry are
held in flops and cleared by reset. The cache needs no clearing sweep.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - drives
   * - ``clk``
     - port ``clk``, middle of the west edge
     - 12.8 ns in ``func``, 50 ns in ``shift``
     - all core logic and the SRAMs
   * - ``ctl_clk``
     - output of the clock gate ``u_clocks/u_ctl_gate`` beside the control
       registers, whose enable toggles every cycle (edges 1, 2 and 5 of
       ``clk``)
     - 25.6 ns in ``func``, high 6.4 ns and low 19.2 ns. In ``shift`` the gate
       is open and it follows ``clk``
     - control registers and the AXI4-Lite slave
   * - ``axil_clk``
     - output port ``axil_clk``, forwarded from ``ctl_clk`` through a buffer
     - 25.6 ns
     - the AXI4-Lite master outside

``clk`` and ``ctl_clk`` share a root, so paths between them are timed as
synchronous paths and need no synchronizer. Counters count in ``clk``. A
control write that commands the core acts once, in the core cycle of the
divider's enable phase, and a one-cycle core event is never sampled by
``ctl_clk`` directly. The AXI4-Lite port is timed against ``axil_clk`` at its
pin.

The divider's enable flop has its own reset synchronizer on ``clk``. It is
asserted only while both resets are asserted and is bypassed in
``scan_mode``. Its reset value closes the gate, so ``ctl_clk`` and
``axil_clk`` stop while both resets are held, and a reset of one domain alone
does not stop them.

Resets are ``rst_n`` (core) and ``ctl_rst_n`` (control). Each is sampled by
a two-flop synchronizer on ``clk`` (``upe_reset_sync``), so it is asserted and
released on clock edges. The synchronizer forces the signals that its domain
sends to the other domain to their reset values one edge before a third flop
resets the domain's own flops, so no flop of the other domain sees an
asynchronous change, and recovery and removal are timed from that third
flop. The control synchronizer's input is held low with the divider, so
after both resets the control logic leaves reset only after three
``ctl_clk`` edges. What each reset does at the ports
is specified in Limpkin-UPE interface, section Clocks and resets. In short, a
core reset ends all streams and the engine takes no link or DMA traffic until
firmware writes ``COMMAND.START``, while a control reset clears ``CTRL`` and
``DEVICE`` and the core runs on. The descriptor memory's port and the DMA
fabric's two stream ports are reset with ``rst_n``, and stale responses are
dropped by their index. The AXI4-Lite master
is reset with ``ctl_rst_n``, because AXI4-Lite has no one-sided reset.

The modes are ``func`` and ``shift``. Scan is full. All flops are mux-D scan
flops, in 8 chains balanced to within 1% and stitched by placement. At the
9,723 flops of the frozen netlist a chain holds about 9,723 / 8 = 1,216 flops, and one load
takes 1,216 x 50 ns = 60.8 us. The ports ``scan_en``, ``scan_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]`` are declared in the RTL, with the
outputs tied low until stitching. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``upe_clock_gate``, with the test
enable on ``scan_en``. In ``shift`` all gates are open and ``ctl_clk`` runs at
the shift rate, and ``scan_mode`` bypasses both reset synchronizers.

Interfaces and pins
-------------------

.. list-table::
   :header-rows: 1

   * - prefix
     - signals
     - edge
     - pins
     - outside budget (ns)
     - clock
   * - ``link_rx_``
     - data 128, byte enables 16, valid, last, header in, ready out
     - west
     - 148
     - 5.8
     - ``clk``
   * - ``link_tx_``
     - data 128, byte enables 16, valid, last, header out, ready in
     - west
     - 148
     - 5.8
     - ``clk``
   * - ``clk``, ``rst_n``, ``ctl_rst_n``
     - clock and resets in
     - west
     - 3
     -
     -
   * - ``m_axis_``
     - OUT data to the DMA fabric (tdata 128, tkeep 16, tid 10, tuser, tlast,
       tvalid, tready)
     - east
     - 158
     - 5.1
     - ``clk``
   * - ``s_axis_``
     - IN completions (tdata 128, tkeep 16, tid 10, tlast, tvalid, tready)
     - east
     - 157
     - 5.1
     - ``clk``
   * - ``ctx_req_``
     - write-back and fetch requests (index 11, write, data 64, last, valid,
       ready)
     - east
     - 79
     - 7.0
     - ``clk``
   * - ``ctx_rsp_``
     - fetched context (index 11, data 64, last, valid, ready)
     - east
     - 78
     - 7.0
     - ``clk``
   * - ``s_axil_``
     - AXI4-Lite slave, 32-bit data, 8-bit addresses
     - north
     - 98
     - 12.8
     - ``axil_clk``
   * - ``axil_clk``
     - forwarded control clock out
     - north
     - 1
     -
     -
   * - ``scan_``
     - enable, mode, 8 in, 8 out
     - south
     - 18
     - set by the project for ``shift``
     - ``clk``

The edges hold 299 pins on the west side, 472 on the east, 99 on the north and
18 on the south, 888 in all. Pins on the west and east edges use met3, which
has 1,243 / 0.68 = 1,828 tracks along the core's 1,243 um height. The east
pins are kept below the buffer row (y = 20 to 772 um from the die's south
edge), which leaves 1,105 tracks, one pin every 2.3 tracks (1.6 um). The west
edge needs one every 6.1 tracks (4.2 um). The north pins sit over the middle
region, where the control unit is placed, and the scan pins on the south edge
east of the lookup cluster.

A pin in a macro's shadow (within the macro's span along the edge) must turn
along the edge on vertical tracks before it can pass the macro, and a 40 um
edge gap holds too few of them. No pin needs that. In run G of the run record
Macro rows and global route overflow the east pins end 20 um below the buffer
row, and the north and south pins lie between or beyond the macro rows. The
west pins span y = 404 to 1,207 um, and 70 of them lie in the shadow of
``u_stream_table_out``, but that
macro stands 260 um from the edge, behind the west band, whose cells and
vertical tracks take those wires.

Floorplan
---------

The outline is a 4:1 strip sized at 45% utilization, counting standard cells,
taps and macros. The units are placed from west to east in the order of the
data flow.

- Macros: 2 x 455.3 x 446.46 + 4 x 479.78 x 397.5 + 4 x 683.1 x 416.54 =
  406,546 + 762,850 + 1,138,154 = 2,307,550 um2, that is M = 2.308 mm2.
- Cells: C = 0.401 mm2, the 400,623 um2 of the frozen netlist
  (``SLOTS_PER_PIPE`` = 4, 37,356 cells). The build passes this figure to the
  floorplan generator, so the outline does not move with later netlists.
- Taps: one ``tapvpwrvgnd_1`` (0.46 um wide) every 28 um in each row, which
  is the platform's 14 um checkerboard. Taps therefore take s = 0.46 / 28 =
  1/60.9 of the row area, and rows cover the core outside the macros.

The core area A then satisfies 0.45 A = C + M + s (A - M), so
A = (C + M (1 - s)) / (0.45 - s) = (0.401 + 2.270) / 0.4336 = 6.159 mm2.
A 4:1 strip of that area is 2 x sqrt(A) = 4,963 um by 1,241 um. Rounded up to
whole sites and rows it is 4,963.40 by 1,243.04 um (10,790 sites of 0.46 um
and 457 rows of 2.72 um), 6.170 mm2. The taps take
(6.170 - 2.308) / 60.9 = 0.063 mm2, about 50,700 cells, and the utilization
comes to (0.401 + 0.063 + 2.308) / 6.170 = 44.9%. The die adds a margin of
22 sites (10.1 um) east and west and 4 rows (10.9 um) north and south for the
pins and the strap ends, so it is 4,983.64 by 1,264.80 um. Every figure below
is taken from this one outline, and positions are from the core's south-west
corner.

.. list-table::
   :header-rows: 1

   * - x (um)
     - region
     - contents
   * - 0 to 250
     - west band
     - link registers, ``u_rx``, header decode, the divider's enable flop
   * - 250 to 1,870
     - lookup cluster
     - two rows of macros. Between them the lookup pipeline, the slots,
       stage R (state machines, response builder, response queue), the
       scheduler and the swap engine's cache side, which the placer places
   * - 1,870 to 2,010
     - middle
     - control under the AXI4-Lite pins, the east end of the stream core
   * - 2,010 to 4,923
     - buffer row
     - four packet buffers along the north edge. Under the west part the
       stream core and the OUT path, under the east part the buffer
       control (from x = 2,970). Scan pins south
   * - 4,713 to 4,963
     - east band
     - ``m_axis``, ``s_axis`` and context port registers under the buffer
       row, the swap engine's port side

Macro rows
~~~~~~~~~~

The lookup cluster keeps two rows, because its ports 1 feed the stream core
that lies between them. North macros are mirrored (MX) and south ones are
placed R0, so port 1 of each macro faces the centre channel and port 0 faces
the die edge, 40 um from the core edge so that port 0 can be routed along it.
The packet buffers stand in one north row up to the east end, mirrored, so
that port 1 faces south into open space and nothing has to pass between two
rows of them.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - x (um)
   * - lookup, north (MX)
     - ``u_stream_table_out``, ``u_context_0``, ``u_context_1``
     - 250.2 to 1,869.9
   * - lookup, south (R0)
     - ``u_context_2``, ``u_stream_table_in``, ``u_context_3``
     - 250.2 to 1,869.9
   * - buffer, north (MX)
     - ``u_packet_0`` to ``u_packet_3``
     - 2,010.2 to 4,923.4

The lookup macros stand in three columns of the wider macro's width
(479.78 um), 3 x 479.78 + 40 + 140 = 1,619.7 um, and each stream table faces
a context macro. The buffer row is 4 x 683.1 + 3 x 60 = 2,912.4 um and ends
40 um from the east core edge. That leaves 140 um between the two clusters.
Each gap holds tapped rows, the port 1 address drivers of the macro west of
it (most port-1 address pins lie on a macro's east side) and the port 0
wiring of the macro east of it, which climbs the gap to the edge strip. The
buffer row keeps gaps of 60 um. In the lookup cluster the first gap is 40 um
and the second 140 um, because the slots sit at the foot of the second gap
and the write-back wiring of ``u_context_0`` and ``u_context_1`` climbs it on
both sides. With 60 um in both, that foot was the worst spot of global
routing.

The read capture registers of every macro take the pins with no logic in
between, because read data come after the falling edge, so both ports' reads
are half-cycle paths. Port 1 capture registers are left out of the unit
bands, and global placement puts those of the context and stream table macros
beside their port-1 data pins. Those of the packet buffers are pulled towards
the transmit path instead, 10 to 1,132 um from their pins on ``upe_eco2``
with at least 3.20 ns of setup slack at ss. A fence under the pins in the
base of ``upe_eco2`` packed the stream core into the lookup channel, so they
stay free (``runs/eco2_03.rst``). The layouts of ``upe`` and ``upe_eco``
were signed off with them in the buffer band, 51 to 1,318 um from their
pins, with at least 3.45 ns of setup slack at ss. The port 0
capture registers of the context macros (victim and tag reads) are fenced
into the edge strip over the span of the port-0 data pins, which keeps the
context strips free of other cells. Left free, global placement had pulled
them 580 to 2,190 um away towards the swap engine. The fences are used for
global placement only, like the unit bands. In run G of the run record Macro
rows and global route overflow they stand 7 to 227 um from their pins, no
``dout0`` net is above 23.6 fF (the pin allows 27.56 fF), and the worst setup
slack from a ``dout0`` pin (launched on the falling edge) is +3.82 ns at
global route.

Channels and routing capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Horizontal layers are met1, met3 and met5, and vertical ones met2 and met4.
Met5 carries the grid and the macros block met1 to met4, so a signal that
crosses a vertical cut runs on met1 or met3 in a span that no macro covers.
The met3 pitch is 0.68 um, and met1's 0.34 um gives 8 tracks in a 2.72 um row,
of which the two next to the rails are blocked. The router keeps back 30% of
met1 and 10% of met3 (layer adjustments before global routing), so a span of
height h holds h x (6 / 8 / 0.34 x 0.7 + 1 / 0.68 x 0.9) = 2.87 h tracks. The
floorplan generator writes the spans and track counts of one cut through the
middle of each macro column into ``floorplan.json``.

.. list-table::
   :header-rows: 1

   * - cut
     - spans (um from the core's south edge)
     - tracks
   * - lookup column 1 (``u_stream_table_out`` over ``u_context_2``)
     - 0 to 40.9, 438.4 to 751.0 (channel), 1,197.4 to 1,243.0
     - 117 + 896 + 130 = 1,143
   * - lookup column 2 (``u_context_0`` over ``u_stream_table_in``)
     - 0 to 40.3, 486.7 to 799.9 (channel), 1,197.4 to 1,243.0
     - 115 + 898 + 130 = 1,143
   * - lookup column 3 (``u_context_1`` over ``u_context_3``)
     - 0 to 40.9, 438.4 to 799.9 (channel), 1,197.4 to 1,243.0
     - 117 + 1,036 + 130 = 1,283
   * - through a packet buffer
     - 0 to 780.9, 1,197.4 to 1,243.0 (port 0 strip)
     - 2,239 + 130 = 2,369

The nets that cross each cut come from the unit ports and the bands above,
counted from the module ports of the frozen RTL:

- OUT payload from ``u_rx`` to the OUT aligner (data 128, byte enables 16,
  count 5, first, last, end, valid, advance): 154 at every cut.
- IN payload from the buffer read side to ``u_tx`` (data 128, byte enables
  16, index 7, tag, last, valid) and its read commands (start 4, rewind 9,
  done 1): 168 west of the buffer control, and the 32 read bits of each
  packet buffer west of its read side.
- Headers to the lookup pipeline (33 and the table address 11) and
  responses to ``u_tx`` (102 with the queue handshake): 146 between the
  west band and the stream core.
- Context port between the swap engine and the east band (request 79,
  response 78): 157 east of the swap engine.
- Packet entry table (ready 8, stream 80, length 88, order 64, claims and
  frees 8): 248 between the buffer control and the scheduler, wherever the
  placer puts the table between them.
- Stage R decisions to the OUT aligner (20) and CRC-32 results back (6): 26
  east of the stream core.
- Control (configuration 18, counter events 8, status 3, enable 1): 30.
- Port 0 of ``u_packet_0`` (select, write, mask 4 from tie cells, address
  9, data 32: 47) and its port 1 select and address (10): 57 between the
  buffer control and that macro, at the ``u_packet_0`` and ``u_packet_1``
  cuts. The other buffers'
  ports stay east of their own cuts.
- Scan chains (8 in, 8 out): 16 at every cut, because the chains are
  stitched by placement and each may cross a cut on its way out and back.
- The stream core's own wiring, wherever it lies. It cannot be counted from
  the ports, and the global route gives it.

.. list-table::
   :header-rows: 1

   * - cut
     - x (um)
     - planned nets (without the stream core's own)
     - tracks
     - planned share
     - measured (run)
   * - lookup column 1
     - 478
     - 154 + 168 + 146 + 30 + 16 = 514
     - 1,143
     - 45%
     - 562 (49%, run G)
   * - lookup column 2
     - 1,010
     - 154 + 168 + 146 + 30 + 16 = 514
     - 1,143
     - 45%
     - 598 (52%)
   * - lookup column 3
     - 1,630
     - 154 + 168 + 157 + 30 + 16 = 525
     - 1,283
     - 41%
     - 1,038 (81%)
   * - ``u_packet_0``
     - 2,352
     - 154 + 168 + 157 + 248 + 26 + 32 + 57 + 16 = 858
     - 2,369
     - 36%
     - 1,504 (63%)
   * - ``u_packet_1``
     - 3,095
     - 154 + 96 + 157 + 26 + 57 + 16 = 506
     - 2,369
     - 21%
     - 832 (35%)
   * - ``u_packet_2``
     - 3,838
     - 154 + 64 + 157 + 26 + 16 = 417
     - 2,369
     - 18%
     - 576 (24%)
   * - ``u_packet_3``
     - 4,582
     - 154 + 32 + 157 + 26 + 16 = 385
     - 2,369
     - 16%
     - 652 (28%)

The lookup channel is the binding cut, because the stream core places most of
its own wiring there, next to the port-1 pins that it reads. The measured
column comes from ``make flow-cuts`` on run G of the run record Macro rows and
global route overflow, with the clock tree built. Every cut is within 80% of
its tracks except lookup column 3, at 81%, where the stream core's own wiring
takes about 513 tracks. The ``u_packet_0`` cut carries more than planned
(63%), because the narrower middle region pushes part of the stream core
under the west end of the buffer row. That run ends global routing with 297
tracks of overflow, at most 3 on any gcell edge, most of it in the channel
just west of lookup column 3. Zero overflow is not reached yet, and the result
moves by a factor of seven when one lookup gap changes by 10 um.

We also tried one row per cluster, the lookup macros along the south edge
and the packet buffers along the north edge (runs 1 and 2 of that record).
The two rows are 5,882 um long together and must overlap by at least 999 um in the middle
of the strip, so every net that crosses the strip met both clusters' own
wiring in one channel of 294 um (1,088 tracks with the edge strips). It
carried 873 to 1,049 nets there and overflowed, where the plan had counted
about 750.

The clock corridor, kept free of macros along the whole strip for the clock
trunk, is y = 571.5 to 671.5 um from the core's south edge (the centre line,
50 um to each side). It lies inside every lookup channel (at least 79 um from
a macro) and 109 um below the buffer row. The floorplan generator writes it as
``clock_corridor_um`` in core coordinates. ``make flow-cuts`` counts the nets
whose routing guides span each cut on the global route result, and fails when
a cut uses more than 80% of its tracks or a span more than all of its own.

Power grid
~~~~~~~~~~

The grid has met1 rails (0.48 um) along the rows, met4 straps 1.6 um wide at
27.14 um per net over the standard-cell regions, and met5 straps 1.6 um wide
at 27.2 um per net across the whole strip, over the macros too. The macros'
supply rings are on met3 and met4, and the met5 straps that cross a macro join
its met4 ring sides. The straps run to the die edge on all four sides, and the
grid is fed at every strap end, met5 on the west and east edges and met4 on
the north and south edges. The met4 straps take about a fifth of met4's vertical
tracks over the cells (two straps each blocking about 3 of the 29.5 tracks in
27.14 um).

The static drop limit is 3% per rail, which is 54 mV of 1.8 V at the typical
corner where sign-off measures it, and we plan
for 2% (36 mV) with about 100 mW in total: 10 x 6 mW = 60 mW in the SRAMs and
about 40 mW in the cells (an estimate until the workload's power is known).
Each net has 1,243 / 27.2 = 45 met5 straps, each of
0.0285 ohm/sq x 4,984 / 1.6 = 88.8 ohm from die edge to die edge.

- Cells: 40 mW / 1.8 V = 22.2 mA over 45 straps is 0.49 mA a strap, spread
  evenly. A strap fed at both ends drops I R / 8 = 0.49 mA x 88.8 / 8 =
  5.5 mV in the middle.
- SRAMs: 6 mW / 1.8 V = 3.3 mA a macro, shared by the 15 to 16 straps that
  cross it, is 0.20 to 0.23 mA a strap at each macro. A strap over the north
  rows crosses seven macros, three in the lookup cluster and all four packet
  buffers. One over the south row crosses the three south lookup macros, and
  one over the channel crosses none.

Solving a north strap as a resistor ladder, each macro's share spread over
its width, gives a worst drop of 22.6 mV (1.26%) near x = 2.4 mm, the west
end of the buffer row. The SRAM loads alone give 17.1 mV and the cells alone
5.5 mV. A south strap drops 12.8 mV. With twice the cell power the north
strap drops 28.1 mV (1.56%). The
met4 straps add parallel paths and are left out. The rails and vias add well
under a millivolt at these currents. The estimate is inside 2%, and we
keep the platform's strap widths.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the west edge. The core is 4,963.4 um long,
so the farthest sinks, in the east corners, lie about 4,963 + 1,243 / 2 =
5,585 um from the pin along the wires. The stock tree builder reached them in
10 to 16 levels and 4.33 ns at ss. We build the tree in three parts instead:
a trunk along the strip, a tap for each part of the core, and a leaf tree
under each tap. The limits are 3.5 ns of insertion delay and 0.7 ns of skew
at every corner, macro clock pins included. We aim at 3.2 ns and 0.55 ns at
ss on the closed block, so that the kit update's 15% of extra capacitance on
met1 to met4 still leaves the tree under 3.5 ns after the ECO. Port
registers must arrive within 0.5 ns of the mean, and the clock pins must see
less than 150 ps of slew at tt.

Structure
^^^^^^^^^

- Trunk. The core is cut into eight regions of 620.4 um along x. The trunk
  runs along the centre line of the gap between the north and south macro
  rows (y = 629.7 um in the die), which lies inside the lookup channel, the
  middle and the buffer channel, so it crosses no macro. The floorplan may
  name another corridor. The trunk is two lines, 6 um north and south of the
  centre line, and each line carries the taps of its side. Each trunk net
  spans two regions (1,240.8 um). On each line a root of two paralleled
  ``clkbuf_16`` cells beside the pin drives the first net through regions 0
  and 1, and a stage of paralleled ``clkinv_16`` cells at the west edge of
  regions 2, 4 and 6 drives the next. Three stages reach region 7, and the
  nets of regions 2, 3, 6 and 7 carry the inverted clock.
- Taps. Each region is cut into four quadrants (west and east half, north
  and south of the centre line), each 310 by 621 um. The loads of a quadrant
  (its clock gates and branches) are shared among taps of at most 16 loads.
  A tap is a ``clkbuf_8`` on its side's trunk line driving a pair of
  paralleled ``clkbuf_16`` cells, or of ``clkinv_16`` cells on an inverted
  trunk net. All three stand beside the line at the x of the centre of the
  tap's loads, so the tap net, not the trunk, carries the wire out to the
  loads. The ``clkbuf_8`` keeps the trunk's load light and the same before
  and after balancing, and the delay cells of the balancing step go between
  it and the pair.
- Leaves and branches. Registers and SRAM clock pins without a gate are
  gathered into leaves of one ``clkbuf_16`` (at most 28 sinks within a
  half-perimeter of 200 um), and leaves into branches of one ``clkbuf_16`` (at
  most 6 leaves within 400 um) under the taps. The script builds these levels itself, so
  that a free register is three cells below the trunk (tap, branch, leaf),
  as a gated one is (tap, gate, leaf). A full leaf of 28 sinks can load its
  ``clkbuf_16`` with up to 0.15 pF, which slews about 150 ps at tt, so the
  repair after routing splits every clock net whose sinks see more than
  0.25 ns at ss with a second driver (0.22 ns in the kit-update ECO, which
  may also copy the gate).
- Clock gates. A gate is cloned once for each cluster of at most 32 of its
  sinks within 200 um and one quadrant, and each copy is placed at its
  cluster's centre and hangs on a tap directly. The tree builder then builds
  the one leaf level under each gate. The copies keep the original's name
  with a number appended. The gates of ``ctl_clk`` and of the control reset
  synchronizer carry generated clocks and are moved to their registers but
  never copied.
- Balancing. Once the trees stand, the design is routed globally and a
  script finds the latest sink on that estimate. It puts ``clkbuf_1`` delay
  cells behind the ``clkbuf_8`` of every tap whose latest sink is early by
  more than 0.2 ns, then sizes the last of them, and then puts ``clkbuf_2``
  cells, about 0.2 ns each at ss, in front of every leaf driver whose sinks
  are early by more than 0.12 ns. The target is 0.3 ns below the latest
  sink, because the estimate is about that much late on the padded paths.
  Nothing is delayed past the latest sink, so balancing adds no insertion
  delay. Delay is added with clock cells, so the taps track each other
  across corners.
- Routing. The trunk nets carry a rule of twice the spacing on met3 and
  met4, at the layer's own width. Trunk, tap and branch nets are held to
  met3 and met4, and only the leaf nets, which reach register and macro
  clock pins, use the lower layers. The trunk and tap nets have parallel
  drivers and are kept out of repair.
- Cells. Every cell of the tree is a clock buffer, clock inverter or clock
  gate of the kit (``clkbuf``, ``clkinv``, ``sdlclkp``), the delay cells
  included, so that rise and fall stay balanced at every corner.

Wires
^^^^^

Sign-off extracts the wires with the kit's rules, which hold one width for
each layer. A met3 or met4 wire of any width is read as one of 0.3 um, at
0.232 ohm/um in the max rules (ss), and met1 and met2 at 1.665 ohm/um. A
trunk of twice the width therefore gains nothing at sign-off, and the
release's trunk with that rule ran up to 230 um of a net on met1 and met2,
which doubled its resistance (``runs/clock_04.rst``). With double spacing
only, the trunk stays on met3 apart from the pin stacks and short pieces of
met1 and met2 (``runs/clock_05.rst``). The flow's own layer setting gives
met3 0.157 ohm/um, so placement and the tree see the wires about a third
lighter than sign-off does.

A trunk net of 1,240.8 um on met3 reads about 290 ohm on its wire. With a
stage every region (620.4 um, seven stages) the release took 2.24 ns from
the pin to the last tap input at ss, 0.45 ns of it in wires (sign-off's
parasitics). With a stage every two regions that is 1.59 ns from the root's
input, 0.27 ns of it in wires (the layout tool's extraction). The limit is
the slew at the far end of a net, which the SDC holds to 0.75 ns. On the
routed layouts, one line carrying every tap of a span and four
``clkinv_16`` at each stage slewed 0.70 to 0.74 ns there at ss, and the
update's 15% took it over the limit. Two lines, each with the taps of one
side and two ``clkinv_16`` at each stage, halve the pins on each net for the
same wire, and slewed 0.26 to 0.53 ns (``runs/clock_05.rst``, runs C and
G). A lumped load gives lower slews than these, because the extracted net
is a distributed line with a via stack and a stub at every pin. Three
regions a stage would about double the wire's share of the slew, so we stay
at two.

Insertion budget
^^^^^^^^^^^^^^^^

We budget the path to the latest sink, a free register in the east corner
of region 7, from the stage delays of the routed layout at ss (1.60 V,
100 C) with the layout tool's extraction and derates off. The update adds
15% to the wire capacitance of met1 to met4. On the tree of release 1.0 the
ECO added 0.24 ns (7%), and on this tree 0.25 ns (8%), most of it on the
trunk, whose loads are mostly wire. We allow 8% on top of the closed figure.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - load (pF)
     - delay at ss (ns)
     - arrival (ns)
   * - clock pin and root
     - 2 x ``clkbuf_16`` on a line
     - 0.33
     - 0.21 + 0.45
     - 0.66
   * - trunk stage 1, with the wire before it
     - 2 x ``clkinv_16``
     - 0.41
     - 0.08 + 0.34
     - 1.07
   * - trunk stage 2
     - 2 x ``clkinv_16``
     - 0.36
     - 0.07 + 0.30
     - 1.45
   * - trunk stage 3
     - 2 x ``clkinv_16``
     - 0.23
     - 0.07 + 0.24
     - 1.76
   * - tap input
     - ``clkbuf_8``
     - 0.08
     - 0.04 + 0.44
     - 2.24
   * - tap pair
     - 2 x ``clkinv_16``
     - 0.24
     - 0.16
     - 2.40
   * - branch
     - ``clkbuf_16``
     - 0.11
     - 0.02 + 0.40
     - 2.82
   * - leaf, 10 flops
     - ``clkbuf_16``
     - 0.07
     - 0.34
     - 3.17

The latest sink arrives at 3.17 ns, 0.03 ns under the 3.2 ns aim, and the
update's 8% brings it to about 3.42 ns, 0.08 ns under the limit. A gated
register passes the gate (0.37 ns) and one buffer of the tree builder
(0.28 ns) in place of the branch and leaf, and arrives about 0.1 ns
earlier. The input slew of the tap input is 0.30 ns on the routed trunk,
which is why the ``clkbuf_8`` takes 0.44 ns there. A ``clkbuf_16`` there was
no faster on the routed layout (0.446 ns) and doubled the trunk's pin load,
which made the tree 0.23 ns later (``runs/clock_05.rst``, run D). The leaf
slew is about 0.14 ns at ss, and sign-off holds the clock pins to 150 ps at
tt.

Balancing and skew budget
^^^^^^^^^^^^^^^^^^^^^^^^^

The trunk reaches the tap inputs of regions 0 and 1 1.2 to 1.3 ns before
those of region 7 at ss, regions 2 and 3 0.7 to 0.8 ns before and regions 4
and 5 0.3 to 0.4 ns before. A whole tap of ``clkbuf_8`` and ``clkbuf_16``
pair takes about as long as one with a ``clkinv_16`` pair, because the
inverters load the ``clkbuf_8`` five times as much. The delay goes in as
``clkbuf_1`` cells of about 0.15 to 0.35 ns each at ss, and the leaves take
``clkbuf_2`` steps of about 0.2 ns. We share the 0.55 ns of skew at ss as
follows.

.. list-table::
   :header-rows: 1

   * - source
     - skew at ss (ns)
   * - latest sinks of the taps after balancing
     - 0.10
   * - leaves within one ``clkbuf_2`` step (0.2 ns) of the target, and
       spread inside a leaf
     - 0.30
   * - routed wires against the estimate, not the same for every tap
     - 0.15
   * - total
     - 0.55

The budget leaves no margin of its own. The routed tree of release 1.1 has
0.386 ns of skew at ss (``runs/clock_05.rst``, run G).

As built
^^^^^^^^

The first tree had five regions, and its routed trunk ran 580 um of a net
on met1 (``runs/clock_02.rst``). Release 1.0 cut the trunk to a stage every
region (eight regions, seven stages) and reached 3.606 ns at ss with 0.381 ns
of skew, and 3.849 ns after the ECO. The cause of the met1 was the trunk's
double width, which the extraction does not see (``runs/clock_04.rst``).
The tree of release 1.1 has stages of two regions on two lines and a rule
of double spacing only, and gave 3.175 ns and 0.386 ns at ss on the routed
layout, and 3.429 ns and 0.459 ns after the ECO (``runs/clock_05.rst``, run
G). One line with the same stages gave 3.189 ns, but its far-end slews
passed 0.75 ns in the ECO, whose repair then rerouted a trunk net and
reached 3.696 ns (run C).

The port registers must arrive within 0.5 ns of the mean, which this budget
holds. Both ends of a path in one quadrant share the trunk and the tap, so
the kit update's extra capacitance moves them together, and the ECO has to
recover only the difference between quadrant trees.

Budgets
-------

- Clock insertion at most 3.5 ns and skew at most 0.7 ns, macro clock pins
  included. We plan for at most 3.2 ns and 0.55 ns of skew at ss (see Clock
  tree), so that the kit update still leaves the tree under 3.5 ns. Port budgets count from the
  mean clock arrival, and the insertion itself does not eat into them.
- SRAM read. The falling edge comes 6.4 ns into the cycle, and data follow
  about 0.6 ns later (0.34 to 0.53 ns in the typical views, before the 10%
  derate).
  That leaves 12.8 - 6.4 - 0.6 - 0.38 = 5.4 ns for wire and setup to the
  capture flop, an estimate.
- Strip crossing. The OUT and IN data, the context port and the control paths
  each get one register stage in the middle, so no leg is longer than about
  2.5 mm. A 2.5 mm leg buffered with ``buf_8`` every 0.5 mm takes about
  2.15 ns at ss.
- CRC-32. The data term over the 16-byte beat is right-aligned, so one matrix
  serves every byte count, and it is computed in a pipeline stage ahead of the
  loop. The loop keeps only a 16-way choice of the 32-bit state advance and
  one XOR with the data term.
- Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
  0.38 ns of uncertainty, is held within about 5% of the period (0.64 ns)
  before the design goes on to the clock tree. Sign-off closes with at least
  0.3 ns of setup slack at the slow corner, kept for the kit update.
- Static IR drop at most 3% per rail with 6 mW per SRAM. We plan for 2% and
  estimate 1.3% (see Power grid).

.. list-table:: Cell budget
   :header-rows: 1

   * - unit
     - flops planned
     - flops synthesized
   * - ``u_rx``, ``u_hdr``
     - 1,300
     - 502
   * - ``u_lookup``
     - 700
     - 1,287
   * - ``u_slots``, ``u_sched``, ``u_rspq`` (8 slots per pipe)
     - 2,600
     - 3,127
   * - ``u_swap``
     - 600
     - 2,143
   * - ``u_outp``
     - 1,000
     - 1,433
   * - ``u_inp``, ``u_tx``
     - 1,300
     - 1,935
   * - ``u_ctl``, ``u_clocks``, reset synchronizers
     - 900
     - 352
   * - total
     - 8,400
     - 10,779

The plan gave 37,000 cells for 8,400 flops. The frozen RTL synthesizes to
42,969 cells with 10,779 flops. The lookup's planned 700 flops left out its
768 entry bits (valid, in-slot and primed for 256 entries), the swap engine
holds the 256 fresh bits, and the victim groups and the ACK order added
about 3,400 cells late in the design. Synthesis names the logic cells
by the whole block, so the figures by unit count flops only.

Repair cells
~~~~~~~~~~~~

Release 1.1 closes with 22,783 repair cells of 147,376 um2 out of
665,673 um2 of standard cells (``runs/recovery_01.rst``). Timing-driven global placement put in 58% of them,
buffering for slew, load and fanout before the cells had spread. The hold
cells pad ends to the 0.15 ns margin of ``runs/repair_01.rst``, and 2,878 of
them sit on scan hops whose clock skew is close to zero. Long nets carry a
repeater about every 300 um, where a slew-limited ``buf_8`` could go about
1.5 mm, because the trees also split fanout along the way.

We changed the flow at each of these causes (``runs/recovery_02.rst``) and
kept none of the changes. Without the buffering of global placement, the
slew and load repair and the setup repair of the finished placement put it
back. Removing buffers on paths with over 1.5 ns of slack cut the count by up
to 3,700 cells, but the area by at most 5,700 um2, and it raised the overflow
and the count across ``u_context_1``. Scan chains ordered by leaf net cut the
hold cells only through longer hops. The flow therefore keeps the settings
of release 1.1 and the 0.15 ns hold margin, and the area, power, overflow
and cut targets of release 1.2 stay open.

Kit update
----------

After sign-off the kit bans the drive-strength-1 scan flops, ``dlygate4sd1_1``
and every four-input AND-OR-invert and OR-AND-invert cell (``a22oi``,
``o22ai``, ``a211oi``, ``o211ai``, ``a31oi``, ``o31ai``, ``a2bb2oi``,
``o2bb2ai``), and it raises met1 to met4 capacitance by 15%. The ECO swaps
each banned instance for a legal equivalent in place, repairs timing at the
new capacitance, and keeps the outline, pins and macros. The base design is
built with the full library.

Two margins are designed in for this ECO.

- Setup slack of 0.3 ns at sign-off. The 2.5 mm leg above takes 2.34 ns at
  the new capacitance, 0.19 ns more, which the reserve covers, and repair
  covers the rest. The clock tree grows by about 7% (0.24 ns on the tree of
  release 1.0, see Clock tree), but the launching and capturing registers of
  a path share most of that growth.
- Room for wider cells. A ``sdfrtp_2`` is one site (1.25 um2) wider than a
  ``sdfrtp_1``. Replacing all 9,723 flops of the frozen netlist adds
  9,723 x 1.25 = 12,154 um2, 0.20% of the core. The channels are kept at low cell density for this.

Updated views
~~~~~~~~~~~~~

``make kit`` applies the update to the installed kit and writes the changed
views under ``build/kit``. Nothing of the kit is committed. The views are
the three sign-off Liberty files without the banned cells, the flow's
technology LEF, its layer RC settings, the three extraction rule files and a
list of the banned cells (``dont_use.txt``).

The banned cells are found by rules over the cell names of each Liberty
file, written once in the script:

- a scan flop of drive strength 1 is ``sdf*_1`` or ``sedf*_1``
- the delay cell is ``dlygate4sd1`` at any drive
- a four-input AND-OR-invert cell is ``a<groups>oi`` and a four-input
  OR-AND-invert cell is ``o<groups>ai``, at any drive, where the digits of the
  groups add up to four (``a2bb2oi`` counts 2 + 2)

The script holds each rule against the Liberty and stops where they
disagree: the input count that a name gives must equal the cell's input
pins, and a cell must match the scan flop rule exactly when it has a
``test_cell`` group and drive strength 1. Each of the
three Liberty files gives the same 36 cells.

.. list-table::
   :header-rows: 1

   * - rule
     - cells per Liberty
     - cells
   * - drive-strength-1 scan flops
     - 11
     - ``sdfbbn_1``, ``sdfbbp_1``, ``sdfrbp_1``, ``sdfrtn_1``, ``sdfrtp_1``,
       ``sdfsbp_1``, ``sdfstp_1``, ``sdfxbp_1``, ``sdfxtp_1``,
       ``sedfxbp_1``, ``sedfxtp_1``
   * - delay cell
     - 1
     - ``dlygate4sd1_1``
   * - four-input AND-OR-invert
     - 12
     - ``a211oi``, ``a22oi``, ``a2bb2oi``, ``a31oi``, each at drives 1, 2
       and 4
   * - four-input OR-AND-invert
     - 12
     - ``o211ai``, ``o22ai``, ``o2bb2ai``, ``o31ai``, each at drives 1, 2
       and 4

The 5-input cells of the same families (``a41oi``, ``a2111oi``, ``o311ai``
and others) and the 3-input ones (``a21boi``, ``o21bai``) stay legal.

The capacitance of a met1 to met4 wire is raised by exactly 1.15 in each
model that the tools read, and nothing else changes. Resistance, li1, met5
and the vias keep the kit's values.

.. list-table::
   :header-rows: 1

   * - view
     - values scaled
   * - technology LEF
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of met1 to met4
   * - layer RC settings
     - ``set_layer_rc -capacitance`` of met1 to met4. ``set_wire_rc`` takes
       its values from a layer, so it follows without a change
   * - extraction rules
     - the coupling and fringe columns of every table whose wire lies on met1
       to met4

The extraction rules need a decision. Their layers are numbered from li1,
so met1 is ``Metal 2`` and met4 is ``Metal 5``. The script takes this order
from the technology LEF and checks each table's width against that layer's
minimum width. Every table describes one wire on its own layer (``Metal N``)
against the ground planes named after it (``OVER``, ``UNDER``, both, or a
diagonal neighbour above with ``DIAGUNDER``). Each row gives the spacing to
the neighbouring wire, the coupling and fringe capacitance per unit length,
and the resistance. We scale both capacitance columns of every table whose
wire is on met1 to met4, including the met1 to met4 rows over li1 and under
met5. A table of a li1 or met5 wire stays as it is, even where its plane is
met1 to met4, because its capacitance is counted per unit length of the li1
or met5 wire, as in the LEF and the layer RC settings. The ``RESOVER``
tables hold only resistance (their second and third columns are distances),
so they are not touched. Each of the three rule files has 1,316 values
scaled.

The script checks its own output and exits with 1 on any fault: every
scaled value must be exactly 1.15 times the kit's value, every other line
must equal the kit's, no banned cell may be left in a Liberty file, each
banned cell must exist in the kit, and each rule must find a cell.
``make kit-check-bad`` gives it the kit's layer RC settings in place of the
updated ones and puts ``sdfxtp_1`` back into the typical Liberty, and
requires both faults and no other.

Sign-off extracts with the kit's rules unless told otherwise: for sky130hd
it reads ``$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre``
(max at the slow corner, nom at the typical one, min at the fast one). The
ECO's configuration therefore lists the three corners with ``rcx`` and ``lib``
set to the updated views. The file names keep ``.max.``, ``.nom.`` and
``.min.``, which sign-off matches against each corner's RC.

ECO on the closed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO is a script of layout commands (``flow/eco_kit.tcl``) that runs on the
flow's final database, after the block is closed. The RTL, constraints and
flow scripts of the closed design stay as they are, so ``make flow-gds``
still rebuilds that database. ``make eco`` writes the ECO's database, DEF,
netlist and SDC to ``build/eco/results``, and ``make eco-gds`` adds the GDS,
merged and mended as the flow does it for the closed block. This ECO changes
no RTL and no test, so it applies no patch. The ``eco/`` folder holds the
patches of the functional ECO (section Functional ECO: memory selects held
from power-up).

The banned cells are found by query. The script reads the update's list of
banned cells, finds the masters of the database that it names, and replaces
every instance of them.

.. list-table::
   :header-rows: 1

   * - banned cell
     - replacement
     - why it is equivalent
   * - scan flop of drive 1 (``sdfxtp_1``, ``sdfrtp_1``, ``sedfxtp_1`` and
       the others)
     - the same cell at the next drive that the kit has (``_2``)
     - same function and pins, one or two sites wider
   * - ``sdfrtn_1``
     - ``sdfbbn_2`` with ``SET_B`` tied high and ``Q_N`` left open
     - with its set held inactive, ``sdfbbn`` is the negative-edge scan flop
       with an active-low reset, on the same pin names
   * - ``sdfbbp_1``
     - none, the script stops
     - the kit has no other drive and no positive-edge twin. The design
       holds none
   * - ``dlygate4sd1_1``
     - ``dlygate4sd2_1``
     - same footprint and pins, and a longer delay, so a hold path keeps at
       least its slack
   * - ``a22oi``, ``a211oi``, ``a31oi`` at drive N
     - ``a221oi``, ``a2111oi``, ``a311oi`` at drive N, the extra input tied
       low
     - a low input adds no term to the OR of the AND groups, so the cell
       gives the same function in one inverting stage
   * - ``o22ai``, ``o211ai``, ``o31ai`` at drive N
     - ``o221ai``, ``o2111ai``, ``o311ai`` at drive N, the extra input tied
       high
     - a high input adds no factor to the AND of the OR groups
   * - ``a2bb2oi``, ``o2bb2ai`` at drive N
     - ``a2bb2o``, ``o2bb2a`` of the same inputs at drive 1 (drive 2 for
       N = 4), followed by ``inv_N``
     - the kit has no five-input cell with inverted inputs. The
       non-inverting cell and the inverter give the same function, and the
       inverter keeps the old output drive

The five-input cells stay one stage, where the non-inverting cell and an
inverter would add two stages to every path through them. A tied input
shares one ``conb_1`` with the other tied inputs in the same 20 um square.
A replacement keeps the old instance's name and inputs, and its output
drives the old output net (for a pair, the inverter does). Registers keep
their names, so the scan chains and the equivalence check follow them. The
steps are these, and each saves a database in ``build/eco/steps``:

#. Read the updated Liberty at the slow and fast corners, the closed
   database and the updated layer RC settings. The changed capacitance of
   the technology LEF reaches timing through those settings and through the
   updated extraction rules.
#. Remove the filler cells and the metal fill, and replace every banned
   instance.
#. Legalize the new and resized cells. Unchanged cells within 10 um of a
   changed cell may give way, by at most 10 um where the rows allow it. All
   other cells are locked, and so are taps and the cells of the clock tree.
   We first locked every unchanged cell, but the wider flops then found no
   room in rows that registers fill, and 315 cells travelled up to 124 um
   to the nearest free sites, which left the router a knot it did not clear.
#. Remove the wires of every signal net and route them globally again. The
   swap moves pins on more than half of the nets, and the detailed router did
   not clear the violations of those nets routed around the kept wires of the
   rest. The clock tree's kept nets (trunk, taps, branches) are the
   exception: they join only clock cells, which do not move, and keep their
   wires unless one of their cells changed. Routed anew, three trunk nets
   took 280 to 440 um of met1 and insertion at ss rose by 0.9 ns
   (``runs/eco_kit_02.rst``). The router may still move parts of those wires
   where it repairs beside them.
#. Route in detail, and repair antennas if the check finds any. The route
   must end with an empty violation report. Where violations are left, the
   router goes on from its wires, and the third and last try first takes up
   the wires of every net at a marker. The script stops if any are left
   after that, so no layout with a short is ever extracted.
#. Repair on the extracted wires, because global routes misjudged the long
   nets of this die by about 1 ns. The routed database goes to the flow's
   own repair after routing (``flow/eco.tcl``), which runs in
   ``build/eco/repair`` with the updated Liberty, layer RC settings and
   maximum extraction rules, and with the update's banned cells added to
   the flow's list of cells not to use. It repairs slew, load, setup and
   hold in rounds, routes each round's changes with bounded lengths before
   the next extraction, and ends with up to five rounds on the nets still
   over the slew limit and the ends under the hold margin. In those rounds
   the driver of a net still over the limit ends one drive above the cell it
   had when reported, and no later repair may size it down again: the
   repair sizes drivers to its own wire estimate, and left five-input
   AND-OR-invert cells of the swap at drive 0 where the extraction gave them
   up to 1.5 ns.
#. Place filler cells and metal fill, and connect the supplies.

Macros, pins and the outline are held in place as follows.

- The macros stand ``LOCKED`` in the closed database (``FIXED`` in its DEF),
  and the ECO never changes their status. Each legalization also sets taps,
  clock tree cells and every unchanged cell farther than 10 um from a
  changed one ``LOCKED``, and gives each its own status back afterwards.
- Timing repair runs without cell moves, and the router moves no cell.
- At the start, the script records the die and core boxes, every pin's
  shapes on their layers, and each macro's origin, orientation and status.
  After the fill it compares them with the result, prints a ``FAIL`` line for
  each difference, and stops before writing any result.
- The ECO's sign-off configuration (``signoff/upe_eco.toml``) holds ports,
  pin shapes, pin order and the outline to the closed DEF in its
  ``[frozen]`` table. It cannot hold the macros alone, because its placement
  item covers every cell and the ECO removes some.

``scripts/check_banned.py`` counts the instances of banned cells in a netlist
or DEF, from the update's list and from the rule above. ``make
eco-check-banned`` runs it on the ECO's netlist and must pass, and ``make
eco-check-banned-bad`` runs it on the closed design, which must fail.
``make eco-equiv`` proves the ECO's netlist equal to the RTL, as the flow's
own equivalence check does for the placed design.

Functional ECO: memory selects held from power-up
-------------------------------------------------

The level ``upe_eco2`` changes the function of the kit-update ECO's routed
database by one small patch, so that no SRAM is selected, and no select or
write enable is unknown, on any clock edge from power-up. The database is
that of the repaired RTL (see Functional ECO: design repairs), laid out
again by the closed block's flow and the kit-update ECO. It fixes DR-38,
which ``upe`` and ``upe_eco`` keep. There the selects come from core
flops that are unknown until the third edge of a power-up reset, because the
core reset is synchronized on assertion as well as on release (DR-34). The
locked RTL stays as it is, and the patch is applied to a copy (see Patch and
level below). The chip takes the database of ``upe_eco2``.

Design of the change
~~~~~~~~~~~~~~~~~~~~

A new unit ``u_sram_hold`` (module ``upe_sram_hold``) in ``upe`` holds two
flops on ``clk``, both set asynchronously while the ``rst_n`` port is low.
The first takes a constant 0 and the second takes the first, so the output
``sram_hold`` is high from the moment ``rst_n`` falls and falls after the
second rising edge that samples ``rst_n`` high. The flops are mux-D scan
flops with an asynchronous set (``sky130_fd_sc_hd__sdfstp_2``, since the
updated kit bans drive 1).

``sram_hold`` gates every select and write enable of every macro. Each
wrapper takes it as an input, and each active-low macro pin becomes the OR of
its old value and ``sram_hold``, from one ``sky130_fd_sc_hd__or2_2`` placed at
the pin, after the last branch of the old net. That makes 26 gates:

.. list-table::
   :header-rows: 1

   * - macros
     - pins gated
     - pin tied
   * - ``u_stream_table_out``, ``u_stream_table_in``
     - ``csb0``, ``web0`` (both from the fill's write), ``csb1``
     -
   * - ``u_context_0`` to ``u_context_3``
     - ``csb0``, ``web0``, ``csb1``
     -
   * - ``u_packet_0`` to ``u_packet_3``
     - ``csb0``, ``csb1``
     - ``web0`` low (port 0 only writes), as before

Nothing else changes. The read capture enables, the valid bits and the rest
of the core take the ungated selects, and no flop outside the macros reads
``sram_hold``.

In the layout the two flops stand beside the core reset synchronizer, on its
clock leaf (``clk_leaf_1_west_south_2`` in the repaired base), its scan
enable net and the net that feeds its first stage from ``rst_n``. They enter
the synchronizer's scan chain (chain 5) together and in order, ahead of its
first stage, so the eight chains hold 1,221 to 1,224 flops. The chain list
of the level is written beside its netlist. The ``sram_hold``
net gets repeaters from the repair, and no other net is repaired.

Reset order
~~~~~~~~~~~

The core synchronizer and the hold chain both take ``rst_n``. Because the
core keeps running until edge 3, a macro must not be deselected on an edge
before the synchronizer has taken the fall (edge 1). Otherwise a read cut on
that earlier edge could pass stage R on edge 2 and leave on ``link_tx`` as a
header with unknown fields on edge 3, with a valid CRC-16 added by the link
layer.

The layout therefore has to leave the fall of ``rst_n`` more time to spare
at the synchronizer's input than at any of the 26 macro pins. Each is timed
against its own clock pin: the synchronizer's setup slack for the latest
arrival of the fall must exceed each macro pin's setup slack for the
earliest arrival by 0.3 ns at ss and at ff. The margin covers the window in
which the synchronizer's first stage can resolve either way. The hold
chain's set-to-output delay and the repeaters of the ``sram_hold`` net
supply the lead. With that order,
a macro is first deselected on edge 1 or later, its read data are captured
on edge 2 or later, and stage R would load them into an output register on
edge 3, where the core reset clears it. No port carries data of a cut access.

``make eco2-reset-order`` measures both on the extracted layout, with the
timer's set and clear arcs enabled and the reset exceptions of the
constraints taken off, and fails under the margin. ``make
eco2-reset-order-bad`` asks for 13 ns, more than a clock period, and must
fail.

Behaviour of the selects and write enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are rising edges of ``clk``, counted as in Limpkin-UPE interface,
section Clocks and resets.

- Power-up with ``rst_n`` low before the first edge: ``sram_hold`` is high
  before the first edge, so on every edge every ``csb0``, ``csb1`` and gated
  ``web0`` is high (known and inactive). This holds while the core flops are
  still unknown (edges 1 and 2) and while the core is in reset (from edge 3).
  No macro is accessed.
- Release of ``rst_n``: ``sram_hold`` falls after edge 2, or after edge 3 if
  the first stage resolves late. The core leaves reset on edge 3, its flops
  hold their reset values until then, and the engine starts no access before
  firmware writes ``COMMAND.START``. The first access therefore finds the
  gates open.
- Core reset alone in traffic (``rst_n`` falls while ``ctl_rst_n`` stays
  high): ``sram_hold`` rises at once. Each macro is deselected on edge 1 at
  the earliest (see Reset order), and up to two edges before the core is in
  reset. An access whose select changes inside the macro's setup or hold
  window is cut, and later accesses until the core reset are dropped. The
  macros lie up to 3.3 mm from the hold chain, so different macros, and the
  four 32-bit parts of one context or beat, can be cut on different edges.
- Control reset alone: no effect, since ``sram_hold`` follows ``rst_n``
  only.
- ``scan_mode`` high: ``rst_n`` sets both flops directly, as it resets every
  core flop in that mode. In ``shift`` the port is held high, so the two
  flops shift like the others.
- A pulse on ``rst_n`` shorter than the interface's 8 cycles, which the
  synchronizer can miss, still sets the chain. Accesses are then dropped for
  two or three edges while the core runs on with its valid bits, and the
  memories can hold stale words that the core then reads as valid. The
  interface forbids such pulses. The change does not guard against them, and
  the case is listed as a weakness.

What the memories hold
~~~~~~~~~~~~~~~~~~~~~~

After power-up every word of every macro is unknown, as before the change.
After a core reset in traffic the words that the dropped or cut accesses
addressed are unknown, and the design treats every word as unknown, as at
power-up, because a select that changes inside the setup or hold window of
the macro's input registers has no defined effect on the macro.

Nothing reads such a word as valid data. The core reset clears the valid,
in-slot and primed bits of every cache entry and every packet buffer
entry, which are flops. A stream table word is only a cache index. The
lookup accepts it only if the entry is valid and the stream field of the
context word equals the header's stream, so an unknown word gives a cache
miss and a fill, which writes the table word and the context words before
they are used. Context words are read for valid entries only, and packet
buffer words only for entries written since the reset.

The SRAM model neither corrupts words nor takes a select that changes near
the edge as unknown, and a four-state run cannot show a cache miss on an
unknown index, so ``make sim-bench-eco2-scramble`` runs the locked bench's
core reset and workload tests on the patched RTL with every word of every
macro filled with random data at each fall of ``rst_n``
(``scripts/sram_scramble.sv``). Both must pass. In its bad case the words
are filled once in traffic, with no reset, and the workload must fail.

Crossings and timing
~~~~~~~~~~~~~~~~~~~~

``sram_hold`` changes asynchronously at the assertion of ``rst_n``, and it
reaches the input registers inside the core's own macros while the core
still runs. That is accepted for the reasons above, and the reset order keeps
it from reaching a port. No flop of the control domain sees it. The signals
that the control domain reads from the core are flops that the core
synchronizer forces on edge 2, so no capture register reaches them through
logic alone.

- Crossing configuration of ``upe_eco2``: ``rst_n`` reaches the first stage
  of the core reset synchronizer as before, and the set pins of both
  ``u_sram_hold`` flops, listed with scheme ``reset`` and its reason. The
  two synchronizers of ``rst_n`` meet again at the macros. Sign-off does not
  judge reconvergence, and the reset order above is the project's own check
  of it.
- Timing: the path from ``sram_hold`` to the macro pins is a single-cycle
  path on ``clk``, with no exception. The timer does not search through set
  and clear arcs by default, so the path from ``rst_n`` through the set pins
  to the macros is not timed, and it needs no exception. It is asynchronous
  by design, and only its order against the synchronizer matters, which the
  reset order check measures. Recovery at the set pins falls under the
  ``rst_n`` bound of 12.8 ns of the constraints, and removal under its hold
  false path, both unchanged. No false or multicycle path is added inside a
  clock.

Patch and level
~~~~~~~~~~~~~~~

The change is three patches in ``eco/``, which make applies to a copy under
``build/eco2``: ``repair.patch`` holds the design repairs (see Functional
ECO: design repairs), ``sram_hold.patch`` adds ``upe_sram_hold`` and the
gating to the RTL, and ``four_state_tb.patch`` drives ``rst_n`` low 1 ns
into power-up in the four-state bench, because a variable that starts low
gives an asynchronous set no falling edge in simulation. The locked bench
runs on the patched RTL unchanged. ``build/eco2/design.json`` lists the copy
in place of the locked files.

- Repaired base (``make eco2-base``): the locked RTL with ``repair.patch``
  alone runs the closed block's flow and the kit-update ECO again, in
  ``build/eco2/flow`` and ``build/eco2/kit``, with the closed block's pins
  (its pin placement is read back in place of the flow's) and the packet
  buffers' read capture registers placed free. The hold ECO below starts
  from that routed database, and the kit-update ECO's
  reference of the repaired RTL is the base of the level's reference
  netlist.

- Reference netlist (``build/eco2/reference.v``, ``files.synth`` of
  ``signoff/upe_eco2.toml``): the repaired base's reference netlist with
  only the hold logic synthesized anew, as an ECO's reference is
  normally built. ``scripts/eco2_patch_rtl.py`` compares the patched copy
  with the repaired base's RTL and writes one module that holds the copy's
  ``upe_sram_hold`` and, for each macro pin whose patched expression is its
  old one ORed with the hold, that OR. It stops on any other change of a
  wrapper, and when the hold net does not reach every changed wrapper
  through the ports of ``upe``, ``upe_lookup`` and ``upe_inp``. The module
  is synthesized alone with the updated kit's banned cells left out, and
  ``scripts/eco2_reference.py`` joins it to the repaired base's reference
  at the 26 macro pins, which it finds by instance and pin name. The hold
  flops keep the names of the patched RTL's synthesis, so both
  equivalence checks pair them with the layout's flops. The flat reference
  keeps no wrapper boundary (a wrapper's inverted select is merged into the
  lookup's logic), so the wrappers cannot be swapped whole. The whole
  patched RTL synthesized anew (``make eco2-resynth``) stays as the hints of
  the own equivalence checks.
- Layout (``make eco2``, ``flow/eco_hold.tcl``): the repaired base's routed
  database is read, and every pin takes the closed block's exact shape from
  its DEF (``scripts/pin_boxes.py``), since the pin places read back into
  the base draw the north pins 5 nm longer. Fillers and metal fill are
  removed, the two flops, a tie
  cell and the 26 gates are added and placed beside their loads, and only
  they are legalized, every other cell locked. The repair buffers the
  ``sram_hold`` net with every other cell and net held. Nets whose pins
  or pin shapes changed lose their wires and are routed incrementally, the rest keep
  theirs, and the route must end with no violation. Fill, GDS and the
  frame check (outline, pins and macros) follow as in the kit-update ECO.
- Sign-off configuration (``signoff/upe_eco2.toml``): the locked limits and
  the updated kit as for ``upe_eco``, and a ``[frozen]`` table that starts
  at the kit-update ECO's final DEF and keeps ports, pin shapes, pin order
  and the outline.
- Extra bench (``tests/eco2_select_watch_tb.sv``, an ``[[extra_bench]]``
  of the level, so the coverage and mutants checks run it too): from drawn
  register and memory values (four seeds) and from all ones, ``rst_n``
  falls 1 ns into power-up and rises after 12 cycles. A checker bound to
  the three SRAM models fails on any active or unknown select or write
  enable on any clock edge from the first edge with ``rst_n`` low to edge
  3 after the release, where the core leaves reset. The run also fails
  unless all 10 macros and 26 pins were sampled. The locked bench starts
  from zeros, where no select is active before the core reset, so it
  cannot see a hold stuck at 0.
- Own checks (``make own-checks-eco2``): no banned cell, equivalence of the
  netlist and of the reference netlist with the patched RTL, scan shift
  through the new chain list, the four-state run of the patched RTL and of
  the routed netlist with their bad cases, the reset order with its bad
  case, the bench with stale SRAM words with its bad case, the select
  watch in the simulator with a hold stuck at 0 as its bad case, the
  reference scripts on bad inputs, the clock report at the updated kit,
  the repairs' benches with the unrepaired copy as their bad cases, and
  the floorplan and scan check and the cut count on the repaired base's
  placement and global route, from which the level's layout follows, with
  their bad cases. ``make views-eco2`` writes the hand-off views.

Functional ECO: design repairs
------------------------------

The level ``upe_eco2`` also carries five repairs of the locked RTL, in
``eco/repair.patch``. ``upe`` and ``upe_eco`` keep the faults.

- Miss queue (``upe_swap``): the check that a stream is already queued takes
  the difference of a queue position and the head in the queue pointer's
  two bits. At three bits a wrapped position was never found, so a second
  request for a stream queued there fetched it again and stored it in two
  entries, which later stopped the engine.
- Victim order (``upe_swap``): the groups are those of hazard 5, with an
  entry that has not taken a slot since its fill in the last group whether
  or not it is primed. A fill marks its entry primed, and the old masks put
  every primed entry ahead of the fresh ones, so a stream just fetched was
  the next victim. The search pointer no longer moves back to the first
  entry of a stale group choice after a victim read.
- ERDY owner (``upe_sched``): a visit reads an entry's owner tag two cycles
  before it checks the entry's valid and primed bits. A fill of the entry
  between the two now cancels the check (``erdy_refilled``), and the new
  owner is visited later from the list of recent fills. Before, the
  previous owner got an ERDY that it was not owed and the new owner lost
  its own.
- IN resend (``upe_inp``, ``upe_sched``): each buffer entry counts the DPHs
  of it that wait in the response queue, and an acknowledged entry is freed
  only when that count is 0 and no read is open. A resend queued ahead of
  the acknowledgment otherwise read the next chunk stored in the entry.
- Transmit order (``upe_tx``): a response is taken from the queue only when
  the output register is empty or leaves in that cycle, never into the skid
  register, so an ACK of a forwarded OUT packet that becomes known while
  ``link_tx`` is held still leaves ahead of the queued responses. With
  ``link_tx_ready`` high the timing is unchanged. ``link_tx_ready`` now
  reaches the queue's pop.

Each repair has an extra bench of the level (``tests/eco2_*_tb.sv``), which
fails on a copy without ``repair.patch`` and passes on the level's copy.

Names fixed for sign-off
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level and top module
     - ``upe``
   * - ECO levels
     - ``upe_eco`` (kit update), ``upe_eco2`` (functional ECO)
   * - SRAM hold chain (``upe_eco2``)
     - ``u_sram_hold``
   * - clocks
     - ``clk``, ``ctl_clk``, ``axil_clk``
   * - modes
     - ``func``, ``shift``
   * - SRAM instances
     - ``u_lookup/u_stream_table_out/u_macro``,
       ``u_lookup/u_stream_table_in/u_macro``,
       ``u_lookup/u_context_0/u_macro`` to ``u_context_3/u_macro``,
       ``u_inp/u_packet_0/u_macro`` to ``u_packet_3/u_macro``
   * - control clock gate
     - ``u_clocks/u_ctl_gate/u_cell``
   * - bench figures
     - ``out_mbytes_per_s`` and ``in_mbytes_per_s`` (at least 1,000),
       ``switch_cycles`` (at most 6), ``swap_cycles`` (at most 64 with the
       memory answering in 32 cycles)

The bench figures become the sign-off goals ``bench_out_mbytes_per_s``,
``bench_in_mbytes_per_s``, ``bench_max_switch_cycles`` and
``bench_max_swap_cycles``. The workload loads both pipes with
``SLOTS_PER_PIPE`` interleaving streams each (4 in this build), drives
``link_rx`` every cycle and holds ``link_tx_ready`` and ``m_axis_tready``
high, so it measures the engine's capacity, which must exceed the link's
1,000 MB/s. The host model acknowledges each IN packet 100 cycles after it
ends. The testbench reads the slot count from ``STATUS``, and every test that
fills or overfills the slots is sized by it.

Status
------

RTL freeze is declared again at the RTL of commit ``846d7d7``, which sets
``SLOTS_PER_PIPE`` to 4 after the synthesis counts at 4 to 8 slots
(``runs/synth_03.rst``). It is the RTL of ``1116322``, where the review
findings DR-26, DR-29, DR-30 and DR-31 and the cases of the second review of
the plan (DR-33 to DR-36) were fixed, with only that default changed. The
bench takes the slot count from the STATUS register and passes its 12 runs at
4 to 8 slots. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

The RTL is now locked with the limits and the testbench, as ``rtl/*.sv`` of
commit ``1287118``. The functional ECO changes the RTL only through the
patches in ``eco/``, applied to a copy: the SRAM hold since release 1.3 and
the design repairs since release 1.5.

The outline is fixed from 45% starting utilization of the frozen netlist at
``SLOTS_PER_PIPE`` = 4 (400,623 um2 of cells with 10 macros of 2,307,551 um2,
taps counted), as derived under Floorplan. The flow takes that cell area as
``FLOW_CELL_AREA``, so the outline no longer moves with the netlist. The die
is 4,983.64 by 1,264.80 um, 6,303,308 um2, with the core 10.12 um inside the
west and east edges and 10.88 um inside the north and south edges (core
4,963.40 by 1,243.04 um).
