Release 3.0: area recovery (layout_10)
======================================

Layout_10 is the block in release 3.0's smaller outline: a die of 255.42 x
117.72 um (30,068 um2, under the specification's ceiling of 30,080 um2)
with 428 rows and 4,690 sites. The RTL, the netlist settings, the
constraints and both grades are release 2.0's; synthesis gave the same
netlist (47,434 cells). The floorplan, the pin plan, the stations, the
spare lattice and the feed points are re-derived for the new outline
(commit 8524c6c), and every cell is placed and routed afresh. Its final
DEF has SHA-256 b1f98028... and its GDS 84c54f36....

Placement trials
----------------

The keep-out's centre is fixed at two thirds of the core width, and it
must stand at least 1 um clear of every pin channel, so the array can sit
in one of two places: with the keep-out under bank 2's east macros
(release 2.0's arrangement, west region 48.4 um, east region 33.1 um) or
under bank 2's west macros (west region 74.1 um, east region 7.4 um, fetch
align in the channel beside banks 2 and 3). Both were placed from the
same netlist at 909 ps with their own stations, taken through the clock
tree, and globally routed once without repair
(``global_route -allow_congestion``, in a scratch script). The first
trial ran at 8 threads, the second at 7.

====================================== ================== ==================
Figure                                 Keep-out under     Keep-out under
                                       bank 2's east      bank 2's west
                                       macros             macros
====================================== ================== ==================
Array, x in um                         49.464 to 221.224  75.168 to 246.928
Placed setup WNS before repair         -182.1 ps          -59.6 ps
Worst group before repair              bank read select   bank mux register
                                       (``u_mark_banks``) to output register
Length decode before repair            -145.7 ps          -2.1 ps
Placed setup WNS after repair          +31.5 ps           +34.8 ps
Function cells after repair            60,520             55,096
Setup WNS after the clock tree         +25.9 ps           -18.2 ps
Global route overflow (total)          12,166             13
Global route overflow, max H / V       10 / 7             0 / 3
Global route wire length               1,081,273 um       746,946 um
Setup WNS, TNS on the global route     -244.6, -10,375 ps -1.7, -1.7 ps
====================================== ================== ==================

.. image:: layout_10_trial_keepout_east.png

.. image:: layout_10_trial_keepout_west.png

The pictures are the placement density of each trial (east arrangement
first). In the first, the fill pipeline does not fit the 48 um west
region: it spills into the channel over banks 0 and 1, the west region
and the channel beside bank 0 run red, and the length decode's paths
stretch across the spill (``u_len_decode.offset_1`` to ``branch_offset``,
-244.6 ps on the global route). The repair that placement ran to close it
added 5,400 cells. In the second, the west region holds the fill pipeline
at an even density, and the channel takes the bank logic and fetch align
without a hot spot. The second arrangement was chosen: it has no overflow
to speak of, a third less wire, and every group within 2 ps of its target
on the global route. The price is a fetch path that starts in a 7.4 um
east region; the request and output registers stand there and in the
channel east of bank 3, and the bank mux register to output register path
is the worst before repair (-59.6 ps, closed by the placement's repair).

Each group's worst path of the chosen placement, before and after the
placement's repair (``flow/path_groups.tcl``; the reports are
``layout_10_place_groups_before.txt`` and ``_after.txt``):

.. include:: layout_10_place_groups.rst

Floorplan checks
----------------

The floorplan check passes 166 items on the placed layout: the die of
30,068.0 um2 under the ceiling, the utilization of the outline 61.2%
against the planned 61.3%, macros, keep-out, pins on the pin plan (817
signal pins) and chains. It fails as it must on its five bad copies,
among them the placed DEF with release 2.0's die (``FAIL  die 280.044 x
126.360 um, 35386.4 um2``). The floorplan stage placed all pins from the
plan, and the router reached every pin, the north macros' M4 pins
included, with 0 markers (A2). The spare lattice gave 51 clusters and 561
cells (west 20, channel 19, east 4, pin channels 8, A3); with the channel
at a 15 um pitch the trials had 40.

Flow stages
-----------

================ ============ =========== ========== =====================================
Stage            Setup WNS    Setup TNS   Hold WNS   Note
================ ============ =========== ========== =====================================
place            -59.6, +34.8 -1016.1, 0  -9.7       before and after the placement's repair
cts              +10.4        0           +19.8
global route     -1.4         -1.4        +18.6      14 edges over the derated capacity, 0
                                                     over their tracks
eco              +23.7        0           +22.0      closed over the 20 ps margins, 0 markers
leakage          +20.1        0           +21.5      1,810 cells SLVT to LVT, 5,527 LVT to RVT
final            +20.1        0           +21.5      909 ps; +43.6 ps at 1000 ps
================ ============ =========== ========== =====================================

Figures in ps, setup at SS and hold at FF, by the flow's own extraction.
The final layout has 61,856 cells (8,635.2 um2) and 561 spare cells, 0
wiring faults and 0 router markers. Of its cells 1.9% are SLVT (1,146),
12.7% LVT and 85.4% RVT (``make check-layout``). The routed stations lie
at most 3.7 um from the plan (the bank mux register, ``make
check-stations LAYOUT_STAGE=routed``). The flow's own drop estimate is
2.26% on VDD and 2.83% on VSS.

Flow against sign-off
---------------------

``make grades`` times the final layout on sign-off's extraction. As first
run it read +48.4 ps at 1.0 GHz against sign-off's +64.9 ps. The cause was
not extraction: its worst path ran from ``scan_en`` to the scan enable of
``u_ahb_regs.u_core_sync.stage1[0]`` through the ``clk`` to ``hclk``
crossing's 1,000 ps maximum delay. The flow's constraints leave
``scan_en`` free so that the layout repairs the shift paths; sign-off's
``func`` mode holds it at 0 and times those paths only in the shift mode,
at 10 ns. The grades view now reads the functional mode's constraints
(``flow/final_timing.tcl``), as sign-off's ``func`` mode does:

============ ============== =========== ========= ======================
Grade        Grades view    Sign-off    Apart     Flow's own extraction
============ ============== =========== ========= ======================
1.0 GHz      +65.6 ps       +64.9 ps    0.7 ps    +43.6 ps (all modes)
1.1 GHz      +18.3 ps       +18.3 ps    0.0 ps    +20.1 ps (all modes)
============ ============== =========== ========= ======================

The ten worst endpoints of each, with the other's slack at the same
endpoint:

At 1.1 GHz:

.. include:: layout_10_worst_1100mhz.rst

At 1.0 GHz:

.. include:: layout_10_worst_1000mhz.rst

Sign-off
--------

On the working build (``signoff_27`` to ``signoff_29``):

- ``signoff_27``, pdec with ``--record``: SIGNOFF FAIL, 27 checks passed,
  ``ir`` and ``rebuilt`` failed. The feed points in
  ``signoff/pdec_layout.toml`` were still release 2.0's, whose VDD column
  at x 275.88 um lies outside the new die (``power.sources: ['M9', 275.88,
  26.08] lies on no wire of VDD``), and the committed views were still
  release 2.0's. The feed points now come from the grid stage's list for
  the new die, and the views were copied with ``make views-commit``.
- ``signoff_28``, pdec ``--only ir,rebuilt``: both pass, drop 2.57% at
  1.5 mW a macro.
- ``signoff_29``, pdec_1100mhz with ``--record``: SIGNOFF PASS, 29 checks
  passed (record written, not compared), drop 2.82% at 1.65 mW a macro.

The two record runs wrote ``runs/signoff.csv``.

Release runs. ``make signoff`` on a clean clone of commit ead05b8, beside
the locked limits, with an empty build folder and an empty HOME, took
2,367 s. It rebuilt the same final DEF and GDS, passed the own checks on
the routed layout (floorplan, stations, layout, scan shift, views, pins,
each with its bad inputs) and gave:

====================================== ====================================
Run                                    Verdict
====================================== ====================================
``signoff_30``, pdec                   SIGNOFF PASS, 30 checks, record and
                                       lock compared
``signoff_31``, pdec_1100mhz           SIGNOFF PASS, 30 checks, record and
                                       lock compared
``signoff_30r``, pdec ``--release``    SIGNOFF PASS, 30 checks, 1,277 s
``signoff_31r``, pdec_1100mhz          SIGNOFF PASS, 30 checks, 1,148 s
``--release``
====================================== ====================================

Two earlier attempts at the ``--release`` runs did not count. The first
errored in ``mutants`` when the DRC screening's folders filled the disk,
and the repeat of both, run side by side beside other runs, was stopped by
the OOM killer; each was then run alone. The grades view of the clone's
build is that of commit ead05b8 (+48.4 ps at 1.0 GHz, before the
functional-mode fix above); ``make grades`` at commit f6d9d13 gives the
figures of the table above.

==================================== ================== ==================
Figure                               1.0 GHz            1.1 GHz
==================================== ================== ==================
Setup, SS, func                      +64.9 ps           +18.3 ps
Setup, SS, shift                     +512.2 ps          +512.2 ps
Hold, FF                             +21.4 ps           +21.4 ps
Port registers against the mean      18.4 ps            18.4 ps
arrival
Static IR drop                       2.57% (1.5 mW a    2.82% (1.65 mW a
                                     macro)             macro)
Workload power, leakage              44.2 mW, 2.10 mW   48.4 mW, 2.10 mW
Wire length                          601,521 um         601,521 um
Mutants, control mutants             96.7%, 95.0%       96.7%, 95.0%
Coverage, lines and branches         100%, 99.2%        100%, 99.2%
==================================== ================== ==================

Against release 2.0
-------------------

==================================== ================== ==================
Figure                               2.0 (layout_9)     3.0 (layout_10)
==================================== ================== ==================
Die                                  280.044 x 126.36   255.42 x 117.72
                                     um, 35,386 um2     um, 30,068 um2
Core, utilization of the outline     34,513 um2, 51.9%  29,267 um2, 61.2%
Routed cells, cell area              61,498, 8,617.8    61,856, 8,635.2
                                     um2                um2
Spare clusters, cells                42, 462            51, 561
SLVT share                           2.4%               1.9%
Wire length                          651,143 um         601,521 um
Setup, SS, 1.0 and 1.1 GHz           +71.9, +17.3 ps    +64.9, +18.3 ps
Hold, FF                             +19.6 ps           +21.4 ps
Static IR drop, 1.0 and 1.1 GHz      2.13%, 2.33%       2.57%, 2.82%
Workload power, 1.0 and 1.1 GHz      44.4, 48.7 mW      44.2, 48.4 mW
Leakage                              2.10 mW            2.10 mW
Worst routed station                 4.5 um             3.7 um
==================================== ================== ==================

The drop rose by half a point on each grade: VDD has one column of feed
points fewer (10 points against 12) on the narrower die, and the same
macro power is drawn from a smaller grid. At 1.1 GHz it is 2.82% against
the limit of 3%, as the plan's scaling expected.
