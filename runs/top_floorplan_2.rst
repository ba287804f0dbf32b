Top floorplan with 12 um table channels
=======================================

The flow builds the top with 30 um table channels, against the 12 um limit,
since the crossbar's north-south nets overflowed the global route at 12 um
(record "Top routing on the wider table column"). These runs measured the
present flow at 12 um, counted the vertical tracks and wires of the table
column, tried flow measures that followed from the counts, and measured two
RTL changes as netlist edits. They decided the plan change in the plan,
section Table column wiring.

Every run took the top netlist and the lane's abstract and timing views as
they stand at commit 0b4d9b9, with the flow's stage scripts at four threads.
Runs ch12-b to ch12-m repeat the stages from global placement to detailed
placement (ch12-d and ch12-k from the macro placement, ch12-m and ch24 from
the floorplan), and then every run routes its placement globally with overflow
allowed, as the earlier record did. Runs ch12-a and ch12-f also went on
through the clock trees, the repair and the global route stage, with the
stage's limit on short gcell edges lifted. No run went on to the detailed
route.

We counted tracks and wires on a horizontal line through the middle of each
lane and of each channel. A track counts as free where no obstruction, DMA
stripe, SRAM obstruction or supply wire lies within half a pitch of it, and a
wire is a vertical segment of the router's guides that crosses the line. The
sources of the wires were found by walking back from each net's driver through
buffers and six levels of logic. These counts were made by scripts outside the
repository and are estimates of the router's own capacity.

The present flow at 12 um
-------------------------

Run ch12-a is the flow with ``TABLE_CHANNEL`` at 12 um. The die is 249.264 x
792.180 um (197,462 um2), and 1,320 of its 3,895 M7 tracks are DMA stripes.
Placement met setup (+42.4 ps worst, on ``clk_core``). Its global route left
116,480 gcell edges short, such as this one in the east channel beside
``u_lane5``, from the congestion report::

  violation type: Vertical congestion
          comment: capacity:27 usage:32 congestion:5
          bbox = (187.5300, 258.7800) - (188.1000, 259.3500) on Layer -

======= ============== =============
Layer   Direction      Tracks over
======= ============== =============
M2      horizontal     14,827
M3      vertical       34,761
M4      horizontal     15,328
M5      vertical       25,133
M6      horizontal     12,058
M7      vertical       31,214
all                    133,321
======= ============== =============

Through the flow's own stages the picture stays the same. The first global
route of stage 10 left 117,164 edges short, and after its repair on the routes
(16,516 hold buffers among the changes) 112,046, with setup at -216.6 ps at SS
and hold at -75.0 ps at FF.

The overflow is in the table column from lane 1 to lane 6, and over the east
quarter of each lane where the routes reach the lanes' east pins. The
placement put 38% of the top's cell area into the east edge channel, where the
30% density limits of the two table channels sent it.

Tracks and wires
----------------

The table gives the line through ``u_lane3``, the worst line of run ch12-a,
region by region from the lanes' east edge, as wires over free tracks.

====================== ============= ============= =========== =============
Region                 M3            M5            M7          All
====================== ============= ============= =========== =============
east quarter of lanes  8 / 4         6 / 4         93 / 333    107 / 341
east channel           321 / 326     208 / 214     101 / 101   630 / 641
west SRAM column       7 / 0         275 / 304     130 / 124   412 / 428
mid channel            310 / 319     196 / 206     95 / 100    601 / 625
east SRAM column (gap) 518 / 465     287 / 304     136 / 145   941 / 914
east edge channel      366 / 331     216 / 218     84 / 80     666 / 629
table column           1,522 / 1,441 1,182 / 1,246 546 / 550   3,250 / 3,237
====================== ============= ============= =========== =============

Over the lanes the top has 1,367 free M7 tracks at every line, and no run at
12 um used more than 126 of them. From lane 2 to lane 5 every line of the
column is between 92% and 101% full.

We measured the same lines on two wider columns: run ch24, and the 30 um
placement of the main branch's own build (its stage 7 database, made with the
flow of the main branch after commit 0b4d9b9), routed the same way.
The wires hardly change with the width, so what the route needs is a share of
the tracks:

=================================== ========== ========== ========== =============
Layout                              Wires      Tracks     Share      Edges short
                                    (worst)    (there)               (placement)
=================================== ========== ========== ========== =============
12 um, run ch12-a                   3,250      3,237      100%       116,480
24 um, run ch24                     3,540      4,551      78%        12
30 um, placement of the main build  3,483      5,197      67%        0
=================================== ========== ========== ========== =============

The wires at the line through ``u_lane3``, by what they carry:

============================================== ======== ======== ======== ========
Wires at the line through ``u_lane3``           ch12-a   30 um    ch12-e   ch12-f
============================================== ======== ======== ======== ========
flow bank SRAM outputs                          601      565      193      148
maintenance write data, replies, addresses      555      561      547      293
crossbar logic fed by the entries               482      785      655      534
configuration requests                          367      352      364      356
lookup requests                                 364      353      403      395
flow bank results                               236      185      246      229
tunnel and flood responses                      191      252      180      195
scan chains of the lanes                        130      141      166      156
lookup responses                                109      24       19       12
egress                                          98       93       108      95
other                                           117      172      103      79
all                                             3,250    3,483    2,984    2,492
============================================== ======== ======== ======== ========

The SRAM outputs are the flow banks' read data on their way to the
maintenance read multiplexer (``maint_read_entry``), which the placer builds
near ``u_maint`` at the north end, so every bank's 128 bits climb the column.
The maintenance write data are the tunnel and flood write word of 256 bits and
the flow entry of 128 bits, each broadcast over the whole column. Maintenance
traffic is therefore about a third of the wires at the worst line, and the
bank results, which the earlier record had taken for the main load, about a
tenth.

Flow measures
-------------

Each flow measure took its reason from the run before it.

- ch12-b. The M7 tracks over the lanes were unused, so each lane's crossbar
  port (its two entries, its response registers and the gates that serve them
  alone, about 1,850 cells a lane) was fenced in the lane channel beside it,
  60 um from the lane's east edge, under those tracks. The route got worse,
  492,697 edges short. The bank results must still reach all eight channels,
  and the requests and responses ran up and down the east channel between
  the lane's pins and its channel. The M7 tracks over the lanes' east quarter
  carried up to 281 wires.
- ch12-c. Run ch12-a had put 38% of the cell area into the east edge channel,
  so the edge channel was closed to cells during global placement and the
  two table channels were allowed 60% instead of 30%. The cells moved into
  the channels and the SRAM gaps, the wires at the worst line stayed at 3,234
  and the route came out at 136,663 edges short.
- ch12-d. The lanes' scan chains carried 130 to 300 wires up the column from
  the south edge, so their ports were moved under the lanes, to climb on the
  free M7 tracks. The router kept them in the column (132 to 303 wires) and
  the route was unchanged, 117,003 edges short.
- ch12-g (after ch12-f below). The remaining SRAM outputs ran from each SRAM
  to its bank's registers, which the placer had put up to 250 um away, so
  each bank's registers and their logic (12,044 cells) were fenced in the
  rows of its SRAM. The channels beside the SRAMs filled and the route came
  out at 203,689 edges short, with setup at placement at -321.7 ps.

None of the flow measures helped, and none is kept.

Two RTL changes measured as netlist edits
-----------------------------------------

The two maintenance buses were taken out of the netlist before global
placement, to measure what the column would carry without them. These runs
are not designs: the edits leave logic without inputs.

- ch12-e. The loads of the flow banks' SRAM outputs outside the banks (1,096
  pins of the read multiplexer) were disconnected, which stands for a
  maintenance read chain through the banks. The SRAM outputs at the worst line
  fell from 601 to 193, and the route to 47,600 edges short.
- ch12-f. Further, the write data pins of the tunnel and flood SRAMs (640)
  were disconnected, which stands for one write bus of 128 bits that the flow
  banks already have. The wires at the worst line fell to 2,492 and the route
  to 3,204 edges short (3,229 tracks over, 1,434 of them on M6), with setup at
  placement at +11.5 ps.

The worst line of run ch12-f is the one through ``u_lane6``, at 90% of its
tracks (2,493 of 2,772), against 78% at 24 um. Run ch12-f then went on through
the clock trees, the repair and the global route stage. The repair added 7,114
buffers and 5,176 hold buffers at stage 9, the first global route left 12,780
edges short and the route after its repair 12,568, with setup at -200.6 ps at
SS and hold at -131.2 ps at FF.

Repeaters over the lanes
------------------------

About 1,160 of the wires left at the worst line of run ch12-f belong to the
crossbar, whose entries stood around the rows of lane 5. Runs ch12-h to
ch12-j, on the netlist of ch12-f, gave each lookup request and response of
the outer lanes a pair of buffers, one in the lane's outer channel and one in
a channel near the middle of the stack, both between 2 and 80 um west of the
lanes' east edge, so that the wire between them could only take the M7 tracks
over the lanes. A first try lost the repeaters to the timing-driven global
placement, which removes buffers that it finds needless. They are now marked
to be kept.

- ch12-h. The repair at detailed placement buffered the long wires with cells
  that it put in the table column, which drew the wires back into it. The
  route came out at 114,011 edges short.
- ch12-i. The wire between the two repeaters was kept from the repair. Up to
  465 wires ran on M7 over the lanes and the lines through lanes 1 to 3 fell
  from 66 to 77% to 62 to 71%, but the entries stayed around lane 5, whose
  line rose to 98%, and the route came out at 44,491 edges short.
- ch12-j. The middle repeaters moved to the channels around the entries'
  rows (between lanes 4 and 5 for lanes 0 to 3, between lanes 5 and 6 for
  lanes 6 and 7). Up to 526 wires ran over the lanes, the lines from lane 0 to
  lane 4 were at 37 to 76%, and the line through ``u_lane5``, where the
  requests, the bank results and the entries meet (559 request wires and 490
  result wires), at 96%. The route came out at 24,872 edges short, and setup
  at placement at -2.7 ps.

The repeaters take the load off the lines that they cross but bring it all to
the crossbar's rows, so they are no fix by themselves.

Three more runs on the netlist of ch12-f tested the other large groups and
the cell spread:

- ch12-k. The scan chains of the lanes still carried 156 to 248 wires at the
  lines south of lane 3, so their ports went to the west end of the south
  edge (x 1 to 40 um), to climb the empty west edge channel. The router took
  them east along the south edge channel and up the column as before (156 to
  248 wires), and the route came out at 11,558 edges short, most of the new
  overflow horizontal in the south edge channel.
- ch12-l. To test whether a compact crossbar needs fewer wires than the
  placer's spread one, the lanes' crossbar ports and the logic that serves
  them (15,374 cells) were fenced in one band of the column between y 290 and
  510 um, around the middle of the banks, leaving out the clock generator's
  channel. The lines in the band went to 92 to 107%, and the route came out
  at 165,778 edges short, with setup at placement at -323.7 ps.
- ch12-m. Run ch12-f still had 38% of the top's cell area in the east edge
  channel, so the measure of ch12-c (edge channel closed, table channels at
  60%) was tried again with the column's wires lower. The cells moved into
  the channels and the SRAM gaps, the worst line stayed at 91%, and the
  horizontal overflow rose (M2, M4 and M6 near 7,000 tracks over each), 27,033
  edges short.

Results
-------

========== ============================================ ========== ========== ===========
Run        Change                                       Setup at   Worst line Edges short
                                                        placement  (share)
========== ============================================ ========== ========== ===========
ch12-a     present flow at 12 um                        +42.4      100%       116,480
ch12-b     crossbar ports in the lane channels          +46.8      115%       492,697
ch12-c     east edge closed, channels at 60%            +33.5      101%       136,663
ch12-d     scan ports under the lanes                   +54.9      99%        117,003
ch12-e     no maintenance read multiplexer (edit)       +18.1      99%        47,600
ch12-f     and no table write data (edit)               +11.5      90%        3,204
ch12-g     ch12-f with the banks fenced at their SRAMs  -321.7     107%       203,689
ch12-h     ch12-f with lookup repeaters over the lanes  +47.7      106%       114,011
ch12-i     ch12-h with the repeated wires kept          +48.6      98%        44,491
ch12-j     ch12-i with the middle repeaters moved       -2.7       96%        24,872
ch12-k     ch12-f with scan ports at the south-west     +19.7      90%        11,558
ch12-l     ch12-f with the crossbar in one band         -323.7     107%       165,778
ch12-m     ch12-f with the east edge closed             +25.2      91%        27,033
ch24       present flow at 24 um                        +32.4      78%        12
========== ============================================ ========== ========== ===========

.. image:: ../doc/images/top_12um_vertical_use.png

The picture shows the use of the vertical tracks, from blue (empty) through
yellow (full) to red (over), on runs ch12-a, ch12-f and the 30 um placement of
the main build, from left to right, with the lanes and SRAMs outlined.

Not run
-------

No 12 um layout went through the detailed route. The RTL changes were not
made, and ch12-e and ch12-f stand for them by removing their buses without
adding the read chain that change 1 brings, 129 wires at every line. The
crossbar change that the plan leaves open was neither designed nor run. The
congestion reports list their first 20,000 edges only, and the flow's own
check counts those lines, so its count reads 20,000 on run ch12-a.
