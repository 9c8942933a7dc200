# pdec: predecode and branch-mark cache

`pdec` scans instruction cache lines as the L2 delivers them, marks the
instruction starts and the first two branches of every 16-byte chunk of
x86-64 code, keeps the marks in 16 SRAM macros beside the 64 KB instruction
cache, and returns the marks of a 32-byte fetch window every cycle. It also
carries the core's 49-bit redirect bus across the block, and has an
AHB-Lite slave for control and debug reads. One instance sits in each core.
It is built flat in ASAP7 at 1.0 GHz.

![placed layout](runs/pdec_layout.png)

The picture is the placement of commit `PLACEHOLDER` (run `trial-place`):
macros in two rows of eight, banks 0 to 3 from west to east, the keep-out in
the central channel at two thirds of the width.

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| Fetch request to marks | 6 cycles at most | 6 | bench, all runs |
| Last fill beat to marks readable | 10 cycles at most | 8 | bench, all runs |
| Redirect feedthrough | 3 cycles at most | 3 | bench, all runs |
| Fetch windows per cycle | 1.0 at least | 1.00 | bench `workload` |
| Scan cycles per 32-byte window | 1.0 at most | 1.00 (2 cycles a line) | bench `workload` |
| Cells | about 50,000 | 47,434 after synthesis | `synth` |
| SLVT share | 28% at most | open | |
| Starting utilization | 52% | 52.0% | `floorplan` |
| Setup at SS, 1.0 GHz | met | open | |
| Hold at FF | met | open | |
| Static IR drop | 3% per rail | open | |
| Bus stations against the plan | within 10 um | open | |

## Status

Closed: the specification, the reference model and its cross-check against
an independent disassembler, the full RTL at the planned size
(`SCAN_BYTES` = 32), the top-level testbench, the constraints for `func`
and `shift`, and the flow through global placement with its checks.

Open: see `signoff/pending` and `tb/pending` for every item that the
sign-off command does not pass yet.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's test, `signoff run signoff/pdec.toml --only
lock,design,bench,mutants`, the flow from synthesis through global
placement with its own checks (constraints that match nothing, unconstrained
endpoints, illegal macros, unconnected supplies), the equivalence proof of
the placed netlist against the RTL, the floorplan and four-state reset
checks with the inputs on which they must fail, and `signoff run --early` on
the placed DEF.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence
use the tools listed in `tools/README.rst`, with OpenROAD, KLayout and
Python 3 for the rest. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records, layout picture |
