Integration notes
=================

``hpe_top`` is the NIC's one hairpin engine. It takes 128-byte header windows
from the packet buffer on eight ingress lanes at its west edge and returns the
copies on eight egress lanes at its east edge, all on ``clk_core``. Clocks,
resets and scan enter at the south edge. The block divides ``clk_core`` by 2
and by 4 itself, so the chip delivers one functional clock. The ports, the
window and copy formats, the in-band configuration and what each reset does are
given in the Interface specification, sections Top ports to Resets, and are not
repeated here.

Neither the block nor the lane is signed off (see `What is not signed
off`_). The views and figures below come from run top-22 of the top and run
lane-9 of the lane, unless a row names another run. The hand-off views have
not been made again from runs top-47 and lane-16, the present layouts, whose
lane pins stand at the places of run lane-10 with the eight scan pins of
chains 16 to 19 added.

Outline and pins
----------------

The die is 285.552 x 792.180 um (width by height, run top-25) and has no pins on its north
edge. Signals use M1 to M7, and M8 and M9 carry the supply only. The lanes are
stacked with ``u_lane0`` at the north.

===== ====== ===== ============================================================
Edge  Layer  Pins  Ports
===== ====== ===== ============================================================
west  M4     1,432 ``rxL_*``, 179 a lane in the lane's rows, ``rx0`` from
                   y = 747.8 to 777.6 um and each further lane 97.536 um lower
east  M4     1,432 ``txL_*``, 179 a lane spread over the lane's height, ``tx0``
                   from y = 699.0 to 775.9 um and each further lane 97.536 um
                   lower
south M5     283   clocks, resets, ``scan_mode`` and ``scan_en`` between x =
                   193.728 and 205.344 um, and 276 scan pins spread over the
                   edge
top   M9     2     ``VDD`` and ``VSS``, the straps of the supply mesh
===== ====== ===== ============================================================

The top's abstract draws each pin as it is in the GDS. Along every edge with
pins its obstructions on M3 to M6 are the block's own metal within 0.3 um of
the edge, with the V3 to V5 cuts there, so that the chip's wires can end on the
pins. Further in, the obstructions cover the block's metal as the abstract
writer merges it. The SRAMs have no layout in the kit and stand in the GDS as
empty cells of their LEF outline.

Host DMA bus
------------

One third of the M7 tracks over the whole block is free for the chip's host
DMA bus, which runs north to south across it. The tracks are counted from the
die's west edge at the 64 nm M7 pitch (the first at x = 0.016 um), and the
first 40 of every 120 are reserved. Each stripe is 2.56 um wide in every
7.68 um, the first from x = 0 to 2.544 um and the last from x = 284.144 um to
the east edge, and the die has 38 of them, 1,519 of its 4,479 tracks (33.9%).

The floorplan draws the stripes as M7 routing obstructions, so the block routes
no wire there and its M7 supply straps sit between them. The abstract's M7
obstructions leave the stripes open, and its make rule fails if the GDS holds
an M7 shape or a V6 or V7 cut inside one. The chip's bus wires then pass under
the block's M8 and M9 mesh.

Supply
------

The supply enters on M9. The mesh has straps of 1.5 um on M8 (east to west)
and M9 (north to south) over the whole die, VDD and VSS alternating every
2.5 um, and reaches the lanes' M6 pins and the SRAMs' M4 pins through via
stacks between the DMA stripes.

We assume the chip's bumps on a 50 um grid centred on the die, with 16 um pads
and VDD and VSS alternating in both directions, 96 sites in 6 columns by 16
rows. Site (i, j), with i from 0 to 5 and j from 0 to 15, is centred at x =
18.316 + 50 i um and y = 24.195 + 50 j um, and carries VDD where i + j is even.
Each bump feeds the M9 straps of its net under its pad. ``make top-ir-final``
lists every site in ``build/top/reports/bumps.txt``. The chip team must
confirm these positions, since the drop figures below rest on them.

The specification allows 3% of static drop per rail. Since the drops of the
two levels add, the top takes 2% from the bumps to the lanes' pins and a lane
1% from its pins to its cells. The drop from the package to the bumps is
outside this budget.

======= ================= ================= ===== ==================================================
Level   VDD               VSS               Limit Run
======= ================= ================= ===== ==================================================
top     0.41%             0.59%             2%    whole sign-off runs on top-13 and top-18, with
                                                  133.6 mW on the workload at TT (top-13)
lane    0.50% (3.49 mV)   0.49% (3.44 mV)   1%    the lane's recorded sign-off run on lane-8, 6.7 mW,
                                                  with its 16 M6 pin shapes of each rail as sources
======= ================= ================= ===== ==================================================

The top's figures are estimates, because the SRAMs count only with the power
that their views state and the bumps are assumed. They come from the die of
those runs (285.552 x 792.180 um). No drop figure of top-22 or lane-9 is
recorded yet. The lane's figures count from its own pins, so the two levels'
drops add.

Clocks and resets
-----------------

============== ======= ========== =========================================================
Port           x (um)  Timed to   What the chip provides
============== ======= ========== =========================================================
``scan_mode``  193.728            0 in functional mode, 1 in shift
``rst_core_n`` 193.824 clk_core   synchronous, active low, at least 32 ``clk_core`` cycles
``clk_core``   193.920            1.0625 GHz from the chip PLL, with its jitter within the
                                  30 ps setup and 8 ps hold uncertainty
``scan_clk``   194.016            200 MHz from the test controller, low in functional mode
``rst_mnt_n``  194.112 clk_core   as ``rst_core_n``
``rst_tbl_n``  194.208 clk_core   as ``rst_core_n``
``scan_en``    205.344            0 in functional mode, 1 in shift
============== ======= ========== =========================================================

The resets are synchronous to ``clk_core`` at the port, so ``clk_core`` must run
while they are low. The chip may assert and release them in any order. A core
reset drops the windows held in the lanes without a beat, and the packet buffer
must reclaim their descriptor handles.

Insertion. Every port budget counts from the mean clock arrival at the block's
registers, not from the ``clk_core`` pin, so the chip must clock its own
interface registers at the block's insertion delay. The timing models carry it
as the clock tree paths of each clock pin, here at an input slew of 0 ps (the
tables grow with the slew, by up to 45 ps at SS at their last slew of about
300 ps):

============ ============ ========= ========= ========= =========
Model        Clock pin    Min, SS   Max, SS   Min, FF   Max, FF
============ ============ ========= ========= ========= =========
``hpe_top``  ``clk_core`` 213 ps    699 ps    161 ps    498 ps
``hpe_lane`` ``clk_core`` 212 ps    247 ps    131 ps    163 ps
``hpe_lane`` ``clk_tbl``  144 ps    159 ps    95 ps     107 ps
============ ============ ========= ========= ========= =========

The tables hold the 5% derates already. The top's minimum is the clock
generator's own registers, which are clocked at the root of the trees, and its
maximum the latest ``clk_core`` register, in ``u_lane5``. The registers of the
divided clocks, which reach 744.2 ps, do not enter these tables. The lane's
figures count from its own clock pins.

The specification asks for 595 ps of insertion to ``clk_core`` registers and
714 ps to the divided clocks through the hierarchy, and for 100 ps of skew
within a domain and at every ``clk_core`` to ``clk_tbl`` or ``clk_mnt``
register pair. The skew of ``clk_tbl`` and ``clk_mnt`` and the crossing skew
inside the lanes are met. The insertion, the skew of ``clk_core`` and the
crossing skew at the clock generator are not. The figures below are from the
flat block of run top-22 with run lane-9, at SS with the 5% derates:

====================================== =========================================== ========
Figure                                 Measured                                    Target
====================================== =========================================== ========
``clk_core`` insertion                 729.5 ps at the top, 728.8 to 740.3 ps in   595 ps
                                       the lanes
``clk_tbl`` insertion                  744.2 ps at the top, 704.3 to 707.6 ps in   714 ps
                                       lanes 0 to 3, 721.8 to 726.6 ps in lanes 4
                                       to 7
``clk_mnt`` insertion                  731.1 ps                                    714 ps
skew, ``clk_core``                     500.2 ps (336.4 at FF), the generator's     100 ps
                                       ``full_reset_seen`` at the root against a
                                       lane's leaf
skew, ``clk_tbl``                      93.6 ps (82.5 at FF)                        100 ps
skew, ``clk_mnt``                      50.2 ps (37.6 at FF)                        100 ps
crossing skew, at the generator        476.5 ps (324.6 at FF), ``mnt_phase`` to    100 ps
                                       ``mnt_edge_next``
crossing skew, in the lanes            76.1 to 93.7 ps (51.2 to 66.6 at FF)        100 ps
====================================== =========================================== ========

The insertion and skew figures come from our clock-tree check, run by hand on
the flow's final netlists and parasitics of these runs, and the crossing skew
from the crossing-skew views. Both use the flow's timer and the flow's
extraction, not the sign-off run's. Of the 3,044,236 crossing pairs, two are
over 100 ps at each corner, both at the generator: ``mnt_phase`` to
``mnt_edge_next``, and a lockup latch of the last top chain
(``scan_lockup_9_2``) to ``mnt_divider`` (459.2 ps at SS, 304.6 ps at FF).
Each report lists the worst pair of each lane and direction and up to 200
pairs over the limit. The 80 crossing paths that end at a clock gate's enable
are left to the gate's own gating check.

Port budgets
------------

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on
each output. Delays count from the mean clock arrival at the block's registers
(the reference register of each mode, which the SDC picks), and every minimum
delay is 0 ps.

============== ======================================== ============= ======== ========
Interface      Ports                                    Direction     func     shift
============== ======================================== ============= ======== ========
ingress        ``rxL_tvalid``, ``_tdata``, ``_tkeep``,  in            425 ps   3,000 ps
               ``_tuser``, ``_tlast``
ingress        ``rxL_tready``                           out           470 ps   3,000 ps
egress         ``txL_tvalid``, ``_tdata``, ``_tkeep``,  out           470 ps   3,000 ps
               ``_tuser``, ``_tlast``
egress         ``txL_tready``                           in            425 ps   3,000 ps
resets         ``rst_core_n``, ``rst_tbl_n``,           in            425 ps   3,000 ps
               ``rst_mnt_n``
scan           ``scan_in``                              in            hold     3,000 ps
                                                                      only
scan           ``scan_out``                             out           hold     3,000 ps
                                                                      only
============== ======================================== ============= ======== ========

In ``func`` the delays are against ``clk_core`` and the chains' setup is cut,
since ``scan_en`` is 0 and no flop takes its scan input. In ``shift`` they are
against ``scan_clk``, whose period is 5 ns. ``scan_mode`` and ``scan_en`` are
held constant in both modes and are not timed.

The lanes have budgets of their own at their pins, derived in the plan from
these and the top's wires and listed in the Lane layout, section Constraints.
Since run lane-9 the lane's ``rst_core_n`` has the ingress budget of 445 ps,
because the top drives it from a register of its own for each lane.

We timed the flat block of runs top-22 and lane-9 at these budgets in mode
``func``, with the flow's timer and extraction. The figures are the worst slack
of the paths that start or end at each group of ports, setup at SS and hold at
FF, with the 5% OCV and the clock uncertainties:

============================ ========== ========= ========= ====================================
Ports                        Setup, SS  Failing   Hold, FF  Worst setup endpoint
============================ ========== ========= ========= ====================================
``rxL_*`` inputs             -9.4 ps    268       +54.3 ps  ``u_lane5/u_rx_slice.landing_beat``
``rxL_tready``               +116.0 ps  0         +72.7 ps  ``rx2_tready``
``txL_*`` outputs            +36.5 ps   0         +59.9 ps  ``tx6_tdata[94]``
``txL_tready``               -3.8 ps    5         +51.4 ps  ``u_lane2/u_egress.count_copy``
resets                       -1.4 ps    1         +54.9 ps  ``u_reset_gen.u_tbl_in_mnt_sync``
``scan_in``, ``scan_out``    cut        0         +58.6 ps  
every path of the block      -9.4 ps    274       +0.2 ps   
============================ ========== ========= ========= ====================================

The setup misses are at the lanes' ingress landing registers, at the registers
that ``txL_tready`` loads and at the first stage of one reset synchronizer.
These are the flow's figures and not sign-off's, and no sign-off run has timed
top-22 yet. On one ingress path of run top-15 the flow's timer with SS alone
agreed with sign-off within 1 ps (runs record "Top routing with the lane's
abstract drawn at its pins").

Scan
----

The block has 170 chains, 20 in each lane and 10 at the top. The lane's
chains hold 1,060 or 1,061 flops on run lane-16, and the top's about 1,000,
with the clock dividers on a top chain. ``scan_in[20L+c]`` and
``scan_out[20L+c]`` are chain ``c`` of lane ``L``, and bits 160 to 169 the top
chains. A lockup latch (``DLLx1_ASAP7_75t_R``) sits
wherever a chain passes from one clock tree to another or into a lane, and a
lane chain starts on its ``clk_core`` flops and ends on its ``clk_tbl`` flops.
The ASAP7 scan flop has only ``QN``, so a chain inverts at every flop, and its
output is its input inverted where the chain has an odd number of inversions.

In shift (``scan_mode`` and ``scan_en`` at 1) the source mux of the clock
generator selects ``scan_clk``, and the muxes of the divided roots bypass the
dividers through a delay equal to the divider's clock-to-output, so every flop
shifts on ``scan_clk``, the dividers included, and clock gates are open. The
dividers and the generator's other registers lie on the last top chain, which
then passes a lockup latch beside the generator and ends on the nearest
``clk_core`` leaf flop, so that ``scan_out[137]`` is not launched at the root
of the tree. At 200 MHz a chain of 1,066 flops shifts in 5.3 us.

SRAM models
-----------

The fourteen SRAMs (twelve ``fakeram_256x128`` and two ``fakeram_256x64``)
come from the kit with one typical timing view, which every corner reads, and a
10% derate each way in the constraints. Every path into or out of an SRAM, the
SRAMs' part of the top's timing models, the power and the drop are therefore
estimates. The SRAMs have no layout, so the chip must place the real memories
into their cells of the GDS, at the outline and pins of their LEF.

Hand-off views
--------------

``make views`` builds every view of both levels from the routed layouts and
gathers them in ``build/views/hpe_lane`` and ``build/views/hpe_top``, with the
checks' logs in ``build/views/checks``. Large files are hard links into the
flows' folders (``build/lane``, ``build/top``). None of them is committed.

================================== ============================================= ==============================
File in ``build/views/NAME``       Contents                                      Checked against the layout
================================== ============================================= ==============================
``NAME.gds``                       merged layout with the filler cells (the kit  through the abstract's pins
                                   has no metal fill), the top with the lanes
                                   and empty SRAM cells
``NAME.lef``                       abstract with pins, obstructions, the cuts    every pin against the GDS pin
                                   along the pin edges, and at the top the free  shapes, no obstruction over a
                                   M7 stripes. The lane's signal pins take the   pin, the stripes free
                                   lane's metal that touches them
``NAME_slow.lib``,                 timing model of mode ``func`` at SS and FF    the top's against flat timing
``NAME_fast.lib``                                                                at every port, at each corner
``NAME.v``                         final netlist with the scan chains            not checked here
``NAME_slow.spef``,                extracted parasitics, the same file twice     not checked here
``NAME_fast.spef``                 because ASAP7 has one set of rules
``NAME.func.sdc``,                 the constraints that closed the layout        not checked here
``NAME.shift.sdc``
``hpe_top_crossing_skew_*.txt``    skew of every ``clk_core`` to ``clk_tbl`` and the report is itself a check
                                   ``clk_mnt`` register pair, flat, at SS
                                   (``slow``) and FF (``fast``)
================================== ============================================= ==============================

On runs lane-9 and top-22 (``make views``, with both flows' stamps unchanged)
the checks gave:

=============================== ====== =====================================================
Check                           Result Figure
=============================== ====== =====================================================
``lef_pins``, ``hpe_top``       pass   3,149 pins with 3,261 shapes, 38 stripes free
``lef_pins``, ``hpe_lane``      fail   720 of 1,002 pins differ from their GDS pin shapes;
                                       pass on lane-9 since commit 242b822
``model_timing``, SS            pass   largest difference +2.0 ps (hold at
                                       ``scan_out[52]``) over 6,010 port checks
``model_timing``, FF            pass   largest difference -1.1 ps (setup at
                                       ``tx7_tdata[111]``) over 6,010 port checks
``crossing_skew``, SS and FF    fail   two pairs at the generator (see `Clocks and resets`_)
=============================== ====== =====================================================

Each of the 720 lane pins covers its GDS pin shape and goes on for up to
7.0 um into the lane over the lane's own metal of that layer. The lane's
abstract draws the metal that touches a signal pin as part of the pin, so that
the top's wires meet no end-of-line keep-out there (runs record "Top routing
against the routing check's own checker"). Since commit 242b822 the check
asks that each pin hold its GDS pin shapes and that anything more be the
layout's own metal of that layer, and it passes on lane-9's abstract.

Timing models. Each corner's model is written in a session of its own, so that
the fast model keeps its own clock-to-output, and from the constraints less
their driving cells (on run top-18 the top's model came out the same with
them). The top's model is written with the lanes as their models of the same
corner and has one clock pin, ``clk_core``. Paths into ``clk_tbl`` and
``clk_mnt`` registers (from ``rst_tbl_n`` and ``rst_mnt_n``) are arcs of
``clk_core`` with the divided clocks' latency inside. The lane's model has both
of its clock pins, and times ``rx_*``, ``tx_*`` and ``rst_core_n`` against
``clk_core``, every table-side port and ``rst_tbl_n`` against ``clk_tbl``, and
each scan port against the clock of its chain's end. Since the models are of
mode ``func``, where ``scan_en`` holds every scan flop on its data input, a
scan input has a hold arc and no setup arc. Shift setup into the lanes is
therefore timed only flat, and the top's repair stage bounds those paths
itself (Top layout, section Routing).
As the model check shows, the models hold the 5% OCV in their setup and hold
arcs and clock tree paths, while their delays are nominal and take the chip's
own derate. They hold no clock uncertainty. The chip's 30 ps on ``clk_core``
covers every port but ``rst_tbl_n`` and ``rst_mnt_n``, whose registers the
constraints time with 40 and 80 ps of setup uncertainty, so the chip must add
10 and 50 ps there. The writer also leaves out exceptions with ``-to``, so the
chip must repeat the cut of setup to ``scan_out`` in functional mode.

Model check. A session times the flat block (both final netlists with their
parasitics, the lane's once for each copy) with every port at 0 ps against
``clk_core`` and no uncertainty, and another session times the model alone in
a wrapper with the same delays and derates. Every port's setup and hold slack
must agree within 5 ps. Its figures on run top-22 are in the table of checks
above.

Constraints. The SDC files are the committed constraints. They take the port
delays against the mean clock arrival through ``at_mean_arrival``, a procedure
of the sign-off command's SDC library, which picks the reference register at
each corner. At the lane they give the top's part of each tree as source
latency.

What is not signed off
----------------------

Neither level is signed off. The lane's whole run on run lane-16 passes 26
checks and ends SIGNOFF FAIL on its record check alone, because its new
figures were not yet recorded, with its size open. Partial runs with
``--record`` have since renewed the recorded figures. The top's whole run on
run top-47 passes 26 checks and ends SIGNOFF OPEN on its size, its die area and
the levels check. The items below stand in ``signoff/pending`` with their
figures and runs.

- The lane's size: 50,160 cells after synthesis against the 39,000 that the
  size check allows for the planned 26,000, since the window store has eleven
  slots. The top's own cells are 41,640 against 24,000 (16,000 planned).
- The top's levels check, which stays open while the lane's run is not a pass.
- The top's two table channels are 30 um wide against 12 um, so the die is
  226,209 um2 against a goal of 198,700 um2.
- Clock insertion (820.6 ps to ``clk_core`` against 595 ps), skew within
  ``clk_core`` (527.0 ps, at the generator's scan lockup latch on the root)
  and crossing skew (484.9 ps on a scan link into a divider), on the sign-off
  views of top-47 with lane-16.
- Flat timing on top-47 with lane-16: func setup -16.3 ps at SS at 341 lane
  ingress ends fed from the ``rx`` ports, and -19.4 ps at a ``clk_mnt`` reset
  synchronizer. Hold at FF and shift mode pass. The lanes' models give scan
  inputs no setup arc, so the chip must time shift into the block flat, or
  keep the top's paths from ``scan_in`` to the lanes within the 1,400 ps that
  the repair stage allows.
- The lane's utilization: 76.2% placed and 87% routed on lane-16 against the
  plan's 58%, since the window store's eleven slots went into the frozen
  outline.
- Line rate holds for keys within the limit that the Interface specification
  gives (section Ingress). Bursts of four or more windows a lane to one bank
  can stall a lane.
- The lane's own equivalence proof of its placed netlist gives no answer; the
  sign-off command's equivalence check passes.
- The testbench gaps that the open list still names (lost counts behind a
  release beat, flow and register writes whose reply leaves after a table
  reset, mutant survivors that no port shows).
