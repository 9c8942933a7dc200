Bus plan
========

Four buses cross the block east-west: the fill write bus from the fill
pipeline to the four banks, the fetch address from the east request
register to the banks, the read return from the banks to the east output
register, and the redirect feedthrough. Each runs between register
stations at fixed x positions, on the horizontal layers M4 and M6, with
repeaters at a fixed spacing between stations. Positions are x coordinates
in um from the west edge of the die. The routed design must place every
station within 10 um of the position given here.

Outline
-------

The positions follow from the outline frozen at RTL freeze. Synthesis of
the frozen RTL gives 47,434 cells, of which 6,712 um2 are standard cells
and 11,236 um2 are the 16 macros (``SCAN_BYTES`` = 32).

=============================== ============ ===========================
Item                            Value        Derivation
=============================== ============ ===========================
core area                       34,513 um2   17,948 / 0.52
core height                     124.2 um     460 rows of 0.27 um, nearest
                                             to (34,513 / 2.2) ^ 0.5 with
                                             4 rows modulo 8
core width                      277.884 um   core area / height, on the
                                             0.108 um grid
core origin                     (1.08, 1.08) die margin on every side
die                             280.044 x
                                126.36 um
bank width                      41.44 um     2 x 16.72 + 8 um pin channel
array width                     171.76 um    4 banks and three 2 um gaps
east region                     41.2 um      spare width x 40 / 103
array x range                   66.0 to      west region of 64.9 um
                                237.7
bank b pin channel centre       86.7, 130.1, bank x + 16.72 + 4
                                173.6, 217.0
keep-out                        178.8 to     centred at 2/3 of the core
                                193.8        width, mid-height
=============================== ============ ===========================

Wire and repeater figures
-------------------------

The kit's extraction figures give 20.3 ohm/um and 0.189 fF/um on M4, and
11.9 ohm/um and 0.176 fF/um on M6. An LVT BUFx4 at SS has about 26 ps of
intrinsic delay, a drive resistance of 1.28 kohm (from the slope of its
delay table between 46 and 92 fF) and 0.6 fF of input capacitance. For a
segment of length L, the delay is about 26 + 1.28 (0.6 + c L) + 0.38 r c
L^2 ps, which per um is least at L = 135 um on M4 (0.64 ps/um) and 184 um
on M6 (0.52 ps/um). The plan spaces repeaters at 100 um on M4 and 130 um on
M6, which costs under 3% of delay against the optimum and keeps every
segment's slew under about 60 ps at SS.

Stations
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Source station (x)
     - Receiving stations (x)
     - Layers
     - Repeaters
   * - fill write
     - 267
     - write station at the array's west end, 62.0
     - bank write registers in each pin channel: 86.7, 130.1, 173.6, 217.0
     - M4, M6
     - one at about 100 um
   * - fetch address
     - 23
     - east request register, 264.0
     - bank address registers in each pin channel: 217.0, 173.6, 130.1, 86.7
     - M4, M6
     - one at about 100 um
   * - read return
     - 4 x 64, then 128 + 2
     - read registers in each pin channel: 86.7, 130.1, 173.6, 217.0
     - bank mux register at the array's east end, 242.0, then the east output register, 264.0
     - M4, M6
     - one at about 100 um
   * - redirect
     - 49
     - west register, 6.0
     - middle register, 140.0, then east register, 273.0
     - M4, M6 (the pins alternate by bit)
     - one per hop

The fill write bus is 256 bits of mark words, the 10-bit line index (eight
address bits and two macro-select bits) and a valid bit. Each bank's
register takes its own 64-bit word, so the bus narrows by 64 bits at each
pin channel. The fetch address is two 10-bit line indexes, the 2-bit first
chunk and a valid bit. The read return carries each bank's 64-bit word from
its pin channel to the bank mux register, so it grows by 64 bits at each
pin channel on its way east. From the bank mux register it is the two
64-bit words of the window and their two valid bits. The redirect is 48
address bits and a valid bit.

The redirect runs straight across the block. Its pins stand at the same
heights on the west and east edges, 43.98 to 53.20 um (the specification,
Floorplan, Pin plan), which is the south part of the central channel, so
its three stations stand in the channel at the height of the pins and
the bus needs no jog over the macro rows. Bit ``i`` has its pins on M4
where ``i`` is even and on M6 where it is odd, on both edges. Between the
stations the router takes M4 or M6 for each bit; the plan does not bind a
bit to its pins' layer there.

The fill-done output registers (``fill_done`` and ``fill_done_line``) share
the east station at 264.0, beside their pins at the south of the channel
on the east edge. They are no bus station, but without a place the first
layout on the pin plan drew them 85 um west, beside the keep-out, towards
the logic that loads them, and their output paths lost 134 ps against
release 1.0.

The placement holds each station's registers within 6 um of its position
by a placement region, and ``flow/stations.tcl`` keeps the same table for
the regions and for the station check (``make check-stations``), which
fails when any station register lies more than 10 um from its position.

No station and no repeater stands in the keep-out. The buses cross it on M4
to M7 and pass it through the 12 um lanes beside it.

Timing per hop
--------------

=============================== ========= =================================
Hop                             Length    Estimate at SS
=============================== ========= =================================
write station to bank 3         155 um    100 ps of wire and repeater
east request to bank 0          177 um    115 ps
read register to bank mux       155 um    100 ps, with a 4:1 select
redirect, each hop              132 um    85 ps
=============================== ========= =================================

Each hop has one clock cycle, so every bus meets 1.0 ns with more than half
the cycle to spare at SS.
