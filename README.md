# Fulmar-MUDL

Fulmar-MUDL is the multi-user OFDMA downlink replication and grouping engine
of a Wi-Fi 7 access point. It takes group-addressed MSDUs from the TX DMA on a
256-bit stream, stores each payload once, and makes one unicast copy for every
member station of the group. Copies wait in sixteen per-user queues. On a PHY
request the RU allocator packs the head copy of every queue into one 160 MHz
OFDMA plan, and the assembler streams each user's words to the PHY. Each MSDU
gets a completion once its last copy has left. The block is one flat level,
`fulmar_mudl`, in ASAP7 at 850 MHz, with 23 SRAM macros. Revision B adds
multiple-RU allocation (RU484+RU242 and RU996+RU484) as an ECO on revision A's
frozen design, with revision A's outline, pins, macros and grid.

![Final layout of revision A: cells in blue, macros outlined and named](runs/layout.png)

*Revision A's final layout from the third closure run (runs/closure_run_3.rst):
queue cluster (q0 to q15) and payload banks along the south edge, bitmap,
station and sequence tables in the north-west, PHY pins on the east edge.
The routed picture is runs/routed_layout.png, the drop map runs/ir_map.png
(closure run).*

## Status

Release 1.0 is commit d1a7f50 (section "Release 1.0" below). At it,
`make signoff` of a clean clone, resumed from a build folder whose content
stamps all held at d1a7f50, gave `SIGNOFF PASS fulmar_mudl: 28 passed` and
`SIGNOFF PASS fulmar_mudl-revb: 29 passed` (not applicable: lock outside
the project's checkout, antenna, rebuilt, levels, faults; revision A also
frozen).

At the release bars, revision A is signed off: revision A's layout,
rebuilt from an empty build folder at f0faa03 (Release 1.0's flow and
sources), gave `SIGNOFF PASS fulmar_mudl: 29 passed` under
`signoff run signoff/fulmar_mudl.toml --release`, run alone on the
machine, with lock and record passing (runs/release_bars.rst). The rtl
check passed with 7 of 55,592 points of the RU allocator on random cycles,
which the release bars accept. Release 1.0's failing release runs had
shared the machine with two more sign-off runs; the same load, repeated,
sent the rtl check to a second reading of the RTL after about 35 minutes,
which failed with the same figures, with or without `patience = 3`. Run
release sign-off with the machine to itself. Revision B's release run on
its Release 1.0 layout is still open: its layout was not rebuilt on this
machine; a release-bars run on its global-route database passed rtl with
6 points on random cycles. The figures of this paragraph come from the
runs of runs/release_bars.rst, at f0faa03.

Figures below come from that `make signoff` run (runs/release_1.0.rst), on
the final layouts of the third closure run (runs/closure_run_3.rst, the
flow of ca17d3b): 0 router and 0 DRC violations, hold trimmed on the
routed database.

Our own targets are not all met, and each miss stands in `signoff/pending`
with its figure and cause: the clock figures (latest register at 343.3 ps
in revision A and 339.8 ps in revision B, against 280 ps) and placement
density (72.9% and 73.6% against 70%), each after three recorded
attempts. Our other checks pass on the same layouts.

Revision B is specified, reviewed (doc/design_review.rst, B1 to B11),
patched in `eco/`, built from revision A's grid database, and its final
layout equals revision A's in outline, rows, pins, macros, taps, supply
shapes and vias (0 differences).

## Targets and results

Sign-off figures come from the sign-off runs of `make signoff` at
d1a7f50 (runs/release_1.0.rst) on the trimmed final layouts of the third
closure run (flow of ca17d3b; runs/closure_run_3.rst); the `--record` runs
of that run record gave the same figures. Figures that rest on an SRAM arc
use the kit's typical-only macro views and are estimates.

| target | limit | revision A | revision B |
|---|---|---|---|
| setup, func, 5% OCV | slack >= 0 | +0.62 ps SS, +139.3 TT, +194.0 FF | +8.30 ps SS, +135.7 TT, +190.1 FF |
| hold, every mode and corner | slack >= 0 | +1.60 ps FF, +8.28 TT, +17.31 SS (trimmed; -3.19 ps at FF before the trim) | +1.11 ps FF, +8.41 TT, +17.64 SS (trimmed; -0.24 ps at FF before the trim) |
| static IR drop | <= 3% per rail | 2.63% (18.4 mV) at 179.8 mW | 2.63% (18.4 mV) at 179.5 mW |
| data slew and load | Liberty's 320 ps and limits | no pin over (2 pins, worst 394.6 ps, in the closure run) | no pin over |
| clock-pin slew | <= 60 ps at TT | 35.4 ps (51.6 at SS), clock figures | 35.6 ps (51.7 at SS), clock figures |
| core_clk insertion at SS | latest register <= 280 ps | 236.1 to 343.3 ps, mean 288.4 ps (open) | 238.2 to 339.8 ps, mean 293.0 ps (open) |
| port budgets, drivers, loads, derates | as the specification | sdc, constrained, exceptions pass | sdc, constrained, exceptions pass |
| assembler throughput | >= 1 word per cycle | 1.0 | 1.0 |
| plan latency x evaluators | <= 160 | 47 x 2 = 94 | 47 x 2 = 94 |
| planned size | corrected to the design (doc/spec.rst, Sizes) | 55,019 synthesized, 67,263 placed | 55,245 synthesized, 67,362 placed |
| utilization | <= 56% | 54.5% final | 54.4% final |
| placement density | <= 70% in every 20 um bin | 72.9% in one bin (open, three attempts) | 73.6% in one bin (open) |
| SLVT share | <= 32% of cells | 8.9% (`make vt-share`) | 8.9% (`make revb-vt-share`) |
| routing | no overflow, no violation | 0 overflow at global route; 0 router, 0 DRC markers; lvs passes | the same |
| logic equivalence | final netlist equals synthesis and RTL | equiv passes; rtl passes with 7 of 55,592 points on random cycles, at the plain bars and at the release bars run alone (runs/release_bars.rst) | equiv passes; rtl passes with 6 of 55,600 points on random cycles at the plain bars; the release run on the final layout is open |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100%, 99.7% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 | 29 of 30 |
| scan shift, four-state | every chain flushes, no unknown control output | 17 chains pass; pass at 1455.2 ns | 17 chains pass |
| frozen design | revision A's outline, pins, macros, grid | - | 0 differences against revision A's final layout |
| hand-off views | each view timed against the block | 10 port paths, setup and hold, within 12 ps of the database at SS, TT and FF (`make views` at d1a7f50) | the same, within 12 ps |

## Closed and open

Closed: the specification, interface, design review and integration notes
(`doc/`), the reference model and testbench, the frozen RTL, revision B's
patches, constraints by mode, the flow from synthesis to GDS for both
revisions with the eco stage, the eco route from the guides and the hold
trim on the routed database, the supply grid sized from the workload's
current, the electrical class (second attempt: slew repair on sign-off's
extraction and the slowest nets at double spacing), and hold (the trim
swapped 3 and 7 launching registers to RVT; hold at FF +1.60 ps in A and +1.11 ps in B).

Open (the first two stand in `signoff/pending`; the others are not rows
that the sign-off command reads):

- Clock figures: the latest register at 343.3 ps (A) and 339.8 ps (B)
  against 280 ps, after three recorded attempts (runs/clock_tree_2.rst).
  Sign-off's own clocks check passes.
- Placement density: 72.9% (A) and 73.6% (B) against 70% after three
  attempts (runs/closure_run_2.rst, runs/closure_run_3.rst): a lower
  placer target reached 67.6% at global route but lost setup, a partial
  blockage moved the peak to the next bin, and fewer clock-gate clones
  gave their room to hold buffers.
- Revision B at the release bars: Release 1.0's release run of revision B
  failed on rtl while it shared the machine; it has not been run again
  alone on revision B's final layout, which was not rebuilt on this
  machine (two routes of about 1 h 25 min each, one at a time). A
  release-bars run on its global-route database passed rtl with 6 points
  on random cycles (runs/release_bars.rst).
- The rtl check under load: revision A's release run beside two more
  sign-off runs left the first reading of the RTL for a second one
  (`read_slang-optimised`) after about 35 minutes, as Release 1.0's
  failing runs had, and failed with the same 1,333 registers and 40 macro
  inputs. With `patience = 3` it switched at the same point, so patience
  does not mend it; release runs must have the machine to themselves.
  The 7 allocator points rest on random cycles in every run; they come
  from synthesis (the same points on the placed database) and are built
  on population counts of `user_valid`. A form of those counts that the
  proof settles would shorten the first reading; it needs a new synthesis
  and layout of both revisions and was not begun.
- One mutant survives in both revisions (the scan enable of the
  queue-write clock gate inverted, which holds the gate open while no queue
  is written). The registers behind that gate feed only the queue macros'
  write data and a one-hot write select that `broadcast_valid` qualifies,
  so the mutant changes the macros' data pins only in cycles with no
  write, and no port shows it. Sign-off's mutants check simulates
  Yosys's netlist of the mutated RTL (`mutants/mutated.v`), which carries
  no assertion, and its bench rules forbid a bench from reaching inside
  the design, so the gate assertion that would show it has no place to
  act. Not mended. The command's own analysis for setting such a survivor
  aside (a RAM's pins while idle) did not finish within its limit in
  revision A's release run, and found a trace that reaches further in a
  probe on the floorplan database (runs/release_bars.rst).
- Stamps hash the `sha256sum` listing of a stage's inputs, which names each
  file by its path, the build folder's stamps included: a build folder
  moved or reached under another name rebuilds from the first stage whose
  listing names it. Revision B's release build needed its stamps computed
  again and its outputs' dates set after them (runs/release_1.0.rst).
- Release 1.0's `make signoff` resumed from a build folder whose stamps
  held. Revision A has since been rebuilt from an empty build folder at
  f0faa03 (`make gds`, same flow and sources), and its release run's
  record check found all 19 recorded figures unchanged
  (runs/release_bars.rst). Revision B has not been rebuilt from an empty
  folder on this machine.
- Weaknesses in the scripts, not mended: `flow/hold_trim.tcl` repeats the
  footprint and pin procedures of `flow/eco.tcl`, and the sign-off
  configurations of the routed and the eco databases are two copies of one
  (both are stage inputs, so an edit would change stamps that the
  release's layouts hold); the extraction recipes in the Makefile and
  `flow/revb.mk` are also two copies of one (kept as the release ran
  them); and the hold trim's closing `report_worst_slack` printed
  -553.35 ps that no path in any scene backs (runs/closure_run_3.rst).

## Using it

The project needs the machine's `signoff` command, which is the sign-off:
only its SIGNOFF PASS signs a revision off. It also needs Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU patch and
the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

    make ci            # the test command: sign-off of lock, design, bench, coverage
                       # and mutants for revision A and of lock, design, bench and
                       # mutants for revision B, the flow through placement, its
                       # checks, and the early sign-off on the placed database
    make place         # synthesis through detailed placement, into build/
    make gds           # on through the tree, routing, the timing ECO, fill and GDS
    make signoff       # both revisions to GDS, the sign-off run of each, our checks
    make views         # hand-off views of both revisions, and their check
    make revb-place    # revision B from revision A's grid database through placement
    make ir            # the flow's own drop analysis and map of the final layout
    make layout-picture

`.ci/run` installs what the checks use and runs `make ci`. Stages are redone
when the content of their inputs changes. `build/` holds every product and is
never committed. `make signoff` also runs our own checks on each final
layout: the floorplan and scan targets, the SLVT share, the four-state
simulation, the scan shift simulation and the clock figures
(`scripts/clock_figures.sh`), and for revision B the frozen comparison with
revision A. Each of them is seen to reject a bad input from `tests/cases/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | revision A's SystemVerilog RTL, one module per file, `fm_pkg` with the sizes |
| `tb/`, `model/` | the self-checking testbench and the transaction-level reference model, macro and clock-gate models |
| `eco/` | revision B as patches to the RTL, model and bench, applied by `make revb-src` |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan on, revision B's flow (`revb.mk`) and the views (`views.mk`) |
| `scripts/` | our own checks: four-state, scan shift, clock figures, views check, drop map |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Release 1.0

Release 1.0 is commit d1a7f50: the RTL, revision B's patches, the flow of
ca17d3b (the eco stage, the route from the guides and the hold trim), the
constraints, both sign-off configurations and the pending list as they are
there. Later commits add records and documents only.

`make signoff` ran in a clone of main at d1a7f50 with no local change. Its
build folder held the third closure run's final layouts of both revisions,
and every stage's content stamp, recomputed at d1a7f50, equalled the
stored one, so no stage was rebuilt; revision B's folder was linked in and
its stamps recomputed under the new name (runs/release_1.0.rst, "Build
folder"). `signoff run ... --release` ran once on each level in the same
clone; revision B's first release run was killed by the out-of-memory
killer with no verdict and was run again. The lock, which the clone
cannot see, passed in the project's checkout at d1a7f50.

| revision | make signoff | --release | pending rows | signed off |
|---|---|---|---|---|
| A | SIGNOFF PASS, 28 passed; our final-check (density 72.9%) and clock-figures (343.3 ps) fail | beside two more sign-off runs: SIGNOFF FAIL, 27 passed, rtl failed; alone, on the layout rebuilt from an empty folder: SIGNOFF PASS, 29 passed (runs/release_bars.rst) | clock-figures, final-check | yes, at the plain and the release bars |
| B | SIGNOFF PASS, 29 passed; our revb-final-check (73.6%) and revb-clock-figures (339.8 ps) fail | beside other runs: SIGNOFF FAIL, 28 passed, rtl failed; not yet run alone | revb-clock-figures, revb-final-check | at the plain bars yes; at the release bars not yet |

An earlier release candidate, 689e504, gave SIGNOFF FAIL at the release
bars in both revisions (A: electrical; B: no final layout then); its record
is kept in runs/release_1.0.rst.
