Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added cases
S1 to S6. Each row gives the failing case, its severity, the fix, and the
test or run that covers it. The results are those of the fourth full sign-off run
in the run records, and of the own checks run with it
(floorplan check and density map for R9).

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
R7           Ports take transfers during the two edges     wrong function            Ready and valid outputs forced low straight    bench ``core_reset``,    pass, both
             of the reset register.                                                  from the reset pins.                           ``fabric_reset``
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
             cycle after its reset is sampled while the                              register are reset straight from their pins.   ``core_reset``
             logic is still in reset, and lost.                                      ``hreadyout`` is high in reset.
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
============ ============================================= ========================= ============================================== ======================== ==========================
