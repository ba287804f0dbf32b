Top routing against the routing check's own checker
===================================================

The whole sign-off run of run top-18 found end-of-line keep-out markers
(Lef58EolKeepOut) at every lane pin on M4 and M6, which the flow's router
did not count (record "Whole sign-off run of the top on run top-18"). The
routing check runs OpenROAD's checker, ``drt::check_drc``, on the routed
layout. We ran the same checker ourselves on the DEF of each run with the
lane's abstract of each commit, on strips along the lanes' edges, which
takes a minute, and once on the whole die. The flow's router and its own
checker count none of the markers below.

The lane's abstract
-------------------

The keep-out is met at a wire's end when no other shape stands in front of
it. A top wire that ends on a lane pin has the lane's own metal of that pin's
net behind the pin, and the abstract drew that metal as obstruction. Commit
c461699 draws metal that touches a pin as part of the pin. Cut at the strip's
edge, the joined metal then ended against the obstruction beyond the strip,
so it joins the pin whole. Its far end, up to 1.7 um inside the lane, still
met the merged obstruction, and commit d72001f draws the lane's own metal of
other nets and its V4 and V5 cuts exactly within 0.1 um of the joined metal,
as within the strips.

==================================== ============== ========== ============ ===========
Layout and abstract                  Box            Keep-outs  Keep-outs    Other
                                                    at lane    on the top's markers
                                                    pins       wires
==================================== ============== ========== ============ ===========
top-18, abstract of top-18           lane 0 west    434        0            0
top-19, abstract of top-19 (cuts)    lane 0 west    434        0            0
top-19, abstract of top-19 (cuts)    lane 0 east    1,812      6            3
top-19, pin metal cut at the strip   lane 0 east    6          6            2
top-19, pin metal whole (c461699)    lane 0 both    0          6            2
top-20 (routed with c461699)         all lanes, E   28         31           20
top-20, other metal drawn (d72001f)  all lanes, E   0          31           20
top-20, other metal drawn (d72001f)  all lanes, W   0          3            2
==================================== ============== ========== ============ ===========

The other markers in the boxes are corner spacing at three lane pins on M4,
where the top's wire turns beside the pin, and metal spacing, end-of-line
spacing and minimum width on the top's own wires in the east channel.

Run top-20
----------

Run top-20 is the make flow at commit c461699, with the abstract that
joins the pin metal whole. Its global route ends with no gcell edge short,
and the detailed route and the ECO with 0 violations in the router's count.

=========================== ============= ============= ===============
Figure, the flow's timer    top-18        top-19        top-20
=========================== ============= ============= ===============
Setup at global route, SS   -80.6 ps      -114.5 ps     -42.3 ps
TNS at global route, SS     -6,453 ps     -13,039 ps    -5,893.7 ps
Final setup, SS             -46.4 ps      -68.4 ps      -53.6 ps
Final hold, FF              +8.7 ps       -             +9.5 ps
Router violations           0             0             0
Slew over 320 ps, final     -             -             4 pins, 347 ps
Cell area                   147,234 um2   147,312 um2   147,445 um2
=========================== ============= ============= ===============

Runs top-21 and top-22
----------------------

Run top-21 is the make flow at commit f92f517: the lane of run lane-9 with
the registers at its ports (record "Registers at the lane's ports"), the
abstract of commit d72001f, the ECO's slew sizing and both changes to the
clock trees. Its detailed route ended at 4 violations: V6 cut spacing on
VSS at one M6 strap of lane 0 (x 14.9 um, y 729.8 to 730.1 um). That
abstract had joined the lane's supply straps as pin metal too, and drew the
lane's metal exactly around them, which moved the grid's V6 arrays onto the
straps. Commit 10e8f43 joins only signal pins. At the power grid stage the
router's checker over lane 0 then finds no cut spacing fault (4 before).
Run top-22 is the make flow at that commit.

=========================== ============= ============= =============
Figure, the flow's timer    top-20        top-21        top-22
=========================== ============= ============= =============
Setup at global route, SS   -42.3 ps      -14.1 ps      +0.1 ps
TNS at global route, SS     -5,893.7 ps   -199.7 ps     0
Hold at global route, FF    -12.8 ps      +1.0 ps       -5.4 ps
Final setup, SS             -53.6 ps      -3.7 ps       -5.8 ps
Final TNS, SS               -8,830 ps     -20.2 ps      -68.3 ps
Final hold, FF              +9.5 ps       +9.1 ps       +8.5 ps
Router violations, ECO      0             4             0
Slew over 320 ps, final     4 pins        0             0
Clock gate copies           -             86            88
Balance target, placement   769.1 ps      676.9 ps      682.8 ps
Cell area                   147,445 um2   -             148,186 um2
=========================== ============= ============= =============

The setup misses left in the flow on top-22 are inputs into the lanes'
ingress landing registers (rx_tdata of lanes 4 and 5), which the flow's
timer reads about 60 ps worse at SS than sign-off's (record "Top routing
with the lane's abstract drawn at its pins").

Runs top-23 to top-25
---------------------

Run top-23 adds the maintenance engine's reset fix (commit 2126c5c). The
lane's whole sign-off run on lane-9 then failed its die area goal, because
the outline had been derived again from the larger netlist, and commit
1cadb99 freezes it at 169.128 x 85.590 um (run lane-10: setup +63.8 ps at SS,
hold +3.6 ps at FF in the flow, 0 router violations). Run top-24 is the top
on lane-10. Its detailed route ended at 4 V6 cut spacing faults on VDD at
x 173.56 um, y 287.0 to 287.3 um, where the grid stage had placed a
one-column M6 to M7 array 0.5 nm west of a four-column one, so that the
nested-array rule did not remove it. Commit b37ffbf removes the narrower of
any two overlapping arrays, and run top-25 routes to 0.

=========================== ============= ============= ============= =============
Figure, the flow's timer    top-22        top-23        top-24        top-25
=========================== ============= ============= ============= =============
Setup at global route, SS   +0.1 ps       -31.9 ps      -41.5 ps      -41.5 ps
TNS at global route, SS     0             -357.7 ps     -2,772.1 ps   -2,772.1 ps
Final setup, SS             -5.8 ps       -11.7 ps      -22.8 ps      -22.8 ps
Final TNS, SS               -68.3 ps      -81.7 ps      -614.1 ps     -615.5 ps
Final hold, FF              +8.5 ps       +9.2 ps       +9.8 ps       +9.8 ps
Router violations, ECO      0             0             4             0
Clock gate copies           88            91            66            66
Cell area                   148,186 um2   148,073 um2   145,598 um2   145,598 um2
=========================== ============= ============= ============= =============

The die of runs top-24 and top-25 is again 285.552 x 792.180 um, against
286.632 x 798.390 um on top-22 and top-23 with the grown lane.

The top's own wires
-------------------

On the whole die of run top-20 the checker reports 1,438 markers, none of
them at a lane pin once the abstract of commit d72001f is read. They lie
where the routes are densest: 960 in the table column and 444 in the east
channel, 28 over the lanes' edges and 6 in the west channel.

=========================== ======= ========================
Rule                        Markers Layers
=========================== ======= ========================
End-of-line keep-out        846     M1 to M7, most on M3
Metal spacing               192
End-of-line spacing         180
Corner spacing              175
Minimum width               45
=========================== ======= ========================

The flow's router reads the keep-out rules from the technology LEF and
reports them as held, but it leaves such ends in its route and its own
checker does not find them. The routing check will fail on these until
the route keeps to that checker's reading of the rules. We have not yet
found a router setting that does; the next step is to hand the marked nets,
as DEF, to a detailed route that the same checker judges.

A routing and DRC check of sign-off on run top-20 (``--only routing,drc``)
was stopped after 55 minutes, in the second of its strips, with 356
markers in two strips over the east SRAM column (x 252 to 273 um), so that
the layouts that followed could be checked.

Slew in the ECO
---------------

Run top-20's final report showed 4 pins over the 320 ps slew limit at SS,
up to 347 ps, on two short nets that the router took around the table
column (an OAI22xp5 driving 10.9 fF of wire, an INVxp33 driving 6.9 fF).
The electrical repair, tried in the ECO on top-20's route, found 521 slew
faults by its own estimate and inserted 9,963 buffers, so it stays out.
Commit db591bb sizes up, in the ECO, each driver of a net over the limit on
the extracted wires to the next larger cell of its own function and
threshold. On top-20's route (run E1) the two drivers were sized
(OAI22x1, INVx2), the final report lists no pin over the limit, setup and
hold did not change, and the ECO routed to 0 violations. The stage stops
when it reads a different number of pins from the slew report than the
timer counts, as it did on its first version (0 read of 4).

The clock trees
---------------

Runs G1 and G2 ran the stages from scan stitching to the timing repair on
run top-20's global placement.

- The top's last scan chain ended on the generator's ``mnt_phase``,
  clocked at the root, which drove ``scan_out[137]``, so its port skew in
  shift was 522.2 ps against 250 ps (run top-13). Commit 8b577a8 ends that
  chain on the clk_core leaf flop nearest the generator, behind a lockup
  latch that stands beside the generator and stays on the root (run G1).
- Clock gates whose registers spread over up to 483 um of the column put
  five levels of buffers behind the gate, and the clk_tbl registers were
  the latest group. Commit 1a8a395 copies each gate for every 120 um band
  of its registers (70 copies on G2).

==================== ============== ============== ==============
Group, mean arrival  top-20         G1             G2
at placement, SS
==================== ============== ============== ==============
lanes, clk_core      671.8 ps       672.3 ps       672.2 ps
lanes, clk_tbl       675.6 ps       676.5 ps       676.9 ps
registers, clk_core  433.8 ps       434.4 ps       419.0 ps
registers, clk_tbl   769.1 ps       738.1 ps       651.2 ps
registers, clk_mnt   653.5 ps       648.1 ps       563.9 ps
Balance target       769.1 ps       738.1 ps       676.9 ps
==================== ============== ============== ==============

After the repair on G2, setup at SS misses only on the lanes' port paths
(tx_tready, rx_tvalid), -84.8 ps, which the registers at the lane's ports
take up, and every other path meets it (next +8.9 ps). Hold is met in all
four scenes.

The trunks to the lanes are the next group to shorten. Measured on run
top-19 at SS, the clock takes 212 ps over the 392 um from the clock pin to
the generator, 54 ps a 100 um on M5 with a BUFx16f every 130 um, and 204 ps
on the trunk to a lane's pin. A wider trunk on M7 would roughly halve the
wire delay, but the tree step balances on the platform's clock wire values
for M5, so the estimate has to follow the trunk's layer first.
