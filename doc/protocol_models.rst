Protocol models
===============

Two Murphi models check the bulk streams protocol and the lookup and swap
pipeline that runs it. ``make model`` generates each verifier with rumur
(Debian package ``rumur``), compiles it with ``-O2 -mcx16``, and runs it on 4
threads with a limit of 300 s. A run may set constants in a copy of the
model, either a size or a fault. Each run with a fault must stop on one of
the model's own properties or on a deadlock. Any other result, a time-out or
a missing tool fails the target. The runs are outside CI.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - expected
     - states
     - rules fired
     - time (s)
   * - streams, OUT pipe
     - pass
     - 259,234
     - 732,144
     - 2.9
   * - streams, IN pipe
     - pass
     - 664,100
     - 2,273,014
     - 14
   * - streams, ERDY sent ahead of the response queue
     - counterexample
     - about 80
     - about 120
     - under 0.1
   * - streams, primed victim evicted without its ERDY
     - counterexample
     - about 60
     - about 80
     - under 0.1
   * - pipeline
     - pass
     - 3,203,096
     - 10,392,693
     - 85
   * - pipeline, cache full of primed streams (4 streams, miss queue of 2)
     - pass
     - 435,695
     - 1,050,528
     - 27
   * - pipeline, no fill or victim history
     - counterexample
     - about 10,000
     - about 12,000
     - 0.2
   * - pipeline, fills kept for one cycle instead of two
     - counterexample
     - about 55,000
     - about 100,000
     - 0.8
   * - pipeline, no slot write-back check
     - counterexample
     - about 15,000
     - about 24,000
     - 0.3
   * - pipeline, victim valid bit not cleared
     - counterexample
     - about 9,000
     - about 12,000
     - 0.1
   * - pipeline, stage R uses the victim's entry
     - counterexample
     - about 7,000
     - about 10,000
     - 0.1
   * - pipeline, a stream being written back counts as being fetched (protocol-keeping host only)
     - counterexample
     - 256,736
     - 608,761
     - 20
   * - pipeline, primed entries never victims (4 streams, miss queue of 2)
     - counterexample (deadlock)
     - about 1,800
     - about 3,000
     - under 0.1

A run that stops on a counterexample explores the states on 4 threads in an
order that varies, so its counts vary from run to run.

The figures are from one run of ``make model`` on the models as they stand,
which took 5 minutes 11 s, compilation included, on a machine whose 15 cores
were shared at a load of 20 to 30. The pipeline run is the long one, at 75
to 106 s in four runs at that load, about a third of its limit.

Message model
-------------

The message model is one pipe with two streams and one slot, so that two
streams compete for the slot. A constant selects the OUT or the IN pipe.
The host keeps the protocol: one request at a time for each stream, nothing
for a stream between its NRDY and its ERDY, a resend after a retry, and IN
acknowledgments with NumP 1 or 0. It sends Prime and NoStream at any time.
``link_rx`` and the response queue with ``link_tx`` are FIFOs. On the engine
side a miss, a fill and an eviction are events that may happen at any time.
A victim is never active or busy. A primed victim queues its ERDY as it is
evicted, whether or not the pipe is primed and whether or not the stream
could move data. The CRC-32 result of an OUT packet arrives later as a free
choice of good or bad. IN payloads may arrive corrupted at the host, and DMA
chunks may arrive at any time into a buffer of two entries. Sequence
numbers count modulo 4.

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

An ERDY sent at eviction brings the host back to a stream that is not
cached. The model shows that the host then gets a fresh NRDY, and the
stream's next ERDY follows its fill, so every NRDY still has at most one
ERDY.

It leaves out:

- the lookup pipeline and its timing, cache capacity, the victim order and
  the swap's cycle count (the pipeline model covers them);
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
TD, C, CD and R, the stream table, context cache entries with valid,
in-slot, primed and fresh bits, one slot, the slot write-back register, the
port 0 history in the RTL's form, a miss queue, swaps in flight, the fetch
and write-back order on the context port, an in-order descriptor memory with a latency of 2 cycles,
and the response queue. In each cycle the host sends a header for any
stream, a Prime Pipe header or none, and the packet of a busy slot may
complete.

Port 0 takes a fill first, then a waiting slot write-back, then a victim
read. Stage R gives up an idle slot only while the write-back register is
empty or empties in that cycle, and otherwise answers NRDY. A victim read
starts only in a cycle with no fill and no write-back waiting. The victim is
an unused entry, else an entry that is neither primed nor fresh, else any
valid entry outside the slot, each class in turn from the last victim. A
primed victim queues its ERDY in the cycle of its victim read, and the
scheduler then queues no other ERDY in that cycle. Stage R treats an entry
that the victim read takes in the same cycle as gone, so the header misses,
and a miss joins the miss queue unless a fetch of its stream is queued or
under way. Port 0 writes land at the edge that ends the cycle that makes
them. The stream tables forward a fill to a read on the same edge. The valid
bits and the context macros are read on the edge that ends stage C, so they
see no port 0 event of that cycle, and a context read on the edge of a port
0 write to its entry is unknown.

Port 0 events behind the header's reads are checked as the RTL checks them
(hazard 3 of the plan):

- at stage CD, the entry that the context read named is compared with the
  victim reads of the last and the current cycle, and with a slot write-back
  that left in the last cycle or waits in the register;
- at stage CD, the stream is compared with the miss queue, the swaps not yet
  filled and the fills of the last two cycles (the swap engine's check of
  pending streams);
- at stage R, the entry is compared with this cycle's victim read and the
  write-back register, and the stream with the miss that stage R queued in
  the cycle before.

A victim read makes the header miss. A write-back makes the answer NRDY with
the entry primed. A pending stream is answered NRDY and is not queued again,
and the entry of its fill is primed when it is known.

Two hosts are explored. One sends any request in any cycle on a primed pipe.
The other keeps the protocol (one request for each stream, and nothing for
it between NRDY and ERDY), starts with the pipe not primed and sends Prime
Pipe when it chooses, so data headers can arrive before the Prime.

To keep the state count down, each cycle clears the history that no header
in the pipeline can still match, and the first host keeps no record of open
NRDYs, which only the checks of the second host read.

The model runs in two sizes:

- 3 streams, 2 entries and a miss queue of 3, with both hosts, for the
  hazards;
- 4 streams, 2 entries and a miss queue of 2, with the protocol-keeping host
  only. Here the miss queue can fill while every entry outside the slot is
  primed and the pipe is not primed, which is the case of a cache full of
  primed streams.

It checks:

- ownership: a context is never in more than one of the slot, the
  write-back register, a valid cache entry that is not in-slot and has no
  write-back waiting, a write-back waiting or on the port, and a fill
  waiting, and the descriptor memory is current whenever none holds it;
- data: every copy holds the stream's current sequence, and stage R never
  uses an old one;
- the slot's entry is the only in-slot entry, and is valid with the slot's
  tag, and the write-back register names a valid entry with its stream's
  tag;
- order: the response queue is a FIFO and stage R answers each header once,
  in order, so the model checks responses as they enter the queue. With the
  protocol-keeping host an ERDY enters only while an NRDY for its stream is
  open, so every NRDY is followed by at most one ERDY;
- no overflow of the miss queue, the response queue, the write-back
  register or the fill register;
- that the state with a miss waiting and every entry outside the slot
  primed is reached (a cover property), in both sizes;
- with the protocol-keeping host, from every state every NRDY can still get
  its ERDY, the swaps and the response queue can drain, and ``link_rx``
  can take a header again (no lost request, no deadlock, and the receive
  path is never held low for good).

It leaves out:

- the RX and TX registers, the strip crossings and the 32-cycle memory: a
  fetch goes out in the cycle after its victim read and the memory answers
  2 cycles later, so fills land earlier than in the design;
- one request and one response beat for each fetch and write-back;
- the second pipe, slots beyond one, and swaps beyond two (two entries);
- a miss queue of 3 instead of 4, because at 4 the run goes past five
  minutes. By the ``link_rx_ready`` rule this allows at most three requests
  in the pipeline at once;
- ``link_tx_ready`` low: one response leaves the queue in every cycle, and
  the queue is held as a count;
- OUT acknowledgments and their ACK queue, the IN packet buffer (a request
  that reaches an idle slot always moves data, and a primed stream is able
  whenever the slot is idle), and NoStream;
- context fields other than the sequence, which counts modulo 2, so a copy
  two updates old would look current (a second copy is still caught by the
  ownership check);
- the victim search's two-cycle lag, the ERDY scheduler's order (it takes
  the lowest entry index) and the choice among slots, since there is one;
- liveness with the host that breaks the protocol, which is checked for
  safety only, to keep the run under its limit;
- the livelock of two uncached streams that evict each other (review
  finding DR-29). With one slot and two entries there is only one entry
  outside the slot, so the fresh bit cannot change the choice. Showing the
  livelock would also need streams that stay primed while others are able
  (IN streams without data) and a property that every request is served in
  the end on every path, which rumur's liveness (a good state reachable from
  every state) cannot state. The bench covers it (scenario 9);
- core reset and response index matching.

Decisions for the specification
-------------------------------

These points were not settled by the specification or the plan. The models
use the rule given, and each is proposed as specification text.

1. History contents. The plan first kept a list of the last port 0 events
   with stream, index and kind, checked at stage R. The RTL splits the check
   by what each event can change: victim reads and slot write-backs are
   matched by index against the entry that the context read named, and
   fills by stream against the miss queue, the swaps not yet filled and the
   fills of the two cycles after the table read. The model holds that form,
   and hazard 3 of the plan now states it. With fills kept for one cycle
   instead of two, the model fails: a header whose table read came just
   before the fill misses and fetches the stream a second time, so its
   context is in two places.
2. Response queue room. An ERDY is chosen on the flops at the start of the
   cycle and queued behind stage R's response of that cycle, at most one in
   a cycle. Proposed text for hazard 7: "The scheduler queues an ERDY only
   while the response queue has room for every header in the pipeline, one
   more header and the ERDY. A primed victim's ERDY takes the same room, and
   its victim read waits until there is room."
3. Miss queue and ``link_rx_ready``. The pipeline holds up to six headers
   from the link input register to stage R, and the miss queue has 4
   entries. By the plan's rule, ``link_rx_ready`` therefore falls during a
   run of more than about four back-to-back requests even when the miss
   queue is empty. That is legal ("ready outputs may change in any cycle"),
   but the test with 5 and 9 misses back to back must expect it.
4. An ERDY reserves nothing. Proposed interface text: "An ERDY reserves
   neither a slot nor a cache entry. A request that follows it can be
   answered NRDY again, and the stream is then owed another ERDY."
5. NoStream and queued ERDYs. Proposed interface text: "NoStream leaves the
   primed marks of the streams as they are. An ERDY queued before the
   NoStream header is handled is still sent, and later ones wait until the
   host primes the pipe again, except the ERDY of a primed context that is
   written back to make room."
6. A cache entry that has never been filled takes a miss without a victim
   read, but still waits for a cycle in which port 0 is free.

Counterexamples as bench scenarios
----------------------------------

Cycle numbers follow the plan: a header transferred on ``link_rx`` in cycle 0
reaches stage R in cycle 5, a miss's victim read is in cycle 6, and with the
memory at 32 cycles its second response beat is in cycle 43 and its fill in
cycle 47. The model's own traces are shorter because its swap is shorter.

Scenarios 5 and 6 need a known next victim. After ``START`` and a Prime Pipe,
one request each for 256 streams ``S0`` to ``S255`` of one pipe fills the
cache in entry order, and each stream gets its ERDY. Every entry is then
fresh and not primed, no victim read has happened, and the next victim is
``S0``'s entry.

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
   exactly once on ``ctx_req``, and one ERDY(S) follows the fill. Without the
   history the model's second header missed after the fill and fetched S
   again, which left S in the slot and in a write-back.
3. Eviction behind a header (no history). Stream B is cached, idle, not
   primed and the next victim. A request for an uncached stream C is sent in
   cycle 0 and a request for B in cycle 2. B's valid bit is read in cycle 6,
   before the victim read of the same cycle clears it. Expected: B is
   answered NRDY, its write-back goes out once, B is fetched again only
   after that write-back, and ERDY(B) follows its fill. No write-back of B
   is ever sent while B holds a slot.
4. Victim left valid (valid bit not cleared, DR-6). As in scenario 3, but the
   request for B is sent in any cycle from 3 up to C's fill, while B's
   write-back is waiting or on the port. Expected as in scenario 3. With the
   valid bit left set, the model's request for B hit the stale entry while
   C's fill overwrote it.
5. Victim read in stage R's cycle (DR-22, DR-26). With the cache set up as
   above, a request for an uncached stream A is sent in cycle 0 and a
   request for ``S0`` in cycle 1, so ``S0`` reaches stage R in cycle 6 with
   A's victim read of ``S0``'s entry. Run it (a) with an empty slot in the
   pipe and (b) with every slot of the pipe busy. Expected in both: NRDY(S0),
   ``S0`` joins the miss queue, its write-back is sent before its fetch on
   ``ctx_req``, it is primed at its fill and exactly one ERDY(S0) follows.
   ``S0``'s next request is served with the sequence number it left off
   with. With stage R using the entry, the model had ``S0`` both in the
   slot and in a write-back.
6. Request for a stream whose write-back has started (DR-26). As in scenario
   5, with the request for ``S0`` sent in one of cycles 1 to 15 (one run for
   each offset), so that it reaches stage R while ``S0``'s write-back is
   waiting or on ``ctx_req``. Expected as in scenario 5 for every offset.
   When a stream being written back counted as being fetched, the model's
   request (in the model, 2 cycles after the victim read) got NRDY and never
   an ERDY.
7. Slot write-back behind a header read (interface rule on requests after a
   slot is given up). Stream A holds the pipe's only idle slot, the other
   slots are busy, and stream B is cached and idle. A request for B is sent
   in cycle 0, so at stage R in cycle 5 B takes A's slot and A's context
   goes to the write-back register. A request for A is sent in cycle k, for
   each k from 1 to 5, and again with a fill landing in cycle 6 so that the
   write-back waits a cycle. Expected: each request for A is either served
   with the context that the write-back carried or answered NRDY with
   exactly one ERDY(A) to follow, as the interface's window allows. A is
   never sent a DPH with its old sequence number, and OUT data for A never
   go to its old address. Without the check the model's request for A, sent
   2 cycles after B's, loaded A's old context into the slot.
8. Cache full of primed streams (DR-30). After ``START`` and before any
   Prime Pipe, one request each for 260 streams of one pipe, back to back or
   spaced. The first 256 fill the unused entries and are primed at their
   fills. Each later miss evicts a primed entry, in turn from entry 0, and
   that stream gets its ERDY although the pipe is not primed. Then a Prime
   Pipe, and the host comes back to every stream that got an ERDY.
   Expected: ``link_rx_ready`` falls only while the miss queue is full and
   rises again within the time of a swap, the Prime Pipe is taken, every NRDY is followed by at most one ERDY,
   every stream gets its ERDY in the end and every stream moves data. The
   IN variant has 248 IN streams answered NRDY without data while the 8 IN
   slots wait for ACKs. With primed entries never taken (the old rule), the
   model stopped for good: two streams filled and primed, two more in a full
   miss queue with no victim, and ``link_rx_ready`` low, so the Prime Pipe
   could never be taken.
9. Two uncached streams with one candidate (DR-29, not modelled). Every
   entry outside the slots is primed (IN streams without data), and a
   request for uncached stream B is followed, while B is fetched, by a
   request for uncached stream C. Expected: C's victim is a primed entry (its
   stream gets an ERDY), not B's fresh entry, and B's request after its ERDY
   is served.
