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

*Revision A's final layout of the current RTL (runs/register_port_reset.rst):
queue cluster (q0 to q15) and payload banks along the south edge, bitmap,
station and sequence tables in the north-west, PHY pins on the east edge.
The routed picture is runs/routed_layout.png; the drop map runs/ir_map.png
is still the closure run's.*

## Status

Both revisions of the current RTL pass the sign-off command at the plain
and the release bars. The design is not signed off, because our clock
figures and placement density miss their targets (see "Closed and open").

The final layouts of both revisions are of the RTL of a8c029c (revision
B with its patches in `eco/`) and the constraints of ebf82b2. Revision A: `signoff run signoff/fulmar_mudl.toml
--release` gave `SIGNOFF PASS fulmar_mudl: 29 passed` on its final layout
at 86173c7 (runs/register_port_reset.rst, "Revision A at the release
bars"); with the flow of bffde0a and later its final odb, DEF and netlist
are byte-identical to that layout's, and its GDS differs only in the dates
of its records. Revision B: `signoff run signoff/fulmar_mudl_revb.toml -D
build=build --release` gave `SIGNOFF PASS fulmar_mudl-revb: 30 passed` on
its final layout at bffde0a ("Revision B at the release bars"). At
c9d89ef, plain runs (no `--release`, no `--record`) of both levels on the
same layouts gave `SIGNOFF PASS fulmar_mudl: 29 passed` and `SIGNOFF PASS
fulmar_mudl-revb: 30 passed` ("Plain runs of both revisions").

Our own targets are not all met, and each miss stands in `signoff/pending`
with its figure and cause: the clock figures (latest register at 388.6 ps
in revision A's layout and 429.5 ps in revision B's, against 280 ps) and
placement density (73.7% and 74.8%, against 70%), each after three
recorded attempts. Our other checks pass on both layouts, among them the
`scan_en` timing check.

Release 1.0 (d1a7f50, section "Release 1.0") passed the sign-off command
in both revisions on the RTL before a8c029c at the plain bars, and in
revision A also at the release bars (runs/release_bars.rst).

Revision B is specified, reviewed (doc/design_review.rst, B1 to B11),
patched in `eco/` and built from revision A's grid database. Its final
layout equals revision A's in outline, rows, pins, macros, taps, supply
shapes and vias (0 differences).

## Targets and results

Revision A's figures come from the sign-off runs on its final layout of
the current RTL (flow of 9c015d6; `--record` at 9c015d6, then
`--release` at 86173c7, which only removed the two obsolete pending rows)
and our checks on it. Revision B's come from the sign-off runs on its
final layout after the eco fix stage (flow of bffde0a; `--record` and
`--release` at bffde0a) and our checks on it
(runs/register_port_reset.rst). Figures that rest on an SRAM arc use the
kit's typical-only macro views and are estimates.

| target | limit | revision A | revision B |
|---|---|---|---|
| setup, func, 5% OCV | slack >= 0 | +14.08 ps SS, +136.1 TT, +187.0 FF | +8.31 ps SS, +119.6 TT, +163.4 FF |
| hold, every mode and corner | slack >= 0 | +1.07 ps FF, +8.67 TT, +16.46 SS (trimmed) | +0.89 ps FF, +8.72 TT, +17.83 SS (delay cells of the eco fix stage) |
| static IR drop | <= 3% per rail | 2.63% (18.4 mV) at 179.8 mW | 2.63% (18.4 mV) at 179.8 mW |
| data slew and load | Liberty's 320 ps and limits | no pin over (worst 306.3 ps at SS) | no pin over (worst 319.7 ps at FF, 301.7 ps at SS) |
| clock-pin slew | <= 60 ps at TT | 35.9 ps | 36.0 ps |
| port skew at port registers | within 5% of the period of the mean arrival | 58.3 ps at SS against 58.8 ps (an ingress chain register, early side) | 49.9 ps at FF, 44.7 ps at SS |
| core_clk insertion at SS | latest register <= 280 ps | 230.7 to 388.6 ps, mean 294.6 ps (open) | 234.2 to 429.5 ps, mean 305.5 ps (open) |
| port budgets, drivers, loads, derates | as the specification | sdc, constrained, exceptions pass | sdc, constrained, exceptions pass |
| `scan_en` in the shift budget | slack >= 0 to the loads of both clocks | setup +5,067.9 ps (core_clk), +5,519.6 ps (reg_clk); hold +153.0 ps, +32.4 ps (`make scan-enable-timing`) | setup +4,738.6 ps (core_clk), +5,336.7 ps (reg_clk); hold +260.5 ps, +35.4 ps (`make revb-scan-enable-timing`) |
| assembler throughput | >= 1 word per cycle | 1.0 | 1.0 |
| plan latency x evaluators | <= 160 | 47 x 2 = 94 | 47 x 2 = 94 |
| planned size | corrected to the design (doc/spec.rst, Sizes) | 54,744 synthesized, 74,799 placed with taps | 55,370 synthesized, 75,372 placed |
| utilization | <= 56% | 54.5% final | 54.6% final |
| placement density | <= 70% in every 20 um bin | 73.7% in one bin (open, three attempts) | 74.8% in one bin (open) |
| SLVT share | <= 32% of cells | 8.7% (`make vt-share`) | 11.4% (`make revb-vt-share`) |
| routing | no overflow, no violation | 0 overflow at global route; 0 router markers; 0 DRC markers; lvs passes | 0 overflow; 0 router, 0 DRC markers; lvs passes |
| logic equivalence | final netlist equals synthesis and RTL | equiv passes; rtl passes with 7 of 55,592 points on random cycles, at the plain and the release bars | equiv passes; rtl passes with 6 of 55,600 points on random cycles, at the plain and the release bars |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 100%, 99.7% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| scan shift, four-state | every chain flushes, no unknown control output | 17 chains pass; pass at 1455.2 ns | 17 chains pass |
| frozen design | revision A's outline, pins, macros, grid | - | 0 differences against revision A's final layout (rows, pins, macros, taps, supply shapes, vias); sign-off's frozen check passes |
| hand-off views | each view timed against the block | views check passes at SS, TT and FF (20 port checks a corner within 12 ps; `make views`) | views check passes at SS, TT and FF (the same) |

## Closed and open

Closed: the specification, interface, design review and integration notes
(`doc/`), the reference model and testbench, the RTL with the register
port's reset edge mended, revision B's patches, constraints by mode with
`scan_en` timed to the loads of both clocks, the flow from synthesis to GDS
for both revisions with the eco stage, the eco route from the guides, the
trim on the routed database (hold by slower and slew by faster Vt twins)
and the eco fix stage after it (delay cells and stronger drivers, routed
incrementally), the eco stage's port skew moves, the supply grid sized
from the workload's current, and both revisions' layouts of the current
RTL, each passing the sign-off command at the plain and the release
bars.

Open (the first two stand in `signoff/pending`; the others are not rows
that the sign-off command reads):

- Clock figures: the latest register at 388.6 ps in revision A's layout
  and 429.5 ps in revision B's (343.3 ps on Release 1.0's layout of
  revision A) against 280 ps, after three recorded attempts
  (runs/clock_tree_2.rst).
  Sign-off's clock slew passes.
- Placement density: 73.7% (A's layout) and 74.8% (B's layout of the
  current RTL) against 70% after three attempts (runs/closure_run_2.rst,
  runs/closure_run_3.rst):
  a lower placer target reached 67.6% at global route but lost setup, a
  partial blockage moved the peak to the next bin, and fewer clock-gate
  clones gave their room to hold buffers.
- Revision A's release run passed with the rtl check's 7 allocator points
  on random cycles, and revision B's with 6; a form of the allocator's
  population counts that the proof settles was not begun. Release runs
  must have the machine to themselves (runs/release_bars.rst).
- Thin margins on revision B's layout: hold +0.89 ps at FF, and the worst
  data slew 319.7 ps at FF against 320 ps, on the test enable of a clock
  gate clone (`u_assembler.g_user[1].u_user.u_gate_high.u_icg_clone_32/SE`),
  driven by the scan enable tree.
- The eco fix stage's incremental route covers the whole block in each
  pass, and the router stopped twice on DRT-1231 at flops the stage had
  not changed before the third try routed clean: 71 minutes for 15 cells
  on revision B, about as long as the route from the guides. The retry
  destroys the wires of the reported pin's net only; the recipe gives up
  after eight tries.
- The flow's own port timing after routing is not sign-off's:
  `flow/load.tcl` reads the SDC before the wires, so the reference
  register of the port budgets is chosen on timing without wires. On
  revision B's final layout that register is clocked 70 ps after the mean
  once the wires are read, so the eco stage, the trim and the final
  stage read every output's hold about 70 ps worse than sign-off does
  (the trim swapped cells on completion output paths for misses that
  sign-off does not see). Not mended: the stages would have to read the
  wires before the SDC, which changes every stage from the eco stage on
  and so both layouts.
- Revision A's port skew passes with 0.5 ps to spare (58.3 ps against
  58.8 ps, at SS), on an ingress chain register on the early side whose
  branch the eco stage's moves do not touch; moves for early registers
  are not part of the stage.
- Mutant 9 survives in both revisions (the scan enable of the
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
  footprint and pin procedures of `flow/eco.tcl`, and `flow/eco_fix.tcl`
  repeats the trim's slew report reader, a variant of its short endpoint
  search, and the eco stage's legalization of new cells beside locked
  ones and its gathering of the nets to route again, and keeps an unused
  `before` from its slew list (any edit to the stage reruns revision B's
  fix route, so these were left), and the
  sign-off
  configurations of the routed and the eco databases are two copies of one
  (both are stage inputs, so an edit reruns the eco stage and its route
  from the guides); the extraction recipes in the Makefile and
  `flow/revb.mk` are also two copies of one; and the trim's closing
  `report_worst_slack` printed -553.35 ps in the third closure run and
  -4003.92 ps on revision A's new layout, which no path backs (a fresh
  session on the same database read +13.50 ps, sign-off +13.5 ps).
- Two `make` processes in one build folder at once raced on a stamp file
  (`mv: cannot stat build/stamps/synth.sha.new`, seen with three own
  checks started together). Each process now writes its own temporary
  file, and five rounds of three concurrent runs left the stamp as it was;
  the stages themselves are not guarded against two runs at once, so run
  one `make` at a time for them.

## Using it

The project needs the machine's `signoff` command, which is the sign-off.
It also needs Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), GNU patch and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`. The design is signed off when `make signoff`
gives SIGNOFF PASS at both levels and our own checks pass.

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
simulation, the scan shift simulation, the clock figures
(`scripts/clock_figures.sh`) and the `scan_en` timing to the loads of both
clocks (`scripts/scan_enable_timing.sh`, which sign-off does not time
because it holds `scan_en` constant in each mode), and for revision B the
frozen comparison with revision A. Each of them is seen to reject a bad
input from `tests/cases/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | revision A's SystemVerilog RTL, one module per file, `fm_pkg` with the sizes |
| `tb/`, `model/` | the self-checking testbench and the transaction-level reference model, macro and clock-gate models |
| `eco/` | revision B as patches to the RTL, model and bench, applied by `make revb-src` |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan on, revision B's flow (`revb.mk`) and the views (`views.mk`) |
| `scripts/` | our own checks: four-state, scan shift, clock figures, `scan_en` timing, views check, drop map |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Release 1.0

Release 1.0 is commit d1a7f50: the RTL, revision B's patches, the flow of
ca17d3b (the eco stage, the route from the guides and the hold trim), the
constraints, both sign-off configurations and the pending list as they are
there. Commits up to 2cde5a1 add records and documents only; a8c029c
changes the RTL, ebf82b2 the constraints, 52f4a28 the trim stage,
cc0c376 and 9c015d6 the eco stage and bffde0a adds the eco fix stage, so
the current commit is not Release 1.0.

`make signoff` ran in a clone of main at d1a7f50 with no local change. Its
build folder held the third closure run's final layouts of both revisions,
and every stage's content stamp, recomputed at d1a7f50, equalled the
stored one, so no stage was rebuilt; revision B's folder was linked in and
its stamps recomputed under the new name (runs/release_1.0.rst, "Build
folder"). `signoff run ... --release` ran once on each level in the same
clone; revision B's first release run was killed by the out-of-memory
killer with no verdict and was run again. The lock, which the clone
cannot see, passed in the project's checkout at d1a7f50.

| revision | make signoff | --release | pending rows | sign-off command passes |
|---|---|---|---|---|
| A | SIGNOFF PASS, 28 passed; our final-check (density 72.9%) and clock-figures (343.3 ps) fail | beside two more sign-off runs: SIGNOFF FAIL, 27 passed, rtl failed; alone, on the layout rebuilt from an empty folder: SIGNOFF PASS, 29 passed (runs/release_bars.rst) | clock-figures, final-check | at the plain and the release bars |
| B | SIGNOFF PASS, 29 passed; our revb-final-check (73.6%) and revb-clock-figures (339.8 ps) fail | beside other runs: SIGNOFF FAIL, 28 passed, rtl failed; not yet run alone | revb-clock-figures, revb-final-check | at the plain bars; at the release bars not yet |

An earlier release candidate, 689e504, gave SIGNOFF FAIL at the release
bars in both revisions (A: electrical; B: no final layout then); its record
is kept in runs/release_1.0.rst.
