Runs
====

``runs.csv`` is the table of layout runs: the stage reached, setup WNS and
TNS at SS and hold WNS at FF by the flow's own extraction, global-route
overflow, router markers, cell area, and the sign-off setup and hold
slack where sign-off was run, beside the flow's final figures. From
layout_5 on it also gives the spare cells (counted apart from the cells),
the SLVT share and the leakage at sign-off's power corner. Each run that
decided something has a record:

=================== ========================================================
Record              Content
=================== ========================================================
``synthesis.rst``   first synthesis, the window size at 32 and 16 bytes,
                    the frozen outline
``layout_1.rst``    first routed layout, a port that lost its buffer
``layout_2.rst``    port buffers mended, sign-off timing and layout groups
``signoff_1.rst``   first full sign-off run (two items failed)
``signoff_2.rst``   second full sign-off run, SIGNOFF PASS
``signoff_3.rst``   third full sign-off run after the last case lines,
                    SIGNOFF PASS with the record compared
``layout_4.rst``    setup repair at placement, before the tree
``signoff_4.rst``   fourth full sign-off run on layout_4, SIGNOFF PASS
                    with the record compared
``correlation.rst`` the flow's timing against sign-off's on layout_4,
                    path by path, its causes and the flow's changes
``layout_5.rst``    registered outputs, placement without repair, the
                    leakage stage, layouts 5 and 6
``signoff_5.rst``   the record run on layout_5, and the release runs on
                    layout_6 (``make signoff`` from a clean checkout and
                    ``--release``), SIGNOFF PASS
=================== ========================================================

``signoff.csv`` holds the figures that ``signoff run --record`` wrote in the
record run on layout_5 (``signoff_5.rst``), against which later runs are
compared. The pictures are
generated: ``layout.png`` and ``layout_small.png`` by ``make
layout-images`` from the routed DEF, and ``place_west_density.png`` by
``make images`` from the placed DEF (the density map of the west region).
