Functional ECO: design repairs and a new layout of the level
=============================================================

Five design faults were found at the ports of ``upe_eco2`` (patched RTL of
``f521463``, at 4 and at 12 slots per pipe), with two faults of the flow:
``make signoff`` ignored the exit status of every own check, and the unit
regions named the packet buffers' read capture registers by a pattern that
matched nothing, so the 128 flops fell into the buffer band. These runs
repair the design in a patch of the level's copy, test each repair with an
extra bench that fails without it, lay the level out again from the
repaired RTL, and sign it off. ``rtl/``, ``tb/`` and the limits are
unchanged. The runs used commits ``aee3a15`` to ``ebdd41b`` on one build.

Design repairs
--------------

``eco/repair.patch`` changes five files of the locked RTL, and
``sram_hold.patch`` still applies on top of it. Each cause was read from the
RTL and each repair shown at the ports by the benches below.

- Miss queue (``upe_swap``). The check that a missing stream is already
  queued computed ``3'(2'(position) - queue_head)``, which widens both
  operands to three bits, so a queue position below the head gave 5 to 7
  and a stream queued in a wrapped position was never found. A second
  request for it fetched it again and stored it in a second entry. The
  difference now wraps at two bits. Every other pointer difference of the
  RTL was read: the others are sized to their targets already, or are
  counters.
- Victim order (``upe_swap``). The search takes its candidate from a group
  choice registered two cycles earlier. When a victim read took the last
  candidate ahead of the pointer in its group, the next candidate was the
  first position of that stale group, behind the pointer, and the pointer
  moved back to it (usually the entry just filled). For two cycles after a
  victim read only an entry after the victim in its own group is now taken.
  The masks also put every primed entry ahead of the fresh ones, and a fill
  marks its entry primed, so a stream just fetched was the next victim.
  Fresh entries are now the last group whether or not they are primed, as
  the plan's hazard 5 has it, and the interface's list of groups says so.
- ERDY owner (``upe_sched``). A visit reads an entry's owner tag in one
  cycle and checks its valid and primed bits two cycles later. A fill of
  the entry in between gave the new owner's bits under the old owner's tag:
  the old owner got an ERDY it was not owed and the new owner lost its own.
  A fill of the visited entry in the cycle between now cancels the check
  (``erdy_refilled``), and the new owner is visited again from the list of
  recent fills. The other visits that read state over several cycles were
  read and already check a refill (victim candidate, lookup pipeline).
- IN resend (``upe_inp``, ``upe_sched``). An acknowledged entry was freed
  unless the transmitter was reading it, but a resend DPH still waiting in
  the response queue has started no read, and it then carried the next
  chunk stored in the entry. Each entry now counts its DPHs in the queue,
  and is freed only at a count of 0.
- Transmit order (``upe_tx``). A response was taken into the output skid
  register while ``link_tx`` was held, so it was committed before a later
  forwarded ACK existed. A response is now taken only when the output
  register is empty or leaves in that cycle.

Synthesis of the repaired RTL at 4 slots per pipe (``build/eco2/flow``):
37,824 cells and 9,770 registers, against 37,356 and 9,723 for the locked
RTL (``runs/synth_03.rst``). The 47 registers are the entries' DPH counts
(40), the search's settling stages (2), the refill flag and the resend
strobe and entry (5).

Tests
-----

Each repair has an extra bench of the level in ``tests/``, listed in
``signoff/upe_eco2.toml`` and run by the simulator at 4 and 12 slots per
pipe (``make sim-eco2-NAME``). Its bad case runs the same tests on
``build/eco2/unrepaired``, the copy with every patch but ``repair.patch``,
and passes only when every run fails with its own rule's message. Results
of the simulator on ``aee3a15``:

.. list-table::
   :header-rows: 1

   * - bench, tests
     - rule
     - without the repair
     - with it
   * - ``eco2_miss_queue_tb``: rounds
     - a stream asked for again while its miss waits, in every queue
       position, is fetched once
     - fails at 4 and 12 slots: ``cycle 3205: IN stream 22 fetched again,
       its fetch at cycle 3195 not yet written back``
     - passes (620 requests, 612 fetches)
   * - ``eco2_victim_order_tb``: lap, return
     - victims go round the cache and leave new entries for a lap; a stream
       fetched among steady misses is still cached when its host comes back
     - fails: ``victim 6: IN stream 400, filled at cycle 2848 by these
       misses, written back at cycle 2895 before a lap``; ``round 1: OUT
       stream 701 written back at cycle 3075, 39 cycles after its fill``
     - passes (12 of 12 rounds served)
   * - ``eco2_erdy_owner_tb``: out, mixed
     - every ERDY answers an NRDY still owed one; none is owed one after the
       traffic drains
     - fails: ``cycle 3667: ERDY(OUT stream 0x0fd) answers no NRDY``, 14
       streams left owed an ERDY
     - passes (1,790 NRDY and 1,790 ERDY)
   * - ``eco2_in_resend_tb``: same_length, shorter_chunk, own_next,
       ack_sweep
     - every DPP after DPH(S, seq M) carries packet M of S
     - fails: a resend carries another chunk's bytes under a valid CRC-32;
       the sweep fails 16 of 41 rounds
     - passes (0 of 41 rounds)
   * - ``eco2_ack_order_tb``: dph, nrdy, both
     - after a held ``link_tx``, ACK(A), then ACK(C), then the IN answers
     - fails in 8 of 8 rounds: DPH(B) or NRDY(D) leaves ahead of ACK(C)
     - passes in 8 of 8 rounds

The benches first set the design's slot count through a parameter, which
sign-off's mutant builds reject (run 2 of ``runs/signoff_10.rst``). Since
``ba89b73`` they name it only under the define ``ECO2_BENCH_SLOTS``, and
every run above gave the same verdict again, at 4 and 12 slots.

The locked bench passes on the repaired copy with its figures unchanged
(1,196 and 1,096 MB/s, switch 6 cycles, miss swap 50 cycles). The sign-off
command runs the extra benches in Verilator at 4 slots, under its coverage
and mutant checks, not under ``bench``.

Weaknesses of the tests: the lap test does not catch the search pointer's
fault alone. Under the repaired groups every entry of that input is in one
group and the victims are taken in index order, and no input at the ports
was found where the stale group choice shows in that state. A repair that
changed only the group order would pass it. The IN resend sweep steps the
acknowledgment by 4 cycles. The 12-slot runs are made only in the
simulator.

Layout of the level
-------------------

The repaired RTL changes logic throughout the stream core, which no ECO of
the routed database can take, so the level is laid out again. The locked
RTL with ``repair.patch`` alone runs the closed block's flow in
``build/eco2/flow`` and the kit-update ECO in ``build/eco2/kit``, and the
hold ECO of release 1.3 starts from that database (``make eco2-base``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - result
   * - A
     - repaired base, capture registers free, pins placed by the flow
     - 730 tracks of overflow
     - routed, but nearly every pin stands elsewhere than on the closed
       block
   * - ``upe`` again
     - locked RTL with the capture registers free
     - 50,716 tracks, stopped (GRT-0116); placement HPWL 6.74 m against
       5.71 m in run A
     - the stream core packed into the lookup channel; ``upe`` keeps its
       signed-off placement
   * - B
     - A with the closed block's pins read back
     - 2,345 tracks
     - routed; one net 0.80 ns at ss, sign-off's electrical check fails
       on 3 pins
   * - C
     - B with the packet capture registers fenced under their pins
     - 68,286 tracks, stopped (GRT-0116)
     - the stream core packed into the lookup channel again
   * - D
     - B with the split of max-drive nets in the routed repair
     - 2,345 tracks (as B)
     - routed and clean; sign-off's frozen check fails on 117 north pins
       5 nm too long, and its clocks check on 3 clock pins (158.75 ps at
       tt)
   * - E
     - D with the closed block's pin shapes set by the hold ECO, and clock
       nets split from two sinks in the kit-update ECO's routed repair
     - 2,345 tracks (as B)
     - routed and clean; the level's layout (``c4ae2d0``)

In B the kit-update ECO's routed repair left one net over the slew limit
through every round: a ``clkbuf_16`` (``load_slew38354``) drives 545 um to
a ``buf_2`` and nine antenna diodes, and it has no larger drive, so
upsizing gave up. The routed repair now puts a buffer at the centre of the
loads that miss and lets it drive them (``flow/eco.tcl``). In D it split
that one net, and no net is over the limit. ``upe`` and ``upe_eco`` never
reach that case and rebuild byte for byte (SHA-256 below).

Pins: the flow places pins after global placement, so a new placement gives
new pins. The closed block's pin placement (``3_2_place_iop.tcl``) is read
back as the footprint in place of the flow's own pin placement. Its
``place_pin`` commands draw the 117 north pins 5 nm longer (1264.310 in
place of 1264.315 um at the inner end), which sign-off's frozen check
reported, so the hold ECO gives every pin the closed block's shape from its
DEF (``scripts/pin_boxes.py``) and routes the 117 nets again.

Clock pins: in D a copy of a slot's clock gate with three registers stood
at 0.27 ns at ss, and sign-off read 158.75 ps at tt (limit 150 ps) on its
three clock pins. The routed repair splits slow clock nets only from four
sinks, so it never took this one. The repaired base now splits from two
(``ECO_SPLIT_SINKS``), and in E the kit-update ECO's repair split 66, 7 and
5 clock nets in its three rounds. ``upe_eco`` keeps four, so its layout is
unchanged.

Packet capture registers: free, the placer pulls them towards the transmit
path. The fence of run C was the plan's rule, but it tipped global
placement into the lookup channel as free registers had on ``upe``, so the
level keeps them free and the distance is a listed miss.

.. list-table::
   :header-rows: 1

   * - layout
     - ``u_packet_0``
     - ``u_packet_1``
     - ``u_packet_2``
     - ``u_packet_3``
     - worst setup slack at ss
   * - ``upe`` (buffer band)
     - 582 to 1,069 um
     - 51 to 211 um
     - 100 to 598 um
     - 457 to 1,318 um
     - +3.527 ns
   * - ``upe_eco`` (buffer band)
     - 582 to 1,069 um
     - 52 to 211 um
     - 100 to 601 um
     - 457 to 1,318 um
     - +3.458 ns
   * - ``upe_eco2``, run E (free)
     - 439 to 952 um
     - 10 to 205 um
     - 236 to 713 um
     - 423 to 1,132 um
     - +3.202 ns

Distances are from each register's centre to its ``dout1`` pin, and slack is
to the 128 registers' D pins at ss on extracted wires (``make
flow-capture-report``, ``make eco2-capture-report``).

Own checks and sign-off gating
------------------------------

``make signoff`` now fails when an own check fails, after the sign-off
command has run. A failing step is a listed miss only when
``signoff/pending`` holds the step's row and gives every figure that the
step printed (``scripts/ci_steps.py --listed``): the cut count
(``floorplan-cuts``) and the four-state runs of ``upe`` and ``upe_eco``
(``sram-reset``). ``make own-checks-listing-bad`` shows a cut figure missing
from its row failing (``figure 1,045 is not in pending row
floorplan-cuts``).

Figures of the level's layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``upe_eco2`` on ``upe_eco``)
     - run E
   * - setup / hold, sign-off
     - +0.465 / +0.128 ns
     - +0.699 / +0.129 ns
   * - clock insertion / skew at ss (own report)
     - 3.409 / 0.449 ns
     - 3.415 / 0.526 ns
   * - reset order lead at ss / ff
     - 0.913 / 0.344 ns
     - 1.088 / 0.402 ns
   * - global route overflow of the base
     - 400
     - 2,345
   * - hold ECO
     - 49 cells added, 293 nets rerouted
     - 54 cells added (2 flops, a tie cell, 26 gates, 23 buffers, 2
       antenna diodes), 196 nets routed again (79 with changed pins, 117
       pins set to the closed block's shapes), route clean
