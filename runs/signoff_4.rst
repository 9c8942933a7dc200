Fourth full sign-off run
========================

``make signoff`` rebuilt the block from an empty build folder with the
placement's setup repair before the tree (layout_4, ``layout_4.rst``) and
the bench's test-mode stretch in the ``core_reset`` run, on the content of
commit 704837b, and ran the whole ``signoff run signoff/pdec.toml`` with its
figures compared against ``runs/signoff.csv``. The build and the own checks
took under 5 minutes, and sign-off 23.5 minutes at ``-j 8``::

   PASS  bench        16 of 16 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  slack        36 of 36 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 496 s
   PASS  power        4 of 4 items passed, 990 s
   PASS  routing      6 of 6 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  clocks       16 of 16 items passed, 1329 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before it, the same command on commit f4c8314 (layout_3's flow, rebuilt
from an empty build folder on this machine) gave SIGNOFF PASS with the
third run's figures to the last digit, 27 minutes for build and sign-off.

=============================== ================ ================
Figure                          Third run        Fourth run
=============================== ================ ================
setup slack, func, SS           +34.2 ps         +30.9 ps
setup slack, shift, SS          +612.7 ps        +610.8 ps
hold slack, FF                  +11.5 ps         +13.7 ps
clock skew                      27.0 ps          20.9 ps
clock latency, SS               241.6 ps         218.8 ps
port register skew              18.8 ps          8.6 ps
clock pin slew, TT              28.7 ps          30.4 ps
power, workload                 44.2 mW          44.4 mW
leakage                         2.11 mW          2.21 mW
static IR drop                  2.08%            2.09%
router violations, DRC          0, 0             0, 0
mutants, all                    96.7%            96.7%
mutants, control                90.0%            95.0%
coverage, branches              98.8%            99.2%
cells placed                    62,120           61,715
utilization, routed             58.1%            58.2%
=============================== ================ ================

The test-mode stretch kills the mutant that held the core in reset through
the test-mode arm of the reset mux, and covers that arm's branch. Two
survivors are left: the enable synchronizer's first-stage reset and the
fabric tag toggle, which the ports do not show (see the README). Not judged,
as before: DRC outside the 76 windows the deck drew, markers of the 14 rules
that stock blocks also break, glitch power, and every path through a macro
beyond its typical view.

After the run
-------------

Three more draws of the DRC windows (``signoff run signoff/pdec.toml
--only drc --seed N``, N = 2, 3 and 4, 28 minutes each at ``-j 4``) judged
the same GDS and passed with 0 violations each; stock-rule markers were
58,095, 58,439 and 58,052. Told apart by the size of each clipped window's
GDS (76 different sizes within every draw), the four draws checked 178
different windows of the die's 377; the other 199 were not checked.

Commit 95a2895 added a core reset in test mode to the bench's
``core_reset`` run (lines invalid after it, a fill offered during it taken
at the first edge after it). It was seen to fail on a copy of the RTL whose
test-mode reset arm never resets (``mark_chunk_valid`` 3 where 0 was
expected), and ``signoff run signoff/pdec.toml --only
lock,design,bench,mutants,coverage`` at that commit passed: bench 16 of 16,
mutants 96.7% (control 95.0%), coverage 100% of lines and 99.2% of
branches, with the same two survivors. The layout does not depend on the
bench, so the layout figures above stand.

The whole ``make signoff`` was then made again at commit 8745586, with
every layout stage from placement on rebuilt: SIGNOFF PASS, 29 checks, the
record compared, with the figures of the table above to the last digit
(the layout repeats exactly at 8 threads), mutants 96.7% (control 95.0%)
and coverage 100% and 99.2% as after commit 95a2895. Build, own checks and
sign-off took 34 minutes.

Commit 08f41a1 folded the two reset-with-fill checks of the ``core_reset``
run into one task with the same stimuli in the same order. The bench
passed, the copy whose test-mode arm never resets failed at the same
instant (930.95 ns), and ``--only lock,design,bench,mutants,coverage`` gave
96.7% (control 95.0%), 100% of lines and 99.2% of branches.
