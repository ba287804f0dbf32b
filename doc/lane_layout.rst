Lane layout
===========

The lane is synthesized as a level of its own and laid out once. The flow runs
from the netlist through the floorplan, the power grid, the scan swap, global
placement, scan stitching and detailed placement, one script per stage, each
reading the database of the stage before. ``make lane-place`` runs it, and
``tools/README.rst`` names the tool behind each step.

Outline
-------

The outline follows the plan's rule (Floorplan): the core holds the cell area
at 58% with a width near twice the height, rounded to rows of 0.27 um and sites
of 0.054 um. We take the cell area of the synthesized netlist with every flop
counted as its scan twin, because the swap follows the floorplan and adds
0.073 um2 a flop. A margin of four rows (1.08 um) is kept free of cells all
round the core, so the M6 straps end inside the edge pins.

=============================================== ===============
Figure (``HELD_WINDOWS`` = 2)                   Value
=============================================== ===============
synthesized cells, flops                        40,442, 16,698
synthesized cell area                           6,853 um2
cell area with scan flops                       8,071 um2
core                                            166.806 x 83.430 um (309 rows)
die                                             168.966 x 85.590 um
utilization at the floorplan, after placement   58.0%, 61%
=============================================== ===============

The outline is larger than the plan's 121 x 60 um, which was drawn for 26,000
cells. It is derived again at each synthesis until RTL freeze.

Pins
----

Pins are found by query and placed by region. Ingress (``rx_*``) takes the west
edge. The east edge holds, from north to south, the groups below, each in a
stretch of the edge in proportion to its pin count. All signal pins are on M4
and M6, every second track, and ``clk_core`` and ``clk_tbl`` stand side by
side on one layer.

===== ========================================================== ====
Order Ports                                                      Pins
===== ========================================================== ====
1     ``tx_*``, which cross the table column to the die edge      179
2     ``clk_core``, ``clk_tbl``, resets, ``scan_mode``, ``scan_en``  6
3     ``lk_req_*``, ``lk_rsp_*``                                   129
4     ``tf_slot``, ``tn_req_*``, ``tn_rsp_*``                       267
5     ``fl_req_*``, ``fl_rsp_*``                                   74
6     ``cf_req_*``, ``cf_rsp_*``                                   134
7     ``scan_in``, ``scan_out``                                   16
===== ========================================================== ====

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
``rst_core_n``, ``scan_mode``, ``scan_en``, scan ports  core  func     627
every data and scan port                                scan  shift    3,333
======================================================= ===== ======== =========

Minimum delays are 0 ps. Every input is driven by ``BUFx4_ASAP7_75t_R``, every
output is loaded with 5 fF, and budgets count from the mean clock arrival
(``at_mean_arrival``). The sign-off configuration of the lane states these
budgets as its own port limits.

Scan
----

Every plain flop becomes the scan flop of the same edge, size and threshold
after the floorplan. SE goes to ``scan_en``, whose buffer tree comes from the
electrical repair. The ASAP7 scan flops have only ``QN``, so the chains invert
at every flop.

After global placement the flops are stitched into eight chains by location.
Chain ``c`` takes the ``c``-th horizontal band of the core from the south, with
an equal share of the flops. Inside a band the ``clk_tbl`` flops come first,
then a lockup latch (``DLLx1``, clocked by ``clk_tbl``, transparent while it is
low), then the ``clk_core`` flops. Each part runs west along the upper half of
the band and back along the lower half, so the chain starts and ends at the
east edge beside its ports. A chain never ends on a flop whose data comes from
the other tree, and the last flop drives ``scan_out[c]`` in place of the RTL's
tie.

Note that the chains break the plan's limit of 1,200 flops. Eight chains hold
at most 9,600 flops, and the lane has 16,698, so each chain has 2,087 or 2,088.
The limit needs 14 chains or more, which means more scan ports at the lane and
the top. The floorplan check fails on this until it is settled.

Results
-------

Latest placement at SS, with ideal clocks, scan flops, clock gates, 5% OCV and
uncertainty:

========================== ==========================================
Figure                     Value
========================== ==========================================
placed instances           46,511 (1,551 taps, 984 port buffers)
cell area                  8,484 um2, 61% of the core
threshold mix              93.4% RVT, 4.5% LVT, 2.1% SLVT
``clk_core`` worst slack   +37.2 ps, no failing endpoint
``clk_tbl`` worst slack    +127.3 ps, no failing endpoint
run time                   8 s synthesis, 30 s floorplan to placement
========================== ==========================================

Not done here: the clock tree, hold repair, routing and everything after them.
The flow reads the slow corner only, and the placement timing has no clock
tree, so skew and crossing skew are not yet seen.
