Routed layout with port buffers mended
======================================

This run took the RTL of commit 345bb15 (47,434 cells at synthesis) with the bus station regions of
the placement, and gave every port that had lost its buffer during repair a new one. Six ports were
mended after the clock tree stage (``fill_line[7]``, ``fill_line[9]``, ``hwdata[2]``, ``hwdata[7]``,
``hwdata[8]`` and ``scan_in[3]``), and none after global routing or the ECO.

At 8 threads the stages took 22 s (synthesis), 2 s (floorplan), 2 s (grid), 22 s (placement),
44 s (clock tree), 32 to 53 s (global and detailed route), 28 s (ECO), 11 s (final), 24 s (GDS) and
11 s for the views of each corner, about 3.5 minutes from the RTL.

Sign-off (``--only slack,electrical,clocks``) passed all three groups::

   PASS  electrical   19 of 19 items passed, 311 s
   PASS  slack        36 of 36 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 1007 s
   figures: period_ns=1 setup_slack_ns=0.034057 hold_slack_ns=0.019646

The flow's own worst path is the reset input to ``fill_ready``, which the reset must force low
without a register (-1.2 ps on the flow's extraction). Its budget is 1,000 - 250 - 550 - 30 = 170 ps,
and the reference register's clock path loses another 38 ps to the 5% derates, since no clock
reconvergence credit is given between an input's reference pin and the capture clock. The remaining
132 ps carry the signal about 234 um from ``rst_n`` at the north edge to ``fill_ready`` on the west
edge through five cells. Repair on extracted wires gained nothing on this path. Sign-off's own
extraction reads it 35 ps better, so it passes there.

=========================  ===============  ==========
Figure                     Flow             Sign-off
=========================  ===============  ==========
setup WNS at SS            -1.2 ps          +34.1 ps
hold WNS at FF             +20.4 ps         +19.6 ps
hold into macro pins, FF   +24.9 ps
clock skew                 22.0 ps          37.2 ps
clock latency at SS        247 to 269 ps    242.0 ps
port register skew, func                    12.5 ps (limit 50)
clock pin slew at TT                        29.4 ps
cells, without fillers     62,459
=========================  ===============  ==========

The macros' clock pins, behind the clock gate of each ``mark_sram``, arrive between 0 and 22 ps after
the registers' mean at SS (mean 239.7 ps) and between -1 and 16 ps after it at FF (mean 143.9 ps), so
the stock tree was kept for them. Hold into the macro pins is met by 24.9 ps at FF, after the 50 ps
that the macro view asks.

The layout group passed on the same DEF (``--only routing,placement,macros,grid,antenna``)::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  macros       7 of 7 items passed, 204 s
   PASS  routing      6 of 6 items passed, 418 s

The router's checker found no marker when run afresh, so the two markers among cells that the
router kept out of its count are not seen by sign-off. The decks passed
on the merged GDS (``--only drc,lvs``)::

   PASS  lvs          7 of 7 items passed, 236 s
   PASS  drc          3 of 3 items passed, 1086 s
           note: the deck ran on 76 of the die's 377 windows; --seed draws others
           note: 60306 markers lie in 14 rules that stock blocks break too, and are not judged

DRC covered 76 of the 377 windows of 10 um, so the other windows, and the grid vias in them, are not
checked by this run.

The merge of the GDS is held to the DEF: it fails when a cell has no layout, or when a via that the
DEF routes with has no layout. Streaming without the technology LEF lost the six signal vias
(VIA12 to VIA67) with warnings only and wrote a GDS of 571,492 instances in place of 1,282,526;
the check now stops that run (``make check-gds-bad``)::

   merge_gds: 6 vias of the DEF have no layout: VIA12 VIA23 VIA34 VIA45 VIA56 VIA67

The final netlist (``final.v``) was proven equal to the RTL by the equivalence step's own script, with
``scan_en`` held at 0 and the 16 macros compared at their pins, in 18 s. The scan shift check
(``make check-scan LAYOUT_STAGE=routed``) passed on the same netlist: 8 chains, 1,428 shifts, no bit
wrong.

The flow's own estimate of static drop at SS, with the timer's default activity and fed at the
bump points of the grid, was 2.38% on VDD and 2.11% on VSS. Power and IR drop by sign-off were not
run on this layout.
