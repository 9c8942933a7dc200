First routed layout
===================

The first pass from the placed database to a routed, streamed layout used the RTL of the working tree
before commit b5432e8 (48,326 cells at synthesis). Every stage ran at 8 threads in under a minute, and
the detailed router finished with no marker after eight iterations.

Global routing was judged before any detailed route. The platform's flat adjustment of 0.25 left 39
gcell edges over the derated capacity around the west end of bank 0, where the fill pipeline meets
the array. Lower adjustments were tried on the same placement:

===================  ============================  ==================
Adjustment, M2-M7    Edges over derated capacity   Setup WNS, global
===================  ============================  ==================
0.25                 39                            -30.0 ps
0.15                 2                             -31.7 ps
0.10                 0                             -35.0 ps
===================  ============================  ==================

Every edge over the derated capacity still had free tracks. The flow takes 0.15, which leaves the
detailed router some slack on each layer and routed without a marker.

The router kept two markers among cells (an end-of-line keep-out rule on M2) out of its count. They
were not yet judged by the routing check of sign-off.

Sign-off on the final DEF (``--only slack,electrical,clocks``) passed slack and clocks and failed one
electrical item::

   FAIL  electrical   18 of 19 items passed, 344 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: hsize[0], hsize[2]
   PASS  slack        36 of 36 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 1041 s

Both ports had a buffer after ``buffer_ports``. Setup repair after the clock tree took out 1,149
buffers, these two among them. Turning buffer removal off in that repair kept them, but cost 35 ps on
the reset path to ``fill_ready`` (a run in build/layout only), so the fix keeps the removal and gives
every port that lost its buffer a new one after each repair (``flow/ports.tcl``).

=========================  ===============  ==========
Figure                     Flow             Sign-off
=========================  ===============  ==========
setup WNS at SS            +12.5 ps         +33.8 ps
hold WNS at FF             +20.6 ps         +20.1 ps
clock skew                 14.3 ps          20.9 ps
clock latency at SS        226 to 240 ps    214.9 ps
port register skew                          9.1 ps
clock pin slew at TT                        30.1 ps
cells, without fillers     61,544
=========================  ===============  ==========

The macro clock pins behind their clock gates arrived at the registers' mean at both corners (207 to
216 ps early and 243 to 253 ps late at SS, against a register mean of 225 ps), so the stock tree was
kept for them. Routing, DRC, LVS, the grid and IR drop were not run on this layout.
