Protocol models
===============

Two Murphi models check the bulk streams protocol and the lookup and swap
pipeline that runs it. ``make model`` generates each verifier with rumur
(Debian package ``rumur``), compiles it with ``-O2 -mcx16``, and runs it on 4
threads with a limit of 300 s. It also runs copies of the models with one
fault constant set, and each of those must stop on one of the model's own
properties. Any other result, a time-out or a missing tool fails the target.
The runs are outside CI.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - expected
     - states
     - rules fired
     - time (s)
   * - streams, OUT pipe
     - pass
     - 229,680
     - 634,132
     - 2.4
   * - streams, IN pipe
     - pass
     - 514,914
     - 1,728,566
     - 11
   * - streams, ERDY sent ahead of the response queue
     - counterexample
     - 83
     - 116
     - under 0.1
   * - pipeline
     - pass
     - 3,026,765
     - 9,852,320
     - 128
   * - pipeline, no history
     - counterexample
     - 8,414
     - 9,568
     - 0.1
   * - pipeline, victim valid bit not cleared
     - counterexample
     - 7,338
     - 9,532
     - 0.1
   * - pipeline, no victim guard
     - counterexample
     - 6,105
     - 7,599
     - 0.1

The whole target takes about 3.5 minutes, compilation included. The
pipeline run is the long one, at under half of its limit on a shared machine.

Message model
-------------

The message model is one pipe with two streams and one slot, so that two
streams compete for the slot. A constant selects the OUT or the IN pipe.
The host keeps the protocol: one request at a time for each stream, nothing
for a stream between its NRDY and its ERDY, a resend after a retry, and IN
acknowledgments with NumP 1 or 0. It sends Prime and NoStream at any time.
``link_rx`` and the response queue with ``link_tx`` are FIFOs. On the engine
side a miss, a fill and an eviction are events that may happen at any time,
a victim is never active, busy or primed, and the CRC-32 result of an OUT
packet arrives later as a free choice of good or bad. IN payloads may arrive
corrupted at the host, and DMA chunks may arrive at any time into a buffer
of two entries. Sequence numbers count modulo 4.

It checks:

- every header reaches a state that expects it: NRDY, ACK and DPH only for a
  stream with a request open, ERDY only for a stream waiting after its NRDY
  (so never before that NRDY, and at most once), NRDY(NoStream) only for an
  open handshake, and ACK and DPH sequence numbers as the host expects;
- data once and in order: each OUT payload taken with a good CRC-32, and
  each IN payload taken by the host, is the next packet of its stream;
- an active stream is cached, a busy stream holds the slot, and a stream
  that waits for ERDY is primed or has its ERDY queued;
- from every state the engine can reach a state with no stream waiting for
  ERDY, no request unanswered and the IN buffer empty (no lost request and
  no deadlock).

It leaves out:

- the lookup pipeline and its timing, cache capacity and the swap's cycle
  count (the pipeline model covers them);
- the second pipe and more than one slot;
- payload beats, lengths, zero-length packets and the CRC-32 itself, and the
  pointer, remaining and done fields;
- NumP above 1, lost headers (the link layer resends them), the drop rules,
  enable bits, registers and resets.

With this host the following rows are never exercised, so the model treats
them as errors and the bench covers them: the OUT rows for a retry pending
with another sequence number, for a repeat (``E - 1``) and for any other
sequence number, an OUT header for a busy stream, and an IN ACK naming
neither ``E``, ``M`` nor ``M + 1``.

Pipeline model
--------------

The pipeline model steps the lookup pipeline one clock at a time: stages T,
TD, C, CD and R, the stream table, two context cache entries with valid,
in-slot and primed bits, one slot, the history, a miss queue, swaps in
flight, the fetch and write-back order on the context port, an in-order
descriptor memory with a latency of 2 cycles, and the response queue. Three
streams share one pipe. In each cycle the host sends a header for any stream
or none, and the packet of a busy slot may complete. The host either sends
any header in any cycle or keeps the protocol, and both hosts are explored.
Port 0 writes land at the edge that ends the cycle that decides them, and a
port 1 read on the same edge sees the write (hazard 2).

It checks:

- ownership: a context is never in more than one of the slot, a valid cache
  entry that is not in-slot, a write-back waiting or on the port, and a
  fill waiting, and the descriptor memory is current whenever none holds it;
- data: every copy holds the stream's current sequence, and stage R never
  uses an old one;
- the slot's entry is the only in-slot entry, and is valid with the slot's
  tag;
- order: the response queue is a FIFO and stage R answers each header once,
  in order, so the model checks responses as they enter the queue. An ERDY
  enters only while an NRDY for its stream is open;
- no overflow of the miss queue, the response queue or the fill register;
- from every state the swaps and the response queue can drain, and with the
  protocol-keeping host every NRDY can still get its ERDY (no lost request
  and no deadlock).

It leaves out:

- the RX and TX registers, the strip crossings and the 32-cycle memory: a
  fetch goes out in the cycle after its victim read and the memory answers
  2 cycles later, so fills land earlier than in the design;
- one request and one response beat for each fetch and write-back;
- the second pipe, slots beyond one, and swaps beyond two (two entries);
- a miss queue of 3 instead of 4, because at 4 the run goes past five
  minutes. By the ``link_rx_ready`` rule this allows at most three headers
  in the pipeline at once;
- ``link_tx_ready`` low: one response leaves the queue in every cycle, and
  the queue is held as a count;
- OUT acknowledgments at the CRC-32 result, the IN packet buffer (a request
  that reaches an idle slot always moves data) and the host's Prime mark
  (always primed);
- context fields other than the sequence, which counts modulo 2, so a copy
  two updates old would look current (a second copy is still caught by the
  ownership check);
- the victim and ERDY choices, which take the lowest entry index;
- core reset and response index matching.

Decisions for the specification
-------------------------------

These points were not settled by the specification or the plan. The models
use the rule given, and each is proposed as specification text.

1. Victim guard. The plan's hazards let the victim read take the entry that
   stage R uses in the same cycle, and the model finds two failures (see the
   bench scenarios). Proposed text for hazard 5: "The victim read never takes
   the entry that stage R uses in the same cycle, whether R loads it into a
   slot, answers from it or marks it primed. The swap engine then takes
   another candidate or waits a cycle." The pipeline model holds this rule,
   so the plan's list of hazards needs it.
2. History contents. Proposed text for hazard 3: "The history holds, for each
   recent cycle, the port 0 event with its stream and index: a fill, a slot
   write-back or a victim read. At stage R the newest event for the header's
   stream decides. A victim read makes the header miss. A fill or a
   write-back means that the context read is out of date, so the header is
   answered NRDY and its entry is marked primed." This matches the
   interface's NRDY for a request that comes too soon after a fill or after
   its slot was given up. It needs no context data in the history. Three
   entries cover the edges from the table read to stage R. With only two
   entries the model fails: a header sent 2 cycles before the fill misses
   and fetches the stream a second time. Each cycle of delay in the port 0
   write path adds one entry, so the plan's five leave margin.
3. Port 0 order. Slot write-back, fill and victim read share port 0. The
   model gives the slot write-back first (stage R does not stall), then the
   fill, then the victim read. A fill can then land late by one cycle for
   each write-back in its way. The interface's rule that a request sees a
   fill when its header arrives at least 3 cycles after the second response
   beat holds only for a fill that is not delayed. Proposed addition: "or
   one cycle later for each slot write-back that holds port 0 when the fill
   is due." Giving the fill priority instead would need a write-back
   register that stage R also checks, which the plan does not have.
4. Response queue room. An ERDY is chosen on the flops at the start of the
   cycle and queued behind stage R's response of that cycle. Proposed text
   for hazard 7: "The scheduler queues an ERDY only while the response queue
   has room for every header in the pipeline, one more header and the ERDY.
   ``link_rx_ready`` is low unless the queue has room for every header in the
   pipeline, the new one and one ERDY." An OUT acknowledgment queued at its
   CRC-32 result needs the same room. It is not modelled.
5. Miss queue and ``link_rx_ready``. The pipeline holds up to six headers
   from the link input register to stage R, and the miss queue has 4
   entries. By the plan's rule, ``link_rx_ready`` therefore falls during a
   run of more than about four back-to-back headers even when the miss queue
   is empty. That is legal ("ready outputs may change in any cycle"), and the
   workload has headers far apart, but the test with 5 and 9 misses back to
   back must expect it. Six entries would keep ``link_rx_ready`` high for
   back-to-back headers.
6. An ERDY reserves nothing. Proposed interface text: "An ERDY reserves
   neither a slot nor a cache entry. A request that follows it can be
   answered NRDY again, and the stream is then owed another ERDY."
7. NoStream and queued ERDYs. Proposed interface text: "NoStream leaves the
   primed marks of the streams as they are. An ERDY queued before the
   NoStream header is handled is still sent, and later ones wait until the
   host primes the pipe again."
8. Primed streams stay cached. The primed mark lives in the cache entry, so
   a primed entry is never a victim (hazard 5). Proposed interface text: "A
   stream owed an ERDY stays cached until its ERDY is queued."
9. A cache entry that has never been filled takes a miss without a victim
   read and without port 0.
10. Victim order. The bench needs to know which entry is the next victim to
    set up scenarios 2 to 4. The plan should give the order (for example, a
    pointer that moves past each victim in index order).

Counterexamples as bench scenarios
----------------------------------

Cycle numbers follow the plan: a header transferred on ``link_rx`` in cycle 0
reaches stage R in cycle 5, a miss's victim read is in cycle 6, and with the
memory at 32 cycles its second response beat is in cycle 43 and its fill in
cycle 47. The model's own traces are shorter because its swap is shorter.

1. ERDY ahead of its NRDY (message model with the ERDY sent ahead of the
   queue, review finding DR-7). The pipe is primed and stream S is not
   cached. An IN data packet holds ``link_tx`` (or ``link_tx_ready`` is low)
   from cycle 4 to past cycle 60. A request for S is sent in cycle 0 and
   answered NRDY(S) at stage R, and the fill at cycle 47 makes S ready.
   Expected on ``link_tx``: NRDY(S), then exactly one ERDY(S).
2. Fill behind a header (no history, DR-4). Stream S is not cached. A
   request for S is sent in cycle 0, and a second one in one of cycles 42 to
   47 (one run for each offset). Expected: requests sent before cycle 46 are
   answered NRDY, and those from cycle 46 on are served. S is fetched
   exactly once on ``ctx_req``, and one ERDY(S) follows the fill. A run with
   a miss queue of 2 found this case without the history: the second header
   came 3 cycles before the fill, missed, and fetched S again. The header 2
   cycles before the fill is the one that a history of two entries misses.
3. Eviction behind a header (no history). The cache is full and stream B is
   cached, idle, not primed and the next victim. A request for an uncached
   stream C is sent in cycle 0 and a request for B in cycle 2. B's valid bit
   is read in cycle 6, before the victim read of the same cycle clears it.
   Expected: B is answered NRDY, its write-back goes out once, B is fetched
   again only after that write-back, and ERDY(B) follows its fill. No
   write-back of B is ever sent while B holds a slot. This is the
   counterexample of ``make model`` without the history: B was loaded into
   the slot while its write-back was waiting.
4. Victim left valid (valid bit not cleared, DR-6). As in scenario 3, but the
   request for B is sent in any cycle from 3 up to C's fill, while B's
   write-back is waiting or on the port. Expected as in scenario 3. With the
   valid bit left set, the model's request for B (5 cycles after C's) hit
   the stale entry while C's fill overwrote it.
5. Victim read in stage R's cycle (no victim guard, new). A request for an
   uncached stream A is sent in cycle 0, and a request for B (cached, idle,
   not primed, the next victim) in cycle 1, so B reaches stage R in cycle 6
   with A's victim read. (a) B's pipe has an empty slot, as right after
   ``START``. Expected: B is served from the slot, the victim read takes
   another entry, and B is never written back while active. Without the
   guard the model had B both in the slot and in a write-back. (b) Every slot
   of B's pipe is busy. Expected: NRDY(B) and, once a slot is idle,
   ERDY(B). Without the guard B's primed mark is lost with its entry and no
   ERDY ever comes.
