Placement with setup repair before the tree
===========================================

Layout_3 (RTL of commit 345bb15, outline frozen at commit 4c96b87) read
-144.2 ps of setup slack at SS after placement, against the aim of about 5%
of the period (-50 ps). Two paths missed it:

- ``rst_n`` to ``fill_ready``, -144.2 ps. The specification forces the ready
  outputs low straight from ``rst_n``, so the path runs from the pin at the
  north edge's centre to ``fill_ready`` at the west edge's middle, about 200
  um, in 1,000 - 250 - 550 - 30 = 170 ps. The electrical repair had carried it
  on two RVT slew buffers (72 and 103 ps). The wire length is set by the
  plan's pin positions, so no RTL change shortens it.
- ``read_select`` of bank 1 to ``rd_chunk_ok``, -66.5 ps: the macro select
  fans out to 64 bits, then the parity tree, which synthesis had mapped
  partly onto the sum outputs of RVT full adders.

Both closed in the repair after the clock tree, so layout_3 signed off. For
layout_4 the placement stage (commit 704837b) runs setup repair after the
electrical repair and before the tree, as a placement optimization, and
writes the slack before that repair beside the slack after it
(``place_figures.txt``, ``place_setup_before_repair.rpt``). Nothing else
changed: same RTL, outline, stations, tree and routing settings, 8 threads.

===================  ==================  ==================
Setup WNS at SS      layout_3            layout_4
===================  ==================  ==================
placement, before    -144.2 ps           -144.2 ps
repair
placement            -144.2 ps           -5.3 ps
after the tree       -51.7 ps            -57.2 ps
global route         -15.4 ps            -23.9 ps
final (own           +2.2 ps             -3.8 ps
extraction)
sign-off             +34.2 ps            +30.9 ps
===================  ==================  ==================

The worst path is ``rst_n`` to ``fill_ready`` at every flow stage after
placement; the tree's port budgets move it by the clock latency. Sign-off's
own extraction reads it 35 ps better (+31.5 ps), and its worst setup path is
the parity tree at +30.9 ps. Repair before the tree resized 18,330 cells,
11,445 of them to another Vt, so the SLVT share rose from 3.6% to 14.9% of
the cells (limit 28%) and the leakage from 2.11 to 2.21 mW; the cell count
fell from 62,120 to 61,715.

The repair put an inverter pair behind ``scan_in[0]`` to ``scan_in[2]``, which
the floorplan check did not follow, so it failed three chain items. The
check now follows buffers and inverters in pairs (commit c7ff80a), and
``make check-floorplan-bad`` shows it failing on a copy of the placed DEF in
which the cell after ``scan_in[0]`` has the other polarity. The scan shift
simulation passed all eight chains on the routed netlist.

At 8 threads: synthesis 18 s, floorplan 2 s, grid 2 s, placement 28 s, tree
23 s, routing 27 s, ECO 24 s, final 13 s, views 8 s a corner. Global routing
left 11 gcell edges over the derated capacity, each with free tracks, and the
router finished with 0 markers. The full sign-off of this layout is
``signoff_4.rst``.
