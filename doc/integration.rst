Integration notes
=================

``hpe_top`` is the NIC's one hairpin engine. It takes header windows from the
packet buffer on eight ingress lanes at the west edge and returns copies on
eight egress lanes at the east edge. Clocks, resets and scan enter at the south
edge. The ports, window and copy formats, the in-band configuration and the
reset effects are specified in the Interface specification, sections Top ports
to Resets, and are not repeated here.

Each lane accepts a window every 8 ``clk_core`` cycles and emits a copy of up
to 10 beats at least every 10 cycles while the egress is ready. The block
therefore carries 1,062.5 M windows/s and, at the worst copy length, 850 M
copies/s.

Clocks
------

============ ========== ============================ ==================================================
Port         Frequency  Source                       Requirement
============ ========== ============================ ==================================================
``clk_core`` 1.0625 GHz chip PLL                     the 30 ps setup and 8 ps hold uncertainty must
                                                     cover the PLL jitter at the port
``scan_clk`` 200 MHz    chip test controller         used only with ``scan_mode`` high, for shift
============ ========== ============================ ==================================================

The block divides ``clk_core`` by 2 and by 4 itself, so no divided clock enters
it. The insertion delay from the ``clk_core`` port is at most 595 ps to
``clk_core`` registers and 714 ps to registers on the divided clocks, and the
Liberty models give the measured values for the chip's clock balancing.

Port timing is budgeted against the mean clock arrival in the block. The chip
may use 425 ps of the period before the block's inputs (``rx*`` and
``tx*_tready``) and 470 ps after its outputs (``rx*_tready`` and ``tx*``), with
minimum delays of 0 ps. The block is timed with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

Resets
------

``rst_core_n``, ``rst_tbl_n`` and ``rst_mnt_n`` are active low and synchronous
to ``clk_core`` at the port, so ``clk_core`` must run while they are asserted.
Each must be held low for at least 32 ``clk_core`` cycles.

The chip may assert and release the three resets in any order, alone or
together. What each does alone is given in the Interface specification, section
Resets. Note that a core reset drops the windows held in the lanes without a
beat, and the packet buffer must reclaim their descriptor handles afterwards.

For functional operation ``scan_mode`` and ``scan_en`` are tied low.

Floorplan, bumps and routing
----------------------------

The die is 285.552 x 792.180 um (width by height), with ``u_lane0`` at the
north. It holds the stack of eight lanes, each 169.128 x 85.590 um, and the
table column east of it, whose two channels are 30 um wide, over the 12 um
that the plan allows (Top layout, section Floorplan change). The outline comes
with the top's LEF abstract. Every data port is on M4. A lane's ingress ports
face its ingress pins on the west edge, and its egress ports are spread over
the lane's height on the east edge, in the order of the lane's pins.

Bumps
~~~~~

We assume the chip's bumps on a 50 um grid centred on the die, with 16 um pads
and VDD and VSS alternating in both directions. The die takes 96 sites, 6
columns by 16 rows. Site (i, j), with i from 0 to 5 and j from 0 to 15, is
centred at:

- x = 17.776 + 50 i um
- y = 21.090 + 50 j um

It carries VDD where i + j is even and VSS where it is odd, so each net has 48
sites and the south-west site (17.776, 21.090) is VDD. Each bump feeds the
block's M9 straps of its own net that lie under its pad. The flow lists every
site with its feed points in ``build/top/reports/bumps.txt``. The chip team
must confirm these positions before the power grid is fixed.

Static drop
~~~~~~~~~~~

The block keeps its drop within 3% per rail from its bumps, 2% in the top and
1% in a lane. The drop from the package to the bumps is outside this budget.
A first analysis of the placed top from these bumps gave the figures below.
They are estimates, because they take the specification's SRAM powers and the
plan's 15 mW for each lane rather than measured ones.

====== ========== ========== =========
Rail   Worst drop Share      Top limit
====== ========== ========== =========
VDD    6.99 mV    1.11%      2%
VSS    7.39 mV    1.17%      2%
====== ========== ========== =========

Host DMA bus
~~~~~~~~~~~~

One third of the M7 tracks over the whole block is left free for the chip's
host DMA bus, which runs north to south across it. The tracks are counted from
the die's west edge (x = 0) at the 64 nm M7 pitch, and the first 40 of every
120 are reserved. Each reserved stripe is therefore 2.56 um wide in every
7.68 um, starting at the west edge, which reserves 1,320 of the die's 3,895
tracks (33.9%). The floorplan draws the stripes as M7 obstructions, so no wire
of the block is routed there, and the top's M7 power straps sit between them.
The block uses M1 to M7 elsewhere, and M8 and M9 for power only.

Scan
----

The block has 138 scan chains, 128 in the lanes (16 per lane) and 10 in the
top. ``scan_in[16L+c]`` and ``scan_out[16L+c]`` are chain ``c`` of lane ``L``,
and bits 128 to 137 are the top chains. In shift mode (``scan_mode`` and
``scan_en`` high) every flop, the clock dividers included, shifts on
``scan_clk``. The dividers lie on a top chain.

========== ====== =========================== ================================
Level      Chains Flops per chain             Source
========== ====== =========================== ================================
lane       16     1,043 to 1,044              routed lane
top        10     998 to 999                  stitched top, before routing
========== ====== =========================== ================================

A lane chain starts with its ``clk_core`` flops and ends with its ``clk_tbl``
flops. The netlist delivered with the views fixes the final lengths.

Hand-off views
--------------

The lane's flow writes its views from the routed lane (``make lane-views``
for GDS, abstract and timing models, and the final stage for the netlist and
parasitics). The top has no view yet.

================================== =============================================== ===========================
View                               Contents                                        Delivered so far
================================== =============================================== ===========================
GDS                                ``hpe_lane`` and ``hpe_top``, the top merged    lane
                                   with the lanes
LEF abstracts                      ``hpe_lane`` and ``hpe_top``, with pins,        lane
                                   obstructions and the free M7 stripes
Liberty timing models              both levels, every functional clock, at SS and  lane, SS and FF
                                   FF
Netlists                           both levels, after scan insertion and routing   lane
SPEF                               both levels, per corner                         lane, one extraction
SDC                                both levels, per mode (``func`` and ``shift``)  both levels, both modes
Crossing-skew report               skew at every ``clk_core`` to ``clk_tbl`` or    none
                                   ``clk_mnt`` register pair, through the
                                   hierarchy
================================== =============================================== ===========================

The lane's views are ``build/lane/hpe_lane.gds``, ``hpe_lane.lef``,
``hpe_lane_slow.lib``, ``hpe_lane_fast.lib``, the netlist ``12_final.v`` and
the parasitics ``hpe_lane.spef`` in the same folder. The constraints of both
levels stand in ``constraints/``. The crossing-skew check has run only on the
top at its clock-tree stage, so its report is not a hand-off file yet.

Status
------

The lane's flow runs to GDS and writes its views. The top's flow runs through
placement, the clock trees and timing repair, but its global routing does not
finish yet because of congestion. The testbench passes all twelve runs on the
RTL. Sign-off has not passed at either level, so no view is signed off. The
outlines and chain counts above are measured, and the bump sites follow from
the measured die. Clock, port and drop figures in these notes are targets,
except where an estimate is given.
