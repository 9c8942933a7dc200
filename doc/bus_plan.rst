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

The positions follow from release 3.0's outline, which the specification
derives (Floorplan). The netlist is that of the RTL frozen at RTL freeze:
47,434 cells, of which 6,712 um2 are standard cells and 11,236 um2 are the
16 macros (``SCAN_BYTES`` = 32).

=============================== ============ ===========================
Item                            Value        Derivation
=============================== ============ ===========================
die                             255.42 x     die-area limit of 30,080
                                117.72 um    um2, 428 rows
core origin                     (1.08, 1.08) die margin on every side
core width                      253.26 um    4,690 sites of 0.054 um
bank width                      41.44 um     2 x 16.72 + 8 um pin channel
array width                     171.76 um    4 banks and three 2 um gaps
array x range                   75.168 to    keep-out under bank 2's
                                246.928      west macro column
west region                     74.1 um      1.08 to 75.168
east region                     7.4 um       246.928 to 254.34
bank b pin channel centre       95.9, 139.3, bank x + 16.72 + 4
                                182.8, 226.2
central channel                 y 43.08 to   between the macro rows,
                                74.64        31.56 um
keep-out                        162.432 to   centred at 2/3 of the core
                                177.432      width, mid-height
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
     - write station at the array's west end, 71.2
     - bank write registers in each pin channel: 95.9, 139.3, 182.8, 226.2
     - M4, M6
     - one at about 100 um
   * - fetch address
     - 23
     - east request register, 250.0
     - bank address registers in each pin channel: 226.2, 182.8, 139.3, 95.9
     - M4, M6
     - one at about 100 um
   * - read return
     - 4 x 64, then 128 + 2
     - read registers in each pin channel: 95.9, 139.3, 182.8, 226.2
     - bank mux register over bank 3's east macros, 240.0, then the east output register, 250.0
     - M4, M6
     - one at about 100 um
   * - redirect
     - 49
     - west register, 6.0
     - middle register, 127.7, then east register, 250.0
     - M4, M6 (the pins alternate by bit)
     - one per hop

The write station stands 4 um west of the array, and each bank's registers
stand at the centre of its pin channel. The east region is only 7.4 um
wide, so the request, output and fill-done registers and the redirect's
east register share one station at 250.0, 3.1 um east of the array, and
the bank mux stands in the channel over bank 3's east macros at 240.0.
The regions of these two stations meet at 245.0, and the east one ends at
the core's east edge (254.34). The redirect's west register stands at 6.0,
beside its pins, and its middle register at half the die width, 127.7.

The array starts at 75.168, against 66.0 in release 2.0, and the write and
bank stations moved east with it by 9.2 um. The table gives every station
that moved.

=========================== ========================= =========================
Station                     Release 2.0               Release 3.0
=========================== ========================= =========================
write station               62.0                      71.2
banks 0 to 3                86.7, 130.1, 173.6, 217.0 95.9, 139.3, 182.8, 226.2
bank mux                    242.0                     240.0
request, output, fill done  264.0                     250.0
redirect middle             140.0                     127.7
redirect east               273.0                     250.0
=========================== ========================= =========================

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
heights on the west and east edges, 35.15 to 44.37 um (the specification,
Floorplan, Pin plan), mostly below the central channel's south edge at
43.08 um. The bus climbs into the channel inside the west and east
regions, where no macro blocks M1 to M4, so its three stations stand in
the channel and the bus needs no jog over the macro rows. Bit ``i`` has its pins on M4
where ``i`` is even and on M6 where it is odd, on both edges. Between the
stations the router takes M4 or M6 for each bit; the plan does not bind a
bit to its pins' layer there.

The fill-done output registers (``fill_done`` and ``fill_done_line``) share
the east station at 250.0, beside their pins on the east edge (32.27 to
34.38 um, below the channel). They are no bus station, but without a place the first
layout on the pin plan drew them 85 um west, beside the keep-out, towards
the logic that loads them, and their output paths lost 134 ps against
release 1.0.

The placement holds each station's registers within 6 um of its position
by a placement region, and ``flow/stations.tcl`` keeps the same table for
the regions and for the station check (``make check-stations``), which
fails when any station register lies more than 10 um from its position.

No station and no repeater stands in the keep-out. The buses cross it on M4
to M7 and pass it through the lanes beside it, 8.4 um wide on the south and
8.2 um on the north. Bank 2's region starts at 176.8, 0.6 um inside the
keep-out's x range, and the keep-out's placement blockage keeps the bank's
registers out of that strip.

Timing per hop
--------------

=============================== ========= =================================
Hop                             Length    Estimate at SS
=============================== ========= =================================
write station to bank 3         155 um    100 ps of wire and repeater
east request to bank 0          154 um    100 ps
read register to bank mux       144 um    95 ps, with a 4:1 select
redirect, each hop              122 um    80 ps
=============================== ========= =================================

Each hop has one clock cycle, so every bus meets 1.0 ns with more than half
the cycle to spare at SS.
