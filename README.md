# Fulmar-MUDL

Fulmar-MUDL is the multi-user OFDMA downlink replication and grouping engine
of a Wi-Fi 7 access point. It takes group-addressed MSDUs from the TX DMA on a
256-bit stream, stores each payload once, and makes one unicast copy for every
member station of the group. Copies wait in sixteen per-user queues. On a PHY
request the RU allocator packs the head copy of every queue into one 160 MHz
OFDMA plan, and the assembler streams each user's words to the PHY. Each MSDU
gets a completion once its last copy has left. The block is one flat level,
`fulmar_mudl`, in ASAP7 at 850 MHz, with 23 SRAM macros.

![Placement: macros, pins and the placement density map](runs/placement_density.png)

*Detailed placement of commit 5ba8827 on the 300.02 x 150.12 um core: queue
cluster and payload banks along the south edge, tables in the north-west, PHY
pins along the whole east edge, density from dark (empty) to yellow. The
north-east corner stays nearly empty.*

## Targets and results

Revision A is not signed off. The figures below come from the runs named, on
the commit given, and every figure that rests on an SRAM arc uses the kit's
typical-only macro views and is an estimate. Placement figures come from
`make ci` and `make timing` in a clean clone of commit f265199 (the layout
picture is of 5ba8827, before the PHY registers were held by their pins).

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 | +18.7 ps at placement, before the tree, 280 ps insertion assumed at the PHY pins; -80.8 ps (TNS -2,585 ps) after the tree at global route, worst on the PHY response data | `make timing`, f265199; runs/global_route.rst, 2b1ca50 |
| core_clk hold at SS and FF | slack >= 0 | -15.1 ps after the tree on placement parasitics; -164.1 ps on global-route parasitics, not repaired | runs/global_route.rst, 2b1ca50 |
| core_clk insertion at SS | <= 280 ps | 298 ps mean at SS (227 to 386 ps) | runs/global_route.rst, 2b1ca50 |
| port budgets, drivers, loads, derates | as the specification | sdc, constrained and exceptions pass | `signoff --early`, f265199 |
| assembler throughput | >= 1 word per cycle | 1.0 (26,210 words in 26,210 cycles) | bench `+test=workload`, f265199 |
| plan latency x evaluators | <= 160 | 47 x 2 = 94 | bench `+test=workload`, f265199 |
| planned size | about 48,000 cells | 54,958 synthesized, 66,059 placed with taps | `make place`, f265199 |
| utilization, revision A | 51% at RTL freeze | 50.3% on 300.02 x 150.12 um | `make check`, f265199 |
| utilization, revision B | <= 56% | not built (about 52% estimated) | |
| SLVT share | <= 32% of cells | 10.2% at synthesis | `make synth`, f265199 |
| placement density | every region below about 70% | peak 61.2% in 20 um bins | `make check`, f265199 |
| global route overflow | none | 0, 29% of tracks in use | runs/global_route.rst, 2b1ca50 |
| signal routing | M1 to M7 | M2 to M7 in global route; not detail-routed | |
| static IR drop | <= 3% per rail | not run | |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | `signoff --only coverage`, f265199 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants`, f265199 |
| scan shift, four-state simulation | every chain flushes, no unknown control output | pass, 17 chains; pass at 1455 ns | `make ci`, f265199 |

## Closed and open

Closed: the specification, interface and design review (`doc/`), the
reference model and testbench, the full-size RTL, constraints by mode, the
flow from synthesis through detailed placement on the designed floorplan,
with timing met at placement and the floorplan and scan targets checked, and
the project's own scan shift and four-state simulations.

Open: timing closure after the clock tree (insertion 298 ps against 280,
setup and hold on routed wires), detailed routing, GDS and the full sign-off
run with its pending list, IR drop, revision B, and the outline at RTL
freeze (the RTL is not frozen yet). The stages for the tree, routing and GDS
and `make signoff` exist but have not yet run to the end. One mutant survives
(the scan enable of the queue-write clock gate inverted), because no port
can show it in functional mode.

## Using it

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
Icarus Verilog, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

    make ci          # the test command: sign-off of design, bench, coverage and
                     # mutants, the flow through placement, its checks, and the
                     # early sign-off on the placed database
    make place       # synthesis through detailed placement, into build/
    make timing      # the flow's own timing report at SS
    make check       # floorplan and scan targets on the placed database

`.ci/run` installs what the checks use and runs `make ci`. Stages are redone
when the content of their inputs changes. `build/` holds every product and is
never committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, `fm_pkg` with the sizes |
| `tb/`, `model/` | the self-checking testbench and the transaction-level reference model, macro models in `tb/macros/` |
| `doc/` | specification, interface, design review |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan on |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
