# Limpkin-UPE

Limpkin-UPE (`upe`) is the protocol engine of a USB 3.2 Gen 1x2 storage bridge.
It sits between the link layer and the bridge's DMA fabric, moves 16 bytes per
cycle each way at 78.125 MHz, and runs the bulk streams protocol for one OUT and
one IN bulk pipe with 1,024 streams each and 4 active slots per pipe. It is one
flat sky130hd block with ten SRAM macros, full scan and clock gating, and a
kit-update ECO of the closed block.

![layout of upe](doc/upe.png)

**Release 1.2** is declared at commit `a522e9c` (tag `v1.2`). `make signoff`
ran from a clean checkout of `a522e9c` and built both levels to GDS
(`runs/signoff_07.rst`): the closed block gives `SIGNOFF PASS upe: 29 passed` and the
kit-update ECO `SIGNOFF PASS upe_eco: 31 passed`, with no banned cell in its netlist.
Release 1.2 set out to recover area and power. It records where the 22,783
repair cells come from, class by class (`runs/recovery_01.rst`, `make
diagnosis`), and the flow changes tried at each cause (`runs/recovery_02.rst`).
None of them met the targets, and those that cut the repair cells by up to
3,700 raised the overflow and the cut count, so the flow and both layouts
stay byte for byte those of release 1.1, and every sign-off figure is the
same. The repair cell, area, power, overflow and cut targets of this release
are missed and listed below. The testbench is now locked with the limits.
The commits after `a522e9c` change only documents, run records, the
channel, cut and power sections of `make diagnosis` (`scripts/diagnosis/`),
the layout tool's notes in `tools/README.rst` and the text of pending rows;
none of them touches the flow, the constraints or the RTL.
Releases 1.0 and 1.1 stay at tags `v1.0` (`9895f5d`) and `v1.1` (`fe4f62e`).

## Targets and results

The closed block's figures come from the whole sign-off run `upe` and the
ECO's from `upe_eco` of the release run (`runs/signoff_07.rst`, commit
`a522e9c`), and the clock figures from the project's own clock report on the
same layouts. Release 1.1 (`runs/signoff_06.rst`, `fe4f62e`) gave the same
figures on the same layouts. SRAM timing rests on typical-only views derated 10%, so every
SRAM path figure is an estimate.

| target | limit | closed block | kit-update ECO | met (closed, ECO) |
|---|---|---|---|---|
| core clock at ss, 1.60 V, 100 C (setup, both modes, all corners) | 12.8 ns, 0.38 ns uncertainty, 5% OCV; 0.3 ns kept for the ECO | +1.032 ns | +0.466 ns | yes, yes |
| hold (both modes, all corners) | 0.05 ns uncertainty | +0.129 ns | +0.128 ns | yes, yes |
| control clock, scan shift | 25.6 ns, 50 ns | slack check passes (42 items) | slack check passes (42 items) | yes, yes |
| port budgets (link 5.8, stream 5.1, context 7.0, AXI4-Lite 12.8 ns) | against the mean arrival | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | yes, yes |
| port registers from the mean arrival | 0.5 ns | 0.210 ns at ss | 0.282 ns at ss | yes, yes |
| clock insertion delay | 3.5 ns | 3.175 ns at ss, 1.786 tt, 1.198 ff | 3.429 ns at ss, 1.918 tt, 1.281 ff | yes, yes |
| clock skew | 0.7 ns | 0.386 ns at ss, 0.253 tt, 0.187 ff | 0.459 ns at ss, 0.305 tt, 0.225 ff | yes, yes |
| clock-pin slew at tt, sign-off clocks check | 150 ps | 140.7 ps (22 items) | 143.1 ps (22 items) | yes, yes |
| slew, capacitance, fanout (Liberty and SDC 0.75 ns) | none over | none over | none over | yes, yes |
| static IR drop | 3% per rail, 6 mW per SRAM | 0.05% (0.91 mV) at 181.6 mW, grid fed over its top straps | 0.05% (0.91 mV) at 188.0 mW | yes, yes |
| OUT and IN payload rate (workload) | at least 1,000 MB/s each | 1,196 and 1,096 MB/s | same RTL and bench | yes |
| uncontended stream switch | at most 6 cycles | 6 | same | yes |
| miss swap, memory at 32 cycles | at most 64 cycles | 50 | same | yes |
| mutants (all / control) | 85% of 30 / 70% of 20 | pass (two survivors, `doc/design_review.rst`) | pass | yes, yes |
| coverage, bench, equivalence, crossings, gate-level simulation | pass | pass | pass | yes, yes |
| DRC, LVS | clean | clean / clean | clean / clean | yes, yes |
| antennas, routing, grid, placement, macros, power | pass | pass | pass | yes, yes |
| frozen ports, pins, pin order, outline | unchanged | | pass (4 items) | yes |
| banned cells in the netlist | none | 13,133 (before the update) | 0 | yes |
| scan | full scan, 8 chains within 1% | 9,723 flops in 8 chains of 1,215 to 1,217; shift simulation of the routed netlist passes | shift simulation of the routed netlist passes | yes, yes |
| four-state simulation | no control output unknown after reset | passes for control outputs on the RTL and the routed netlist; SRAM selects unknown on 3 edges of power-up reset (listed) | passes for control outputs on its routed netlist; SRAM selects unknown as on the closed block (listed) | yes, yes |
| standard cells | about 37,000 (the locked `cells` limit of 74,000 is a ceiling at twice that) | 37,356 synthesized at 4 slots per pipe | 39,055 in the reference synthesis without banned cells | yes |
| outline | 45% start, 4:1 strip, at most 6,304,000 um2 | die 4,983.64 x 1,264.80 um (6,303,308 um2) | same | yes |
| repair cells (`scripts/repair_classes.py`) | at most 14,000 | 22,783 (147,376 um2) | 24,586 (156,003 um2) | **no** |
| standard-cell area | at most 610,000 um2 | 665,673 um2 | 701,593 um2 | **no** |
| power on the workload (sign-off) | at most 170 mW | 181.6 mW (95.3 mW in the SRAMs) | 188.0 mW | **no** |
| global-route overflow before detailed routing | zero, before detailed routing | 400 tracks; detailed routing clean | | **no** |
| cut count (`make flow-cuts`) | at most 80% everywhere | 81% through `u_context_1` (1,044 nets, 1,283 tracks) | | **no** |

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
- Both levels pass the whole sign-off run of release 1.2 (`SIGNOFF PASS upe: 29 passed`,
  `SIGNOFF PASS upe_eco: 31 passed`, `runs/signoff_07.rst`), recorded in `runs/signoff.csv`,
  with the same figures as release 1.1 on the same layouts.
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
- Scan shift and four-state simulation run on the routed netlists that the
  views hand off, on both levels.
- Hand-off views of both levels (`make views`, `make views-eco`), built in
  the release run's clone; every one of the 862 output arcs of each level's
  timing models is faster at ff than at tt and at tt than at ss.

Open:
- Recovery targets of release 1.2 missed after the runs of
  `runs/recovery_02.rst`: repair cells 22,783 (at most 14,000; best run
  19,112), standard-cell area 665,673 um2 (at most 610,000), power 181.6 mW
  (at most 170; 95.3 mW of it in the SRAMs, best run 178.7 mW). Without the
  buffering of global placement the repairs of the finished placement put
  it back, and buffer removal cut cells but not area.
- Global routing ends with 400 tracks of overflow (297 in the deciding
  floorplan run), not zero, and the cut through `u_context_1` carries 81% of
  its tracks (1,044 nets over 1,283 tracks, half of them local wiring of the
  logic placed in the lookup channel); detailed routing is clean.
- Hold repair adds 4,202 hold cells to the closed block, 2,878 on scan hops
  whose clock skew is close to zero, to hold the 0.15 ns margin of
  `runs/repair_01.rst`; chains ordered by leaf net cut them only through
  longer hops (`runs/recovery_02.rst`).
- Every SRAM takes an unknown select on the first three edges of a power-up
  reset (DR-38); the four-state check fails on it (25 samples on the RTL,
  30 on each routed netlist) and it is listed.
- The ECO's tree has 0.07 ns of margin to the insertion limit at ss
  (3.429 ns) and sign-off reads its skew at 0.639 ns against 0.7.
- Two mutants survive with written reasons why no port shows them, and the
  ERDY of a stream in a cache full of primed IN streams can take 1,402
  cycles (`doc/design_review.rst`).

## Hand-off views

`make views` writes the views of the closed block into `build/views/`, and
`make views-eco` those of the ECO into `build/views-eco/`, with the updated
Liberty and extraction rules. Corners are `ss_100C_1v60`, `tt_025C_1v80` and
`ff_n40C_1v95`, and modes `func` and `shift`. Nothing of these is committed.

| view | file | make target |
|---|---|---|
| layout | `upe.gds` | `views`, `views-eco` |
| LEF abstract | `upe.lef` | `views`, `views-eco` |
| timing model, one per corner | `upe_<corner>.lib` | `views`, `views-eco` |
| netlist | `upe.v` | `views`, `views-eco` |
| netlist with supply pins | `upe_pwr.v` | `views`, `views-eco` |
| parasitics, one per corner | `upe_<corner>.spef` | `views`, `views-eco` |
| constraints, one per mode | `upe_<mode>.sdc` | `views`, `views-eco` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `upe` |
| `macros/` | simulation models of the kit's SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model; `tests/cases/` holds the vectors it writes (`make cases`) |
| `protocol/` | Murphi models of the stream protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode (`upe_func.sdc`, `upe_shift.sdc`, shared `upe_interfaces.sdc`) |
| `flow/` | flow configuration, hooks, floorplan generator, grid, pins, scan, clock tree, post-route repair, kit update, ECO and views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |
| `signoff/` | sign-off configurations of both levels, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, cuts, scan shift, four-state simulation, clock report, repair classes, banned cells, CI steps), and the repair diagnosis (`scripts/diagnosis/`) |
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
| `make ci` | the test command (CI calls it): the function checks of the sign-off command (lock, design, bench, coverage, mutants), the bench in the four-state simulator, the flow through placement, the floorplan and scan check and its bad case, the equivalence of the placed netlist with the RTL, and the early sign-off on the placed design; about 12 minutes |
| `make model` | the protocol models, outside CI (about 5 minutes) |
| `make sim-bench` | every bench run in the four-state simulator (about 30 s) |
| `make flow-place`, `make flow-gds` | the flow into `build/flow/`, through placement or to GDS (about 7 minutes on 8 threads) |
| `make own-checks`, `make own-checks-eco` | the project's own checks on each level, each beside the bad case it must reject |
| `make kit`, `make eco`, `make eco-gds` | the kit update into `build/kit/`, and the ECO on the closed database into `build/eco/` (about 5 minutes) |
| `make signoff` | both levels from a clean checkout: GDS, ECO, each level's own checks and its whole sign-off run, with `--record` |
| `make signoff-timing` | slack, electrical and clock checks between layouts |
| `make diagnosis` | repair cells by class, inserting stage and cause, channel, cut and power figures of a finished build and its sign-off folder (`DIAGNOSIS_BUILD`, `DIAGNOSIS_OUT`; about 5 minutes) |
| `make views`, `make views-eco` | the hand-off views of each level |
