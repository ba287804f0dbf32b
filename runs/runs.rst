Runs
====

Each row is one run of a level's flow. Slacks are the worst over the clocks at
SS in ps, hold is the worst at SS and FF once the tree stands, and area is the
cell area at the stage reached, at the top with the lanes and SRAMs. Overflow
is the placer's last density overflow for placed runs and the global router's
total congestion for routed ones (from top-9 on, the gcell edges short in the
last global route). DRC is the detailed router's count of violations.

======= ===== ================== ====== ======== ===== ======== ===== ======== =============================
Run     Level Stage reached      WNS    TNS      Hold  Overflow DRC   Area um2 Record
======= ===== ================== ====== ======== ===== ======== ===== ======== =============================
lane-1  lane  detailed placement -15.8  -15.8    -     -        -     8,478    `lane_place_1.rst`_
lane-2  lane  detailed placement +61.9  0        -     -        -     8,477    `lane_place_1.rst`_
lane-3  lane  detailed placement +33.2  0        -     -        -     8,500    `lane_place_1.rst`_
lane-4  lane  detailed placement +37.2  0        -     -        -     8,484    `lane_place_1.rst`_
lane-5  lane  timing repair      -19.4  -279.7   -13.5 -        -     9,190    `lane_route_1.rst`_
lane-6  lane  GDS                -3.7   -3.7     +4.5  0        0     9,520    `lane_route_1.rst`_
lane-7  lane  GDS                +3.4   0        +1.1  0        0     9,610    `lane_route_1.rst`_
lane-8  lane  GDS                +9.1   0        +3.7  0        0     9,625    `lane_route_1.rst`_
lane-9  lane  GDS                +36.9  0        +3.7  0        0     9,478    `lane_port_registers.rst`_
lane-10 lane  GDS                +63.8  0        +3.6  0        0     9,437    `signoff_lane_3.rst`_
top-1   top   detailed placement -585   -706,300 -     -        -     -        `top_place_setup_repair.rst`_
top-2   top   detailed placement -26    -26      -     -        -     145,185  `top_place_setup_repair.rst`_
top-3   top   detailed placement +24    0        -     0.089    -     144,835  `top_place_setup_repair.rst`_
top-4   top   detailed placement +48    0        -     0.099    -     146,152  `top_place_setup_repair.rst`_
top-5   top   global route       -380.1 -3,734.5 +0.7  202,715  -     146,350  `top_route_1.rst`_
top-6   top   global route       -464.8 -1,378.2 +8.5  203,727  -     145,708  `top_route_1.rst`_
top-7   top   global route       -593.5 -4,620.6 +1.2  116,868  -     145,924  `top_route_1.rst`_
top-8   top   global route       -391.4 -22,080  -383  100      -     145,126  `top_route_2.rst`_
top-9   top   global route       -352.1 -3,016.5 -28.7 6        -     147,223  `top_route_2.rst`_
top-10  top   detailed route     -118.6 -40,114  +1.1  11       8,886 147,121  `top_route_2.rst`_
top-11  top   detailed route     -138.6 -4,291.3 +0.9  1        1,404 146,099  `top_route_2.rst`_
top-12  top   detailed route     -73.0  -38,108  +0.8  0        1,414 146,390  `top_route_3.rst`_
top-13  top   detailed route     -76.7  -1,055   +2.0  2        1,260 146,552  `top_route_3.rst`_
top-14  top   detailed route     -26.8  -1,513   -1.5  0        388   146,565  `top_route_4.rst`_
top-15  top   detailed route     -26.8  -1,513   -1.5  0        305   146,565  `top_route_4.rst`_
top-16  top   ECO                -49.5  -3,372   +1.6  0        8     147,056  `top_route_5.rst`_
top-17  top   GDS                -80.6  -6,453   -11.6 0        8     147,234  `top_route_5.rst`_
top-18  top   GDS                -80.6  -6,453   -11.6 0        0     147,234  `top_route_5.rst`_
top-19  top   GDS                -114.5 -13,039  -1.2  0        0     147,312  `top_route_5.rst`_
top-20  top   GDS                -42.3  -5,893.7 -12.8 0        0     147,445  `top_route_6.rst`_
E1      top   GDS                -53.6  -8,839   +9.5  -        0     -        `top_route_6.rst`_
G1      top   timing repair      -76.4  -532.5   +3.8  -        -     -        `top_route_6.rst`_
G2      top   timing repair      -84.8  -699.7   +2.8  -        -     -        `top_route_6.rst`_
top-21  top   GDS                -14.1  -199.7   +1.0  0        4     -        `top_route_6.rst`_
top-22  top   GDS                +0.1   0        -5.4  0        0     148,186  `top_route_6.rst`_
top-23  top   GDS                -31.9  -357.7   +1.4  0        0     148,073  `top_route_6.rst`_
top-24  top   GDS                -41.5  -2,772.1 +4.1  0        4     145,598  `top_route_6.rst`_
top-25  top   GDS                -41.5  -2,772.1 +4.1  0        0     145,598  `top_route_6.rst`_
R1      top   GDS                -24.0  -631.8   +9.8  -        0     145,598  `top_route_7.rst`_
top-26  top   global route       -187.0 -159,756 +0.9  -        -     -        `top_port_registers.rst`_
top-27  top   GDS                -87.3  -24,722  +7.4  -        0     145,973  `top_port_registers.rst`_
top-28  top   GDS                -58.7  -4,411.5 +7.7  -        0     145,840  `top_port_registers.rst`_
top-29  top   GDS                -52.6  -1,176.6 +8.0  -        0     -        `top_port_registers.rst`_
top-30  top   GDS                -47.5  -1,858.6 +7.3  0        0     145,813  `top_port_registers.rst`_
top-31  top   GDS                -49.0  -2,058.6 +7.3  0        0     145,813  `top_route_7.rst`_
top-32  top   GDS                -48.3  -2,028.2 +8.6  0        0     -        `top_hold_trim.rst`_
top-33  top   GDS                -37.4  -1,151.5 +5.4  0        0     -        `top_hold_trim.rst`_
top-34  top   GDS                -37.1  -1,129.1 +8.7  0        0     146,212  `top_hold_trim.rst`_
top-35  top   ECO                -65.5  -7,258.5 +6.0  0        0     -        `top_hold_trim.rst`_
top-36  top   GDS                -37.1  -1,129.1 +8.7  0        0     146,212  `top_hold_trim.rst`_
P1      lane  GDS                +43.1  0        +1.6  0        0     10,146   `fault_pass.rst`_
P2      top   global route       -      -        -     184      -     -        `fault_pass.rst`_
lane-11 lane  GDS                +39.4  0        +1.4  0        0     10,343   `fault_pass.rst`_
top-37  top   GDS                -98.9  -341.2   -13.8 0        0     146,274  `fault_pass.rst`_
top-38  top   GDS                -49.9  -245.1   +7.0  0        0     146,305  `fault_pass.rst`_
top-39  top   GDS                -49.9  -243.3   +7.0  0        0     146,297  `fault_pass.rst`_
top-40  top   GDS                -1.3   -2.0     +7.1  0        0     146,665  `fault_pass_2.rst`_
top-41  top   GDS                -1.3   -2.0     +7.1  0        0     146,666  `fault_pass_2.rst`_
top-42  top   GDS                -1.6   -1.6     +7.1  0        0     146,612  `fault_pass_2.rst`_
lane-12 lane  GDS                +34.7  0        +2.0  0        0     11,809   `fault_pass_3.rst`_
top-43  top   repair (12_fix)    -77.6  -21,092  +4.2  0        0     -        `fault_pass_3.rst`_
lane-13 lane  GDS                +36.7  0        +2.5  0        0     11,661   `fault_pass_3.rst`_
lane-14 lane  GDS                +42.4  0        +2.1  0        0     -        `fault_pass_3.rst`_
top-44  top   global route       -93.0  -6,862   +10.3 3        -     -        `fault_pass_3.rst`_
lane-15 lane  GDS                +37.3  0        +2.3  0        0     11,672   `fault_pass_3.rst`_
top-45  top   GDS                +20.8  0        +6.4  0        0     146,756  `fault_pass_3.rst`_
top-46  top   GDS                +15.6  0        +6.4  0        0     -        `fault_pass_3.rst`_
L16-a   lane  GDS                +23.8  0        +12.6 -        2     12,362   `fault_pass_4.rst`_
L16-b   lane  GDS                +20.2  0        +2.4  -        0     11,658   `fault_pass_4.rst`_
lane-16 lane  GDS                +71.9  0        +2.7  0        0     12,075   `fault_pass_4.rst`_
top-47  top   GDS                +23.2  0        +6.3  0        0     147,752  `fault_pass_4.rst`_
ch12-a  top   global route       -216.6 -346,746 -75.0 112,046  -     148,214  `top_floorplan_2.rst`_
ch12-b  top   detailed placement +46.8  0        -     492,697  -     146,890  `top_floorplan_2.rst`_
ch12-c  top   detailed placement +33.5  0        -     136,663  -     145,964  `top_floorplan_2.rst`_
ch12-d  top   detailed placement +54.9  0        -     117,003  -     145,378  `top_floorplan_2.rst`_
ch12-e  top   detailed placement +18.1  0        -     47,600   -     146,126  `top_floorplan_2.rst`_
ch12-f  top   global route       -200.6 -310,883 -131  12,568   -     147,383  `top_floorplan_2.rst`_
ch12-g  top   detailed placement -321.7 -37,268  -     203,689  -     146,100  `top_floorplan_2.rst`_
ch12-h  top   detailed placement +47.7  0        -     114,011  -     145,527  `top_floorplan_2.rst`_
ch12-i  top   detailed placement +48.6  0        -     44,491   -     145,051  `top_floorplan_2.rst`_
ch12-j  top   detailed placement -2.7   -5.3     -     24,872   -     144,821  `top_floorplan_2.rst`_
ch12-k  top   detailed placement +19.7  0        -     11,558   -     144,894  `top_floorplan_2.rst`_
ch12-l  top   detailed placement -323.7 -29,898  -     165,778  -     145,346  `top_floorplan_2.rst`_
ch12-m  top   detailed placement +25.2  0        -     27,033   -     145,567  `top_floorplan_2.rst`_
ch24    top   detailed placement +32.4  0        -     12       -     145,567  `top_floorplan_2.rst`_
======= ===== ================== ====== ======== ===== ======== ===== ======== =============================

Runs ch12-a to ch12-m have 12 um table channels and ch24 24 um, against 30 um
in the flow. The overflow of a run that stops at detailed placement is the
gcell edges short in a global route of its placement. Runs ch12-e to ch12-m
route a netlist with buses removed, as a measure of two RTL changes, and are
no designs. The global route logs of runs top-26 to top-29 were not kept;
each passed the flow's limit of 50 gcell edges short.

Runs top-41 and top-42 start from the databases of the run before them at the
repair stage and at the ECO, with the stages before unchanged.

Runs P1 and P2 are the first lane and top of the layout pass for four RTL
faults, with seven waiting and two flood slots and the lane's pins where the
pin placer put them. P2 stopped at global route.

Run R1 starts from the ECO database of run top-25 and runs the stage that
routes again the nets marked by the routing sign-off's checker, then fill.
Its slacks are the final ones, and its DRC count is the router's, while the
checker leaves 281 markers (1,342 on top-25).

.. _lane_place_1.rst: lane_place_1.rst
.. _lane_route_1.rst: lane_route_1.rst
.. _top_place_setup_repair.rst: top_place_setup_repair.rst
.. _top_route_1.rst: top_route_1.rst
.. _top_route_2.rst: top_route_2.rst
.. _top_route_3.rst: top_route_3.rst
.. _top_route_4.rst: top_route_4.rst
.. _top_route_5.rst: top_route_5.rst
.. _top_floorplan_2.rst: top_floorplan_2.rst
.. _top_route_6.rst: top_route_6.rst
.. _top_port_registers.rst: top_port_registers.rst
.. _top_route_7.rst: top_route_7.rst
.. _top_hold_trim.rst: top_hold_trim.rst
.. _fault_pass.rst: fault_pass.rst
.. _fault_pass_2.rst: fault_pass_2.rst

Sign-off runs
-------------

Whole runs of the sign-off command are recorded apart, with their figures in
``signoff.csv``: `signoff_lane_1.rst`_ is the recorded run of the lane on
lane-8, and `signoff_top_1.rst`_ the first run of the top, on top-11, which was
stopped before it ended and recorded nothing. `signoff_top_2.rst`_ is the
run on top-13, stopped after 3 h 27 min before its routing and record checks,
which also recorded nothing. `signoff_top_3.rst`_ is the complete, recorded run
on the same layout (4 h 6 min, SIGNOFF OPEN), whose figures are the ``hpe_top``
rows of ``signoff.csv``. `signoff_lane_2.rst`_ is the lane's recorded run
again at commit daeca18 (SIGNOFF OPEN), and `signoff_top_4.rst`_ the whole
run on top-18, stopped before its routing check ended. `signoff_lane_3.rst`_
is the lane's recorded run on lane-9 (SIGNOFF FAIL on its die area alone),
whose figures were the ``hpe_lane`` rows of ``signoff.csv`` until
`signoff_lane_4.rst`_, the lane's recorded run on lane-10 (SIGNOFF PASS), and
`signoff_top_5.rst`_ the partial runs on top-22. The lane's recorded run on
lane-11 (SIGNOFF FAIL on its gate-level reset_table run, with its size open),
whose figures are now the ``hpe_lane`` rows of ``signoff.csv``, and the
partial runs on top-37 to top-39 stand in `fault_pass.rst`_. The lane's run
again at daeb0e4 (SIGNOFF OPEN on its size alone) and the top's whole runs on
top-41 (SIGNOFF FAIL on a stale open row alone) and top-42 (SIGNOFF OPEN on
its size, die area and levels), whose figures are now the ``hpe_top`` rows of
``signoff.csv``, stand in `fault_pass_2.rst`_.

.. _signoff_lane_1.rst: signoff_lane_1.rst
.. _signoff_top_1.rst: signoff_top_1.rst
.. _signoff_lane_2.rst: signoff_lane_2.rst
.. _signoff_lane_3.rst: signoff_lane_3.rst
.. _signoff_lane_4.rst: signoff_lane_4.rst
.. _signoff_top_4.rst: signoff_top_4.rst
.. _signoff_top_5.rst: signoff_top_5.rst
.. _signoff_top_2.rst: signoff_top_2.rst
.. _signoff_top_3.rst: signoff_top_3.rst

Checks of our own
-----------------

Runs of the checks in ``doc/checks.rst`` time no flow stage of their own, so
they are recorded apart: `checks_1.rst`_ covers the placed views and the routed
lane, `checks_2.rst`_ the top's clock tree with the routed lane, and
`checks_3.rst`_ the lane's recorded sign-off views with the top unrouted. The
checks on the sign-off views of top-13 are given in `signoff_top_2.rst`_.
`checks_4.rst`_ covers the hand-off views of runs top-22 and lane-9, with the
clock-tree, scan and port timing figures taken on the flow's final views.

.. _checks_1.rst: checks_1.rst
.. _checks_2.rst: checks_2.rst
.. _checks_3.rst: checks_3.rst
.. _checks_4.rst: checks_4.rst

RTL changes after the freeze
----------------------------

`lane_port_registers.rst`_ records the registers put at the lane's ports, with
the lane's flow through timing repair and the testbench, coverage and mutant
checks that followed.

.. _lane_port_registers.rst: lane_port_registers.rst

Testbench
---------

`bench_resets.rst`_ records the trials that put writes, broadcasts and lane
counter reads across resets, the lane's mutant check that followed, and the
testbench's run time before and after. `bench_faults.rst`_ records the cases
added for four RTL faults (a table reset at a command, line rate with random
keys, floods of one copy and shift mode), their failures before the RTL
changes and their results after them. `bench_faults_2.rst`_ records the cases
for three more (line rate on a fixed key sequence, floods whose first list word
holds the source among four members, and shift mode ended with the resets
high), which failed on the RTL of 1fdf391. `fault_pass_3.rst`_ records the
RTL mends for those three, the testbench and window timeline figures before
and after, and the failures that other seeds of the testbench still show.

.. _bench_resets.rst: bench_resets.rst
.. _bench_faults.rst: bench_faults.rst
.. _bench_faults_2.rst: bench_faults_2.rst
.. _fault_pass_3.rst: fault_pass_3.rst

`window_timeline.rst`_ records the lane's window timeline, measured alone and
at line rate with random keys, and the store slots that follow from it.

.. _window_timeline.rst: window_timeline.rst

`bench_aging.rst`_ records the aging run's failure on the bank-first sweep of
0aa0435, the run's new placement of its entries by visit, the visits of each
phase before and after, and the scratch changes that the new run catches.

.. _bench_aging.rst: bench_aging.rst

`bench_config_seed.rst`_ records why the config run with seed 12 never ended
and left an empty log, the testbench changes that followed, and seeds 1 to 20
before and after them.

.. _bench_config_seed.rst: bench_config_seed.rst

`bench_survivors_top47.rst`_ records the four mutants that survived run top-47,
the flood run's new part that catches mutant 105, and its results on a scratch
copy of the RTL and on the mutant netlist.

.. _bench_survivors_top47.rst: bench_survivors_top47.rst

`fault_pass_4.rst`_ records the mends for line rate under bank bursts and with
the aging sweep at an interval of 2, and for floods of mixed list lengths and
copyless windows, with their testbench figures before and after, the layout
pass (lane trials L16-a and L16-b, lane-16, top-47) and its sign-off runs.
`replicate_rates.rst`_ gives the replicate unit's two mends in detail.

.. _fault_pass_4.rst: fault_pass_4.rst
.. _replicate_rates.rst: replicate_rates.rst

Utilization of the lane
-----------------------

`lane_utilization.rst`_ sorts the cells that each stage of run lane-8 adds
by kind, from the floorplan's 58.0% to the routed 69.1%, and records seven
trials of flow changes (lane-8a to lane-8h) run from lane-8's databases
outside the make flow.

.. _lane_utilization.rst: lane_utilization.rst
