Top layout
==========

The top is laid out once, with the eight lanes as copies of the routed lane's
abstract and the fourteen SRAMs from the kit. The flow runs from the netlist
through the floorplan, the power grid, the scan swap, global placement, scan
stitching and detailed placement (placement stages 1 to 7), then the clock
trees, timing repair, global and detailed routing, an ECO stage on the
extracted wires, a route of the nets that the routing sign-off's checker marks,
a repair of the last misses on the rerouted wires, and fill (stages 8 to 13),
one script per stage in ``flow/top``, each reading the database of the stage
before. ``make top`` runs it to the GDS and the routed picture, and
``tools/README.rst`` names the tool behind each step. The floorplan is that of
the plan, section Floorplan. The clock trees follow its section Clock trees
with one change, which needs the plan's review: the trunks' taps serve the
lanes alone, and the top's registers take trees of their own from the
generator, as described below.

The lanes enter through their LEF abstract and their slow and fast timing
views. Stages 8 and 9 time the lanes by these views, so every figure below
leaves out the paths inside the lanes.

Placement
---------

Global placement holds the east channel to 30% of its area, because the
lanes' table pins and the west SRAM column's pins all face it and a full
channel left no tracks for the wires between its cells. It also keeps the
top's cells within 40 um of the lanes' east edge. Left free, the placer put
weakly tied registers, such as the banks' hit bits, into the west edge channel
and the far ends of the lane channels, and their nets then had to cross a
lane, where the top has M7 alone and no horizontal layer. Both limits hold
during global placement only. The setup repair at placement sizes gates and
adds no buffers, since buffers on the crossbar's long nets cost tracks in the
table channels and sizing alone met the same slack.

Each lane's egress ports are spread over the lane's height on the east edge.
Facing the lane's pins, which stand within 16 um, they sent 179 wires across
the SRAM columns in that band, where M6 is the only horizontal layer, and the
route overflowed over the east column.

A strip of 3 um in front of each SRAM's pin edge is kept free of cells, to
leave room for the wires into the pins. It was added with the spread of the
egress ports, and its own effect was not measured apart.

Scan chains
-----------

Stage 6 stitches the top's ten chains by location after global placement,
each tree in bands across the core (``clk_tbl``, then ``clk_core`` and
``clk_mnt``), with a lockup latch wherever a chain changes tree. The clock
generator's own registers (the dividers, ``mnt_phase`` and
``full_reset_seen``) are clocked at the root of the trees, several hundred ps
before the leaves, so a leaf flop behind them would miss hold by that much.
They end the last chain instead, the dividers first, so that no divider
output also drives the long wire to the scan output.

Both modes cut the hold check from ``mnt_phase`` to the data input of
``mnt_edge_next``. In ``func`` the register changes only where ``clk_tbl``
falls, which the generator's assertion ``mnt_phase_holds_at_tbl_edge`` checks in
every simulation. In ``shift`` the exception is exact by construction: the
shift constraints hold ``scan_en`` at 1, so ``mnt_edge_next`` takes its scan
input, and the cut only matters to the layout flow, which times shift with
``scan_en`` free.


Clock trees
-----------

``hpe_clock_gen`` holds the source mux, the two dividers, the bypass and the
muxes of the divided roots. Its cells are on the root of every tree, so stage
8 takes them to SLVT (``AO22x2``, ``SDFHx4`` and ``INVx4``) and leaves them as
they are. ``clk_core`` and ``scan_clk`` climb from the south edge to the
source mux in a chain of their own.

Trunks. The ``clk_core`` and ``clk_tbl`` roots each drive a binary trunk in the
east channel of the stack. Every branching point lies midway between the pins
of the lanes that it serves, so the wire from the generator to each lane is 366
um long with five SLVT ``BUFx16f`` buffers, whatever the lane. The lane's clock
pin is the only load of its tap. ``clk_mnt`` reaches no lane and has no trunk.

Register trees. The top's registers, clock gates and SRAMs take a tree of their
own from a buffer beside each root. The tree builder makes the gated trees
first and then the three register trees, which count the time behind the
gates. The SRAM clock pins are taken off ``clk_tbl`` before the trees are
built and joined afterwards to the ungated ``clk_tbl`` leaf whose driver
stands nearest, because the builder would otherwise clock them on a tree of
their own, well before the registers that they talk to.

Balance. Every register, in a lane or at the top, should see its clock at one
time. The lanes' registers see it at the pin plus the inner latency of the
lane's slow timing model (268.5 ps for ``clk_core`` and 156.1 ps for
``clk_tbl`` on run lane-16), the top's at the mean arrival of their tree. The
latest of the five groups sets the target, and every other group gets LVT
buffers (``BUFx2``) ahead of its first buffer until it arrives within 12 ps of
the target. A lane clock is
delayed ahead of its trunk's first buffer, so all eight lanes keep one arrival.
Delay cells are not used here, because their delay grows more from FF to SS
than that of the lanes' LVT trees. A register tree padded with them met the
lanes at SS but ran 110 ps ahead of them at FF, and the lanes' inputs then took
hold buffers that broke setup at SS. The top's ``clk_core`` registers are
counted 40 ps early, which puts them up to 40 ps after the target (36 ps on run
top-47). The mean arrival from which the port budgets count also takes in the
lanes' clock pins, ahead of the lanes' registers, and it would otherwise sit
about 100 ps before the registers that the egress outputs leave. On run top-47
the ``clk_tbl`` pin follows the ``clk_core`` pin by 106 ps (405 and 512 ps at
SS).

Bypass. In shift the divided roots take the source through the bypass
(``hpe_clock_delay``) instead of a divider. Stage 8 measures the divider's
clock pin to the mux input at SS and tries chains of one to three cells of
seven kinds, each in LVT and RVT, for the bypass. On run top-47 it kept the
nearest, three LVT ``BUFx3`` at 66.4 ps against 64.0 ps.

=============================================== ========== ==========
Group at SS (func, 5% derates), run top-47      Before     Balanced
=============================================== ========== ==========
lane registers on ``clk_core``                  673.9 ps   673.9 ps
lane registers on ``clk_tbl``                   667.7 ps   667.7 ps
top registers on ``clk_core``, 40 ps early      387.2 ps   669.9 ps
top registers on ``clk_tbl``                    638.8 ps   675.7 ps
top registers on ``clk_mnt``                    598.4 ps   669.1 ps
=============================================== ========== ==========

The lanes' ``clk_core`` registers set the target of 673.9 ps, and the lanes'
``clk_tbl`` registers stay 6.2 ps ahead of it, within the tolerance. There the
``clk_core`` registers stand 79 to 115 ps over their insertion target of
595 ps, and the divided clocks within their 714 ps. On the routed wires of
run top-47 the flow's latency report at SS reaches 774.5 ps for ``clk_core``,
807.7 ps for ``clk_tbl`` and 743.7 ps for ``clk_mnt`` at the top's latest
registers, all over their targets, and ``signoff/pending`` records the
insertion through the hierarchy (row ``clock_tree``).

Timing repair
-------------

From stage 9 on each mode is timed at SS and FF, as four scenes. The port
delays count from the registers' mean arrival at each corner, so the SDC is
read once the wires are estimated. In the shift scenes ``scan_en`` is
released, because held at 1 it closes every clock gate to the timer and the
gated chains would get no hold repair. The repair aims at 20 ps of setup and
10 ps of hold, the latter for the fakeram inputs.

After the tree the electrical repair runs once. On the global routes and the
extracted wires only timing is repaired: there the electrical repair buffered
46,864 nets for length and for coupling over the lanes and SRAMs, which no
limit asks for, and its 54,323 buffers overflowed the table channels.

The ECO stage meets the slew limit on the extracted wires by its own means.
The driver of every pin over the limit takes the next larger cell of its own
function and threshold, for up to three rounds. A long wire keeps its slew
whatever drives it, so an input pin still over the limit then gets an SLVT
``BUFx6f`` midway between its driver and itself. A driver that is itself over
the limit and has no larger cell gets that buffer beside it, for all its
loads. Clock pins over 62 ps at SS are treated apart: their driver takes the
next larger tree buffer, and a pin still over that behind the largest one
gets a small clock buffer of its own. On run top-47 nine input pins were over
the slew limit of 320 ps when the ECO began (383.3 ps at worst). Their two
drivers took larger cells, each of the nine pins then got its own buffer, and
eight clock pins took their own buffer.

Routing
-------

Signal nets route on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry the
supply mesh alone, and the DMA stripes are M7 obstructions from the floorplan.
The lanes own M1 to M6: after the power grid, stage 3 closes each lane on those
layers but for a strip of 0.2 um along its east and west pin edges, so the top
crosses a lane on M7 alone. Without this the router threaded top nets up to 38
um into the gaps of the lane's abstract (run top-11). Within the strip the
lane's abstract also closes M3 over the outer 0.13 um, under the pins, because
the router reached the pins through V3 there and its via enclosures stood at
the corners of the lane's own M3 tracks, half a pitch off the top's grid,
which broke the corner spacing rule M3.S.6 that the router does not check (10
faults on run top-37). The lanes' macro grid
keeps the core grid's straps 1 um off the lanes, so that an M7 strap over a
lane's edge does not join a top M6 strap and the lane's own with two via arrays
2 nm apart. The global route may leave at most 50 gcell edges short of a track
before the detailed route starts, and stops the stage otherwise. On run
top-47 the route after the repair left none. The detailed route is capped at 8
iterations, and the router also stops by itself when its count no longer
falls. Three further calls then start again from its wires.

Stage ``12_fix`` repairs the last misses on the extracted wires of the
rerouted top and routes only what it changed. The lanes' timing views give
their scan inputs a hold arc and no setup arc, so no repair times the shift
paths from the ``scan_in`` ports into the lanes, and on run top-39 two of them
carried 37 and 41 hold cells (3.3 ns at SS against a shift period of 5 ns).
The stage therefore measures each of these 160 paths at SS, turns the hold
cells of any path over 1,400 ps into plain buffers before its hold repair,
and stops if a path is still over that after the repair. Of the shift period
about 1,550 ps are free for this path, and the bound stays 150 ps inside that
room, because the chain from ``scan_in[0]`` into lane 0 still took 1,356 ps
with plain buffers alone (run top-43). Flat shift timing judges the rest. On
run top-47 four paths were over the bound when the stage began (1,415.0 to
1,633.2 ps), 43 of their hold cells became plain buffers, and the longest path
takes 1,389.6 ps at SS after the repair. The stage's hold repair also puts
cells back on ingress paths that the ECO had trimmed, and sign-off read those
paths' setup about 13 ps worse than the flow on run top-41, with 28 to 49 ps
of hold at FF, so the stage trims the lanes' input pins again, to 30 ps of
setup in the flow's timer (885 pins on run top-47).

Stage 13 fills the rows with the fillers of all three threshold flavours. A
route that extraction refuses for its shorts is carried to fill and GDS
unrepaired, so that its violations can be inspected and judged, and the route
and final DRC reports hold them. Run top-11 ended so, with 1,404 violations
after the route and 1,323 in the final check (346 shorts), most of them on M6
and V6 within 1.5 um of the lanes' edges. Run top-12, with the lanes closed,
ended with 1,414 after the route, now outside the lanes' east edge and most of
all at the north-east corners of ``u_lane4`` and ``u_lane5``, where the lanes'
table replies run from lane to lane, and at the pin edge of the west SRAM
column (record "Top routing with the lanes closed"). Its final check counts
1,622, of which 266 are top supply shapes that reach into a lane, against the
lanes' routing obstructions, which the GDS does not carry.

Those two corners were the mouths of the channels on either side of
``u_lane4``, where global placement had packed the crossbar's cells at 36 to
59%: the clock generator's band of the east channel had no density limit, and
the lane channels none within the top's reach. Stage 5 now holds that band to
the east channel's limit, the lane channels to 15%, and a 3 um strip in front
of each lane's east edge free of cells. Run top-15 then stopped at 305
violations, 264 of them on the lanes' east pins (record "Top routing at the
lanes' corners").

Between the ECO and fill, stage ``12_reroute`` hands the layout as DEF to
OpenROAD's detailed-route checker, which the routing sign-off runs, removes the
wires of every net that it marks and routes them again with a new seed, for
two rounds. The router reads the keep-out, end-of-line and corner rules of
the kit as the checker does, but not the shapes that they apply to. Two vias
of one net joined by a short wire are one shape to the router and two facing
line ends to the checker, and corner spacing between nets is read more
loosely. On run top-25 the stage took the checker's count from 1,342 markers
to 281. Most of the rest are the router's jogs of one track through M2 at
the top's cells east of the east SRAM column and at the SRAMs' pin edges,
which it builds again on every route (record "Top routing to the sign-off
checker's count"). On run top-47 it took the count from 1,312 markers on 533
nets to 306 on 140 nets in about 18 minutes, nearly all of it in the three
runs of the checker.

Results
-------

Run top-47 is the present layout, built by ``make top`` with the RTL of commit
4053124 and the lanes of run lane-16. Slacks are in ps from the flow's own
timing, with the lanes as their timing views, at SS for setup and at both
corners for hold, the worse of the two modes. Up to global routing the wires
are estimated, after it they are extracted.

================ ========== ========== ======== ======== ========
Stage            Setup WNS  Setup TNS  Hold WNS Hold WNS Area um2
                 SS         SS         SS       FF
================ ========== ========== ======== ======== ========
placement        +95.1      0                            146,728
timing repair    +19.2      0          +23.7    +8.5     147,247
global route     +2.3       0          +24.3    +9.3     147,730
detailed route   +3.9       0          +24.6    -3.6
ECO              +15.0      0          +19.5    +6.3
``12_fix``       +23.2      0          +19.5    +6.3
final            +23.2      0          +19.5    +6.3     147,752
================ ========== ========== ======== ======== ========

The shift mode meets setup by over half a nanosecond. Global routing leaves no
gcell edge short, and the detailed route, the ECO and ``12_fix`` leave no
router violation. The final check counts 170 shorts, all of them top supply
shapes on M5 and M6 against obstructions within the lanes' outlines. The run
took about 26 minutes from the netlist to the GDS on four threads.

Floorplan change
----------------

The table column's two channels, east of the stack and between the SRAM
columns, are 30 um wide, over the specification's limit of 12 um. At 12 um
the crossbar's north-south nets do not fit: every lookup entry compares its
key with the results of all eight banks, so 824 result wires run the height
of the table column, beside the maintenance read data and the lanes' request
and response buses, and the lanes offer the top nothing but M7. We measured
the placement alone, from the scan swap through the placement repair to a
global route, at each width:

=========================================== =========== ============== ===================
Variant                                     Gcell edges Tracks over    Setup at placement,
                                            short       115%           worst clock (ps)
=========================================== =========== ============== ===================
12 um, placement of run top-7               106,108     390,491        -90.8
12 um, top cells within 80 um of the lanes  108,501     420,296        +63.3
12 um, top cells within 40 um of the lanes  42,615      247,522        +18.9
24 um, top cells within 40 um of the lanes  16          27,710         +47.3
30 um, top cells within 40 um of the lanes  0           3,212          +48.7
36 um, top cells within 40 um of the lanes  0           0              +47.9
=========================================== =========== ============== ===================

At 12 um the overflow stays in the band from the lanes' east edge to the west
SRAM column, both on the channels' vertical tracks and where routes are forced
across a lane's edge. We took 30 um, the narrowest width that left no gcell
edge short, so that the clock trees and the hold repair have room. The die
grows by 36 um in width, and the top's floorplan check reports both channels
as a miss.

A later count of tracks and wires (record "Top floorplan with 12 um table
channels") found the column's wires the same at every width, about 3,250 to
3,540 at the worst line, against 3,237 free vertical tracks at 12 um, 4,551 at
24 um and 5,197 at 30 um. A third of them are the maintenance engine's buses
(the flow banks' SRAM outputs to its read multiplexer, and its write words),
and about a tenth the bank results. Over the lanes 1,367 free M7 tracks a line
by that count (1,235 by the kit's spacing rules) stay nearly unused, because
no wire of the column has an end in a lane channel.

================================================ =========== ===========
Run at 12 um                                     Worst line  Edges short
================================================ =========== ===========
ch12-a, the present flow                         100%        116,480
ch12-b, crossbar ports in the lane channels      115%        492,697
ch12-c, east edge closed, table channels at 60%  101%        136,663
ch12-d, scan ports under the lanes               99%         117,003
ch12-e, no maintenance read multiplexer (edit)   99%         47,600
ch12-f, and no table write data (edit)           90%         3,204
ch12-g, ch12-f with each bank at its SRAM        107%        203,689
ch12-j, ch12-f with lookup repeaters over lanes  96%         24,872
================================================ =========== ===========

No flow measure helped. At 12 um the density limits of the two table
channels, set for 30 um, sent 38% of the top's cell area into the east edge
channel (run ch12-a), and lifting them moved the cells but not the wires, and
raised the horizontal overflow once the maintenance buses were gone (runs
ch12-c and ch12-m). The plan (section Table column wiring) now gives four
changes: a read chain through the flow banks, one maintenance write bus, the
crossbar cut into a station per lane and an arbiter per bank, and a command
buffer for each lane. By its count, made for each side of the west SRAM column
at every line, no side takes more than 74% of its tracks with its allowance,
and the result bus takes 40 of the 56 usable M7 tracks of each DMA period.

The floorplan at 12 um then differs from today's in these points:

- ``TABLE_CHANNEL`` is 12 um, and the die is the plan's 249.264 x 792.180 um.
  The SRAM order, the lanes' places and pins, the DMA stripes and the M7
  straps stay as they are.
- Each lookup station is fenced in the lane channel north of its lane
  (station 0 in the north edge channel) over the channel's whole length, x
  1.08 to 180.648 um. The lane channels' density limit and the top's 40 um
  reach from the lanes' east edge are lifted for these fences alone.
- The result bus runs on M7 over x 0 to 180.648 um, on tracks 42 to 66 and 78
  to 106 of each DMA period and at most 40 of them, with the eight banks'
  copies of a bit on neighbouring tracks and the key bits in the west part.
  Every bus track has a repeater (``BUFx4f``, or an ``OR2x2`` on the hit-set
  chains) in each lane channel that it crosses, placed under the track, about
  5,470 cells.
- Each bank takes the lane channel that the plan names for it, bank 6 that
  north of ``u_lane5``. Its arbiter stands beside its SRAM's address pins,
  its result register beside the read pins, its chain gates in the channel
  between the columns at the read pins, and its hit bits in the gap of its
  column nearest its lane channel.
- Each command buffer stands in the channel between the columns, level with
  its lane's configuration pins, and ``hpe_maint`` in the gaps of both columns
  between flood A and tunnel A and in the channel between them.
- The tunnel responses' high halves, the write bus, the read chain, the
  command chain, the replies and half B's arbitration requests run in the
  channel between the columns and cross the west column where the plan's
  section Wire routes says, and so does the low half to ``u_lane4``.
- The scan chains of lanes 0, 1, 3, 5, 6 and 7 get a buffer at the west end of
  the lane channel south of their lane and their ports on the south edge from
  x 1 um, and those of lanes 2 and 4 a buffer in the east edge channel and
  their ports under it.
- Every fence is sized for at most half of its area, since fences filled their
  regions in runs ch12-g and ch12-l (sizes in the plan's section Fences).
- The stations form a ``clk_tbl`` group of their own in the balance, brought
  to the lanes' ``clk_tbl`` group within its tolerance.

The flow keeps 30 um until those changes are made and a 12 um layout routes,
and the item stays open in ``signoff/pending``.

GDS
---

``flow/top/gds.py`` streams the final DEF with the kit's cell layouts, fills
each lane from the lane's own GDS and copies the top's pin shapes to drawn
metal. The kit has no layout for the fakeram, so the SRAMs stay empty cells,
which sign-off takes as black boxes with their LEF pins. The picture in
``doc/images/hpe_top_routed.png`` is the flow's ``make top-picture`` output,
reduced to 400 pixels wide and 64 colours.
