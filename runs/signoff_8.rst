Release 1.1: sign-off runs
==========================

Three full runs of ``signoff run signoff/pdec.toml`` judged layout_8, the
layout of release 1.1 (record: Release 1.1: the pin plan). The three
builds gave the same layout: the final DEF and GDS of the record run's
build and of the clean clone's build have equal SHA-256 sums
(``1ec7cfec...`` and ``db9d04de...``).

=============== ============================== =============================== ===============
Run             Build                          Command                         Verdict
=============== ============================== =============================== ===============
``signoff_8``   working tree of commit         ``signoff run ... --record``    SIGNOFF PASS,
                2ea78b8, 8 threads                                             29 checks
``signoff_9``   clean clone of commit          ``make signoff`` (layout, own   SIGNOFF PASS,
                b669240, empty build folder    checks, then ``signoff run``)   30 checks
``signoff_9r``  the same build                 ``signoff run ... --release``   SIGNOFF PASS,
                                                                               30 checks
=============== ============================== =============================== ===============

``signoff_8`` wrote the 20 figures of ``runs/signoff.csv`` (committed in
b669240), so that later runs are held to release 1.1's figures and no
longer to layout_5's. ``signoff_9`` and ``signoff_9r`` compared their
figures with that record (``record``, 22 of 22 items) and the project with
the locked limits (``lock``, 2 of 2; the clone stood beside the locked
limits). Every figure of ``signoff_9`` equals ``signoff_8``'s except the
RTL simulation's run time (2.436 s against 2.712 s). The clone's ``make
signoff`` also ran the own checks on the routed layout first: floorplan
(165 passed), four-state reset and reset ports, stations (28 passed),
layout (17 passed), scan shift (8 chains, 1,428 shifts) and views with
their damaged copies.

Excerpts
--------

``signoff_8`` (the record run), its last lines::

   PASS  slack        36 of 36 items passed, 681 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 1496 s
           note: the deck ran on 76 of the die's 377 windows; --seed draws others
           note: 62010 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1599 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8791.7 wire_length_um=6.6306e+05 power_mw=44.24 period_ns=1
     setup_slack_ns=0.009892 hold_slack_ns=0.021463 timed_endpoints=41926 ...
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff_9`` (``make signoff`` on the clean clone), its last lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  slack        36 of 36 items passed, 706 s
   PASS  drc          3 of 3 items passed, 1524 s
           note: the deck ran on 76 of the die's 377 windows; --seed draws others
           note: 62010 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff_9r`` (``--release`` on the same build)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        36 of 36 items passed, 676 s
   PASS  drc          3 of 3 items passed, 1468 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults

Each of the three reports found 0 violations and gives its stock-rule
markers, which sign-off does not judge, as 62,010 in 14 rules.

Not judged, as before: DRC outside the windows that the draws checked
(below), glitch power, and every path through a macro beyond its typical
view.

DRC windows
-----------

The deck checks 76 of the die's 377 windows in a run (a fifth), and
``--seed N`` draws others. Besides the record and release runs' draw
(the default seed, the same windows in each), ``signoff run
signoff/pdec.toml --only drc --seed N -j 4 --out build/drc11_sN`` judged
the GDS of layout_8 for N = 2 to 14, 22 to 32 minutes each, and each
passed with 0 violations. ``runs/drc_windows.py`` tells the windows
of each draw apart: each clipped window GDS keeps the die's outline and
the shapes near its window whole, and the script takes the median centre
of the layers' boxes that measure 7.5 to 15 um a side, which falls in the
window's square of a 29 x 13 grid. On the draws of layout_6 it gives the
177 windows that the earlier count by file size gave. Given a copy of a
draw's folder with one window GDS removed, it stops with exit 1 ("75
window files on 75 squares, the report gives 76").

``runs/drc_windows_layout_8.txt`` is the script's output on every draw
of layout_8 (generated by ``$PYTHON_EXE runs/drc_windows.py LABEL=FOLDER
...``, with the folders of the record run and of each seed's run): for
each draw the windows it checked that no earlier draw had, the map of the
grid (``x`` checked, ``.`` not), and each window that no draw checked.

One more draw, ``--seed 2`` on layout_7's GDS, passed with 0 violations
(32 minutes); layout_7 was superseded, so it counts for no window here.

Together the fourteen draws checked 259 of the 377 windows, and 118 were
not checked. Each draw added few windows that no earlier draw had checked
(50, 30, 21, 17, 13, 9, 8, 5, 6, 6, 6, 4 and 8 for seeds 2 to 14), so
drawing on would have taken many more runs than the session had. 81 of
the 118 unchecked windows have their centres over the macro rows (x =
66.0 to 237.7 um, outside the central channel), where the layout has only
the macros' pins, the grid and the wires over them; the other 37 lie
along the die's edges and in the west and east regions.
These windows are the open DRC item of release 1.1.


.. include:: drc_windows_layout_8.txt
   :literal:
