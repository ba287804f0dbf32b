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
(8,071 um2 with scan flops) the lane is 168.966 x 85.590 um with a core of
166.806 x 83.430 um, and the top die is 285.552 x 792.180 um (see Lane layout,
Top layout and the run records). The lane's outline is fixed at RTL freeze.
We judge the 58% at the floorplan, on the cell area of the synthesized netlist
with every flop counted as its scan twin, because the outline is derived from
that area and is fixed at RTL freeze. The cells that the layout adds later
(taps, port buffers, the clock trees and the hold and timing repairs) are not
budgeted in it. Run lane-8 reads 58.0% at the floorplan and 69.1% of the core
routed, fill left out (record "Lane utilization by stage"), and both figures
are reported.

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

Each column holds one 128-bit half of each tunnel copy, one flood copy and four
flow banks. The two SRAMs of tunnel copy A stand side by side at the north, in
the rows of lanes 0 to 3, and those of copy B at the south. Flood copy A is in
the western column near the north end, flood copy B in the eastern column near
the south end, and the flow banks fill the middle of both columns.

Layers.

- Lanes route on M1 to M6, the top on M1 to M7. M8 and M9 carry power only.
- One third of the M7 tracks over the whole die is reserved for the chip's host
  DMA bus, which crosses the block. M7 runs north to south at a 64 nm pitch, so
  the planned die width has 3,163 tracks, of which 1,054 are reserved. The
  floorplan draws them as M7 routing blockages in regular stripes (planned 40
  tracks, 2.56 um, in every 120), and the top's abstract leaves them free.
- The clock trunks and the north-south buses of the top use M5 and the other
  two thirds of M7. Over a column (16.72 um) that is 348 M5 tracks and 174 free
  M7 tracks.

Pins. Lane pins on the east edge sit on M4 and M6, in the order of the channel
logic they meet, with both lane clock pins side by side.

================ ====== ================================================================ ======
Edge             Layers Ports                                                            Pins
================ ====== ================================================================ ======
top, west        M4, M6 ``rxL_*``, 179 per lane, in the rows of lane L                    1,432
top, east        M4, M6 ``txL_*``, 179 per lane, in the rows of lane L                    1,432
top, south       M5     clocks, resets, ``scan_mode``, ``scan_en``, 72 + 72 scan           151
lane, west       M4, M6 ``rx_*``                                                         179
lane, east       M4, M6 ``tx_*`` (179), table side (604), clocks, resets and scan (22)    805
================ ====== ================================================================ ======

The lane's east edge of 60 um has 1,250 M4 and 937 M6 tracks, so its 805 pins
take 37% of them.

Table column wiring
-------------------

Every wire between the lanes and the tables, and between the tables, runs
north and south in the table column, between the lanes' east edge and the
die's east edge. Over a lane the top owns M7 alone, and a wire reaches those
tracks only from a lane channel. The lanes' table pins stand on their east
edges and the SRAM pins on the columns' west edges, so the router keeps the
column's wires on the column's own tracks. This section counts tracks and
wires at 12 um channels and gives the changes that make the wires fit. The
figures come from the record "Top floorplan with 12 um table channels" (runs
ch12-a to ch12-m and ch24, and the 30 um placement of the main build), counted
on horizontal lines through the middle of each lane and channel.

With every channel at 12 um the die is 12 + 169.128 + 12 + 16.72 + 12 + 16.72 +
12 = 250.568 um wide and 8 x 85.590 + 9 x 12 = 792.72 um high, 198,630 um2
against the goal of 198,700 um2. The flow's grids make it 249.264 x 792.180 um
(197,462 um2).

Tracks. The free vertical tracks at a lane's row, after the DMA stripes, the
supply straps and the SRAM obstructions (run ch12-a):

=============================== ========= ===== ===== ========== ===========
Region                          Width     M3    M5    M7         All
=============================== ========= ===== ===== ========== ===========
east channel                    12 um     326   214   101        641
SRAM column, beside an SRAM     16.72 um  0     304   124 to 145 428 to 449
SRAM column, between SRAMs      16.72 um  465   304   124 to 145 893 to 914
channel between the columns     12 um     319   206   100        625
east edge channel               12 um     331   218   80         629
table column                    68.66 um                         2,772 to 3,237
one lane                        169.13 um             1,367      1,367
=============================== ========= ===== ===== ========== ===========

A 12 um channel has 333 M3, 250 M5 and 187 M7 tracks. The M5 straps take one
M5 track in seven, and the DMA stripes and the M7 straps leave 101 M7 tracks.

M7 over the lanes. A lane is 2,642 M7 tracks wide. The DMA stripes take a
third of them (881) and the M7 supply straps about 394, which leaves 1,367 to
the top at every line, nearly half as many as the whole table column has.
Without repeaters no run at 12 um used more than 126 of them. Fencing the
crossbar's lane ports in the lane channels under them (run ch12-b) and moving
the scan ports under the lanes (run ch12-d) did not bring the column's wires
onto them. Repeater pairs in the lane channels did, up to 526 wires (change 3
below). The DMA stripes and the M7 straps stay as they are.

Wires. At 12 um the worst line, through ``u_lane3``, carries 3,250 vertical
wires against 3,237 tracks, and every line from lane 2 to lane 5 is 92% to 101%
full. The wires hardly depend on the width. What closes the route is the share
of the tracks that they take:

========================= ====================== ============ ==============
Table channels            Wires at the worst     Share of the Gcell edges
                          line                   tracks       short
========================= ====================== ============ ==============
12 um (run ch12-a)        3,250                  100%         116,480
24 um (run ch24)          3,540                  78%          12
30 um (main build)        3,483                  67%          0
========================= ====================== ============ ==============

We therefore plan the column for at most 75% of the tracks at every line,
2,080 to 2,430 wires at 12 um. The wires at the worst line of run ch12-a, by
what they carry:

=============================================== ====== =======================
Wires at the line through ``u_lane3``           ch12-a Run ch12-f
=============================================== ====== =======================
flow bank SRAM outputs                          601    193 and the read chain
maintenance write data, replies, addresses      555    293
crossbar logic fed by the entries               482    534
lookup requests                                 364    395
configuration requests                          367    356
flow bank results                               236    229
tunnel and flood responses                      191    195
scan chains of the lanes                        130    156
lookup responses, egress and the rest           324    186
all                                             3,250  2,492 and the read chain
=============================================== ====== =======================

The right column is run ch12-f, which removes the two maintenance buses from
the netlist. The maintenance engine's buses, not the crossbar, are the largest
part of the load.

Change 1, maintenance read chain (RTL). Today the eight banks' SRAM outputs,
1,024 wires, run to one 8:1 multiplexer in ``hpe_lookup_xbar``
(``maint_read_entry``), which stands at ``hpe_maint`` near the north end. Each
``hpe_flow_bank`` gets a 129-bit read chain input and output (read data and hit
bit). A bank passes the chain on and ORs its own read data into it in the cycle
after its maintenance read. The chain starts at the southern bank row and takes
both banks of a row before the next row, 3 and 7, 2 and 6, 1 and 5, 0 and 4, so
it crosses each line once, and ends in ``u_maint.read_data`` at the north. It
keeps the present timing, since the SRAM read and at most eight OR stages with
550 um of wire fit the one ``clk_tbl`` cycle before the read register. The cost is 129
AND-OR gates per bank, and the chain's order must survive synthesis, so each
bank's gates stay behind its own output port. Measured without the chain's own
129 wires, the route at placement fell from 116,480 gcell edges short to 47,600
(run ch12-e).

Change 2, one maintenance write bus (RTL). Today ``hpe_maint`` drives a 128-bit
flow entry to the eight banks and a 256-bit table word to the tunnel and flood
copies, each over the whole column. Both go onto the 128-bit bus of the flow
banks. A tunnel copy is already two 256x128 SRAMs, so a tunnel write takes two
``clk_tbl`` cycles, the low SRAM and then the high SRAM, and a flood write
takes the low 64 bits. The maintenance engine reserves both cycles on both
copies, so that no lane reads a half-written entry. A tunnel write then costs
the lanes one slot more than today, which the line-rate figure, stated without
configuration traffic, does not see. The Interface specification (section Where
requests meet) then writes both copies in the same two ``clk_tbl`` cycles, and
a read still returns the old or the new entry whole. Measured together with
change 1, again without the chain, the route at placement fell to 3,204 gcell
edges short, and the worst line (through ``u_lane6``) to 90% of its tracks (run
ch12-f).

Change 3, still open. Changes 1 and 2, with the chain's 129 wires, leave the
worst line near 95%, against the 75% that we plan for. About 1,160 of the
2,492 wires at the line through ``u_lane3`` in run ch12-f belong to the
crossbar (entry logic 534, lookup requests 395, bank results 229), whose
entries the placer puts around the rows of lane 5 (mean y 200 to 265 um).
Four flow measures on the netlist of run ch12-f did not take them off the
column:

- Each bank's registers fenced in its SRAM's rows (run ch12-g): the channels
  beside the SRAMs filled, 203,689 gcell edges short.
- A repeater pair on each lookup request and response of lanes 0 to 2 and 5
  to 7, one in the lane's outer channel and one in a channel beside the middle
  of the stack, both under the lanes' east half, with the wire between them
  kept from the repair (run ch12-i). Up to 465 wires ran on the M7 tracks over
  the lanes and the northern lines fell to 62% to 71%, but the crossbar stayed
  in the rows of lane 5, whose line rose to 98%, and the route got worse,
  44,491 edges short.
- The same with the middle repeaters in the channels around the crossbar's
  rows and lanes 0 to 3, 6 and 7 repeated (run ch12-j). The M7 tracks over the
  lanes carried up to 526 wires and the lines from lane 0 to lane 4 fell to
  37% to 76%, but the line through ``u_lane5``, where the requests and the bank
  results meet the entries, stayed at 96%, 24,872 edges short.
- The crossbar's lane ports and the logic that serves them (15,374 cells)
  fenced in one band of the column between y 290 and 510 um, around the
  middle of the banks (run ch12-l). The lines in the band went to 92% to 107%,
  165,778 edges short.

So the last part must come from the crossbar's own structure, whose wires at
the worst line must fall from about 1,160 to about 600. Every arrangement
that we measured brings the lanes' requests and the banks' results together
in one band of the column. Comparing keys at the bank, so that only the
requests (95 bits a lane) and narrow answers (32 bits a lane and half) travel
the column, gives about 380 + 256 = 636 wires at the middle line. It needs
each half's waiting keys beside that half's banks, and the 412 result wires of
a half then still run between its four banks, which span 400 um of its
column. We have not found an arrangement that meets the 600 on paper, and
change 3 is not designed. It may use the two spare cycles of the round trip,
one register stage on each side of the crossbar, 7 cycles in all, and it will
come to the review with changes 1 and 2.

Round trip. Changes 1 and 2 add no register to the lookup path, which stays
at 5 ``clk_tbl`` cycles from the lane's request register to its result
register, against the 7 allowed. The two spare cycles are kept for the
crossbar of change 3.

Lanes. The lanes' pin edges, their pin order and their abstract stay as they
are. None of the changes touches the lane.

Until the changes are made in the RTL and a 12 um layout routes, the flow
keeps the 30 um table channels (Top layout, section Floorplan change). The
changes alter the architecture and are to be reviewed like the plan before
the RTL is changed.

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
skew at ``clk_core`` to ``clk_tbl`` or    20   25   45   45 + 2 x 0.05 x 340 = 79   100    21
``clk_mnt`` crossing pairs
========================================= ==== ==== ==== ========================== ====== ======

The OCV term of a skew is 5% of the unshared tree on each side, about 300 ps
between two registers of one domain and 340 ps between the two trees at a
crossing pair. A crossing pair shares its tree only up to the generator, which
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
12 um on the top's channels. Section Table column wiring gives the changes
that bring the column back to 12 um, two of them to the RTL, and the limit
stays open until they are reviewed, made and routed.

From now on the coverage check runs in CI, and an RTL change needs a reason
from a report, a review or a failing test, named in its commit.
