Release 2.0: the 1.1 GHz grade (layout_9)
==========================================

Layout_9 is the first layout closed at ``clk`` = 909 ps. Its RTL is
release 1.0's with ``CTRL.marks_off`` folded in (commit 071b24e), and its
flow is that of commit 5ba62e9. It keeps release 1.1's outline, pin plan,
macros, keep-out, grid and stations, and places and routes every cell
afresh. Two runs of the flow from the same commit, in two build folders,
gave the same final DEF (SHA-256 a068f56e...) and GDS (bca39a07...).

Trial at 909 ps
---------------

Synthesis at 909 ps gave 47,450 cells and 9,679 registers, with 11.0% of
them SLVT. Its worst path ran from ``u_len_decode.prefix_1[18]`` to
``branch_type[33]`` at -25.0 ps (the length decode's prefix to length,
wires not counted).

Placement on the kept floorplan, with scan flops, clock gates, 5% OCV and
30 ps of uncertainty and ideal clocks, read -42.2 ps before any repair,
4.6% of the period. Only one group missed: the bank read select behind the
parity tree (``read_select`` to ``rd_chunk_ok``), which the plan expected
at -62.5 ps. The three other paths that the plan feared had room: the
length decode +23.2 ps, the fill inputs +70.4 ps (``fill_last``) and the
bank mux register to the output register +52.6 ps. The placement's own
repair took the worst path to +34.0 ps. Each group's worst path, before
and after that repair (``flow/path_groups.tcl``; the reports are
``layout_9_place_groups_before.txt`` and ``_after.txt``):

.. include:: layout_9_place_groups.rst

The parity tree's slack moves with the placement. The same netlist,
placed earlier in this work on power-grid databases that differed only in
the strip blockages below, read -10.4, -6.8 and -7.4 ps before repair.
The plan's fix, parity taken from each read register beside the macro
select instead of behind it, was tried in a scratch copy of the RTL: the
bank path rose to +22.9 ps, but the new placement put branch extraction at
-72.6 ps and the start chain at -63.7 ps (8% of the period), so the change
was not taken. No path report called for an RTL change: the flow closes
with the repair that it already runs, and the RTL stays as release 1.2's
patch made it, with every latency and the pipeline table unchanged.

North and south strips
----------------------

The strips between the outer rows and the die edge get routing
blockages on M2, M4 and M6, so that no signal wire runs where the flow's
extractor drops its coupling (release 1.1 lost 10 ps there on one M6
net). Three runs:

- The blockages in the floorplan stage cut the outer rails off the grid:
  the grid stage stopped on ``PSM-0069`` (VSS, 12 parts cut off). They now
  come after the grid.
- With M6 blocked whole, the router left two shorts against the blockage
  on M6 at the north edge (``scan_in[4]`` at x 139.8 um and ``scan_out[6]``
  at 141.7 um). Both are M5 pins over the north macros, whose M5 straps
  stand south of them, so they can only leave upwards through M6.
- M6 keeps a window under each north pin, 0.1 um beyond it on each side.
  The router then ended with 0 markers. In the strips the routed DEF holds
  only stubs of up to 1.5 um at eight north pins.

Flow stages
-----------

================ ============ =========== ========== =====================================
Stage            Setup WNS    Setup TNS   Hold WNS   Note
================ ============ =========== ========== =====================================
place            -42.2, +34.0 -118.2, 0   -8.8       before and after the placement's repair
cts              +31.1        0           +20.0
global route     -9.5         -10.0       +18.6      40 edges over the derated capacity, 0
                                                     over their tracks
eco              +24.1        0           +22.0      closed over the 20 ps margins, 0 markers
leakage          +20.0        0           +20.8      2,246 cells SLVT to LVT, 4,662 LVT to RVT
final            +20.0        0           +20.8      909 ps; +68.0 ps at 1000 ps
================ ============ =========== ========== =====================================

Figures in ps, setup at SS and hold at FF, by the flow's own extraction.
The final layout has 61,498 cells (8,617.8 um2) and 462 spare cells, 0
wiring faults and 0 router markers. Of its cells 2.4% are SLVT (1,476),
13.6% LVT and 84.0% RVT (``make check-layout``). The stations lie at most
4.5 um from the plan (``redirect_middle``).

Flow against sign-off
---------------------

On its own extraction the flow's final setup WNS is +20.0 ps at 1.1 GHz
and +68.0 ps at 1.0 GHz, against sign-off's +17.3 ps (``signoff_15``) and
+71.9 ps (``signoff_14``): 2.7 ps and 3.9 ps apart, the second over the
3 ps that the release asks. Timed on sign-off's parasitics in the flow's
own session, the same layout read +16.6 and +73.2 ps, so the gap lies in
the extraction, not in the timer. The two extractions differ net by net,
both ways: the router's extractor reads 1 to 4% more capacitance per um
than sign-off's on every layer (a fit of the total capacitance of 27,484
nets on their wire length by layer), but 8% less on ``net6137``, the last
net of sign-off's worst path at 1.1 GHz (79 um of M6 at y = 75.9 um, 11.4
against 12.5 fF), and the 1.0 GHz worst path (``fill_last`` into the
enable of the fill buffer's first clock gate) arrives 3 ps later on the
router's extraction. No per-layer factor mends both.

The flow therefore now ends with a view on sign-off's
extraction: ``make grades`` extracts the final layout as sign-off does
(``flow/final_rcx.tcl``, the kit's rules unscaled, with the open extractor,
since the router's own reads other values from the same rules) and times
both grades on it in the flow's session, with the constraints read before
the parasitics as sign-off reads them (``flow/final_timing.tcl``). On
layout_9 it reads +16.6 ps at 1.1 GHz and +73.5 ps at 1.0 GHz, 0.7 and
1.6 ps from sign-off, and hold +19.6 ps at FF at both, as sign-off. The
repair stages still time on the router's extraction. The 20 worst setup
endpoints of each side on that view, with the other's slack at the same
endpoint ("not listed" where the other side's report does not reach it;
the flow's report lists 20 paths of each path group):

At 1.1 GHz:

.. include:: layout_9_worst_1100mhz.rst

At 1.0 GHz:

.. include:: layout_9_worst_1000mhz.rst

Sign-off
--------

``signoff_14`` (``signoff run signoff/pdec.toml``, the 1.0 GHz grade, on
this build) passed 29 checks and failed only ``record``, since
``runs/signoff.csv`` held release 1.1's figures. ``signoff_15``
(``signoff/pdec_1100mhz.toml``) passed 25 checks, among them ``slack``
(36 of 36), ``sdc``, ``clocks``, ``ir`` and ``goals``. It failed
``record`` (no rows yet) and ``bench``, ``coverage``, ``mutants`` and
``gatesim``, all on one fault of the locked bench: its clock runs at
0.910 ns when given 0.909 ns, while its model times edges at 0.909 ns, so
about 3,700 cycles in a ``CTRL`` change is expected at the wrong edges and
the runs ``test=ahb`` and ``test=random +seed=1`` fail. With the same RTL
and a scratch design file at 0.910 ns, the bench check passed all 16
items, its 12 runs among them. The fault is
listed in the bench's notes and in ``signoff/pending``, and is not worked
round.

================================ ================= =================
Figure                           1.0 GHz           1.1 GHz
================================ ================= =================
Setup, SS                        +71.9 ps          +17.3 ps
Hold, FF                         +19.6 ps          +19.6 ps
Port registers against the mean  12.3 ps           12.3 ps
Static IR drop                   2.13% (1.5 mW a   2.33% (1.65 mW a
                                 macro)            macro)
Workload power, leakage          44.4 mW, 2.10 mW  48.7 mW, 2.10 mW
Wire length                      651,143 um        651,143 um
================================ ================= =================

Record and release runs
-----------------------

``signoff_16`` and ``signoff_17`` are ``signoff run --record`` on this
build for ``pdec`` (SIGNOFF PASS, 29 checks) and ``pdec_1100mhz``
(SIGNOFF OPEN, 25 checks passed, open only on the rows of the locked
bench's fault), and wrote ``runs/signoff.csv``. An earlier record run of
``pdec_1100mhz`` and a full run of ``pdec`` were stopped by the machine's
out-of-memory killer while other runs shared it, and count for nothing.

``make signoff`` on a clean clone of commit 400b78e, placed beside the
locked limits with an empty build folder and an empty HOME, took 3,285 s.
It rebuilt the layout with the same final DEF and GDS, passed the own
checks on the routed layout (floorplan, reset, stations, layout, scan
shift, views, and the pin check against release 1.1's abstract, each with
its bad input), and ran both configurations:

====================================== =============================================
Run                                    Verdict
====================================== =============================================
``signoff_18``, ``pdec``               SIGNOFF PASS, 30 checks, record and lock
                                       compared
``signoff_19``, ``pdec_1100mhz``       SIGNOFF OPEN, 26 checks passed, open on
                                       ``bench``, ``coverage``, ``mutants`` and
                                       ``gatesim`` (the listed bench fault)
``signoff_18r``, ``pdec --release``    SIGNOFF PASS, 30 checks
====================================== =============================================

Their figures equal those of signoff_14 to signoff_17. ``--release`` was
not run on ``pdec_1100mhz``, which is open. Excerpts:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 813 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults
   OPEN  gatesim      20 of 24 items passed, 752 s
   SIGNOFF OPEN pdec_1100mhz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

At commit 57dbdcb
-----------------

After the last DRC draws, ``make signoff`` was run again on a clean clone
of commit 57dbdcb, beside the locked limits, with an empty build folder
and an empty HOME (1,822 s). Commits after 400b78e change only documents,
records, the scripts that write their tables and the project's rows in
``signoff/pending``. The run rebuilt the same GDS (SHA-256 bca39a07...),
passed the own checks on the routed layout with their bad inputs, and gave:

====================================== =============================================
Run                                    Verdict
====================================== =============================================
``signoff_20``, ``pdec``               SIGNOFF PASS, 30 checks, record and lock
                                       compared
``signoff_21``, ``pdec_1100mhz``       SIGNOFF OPEN, 26 checks passed, open on
                                       ``bench``, ``coverage``, ``mutants`` and
                                       ``gatesim`` (the listed bench fault)
``signoff_20r``, ``pdec --release``    SIGNOFF PASS, 30 checks (749 s)
====================================== =============================================

Setup +71.9 and +17.3 ps, hold +19.6 ps, IR drop 2.13% and 2.33%, and
power 44.4 and 48.7 mW, as in signoff_18 and signoff_19. Excerpts:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 602 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults
   OPEN  gatesim      20 of 24 items passed, 468 s
           fail synth/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 3402.53 ns: mark_chunk_valid[0] is 1, expected 0, ...
   SIGNOFF OPEN pdec_1100mhz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The ``--release`` run on the same build:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults

Both grades at the bench's precision of 1 fs
--------------------------------------------

Commit 00d1d19 gives the locked bench the time precision of 1 fs in both
design files (the bench's ``timescale`` key, ``1ns/1fs`` instead of
``1ns/1ps``) and removes the four pending rows of the bench fault; the
bench, RTL, constraints and flow are unchanged. On the working build of
the same layout, ``signoff run signoff/pdec_1100mhz.toml`` gave SIGNOFF
PASS (30 checks, record and lock compared, ``signoff_22``), and
``--release`` on it SIGNOFF PASS (30 checks, ``signoff_22r``). Sign-off's
bench log then reads ``SIGNOFF clock clk 0.909000`` in each of the 12
runs, where it read ``0.910000`` at 1 ps.
Before them, two partial runs on the sources decided the change:
``--only design,bench`` of ``pdec_1100mhz`` at 1 fs passed all 12 runs
and failed only on the pending row ``pdec_1100mhz:bench``, which then
listed nothing that failed; with the rows removed, ``--only
lock,design,bench,coverage,mutants`` passed all five checks for
``pdec_1100mhz`` and for ``pdec`` (mutants 29 of 30 and 19 of 20 in
control, the same two survivors).

``make signoff`` on a clean clone of commit 00d1d19, beside the locked
limits, with an empty build folder and an empty HOME, took 1,810 s. It
rebuilt the same GDS (SHA-256 bca39a07...), passed the own checks on the
routed layout with their bad inputs, and gave:

====================================== =============================================
Run                                    Verdict
====================================== =============================================
``signoff_23``, ``pdec``               SIGNOFF PASS, 30 checks, record and lock
                                       compared
``signoff_24``, ``pdec_1100mhz``       SIGNOFF PASS, 30 checks, record and lock
                                       compared
``signoff_23r``, ``pdec --release``    SIGNOFF PASS, 30 checks (706 s)
``signoff_24r``, ``pdec_1100mhz``      ``--release``: SIGNOFF PASS, 30 checks (769 s)
====================================== =============================================

Setup +71.9 and +17.3 ps, hold +19.6 ps, IR drop 2.13% and 2.33%, and
power 44.4 and 48.7 mW (44.397 and 48.659 mW), as in signoff_20 and
signoff_21. At both grades the bench passed 16 of 16 items, gate-level
simulation 24 of 24 (12 runs on each netlist, from three random starts
and from all ones), coverage 100% of lines and 99.2% of branches, and
mutants 29 of 30 and 19 of 20 in control, with the two listed survivors.
Excerpts:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 619 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults

The ``--release`` runs on the same build:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults

After the record commits, ``make signoff`` on a clean clone of commit
056f2a1, in the same way, took 1,579 s, rebuilt the same GDS and gave
SIGNOFF PASS for ``pdec`` (``signoff_25``) and ``pdec_1100mhz``
(``signoff_26``), 30 checks each, with the same setup slack and power
(+71.9 and +17.3 ps; 44.397 and 48.659 mW). ``--release`` was not run
again at that commit.

Release 1.2 at its own commit
-----------------------------

A clean clone of commit d8ec673, beside the locked limits of release 2.0,
with an empty build folder and an empty HOME: ``make signoff-base``
rebuilt release 1.1's database and gave SIGNOFF FAIL for ``pdec`` (29
checks passed, only ``lock`` failed: ``signoff/pdec_1100mhz.limits.toml``
missing, ``tb/pdec_tb.sv`` changed); ``make check-eco-start-bad`` passed;
``make eco-signoff`` found the rebuilt DEF equal to release 1.1's
("eco-start: the routed DEF is release 1.1's"), ran the ECO and gave
SIGNOFF FAIL for ``pdec_eco1`` (30 checks passed, only ``lock`` failed).
``make signoff`` runs the same targets but stops after the first failing
sign-off, so they were run in turn.
