Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows R1 to R11 come from the first review of the
plan, and rows S1 to S6 from a second review of the plan after those fixes.
Every fix of those rows is in the plan or in the Interface specification. Rows
T1 to T10 review the plan's changes for 12 um table channels (section Table
column changes below), and rows U1 to U11 review the plan's rework of them
(section Second review of the table column changes). The plan has been
reworked again to answer those rows, and no layout or simulation has been run
on either rework. Rows V1 to V13 come from a third review of that rework. Rows
W1 to W5 review the eleven-slot window store and the flood read-ahead (section
Review of the store sizing and the flood read-ahead).

Tests and runs
--------------

Each row names the tests and runs that now cover it and what they gave. We
draw on four kinds of evidence:

- The top testbench (``tb/hpe_bench_pkg.sv``) with its twelve runs, listed
  below. All twelve pass on commit d9c0d58, where ``workload`` measures 800.0
  copies per kcycle also from floods that leave one copy per window. The landing
  check of commit b37ffbf, which runs the sign-off command's bench, coverage
  and mutant checks, measured ``copies_per_kcycle`` 800 and
  ``windows_per_kcycle`` 1,000, covered 99.05% of the RTL's lines and 99.10%
  of its branches, and caught 29 of 30 mutants and 16 of 20 in control (README,
  section Targets and results). The mutants that survive are listed in
  ``signoff/pending``. The testbench builds the engine as it stands, with
  ``HELD_WINDOWS`` = 3, because the sign-off bench may not override a
  parameter.
- The assertions in the RTL (``assert property``). The simulator checks them in
  every run of the testbench, and a failed assertion fails the run, so each of
  them held in all twelve runs.
- The unit testbenches in ``tests/unit``. The lane testbench drives one lane
  against a behavioural model of the top and takes ``HELD_WINDOWS`` as a
  parameter.
- The checks of our own (``doc/checks.rst``) and the run records in ``runs/``.
  These have run on the RTL, the placed views, the routed lane, the top at its
  clock-tree stage and the flow's final views of runs top-22 and lane-9
  (record "Views and clock checks on runs top-22 and lane-9"). The clock-tree,
  crossing-skew and flat-timing checks have also run on the sign-off views of
  runs top-22 and lane-9, with their figures in ``signoff/pending``. Neither
  level has been through a passing sign-off run.

The testbench runs are these:

================ ==============================================================
Run              What it drives
================ ==============================================================
``workload``     all lanes flooding 10-beat copies to 16-member lists, with the
                 source a member at a position that moves with every window,
                 then 24 windows per lane to a one-member list and 24 to a
                 two-member list whose other member is the source
``line_rate``    8-beat unicast tunnel copies on every lane, 1,000 windows per
                 lane to keys drawn at random from 256 flows, then all lanes to
                 one key
``parser``       three hand-worked cases, 36 header variants including short
                 and long windows, and long windows among held ones
``flood``        the source at every list position, one-member, repeated,
                 wrapping, empty and VM-only lists, and 8, 9 and 10-beat copies
                 back to back
``banks``        every lane's keys in bank 0, keys behind other keys, a key at
                 both places, and all lanes on one key
``backpressure`` long and random egress stalls, gaps on the ingress, and one
                 lane held for 2,000 cycles
``config``       every register and table, out-of-range commands, command
                 windows of 0 to 56 valid bytes, a write to ``STATUS``, inserts,
                 deletes, counters, and lookups that meet writes of their entry
``aging``        four aging phases, two over the first 16 visits of a pass (one
                 paused and resumed, one bounded by an entry at visit 48), one
                 over every bank and one over every address, the first three
                 with the unused bits of ``AGE_CONTROL`` set
``reset_core``   ``rst_core_n`` alone in 16 trials during mixed traffic, 20
                 across the transfers of a flood, 64 across a command's trip
                 (reads, lane counter reads and tunnel writes) and 63 across a
                 register, flow or flood write of a new value
``reset_table``  ``rst_tbl_n`` alone in 8 trials with inserts and lookups, 104
                 across a lookup, the transfers of a flood and a command, the
                 commands in turn reads, lane counter reads and writes of new
                 values to a tunnel entry, a register, a flood word and a flow
                 entry, and 32 in the 4 cycles after a command that waits
                 behind three tunnel windows on every lane, with the windows
                 in each phase of the lanes' tunnel slots, from random register
                 and SRAM values
``reset_maint``  ``rst_mnt_n`` alone in 16 trials during commands from 4 lanes,
                 64 across one command in the engine, 24 with that lane's
                 egress stopped behind 4 to 6 copies, and 63 across a register,
                 flow or flood write of a new value
``reset_all``    two trials of 100 ``scan_clk`` cycles in shift mode, with the
                 functional resets held low and then high, each ended by a full
                 reset, then the three resets together and overlapping, in 8
                 trials, from random register values
================ ==============================================================

Every run checks each copy against the reference model and ends by draining,
so a window that never completes fails the run. The first reset of every run
lasts exactly the minimum of 32 cycles. The trials "across" a transfer put the
reset at each cycle offset from a port event (a window's last beat or the first
beat of its fourth copy) over more cycles than the transfer takes, so that it
falls in every cycle of the transfer and in both ``clk_tbl`` phases. Where the
commands of such trials take turns by kind, each kind meets its reset in every
third cycle of the trip (every fifth in ``reset_table``), which still covers
every phase of ``clk_tbl`` and ``clk_mnt``. Copies of
windows held through a reset are checked by the rules of the Interface
specification (Windows held through a reset): a lane goes on in order until a
core reset acts, loses at most two lookups and one command to a table reset, and
has no own outcome after a window looked up after it, and a maintenance reset
aborts at most one command. A write that a reset may have stopped is read back
after the reset, and the read must show the entry or register whole from
before or after the write. Until that read, copies may use either value of such
a register, and traffic keeps away from such a table entry. After it, the
model holds what the read showed, and a window uses the entry: a flood to the
four outer header kinds and an exception copy for a register, a lookup for a
flow entry, a flood for a flood word, and a lane of each half for a tunnel
entry. A register write that an aborted command carried out must reach the
copies of every window whose copy starts after the abort's release beat.

Rows
----

A row is marked passed only where its named tests ran in full and passed.
Where they cover only part of the failing case, or did not run, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 19 36 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A unicast window held its store slot from its first beat to the end of
       its copy, about 37 cycles. Two slots then carried one window per 18.5
       cycles (432 windows per kcycle over eight lanes) and three carried 649,
       against 1,000.
     - blocking
     - The store has a lookup-wait part sized from the per-window timeline,
       and ``HELD_WINDOWS`` counts only flood windows. The grant drives the
       SRAM address, so the lookup round trip is 5 ``clk_tbl`` cycles.
     - ``line_rate`` measures 1,000 windows per kcycle at ``HELD_WINDOWS`` =
       2. The lane testbench ran unicast line rate at ``HELD_WINDOWS`` 1, 2
       and 3, and at each value took 400 windows in 3,200 cycles with
       ``rx_tready`` never low. The ``lookup_round_trip`` check measured 5
       ``clk_tbl`` cycles at worst over 32 lookups on the RTL. The top
       testbench cannot run values 1 and 3.
     - Passed
   * - R2
     - Unicast copies with outer IPv4 on both sides are 8 beats, so the four
       lanes of a half need a tunnel read in every ``clk_tbl`` cycle. Round
       robin lost slots to lanes in lockstep and to maintenance, and a lost
       slot was never made up.
     - major
     - Lane L owns ``clk_tbl`` cycle L modulo 4 on its half's tunnel and
       flood copies. A maintenance write takes one slot from both copies, and
       the line-rate figure is stated without configuration traffic.
     - ``line_rate`` sends 8-beat IPv4 tunnel copies on all eight lanes with
       no configuration traffic while it measures. The assertions
       ``request_in_own_slot`` and ``read_in_own_slot`` in both table copies,
       and ``a_tunnel_in_slot`` and ``a_flood_in_slot`` in the lane, held in
       all twelve runs.
     - Passed
   * - R3
     - In the flood list {T1, T2, T3, T4, VM5} with T2 as the source tunnel,
       T2's entry was fetched before the skip was decided. T3 was then only
       one copy ahead, and the egress idled about 4 cycles per skip (a copy
       every 14 cycles instead of 10).
     - major
     - Split-horizon is decided as each member enters the prefetch, so a
       skipped member costs no read.
     - In ``workload`` every window skips its source, and each lane still
       sends one 10-beat copy every 10 cycles (800 copies per kcycle).
       ``flood`` puts the source at each of the 16 positions of a full list,
       first and last included, outside the list, and as the only member. The
       lane testbench keeps the egress busy in every cycle for lists that end
       in a VM port with the source in every other window.
     - Passed
   * - R4
     - A one-cycle ``clk_core`` strobe launched on a shared edge is never seen
       by ``clk_tbl``. With 9-beat copies every second "member taken" strobe
       was lost, so one member got two copies and another none. The simulator
       also let ``clk_tbl`` registers read new ``clk_core`` values at a shared
       edge, where silicon reads the old ones.
     - major
     - A ``clk_core`` register that feeds a slower clock is written only on an
       edge that is not shared and holds across the shared edge. Each lane
       takes the phase from a ``clk_tbl`` toggle register, and both dividers
       run on one source.
     - The crossing assertions in the lane's lookup, replicate, configuration
       and reset units, in ``hpe_maint`` and in ``hpe_clock_gen`` held in all
       twelve runs. ``flood`` sends copies of 8, 9 and 10 beats back to back
       on all lanes. We have not shown that these assertions reach every
       crossing register. Netlist simulation from random start states, which
       the sign-off command runs, has not run yet because neither level has a
       final netlist.
     - Passed on the RTL. Netlist part not yet run.
   * - R5
     - ``rst_tbl_n`` alone dropped the aging read in flight and left
       ``hpe_maint`` waiting forever. An insert during the 256-cycle clear saw
       stale entries or was erased, and aging could write a cleared entry back
       as valid.
     - major
     - ``rst_tbl_n`` also resets ``hpe_maint``. The maintenance slot and every
       ``cf_req`` stay closed until every bank has cleared.
     - ``reset_table`` resets 0 to 7 cycles after a window on lane 0, the first
       time during an aging sweep. Each trial sends an insert just before the
       reset, queues another insert and lookups that enter as the reset ends,
       keeps traffic running through the clear and past its end, and reads and
       looks up the inserted key after it. 104 shorter trials put the reset
       in each cycle of a lookup, a flood and a command. The assertions
       ``maint_after_clear`` and ``sweep_writes_zero`` in every bank held.
     - Passed
   * - R6
     - ``rst_core_n`` alone during copy 4 of a 12-member flood left members
       and prefetched tunnel entries in the lane's ``clk_tbl`` side. The next
       window's copies went to the old members with the old outer headers.
     - major
     - A retimed ``rst_core_n`` flushes the lane's per-window ``clk_tbl``
       state, and answers still in flight are dropped.
     - ``reset_core`` asserts the reset 0 to 15 cycles after the last beat of
       a window on lane 0, with floods, unicast windows and exceptions on
       seven lanes. Every later copy is checked by the model. 20 more trials
       put the reset at offsets 0 to 19 from the start of copy 4 of a
       16-member flood, with a second flood held behind it, which is each
       cycle of two copy periods of the member and tunnel transfers. Copies
       seen before the reset acts must continue their lane's order.
     - Passed
   * - R7
     - With the scan muxes after the dividers, the divider flops ran on raw
       ``clk_core`` in shift. Moving them behind the mux left the matching
       delay in one trunk only, 50 ps of hold in shift that functional repair
       never saw.
     - major
     - One source mux ahead of the dividers. The bypass muxes take the source
       through a delay equal to the divider's clock-to-output.
     - Sign-off timing in mode ``shift`` has not run at either level. The
       ``scan_flush`` check passed on the placed views (all 138 chains) and on
       the routed lane's netlist (16 chains), with the divider flops on a top
       chain. It has not run on sign-off netlists.
     - Scan flush passed on placed views. Shift timing not yet run.
   * - R8
     - The trunk to the northern lane is about 546 um. At 0.41 ps/um, with a
       72 ps matching delay, a scan mux and the port driver, the top part came
       to 356 ps, and ``clk_core`` reached 615 ps against 595 ps.
     - major
     - ``clk_core`` has no added delay. The divided roots carry the divider
       delay within 714 ps, and the lane's shallower ``clk_tbl`` tree is
       stated as source latency in the lane constraints.
     - The ``clock_tree`` check has not run on sign-off views. At the top's
       clock-tree stage, with placement parasitics and before repair, it gave
       ``clk_core`` 764 to 782 ps in the lanes against 595 ps, and
       ``clk_tbl`` 1,404 ps at the top and 908 ps in ``u_lane6`` against
       714 ps (run record Flat clock checks at the top's clock tree).
     - Fails at the tree stage. Not yet run on sign-off views.
   * - R9
     - The skew budgets were nominal sums. With 5% OCV on 338 ps of unshared
       trunk each side, ``clk_tbl`` skew between lane 0's top register and a
       southern bank was 114 ps, and crossing skew in a lane was 98 ps.
     - major
     - Budgets restated with the OCV term, 60 ps nominal within a domain and
       45 ps at crossing pairs.
     - The ``crossing_skew`` and ``clock_tree`` checks have not run on
       sign-off views. At the top's clock-tree stage at SS, every one of the
       3,044,235 crossing pairs was over 100 ps, 190 to 218 ps inside a lane,
       and skew within a domain was 563, 589 and 251 ps on ``clk_core``,
       ``clk_tbl`` and ``clk_mnt``. The lane alone, with its repaired tree and
       placement parasitics, had 53.4 ps on ``clk_core`` and 31.5 ps on
       ``clk_tbl``.
     - Fails at the tree stage. Not yet run on sign-off views.
   * - R10
     - Four top chains of at most 1,200 flops hold 4,800 flops, while the top
       has 5,300 to 6,500.
     - minor
     - Eight top chains, with lengths set from the first synthesis. The first
       synthesis gave the top 9,983 flops, so it now has ten.
     - The stitched top has ten chains of 998 to 999 flops on ``scan_in`` bits
       128 to 137, and the routed lane has 16 chains of 1,043 to 1,044 flops,
       all within 1,200. ``scan_flush`` passed on all 138 chains of the placed
       views, and the floorplan check passes the chains of the routed lane.
       The floorplan check of the final top has not run.
     - Passed on placed views. Final top not yet run.
   * - R11
     - Counted from reset, the first copy leaves near cycle 40, so a
       10,000-cycle run gives at most 796.8 copies per kcycle. A line-rate mix
       with 10-beat copies is limited to 800 windows per kcycle.
     - minor
     - Both figures count from each lane's first steady-state transfer. The
       line-rate run uses 8-beat unicast copies and no configuration traffic.
     - ``workload`` counts each lane from its first steady-state copy and
       measures 800.0 copies per kcycle, exactly the minimum. ``line_rate``
       counts from each lane's first steady-state window with 8-beat unicast
       copies and measures 1,000.0 windows per kcycle.
     - Passed
   * - S1
     - With a separate round-robin arbiter per half, lanes 0 and 1 looking up
       one key that lies in banks 0 and 4 can each win one bank. Both lanes
       then hang, or one pairs the wrong halves and sees a false miss.
     - blocking
     - The halves are granted and read independently, and the results are
       paired per lane and tag (Interface specification, Lane ports).
     - ``banks`` puts every lane's keys in bank 0, some behind another key,
       and sends all eight lanes to one key. ``config`` inserts one key from
       all eight lanes at once. The crossbar assertions
       ``answer_matches_read`` and ``at_most_two_outstanding`` held in all
       runs. The arbitration orders come from the traffic and are not
       enumerated one by one.
     - Passed, in part
   * - S2
     - The packet buffer cannot tell when a flooded window's payload may be
       freed, and a window without copies never returns its handle.
     - major
     - ``tx_tuser`` carries a last-copy flag, and a window without copies ends
       in a release beat (Interface specification, Egress tuser).
     - Every run closes a window only at a beat with the last flag and fails
       if a window is still open when it drains. ``flood`` sends lists whose
       only member is the source and an empty list, and ``parser`` sends drop
       actions and 41 malformed windows, all ending in release beats. The kind
       bits of every release beat are checked.
     - Passed
   * - S3
     - A core or maintenance reset alone cuts a configuration command in half,
       leaving half a command at the top or a lane waiting for a reply.
     - major
     - Command words carry first and last flags, and a first word discards an
       incomplete command. On a core reset the lane marks its command in
       flight, and a maintenance reset sends an abort that releases the
       window.
     - ``reset_maint`` resets 0 to 15 cycles after a window on lane 4 while
       lanes 4 to 7 send reads, inserts and writes, with one command ending
       as the reset ends. ``reset_core`` has reads in flight on lane 7 in each
       trial, and ``reset_all`` overlaps the three resets. ``config`` sends
       every opcode and checks the data of every reply. ``reset_core``,
       ``reset_table`` and ``reset_maint`` put their reset at each cycle of a
       command's trip in 64, 56 and 64 trials. ``reset_maint`` failed there on
       a fault of ``hpe_maint``: a maintenance reset in the ``clk_mnt`` cycle
       after a reply had started let the engine load the reply's data source
       again while the reply was still being sent, so a register write was
       answered with the register's value instead of zero. Commit 2126c5c
       loads those fields only while the engine is out of reset, and
       ``reset_maint`` and the other eleven runs pass since.
     - Passed
   * - S4
     - Traffic to one destination VM halves the lookup rate, because eight
       lanes on one key make 8 reads per 4 cycles on two banks.
     - major
     - One bank read answers every waiting request with the same index.
     - The second phase of ``line_rate`` sends all eight lanes to one key and
       must reach 1,000 windows per kcycle on its own. Each lane measured 125
       windows per kcycle there. ``banks`` ends with all lanes on one key.
     - Passed
   * - S5
     - After ``rst_core_n`` alone, the rest of a window cut by the reset is
       parsed as a new packet.
     - major
     - A window ends at ``tlast``. A window that is not exactly 8 beats is
       dropped, counted and released.
     - The testbench's sources are never reset and hold their beat through
       every reset, so in ``reset_core`` the rest of each cut window arrives
       after the reset. That run dropped 99 windows as malformed, and every
       later copy matched the model. ``parser`` sends windows of 1 to 7 and 9
       to 12 beats, and windows of 9 to 24 beats among held ones.
     - Passed
   * - S6
     - A single source latency for both corners overstates the lane's clock
       arrival by about 40 ps at FF and hides hold failures inside the lane.
     - major
     - The lane constraints give source latency per corner with early and
       late values, including the top's skew and 5% OCV.
     - The lane constraints now set early and late source latency per corner.
       Lane sign-off at FF has not run in full. The lane flow's own timing
       after its ECO stage gives +4.5 ps of hold at FF (run record Lane,
       clock trees to the first routed lane). Flat timing across the
       hierarchy has not run on sign-off views, and at the top's clock-tree
       stage it fails, with ``clk_tbl`` hold at -499.6 ps at SS.
     - Not yet run

Table column changes
--------------------

These rows review the first version of the plan's section Table column
wiring, with the sections that it relies on (Floorplan, Window timeline, Throughput, Lookup
round trip, Resets) and the section Floorplan change of Top layout. Each case
was worked through from the figures of those sections and of the Interface
specification (Lane ports, Configuration, Where requests meet, Resets), and
the tracks, the die, the window life and the lane's growth were recomputed
with a short calculation. The wire and track counts of runs ch12-a to ch12-m
are taken as the plan gives them and were not recounted. The lane growth in
T5 is scaled from the first synthesis and is an estimate. The review did not
cover the clock trees, hold, the power grid and IR drop, the horizontal
overflow other than that of the read chain, or the timing of change 3, which
was not designed.

The plan was then reworked. Its section Table column wiring now designs
change 3, adds change 4 and counts every line, and each row below gives the
fix that the plan now holds and the section where it stands. The fixes are
on paper: no layout, simulation or timing run has been made for them, the
RTL is not changed, and the counts and path delays are estimates. The
reworked plan goes to a second review, and the RTL of the changes waits for
it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 19 36 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - Changes 1 and 2 leave the worst line far above the plan's own 75%. Run
       ch12-f gives 90% at the line through ``u_lane6`` without the read
       chain, and the chain's 129 wires take it to 94% or 95% for 2,772 to
       3,237 tracks. That line must lose 545 to 615 wires to reach 75%. The
       plan's cut of the crossbar from about 1,160 to about 600 wires is
       counted at the line through ``u_lane3``, which with the chain carries
       2,621 wires on 3,237 tracks (81%), and the crossbar's share at
       ``u_lane6`` is not given. The one sketch of change 3, keys compared at
       the banks, already needs 380 + 256 = 636 wires at the middle line
       before the result wires between a half's four banks are added.
     - blocking
     - Change 3 cuts the crossbar into a station per lane, in the lane channel
       north of its lane, and an arbiter per bank beside its SRAM. The bank
       results, granted indexes and hit sets run on M7 over the lanes (912 of
       1,367 free tracks), and of the crossbar only the stations' arbitration
       requests (44 wires each) use the column. Change 4 moves the command
       buffers beside the lanes. The plan counts every line from the RTL's
       buses, with 25% added from run ch12-f: the line of ``u_lane6`` comes to 56%
       and the worst, that of ``u_lane1``, to 60% (73% with 50% added).
     - A placement and global route at 12 um of the netlist with all four
       changes, meeting the plan's acceptance figures (no line above 75%, the
       east channel at most 80%, M7 over the lanes at most 75%, at most 50
       gcell edges short), then the detailed route. The top's floorplan check
       must then pass both table channels at 12 um. None of these has run.
     - Fixed in the plan (Table column wiring, Change 3 and Count at every
       line). Not yet run.
   * - T2
     - Change 1 was measured without its own wires. Run ch12-e, without the
       chain, still has a worst line of 99%, so change 1 alone with its 129
       wires is near 103%. The chain's order (3 and 7, 2 and 6, 1 and 5, 0
       and 4) crosses the west column at least four times, because the west
       banks' pins face the east channel and the east banks' pins the channel
       between the columns. That is 516 to 903 horizontal wires over the west
       column, on M6 over an SRAM or in a gap, where run ch12-m already shows
       horizontal overflow. The timing argument names 550 um of wire without
       saying whether these crossings are in it, and gives no delay figure. ``u_maint.read_data`` is
       in ``hpe_maint`` on ``clk_mnt``, which captures on every second
       ``clk_tbl`` edge, while a lookup read of the same bank in the next
       cycle changes the SRAM output.
     - major
     - The chain keeps its order and crosses the west column eight times, each
       between two banks' read pins, on M6 over an SRAM or in a gap. The
       heaviest M6 stretch, over bank 1, carries about 390 of its 1,312 tracks
       with the egress and bank 6's results. The path at SS is about 920 ps
       against 1,842 ps (SRAM 218 ps from a typical-only model, eight AND-OR
       stages, about 770 um of wire), an estimate. The read register (``read_data``
       of ``hpe_maint``) is clocked by ``clk_tbl``, not ``clk_mnt``: a read is issued for
       the shared edge and the register takes the chain at the next, non-shared
       edge, where a lookup of the same bank changes the SRAM output only after
       its clock-to-output delay. A bank drives the chain only in the cycle
       after its own read, so at most one does, with an assertion. The counts
       of the plan include the chain's 129 wires.
     - Run ch12-f again with the chain in the netlist, and the chain's timing
       at placement at SS. The assertion that at most one bank drives the
       chain, in every testbench run. ``config`` with inserts whose two places are
       read back to back, and with maintenance reads that meet lookups of the
       same bank in the next cycle. None of these exists yet.
     - Fixed in the plan (Table column wiring, Change 1). Not yet run.
   * - T3
     - A reset between the two cycles of a tunnel write leaves a mixed entry.
       In the first cycle both copies take the new low half (MAC, VLAN tag,
       IP version, TTL), and in the second the new high half (destination
       address). ``rst_tbl_n`` resets ``hpe_maint`` and the crossbar,
       ``rst_mnt_n`` aborts the command, and both keep the tunnel tables'
       contents. A clearing edge that stops the second cycle leaves both
       copies with the new low half and the old address, and every later
       copy to that tunnel index carries it until the entry is written again,
       against the Interface specification's old or new entry whole. A
       clearing edge before the first cycle or after the second leaves a
       whole entry, and ``rst_core_n`` alone does not reach the tables. In
       normal operation no lane reads a mixed entry on either copy, provided
       the reserved cycles are the SRAM cycles of the two writes. A read in
       the cycle before returns the old entry and one in the cycle after the
       new.
     - blocking
     - Each tunnel copy holds bits 127:0 of the word in a register and writes
       both of its SRAMs at the one reserved edge with bits 255:128 from the
       bus, so an entry is written whole or not at all. The reservation is
       taken in the cycle ending on a ``clk_mnt`` edge E, both copies leave out
       their ``tf_slot`` strobe at E, the bus carries the two halves from E + 2 and
       E + 3, and both copies write at E + 4. ``rst_tbl_n`` clears the copies'
       reservation stages and writes nothing, and ``rst_mnt_n`` lets a reserved write
       finish whole, as the Interface specification allows for an aborted
       command.
     - ``reset_table`` and ``reset_maint`` with the clearing edge in each cycle from
       the reservation to the one after the write, followed by a configuration
       read and a tunnel copy of the entry, both checked whole. An assertion on
       every copy that it writes its SRAMs only at an edge where it took both
       halves. Neither exists yet.
     - Fixed in the plan (Table column wiring, Change 2). Not yet run.
   * - T4
     - Change 2 contradicts the plan's section Top, which still writes a
       tunnel entry into both copies in one ``clk_tbl`` cycle, and the
       Interface specification (command ``write`` and Where requests meet). A
       two-cycle write leaves out two ``tf_slot`` strobes on each copy, so
       four lanes lose a slot instead of two. The plan's one slot more holds
       only per copy. The plan does not say whether the reply to a tunnel
       write waits for the second half.
     - major
     - The write keeps the one-cycle write of both copies, so the plan's
       section Top and the Interface specification stand as they are. Each
       table write leaves out one strobe on each copy, that of the lane whose
       read would have reached the SRAM at the written edge, one lane of each
       half, as today. The reply starts three ``clk_mnt`` cycles after the
       reservation, two ``clk_tbl`` edges after the write.
     - ``config`` with tunnel and flood writes that meet tunnel reads of every
       lane, and an assertion that a write leaves out only the stated strobes.
       Neither exists yet.
     - Fixed in the plan (Table column wiring, Change 2). Not yet run.
   * - T5
     - The two spare cycles that change 3 may use are not spare. A 7-cycle
       round trip moves the lookup result 4 ``clk_core`` cycles later, so the
       worst window life of the Window timeline grows from 46 to 50 cycles,
       over the 48 that ``WAIT_SLOTS`` = 6 covers. A seventh slot adds 1,184
       flops and about 2,800 cells (430 to 560 um2), which puts the frozen
       lane at 61% to 62% utilization against 58%. Kept at 58% and 2:1, the
       lane grows by about 2.2 to 2.9 um in height and 4.3 to 5.6 um in
       width, and the 12 um die to about 206,600 to 209,000 um2, over the goal
       of 198,700 um2. The two lookup tags then cover about one ``clk_tbl``
       cycle of bank conflict instead of three. With the same registers on
       the tunnel and flood paths, a tunnel read would take 6 + 14 + 1 = 21
       ``clk_core`` cycles against the 20 that two 10-beat copies hide, and the
       Interface specification's return exactly 4 cycles after the request
       would change.
     - blocking
     - Change 3 keeps the 5-cycle round trip and adds no register to the
       lookup, tunnel or flood paths, so ``WAIT_SLOTS`` = 6, the lane's outline and
       the die stay as they are, and tunnel and flood data still return 4
       cycles after the request. The plan states why the spare cycles stay
       unused: one would take the worst window life to 48 cycles, the limit of
       six slots, and two to 50. Its path estimates for the five cycles rest on
       0.5 ps/um of wire and the present crossbar's logic.
     - The ``lookup_round_trip`` check at 5 cycles, ``line_rate`` with random keys at
       1,000 windows per kcycle, and ``workload`` at 800 copies
       per kcycle, all on the changed RTL, and timing at placement of the paths
       of change 3. None has run on the changed RTL, which is not written.
       On the RTL of commit 8f95f3f, the window timeline probe with random
       keys gave 999.96 to 999.98 windows per kcycle with ``WAIT_SLOTS`` = 6
       and 1,000 with 7 (plan, section Window timeline).
     - Fixed in the plan (Table column wiring, Change 3 and Round trip and
       window life). The store has eleven slots (``WAIT_SLOTS`` = 8,
       ``HELD_WINDOWS`` = 3), for the longest lookup that the bank arbitration
       allows rather than for change 3. Change 3 not yet run.
   * - T6
     - The plan offers 1,367 free M7 tracks a line over each lane, but a wire
       can leave M7 only in a 12 um lane channel, whose horizontal layers hold
       333 M2, 250 M4 and 187 M6 tracks, 770 before rails and cells. The
       lanes' table pins stay on their east edges, so each such wire also
       runs in the east channel between its pin and a channel's mouth, and
       along a lane channel at each end of its M7 part. If the requests and responses of six
       lanes come down in one channel beside the middle of the stack, as in
       run ch12-i, they are 6 x (95 + 34) = 774 wires against 770 tracks. The
       plan gives no horizontal count for any lane channel.
     - major
     - Every station has a lane channel of its own, so no six lanes meet in one
       channel. The plan counts each lane channel's horizontal wires at its
       east end (173 for a station, 114 for each bank whose results go up
       there, at most 401 of about 700 tracks left by the rails and straps) and
       the east channel between a lane's lookup pins and the channel's mouth
       (the lane's own 129 wires, the line 75 um up at most 60%). The DMA
       stripes, the M7 straps and the lanes' pin edges stay as they are.
     - The global route of T1, with the horizontal overflow of each lane
       channel. Not run.
     - Fixed in the plan (Table column wiring, Change 3). Not yet run.
   * - T7
     - The M7 figures for the DMA bus belong to the 202.4 um die (3,163
       tracks, 1,054 reserved). The 12 um die of 249.264 um has 3,894 M7
       tracks, and a third is 1,298. Stripes of 40 tracks in every 120 give
       1,280 in the first 3,840 tracks and 0 to 40 in the last 54, so the
       reservation reaches a third only if the stripe phase puts at least 18
       stripe tracks in those 54.
     - minor
     - The plan gives the 12 um die's 3,895 M7 tracks, the stripes on the first
       40 of every 120 counted from the west edge, and the last period of 55
       tracks giving its first 40, 1,320 reserved (33.9%). The floorplan report
       of run ch12-a gave the same count.
     - The floorplan check counts at least 1,298 reserved M7 tracks over the 12
       um die. Run ch12-a's floorplan report counted 1,320 of 3,895, and the check
       of our own has not run on a 12 um die.
     - Fixed in the plan (Floorplan, Layers).
   * - T8
     - The pin counts predate the sixteen lane chains and the 85.59 um lane.
       The lane's east edge has 179 egress, 604 table-side and 38 clock,
       reset and scan pins, 821 in all, on 1,783 M4 and 1,337 M6 tracks
       (26%), where the plan gives 805 pins on a 60 um edge (37%). The top's
       south edge has 138 scan inputs, 138 scan outputs and seven clock,
       reset and mode pins, 283 rather than 151.
     - minor
     - The plan's pin table now gives the lane's east edge 821 pins on 1,783 M4
       and 1,337 M6 tracks (26%) and the top's south edge 283 pins, with the
       lane's pin bands as its abstract of run lane-10 places them.
     - The floorplan check of pin sides on the lane and the top, which passes
       on the present layouts. No 12 um layout has been checked.
     - Fixed in the plan (Floorplan, Pins).
   * - T9
     - At 12 um the derived die is 250.568 x 792.72 um, 198,630 um2, only 70
       um2 under the goal of 198,700 um2. The flow's grids give 249.264 x
       792.180 um, 197,462 um2, 1,238 um2 under, and one more lane row (8 x
       0.27 um of height) adds 541 um2. The regions of the track table sum to
       69.44 um, the column is given as 68.66 um, and the flow's die leaves
       68.136 um, so the table counts up to 1.3 um (about 70 tracks, 2% of
       the worst line) that the die does not have. The section Floorplan still
       gives a lane 168.966 um wide with 8,071 um2, against 169.128 um and
       8,079 um2 at freeze. The present 30 um die of 226,209 um2 misses the
       area goal by 27,509 um2, which the plan does not say.
     - minor
     - The plan derives the 12 um die from the flow's grids and the frozen lane
       (249.264 x 792.180 um, 197,462 um2, 1,238 um2 under the goal), gives
       every channel's width (11.504 to 11.946 um), scales the measured channel
       tracks to those widths (2,729 and 3,194 tracks a line), gives the lane
       as 169.128 um wide with 8,079 um2, and states that the 30 um die misses
       the goal by 27,509 um2. The goal already stands open in ``signoff/pending``
       (``hpe_top:goals:die_area_um2``).
     - The floorplan check of channel widths and die area at 12 um. Not run.
     - Fixed in the plan (Floorplan, Table column wiring).
   * - T10
     - The 75% target rests on two widths, 78% at 24 um (12 gcell edges
       short, within the flow's limit of 50) and 67% at 30 um. The SRAM
       columns keep their width, so at the worst line they give 1,342 tracks
       at every width, and the channels hold 1,895 of 3,237 tracks (59%) at
       12 um against about 3,855 of 5,197 (74%) at 30 um. The column's cells and pins stand in the
       channels, so one line share loads a 12 um channel harder. The plan
       also gives no figure at which a 12 um layout counts as routed.
     - minor
     - The plan states the acceptance figures of a 12 um layout: at most 50
       gcell edges short after the global route, no line of the column above
       75% and the east channel alone at most 80% of its tracks in the router's
       guides, M7 over the lanes at most 75%, and no violation after the
       detailed route. It gives no estimate for the east channel alone, which
       only the route can show.
     - The global route of T1, reported per line and per channel. Not run.
     - Fixed in the plan (Table column wiring, Target). The east channel's
       share is left to the route.

Second review of the table column changes
-----------------------------------------

This review read the requirements, the plan, the Top layout and the Interface
specification, and the top's RTL for its bus widths. It read none of the
earlier review rows beyond the format of the last table, and neither the run
records nor the history. We recounted every line by the plan's own rules in a
short calculation and matched its table to within a few wires (the valid of
each tunnel and flood response is counted twice, and the four slot strobes from
tunnel B to flood B are missing at the line of ``u_lane6``), and we split each
line into the two sides of the west SRAM column. We counted the free M7 tracks
over the lanes from the flow's DMA and strap settings, took the M7 wire values
of the kit, and worked by hand the lookup from ``u_lane0`` to bank 3, a table
write with each reset at each edge from E to E + 4, and a lookup with each
reset in each of its cycles. The lookup stays at five ``clk_tbl`` cycles. Its
edge 2 path is about 1,200 ps, because bank 3's granted index first runs 109 um
south to its lane channel (about 920 um in all, not 780 um), and its edge 4
path is about 730 ps. Lookups and command fetches under each reset gave no
finding, and the lane does not grow while the lookup keeps five cycles.

Nothing was synthesized, placed, routed, timed or simulated for this review, so
every delay, area and count below is an estimate, and the SRAM figures rest on
the typical-only model. Cell areas come from the top's synthesis of the frozen
RTL (5,646 um2 of logic in 41,412 cells, about 0.15 um2 a cell once the flops
are scan flops). The east edge channel, pin access at the SRAMs, the power grid
and scan were not looked at.

The plan was then reworked, and each row's Status names the section that now
holds its fix and its counts. Where the plan takes a fix other than the row's,
that section gives the reason. The differences are these:

- For U1 the bus also spreads over the west edge channel, and M7 is counted by
  the kit's spacing rules, 56 usable tracks in each DMA period.
- For U2 and U6 the replies and the command buffers also move to the far side
  of the west column. Only the scan chains of ``u_lane2`` and ``u_lane4`` take
  the far side, and the others go west as the row proposes.
- For U3 the plan takes the first of the row's two fixes.
- For U5 the plan keeps the hierarchy of the four units and checks the chains
  in the synthesized netlist.
- For U11 the bus also keeps off the track next to the empty one beside each
  stripe.

The rework is on paper. Nothing was synthesized, placed, routed, timed or
simulated for it, the RTL is not changed, no run of the Covered by column has
been made, and every count and delay is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 19 36 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - The M7 result bus does not fit beside the DMA stripes and the straps.
       The plan keeps its 912 wires within x 65 to 180 um, where the flow's
       pattern (tracks 40 to 119 of every 120 free, straps at a quarter and
       three quarters of the free part) leaves 900 to 930 free tracks, so the
       bus takes 98 to 101% of them. The plan's 67% is its share of the whole
       lane width, and the acceptance figure for M7 over the lanes, taken over
       a lane, would pass this layout.
     - blocking
     - Spread the bus, and the stations' selection and compare slices beneath
       it, over the lanes' width, x 11.5 to 180.6 um, which holds about 1,320
       to 1,367 free tracks. With the track beside each DMA stripe left free
       (U11) the bus then takes about 70%. Judge M7 over the lanes in every
       7.68 um period of the DMA pattern.
     - A placement and global route of the 12 um netlist that reports M7 use in
       each DMA period over lanes 0 to 6, at most 75% in every one, and the
       detailed route's violations in the lane channels.
     - Fixed in the plan (section Table column wiring, Place and tracks and
       Change 3)
   * - U2
     - The share of the whole line hides the lanes' side of the west column. At
       the line of ``u_lane2`` the groups whose ends all lie on that side
       (tunnel and flood responses and requests, command chain, replies, half
       A's arbitration requests, the lanes' scan chains, clocks and resets)
       come to 824 wires, 1,030 with the allowance. That side has 627 tracks in
       the east channel and about 439 on M5 and M7 over bank 0, so it is at
       97%, while the plan gives the line 55%. The lines of ``u_lane6``,
       ``u_lane7`` and ``u_lane1`` reach 95%, 91% and 88%. The other tracks of
       a line lie east of the west column, and these wires reach them only by
       crossing it twice. The east channel alone, held to its 80%, takes 502 of
       the 824.
     - major
     - Count the two sides of the west column apart, each against 75%. Trunk
       the high halves of the tunnel responses in the channel between the
       columns and cross the west column in each lane's rows, and run the
       lanes' scan chains west along the lane channels and down the west edge
       channel. By the plan's own table that leaves the lanes' side at 74% or
       less with the allowance (line of ``u_lane2``), for 128 more wires across
       the west column in each lane's rows.
     - The global route of the 12 um netlist, reported per line for the east
       channel, for M5 and M7 over the west column and for the rest of the
       column.
     - Fixed in the plan (section Table column wiring, Wire routes and Count
       at every line)
   * - U3
     - The hit set joins the read chain within one ``clk_tbl`` cycle and does
       not fit it. Take a lookup from station 0 whose SRAM read of bank 3 falls
       in the cycle before an aging read of bank 3, the first bank of the
       chain. The result runs about 860 um to station 0 (430 ps), selection and
       compare take 300 ps, the hit set runs about 820 um back through seven OR
       stages (about 590 ps), the bank's hit term takes 60 ps and the chain to
       ``hpe_maint`` 670 ps. That is about 2,050 ps before clock to output and
       setup, against 1,842 ps. The plan's own parts (1,060 ps to the bank and
       670 ps of chain) add to 1,730 ps, not the 1,600 ps that it gives.
     - major
     - Let each bank's arbiter grant no lookup in the ``clk_tbl`` cycle before
       a maintenance read of its bank, which the engine's registers announce a
       cycle ahead, and drop the hit-set term from the bank's read hit. Every
       earlier hit set has then reached the hit bits by the read's edge, and
       the read costs its bank one more lookup slot, as a write does. Otherwise
       register read data and hit bit at each bank and take the chain one
       ``clk_mnt`` cycle later. Both keep the lookup at five cycles, so the
       lane does not grow.
     - Timing at placement of the paths into the read register of
       ``hpe_maint``, and a testbench case in which ``u_lane0`` looks up an
       entry of bank 3 timed for the cycle before that entry's aging read,
       whose age must follow the Interface specification (section
       Configuration).
     - Fixed in the plan (section Table column wiring, Change 1 and Change 3)
   * - U4
     - The M7 results need repeaters in the lane channels that they pass, and
       the plan places them only in the bank's own channel. Bank 3's result
       reaches station 0 over 683 um of M7, which at the kit's 12.5 ohm/um and
       0.147 fF/um is 8.6 kohm and 100 fF before the station taps. Unrepeated,
       that gives a far-end transition near 0.9 ns against the 320 ps limit of
       the slow library, and about 500 ps of delay where 0.5 ps/um assumes 340
       ps.
     - major
     - Place a repeater for every bus track in every lane channel that it
       crosses, beside the station's taps, up to 912 in a channel (about 80 um2
       of ``BUFx2``, each with a via stack down and one up), and count them in
       the station fences and in the channels' via budget. The area is there,
       because the fences' 630 um2 per station rest on 0.34 um2 a cell against
       about 0.15 um2 in the top's synthesis of the frozen RTL.
     - The placement of the 12 um netlist with these repeaters, its slew check
       on the M7 nets, and timing of edges 2 and 4 from banks 3 and 4 to the
       farthest stations.
     - Fixed in the plan (section Table column wiring, Change 3)
   * - U5
     - The chains may not survive synthesis. The top is synthesized flat (its
       netlist holds one module, and only registers and wrapped cells keep
       hierarchical names), so the eight AND-OR stages of the read chain, the
       command chain and the hit-set OR chains can be rebalanced into trees. A
       balanced OR of the eight banks' read data puts its gates at one point
       and brings back the 1,024 wires that change 1 removes. Placing the gates
       behind the bank's own output port does not prevent this.
     - major
     - Build every chain stage from a wrapped cell that synthesis keeps, as the
       clock gates are built, or keep the hierarchy of ``hpe_flow_bank``,
       ``hpe_command_buffer`` and ``hpe_lookup_station``. Check each chain in
       the synthesized netlist.
     - A check of the synthesized top netlist that traces the three kinds of
       chain stage by stage, each stage fed by its own unit and the stage
       before, and the per-line count of the 12 um global route.
     - Fixed in the plan (section Table column wiring, Change 1)
   * - U6
     - The fences of the east channel are not sized. A command buffer holds 316
       flops, about 115 um2 as scan flops and 135 um2 in all, so at half its
       fence it needs about 47 um of the 5.7 um that the east channel leaves
       between its two 3 um keep-off strips (in front of the lanes and of the
       west column's pins). In every lane's rows that strip also holds a west
       SRAM's registers near the same height. Bank 0's result register and
       chain gates (about 50 um2) stand at 496 to 533 um beside the buffer of
       ``u_lane2`` (pins at 509 to 518 um), which puts that stretch near 72%.
     - major
     - Give every fence of the east channel an area and a height range, lane
       row by lane row (command buffers, the west banks' result registers,
       chain gates and arbiters, the tunnel and flood registers with change 2's
       hold registers, the clock generator). Where a row is over half, narrow
       the keep-off strips there or move the buffer into the nearest free gap
       of the west column.
     - The placement of the 12 um netlist with these fences, reporting each
       fence's utilization, and the global route's count for the east channel
       per line.
     - Fixed in the plan (section Table column wiring, Fences)
   * - U7
     - An uneven table reset can split a table write. The plan's "a table reset
       before edge E + 4 writes nothing" holds only while both copies and the
       engine's half select take ``rst_tbl_n`` at the same ``clk_tbl`` edge,
       and the plan keeps room for reset stages added during layout. If tunnel
       B, about 600 um from ``hpe_maint``, gets one stage more, a reset that
       reaches ``hpe_maint`` and tunnel A at E + 3 and tunnel B at E + 4 leaves
       copy A unwritten. Copy B still writes at E + 4, with its held bits 127:0
       in the low SRAM and, in the high one, the flow entry that the bus
       carries once the half select is cleared.
     - minor
     - State in the plan that the copies' reservation stages, their hold
       registers' strobes and the half select of ``hpe_maint`` take the table
       reset from one stage, and that a stage added in layout goes to all of
       them. Add an assertion that the reservation stages of the two copies of
       a table agree in every cycle.
     - The table reset run of the testbench with the reset placed at each edge
       from E to E + 4 of a tunnel write and of a flood write, and the new
       assertion in every run.
     - Fixed in the plan (section Table column wiring, Change 2)
   * - U8
     - The write bus is counted as one trunk, but its ends lie on both sides of
       the west column (the west column's write pins face the east channel, the
       east column's the channel between the columns). One trunk needs about
       five crossings of the west column by 140 to 168 wires each, on M6 over
       an SRAM or in a gap, which the count of M6 over bank 1 (390 of 1,312
       tracks) leaves out. Two trunks put 1,489 wires on the line of
       ``u_lane1``, 68% with 25% added and 82% with 50%, so the plan's
       statement that the target holds at twice the allowance depends on the
       route. The allowance is also below the 31% by which the write data group
       of run ch12-f exceeded its bus count (293 against 224).
     - minor
     - Route the write bus's trunk in the channel between the columns, off the
       lanes' side (U2), with a crossing on M6 over each SRAM of the west
       column, and count the crossings with the other M6 traffic there (over
       bank 1 about 560 of 1,312 tracks). Take the allowance of the write bus
       from its own figure of run ch12-f.
     - The global route of the 12 um netlist, reporting the write bus's wires
       per line and M6 use over each SRAM of the west column.
     - Fixed in the plan (section Table column wiring, Change 2 and Count at
       every line)
   * - U9
     - The fullest lane channel, north of ``u_lane4``, carries 401 wires at its
       mouth (461 with the station's field wires), and that mouth is also the
       place of the clock generator, so these wires pass over the roots of all
       three trees on M4 to M6. Run top-12's violations gathered at these
       mouths, and the plan's acceptance figures measure no horizontal use in
       the lane channels.
     - minor
     - Add a limit of 75% on the horizontal tracks at each lane channel's mouth
       in the router's guides. Give bank 6 the channel north of ``u_lane5``,
       which leaves 287 wires at the generator's mouth and 401 at a mouth
       without clock cells, for 32 more wires at the line of ``u_lane4`` (48%
       to about 50%).
     - The global route of the 12 um netlist reported per lane channel mouth,
       and the clock-tree stage's slew and skew at the generator.
     - Fixed in the plan (section Table column wiring, Change 3 and
       Acceptance)
   * - U10
     - The stations' registers are the farthest leaves of the top's ``clk_tbl``
       tree, up to about 510 um from the generator (390 um north and 120 um
       west to the west end of station 0) against 366 um to a lane's clock pin,
       and no skew or insertion figure covers them. Each station's 129 lane
       wires run about 130 um between a lane register and a station register,
       some 50 to 60 ps at FF, so their hold rests on the FF skew between a
       lane's ``clk_tbl`` leaves and its station's, which the plan budgets at
       SS only. The held half of change 2 has the same case between
       ``hpe_maint`` and tunnel A and flood A, 10 to 60 um apart with its hold
       check at E + 3.
     - minor
     - Budget the skew between each station and its lane's ``clk_tbl``
       registers at SS and FF, and balance the stations as a group of their
       own. Keep room in the station fences and beside tunnel A and flood A for
       hold buffers on these nets.
     - The clock-tree stage of the 12 um run, reporting insertion and skew per
       station against its lane at SS and FF, and hold at FF after repair.
     - Fixed in the plan (section Table column wiring, Clocks and hold)
   * - U11
     - Coupling of the M7 bus is extracted by neither level. The free part of
       each DMA period starts and ends beside a reserved stripe, so about 30 of
       the bus tracks within U1's band (44 over the lanes' width) run up to 680
       um beside the chip's DMA wires at minimum spacing, and the whole bus
       crosses the lanes' M6 routing. The top's extraction has no DMA wires and
       the lane's has no top M7.
     - minor
     - Leave the track beside each DMA stripe free (counted in U1), and state
       the neighbours that remain in the integration notes. Time the lane once
       with M7 metal drawn over its width, to bound the added capacitance,
       before its views are used under the bus.
     - A lane timing run at SS and FF with M7 over x 11.5 to 180.6 um, compared
       with the lane's sign-off timing, and the integration notes.
     - Fixed in the plan (section Table column wiring, Change 3 and Lanes)

Third review of the table column changes
----------------------------------------

We read the plan's section Table column wiring with the sections that it
relies on (Floorplan, Lookup round trip, Clocks and crossings, Resets, Power
and Clock trees), the Top layout note (Placement, Clock trees and Floorplan
change), the Interface specification's sections Configuration and Resets, the
RTL of the top's units and of the lane's table ports, the flow's settings and
power grid script, the kit's technology LEF, the slow and fast Liberty tables
of ``BUFx4f`` and ``HB1xp67``, and the strap positions of the main build's
power grid at 30 um, whose strap pitches the 12 um die shares. We recounted
both sides of the west SRAM column every 0.5 um from the plan's own rules and
the RTL's bus widths, and came within five wires of the plan at every lane's
line. We then counted the tracks by the kit's spacing rules, worked the
lookup, the read chain, the command fetch and the table write cycle by cycle
with each of the three resets, and checked the fences against the unit areas
that the plan gives. Nothing was synthesized, placed, routed or simulated for
this review, so every figure below is an estimate, and the SRAM figures rest
on a typical-only model.

We found the plan sound in these points. The M7 pattern leaves 56 usable
tracks in each DMA period and the result bus takes 40 of them. The lookup
keeps five ``clk_tbl`` cycles, and its longest path, the hit set into bank 3's
hit bits from station 0, comes to about 1,550 ps, or 1,630 ps with a 5% late
derate, against 1,842 ps. The read chain takes about 830 ps, or 880 ps at M5's
rate (V7). A table write is whole or absent under a table reset in each cycle
from E to E + 4, runs to its end under a maintenance reset, and is not reached
by a core reset. The stage 6 scan walk uses bands of 26 um, so a band holds at
most one lane channel and its links reach a station along that channel. We did
not work the power and IR drop of the repeaters, the detailed route around
their via stacks, hold in mode ``shift``, M6 over the east column, or the text
that the Interface specification needs.

Two findings are blocking. The column has fewer tracks by the kit's spacing
rules than the plan counts, over the west SRAMs (V1) and on both sides of the
west column (V2), so the 12 um column does not fit as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 19 36 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - M6 over a west SRAM is counted as 84 / 0.064 = 1,312 tracks. The core
       grid's M6 straps (0.288 um every 2.16 um) run over both columns, and
       the kit asks 0.072 um from a wire wider than 0.033 um, so each strap
       takes about 7 tracks and 1,026 to 1,030 are left. With the plan's own
       crossings and allowance, bank 0 takes 92% of them, bank 2 89%, bank 1
       88%, bank 3 80%, tunnel A low 77% and tunnel B low 76%, against 75%.
     - blocking
     - Count M6 over each SRAM with the straps. Move crossings into the gaps,
       which hold about 2,000 horizontal tracks each: the egress of lanes 2,
       4, 5, 6 and 7, whose pins stand 1 to 41 um from a gap, brings banks 0
       to 3 and tunnel B low to 55 to 73% by our count, and lane 0's
       configuration in the gap below tunnel A low brings that SRAM to 60%.
       The egress jogs add to the lanes' side in the east channel (V2).
     - The recount in the plan before any RTL change, then the acceptance
       figure for M6 over each SRAM after a 12 um global route, read with
       the same track rule.
     - Open
   * - V2
     - The vertical tracks of the column come from run ch12-a's rule, a
       track being free where no shape lies within half a pitch, which the
       plan drops for M7 over the lanes but keeps in the column. By the kit's
       rules the M5 straps (0.12 um every 1.08 um) take 6 of every 22.5 M5
       tracks, and M7 keeps 56 of 120. The east channel then has 588 tracks
       (not 627), the west column beside an SRAM 369 (not 438), the channel
       between the columns 573, the east column beside an SRAM 389 and the
       east edge channel 582. Counted by the plan's own rules, the fullest
       line of the lanes' side (y 565.5 to 575 um) takes 82% of its 957
       tracks, and that of the far side (y 273 um) 78% of 1,544.
     - blocking
     - Count every region by the kit's spacing table. One arrangement that our
       count supports is M5 straps at half density in the table column (one
       VDD and one VSS strap every 4.32 um), which the IR-drop run must
       accept, together with half A's requests of stations 0 to 2 running
       down the far side and crossing to the lanes' side in the gap between
       banks 0 and 1 (458.9 to 496.0 um). The lanes' side then comes to 71%
       and the far side to 73%, or 75% with the wires of V5.
     - The recount in the plan, the per-line figures of the acceptance after a
       12 um global route, and the IR-drop check of the top.
     - Open
   * - V3
     - A lane channel is counted at about 700 horizontal tracks, 690 with the
       repeaters' via stacks. M2 offers six tracks in each 0.27 um row (265
       in the channel), and the channel's five M6 straps take about 36 of its
       186 M6 tracks by the kit's spacing, which leaves about 663, or 653
       with the stacks. The mouths of the channels north of ``u_lane3`` and
       ``u_lane5``, which carry two banks each, then take 501 of 653 (77%).
     - major
     - Recount the lane channels, and give the two-bank channels about 15
       tracks, for example with fewer or narrower M6 straps in the lane
       channels, which the IR-drop run must accept.
     - The acceptance figure at each lane channel's mouth after a 12 um
       global route.
     - Open
   * - V4
     - The tunnel copy's 256-bit response register (``rsp_data`` of
       ``hpe_tunnel_table``, within the 457 flops of its fence) stands whole in
       the east channel beside the low SRAM, but the counts start the high
       half at the high SRAM's read pins on the far side. The high SRAM's 128
       outputs must cross the west column to reach the register, and the high
       half must cross back to run down the far side. Over tunnel A low and
       tunnel B low that makes 748 wires instead of 620 (72% with the
       allowance on the plan's 1,312 tracks, 92% on those of V1). If the
       router keeps the high half on the lanes' side instead, that side
       carries 948 of its 1,065 tracks at y 565.5 um (89%).
     - major
     - Split the response register by halves in the tunnel copy's RTL, with a
       second response clock gate, and fence bits 255:128 in the channel
       between the columns beside the high SRAM's read pins (about 60 um2 in
       the rows of ``u_lane0`` and of ``u_lane7``).
     - The fence check after detailed placement, and the recount of M6 over
       tunnel A low and tunnel B low.
     - Open
   * - V5
     - The far side has no row for clocks, resets and scan, although about
       4,500 flops stand there after the changes (the command buffers' 2,528,
       the east banks' 1,024 hit bits and 484 result bits, flood B's 195 and
       the high response halves of V4). Their ``clk_tbl`` branches, resets,
       scan enable and the top chains' links and port wires come to about 20
       to 40 wires at a line, 1.5 to 3 points at the far side's fullest line.
       By the plan's rules that line lies at y 273 um, where ``u_lane5``'s
       egress pins begin (1,204 of 1,663 tracks, 72%), and not at y 291.5 um,
       because the egress counts at every line and not only at the lane's
       middle.
     - major
     - Add the row to each side from the flops that stand there, and place
       the top chains' ports and links on the side with room.
     - The plan's recount, and the per-line acceptance figure with the clock
       and scan nets included.
     - Open
   * - V6
     - The far side carries tunnel B's low half to ``u_lane4`` at the lines of
       lanes 5, 6 and 7, so it crosses the west column below y 54.7 um, over
       tunnel B low. The M6 table of tunnel B low leaves these 128 wires out,
       and with them it carries 748 wires (72% with the allowance on the
       plan's tracks).
     - minor
     - Let the branch cross in the gap between tunnel B low and bank 3 (95.6
       to 132.7 um), and drop it from the far side at the line of
       ``u_lane7``.
     - The recount of M6 over tunnel B low.
     - Open
   * - V7
     - Only the result bus has planned repeaters. The write bus (169 wires
       over about 650 um), the arbitration requests (352 wires of up to 580
       um), the replies and fetch bus (82 wires over about 680 um), the
       tunnel and flood responses (640 wires of 250 to 400 um) and the lanes'
       scan chains in the west edge channel (192 wires of up to 700 um) are
       longer than an unrepeated wire carries within the slow library's 320
       ps (about 230 um on M3, 300 um on M5 and 400 um on M7), so the
       placement's electrical repair adds roughly 2,000 buffers wherever it
       finds room, outside every fence and count. The plan also times the
       column's wires at 0.53 ps/um, which is M7's figure. Repeated every
       97.5 um, M3 costs about 0.69 ps/um and M5 0.61 ps/um, which puts the
       edge 2 path near 1,280 ps, still within 1,842 ps.
     - minor
     - Plan the column's repeaters like the bus's, one on each net every 150
       to 200 um in a fence on the net's own side, count their area and via
       stacks, and time the cycle table at each layer's own rate.
     - The acceptance's slew and setup figures at placement, taken for every
       column net and not only for the bus.
     - Open
   * - V8
     - The fence spans in section Fences hold their units well over half. A
       bank arbiter of 65 um2 gets 5 to 6 um of the east channel or of the
       channel between the columns (144 to 226%), a tunnel copy of 200 um2
       gets 45 um (78%) and flood A's copy of 90 um2 gets 23 um (68%). Bank
       1's result register (375 to 412 um) overlaps the clock generator's 8 by
       8 um fence (392 to 400 um), which fills the east channel's free width
       there. Banks 1 and 2 both find their nearest gap above bank 2 (337.8 to
       374.9 um), so their hit bits take 280 of its 587 um2 (48%, not 24%),
       in the gap where ``u_lane4``'s tunnel halves cross.
     - minor
     - Give each fence a box sized for 50%: an arbiter about 23 um of the
       east channel or 17 um between the columns, a tunnel copy about 70 um,
       flood A's copy 31 um. Keep bank 1's register clear of the generator,
       and place bank 2's hit bits in the gap below it (216.7 to 253.8 um).
     - The fence check after detailed placement (every fence at most half
       full), and a floorplan check of our own that no two fences overlap.
     - Open
   * - V9
     - Change 4 adds a command register of 312 flops (the header and four data
       words) to ``hpe_maint``, which section Fences leaves out. With its
       logic taken as large as its flops, ``hpe_maint`` then needs about 850
       of its 1,580 um2 (54%). Its fence also lies across ``u_lane1``'s egress
       pins (663 to 680 um), so 179 egress wires cross both gaps and the
       channel between them among its cells.
     - minor
     - Size the fence with the command register, or place the register in the
       channel between the columns at the end of the command chain. Count
       ``u_lane1``'s egress in the horizontal tracks of those gaps together
       with ``hpe_maint``'s own wiring.
     - The fence check after detailed placement, and the recount of the gaps'
       horizontal tracks.
     - Open
   * - V10
     - The stations' hold budget takes 310 ps of tree on each side that the
       other does not share. In the flow every register group is balanced to
       about 930 ps at SS (Top layout, section Clock trees), and the lanes'
       and the stations' trees part at the root, so about 900 ps a side is
       unshared and the OCV term alone is about 2 x 0.05 x 900 = 90 ps at
       SS, and about half of that at FF. One ``HB1xp67`` (about 15 ps at FF)
       on each lane wire does not cover it. About four do, 38 um2 a station
       instead of 10.
     - minor
     - Budget the skew from the balanced trees and keep about 40 um2 a
       station for hold cells, which leaves the fence near 36% full. Measure
       each station's skew to its lane at FF.
     - The clock-tree and hold items of the acceptance (each station's skew
       at SS and FF, hold met at FF after repair).
     - Open
   * - V11
     - With the read notice an aging visit takes three of its bank's
       ``clk_tbl`` cycles. At an interval of 2 ``clk_mnt`` cycles, which the
       Interface specification allows (section Configuration, register
       ``AGE_CONTROL``), the visited bank keeps 1 of every 4 cycles for
       lookups against the 2 that line rate needs, for the 1,024 cycles that
       the sweep spends in one bank, and the lanes back up behind that bank.
       Today the same interval leaves 2 of 4.
     - minor
     - Let the arbiter refuse, in the cycle before a maintenance read, only a
       lookup whose index equals the read's, since only that entry's hit bit
       is read (an 8-bit compare, about 60 ps on the edge 2 path). Otherwise
       state the shortest aging interval for line rate in the Interface
       specification.
     - A line-rate run with aging at intervals 1, 2 and 3, and a directed test
       with a lookup of the read entry in the cycle before the read.
     - Open
   * - V12
     - The lane is to be timed under M7 and compared with its sign-off timing,
       with no pass figure. Its hold margin at FF is 2.8 ps (run lane-10), so
       a few ps of skew that the added coupling puts between its two trees,
       whose M5 and M6 wires run under the bus, decide whether it still
       passes.
     - minor
     - State the criterion (setup and hold met at SS and FF, crossing skew
       within the lane's nominal 25 ps) and run it before the RTL changes,
       since a lane that fails it loses its sign-off.
     - The lane timing run under M7 that the plan names (section Lanes).
     - Open
   * - V13
     - The crossbar's assertion ``answer_matches_read`` compares each answered
       entry with ``bank_result_valid`` and ``bank_result_index``, which the
       result bus does not carry (its 103 bits are the entry's valid bit, key
       and bits 101:72). A station cannot make the check from its ports, so
       the cut would drop a check that every testbench run makes today.
     - minor
     - Keep the check as an assertion in ``hpe_top`` over the stations'
       in-flight state and the banks' result registers, and list it among the
       checks of the cut.
     - The testbench runs after the cut, with the list of assertions compared
       before and after it.
     - Open

Review of the store sizing and the flood read-ahead
---------------------------------------------------

We read the plan's sections Window timeline, Store slots, Throughput, Floorplan,
Scan and clock gating and Round trip and window life, the Lane
microarchitecture note's section Flood walks, and the RTL of the replicate and
lookup units, the lane and the lookup crossbar. We recomputed the store
derivation from the crossbar's arbiter and worked the flood walks cycle by
cycle from a trace of the replicate unit's requests, arrivals and walk events
on lane 0. The cases were run on the testbench as it stands and on scratch
copies outside the repository, which add the cases below as testbench runs
and, for the sizing, change ``WAIT_SLOTS`` or take the replicate unit from
before the read-ahead change. No RTL or testbench file of the repository was
changed, and nothing was synthesized or placed for this review.

We found these points sound:

- The arithmetic of the store. A round-robin pointer that moves only past the
  granted entry lets each of the 15 other request entries go ahead of a waiting
  one at most once, the lane's response register adds one cycle, so 21
  ``clk_tbl`` cycles, 42 edges, a release at edge 83 and 1 + floor(83 / 8) = 11
  slots follow, and eleven slots allow a release at edge 87.
- Random keys. ``line_rate`` passes with eleven slots on every key sequence
  from 101 to 400 (``+key_seed=N``), at 1,000.00 windows per kcycle.
- Back-to-back floods of every pair of list lengths among 1, 2, 3, 4, 5, 7, 8,
  9, 12, 13 and 16 members, taken in turn with the source outside the list, and
  every length of two or more with the source at each place, repeated, give
  800.0 copies per kcycle with 10-beat copies. A unicast window between floods keeps 800.0,
  and repeated four-member lists that hold the source give 800.0 with 10-beat
  and 1,000.0 with 8-beat copies.
- A word read ahead for a window is read only after that window's lookup has
  returned, so a window accepted after the reply to a flood write has left the
  egress reads the new word, as the Interface specification asks (section
  Where requests meet).
- ``flood``, ``reset_core``, ``reset_table`` and ``workload`` with the bench's
  seeds 2 to 6 (``+seed=N``) pass, apart from ``workload`` with seed 4, which
  is the one-copy gap already listed in ``signoff/pending``.

We did not work the rate after a table reset in mid-walk (the length of the
last list survives it, so only the read-ahead is affected), ``HELD_WINDOWS``
of 1 or 2 with the new read-ahead, configuration traffic during line rate,
which the plan excludes, or the timing of the read-ahead logic.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 19 36 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - Floods whose list length alternates miss the copy rate. A four-member
       list that holds the source (three copies, its end in the second word)
       taken in turn with a one-member list gives 667.4 copies per kcycle with
       10-beat copies (80 windows a lane) and 666.7 with 8-beat copies,
       against 800. On lane 0 the four-member walk follows a list that ended
       in its first word, so it reads the next window's word ahead. Its own
       word arrives open 10 cycles after its request, the read ahead is
       dropped, and the second word is requested 14 cycles after the first
       arrived, once the dropped read has landed. The one-member walk then
       follows a list that ended in its second word, so the next four-member
       word is requested only after that walk ends. A pair of windows takes 48
       cycles for four copies instead of 40. The same happens with two
       four-member lists that hold the source and then a one-member list
       (777.9), and with a
       one-member list, one holding only the source and a four-member list
       (716.4). The replicate unit before the change gives 614.8, 637.0 and
       560.3 on these cases.
     - major
     - Keep the word read ahead for the next window when the walk's word
       arrives open, and read the walk's next word into its own buffer as
       soon as the walk leaves its word, or add a third list word buffer.
       Then measure alternating word counts in the testbench.
     - The ``workload`` parts ``mixed_ab``, ``mixed_aab`` and ``mixed_abb``
       (a three-copy list and a one-copy list in turn, 10 beats only), at
       670.5, 777.8 to 778.9 and 714.3 on commit 26d7599, 800.0 each on
       4053124. No case at 8 beats in the bench (1,000.0 each in the probe of
       record "Flood rate with mixed list lengths and with copyless windows").
     - Fixed in c78654f (three list word buffers, no length guess)
   * - W2
     - The store bound leaves out maintenance, and aging at an interval that
       the plan calls enough breaks line rate. With ``AGE_CONTROL`` enabled at
       an interval of 2 ``clk_mnt`` cycles, ``line_rate`` on key sequence 33
       gives 999.36 windows per kcycle, with gaps of 10 to 30 cycles on six
       lanes. With fifteen slots it still gives 999.99 with a gap of 10
       cycles, because a visit takes 2 of the swept bank's 4 cycles and leaves
       exactly the 50% that lookups need. Intervals 3 and 4 pass with eleven
       slots on the same keys.
     - major
     - State in the Interface specification (register ``AGE_CONTROL``) the
       shortest interval that keeps line rate, and count the maintenance
       cycles in the store bound. At an interval of 3 a visit takes 2 of every
       6 cycles, so the 15 grants can take 23 cycles, the lookup 29 and the
       release comes near edge 99, which needs 13 slots (our estimate).
     - The aging part of ``line_rate`` (``+age_interval=N``, 2 by default),
       at 999.30 with a gap of 30 cycles on commit 26d7599, 1,000.00 on
       4053124 at intervals 1 and 2. Intervals 3 and 4 pass on 26d7599 on key sequence
       33.
     - Fixed in 0aa0435 (the sweep visits the banks in turn, an interval
       below 2 is taken as 2, and the store bound counts two visit cycles)
   * - W3
     - The bound does not cover a lookup that waits in the lane's lookup
       unit, and keys spread evenly over the banks can make that wait. With
       the lanes in step and three windows in a row to one bank of half A,
       then the next bank, each bank carries 50% of its cycles, but 24 lookups
       reach one bank within 12 ``clk_tbl`` cycles, more than the crossbar's
       16 request entries hold. Each lane's third lookup must then wait in the
       lane behind its own two. The
       run gives 999.30 windows per kcycle and a gap of 16 cycles with eleven
       slots, 999.74 with twelve, 999.92 with thirteen, and 1,000.00 with
       fourteen and fifteen. The plan states line rate for keys spread over
       the banks and gives no figure by which this case is excluded. With two
       windows in a row eleven slots pass. With four in a row the banks fall
       behind, at 698.1 with eleven slots and 700.5 with fifteen.
     - major
     - Either size the lookup-wait part from a bound that includes the wait in
       the lookup unit, or state the condition on keys in numbers that a test
       can check and bound the store for it. Add the burst pattern to
       ``line_rate``.
     - The burst part of ``line_rate`` (``+bank_burst=N``, 3 by default), at
       999.93 with a gap of 16 cycles on commit 26d7599, 1,000.00 on 4053124
       on key draws 1 to 8. On 26d7599 and key seed 2, bursts of 2 give 999.99 and
       bursts of 4 pass.
     - Fixed for bursts of up to three windows a bank in e498b1d (each bank
       grants its oldest request); the plan and the Interface specification
       state the key limit in numbers. The wait in the lane is measured, not
       bounded, and bursts of four or more stall a lane on some draws
   * - W4
     - The eleven slots are not carried into the sections that depend on the
       lane's size. Section Floorplan derives 63% utilization from nine slots,
       and section Scan and clock gating gives 1,043 or 1,044 flops per chain
       from the first synthesis. ``signoff/pending`` gives for run lane-12,
       with eleven slots, 49,499 cells, 75.4% utilization placed and 85%
       routed against 58%, and sixteen chains of 1,312 or 1,313 flops against
       1,200.
     - major
     - Restate both sections with the eleven-slot figures and say which
       target the frozen outline and the sixteen scan inputs then miss, or
       reduce the store once W2 and W3 have given it a stated bound.
     - The CI floorplan check, which lists the utilization as a miss and
       fails on a chain over 1,200 flops. Section Floorplan gives the
       eleven-slot figures.
     - Text fixed; the lane has twenty chains of 1,060 or 1,061 flops since
       910130e (run lane-16); utilization missed
   * - W5
     - A flood window that leaves no copy between floods on all lanes misses
       the copy rate. A three-member list, a one-member list that holds only
       the source and a one-member list in turn give 754.3 copies per kcycle,
       with the replicate unit from before and after the read-ahead change
       alike, and one lane alone shows the same loss. The cause is traced in
       record "Flood rate with mixed list lengths and with copyless windows".
     - minor
     - Trace the case on all lanes before any change, and state in section
       Throughput which flood windows without a copy the rate covers.
     - The ``workload`` part ``zero_copy_round``, at 754.2 copies per kcycle
       against 780.5 on commit 26d7599, 780.5 on 4053124.
     - Fixed in d3c450c (three-entry copy queue, tunnel copies with their own
       two entry registers)
