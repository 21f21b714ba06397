# Fulmar-MUDL

Fulmar-MUDL is the multi-user OFDMA downlink replication and grouping engine
of a Wi-Fi 7 access point. It takes group-addressed MSDUs from the TX DMA on a
256-bit stream, stores each payload once, and makes one unicast copy for every
member station of the group. Copies wait in sixteen per-user queues. On a PHY
request the RU allocator packs the head copy of every queue into one 160 MHz
OFDMA plan, and the assembler streams each user's words to the PHY. Each MSDU
gets a completion once its last copy has left. The block is one flat level,
`fulmar_mudl`, in ASAP7 at 850 MHz, with 23 SRAM macros.

![Trial placement: macros, pins and the placement density map](runs/placement_density.png)

*Trial placement of commit 566f8ed, 300.02 x 150.12 um core: queue cluster and
payload banks along the south edge, tables in the north-west, density from
dark (empty) to yellow.*

## Targets and results

Revision A is not signed off. The figures below come from the runs named, on
the commit given, and every figure that rests on an SRAM arc uses the kit's
typical-only macro views and is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 | +13.5 ps, before the clock tree, placement parasitics, 280 ps insertion assumed at the PHY pins | `make timing`, 07fa42b |
| core_clk hold at SS and FF | slack >= 0 | not repaired yet (-280 ps before the tree) | `make timing`, 07fa42b |
| reg_clk, crossing bounded | one core_clk period, 300 ps uncertainty | met at placement | `make timing`, 07fa42b |
| port budgets, drivers, loads, derates | as the specification | sdc, constrained and exceptions pass | `signoff --early`, 07fa42b |
| assembler throughput | >= 1 word per cycle | 1.0 (26,210 words in 26,210 cycles) | bench `+test=workload`, ac99ed9 |
| plan latency x evaluators | <= 160 | 47 x 2 = 94 | bench `+test=workload`, ac99ed9 |
| planned size | about 48,000 cells | 55,002 synthesized, 65,947 placed with taps | `make place`, 07fa42b |
| utilization, revision A | 51% at RTL freeze | 50.3% on 300.02 x 150.12 um (trial outline) | `make check`, 07fa42b |
| utilization, revision B | <= 56% | not built | |
| SLVT share | <= 32% of cells | 10.9% at synthesis | `make synth`, 07fa42b |
| placement density | every region below about 70% | peak 65.9% in 20 um bins | `make check`, 07fa42b |
| signal routing | M1 to M7 | not routed yet | |
| static IR drop | <= 3% per rail | not run | |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | `signoff --only coverage`, ac99ed9 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants`, ac99ed9 |

## Closed and open

Closed: the specification, interface and design review (`doc/`), the
reference model and testbench, the full-size RTL, constraints by mode, and the
flow from synthesis through detailed placement on the designed floorplan,
with timing met at placement and the floorplan and scan targets checked.

Open: the clock tree, routing, GDS and the full sign-off run, hold repair,
IR drop, revision B, the outline at RTL freeze (the RTL is not frozen yet),
and the scan shift and four-state simulations in `make signoff`. One mutant
survives (the scan enable of the queue-write clock gate inverted), because
no port can show it in functional mode.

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
