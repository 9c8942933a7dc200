Record run and release runs
===========================

Record run on layout_5 (signoff_5)
----------------------------------

Layout_5 is the flow of the closure work with the ECO stage's first setup
margin of 10 ps: the RTL of commit 5548786, the flow of commit ed12e6f with
the spare cells of commit 2ca38e7, built at 8 threads (``layout_5.rst``).
``signoff run signoff/pdec.toml --record`` on it took 31 minutes and wrote
the 20 main figures into ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 591 s
   PASS  drc          3 of 3 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1494 s
   PASS  ir           2 of 2 items passed, 1595 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pdec (not signed off): 28 passed; failed: structure; not applicable: frozen, antenna, levels, faults, record

The one failure was ``structure``: ``1 unread inputs not listed under
[[allow]] what = "unread_input": test_mode``. Since commit 5548786 no logic
reads ``test_mode``, and commit 510a7e4 lists it with its reason; ``signoff
run --only structure`` then passed 7 of 7 on the same layout. Sign-off read
the worst setup path 4 ps below the flow's view (+6.0 ps against +10.0 ps),
which set the 20 ps margin of layout_6.

Release runs on layout_6 (signoff_6)
------------------------------------

Layout_6 is commit 471e5d3: the same RTL and flow with the 20 ps margin
and the views committed from a build of commit 2ca38e7 (the two builds
gave the same DEF to the byte). On a clean clone of commit 471e5d3 with an
empty build folder, ``make signoff`` built the layout in 6 minutes, ran the
own checks (floorplan, four-state reset, reset ports, stations, layout,
scan shift, views, each passing) and then the whole sign-off, in 34
minutes in all::

   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  slack        36 of 36 items passed, 537 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  clocks       16 of 16 items passed, 1566 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone stood where no folder of locked limits lies beside it, so
``lock`` had nothing to compare. The clone was then moved beside that
folder, and ``signoff run signoff/pdec.toml --release`` on the same build
gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  clocks       16 of 16 items passed, 1796 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults

in 30 minutes, with ``report.json`` giving ``"release": true`` and the same
figures as the run before it to the last digit.

=============================== ================ ================ ================
Figure                          signoff_4        signoff_5        signoff_6
                                (layout_4)       (layout_5)       (layout_6)
=============================== ================ ================ ================
setup slack, func, SS           +30.9 ps         +6.0 ps          +20.7 ps
setup slack, shift, SS          +610.8 ps        +376.8 ps        +376.8 ps
hold slack, FF                  +13.7 ps         +20.8 ps         +20.8 ps
paths from an input to an       5                0                0
output (func, SS)
clock skew                      20.9 ps          20.0 ps          20.0 ps
clock latency, SS               218.8 ps         248.4 ps         248.4 ps
port register skew              8.6 ps           9.5 ps           9.4 ps
clock pin slew, TT              30.4 ps          29.1 ps          29.1 ps
power, workload                 44.4 mW          44.29 mW         44.29 mW
leakage                         2.21 mW          2.09 mW          2.09 mW
static IR drop                  2.09%            2.14%            2.14%
router violations, DRC          0, 0             0, 0             0, 0
mutants, all                    96.7%            96.7%            96.7%
mutants, control                95.0%            95.0%            95.0%
coverage, branches              99.2%            99.2%            99.2%
cells synthesized               47,434           47,868           47,868
cells placed (spares included)  61,715           64,387           64,387
utilization, routed             58.2%            58.6%            58.6%
=============================== ================ ================ ================

The worst setup path of layout_6 is the parity tree behind bank 0's read
select, at +20.7 ps, with the next ten paths within 3 ps of it, because the
leakage stage spends setup down to the same margin everywhere. The
worst output path has +214.1 ps of setup (``fill_ready`` from its
register), and sign-off lists no path from an input to an output at any
corner, where layout_4 had five from ``rst_n``.

Excerpts
--------

Worst setup path at SS, func mode (``timing/func/SS/setup.rpt``, selected
points of the data path with their arrival in ns, and the slack)::

   u_mark_banks.bank[0].read_select[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     0.2722
   u_mark_banks.bank[0].read_select[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      0.3439
   rebuffer8507/Y (BUFx2_ASAP7_75t_L)                                       0.4592
   _061724_/Y (OA331x2_ASAP7_75t_R)                                         0.6200
   _061725_/Y (XOR2x2_ASAP7_75t_R)                                          0.8172
   _061754_/SN (FAx1_ASAP7_75t_L)                                           1.0228
   u_mark_banks.rd_chunk_ok[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)               1.1506
   slack (MET)                                                              0.0207

Static drop (``ir/VDD.log`` and ``ir/VSS.log``)::

   Net              : VDD
   Total power      : 4.43e-02 W
   Worstcase IR drop: 1.50e-02 V
   Percentage drop  : 2.14 %
   Net              : VSS
   Worstcase IR drop: 1.50e-02 V
   Percentage drop  : 2.14 %

Not judged, as before: DRC outside the windows the deck drew, markers of
the 13 rules that stock blocks also break (63,491 on layout_6), glitch
power, and every path through a macro beyond its typical view.
After the release run, ``signoff run signoff/pdec.toml --only drc --seed N
-j 4`` for N = 2, 3 and 4 judged the same GDS, 24 minutes each, and each
passed with 0 violations. Each of the three reports gives its stock-rule
markers as lying in 14 rules (62,692, 62,991 and 62,274 markers); the
release run's report gives 13 rules (63,491 markers), as stated above.
Told apart by the size of each clipped window's GDS, as for layout_4, the
four draws checked 177 different windows of the die's 377;
the other 200 were not checked on layout_6.
