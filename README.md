# Limpkin-UPE

Limpkin-UPE (`upe`) is the protocol engine of a USB 3.2 Gen 1x2 storage bridge.
It sits between the link layer and the bridge's DMA fabric, moves 16 bytes per
cycle each way at 78.125 MHz, and runs the bulk streams protocol for one OUT and
one IN bulk pipe with 1,024 streams each. It is one flat sky130hd block with ten
SRAM macros, full scan and clock gating.

![layout of upe](doc/upe.png)

The block is **not signed off**. The latest whole sign-off run ends in SIGNOFF
FAIL (26 checks passed, DRC failed on one marker, electrical and clocks open),
with every miss listed in `signoff/pending` and below.

## Targets and results

Figures come from the whole sign-off run `runs/signoff_02.rst` (layout of
the RTL at commit `c0e8e90` and the flow at `ddb66f6`, configuration and bench
at `fecdeeb`) and from the project's own scripts on that layout
(`runs/route_01.rst`). SRAM timing rests on typical-only views derated 10%, so
every SRAM path figure is an estimate.

| target | limit | measured | met |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C (setup, both modes, all corners) | 12.8 ns, 0.38 ns uncertainty, 5% OCV | worst slack +1.266 ns | yes |
| hold (both modes, all corners) | 0.05 ns uncertainty | worst slack +0.092 ns | yes |
| control clock, scan shift | 25.6 ns, 50 ns | timed in the same run, no miss | yes |
| port budgets (link 5.8, stream 5.1, context 7.0, AXI4-Lite 12.8 ns) | against the mean arrival | sdc and slack checks pass | yes |
| port registers from the mean arrival | 0.5 ns | 0.40 ns at ss | yes |
| clock insertion delay | 3.5 ns | 4.89 ns at ss (own script), 4.20 ns latency (sign-off) | **no** |
| clock skew | 0.7 ns | 1.19 ns at ss (own script), 1.30 ns (sign-off) | **no** |
| clock-pin slew at tt | 150 ps | 158.6 ps on 3 pins | **no** |
| slew, capacitance (Liberty and SDC 0.75 ns) | none over | 413 slew and 8 capacitance misses at ss | **no** |
| static IR drop | 3% per rail, 6 mW per SRAM | 0.05% (0.91 mV) at 164.8 mW, grid fed over its top straps | yes |
| OUT and IN payload rate (workload) | at least 1,000 MB/s each | 1,144 and 1,091 MB/s | yes |
| uncontended stream switch | at most 6 cycles | 6 | yes |
| miss swap, memory at 32 cycles | at most 64 cycles | 50 (upper bound, probe spacing) | yes |
| mutants (all / control) | 85% of 30 / 70% of 20 | 100% / 95% | yes |
| coverage (lines, branches) | 90% | passes | yes |
| DRC, LVS | clean | 1 marker (m3.7) / clean | **no** / yes |
| equivalence, RTL, crossings, gate-level simulation | pass | pass | yes |
| scan | full scan, 8 chains within 1% | 10,104 flops in 8 chains of 1,263 to 1,265; shift simulation passes | yes |
| starting utilization, outline | 45%, 4:1 strip | 46.0% at floorplan, die 5,006.64 x 1,270.24 um | yes |
| standard cells | about 37,000 | 39,585 at 8 slots per pipe | **no** (7% over) |

## Status

What is closed and open, as of this commit. Figures are from the runs named
above.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes,
  and the review table with 32 findings and the test or run for each.
- Protocol models: `make model` passes, and each model gives its
  counterexample when a fault is switched in.
- Full RTL with all ten SRAM macros at `SLOTS_PER_PIPE` = 8; the bench passes
  its 10 runs and prints the four figures; coverage and mutants pass.
- Flow through placement in CI with the floorplan, scan, equivalence and
  early sign-off checks; placed timing met at ss (`runs/place_01.rst`).
- Scan swap and stitching, the scan shift simulation, the four-state run
  after reset, the clock insertion and skew report, routing, fill and GDS,
  and a whole sign-off run.

Open:
- RTL freeze is not declared. Four serious findings of the review of the
  post-review changes need RTL changes first: DR-26 (stage R's victim guard
  is not the one the pipeline model checks), DR-29 (victim livelock with one
  candidate), DR-30 (deadlock with no candidate) and DR-31 (OUT
  acknowledgments queued behind IN data headers).
- Clock insertion and skew at ss, clock-pin slew at tt, slew and capacitance
  after routing, and one DRC marker (`signoff/pending`). The post-route ECO
  (`FLOW_ECO=1`, `runs/eco_01.rst`) cut the slew misses to 36 but does not
  yet route reliably, so it is off by default; repairing the scan enable
  trees after placement (`runs/route_02.rst`, in the flow since `e505670`)
  cut them to 359. The whole sign-off run judged the layout before both.
- The cell count is 7% over the requirements' figure at the lowest slot count
  that holds the workload's 8 streams per pipe (`runs/synth_01.rst`). The
  locked limits give `cells = 74000`, which misstates the requirements' 37,000.
- The bench fails in the four-state simulator, where the first lookup of a
  stream-table word that no fill has written gives an unknown index.
- The kit-update ECO is not started.

There are no hardened partitions, so no flat timing script across a
hierarchy is needed: the one level is timed flat by the sign-off command.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `upe` |
| `macros/` | simulation models of the kit's SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model; `tests/cases/` holds the vectors it writes (`make cases`) |
| `protocol/` | Murphi models of the stream protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode (`upe_func.sdc`, `upe_shift.sdc`, shared `upe_interfaces.sdc`) |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator, grid, pins, scan |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state simulation, clock report, CI steps) |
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
| `make ci` | the test command (CI calls it): the function checks of the sign-off command (lock, design, bench, coverage, mutants), the flow through placement, the floorplan and scan check and its bad case, the equivalence of the placed netlist with the RTL, and the early sign-off on the placed design; about 10 minutes |
| `make model` | the protocol models, outside CI (about 4 minutes) |
| `make flow-place`, `make flow-gds` | the flow into `build/flow/`, through placement or to GDS |
| `make own-checks` | the project's own checks on the layout, each beside the bad case it must reject |
| `make signoff` | GDS, the project's own checks, then the whole sign-off run (about an hour) |
| `make signoff-timing` | slack, electrical and clock checks between layouts |
