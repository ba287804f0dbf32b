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
``hpe_window_store``       core       eleven slots (``WAIT_SLOTS`` = 8 plus ``HELD_WINDOWS`` = 3)
                                      of 8 x (128 + 16) bits plus ``tuser``, in flops
``hpe_lane_parser``        core       outer Ethernet, one VLAN tag, IPv4 with options or IPv6, UDP,
                                      VXLAN, inner Ethernet, configuration EtherType
``hpe_lane_hash``          core       the two lookup hashes and the UDP source port
``hpe_lane_lookup``        tbl        request register, two lookups in flight with tags, result
                                      register
``hpe_lane_replicate``     core, tbl  flood list walk with the next list's first word read ahead,
                                      split-horizon, tunnel prefetch two copies ahead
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

The table follows a unicast window whose copy is a tunnel copy, with an outer
IPv4 header without a VLAN tag on both sides, so the inner frame starts at byte
50 and the copy is 8 beats. Edges are ``clk_core`` edges counted from the edge
that accepts beat 0 at the lane's pins. Each figure is the least or the
greatest over the windows of a run, so a column need not be the path of one
window. The runs are of ``tests/timeline/run_timeline.sh``, at commit b9e577c on
the RTL of commit 8f95f3f, again at commit d9c0d58, and on the RTL of commit
8cfbc0c with eleven store slots, which all gave the same figures at every step
(records "Window timeline" and "Mends for three more RTL faults" in the runs):

- Alone. 32 windows on each lane in turn, each sent after the copy before it
  has left. Every lookup is answered 5 ``clk_tbl`` cycles after its request,
  and the spread comes from the phase of ``clk_tbl`` and from the wait for the
  lane's tunnel slot.
- Line rate. 8,000 windows back to back on every lane, keys drawn at random
  from 256 flow entries, seeds 1 to 3, the first 100 windows of each lane left
  out. Bank conflicts hold a lookup for up to 15 ``clk_tbl`` cycles from the
  request register to the result register.

================================================== ======= ======= ========= =========
Step                                               Alone   Alone   Line rate Line rate
                                                   best    worst   best      worst
================================================== ======= ======= ========= =========
beat 0 accepted into the ingress slice             0       0       0         0
store slot taken as the ingress spare              earlier earlier -7        0
beat 0 taken by the ingress, written to its slot   1       1       1         1
key register complete                              5       5       5         5
hash registers hold the key's hashes               6       6       6         6
window record queued for the lookup side           10      10      10        10
lane lookup request register (``clk_tbl``)         12      13      13        29
lane lookup result register                        22      23      23        43
result taken by the core side                      23      24      24        44
tunnel request register in the lane's slot         26      33      35        53
tunnel entry register in the lane                  36      43      45        63
copy descriptor taken by the rewrite               37      44      46        64
first beat on ``tx``                               43      50      52        70
store slot freed                                   44      51      53        71
eighth beat on ``tx``                              50      57      59        77
================================================== ======= ======= ========= =========

A window alone therefore takes 50 to 57 cycles from its first beat in to its
last beat out, and a window at line rate 59 to 77. A window alone finds its
spare slot taken long before, when the window ahead of it started. The lookup
waits for the window record, which is queued after beat 7 because the window's
kind (VXLAN, configuration, exception or malformed) is known only then. A
deeper header completes its key later but still before the record, so the rest
of its timeline is the same. With the deepest header (VLAN tag and IPv4
options, inner offset 94) the ``deep`` run gives the key at edge 8, a copy of 6
beats, and the slot freed at edge 41 to 48.

At line rate the lane's tunnel slot comes once in 8 cycles, which is exactly
the window rate. A window whose lookup a bank conflict holds past the slot
takes the next one, and every later window is then one slot behind as well,
because each slot is already taken by the window before. The delay stays
until windows stop arriving, so the worst figures are set by the longest bank
conflict of the run, and they differ by seed: the latest slot release is
edge 71 with seed 1 and edge 67 with seeds 2 and 3.

Store slots
~~~~~~~~~~~

The ingress takes a window's slot ahead of the window, as its spare (Lane
microarchitecture, section Units and their signals), and the rewrite frees the
slot when it has read the window's last store beat, six cycles before the
eighth beat leaves on ``tx``. A unicast window can take any free slot, the
``HELD_WINDOWS`` slots included.

Windows are accepted every 8 cycles. For the window accepted at edge 8k to
start without a stall, its spare must be taken by edge 8k, so the slot must
have been freed by edge 8k - 1. The window m places ahead, accepted at edge
8(k - m), still holds its slot at that edge if its own release edge F, counted
from its beat 0, is 8m or later. With every release at edge F_max or earlier,
the store needs 1 + floor(F_max / 8) slots, one for the spare and one for each
earlier window still held.

The store is sized for the longest lookup that the bank arbitration allows,
not for the longest seen in runs. Each flow bank grants the oldest of the
requests that wait for it among the 16 request entries of ``hpe_lookup_xbar``,
two for each lane. A waiting request is granted after at most the 15 other
entries, at one grant per ``clk_tbl`` cycle. In that time the aging sweep takes
at most two more cycles of the bank, because a visit reads and then writes its
entry and the sweep comes back to the same bank only after 32 ``clk_tbl``
cycles (Interface specification, section Registers). A lookup therefore takes
at most 5 + 15 + 2 = 22 ``clk_tbl`` cycles from the lane's request register to
its result register. Where both of the lane's entries complete in the same
cycle, the second waits one more cycle for the lane's response register. The
bound is therefore 23 ``clk_tbl`` cycles, or 46 ``clk_core`` edges.

A window whose lookup takes that long then passes the later steps of the table
above with the table's own offsets between them:

============================================ ==== ==============================
Step                                         Edge Edges after the step before
============================================ ==== ==============================
lane lookup request register                 13   latest alone
lane lookup result register                  59   46
result taken by the core side                60   1
tunnel request register in the lane's slot   69   3 to 9 (26 - 23 and 33 - 24
                                                  alone)
tunnel entry register in the lane            79   10
copy descriptor taken by the rewrite         80   1
first beat on ``tx``                         86   6
store slot freed                             87   1
eighth beat on ``tx``                        93   6
============================================ ==== ==============================

Such a lookup takes a later tunnel slot, and the windows behind it take later
slots as well, because each slot is already taken by the window ahead (section
Window timeline). Each of them is still released at the same edge from its own
beat 0, since the slot and the windows both come once in 8 cycles. The slip
therefore does not add up over conflicts, and it grows only where a later
lookup is itself held longer.

Keys that load one bank with more than one lookup per ``clk_tbl`` cycle for
long exceed what the banks serve, and no store size holds line rate for them.
We state line rate for keys that give no bank more than 24 lookups in any 16
consecutive ``clk_tbl`` cycles, nor more than one per cycle over any longer
span (Interface specification, section Ingress). Random keys give a bank half
a lookup per cycle, and 25 or more in 16 cycles with a probability of about
4 x 10^-10 for each span. At the limit, every lane sends three windows to one
bank of half A and then three to the next, 24 lookups to a bank in 12 cycles.
The burst part of the ``line_rate`` run sends that traffic and holds line rate
on key draws 1 to 8, as it does with bursts of one and two windows a bank.
Bursts of four, five, six and eight windows, which exceed the limit, stall a
lane on one to three of the eight draws.

Note that the bound starts from the request register at edge 13. A request
that waits in the lookup unit for one of its two lookups in flight is sampled
later (up to edge 29 at line rate in the table above). No derivation bounds
that wait for keys within the limit, and the runs above measure it.

================================== ===== ===== ===========================
Traffic                            F_max Slots ``WAIT_SLOTS`` with
                                               ``HELD_WINDOWS`` = 3
================================== ===== ===== ===========================
alone                              51    7     4
line rate, random keys, in runs    71    9     6
longest lookup the arbitration     87    11    8
allows
================================== ===== ===== ===========================

We set ``WAIT_SLOTS`` = 8, which with ``HELD_WINDOWS`` = 3 (section Throughput)
gives the eleven slots that the arbitration bound needs. Eleven slots allow a
release as late as edge 87, which is the bound, and 16 edges after the latest
release seen in the random-key runs. With eight slots the line-rate runs of the probe fall
short, at 999.96 to 999.98 windows per kcycle (record "Window timeline"). With
nine, ``line_rate`` on key sequence 33 (``+key_seed=33``, 3,000 windows a lane)
takes 10 cycles between two windows of lane 0 and gives 999.99, and of the key
sequences 1 to 100, sequences 35 and 66 stall a lane in the same way. With
eleven, all testbench runs pass, and ``line_rate`` passes on every one
of the key sequences 1 to 100, as it does on a scratch copy with ten slots
(record "Mends for three more RTL faults"). At line rate in the probe at most
ten of the eleven slots are busy at once, nine or more in about 76% of the
cycles, and a slot lives 60 to 78 cycles from its allocation to its release.

``HELD_WINDOWS`` counts only flood windows between the start of their list walk
and their last descriptor. The requirements plan 2 and accept 1 to 3. With 1,
the next flood cannot start its walk under the current one, and the ingress
stalls through every flood once the store has filled. Each step changes the
store by one slot of 1,184 flops, so with ``WAIT_SLOTS`` = 8 a value below 3
also leaves the store short of the eleven slots that the arbitration bound
needs. The value is set once, after the first synthesis, to the one whose lane
comes nearest 26,000 instances, unless that value cuts function.

First synthesis. The lane and the top came out far above their planned sizes
(cells after synthesis at SS, flops included, registers kept by name, with
``WAIT_SLOTS`` = 6 in every row):

============== ============== ====== =========== ====================================
Level          HELD_WINDOWS   Cells  Flops       Note
============== ============== ====== =========== ====================================
``hpe_lane``   1              37,476 15,384      nearest the plan, but cuts flood rate
``hpe_lane``   2              40,442 16,698      cuts the rate of one-copy floods
``hpe_lane``   3              42,580 18,015      chosen
``hpe_top``    (own cells)    41,656 9,983       lanes as black boxes
============== ============== ====== =========== ====================================

We set ``HELD_WINDOWS`` = 3. With 1 the lane is nearest 26,000, but its
egress is only about two thirds busy during floods, because the next list walk
cannot start until the last descriptor of the current window. That is below
the 850 M copies/s of the requirements, so 1 would cut function. With 2, floods
to 16-member lists reach 800 copies per kcycle, but floods that leave one copy
per window reach only 754.7 (section Throughput), so 2 would cut function as
well. With 3 the workload run measures 800.0 copies per kcycle in each of its
three parts, the minimum the goal allows.

The planned sizes are corrected to the measured ones: about 44,000 cells per
lane (section Floorplan) and 42,000 of the top's own. The lane's size is set by
the window store, with two full read ports on slots of 1,184 flops (about
2,800 cells a slot). That synthesis had nine slots. The store now has eleven
(section Store slots), so the lane's row in the table is two slots short of
the present RTL.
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
- The two places ahead are the lane's two tunnel entry registers, which only
  tunnel copies take. The copy queue has a third entry, so a release, local
  copy or reply queued between tunnel copies does not hold back the read of the
  tunnel copy behind it. A window that leaves no copy ends in a release beat
  of one cycle. Floods that leave three copies, none and one in turn therefore
  take 41 cycles for four 10-beat copies, 780.5 copies per kcycle over eight
  lanes.

Floods must keep a copy every 10 cycles. A list word holds four members, and
the lane reads list words in its own flood slot, once in 8 cycles, into three
word buffers: the walk's current word, its next word, and a spare for the next
flood window's first word (Lane microarchitecture, section Units and their
signals). A flood read takes as long as a tunnel read.

- The next word is read only once the current one has arrived without the
  list's end, so a list of one word costs one flood slot.
- The spare reads the next window's first word from the start of the walk,
  whatever the length of the list, and keeps it for that window.
- A two-word list of three copies followed by a one-word list needs three
  reads in the 40 cycles of its four copies, in which five slots come. The
  next window's first word is read while the current list's words are still
  arriving, so no list waits for the reads of the one before it.

A flood that leaves one copy per window (a one-member list, or two members of
which one is the source) still needs a tunnel read for its copy, and its window
stays held from the start of its walk until that read gives its descriptor.
Two held windows then give one copy in 13.25 cycles, 754.7 copies per kcycle
in the workload run, on scratch copies of commit d9c0d58 with
``HELD_WINDOWS`` = 2 and eight or nine store slots alike (record "Window
timeline"). Three give one copy every 10 cycles, 800.0 copies per kcycle on
commit d9c0d58, so we hold three.

The ``workload`` run on the RTL of commit 4053124 gives 800.0 copies per kcycle
in each of its parts with 10-beat copies (16-member lists, one-member lists,
two-member lists that hold the source, lists that hold the source among four
members of their first word, lists of four tunnels without the source, and
lists of three copies and of one copy in the orders AB, AAB and ABB), 1,000.0
with 8-beat copies, and 780.5 in the rounds with a window that leaves no copy.
These figures hold for the run's own window order. With other seeds of the
testbench's random source, 8 of 140 leave one lane late in one of the parts
that give one copy per window, at 789.5 to 797.1 copies per kcycle
(``signoff/pending``, row ``bench_one_copy_seeds``).

A maintenance write takes one slot on both copies of a half, so the line-rate
figure is stated without configuration traffic.

The testbench measures both rates and prints each as a ``FIGURE`` line. It
counts from each lane's first steady-state copy or window to its last, not from
reset, and the workload run does not print the window figure.

==================== ============================================================= ======================================
Run                  Traffic                                                       Figure
==================== ============================================================= ======================================
``workload``         all lanes flooding 10-beat copies, egress always ready, first ``copies_per_kcycle``, at least 800
                     to 16-member lists, then with one copy per window from        (850 M copies/s), and
                     one-member lists and from two-member lists that hold the      ``one_member_copies_per_kcycle``,
                     source, then three copies per window from lists whose first   ``skipped_member_copies_per_kcycle``,
                     word holds three tunnels and the source (at each of the four  ``source_in_word_copies_per_kcycle``,
                     places) and whose second word holds the end, from such lists  ``four_member_copies_per_kcycle``,
                     of four tunnels, and from the first lists again with IPv4     ``source_in_word_ipv4_copies_per_kcycle``,
                     tunnels (8-beat copies), then windows of three copies (A) and ``mixed_ab_copies_per_kcycle``,
                     of one copy (B) in the orders AB, AAB and ABB, then rounds of ``mixed_aab_copies_per_kcycle`` and
                     three windows that leave three copies, no copy (a list that   ``mixed_abb_copies_per_kcycle``, each
                     holds only the source) and one copy                           at least 800, and
                                                                                   ``zero_copy_round_copies_per_kcycle``,
                                                                                   at least 780.5 (4 copies per 41
                                                                                   cycles)
``line_rate``        four parts, each started from idle with every lane's first    ``windows_per_kcycle``,
                     window offered in the same cycle and no configuration         ``burst_windows_per_kcycle`` and
                     traffic: unicast 8-beat tunnel copies on every lane, 3,000    ``aging_windows_per_kcycle``, each at
                     windows per lane to keys drawn at random from 256 flows over  least 1,000, and at most 8 cycles
                     32 tunnels, then 40 to one key, then the same copies with 64  between accepted windows in every
                     flows placed in each bank of half A, each lane sending 3      part (``burst_longest_gap`` and
                     windows in a row to one bank and then to the next             ``aging_longest_gap`` for the last two)
                     (``+bank_burst=N``), then the random keys of the first part
                     with the sweep enabled at age limit 15 and an interval of 2
                     ``clk_mnt`` cycles (``+age_interval=N``), followed by a read
                     of every flow entry. The first 250 windows of a lane are not
                     counted in the burst and aging parts.
==================== ============================================================= ======================================

The line-rate figure has no margin, because 1,000 per kcycle is exactly one
window per 8 cycles on each lane. One stall of a few cycles moves it only in
the second decimal, so the run also fails when a lane takes more than 8 cycles
between two accepted windows after its first four. Random keys spread the
lookups over every bank, where they meet bank conflicts. Only a few key
sequences make conflicts that stall a lane, so the run draws its keys from a
fixed seed (33) whose sequence stalled a lane of nine store slots, and
``+key_seed=N`` tries another. The burst part has its own default draw (2), so
it takes its seed from ``+burst_key_seed=N`` and ``+key_seed=N`` applies to the
random-key and aging parts. Each part clears the flows of the part before and
builds its own from the bench seed, so it sees the same flows whichever parts
ran before it.

The burst and aging parts hold the same figure on traffic that the random keys
rarely make. In the burst part the lanes run in step, so each bank of half A
gets the 24 lookups of one burst on all lanes and then none for three bursts.
In the aging part the sweep reads and writes the flow banks under full load.
On the RTL of commit 4053124 both give 1,000.00 windows per kcycle with at
most 8 cycles between windows, the burst part with bursts of one, two and three
windows a bank on key draws 1 to 8 and the aging part at intervals 1 and 2 on
key sequences 33 and 1 to 4. Bursts of four or more windows a bank exceed the
key limit of section Store slots and stall a lane on some draws.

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
no reset stage. The edge at which ``rx_tready`` falls, given in the Interface
specification, section Resets, counts two retiming registers, the top stage,
the first lane stage and ``rx_tready`` itself.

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

Note that the store alone exceeds the planned cell area. Its eleven slots
(``WAIT_SLOTS`` = 8 and ``HELD_WINDOWS`` = 3) hold 11 x 1,184 = 13,024 flops,
which as scan flops of 1.35 x 0.27 um take 4,747 um2, or 113% of the planned
4,210 um2. With nine slots, synthesis of commit d9c0d58 at SS gives the lane
43,999 cells, of which 18,375 are registers, and 7,496.0 um2 with plain flops.
With every flop counted as its scan twin (0.3645 um2 in place of 0.2916 um2)
that is about 8,836 um2, or 63% of the frozen lane core of 13,930 um2, against
the 8,079 um2 (58%) from which the outline was derived. With eleven slots the
lane has 49,499 cells (run lane-12, sign-off's count), needs a placement
density of at least 0.81 in the same outline, and reads 75.4% placed and 85%
routed, so the utilization target is missed (listed in ``signoff/pending``).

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
  a lane (x 11.52 to 180.648, 2,643 tracks) the stripes take 880 tracks, the
  straps with their spacing 484 and the tracks beside the stripes 44, which
  leaves 1,235 tracks to the top's signals by the kit's spacing rules (section
  Table column wiring, Place and tracks). The stripes and straps stay as they
  are in every change below.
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
top, south       M5     ``clk_core``, ``scan_clk``, three resets, ``scan_mode``,            347
                        ``scan_en``, 170 ``scan_in`` and 170 ``scan_out``
lane, west       M4, M6 ``rx_*``                                                         179
lane, east       M4, M6 ``tx_*`` (179), table side (604), clocks, resets, ``scan_mode``, 829
                        ``scan_en`` (6) and 40 scan
================ ====== ================================================================ ======

The lane's east edge of 85.59 um has 1,783 M4 and 1,337 M6 tracks, so its 829
pins take 27% of them.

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
the main build). Wires are counted on horizontal lines across the column, and
the line through the middle of a lane is called the line of that lane.

This version answers the second review of these changes (Design review,
section Second review of the table column changes). The main differences
from the first version are that every line is counted on each side of the
west SRAM column, that the result bus spreads over the whole width of the
lanes and the west edge channel, that the bus is repeated in every lane
channel, and that the command buffers and the maintenance buses move to the
channel between the columns. Nothing of it has been laid out.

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

=========================== ========== === === ========== ==========
Region                      Width (um) M3  M5  M7         All
=========================== ========== === === ========== ==========
east channel                11.736     319 209 99         627
SRAM column beside an SRAM  16.72      0   304 124 to 145 428 to 449
SRAM column in a gap        16.72      465 304 124 to 145 893 to 914
channel between the columns 11.504     306 197 96         599
east edge channel           11.936     329 217 80         626
=========================== ========== === === ========== ==========

A line with SRAMs beside it in both columns then has 2,729 tracks (taking the
mean of each range), and a line with a gap in one column 3,194.

Sides of the west column. The west column's SRAMs block M1 to M4, so a wire
between the east channel and the channel between the columns crosses the column
on M6 over an SRAM or in a gap, and a line's share hides how its wires divide
between the two sides. We count each line on both. The lanes' side is the east
channel with the vertical tracks over the west column, and the far side is the
channel between the columns, the east column and the east edge channel:

================================================== ================= =======================
Lines                                              Lanes' side       Far side
================================================== ================= =======================
``u_lane0``, ``u_lane1``, ``u_lane6``, ``u_lane7`` 627 + 438 = 1,065 599 + 438 + 626 = 1,663
``u_lane2``, ``u_lane3`` (gap in the east column)  627 + 438 = 1,065 599 + 903 + 626 = 2,128
``u_lane4``, ``u_lane5`` (gap in the west column)  627 + 903 = 1,530 599 + 438 + 626 = 1,663
================================================== ================= =======================

Wires cross the west column on M6 over an SRAM, 1,312 tracks over a
``fakeram_256x128`` (84 um at 0.064 um) and 656 over the ``fakeram_256x64``,
or in a gap of 37.1 um, which holds about 2,170 horizontal tracks on M2, M4
and M6.

Lane channels. A lane channel or edge channel holds 331 M2, 248 M4 and 186 M6
tracks in 11.946 um. The M2 rails of the rows and the M6 straps leave about
700 of them.

M7 over the lanes. M7 runs north to south, and the top reaches it over the
lanes only from a lane channel or an edge channel. Each 7.68 um DMA period
holds 120 tracks, counted from its west end. The straps stand where the
flow's power grid stage puts them in the main build, centred 4.632 and 7.192
um into every period:

======================== ===== =============================================================
Tracks of a period       Count Use
======================== ===== =============================================================
0 to 39                  40    DMA stripe, an M7 blockage from x 0 to 2.544 um of the period
40 and 119               2     0.016 um from a stripe's blockage, below the 0.032 um spacing
67 to 77                 11    VDD strap (4.360 to 4.904 um) with the 0.072 um spacing that
                               the kit asks next to a wire wider than 0.033 um
107 to 117               11    VSS strap (6.920 to 7.464 um) with its spacing
41 to 66, 78 to 106, 118 56    free for the top's signals
======================== ===== =============================================================

Run ch12-a took a track as free where no shape lay within half a pitch of it,
which gives 62 a period and 1,367 over a lane. The kit's spacing rules take
the six tracks beside the stripe and the straps as well, so we count 56 a
period. Over a lane (x 11.52 to 180.648 um, 2,643 tracks) that leaves 1,235
tracks to the top's signals, and from the die's west edge to the lanes' east
edge (x 0 to 180.648 um, 2,823 tracks) 1,310:

============================================== ======= =============== ====== =====
Span                                           Stripes Beside a stripe Straps Free
============================================== ======= =============== ====== =====
over a lane, x 11.52 to 180.648 um             880     44              484    1,235
west edge channel and lanes, x 0 to 180.648 um 960     47              506    1,310
============================================== ======= =============== ====== =====

Target
~~~~~~

The wires hardly depend on the channel width. What closes the route is the
share of the tracks that they take:

================== ================== ============ ===========
Table channels     Wires at the worst Share of the Gcell edges
                   line               tracks       short
================== ================== ============ ===========
12 um (run ch12-a) 3,250              100%         116,480
24 um (run ch24)   3,540              78%          12
30 um (main build) 3,483              67%          0
================== ================== ============ ===========

We plan every region for at most 75% of its tracks: each side of the west
column at every line, M6 over each SRAM of the west column, M7 in every DMA
period over the lanes, and the horizontal tracks at each lane channel's
mouth. The counts below are bus counts from the RTL. A bus counts its width at
every line that separates its ends. Its bits spread evenly over each pin band
in their order, and a bit counts at a line where its ends lie on both sides of
it. In run ch12-f the groups whose ends are fixed measured 1,569 wires at the
line of ``u_lane3`` against 1,437 from their buses, 9% more, and at most 69
wires more in one group (the maintenance write data, replies and addresses,
293 against 224). We therefore add 25% to every count before taking its
share, and 31% to the write bus, which is that group's own excess.
The allowance does not cover logic that the placer spreads across lines, so
every unit of the column gets a fixed place (section Fences).

The figures that a 12 um placement and global route must show are listed in
section Acceptance below.

Where the wires were
~~~~~~~~~~~~~~~~~~~~

At 12 um with the present RTL the worst line, through ``u_lane3``, carries
3,250 vertical wires against 3,237 tracks (the tracks of run ch12-a, before
the scaling above):

========================================== ====== ==========
Wires at the line of ``u_lane3``           ch12-a Run ch12-f
========================================== ====== ==========
flow bank SRAM outputs                     601    148
maintenance write data, replies, addresses 555    293
crossbar logic fed by the entries          482    534
lookup requests                            364    395
configuration requests                     367    356
flow bank results                          236    229
tunnel and flood responses                 191    195
scan chains of the lanes                   130    156
lookup responses, egress and the rest      324    186
all                                        3,250  2,492
========================================== ====== ==========

Run ch12-f removes the two maintenance buses from the netlist, and its worst
line is that of ``u_lane6``, at 2,493 of 2,772 tracks (90%). Its crossbar
stood around the rows of ``u_lane5``. The buses of ch12-f account for about
1,140 wires at the line of ``u_lane6``, and we take the rest to be the
crossbar's logic, which the placer spread across that line. Flow measures
alone did not move the crossbar's wires off the column (runs ch12-b, ch12-g
and ch12-i to ch12-l), because every arrangement that we measured brought all
lanes' requests and all banks' results together in one band of the column.
The changes below therefore take the crossbar apart, and they take the
maintenance engine's wide buses and its command buffers off the lanes' side
of the column.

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
in every testbench run. The cost is 129 AND-OR gates per bank.

The chain starts at bank 3, takes both banks of a row before the next row (3,
7, 2, 6, 1, 5, 0, 4) and ends in the read register of ``hpe_maint`` at the
north, so it crosses each line once. Every bank's gates stand in the channel
between the columns at the height of its read pins. A west bank's read data
and hit bit cross its own SRAM on M6 to reach them (129 wires), and the chain
runs north in that channel without crossing the west column again. It
therefore stays on the far side of the west column at every line (section
Wire routes).

Read hit. The bank's read hit is its hit bit alone. Today it also takes the
hit set of a lookup whose SRAM read came one edge before the maintenance read,
because that set reaches the hit bits only at the edge after the read. With
the stations of change 3 that set runs from the bank's result through a
station's compare and back over M7, and the chain would follow it in the same
``clk_tbl`` cycle, over 2,000 ps against 1,842 ps. Instead each bank's arbiter
grants no lookup in the ``clk_tbl`` cycle before a maintenance read of its
bank. The last lookup read before it is then two edges earlier, and its hit
set reaches the hit bits at the edge of the read, in time for the read hit.
The engine holds ``flow_read_pending`` and the read address from the
``clk_mnt`` edge before the read, so it raises a read notice, one more wire on
the write bus (change 2), in the cycle before the read, and the addressed
bank's arbiter grants no lookup in that cycle. An assertion checks that no
bank is read for a lookup at the edge before its maintenance read.

A maintenance read now costs its bank two lookup slots. An aging visit, a read
and a write, takes at most three of its bank's ``clk_tbl`` cycles. The sweep
visits the banks in turn at two ``clk_mnt`` cycles at least, so a bank loses at
most 3 of every 32 cycles (2 today). The line-rate figure is measured
without configuration traffic and without aging, and neither figure changes.

Timing. The read register (``read_data`` of ``hpe_maint``) is clocked by
``clk_tbl``. A maintenance read is issued for the shared edge, so the SRAM
reads at that edge and the register takes the chain at the next ``clk_tbl``
edge, which is not shared, and holds it across the next ``clk_mnt`` edge where
the engine reads it. A lookup granted to the same bank at that edge changes the
SRAM output only after its clock-to-output delay, which is the hold side of an
ordinary timed path. At SS the path is the SRAM's clock to read data (218 ps
from a typical-only model, an estimate), 17 um across bank 3, eight AND-OR
stages (about 280 ps) and about 550 um north to ``hpe_maint`` at 0.53 ps/um
(about 290 ps, section Change 3), about 830 ps with setup against 1,842 ps (the
period less 40 ps of uncertainty). This is an estimate until the layout is
timed.

Synthesis. The chain's order, and with it its wire count, holds only while
every stage stays in its own unit. The top is synthesized flat today, so
synthesis could rebalance the eight stages into one OR tree at a single point,
which would bring back the 1,024 wires, and the same holds for the command
chain (change 4) and the hit-set chains (change 3). Synthesis therefore keeps
the hierarchy of ``hpe_flow_bank``, ``hpe_command_buffer``,
``hpe_lookup_station`` and ``hpe_bank_arbiter``, a setting of the synthesis
script, and every chain stage ORs into its unit's own output port. The fences
of section Fences find their cells by the same instance names. A check of our
own walks the synthesized netlist and traces each chain stage by stage: the
read chain, the command chain and the two hit-set chains of every bank. It
fails unless every stage's output is driven inside its unit by a gate that
takes the stage before and the unit's own data. The kept boundaries cost the
optimization across them, which no count here relies on.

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
edge. Both copies of a table therefore write in the same ``clk_tbl`` cycle, as
the Interface specification states.

The bus is 128 data wires and 41 of address, control and status, the read
notice of change 1 among them, 169 in all. It runs in the channel between
the columns, on the far side of the west column. It reaches an east SRAM's
write and address pins directly and a west SRAM's across that SRAM on M6, 169
wires over tunnel A low, banks 0 to 3 and tunnel B low and 105 over flood A,
which section Count at every line adds to the other M6 traffic there.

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
table reset before edge E + 4 writes nothing. That holds only while the four
copies' reservation stages, their hold registers' strobes and the half select
of ``hpe_maint`` leave reset at the same ``clk_tbl`` edge. If tunnel B took
one stage more, a reset that reached ``hpe_maint`` and tunnel A at E + 3 and
tunnel B at E + 4 would leave copy A unwritten and let copy B write a mixed
word. These five loads therefore take ``rst_tbl_n`` from one register of
``hpe_reset_gen`` that drives nothing else. Tunnel B and ``hpe_maint``, the
loads farthest apart, are about 640 um apart, so even from one end the net
takes about 340 ps at 0.53 ps/um, well within a ``clk_tbl`` period, and no
stage is needed. A stage added during layout goes ahead of that register, so
all five keep one edge. An assertion checks in
every cycle that the reservation stages of the two copies of each table
agree. ``rst_mnt_n`` leaves the copies' stages running and the command
register holding, so a maintenance reset after the reservation lets the write
finish whole, which the Interface specification allows for an aborted
command. ``rst_core_n`` does not reach the tables.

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
  the gap of its column nearest its lane channel (section Fences).

Station L stands in the lane channel north of ``u_laneL``, station 0 in the
north edge channel. It is fenced over the channel's whole length, from the
core's west edge to the lanes' east edge (x 1.08 to 180.648 um), under the
result bus below. The lane's lookup pins (56.6 to 65.7 um) reach it up the east
channel within the lane's own rows. A station is about 1,850 cells (the lane's
crossbar port of run ch12-b). We keep the first version's 0.34 um2 a cell,
although the top's synthesis of the frozen RTL gives about 0.15 um2, so 630
um2, and add the repeaters of the bus that stand in its channel (106 um2,
below) and room for hold buffers (10 um2, section Clocks and hold). That is
746 um2, 35% of the 2,145 um2 fence in a lane channel and 38% of the 1,948
um2 in the north edge channel, whose height ends at the core margin. The lane
channels' density limit of 15% and the top's 40 um reach from the lanes' east
edge change for these fences alone.

What crosses, and on which wires:

======================== ===== ======================== ======================================
Signal                   Width From, to                 Wires
======================== ===== ======================== ======================================
lookup request, response 129   lane pins, station       east channel in the lane's rows, then
                                                        the lane channel (M2, M4, M6)
arbitration requests     44    station, the four banks  the lane channel, then the column
                               of each half             (M3, M5, M7)
bank result              103   result register, every   the bank's lane channel west, then M7
                               station                  over the lanes
granted index            9     arbiter, every station   as the bank result
hit set                  2     stations, the bank's hit two OR chains on M7 over the lanes,
                               bits                     from the north and the south, then the
                                                        bank's lane channel
======================== ===== ======================== ======================================

A station's arbitration requests are the valid bit and the 10-bit hash of each
entry and half, 2 x 2 x 11 = 44 wires. A bank result is the valid bit, the key
and bits 101:72 of the entry (103 bits) as today. The banks take these lane
channels, each the one that their read pins face or nearest to them:

==================== =============
Lane channel         Banks
==================== =============
north of ``u_lane2`` bank 4
north of ``u_lane3`` banks 0 and 5
north of ``u_lane4`` bank 1
north of ``u_lane5`` banks 2 and 6
north of ``u_lane6`` bank 7
north of ``u_lane7`` bank 3
==================== =============

Bank 6 takes the channel north of ``u_lane5`` and not that of ``u_lane4``,
whose mouth holds the clock generator (section Clock trees), so that only one
bank's wires pass over the roots of the trees there. Each east bank starts
4.9 um below a gap of the west column, so its read pins face that gap, and its
results cross the west column there. Bank 6's then run 34 to 65 um south in
the east channel to their channel. An east bank's granted index and hit sets
cross the west column in its channel's row. Bank 3's read pins lie across the
line of ``u_lane6`` and bank 6's results pass the line of ``u_lane4``, so 48
and 63 result wires cross those lines. The arbiters stand at the top of their
SRAMs, so the granted index and hit sets of banks 0, 1, 3, 4, 6 and 7 cross a
line on their way to the bank's channel (11 wires each).

Result bus. On M7 the bus takes 824 result, 72 index and 16 hit tracks, 912 in
all. It runs from station 7, north of ``u_lane7``, to station 0, so it lies
over lanes 0 to 6 and not over ``u_lane7``. The first version kept it within x
65 to 180 um, 15 DMA periods with 840 usable tracks by the kit's rules, which
it could not fit. It now spreads over x 0 to 180.648 um, the west edge channel
and the lanes' width, where every line holds 1,310 usable tracks (section Place
and tracks):

============= ================= ============= ========== =====
DMA periods   x (um)            Usable tracks Bus tracks Share
============= ================= ============= ========== =====
0 to 21, each 0 to 168.96       56            40         71%
22            168.96 to 176.64  56            32         57%
23, in part   176.64 to 180.648 22            0          0%
all           0 to 180.648      1,310         912        70%
============= ================= ============= ========== =====

The bus uses tracks 42 to 66 and 78 to 106 of each period, 54 places for its
40 wires, and never tracks 41 and 118 next to the empty tracks beside a
stripe. Every bus wire then has at least two empty tracks between it and the
nearest DMA wire, 0.192 um centre to centre. The bus uses no stripe and no
strap track, and neither moves. Runs ch12-i and ch12-j put up to 526 wires on
these tracks once both ends of a wire stood in lane channels.

The eight banks' copies of one result bit take neighbouring tracks, and each
station's selection and compare of that bit stand beneath them. The bit order
is ours to choose. The key bits (576 tracks) take the west part, x 0 to about
112 um, and the valid, field, index and hit tracks (336) the east part. The 60
field wires, the combining compares and the four key compare results then stay
at the channel's east end, beside the entries and the response register, and
only the key bits run along the channel to their slices.

Repeaters. Unrepeated, bank 3's result would reach station 0 over 683 um of
M7, 8.6 kohm and 100 fF at the kit's 12.5 ohm/um and 0.147 fF/um, with a
far-end transition near 0.9 ns against the slow library's limit of 320 ps.
Every bus track therefore gets a repeater in every lane channel that it
crosses, beside the station's taps, and the station takes the repeater's
output. The repeater is ``BUFx4f_ASAP7_75t_L``, and the hit-set chains take
an ``OR2x2_ASAP7_75t_L`` in its place. By the LVT tables at SS, with 40 ps at
the input and one lane pitch of M7 (97.5 um, 14.3 fF, 1.22 kohm) with about
1.6 fF of taps and the next repeater as load:

======================= ========== ================================ ============== =======
Stage                   Cell delay Wire delay                       Per lane pitch Per um
======================= ========== ================================ ============== =======
``BUFx4f`` repeater     44 ps      0.69 x 1.22 kohm x 8.8 fF = 7 ps 52 ps          0.53 ps
``OR2x2`` hit-set stage 67 ps      7 ps                             74 ps          0.76 ps
======================= ========== ================================ ============== =======

The repeater's output transition is about 50 ps and reaches about 55 ps at the
far end, well inside 320 ps. Bank 3's result reaches station 0 through six
repeaters in about 7 x 52 = 364 ps. Wires elsewhere in the table column are
taken at the same 0.53 ps/um with repeaters.

=================================== ==================== ======================= ====================
Lane channel                        Bus tracks crossing  Repeaters and OR stages Via stacks, M1 to M7
=================================== ==================== ======================= ====================
north edge channel                  none, end of the bus none, 896 taps and 16   about 912
                                                         chain starts
north of ``u_lane1`` to ``u_lane6`` 912                  912, or the bank's      about 1,824
                                                         drivers for its own 114
north of ``u_lane7``                none, end of the bus none                    about 912
=================================== ==================== ======================= ====================

Six channels of 912 cells make about 5,470 cells and 640 um2 of
``BUFx4f``, 106 um2 in each station fence. The repeaters stand under their own
tracks and spread over the channel's rows rather than in one band, so the
1,824 via stacks of a channel put about ten on each of its 186 M6 tracks over
180 um. A cut across the channel meets only the stacks of one bus track, and
we count the channel at 690 of its 700 horizontal tracks. Whether the
horizontal wires pass the stacks shows only in the detailed route.

Lane channels. Each lane channel carries at its mouth, the cut at the lanes'
east edge, the wires of its station and banks and the scan chains of the lane
south of which it lies, where those go west (section Wire routes):

==================== ======= ===== ============== ===== ======== ============
Lane channel         Station Banks Scan chains of Wires With 25% Share of 690
==================== ======= ===== ============== ===== ======== ============
north edge channel   0       none  none           173   216      31%
north of ``u_lane1`` 1       none  ``u_lane0``    205   256      37%
north of ``u_lane2`` 2       4     ``u_lane1``    319   399      58%
north of ``u_lane3`` 3       0, 5  none           401   501      73%
north of ``u_lane4`` 4       1     ``u_lane3``    319   399      58%
north of ``u_lane5`` 5       2, 6  none           401   501      73%
north of ``u_lane6`` 6       7     ``u_lane5``    319   399      58%
north of ``u_lane7`` 7       3     ``u_lane6``    319   399      58%
south edge channel   none    none  ``u_lane7``    32    40       6%
==================== ======= ===== ============== ===== ======== ============

A station adds 95 + 34 + 44 = 173 wires, a bank 103 + 9 + 2 = 114 and a lane's
scan chains 32. The mouth is the fullest cut of a channel, because the lookup
response ends at the response register near it, the key bits end one by one at
their slices, and the field wires stay at the east end. The mouth of the
channel north of ``u_lane4`` also holds the clock generator's fence in the east
channel, and its 319 wires pass over the roots of the trees on M4 to M6.

Cycles. The lookup keeps its five ``clk_tbl`` cycles and their registers. The
worst paths, at SS and estimated from the positions above:

==== ========================== ===================================================== ==============
Edge Register                   Worst path into it                                    Delay
==== ========================== ===================================================== ==============
0    lane request register      in the lane
1    station entry, key bits at lane pin up the east channel and west along the       110 ps of the
     their slices               channel, up to 205 um                                 top's 1,255 ps
2    SRAM address, and the      clock to output (60 ps), station 0's requests to      1,190 ps
     in-flight flags of every   bank 3's arbiter, 580 um (310 ps), round robin and
     station                    index selection (250 ps), the granted index 110 um
                                south to its channel, 40 um west and 683 um north to
                                station 0 (440 ps), index compare and flags (100 ps),
                                setup (30 ps)
3    bank result register       SRAM read (218 ps, typical-only model), valid         300 ps
                                gating and setup
4    station response register  clock to output (60 ps), bank 3's result 45 um to its 960 ps
                                channel, 180 um west and 683 um north (480 ps),
                                selection, 72-bit compare and merge (300 ps), the
                                compare's 175 um east (90 ps), setup (30 ps)
4    bank hit bits              the compare as above (930 ps), the hit set down the   1,550 ps
                                OR chain from station 0 to bank 3's channel (6
                                stages, 683 um, 520 ps), 20 um to the hit bits and
                                their set enable (70 ps), setup (30 ps)
5    lane result register       response register to the lane pin, about 30 um
==== ========================== ===================================================== ==============

Every path fits the 1,842 ps of a ``clk_tbl`` period less its uncertainty, and
the longest, the hit set into the hit bits, has about 290 ps left. No path
runs on from the hit set into the read chain (change 1), which with the first
version's read hit came to over 2,000 ps. These are estimates until the layout
is timed. The lane's table-side budget of 1,255 ps covers the wires into edge
1 and out of edge 4.

Change 3 adds no register to the lookup, tunnel or flood paths, and moves no
register across a clock. The arbiters' rule before a maintenance read (change
1) changes behaviour, so it is made as a step of its own after the cut. The
equivalence checker can then compare ``hpe_top`` before and after the cut
alone, with the registers matched by their new names.

Change 4, a command buffer for each lane (RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Today every lane's configuration words, 67 wires, run to its command buffer
inside ``hpe_maint`` at the north, so the line of ``u_laneL`` carries those of
the lanes south of it, 469 wires at the line of ``u_lane1``. Each lane's buffer
(five words, with today's rules for first and last words) moves into a unit of
its own, ``hpe_command_buffer``, in the channel between the columns at the
height of the lane's configuration pins. The lane's configuration requests and
the replies to it (67 wires each way) cross the west column in those rows. The
buffer tells the engine that it holds a complete command with one wire. The
engine dispatches as today and then fetches the command over a 64-bit AND-OR
chain that runs north in the same channel from the buffer of ``u_lane7``
through the others to a command register in ``hpe_maint``. A fetch bus of 8
wires (lane, word, fetch and release) reaches every buffer. The register takes
one word at each ``clk_tbl`` edge that is not a ``clk_mnt`` edge, so it changes
only where the crossing rule allows, and ``command_valid`` rises after the
fifth word. A command then starts ten ``clk_tbl`` cycles later than today. The
Interface specification gives no command latency, so no port changes. The
buffers and the fetch are on the table side, which only ``rst_tbl_n`` resets,
so a maintenance reset during a fetch lets it finish, and the engine then
aborts the command as it aborts a dispatched command today. A fetch runs down
the fetch bus and back up the chain, about 1,300 um of wire and seven AND-OR
stages, about 900 ps at SS (an estimate).

The first version put the buffers in the east channel, where with the tunnel
copies and the clock generator they filled the rows of three lanes past half
(section Fences), and where the chain added about 75 wires to the lanes' side
of every line.

``hpe_maint`` itself stands in the gaps of both columns between flood A and
tunnel A and in the channel between them (y 659 to 696 um), beside the copy A
SRAMs that it reads.

Wire routes
~~~~~~~~~~~

Each group runs on one side of the west column at every line, and crosses the
column only where the table says. We chose the sides so that no side of any
line takes more than 75% of its tracks:

=============================== =================================== =====================================
Group                           Side                                Crossings of the west column
=============================== =================================== =====================================
tunnel responses, low half      lanes' side, but ``u_lane4``'s with ``u_lane4``'s in the gap above bank 2
                                the high half
tunnel responses, high half     far side, in the channel between    in each lane's rows, 128 wires
                                the columns
flood responses and requests    lanes' side                         flood B's in the gap below bank 3
write bus                       far side                            over each west SRAM (change 2)
read chain                      far side                            each west bank's own data, 129 wires
flood A read                    lanes' side                         none
command chain, fetch bus, flags far side                            configuration requests, 67 a lane
replies                         far side                            in each lane's rows, 67 wires
arbitration requests            half A lanes' side, half B far      half B in the station's row, 22 a
                                side                                station
bank channels                   lanes' side from the crossing on    an east bank's results in a gap, its
                                                                    index and hit sets in its row
egress                          far side                            in each lane's rows, 179 wires
scan chains of the lanes        off the column, but those of        ``u_lane2``'s and ``u_lane4``'s in
                                ``u_lane2`` and ``u_lane4`` on the  their rows, 32 a lane
                                far side
clocks, resets, top chains      lanes' side                         none
=============================== =================================== =====================================

The tunnel B low half reaches ``u_lane4`` with the high half, because on the
lanes' side it met, in the rows just below the channel north of ``u_lane5``,
that lane's lookup wires, half A's arbitration requests and bank 2's results
on their way to that channel, 82% of the side's tracks at y 290.5 um.

The scan chains of ``u_lane0``, ``u_lane1``, ``u_lane3``, ``u_lane5``,
``u_lane6`` and ``u_lane7`` run west along the lane channel south of their
lane and down the west edge channel, whose M3 and M5 (about 527 tracks) carry
at most 192 wires, 46% with the allowance. Those of ``u_lane2`` and
``u_lane4``, whose south channels carry two banks each, cross both columns in
their rows and run down the east edge channel. Each chain that leaves the
column gets a buffer in the channel that it must take (the west end of its
lane channel, or the east edge channel), because in run ch12-k the router
brought chains back into the column when only their ports had moved. The
lanes' scan ports follow. The 192 of the six lanes whose chains go west stand
on the south edge from x 1 um, on every second M5 track (about 19 um), and the
64 of ``u_lane2`` and ``u_lane4`` under the east edge channel.

Count at every line
~~~~~~~~~~~~~~~~~~~

Each group of wires has these ends. Heights in a lane are those of the pin
bands in section Floorplan, and a unit beside an SRAM takes the height of the
SRAM pins that it serves.

========================== ======================= ==========================================
Group                      Width                   Ends
========================== ======================= ==========================================
tunnel responses           256, in two halves      the copy's read pins, and the 25.5 to 52.0
                                                   um band of each of its four lanes, bits
                                                   127:0 taken in the band's lower half
flood responses            64                      the copy's read pins, and the 18.0 to 25.5
                                                   um band of each of its four lanes
tunnel and flood requests  11 a lane to the tunnel the lane's pins (50.0 to 52.5 and 18.0 to
                           copy, 10 to the flood   25.5 um) and the copies' address pins.
                           copy, 4 slot strobes    The responses' valids are counted here
write bus                  169                     ``hpe_maint`` (y 660 to 700 um), and
                                                   every SRAM's write data and address pins
read chain                 129                     bank 3's read pins, then each bank's in
                                                   turn, and ``hpe_maint``
flood A read               64                      flood A's read pins and ``hpe_maint``
command chain              64, 8 fetch wires, a    the buffer level with each lane's
                           flag per lane           configuration pins (9.0 to 18.0 um) and
                                                   ``hpe_maint``
replies                    66, a valid per lane    ``hpe_maint`` and each lane's
                                                   configuration pins
arbitration requests       22 per station and half the middle of the station's channel,
                                                   5.97 um north of its lane, and the
                                                   arbiters of the half, 79.4 um above each
                                                   bank's bottom
bank channels              103 + 9 + 2 per bank    the bank's read pins, arbiter and hit
                                                   bits, and its lane channel
lookup wires               129 a lane              the lane's lookup pins (56.6 to 65.7 um)
                                                   and its channel
egress                     90 a lane               half of the lane's 179, whose ports
                                                   spread over the lane's height, at its
                                                   own line only
lanes 2 and 4 scan chains  32 a lane               the lane's scan pins (1.2 to 4.2 um) and
                                                   the south edge
clocks, resets, top chains 80                      every line, as measured at the line of
                                                   ``u_lane3`` in run ch12-f
========================== ======================= ==========================================

At the line of every lane the two sides then carry:

============================ ====== ====== ====== ====== ====== ====== ====== ======
Lanes' side at the line of   lane 0 lane 1 lane 2 lane 3 lane 4 lane 5 lane 6 lane 7
============================ ====== ====== ====== ====== ====== ====== ====== ======
tunnel responses, low half   0      128    128    128    0      0      128    128
flood responses              0      64     64     64     0      64     64     64
tunnel and flood requests    37     52     31     10     11     32     57     10
flood A read                 0      64     0      0      0      0      0      0
arbitration requests, half A 22     44     176    176    176    176    22     0
bank channels                0      0      11     11     63     0      59     0
clocks, resets, top chains   80     80     80     80     80     80     80     80
all                          139    432    490    469    330    352    410    282
with 25%                     174    540    612    586    412    440    512    352
tracks                       1,065  1,065  1,065  1,065  1,530  1,530  1,065  1,065
share                        16%    51%    58%    55%    27%    29%    48%    33%
============================ ====== ====== ====== ====== ====== ====== ====== ======

============================ ====== ====== ====== ====== ====== ====== ====== ======
Far side at the line of      lane 0 lane 1 lane 2 lane 3 lane 4 lane 5 lane 6 lane 7
============================ ====== ====== ====== ====== ====== ====== ====== ======
tunnel responses, high half  89     128    128    39     89     128    128    128
tunnel responses, low half   0      0      0      0      0      128    128    128
arbitration requests, half B 22     176    176    176    176    44     22     0
bank channels                0      11     0      0      11     11     0      0
write bus                    162    169    169    169    169    169    169    14
read chain                   0      129    129    129    129    129    69     0
command chain                0      79     78     77     76     75     74     73
replies                      0      73     72     71     70     69     68     67
egress                       90     90     90     90     90     90     90     90
scan chains of the lanes     0      0      0      32     32     64     64     64
all                          363    855    842    783    842    907    812    564
with 25%, write bus 31%      463    1,079  1,063  989    1,063  1,144  1,025  706
tracks                       1,663  1,663  2,128  2,128  1,663  1,663  1,663  1,663
share                        28%    65%    50%    46%    64%    69%    62%    42%
============================ ====== ====== ====== ====== ====== ====== ====== ======

Taken whole, as the first version took them, the lines of the lanes come to
23%, 59%, 52%, 49%, 46%, 50%, 56% and 39% of their tracks.

The lines through the lanes' middles are not the fullest. We counted every
line from the south edge to the north edge in steps of 0.5 um by the same
rules:

=========== ============ ================================================= ========================= ===== =========
Side        Fullest line Where                                             Wires, with the allowance Share 75% at
=========== ============ ================================================= ========================= ===== =========
lanes' side y 565.5 um   66 um above ``u_lane2``'s south edge, where its   788 of 1,065              74%   27% added
                         lookup wires climb to its channel beside half A's
                         arbitration requests
far side    y 291.5 um   85 um above ``u_lane5``'s south edge              1,183 of 1,663            71%   33% added
=========== ============ ================================================= ========================= ===== =========

At the fullest line of the lanes' side the east channel, held to its 80%, takes
502 of the 788 wires, and the other 286 take 65% of the 438 tracks over bank 0.
The margin is therefore the allowance itself. With 50% added the lanes' side
stays at 69% or less at the lanes' lines, but the far side reaches 82% at the
line of ``u_lane5`` and 77% at that of ``u_lane1``, so the target no longer
holds at twice the allowance. Run ch12-f measured 9% over the bus counts in all
and 31% in its worst group, which the write bus now carries on its own.

M6 over the west column. The wires that cross the west column over an SRAM
take its M6, the only horizontal layer there. Each SRAM carries the crossings
of the lanes and units in its rows:

============ =============================================== ===== ====== ===== =========
SRAM         Crossings on M6 over it                         Wires Tracks Share With the
                                                                                allowance
============ =============================================== ===== ====== ===== =========
tunnel A low tunnel high half of ``u_lane0`` (128), its      620   1,312  47%   60%
             configuration (134) and egress (179), write
             bus (169), tunnel A high's address (10)
flood A      tunnel high half of ``u_lane1`` (128), write    233   656    36%   45%
             bus (105)
bank 0       tunnel high half of ``u_lane2`` (128), its      749   1,312  57%   72%
             configuration (134), scan chains (32) and
             egress (157), write bus (169), read chain
             (129)
bank 1       tunnel high half of ``u_lane3`` (128), its      715   1,312  54%   69%
             configuration (134), egress of ``u_lane4``
             (133), write bus (169), read chain (129),
             half B requests of station 4 (22)
bank 2       configuration of ``u_lane4`` (134) and its      726   1,312  55%   70%
             scan chains (32), tunnel high half (50) and
             egress (179) of ``u_lane5``, write bus (169),
             read chain (129), bank 6's index and hit sets
             (11), half B requests of station 5 (22)
bank 3       configuration of ``u_lane5`` (11), tunnel       649   1,312  49%   63%
             high half (128) and egress (179) of
             ``u_lane6``, write bus (169), read chain (129),
             bank 7's index and hit sets (11), half B
             requests of station 6 (22)
tunnel B low tunnel high half of ``u_lane7`` (128), its      620   1,312  47%   60%
             configuration (134) and egress (179), write
             bus (169), tunnel B high's address (10)
============ =============================================== ===== ====== ===== =========

The write bus takes 31% and the rest 25% in the last column. The gaps of the
west column carry the other crossings, at most 316 wires (the gap above bank
2) on about 2,170 horizontal tracks. The first version counted 390 wires over
bank 1 and no write bus, tunnel or configuration crossing there.

Fences
~~~~~~

The counts rest on each unit keeping its place, so the flow fences every unit
of the column, and each fence is sized for at most half of its area, since
fences filled their regions in runs ch12-g and ch12-l. Areas are estimates from
the first synthesis's flop counts at 0.3645 um2 a scan flop (1.35 x 0.27 um)
and about 0.09 um2 a logic cell. For ``hpe_maint`` we take its logic as large
as its flops, for want of a count by unit:

============================= ========= =================== ====================================
Unit                          Flops     Area (um2)          Place
============================= ========= =================== ====================================
station                       about 300 746, with repeaters its lane channel (section Change 3)
                                        and hold buffers
command buffer                316       135                 channel between the columns, level
                                                            with its lane's configuration pins
bank arbiter and SRAM port    few       65                  beside the SRAM's address pins
bank result register          121       45                  beside the SRAM's read pins
chain gates of a bank         none      11                  channel between the columns, at the
                                                            bank's read pins
hit bits                      256       140                 the gap of its column nearest the
                                                            bank's lane channel
tunnel copy and hold register 457       200                 east channel beside the low SRAM's
                                                            pins
flood copy and hold register  195       90                  beside its SRAM's pins
``hpe_maint``                 848       about 620           gaps of both columns and the channel
                                                            between them, y 659 to 696 um
clock generator               9         64, its fence       east channel, between lanes 3 and 4
============================= ========= =================== ====================================

The fences of the east channel stand in the 5.736 um between its two keep-off
strips of 3 um, in front of the lanes and in front of the west column's pins,
which leaves 559 um2 in a lane's rows (97.536 um). The channel between the
columns keeps 7.504 um beside its 3 um strip in front of the east column's
pins and the 1 um halo of the west column, 732 um2 in a lane's rows:

=========== ====================================== ==== ======================================= ====
Rows of     East channel                           Used Channel between the columns             Used
=========== ====================================== ==== ======================================= ====
``u_lane0`` tunnel A copy (735 to 780 um), 200     36%  command buffer 0, 135                   18%
``u_lane1`` flood A copy (636 to 659 um), 90       16%  command buffer 1, bank 4's arbiter      27%
                                                        (654 to 659 um), 200
``u_lane2`` bank 0's arbiter (574 to 580 um) and   20%  command buffer 2, bank 5's arbiter      36%
            result register (496 to 533 um), 110        (532 to 538 um), bank 4's result
                                                        register (575 to 612 um), chain gates
                                                        of banks 0 and 4, 267
``u_lane3`` bank 1's arbiter (453 to 459 um), 65   12%  command buffer 3, bank 6's arbiter      35%
                                                        (411 to 417 um), bank 5's result
                                                        register and chain gates (454 to 491
                                                        um), 256
``u_lane4`` clock generator (392 to 400 um), bank  31%  command buffer 4, bank 6's result       28%
            1's result register (375 to 412 um),        register (333 to 370 um), chain gates
            bank 2's arbiter (332 to 337 um), 174       of banks 1 and 6, 202
``u_lane5`` bank 2's result register (254 to 290   20%  command buffer 5, bank 7's arbiter      36%
            um), bank 3's arbiter (211 to 216 um),      (290 to 295 um) and result register
            110                                         (212 to 248 um), chain gates of banks 2
                                                        and 7, 267
``u_lane6`` bank 3's result register (133 to 169   8%   command buffer 6, flood B copy (133     32%
            um), 45                                     to 175 um), chain gates of bank 3, 236
``u_lane7`` tunnel B copy (50 to 95 um), 200       36%  command buffer 7, 135                   18%
=========== ====================================== ==== ======================================= ====

The first version put the command buffers in the east channel, where the rows
of ``u_lane0``, ``u_lane4`` and ``u_lane7`` came to 60%, 55% and 60% of the
559 um2 with the units above. The hit bits take 140 of the 587 um2 of a gap
within its halos (24%), and ``hpe_maint`` about 620 of the 1,580 um2 of its
two gaps and the channel between them (39%).

Clocks and hold
~~~~~~~~~~~~~~~

The stations' registers are leaves of the top's ``clk_tbl`` tree. The
farthest, at the west end of station 0, is about 575 um of tree from the
generator (390 um north and 185 um west), against 366 um of trunk to a lane's
clock pin. The 129 lookup wires into a station and the 34 back run 30 to 205
um between a lane register and a station register, so their hold rests on the
skew between the two trees at FF.

We budget 30 ps of nominal skew between each station's registers and its
lane's ``clk_tbl`` registers, at SS and at FF. Each side has about 310 ps of
tree that the other does not share (the lane's trunk and its 162 ps inner
tree, the station's leaf path), so with 5% OCV the skew is at most 30 + 2 x
0.05 x 310 = 61 ps at SS. The stations form a ``clk_tbl`` group of their own
in the balance (Top layout, section Clock trees), brought to the lanes'
``clk_tbl`` group within the balance's tolerance of 12 ps at SS, and their FF
skew is measured. The shortest of these paths, over about 30 um, has far less
delay at FF than the 61 ps of skew and 8 ps of hold uncertainty that it may
have to cover, so each station fence keeps room for a hold buffer on each of
its 163 lane wires (``HB1xp67``, 0.058 um2, 10 um2 a station).

The held half of change 2 meets the same case. The write bus reaches tunnel
A's and flood A's hold registers 5 to 110 um from ``hpe_maint``, with the
hold check at E + 3, so the east channel keeps room for 192 hold buffers (11
um2) in the rows of ``u_lane0`` and ``u_lane1``.

Round trip and window life
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup stays at 5 ``clk_tbl`` cycles from the lane's request register to
its result register without bank conflicts, against 7 allowed, and tunnel and
flood data still return exactly 4 cycles after their request, so the window
timeline stays as it is. The two spare cycles stay unused, because each one
moves every lookup result two ``clk_core`` cycles later, and every slot release
with it. The store is sized for a release at edge 83 after the longest lookup
that the arbitration allows, and its eleven slots allow edge 87 (section Store
slots). One spare cycle taken would move that release to edge 85, and two
would use up the store's margin.

Lanes
~~~~~

The lanes' RTL, outline, pin edges, pin order and abstract stay as they are,
and the lane does not grow. Its lookup pins now meet a station in the channel
north of the lane, and its other table pins meet the column as before.

The bus crosses the lane's M6 routing on M7, and neither level's extraction
holds the other's wires. Before the lane's views are used under the bus, the
lane is timed once at SS and FF with M7 drawn over its whole width at the
bus's density (40 wires in each DMA period, on tracks 42 to 66 and 78 to
106) and extracted with its own wires, and the result is compared with its
sign-off timing. The chip's DMA wires stand at least two empty tracks from
every bus wire (section Change 3), and the integration notes will give that
spacing once the bus is laid out.

Acceptance
~~~~~~~~~~

A 12 um layout of the netlist with all four changes bears out these counts
when its placement and global route show:

- at most 50 gcell edges short after the global route, the flow's limit for
  starting the detailed route,
- at every line of the column, at most 75% of each side's tracks in the
  router's guides, and at most 80% in the east channel alone, which holds
  every lane's table pins and the west column's SRAM pins and ran at 98% at
  the line of ``u_lane3`` in run ch12-a (the plan gives no estimate of the east
  channel alone),
- at most 75% of M6 over each SRAM of the west column,
- in every 7.68 um DMA period from x 0 to 180.648 um, at every line through
  lanes 0 to 6, at most 42 of the 56 usable M7 tracks (75%), and no wire on
  tracks 40 and 119 of a period,
- at most 75% of the horizontal tracks at each lane channel's mouth,
- every fence at most half full after detailed placement,
- setup met at placement on the paths of the cycle table (section Change 3),
  the read chain and the command fetch, and every net of the bus within the
  slow library's transition limit of 320 ps,

and when its other steps show:

- the chain check of the synthesized netlist passing (section Change 1),
- after the clock trees, each station within the skew budget of its lane at
  SS and FF (section Clocks and hold), and hold met at FF after repair,
- no violation after the detailed route in the router's count, with the lane
  channels reported apart.

Which side, period or channel fills first can only come from that run. The
shares above are estimates.

Open points
~~~~~~~~~~~

- The allowance of 25% rests on one run (ch12-f), and the lanes' side of the
  fullest line reaches 75% with 27% added.
- The SRAM figures rest on a typical-only model, and the wire delays, the
  repeater delays and the unit areas are estimates.
- The via stacks of the bus's repeaters are not seen by the global route, and
  only the detailed route shows whether the lane channels' horizontal wires
  pass them.
- The bus's coupling into the lanes waits for the lane timing under M7
  (section Lanes).
- Keeping the hierarchy of four units costs optimization across their ports,
  which has not been measured.
- The arbiters' rule before a maintenance read takes one lookup slot more per
  read, and the sweep's cost at short intervals has not been simulated.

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
by location after a first global placement, at most 1,200 flops each. The
lane has about 21,200 flops with the eleven-slot store, so it has twenty
chains (1,060 or 1,061 flops on run lane-16), and the top's 9,983 of the first
synthesis take ten (about 1,000). That makes 170 in all, numbered as in the
Interface specification. Chains are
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
