=========== ============================================== ==========================================
Run         What ran                                       Verdict
=========== ============================================== ==========================================
signoff_10  ``signoff run signoff/pdec_eco1.toml`` on the  SIGNOFF FAIL: ``bench`` (the base bench's
            first ECO build, before the bench patch        ``ahb`` run, written for release 1.1's
                                                           register map), ``rebuilt`` (views not
                                                           yet rebuilt) and ``record`` (no rows
                                                           yet); every other check passed
signoff_11  the same configuration with ``--record`` on    SIGNOFF PASS; the record's ``pdec_eco1``
            the ECO with the bench patch and rebuilt views rows written
signoff_12  ``make signoff`` on a clean clone of commit    SIGNOFF PASS ``pdec`` (30 passed) and
            486d123 with an empty build folder: release    SIGNOFF PASS ``pdec_eco1`` (31 passed),
            1.1 rebuilt, its final DEF's SHA-256 equal to  record compared in both
            the committed one, ``check-eco-start-bad``,
            the ECO and both configurations
signoff_12r ``signoff run signoff/pdec_eco1.toml           SIGNOFF PASS (31 passed; N/A: antenna,
            --release`` on signoff_12's build              levels, faults)
signoff_13  ``make signoff`` on a clean clone of commit    SIGNOFF PASS ``pdec`` (30 passed) and
            e96167a, beside the locked limits, with an     SIGNOFF PASS ``pdec_eco1`` (31 passed),
            empty build folder and HOME, after the bench's record compared in both; the ECO's GDS
            random runs began to set ``marks_off``         has signoff_12's SHA-256 (992311a4...)
signoff_13r ``signoff run signoff/pdec_eco1.toml           SIGNOFF PASS (31 passed; N/A: antenna,
            --release`` on signoff_13's build              levels, faults); its draw checked the
                                                           same 7 changed windows as signoff_12r's
=========== ============================================== ==========================================

Before signoff_13, a clean clone of e96167a was built in a folder without
the locked limits beside it: ``make signoff`` gave SIGNOFF PASS for
``pdec`` (29 passed) and ``pdec_eco1`` (30 passed), each with ``lock``
N/A, since there were no locked limits to compare. Its ``--release`` run
was stopped unfinished. It counts for nothing; signoff_13 repeated it with
the lock compared.

Excerpt of signoff_12r (``build/signoff-release-eco1``), the checks that
judge the ECO as an ECO; the same items of signoff_13r read the same but
for the seconds::

  PASS  frozen       10 of 10 items passed, 240 s
      ports pass 0 changes; pins, pin_order, outline, base_layers 0 changes
      clock_tree pass 0 changes (note: frozen.except allows 3 changes)
      layer/M8, layer/M9, layer/V8 pass 0 changes
  PASS  goals        10 of 10 items passed
      cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
  PASS  equiv        6 of 6 items passed
      registers pass 9695 of 9695 registers' next states proved equal to the synthesised netlist
  PASS  crossings    6 of 6 items passed
      synchroniser/spare_38_flop pass 1 crossings
  PASS  slack        36 of 36 items passed
      setup/func/SS pass 0.009888 ns, u_len_decode.prefix_1[36]$_DFF_P_/QN to u_len_decode.len[106]$_DFF_P_/D
      hold/func/FF pass 0.021463 ns
  PASS  mutants      2 of 2 items passed (96.667 %, control 95 %)
  PASS  coverage     3 of 3 items passed (lines 705 of 705, branches 239 of 241)
  PASS  drc          3 of 3 items passed (the release draw: 76 of 377 windows)
  SIGNOFF PASS pdec_eco1: 31 passed; not applicable: antenna, levels, faults

The lines are cut from the run's log and ``report.json``; items of one
check are joined on one line where they read alike.
