# Limpkin-UPE

Limpkin-UPE (`upe`) is the protocol engine of a USB 3.2 Gen 1x2 storage bridge.
It sits between the link layer and the bridge's DMA fabric, moves 16 bytes per
cycle each way at 78.125 MHz, and runs the bulk streams protocol for one OUT and
one IN bulk pipe with 1,024 streams each and 4 active slots per pipe. It is one
flat sky130hd block with ten SRAM macros, full scan and clock gating, and a
kit-update ECO of the closed block.

![layout of upe](doc/upe.png)

**Release 1.0** is declared at commit `1a77df9` (tag `v1.0`). Both levels
were built to GDS from a clean checkout of `198203d`, which was brought
forward to `1a77df9` before the sign-off runs; that step changes only the
sign-off configurations, the ECO's reference netlist target and documents
(`runs/signoff_04.rst`). The closed block passes the sign-off command
(`SIGNOFF PASS upe: 29 passed`), but the project's own clock report (insertion
3.606 ns at ss) and four-state check still fail on it, and the ECO's
sign-off run was stopped by the machine's memory limit after 20 checks, with
electrical failing on 8 slew pins at ss. The design is therefore **not signed
off**.

## Targets and results

The closed block's figures come from the whole sign-off run `release2_upe` and
the ECO's from `release2_upe_eco` (`runs/signoff_04.rst`), and the clock figures
from the project's own clock report on the same layouts. SRAM timing rests on
typical-only views derated 10%, so every SRAM path figure is an estimate.

| target | limit | closed block | kit-update ECO | met (closed, ECO) |
|---|---|---|---|---|
| core clock at ss, 1.60 V, 100 C (setup, both modes, all corners) | 12.8 ns, 0.38 ns uncertainty, 5% OCV | +1.228 ns | +0.283 ns (ss, func) | yes, yes |
| hold (both modes, all corners) | 0.05 ns uncertainty | +0.127 ns | +0.116 ns (ff) | yes, yes |
| control clock, scan shift | 25.6 ns, 50 ns | slack check passes (42 items) | slack check passes (42 items) | yes, yes |
| port budgets (link 5.8, stream 5.1, context 7.0, AXI4-Lite 12.8 ns) | against the mean arrival | sdc, constrained and exceptions pass | not reached in the run | yes, not judged |
| port registers from the mean arrival | 0.5 ns | 0.221 ns at ss | 0.647 ns at ss | yes, **no** |
| clock insertion delay | 3.5 ns | 3.606 ns at ss, 2.060 tt, 1.399 ff | 4.542 ns at ss, 2.714 tt, 1.909 ff | **no**, **no** |
| clock skew | 0.7 ns | 0.381 ns at ss, 0.294 tt, 0.243 ff | 1.117 ns at ss, 0.872 tt, 0.702 ff | yes, **no** |
| clock-pin slew at tt, sign-off clocks check | 150 ps | passes (22 items) | not reached in the run | yes, not judged |
| slew, capacitance, fanout (Liberty and SDC 0.75 ns) | none over | none over | 8 slew pins at ss (worst 1.291 ns) | yes, **no** |
| static IR drop | 3% per rail, 6 mW per SRAM | 0.05% (0.91 mV) at 183.8 mW, grid fed over its top straps | not reached in the run | yes, not judged |
| OUT and IN payload rate (workload) | at least 1,000 MB/s each | 1,196 and 1,096 MB/s | same RTL and bench | yes |
| uncontended stream switch | at most 6 cycles | 6 | same | yes |
| miss swap, memory at 32 cycles | at most 64 cycles | 50 | same | yes |
| mutants (all / control) | 85% of 30 / 70% of 20 | pass (two survivors, `doc/design_review.rst`) | not reached in the run | yes |
| coverage, bench, equivalence, crossings, gate-level simulation | pass | pass | pass | yes, yes |
| DRC, LVS | clean | clean / clean | not reached in the run | yes, not judged |
| antennas, routing, grid, placement, macros, power | pass | pass | antennas, grid, placement, macros, power pass; routing not reached | yes |
| frozen ports, pins, pin order, outline | unchanged | | pass (4 items) | yes |
| banned cells in the netlist | none | 13,775 (before the update) | 0 | yes |
| scan | full scan, 8 chains within 1% | 9,723 flops in 8 chains of 1,215 to 1,217; shift simulation passes | shift simulation passes | yes, yes |
| four-state simulation | no control output unknown after reset | passes for control outputs; SRAM selects unknown on 3 edges of power-up reset (listed) | not run | yes |
| standard cells | about 37,000 | 37,356 synthesized at 4 slots per pipe | 39,065 in the reference synthesis without banned cells | yes |
| outline | 45% start, 4:1 strip, at most 6,423,000 um2 | die 4,983.64 x 1,264.80 um (6,303,308 um2) | same | yes |
| global-route overflow before detailed routing | zero, before detailed routing | 373 tracks; detailed routing clean | | **no** |

## Status

What is closed and open as of this commit. Figures are from the runs named
above.

Closed:
- The closed block passes the whole sign-off run (`SIGNOFF PASS upe: 29
  passed`, `runs/signoff_04.rst`): setup +1.228 ns, hold +0.127 ns, no slew
  miss, DRC and LVS clean, IR drop 0.05%.
- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes
  (`doc/integration.rst`), and the review table with 46 findings and the test
  or run for each, including the review of the new floorplan and clock
  structure (DR-39 to DR-46).
- `SLOTS_PER_PIPE` = 4, the value nearest 37,000 cells (37,356,
  `runs/synth_03.rst`); the bench follows the slot count from the STATUS
  register, and its goals hold at 4 to 8 slots. RTL freeze stands at the RTL
  of `846d7d7` with this default.
- Outline from 45% starting utilization of that netlist: die 4,983.64 by
  1,264.80 um (6,303,308 um2), core 4,963.40 by 1,243.04 um.
- Floorplan: the lookup cluster in two rows with gaps of 40 and 140 um, the
  packet buffers in one north row, a clock corridor through the strip, port 0
  capture registers fenced beside their pins (`runs/place_02.rst`).
- Clock distribution by script: a trunk of eight stages, taps, branches and
  leaves of clock cells, gates cloned by cluster and balanced taps
  (`runs/clock_01.rst`, `runs/clock_02.rst`). Skew meets 0.7 ns at every
  corner on the closed block.
- Post-route repair that pads hold only under the margin and bounds rerouted
  nets; no slew miss on the closed block (`runs/repair_01.rst`).
- Kit update applied at build time (`make kit`, with its bad case) and the ECO
  on the closed database (`make eco`): 13,775 banned instances replaced, none
  left, netlist proved equal to the RTL (`runs/eco_kit_01.rst`).
- Hand-off views of both levels (`make views`, `make views-eco`).

Open:
- Clock insertion delay at ss: 3.606 ns on the closed block against 3.5 ns;
  the router still runs parts of the trunk nets on met1
  (`runs/clock_02.rst`). Skew and the port registers meet their limits.
- The ECO's tree at the updated kit: 4.542 ns insertion and 1.117 ns skew at
  ss, port registers 0.647 ns from the mean. The ECO routes the trunk nets
  again and three came back with 280 to 440 um of met1. Keeping the tree's
  wires through the ECO is the next step, not yet run.
- The ECO's whole sign-off did not finish: the machine's memory limit stopped
  it at 848 s, after 20 checks. Electrical failed on 8 slew pins at ss, every
  other check that ran passed, and routing, IR drop, clocks, port budgets,
  mutants, RTL, DRC and LVS of the ECO were not reached
  (`runs/signoff_04.rst`).
- Global routing ends with 373 tracks of overflow (297 in the deciding
  floorplan run), not zero, and the cut through `u_context_1` carries 83% of
  its tracks; detailed routing is clean.
- Hold repair after the clock tree adds about 6,400 cells, two thirds on
  scan paths; chains ordered by clock branch would cut them.
- Every SRAM takes an unknown select on the first three edges of a power-up
  reset (DR-38); the four-state check fails on it and it is listed.
- The locked limits give `cells = 74000`, which misstates the requirements'
  37,000.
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
| `scripts/` | the project's own checks (floorplan, cuts, scan shift, four-state simulation, clock report, repair classes, banned cells, CI steps) |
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
| `make views`, `make views-eco` | the hand-off views of each level |
