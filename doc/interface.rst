Limpkin-UPE interface
=====================

The engine connects the link layer of a USB 3.2 Gen 1x2 device (west edge) to
the bridge's DMA fabric and descriptor memory (east edge). It serves two bulk
pipes with streams: the OUT pipe carries host data from ``link_rx`` to
``m_axis``, and the IN pipe carries device data from ``s_axis`` to ``link_tx``.
Each pipe has 1,024 streams. This document gives everything that can be seen
at the ports and registers. Field meanings follow the Universal Serial Bus 3.2
Specification, chapter 8 (Protocol Layer); bit positions and the special
stream IDs are the engine's own.

Ports
-----

All ports except the resets are synchronous to the rising edge of ``clk``,
apart from the AXI4-Lite slave, which is synchronous to the rising edge of
``axil_clk``. Every bus is little-endian: byte ``i`` of a 128-bit beat is
``data[8*i+7:8*i]`` and byte 0 is the first on the wire.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 78.125 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, sampled on ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - control reset, active low, sampled on ``clk``
   * - ``axil_clk``
     - out
     - 1
     - forwarded control clock, 39.0625 MHz, clocks the AXI4-Lite slave
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional use
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, low in functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs; their value in functional use is not specified

.. list-table:: Link receive (from the link layer)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``link_rx_valid``
     - in
     - 1
     - beat valid
   * - ``link_rx_ready``
     - out
     - 1
     - beat accepted when valid and ready are both high
   * - ``link_rx_data``
     - in
     - 128
     - beat data
   * - ``link_rx_keep``
     - in
     - 16
     - byte enables
   * - ``link_rx_last``
     - in
     - 1
     - last beat of a packet
   * - ``link_rx_header``
     - in
     - 1
     - the beat is a header packet

.. list-table:: Link transmit (to the link layer)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``link_tx_valid``
     - out
     - 1
     - beat valid
   * - ``link_tx_ready``
     - in
     - 1
     - beat accepted when valid and ready are both high
   * - ``link_tx_data``
     - out
     - 128
     - beat data
   * - ``link_tx_keep``
     - out
     - 16
     - byte enables
   * - ``link_tx_last``
     - out
     - 1
     - last beat of a packet
   * - ``link_tx_header``
     - out
     - 1
     - the beat is a header packet

.. list-table:: OUT data to the DMA fabric (AXI4-Stream master)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - beat accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - payload bytes
   * - ``m_axis_tkeep``
     - out
     - 16
     - valid bytes
   * - ``m_axis_tid``
     - out
     - 10
     - stream ID
   * - ``m_axis_tuser``
     - out
     - 1
     - on the last beat: the packet failed its CRC-32 check
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a packet

.. list-table:: IN completions from the DMA fabric (AXI4-Stream slave)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted
   * - ``s_axis_tdata``
     - in
     - 128
     - payload bytes
   * - ``s_axis_tkeep``
     - in
     - 16
     - valid bytes
   * - ``s_axis_tid``
     - in
     - 10
     - stream ID
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet

.. list-table:: Context port (to and from the descriptor memory)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ctx_req_valid``
     - out
     - 1
     - request beat valid
   * - ``ctx_req_ready``
     - in
     - 1
     - request beat accepted
   * - ``ctx_req_index``
     - out
     - 11
     - context index: bit 10 is the pipe (0 OUT, 1 IN), bits 9:0 the stream ID
   * - ``ctx_req_write``
     - out
     - 1
     - 1 for a write-back beat, 0 for a fetch
   * - ``ctx_req_data``
     - out
     - 64
     - write-back data
   * - ``ctx_req_last``
     - out
     - 1
     - last beat of a request
   * - ``ctx_rsp_valid``
     - in
     - 1
     - response beat valid
   * - ``ctx_rsp_ready``
     - out
     - 1
     - response beat accepted
   * - ``ctx_rsp_index``
     - in
     - 11
     - index of the fetch that this beat answers
   * - ``ctx_rsp_data``
     - in
     - 64
     - fetched context data
   * - ``ctx_rsp_last``
     - in
     - 1
     - last beat of a response

.. list-table:: Control (AXI4-Lite slave, clocked by ``axil_clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 8
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - write byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - write response, always OKAY (0)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - read response, always OKAY (0)

Transfers
---------

Every valid/ready port moves one beat in each cycle in which valid and ready
are both high. A source never lowers valid, nor changes its other signals,
until the beat is taken. The engine's ready outputs may change in any cycle.

Link packets
~~~~~~~~~~~~

A header packet is a single beat with ``header``, ``last`` and all 16 byte
enables high. Only bytes 0 to 11 (three 32-bit words, DW0 to DW2) are used.
The link layer checks and generates the header CRC-16 and the link control
word, so the engine ignores bytes 12 to 15 on ``link_rx`` and drives them
with zeros on ``link_tx``.

A data packet is a data packet header (DPH) followed at once by its data
packet payload (DPP) on the same port. The DPP is the payload bytes followed
by their CRC-32, in beats with ``header`` low. Every DPP beat but the last has
all byte enables high. The last beat has ``last`` high and byte enables high
from byte 0 up to the last byte. A DPP of ``n`` payload bytes has ``n + 4``
bytes in ``ceil((n + 4) / 16)`` beats. A zero-length packet has a single DPP
beat of four CRC bytes. Payloads are at most 1,024 bytes. On ``link_rx`` only
a DPH is followed by payload beats, and a beat with ``link_rx_header`` low
that is not part of a DPP is discarded. On both ports the DPP beats follow their
DPH with no other packet between them, but ``link_rx_valid`` and
``link_tx_valid`` may be low between any two beats of a packet.

The CRC-32 is the one of IEEE 802.3, which the USB 3.2 Specification uses for
data payloads: polynomial 0x04C11DB7, reflected input and output, initial
value 0xFFFFFFFF and final exclusive OR with 0xFFFFFFFF. Its four bytes follow
the payload, least significant byte first (the value of Python's
``zlib.crc32`` written little-endian). A zero-length payload has the CRC bytes
``00 00 00 00``.

Header fields
~~~~~~~~~~~~~

.. list-table:: Fields common to all headers
   :header-rows: 1

   * - field
     - bits
     - values
   * - type
     - DW0[4:0]
     - 0x04 transaction packet (TP), 0x08 data packet header (DPH)
   * - route string
     - DW0[24:5]
     - ignored on receive, 0 on transmit
   * - device address
     - DW0[31:25]
     - must equal ``DEVICE.ADDRESS`` on receive; ``DEVICE.ADDRESS`` on transmit
   * - direction (D)
     - DW1[7]
     - 0 OUT pipe, 1 IN pipe
   * - endpoint number
     - DW1[11:8]
     - ``DEVICE.OUT_EP`` or ``DEVICE.IN_EP``
   * - stream ID
     - DW2[15:0]
     - 0x0000 to 0x03FF a stream, 0xFFFE Prime, 0xFFFF NoStream
   * - packets pending (PP)
     - DW2[27]
     - ignored on receive, 0 on transmit

.. list-table:: Transaction packet fields
   :header-rows: 1

   * - field
     - bits
     - values
   * - subtype
     - DW1[3:0]
     - 1 ACK, 2 NRDY, 3 ERDY
   * - retry (Rty)
     - DW1[6]
     - ACK only: the packet named by the sequence number must be sent again
   * - number of packets (NumP)
     - DW1[20:16]
     - ACK and ERDY: packets the sender can take; the engine sends 1
   * - sequence number
     - DW1[25:21]
     - ACK only: the next packet expected
   * - all other bits
     -
     - ignored on receive, 0 on transmit

.. list-table:: Data packet header fields
   :header-rows: 1

   * - field
     - bits
     - values
   * - sequence number
     - DW1[4:0]
     - sequence number of this packet
   * - data length
     - DW1[31:16]
     - payload bytes, 0 to 1,024
   * - all other bits
     -
     - ignored on receive, 0 on transmit

Sequence numbers count modulo 32. Numbers in the transmit tables below are the
field values that the engine drives; fields not named are 0.

Classification of received headers
----------------------------------

Each header on ``link_rx`` belongs to the OUT pipe when D is 0 and its
endpoint number equals ``DEVICE.OUT_EP``, and to the IN pipe when D is 1 and
its endpoint number equals ``DEVICE.IN_EP``. A header is dropped, with the
payload that follows it, and counted in ``DROP_COUNT``, when any of the
following holds:

- its device address differs from ``DEVICE.ADDRESS``;
- it belongs to neither pipe, or to a pipe whose enable bit in ``CTRL`` is 0;
- its type is neither TP nor DPH, or it is a TP whose subtype is not ACK;
- its stream ID lies between 0x0400 and 0xFFFD;
- it is a DPH for the IN pipe, a DPH with a data length over 1,024, or a DPH
  whose stream ID is Prime or NoStream;
- it is an ACK for the OUT pipe that names a stream (not Prime or NoStream).

Every other header is a request, handled as below. A dropped header gets no
response. Requests are handled in the order in which they arrive, and every
response that a request gets directly is sent in that order.

Streams, contexts and slots
---------------------------

Each stream of each pipe has a context of 128 bits, kept by firmware in the
descriptor memory at index {pipe, stream ID}.

.. list-table:: Context
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - pointer
     - byte address of the stream's buffer; bits 3:0 set the OUT alignment
   * - 79:48
     - remaining
     - bytes left in the transfer
   * - 84:80
     - sequence
     - OUT: next sequence number expected; IN: next sequence number to send
   * - 94:85
     - stream ID
     - owner tag, low bits
   * - 95
     - pipe
     - owner tag, high bit
   * - 96
     - retry
     - OUT: a retry has been asked for and the resent packet has not arrived
   * - 97
     - done
     - remaining has reached 0
   * - 127:98
     - reserved
     - kept as fetched

A stream is cached when its context is in the engine's context cache (256
contexts for both pipes together) and active when it holds one of the pipe's
slots (``SLOTS_PER_PIPE``, 4 in this build). Only an active stream moves
data. An active stream is busy while a data packet of it is in flight (an OUT
packet whose CRC-32 result is not yet known, or an IN packet that awaits
acknowledgment), and in the cycle after its IN acknowledgment or good OUT
CRC-32 result, while its pointer and remaining are updated. It is idle
otherwise. A request for a cached stream that is not
active takes an empty slot of its pipe, or else the slot of an idle active
stream, whose context then goes back to the cache. When every slot of the
pipe is busy, the stream cannot become active. A request for a cached stream
that is not active takes a slot whenever one can be had, whatever its outcome
(an NRDY for want of an IN packet, a drop, or ``P`` equal to 0). A request that names a stream
that is not cached starts a miss swap: the engine fetches the context from the
descriptor memory, writing another cached context back to make room when the
cache is full. The context written back to make room is never one in a
slot. It is taken from the first of these groups that is not empty, each
group in turn around the cache from the previous choice. The group and the
position are judged as they stand at some cycle between the previous victim
read and this one.

- entries never used since reset;
- contexts that are not primed and have taken a slot since they were stored;
- primed contexts that have taken a slot since they were stored;
- contexts that have not taken a slot since they were stored, primed or not.

Before a primed context is written back, its ERDY is queued and its primed
mark cleared, so the host comes back for the stream and finds it missing. At
most ``2 x SLOTS_PER_PIPE`` contexts are in slots, so a miss always finds a
context to write back, and a cache full of primed streams never stops the
engine taking headers. While a context is in the engine, the
copy in the descriptor memory is stale.

When a fetched context is stored, its owner tag is set to the index that was
fetched, and the done bit is set when remaining is 0. Every other field is
kept as fetched.

The engine answers a request with NRDY when the stream is not cached, or
cached but unable to take a slot, or (IN) without a buffered packet. It then
marks the stream primed. A primed stream gets an ERDY from the engine when it
becomes able to move data: it is cached, it is active or its pipe has an empty
or idle slot, it is not busy, and (IN) a packet of the stream is buffered. The
ERDY is queued only while the host has primed the pipe (see Prime Pipe and
NoStream below). The one exception is the ERDY of a primed context that is
written back to make room, which is sent whether or not the host has primed
the pipe and, on the IN pipe, whether or not a packet is buffered. The
primed mark
is cleared when its ERDY is queued. A request that succeeds before then does
not clear it, so the ERDY may still follow. Each NRDY for a
stream is followed by at most one ERDY for it, and an ERDY is never sent for a
stream between its NRDY and that NRDY's transfer on ``link_tx``.

OUT pipe
--------

A DPH for the OUT pipe with stream ID ``S``, sequence number ``N`` and data
length ``L`` is handled as follows. ``E`` is the stream's expected sequence
number.

.. list-table:: OUT data packet
   :header-rows: 1

   * - case
     - payload
     - response
     - context
   * - ``S`` not cached, or not active and unable to become active, or busy
     - dropped
     - NRDY(S); ``S`` primed
     - unchanged
   * - retry bit set and ``N`` differs from ``E``
     - dropped
     - none
     - unchanged
   * - ``N`` equals ``E - 1`` (a repeat)
     - dropped
     - ACK(S, seq ``E``, Rty 0)
     - unchanged
   * - ``N`` differs from ``E`` and from ``E - 1``
     - dropped
     - ACK(S, seq ``E``, Rty 1)
     - retry set
   * - ``N`` equals ``E``, CRC-32 good
     - forwarded
     - ACK(S, seq ``E + 1``, Rty 0)
     - sequence ``E + 1``, pointer ``+ L``, remaining ``- L`` (stops at 0), retry cleared
   * - ``N`` equals ``E``, CRC-32 bad
     - forwarded, ``m_axis_tuser`` high on its last beat
     - ACK(S, seq ``E``, Rty 1)
     - retry set

Where two rows fit (the retry bit set and ``N`` equal to ``E - 1``), the first
of them applies. Payloads dropped by the rows of this table are not counted in
``DROP_COUNT``.

A forwarded payload leaves on ``m_axis`` with ``m_axis_tid`` set to ``S``.
Its first byte goes to byte lane ``pointer[3:0]`` of the first beat, and the
following bytes fill the lanes in order, so the byte enables of the first beat
start at that lane and those of the last beat end at the last byte. The CRC
bytes are not forwarded. A zero-length payload is not forwarded at all. The
payload is forwarded cut-through, so ``m_axis`` may see its first beats before
the last beat arrives on ``link_rx``.

The ACK of a forwarded packet is queued once its CRC-32 result is known. The
result is formed where the payload leaves for ``m_axis``, and that path stops
while ``m_axis`` is held, so the ACK is queued at most 16 cycles after the
later of the packet's last payload beat on ``link_rx`` and its last beat on
``m_axis``. For a zero-length packet the second is the last ``m_axis`` beat of
the packets before it. Every other response is decided with the header and
queued 5 cycles after the header's transfer on ``link_rx`` (see Registers).

IN pipe
-------

IN data comes from the DMA fabric on ``s_axis`` in chunks. A chunk is a
sequence of beats with one ``s_axis_tid``, ending at ``s_axis_tlast`` or with
the beat that brings it to 1,024 bytes, whichever comes first. The fabric
keeps ``s_axis_tid`` constant within a chunk. The byte enables of the first
beat may start at any lane and end at lane 15, the middle beats have all
enables high, and the last beat's enables start at lane 0. A single-beat chunk
has contiguous enables, and a chunk of one beat with no enable high is a
zero-length packet. A chunk of 1,024 bytes whose first beat starts at lane
``k`` greater than 0 takes 65 beats, the last with enables on lanes 0 to
``k - 1``. The engine packs the bytes of a chunk from byte 0 before they are
stored, so every packet fits the 64 beats of one entry, and it holds the
chunk as one IN packet in its buffer of 8 entries. A chunk is accepted only into a free entry, so
``s_axis_tready`` is low at the start of a chunk while all 8 entries are
taken. ``s_axis_tready`` is also low in the cycle after the last beat of each
chunk. The packets of one stream are sent in the order in which their chunks
arrived.

An ACK for the IN pipe with stream ID ``S``, sequence number ``N``, retry bit
``R`` and packet count ``P`` is handled as follows. ``E`` is the stream's
next sequence number to send, and ``M`` the sequence number of a packet of
``S`` that was sent and awaits acknowledgment, if there is one (there is at
most one).

.. list-table:: IN acknowledgment and request
   :header-rows: 1

   * - case
     - action
   * - a packet ``M`` is outstanding and ``N`` equals ``M + 1``
     - packet ``M`` is acknowledged: its entry is freed, sequence becomes
       ``N``, pointer ``+`` its length, remaining ``-`` its length (stops at
       0); then as for a request below
   * - a packet ``M`` is outstanding and ``N`` equals ``M``
     - packet ``M`` is sent again (DPH with sequence ``M`` and its payload),
       whatever ``R`` and ``P`` are
   * - no packet outstanding and ``N`` equals ``E``
     - a request, as below
   * - any other ``N``
     - dropped and counted in ``DROP_COUNT``

A request (``P`` not 0) for an active stream sends the oldest buffered packet
of ``S``: DPH(S, seq ``E``, its length) and its DPP, with the CRC-32 appended.
Without a buffered packet of ``S`` the answer is NRDY(S) and ``S`` is primed.
For an active stream, ``P`` equal to 0 asks for nothing and gets no response.
For a stream that is not cached, or is not active and cannot become active,
the sequence number is not examined: whatever ``P`` is, the answer is NRDY(S)
and ``S`` is primed, as on the OUT pipe.

Prime Pipe and NoStream
-----------------------

An ACK with stream ID Prime (Prime Pipe) marks the host as having primed the
pipe, and gets NRDY with stream ID NoStream. An ACK with stream ID NoStream
clears that mark and also gets NRDY(NoStream). The mark is cleared by a core
reset. ``STATUS`` shows it for each pipe as ``OUT_HOST_PRIMED`` and
``IN_HOST_PRIMED``. It is unrelated to the primed mark of a stream, which
only records that the stream is owed an ERDY. Both handshakes are requests in the
sense above and keep the order of responses.

A NoStream is decided 5 cycles after its transfer on ``link_rx``. ERDYs of the
pipe queued up to and in that cycle are still sent, possibly after
NRDY(NoStream). Later ones wait for the next Prime Pipe, except the ERDY of a
primed context that is written back, which is queued whether or not the
host has primed the pipe.

Transmitted headers
-------------------

.. list-table:: Headers sent on ``link_tx``
   :header-rows: 1

   * - header
     - type, subtype
     - D, endpoint
     - other fields
   * - ACK (OUT pipe)
     - TP, 1
     - 0, ``OUT_EP``
     - Rty, NumP 1, sequence number, stream ID
   * - NRDY
     - TP, 2
     - the pipe's
     - stream ID (a stream or NoStream)
   * - ERDY
     - TP, 3
     - the pipe's
     - NumP 1, stream ID
   * - DPH (IN pipe)
     - DPH
     - 1, ``IN_EP``
     - sequence number, data length, stream ID

Stream switch
-------------

A request for a cached stream whose answer is decided when it is handled
(every case except the ACK of a forwarded OUT packet) is answered in 6 cycles:
if its header is transferred on ``link_rx`` in cycle 0, the response header is
transferred on ``link_tx`` in cycle 6, provided that ``link_tx_ready`` is high
and no earlier response is waiting or being sent. A request for a stream that
is not cached is answered NRDY in the same 6 cycles, and its context is stored
47 cycles after its header when the descriptor memory answers in 32 cycles.
When the stream's pipe is primed, an ERDY follows.

Where requests meet
-------------------

- The ACK of a forwarded OUT packet is sent ahead of every other response
  that waits in the queue, but never between a DPH and its DPP. ACKs keep
  their order among themselves, and the other responses keep theirs, so an
  OUT acknowledgment waits for at most the data packet being sent.
- An ERDY is queued between two other responses at a point that the engine
  chooses. Its order against responses for other streams is free. Its order
  against responses for its own stream follows the rule above.
- A request for ``S`` sees a chunk of ``S`` only when the chunk's last beat
  was transferred on ``s_axis`` at least 2 cycles before the request's header
  was transferred on ``link_rx``. A chunk that completes later is not seen by
  that request, which is answered NRDY followed by ERDY.
- A header on ``link_rx`` and a completion on ``s_axis`` never wait for each
  other, except through the ready outputs.
- A request for a stream whose context is being written back to make room,
  from the cycle in which that context is read on, is answered NRDY. The
  stream is fetched again after its write-back, is primed when the fetch is
  stored, and gets an ERDY.
- A request sees a fill when its header is transferred on ``link_rx`` at least
  3 cycles after the second beat of that fetch's response on ``ctx_rsp``, and
  may see it when transferred 2 cycles after. An earlier request is answered
  NRDY and its stream is primed, as if the fill came later. A stream is never
  fetched twice by one miss.
- A request transferred on ``link_rx`` within 4 cycles after the request that
  gave up its stream's slot may be answered NRDY followed by ERDY.
- A request that needs a slot in the cycle after that slot's stream had its IN
  acknowledgment or good OUT CRC-32 result finds the slot busy and is answered
  NRDY followed by ERDY. An example is a request transferred on ``link_rx`` in
  the cycle after an IN ACK that acknowledged the packet of the only slot that
  would otherwise be idle.
- A request that must take over an idle slot, handled in the cycle after an
  IN request took over one, is answered NRDY followed by ERDY when a fill
  is stored in that cycle, because the first context's write-back waits behind
  the fill on the cache's write port.

Descriptor memory port
----------------------

A fetch is one request beat with ``ctx_req_write`` 0, ``ctx_req_last`` 1 and
``ctx_req_data`` 0. A write-back is two beats with ``ctx_req_write`` 1 and the
same index, carrying context bits 63:0 and then 127:64, the second with
``ctx_req_last`` 1. The memory answers each fetch with two beats carrying the
fetch's index and context bits 63:0 and 127:64, the second with
``ctx_rsp_last`` 1. It handles requests in order and answers fetches in
order. Each answer starts at most 32 cycles after its request, or in the cycle
after the previous answer ends if that is later, so four fetches in
consecutive cycles are answered in cycles 32 to 39 after the first. A
write-back is stored before any later request is handled.

The engine keeps ``ctx_rsp_ready`` high outside a core reset. It has at most 4
fetches outstanding. A response beat is matched against the fetches that the
engine has started, including one not yet transferred on ``ctx_req``, and a
beat that matches none is dropped together with the rest of its response. The
engine never fetches a stream whose write-back has not yet been sent, and it
sends fetches ahead of write-backs that are waiting, so a fetch may pass the
write-back of another stream. The write-backs of different misses may leave
in any order.

The engine cannot tell an answer to a fetch made before a core reset from the
answer to a new fetch of the same index. The memory's port, which is reset
with ``rst_n``, must therefore send no answer after a core reset to a fetch
that it took before it. An old answer that arrived after ``START`` would be
stored, and the context that firmware restored would be lost.

Registers
---------

The registers are 32 bits wide at byte addresses that are multiples of 4; the
two low address bits are ignored. Every access gets an OKAY response. Reads of
an unused address return 0, and writes to it or to a read-only register are
ignored. ``s_axil_wstrb`` selects the bytes written.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5550_4501
     - block identifier and version
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``OUT_ENABLE``, bit 1 ``IN_ENABLE``
   * - 0x08
     - ``DEVICE``
     - RW
     - 0
     - bits 6:0 ``ADDRESS``, bits 11:8 ``OUT_EP``, bits 15:12 ``IN_EP``
   * - 0x0C
     - ``COMMAND``
     - WO, reads 0
     - 0
     - bit 0 ``START``, bit 2 ``CLEAR_COUNTERS``
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``RUNNING``, bit 1 ``OUT_HOST_PRIMED``, bit 2 ``IN_HOST_PRIMED``, bit 3
       ``SWAP_BUSY``, bits 19:16 ``SLOTS_PER_PIPE``
   * - 0x20
     - ``OUT_PACKETS``
     - RO
     - 0
     - OUT packets with ``N`` equal to ``E`` and a good CRC-32, zero-length
       ones included
   * - 0x24
     - ``OUT_CRC_ERRORS``
     - RO
     - 0
     - OUT packets with ``N`` equal to ``E`` and a bad CRC-32, zero-length
       ones included
   * - 0x28
     - ``IN_PACKETS``
     - RO
     - 0
     - IN packets acknowledged
   * - 0x2C
     - ``IN_RESENDS``
     - RO
     - 0
     - IN packets sent again
   * - 0x30
     - ``NRDY_COUNT``
     - RO
     - 0
     - NRDY headers queued, NoStream ones included
   * - 0x34
     - ``ERDY_COUNT``
     - RO
     - 0
     - ERDY headers queued
   * - 0x38
     - ``SWAP_COUNT``
     - RO
     - 0
     - contexts fetched into the cache
   * - 0x3C
     - ``DROP_COUNT``
     - RO
     - 0
     - headers dropped

``CTRL`` and ``DEVICE`` are control registers, set to 0 by the control reset
only. ``COMMAND`` bits act once each, in the core, when the write completes.
``START`` makes the engine accept traffic (``RUNNING`` set) and has no effect
while it runs. A ``START`` whose write response comes while ``rst_n`` is
sampled low, or on the first rising edge of ``clk`` that samples it high, has
no effect. One whose response comes on the second edge or later starts the
engine, on the fourth edge at the earliest. Firmware writes it after the core
reset and polls ``STATUS.RUNNING`` to see it taken. ``CLEAR_COUNTERS`` sets every counter to 0; an event in the
same core cycle is lost. The counters count core events in the core clock
domain, wrap at 2^32, and are set to 0 by the core reset. A counter read gives
its value at some cycle between the acceptance of the read address and the
read data, and may miss events of the same cycle. ``STATUS.RUNNING`` and the
host-primed bits are 0 during and after a core reset until ``START``.

A header is classified with the values that ``CTRL`` and ``DEVICE`` hold in
the cycle after its transfer on ``link_rx``, and the responses decided with it
are queued 5 cycles after that transfer.

The slave takes one write and one read at a time. It accepts a write's address
and data in either order or together, and sends the write response once it
has both. A read and a write that are both waiting are served write first,
so a read of the written address returns the new value.

Clocks and resets
-----------------

``axil_clk`` runs at half the rate of ``clk``: it is high for the first 6.4 ns
of every second ``clk`` cycle. The AXI4-Lite slave is clocked by it, and its
signals are timed against ``axil_clk`` at the pin.

Each reset input is sampled by a two-flop synchronizer, so a reset acts on
clock edges both when it is asserted and when it is released. ``clk`` must run
while either reset is asserted, and a reset input must be held low for at
least 8 ``clk`` cycles. The table counts rising edges from the first edge that
samples the new level of the input as edge 1. An input that changes within
the setup time of an edge may be sampled one edge later.

.. list-table:: Reset timing
   :header-rows: 1

   * - step
     - core reset, edges of ``clk`` after ``rst_n`` changes
     - control reset, edges of ``axil_clk`` after ``ctl_rst_n`` changes
   * - after the fall, the values that the other domain reads take their
       reset values
     - 2
     - 2
   * - after the fall, the logic is in reset
     - 3
     - 3
   * - after the rise, the logic leaves reset
     - 3
     - 3

Until its logic is in reset a port keeps working, so a beat transferred on
one of the first three edges after a reset input falls may be lost. After
power-up the outputs are unknown until the logic is in reset, which takes 3
``clk`` edges for the core and at most 6 ``clk`` edges for the control logic.

The SRAMs' selects and write enables differ between the levels. On ``upe``
and ``upe_eco`` they come from core flops, so after power-up they are unknown
on the first three ``clk`` edges (before the core is in reset), and a write
into a memory may happen then (DR-38). On ``upe_eco2`` a two-flop chain that
``rst_n`` sets asynchronously holds every select and write enable of every
macro inactive from the moment ``rst_n`` is low until the second edge that
samples it high, so no macro is accessed from power-up to the end of reset.
This needs ``rst_n`` to be low before the first rising edge of ``clk`` after
power-up. In a core reset alone in traffic the chain deselects every macro
from edge 1, up to two edges before the core is in reset, so an access near
the fall of ``rst_n`` may be cut and later ones are dropped. The memories
then hold unknown words, which nothing reads before writing them, and no
port carries data of a cut access. A pulse on ``rst_n`` shorter than the
minimum above can drop accesses on ``upe_eco2`` without resetting the core,
which leaves stale data in the memories. Limpkin-UPE design plan, section
Functional ECO: memory selects held from power-up, gives the details.

While the core logic is in reset, ``link_rx_ready``, ``s_axis_tready`` and
``ctx_rsp_ready`` are low and ``link_tx_valid``, ``m_axis_tvalid`` and
``ctx_req_valid`` are low. From edge 2, ``STATUS`` bits 3 to 0 and the
counters read as 0. The core reset ends every stream: slots, the context
cache, the miss queue, swaps in flight, buffered IN packets, the primed marks
and the counters are cleared, and ``RUNNING`` is 0. The control registers and
the AXI4-Lite slave keep working. ``ctx_rsp_ready`` rises on edge 4 after
``rst_n`` rises. From then on the engine keeps it high and drops every response
beat, and it accepts no link or DMA beat until firmware writes
``COMMAND.START``. Beats on ``link_rx``
without ``link_rx_header`` are then taken and discarded until a header starts
the first packet, and the first beat on ``s_axis`` starts a chunk. Firmware
restores the descriptor memory before ``START``, since the contexts that were
in the engine are lost. The memory's port must send no answer after the reset
to a fetch that it took before it (see Descriptor memory port).

While the control logic is in reset, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low and ``s_axil_bvalid`` and ``s_axil_rvalid`` are low.
From edge 2 the core sees ``CTRL`` and ``DEVICE`` as 0 and no longer acts on
``COMMAND``, so both pipes are disabled and their headers are dropped and
counted, while the core keeps its streams and runs on. A transfer that was open
on the AXI4-Lite port is abandoned, so the AXI4-Lite master is reset with
``ctl_rst_n``. The slave takes a transfer in the first ``axil_clk`` cycle after
its reset ends, on edge 4 after ``ctl_rst_n`` rises.

``axil_clk`` stops, low, only while both resets are asserted. Its last rising
edge comes no later than the third rising edge of ``clk`` after the second
reset input falls, and the control logic is then in reset no later than the
sixth rising edge of ``clk`` after ``ctl_rst_n`` falls. When one reset input is
released while the other is asserted, or both together, the first rising edge
of ``axil_clk`` comes on the fifth rising edge of ``clk``. The control
logic counts its edges from that first rising edge of ``axil_clk``, so after
both resets it leaves reset on the ninth rising edge of ``clk`` and takes a
transfer on the eleventh.

In functional use ``scan_en`` and ``scan_mode`` are low. With ``scan_mode``
high the reset synchronizers, the divider's included, are bypassed and each
reset input acts on its logic at once. With ``scan_en`` high every clock gate
is open, so ``ctl_clk`` and ``axil_clk`` follow ``clk`` during scan shift.
