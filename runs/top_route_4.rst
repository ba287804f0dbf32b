Top routing at the lanes' corners
=================================

Run top-13 stopped in the detailed route at 1,260 violations, most of them
at the north-east corners of ``u_lane4`` and ``u_lane5`` (record "Top routing
with the lanes closed"). These runs first asked the router for more on the
routed database of run top-13, then read the placement around the two
corners and changed it on copies of the flow. Figures are the flow's own, in
ps at SS unless named; the experiments ran at four threads, as the flow does.

More from the router
--------------------

Each of these read ``11_detail_route.odb`` of run top-13 and changed nothing
else.

================================================ ==========================
Call                                             Violations left
================================================ ==========================
none (run top-13)                                1,260
``finish_route``                                 1,099
``detailed_route -droute_time_limit 1200``       774 after one round, in
                                                 77 s; the router ended the
                                                 call itself
the same with ``-spread_off_track``              774, the same route
either, then ``finish_route``                    839
================================================ ==========================

A further call gains, but the router ends it after one round, and the two
hot spots stay: of the 774, 249 lie within 1 um below to 4 um above the two
lanes' top edges (y 292.6 and 390.1 um) and up to 4.4 um east of their east
edge, on M2 to M7.

The placement at the two corners
--------------------------------

The cell density of the routed placement of run top-13, in 4 um bins,
showed the cause. The channels between the lanes take the top's cells within
40 um of the stack's east edge. Most of them held their cells at the far end
of that reach (up to 90% at x 148 to 168 um) and 2 to 22% in the last 8 um
before the lanes' corners, but the two channels on either side of
``u_lane4`` held 36 to 56% there, and the channel above ``u_lane4`` went on
at 47 to 59% for 12 um east of the lanes' edge. That band is the clock generator's: the partial
blockages that hold the east channel to 30% during global placement were
made above and below the fence, each across the whole channel, so that the
fence's band of the channel was left free from the lane edge to the SRAM
column, and the crossbar's cells, whose pins are all in the middle of the
die, took it and the neighbouring lane channels.

Each change below ran on a copy of the flow from the scan swap of run top-13
(global placement, scan stitch, placement, tree, repair, global route and
detailed route).

=== ============================================== ======== ======== ===== ===== ==========
Run Change                                         Setup    TNS      Hold  Short Violations
                                                   (GR)     (GR)     FF          (DR)
=== ============================================== ======== ======== ===== ===== ==========
-   none (run top-13)                              -76.7    -1,055   +2.0  2     1,260
K1  lane channels within the reach held to 30%     -90.8    -10,618  +2.3  0     541
K2  lane channels within the reach held to 15%     -47.6    -2,543   +3.0  0     403
K3  K1, and the fence's band held to 30% beside    -55.2    -9,749   +2.5  0     466
    the fence
K4  K3, and the west SRAM column's gaps held to    -63.6    -728     +9.4  2     717
    30%
K5  K3, and a 3 um strip in front of each lane's   -68.4    -25,185  +5.6  0     501
    east edge kept free of cells
K6  K5 with the lane channels at 15%               -26.8    -1,513   -1.5  0     388
=== ============================================== ======== ======== ===== ===== ==========

Setup and TNS are those of the global route stage after its repair, hold
at FF likewise. Every change took the detailed route below half of run
top-13's. The setup figures move by tens of ps from one placement to the
next, more than the changes explain. K4 pushed the crossbar's cells out of
the SRAM column's gap and was worse. The strip in front of the lanes gave
no clear gain on its own (K5 against K3), and K6, with it, is the best run
on both counts.

In K6 the two hot spots are gone: 338 of the 388 violations lie within
0.6 um of a lane's east edge, spread along all eight lanes, on the lanes'
pins: 200 are M6 spacing between a top wire and a lane pin of another net,
63 M7 shorts on the track over the pins (x 180.61 um), where several nets
rise from their M6 pins at once, and 28 V6 cut spacings. The lane's M6 pins
stand on every second M6 track of the top, 64 nm apart, so these are the
ways into the pins themselves, which the lane's pin placement sets.

The changes of K6 are in the flow (commit c07bdbe): the fence's band takes
the east channel's limit, the lane channels within the reach take
``LANE_CHANNEL_DENSITY`` (15%), and a strip of ``LANE_PIN_KEEPOUT`` (3 um)
in front of each lane's east edge takes no cells during global placement.

Runs top-14 and top-15
----------------------

Run top-14 is the make flow at commit c07bdbe, from the macro placement on
(the stages before it gave the same database as run top-13, byte for byte).
It repeated K6: setup -26.8 ps (TNS -1,513 ps) and hold -1.5 ps at FF after
the route repair, no gcell edge short, and 388 violations in the detailed
route. Extraction found 88 faults, against 436 on run top-13, and refused
the layout, so the ECO stage carried it on unrepaired, and the final check
counted 654.

A further call of the detailed route on the saved database of K6 took it
from 388 to 371, 316 and 305 violations in three calls of under a minute
each. The flow now makes three such calls after the first (commit 9e4d614,
``DETAIL_ROUTE_CALLS``), and run top-15 is
the make flow at that commit from the detailed route on: 388, 352, 314 and
305 violations after the four calls. Extraction found 46 faults and refused
the layout again, and the final check counts 571:

========================================================= ======
Place                                                     Count
========================================================= ======
lanes' east edge, within 0.7 um, on the lanes' pins       264
top supply shapes against the lanes' routing obstructions 266
lanes' west edge                                          28
pin edge of the west SRAM column                          4
elsewhere                                                 9
========================================================= ======

The two hot spots of run top-13 and the SRAM pin edge are gone. What is
left stands on the lanes' pins and stays open (``hpe_top:routing``): the
complete whole sign-off run (record "Complete sign-off run of the top on
run top-13") was made on run top-13, before these runs, and run top-15 has
had none.

Sign-off timing of run top-15
-----------------------------

A partial run of the sign-off command (``--only slack,electrical``, 47
minutes beside the whole run of the top, on a copy of the configuration that
names run top-15's DEF and GDS) gave, against the whole run on run top-13:

=================================== ================================ ================================
Item                                top-13 (whole run)               top-15 (partial run)
=================================== ================================ ================================
setup, func, SS                     -31.8 ps, tx2_tready into        -15.1 ps, rst_tbl_n into
                                    u_lane2, 9 endpoints             u_reset_gen's clk_mnt
                                                                     synchronizer, 2 endpoints
hold, func, SS                      met                              -9.8 ps, rst_mnt_n into
                                                                     u_reset_gen, 1 endpoint
hold, func, TT                      met                              -7.8 ps, the same, 2 endpoints
hold, func, FF                      -16.6 ps, rx2_tvalid, 47         -18.2 ps, rx0_tlast into
                                    endpoints                        u_lane0, 52 endpoints
hold, shift, FF                     -9.1 ps, 2 endpoints             -9.1 ps, an SI pin of
                                                                     u_lookup_xbar, 8 endpoints
slew                                7 pins over at SS, 1 at TT       none over
=================================== ================================ ================================

The tx*_tready inputs now meet setup and no pin breaks the slew limit; the
lanes' ingress inputs still miss hold at FF by up to 18 ps, and the reset
inputs of u_reset_gen now miss setup and hold by up to 15 ps. These figures
are the partial run's, not a sign-off.

What stays at the lanes' pins
-----------------------------

The 200 M6 spacing violations between a top wire and a lane lie at the same
200 places, to 10 nm, in runs K3, top-14 and P1 below, whatever the
placement and route around them: they are a property of the lane's pins and
its abstract, not of the top's placement. At the one read closely (y 22.56
um, ``u_lane7``), the wire into the lane's M6 pin ``cf_rsp_data[23]`` comes
within spacing of the lane's M6 obstruction, which the abstract draws over
the whole 83 nm strip along the lane's east edge (lane x 169.045 to 169.128
um), pins and the gaps between them alike. Written again from the routed
lane with a bloat factor of 3 and of 1 instead of the default 10, the
abstract still covers that strip around the pins (from y 8.448 to 18.976 um,
and from 10.624 to 11.424 um). Those abstracts were only read, not used in a
top run; the lane's views are unchanged.

One more change was run on a copy of the flow, from the power grid:

=== ============================================== ======== ======== ===== ===== ==========
Run Change                                         Setup    TNS      Hold  Short Violations
                                                   (GR)     (GR)     FF          (DR)
=== ============================================== ======== ======== ===== ===== ==========
P1  the top's M7 straps moved 0.77 um east, so     -45.9    -4,120   +1.6  0     310
    that the nearest leaves 1.12 um free in front
    of each lane's east pins, against 0.35 um
=== ============================================== ======== ======== ===== ===== ==========

Against run top-15, which had the same route calls, the M7 shorts at the
lanes' east edge went from 31 to 29 and the V6 cut spacings from 10 to 15,
and the total from 305 to 310: the straps are not what holds the route
there, and P1 is not kept.
