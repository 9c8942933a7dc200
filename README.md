# pdec: predecode and branch-mark cache

`pdec` scans instruction cache lines as the L2 delivers them, marks the
instruction starts and the first two branches of every 16-byte chunk of
x86-64 code, keeps the marks in 16 SRAM macros beside the 64 KB instruction
cache, and returns the marks of a 32-byte fetch window every cycle. It also
carries the core's 49-bit redirect bus across the block, and has an
AHB-Lite slave for control and debug reads. One instance sits in each core.
It is built flat in ASAP7, and one layout serves both of the core's clock
grades, 1.0 GHz and 1.1 GHz. Release 3.0 moves the block into a smaller
die of 255.42 x 117.72 um (at most 30,080 um2, 85% of release 2.0's
35,386 um2) with the same function, pin order and timing budgets.

![plan of the routed layout](runs/layout_plan_small.png)

Release 3.0, drawn without wires from its routed DEF by `make
layout-images` (`scripts/plan_picture.py`): the logic cells' density in
grey, the 16 macros in green (banks 0 to 3 from west to east, two rows of
eight, the array from x 75.2 to 246.9 um), the keep-out for the core's
process monitor in red, under bank 2's west macros, and the signal pins as
marks at the die edge, coloured by interface: fill (blue), AHB-Lite
(yellow) and redirect in (purple) on the west edge; marks (red), fetch
request (cyan), redirect out (purple) and fill done (orange) on the east
edge; clock, reset and test (white) on the north edge. The fill pipeline
fills the west region of 74 um, the bank logic the central channel, and
fetch align lies in the channel beside banks 2 and 3. The routed picture at
the same scale is all wires; it is `runs/layout_small.png`, and
`runs/layout.png` at 4 pixels a micron.

## Targets

The 2.0 columns are release 2.0's, from its release runs at commit 00d1d19
(signoff_23, signoff_24, signoff_23r, signoff_24r), `runs/layout_9.rst`
and the DRC draws of `runs/layout_9_drc.rst`. The 3.0 columns are release
3.0's, from its release runs at commit ead05b8 (signoff_30, signoff_31,
signoff_30r, signoff_31r), `runs/layout_10.rst` (the grades view at
f6d9d13) and the DRC draws of `runs/layout_10_drc.rst`, whose 96 unchecked
windows are open. Slacks are in ps at sign-off unless the
row says otherwise.

| Item | Target | 2.0 at 1.0 GHz | 2.0 at 1.1 GHz | 3.0 at 1.0 GHz | 3.0 at 1.1 GHz | Run |
|---|---|---|---|---|---|---|
| Fetch request to marks | 6 cycles at most | 6 | 6 | 6 | 6 | bench, every run |
| Last fill beat to marks readable | 10 cycles at most; the interface states 8 | 8 | 8 | 8 | 8 | bench, every run |
| Redirect feedthrough | 3 cycles at most | 3 | 3 | 3 | 3 | bench, every run |
| Fetch windows per cycle | 1.0 at least | 1.00 | 1.00 | 1.00 | 1.00 | bench `workload` |
| Scan cycles per line, per 32-byte window | 2.0 and 1.0 at most | 2.0, 1.00 | 2.0, 1.00 | 2.0, 1.00 | 2.0, 1.00 | bench `workload` |
| Cells | about 50,000 | 47,434 synthesized, 61,498 routed, 462 spare cells | as at 1.0 GHz | 47,434 synthesized, 61,856 routed, 561 spare cells | as at 1.0 GHz | sign-off `size`, `make final` |
| Spare cells | at least 42 clusters, 462 cells | 42 clusters, 462 cells | as at 1.0 GHz | 51 clusters, 561 cells | as at 1.0 GHz | `make check-layout` |
| Outline and pins | die at most 30,080 um2, pins on the specification's pin plan | every PIN section of the abstract equal to 1.1's; 280.044 x 126.36 um | as at 1.0 GHz | 255.42 x 117.72 um, 30,068 um2; 817 of 817 pins on the pin plan | as at 1.0 GHz | `make check-pins`, sign-off `goals` |
| Placed setup WNS before repair, SS | within about 5% of 909 ps | | -42.2 ps (4.6%), +34.0 ps after the placement's repair |  | -59.6 ps (6.6%, over the 5%), +34.8 ps after the placement's repair | `runs/layout_9.rst`, `runs/layout_10.rst` |
| Setup, SS, both modes | met | +71.9 ps func, +533.1 ps shift | +17.3 ps func, +533.1 ps shift | +64.9 ps func, +512.2 ps shift | +18.3 ps func, +512.2 ps shift | sign-off `slack` |
| Hold, FF, both modes | met | +19.6 ps | +19.6 ps | +21.4 ps | +21.4 ps | sign-off `slack` |
| Flow's final setup against sign-off's | within 3 ps | +73.5 ps on sign-off's extraction, 1.6 ps apart (3.9 ps on the flow's own) | +16.6 ps, 0.7 ps apart (2.7 ps on the flow's own) | +65.6 ps on sign-off's extraction, 0.7 ps apart | +18.3 ps, 0.0 ps apart (1.8 ps on the flow's own) | `make grades`, `runs/layout_9.rst`, `runs/layout_10.rst` |
| Worst port path at sign-off | met | +71.9 ps (`fill_last`) | +17.3 ps worst path; fill inputs +31.0 ps | +64.9 ps (`fill_last`) | +18.3 ps worst path; fill inputs +23.9 ps | `doc/integration_figures*.rst` |
| Port registers against the mean clock arrival | 30 ps (sign-off's limit: 5% of the period) | 12.3 ps | 12.3 ps | 18.4 ps | 18.4 ps | sign-off `clocks` |
| SLVT share | 28% at most | 2.4% | as at 1.0 GHz | 1.9% | as at 1.0 GHz | `make check-layout` |
| Utilization | reported (52% planned for releases 1.0 to 2.0, 61.3% planned for 3.0's outline) | 51.9% of the frozen outline | as at 1.0 GHz | 61.2% of its own outline (61.3% planned) | as at 1.0 GHz | `make check-floorplan` |
| Static IR drop | 3% per rail | 2.13% at 1.5 mW a macro | 2.33% at 1.65 mW a macro | 2.57% at 1.5 mW a macro | 2.82% at 1.65 mW a macro | sign-off `ir` |
| Workload power, leakage | reported | 44.4 mW, 2.10 mW | 48.7 mW, 2.10 mW | 44.2 mW, 2.10 mW | 48.4 mW, 2.10 mW | sign-off `power` |
| Total wire length | reported | 651,143 um | as at 1.0 GHz | 601,521 um | as at 1.0 GHz | sign-off `routing` |
| Bus stations against the plan | within 10 um | worst 4.5 um | as at 1.0 GHz | worst 3.7 um | as at 1.0 GHz | `make check-stations` |
| Keep-out | no cell, M1 to M3 free | 0 cells, 0 wires; open in the LEF | as at 1.0 GHz | 0 cells, 0 wires; open in the LEF | as at 1.0 GHz | `make check-layout`, `make check-views` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, control 95.0% | 96.7%, control 95.0% | 96.7%, control 95.0% | 96.7%, control 95.0% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 99.2% | 100%, 99.2% | 100%, 99.2% | 100%, 99.2% | sign-off `coverage` |
| DRC windows that hold cells or signal wires | every one checked | 372 of 372 in 73 draws (the default and 72 seeds), 0 violations each | the same GDS | 216 of 312 in 8 draws (the default and 7 seeds), each passing; 96 open | the same GDS | `runs/layout_9_drc.rst`, `runs/layout_10_drc.rst` |

The release notes for the core's integration team, the figures of
releases 1.0 to 1.2 and the runs behind every release are in
[doc/releases.rst](doc/releases.rst).

## Status

Release 3.0 is layout_10 at commit ead05b8. `make signoff` on a clean
clone of that commit, beside the locked limits, with an empty build folder
and an empty HOME, took 2,367 s and gave SIGNOFF PASS for `pdec`
(`signoff_30`, 30 checks, record and lock compared) and for
`pdec_1100mhz` (`signoff_31`, 30 checks, record and lock compared), with
the same final DEF and GDS (SHA-256 84c54f36...) as the working build. The
record (`runs/signoff.csv`) was written by `--record` runs on the same
layout (`signoff_27`, `signoff_29`). `--release` on the same build gave
SIGNOFF PASS for both (`signoff_30r`, 1,277 s, and `signoff_31r`, 1,148 s,
30 checks each). The 3.0 figures come from these runs and from
`runs/layout_10.rst`; the grades view (`make grades`) is that of commit
f6d9d13, which times the functional mode as sign-off does.

Closed for release 3.0: the outline (a die of 255.42 x 117.72 um, 30,068
um2, under the ceiling of 30,080 um2), the pin plan (every signal pin in
release 2.0's order, on the same edge and layer, inside the usable slots),
the keep-out (162.432 to 177.432 by 51.435 to 66.435 um, under bank 2's
west macros, the better of two placement trials), the stations, the grid
with its feed points on the new die, the spare cells, the views rebuilt
with `[[rebuilt]]` compared in both configurations, and sign-off of both
grades. Release 2.0 stays buildable from commit 00d1d19. `make signoff` on
a clean clone of it, beside the new locked limits, with an empty build
folder and an empty HOME, rebuilt release 2.0's GDS (bca39a07...) and
passed the own checks; stopped during sign-off to free memory and resumed
by `make signoff` in the same clone, it gave SIGNOFF FAIL for `pdec` with
29 checks passed and only `lock` failed (the two locked limits files differ
from its copies), and SIGNOFF FAIL for `pdec_1100mhz` in the same way (29
passed, only `lock` failed). The die-area goal passes there, because its
configurations include its own copies of the limits, which hold release
2.0's outline.

Open for release 3.0: the DRC windows. Sign-off's draws on the release
GDS have checked 216 of the 312 windows that hold cells or signal wires
(the default draw and seeds 2, 17, 38, 41, 64, 68 and 83, each passing
`drc`); 96 are unreached, 32 of them by any of the 90 seeds whose windows
were read (`runs/layout_10_drc.rst`). `signoff/pending` lists the item as
`drc-windows`; the row was added after the release runs. Release 3.0 therefore
lacks the DRC window coverage that release 2.0 reached, although both
grades are SIGNOFF PASS.

Open or weak, each with its reason:

- The locked bench builds each half cycle of its clock from delays that
  the simulation's time precision rounds. At the precision of 1 ps that
  the design files first gave, its clock ran at 0.910 ns when given
  0.909 ns while its model timed core edges at 0.909 ns, and `test=ahb`
  and `test=random +seed=1` failed about 3,700 cycles in (signoff_19,
  signoff_21). Both design files now give the bench 1 fs (its `timescale`
  key, `1ns/1fs`), with which sign-off's bench log reads a clock of
  0.909000 ns and all 12 runs pass at both grades, on the RTL and on both
  netlists. The bench is unchanged. That its own `1ns/1ps` line does not
  round its delays under that precision was seen in sign-off's simulator
  only (`tb/README.rst`, Known limits).
- On its own extraction the flow reads setup 1.8 ps from sign-off at
  1.1 GHz on layout_10 (2.7 ps on release 2.0's layout). At 1.0 GHz its own
  figure covers both modes and is not comparable; the grades view, on
  sign-off's extraction and the functional mode's constraints, is 0.7 ps
  from sign-off (`runs/layout_10.rst`). The router's extractor reads 1 to
  4% more capacitance per um than sign-off's on every layer, but up to 8%
  less on single long M6 nets, so no per-layer factor mends both. The
  repair stages still time on it (`runs/layout_9.rst`).
- The chosen placement read -59.6 ps before repair at 909 ps, 6.6% of the
  period and over the 5% of release 2.0's trial, on the bank mux register
  to the output register, which now starts in a 7.4 um east region. The
  placement's repair met it (+34.8 ps), and sign-off reads +18.3 ps.
- The parity tree behind the bank read select has no place of its own,
  and its placed slack moves with any change of the placement (-42.2 ps
  before repair on layout_9, 4.6% of the period; -10.4 to -6.8 ps on
  earlier placements of the same netlist). In release 3.0's placement
  trials it read -42.8 ps before repair with the keep-out under bank 2's
  west macros (the chosen layout) and -182.1 ps with it under the east
  macros. The plan's fix
  (parity taken beside the select) was tried in a scratch trial and moved
  the worst placed path to branch extraction at -72.6 ps, so it was not
  taken. The placement's repair meets it.
- At 1.1 GHz the fill inputs keep +23.9 ps at sign-off on layout_10
  (+31.0 ps on release 2.0), below the 34 ps by which the SS model can be
  optimistic on an input for want of a slow RC corner
  (`views/README.rst`).
- The fakeram view is typical only, so every figure on a path through a
  macro is an estimate. The kit's extraction rules hold one corner, so the
  SS and FF models use the same parasitics; `views/README.rst` estimates
  the error (up to 40 ps on an arc).
- The flow's timer prices an output delay against its reference register
  the other way round from sign-off's, 25 to 37 ps pessimistic at SS on an
  output path (`runs/correlation.rst`). On layout_10 the output paths
  keep at least 81.3 ps at sign-off at 1.1 GHz (`fill_ready`; 184.6 ps on
  release 2.0).
- Two mutants survive: the enable synchronizer's first-stage reset (it
  changes the core's enable for one cycle after a core reset while
  `CTRL.enable` is 0; every line is invalid then) and the fabric tag toggle
  (redundant behind the waits after a fabric reset and after every
  withdrawal). The bench's own window for `CTRL.enable` stays six core
  cycles where the interface gives five, and scratch copies that delay the
  core's enable by one or two more edges passed it. The bench infers
  `scan_window_bytes` from the fill latency instead of reading it, and the
  grade's limits hold `bench_max_scan_cycles_per_line` to 2.0 for that
  reason (`tb/README.rst`, Known limits).
- Test mode is simulated with `scan_en` at 0 and in the stitched netlist's
  shift (`make check-scan`). The top-level bench runs 32-byte windows only,
  and the 16-byte port rules are checked in the unit bench alone.
- Opcode values at window bytes 32 to 45 (the lookahead) are reached by one
  prefix run per line, so the case lines do not put every opcode value at
  every lookahead position.
- The LEF keeps M4 to M9 closed over the keep-out: the block reserves no
  route for the sensor's signals or supplies, which stays an open point for
  the core (`doc/integration.rst`).
- Spare flops take the gated clock of the nearest function flop and are on
  no scan chain, so an ECO that needs a free-running clock rewires the
  clock pin too, as release 1.2 did for its three.
- Release 3.0's core is 61.2% full with the synthesized netlist (6,677.5
  um2 of cells and 11,235.8 um2 of macros) and 68.6% with the routed cells,
  against the 61.3% that the specification plans for its outline and the
  52% of releases 1.0 to 2.0. The central channel is 31.56 um high (40.2
  um in release 2.0) and the east region 7.412 um wide. The static drop at
  1.1 GHz is 2.82% of the 3% limit, with one column of VDD feed points
  fewer than release 2.0.
- Duplicates: the port lists and test set-up blocks of the benches repeat;
  folding the set-up into helpers would hide which traffic each run drives.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test against an independent disassembler, the check
that the 1.1 GHz grade's design file differs from `design.json` only in
the core clock, the unit benches, `signoff run signoff/pdec.toml --only
lock,design,bench,mutants,coverage` and `signoff run
signoff/pdec_1100mhz.toml --only lock,design,bench`, the flow from
synthesis through global placement at 909 ps with its own checks
(constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies), the equivalence proof of the placed netlist against
the RTL, the floorplan check (the pin plan and the die-area ceiling among
its items), the pin check of the committed abstract against the
specification's pin plan, the station, layout (the spare count among its
items), scan shift, four-state reset and reset-port checks, each with the
inputs on which it must fail, and `signoff run --early` on the placed DEF
for both configurations.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC under
`build/pdec/views/`), times both grades on sign-off's extraction (`make
grades`), runs the own checks on the routed layout (the view checks and
the pin check among them, each with the input on which it must fail) and
then the whole sign-off of both configurations on the same build. `make
views-commit` copies the abstract and the two models into `views/`, `make
integration-figures RUN=... COMMIT=...` writes the tables of the
integration notes from a sign-off run (`GRADE=1100mhz` for the 1.1 GHz
grade's), and `make layout-images` draws the pictures in `runs/`. CI
(`.ci/run` on a clean clone with an empty HOME) last passed at commit
111d632, in 780 s.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence
use the tools listed in `tools/README.rst`, with OpenROAD, KLayout and
Python 3 for the rest (OpenROAD also extracts the final layout as sign-off
does, because the router's extractor reads other values from the same
rules). The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`). The model's test imports `capstone` from
PyPI, which `.ci/run` installs.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, bus plan, design review, integration notes, release notes (`doc/releases.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (locked since release 2.0) and unit benches |
| `model/` | reference model in Python and its test |
| `tests/` | generated case files and the inputs of the own checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift`, the period from the grade |
| `flow/` | layout scripts in OpenROAD commands |
| `scripts/` | the project's own layout checks and picture |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of both grades, the layout's common part, and the locked limits |
| `designs/` | the 1.1 GHz grade's design file |
| `runs/` | table of runs, run records, layout pictures |
| `views/` | committed hand-off views: abstract and SS and FF timing models of release 3.0 |
