Lane layout
===========

The lane is synthesized as a level of its own and laid out once. The flow runs
from the netlist through the floorplan, the power grid, the scan swap, global
placement, scan stitching, detailed placement, the clock trees, timing repair,
global and detailed routing, an ECO stage and fill, one script per stage, each
reading the database of the stage before. ``make lane-place`` stops after
detailed placement, ``make lane`` goes on to the GDS and the views, and
``tools/README.rst`` names the tool behind each step.

Outline
-------

The outline follows the plan's rule (Floorplan): the core holds the cell area
at 58% with a width near twice the height, rounded to rows of 0.27 um and sites
of 0.054 um. We take the cell area of the synthesized netlist with every flop
counted as its scan twin, because the swap follows the floorplan and adds
0.073 um2 a flop. A margin of four rows (1.08 um) is kept free of cells all
round the core, so the M6 straps end inside the edge pins.

=============================================== ======================
Figure                                          Value
=============================================== ======================
synthesized cells, flops                        43,999, 18,375
cell area with scan flops                       8,836 um2
core                                            166.968 x 83.430 um (309 rows)
die                                             169.128 x 85.590 um
utilization at the floorplan, after placement   63.4%, 66.5%
=============================================== ======================

The outline was derived at RTL freeze from 40,528 cells with ``HELD_WINDOWS`` =
2 and eight store slots (58.0% at the floorplan), and it is frozen, because the
top's floorplan and the locked die area are built on it. The store's ninth
slot puts the lane 5.4 points over the plan's 58% (``signoff/pending``, row
``lane_floorplan``). The placer's target density is 0.76, above the 72.7% that
it counts with its cell padding.

Pins
----

Ingress (``rx_*``) takes the west edge. The east edge holds, from north to
south, the groups below, each in a stretch of the edge in proportion to its pin
count. All signal pins are on M4 and M6, every second track, and ``clk_core``
and ``clk_tbl`` stand side by side on one layer.

The places are frozen with the outline. ``flow/lane/pins.tcl`` places each pin
where the pin placer put it at commit f691bb6, the pins of top runs top-30 to
top-36. It is written by ``scripts/lane_pins.py`` from a lane floorplan's DEF.
A pin side of an odd number of database units grows by one unit inward, so
M6 pins are 0.070 um long where the placer drew 0.069 um.

===== ============================================================= ====
Order Ports                                                         Pins
===== ============================================================= ====
1     ``tx_*``, which cross the table column to the die edge         179
2     ``clk_core``, ``clk_tbl``, resets, ``scan_mode``, ``scan_en``    6
3     ``lk_req_*``, ``lk_rsp_*``                                     129
4     ``tf_slot``, ``tn_req_*``, ``tn_rsp_*``                        267
5     ``fl_req_*``, ``fl_rsp_*``                                      74
6     ``cf_req_*``, ``cf_rsp_*``                                     134
7     ``scan_in``, ``scan_out``                                       32
===== ============================================================= ====

Power grid
----------

The lane has M1 and M2 rails on every row, M5 straps north to south and M6
straps east to west. The M6 straps are the lane's supply pins, where the top's
via stacks land. The lane routes signals on M2 to M6, clocks on M4 to M6.

===== ======== ======= ====== ======
Layer Width    Spacing Pitch  Offset
===== ======== ======= ====== ======
M1    0.018 um         rows
M2    0.018 um         rows
M5    0.12 um  0.072   5.4 um 0.3 um
M6    0.288 um 0.096   5.4 um 0.513 um
===== ======== ======= ====== ======

Constraints
-----------

The lane has one SDC for each mode, in ps and fF. The clocks, their
uncertainties and the 5% derates are those of the specification's limits. In
``shift`` each clock port carries its own clock at the scan period
(``scan_clk`` on ``clk_core``, ``scan_clk_tbl`` on ``clk_tbl``), because the two
trunks arrive apart and a source latency belongs to a clock.

Source latency. Each lane clock port carries the top's part of its tree as
source latency, late with 5% OCV and early less the top's 30 ps skew budget and
with 5% OCV. The typical and fast values scale the slow ones by the delay of a
buffer stage whose wire takes a fifth of the delay (0.77 at TT, 0.64 at FF).
The SDC picks the set from ``SIGNOFF_ROLE`` and defaults to slow.

=========== ============== ============== ==============
Port (ps)   Slow           Typical        Fast
            early / late   early / late   early / late
=========== ============== ============== ==============
clk_core    247 / 305      190 / 234      158 / 195
clk_tbl     342 / 410      263 / 315      219 / 262
=========== ============== ============== ==============

Before the clock tree is built the clocks are ideal, and early and late values
on one clock would skew every path inside it, since no common path can take the
difference back. So the ideal clocks get the nominal top part (290 and 390 ps)
and the lane's own tree budget as network latency (230 and 130 ps), which puts
both trees at 520 ps.

Port budgets. Data ports follow the plan (Modes and constraints). The other
ports run between registers, and we give the top two thirds of the period, as
on the table side.

======================================================= ===== ======== =========
Ports                                                   Clock Mode     Max delay
======================================================= ===== ======== =========
``rx_*`` in                                             core  func     445
``rx_tready`` out                                       core  func     490
``tx_*`` out                                            core  func     515
``tx_tready`` in                                        core  func     470
table side and ``rst_tbl_n``                            tbl   func     1,255
``rst_core_n``                                          core  func     445
``scan_mode``, ``scan_en``, scan ports                  core  func     627
every data and scan port                                scan  shift    3,333
======================================================= ===== ======== =========

Minimum delays are 0 ps. Every input is driven by ``BUFx4_ASAP7_75t_R``, every
output is loaded with 5 fF, and budgets count from the mean clock arrival
(``at_mean_arrival``). The sign-off configuration of the lane states these
budgets as its own port limits.

The chain ports are timed for hold alone in ``func``. There ``scan_en`` is 0,
so no flop takes its scan input, and the chains run only in ``shift``, where
their setup is timed against the scan period. Timed for setup at the
functional clock, the first flop of a chain needed more hold delay at FF than
its setup left at SS. This is the lane's only timing exception.

Scan
----

Every plain flop becomes the scan flop of the same edge, size and threshold
after the floorplan. SE goes to ``scan_en``, whose buffer tree comes from the
electrical repair. The ASAP7 scan flops have only ``QN``, so the chains invert
at every flop.

After global placement the flops are stitched into one chain for each
``scan_in`` port, sixteen in all, by location. Chain ``c`` takes the ``c``-th
horizontal band of the core from the south, with an equal share of the flops.
Inside a band the ``clk_core`` flops come first, then a lockup latch
(``DLLx1``, clocked by ``clk_core``, transparent while it is low), then the
``clk_tbl`` flops. Each part runs west along the upper half of the band and
back along the lower half, so the chain starts and ends at the east edge beside
its ports. A chain never ends on a flop whose data comes from the other tree,
and the last flop drives ``scan_out[c]`` in place of the RTL's tie.

The chains start in ``clk_core`` because ``scan_in`` is timed to it. The
``clk_tbl`` root reaches the lane about 100 ps later, so a first flop on that
tree would need as much hold delay behind every scan input. Each chain holds
1,043 or 1,044 flops, within the limit of 1,200, and 15 chains change tree once.

Clock trees
-----------

Both trees are built at SS from LVT buffers (``BUFx12f``, ``BUFx16f`` and
``BUFx24``, with ``BUFx24`` at the root), with clock wires estimated on M5 and a
skew limit of 25 ps. The tree builder balances the branches behind the 101
clock gates against the free ones. The ``clk_tbl`` tree serves only the lookup
side, so it comes out shallower, which makes up for most of the later divided
root. Smaller buffers gave trees one level deeper and about 25 ps slower.

=========================== ============ ============
Tree after routing          ``clk_core`` ``clk_tbl``
=========================== ============ ============
network latency at SS (ps)  208 to 291   168 to 204
network latency at FF (ps)  132 to 186   101 to 125
=========================== ============ ============

These figures carry the 5% derates, early on the least and late on the
largest. The ``clk_core`` tree is about 35 ps over the plan's lane part of
230 ps, which the 49 ps of margin through the hierarchy covers, and the
``clk_tbl`` tree is about 75 ps shallower than the ``clk_core`` tree, not
100 ps. Crossing pairs therefore see ``clk_tbl`` about 25 ps late in nominal
terms.

``rst_core_n`` may arrive 445 ps after the mean clock edge and as soon as the
edge itself, and its first register takes it on an ordinary leaf. With the
earlier budget of 627 ps that register met setup at SS and hold at FF only on
a clock taken two buffers up the tree, which broke the port skew limit
(section Sign-off). The top drives the port from a register of its own for
each lane, and the smaller budget still leaves it about 400 ps from that
register to the pin.

Timing repair and routing
-------------------------

From the tree on, every stage times both modes at both corners, each pair as a
scene with its own reading of the SDC, because the top's arrivals at the lane
pins differ by corner. In the shift scenes ``scan_en`` is released, since held
at 1 it closes every clock gate to the timer and leaves the gated flops, and
their chains, untimed. It then gets the setup budget of the other shift
inputs and no hold check, because it stands still through a shift and both
sign-off modes hold it constant. ASAP7 has one set of wire rules, so both
corners take the same resistance and capacitance.

============================= =================================================
Stage                         Work
============================= =================================================
``7_cts``                     clock trees, legal placement
``8_repair``                  slew, setup (20 ps margin) and hold (6 ps margin)
                              on placement estimates, pins not swapped
``9_global_route``            global routing on M2 to M6 (clocks on M4 to M6),
                              the same repair on the global routes, antenna
                              check
``10_detail_route``           detailed routing, extraction
``11_eco``                    repair on the extracted wires with LVT buffers in
                              place of hold cells on late paths, threshold
                              swaps for the last hold misses, incremental route
``12_final``                  fillers of each threshold, final database,
                              netlist and SPEF
============================= =================================================

Hold cells grow about 2.4 times in delay from FF to SS and LVT buffers about
2.0 times, so the ECO stage bars hold cells. Its hold repair aims a hair under
0 ps, so that it pads no end that already meets, and an end that still misses
gets the cells of its path moved to the next slower threshold while its setup
stays met. The kit's LEF has no antenna rules, so the antenna check finds
nothing. The fillers carry no metal, unlike the decap cells, whose M1 could
meet routed wires after routing.

Views
-----

``make lane-views`` writes the hand-off views into ``build/lane``.

===================================== ==========================================
File                                  Contents
===================================== ==========================================
``hpe_lane.gds``                      the routed lane with the kit's cell
                                      layouts, pins also drawn as metal
``hpe_lane.lef``                      abstract: pins on M4 and M6, ingress on
                                      the west edge, the rest on the east,
                                      obstructions up to M6
``hpe_lane_slow.lib``,                timing models at SS and FF, every port
``hpe_lane_fast.lib``                 against ``clk_core`` or ``clk_tbl``
``12_final.v``, ``hpe_lane.spef``     netlist and extracted parasitics
``views/hpe_lane.func.sdc``           the functional SDC of the models
===================================== ==========================================

The GDS is merged in KLayout with the kit's layer map. The router's pin shapes
come on the pin datatype only, so they are also copied to the drawn datatype,
which keeps a top wire that ends on a pin's edge on real metal. Each timing
model is written in a session of its own, because with both corners loaded
the fast model took the slow clock-to-output and would hide hold misses at the
top. The models come from an SDC without the driving cells, which the model
would otherwise count into every arc.

The placed netlist, with its chains stitched, is proved equal to the RTL by
``make lane-equiv`` with ``scan_en`` and ``scan_mode`` at 0 and ``scan_out``
left out on both sides. The RTL is read as synthesis reads it, with the kit's
clock gate bound in its wrapper.

Results
-------

Run lane-8 (``runs/lane_route_1.rst``), from the frozen RTL with
``HELD_WINDOWS`` = 2. Slacks are in ps from the flow's own timing, with 5% OCV
and uncertainty, at SS for setup and at both corners for hold. Up to global
routing the wires are estimated, after it they are extracted.

================ ========== ========== ======== ======== ========
Stage            Setup WNS  Setup TNS  Hold WNS Hold WNS Area um2
                 SS         SS         SS       FF
================ ========== ========== ======== ======== ========
placement        +65.7      0                            8,486
timing repair    +3.3       0          +30.3    +6.7     9,557
global route     -17.6      -185.5     +28.4    +6.0     9,625
detailed route   +10.9      0          +27.2    +3.7     9,625
final            +9.1       0          +27.2    +3.7     9,625
================ ========== ========== ======== ======== ========

The shift mode meets setup by over a nanosecond and hold as in ``func``.
Global routing ends with no overflow, and detailed routing and the ECO stage
leave no violation. The final lane holds 58,714 cells besides 156,568 fillers,
with 1,394 clock buffers and 101 clock gates. Hold repair put in about 10,900
buffers, nearly all on the chains' scan inputs, where neighbouring flops hang
on different leaves of the tree.

============================== =========================================
Figure                         Value
============================== =========================================
cell area                      9,625 um2, 69% of the core
run time, netlist to views     10 minutes on four threads
============================== =========================================

Sign-off
--------

The whole sign-off run on this layout took 91 minutes with four cores. It
passed 19 checks, among them slack (setup +10.8 ps, hold +3.3 ps), electrical,
routing, DRC, LVS, the power grid and IR drop, equivalence with the
synthesized netlist and with the RTL, the testbench, coverage and mutants. It
failed these:

=================== ============================================================
Check               Cause
=================== ============================================================
``structure``       ``scan_mode`` reaches no cell in the lane; passes now that
                    the configuration allows it with its reason
``crossings``       ``clk_core`` and ``clk_tbl`` were not yet stated as related;
                    passes now that they are
``gatesim``         the top's assertion ``read_data_holds`` fires 3 ns into
                    every run from a random start, before the resets act, with
                    the synthesized netlist as with the routed one
``sdc``,            the constraint audit at SS did not finish within its hour;
``exceptions``,     with three hours, in a run of these checks alone (103
``constrained``     minutes), all three pass
``clocks``          stopped with the same audit; in the run of its own it
                    fails one item, the port skew of ``u_reset.core_stage``
                    (59.7 ps before the mean arrival at SS, against 47.1 ps),
                    whose clock is early on purpose
``record``          the run was made without ``--record``
=================== ============================================================

The open items stand in ``signoff/pending`` with their figures. The early
clock behind ``rst_core_n`` was the third attempt at that port's window. Its
first register had to take the port between hold at FF, with a minimum delay
of 0 ps, and setup at SS, with 627 ps outside the lane, while the top's early
and late arrivals differ by 58 ps at SS and 37 ps at FF. On its own leaf the
register missed setup by 1.7 ps and hold by 3.1 ps, one buffer up it missed
hold by 0.86 ps, and two buffers up it met both but stood outside the port
skew limit. The port's budget is now 445 ps and the register is back on its
own leaf, which widens the window by 182 ps. Routed with that change, it
meets setup at SS by 104.3 ps and hold at FF by 19.7 ps in the sign-off
timer (record "Registers at the lane's ports"). Its port skew has not been
measured, because the ``clocks`` check waits for the constraint audit, which
had not ended after 86 minutes.

Not done here: insertion delay and crossing skew through the hierarchy, which
need the routed top, and flat timing of the lane inside the top.
