Third full sign-off run
=======================

The case lines gained short prefix runs at every start byte of both windows
(commit c044c93), because the second run's mutant survivor at byte 30 (a
three-prefix run that reaches byte 32) had no line that showed it. The
decoder unit bench and the bench's ``lines`` run then catch it. The whole
``signoff run signoff/pdec.toml`` was made again on the same layout
(layout_3) at commit c044c93, and compared its figures with
``runs/signoff.csv`` from the second run. It took 21 minutes at ``-j 8``::

   PASS  bench        16 of 16 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 577 s
   PASS  slack        36 of 36 items passed, 679 s
   PASS  gatesim      24 of 24 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  clocks       16 of 16 items passed, 1248 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================== ================ ================
Figure                      Second run       Third run
=========================== ================ ================
mutants, all                93.3%            96.7%
mutants, control            90.0%            90.0%
coverage, branches          98.8%            98.8%
power, workload             44.3 mW          44.2 mW
static IR drop              2.08%            2.08%
setup slack, SS             +34.2 ps         +34.2 ps
hold slack, FF              +11.5 ps         +11.5 ps
=========================== ================ ================

The three survivors left are the enable synchronizer's reset, the
test-mode arm of the core reset mux and the fabric tag toggle, which the
ports do not show in functional mode. Not judged, as before: DRC outside
the 76 windows the deck drew, and macro paths beyond the typical view.
