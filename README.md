# pdec: predecode and branch-mark cache

`pdec` scans instruction cache lines as the L2 delivers them, marks the
instruction starts and the first two branches of every 16-byte chunk of
x86-64 code, keeps the marks in 16 SRAM macros beside the 64 KB instruction
cache, and returns the marks of a 32-byte fetch window every cycle. It also
carries the core's 49-bit redirect bus across the block, and has an
AHB-Lite slave for control and debug reads. One instance sits in each core.
It is built flat in ASAP7 at 1.0 GHz.

![routed layout](runs/layout_small.png)

The routed layout of layout_6 (commit 471e5d3): two rows of eight macros
with banks 0 to 3 from west to east, the fill pipeline in the west region,
fetch align in the east region, and the keep-out in the central channel at
two thirds of the width.

## Release 1.0

Release 1.0 is the layout of commit 471e5d3 (layout_6). `make signoff` on a
clean clone of that commit, with an empty build folder, gave SIGNOFF PASS
(29 checks, the record compared), and `signoff run signoff/pdec.toml
--release` on the same build gave SIGNOFF PASS (30 checks, the lock
compared, nothing open). Later commits add documents and run records,
fold a repeated block of the bench into a task (the bench, mutant and
coverage checks were run again after it, with the same figures), let the
view check reuse the floorplan check's helpers (it was run again on the
release build), put the flow's extraction and second reading of the
constraints into one procedure (the ECO, leakage and final stages rebuilt
from layout_6's routed database gave a byte-identical DEF, SPEF and SDC)
and give the four-state checks one file-list function. Every figure below comes from those runs
(`signoff_6` in `runs/signoff_5.rst`) unless its run column names another.

| Item | Target | Result | Run |
|---|---|---|---|
| Fetch request to marks | 6 cycles at most | 6 | bench, every run |
| Last fill beat to marks readable | 10 cycles at most | 8 | bench, every run |
| Redirect feedthrough | 3 cycles at most | 3 | bench, every run |
| Fetch windows per cycle | 1.0 at least | 1.00 | bench `workload` |
| Scan cycles per 32-byte window | 1.0 at most | 1.00 (2 cycles a line) | bench `workload` |
| Cells | about 50,000 | 47,868 after synthesis, 63,925 routed and 462 spare cells | sign-off `size`, `make final` |
| Placed setup WNS, SS | within about 5% of the period | +20.5 ps before any repair (none ran) | layout_6, `runs/layout_5.rst` |
| Setup, SS, both modes | met | +20.7 ps func, +376.8 ps shift | sign-off `slack` |
| Hold, FF, both modes | met | +20.8 ps | sign-off `slack` |
| Flow's own final setup and hold | met with 20 ps margin | +20.2 ps, +21.3 ps | `make final`, `runs/correlation.rst` |
| Paths from an input to an output | none | none | sign-off `slack`, `make final` |
| Port registers against the mean clock arrival | 30 ps | 9.4 ps | sign-off `clocks` |
| SLVT share | 28% at most | 1.2% | `make check-layout` |
| Starting utilization | 52% | 52.0% | `make check-floorplan` |
| Outline | 280.044 x 126.36 um, frozen | 35,386 um2 | sign-off `goals` |
| Static IR drop, 1.5 mW per macro | 3% per rail | 2.14% (estimate: typical-only macro view) | sign-off `ir` |
| Workload power, leakage | reported | 44.3 mW, 2.09 mW | sign-off `power` |
| Bus stations against the plan | within 10 um | worst 3.8 um | `make check-stations` |
| Keep-out | no cell, M1 to M3 free | 0 cells, 0 wires; open in the LEF on M1 to M3 | `make check-layout`, `make check-views` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, control 95.0% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | sign-off `coverage` |

### Release notes

`make views` writes the hand-off views under `build/pdec/views/`: the GDS
(`pdec.gds`), the abstract (`pdec.lef`), the timing models at SS and FF
(`pdec_ss.lib`, `pdec_ff.lib`), the netlist (`pdec.v`), the parasitics
(`pdec.spef`) and the constraints (`pdec.sdc`). The abstract and the two
models are also committed under `views/`, and sign-off's `rebuilt` check
shows them equal to the ones just built. The abstract leaves M1 to M3 open
over the keep-out for the core's sensor and carries VDD and VSS on the M9
straps. No model has an arc from an input to an output. The netlist, GDS
and SPEF are built, not committed. `doc/integration.rst` is the
reference for the core's integration team: pins, keep-out, clocks, port
timing, resets, power, scan, spare cells and the known limits.

Changes since the fourth sign-off run: every output comes from a register
and `rst_n` reaches register inputs only, in test mode too (the interface
gives the ports' behaviour around each reset); placement needs no setup
repair; the flow's extraction is in step with sign-off's
(`runs/correlation.rst`) and the ECO stage fails unless it ends 20 ps over
setup and hold; a leakage stage moves cells to a higher Vt where slack
allows; 462 spare cells are placed for metal-only changes.

## Status

Closed: every target in the table. SIGNOFF PASS from a clean checkout, and
the release run on the same build. Nothing stands in `signoff/pending` or
`tb/pending`. The outline is frozen at 280.044 x 126.36 um (a goal of the
locked limits), and the RTL changed after the freeze only for the reset
paths of the closure work, each change with its review rows
(`doc/design_review.rst`).

Open or weak, each with its reason:

- The flow's timer prices an output delay against its reference register
  the other way round from sign-off's, 25 to 37 ps pessimistic at SS on an
  output path. The block has no path from an input to an output, and its
  output paths have at least 214 ps of setup at sign-off, so this binds
  nothing here. A near-critical output path would fail the ECO stage in
  the flow's view although sign-off passes it (`runs/correlation.rst`).
- The leakage stage spends setup down to the 20 ps margin in the flow's
  view, so many paths sit at 20 to 24 ps at sign-off and the worst one
  (the parity tree behind the bank read select, +20.7 ps) is worst by a
  picosecond or two. The extraction rules' per-layer scale was fitted on
  layout_4 and checked on two later layouts only.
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
- DRC ran on 177 of the die's 377 windows on layout_6 (the release run's
  draw and three more, each with 0 violations); the other 200 were not
  checked.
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
equivalence proof of the placed netlist against the RTL, the floorplan,
station, layout, scan shift, four-state reset and reset-port checks with
the inputs on which each must fail, and `signoff run --early` on the placed
DEF.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC under
`build/pdec/views/`), runs the own checks on the routed layout (the view
checks among them) and then the whole sign-off. `make views-commit` copies
the abstract and the two models into `views/`, and `make
integration-figures RUN=... COMMIT=...` writes the tables of the
integration notes from a sign-off run.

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
