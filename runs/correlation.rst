Flow timing against sign-off
============================

The flow times each routed stage in the router's timer, on the router's own
extraction, with both corners (slow, fast) in one session and the
constraints of ``constraints/pdec.sdc``. Sign-off extracts the layout afresh
in OpenROAD and times one corner a session with the func-mode constraints.
On layout_4 (flow of commit c1313d8) the two disagreed after the ECO stage:

=============================  ==============  ==============
Figure                         Flow, own view  Sign-off
=============================  ==============  ==============
setup, ``rst_n`` to            -3.8 ps         +31.5 ps
``fill_ready``, SS
setup WNS, SS                  -3.8 ps         +30.9 ps
hold WNS, FF                   +20.1 ps        +13.7 ps
=============================  ==============  ==============

Both views were rebuilt on layout_4's routed database. The flow's view was
timed in the router with the steps of ``flow/finish.tcl`` and gave -3.83 and
+20.07 ps, as ``final_figures.txt`` does. Sign-off's view was timed in
``openroad`` (4 threads) on sign-off's own export of the layout, with its
SPEF, its Liberty set, ``constraints/pdec_func.sdc``, propagated clocks and
on-chip variation, the SPEF read before and after the constraints, and gave
+30.92 and +13.71 ps, as sign-off's ``sta.tsv`` does. The paths compared are
sign-off's 20 worst setup endpoints at SS and 20 worst hold endpoints at FF,
each reported from its startpoint to its endpoint in every view
(``report_checks -format full_clock_expanded -fields {slew cap input_pins}``).
From the flow's view, one factor at a time was then set as sign-off has it,
in the router's timer, until only the timer itself differed.

Causes
------

The table gives the mean difference in slack to sign-off (in ps, the number
of paths in brackets) after each step. Every row keeps the steps above it,
and every row is timed in the router, so the last one differs from sign-off
by the two timers alone.

.. list-table::
   :header-rows: 1

   * - View
     - setup, register to register
     - setup, port to port
     - setup, port to register
     - hold
   * - Flow of c1313d8
     - -9.4 (7)
     - -36.5 (5)
     - -8.8 (8)
     - +6.8 (20)
   * - Port budgets read on extracted wires
     - -9.4 (7)
     - -34.2 (5)
     - -2.8 (8)
     - +2.5 (20)
   * - Scaled extraction rules (this flow)
     - -3.0 (7)
     - -35.4 (5)
     - -1.2 (8)
     - +1.8 (20)
   * - Sign-off's SPEF
     - -0.6 (7)
     - -36.2 (5)
     - -1.0 (8)
     - +0.9 (20)
   * - Sign-off's func-mode constraints
     - -0.6 (7)
     - -36.2 (5)
     - -1.0 (8)
     - +0.9 (20)
   * - One corner a session
     - -0.6 (7)
     - -37.5 (5)
     - -1.5 (8)
     - +1.4 (20)
   * - Sign-off's copy of the SEQ Liberty
     - -0.6 (7)
     - -37.5 (5)
     - -1.5 (8)
     - +1.4 (20)

**Port budgets read before any wires.** ``flow/setup.tcl`` reads the
constraints right after the database, and ``at_mean_arrival`` picks the
reference register of every port budget from the timing it finds then, with
no parasitics. On layout_4 it picked ``u_len_decode.length_long_1[54]``,
which the extracted tree clocks 8.3 ps later at SS than sign-off's choice
and 6.4 ps later at FF. That moved every input path: 6.0 ps of the 8.8 ps
on setup from ports to registers, and 4.3 ps of the 6.8 ps on hold, whose
20 worst paths all start at ports. The ECO, leakage and final stages now read the
constraints again once the extraction is read back.

**Extraction.** The router's extractor reads more capacitance than sign-off's
from the same rules file. Fitted over the 63,558 nets that both SPEF files
hold, the capacitance per um was

======  ================  ==========  =======
Layer   Flow, fF/um       Sign-off    Ratio
======  ================  ==========  =======
M2      0.196             0.170       1.157
M3      0.156             0.147       1.061
M4      0.187             0.178       1.048
M5      0.160             0.149       1.073
M6      0.160             0.161       0.993
M7      0.154             0.164       0.938
======  ================  ==========  =======

in all 122.1 pF against 113.3 pF. Resistance agreed within 2%, about 0.5 ohm
a via less in the flow. The router's extractor takes via resistance from
``set_layer_rc -via`` (with these set to zero, its total resistance halved),
which the platform's ``setRC.tcl`` gives for V1 to V8 with sign-off's values. This
cost the register paths 8.8 ps of their 9.4 ps, the worst of them
(``read_select`` to ``rd_chunk_ok[0]``) 5.8 ps. ``flow/setup.tcl`` now sets
all via resistances to sign-off's and writes a copy of the platform's rules
into the build folder, each layer's capacitance scaled by the inverse of the
ratio above (M6 left at 1). With it the total read 115.7 pF and the register
paths kept 2.4 ps of the 8.8 ps on average, from -6.0 to +7.7 ps on single
paths, since the two extractors differ net by net, not only by layer. The
router's ``-context_depth 1`` brought the total to within 2% too, but left
single paths from -6 to +10 ps.

**Output budgets in the router's timer.** Against an output delay with a
reference pin, the router takes the reference register's early clock
arrival for the setup check and its late arrival for the hold check, where
sign-off takes the late one for setup and the early one for hold. Every
output path is therefore pessimistic in the flow's view by the spread of
that register's latency: 25 to 37 ps at SS and 17 to 20 ps at FF on the
paths looked at (``rst_n`` to the ready outputs, ``hresetn`` to ``hresp``,
``mark_valid`` and ``mark_br_type[2]``). No OpenROAD command changes it, and
the flow keeps it. The RTL of commit c11e54e has no path from a port to an
output: on trial B (below) every output starts at a register, with at least
154 ps of setup at SS and 64 ps of hold at FF in sign-off's view.

**Smaller ones.** With both corners in one session, one reference register
serves both, where sign-off picks one a corner: 0.5 to 1.3 ps on port setup
and 0.5 ps on hold. The two timers' clock arrivals differ by a little, so
even with one corner each picks another register nearest the mean: 1.5 ps on
port setup and 1.4 ps on hold. The router splits a port's driving cell
delay otherwise between cell and wire, by up to 1 ps each way, with the
same sum. At one endpoint (``carried_valid`` to ``pack_word[191]``) the router
finds another path through reconvergent logic, 3.4 ps slower. Sign-off's
func-mode constraints, which tie ``scan_en`` and ``test_mode``, and its copy
of the SEQ Liberty without the clock gates' ``when`` conditions changed none
of these paths. Derates, uncertainty, driving cells, loads and propagated
clocks come from the same constraint files in both views.

Changes
-------

``flow/eco.tcl`` extracts with the scaled rules, reads the constraints again
after each extraction, and repairs 2 ps over its margins, since its rounds
price most nets roughly and the check at its end picks the reference
registers afresh. Its figures file states the margins and whether they were
met::

   margins setup_margin_ps 10 hold_margin_ps 20
   closed yes setup_over_margin_ps 10.45 hold_over_margin_ps 2.06

Where either slack stays under its margin, the stage writes the open paths
to ``eco_open_setup.rpt`` and ``eco_open_hold.rpt`` and stops with an error,
and make deletes ``7_eco.odb``. The hold margin stays at 20 ps; after the
changes the flow reads hold 0.3 to 2.3 ps better than sign-off on the
paths compared.

``flow/finish.tcl`` extracts with the same rules and reads the constraints
again before it writes ``final.sdc`` and its reports.

``flow/leakage.tcl`` is a stage between the ECO and the final stage
(``8_leakage.odb``). It reads the ECO stage's margins from its figures, and
takes each cell one threshold voltage up, SLVT to LVT and then LVT to RVT,
the cells with most setup slack at either corner first, in batches of 1,000
that are timed incrementally. Where a batch breaks a margin, the swaps on the
failing paths are undone, and a batch with none on them is split. Cells that
drive the clock network and cells under ``dont_touch`` keep their flavour.
The footprints match, so no wire moves. Leakage is reported at the slow
corner (``report_power -corner slow``), which is several times sign-off's
typical power corner.

Results
-------

The flow's view of layout_4 after the changes (the steps of the changed
``flow/finish.tcl`` on layout_4's final database) read setup -3.18 ps at
``rst_n`` to ``fill_ready`` and hold +15.14 ps at FF. Path by path, each cell
gives the flow's figure less sign-off's, before (flow of c1313d8) and after
the changes. Cell and wire are the data path's cell and net delays, the
port's driving cell counted as a cell; slew is the worst on the data path;
launch and capture are the clock arrivals at the launching and capturing
register, or at the reference register for a port.

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off slack
     - Slack, before / after
     - Cell, before / after
     - Wire, before / after
     - Slew, before / after
     - Launch, before / after
     - Capture, before / after
   * - ``u_mark_banks.bank[2].read_select[2]$_DFF_P_`` to ``u_mark_banks.rd_chunk_ok[0]$_DFF_P_``
     - +30.9
     - -5.9 / -4.5
     - +7.0 / +4.5
     - -1.2 / -1.2
     - -0.9 / -1.3
     - +0.2 / +1.5
     - -0.6 / -0.3
   * - ``rst_n`` to ``fill_ready``
     - +31.4
     - -35.3 / -34.6
     - -1.5 / -1.0
     - -1.9 / -1.7
     - -1.9 / -1.9
     - +5.2 / +1.0
     - -33.4 / -36.3
   * - ``rst_n`` to ``redir_out_valid``
     - +44.6
     - -34.1 / -34.9
     - -3.5 / -1.7
     - -1.1 / -0.7
     - -6.1 / -5.3
     - +5.2 / +1.0
     - -33.4 / -36.3
   * - ``u_mark_banks.bank[2].read_select[2]$_DFF_P_`` to ``u_mark_banks.parity_fail$_SDFF_PP0_``
     - +45.8
     - -5.6 / -4.3
     - +7.0 / +4.9
     - -1.2 / -1.1
     - -0.9 / -1.3
     - +0.2 / +1.5
     - +0.4 / +1.1
   * - ``u_mark_banks.bank[2].read_select[2]$_DFF_P_`` to ``u_mark_banks.rd_chunk_ok[1]$_DFF_P_``
     - +53.8
     - -7.1 / -5.3
     - +7.9 / +5.0
     - -1.2 / -1.2
     - -0.9 / -1.3
     - +0.2 / +1.5
     - -0.6 / -0.3
   * - ``rst_n`` to ``fill_done``
     - +62.9
     - -38.1 / -35.7
     - +1.5 / +0.2
     - -2.0 / -1.8
     - -6.7 / -5.9
     - +5.2 / +1.0
     - -33.4 / -36.3
   * - ``rst_n`` to ``mark_valid``
     - +78.5
     - -37.1 / -35.6
     - +0.5 / +0.1
     - -2.1 / -1.8
     - -6.7 / -5.9
     - +5.2 / +1.0
     - -33.4 / -36.3
   * - ``fill_valid`` to ``u_fill_in.u_first_gate.u_icg``
     - +89.5
     - -5.2 / +1.0
     - +0.8 / +0.0
     - -1.8 / -1.4
     - -4.2 / -3.1
     - +5.2 / +1.0
     - -1.0 / +0.5
   * - ``fill_valid`` to ``u_fill_in.g_entry[1].u_high_gate.u_icg``
     - +98.7
     - -10.9 / -3.0
     - +2.0 / -0.2
     - +0.6 / +0.5
     - +1.8 / -0.6
     - +5.2 / +1.0
     - -2.9 / -1.9
   * - ``fill_valid`` to ``u_fill_in.u_index_gate.u_icg``
     - +101.1
     - -6.1 / +1.3
     - +0.6 / -0.7
     - -0.7 / -0.8
     - -3.6 / -3.7
     - +5.2 / +1.0
     - -1.0 / +0.8
   * - ``rst_n`` to ``fetch_ready``
     - +101.6
     - -38.1 / -36.1
     - +1.2 / +0.4
     - -1.8 / -1.6
     - -5.9 / -5.3
     - +5.2 / +1.0
     - -33.4 / -36.3
   * - ``fill_valid`` to ``u_fill_in.g_entry[0].u_high_gate.u_icg``
     - +104.5
     - -11.2 / -3.7
     - +2.1 / +0.1
     - +1.0 / +0.8
     - +2.3 / +0.8
     - +5.2 / +1.0
     - -2.9 / -1.9
   * - ``fill_line[0]`` to ``u_fill_in.first_line[0]$_DFF_P_``
     - +114.9
     - -11.9 / -1.0
     - +7.0 / +4.1
     - -2.5 / -3.1
     - +3.7 / -0.3
     - +5.2 / +1.0
     - -1.3 / +0.8
   * - ``u_len_decode.prefix_1[30]$_DFF_P_`` to ``u_len_decode.len[99]$_DFF_P_``
     - +116.0
     - -12.3 / -0.7
     - +13.6 / +2.9
     - -1.2 / -1.5
     - +3.0 / +0.6
     - -3.2 / -1.7
     - -2.5 / -0.6
   * - ``u_branch_extract.carried_valid$_DFFE_PP_`` to ``u_mark_pack.pack_word[191]$_DFF_P_``
     - +116.2
     - -17.1 / -9.3
     - +16.5 / +2.9
     - -0.8 / +4.6
     - -3.2 / -21.3
     - +0.0 / +1.3
     - -1.8 / -0.8
   * - ``fill_valid`` to ``u_fill_in.g_entry[0].u_low_gate.u_icg``
     - +122.4
     - -9.5 / -2.4
     - +1.1 / -0.5
     - +0.3 / +0.1
     - -0.9 / -1.1
     - +5.2 / +1.0
     - -2.9 / -1.9
   * - ``fill_valid`` to ``u_fill_in.line_take$_SDFF_PP0_``
     - +124.1
     - -5.5 / +1.6
     - +0.6 / -0.7
     - -0.8 / -0.9
     - -3.6 / -3.7
     - +5.2 / +1.0
     - -0.6 / +1.0
   * - ``fill_valid`` to ``u_fill_in.g_entry[1].u_low_gate.u_icg``
     - +126.4
     - -10.0 / -3.1
     - +1.0 / -0.4
     - +0.8 / +0.7
     - -0.9 / -1.1
     - +5.2 / +1.0
     - -2.9 / -1.9
   * - ``u_mark_banks.first_line0[0]$_DFF_P_`` to ``u_mark_banks.second_valid0$_DFF_P_``
     - +126.4
     - -15.4 / -4.3
     - +16.9 / +4.4
     - -0.1 / -0.6
     - +5.0 / +2.4
     - -1.1 / +0.6
     - -0.4 / -0.2
   * - ``u_len_decode.prefix_1[33]$_DFF_P_`` to ``u_len_decode.len[127]$_DFF_P_``
     - +129.7
     - -2.7 / +7.8
     - +6.8 / -2.2
     - -3.7 / -4.1
     - -0.3 / -3.9
     - -3.2 / -1.7
     - -2.8 / -0.9

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off slack
     - Slack, before / after
     - Cell, before / after
     - Wire, before / after
     - Slew, before / after
     - Launch, before / after
     - Capture, before / after
   * - ``redir_in_addr[9]`` to ``u_redirect_pipe.west_addr[9]$_DFF_P_``
     - +13.7
     - +6.9 / +1.6
     - +0.7 / +0.1
     - +0.1 / -0.1
     - +0.9 / +0.0
     - +3.7 / -0.1
     - -2.5 / -1.9
   * - ``fill_data[105]`` to ``u_fill_in.g_entry[0].low_half[105]$_DFF_P_``
     - +13.7
     - +7.1 / +2.0
     - +0.4 / +0.0
     - +0.2 / +0.2
     - +0.6 / +0.1
     - +3.7 / -0.1
     - -2.6 / -2.0
   * - ``fill_data[105]`` to ``u_fill_in.g_entry[1].low_half[105]$_DFF_P_``
     - +13.9
     - +7.2 / +2.1
     - +0.4 / +0.0
     - +0.2 / +0.2
     - +0.6 / +0.1
     - +3.7 / -0.1
     - -2.8 / -2.1
   * - ``fill_data[131]`` to ``u_fill_in.g_entry[0].low_half[131]$_DFF_P_``
     - +14.0
     - +6.3 / +1.7
     - +0.2 / +0.0
     - +0.1 / +0.0
     - +0.3 / -0.1
     - +3.7 / -0.1
     - -2.4 / -1.9
   * - ``redir_in_addr[13]`` to ``u_redirect_pipe.west_addr[13]$_DFF_P_``
     - +14.2
     - +6.5 / +1.0
     - +0.4 / -0.4
     - -0.1 / -0.3
     - -0.1 / -1.1
     - +3.7 / -0.1
     - -2.6 / -1.9
   * - ``redir_in_addr[7]`` to ``u_redirect_pipe.west_addr[7]$_DFF_P_``
     - +14.2
     - +7.0 / +1.7
     - +1.0 / +0.2
     - +0.1 / -0.1
     - +0.9 / +0.0
     - +3.7 / -0.1
     - -2.5 / -1.8
   * - ``fill_data[55]`` to ``u_fill_in.g_entry[0].high_half[55]$_DFF_P_``
     - +14.2
     - +6.6 / +1.9
     - +0.3 / +0.0
     - +0.1 / +0.1
     - +0.2 / -0.3
     - +3.7 / -0.1
     - -2.5 / -2.0
   * - ``fill_data[131]`` to ``u_fill_in.g_entry[0].high_half[131]$_DFF_P_``
     - +14.3
     - +6.2 / +1.7
     - +0.2 / +0.0
     - +0.1 / +0.0
     - +0.2 / -0.1
     - +3.7 / -0.1
     - -2.4 / -1.9
   * - ``redir_in_addr[45]`` to ``u_redirect_pipe.west_addr[45]$_DFF_P_``
     - +14.3
     - +7.2 / +1.9
     - +0.9 / +0.2
     - +0.3 / +0.0
     - +1.3 / +0.3
     - +3.7 / -0.1
     - -2.5 / -1.9
   * - ``redir_in_addr[11]`` to ``u_redirect_pipe.west_addr[11]$_DFF_P_``
     - +14.3
     - +6.6 / +1.6
     - +0.4 / -0.1
     - +0.1 / +0.0
     - +0.8 / +0.0
     - +3.7 / -0.1
     - -2.5 / -1.8
   * - ``fill_data[123]`` to ``u_fill_in.g_entry[0].low_half[123]$_DFF_P_``
     - +14.4
     - +7.1 / +2.1
     - +0.3 / +0.0
     - +0.2 / +0.1
     - +0.7 / +0.3
     - +3.7 / -0.1
     - -2.6 / -2.0
   * - ``fill_data[35]`` to ``u_fill_in.g_entry[0].high_half[35]$_DFF_P_``
     - +14.6
     - +6.5 / +1.7
     - -0.1 / -0.5
     - +0.5 / +0.4
     - +0.4 / +0.0
     - +3.7 / -0.1
     - -2.6 / -2.0
   * - ``fill_data[40]`` to ``u_fill_in.g_entry[0].high_half[40]$_DFF_P_``
     - +14.7
     - +6.5 / +2.0
     - +0.2 / +0.0
     - +0.2 / +0.1
     - +0.5 / +0.3
     - +3.7 / -0.1
     - -2.5 / -2.0
   * - ``redir_in_addr[17]`` to ``u_redirect_pipe.west_addr[17]$_DFF_P_``
     - +14.7
     - +5.9 / +0.9
     - -2.5 / -2.9
     - +2.4 / +2.2
     - -0.6 / -1.2
     - +3.7 / -0.1
     - -2.5 / -1.9
   * - ``redir_in_addr[37]`` to ``u_redirect_pipe.west_addr[37]$_DFF_P_``
     - +14.7
     - +7.3 / +1.9
     - +1.1 / +0.3
     - +0.0 / -0.2
     - +1.1 / -0.1
     - +3.7 / -0.1
     - -2.6 / -1.9
   * - ``fill_data[123]`` to ``u_fill_in.g_entry[1].low_half[123]$_DFF_P_``
     - +14.8
     - +7.2 / +2.3
     - +0.3 / +0.0
     - +0.2 / +0.1
     - +0.7 / +0.2
     - +3.7 / -0.1
     - -2.8 / -2.1
   * - ``fill_data[176]`` to ``u_fill_in.g_entry[0].low_half[176]$_DFF_P_``
     - +14.9
     - +6.8 / +2.2
     - +0.2 / -0.1
     - +0.3 / +0.3
     - +0.3 / +0.2
     - +3.7 / -0.1
     - -2.6 / -2.0
   * - ``fill_data[35]`` to ``u_fill_in.g_entry[1].high_half[35]$_DFF_P_``
     - +14.9
     - +6.1 / +1.6
     - -0.1 / -0.5
     - +0.5 / +0.4
     - +0.4 / +0.0
     - +3.7 / -0.1
     - -2.4 / -2.0
   * - ``fill_data[123]`` to ``u_fill_in.g_entry[1].high_half[123]$_DFF_P_``
     - +14.9
     - +7.1 / +2.3
     - +0.3 / +0.0
     - +0.2 / +0.1
     - +0.7 / +0.2
     - +3.7 / -0.1
     - -2.6 / -2.2
   * - ``fill_data[43]`` to ``u_fill_in.g_entry[0].high_half[43]$_DFF_P_``
     - +15.0
     - +7.0 / +2.2
     - +0.4 / +0.1
     - +0.2 / +0.1
     - +0.7 / +0.3
     - +3.7 / -0.1
     - -2.6 / -2.0

Trial runs
----------

Two trial layouts were made with ``make BUILD=... THREADS=4``, the stages
before the ECO held with ``-o``.

Trial A is a copy of layout_4's build, from its routed database
(``6_route.odb``). The ECO stage failed, as it must where the flow's view does
not close::

   after setup_wns_ps -0.90362548828125 setup_tns_ps -0.90362548828125 hold_wns_ps 22.014739990234375
   margins setup_margin_ps 10 hold_margin_ps 20
   closed no setup_over_margin_ps -10.90 hold_over_margin_ps 2.01
   Error: eco.tcl, 76 eco: setup -0.90 ps against a margin of 10, hold 22.01 ps against 20; see eco_open_setup.rpt and eco_open_hold.rpt
   make: *** Deleting file 'build/corr/pdec/7_eco.odb'

The open path is ``rst_n`` to ``fill_ready``, which carries the router's
pessimism on output budgets. The leakage and final stages were therefore
not run on layout_4.

Trial B is a copy of the routed database of the RTL and constraints of
commit c11e54e, as ``build/pdec`` held it after a run of the working tree's
flow to the final stage (setup +15.4 ps and hold +20.1 ps in that flow's
view). The ECO, leakage and final stages ran with the changes, in 57, 45
and 28 s, and ``signoff run signoff/pdec.toml --only slack`` timed the
result (``build/corr/so_slack_rtl1b``, 457 s)::

   PASS  slack        36 of 36 items passed, 457 s
   figures: period_ns=1 setup_slack_ns=0.011598 hold_slack_ns=0.02073

=========================  ================  ============  ============
Trial B                    View              Setup, SS     Hold, FF
=========================  ================  ============  ============
ECO stage, before repair   this flow         +20.6 ps      +10.2 ps
ECO stage, after repair    this flow         +20.4 ps      +22.1 ps
leakage stage              this flow         +10.1 ps      +22.1 ps
final stage                this flow         +10.1 ps      +22.1 ps
final stage                flow of c1313d8   -7.2 ps       +22.3 ps
slack item                 sign-off          +11.6 ps      +20.7 ps
=========================  ================  ============  ============

The leakage stage spends setup slack down to the ECO stage's 10 ps margin.
At SS, in the flow's view:

====================  ============  ============
Leakage stage         Before        After
====================  ============  ============
leakage, all cells    2.399 mW      2.283 mW
without the macros    0.337 mW      0.221 mW
SLVT cells            1,994         406
LVT cells             9,826         6,010
RVT cells             52,890        58,294
====================  ============  ============

It swapped 1,588 cells from SLVT to LVT and 5,404 from LVT to RVT, and
undid 5,786 swaps that broke a margin; hold did not move. The 16 macros'
leakage (2.06 mW) is out of its reach.

On sign-off's 20 worst setup endpoints at SS and 20 worst hold endpoints at
FF of trial B, the flow of c1313d8 read setup 9.3 ps worse than sign-off on
average (3.4 to 12.8 ps) and hold 1.3 ps better (0.5 to 4.5 ps). The changed
flow reads setup 0.9 ps worse on average (from 2.6 ps worse to 3.2 ps
better) and hold 0.7 ps better (0.3 to 1.5 ps). The slacks, in ps (sign-off
gives slacks alone here):

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off slack
     - Flow of c1313d8
     - This flow
   * - ``u_mark_banks.bank[0].read_select[3]$_DFF_P_`` to ``u_mark_banks.rd_chunk_ok[0]$_DFF_P_``
     - +11.6
     - +0.4
     - +10.6
   * - ``u_len_decode.prefix_1[30]$_DFF_P_`` to ``u_len_decode.branch_type[82]$_DFF_P_``
     - +11.6
     - +4.2
     - +13.6
   * - ``u_fill_in.feed_select[3]$_DFF_P_`` to ``u_len_decode.length_short_1[127]$_DFF_P_``
     - +11.9
     - +5.3
     - +11.0
   * - ``u_len_decode.prefix_1[23]$_DFF_P_`` to ``u_len_decode.branch_offset[363]$_DFF_P_``
     - +12.1
     - +1.1
     - +10.9
   * - ``u_len_decode.prefix_1[23]$_DFF_P_`` to ``u_len_decode.branch_offset[355]$_DFF_P_``
     - +12.1
     - +2.0
     - +10.9
   * - ``u_fill_in.feed_select[3]$_DFF_P_`` to ``u_len_decode.length_plain_1[55]$_DFF_P_``
     - +12.4
     - +4.6
     - +11.4
   * - ``u_len_decode.prefix_1[24]$_DFF_P_`` to ``u_len_decode.branch_type[50]$_DFF_P_``
     - +12.8
     - +0.0
     - +10.2
   * - ``u_len_decode.prefix_1[30]$_DFF_P_`` to ``u_len_decode.branch_offset[337]$_DFF_P_``
     - +13.2
     - +1.0
     - +13.1
   * - ``u_len_decode.prefix_1[31]$_DFF_P_`` to ``u_len_decode.branch_offset[303]$_DFF_P_``
     - +13.3
     - +2.7
     - +12.6
   * - ``u_fill_in.feed_select[3]$_DFF_P_`` to ``u_len_decode.length_short_1[78]$_DFF_P_``
     - +13.3
     - +3.2
     - +11.1
   * - ``u_len_decode.prefix_1[25]$_DFF_P_`` to ``u_len_decode.branch_offset[239]$_DFF_P_``
     - +13.4
     - +3.8
     - +13.0
   * - ``u_fill_in.feed_select[2]$_DFF_P_`` to ``u_len_decode.length_long_1[87]$_DFF_P_``
     - +13.4
     - +3.2
     - +10.8
   * - ``u_len_decode.prefix_1[19]$_DFF_P_`` to ``u_len_decode.len[54]$_DFF_P_``
     - +13.5
     - +5.3
     - +14.6
   * - ``u_fill_in.feed_select[2]$_DFF_P_`` to ``u_len_decode.length_long_1[7]$_DFF_P_``
     - +13.6
     - +6.8
     - +11.7
   * - ``u_mark_banks.bank[0].read_select[3]$_DFF_P_`` to ``u_mark_banks.rd_chunk_ok[1]$_DFF_P_``
     - +13.7
     - +2.3
     - +12.1
   * - ``u_len_decode.len[36]$_DFF_P_`` to ``u_start_chain.cand_low_exit[23]$_DFF_P_``
     - +13.7
     - +4.5
     - +11.5
   * - ``u_len_decode.prefix_1[25]$_DFF_P_`` to ``u_len_decode.len[56]$_DFF_P_``
     - +13.7
     - +10.3
     - +16.9
   * - ``u_fill_in.feed_select[3]$_DFF_P_`` to ``u_len_decode.length_long_1[71]$_DFF_P_``
     - +13.9
     - +4.4
     - +12.2
   * - ``u_fill_in.feed_select[3]$_DFF_P_`` to ``u_len_decode.length_short_1[118]$_DFF_P_``
     - +13.9
     - +4.2
     - +11.4
   * - ``u_len_decode.prefix_1[9]$_DFF_P_`` to ``u_len_decode.len[32]$_DFF_P_``
     - +13.9
     - +5.0
     - +13.3

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off slack
     - Flow of c1313d8
     - This flow
   * - ``u_len_decode.len[32]$_DFF_P_`` to ``u_mark_banks.bank[1].macro[0].word_q[54]$_DFF_P_``
     - +20.7
     - +22.9
     - +22.2
   * - ``u_mark_banks.rd_word0[3]$_DFF_P_`` to ``u_mark_banks.rd_word1[48]$_DFF_P_``
     - +21.2
     - +22.8
     - +22.3
   * - ``u_mark_banks.station_word[70]$_DFF_P_`` to ``u_mark_banks.station_word[211]$_DFF_P_``
     - +21.5
     - +22.7
     - +22.4
   * - ``u_mark_banks.station_word[115]$_DFF_P_`` to ``u_mark_banks.station_word[249]$_DFF_P_``
     - +21.5
     - +22.6
     - +22.2
   * - ``u_start_chain.cand_first$_DFF_P_`` to ``u_mark_banks.bank[2].bank_address[5]$_DFF_P_``
     - +21.6
     - +23.4
     - +22.3
   * - ``u_mark_banks.bank[3].macro[0].word_q[43]$_DFF_P_`` to ``u_mark_banks.bank[3].macro[1].word_q[45]$_DFF_P_``
     - +21.6
     - +23.0
     - +22.5
   * - ``u_fetch_align.mark_br_target[20]$_DFF_P_`` to ``u_fetch_align.mark_br_target[98]$_DFF_P_``
     - +21.6
     - +22.7
     - +22.1
   * - ``u_mark_banks.bank[2].macro[3].word_q[55]$_DFF_P_`` to ``u_mark_banks.bank[2].macro[3].word_q[10]$_DFF_P_``
     - +21.7
     - +22.6
     - +22.1
   * - ``u_mark_banks.bank[2].macro[3].word_q[28]$_DFF_P_`` to ``u_mark_banks.bank[2].macro[3].word_q[55]$_DFF_P_``
     - +21.8
     - +22.3
     - +22.1
   * - ``u_mark_banks.station_word[114]$_DFF_P_`` to ``u_mark_banks.station_word[122]$_DFF_P_``
     - +21.8
     - +22.6
     - +22.4
   * - ``u_fetch_align.mark_br_target[14]$_DFF_P_`` to ``u_fetch_align.mark_br_target[15]$_DFF_P_``
     - +21.8
     - +22.7
     - +22.3
   * - ``redir_in_addr[39]`` to ``u_redirect_pipe.west_addr[39]$_DFF_P_``
     - +21.8
     - +26.3
     - +22.6
   * - ``u_start_chain.cand_low_exit[31]$_DFF_P_`` to ``u_start_chain.cand_low_exit[27]$_DFF_P_``
     - +21.9
     - +23.1
     - +22.7
   * - ``u_mark_banks.bank[2].macro_access[1]$_DFF_P_`` to ``u_mark_banks.bank[2].macro_access[0]$_DFF_P_``
     - +21.9
     - +22.6
     - +22.4
   * - ``u_start_chain.cand_low_mask[2]$_DFF_P_`` to ``u_start_chain.cand_low_mask[43]$_DFF_P_``
     - +22.1
     - +23.2
     - +22.9
   * - ``u_mark_banks.bank[0].macro[3].word_q[24]$_DFF_P_`` to ``u_mark_banks.bank[0].macro[3].word_q[52]$_DFF_P_``
     - +22.1
     - +23.0
     - +22.7
   * - ``u_mark_banks.bank[3].macro[2].word_q[42]$_DFF_P_`` to ``u_mark_banks.bank[3].macro[2].word_q[44]$_DFF_P_``
     - +22.1
     - +22.8
     - +22.5
   * - ``u_len_decode.offset_1[204]$_DFF_P_`` to ``u_len_decode.length_short_1[57]$_DFF_P_``
     - +22.2
     - +23.3
     - +22.9
   * - ``u_mark_banks.bank[3].macro[2].word_q[43]$_DFF_P_`` to ``u_mark_banks.bank[3].macro[2].word_q[46]$_DFF_P_``
     - +22.2
     - +22.9
     - +22.7
   * - ``u_ctrl_core.core_word[57]$_DFF_P_`` to ``u_ctrl_core.core_word[8]$_DFF_P_``
     - +22.2
     - +23.1
     - +22.8

Not checked
-----------

The per-layer factors were fitted on layout_4 alone; trial B is the only
other layout they were checked on. The clock tree and global-route stages
still estimate from the platform's rules, and ``flow/views.tcl`` still reads
the constraints before the parasitics, so the hand-off views carry the
first of the causes above. The two-corner session leaves out the
fast Liberty's extra non-unate arc of the RVT XOR and XNOR cells, which the
slow Liberty lacks and sign-off times; none lay on the paths compared. The shift mode, the typical
corner, hold at SS and the paths into the macros, which sign-off itself
times only by their typical view, were not compared path by path. Leakage
was read at the slow corner only, not at sign-off's typical power corner,
and the leakage stage's layout has had no DRC, LVS or power run; its
footprints match and the GDS merge reads all three flavours.

The table of steps and the two path tables were written by
``runs/correlation_table.py`` (``steps`` and ``paths`` for layout_4, ``slacks``
for trial B) from the path reports of the sessions above and from the
``sta.tsv`` files of sign-off's slack item on trial B.
