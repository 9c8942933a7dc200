Registered outputs, placement without repair, leakage recovery
==============================================================

Layout_4 met the placement aim only through a setup repair before the
clock tree. Before that repair it read -144.2 ps on ``rst_n`` to
``fill_ready``, a path from the north pin to the west edge that the reset
gate at the output port created, and -66.5 ps on the parity tree behind the
bank read select. The repair moved 11,445 cells to another Vt.

Since commit c11e54e every output is driven from a register and ``rst_n``
reaches register inputs only, and since commit 5548786 the core reset is
registered in test mode too. A trial build of commit c11e54e with the
placement's repair left out (flow of commit c1313d8 otherwise, 4 threads)
placed at +14.1 ps before any repair, with the parity tree at +21.0 ps, and
``signoff run --only slack`` on its routed layout read setup +36.3 ps and
hold +19.3 ps, with the parity tree at +84.1 ps. The logic of the parity
tree is unchanged; its slack moved with the rest of the placement once the
reset path had gone, and it was not studied further. The placement stage
therefore repairs setup only where the placed slack is negative (commit
ed12e6f), and on layout_5 and layout_6 it did not repair at all.

The ECO stage is followed by a leakage stage (``flow/leakage.tcl``). It
moves cells one Vt up, SLVT to LVT and then LVT to RVT, those with the most
setup slack first, in batches of 1,000 timed on the extracted wires, and
undoes the swaps on any path that falls below the ECO stage's margins.
Clock cells keep their Vt. Layout_5 ran it with the first ECO margin of
10 ps, and sign-off then read the worst setup path 4 ps below the flow's
view (+6.0 ps against +10.0 ps), so the margin became 20 ps for layout_6
(commit 8f21968). Both layouts come from the same RTL (commit
5548786), spare cells included, at 8 threads.

======================================  ============  ============  ============
Figure                                  layout_4      layout_5      layout_6
======================================  ============  ============  ============
placed setup WNS, SS, before any        -144.2 ps     +20.5 ps      +20.5 ps
repair
placed setup WNS, SS                    -5.3 ps       +20.5 ps      +20.5 ps
setup WNS after the ECO stage           -3.8 ps       +37.3 ps      +37.3 ps
(flow's extraction)
ECO and leakage setup margin            10 ps         10 ps         20 ps
setup and hold WNS, final, flow's       -3.8 ps,      +10.0 ps,     +20.2 ps,
extraction                              +20.1 ps      +21.3 ps      +21.3 ps
standard-cell leakage at SS, flow,      no stage      0.378 to      0.378 to
before and after the leakage stage                    0.241 mW      0.249 mW
cells moved one Vt up                   none          7,264         6,837
SLVT share of the cells                 14.9%         1.0%          1.2%
leakage at sign-off's power corner      2.21 mW       2.09 mW       2.09 mW
(macros included)
sign-off setup, func, SS                +30.9 ps      +6.0 ps       +20.7 ps
sign-off hold, FF                       +13.7 ps      +20.8 ps      +20.8 ps
======================================  ============  ============  ============

The flow's figures are from ``place_figures.txt``, ``eco_figures.txt``,
``leakage_figures.txt`` and ``final_figures.txt`` of each build, the SLVT
share from ``make check-layout`` (spare cells counted apart), and the
sign-off figures from the record run on layout_5 and the release runs on
layout_6 (``signoff_5.rst``). Layout_4's flow figures were taken with the
flow of commit c1313d8, whose extraction is not the one of
``correlation.rst``. Most of the 2.09 mW of leakage is the macros'
(about 2.06 mW at SS in the flow's report), so the stage's share shows
only in the standard cells.

Global routing left 35 gcell edges over the derated capacity, each with
free tracks, and the router finished with 0 markers; the final stage finds
no path from an input to an output (``input_to_output_paths 0``; seven on
layout_4, from ``rst_n`` and ``hresetn``). The swapped cells were checked
by the full sign-off runs; the leakage stage itself reports leakage at SS
only, not at sign-off's typical power corner.
