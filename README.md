# Limpkin-UPE

Limpkin-UPE (`upe`) is the protocol engine of a USB 3.2 Gen 1x2 storage bridge.
It sits between the link layer and the bridge's DMA fabric, moves 16 bytes per
cycle each way at 78.125 MHz, and runs the bulk streams protocol for one OUT and
one IN bulk pipe with 1,024 streams each and 4 active slots per pipe. It is one
flat sky130hd block with ten SRAM macros, full scan and clock gating, and a
kit-update ECO of the closed block.

![layout of upe](doc/upe.png)

**Release 1.5** is declared at commit `c4ae2d0`. It repairs five faults of
the design on the functional ECO `upe_eco2`, the level that the chip takes,
and lays that level out again from the repaired RTL (`runs/eco2_03.rst`).
The whole sign-off of `upe_eco2` ran on the build of `c4ae2d0` and gave
`SIGNOFF PASS upe_eco2: 31 passed`, with its 28 own checks passing beside it (run 3 of
`runs/signoff_10.rst`). The layouts of `upe` and `upe_eco` rebuild byte for
byte as in release 1.4, so that release's whole sign-off stands for them
(`SIGNOFF PASS upe: 29 passed`, `SIGNOFF PASS upe_eco: 31 passed`,
`runs/signoff_09.rst`, commit `af5e7db`), and their own checks pass on this
build with only the listed misses. Those two levels keep the design faults.
The functional ECO of releases 1.3 and 1.4, on the kit-update ECO's routed
database, is built at commit `af5e7db`.

The repairs are a third patch in `eco/` (`repair.patch`) to the copy of the
locked RTL. A stream whose miss waited in a wrapped queue position was
fetched twice and could stop the engine (DR-67), the victim search took the
entries it had just filled and starved streams under steady misses (DR-68),
an ERDY could go out under the previous occupant's stream ID (DR-69), a
queued IN resend could carry another chunk's bytes (DR-70), and a response
could leave ahead of a forwarded ACK after `link_tx` was held (DR-71). Each
repair has an extra bench of the level that fails without it. The repaired
RTL runs the closed block's flow and the kit-update ECO again, with the
closed block's pins, and the hold ECO of release 1.3 follows on that
database. `make signoff` now fails on an own check that fails unless
`signoff/pending` gives it with its figures (DR-72), and the unit regions
name the packet buffers' capture registers (DR-73).

Release 1.4 (`af5e7db`) changed only how `upe_eco2` was judged: its
equivalence reference became the kit-update ECO's reference with only the
changed logic synthesized anew and joined at the 26 macro pins, and an extra
bench from drawn starts catches the hold stuck at 0 (`runs/eco2_02.rst`).
Release 1.3 (`77a20c2`) brought the functional ECO: a two-flop chain that
`rst_n` sets asynchronously holds every select and write enable of the ten
SRAMs inactive from power-up (DR-38), as a patch in `eco/` and a scripted
ECO on the routed database (`flow/eco_hold.tcl`). Its design, the reset
order and what the memories hold afterwards are in `doc/plan.rst`
(Functional ECO: memory selects held from power-up), and its review is
DR-56 to DR-66 of `doc/design_review.rst`. The recovery targets of release
1.2 stay missed and listed. The repository carries no tags, so releases are
named by commit: 1.0 at `9895f5d`, 1.1 at `fe4f62e`, 1.2 at `a522e9c`, 1.3
at `77a20c2`, 1.4 at `af5e7db`.

## Targets and results

The figures of `upe` and `upe_eco` come from their whole sign-off runs in the
release run of release 1.4 (`runs/signoff_09.rst`, commit `af5e7db`), on
layouts that this commit rebuilds byte for byte, and those of `upe_eco2` from
run 3 of `runs/signoff_10.rst` (build of `c4ae2d0`); the clock figures come
from the project's own clock report on the same layouts. SRAM timing rests on
typical-only views derated 10%, so every SRAM path figure is an estimate.

| target | limit | closed block | kit-update ECO | functional ECO | met (closed, ECO, functional ECO) |
|---|---|---|---|---|---|
| core clock at ss, 1.60 V, 100 C (setup, both modes, all corners) | 12.8 ns, 0.38 ns uncertainty, 5% OCV; 0.3 ns kept for the ECO | +1.032 ns | +0.466 ns | +0.699 ns | yes, yes, yes |
| hold (both modes, all corners) | 0.05 ns uncertainty | +0.129 ns | +0.128 ns | +0.129 ns | yes, yes, yes |
| control clock, scan shift | 25.6 ns, 50 ns | slack check passes (42 items) | slack check passes (42 items) | slack check passes (42 items) | yes, yes, yes |
| port budgets (link 5.8, stream 5.1, context 7.0, AXI4-Lite 12.8 ns) | against the mean arrival | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | yes, yes, yes |
| port registers from the mean arrival | 0.5 ns | 0.210 ns at ss | 0.282 ns at ss | 0.304 ns at ss (own report) | yes, yes, yes |
| clock insertion delay | 3.5 ns | 3.175 ns at ss, 1.786 tt, 1.198 ff | 3.429 ns at ss, 1.918 tt, 1.281 ff | 3.415 ns at ss, 1.900 tt, 1.264 ff | yes, yes, yes |
| clock skew | 0.7 ns | 0.386 ns at ss, 0.253 tt, 0.187 ff | 0.459 ns at ss, 0.305 tt, 0.225 ff | 0.526 ns at ss, 0.332 tt, 0.231 ff; sign-off 0.643 ns | yes, yes, yes |
| clock-pin slew at tt, sign-off clocks check | 150 ps | 140.7 ps (22 items) | 143.1 ps (22 items) | 138.2 ps (22 items) | yes, yes, yes |
| slew, capacitance, fanout (Liberty and SDC 0.75 ns) | none over | none over | none over | none over | yes, yes, yes |
| static IR drop | 3% per rail, 6 mW per SRAM | 0.05% (0.91 mV) at 181.6 mW, grid fed over its top straps | 0.05% (0.91 mV) at 188.0 mW | 0.05% (0.91 mV) at 189.2 mW | yes, yes, yes |
| OUT and IN payload rate (workload) | at least 1,000 MB/s each | 1,196 and 1,096 MB/s | same RTL and bench | 1,196 and 1,096 MB/s on the patched RTL | yes, yes |
| uncontended stream switch | at most 6 cycles | 6 | same | 6 | yes, yes |
| miss swap, memory at 32 cycles | at most 64 cycles | 50 | same | 50 | yes, yes |
| mutants (all / control) | 85% of 30 / 70% of 20 | pass (two survivors, `doc/design_review.rst`) | pass | pass, 29 of 30 and 19 of 20 (96.7% / 95.0%), survivors 14 and 91 | yes, yes, yes |
| coverage, bench, equivalence, crossings, gate-level simulation | pass | pass | pass | pass; equivalence against the repaired RTL's reference with the hold logic joined (release 1.5, `runs/signoff_10.rst`) | yes, yes, yes |
| DRC, LVS | clean | clean / clean | clean / clean | clean / clean | yes, yes, yes |
| antennas, routing, grid, placement, macros, power | pass | pass | pass | pass | yes, yes, yes |
| frozen ports, pins, pin order, outline | unchanged |  | pass (4 items) | pass (4 items); the level is laid out again, its pins set to the closed block's shapes | yes, yes |
| banned cells in the netlist | none | 13,133 (before the update) | 0 | 0 (`make eco2-check-banned`) | yes, yes |
| scan | full scan, 8 chains within 1% | 9,723 flops in 8 chains of 1,215 to 1,217; shift simulation of the routed netlist passes | shift simulation of the routed netlist passes | 9,772 flops in 8 chains of 1,221 to 1,224; shift simulation of the routed netlist passes | yes, yes, yes |
| four-state simulation | no control output unknown after reset | passes for control outputs on the RTL and the routed netlist; SRAM selects unknown on 3 edges of power-up reset (listed) | passes for control outputs on its routed netlist; SRAM selects unknown as on the closed block (listed) | passes on the patched RTL and the routed netlist, for control outputs and for every SRAM select and write enable from the first edge; the bad cases fail | yes, yes, yes |
| standard cells | about 37,000 (the locked `cells` limit of 74,000 is a ceiling at twice that) | 37,356 synthesized at 4 slots per pipe | 39,055 in the reference synthesis without banned cells | 37,534 in the reference (the repaired RTL without banned cells, with the 29 cells of the hold patch) | yes, yes |
| outline | 45% start, 4:1 strip, at most 6,304,000 um2 | die 4,983.64 x 1,264.80 um (6,303,308 um2) | same | same | yes, yes |
| repair cells (`scripts/repair_classes.py`) | at most 14,000 | 22,783 (147,376 um2) | 24,586 (156,003 um2) | not a target of the ECO | **no**, - |
| standard-cell area | at most 610,000 um2 | 665,673 um2 | 701,593 um2 | 709,552 um2 | **no**, -, **no** |
| power on the workload (sign-off) | at most 170 mW | 181.6 mW (95.3 mW in the SRAMs) | 188.0 mW | 189.2 mW | **no**, -, **no** |
| global-route overflow before detailed routing | zero, before detailed routing | 400 tracks; detailed routing clean |  | 2,345 tracks on the repaired base; detailed routing clean | **no**, -, **no** |
| floorplan and scan targets on the placed design (`make flow-check`) | utilization, keep-outs, pin sides, macro rows and orientation, 8 chains within 1%, met1 to met4 | pass: 46.0% at floorplan, 888 pins, 9,723 flops in 8 chains of 1,215 to 1,217 | the closed block's placement | pass on the repaired base (`make eco2-base-check`, `runs/eco2_04.rst`): 46.0%, 888 pins, 9,770 flops in 8 chains of 1,221 to 1,224 | yes, -, yes |
| cut count (`make flow-cuts`) | at most 80% everywhere | 81% through `u_context_1` (1,044 nets, 1,283 tracks) | the closed block's global route | 79% through `u_context_1` (1,018 nets, 1,283 tracks) and 77% through `u_packet_0` on the repaired base (`make eco2-base-cuts`, `runs/eco2_04.rst`) | **no**, -, yes |

### Functional ECO, release 1.5

`upe_eco2` against the kit-update ECO, whose layout it no longer starts
from: the repaired RTL is laid out again (`runs/eco2_03.rst`). `upe_eco2`
figures are from run 3 of `runs/signoff_10.rst` (build of `c4ae2d0`) and the
own checks beside it, `upe_eco` figures from release 1.4
(`runs/signoff_09.rst`).

| figure | `upe_eco` | `upe_eco2` | target | met |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS upe_eco: 31 passed` | SIGNOFF PASS upe_eco2: 31 passed | `SIGNOFF PASS upe_eco2` | yes |
| design faults DR-67 to DR-71 | present | repaired; each extra bench fails on the copy without `repair.patch` and passes on the level's copy | repaired, each with a failing test before | yes |
| equivalence | 0 undecided | 0 undecided (equiv 6 of 6, against the repaired reference with the hold logic joined) | 0 undecided | yes |
| mutants (all / control) | pass | pass, 29 of 30 and 19 of 20 (96.7% / 95.0%), survivors 14 and 91 | 85% / 70% | yes |
| four-state run | SRAM selects unknown on 3 edges (30 samples on the routed netlist) | no SRAM selected, no select or write enable unknown, from the first edge, on the patched RTL and the routed netlist; bad cases fail | none unknown at any edge | yes |
| banned cells | 0 | 0 | 0 | yes |
| setup / hold, sign-off | +0.466 / +0.128 ns | +0.699 / +0.129 ns, both modes, all corners | at least +0.4 / +0.1 ns | yes |
| clock insertion / skew at ss (own report) | 3.429 / 0.459 ns | 3.415 / 0.526 ns (tt 1.900 / 0.332, ff 1.264 / 0.231) | at most 3.5 / 0.7 ns at every corner | yes |
| clock-pin slew at tt, sign-off | 143.1 ps | 138.2 ps (22 items) | at most 150 ps | yes |
| frozen ports, pins, pin order, outline | pass | pass (4 items) on the relaid level, pins given the closed block's shapes | unchanged | yes |
| throughput, switch, miss swap | 1,196 / 1,096 MB/s, 6, 50 cycles | 1,196 / 1,096 MB/s, 6, 50 cycles on the patched RTL | locked goals | yes |
| scan shift | passes on 8 chains | passes on 8 chains of 1,221 to 1,224 flops (9,772 flops) | passes, chains within 1% | yes |
| IR drop, power | 0.05%, 188.0 mW | 0.05% (0.91 mV), 189.2 mW | at most 3%, power stated | yes |
| standard-cell area | 701,593 um2 | 709,552 um2 | (recovery target 610,000) | no, - |
| reset order lead (own check) | | 1.088 ns at ss, 0.402 ns at ff | at least 0.3 ns | yes |
| packet capture registers from their pins | 51 to 1,318 um, at least +3.458 ns | 10 to 1,132 um, at least +3.202 ns | beside their pins (plan) | **no** |
| global route overflow of the base | 400 (closed block) | 2,345 (repaired base); detailed routing clean | zero | **no** |
| hand-off views | built | `make views-eco2` builds all seven on run E's layout | built | yes |

### Recovery, release 1.1 against 1.2

Both columns are whole sign-off runs on the same layout (`runs/signoff_06.rst`
at `fe4f62e`, `runs/signoff_07.rst` at `a522e9c`); the last column is the best
single figure of the runs of `runs/recovery_02.rst`, none of them signed off,
each on the flow of `fe4f62e` with one change.

| figure | release 1.1 | release 1.2 | best recovery run |
|---|---|---|---|
| repair cells, closed block | 22,783 | 22,783 | 19,112 (run P; overflow 686, cut 88%) |
| repair cells, ECO | 24,586 | 24,586 | not run |
| standard-cell area, closed block | 665,673 um2 | 665,673 um2 | 653,136 um2 at global route (run J, against 663,862 for the release; overflow 1,680) |
| power, closed block | 181.6 mW | 181.6 mW | 178.7 mW (run Q, power check alone) |
| power, ECO | 188.0 mW | 188.0 mW | not run |
| global-route overflow | 400 | 400 | 392 (release flow, seed 23) |
| cut through `u_context_1` | 81% | 81% | 81% (no run lower) |

## Status

What is closed and open as of this commit. Figures are from the runs named
above.

Closed:
- `upe_eco2` passes its whole sign-off run on the relaid level of release
  1.5 (`SIGNOFF PASS upe_eco2: 31 passed`, run 3 of `runs/signoff_10.rst`, build of `c4ae2d0`), and `upe` and `upe_eco` pass that of release 1.4 on layouts
  that rebuild byte for byte (`SIGNOFF PASS upe: 29 passed`, `SIGNOFF PASS
  upe_eco: 31 passed`, `runs/signoff_09.rst`), all recorded in
  `runs/signoff.csv`.
- Design repairs of `upe_eco2` (release 1.5, DR-67 to DR-71): miss queue
  position, victim groups and search pointer, ERDY check after a refill, IN
  entries kept while a DPH of them is queued, no response taken into the
  transmit skid. Each extra bench (`tests/eco2_*_tb.sv`) fails on the copy
  without `repair.patch` and passes on the level's copy, at 4 and 12 slots
  per pipe in the simulator and at 4 in sign-off (`runs/eco2_03.rst`).
- Own checks gate `make signoff` (DR-72): a failing check is a listed miss
  only with its pending row and figures, and `make own-checks-listing-bad`
  shows a missing figure failing. On the build of `c4ae2d0` `upe` gives 10
  passed and 3 listed and `upe_eco` 7 passed and 1 listed; on the build of
  `edc333c` `upe_eco2` gives 32 passed (`runs/eco2_04.rst`).
- The floorplan and scan check and the cut count of `upe_eco2` run on the
  repaired base's placement and global route, from which its layout
  follows, and both pass (`runs/eco2_04.rst`).
- Functional ECO `upe_eco2` (release 1.3): every SRAM select and write enable
  held inactive from power-up by a chain that `rst_n` sets (DR-38 fixed on
  this level), reviewed before the patch (DR-56 to DR-66), applied as a patch
  to a copy of the locked RTL and as a script on the routed database (49
  cells, none moved, 293 nets rerouted in release 1.3; on the relaid level
  of release 1.5, 54 cells and 196 nets). The four-state runs of the patched
  RTL and of the routed netlist pass with their bad cases failing, the
  netlist is proved equal to the patched RTL by the project's own
  equivalence check, the reset order leaves the core synchronizer ahead of
  every macro (0.913 ns at ss, 0.344 ns at ff in release 1.3, 1.088 ns at ss, 0.402 ns at ff on the
  relaid level), and the bench passes with every SRAM word stale after each
  core reset (`runs/eco2_01.rst`).
  Release 1.4 builds its equivalence reference from the kit-update ECO's
  reference with only the changed logic synthesized anew (sign-off decides
  every register, the own check proves the reference equal to the patched
  RTL and fails on a bad copy), and adds a bench from drawn starts that
  catches the hold stuck at 0 (`runs/eco2_02.rst`).
- Repair cells diagnosed by class on the release layout (`runs/recovery_01.rst`,
  `make diagnosis`): global placement put in 58% of them, buffering for slew,
  load and fanout before the cells had spread; hold cells pad scan hops with
  near-zero skew to the 0.15 ns margin; long nets carry a repeater about every
  300 um, 43% of their wire on met1. The flow changes tried at these causes
  are recorded in `runs/recovery_02.rst`.
- The testbench is locked with the limits (`tb/` equals the locked files,
  `signoff lock` passes); one pending list (`signoff/pending`).
- Clock insertion delay within 3.5 ns at every corner on both levels, with
  skew, port registers and clock-pin slew within their limits. The trunk's
  resistance was measured first (`runs/clock_04.rst`): the extraction reads
  met3 at 0.232 ohm/um whatever the width, and the double-width rule had put
  up to 230 um of a trunk net on met1. The trunk now runs in stages of two
  regions on two lines with a spacing-only rule (`runs/clock_05.rst`, budget
  in `doc/plan.rst`, reviewed twice, DR-47 to DR-55).
- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes
  (`doc/integration.rst`), and the review table with 55 findings and the test
  or run for each.
- `SLOTS_PER_PIPE` = 4, the value nearest 37,000 cells (37,356,
  `runs/synth_03.rst`); the bench follows the slot count from the STATUS
  register, and its goals hold at 4 to 8 slots. RTL freeze stands at the RTL
  of `846d7d7` with this default. The planned size is about 37,000 cells; the
  locked `cells` limit (74,000) is a ceiling at twice that, because synthesis
  settings alone move the count by about half (`doc/plan.rst`).
- Outline from 45% starting utilization of that netlist: die 4,983.64 by
  1,264.80 um (6,303,308 um2), core 4,963.40 by 1,243.04 um.
- Floorplan: the lookup cluster in two rows with gaps of 40 and 140 um, the
  packet buffers in one north row, a clock corridor through the strip, port 0
  capture registers fenced beside their pins (`runs/place_02.rst`).
- Post-route repair that pads hold only under the margin and bounds rerouted
  nets; no slew miss on either level (`runs/repair_01.rst`,
  `runs/eco_kit_02.rst`).
- Kit update applied at build time (`make kit`, with its bad case) and the ECO
  on the closed database (`make eco`): every banned instance replaced, none
  left, netlist proved equal to the RTL; the tree's wires kept, slow drivers
  upsized, slow gated leaf nets split (`runs/eco_kit_01.rst`,
  `runs/eco_kit_02.rst`).
- Scan shift and four-state simulation run on the routed netlists of the
  three levels.
- Hand-off views of `upe_eco2` (`make views-eco2`), built on the layout of
  release 1.5 (run E of `runs/eco2_03.rst`); every one of its timing models'
  862 output arcs is faster at ff than at tt and at tt than at ss. The views of `upe` and
  `upe_eco` were built so in the release 1.1 run on the same layouts.

Open:
- The packet buffers' read capture registers are not beside their pins, as
  the plan's rule for port 1 captures asks: on `upe_eco2` they stand 10 to
  1,132 um away (free, pulled towards the transmit path), with at least
  +3.202 ns of setup slack at ss, and on `upe` and `upe_eco` 51 to 1,318 um
  (buffer band), with at least 3.458 ns. A fence under their pins made the
  placement pack the stream core into the lookup channel (68,286 tracks of
  overflow, `runs/eco2_03.rst`).
- The victim order bench does not catch the search pointer's fault alone:
  under the repaired groups its input puts every entry in one group. The IN
  resend sweep steps by 4 cycles, and the 12-slot runs are made only in the
  simulator (`runs/eco2_03.rst`).
- The repaired base of `upe_eco2` ends global routing with 2,345 tracks of
  overflow (the closed block 400), with every cut within 80% of its tracks;
  detailed routing is clean.
- Recovery targets of release 1.2 missed after the runs of
  `runs/recovery_02.rst`: repair cells 22,783 (at most 14,000; best run
  19,112), standard-cell area 665,673 um2 (at most 610,000), power 181.6 mW
  (at most 170; 95.3 mW of it in the SRAMs, best run 178.7 mW). Without the
  buffering of global placement the repairs of the finished placement put
  it back, and buffer removal cut cells but not area.
- On `upe` and `upe_eco`, global routing ends with 400 tracks of overflow
  (297 in the deciding floorplan run), not zero, and the cut through
  `u_context_1` carries 81% of
  its tracks (1,044 nets over 1,283 tracks, half of them local wiring of the
  logic placed in the lookup channel); detailed routing is clean. The
  listing of that miss reads only figures of whole cuts, so a span over all
  of its tracks would pass as listed beside it; no span of `upe` is over.
- Hold repair adds 4,202 hold cells to the closed block, 2,878 on scan hops
  whose clock skew is close to zero, to hold the 0.15 ns margin of
  `runs/repair_01.rst`; chains ordered by leaf net cut them only through
  longer hops (`runs/recovery_02.rst`).
- On `upe` and `upe_eco`, every SRAM takes an unknown select on the first
  three edges of a power-up reset (DR-38); the four-state check fails on it
  (25 samples on the RTL, 30 on each routed netlist) and it is listed.
  `upe_eco2` fixes it.
- The extra bench of `upe_eco2` catches a stuck hold only where the drawn
  start leaves some core select active: 12 of seeds 1 to 300 missed it in
  Verilator. Its five runs include an all-ones start, which always caught
  it. Sign-off does not count an extra bench in a `--release` run, where the
  locked bench alone gives 28 of 30 mutants (`runs/eco2_02.rst`).
- On `upe_eco2` a pulse on `rst_n` shorter than the interface's minimum can
  drop SRAM accesses without resetting the core (DR-57); no run covers it.
  The reset order's lead at ff is 0.402 ns against a margin of 0.3 ns.
- The ECO's tree has 0.07 ns of margin to the insertion limit at ss
  (3.429 ns; 3.415 ns on `upe_eco2`) and sign-off reads its skew at 0.639 ns against 0.7.
- Two mutants survive with written reasons why no port shows them, and the
  ERDY of a stream in a cache full of primed IN streams can take 1,402
  cycles (`doc/design_review.rst`).

## Hand-off views

`make views` writes the views of the closed block into `build/views/`,
`make views-eco` those of the kit-update ECO into `build/views-eco/`, and
`make views-eco2` those of the functional ECO into `build/views-eco2/`, both
with the updated Liberty and extraction rules. The chip takes those of
`upe_eco2`. Corners are `ss_100C_1v60`, `tt_025C_1v80` and
`ff_n40C_1v95`, and modes `func` and `shift`. Nothing of these is committed.

| view | file | make target |
|---|---|---|
| layout | `upe.gds` | `views`, `views-eco`, `views-eco2` |
| LEF abstract | `upe.lef` | `views`, `views-eco`, `views-eco2` |
| timing model, one per corner | `upe_<corner>.lib` | `views`, `views-eco`, `views-eco2` |
| netlist | `upe.v` | `views`, `views-eco`, `views-eco2` |
| netlist with supply pins | `upe_pwr.v` | `views`, `views-eco`, `views-eco2` |
| parasitics, one per corner | `upe_<corner>.spef` | `views`, `views-eco`, `views-eco2` |
| constraints, one per mode | `upe_<mode>.sdc` | `views`, `views-eco`, `views-eco2` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `upe`, locked with the limits |
| `macros/` | simulation models of the kit's SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model; `tests/cases/` holds the vectors it writes (`make cases`) |
| `tests/` | the vectors of the model, and the functional ECO's extra benches (the select watch and one for each design repair, `eco2_*_tb.sv`) |
| `protocol/` | Murphi models of the stream protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode (`upe_func.sdc`, `upe_shift.sdc`, shared `upe_interfaces.sdc`) |
| `flow/` | flow configuration, hooks, floorplan generator, grid, pins, scan, clock tree, post-route repair, kit update, ECO and views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |
| `signoff/` | sign-off configurations of the three levels, locked limits and the pending list |
| `eco/` | patches of the functional ECO (design repairs, SRAM hold, four-state bench), applied by make to a copy under `build/eco2/` |
| `scripts/` | the project's own checks (floorplan, cuts, scan shift, four-state simulation, clock report, repair classes, banned cells, reset order, stale SRAM words, packet capture distances, CI steps with the pending list), the patched copy's design description, the functional ECO's patch generator, reference join and pin shapes, and the repair diagnosis (`scripts/diagnosis/`) |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, review table, protocol models |
| `runs/` | table of runs and records of the runs that decided something |

## Running

The project needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the sky130A kit (`$PDK_ROOT`), Verilator,
KLayout, Magic and Netgen, and the `signoff` command, which is the project's
sign-off. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command (CI calls it): the function checks of the sign-off command (lock, design, bench, coverage, mutants), the bench in the four-state simulator, the flow through placement, the floorplan and scan check and its bad case, the equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and on the functional ECO's patched copy the function checks (lock, design, bench), the four-state run, the bench with stale SRAM words, the select watch and the benches of the design repairs, each with its bad case, and the own-check listing's bad case; about 12 minutes |
| `make model` | the protocol models, outside CI (about 5 minutes) |
| `make sim-bench` | every bench run in the four-state simulator (about 30 s) |
| `make flow-place`, `make flow-gds` | the flow into `build/flow/`, through placement or to GDS (about 7 minutes on 8 threads) |
| `make own-checks`, `make own-checks-eco` | the project's own checks on each level, each beside the bad case it must reject |
| `make kit`, `make eco`, `make eco-gds` | the kit update into `build/kit/`, and the ECO on the closed database into `build/eco/` (about 5 minutes) |
| `make eco2-base` | the repaired RTL through the closed block's flow and the kit-update ECO into `build/eco2/flow` and `build/eco2/kit` (about 15 minutes) |
| `make eco2`, `make eco2-gds` | the functional ECO on the repaired base's database into `build/eco2/` (about a minute after the base), and its GDS |
| `make own-checks-eco2` | the functional ECO's own checks, the floorplan and scan check and the cut count on the repaired base among them, each beside the bad case it must reject |
| `make signoff` | the three levels from a clean checkout: GDS, ECOs, each level's own checks and its whole sign-off run, with `--record`; fails on an own check that the pending list does not give (`make -j2 signoff`: about 3 hours) |
| `make signoff-timing` | slack, electrical and clock checks between layouts |
| `make diagnosis` | repair cells by class, inserting stage and cause, channel, cut and power figures of a finished build and its sign-off folder (`DIAGNOSIS_BUILD`, `DIAGNOSIS_OUT`; about 5 minutes) |
| `make views`, `make views-eco`, `make views-eco2` | the hand-off views of each level |
