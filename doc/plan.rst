Hairpin engine plan
===================

The hairpin engine carries VXLAN traffic between virtual machines on one host.
The packet buffer hands it the first 128 bytes of each packet as a header
window on one of eight lanes, while the payload stays in the buffer. A lane
decapsulates the window, looks up the inner destination, and sends one copy per
destination to the egress, either with a rebuilt outer header (tunnel copy) or
with the outer header stripped (local copy). Configuration arrives in band, as
windows with a reserved EtherType, and is answered in band.

The engine is built in ASAP7 at 1.0625 GHz on two levels. The lane partition is
hardened once and placed eight times. The top holds the 14 SRAMs, the lookup
crossbar, the table logic, the maintenance engine and the clock and reset
generation.

============ ============================= ===================================================
Level        Instances                     Planned size
============ ============================= ===================================================
``hpe_lane`` ``u_lane0`` to ``u_lane7``    about 26,000 instances each, no macros
``hpe_top``  one                           about 16,000 instances of its own, 8 lanes, 14 SRAMs
============ ============================= ===================================================

Ports, formats, commands and the effect of each reset are given in the
Interface specification, and the signals between the lane units in the Lane
microarchitecture note. This plan does not repeat them.

Lane
----

A window is written into a slot of the window store as it arrives, eight beats
of 128 bits. The parser and the hashes run on the beats as they pass, the
lookup runs on ``clk_tbl``, and the rewrite builds each copy from the stored
window and a copy descriptor.

========================== ========== ==============================================================
Unit                       Clock      Job
========================== ========== ==============================================================
``hpe_lane_ingress``       core       AXI4-Stream slave, eight beats per window, writes the store
``hpe_window_store``       core       ``WAIT_SLOTS + HELD_WINDOWS`` slots of 8 x (128 + 16) bits
                                      plus ``tuser``, in flops
``hpe_lane_parser``        core       outer Ethernet, one VLAN tag, IPv4 with options or IPv6, UDP,
                                      VXLAN, inner Ethernet, configuration EtherType
``hpe_lane_hash``          core       the two lookup hashes and the UDP source port
``hpe_lane_lookup``        tbl        request register, two lookups in flight with tags, result
                                      register
``hpe_lane_replicate``     core, tbl  flood list walk, split-horizon, tunnel prefetch two copies
                                      ahead
``hpe_lane_rewrite``       core       outer header build or strip, byte alignment of the inner frame,
                                      IPv4 checksum
``hpe_lane_egress``        core       AXI4-Stream master, up to 10 beats per copy
``hpe_lane_config``        tbl        configuration commands to the top, replies back, lane counters
========================== ========== ==============================================================

The rewrite is the critical unit. It must emit copies back to back without an
idle cycle at the worst copy length of 10 beats (74 bytes of outer IPv6 header
with a VLAN tag and 78 bytes of inner frame, 152 bytes), so it is written and
timed first.

The split-horizon decision runs from the lane's ``clk_tbl`` flood-member
register to the ``clk_core`` next-copy state in one ``clk_core`` cycle. It is a
16-bit compare of the member with the source port from ``tuser``, taken as the
member enters the two-deep prefetch, so a skipped member costs neither a tunnel
read nor prefetch lead.

Top
---

========================== ======= ===============================================================
Unit                       Clock   Job
========================== ======= ===============================================================
``hpe_clock_gen``          core    scan source mux, the two dividers, bypass muxes of the divided
                                   roots
``hpe_reset_gen``          each    retiming and distribution of the three resets, and the
                                   registered full-reset decode that loads the dividers
``hpe_lookup_xbar``        tbl     per-lane request registers, arbitration per bank with a
                                   maintenance slot, response routing and pairing
``hpe_flow_bank`` x 8      tbl     one 256x128 SRAM, key compare, 256 hit bits for aging
``hpe_tunnel_table`` x 2   tbl     copy A for lanes 0 to 3, copy B for lanes 4 to 7, two 256x128
                                   SRAMs read together as 256 bits
``hpe_flood_table`` x 2    tbl     copies A and B, one 256x64 SRAM each, four members per word
``hpe_maint``              mnt     configuration commands, two-choice insert, aging sweep, replies
========================== ======= ===============================================================

Hash A addresses banks 0 to 3 and hash B banks 4 to 7, so every lookup reads
one bank in each half. The halves are granted and read independently, and the
top pairs the two results per lane and tag. A bank read answers every request
that waits for the same index, so eight lanes looking up one key cost one read.

``hpe_maint`` writes a tunnel or flood entry into both copies in the same
``clk_tbl`` cycle. It serializes the aging read-modify-write with its commands,
because the SRAMs have no write mask. SRAMs, clock gates, clock muxes and
synchronizers sit behind wrappers (``hpe_sram_256x128``, ``hpe_sram_256x64``,
``hpe_clock_gate``, ``hpe_clock_mux``).

Window timeline
---------------

The table follows one window of a unicast tunnel copy at line rate, with an
outer IPv4 header without a VLAN tag on both sides, so the copy is 8 beats.
Edges are ``clk_core`` edges counted from the edge that accepts beat 0 at the
lane's pins. The spread between the two columns comes from the phase of
``clk_tbl`` and from the wait for the lane's tunnel slot, and it assumes no bank
conflict.

============================================================== ====== =======
Step                                                           Best   Worst
============================================================== ====== =======
beat 0 accepted into the ingress slice                         0      0
beat 0 taken by the ingress, store slot taken                  1      1
beat 3 taken by the ingress, which holds the last key byte     4      4
key register (parser)                                          5      5
hash register, written only on an edge that is not shared      6      7
lane lookup request register (``clk_tbl``)                     7      8
lane lookup result register, five ``clk_tbl`` cycles later     17     18
result taken by the core side                                  18     19
tunnel request register in the lane's slot (wait 0 to 3)       19     26
tunnel entry in the lane, five ``clk_tbl`` edges later         29     36
entry taken by the core side, copy descriptor                  31     38
first beat on ``tx``                                           33     40
eighth beat on ``tx``, store slot freed about then             40     47
============================================================== ====== =======

A unicast tunnel copy therefore takes about 41 ``clk_core`` cycles from its
first beat in to its last beat out. A window with the deepest header (inner
offset 94) has its key three cycles later but a shorter copy, and ends within
two cycles of the worst column.

The lookup-wait part of the store is sized from this life. The slice delays
the slot's allocation as much as the rest of the window, so a slot lives from
edge 1 to edge 47 at most. Windows arrive every 8 cycles, so a slot life of at
most 46 cycles needs ceil(46 / 8) = 6 slots, which allow lives up to 48
cycles. We plan ``WAIT_SLOTS`` = 6.

Note that this leaves no room for a lookup delayed by a bank conflict past the
lane's tunnel slot. Such a window waits for the next slot, 8 cycles later, and
lives up to 54 cycles, which would need a seventh slot. The line-rate run with
random keys decides this, and ``WAIT_SLOTS`` goes to 7 if its figure falls below
1,000.

``HELD_WINDOWS`` counts only flood windows between the start of their list walk
and their last descriptor. Unicast traffic runs at one window per 8 cycles with
``HELD_WINDOWS`` = 1. With 1, the next flood cannot start its walk under the
current one, and the ingress stalls through every flood once the wait part has
filled. We plan 2, within a range of 1 to 3. Each step changes the store by one
slot of 1,184 flops. The value is set once, after the first synthesis, to the
one whose lane comes nearest 26,000 instances, unless that value cuts function.

First synthesis. The lane and the top came out far above their planned sizes
(cells after synthesis at SS, flops included, registers kept by name):

============== ============== ====== =========== ====================================
Level          HELD_WINDOWS   Cells  Flops       Note
============== ============== ====== =========== ====================================
``hpe_lane``   1              37,476 15,384      nearest the plan, but cuts flood rate
``hpe_lane``   2              40,442 16,698      chosen
``hpe_lane``   3              42,580 18,015
``hpe_top``    (own cells)    41,656 9,983       lanes as black boxes
============== ============== ====== =========== ====================================

We set ``HELD_WINDOWS`` = 2. With 1 the lane is nearest 26,000, but its
egress is only about two thirds busy during floods, because the next list walk
cannot start until the last descriptor of the current window. That is below
the 850 M copies/s of the requirements, so 1 would cut function. With 2 the
workload run measures 800 copies per kcycle, the minimum the goal allows.

The planned sizes are corrected to the measured ones: about 40,000 cells per
lane and 42,000 of the top's own. The lane's size is set by the window store,
8 slots of 1,184 flops with two full read ports (about 2,800 cells a slot).
The top's is set by the lookup crossbar (about 20,400 cells: a 72-bit key
compare per waiting request and half, which the combining of equal indexes
needs), the 2,048 hit bits and the per-lane command buffers. Neither level is
padded or cut.

Throughput
----------

Each lane accepts a window every 8 cycles and, at the worst copy length, emits
a copy every 10 cycles.

- The copy rate is 8 x 1.0625 GHz / 10 = 850 M copies/s, against 595 Mpps for
  400G at 64-byte frames.
- The window rate is 8 x 1.0625 GHz / 8 = 1,062.5 M windows/s.
- One lookup per lane every 8 ``clk_core`` cycles is one every 4 ``clk_tbl``
  cycles. Eight lanes make 2 lookups per ``clk_tbl`` cycle, and each reads one
  of the 4 banks in each half, so a bank is busy 2 / 4 = 50% of its cycles.
- A unicast copy of 8 beats needs one 256-bit tunnel read per lane every 4
  ``clk_tbl`` cycles. Four lanes share a tunnel copy, which is then busy in
  every cycle. Each lane therefore owns a fixed slot, ``clk_tbl`` cycle L
  modulo 4, on its half's tunnel and flood copies, and loses nothing to
  arbitration. At 8-beat copies the lane uses all of its slots, at 10-beat
  copies 8 of 10.
- A tunnel read waits up to 3 ``clk_tbl`` cycles for the slot, takes 5
  ``clk_tbl`` edges to reach the lane and one ``clk_core`` cycle into the core
  side, 6 + 10 + 1 = 17 cycles. One 10-beat copy hides 10 of them and two hide
  20, so the prefetch runs two copies ahead.

A maintenance write takes one slot on both copies of a half, so the line-rate
figure is stated without configuration traffic.

The testbench measures both rates and prints each as a ``FIGURE`` line. It
counts from each lane's first steady-state copy or window to its last, not from
reset, and the workload run does not print the window figure.

============== ============================================================= ================================
Run            Traffic                                                       Figure
============== ============================================================= ================================
``workload``   all lanes flooding 10-beat copies, egress always ready        ``copies_per_kcycle``, at least
                                                                             800 (850 M copies/s)
``line_rate``  unicast 8-beat tunnel copies on every lane, random keys and   ``windows_per_kcycle``, at least
               a phase with one destination, no configuration traffic        1,000
============== ============================================================= ================================

The line-rate figure has no margin, because 1,000 per kcycle is exactly one
window per 8 cycles on each lane.

Lookup round trip
-----------------

The requirement allows 7 ``clk_tbl`` cycles from the lane's request register to
its result register without bank conflicts. We plan 5. The arbiter's grant
drives the SRAM address directly, because one ``clk_tbl`` period of 1,882 ps
covers the wire from the farthest lane's top request register.

==== =========================================================
Edge Register
==== =========================================================
0    lane request register
1    top request register beside the lane
2    SRAM address capture
3    bank result register, read data compared with the key
4    top response register beside the lane
5    lane result register
==== =========================================================

The SRAM model gives 218 ps from clock to read data at a single typical corner,
so every SRAM figure here is an estimate. The read and the key compare fit one
``clk_tbl`` cycle with a wide margin. Tunnel and flood reads use the same five
edges.

Clocks and crossings
--------------------

============ ========== =================================== ============= ==================================
Clock        Period     Source                              Uncertainty   Runs
                                                            (setup, hold)
============ ========== =================================== ============= ==================================
``clk_core`` 941.18 ps  port, from the chip PLL             30 ps, 8 ps   lane datapaths, every data port
``clk_tbl``  1882.35 ps divide-by-2 at the top, rises on    40 ps, 8 ps   SRAMs, crossbar, table logic, each
                        alternate ``clk_core`` rising edges               lane's lookup side
``clk_mnt``  3764.71 ps divide-by-4 at the top, rises with  80 ps, 8 ps   maintenance engine
                        ``clk_tbl``
``scan_clk`` 5 ns       port, from the test controller      100 ps, 8 ps  every flop in scan shift
============ ========== =================================== ============= ==================================

The three functional clocks are synchronous, and every path between them is
timed at its real edge relation. A crossing with ``clk_core`` gets one
``clk_core`` period, and a crossing between ``clk_tbl`` and ``clk_mnt`` one
``clk_tbl`` period. We use no multicycle path on a crossing.

An edge where ``clk_core`` and ``clk_tbl`` rise together is a shared edge. The
crossing rule is:

- A ``clk_core`` register that feeds a ``clk_tbl`` or ``clk_mnt`` register is
  written only on an edge that is not shared, and holds its value across the
  next shared edge. The slow side then samples each value exactly once.
- A slow value that the core side must act on once is taken only on an edge
  that is not shared, when the slow register is steady.
- Each lane derives the phase from a ``clk_tbl`` toggle register sampled by
  ``clk_core``. The maintenance side takes it from the divider state.

The rule is also what makes simulation agree with silicon. The simulator treats
a shared edge as one time step in which the divider and the ``clk_core``
registers update, and the ``clk_tbl`` registers triggered by the new divider
output then read the new values of the ``clk_core`` registers. Silicon reads the
old values. Under the rule the old and new values are equal at every shared
edge, so both read the same. Both dividers run on the same source clock, so
``clk_tbl`` and ``clk_mnt`` rise in the same step and the same argument holds
between them. A testbench assertion checks the rule at every crossing register.

Every signal between a lane and the top, other than the data ports, clocks,
resets and scan, is launched and captured on ``clk_tbl``. The ``clk_core`` to
``clk_tbl`` crossings therefore stay inside one lane, between one pair of
matched trees.

Resets
------

The three resets and what each does alone are given in the Interface
specification, section Resets. Each port reset is retimed into its own domain by
two registers at the top and distributed through reset registers, one stage at
the top, with a register for each lane and each reset that the lane takes, and
two more inside a lane.

The minimum length follows from one rule. Every register that a reset clears
must be in reset at one instant, to avoid a domain that has left reset handing a
request to a domain that has not yet entered it. With synchronous resets this
means the port must stay low for the longest path from the port to a cleared
register.

================================ ========================================================== ======
Reset, farthest register         Path                                                       Cycles
================================ ========================================================== ======
``rst_core_n``, lane ``clk_tbl`` 2 retiming, 1 top stage and 2 lane stages in ``clk_core``, 10
state                            up to 3 to cross under the rule, one ``clk_tbl`` edge to
                                 flush
``rst_tbl_n``, ``hpe_maint``     2 retiming and 1 stage in ``clk_tbl`` (up to 6), then two  14
                                 ``clk_mnt`` edges
``rst_mnt_n``, ``hpe_maint``     2 retiming, 1 stage and the clearing edge, four            16
                                 ``clk_mnt`` edges
================================ ========================================================== ======

Four ``clk_mnt`` edges take at most 16 cycles, the first one included, because
``clk_mnt`` rises on every fourth ``clk_core`` edge. We double the longest path
to 32 ``clk_core`` cycles, which leaves four ``clk_mnt`` periods for reset stages
added during layout without a change to the specification. The testbench holds
each reset for exactly 32 cycles, alone and together.

The lane's ingress slice is cleared by the second lane stage, like the rest of
the core side, and ``rx_tready`` still falls from the first, so the slice adds
no reset stage. ``rx_tready`` is low from the fifth ``clk_core`` edge after
``rst_core_n`` falls at the top's port (two retiming registers, the top stage,
the first lane stage and ``rx_tready`` itself).

Floorplan
---------

The data flow runs west to east in every lane, so the lanes are wide strips
stacked north to south with ``u_lane0`` at the north, all in the same
orientation. Their ingress pins face the die's west edge. East of the stack
stand two columns of seven SRAMs, unrotated, with their pins facing west. The
egress crosses the columns on M5 to M7 above the SRAMs, whose obstruction ends
at M4.

Lane outline. The lane is near 2:1 (width to height) at 58% utilization. From a
cell area A the core area is A / 0.58, the height is sqrt(A / 1.16) and the
width twice that, rounded to rows of 0.27 um and sites of 0.054 um. We plan
about 121 x 60 um, which holds 4,210 um2 of cells. From the first synthesis
(8,079 um2 with scan flops) the lane is 169.128 x 85.590 um with a core of
166.968 x 83.430 um (see Lane layout and the run records). The lane's outline
is fixed at RTL freeze. We judge the 58% at the floorplan, on the cell area of
the synthesized netlist with every flop counted as its scan twin, because the
outline is derived from that area and is fixed at RTL freeze. The cells that
the layout adds later (taps, port buffers, the clock trees and the hold and
timing repairs) are not budgeted in it. Run lane-8 reads 58.0% at the floorplan
and 69.1% of the core routed, fill left out (record "Lane utilization by
stage"), and both figures are reported.

Note that the store alone may not fit this outline. At ``WAIT_SLOTS`` = 6 and
``HELD_WINDOWS`` = 2 it holds 8 x 1,184 = 9,472 flops, which as scan flops of
1.35 x 0.27 um take 3,450 um2, or 82% of the planned cell area. We expect the
first synthesis to give a larger lane, and the die below is derived again from
it.

Die. Channels are at most 12 um wide. They lie between the lanes, at the die
edges, between the stack and the first column, and between the columns. Top
cells (crossbar, bank logic, maintenance) are placed in the channels beside the
pins they serve.

====================== ======================================================== ========
Dimension              Sum                                                      Planned
====================== ======================================================== ========
die width              12 + 121 + 12 + 16.72 + 12 + 16.72 + 12                  202.4 um
die height             8 x 60 + 9 x 12                                          588 um
SRAM column height     6 x 84 (``fakeram_256x128``) + 42 (``fakeram_256x64``)    546 um
space left in a column 588 - 2 x 12 - 546                                       18 um
====================== ======================================================== ========

With the lane of the first synthesis the die is set by the flow's grids, which
round every channel down: lane origins sit on a 0.576 um grid in x and the lane
pitch on 0.192 um in y, the die width on 0.216 um and its height on rows of
0.27 um. At 12 um channels this gives the die below. Every channel comes out
slightly under 12 um, and the die is 249.264 x 792.180 um, 197,462 um2, which
is 1,238 um2 under the area goal of 198,700 um2. The frozen top of 30 um table
channels (section RTL freeze) is 226,209 um2 and misses that goal by 27,509
um2.

=========================== ========== ====================
Part, west to east          Width (um) x (um)
=========================== ========== ====================
west edge channel           11.520     0 to 11.520
lanes                       169.128    11.520 to 180.648
east channel                11.736     180.648 to 192.384
west SRAM column            16.720     192.384 to 209.104
channel between the columns 11.504     209.104 to 220.608
east SRAM column            16.720     220.608 to 237.328
east edge channel           11.936     237.328 to 249.264
=========================== ========== ====================

North to south, the south edge channel is 11.904 um, the lane channels 11.946
um (a lane pitch of 97.536 um) and the north edge channel 11.934 um. Lane L
stands from y = 11.904 + (7 - L) x 97.536 um, 85.590 um high.

Each column holds one 128-bit half of each tunnel copy, one flood copy and four
flow banks. The two SRAMs of tunnel copy A stand side by side at the north, in
the rows of ``u_lane0``, and those of copy B at the south, in the rows of
``u_lane7``. Flood copy A is in
the western column near the north end, flood copy B in the eastern column near
the south end, and the flow banks fill the middle of both columns. The flow
stacks each column from the top of ``u_lane0`` down with equal gaps of 37.057
um, which at 12 um puts the SRAMs here (y in um, bottom to top):

===== ============== ================ ============== ================
Place West column    y (um)           East column    y (um)
===== ============== ================ ============== ================
1     tunnel A low   696.24 to 780.24 tunnel A high  696.24 to 780.24
2     flood A        617.14 to 659.14 bank 4         575.14 to 659.14
3     bank 0         496.03 to 580.03 bank 5         454.03 to 538.03
4     bank 1         374.93 to 458.93 bank 6         332.93 to 416.93
5     bank 2         253.82 to 337.82 bank 7         211.82 to 295.82
6     bank 3         132.72 to 216.72 flood B        132.72 to 174.72
7     tunnel B low   11.62 to 95.62   tunnel B high  11.62 to 95.62
===== ============== ================ ============== ================

Every SRAM has its pins on its west edge, on M4. On a ``fakeram_256x128`` the
read data lie 0 to 36.6 um above its bottom, the write data 39.2 to 75.8 um and
the address and controls 78.4 to 83.6 um. On a ``fakeram_256x64`` they lie 0 to
18.2, 19.1 to 37.2 and 38.2 to 41.7 um.

Layers.

- Lanes route on M1 to M6, the top on M1 to M7. M8 and M9 carry power only.
- One third of the M7 tracks over the whole die is reserved for the chip's host
  DMA bus, which crosses the block. M7 runs north to south at a 64 nm pitch
  from x = 0.016 um, so the 12 um die has 3,895 tracks. The floorplan draws the
  reservation as M7 routing blockages: counted from the west edge, the first 40
  tracks of every 120 (2.56 um in 7.68 um). The last period holds 55 tracks and
  gives its first 40, so 1,320 tracks are reserved (33.9%). The top's abstract
  leaves them free.
- Two M7 supply straps of 0.544 um stand in the free part of every period. Over
  a lane (x 11.52 to 180.648, 2,643 tracks) the stripes take 881 tracks and
  the straps and their spacing about 395, which leaves 1,367 tracks to the
  top's signals. The stripes and straps stay as they are in every change
  below.
- The clock trunks and the north-south buses of the top use M3, M5 and the
  free M7 tracks. M7 over the lanes is reached only from a lane channel or an
  edge channel, since the lanes own M1 to M6.

Pins. Lane pins on the east edge sit on M4 and M6, every second track, in the
order of the channel logic they meet, with both lane clock pins side by side
(Lane layout, section Pins). The bands below are those of the lane's abstract
of run lane-10, measured from the lane's south edge.

================ ====== ================================================================ ======
Edge             Layers Ports                                                            Pins
================ ====== ================================================================ ======
top, west        M4, M6 ``rxL_*``, 179 per lane, in the rows of lane L                    1,432
top, east        M4, M6 ``txL_*``, 179 per lane, in the rows of lane L                    1,432
top, south       M5     ``clk_core``, ``scan_clk``, three resets, ``scan_mode``,            283
                        ``scan_en``, 138 ``scan_in`` and 138 ``scan_out``
lane, west       M4, M6 ``rx_*``                                                         179
lane, east       M4, M6 ``tx_*`` (179), table side (604), clocks, resets, ``scan_mode``, 821
                        ``scan_en`` (6) and 32 scan
================ ====== ================================================================ ======

The lane's east edge of 85.59 um has 1,783 M4 and 1,337 M6 tracks, so its 821
pins take 26% of them.

=========================================== ===== ============
Lane east-edge band                         Pins  Height (um)
=========================================== ===== ============
``tx_*``                                    179   66.3 to 82.4
clocks, resets, ``scan_mode``, ``scan_en``  6     65.8 to 66.3
``lk_req_*`` and ``lk_rsp_*``               129   56.6 to 65.7
``tf_slot``, ``tn_req_*``, ``tn_rsp_valid`` 11    50.0 to 52.5
``tn_rsp_data``                             256   25.5 to 52.0
``fl_req_*`` and ``fl_rsp_*``               74    18.0 to 25.5
``cf_req_*`` and ``cf_rsp_*``               134   9.0 to 18.0
``scan_in`` and ``scan_out``                32    1.2 to 4.2
=========================================== ===== ============

Table column wiring
-------------------

Every wire between the lanes and the tables, and between the tables, runs
north and south in the table column, between the lanes' east edge and the
die's east edge, unless a lane channel takes it over the lanes, where the top
has M7 alone. The lanes' table pins stand on their east edges and the SRAM
pins on the columns' west edges, so without such a channel the router keeps
every wire of the column on the column's own tracks. This section counts the
column's tracks and wires at 12 um channels and gives four changes that make
the wires fit. Measured figures come from the record "Top floorplan with 12 um
table channels" (runs ch12-a to ch12-m and ch24, and the 30 um placement of
the main build). Wires are counted on the horizontal line through the middle
of each lane, which we call the line of that lane.

Place and tracks
~~~~~~~~~~~~~~~~

The die at 12 um channels, its lane rows and its SRAM places are those of
section Floorplan. The line of ``u_laneL`` lies at y = 54.70 + (7 - L) x 97.536
um, and on it each SRAM column stands either beside an SRAM or in a gap:

=========== ====== ============ ============= ======
Line        y (um) West column  East column   Tracks
=========== ====== ============ ============= ======
``u_lane0`` 737.45 tunnel A low tunnel A high 2,729
``u_lane1`` 639.92 flood A      bank 4        2,729
``u_lane2`` 542.38 bank 0       gap           3,194
``u_lane3`` 444.84 bank 1       gap           3,194
``u_lane4`` 347.31 gap          bank 6        3,194
``u_lane5`` 249.77 gap          bank 7        3,194
``u_lane6`` 152.24 bank 3       flood B       2,729
``u_lane7`` 54.70  tunnel B low tunnel B high 2,729
=========== ====== ============ ============= ======

The free vertical tracks of each region, after the DMA stripes, the supply
straps and the SRAM obstructions, were counted in run ch12-a. The counting
took each channel as 12 um wide, so we scale the channels' counts to their
widths at the flow's grid:

=========================== ========== ===== ===== ========== ==============
Region                      Width (um) M3    M5    M7         All
=========================== ========== ===== ===== ========== ==============
east channel                11.736     319   209   99         627
SRAM column beside an SRAM  16.72      0     304   124 to 145 428 to 449
SRAM column in a gap        16.72      465   304   124 to 145 893 to 914
channel between the columns 11.504     306   197   96         599
east edge channel           11.936     329   217   80         626
=========================== ========== ===== ===== ========== ==============

A line with SRAMs beside it in both columns then has 2,729 tracks (taking the
mean of each range), and a line with a gap in one column 3,194.

Over a lane the top has 1,367 free M7 tracks at every line (section
Floorplan, Layers). A wire reaches them only from a lane channel or an edge
channel, whose horizontal layers hold 331 M2, 248 M4 and 186 M6 tracks in
11.946 um. The M2 rails of the rows and the M6 straps leave about 700 of
them.

Target
~~~~~~

The wires hardly depend on the channel width. What closes the route is the
share of the tracks that they take:

========================= ====================== ============ ==============
Table channels            Wires at the worst     Share of the Gcell edges
                          line                   tracks       short
========================= ====================== ============ ==============
12 um (run ch12-a)        3,250                  100%         116,480
24 um (run ch24)          3,540                  78%          12
30 um (main build)        3,483                  67%          0
========================= ====================== ============ ==============

We plan the column for at most 75% of its tracks at every line, and M7 over the
lanes for at most 75% of its free tracks. The counts below are bus counts from
the RTL. A bus counts its width at every line that separates its ends, and a
pin band cut by the line counts the share of its pins on the far side. In run
ch12-f the groups whose ends are fixed measured 1,569 wires at the line of
``u_lane3`` against 1,437 from their buses, 9% more, and at most 69 wires more
in one group (the maintenance write data, replies and addresses, 293 against
224). We therefore add 25% to every count before taking its share. The
allowance does not cover logic that the placer spreads across lines, so every
unit of the column gets a fixed place below.

A 12 um layout counts as routed when its global route leaves at most 50 gcell
edges short (the flow's limit for starting the detailed route), no line of the
column takes more than 75% of its tracks in the router's guides, the east
channel alone takes at most 80% at every line, M7 over the lanes at most 75%,
and the detailed route ends with no violation in the router's count. The east
channel gets a limit of its own because it holds every lane's table pins and
the west column's SRAM pins, and it ran at 98% at the line of ``u_lane3`` in
run ch12-a. The plan gives no estimate for it, and the global route must show
it.

Where the wires were
~~~~~~~~~~~~~~~~~~~~

At 12 um with the present RTL the worst line, through ``u_lane3``, carries
3,250 vertical wires against 3,237 tracks (the tracks of run ch12-a, before
the scaling above):

=============================================== ====== =======================
Wires at the line of ``u_lane3``                ch12-a Run ch12-f
=============================================== ====== =======================
flow bank SRAM outputs                          601    148
maintenance write data, replies, addresses      555    293
crossbar logic fed by the entries               482    534
lookup requests                                 364    395
configuration requests                          367    356
flow bank results                               236    229
tunnel and flood responses                      191    195
scan chains of the lanes                        130    156
lookup responses, egress and the rest           324    186
all                                             3,250  2,492
=============================================== ====== =======================

Run ch12-f removes the two maintenance buses from the netlist, and its worst
line is that of ``u_lane6``, at 2,493 of 2,772 tracks (90%). Its crossbar
stood around the rows of ``u_lane5``. The buses of ch12-f account for about
1,140 wires at the line of ``u_lane6``, and we take the rest to be the
crossbar's logic, which the placer spread across that line. Flow measures
alone did not move the crossbar's wires off the column (runs ch12-b, ch12-g
and ch12-i to ch12-l), because every arrangement that we measured brought all
lanes' requests and all banks' results together in one band of the column.
The changes below therefore take the crossbar apart, and they take the
maintenance engine's wide buses and its command buffers off the column.

Change 1, maintenance read chain (RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Today the eight banks' SRAM outputs, 1,024 wires, run to one 8:1 multiplexer
in ``hpe_lookup_xbar`` (``maint_read_entry``) at ``hpe_maint``. Each
``hpe_flow_bank`` gets a 129-bit read chain input and output (read data and
hit bit). A bank ANDs its SRAM output and hit bit with its own read flag and
ORs them into the chain. The flag is the bank's register of its maintenance
read, so a bank drives the chain only in the cycle after its own read. The
engine issues at most one flow read per ``clk_mnt`` cycle, decoded to one bank,
so at most one bank drives the chain in a cycle, and an assertion checks this
in every testbench run. The cost is 129 AND-OR gates per bank, which stay
behind the bank's own output port so that synthesis keeps the chain's order.

The chain starts at bank 3, takes both banks of a row before the next row (3,
7, 2, 6, 1, 5, 0, 4) and ends in the read register of ``hpe_maint`` at the
north, so it crosses each line once. A west bank's gates stand at its pins in
the east channel and an east bank's in the channel between the columns, so
each step crosses the west column, eight times in all. Each crossing lies
between the two banks' read pins, on M6 over an SRAM or in a gap. The heaviest
stretch of M6 is over bank 1, which also carries the egress of ``u_lane3`` and
``u_lane4`` that crosses there (about 150 wires) and the results of bank 6
(112, change 3). With the chain's 129 that is about 390 of the 1,312 M6 tracks
over an SRAM, 30%.

The read register (``read_data`` of ``hpe_maint``) is clocked by ``clk_tbl``.
A maintenance read is issued for the shared edge, so the SRAM reads at that
edge and the register takes the chain at the next ``clk_tbl`` edge, which is
not shared, and holds it across the next ``clk_mnt`` edge where the engine
reads it. A lookup granted to the same bank at that edge changes the SRAM
output only after its clock-to-output delay, which is the hold side of an
ordinary timed path. At SS the path is the SRAM's clock to read data (218 ps
from a typical-only model, an estimate), eight AND-OR stages (about 280 ps) and
about 770 um of wire, 530 um north and the eight crossings, at 0.5 ps/um with
repeaters (about 390 ps). That is about 920 ps against 1,842 ps (the period
less 40 ps of uncertainty), an estimate until the layout is timed.

Change 2, one maintenance write bus (RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Today ``hpe_maint`` drives a 128-bit flow entry to the eight banks and a
256-bit table word to the four tunnel and flood copies, each over the whole
column. Both go onto one 128-bit bus, which every SRAM's write data pins take.
A flow write uses it as today. A table write needs 256 bits in one SRAM edge,
because the Interface specification writes both copies in one ``clk_tbl``
cycle and a read must return an entry whole. So the bus carries the word's
bits 127:0 in the cycle before the reserved SRAM edge and bits 255:128 in the
cycle of it, each with a strobe. Every tunnel copy holds the first half in a
128-bit register and writes both of its SRAMs at the reserved edge, with the
held half into the low SRAM and the bus into the high one. A flood copy holds
bits 63:0 of the first half in the same way and writes them at the same
edge. Both copies of a table therefore
write in the same ``clk_tbl`` cycle, as the Interface specification states.

The reservation is that of today. ``table_reserve`` is taken in the cycle that
ends on a ``clk_mnt`` edge E, both copies leave out the one ``tf_slot`` strobe
that they would have raised at E, and the reserved SRAM edge is E + 4. The bus
carries bits 127:0 from E + 2 to E + 3 and bits 255:128 from E + 3 to E + 4.
The engine's own registers change only on ``clk_mnt`` edges, so the halves are
selected by a ``clk_tbl`` register of ``hpe_maint`` that follows the copies'
reservation stages, and the word comes from the engine's command register,
which holds for the whole command. A write thus costs each copy one slot, that
of the lane whose read would have reached the SRAM at edge E + 4, one lane of
each half, as today. The engine sends the reply three ``clk_mnt`` cycles after
the reservation, two ``clk_tbl`` edges after the write. No flow write falls in
those cycles, because the engine carries out one command at a time and the
aging sweep waits while a command runs. An assertion checks that the bus
carries one write at a time.

Resets. An entry is written at one edge with both halves, so it is written
whole or not at all. ``rst_tbl_n`` clears the copies' reservation stages, so a
table reset before edge E + 4 writes nothing. ``rst_mnt_n`` leaves the copies'
stages running and the command register holding, so a maintenance reset after
the reservation lets the write finish whole, which the Interface
specification allows for an aborted command. ``rst_core_n`` does not reach the
tables.

Change 3, crossbar stations in the lane channels (RTL and floorplan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hpe_lookup_xbar`` holds two entries per lane, an arbiter per bank and a key
compare per entry and half against its bank's result. We cut it along those
lines into two new units, keeping every register and its next-state logic:

- ``hpe_lookup_station``, one per lane, holds the lane's two entries (tag,
  key, both hashes, the pending, in-flight and ready flags), the combining
  compare of each entry's index with its bank's granted index, the 4:1
  selection of its bank's result, the key compare, the merge of the halves
  and the lane's response register.
- ``hpe_bank_arbiter``, one per bank, holds the round-robin arbiter over the
  sixteen entries with the maintenance slot, drives the SRAM address and
  enable, and sits beside its SRAM's address pins. The bank's result register
  stays in ``hpe_flow_bank`` beside the read pins, and its 256 hit bits go in
  the SRAM gap next to it.

Station L stands in the lane channel north of ``u_laneL``, station 0 in the
north edge channel, spread along x 65 to 180 um under the result bus below.
The lane's lookup pins (56.6 to 65.7 um) reach it up the east channel within
the lane's own rows. A station is about 1,850 cells (the lane's crossbar port
of run ch12-b). At an estimated 0.34 um2 a cell that is about 630 um2, which
fills 12 x 115 um of its channel to 46%. The lane channels' density limit of
15% and the top's 40 um reach from the lanes' east edge change for these
fences alone.

What crosses, and on which wires:

======================== ===== ========================== =====================================
Signal                   Width From, to                   Wires
======================== ===== ========================== =====================================
lookup request, response 129   lane pins, station         east channel in the lane's rows, then
                                                          the lane channel (M2, M4, M6)
arbitration requests     44    station, the four banks    the lane channel, then the column
                               of each half               (M3, M5, M7)
bank result              103   result register, every     the bank's lane channel west, then M7
                               station                    over the lanes
granted index            9     arbiter, every station     as the bank result
hit set                  2     stations, the bank's hit   two OR chains on M7 over the lanes,
                               bits                       from the north and the south, then the
                                                          bank's lane channel
======================== ===== ========================== =====================================

A station's arbitration requests are the valid bit and the 10-bit hash of each
entry and half, 2 x 2 x 11 = 44 wires. A bank result is the valid bit, the key
and bits 101:72 of the entry (103 bits) as today. The banks take these lane
channels, each the one that their read pins face or nearest to them:

==================== =========================================================
Lane channel         Banks
==================== =========================================================
north of ``u_lane2`` bank 4
north of ``u_lane3`` banks 0 and 5
north of ``u_lane4`` banks 1 and 6
north of ``u_lane5`` bank 2
north of ``u_lane6`` bank 7
north of ``u_lane7`` bank 3
==================== =========================================================

The results of an east bank cross the west column at those rows, in a gap for
banks 4 and 5 and on M6 over an SRAM for banks 6 and 7. The read pins of banks
6 and 3 lie across the lines of ``u_lane4`` and ``u_lane6``, so part of their
way to the channel crosses those lines (41 and 48 wires). An arbiter stands at
the top of its SRAM, so the granted index and the hit sets of banks 0, 1, 3, 4
and 7 cross one line on their way between the arbiter or hit bits and the
bank's channel (11 wires each).

On M7 the eight banks' copies of one result bit take neighbouring tracks, and
the flow places each bank's result repeaters in its lane channel at the x of
its tracks, so that each station's selection and compare of that bit stand
beneath them. The bus takes 824 result, 72 index and 16 hit tracks, 912 of the
1,367 free tracks over a lane (67%). These fill 15 periods of the DMA pattern
at 62 free tracks each, about 115 um, x 65 to 180 um. The bus runs from station
7, north of ``u_lane7``, to station 0, so it lies over lanes 0 to 6 and not
over ``u_lane7``. It uses no DMA stripe and no strap track, and neither moves.
Runs ch12-i and ch12-j put up to 526 wires on these tracks once both ends of a
wire stood in lane channels.

Each lane channel then carries, at its east end:

==================== ======= =========== ======= =================
Lane channel         Station Banks       Wires   Share of ~700
==================== ======= =========== ======= =================
north edge channel   0       none        173     25%
north of ``u_lane1`` 1       none        173     25%
north of ``u_lane2`` 2       4           287     41%
north of ``u_lane3`` 3       0, 5        401     57%
north of ``u_lane4`` 4       1, 6        401     57%
north of ``u_lane5`` 5       2           287     41%
north of ``u_lane6`` 6       7           287     41%
north of ``u_lane7`` 7       3           287     41%
==================== ======= =========== ======= =================

A station adds 95 + 34 + 44 = 173 wires and a bank 103 + 9 + 2 = 114. Within
the station its slices also send up to 60 field wires to its response
register, which would take the fullest channel to 65%. The mouth of the
channel north of ``u_lane4`` also holds the clock generator's fence in the
east channel, which these wires pass over on M4 to M6. Within the lane's rows,
between its lookup pins and the channel's mouth, the east channel also carries
the lane's own 129 wires. Counted as below, the line 75 um above each lane's
south edge, which crosses them, is at most 60% full (that of ``u_lane5``).

Cycles. The lookup keeps its five ``clk_tbl`` cycles and their registers:

==== ============================================ ===========================================
Edge Register                                     Path into it (SS, estimate)
==== ============================================ ===========================================
0    lane request register                        in the lane
1    station entry, in the lane channel           lane pin to the station, about 130 um
2    SRAM address and the station's in-flight     station to the arbiter (up to 675 um), round
     flags                                        robin and index selection, the granted index
                                                  back on M7 (up to 780 um), index compare:
                                                  about 1,150 ps
3    bank result register, beside the read pins   SRAM read (218 ps, typical-only model)
4    station response register                    result on M7 (up to 780 um), 4:1 selection,
                                                  72-bit compare and merge: about 690 ps, and
                                                  the hit set back to the bank: about 1,060 ps
5    lane result register                         station to the lane pin, about 130 um
==== ============================================ ===========================================

Wires are taken at 0.5 ps/um with repeaters and the logic from the present
crossbar's paths. The longest path of the four changes runs from a bank result
register through a station's compare and the hit set back to the bank, where
it joins the read chain's hit bit on its way to ``hpe_maint``, about 1,600
ps. Every path fits the 1,842 ps of a ``clk_tbl`` period less its uncertainty,
and these are estimates until the layout is timed. The lane's table-side
budget of 1,255 ps covers the wires into edge 1 and out of edge 4.
Change 3 adds no register to the lookup, tunnel or flood paths, and moves no
register across a clock, so the equivalence checker can compare ``hpe_top``
before and after it, with the registers matched by their new names.

Change 4, command buffers beside the lanes (RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Today every lane's configuration words, 67 wires, run to its command buffer
inside ``hpe_maint`` at the north, so the line of ``u_laneL`` carries those of
the lanes south of it, 469 wires at the line of ``u_lane1``. Each lane's buffer
(five words, with today's rules for first and last words) moves into a unit of
its own, ``hpe_command_buffer``, beside the lane's configuration pins in the
east channel. It tells the engine that it holds a complete command with one
wire. The engine dispatches as today and then fetches the command over a
64-bit AND-OR chain that runs from the buffer of ``u_lane7`` north through the
others to a command register in ``hpe_maint``. A fetch bus of 8 wires (lane,
word, fetch and release) reaches every buffer. The register takes one word at
each ``clk_tbl`` edge that is not a ``clk_mnt`` edge, so it changes only where
the crossing rule allows, and ``command_valid`` rises after the fifth word. A
command then starts ten ``clk_tbl`` cycles later than today. The Interface
specification gives no command latency, so no port changes. The buffers and
the fetch are on the table side, which only ``rst_tbl_n`` resets, so a
maintenance reset during a fetch lets it finish, and the engine then aborts
the command as it aborts a dispatched command today. A fetch runs down
the fetch bus and back up the chain, about 1,300 um of wire and seven AND-OR
stages, about 900 ps at SS (an estimate).

``hpe_maint`` itself stands in the column between flood A and tunnel A (y 660
to 700 um), beside the copy A SRAMs that it reads.

Count at every line
~~~~~~~~~~~~~~~~~~~

Each group of wires has these ends. Heights in a lane are those of the pin
bands in section Floorplan, and a unit beside an SRAM takes the height of the
SRAM pins that it serves.

=========================== ======================== ==========================================
Group                       Width                    Ends
=========================== ======================== ==========================================
tunnel responses            256, a valid per lane    the copy's read pins, and the 25.5 to 52.0
                                                     um band of each of its four lanes
flood responses             64, a valid per lane     the copy's read pins, and the 18.0 to 25.5
                                                     um band of each of its four lanes
tunnel and flood requests   11 a lane to the tunnel  the lane's pins (52.3 and 24.7 um), and
                            copy, 10 to the flood    the copy's address pins
                            copy
write bus                   128 data, 40 address,    ``hpe_maint`` (y 660 to 700 um), and
                            control and status       every SRAM's write data and address pins
read chain                  129                      bank 3's read pins, then each bank's in
                                                     turn, and ``hpe_maint``
flood A read                64                       flood A's read pins and ``hpe_maint``
command chain               64, 8 fetch wires, a     the buffer at each lane's configuration
                            flag per lane            pins (9.0 to 18.0 um) and ``hpe_maint``
replies                     66, a valid per lane     ``hpe_maint`` and each lane's
                                                     configuration pins
arbitration requests        22 per station and half  the middle of the station's channel,
                                                     5.97 um north of its lane, and the
                                                     arbiters of the half, 79.4 um above each
                                                     bank's bottom
bank channels               103 + 9 + 2 per bank     the bank's read pins, arbiter and hit
                                                     bits, and its lane channel
egress                      90 a lane                half of the lane's 179, whose ports
                                                     spread over the lane's height, at its
                                                     own line only
scan chains of the lanes    32 a lane                the lane's scan pins (1.2 to 4.2 um) and
                                                     the south edge
clocks, resets, top chains  80                       every line, as measured at the line of
                                                     ``u_lane3`` in run ch12-f
=========================== ======================== ==========================================

With the four changes, the line of ``u_lane6`` (y 152.24 um, bank 3 and flood
B beside it, 2,729 tracks) carries:

- the tunnel B response, 256 bits and three valids to lanes 4 to 6 from the
  SRAMs below (259), and the flood B response with two valids (66),
- the tunnel requests of lanes 4 to 6 to tunnel B (3 x 11) and the flood
  requests of lanes 6 and 7 to flood B (2 x 10), 53 in all,
- the write bus to tunnel B and flood B (128 bits, 40 address, control and
  status), 168,
- the part of bank 3's read pins below the line on its way into the read
  chain (69), the command chain from the buffers of lanes 6 and 7 (74) and
  the replies on their way to lanes 6 and 7 (68),
- the arbitration requests of station 7 (44), and bank 3's results, granted
  index and hit sets on their way to the channel north of ``u_lane7`` (59),
- the egress of ``u_lane6`` (90), the scan chains of lanes 0 to 5 (192) and
  the clock trunks, resets and top chains (80, as measured in run ch12-f).

That is 1,222 wires, 1,528 with the allowance, 56% of the tracks. Every line,
counted the same way:

=============================== ====== ====== ====== ====== ====== ====== ====== ======
Wires at the line of            lane 0 lane 1 lane 2 lane 3 lane 4 lane 5 lane 6 lane 7
=============================== ====== ====== ====== ====== ====== ====== ====== ======
tunnel responses                90     258    257    167    90     258    259    260
flood responses                 0      65     66     65     0      65     66     65
tunnel and flood requests       33     52     31     10     11     32     53     10
write bus (change 2)            134    168    168    168    168    168    168    14
read chain (change 1)           0      129    129    129    129    129    69     0
flood A read to ``hpe_maint``   0      64     0      0      0      0      0      0
command chain (change 4)        0      79     78     77     76     75     74     73
replies                         0      73     72     71     70     69     68     67
arbitration requests (change 3) 44     220    352    352    352    220    44     0
bank channels (change 3)        0      11     11     11     41     11     59     0
egress                          90     90     90     90     90     90     90     90
scan chains of the lanes        0      32     64     96     128    160    192    224
clocks, resets, top chains      80     80     80     80     80     80     80     80
all                             471    1,321  1,398  1,316  1,235  1,357  1,222  883
with 25%                        589    1,651  1,748  1,645  1,544  1,696  1,528  1,104
tracks                          2,729  2,729  3,194  3,194  3,194  3,194  2,729  2,729
share                           22%    60%    55%    52%    48%    53%    56%    40%
=============================== ====== ====== ====== ====== ====== ====== ====== ======

The worst line is that of ``u_lane1`` at 60%. With 50% added in place of 25% it
would be 73%, so the target holds at twice the allowance, and that line reaches
75% only with 55% added. Without change 4 the line of ``u_lane1`` would carry
1,711 wires (78%). Without change 2 every line from ``u_lane1`` to ``u_lane6``
would carry the 256 wires of the table word as well, and that of ``u_lane1``
would be at 72%, or 87% at twice the allowance. We keep change 2 for that
margin.

Round trip and window life
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup stays at 5 ``clk_tbl`` cycles from the lane's request register to
its result register, against 7 allowed, and tunnel and flood data still
return exactly 4 cycles after their request. The window timeline, and with it
``WAIT_SLOTS`` = 6, therefore stands as it is. The two spare cycles stay
unused, because each one moves the lookup result two ``clk_core`` cycles
later. One would bring the worst window life to 48 cycles, the most that six
slots allow, and two to 50, which would need a seventh slot of 1,184 flops
and a larger lane.

Lanes
~~~~~

The lanes' RTL, outline, pin edges, pin order and abstract stay as they are,
and the lane does not grow. Its lookup pins now meet a station in the channel
north of the lane, and its other table pins meet the column as before.

Open points
~~~~~~~~~~~

The counts rest on each unit keeping its place. The flow must fence the
stations in their lane channels, the arbiters, result registers and hit bits
at their banks, the command buffers beside their lanes and ``hpe_maint`` at
the north. Fences filled their regions in runs ch12-g and ch12-l, so each
fence is sized for at most half of its area. The bit order of the M7 bus must
come from the placement of the result repeaters, and the route must follow
it. Coupling between the bus and a lane's M6 is extracted by neither level.
The stations' registers add leaves of the top's ``clk_tbl`` tree up to 115 um
into the lane channels. The SRAM figures rest on a typical-only model, and the
wire delays and the count's allowance are estimates. A placement and global
route of the 12 um netlist with all four changes must show the acceptance
figures above, and timing at placement must show the paths of change 3.

Until the changes are made in the RTL and a 12 um layout routes, the flow
keeps the 30 um table channels (Top layout, section Floorplan change). The
changes alter the architecture and are reviewed like the plan before the RTL
is changed.

Power
-----

The top has an M8 and M9 mesh over the whole die, fed from the chip's bumps. We
assume a 50 um bump pitch with VDD and VSS alternating, which on the planned die
gives 4 columns by 12 rows of bump sites. The mesh reaches the lanes' M6 pins
and the SRAMs' M4 pins through via stacks placed between the reserved M7
stripes. Lanes use M1 and M2 rails with M5 and M6 straps.

The static drop is limited to 3% per rail and is split between the levels,
since their drops add. The top gets 2% and a lane 1%, which at the slow corner's
0.63 V are 12.6 mV and 6.3 mV.

The SRAM power comes from estimates, 3.5 mW per 256x128 and 2 mW per 256x64
macro, so 12 x 3.5 + 2 x 2 = 46 mW in the two columns, 23 mW in each. A lane's
power is taken from the workload run's activity. At a first estimate of about
15 mW the drop inside a lane is near 0.2%.

Clock trees
-----------

``hpe_clock_gen`` sits at the middle of the east channel of the stack, between
lanes 3 and 4. The path from the south-edge ports to it is common to all three
clocks. A scan mux there selects ``scan_clk`` or ``clk_core`` as the source,
both dividers run on the source, and each divided root has a bypass mux. The
dividers load on a full reset that ``hpe_reset_gen`` decodes in a ``clk_core``
register, because the reset ports are timed to the leaves and the dividers are
clocked at the root. The decode rises once all three resets have been low for
eight ``clk_core`` edges, when the lanes' core sides and the top's table units
are in reset, because the load can drop one ``clk_tbl`` edge. From the
generator three trunks of the same buffers and routes run north and south to
equal-length taps at each lane's clock pins and to the SRAMs and top registers.
SRAM clock pins hang on the ``clk_tbl`` register tree, not on a tree of their
own.

The trunk from the south edge to the northern lane is 294 + 252 = 546 um. At
0.41 ps/um on M7 with LVT buffers at SS it costs 224 ps, and the port buffer,
the source mux and the taps take the rest of the top's 290 ps. The divided
roots start one divider stage later and reach a lane about 100 ps after
``clk_core``, so the lane's ``clk_tbl`` tree, which serves only the lookup side
near the east edge, is built 100 ps shallower. ``clk_core`` gets no added
delay.

========================================= ==== ==== ==== ========================== ====== ======
Budget (SS, LVT clock cells, ps)          Top  Lane Sum  With 5% OCV                Target Margin
========================================= ==== ==== ==== ========================== ====== ======
``clk_core`` insertion                    290  230  520  520 x 1.05 = 546           595    49
``clk_tbl``, ``clk_mnt`` insertion        390  130  520  520 x 1.05 = 546           714    168
skew within a domain                      30   30   60   60 + 2 x 0.05 x 300 = 90   100    10
skew at crossing pairs                    20   25   45   45 + 2 x 0.05 x 340 = 79   100    21
========================================= ==== ==== ==== ========================== ====== ======

The crossing pairs are the ``clk_core`` registers paired with ``clk_tbl`` or
``clk_mnt`` registers. The OCV term of a skew is 5% of the unshared tree on each
side, about 300 ps between two registers of one domain and 340 ps between the
two trees at a crossing pair. A crossing pair shares its tree only up to the generator, which
is why its nominal budget is the smaller one.

Scan and clock gating
---------------------

In mode ``shift`` the source mux selects ``scan_clk``, and the bypass muxes pass
it to the divided roots through a delay equal to the divider's clock-to-output,
so the roots keep one relation in both modes. Every flop shifts on
``scan_clk``, the dividers included, and clock gates are opened by ``scan_en``
on their test enable.

Scan flops replace plain flops after the floorplan, and the chains are stitched
by location after a first global placement. The first synthesis gave 16,698
flops per lane and 9,983 at the top, so there are sixteen chains in each lane
(1,043 or 1,044 flops) and ten at the top (998 or 999), 138 in all, numbered as
in the Interface specification, at most 1,200 flops each. Chains are
ordered by clock tree, a lockup latch is placed wherever a chain changes tree or
partition, and no chain ends on the first stage of a synchronizer. At 200 MHz a
chain of 1,200 flops shifts in 6 us.


Modes and constraints
---------------------

===== ========================== ==================================================================
Mode  ``scan_mode``, ``scan_en`` Clocks
===== ========================== ==================================================================
func  0, 0 (case analysis)       ``clk_core``, ``clk_tbl``, ``clk_mnt``
shift 1, 1 (case analysis)       ``scan_clk`` on every clock pin, including both lane clock ports
===== ========================== ==================================================================

Each mode has its own SDC at both levels, arranged by clock and interface.
Every exception carries a written reason, and none is a blanket. At the top the
port budgets are taken against the mean clock arrival in mode ``func``. Every
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, and all minimum
delays are 0 ps.

Lane source latency. The lane's clock ports carry the top's part of each tree
as source latency, with early and late values per corner. The late value is the
top's part with the 5% late derate, and the early value takes off the top's
skew budget and applies the 5% early derate. The planned values at SS are
below. The FF values come from the top's tree at FF.

============== ========================== ==========================
Lane port      Late (SS)                  Early (SS)
============== ========================== ==========================
``clk_core``   290 x 1.05 = 305 ps        (290 - 30) x 0.95 = 247 ps
``clk_tbl``    390 x 1.05 = 410 ps        (390 - 30) x 0.95 = 342 ps
============== ========================== ==========================

Lane port budgets. The lane's data port budgets are the top's budgets plus the
top's wire between the die edge and the lane pin. On the west side that wire
crosses one 12 um channel, and we allow 20 ps. On the east side it crosses the
two columns and three channels, 69 um above the SRAMs, and we allow 45 ps with
one buffer. The rest of the period, less the 30 ps uncertainty, is left to the
lane. These values are planned, and the constraints set the final ones.

================== ========== ============= =========== ================
Lane port          Top budget Top allowance Lane budget Left in the lane
================== ========== ============= =========== ================
``rx_*`` in        425 ps     20 ps         445 ps      466 ps
``rx_tready`` out  470 ps     20 ps         490 ps      421 ps
``tx_*`` out       470 ps     45 ps         515 ps      396 ps
``tx_tready`` in   425 ps     45 ps         470 ps      441 ps
================== ========== ============= =========== ================

Every lane input other than the clocks and scan ports meets a register within
two cells, and every output leaves a register (Lane microarchitecture, section
Port registers). The lane's own setup and hold times at a pin then come from
its clock tree and the hold delay that its repair adds, not from logic, which
leaves the top's wire a window in which to meet both. The ingress has a
register slice of two entries for this, which adds one cycle before the window
store and keeps the rate at a beat per cycle.

The table-side ports run on ``clk_tbl``, between one lane register and a top
register. The top's side includes the 256-bit tunnel response, which runs
across the rows of four lanes, so we give the top two thirds of the period and
the lane one third. Every table-side port gets an input or output delay of
1,255 ps, which leaves 627 ps in the lane before the 40 ps uncertainty
(planned). ``rst_core_n`` comes from a register of the top for each lane, on
the top's ``clk_core`` tree, and gets the ingress budget of 445 ps. The top
then has about 400 ps from that register to the pin, and the lane's first reset
register takes the port on an ordinary leaf. Minimum delays stay at 0 ps on
every lane port, which is the safe side for hold because the top's wire only
adds delay.

RTL freeze
----------

The RTL is frozen as of the commit that adds this section. The testbench
reaches 98.8% of the RTL's lines and 98.3% of its branches (all twelve runs,
before the last aging phase was added), the mutant check passes with 29 of 30
and 16 of 20 caught, and the last RTL changes before the freeze came from
failing checks (unknown egress outputs after reset, and a crossing assertion
that fired before the first reset).

The outlines are fixed with it. They follow from the measured cell area with
scan flops (8,079 um2) at 58% utilization of the lane core and near 2:1, and
from the top's floorplan around eight lanes and two SRAM columns:

======= ======================= ============ ===============================
Level   Die                     Area         Derivation
======= ======================= ============ ===============================
lane    169.128 x 85.590 um     14,476 um2   core 166.968 x 83.430 um, 309 rows
top     285.552 x 792.180 um    226,209 um2  lane width, two edge channels of 12 um,
                                             two table channels of 30 um and two
                                             SRAM columns of 16.72 um; eight lane
                                             heights plus nine channels of 12 um
======= ======================= ============ ===============================

The top die was 249.264 um wide at freeze, with every channel at 12 um. The
table column's wires did not fit the two table channels at that width, which
are now 30 um (Top layout, section Floorplan change). This breaks the limit of
12 um on the top's channels. Section Table column wiring gives the four changes
that bring the column back to 12 um, all of them to the RTL and one also to the
floorplan, and the limit stays open until they are reviewed, made and routed.

From now on the coverage check runs in CI, and an RTL change needs a reason
from a report, a review or a failing test, named in its commit.
