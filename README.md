# Limpkin-UPE

Limpkin-UPE (`upe`) is the protocol engine of a USB 3.2 Gen 1x2 storage bridge.
It sits between the link layer and the bridge's DMA fabric, moves 16 bytes per
cycle each way at 78.125 MHz, and runs the bulk streams protocol for one OUT and
one IN bulk pipe with 1,024 streams each. It is one flat sky130hd block with ten
SRAM macros, full scan and clock gating.

![layout of upe](doc/upe.png)

The block is **not signed off**. RTL freeze is declared (RTL of commit
`1116322`, outline fixed). The latest whole sign-off run (`runs/signoff_03.rst`)
passes 25 checks. Electrical stays open on 4 slew pins at ss, and clocks and
DRC fail only on rows of `signoff/pending` that this layout made obsolete.
With those rows removed, a run of the clocks and electrical checks on the
same layout gives clocks PASS and electrical OPEN; DRC was not run again,
since each of its rules passed. The clock
insertion delay and skew, which the project's own script measures, miss their
limits at ss. Every miss is listed in `signoff/pending` and below.

## Targets and results

Figures come from the whole sign-off run `runs/signoff_03.rst` (layout of the
frozen RTL with the flow of `6c2f7fb`, bench and configuration of `eefa0e3`)
and from the project's own scripts on that layout (`runs/route_03.rst`). SRAM
timing rests on typical-only views derated 10%, so every SRAM path figure is an
estimate.

| target | limit | measured | met |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C (setup, both modes, all corners) | 12.8 ns, 0.38 ns uncertainty, 5% OCV | worst slack +0.560 ns | yes |
| hold (both modes, all corners) | 0.05 ns uncertainty | worst slack +0.172 ns | yes |
| control clock, scan shift | 25.6 ns, 50 ns | timed in the same run, no miss | yes |
| port budgets (link 5.8, stream 5.1, context 7.0, AXI4-Lite 12.8 ns) | against the mean arrival | sdc, constrained and slack checks pass | yes |
| port registers from the mean arrival | 0.5 ns | 0.374 ns at ss (own script) | yes |
| clock insertion delay | 3.5 ns | 4.334 ns at ss, 2.367 at tt, 1.580 at ff (own script) | **no** |
| clock skew | 0.7 ns | 0.731 ns at ss, 0.378 at tt, 0.245 at ff (own script) | **no** |
| clock-pin slew at tt | 150 ps | no pin over (sign-off clocks check) | yes |
| slew, capacitance (Liberty and SDC 0.75 ns) | none over | 4 slew pins at ss (worst 1.103 ns), no capacitance miss | **no** |
| static IR drop | 3% per rail, 6 mW per SRAM | 0.05% (0.91 mV) at 169.7 mW, grid fed over its top straps | yes |
| OUT and IN payload rate (workload) | at least 1,000 MB/s each | 1,149 and 1,045 MB/s | yes |
| uncontended stream switch | at most 6 cycles | 6 | yes |
| miss swap, memory at 32 cycles | at most 64 cycles | 50 (upper bound, probe spacing) | yes |
| mutants (all / control) | 85% of 30 / 70% of 20 | 96.7% / 95% | yes |
| coverage (lines, branches) | 90% | passes | yes |
| DRC, LVS | clean | clean / clean | yes |
| equivalence, RTL, crossings, gate-level simulation, antennas | pass | pass | yes |
| scan | full scan, 8 chains within 1% | 10,779 flops in 8 chains of 1,347 to 1,348; shift simulation passes | yes |
| four-state simulation | no control output unknown after reset | passes; all 12 bench runs pass in the four-state simulator | yes |
| starting utilization, outline | 45%, 4:1 strip | die 5,034.70 x 1,275.68 um (6,422,666 um2), fixed at freeze | yes |
| standard cells | about 37,000 | 42,969 at 8 slots per pipe | **no** (16% over) |

## Status

What is closed and open, as of this commit. Figures are from the runs named
above.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes, and
  the review table with 36 findings and the test or run for each, including
  the second review of the plan (DR-33 to DR-36).
- Protocol models: `make model` passes, and each model gives its
  counterexample or deadlock when a fault is switched in.
- RTL freeze at `1116322`, with DR-26, DR-29, DR-30 and DR-31 fixed. The
  bench passes its 12 runs in Verilator, from random start states and in the
  four-state simulator; coverage and mutants pass (two survivors listed
  below).
- CI: the function checks, the bench in the four-state simulator, the flow
  through placement, the floorplan and scan check and its bad case,
  equivalence of the placed netlist and the early sign-off.
- Layout: units fenced to their bands, the clock tree and the post-route ECO
  (`runs/route_03.rst`); routing, fill, GDS and a whole sign-off run; the
  scan shift simulation, the four-state run and the clock report.

Open:
- Clock insertion delay (4.334 ns) and skew (0.731 ns) at ss against 3.5 and
  0.7 ns. The slot counters behind their clock gates are the deepest part of
  the tree, and no tree setting came near 3.5 ns (`runs/route_03.rst`).
- Slew over 0.75 ns on 4 pins at ss after the post-route ECO.
- The cell count is 16% over the requirements' figure at the lowest slot
  count that holds the workload's 8 streams per pipe (`runs/synth_02.rst`).
  The locked limits give `cells = 74000`, which misstates the requirements'
  37,000.
- Surviving mutants: `u_ctl` reads of the counters through the crossing
  mask stuck at 1 (it differs only in the one cycle in which the
  specification allows the old value), and the unreset
  `u_outp.out_crc_valid`, which no port shows.
- The ERDY of a stream in a cache full of primed IN streams can take up to
  1,402 cycles (doc/design_review.rst).
- Every SRAM takes unknown selects on the first three clock edges of a
  power-up reset, before the synchronized reset reaches the core's flops,
  so the four-state simulation fails its SRAM check on the RTL and on the
  placed netlist (DR-38 in doc/design_review.rst, `signoff/pending`).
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
| `make ci` | the test command (CI calls it): the function checks of the sign-off command (lock, design, bench, coverage, mutants), the bench in the four-state simulator, the flow through placement, the floorplan and scan check and its bad case, the equivalence of the placed netlist with the RTL, and the early sign-off on the placed design; about 10 minutes |
| `make model` | the protocol models, outside CI (about 5 minutes) |
| `make sim-bench` | every bench run in the four-state simulator (about 30 s) |
| `make flow-place`, `make flow-gds` | the flow into `build/flow/`, through placement or to GDS |
| `make own-checks` | the project's own checks on the layout, each beside the bad case it must reject |
| `make signoff` | GDS, the project's own checks, then the whole sign-off run (about an hour) |
| `make signoff-timing` | slack, electrical and clock checks between layouts |
