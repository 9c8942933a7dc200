First full sign-off run
=======================

The first whole ``signoff run signoff/pdec.toml`` judged layout_3: the RTL
of commit 345bb15 on the outline frozen at commit 4c96b87, routed by the
flow of commit c50de9b, with the bus stations held by placement regions.
It took 26 minutes at ``-j 8``.

Twenty-seven checks passed, among them every timing check in both modes at
both corners, DRC, LVS, IR drop, gate-level simulation from random and
all-ones starts, equivalence and crossings::

   PASS  slack        36 of 36 items passed, 637 s
   PASS  corners      11 of 11 items passed, 637 s
   PASS  clocks       16 of 16 items passed, 1546 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  gatesim      24 of 24 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1486 s
   FAIL  mutants      2 of 3 items passed, 1552 s
           fail pending/all: nothing fails under the pending row pdec:mutants:all: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pdec: run once with --record, and commit it
   figures: ... power_mw=44.34 period_ns=1 setup_slack_ns=0.034191 hold_slack_ns=0.011462 ...

Two items failed, neither of them in the design. The position sweep of the
case lines had been written while the run started, and with it and the run
``+test=lines`` the mutants met the bar, so the pending row that still
listed the shortfall had to go. The record check needs ``runs/signoff.csv``,
which only a run with ``--record`` writes. The row was removed and the
second run was made with ``--record``.

The mutant survivors in this run were the enable synchronizer's reset
(``sync_2ff``, not visible at the ports, because a core reset also clears
every line valid bit), a three-byte prefix run at start byte 30, the
test-mode arm of the core reset mux (the bench runs in functional mode
only), and the fabric tag toggle (redundant behind the 16-cycle wait after
a fabric reset and the wait for a low acknowledge).

Not judged by this run: DRC in 301 of the die's 377 windows (the deck drew
76), and 59,321 markers of 14 rules that stock blocks also break.
