Limpkin-UPE design review
=========================

Limpkin-UPE design plan was reviewed once, before design work began, by
reviewers who had no part in writing it and were given only Limpkin-UPE
requirements and the plan.
Their task was to break it. They worked concrete cases through it step by
step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets and reported only faults that they could show
with a failing case. Every finding below was checked against the plan, and the
plan was changed as the fix says. Throughput figures in the failing cases come
from cycle counts and arithmetic, not from runs of the design. Later changes to
the architecture get the same review. The clock plan of release 1.1 was
reviewed in the same way twice, once with trunk stages of two regions on one
line (DR-47 to DR-51) and once after the trunk was split into two lines
(DR-52 to DR-55).

The last column names the bench run (``+test=NAME``), the model run
(``make model``) or the flow stage that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The 8 KB buffer was allocated per packet while completions could
       interleave by TID at any granularity, so all 8 entries filled with
       partial packets. With 8 IN streams throughput fell to 560 to
       790 MB/s, and a ninth TID blocked ``s_axis`` for good.
     - serious
     - The DMA fabric keeps TID constant for 64 beats or until TLAST, so at
       most one entry fills at a time. A new packet waits for a free entry,
       which is freed at acknowledgment.
     - ``+test=workload`` with ``SLOTS_PER_PIPE`` IN streams (``in_mbytes_per_s``),
       ``+test=slots`` with more IN streams than slots and the buffer full
   * - DR-2
     - The ACK for an OUT data packet was built at stage R, about 60 cycles
       before the payload's CRC-32 result, so a corrupted packet was
       acknowledged and never retried.
     - serious
     - The OUT ACK, plain or asking for a retry, is queued at the CRC-32
       result. The context advances only on a good CRC, and later packets of
       the stream are dropped while its retry is outstanding.
     - ``+test=crc`` with a CRC-32 error on the first packet of a burst and on
       a middle one, retry checked
   * - DR-3
     - Some NRDYs had no record. A fifth miss within one swap time with a
       miss queue of 4, or a stream refused because no slot was idle, never
       got an ERDY, and the host waited on it for ever.
     - serious
     - Misses are never dropped, because ``link_rx_ready`` falls when the miss
       queue could not take every header in the pipeline. Refused streams are
       marked primed and get an ERDY as slots become idle.
     - ``+test=misses`` with 5 and 9 misses back to back, ``+test=slots``
       with all slots busy, ``+test=backpressure`` with ``link_tx_ready`` low
       for 1,000 cycles, ``make model`` (streams)
   * - DR-4
     - A swap fill that landed between a header's table read and its context
       read made the header miss, queue the stream again and fetch a second
       copy, so two valid copies of one context existed.
     - serious
     - A history of the last 5 fills and evictions is checked at stage R and
       replaces the SRAM result.
     - ``make model`` (pipeline), ``+test=swap`` with a fill 1 to 4 cycles
       after a header for the same stream
   * - DR-5
     - A slot hit found at stage T was used at stage R after the previous
       header's stage R had evicted that slot and loaded another stream, so a
       response carried the wrong stream's sequence number and buffer pointer.
     - serious
     - The active-slot compare moved to stage R, against the slot flops as the
       previous stage R left them.
     - ``make model`` (pipeline), ``+test=slots`` with back-to-back headers on
       one pipe for an evicted and a new stream, and for the same stream
   * - DR-6
     - A swap's victim stayed valid during its write-back. A header for the
       victim loaded it into a slot while it was being written to memory, and
       a later write-back overwrote the newly filled context.
     - serious
     - Victims are chosen only among valid, not in-slot and not primed
       entries, and the valid bit is cleared at the victim read. The victim's
       next fetch queues behind its own write-back.
     - ``make model`` (pipeline), ``+test=victims`` (each victim asked for as
       soon as its write-back is offered), ``+test=misses``
   * - DR-7
     - An ERDY sent by the scheduler at swap completion could leave before an
       NRDY for the same stream that was still queued behind a long data
       packet. The host saw ERDY and then NRDY, and waited.
     - serious
     - Every response, ERDY included, goes through one in-order response
       queue.
     - ``make model`` (streams), ``+test=misses`` with a miss while an IN data
       packet holds ``link_tx``
   * - DR-8
     - A core reset alone during a swap left a context-port beat held by the
       memory. After release it was written as another stream's context, or a
       torn write-back made the memory take the next fetch as data, and the
       swap engine waited for ever.
     - serious
     - Responses echo the request index, and unmatched ones are dropped. The
       descriptor memory's port is reset with ``rst_n``. A core reset ends
       every stream, and the engine takes no traffic until firmware writes
       ``COMMAND.START``.
     - ``+test=resets`` with a core reset at each beat of a swap, then a first
       access in the cycle after release
   * - DR-9
     - A trunk of 600 to 700 um stages (``clkbuf_16``, 0.34 to 0.42 ns each at
       ss) with gate and leaf reached 3.9 to 5.3 ns at the east band, over the
       3.5 ns limit. The farthest sink is 5.6 mm from the clock pin, not
       4.7 mm.
     - serious
     - A trunk of six inverting stages of about 0.84 mm on wide met3, gates
       driven straight from region taps and one leaf level. It is estimated at
       2.9 ns at ss and 3.0 ns after the kit update, against 3.1 ns planned
       and the 3.5 ns limit.
     - clock tree report at every corner (insertion and skew, macro clock pins
       included), estimate in Limpkin-UPE design plan, section Clock tree
   * - DR-10
     - About 900 nets of 1.5 mm or more had to cross the lookup cluster,
       because stage R and the swap engine sat in the middle region. That is
       far more than the met3 tracks of its channel.
     - serious
     - Stage R, the scheduler and the swap engine's cache side sit in the
       lookup cluster, which leaves about 580 crossing nets, under half of the
       met1 and met3 tracks.
     - global route congestion map, crossing counts in Limpkin-UPE design
       plan, section Channels and routing capacity
   * - DR-11
     - With one swap at a time, a second miss in the next cycle finished about
       100 cycles after its header, over the 64-cycle limit.
     - serious
     - Up to 4 swaps in flight, fetches ahead of write-backs and in-order
       responses give about 50 cycles for 4 misses in consecutive cycles.
     - ``+test=swap`` with 1, 2 and 4 simultaneous misses and the memory at
       32 cycles (``swap_cycles``)
   * - DR-12
     - The region widths did not fit the macro rows (1,406.2 um of macros and
       gap in a 1,400 um region).
     - minor
     - Cluster widths are derived from the macro rows and gaps, and the middle
       region takes the rest.
     - placement (macro positions and keep-outs held to the floorplan)
   * - DR-13
     - Most port-1 address pins sit on a macro's side near its die-edge end,
       not on the side that faces the channel.
     - minor
     - Address drivers are placed in the gaps between macros, and those wires
       are counted in the gaps.
     - placement, global route congestion map
   * - DR-14
     - The SRAMs' 40 ps transition limit on address and mask pins is met by no
       buffer at ss.
     - minor
     - A run-time copy of the views without that limit, a real limit in the
       SDC, and the pins listed as macro pins with that reason.
     - placement (repair at the slow corner)
   * - DR-15
     - One-cycle core events sampled by ``ctl_clk`` were missed on every
       second edge, and a control bit held for a ``ctl_clk`` cycle acted twice
       in the core.
     - minor
     - Counters count in ``clk``. A control command acts once, in the
       divider's enable phase.
     - ``+test=workload`` (counters against the reference model),
       ``+test=resets`` (``COMMAND.START`` after a core reset)
   * - DR-16
     - Resetting the divider "when both resets are asserted" either blocked
       the control reset's release or released a clock-making flop without a
       synchronizer.
     - minor
     - The divider has its own synchronizer on ``clk``, asserted while both
       resets are asserted and bypassed in ``scan_mode``. The clocks stop only
       while both resets are held.
     - ``+test=resets`` (each reset alone, clocks keep running)
   * - DR-17
     - A control reset alone cleared an AXI4-Lite response that the master was
       still waiting for.
     - minor
     - Limpkin-UPE integration notes, section Resets, require the AXI4-Lite
       master to be reset with ``ctl_rst_n``, and the bench resets its master
       model with it.
     - ``+test=resets`` with a read and a write open during a control reset
   * - DR-18
     - ``ctl_clk`` from a gate that passes one high phase in two is high
       6.4 ns and low 19.2 ns, not a 50% divide by 2, and in shift it equals
       ``clk``.
     - minor
     - Generated clock with edges 1, 2 and 5 in ``func``. It follows ``clk``
       in ``shift``.
     - clock tree report (generated clocks in both modes)
   * - DR-19
     - Stage R spanned 3.5 to 4 mm (capture flops in the cluster, state
       machines in the middle, output register in the west band).
     - minor
     - Covered by the fix of DR-10. Stage R sits at the west end of the lookup
       cluster.
     - placement, global route congestion map
   * - DR-20
     - The swap cycle count left out the cycles before stage R, the victim
       read and the write-back beats.
     - minor
     - Recounted cycle by cycle, 47 cycles for one miss.
     - ``+test=swap`` (``swap_cycles``)
   * - DR-21
     - At the line rate a Gen 1x2 link carries at most about 970 MB/s of
       payload, so 1,000 MB/s can only be measured at the engine's ports.
     - minor
     - The workload drives ``link_rx`` every cycle and holds the ready inputs
       high, so it measures the engine's capacity.
     - ``+test=workload`` (``out_mbytes_per_s``, ``in_mbytes_per_s``)

Findings after the review
-------------------------

These faults were found by the protocol models and the testbench after the
review. Each changed the plan as its fix says. The four changes were then
reviewed in the same way, by a reviewer with no part in them who had only the
requirements, the plan and the interface; its findings follow in the second
table.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - DR-22
     - The victim read and stage R named the same cache entry in one cycle,
       which left the stream both in a slot and in a write-back, or lost its
       primed mark so that no ERDY followed.
     - serious
     - Stage R treats an entry that the victim read takes in the same cycle
       as gone, so the header misses.
     - ``make model`` (pipeline, and its run without the guard)
   * - DR-23
     - With one IN request outstanding for each of 8 streams, up to 8 data
       headers waited in the response queue of 8 entries while ``link_tx``
       carried payloads. ``link_rx_ready`` was then low 29% of the time, and
       the OUT rate fell to 688 MB/s.
     - serious
     - The response queue has 16 entries.
     - ``+test=workload`` (``out_mbytes_per_s``)
   * - DR-24
     - The victim search took the lowest candidate of each group of 16
       entries, so a fill's entry was the next victim in its group. Streams
       fetched after a miss were written back before the host came back, and
       24 streams never made progress.
     - serious
     - Victims are taken in turn around the cache from the last victim.
     - ``+test=misses`` (its cache thrash case), ``+test=victims`` (each
       write-back passes at most 8 contexts filled before it)
   * - DR-25
     - Forwarding a slot write-back to a context read of the same index at
       stage CD put two 96-bit registers and a multiplexer into stage R.
     - minor
     - No forwarding. Such a header is answered NRDY, its stream primed and
       an ERDY follows, which the interface allows.
     - ``+test=slots``, ``+test=edge``

The review of the changes found no fault under the stated workload (the
queue of 16 holds about 10 entries in steady state and 13 at its peak, and
the workload causes no NRDY and ERDY exchange). It found the faults below,
and each is now fixed.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - DR-26
     - The guard of DR-22 that the RTL uses (stage R yields) is not the one
       the pipeline model checks (the victim read yields). If a stream whose
       write-back starts also counted as being swapped, its own header would
       miss without joining the miss queue and never get an ERDY.
     - serious
     - The pipeline model now holds the RTL's guard (stage R yields) and the
       miss queue's check against fetches only, and fails with either
       removed. Assertions in the lookup check that the victim read and a
       slot load never take one entry in one cycle.
     - ``make model``; ``+test=cache`` (collision at gaps of 1 to 5 cycles)
   * - DR-27
     - A slot write-back registered at stage R and a victim read of the same
       entry in the next cycle could write a stale context to the descriptor
       memory.
     - serious
     - The RTL starts a victim read only when no write-back is waiting, and
       an entry with a write-back pending is not a candidate. The plan now
       says so.
     - ``+test=misses`` (thrash case); no directed case yet
   * - DR-28
     - The room rule for ``link_rx_ready`` counted queue entries and headers
       in the pipeline but not the OUT acknowledgments still owed, so a late
       ACK could overflow the queue by one.
     - serious
     - The RTL also reserves one entry for each OUT packet that awaits its
       CRC-32 result, and ERDYs take only room beyond that. The plan now says
       so.
     - assertion in the response queue, every bench run
   * - DR-29
     - With only one victim candidate (every other entry in a slot or
       primed), two uncached streams evict each other before the host
       returns, and neither moves data.
     - serious
     - A fill sets a fresh bit that its stream's first slot clears. Fresh
       entries are the last group that the victim search takes, and the
       scheduler sends the ERDYs of entries just filled ahead of its
       round-robin.
     - ``+test=cache`` (two missing streams with one candidate)
   * - DR-30
     - With no victim candidate (the whole cache primed, for example data
       headers for 256 streams before a Prime Pipe), the miss queue fills,
       ``link_rx_ready`` stays low and the Prime Pipe that would release the
       primed streams can never be taken.
     - serious
     - A primed entry can be a victim when no plain one exists. Its ERDY is
       queued first, whether or not the host has primed the pipe.
     - ``make model`` (fails with the old rule); ``+test=cache`` (264 data
       headers before a Prime Pipe)
   * - DR-31
     - OUT acknowledgments wait behind queued IN data headers (about 335
       cycles under the workload). A host that keeps to NumP 1 would then move
       about 200 MB/s of OUT data.
     - serious
     - ACKs of forwarded packets go ahead of the queued responses, though
       never between a DPH and its DPP. With one OUT packet in flight under
       IN load an ACK leaves within 81 cycles of its packet's last beat, and
       OUT moves 717 MB/s against 309 before.
     - ``+test=pipeline`` (bound of 82 cycles)
   * - DR-32
     - The window in which a request may get NRDY and ERDY after its stream's
       slot was given up was stated as "the two requests before it", which
       does not hold when a fill delays the write-back.
     - moderate
     - The interface now states it in cycles.
     - ``+test=slots``

Second review of the plan
-------------------------

A second reading of the plan against the requirements, without runs,
reported six cases. Each was worked through the design as it stood and given
a bench case, an assertion or a model run. The four below held and were
fixed. The other two did not hold for the design as built. A victim read and
stage R naming the same entry in one cycle was already guarded (hazard 5,
DR-26), which ``+test=cache`` now shows at gaps of 1 to 5 cycles together
with assertions in the lookup. A slot write-back behind a header's context
read already gave NRDY and ERDY rather than a stale context (hazards 2 and 3,
DR-25), which ``+test=pipeline`` now shows for two slot layouts at gaps of 2
to 5 cycles, and an assertion checks that no slot is loaded from an entry
written in the cycles of that header's read. The second case did show that
the plan's cell budget gave the lookup fewer flops than its entry bits, and
the budget now gives the synthesized figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - All 256 entries hold IN streams, 8 of them in slots awaiting ACKs and
       248 primed after NRDY. Four missing streams find no victim, the miss
       queue fills, ``link_rx_ready`` stays low and the ACKs that would free
       a slot never arrive.
     - serious
     - When no clean victim exists, any entry outside the slots is taken. A
       primed one gets its ERDY queued first. Fresh fills are taken last
       (DR-29).
     - ``+test=cache``; ``make model`` (deadlocks with the old rule)
   * - DR-34
     - An asynchronous assertion of one domain's reset changes the signals
       that cross to the other domain at any time, so running flops there
       can capture a mix of old and new values or go metastable.
     - serious
     - Assertion is synchronized too. The crossing signals are forced to
       their reset values by a clocked flop first, and the domain's flops
       are reset later, so every change is launched by a clock edge.
     - ``+test=resets`` (each reset alone at four offsets from the clock
       edge, in traffic and during a counter read); recovery and removal
       from the synchronizer's last flop in the sign-off's timing
   * - DR-35
     - A 1,024-byte IN packet from a buffer address with byte offset 4
       arrives in 65 beats, but a chunk ended at its 64th beat, so the
       packet was cut to 1,020 bytes and the rest became a packet of its own.
     - serious
     - A chunk ends at TLAST or at 1,024 bytes. The packer ahead of the
       buffer already fits every packet into 64 beats.
     - ``+test=edge`` (first lanes 1, 4 and 15 with TLAST, lane 4 ended by
       the count)
   * - DR-36
     - After a core reset alone, a DMA fabric that kept running continued a
       chunk that the reset cut, and the engine stored the rest as a new
       packet with a valid CRC-32. A packet cut on ``m_axis`` was joined to
       the next one.
     - serious
     - The integration notes require both DMA stream ports to be reset with
       ``rst_n``. The engine already discarded ``link_rx`` beats until a
       header, and the integration notes now say so.
     - ``+test=resets`` (cut packets on ``link_rx``, ``m_axis`` and
       ``s_axis``)

Weaknesses left at RTL freeze
-----------------------------

Three weaknesses were left open at RTL freeze, none a fault against the
specification. Two now have a covering run, in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-37
     - The pipeline model checked the plan's history of port 0 events. The
       RTL builds the same check from the fills of the last two cycles in the
       swap engine, the last slot write-back and victim read in the lookup,
       and the swap records. The directed bench cases passed on the RTL, but
       nothing tied the two forms together.
     - moderate
     - The pipeline model now holds the RTL's form, with the valid bits and
       contexts read on the same edges as in the RTL. It passes, and fails
       with the fills kept for one cycle instead of two, without the fill and
       victim history, or without the write-back check.
     - ``make model`` (pipeline and its fault runs)
   * - DR-38
     - Synthesis warns that some SRAM inputs can be unknown in a run from
       power-up, through the device address register. The four-state
       simulation shows that every macro takes an unknown select, and the
       stream tables and context macros an unknown write enable, on the first
       three clock edges of a power-up reset, before the synchronized reset
       reaches the core's flops. A write can happen then. From the fourth
       edge to 16 cycles after release every select is known and inactive and
       every write enable is known, on the RTL and on the routed netlists of
       both levels. The
       packet buffers' port 0 only writes, so its write enable is tied active
       and its select alone starts a write.
     - minor
     - None on ``upe`` and ``upe_eco``. Such a write lands in memory that
       holds no state yet, because the valid bits and packet entries are
       flops cleared by the reset. The check fails there and is listed as
       pending. On ``upe_eco2`` a chain set asynchronously by ``rst_n``
       gates every select and write enable. Its asynchronous assertion
       reaches only the core's own macros, and the reset order keeps it
       from cutting an access before the core reset is under way (DR-56 to
       DR-66).
     - ``make sim-four-state`` (RTL), ``make sim-four-state-routed`` (closed
       block's routed netlist), ``make sim-four-state-eco`` (ECO's netlist),
       each with its bad case (resets held unknown). On ``upe_eco2``: ``make
       sim-four-state-eco2-rtl`` and ``make sim-four-state-eco2``, with their
       bad cases

One weakness remains open. With a cache full of primed IN streams, the ERDY
for a stream whose chunk has just arrived can take up to 1,402 cycles
(``+test=cache``), because the scheduler's round-robin visits about 250
entries at about 6 cycles each. The interface sets no bound on ERDY latency.

Review of the new floorplan and clock structure
-----------------------------------------------

The floorplan and the clock distribution were designed again after RTL
freeze, to cut the global-route overflow and the insertion delay. The new
plan sections were reviewed once, before the flow work, by a reviewer who had
only the requirements and the plan and worked the cases out from the kit's
Liberty and technology LEF. Eight findings came back. The plan was changed as
the fix column says, and the last column names the run or check that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-39
     - The victim read on a context macro's port 0 is a half-cycle read,
       like port 1, but the plan gave port 0 a full cycle. With the swap
       engine's victim capture registers placed beside stage R, more than
       500 um from ``dout0``, the wire is about 49 fF against the pin's
       27.56 fF limit.
     - serious
     - Port 0 reads are half-cycle paths in the plan. The port 0 capture
       registers of each context are fenced beside its ``dout0`` pins during
       global placement (7 to 227 um in the deciding run).
     - ``runs/place_02.rst`` (largest ``dout0`` net 23.6 fF, worst slack
       from ``dout0`` +3.82 ns at global route); sign-off electrical and slack
   * - DR-40
     - Leaves of ``clkbuf_4`` or ``clkbuf_8`` with 32 sinks over 150 um, and
       gates that drive 16 sinks directly, give 168 to 316 ps at the clock
       pins at tt, over the 150 ps limit.
     - serious
     - The tree uses ``clkbuf_16`` leaves of at most 28 sinks, gates are
       cloned to 32 sinks in 200 um with one level below, and each delay cell
       that drives a tree cell is sized for its input slew.
     - sign-off clocks (clock-pin slew at tt) and electrical
   * - DR-41
     - The plan added 0.08 ns for the kit update, but its own stage method
       gives 0.14 ns, and sign-off's slow corner uses maximum RC, about 11%
       over nominal. With the 0.26 ns that routing added before, the
       farthest sink comes to 3.28 ns, over the 3.2 ns aim.
     - serious
     - The budget counts maximum RC and the update. The tree is judged on a
       global route before balancing, and groups are delayed only to a
       reserve of 0.3 ns below the latest sink.
     - ``make flow-clock-report`` at three corners; the ECO's clock report
       at the updated kit. The limit is still missed (``runs/clock_01.rst``)
   * - DR-42
     - ``u_ctl_gate`` stood near the root in one section and beside its
       registers in another. Fed from a tap 1.8 mm away, the ``ctl_clk``
       registers arrive at 3.94 ns.
     - serious
     - The gate stands beside its registers, is fed by one tap and its
       sinks are balanced with the rest.
     - ``make flow-clock-report`` (every register clock pin, ``ctl_clk``
       included); sign-off slack between ``clk`` and ``ctl_clk``
   * - DR-43
     - No met5 strap crosses both macro rows, and a strap over the north
       row crosses seven macros, so the drop estimate was low (22.6 mV,
       1.26%, not 0.87%).
     - minor
     - The estimate in the plan is corrected. It stays under the 3% limit.
     - sign-off ir
   * - DR-44
     - The plan gave two outlines (from 455,755 and 400,623 um2 of cells)
       and stale flop counts.
     - minor
     - One outline from the 4-slot netlist, and synthesized flop counts.
     - ``make flow-check`` (outline and utilization against the plan)
   * - DR-45
     - The cut count left out the ``u_packet_0`` write port (47), its read
       select and address (10) and the scan chains (16).
     - minor
     - Counted at the cuts they cross.
     - ``make flow-cuts``
   * - DR-46
     - Pins in the shadow of a macro 40 um from the edge need vertical
       tracks in that gap (154 pins facing the east macro).
     - minor
     - East pins stop 20 um below the buffer row, and north and south pins
       keep clear of the macros. The west pins face the west band.
     - global-route overflow at the edge gaps (``runs/place_02.rst``);
       ``make flow-check`` (pin sides)
   * - DR-47
     - A ``clkbuf_2`` step in front of a leaf driver is 0.20 to 0.22 ns at
       ss, not 0.15 ns, so the skew budget's leaf line comes to 0.31 ns and
       the total to 0.61 ns against the 0.55 ns aim.
     - minor
     - The plan gives the step as 0.2 ns and shares the 0.55 ns as 0.10,
       0.30 and 0.15 ns with no margin of its own.
     - ``make flow-clock-report`` (skew at three corners), sign-off clocks
   * - DR-48
     - A whole tap with a ``clkbuf_16`` pair is only 0.02 to 0.03 ns slower
       than one with a ``clkinv_16`` pair, not 0.17 ns, because the
       inverters load the ``clkbuf_8`` five times as much.
     - minor
     - Corrected in the plan. The balancing step measures every tap on the
       global route, so the padding follows the real difference.
     - ``make flow-clock-report``
   * - DR-49
     - At a 0.14 ns input slew the tap input ``clkbuf_8`` takes 0.37 ns and
       the tap pair 0.18 to 0.22 ns, not 0.45 and 0.16 ns, and the tap input
       load (0.07 pF) is below the pair's own pins (0.077 pF).
     - minor
     - The budget's rows are the routed layout's delays, where the tap
       input sees 0.30 ns of slew from the trunk. The plan now says so and
       gives the load as 0.08 pF.
     - ``runs/clock_05.rst`` (run G, path to the latest sink)
   * - DR-50
     - The plan gave the tree's growth in the kit update as 0.08 ns in one
       section and 0.22 ns in another.
     - minor
     - One figure, 8%, from the ECOs of release 1.0 (0.24 ns) and of the
       new tree (0.25 ns).
     - ``make eco-clock-report``
   * - DR-51
     - One section put the ``ctl_clk`` gate near the root. There its output
       net would be at least 1,620 um long (0.31 pF), and the gate's output
       would slew 1.34 to 1.78 ns, over the 1.5 ns limit of the cell.
     - minor
     - The plan places the gate beside the control registers everywhere.
       Only the divider's enable flop stands in the west band.
     - sign-off electrical; ``make flow-clock-report`` (``ctl_clk``
       registers)
   * - DR-52
     - The plan put the tap pair at the centre of its loads and gave the
       tap input a load of only the pair's pins. Read so, about 300 um of
       wire lies between the ``clkbuf_8`` and the pair of the latest tap, and
       adds 0.07 to 0.15 ns, which takes the ECO's tree to 3.51 to 3.58 ns.
     - serious
     - The wording was wrong, not the tree. The ``clkbuf_8`` and the pair
       stand together beside the trunk line at the x of their loads' centre,
       and the tap net carries the wire to the loads. The plan now says so.
       The budget's rows are the routed layout's.
     - ``make flow-clock-report`` and ``make eco-clock-report`` (3.175 and
       3.429 ns in ``runs/clock_05.rst``, run G)
   * - DR-53
     - The leaf rule (28 sinks within 200 um) allows a ``clkbuf_16`` load of
       0.133 to 0.149 pF, which slews 150 to 165 ps at tt, over the limit at
       the clock pins, while meeting the 0.75 ns limit at ss, so the repair
       of slew would not see it.
     - serious
     - The repair after routing splits every clock net whose sinks see more
       than 0.25 ns at ss (0.22 ns in the ECO), and sign-off's clock-pin
       check judges the result (135.8 and 147.4 ps at tt in release 1.0). The
       plan now says so.
     - sign-off clocks (clock-pin slew at tt) on both levels
   * - DR-54
     - With 290 ohm and at most 0.41 pF, a lumped model gives at most
       0.43 ns of slew at a trunk net's far end, not the 0.70 to 0.74 and
       0.26 to 0.53 ns in the plan, and halving the tap pins moves it by
       about 0.03 ns.
     - minor
     - The figures are measured on the routed layouts, where each net is a
       distributed line with a via stack and a stub at each pin, and the
       two lines also halve each stage's input pins. The plan names the
       runs and says that a lumped load reads lower.
     - ``runs/clock_05.rst`` (runs C and G); sign-off electrical
   * - DR-55
     - The wire section gave 1.59 ns to the last tap input where the budget
       gives 1.80 ns, and the gated register's lead as 0.08 ns where the
       table gives 0.11 ns.
     - minor
     - The 1.59 ns counts from the root's input and the text says so. The
       lead is given as about 0.1 ns.
     - ``runs/clock_05.rst`` (run G, path to the latest sink)

Review of the functional ECO
----------------------------

The SRAM hold chain of ``upe_eco2`` was reviewed once, before the patch was
written, by a reviewer who had only the requirements, the plan with the
change's design, the interface's reset section, DR-34 and DR-38, and the
SRAM model, and who worked the cases out by hand. Eleven findings came back.
The plan and the interface were changed as the fix column says, and one
test was added. Finding DR-57 is left open and listed as a weakness.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-56
     - Nothing ordered the two paths of ``rst_n``. If a macro is deselected
       on the edge before the core synchronizer takes the fall (a shorter
       path, or a first stage that resolves late), a cut context read
       passes stage R and leaves on ``link_tx`` on edge 3 as a header with
       unknown fields, to which the link layer adds a valid CRC-16.
     - serious
     - The hold chain stands beside the synchronizer on the same reset net,
       and the layout must leave the fall of ``rst_n`` 0.3 ns more to spare
       at the synchronizer (latest arrival) than at any gated macro pin
       (earliest arrival), each against its own clock, at ss and ff. Data
       of a cut access then reach an output register no earlier than edge
       3, where the reset clears it.
     - ``make eco2-reset-order`` and its bad case
   * - DR-57
     - A pulse on ``rst_n`` that the synchronizer misses still sets the
       chain, so fills, write-backs and buffer writes are dropped for two
       or three edges while the core keeps its valid bits.
     - minor
     - Not fixed. The interface forbids pulses under 8 cycles and now
       states the outcome. Feeding the synchronizer from the chain would
       fix it but moves the core's release by two edges, which the
       interface and the locked bench fix at three. Listed as a weakness.
     - none
   * - DR-58
     - The plan said that ``sram_hold`` reaches no flop and keeps DR-34. It
       reaches the macros' input registers while the core runs, and the two
       synchronizers of ``rst_n`` reconverge at the macros.
     - minor
     - The plan says so and why it is accepted. The control domain reads
       only flops that the synchronizer forces on edge 2. Sign-off does not
       judge reconvergence, and the reset order is the project's check.
     - sign-off crossings of ``upe_eco2``; ``make eco2-reset-order``
   * - DR-59
     - No simulation shows that an unknown word is never read as valid.
       The SRAM model does not corrupt words on a cut select, and an
       unknown index makes a four-state run go unknown.
     - minor
     - The locked bench's core reset and workload tests run on the patched
       RTL with every SRAM word filled with random data at each fall of
       ``rst_n``. A run that fills them in traffic without a reset must
       fail.
     - ``make sim-bench-eco2-scramble`` and its bad case
   * - DR-60
     - The path from ``rst_n`` through the set arcs to the macros is not
       timed by default, so the plan's claim that the ``rst_n`` bound covers
       it was wrong. Macros up to 3.3 mm apart see the fall on different
       edges.
     - minor
     - The plan calls the path asynchronous by design, with no exception,
       and measures only its order, with set and clear arcs enabled. The
       ``sram_hold`` paths to the macro pins are timed as single-cycle
       paths.
     - ``make eco2-reset-order``; sign-off slack of ``upe_eco2``
   * - DR-61
     - The level, its patch, sign-off configuration, equivalence and
       hand-off role were not defined, and the plan still said that there
       is no ``eco/`` folder.
     - minor
     - Plan section Patch and level. The chip takes ``upe_eco2``.
     - ``make signoff`` (level ``upe_eco2``); ``make eco2-equiv``
   * - DR-62
     - The plan named ``sdfstp`` without a drive, and the kit update bans
       ``sdfstp_1``. Re-optimized logic around the selects could bring in
       other banned cells.
     - minor
     - The layout adds ``sdfstp_2`` and ``or2_2`` beside the pins and
       touches no other logic. The reference netlist is synthesized
       without the banned cells.
     - ``make eco2-check-banned``
   * - DR-63
     - One OR at a shared select driver would also gate the capture
       enables and forwarding logic.
     - note
     - One gate at each of the 26 pins, after the last branch.
     - ``make eco2-equiv``; sign-off equivalence of ``upe_eco2``
   * - DR-64
     - The scan chain and clock leaf of the two new flops were not stated.
     - note
     - The core synchronizer's chain, ahead of its first stage, on the
       synchronizer's clock leaf. The chain list is written with the
       netlist.
     - ``make eco2-scan-shift``; ``make eco2-clock-report``
   * - DR-65
     - DR-38 still said that no fix exists and that gating the selects
       with the unsynchronized reset undoes DR-34.
     - note
     - DR-38 updated, and this table added.
     - none
   * - DR-66
     - The power-up hold needs ``rst_n`` low before the first clock edge,
       which the interface did not require.
     - note
     - The interface requires it. The four-state bench of ``upe_eco2``
       drives ``rst_n`` low 1 ns into power-up.
     - ``make sim-four-state-eco2-rtl`` and ``make sim-four-state-eco2``,
       with their bad cases (reset held unknown)

Faults found at the ports after release 1.4
--------------------------------------------

Five faults of the design and two of the flow were found after release 1.4,
each with a failing case at the ports of ``upe_eco2`` or in the flow's own
output. The design faults are repaired on ``upe_eco2`` alone
(``eco/repair.patch``, plan section Functional ECO: design repairs), and
``upe`` and ``upe_eco`` keep them (``runs/eco2_03.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-67
     - A stream asked for again while its miss waits in a queue position
       below the head is fetched twice and stored in two entries, and the
       engine stops for good when the search reaches the second copy.
     - serious
     - The queue position difference wraps at the pointer's two bits.
     - ``make sim-eco2-miss-queue`` and its bad case
   * - DR-68
     - Under steady misses the victim search moves back to entries it has
       just filled, and a stream fetched for its host is written back
       before the host comes back, so its data never moves.
     - serious
     - Fresh entries are the last group, primed or not, and the pointer
       never moves back after a victim read.
     - ``make sim-eco2-victim-order`` and its bad case
   * - DR-69
     - A refill between an ERDY visit's tag read and its check sends the
       ERDY under the previous owner's stream ID, and the new owner never
       gets its own.
     - serious
     - A fill of the visited entry between read and check cancels the
       check.
     - ``make sim-eco2-erdy-owner`` and its bad case
   * - DR-70
     - A resend queued before an acknowledgment reads the next chunk stored
       in the freed entry and sends its bytes under the acknowledged
       packet's header.
     - minor
     - An entry is freed only when no DPH of it waits in the response
       queue.
     - ``make sim-eco2-in-resend`` and its bad case
   * - DR-71
     - After ``link_tx`` is held, the response behind the shown one leaves
       ahead of a forwarded ACK that became known during the hold.
     - minor
     - No response is taken into the transmit skid register.
     - ``make sim-eco2-ack-order`` and its bad case
   * - DR-72
     - ``make signoff`` discarded the exit status of every own check.
     - minor
     - Each level's sign-off target fails on an own check that fails,
       unless ``signoff/pending`` gives its row and figures.
     - ``make own-checks-listing-bad``
   * - DR-73
     - The unit regions named the packet buffers' read capture registers
       by a pattern that matched nothing, so they stood in the buffer band.
     - minor
     - The pattern names them, and a pattern that matches nothing stops
       the placement. ``upe`` keeps its signed-off placement.
     - ``make flow-capture-report``, ``make eco2-capture-report``

Surviving mutants
-----------------

Two mutants of the sign-off's draw survive the bench, and no port can show
either of them. Both act only between edges 3 and 4 of a core reset, the
cycles in which the core logic enters reset. On ``upe_eco2`` the draw adds a
third, in the SRAM hold chain, which the locked bench cannot see. Release
1.3 left it surviving. The level's extra bench now catches it
(``runs/eco2_02.rst``), and it is kept in the table below for the locked
bench, which still cannot see it.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - mutant
     - why no port shows it
     - nearest test
   * - ``u_ctl``: the mask that reads the counters as 0 from edge 2 of a
       core reset stuck at 1
     - A read whose data is taken on edge 3 returns the count of the cycle
       before edge 3 instead of 0. A design that counts each event one cycle
       earlier and samples the counter in the cycle in which the read address
       is accepted returns the same value for every read, inside and outside
       a core reset, and the specification allows that design.
     - ``+test=resets`` (counter reads across a core reset and on its edges
       2 and 3)
   * - ``u_outp.out_crc_valid`` without its reset
     - A CRC-32 result due on edge 3 stays valid until edge 4. Every flop that
       reads it is then in reset, except the sequence and retry bits of an OUT
       slot, which the slot loads again before its next use.
     - ``+test=resets`` (core resets that cut an OUT packet)
   * - ``u_sram_hold.hold_q`` stuck at 0 (``upe_eco2`` only)
     - The hold only matters on the first edges of a power-up reset, where
       the SRAMs hold no state and the bench checks no SRAM pin, so no
       output of the bench changes.
     - the level's extra bench ``tests/eco2_select_watch_tb.sv``, from drawn
       register and memory values: sign-off's mutants check marks the
       mutant caught, and ``make sim-eco2-select-watch-bad`` fails on every
       seed (``runs/eco2_02.rst``). The four-state run also fails with 25
       samples (``runs/signoff_08.rst``)
