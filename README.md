# Limpkin-UPE

Limpkin-UPE (`upe`) is the protocol engine of a USB 3.2 Gen 1x2 storage bridge.
It sits between the link layer and the bridge's DMA fabric, moves 16 bytes per
cycle each way at 78.125 MHz, and runs the bulk streams protocol for one OUT and
one IN bulk pipe with 1,024 streams each. It is one flat sky130hd block with ten
SRAM macros, full scan and clock gating.

![layout of upe](doc/upe.png)

The block is **not signed off**. The latest whole sign-off run ends in SIGNOFF
FAIL with the misses listed in `signoff/pending` and below.

## Targets and results

Figures come from the whole sign-off run `signoff_02` (layout of commit
`c0e8e90`, configuration of `FINAL_COMMIT`), the bench at commit
`FINAL_COMMIT`, and the project's own scripts on that layout. SRAM timing rests
on typical-only views derated 10%, so every SRAM path figure is an estimate.

RESULTS_TABLE

## Status

STATUS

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
