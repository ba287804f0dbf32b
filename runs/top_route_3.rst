Top routing with the lanes closed
=================================

Run top-11 had stopped in the detailed route at 1,404 violations, and its
final check counted 1,323. These runs read where they stood, changed the power
grid and the routing obstructions at the lanes, and tried three further
changes on copies of the flow, of which none is kept. Figures are the flow's
own, in ps at SS unless named.

What run top-11 left
--------------------

The route report of run top-11, whose 1,323 entries its final check
repeated, put 537 violations within 1 um of the lanes'
east edge (x 180 um), 231 at the pin edge of the west SRAM column (x 210 um,
``u_flow_bank1`` and ``u_flow_bank2``) and 232 on the lanes' west edge
(x 12.07 um). The last were the power grid alone: an M7 strap over each lane's
west edge crossed both a top M6 strap, which the grid had run 0.94 um into
the lane, and the lane's own M6 strap, and the two grids put their via arrays
2 nm apart (V6 cut spacing, four cuts at each crossing).

The routed DEF showed top wires on M2 to M6 inside the lanes: 5,671 wire
pieces and vias lay more than 1.5 um inside a lane, up to 38 um from its
east edge, and 10,353 more within 1.5 um of it. The lane's abstract covers
86% to 97% of each of its layers, and the router threaded top nets through the
rest, where the detailed route then stalled.

Changes kept (commit d739b35)
-----------------------------

- The lanes' macro grid has a halo of 1 um, so the core grid's straps stop
  short of the lanes and each M7 strap joins the lane's M6 straps alone.
- After the power grid, each lane is closed for routing on M1 to M6 but for a
  strip of 0.2 um along its east and west edges, where its pins are. The
  lanes own these layers, and the top now crosses them on M7 only.

Run top-12 is the make flow with both at commit d739b35, from the power grid
on; a copy of the flow had given the same figures before.

=================================== ============ ============
Figure                              top-11       top-12
=================================== ============ ============
global route, edges short           1            0
setup after the route repair, SS    -138.6       -73.0
hold after the route repair, FF     +0.9         +0.8
detailed route violations           1,404        1,414
final check                         1,323        1,622
  of which supply at x 12 um        232          8
  of which supply on the lane
  obstructions                      0            266
extraction faults                   442          480
=================================== ============ ============

The west-edge supply violations are gone but for one crossing (x 12.07 um,
y 369 um). The 266 new markers of the final check are top supply shapes that
reach into a lane, against the new obstructions: ends of core M5 straps that
stop 72 nm inside a lane's north or south edge (219), and M6 pieces up to
3 um inside its west edge (47). The router
does not count them, and the obstructions are not drawn in the GDS; whether
the strap ends meet the lane's own metal is for sign-off's DRC to show.

The route now keeps out of the lanes, and its violations moved just outside
their east edge: of the 1,356 in the route report, 494 lie within 1.2 um of
the edge and 471 more up to 7.4 um east of it, and 643 of these in two places, the north-east corners
of ``u_lane5`` (y 290 to 300 um) and ``u_lane4`` (y 390 to 400 um), where the
channel between two lanes opens into the east channel. The nets there are
the lanes' table replies (``tn_rsp_data``, 256 bits a lane, ``fl_rsp_data``
and ``cf_rsp_data``), which run from lane to lane along the east edge, and
``u_lane4``'s scan inputs. 298 more stand at the pin edge of the west SRAM
column, as before.

Setup after the route repair misses on the lanes' ingress (``rx*_tvalid``,
``-72.4`` ps into ``u_lane5``) and ``tx*_tready`` inputs. On ``rx5_tvalid``
two hold buffers add 93.6 ps ahead of the input buffer; without them the path
would meet setup by about 21 ps. The top's ``clk_core`` reference register is
clocked at 844.7 ps and ``u_lane5``'s clock pin at 503.3 ps, which with the
lane's 265 ps of inner latency puts the lane's registers 76 ps before the
top's.

Changes tried and not kept
--------------------------

Each ran on a copy of the flow from the stage named, with everything else as
in run top-12.

======================================================== ======================================
Change                                                   Result
======================================================== ======================================
M5 and M6 closed over the first 1 um of each SRAM's pin  global route 901 gcell edges short,
edge (from the power grid)                               most at the lanes' east edge
Global route capacity halved in a 3 um band east of the  global route 2,050 edges short
lanes (from the global route)
Capacity cut by 35% in a 6 um band east of the lanes     global route 2,459 edges short
The tree balanced on a global route of the whole die,    setup after the route repair -171.1
rerouted after each delay cell, and hold repaired only   (a scan lockup latch into a reset
on the routes (from the tree)                            synchronizer), -158.5 on the egress
                                                         outputs of ``u_lane5``; detailed
                                                         route 221,227 violations after its
                                                         first pass, stopped
======================================================== ======================================

The band cuts show that the router needs the tracks next to the lanes' pins:
the escapes from 821 pins on each lane's east edge use them. The tree
balanced on the global route came out balanced there (the five groups within
14 ps at 857 ps), but at the route repair the top's reference register was
clocked 751.5 ps and the lanes' registers about 850 ps, the other way round
from run top-12, so the egress outputs missed instead of the inputs; the
balance therefore stays on placement estimates, and the difference between
the two is listed as open.

Timing at the lanes' inputs
---------------------------

The lanes' ingress inputs missed setup in every run since top-9. On run
top-12 the flow's timer, with the global route's wires, gave for
``rx5_tvalid`` into ``u_lane5``::

  scene      check  top reference  lane clock pin  lane arc  top path  slack
  func_slow  setup  845.1 (late)   501.1 (early)   99.2      117.4     -74.6
  func_fast  hold   468.3 (early)  409.2 (late)    91.0       45.7      +5.8

The reference register of the top's port budgets takes its clock through five
delay cells (two BUFx2 and three HB cells, 296 ps at SS), which the balance put
there to meet the lanes' inner latency of 265 ps at SS. The HB cells are about
twice as slow at SS as at FF, and the lanes' trees are LVT buffers (inner
latency 265 ps at SS, 174 ps at FF). Without derates the top's reference
stands 12 ps after the lanes' registers at SS but 71 ps before them at FF;
with the derates of each check, 79 ps after them in the setup check at SS and
115 ps before them in the hold check at FF. Hold at FF then asks the path for
40 ps, where the input buffer alone gives about 10, and the two hold buffers
that the repair put in for it cost 94 ps at SS. The balance now pads with LVT buffers only (commit 0ed104b). From the
detailed placement of run top-12, the global route stage then gave:

=================================== ============ ============
Figure at the route repair          top-12       LVT padding
=================================== ============ ============
setup WNS, SS                       -73.0        -76.7
setup TNS, SS                       -38,107.6    -1,054.9
hold WNS, FF                        +0.8         +2.0
gcell edges short                   0            2
=================================== ============ ============

The ingress inputs no longer stand among the ten worst paths. The worst are
now the ``tx*_tready`` inputs, whose ports stand on the die's east edge and
whose wire crosses both SRAM columns to the lane (97 ps from port to pin on
``tx2_tready``, against the 45 ps between the top's budget of 425 ps and the
lane's of 470 ps), and the egress outputs of ``u_lane5``.

Netlist names
-------------

The sign-off run started on run top-12 could not read its final netlist: each
lockup latch of the top's scan chains and its output net were both named
``scan_lockup_<chain>_<n>``. Its logic checks, which read that netlist, did
not run, and the run was stopped after 14 minutes. The nets now end in
``_q`` (commit a49304b). A scan of the top-12 netlist for names that are both
a cell and a net found these three alone.

Run top-13
----------

Run top-13 is the make flow at commit 0ed104b, with both changes above, from
the scan stitch on. Its global route and its repair gave the figures of the
LVT padding above. The detailed route stopped at 1,260 violations (1,150 in
its report), and extraction found 436 faults. The final check counts 1,416:

========================================================= ======
Place                                                     Count
========================================================= ======
north-east corners of ``u_lane4`` and ``u_lane5``          443
rest of the lanes' east edge, up to 7.4 um east of it      358
pin edge of the west SRAM column (x 209 to 212 um)         237
top supply shapes against the lanes' routing obstructions  275
lanes' west edge                                           35
elsewhere                                                  68
========================================================= ======

The sign-off run of the top was made on this run.
