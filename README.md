# pdec: predecode and branch-mark cache

`pdec` scans instruction cache lines as the L2 delivers them, marks the
instruction starts and the first two branches of every 16-byte chunk of
x86-64 code, keeps the marks in 16 SRAM macros beside the 64 KB instruction
cache, and returns the marks of a 32-byte fetch window every cycle. It also
carries the core's 49-bit redirect bus across the block, and has an
AHB-Lite slave for control and debug reads. One instance sits in each core.
It is built flat in ASAP7 at 1.0 GHz.

![routed layout](runs/layout_small.png)

The routed layout of layout_4 (RTL of commit 345bb15, outline frozen at
commit 4c96b87, flow of commit 704837b): two rows of eight macros with
banks 0 to 3 from west to east, the fill pipeline in the west region, fetch
align in the east region, and the keep-out in the central channel at two
thirds of the width.

## Targets and results

Figures from the fourth full sign-off run (`signoff_4` in `runs/`) on
layout_4 at commit 704837b, unless the run column says otherwise.

| Item | Target | Result | Run |
|---|---|---|---|
| Fetch request to marks | 6 cycles at most | 6 | bench, every run |
| Last fill beat to marks readable | 10 cycles at most | 8 | bench, every run |
| Redirect feedthrough | 3 cycles at most | 3 | bench, every run |
| Fetch windows per cycle | 1.0 at least | 1.00 | bench `workload` |
| Scan cycles per 32-byte window | 1.0 at most | 1.00 (2 cycles a line) | bench `workload` |
| Cells | about 50,000 | 47,434 after synthesis, 61,715 routed | `runs/synthesis.rst`, layout_4 |
| Placed setup WNS, SS | within about 5% of the period | -5.3 ps (-144.2 ps before the placement's setup repair) | layout_4, `runs/layout_4.rst` |
| Setup, SS, both modes | met | +30.9 ps func, +610.8 ps shift | sign-off `slack` |
| Hold, FF, both modes | met | +13.7 ps | sign-off `slack` |
| Port registers against the mean clock arrival | 30 ps | 8.6 ps | sign-off `clocks` |
| SLVT share | 28% at most | 14.9% | `make check-layout`, layout_4 |
| Starting utilization | 52% | 52.0% | `make check-floorplan` |
| Static IR drop, 1.5 mW per macro | 3% per rail | 2.09% (estimate: typical-only macro view) | sign-off `ir` |
| Bus stations against the plan | within 10 um | worst 3.8 um | `make check-stations`, layout_4 |
| Keep-out | no cell, M1 to M3 free | 0 cells, 0 wires | `make check-layout`, layout_4 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, control 95.0% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | sign-off `coverage` |

## Status

Signed off: the fourth full run of `signoff run signoff/pdec.toml` gave
SIGNOFF PASS (29 checks passed, none open, the record compared) at commit
704837b, rebuilt from an empty build folder by `make signoff`, and the
project's own checks pass on the same layout. `make signoff` at commit
8745586 gave SIGNOFF PASS again with the same layout figures. Nothing stands in
`signoff/pending` or `tb/pending`. The sign-off excerpts are in
`runs/signoff_4.rst` and `runs/signoff_2.rst`, and the table of runs in
`runs/runs.csv`. Later commits change documents and run records, fold
the bench's two reset-with-fill checks into one task with the same
sequence of stimuli (the bench, mutant and coverage figures were taken
again after it), and fold repeated make recipes (the failing inputs of the
floorplan check, the sized simulation command) without changing the
commands they run.

RTL freeze: the RTL is frozen at commit 345bb15 with `SCAN_BYTES` = 32,
47,434 cells after synthesis, a core of 277.884 x 124.2 um and a die of
280.044 x 126.36 um from the 52% starting utilization. Any later RTL change
needs a reason from a report, a review or a failing test.

Known weaknesses, listed so that they are not lost:

- Placed timing meets the 5% aim only through the placement's own setup
  repair: before it, the placement reads -144 ps on the reset input to
  `fill_ready`, an in-to-out path that forces the port low across about
  200 um with 170 ps of budget (set by the plan's pin positions), and
  -67 ps on the parity tree from the bank read select. That repair moves
  11,445 cells to another Vt, so the SLVT share is 14.9% where it was 3.6%.
  The flow's own extraction still reads -3.8 ps on the reset path after
  routing; sign-off reads +31.5 ps on it.
- The bench runs test mode only with `scan_en` at 0: a stretch of
  traffic, then one core reset with no transfer in flight (commit
  95a2895, after the fourth sign-off run; its bench, mutant and coverage
  figures are in `runs/signoff_4.rst`). The shift itself is simulated only
  on the stitched netlist (`make check-scan`). Two mutants survive:
  the enable synchronizer's first-stage reset (it changes the core's
  enable for one cycle after a core reset while `CTRL.enable` is 0; every
  line is invalid then, and a fill taken in that cycle is cancelled when
  the enable falls, so the ports never show it) and the fabric tag toggle (redundant behind the waits after a
  fabric reset and after every withdrawal).
- Opcode values at window bytes 32 to 45 (the lookahead) are reached by
  one prefix run per line, so the case lines do not put every opcode value
  at every lookahead position.
- DRC ran on 76 of the die's 377 windows in the sign-off run, as the deck
  draws them; three more draws checked 178 different windows in all, and
  the other 199 were not checked (`runs/signoff_4.rst`).
- The fakeram view is typical only, so every figure on a path through a
  macro is an estimate.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test against an independent disassembler, the unit
benches, `signoff run signoff/pdec.toml --only
lock,design,bench,mutants,coverage`, the flow from synthesis through global
placement with its own checks (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies), the
equivalence proof of the placed netlist against the RTL, the floorplan,
station, layout, scan shift and four-state reset checks with the inputs on
which each must fail, and `signoff run --early` on the placed DEF.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC under
`build/pdec/views/`), runs the own checks on the routed layout and then
the whole sign-off.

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
| `doc/` | specification, interface, bus plan, design review |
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
