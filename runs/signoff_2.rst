Second full sign-off run
========================

The second whole ``signoff run signoff/pdec.toml --record`` judged the same
layout as the first (layout_3) at commit 13ec588, after the stale pending
row was removed, with the 1,015 case lines and the twelfth bench run. It
took 22 minutes at ``-j 8`` and ended::

   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  slack        36 of 36 items passed, 436 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  routing      6 of 6 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1255 s
   PASS  clocks       16 of 16 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 1332 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ======================= =====================
Figure                          Value                   Limit
=============================== ======================= =====================
setup slack, func, SS           +34.2 ps                0
setup slack, shift, SS          +612.7 ps               0
hold slack, func and shift, FF  +11.5 ps                0
clock skew                      27.0 ps
clock latency, SS               241.6 ps
port register skew              18.8 ps                 30 ps
clock pin slew, TT              28.7 ps                 60 ps
power, workload                 44.3 mW (macros 32.0)
static IR drop                  2.08% (14.5 mV)         3%
router violations, DRC          0, 0
mutants                         93.3%, control 90.0%    85%, 70%
coverage                        100% lines, 98.8%
                                branches                90%
cells placed                    62,120
utilization, routed             58.1%
=============================== ======================= =====================

The IR drop uses the workload's activity with 1.5 mW added to each macro,
on top of the clock energy of the macro view, and feeds each rail at the
core's bump sites on a 50 um lattice. The macros take 32 mW of the 44 mW,
so the drop rests on the macro model, which is typical only: the figure is
an estimate.

Not judged: DRC outside the 76 windows the deck drew, markers of the 14
rules that stock blocks also break, glitch power, and every path through a
macro beyond its typical view. Mutant survivors were the same four as in
the first run.
