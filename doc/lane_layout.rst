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
synthesized cells, flops                        50,182, 21,212
cell area with scan flops                       10,150 um2
core                                            166.968 x 83.430 um (309 rows)
die                                             169.128 x 85.590 um
utilization at the floorplan, placed            72.9%, 76.2%
=============================================== ======================

The outline was derived at RTL freeze from 40,528 cells with ``HELD_WINDOWS`` =
2 and eight store slots (58.0% at the floorplan), and it is frozen, because the
top's floorplan and the locked die area are built on it. The window store
has eleven slots (``WAIT_SLOTS`` = 8 and ``HELD_WINDOWS`` = 3), which the plan
derives from the longest lookup that the bank arbitration allows (section
Store slots). Their flops put the lane 15 points over the plan's 58% at the
floorplan, and the floorplan check reads 76.2% on the placed lane of run
lane-16, with every flop counted as its scan twin (``signoff/pending``, row
``lane_floorplan``). Global placement of lane-16 starts at 83.6% of the free
area, so the placer's target density is 0.86.

Pins
----

Ingress (``rx_*``) takes the west edge. The east edge holds, from north to
south, the groups below, each in a stretch of the edge in proportion to its pin
count. All signal pins are on M4 and M6, every second track, and ``clk_core``
and ``clk_tbl`` stand side by side on one layer.

The places are frozen with the outline. ``flow/lane/pins.tcl`` places each pin
where the pin placer put it at commit f691bb6, the pins of top runs top-30 to
top-36. It is written by ``scripts/lane_pins.py`` from a lane floorplan's DEF.
The pins of chains 16 to 19 came after the outline and stand on free tracks
just north of the other scan pins (y 4.33 to 4.75 um), placed by the floorplan
script.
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
7     ``scan_in``, ``scan_out``                                       40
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
source latency. For ``clk_core`` this is the plan's top part, late with 5% OCV
and early less the top's 30 ps skew budget and with 5% OCV, and the typical
and fast values scale the slow ones by the delay of a buffer stage whose wire
takes a fifth of the delay (0.77 at TT, 0.64 at FF). The ``clk_tbl`` values
keep the margins to ``clk_core`` that flat timing of run top-46 read at the
eight lanes' clock pins, less 4 ps:

- early ``clk_tbl`` at least 26 ps (SS), 20 ps (TT) and 10 ps (FF) after late
  ``clk_core``
- late ``clk_tbl`` at most 136 ps (SS), 100 ps (TT) and 78 ps (FF) after early
  ``clk_core``

Derived from the plan's top part instead, the first margin was 24 ps wider at
FF than the top's trunks give, and flat timing of top-46 with lane-15 missed
hold by 8.1 ps on ``clk_tbl`` to ``clk_core`` crossings inside the lanes. The
SDC picks the set from ``SIGNOFF_ROLE`` and defaults to slow.

=========== ============== ============== ==============
Port (ps)   Slow           Typical        Fast
            early / late   early / late   early / late
=========== ============== ============== ==============
clk_core    247 / 305      190 / 234      158 / 195
clk_tbl     331 / 383      254 / 290      205 / 236
=========== ============== ============== ==============

Before the clock tree is built the clocks are ideal, and early and late values
on one clock would skew every path inside it, since no common path can take the
difference back. So the ideal clocks get one nominal top part, the plan's
290 ps for ``clk_core`` and 357 ps, the middle of the slow range, for
``clk_tbl``, and the lane's own tree budget as network latency (230 and
130 ps), which puts the trees at 520 and 487 ps.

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
``scan_in`` port, twenty in all, by location. Chain ``c`` takes the ``c``-th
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
1,060 or 1,061 flops on run lane-16, against the limit of 1,200. Nineteen
chains change tree once, and the northmost band (chain 19) holds only
``clk_core`` flops.

Clock trees
-----------

Both trees are built at SS from LVT buffers (``BUFx12f``, ``BUFx16f`` and
``BUFx24``, with ``BUFx24`` at the root), with clock wires estimated on M5 and a
skew limit of 25 ps. The tree builder balances the branches behind the 133
clock gates against the free ones. The ``clk_tbl`` tree serves only the lookup
side, so it comes out shallower, which makes up for the later divided root. Smaller buffers gave trees one level deeper and about 25 ps slower.

=========================== ============ ============
Tree after routing, lane-16 ``clk_core`` ``clk_tbl``
=========================== ============ ============
network latency at SS (ps)  224 to 295   149 to 191
network latency at FF (ps)  137 to 190   89 to 115
=========================== ============ ============

These figures are the rising edges of the flow's final latency report and
carry the 5% derates, early on the least and late on the largest. The lane's
slow timing model puts the registers 268.5 ps behind the ``clk_core`` pin and
156.1 ps behind the ``clk_tbl`` pin (its clock tree arcs at the smallest slew).
The ``clk_core`` tree is therefore about 39 ps over the plan's lane part of
230 ps, which the 49 ps of margin through the hierarchy covers, and the
``clk_tbl`` tree is 112 ps shallower. On run top-47, where the ``clk_tbl`` pins
follow the ``clk_core`` pins by 106 ps at SS, the lanes' ``clk_tbl`` registers
see their edge 6 ps before the ``clk_core`` registers (Top layout, section
Clock trees).

``rst_core_n`` may arrive 445 ps after the mean clock edge and as soon as the
edge itself, and its first register takes it on an ordinary leaf. With the
earlier budget of 627 ps that register met setup at SS and hold at FF only on
a clock taken two buffers up the tree, which broke the port skew limit. The
top drives the port from a register of its own for each lane, and the smaller
budget still leaves it about 400 ps from that register to the pin.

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
                              on placement estimates, pins not swapped, delay
                              cells for hold only
``9_global_route``            global routing on M2 to M6 (clocks on M4 to M6),
                              the same repair on the global routes with the
                              SDC's budgets, antenna check
``10_detail_route``           detailed routing, extraction
``11_eco``                    repair on the extracted wires with LVT buffers in
                              place of hold cells on late paths, threshold
                              swaps for the last hold misses, incremental route
``12_final``                  fillers of each threshold, final database,
                              netlist and SPEF
============================= =================================================

The delay cells (``HB*``) are kept for hold. The placer's timing repair and
the repair stage's slew and setup repair may not use them, because as buffers
on the port paths they lengthen the lane's clock-to-output, which the top's
egress and ready paths must absorb. For the same reason the repair stage gives
``rx_tready`` and the egress outputs an output delay of 650 ps and a load of
20 fF in the functional scenes, where the SDC has 490 and 515 ps and 5 fF. The
load stands for the top's wire to its first buffer. Later stages and sign-off
read the SDC's values. In the slow timing model of lane-16 the ``rx_tready``
arc takes 395.1 ps and the largest egress arc 393.8 ps (``tx_tkeep[9]``) at
the smallest slew and load, and ``tx_tdata[13]`` about 404 ps at 24 fF. These
are the first of the two arcs that the model gives each output, and the
second reads 23 to 25 ps more.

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

Run lane-16 is the present layout, built by ``make lane`` with the RTL and
constraints of commit 4053124 through every stage. Slacks are in ps from the
flow's own timing, with 5% OCV and uncertainty, at SS for setup and at both
corners for hold. Up to global routing the wires are estimated, after it they
are extracted.

================ ========== ========== ======== ======== ========
Stage            Setup WNS  Setup TNS  Hold WNS Hold WNS Area um2
                 SS         SS         SS       FF
================ ========== ========== ======== ======== ========
placement        +26.7      0                            10,612
timing repair    +6.9       0          +23.7    +5.0     11,950
global route     +75.5      0          +19.7    +6.0     12,075
detailed route   +71.9      0          +18.6    +2.7     12,075
final            +71.9      0          +18.6    +2.7     12,075
================ ========== ========== ======== ======== ========

Before its repair the global route read -3.5 ps of setup at SS and -1.2 ps of
hold at FF. The shift mode meets setup by over a nanosecond and hold as in
``func``. The first global routes left 107 gcell edges short, and the
router's extra iterations cleared them, so the final congestion report shows
no overflow. Detailed routing and the ECO stage leave no violation, and the
ECO stage found nothing to repair. The final lane holds 72,268 cells besides
70,428 fillers, with 1,855 clock buffers and 133 clock gates. Hold repair put
in 13,590 buffers, 11,742 of them in the repair stage and 1,848 on the global
routes.

============================== =========================================
Figure                         Value
============================== =========================================
cell area                      12,075 um2, 87% of the core
run time of ``make lane``      4.5 minutes on four threads
============================== =========================================

Sign-off
--------

The whole sign-off run on lane-16, with the sources of commit 4053124, took
61 minutes. It ends SIGNOFF FAIL on the record check alone, because
``runs/signoff.csv`` did not yet hold the run's new figures (setup slack, cell
area, power, the bench's cycles and excepted endpoints, and four new bench
figures). The size check stays open with 50,160 cells against at most
39,000 (``signoff/pending``, row ``hpe_lane:size``), and the other 26 checks
pass.

=================== ============================================================
Check               Result
=================== ============================================================
``slack``           setup +84.6 ps at SS, hold +2.0 ps at FF
``clocks``          port skew 11.0 ps, against 47.1 ps, and clock skew 26.2 ps
``coverage``        98.01% of lines, 98.66% of branches
``mutants``         27 of 30 caught, 18 of 20 in control; the five survivors
                    (20, 21 and 23 of the full draw, 91 and 96 of the control
                    draw) have their reasons in ``signoff/pending``
``ir``              0.62% on VDD and 0.56% on VSS, against the lane's 1%
``drc``             no error beyond the rules that stock blocks break, on 36 of
                    the die's 153 windows
``equiv``, ``rtl``  compared with ``scan_en`` and ``scan_mode`` at 0; 26 of the
                    RTL's 63,995 compare points rest on 20,000 random cycles
``lvs``             the GDS's metal and vias traced to the cells' pins, since
                    ASAP7 has no LVS deck
=================== ============================================================

The utilization is our own check and stays listed in ``signoff/pending`` (row
``lane_floorplan``). The chain length, also our own check, is within its
limit.

Not done here: insertion delay and crossing skew through the hierarchy, which
need the routed top, and flat timing of the lane inside the top.
