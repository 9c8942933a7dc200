# pdec: predecode and branch-mark cache

`pdec` scans instruction cache lines as the L2 delivers them, marks the
instruction starts and the first two branches of every 16-byte chunk of
x86-64 code, keeps the marks in 16 SRAM macros beside the 64 KB instruction
cache, and returns the marks of a 32-byte fetch window every cycle. It also
carries the core's 49-bit redirect bus across the block, and has an
AHB-Lite slave for control and debug reads. One instance sits in each core.
It is built flat in ASAP7, and one layout serves both of the core's clock
grades, 1.0 GHz and 1.1 GHz.

![plan of the routed layout](runs/layout_plan_small.png)

Release 2.0 (layout_9), drawn without wires from its routed DEF by `make
layout-images` (`scripts/plan_picture.py`): the logic cells' density in
grey, the 16 macros in green (banks 0 to 3 from west to east, two rows of
eight), the keep-out for the core's process monitor in red, and the signal
pins as marks at the die edge, coloured by interface: fill (blue),
AHB-Lite (yellow) and redirect in (purple) on the west edge; marks (red),
fetch request (cyan), redirect out (purple) and fill done (orange) on the
east edge; clock, reset and test (white) on the north edge. The fill
pipeline fills the west region, the bank logic the central channel and
fetch align the east region. The routed picture at the same scale is all
wires; it is `runs/layout_small.png`, and `runs/layout.png` at 4 pixels a
micron.

## Release 2.0

Release 2.0 is one new layout of the block, closed at `clk` = 909 ps and
signed off on the same build at both grades: at 1.0 GHz under the
specification's limits (`signoff/pdec.toml`) and at 1.1 GHz under the
grade's limits (`signoff/pdec_1100mhz.toml`). Its RTL is release 1.2's
function register for register, with `CTRL.marks_off` now in `rtl/`. Every
latency, pin, the outline, the keep-out, the supply pins and the grid are
those of release 1.2. Release 2.0 is commit 00d1d19: the layout_9 of
commit 400b78e, rebuilt to the same GDS, with the bench's time precision
at 1 fs in both design files, which lets the locked bench run the 1.1 GHz
grade at its own period (Status). `make signoff` on a clean clone of
commit 00d1d19, beside the locked limits with an empty build folder and an
empty HOME, built the layout (final GDS SHA-256 bca39a07..., as at
400b78e) and gave SIGNOFF PASS for `pdec` (30 checks, record and lock
compared, `signoff_23`) and for `pdec_1100mhz` (30 checks, record and lock
compared, `signoff_24`); `--release` on each configuration on the same
build gave SIGNOFF PASS (30 checks each, `signoff_23r`, `signoff_24r`).
The record (`runs/signoff.csv`) was written by `--record` runs on the same
layout (`signoff_16`, `signoff_17`), and both grades' figures lie within
it. The 2.0 figures below come from these runs and from
`runs/layout_9.rst`; the earlier runs at 400b78e and 57dbdcb gave the same
timing, IR and power figures, with the 1.1 GHz grade then open on the
bench. The DRC row comes from the default draw and 72 seeded draws on the
same GDS (`runs/layout_9_drc.rst`).

| Item | Target | 1.2 (eco1) | 2.0 at 1.0 GHz | 2.0 at 1.1 GHz | Run |
|---|---|---|---|---|---|
| Fetch request to marks | 6 cycles at most | 6 | 6 | 6 | bench, every run |
| Last fill beat to marks readable | 10 cycles at most; the interface states 8 | 8 | 8 | 8 | bench, every run |
| Redirect feedthrough | 3 cycles at most | 3 | 3 | 3 | bench, every run |
| Fetch windows per cycle | 1.0 at least | 1.00 | 1.00 | 1.00 | bench `workload` |
| Scan cycles per line, per 32-byte window | 2.0 and 1.0 at most | 2.0, 1.00 | 2.0, 1.00 | 2.0, 1.00 | bench `workload` |
| Cells | about 50,000 | 47,979 synthesized, 62,853 routed | 47,434 synthesized, 61,498 routed, 462 spare cells | as at 1.0 GHz | sign-off `size`, `make final` |
| Pins and outline | release 1.1's | frozen | every PIN section of the abstract equal to 1.1's; 280.044 x 126.36 um | as at 1.0 GHz | `make check-pins`, sign-off `goals` |
| Placed setup WNS before repair, SS | within about 5% of 909 ps | | | -42.2 ps (4.6%), +34.0 ps after the placement's repair | `runs/layout_9.rst` |
| Setup, SS, both modes | met | +9.9 ps func, +510.1 ps shift | +71.9 ps func, +533.1 ps shift | +17.3 ps func, +533.1 ps shift | sign-off `slack` |
| Hold, FF, both modes | met | +21.5 ps | +19.6 ps | +19.6 ps | sign-off `slack` |
| Flow's final setup against sign-off's | within 3 ps | 10.1 ps apart | +73.5 ps on sign-off's extraction, 1.6 ps apart (3.9 ps on the flow's own) | +16.6 ps, 0.7 ps apart (2.7 ps on the flow's own) | `make grades`, `runs/layout_9.rst` |
| Worst port path at sign-off | met | +17.5 ps (fill inputs) | +71.9 ps (`fill_last`) | +17.3 ps worst path; fill inputs +31.0 ps | `doc/integration_figures*.rst` |
| Port registers against the mean clock arrival | 30 ps (sign-off's limit: 5% of the period) | 14.5 ps | 12.3 ps | 12.3 ps | sign-off `clocks` |
| SLVT share | 28% at most | 0.9% | 2.4% | as at 1.0 GHz | `make check-layout` |
| Starting utilization | 52% | 52.0% | 51.9% of the frozen outline | as at 1.0 GHz | `make check-floorplan` |
| Static IR drop | 3% per rail | 2.01% at 1.5 mW a macro | 2.13% at 1.5 mW a macro | 2.33% at 1.65 mW a macro | sign-off `ir` |
| Workload power, leakage | reported | 44.2 mW, 2.09 mW | 44.4 mW, 2.10 mW | 48.7 mW, 2.10 mW | sign-off `power` |
| Total wire length | reported | 663,366 um | 651,143 um | as at 1.0 GHz | sign-off `routing` |
| Bus stations against the plan | within 10 um | worst 4.5 um | worst 4.5 um | as at 1.0 GHz | `make check-stations` |
| Keep-out | no cell, M1 to M3 free | 0 cells, 0 wires | 0 cells, 0 wires; open in the LEF | as at 1.0 GHz | `make check-layout`, `make check-views` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, control 95.0% | 96.7%, control 95.0% | 96.7%, control 95.0% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 99.2% | 100%, 99.2% | 100%, 99.2% | sign-off `coverage` |
| DRC windows that hold cells or signal wires | every one checked | 43 of 43 changed windows | 372 of 372 in 73 draws (the default and 72 seeds), 0 violations each | the same GDS | `runs/layout_9_drc.rst` |

The 1.2 column is release 1.2's (signoff_13 and signoff_13r at commit
e96167a). Slacks are in ps at sign-off unless the row says otherwise.

### Release notes, 2.0

For the core's integration team: the block now comes in two grades, and
nothing at its boundary moved.

- New: the 1.1 GHz grade. The same layout and views serve a `clk` of
  1.0 GHz or 1.1 GHz. At 1.1 GHz every `clk` port budget is its share of
  the period: fill 499.95 ps, fetch request 345.42 ps, marks and fill done
  381.78 ps, redirect in 454.5 ps, redirect out 409.05 ps (the
  specification, Budgets; the integration notes, Clock grades). AHB-Lite
  stays at 1.1 ns on `hclk`.
- Changed: the timing models (`views/pdec_ss.lib`, `views/pdec_ff.lib`),
  from a new placement and route. 1,358 of 1,596 arcs at SS and 1,052 at
  FF moved by more than 5 ps against release 1.2's; the largest is the
  clock to output of `scan_out[7]`, +185.1 ps at SS, and the minimum
  period of `clk` in the SS model fell from 980.4 to 889.2 ps (the
  integration notes, Views). The spare cells stand in the same 42 clusters
  at new places (the integration notes, Spare cells).
- Changed inside the block: `CTRL.marks_off` is in the RTL instead of on
  spare cells, so all 462 spare cells are free again. The north and south
  strips between the outer rows and the die edge carry no signal wire.
- Not changed: every pin and its PIN section in the abstract (byte for
  byte release 1.1's), the outline, the keep-out and what the abstract
  leaves open over it, the supply pins and the M8 and M9 grid, every
  register field (`CTRL[3]` `marks_off` as in release 1.2), and every
  latency in core cycles (fetch 6, fill 8, redirect 3).
- Release 1.2 is built from its own commit, d8ec673, with `make signoff`
  on a clean clone placed beside the locked limits. A sign-off run there
  now fails only its `lock` check, because the locked bench and limits
  have moved on (`signoff/pdec_1100mhz.limits.toml` missing and
  `tb/pdec_tb.sv` changed): on such a clone, with an empty build folder
  and an empty HOME, `make signoff-base` rebuilt release 1.1's database
  and gave SIGNOFF FAIL for `pdec` with 29 checks passed and only `lock`
  failed; `make eco-signoff` then found the rebuilt DEF equal to release
  1.1's, ran the ECO and gave SIGNOFF FAIL for `pdec_eco1` with 30 checks
  passed and only `lock` failed. (`make signoff` itself stops after the
  first, so the two targets were run in turn.) Its run records stay in
  `runs/` (`runs/eco1.rst`).

## Release 1.2

Release 1.2 is release 1.1's routed database with one new register field,
`CTRL[3]` `marks_off`, added by a metal-only ECO on 13 spare cells
(`runs/eco1.rst`). It is built from its own commit, d8ec673 (see above).
`make signoff` on a clean clone of commit e96167a, with an empty build
folder, rebuilt release 1.1's database, found its final DEF equal to the
released one by SHA-256, ran the ECO and gave SIGNOFF PASS for both `pdec`
(30 checks) and `pdec_eco1` (31 checks), record and lock compared
(`signoff_13`); `--release` on the same build gave SIGNOFF PASS (31
checks, `signoff_13r`). Sign-off's 14 seeded DRC draws on the ECO's GDS
reached all 43 windows that hold a changed shape, each with 0 violations.
The project's own check on those windows, which also counts the rules
that sign-off does not judge, found two M4.S.5 markers (parallel run on
adjacent tracks, a rule that the router is not given) in each of windows
13 11, 18 11 and 18 12 of the ECO's reroute. That miss belongs to release
1.2 and stays listed there (`runs/eco1.rst`); its row left
`signoff/pending` with the ECO.

## Release 1.1

Release 1.1 is the layout of commit b669240 (layout_8): the netlist,
outline and constraints of release 1.0 on a new layout whose signal pins
follow the pin plan of the specification (Floorplan, Pin plan). `make
signoff` on a clean clone of that commit gave SIGNOFF PASS (30 checks, the
record and the lock compared), and `--release` on the same build SIGNOFF
PASS (`runs/signoff_8.rst`). Its routed picture is `runs/layout.png` at
that commit.

## Release 1.0

Release 1.0 is the layout of commit 471e5d3 (layout_6): `make signoff` on
a clean clone gave SIGNOFF PASS (29 checks) and `--release` on the same
build SIGNOFF PASS (30 checks), recorded in `runs/signoff_5.rst`. Its
pins followed no bit order inside each interface's span.

## Status

Release 2.0 is commit 00d1d19, with the layout_9 of commit 400b78e; later
commits change only documents and records. SIGNOFF PASS for `pdec` (the
1.0 GHz grade) and for `pdec_1100mhz` (the 1.1 GHz grade) from a clean
checkout of 00d1d19, and in the release runs on the same build
(signoff_23, signoff_24, signoff_23r, signoff_24r; `runs/layout_9.rst`).
`make signoff` on a clean clone of commit 056f2a1, after the record
commits, gave SIGNOFF PASS for both again (signoff_25, signoff_26; the
same GDS and figures).
Nothing stands in `signoff/pending` or `tb/pending`.

Closed: every target in the table at both grades: at 1.1 GHz setup,
hold, the port budgets as shares of the period, clock skew, IR drop at
1.65 mW a macro, the latencies and throughput goals, the frozen outline,
and the bench, coverage, mutant and gate-level checks, which the locked
bench passes at 0.909 ns with the bench's time precision at 1 fs (below).
The pins are release 1.1's byte for byte in the abstract (`make check-pins`, which fails
on a copy with one pin moved one slot). The pin plan stands in the
specification (Floorplan, Pin plan); the floorplan check holds the layout
and the specification's table to it, and fails in CI on a copy with two
bus bits swapped and on a copy whose redirect out is off the redirect in's
heights. The flow's gap to sign-off on the strip above the top row (10.1
ps on release 1.1) is closed: the north and south strips are blocked, and
`make grades` times the final layout on sign-off's extraction, 0.7 and 1.6
ps from sign-off. Sign-off's DRC draws on the release GDS have checked
every one of the 372 windows that hold standard cells or signal wires
(the default draw and 72 seeds, 0 violations each; seeds screened by the
windows that each run writes before its deck starts, `runs/layout_9_drc.rst`).
The last 36 draws came after the runs at 400b78e, on the same GDS, and the
tally (`runs/drc_windows.py --targets`) now exits 0, so the project's row
`drc-windows` has left `signoff/pending`.

Open or weak, each with its reason:

- The locked bench builds each half cycle of its clock from delays that
  the simulation's time precision rounds. At the precision of 1 ps that
  the design files first gave, its clock ran at 0.910 ns when given
  0.909 ns while its model timed core edges at 0.909 ns, and `test=ahb`
  and `test=random +seed=1` failed about 3,700 cycles in (signoff_19,
  signoff_21). Both design files now give the bench 1 fs (its `timescale`
  key, `1ns/1fs`), with which sign-off's bench log reads a clock of
  0.909000 ns and all 12 runs pass at both grades, on the RTL and on both
  netlists. The bench is unchanged; that its own `1ns/1ps` line does not
  round its delays under that precision was seen in sign-off's simulator
  only (`tb/README.rst`, Known limits).
- On its own extraction the flow reads setup 2.7 ps (1.1 GHz) and 3.9 ps
  (1.0 GHz) away from sign-off. The router's extractor reads 1 to 4% more
  capacitance per um than sign-off's on every layer, but up to 8% less on
  single long M6 nets, so no per-layer factor mends both; the repair
  stages still time on it, and only the final view (`make grades`) is on
  sign-off's extraction (`runs/layout_9.rst`).
- The parity tree behind the bank read select has no place of its own,
  and its placed slack moves with any change of the placement (-42.2 ps
  before repair on layout_9, 4.6% of the period; -10.4 to -6.8 ps on
  earlier placements of the same netlist). The plan's fix (parity taken
  beside the select) was tried in a scratch trial and moved the worst
  placed path to branch extraction at -72.6 ps, so it was not taken. The
  placement's repair meets it.
- At 1.1 GHz the fill inputs keep +31.0 ps at sign-off, below the 34 ps by
  which the SS model can be optimistic on an input for want of a slow RC
  corner (`views/README.rst`).
- The fakeram view is typical only, so every figure on a path through a
  macro is an estimate. The kit's extraction rules hold one corner, so the
  SS and FF models use the same parasitics; `views/README.rst` estimates
  the error (up to 40 ps on an arc).
- The flow's timer prices an output delay against its reference register
  the other way round from sign-off's, 25 to 37 ps pessimistic at SS on an
  output path (`runs/correlation.rst`); the output paths keep at least 184.6 ps
  at sign-off at 1.1 GHz (`fill_ready`).
- Two mutants survive: the enable synchronizer's first-stage reset (it
  changes the core's enable for one cycle after a core reset while
  `CTRL.enable` is 0; every line is invalid then) and the fabric tag toggle
  (redundant behind the waits after a fabric reset and after every
  withdrawal). The bench's own window for `CTRL.enable` stays six core
  cycles where the interface gives five, and scratch copies that delay the
  core's enable by one or two more edges passed it. The bench infers
  `scan_window_bytes` from the fill latency instead of reading it; the
  grade's limits hold `bench_max_scan_cycles_per_line` to 2.0 for that
  reason (`tb/README.rst`, Known limits).
- Test mode is simulated with `scan_en` at 0 and in the stitched netlist's
  shift (`make check-scan`); the top-level bench runs 32-byte windows only,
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
- The synthesized netlist of release 2.0 fills 51.9% of the outline frozen
  at 52% for release 1.0's; the outline is not changed.
- Duplicates: the port lists and test set-up blocks of the benches repeat;
  folding the set-up into helpers would hide which traffic each run drives.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test against an independent disassembler, the check
that the 1.1 GHz grade's design file differs from `design.json` only in
the core clock, the unit benches, `signoff run signoff/pdec.toml --only
lock,design,bench,mutants,coverage` and `signoff run
signoff/pdec_1100mhz.toml --only lock,design,bench` (the second ends
SIGNOFF PARTIAL with the bench's listed fault open), the flow from
synthesis through global placement at 909 ps with its own checks
(constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies), the equivalence proof of the placed netlist against
the RTL, the floorplan check (the pin plan among its items), the station,
layout, scan shift, four-state reset and reset-port checks, each with the
inputs on which it must fail, and `signoff run --early` on the placed DEF
for both configurations.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC under
`build/pdec/views/`), times both grades on sign-off's extraction (`make
grades`), runs the own checks on the routed layout (the view checks and
the pin check against release 1.1's abstract among them, each with the
input on which it must fail) and then the whole sign-off of both
configurations on the same build. `make views-commit` copies the abstract
and the two models into `views/`, `make integration-figures RUN=...
COMMIT=...` writes the tables of the integration notes from a sign-off run
(`GRADE=1100mhz` for the 1.1 GHz grade's), and `make layout-images` draws
the pictures in `runs/`. CI (`.ci/run` on a clean clone with an empty
HOME) passed at commit ddb1a40 in 892 s, at commit f0e6240 in 785 s, at
commit 0981146 in 673 s, at commit a826c67 in 709 s and at commit 5537ad4
(both design files at the bench precision of 1 fs) in 558 s.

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
| `doc/` | specification, interface, bus plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (locked for release 2.0) and unit benches |
| `model/` | reference model in Python and its test |
| `tests/` | generated case files and the inputs of the own checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift`, the period from the grade |
| `flow/` | layout scripts in OpenROAD commands |
| `scripts/` | the project's own layout checks and picture |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of both grades, the layout's common part, and the locked limits |
| `designs/` | the 1.1 GHz grade's design file |
| `runs/` | table of runs, run records, layout pictures |
| `views/` | committed hand-off views: abstract and SS and FF timing models of release 2.0 |
