Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added cases
S1 to S6. Each row gives the failing case, its severity, the fix, and the
test or run that covers it. The results are those of the fourth full sign-off run
in the run records, and of the own checks run with it
(floorplan check and density map for R9).

This review covered the reset behaviour at the ports after every output
became a register and ``rst_n`` came to reach register inputs only. The
reviewer worked each reset case through edge by edge against the
specification's requirements, the specification, the interface and the
RTL, and ran in the simulator the cases that no bench run reached. Its
findings are rows T1 to T14, and it revised the fixes of R7 and S2. A row
that holds names the statement of the interface that the RTL meets. The
results of these rows are those of the sign-off command's bench, mutant and
coverage checks on this change, and of ``make check-reset`` and
``make unit`` where a row names them. In that sign-off run (lock, design,
bench, mutants and coverage only) all twelve bench runs passed, 29 of 30
mutants and 19 of 20 control mutants were caught, and the benches covered
703 of 703 lines and 241 of 243 branches. T6 was fixed in the RTL after
the review, and its check is ``make check-reset-ports``.

============ ============================================= ========================= ============================================== ======================== ==========================
Id           Failing case                                  Severity                  Fix                                            Covered by               Result
============ ============================================= ========================= ============================================== ======================== ==========================
R1           Under a saturated fill stream the line        wrong marks or lost       No stage reads the line buffer after edge 3.   bench ``workload``       pass: 2.00 cycles a line
             buffer is overwritten at edge 3 while         throughput                Each byte's length, branch type and offset     (``scan_cycles_per_
             branch extraction still needs it at edges                               travel down the pipeline with the window.      line``)
             6 and 7.
R2           With the request register loading one edge    misses two latency        The accepting register loads at edge 0.        bench, every run         pass: 6 and 3 cycles
             after acceptance, fetch takes 7 cycles and    targets                   Latency is counted to the receiver's first     (latency figures)
             redirect 4.                                                             sampling edge.
R3           A refill of line L returns the replaced       wrong function            Valid bit cleared after the first beat and     bench ``refill``         pass
             line's marks flagged valid.                                             set by the write, read at the SRAM edge.
R4           ``fill_done`` two cycles after readability,   misses the fill latency   ``fill_done`` is high in the cycle in which    bench ``workload``,      pass: 8 cycles
             12 cycles at 16-byte windows.                 target                    the first fetch that sees the marks can be     ``refill``
                                                                                     accepted.
R5           A reset of one domain alone completes a       wrong function            Tag per request, held word not reset, ERROR    bench ``debug_reset``    pass
             debug read with a stale or cleared word.                                when the core is seen in reset.
R6           Sticky parity error and parity inject         wrong function,           Both cross as levels through ``sync_2ff``.     bench ``parity``,        pass, both
             cross with no synchronizer.                   fails crossings           The clear is carried on the handshake.         sign-off crossings
R7           Ports take transfers during the two edges of  wrong function            Every output is a register. The ready and      bench ``core_reset``,    pass, both
             the reset register.                                                     valid registers of the fill, fetch and         ``fabric_reset``
                                                                                     redirect ports sample ``rst_n``, and
                                                                                     ``hreadyout`` and ``hresp`` are fabric
                                                                                     registers reset from ``hresetn``. Revised by
                                                                                     this review.
R8           Macro clock energy left out of the IR basis.  may miss 3% IR            Each macro's clock gated by its access         sign-off power and ir    pass: 2.09% IR
                                                                                     enable. Grid sized for 1.5 mW per macro plus
                                                                                     the clock energy.
R9           A keep-out gap between banks 2 and 3          weakens routability       Banks abut. The keep-out sits in the central   floorplan check,         pass
             crowds the west region to 67%.                                          channel between bank 2's eastern macros.       density map
S1           A fetch accepted one cycle before the         wrong function            The valid bit is sampled at the SRAM access    bench ``refill``         pass
             blocked cycle reads the old word at edge 8                              edge itself, so the word and the bit always
             and samples the valid bit after the write                               belong to the same edge.
             has set it at edge 9.
S2           An AHB access or a redirect in the first      wrong function            The fabric domain and the redirect input       bench ``fabric_reset``,  pass, both
             cycle after its reset is sampled while the                              register are reset straight from their pins,   ``core_reset``
             logic is still in reset, and lost.                                      and the ``hreadyout`` register is set at every
                                                                                     edge that samples ``hresetn`` low. Revised by
                                                                                     this review.
S3           An older fill's write sets the valid bit      wrong function            A cancel flag per line in flight, set by a     bench ``refill``,        pass, both
             after a newer fill's first beat, or after                               newer first beat of the index, by              ``enable``
             an invalidate or a disable.                                             invalidate-all and by enable at 0.
S4           Fetches of never-filled lines raise the       wrong function            Parity is checked only for chunks whose        bench ``parity``         pass
             sticky parity error from random SRAM                                    valid bit is set.
             contents.
S5           ``fill_done`` undefined for lines dropped     hangs the fetch unit      One ``fill_done`` for every complete line      bench ``enable``         pass
             while disabled.                                                         accepted, dropped lines included.
S6           After a one-cycle fabric reset, a cancelled   wrong function            No request for 16 ``hclk`` cycles after a      bench ``debug_reset``    pass
             debug read's late acknowledge completes the                             fabric reset, and not before the
             next read with the wrong word.                                          acknowledge is low.
T1           Core resets of 1, 2, 3, 6 and up to 40        none, holds               None needed: the interface gives both ready    bench ``core_reset``:    pass
             cycles, with a beat and a request offered in                            outputs low from a + 1 to r and high at r + 1, taken up to a, never
             every cycle from before a to r + 4, including                           and the ready registers, which sample          from a + 1 to r, again
             r, r + 1 and r + 2.                                                     ``rst_n``, do exactly that.                    at r + 1
T2           A first or second beat and a request offered  none, holds               None needed: the interface states that such a  bench ``core_reset``:    pass
             in the cycle that ends at a, taken by running                           transfer is taken and lost and that a half     half the resets take a
             logic and cleared at a + 1. A half line whose                           line is dropped. A lone second beat after r is second beat at a, half a
             second beat comes after r.                                              discarded.                                     first beat
T3           A fetch in every pipeline stage and a line in none, holds               None needed: the valid registers clear at a,   bench ``core_reset``:    pass
             every fill stage at a. ``mark_valid`` and                               and the data registers load at most once, at   results at every edge
             ``fill_done`` due at a must show, later ones                            a, which the rule on output values allows.     from a - 5 to r + 16;
             must not, and data outputs may change at                                                                               the hold rule in every
             a + 1 only.                                                                                                            run
T4           A fill write in the bank registers at a       none, holds               None needed: the interface states that the     bench ``core_reset``:    pass
             writes its SRAM at a + 1                                                write can complete and its line stays invalid. requests from r + 1
             while the core is in reset.                                             The reset clears the valid bit at the edge at  against the model; a
                                                                                     which the write would set it, and the clear    copy whose set wins over
                                                                                     wins.                                          the reset fails there
T5           Redirects sampled at every edge from a - 5 to none, holds               None needed: the interface loses those sampled bench ``core_reset``:    pass
             r + 4, in both modes.                                                   from a - 2 to r - 1. The west register is      exactly the redirects
                                                                                     reset from the pin and the output register     from a - 2 to r - 1 lost
                                                                                     clears at a.
T6           Test mode with ``scan_en`` at 0. The core     fails a requirement in    The core logic is reset from ``rst_q`` in both make target              pass
             logic was reset from the pin at a, but        test mode, ports as in    modes, so the port registers close one edge    ``check-reset-ports``,
             ``fill_ready`` and ``fetch_ready``, loaded at functional mode           ahead of the logic's reset in test mode too.   in both modes; a copy
             a - 1, are high in the cycle that ends at a.                            The test-mode paragraph of the interface and   with the pin driving the
             A transfer offered there was taken at an edge                           the Resets section of the specification        test-mode reset fails it
             at which the logic behind its port was in                               changed with it.
             reset, against the specification's
             requirements.
T7           A long core reset in test mode seen through   none, holds               None needed: the interface gives               bench ``core_reset``:    pass
             the fabric. ``core_in_reset`` crosses from                              ``core_in_reset`` at 1 after the               the long reset in test
             ``rst_q``, one edge after the reset from the                            synchronizer's delay and ERROR for a read that mode, added by this
             pin, and a debug read starts inside the                                 sees the reset, and the RTL does it. No bench  review; fails on a copy
             reset.                                                                  run had reset the core in test mode during a   whose fabric never sees
                                                                                     read.                                          a test-mode reset
T8           Core resets of 1 to 30 cycles in mid debug    none, holds               None needed: the interface gives ERROR when    bench ``debug_reset``    pass
             read, each followed at once by another read.                            the fabric sees the reset and otherwise OKAY
                                                                                     with the right word, and the RTL does it.
T9           Fabric resets whose first edge meets the wait none, holds               None needed: the interface gives the phase     bench ``fabric_reset``:  pass
             state of a write, a debug read, either ERROR                            reached at a and OKAY levels from a + 1 to r,  the five phases
             cycle or the data of a read.                                            and ``hreadyout`` and ``hresp`` are the reset
                                                                                     registers themselves.
T10          An address phase sampled at a, where          interface ambiguous       Interface: an address phase sampled from a to  bench ``fabric_reset``:  pass
             ``hreadyout`` is still high. The interface                              r - 1 is not taken, a transfer that a fabric   an erroneous read whose
             did not say whether it is taken, and said                               reset meets gets no response, and the master   address phase meets a,
             that a waiting data phase ends at a, while                              must be reset by the same ``hresetn``.         added by this review;
             the outputs show high and low from a + 1,                                                                              fails on a copy that
             which a master outside the reset takes as                                                                              takes it
             OKAY.
T11          ``STATUS`` read at r after a fabric reset,    interface incomplete,     Interface: reads at r and r + 1 return         bench ``fabric_reset``:  pass
             with the sticky parity error set or inside a  status wrong in two reads ``core_in_reset`` and ``parity_error`` as 0    reads at r, r + 1 and
             long core reset. The fabric reset clears the                            and later reads the core's state, and a        r + 2 and a debug read
             status synchronizer, so reads at r and r + 1                            request taken at r finds ``core_in_reset`` at  at r in a core reset,
             return both bits as 0, and a debug read taken                           0 at its start.                                added by this review;
             at r does not see the core in reset at its                                                                             fails on a copy whose
             start. The interface said only that a fabric                                                                           synchronizer the reset
             reset leaves the core alone.                                                                                           leaves alone
T12          Scan shift. The port registers are on the     interface incomplete      Interface: while ``scan_en`` is 1 the outputs  ``make check-reset``:    pass
             chains, so the ready and valid outputs,                                 carry chain data, a neighbour that is not      every control output
             ``hreadyout`` and ``hresp`` toggle with chain                           shifting ignores them, and both resets follow  known after both resets
             data while ``scan_en`` is 1, also with                                  a shift as at power-up.                        from an unknown state
             ``rst_n`` low, where the old gates held them.
             The interface was silent.
T13          Power-up before any reset edge. Every         interface incomplete      Interface: every output is unknown until the   every bench run: ready   pass
             register is unknown, and the ready and valid                            first reset of its domain and defined from     and valid compared from
             outputs are known from a + 1 only. The                                  a + 1, and both resets are asserted from       edge 1 of a reset held
             interface did not say so.                                               power-up.                                      from power-up;
                                                                                                                                    ``make check-reset``
T14          The paced ``fill_ready`` register at 16-byte  none, holds               None needed: the interface gives the same      ``make unit``:           pass
             windows around a core reset.                                            reset table at both window sizes, and the      ``fill_pipe_tb`` at
                                                                                     register clears at a and is set at r.          16-byte windows, because
                                                                                                                                    the top bench runs at 32
============ ============================================= ========================= ============================================== ======================== ==========================

Release 1.2: CTRL.marks_off
---------------------------

Release 1.2 adds ``CTRL.marks_off`` to release 1.1 as a metal-only ECO on
the spare cells (the specification, ECO). The change was reviewed by a
reviewer with no part in it, given the requirements, the interface and the
change: the RTL patch, the specification's Crossings and ECO sections, the
ECO script with its list of edits and the nets it found, and the routed
and resynthesized netlists. The reviewer worked the cases of the change
through cycle by cycle, derived the function of every new gate from the
routed netlist's connections and compared it with the patched RTL, checked
the read-back for every register address, and traced the clocks, scan
links and the crossing of the three flops. In the simulator it ran the
extracted cone of new cells against the RTL over all 196,608 input
combinations (0 mismatches; a copy with the control select tied to 0 and
one with the AOI21's tie-high input at 0 both failed), a directed test of
the patched ``ahb_regs`` and ``ctrl_core``, and a sweep of the clock phases
of the crossing. It found no fault in the logic. Rows E1 and E2 came from
an earlier review of the change and were checked against the layout here.
E3 and E4 are this review's, and both were fixed in the interface. Rows F1
to F3 are findings of the review of release 1.1 that this release takes
up. The results are those of sign-off's run with ``--record`` on the ECO
(``signoff_11`` in the ECO record).

==== ============================================== ================ ============================================== ========================== ========================
Id   Failing case                                   Severity         Fix                                            Covered by                 Result
==== ============================================== ================ ============================================== ========================== ========================
E1   The fabric register's cluster beside           wrong clock or a The nearest cluster (38, 14 um from the        the specification, ECO     pass: ``clocks`` 16 of
     ``u_ahb_regs`` was taken to hang on a gated    changed tree     parity-inject register) is used. Its flop hung (map); sign-off ``clocks`` 16, ``frozen`` 10 of 10
     ``hclk`` net, and a west-region flop to need a                  on a gated ``clk`` net of                      and ``frozen``
     clock spur of about 180 um to a free-running                    ``u_branch_extract``, not on ``hclk``. The
     ``hclk`` leaf, about 100 ps of slew                             spare flops on gated ``hclk`` are those of
     unbuffered, while a buffer in the spur would                    clusters 16, 17 and 40, 57 um and more to the
     change the tree that the frozen table holds.                    east. West flops lie 119 to 264 um from the
                                                                     nearest free-running ``hclk`` sink. The flop
                                                                     moves to ``clknet_leaf_8_hclk``, 9.3 um from
                                                                     its nearest sink.
E2   The spare SDFH flop has no reset. With a gate  fails            Each stage takes the core reset through a      sign-off ``equiv`` and     pass: ``equiv`` and
     at the enable sample alone, a cycle with the   equivalence      NOR-type gate (NOR2, and AOI21 with one input  ``rtl``; bench             ``rtl`` 6 of 6 each
     core reset and ``marks_off`` both at 1 loads 1                  on its tie-high cell), as the synthesized      ``core_reset`` with the
     into a stage where the resynthesized RTL loads                  ``sync_2ff`` does, and the sample takes        field set
     0, and ``equiv`` fails.                                         ``core_enable & ~marks_off`` through a NAND2
                                                                     and an inverter. ``sync_2ff`` stays in the RTL
                                                                     patch.
E3   One ``CTRL`` write from 0x9 to 0x0 clears      interface        Interface (Control registers, Where requests   bench ``enable``: one      pass: one request showed
     enable and ``marks_off`` together.             incomplete       meet): the fields reach the core through       write that clears both, at marks
     ``marks_off`` reaches the core at edge c + 1                    synchronizers of their own, the core sees      most two requests with
     and enable, with its extra stage, at c + 2, so                  enable one edge after the others, up to two    marks
     a fetch with its edge 2 between returns the                     fetches can show stored marks, and software
     stored marks of valid lines; up to two fetches                  clears enable first. The marks shown are the
     can, if the synchronizers resolve on different                  stored ones of valid lines.
     edges. The interface gave no outcome.
E4   "Within five core cycles after the data phase" interface        Interface: a ``CTRL`` write changes its fields bench ``enable``, ``ahb``, pass
     named no reference edge. The register is       imprecise        at the first edge of its data phase, and each  ``core_reset``,
     written one ``hclk`` cycle into the data                        field is seen by the core within five core     ``fabric_reset``: the
     phase, so from the start of the data phase the                  cycles after the ``hclk`` edge that ends the   window ends five core
     worst delay is 5.5 core cycles plus the                         data phase (worst 1.5 cycles plus the          cycles after that edge
     crossing for ``marks_off`` and 6.5 for enable.                  crossing, for enable).
F1   Flow against sign-off on release 1.1: the flow margin lost      Cause found: the net runs 82 um on M6 in the   ECO record, Flow against   open for the next layout
     read setup +20.0 ps and sign-off +9.9 ps,                       strip above the top row, and the flow's        sign-off on the worst path release
     almost all on the last net of                                   extractor gives it no coupling to the M4 wires
     ``u_len_decode.prefix_1[36]`` to ``len[106]``.                  under it there (4.75 against 8.77 fF). No
                                                                     per-layer factor mends it. The ECO stage times
                                                                     its paths on sign-off's extractor. A blockage
                                                                     in the strip, or timing there on sign-off's
                                                                     extractor, is left to the next layout release.
F2   The parity tree behind the bank read select    placement        None in a metal-only release: the ECO moves no sign-off ``slack``         open, unchanged by the
     has no place of its own, and its placed slack  sensitivity      cell.                                                                     ECO
     swings with the placement (+41.5, +1.2 and
     -62.5 ps on layouts 6 to 8).
F3   118 of 377 DRC windows unchecked on layout_8.  unchecked layout Seeded draws on the ECO's GDS, chosen by the   ECO record, DRC            closed for sign-off's
                                                                     windows that each seed draws, reach all 43                                draws; the own check
                                                                     changed windows (14 draws, 0 violations, 265                              adds 2 M4.S.5 markers
                                                                     of 377 windows in all); the own check on the                              (not judged by sign-off)
                                                                     kit's deck covers all 43. The others keep                                 in 3 windows, a listed
                                                                     layout_8's coverage.                                                      miss
==== ============================================== ================ ============================================== ========================== ========================

Release 2.0: the 1.1 GHz grade
------------------------------

Release 2.0 is one new layout, closed at 909 ps and signed off at 1.0 GHz
and at 1.1 GHz, with ``CTRL.marks_off`` in the RTL. A reviewer with no
part in the change read the requirements, the plan's section on the grade,
both grades' limits, and the specification, interface, constraints, flow
scripts and testbench, looking for timing, budget and mode-change faults,
and showed four (G1 to G4). Three findings of the review of release 1.2
carry over (H1 to H3), and rows F1 to F3 of that review are brought up to
date. The results are those of the full sign-off runs on layout_9
(``signoff_14`` at 1.0 GHz and ``signoff_15`` at 1.1 GHz in the run
records) and of the layout_9 record. Row H4, the locked bench's clock at
1.1 GHz, came from those runs; the results of G1, H3 and H4 are those of
the release runs at commit 00d1d19 (``signoff_23`` and ``signoff_24``).

==== ============================================== ================ ============================================== ========================== ========================
Id   Failing case                                   Severity         Fix                                            Covered by                 Result
==== ============================================== ================ ============================================== ========================== ========================
G1   A fill stage added by retiming moves           blocks the bench The fill stays at exactly 8 cycles. No RTL     the locked bench on the    pass at both grades:
     ``fill_done`` to edge 9, while the locked                       change was needed for timing (layout_9         RTL and both netlists      bench 16 of 16, gatesim
     bench (``FILL_LATENCY`` = 8) and the                            record), so no stage moved.                                               24 of 24, 8 cycles in
     interface require 8.                                                                                                                      every run (signoff_23,
                                                                                                                                               signoff_24)
G2   Budgets rounded in the plan (345 and 409 ps)   fails ``sdc``,   Every ``clk`` port's ``-max`` is its share of  sign-off ``sdc`` and       pass at both grades:
     fall below the locked shares (345.42 and       or costs 50 ps   the mode's period, computed in the             ``slack``                  ``sdc`` 21 of 21,
     409.05 ps) on 119 ports, and the fixed 550 ps                   constraints from ``CLK_PERIOD``; no figure is                             ``slack`` 36 of 36
     fill delay leaves the fill logic 359 ps at                      typed in.
     909 ps.
G3   A blockage on the horizontal layers in every   routing fails    Only the north and south strips are blocked,   the router's markers and   pass: 0 markers, 0 edges
     strip outside the rows covers the 798 west                      on M2, M4 and M6, with an M6 window under      overflow; sign-off         over their tracks; setup
     and east pins on M4 and M6.                                     each north pin (the specification,             ``lvs`` ports; the flow    2.7 ps apart at 1.1 GHz,
                                                                     Floorplan).                                    against sign-off           3.9 ps at 1.0 GHz (a
                                                                                                                                               listed miss)
G4   Spare flops on free-running leaves cannot be   latency under    Release 1.0's rule stays: each spare flop on   sign-off ``clocks``; the   pass: ``clocks`` 16 of
     placed before the tree exists, and on the      OCV, port skew   the gated clock of its nearest function flop.  spare table of the         16, port skew 12.3 ps
     roots they deepened the tree.                                                                                  integration notes
H1   The bench's ``scan_window_bytes`` is inferred  weak bench       None in the locked bench. The grade's limits   sign-off ``goals``         pass: 2.0 cycles a line
     from the fill latency, so a slower fill would                   add a goal of at most 2.0 on
     halve the figure and ``scan_cycles_per_                         ``bench_max_scan_cycles_per_line``; the
     window`` could pass a line scanned in four                      weakness is listed in the bench's notes.
     cycles.
H2   The own DRC check's M4.S.5 markers belong to   record           The row leaves ``signoff/pending`` with the    README, release 1.2        closed for release 2.0
     release 1.2's reroute.                                          ECO; the README keeps it under release 1.2.
H3   Two mutants survive (the enable                weak bench       None in the locked bench; both stay listed,    sign-off ``mutants``       open, listed: 29 of 30,
     synchronizer's first-stage reset, the fabric                    with the loose enable window of the bench's                               control 19 of 20 at both
     tag toggle), and the bench's enable window is                   model.                                                                    grades
     six cycles where the interface gives five.
H4   The locked bench's clock ran at 0.910 ns when  fails the bench  The bench is unchanged. Both design files give sign-off ``bench``,        closed: clock 0.909000
     given 0.909 ns, because its half-cycle delays  at 1.1 GHz       it the time precision of 1 fs (the bench's     ``coverage``, ``mutants``, ns in every run; 12 of
     were rounded to the 1 ps precision, while its                   ``timescale`` key), with which its clock runs  ``gatesim`` at 1.1 GHz     12 runs pass at both
     model times edges at 0.909 ns. About 3,700                      at 0.909 ns; the fault is described in the                                grades (signoff_23,
     cycles in, a ``CTRL`` change was expected at                    bench's notes.                                                            signoff_24)
     the wrong edges, and two runs failed.
F1   Flow against sign-off on release 1.1 lost      margin lost      North and south strips blocked (G3). On        the layout_9 record        closed at 1.1 GHz (2.7
     10 ps on one M6 net in the strip above the                      layout_9 no signal wire runs in them but                                  ps); 3.9 ps at 1.0 GHz
     top row.                                                        stubs of up to 1.5 um at the north pins.                                  on a port path, listed
F2   The parity tree behind the bank read select    placement        Unchanged. On layout_9 it is again the worst   the layout_9 record        open: within the 5% of
     has no place of its own, and its placed slack  sensitivity      placed path before repair (-42.2 ps, 4.6% of                              the grade before repair,
     swings with the placement.                                      909 ps). The plan's fix, parity taken beside                              met after it
                                                                     the select, was tried in a scratch trial: the
                                                                     bank path rose to +22.9 ps, but the new
                                                                     placement put branch extraction at -72.6 ps,
                                                                     so it was not taken.
F3   Windows that no DRC draw reaches.              unchecked layout Seeded draws chosen by screening 478 seeds     the layout_9 DRC record    closed: 372 of 372
                                                                     on layout_9's GDS: the default draw and 72                                target windows, 0
                                                                     seeds. The tally's reader places the three                                violations in 73 draws
                                                                     windows that hold only a strip of cells
                                                                     beside a macro.
==== ============================================== ================ ============================================== ========================== ========================

Release 3.0: area recovery
--------------------------

Release 3.0 moves the block into a die of at most 30,080 um2, 85% of
release 2.0's, with the same pin order and buses (the specification,
Floorplan). Three of release 2.0's floorplan rules fail on the smaller
outline, and rows A1 to A3 give them with their fixes. The results are
those of layout_10 and of its sign-off runs (signoff_30 and signoff_31).

==== ============================================== ================ ============================================== ========================== ========================
Id   Failing case                                   Severity         Fix                                            Covered by                 Result
==== ============================================== ================ ============================================== ========================== ========================
A1   At release 2.0's pin heights the west span of  pins off the     Both spans are anchored inside slots 6 to 607  the floorplan stage;       layout_10: 817 of 817
     421 slots ends at slot 649 (124.6 um) on a     usable edge      (the specification, Floorplan, Pin plan). The  ``make check-floorplan``,  pins on the plan, 0
     116.9 um edge, and only the slots between the                   redirect pins stand at 35.15 to 44.37 um, and  ``check-pins`` and         router markers, stations
     blocked north and south strips are usable.                      the bus climbs into the channel inside the     ``check-stations``; the    within 3.7 um
                                                                     west and east regions.                         router's pin access
A2   At 425 rows the eight north macros' 1,112 M4   routing fails    The row count is 4 modulo 8 (428 rows), at     the floorplan stage's pin  layout_10: 0 router
     signal pins stand 6 nm off the M4 tracks.      on the macro     which the north macros' first M4 pins fall on  access; the router's       markers; sign-off ``drc``
                                                    pins             the M4 tracks.                                 markers; sign-off ``drc``  passed (signoff_30)
A3   Kept at 22 um, release 2.0's spare lattice     fewer spares for At least 42 clusters, with a lattice set per   ``make check-layout``      layout_10: 51 clusters,
     gives about 30 clusters on this outline,       metal-only       area: 18 um in the west and east regions and   (spare count); the spare   561 cells; check PASS,
     against release 2.0's 42.                      changes          12 um in the channel. This gives 51 clusters   table of the integration   fails on a copy with 41
                                                                     and 561 cells.                                 notes
==== ============================================== ================ ============================================== ========================== ========================
