# pdec: predecode and branch-mark cache

`pdec` scans instruction cache lines as the L2 delivers them, marks the
instruction starts and the first two branches of every 16-byte chunk of
x86-64 code, keeps the marks in 16 SRAM macros beside the 64 KB instruction
cache, and returns the marks of a 32-byte fetch window every cycle. It also
carries the core's 49-bit redirect bus across the block, and has an
AHB-Lite slave for control and debug reads. One instance sits in each core.
It is built flat in ASAP7 at 1.0 GHz.

![routed layout](runs/layout_small.png)

The routed layout of layout_8 (release 1.1, built at commit b669240 with
the flow of commit 2ea78b8): two rows of
eight macros with banks 0 to 3 from west to east, the fill pipeline in the
west region, fetch align in the east region, the keep-out in the central
channel at two thirds of the width, and the signal pins in the order of
the pin plan on the west, east and north edges.

## Release 1.1

Release 1.1 is the layout of commit b669240 (layout_8): the netlist,
outline and constraints of release 1.0 on a new layout whose signal pins
follow the pin plan of the specification (Floorplan, Pin plan). `make
signoff` on a clean clone of that commit, with an empty build folder, gave
SIGNOFF PASS (30 checks, the record and the lock compared), and `signoff run
signoff/pdec.toml --release` on the same build gave SIGNOFF PASS (30
checks, the lock compared, nothing open). The record (`runs/signoff.csv`)
was renewed before them by a `--record` run on the same layout
(`signoff_8`). The 1.1 figures below come from the release runs
(`runs/signoff_8.rst`) unless the run column names another; the 1.0
figures are those of release 1.0 (layout_6, commit 471e5d3).

| Item | Target | 1.0 (layout_6) | 1.1 (layout_8) | Run |
|---|---|---|---|---|
| Fetch request to marks | 6 cycles at most | 6 | 6 | bench, every run |
| Last fill beat to marks readable | 10 cycles at most | 8 | 8 | bench, every run |
| Redirect feedthrough | 3 cycles at most | 3 | 3 | bench, every run |
| Fetch windows per cycle | 1.0 at least | 1.00 | 1.00 | bench `workload` |
| Scan cycles per 32-byte window | 1.0 at most | 1.00 | 1.00 | bench `workload` |
| Cells | about 50,000 | 47,868 synthesized, 63,925 routed, 462 spare cells | 47,868 synthesized, 62,853 routed, 462 spare cells | sign-off `size`, `make final` |
| Pins in bit order, one pitch per edge, feedthrough straight | the pin plan | no: 108 backward steps in `fill_data`, 40 of 48 feedthrough bits off | every bus in order, 0.192 um on each edge, 49 of 49 feedthrough pins straight | `make check-floorplan` |
| Placed setup WNS, SS | within about 5% of the period | +20.5 ps before any repair (none ran) | -62.5 ps before repair (parity tree), +51.2 ps after the placement's repair | `runs/layout_8.rst` |
| Setup, SS, both modes | met | +20.7 ps func, +376.8 ps shift | +9.9 ps func, +510.0 ps shift | sign-off `slack` |
| Hold, FF, both modes | met | +20.8 ps | +21.5 ps | sign-off `slack` |
| Flow's own final setup and hold | met with 20 ps margin | +20.2 ps, +21.3 ps | +20.0 ps, +22.1 ps | `make final` |
| Port groups at sign-off, against their budgets | met | worst +32.6 ps (fill inputs) | worst +17.5 ps (fill inputs), every group met | `runs/layout_8.rst` |
| Paths from an input to an output | none | none | none | sign-off `slack`, `make final` |
| Port registers against the mean clock arrival | 30 ps | 9.4 ps | 14.5 ps | sign-off `clocks` |
| SLVT share | 28% at most | 1.2% | 0.9% | `make check-layout` |
| Starting utilization | 52% | 52.0% | 52.0% | `make check-floorplan` |
| Outline | 280.044 x 126.36 um, frozen | 35,386 um2 | 35,386 um2 | sign-off `goals` |
| Static IR drop, 1.5 mW per macro | 3% per rail | 2.14% | 2.01% | sign-off `ir` |
| Workload power, leakage | reported | 44.3 mW, 2.09 mW | 44.2 mW, 2.09 mW | sign-off `power` |
| Total wire length | reported | 663,008 um | 663,056 um | sign-off `routing` |
| Bus stations against the plan | within 10 um | worst 3.8 um | worst 4.5 um | `make check-stations` |
| Keep-out | no cell, M1 to M3 free | 0 cells, 0 wires; open in the LEF | 0 cells, 0 wires; open in the LEF | `make check-layout`, `make check-views` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, control 95.0% | 96.7%, control 95.0% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 99.2% | 100%, 99.2% | sign-off `coverage` |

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

Closed: every target in the table, for release 1.1 (layout_8) as for
release 1.0. SIGNOFF PASS from a clean checkout and in the release run on
the same build. The pin plan stands in the specification (Floorplan, Pin
plan); the floorplan check holds the layout and the specification's table
to it, and fails in CI on a copy with two bus bits swapped and on a copy
whose redirect out is off the redirect in's heights. Nothing stands in
`signoff/pending` or `tb/pending`. The outline is frozen at 280.044 x
126.36 um (a goal of the locked limits), and the RTL is that of release
1.0.

Open or weak, each with its reason:

- Flow against sign-off: on layout_8 the flow's final view reads setup
  +20.0 ps and sign-off +9.9 ps. The worst sign-off path
  (`u_len_decode.prefix_1[36]` to `len[106]`) reads +22.4 ps in the flow;
  nearly all of the 12.5 ps lies on its last net, whose extraction differs.
  On layout_6 the two views were within 0.5 ps. The extraction rules'
  per-layer scale was fitted on layout_4 and not fitted again; the margins
  stay those of release 1.0 (`runs/layout_8.rst`).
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
  `runs/drc_windows_layout_8.txt` (`runs/signoff_8.rst`).
- The fakeram view is typical only, so every figure on a path through a
  macro is an estimate. The kit's extraction rules hold one corner, so the
  SS and FF models use the same parasitics; `views/README.rst` estimates
  the error (up to 40 ps on an arc).
- The LEF keeps M4 to M9 closed over the keep-out: the block reserves no
  route for the sensor's signals or supplies, which stays an open point for
  the core (`doc/integration.rst`).
- Spare flops take the gated clock of the nearest function flop and are on
  no scan chain, so an ECO that needs a free-running clock rewires the
  clock pin too.
- Duplicates: the port lists and test set-up blocks of the benches repeat;
  folding the set-up into helpers would hide which traffic each run drives.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test against an independent disassembler, the unit
benches, `signoff run signoff/pdec.toml --only
lock,design,bench,mutants,coverage`, the flow from synthesis through global
placement with its own checks (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies), the
equivalence proof of the placed netlist against the RTL, the floorplan
check (the pin plan among its items), the station, layout, scan shift,
four-state reset and reset-port checks, each with the inputs on which it
must fail, and `signoff run --early` on the placed DEF.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC under
`build/pdec/views/`), runs the own checks on the routed layout (the view
checks among them) and then the whole sign-off. `make views-commit` copies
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
| `views/` | committed hand-off views: abstract and SS and FF timing models |
