Synthesis and window size
=========================

The first synthesis of the full RTL (the RTL of commit b5432e8, synthesis
script of commit d235967, slow corner, 1.0 ns) gave 48,326 cells, 9,675 of
them registers, and 17,730 um2 with the 16 macros. The parity change of
commit 345bb15 brought this to 47,434 cells and 17,720 um2, which is the
RTL frozen since.

The scan window was then synthesized at both sizes the specification
allows, with the same script and only ``SCAN_BYTES`` changed:

============== ======== ========= ============ =====================
``SCAN_BYTES`` Cells    Registers Area (um2)   Worst slack (ideal)
============== ======== ========= ============ =====================
32             47,434   9,675     17,720       -9 ps
16             33,677   7,861     15,876       -25 ps
============== ======== ========= ============ =====================

32 comes nearest the planned 50,000 cells (5% under), so ``SCAN_BYTES``
stays at 32. The length decoder is the largest unit at 24,600 cells
against the plan's estimate of 18,000, and the line valid bits take 5,900
against 4,000, while the fill side's other units came in under their
estimates. The design is not padded to reach the planned size.

The worst slack is synthesis's own estimate with ideal clocks and wires by
fan-out. Its worst paths lie in the length decoder's second stage
(prefix-run select into the branch type and offset registers).

Outline
-------

The outline frozen at RTL freeze follows from this synthesis: 6,712 um2 of
standard cells (by their LEF sizes) and 11,236 um2 of macros at 52%
starting utilization give a core of 277.884 x 124.2 um (460 rows) and a die
of 280.044 x 126.36 um, an aspect of 2.24. The floorplan check reads the
starting utilization back from the netlist as 52.0%.
