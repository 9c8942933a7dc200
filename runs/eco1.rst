Release 1.2: CTRL.marks_off by a metal-only ECO (eco1)
======================================================

Release 1.2 is release 1.1's routed database (layout_8) with
``CTRL.marks_off`` joined to it on the spare cells that release 1.0 placed.
The specification (ECO) gives the method and the map of each function to
its spare cell. ``make`` rebuilds layout_8 from the frozen RTL and
scripts, and the final DEF's SHA-256 equals the one in ``eco/`` (``make
eco-start``). The comparison fails on a copy of the DEF with one byte
changed (``make check-eco-start-bad``). The RTL patch is applied to a
copy of the sources (``make eco-src``), synthesized with the base's script
into 47,979 cells and the 16 macros (47,995 in the synthesis report, which counts the macros), and proved equal to the patched RTL (``make
eco-equivalence``: EQUIVALENT). That netlist is ``files.synth`` of
``pdec_eco1``.

The ECO stage
-------------

``flow/eco1.tcl`` reads layout_8's final database and finds every net
that the change joins by query: the write select, its complement and the
fabric reset of the parity-inject register's AO33, ``hwdata[3]`` where the
fabric registers take it, the complement of the read value of bit 3 and
the control register select from ``hrdata[2]``'s cone, the enable sample's
data input, the core reset nearest to each stage in the reset register's
repeater tree, the free-running clock leaf nearest to each spare flop, and
the scan link that each flop lengthens least. The nets found stand in
``build/pdec_eco1/reports/eco1_nets.txt`` and every pin edit in
``eco1_edits.txt``. The stage runs in 20 s at 8 threads.

The first run left five pins at 207 ps of slew against the 200 ps limit.
They were the loads of the fabric register's output, which drove its
read-back, its own next state, its scan successor and the 60 um crossing
to the first stage. The flow's ``eco1_electrical.rpt`` showed it, and the
stage now fails on any electrical violation. The cluster's buffer now
drives the crossing wire, and the electrical count is 0.

A trial that held the rerouted nets to M6 (``set_routing_layers -signal
M2-M6`` and ``detailed_route -top_routing_layer M6``) left setup at
-17.3 ps and 31 slew violations in the flow's view, because the long
nets then took lower layers. The ECO therefore routes on M2 to M7 as the
base flow does. M7 changed on three nets: the moved clock leaf of
``hclk`` and the gated clock that lost its spare flop (both route on M4 to
M7 by the flow's rule), and the new read-back net of ``hrdata[3]``.

================================== ========================================
Spare cells                        Count
================================== ========================================
placed by release 1.0              462, in 42 clusters of 11 (9 cells and
                                   two tie cells)
used by release 1.2                13: 3 flops, 1 AO22, 1 OAI21, 2 NAND2,
                                   1 NOR2, 1 AOI21, 3 inverters, 1 buffer
                                   (clusters 38, 31 and 33)
left                               449, of them 39 flops; the tie cells of
                                   the three clusters still hold their
                                   unused inputs
================================== ========================================

The hold of every new path at FF is met without a hold buffer (worst
+25.8 ps, the scan path out of the second stage), so no spare buffer or
inverter pair was spent on hold.

.. include:: eco1_figures.rst

The sign-off figures above come from release 1.2's ``make signoff`` run on
a clean clone (``signoff_13``, below, whose tables equal ``signoff_12``'s): release 1.1's column from its run of
``pdec``, which signs release 1.1's rebuilt database again, and release
1.2's from the ``--release`` run of ``pdec_eco1`` on the same build. The new and worst paths were timed in the ECO stage
(``flow/eco1_timing.tcl``) on two extractions of the same DEF: the
column "Sign-off RC" is ``flow/eco1_extract.tcl``, which runs the
extractor with the kit's rules unscaled as sign-off does, and "Flow RC"
is the flow's own extraction with its per-layer scale.

Flow against sign-off on the worst path
---------------------------------------

On layout_8 the flow read setup +20.0 ps and sign-off +9.9 ps, nearly all
of it on the last net of ``u_len_decode.prefix_1[36]`` to ``len[106]``.
That net is ``net6357``, from ``rebuffer6357`` (BUFx3) to the register's D
pin. It is 84.4 um long, 81.8 um of it on M6 in two runs at y = 125.58
and 125.46 um. Both runs lie above the top core row (125.28 um), in the
1.08 um strip below the die edge.

=========================== =================== ===================
Net ``net6357``             Flow's extraction   Sign-off's
=========================== =================== ===================
wire capacitance            11.19 fF            14.98 fF
of it, to ground            6.44 fF             6.20 fF
of it, coupling             4.75 fF             8.77 fF
resistance                  1,180 ohm           1,187 ohm
driver delay                49.9 ps             53.8 ps
wire delay to D             7.5 ps              12.0 ps
slew at D                   59.0 ps             79.1 ps
setup time                  41.6 ps             46.3 ps
=========================== =================== ===================

Resistance and ground capacitance agree, and the difference is all
coupling. Sign-off couples the M6 runs to nine nets whose M4 wires run
under them in the strip (2.89 fF), and the flow's extraction gives none of
it, nor does it move it to ground. Over the whole layout the flow has
0.15 aF/um of M6-to-M4 coupling where the M4 wire lies in the strip
outside the rows, against 12.6 aF/um in sign-off's; 1.08 to 4 um from the
edge the two read 19.5 and 21.8 aF/um. The per-layer fit holds elsewhere:
sign-off's total capacitance over the flow's has a median of 0.96 to 1.00
on M2 to M7, and 56 M6 nets of 70 to 100 um inside the core read 0.91 to
1.10. ``net6357`` has the largest ratio (1.34) and difference (+3.8 fF) of
the 6,517 nets of 30 um or more. The extractor that sign-off uses, run
with the flow's scaled rules, reads 14.72 fF on it, so the rules are not
the cause: the flow's extractor drops that coupling in the strip.

A per-layer factor cannot mend this. The M6 factor would have to rise to
about 1.35, which would read the 442 M6 nets inside the core 35% high.
For the next layout release, a routing blockage for signals on M4 and M6
in the strip above the top row, or timing the nets in the strip on the
sign-off extractor, would close the gap. The ECO stage already times its
paths on the sign-off extractor, and the table of worst paths above shows
the two views path by path on release 1.2.

These figures were taken on release 1.1's build and the parasitics of its
sign-off run ``signoff_9``, by timing the path on each SPEF at SS with
sign-off's libraries and constraints, and by comparing the capacitance of
every net in the two SPEFs. The scripts of that comparison were
throwaway and are not in the repository. The FF corner and hold were not
compared.

DRC
---

.. include:: eco1_drc.rst

Sign-off
--------

.. include:: eco1_signoff.rst

Open or not checked
-------------------

- Sign-off's 14 draws on the ECO's GDS checked all 43 changed windows
  and 265 of the 377 windows in all; the other 112 hold no changed shape
  and were checked on layout_8's GDS only where its draws reached them
  (259 of 377, ``drc_windows_layout_8.txt``).
- The own check on all 43 changed windows, which counts the rules that
  sign-off does not judge, fails on three windows with two added M4.S.5
  markers each (DRC, above): a listed miss, with its row in
  ``signoff/pending`` (``own:eco-drc-windows:M4.S.5``).
- The parity tree behind the bank read select is as on layout_8; the ECO
  touched none of its cells or nets.
- The flow against sign-off gap on ``net6357`` stays until the next layout
  release.
