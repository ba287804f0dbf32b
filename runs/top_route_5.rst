Top routing with the lane's abstract drawn at its pins
======================================================

Run top-15 stopped in the detailed route at 305 violations, 200 of them at
the same 200 lane pins in every run, against the M6 obstruction that the
lane's abstract draws over the whole strip along the lane's east edge
(record "Top routing at the lanes' corners"). These runs mended the
abstract, the ECO stage and the supply grid, each in the make flow at four
threads; figures are the flow's own unless a sign-off run is named.

The lane's abstract
-------------------

The abstract writer merges every shape of a layer within a bloat distance
into one obstruction. In the routed lane the only M6 metal in the 83 nm
strip along the east edge is each pin's own wire, 96 nm from the next, and
on M4 the pins' wires and a few of other nets one track apart; the
abstract covered both strips whole. The make rule of the lane's abstract now
draws, within 0.3 um of the east and west edges, the obstructions on M4 to
M6 from the lane's GDS, less the pins, and keeps the writer's obstructions
elsewhere (commit 897383d). The lane's GDS and timing views are unchanged.

================================ ======== ======== ======== =========
Layer                            Written  Now      Real     Pins on
                                 rects    rects    shapes   the layer
                                                   in the
                                                   strips
================================ ======== ======== ======== =========
M4                               619      1,194    606      yes
M5                               2,051    2,227    324      no
M6                               375      733      429      yes
================================ ======== ======== ======== =========

Run top-16 is the make flow at that commit. Its detailed route ended at 8
violations in place of 305, all V6 cut spacing of the supply grid at
x 12.07 and 12.42 um, y 369.1 to 369.4 um, where the route of run top-13 had
stopped too. Extraction accepted the route, and the ECO stage put 1,579 hold
buffers in, which its three router iterations left at 20 violations with 9
shorts; extraction refused that layout and the stage stopped.

The ECO and the inputs' hold margin
-----------------------------------

The ECO now routes in calls like the detailed route, and a refused
extraction goes on to fill as after the detailed route (commit 468f990).
The same commit gives each hold repair 15 ps more at the inputs that count
from the clock's mean-arrival register, because sign-off's hold at the
lanes' ingress pins had been 11 ps worse than the flow's on run top-15 (see
below). Run top-17: the detailed route again ended at 8, the ECO put 1,404
hold buffers in and routed back to the same 8, and extraction accepted the
layout. The flow's final timing is setup -46.4 ps at SS (TNS -11,056 ps) and
hold +8.7 ps at FF.

The nested via arrays
---------------------

At the 8 violations, a core M6 strap of the west channel meets the M7 strap
over the lane's west edge, and the supply grid had placed two narrow M6 to M7
via arrays inside the wide one there, their cuts 1 nm from the wide array's.
The power grid stage now removes a via array that lies within another of
the same net, layers and rows, which removed these two (commit 0d534d9).
Run top-18 is the make flow at that commit: the detailed route ends at 0
violations, the ECO's 1,404 hold buffers route back to 0, and the timing is
that of run top-17.

The final check in the flow still counts 266 shorts on run top-18. Each is
a supply strap on M5 or M6 against the routing obstruction that the top
itself puts over each lane for M1 to M6 (power grid stage, "Lane layers"),
where the core grid's straps reach the lanes' edges; the obstruction is no
metal and is not in the GDS. The sign-off routing check of run top-13 had
listed no supply shape against an obstruction.

=== ====================================== ======== ======== ===== ===== ========== ==========
Run Change                                 Setup    TNS      Hold  Short Violations Violations
                                           (GR)     (GR)     FF          (DR)       (ECO)
=== ====================================== ======== ======== ===== ===== ========== ==========
15  none (commit 9e4d614)                  -26.8    -1,513   -1.5  0     305        not run
16  abstract drawn at the pins             -49.5    -3,372   +1.6  0     8          20, stopped
17  ECO in calls, inputs' hold margin      -80.6    -6,453   -11.6 0     8          8
18  nested via arrays removed              -80.6    -6,453   -11.6 0     0          0
=== ====================================== ======== ======== ===== ===== ========== ==========

Setup and hold are the flow's at the global route after its repair, with
the inputs' margin taken off again.

Sign-off timing of run top-18
-----------------------------

A partial sign-off run (``--only slack,electrical``, 42 minutes, beside the
whole runs of the lane and then of the top) gave:

=================================== ================================ ================================
Item                                top-15 (partial run)             top-18 (partial run)
=================================== ================================ ================================
setup, func, SS                     -15.1 ps, rst_tbl_n, 2 endpoints -36.9 ps, rx0_tvalid into
                                                                     u_lane0, 32 endpoints
hold, func, SS and TT               -9.8 and -7.8 ps, rst_mnt_n      met
hold, func, FF                      -18.2 ps, rx0_tlast, 52          -0.5 ps, rx2_tvalid, 3
                                    endpoints                        endpoints
hold, shift, FF                     -9.1 ps, 8 endpoints             met
slew, SS                            none over                        22 pins over, worst 446 ps
                                                                     against 320 ps, on the buffers
                                                                     of the scan_mode net into the
                                                                     lanes and on two hold buffers
=================================== ================================ ================================

The inputs' margin took the lanes' ingress pins from -18.2 to -0.5 ps of
hold at FF, and cost their setup at SS: the rx_tvalid pins of all eight
lanes now miss setup by 23 to 37 ps.

What the two timers say at the ports
------------------------------------

These were read with the flow's timer on run top-15's ECO database and
sign-off's SS parasitics, with the port delays counted from the register
that sign-off picked (``scan_lockup_9_1``):

- In one session with SS alone, setup from rx5_tvalid into ``u_lane5`` was
  +9.0 ps, with the register's clock at 797.0 ps, against sign-off's +8.2 ps
  and 797.7 ps. In the flow's session of four scenes (both modes at SS and
  FF) the same path read +68.3 ps: on that path the flow's scenes saw the
  ingress input 60 ps better at SS than sign-off does, so its repairs leave
  such paths alone.
- To the output tx3_tdata[127], the flow's timer read -28.7 ps with SS
  alone and in four scenes, counting the register's early arrival (698.1 ps
  with the derate of 0.95, and 33.1 ps of reconvergence credit), where
  sign-off reads +37.1 ps for the same path, which matches the register's
  late arrival. The flow's repairs therefore work on the egress outputs,
  which sign-off passes.
- In sign-off's figures of run top-18, setup at SS plus hold at FF is
  negative at the rx_tvalid pin of every lane (-23.8 to -31.0 ps), so no
  delay on those paths meets both. At SS the lanes' clock pins lead the
  reference register by 324 ps (527.5 against 851.6 ps, the register's late
  arrival against the lane's early one), at FF by 62 ps (440.3 against
  502.4 ps, early against late), and the lane's own setup and hold times at
  that pin add up to 200 ps (108.5 at SS and 91.2 at FF). The derates of 5%
  each way act on the whole of those clock paths, since the input's delay
  counts from a register and takes no reconvergence credit for the path it
  shares with the lanes' trunks; the register's clock path reaches 852 ps at
  SS, where the plan budgets 595 ps of insertion. The cure lies in the clock
  trees, with the insertion and skew targets that are still open, not in
  the port paths. How the 262 ps between the two leads divides between the
  derates, the lanes' trunks and the register tree was not worked out.

After the whole run of run top-18
---------------------------------

The whole sign-off run of run top-18 (record "Whole sign-off run of the
top on run top-18") found V5 spacing faults at the lanes' pins and slew on
the scan_mode net. These runs started from the clock tree of run top-18 (or,
where the abstract changed, from the floorplan) in folders of their own, so
that the whole run could go on reading the build folder:

=== =============================================== ===== ======== ======== ================
Run Change                                          DR    Setup    Hold     Top V5 cuts within
                                                    (ECO) (flow,   (flow,   33 nm of a lane's
                                                          final)   final)
=== =============================================== ===== ======== ======== ================
18  none (commit 0d534d9)                           0     -46.4    +8.7     712 (514 east, 198
                                                                            west)
X1  the scan_mode buffers sized to BUFx4f           0     -54.8    +8.7     not counted
X3  X1 and an inputs' hold margin of 20 ps          0     -90.9    +9.2     not counted
X4  X3, with M5 left as the writer drew it          0     -111.7   +9.2     99 (12 east, 87
                                                                            west)
19  X3, with the lane's V4 and V5 cuts in the       0     -68.4    +9.2     0
    abstract (commits 55f70d3 and 72308b5)
=== =============================================== ===== ======== ======== ================

The last column comes from a separation check of each GDS with KLayout
(top cuts on V5 against the lanes' own, 33 nm): it counts pairs, not the
deck's markers, and the deck was not run on these layouts. Sign-off's slack
and electrical checks on X1 gave setup -41.3 ps at SS (rx4_tvalid, 14
endpoints), hold -0.8 ps at FF (rx1_tlast, 2 endpoints) and 3 slew pins at
325.6 ps on one hold buffer's net, none on the scan_mode net. A partial run
on X3 was stopped unfinished to leave memory to the whole run. Run top-19 is
the flow of commit 72308b5.

The whole run's routing check also found end-of-line keep-out markers
(Lef58EolKeepOut) at every lane pin on M4 and M6, which the router did not
count: each top wire ends on a pin with the lane's own metal of that pin's
net right behind it, and the abstract draws that metal as obstruction. A
change that draws such metal as part of the pin, since metal that touches a
pin is on its net (281 of the 572 M4 pins and 428 of the 429 M6 pins have
some behind them), was written and its abstract generated, but no top run
has used it, and it is not in the flow.

Not done
--------

The slew of the one hold buffer's net (3 pins at 325.6 ps on X1) was not
mended, and the ECO still leaves electrical repair out. The flow's
four-scene timing was not replaced by one session a corner, so the flow's
setup figures above are not sign-off's.
