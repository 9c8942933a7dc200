# pdec: predecode and branch-mark cache

`pdec` scans instruction cache lines as the L2 delivers them, marks the
instruction starts and the first two branches of every 16-byte chunk of
x86-64 code, keeps the marks in 16 SRAM macros beside the 64 KB instruction
cache, and returns the marks of a 32-byte fetch window every cycle. It also
carries the core's 49-bit redirect bus across the block, and has an
AHB-Lite slave for control and debug reads. One instance sits in each core.
It is built flat in ASAP7 at 1.0 GHz.

![routed layout](runs/layout_eco1_small.png)

The routed layout of release 1.2 (`runs/layout_eco1.png`, drawn by `make
eco-layout-images` from the ECO's final DEF, in a build whose GDS has
signoff_13's SHA-256, 992311a4...): layout_8 (release 1.1, built at
commit b669240 with the flow of commit 2ea78b8, `runs/layout.png`) cell
for cell, with the ECO's 39 changed nets, which at this scale look the
same. It shows two rows of eight macros with banks 0 to 3 from west to east, the fill
pipeline in the west region, fetch align in the east region, the keep-out
in the central channel at two thirds of the width, and the signal pins in
the order of the pin plan on the west, east and north edges.

## Release 1.2

Release 1.2 is release 1.1's routed database with one new register field,
`CTRL[3]` `marks_off`, added by a metal-only ECO on the spare cells at
commit 486d123 (`runs/eco1.rst`). While the core sees the field at 1,
every fetch returns no valid chunk and everything else works as with it
at 0. `make signoff` on a clean clone of that commit, with an empty build
folder, rebuilt release 1.1's database, found its final DEF equal to the
released one by SHA-256, ran the ECO and gave SIGNOFF PASS for both
`pdec` (30 checks) and `pdec_eco1` (31 checks), each with the record
and the lock compared. `signoff run signoff/pdec_eco1.toml --release` on
the same build gave SIGNOFF PASS (31 checks). The record's rows of
`pdec_eco1` were written before them by a `--record` run on the same
layout (`signoff_11`). After the bench's random runs began to set
`marks_off` and the DRC draws reached every changed window, `make
signoff` was run again on a clean clone of commit e96167a (`signoff_13`:
SIGNOFF PASS for `pdec`, 30 checks, and `pdec_eco1`, 31 checks, record and
lock compared; the ECO's GDS has the same SHA-256, 992311a4...) and
`--release` on its build (`signoff_13r`: SIGNOFF PASS, 31 checks). The
1.2 figures below come from signoff_13 and signoff_13r, which read the
same as signoff_12 and signoff_12r, and from the DRC draws of
`runs/eco1_drc.rst` (`runs/eco1.rst`); the 1.1 figures are release 1.1's (layout_8,
commit b669240) and the 1.0 figures release 1.0's (layout_6, commit
471e5d3).

| Item | Target | 1.0 (layout_6) | 1.1 (layout_8) | 1.2 (eco1) | Run |
|---|---|---|---|---|---|
| Fetch request to marks | 6 cycles at most | 6 | 6 | 6 | bench, every run |
| Last fill beat to marks readable | 10 cycles at most | 8 | 8 | 8 | bench, every run |
| Redirect feedthrough | 3 cycles at most | 3 | 3 | 3 | bench, every run |
| Fetch windows per cycle | 1.0 at least | 1.00 | 1.00 | 1.00 | bench `workload` |
| Scan cycles per 32-byte window | 1.0 at most | 1.00 | 1.00 | 1.00 | bench `workload` |
| Cells | about 50,000 | 47,868 synthesized, 63,925 routed, 462 spare cells | 47,868 synthesized, 62,853 routed, 462 spare cells | 47,979 synthesized from the patched RTL, 62,853 routed as in 1.1, 13 of the 462 spare cells joined | sign-off `size`, `make final` |
| Pins in bit order, one pitch per edge, feedthrough straight | the pin plan | no: 108 backward steps in `fill_data`, 40 of 48 feedthrough bits off | every bus in order, 0.192 um on each edge, 49 of 49 feedthrough pins straight | as 1.1: pins and pin order frozen | `make check-floorplan` |
| Placed setup WNS, SS | within about 5% of the period | +20.5 ps before any repair (none ran) | -62.5 ps before repair (parity tree), +51.2 ps after the placement's repair | no placement: metal-only | `runs/layout_8.rst` |
| Setup, SS, both modes | met | +20.7 ps func, +376.8 ps shift | +9.9 ps func, +510.0 ps shift | +9.9 ps func, +510.1 ps shift | sign-off `slack` |
| Hold, FF, both modes | met | +20.8 ps | +21.5 ps | +21.5 ps | sign-off `slack` |
| Flow's own final setup and hold | met with 20 ps margin | +20.2 ps, +21.3 ps | +20.0 ps, +22.1 ps | +20.0 ps, +22.1 ps (ECO stage); +9.0 ps setup on sign-off's extraction | `make final` |
| Port groups at sign-off, against their budgets | met | worst +32.6 ps (fill inputs) | worst +17.5 ps (fill inputs), every group met | worst +17.5 ps (fill inputs), every group met | `runs/layout_8.rst` |
| Paths from an input to an output | none | none | none | none | sign-off `slack`, `make final` |
| Port registers against the mean clock arrival | 30 ps | 9.4 ps | 14.5 ps | 14.5 ps | sign-off `clocks` |
| SLVT share | 28% at most | 1.2% | 0.9% | 0.9% | `make check-layout` |
| Starting utilization | 52% | 52.0% | 52.0% | 52.0% | `make check-floorplan` |
| Outline | 280.044 x 126.36 um, frozen | 35,386 um2 | 35,386 um2 | 35,386 um2 | sign-off `goals` |
| Static IR drop, 1.5 mW per macro | 3% per rail | 2.14% | 2.01% | 2.01% | sign-off `ir` |
| Workload power, leakage | reported | 44.3 mW, 2.09 mW | 44.2 mW, 2.09 mW | 44.2 mW, 2.09 mW | sign-off `power` |
| Total wire length | reported | 663,008 um | 663,056 um | 663,366 um | sign-off `routing` |
| Bus stations against the plan | within 10 um | worst 3.8 um | worst 4.5 um | worst 4.5 um | `make check-stations` |
| Keep-out | no cell, M1 to M3 free | 0 cells, 0 wires; open in the LEF | 0 cells, 0 wires; open in the LEF | 0 cells, 0 wires; open in the LEF | `make check-layout`, `make check-views` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, control 95.0% | 96.7%, control 95.0% | 96.7%, control 95.0% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 99.2% | 100%, 99.2% | 100%, 99.2% | sign-off `coverage` |
| Cells added, removed, moved, resized by the ECO | none, metal-only | | | 0, 0, 0, 0 | sign-off `frozen`, goals |
| Layers changed by the ECO | as few as the new routes need | | | M2 to M7 and their vias; M1, M8, M9 and the grid unchanged | `runs/eco1.rst` |
| DRC windows that hold a changed shape | every one checked | | | 43 of 43 in sign-off's 14 draws (release run, seeds 2, 3, 4, 8, 10, 41, 115, 126, 127, 153, 166, 167, 314; 0 violations each), 265 of 377 windows in all; the own check on the kit's deck, which counts the rules that sign-off does not judge: 40 gain no marker, 3 gain 2 markers of M4.S.5 (a listed miss) | `runs/eco1.rst` |

### Release notes, 1.2

For the core's integration team: one register field is new, and the
block's boundary did not move.

- New: `CTRL[3]` `marks_off`, read and write, reset 0 by `hresetn`, read
  back at `CTRL[3]`. While the core sees it at 1, every fetch returns no
  valid chunk (`mark_chunk_valid` 00 and every mark 0). Fills, line valid
  bits, `fill_done`, debug reads, invalidate-all, parity checking,
  `fetch_ready` and every latency are as with it at 0, and clearing it
  invalidates nothing. It takes effect within five core cycles after the
  data phase of its write. A write that clears it together with
  `CTRL.enable` can let up to two fetches show stored marks, so clear
  enable first (the interface, Control registers and Where requests
  meet).
- Changed in the layout: wires and vias on M2 to M7 (VIA12 to VIA67) of
  39 nets, 13 of them new, in 43 of the die's 377 DRC windows; 13 spare
  cells joined to the function; three spare flops moved to free-running
  clock leaves and into scan chains 5 and 7, which are now 1,365 and 133
  flops long.
- Changed in the views: the timing models only. 22 arcs at SS and 16 at
  FF moved by more than 5 ps, all on the AHB-Lite side: the setup of
  `hwdata[3]` (+49.3 ps at SS), of `haddr` (up to +17.5 ps) and of
  `hresetn` (+10.3 ps), a few hold arcs, and the clock to output of
  `hrdata[2]` (up to 10.9 ps). The committed views of 1.2 are under
  `views/eco1/`; `views/` keeps release 1.1's.
- Not changed: the pins and their order, the outline, the keep-out, the
  supply pins and the M8 and M9 grid, every cell and its place (the base
  layers), the abstract (byte for byte), every other register field, the
  constraints and port budgets.
- Release 1.1 stays buildable, and is the ECO's start: `make layout` builds
  its database, `make signoff-base` signs it off alone, and `make signoff`
  signs off both releases. `make eco-start` compares its final DEF with the
  SHA-256 in `eco/`.

## Release 1.1

Release 1.1 is the layout of commit b669240 (layout_8): the netlist,
outline and constraints of release 1.0 on a new layout whose signal pins
follow the pin plan of the specification (Floorplan, Pin plan). `make
signoff` on a clean clone of that commit, with an empty build folder, gave
SIGNOFF PASS (30 checks, the record and the lock compared), and `signoff run
signoff/pdec.toml --release` on the same build gave SIGNOFF PASS (30
checks, the lock compared, nothing open). The record (`runs/signoff.csv`)
was renewed before them by a `--record` run on the same layout
(`signoff_8`). The 1.1 figures in the table above come from the release
runs (`runs/signoff_8.rst`) unless the run column names another.

### Release notes, 1.1

For the core's integration team: every signal pin moved, and nothing else
at the block's boundary did.

- Moved: all 817 signal pins, to the slots of the pin plan (the
  specification, Floorplan, Pin plan; the integration notes, Outline and
  pins, list every pin with its edge, layer and centre). Every bus now
  ascends bit by bit at 0.192 um, its even bits on M4 and odd bits on M6
  (M5 and M7 on the north edge). The interfaces keep their edges. The
  redirect in and out moved from the south ends of the west and east edges
  to 43.98 to 53.20 um on both, at equal heights and layers bit for bit.
  The fill, AHB-Lite, fill-done, fetch-request and mark spans moved within
  their edges, and the north edge's ports stand at 137.87 to 141.90 um.
- Rebuilt: the abstract (`views/pdec.lef`, new pin rectangles; its VDD
  and VSS pins and its obstructions are byte for byte those of 1.0) and
  the SS and FF models (`views/pdec_ss.lib`, `views/pdec_ff.lib`, new arc
  values from the new layout, same pins and arcs).
- Not changed: the outline (280.044 x 126.36 um), the keep-out and what
  the abstract leaves open over it, the supply pins on the M9 straps, the
  RTL and the synthesized netlist (47,868 cells), the constraints and every
  port budget, the clocks and the reset behaviour. The routed netlist
  differs in the buffers and sizes that the layout chose.
- Release 1.0 stays buildable: `make signoff` on a clean clone of commit
  471e5d3 rebuilds it and compares it with the record of that commit.

`make views` writes the hand-off views under `build/pdec/views/`: the GDS
(`pdec.gds`), the abstract (`pdec.lef`), the timing models at SS and FF
(`pdec_ss.lib`, `pdec_ff.lib`), the netlist (`pdec.v`), the parasitics
(`pdec.spef`) and the constraints (`pdec.sdc`). The abstract and the two
models are also committed under `views/`, and sign-off's `rebuilt` check
shows them equal to the ones just built. The netlist, GDS and SPEF are
built, not committed. `doc/integration.rst` is the reference for the
core's integration team: pins, keep-out, clocks, port timing, resets,
power, scan, spare cells and the known limits.

### Release 1.0

Release 1.0 is the layout of commit 471e5d3 (layout_6): `make signoff` on
a clean clone gave SIGNOFF PASS (29 checks) and `--release` on the same
build SIGNOFF PASS (30 checks), recorded in `runs/signoff_5.rst`. Its
pins followed no bit order inside each interface's span.

## Status

Closed: every target in the table, for release 1.2 (eco1) as for releases
1.1 and 1.0. Sign-off's seeded DRC draws on the ECO's GDS reached all 43
windows that hold a changed shape, each draw with 0 violations; the own
check on those windows, which also counts the rules that sign-off does
not judge, fails on three with M4.S.5 markers, listed as a miss (below). SIGNOFF PASS for `pdec` and `pdec_eco1` from a clean checkout,
and for `pdec_eco1` in the release run on the same build. The ECO is
metal-only: sign-off's frozen table finds no cell added, removed, moved or
resized, the pins, outline, clock tree (but the three listed sinks) and
the M8 and M9 grid unchanged. The pin plan stands in the specification (Floorplan, Pin
plan); the floorplan check holds the layout and the specification's table
to it, and fails in CI on a copy with two bus bits swapped and on a copy
whose redirect out is off the redirect in's heights. `signoff/pending` holds one
row of the project's own (`own:eco-drc-windows:M4.S.5`, a key that names
no sign-off check): the M4.S.5 markers that `make eco-drc-windows` finds
in three changed windows. Sign-off passes and reads the row as the
project's; `--release` on release 1.2's build with the row in place gave
SIGNOFF PASS (31 checks). Nothing stands in `tb/pending`. The outline is frozen at 280.044 x
126.36 um (a goal of the locked limits). The RTL of releases 1.0 and 1.1
is `rtl/`; release 1.2's is `rtl/` with `eco/rtl.patch` applied.

Open or weak, each with its reason:

- Flow against sign-off: on layout_8 (and release 1.2) the flow's final
  view reads setup +20.0 ps and sign-off +9.9 ps. Nearly all of it lies on
  `net6357`, the last net of `u_len_decode.prefix_1[36]` to `len[106]`,
  which runs 82 um on M6 in the strip above the top row; the flow's
  extractor gives it no coupling to the M4 wires under it there (4.75
  against 8.77 fF). No per-layer factor mends it; a blockage in that strip
  or timing there on sign-off's extractor is left to the next layout
  release (`runs/eco1.rst`). The ECO stage times its own paths on
  sign-off's extractor.
- The flow's timer prices an output delay against its reference register
  the other way round from sign-off's, 25 to 37 ps pessimistic at SS on an
  output path; the output paths have at least 247 ps of setup at
  sign-off, so this binds nothing (`runs/correlation.rst`).
- The parity tree behind the bank read select has no place of its own
  between bank 1 and the bank mux station, and its placed slack moves with
  any change of the placement (+41.5, +1.2 and -62.5 ps before repair on
  layouts 6, 7 and 8); on layout_8 the placement's repair ran.
- The worst port path is `fill_last` into the enable of the fill's first
  clock gate, 150 um from the west edge: +17.5 ps at sign-off on layout_8,
  +32.6 ps on layout_6. Port register skew rose from 9.4 to 14.5 ps
  (limit 30 ps).
- Two mutants survive: the enable synchronizer's first-stage reset (it
  changes the core's enable for one cycle after a core reset while
  `CTRL.enable` is 0; every line is invalid then, and a fill taken in that
  cycle is cancelled when the enable falls, so the ports never show it) and
  the fabric tag toggle (redundant behind the waits after a fabric reset
  and after every withdrawal).
- Test mode is simulated with `scan_en` at 0 and in the stitched netlist's
  shift (`make check-scan`); the top-level bench runs 32-byte windows only,
  and the 16-byte port rules are checked in the unit bench alone.
- Opcode values at window bytes 32 to 45 (the lookahead) are reached by one
  prefix run per line, so the case lines do not put every opcode value at
  every lookahead position.
- DRC ran on 259 of the die's 377 windows on layout_8 (the release runs'
  draw and the draws of seeds 2 to 14, each with 0 violations); the other
  118 were not checked, 81 of them over the macro rows. Each draw added
  few new windows (4 to 8 for the last four); the windows are listed in
  `runs/drc_windows_layout_8.txt` (`runs/signoff_8.rst`). On release 1.2
  sign-off's 14 draws (the release run's and seeds 2, 3, 4, 8, 10, 41,
  115, 126, 127, 153, 166, 167 and 314, each with 0 violations) checked
  265 of 377 windows and all 43 that hold a changed shape; the last seven
  seeds were chosen by reading the windows that sign-off writes at the
  start of a run, on 255 seeds (`runs/eco1_drc.rst`). The project's own
  check (`make eco-drc-windows`), which runs the kit's deck on each changed
  window of both releases and counts every rule, fails on windows 13 11,
  18 11 and 18 12, where the ECO's M4 wires add two markers each of
  M4.S.5 (parallel run on adjacent tracks, a rule that the router is not
  given and sign-off does not judge). Listed as a miss (`runs/eco1.rst`).
- The fakeram view is typical only, so every figure on a path through a
  macro is an estimate. The kit's extraction rules hold one corner, so the
  SS and FF models use the same parasitics; `views/README.rst` estimates
  the error (up to 40 ps on an arc).
- The LEF keeps M4 to M9 closed over the keep-out: the block reserves no
  route for the sensor's signals or supplies, which stays an open point for
  the core (`doc/integration.rst`).
- Spare flops take the gated clock of the nearest function flop and are on
  no scan chain, so an ECO that needs a free-running clock rewires the
  clock pin too, as release 1.2 did for its three. 449 spare cells are
  left, 39 of them flops.
- Release 1.2's bench: the window of `CTRL.enable` stays six core cycles where the interface gives
  five, and sign-off's mutant draw held no mutant in the new logic; the
  hand-made mutants of the new logic were run in scratch copies, and the
  one that survived (the core synchronizer's reset value) is hidden by the
  core reset's clearing of every line. The random runs set and clear
  `marks_off` among their other traffic (13 and 17 times for seeds 1 and
  2 in `make eco-bench`) and fail if they never do. Scratch copies that
  delay the core's enable by one or two more edges passed the bench, and
  one with three more failed only on the check of enable and `marks_off`
  cleared in one write (`tb/README.rst`).
- Duplicates: the port lists and test set-up blocks of the benches repeat;
  folding the set-up into helpers would hide which traffic each run drives.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test against an independent disassembler, the unit
benches, `signoff run signoff/pdec.toml --only
lock,design,bench,mutants,coverage`, the same for release 1.2's patched RTL
and bench (`make eco-bench`, `signoff/pdec_eco1.toml`), the flow from
synthesis through global
placement with its own checks (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies), the
equivalence proof of the placed netlist against the RTL, the floorplan
check (the pin plan among its items), the station, layout, scan shift,
four-state reset and reset-port checks, each with the inputs on which it
must fail, and `signoff run --early` on the placed DEF.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC under
`build/pdec/views/`), runs the own checks on the routed layout (the view
checks among them) and the whole sign-off of release 1.1 (`make
signoff-base` stops there). It then checks that release 1.1's DEF is the
released one (and that the comparison fails on one changed byte), applies
the patches of `eco/` to a copy of the sources, synthesizes and proves the
copy, runs the ECO on release 1.1's database (views under
`build/pdec_eco1/views/`), the scan shift with the new chains (and with the
old lengths, which must fail), the view, layout and station checks, and
the sign-off of `pdec_eco1`. `make views-commit` copies
the abstract and the two models into `views/`, and `make
integration-figures RUN=... COMMIT=...` writes the tables of the
integration notes and the list of every signal pin from a sign-off run.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence
use the tools listed in `tools/README.rst`, with OpenROAD, KLayout and
Python 3 for the rest. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`). The model's test imports `capstone` from
PyPI, which `.ci/run` installs.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, bus plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and unit benches |
| `model/` | reference model in Python and its test |
| `tests/` | generated case files and the inputs of the own checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | layout scripts in OpenROAD commands |
| `scripts/` | the project's own layout checks |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs, run records, layout pictures |
| `views/` | committed hand-off views: abstract and SS and FF timing models (release 1.1; release 1.2's under `views/eco1/`) |
| `eco/` | release 1.2's patches (RTL, testbench) and the SHA-256 of release 1.1's final DEF |
