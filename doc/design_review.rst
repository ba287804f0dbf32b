Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows R1 to R11 come from the first review of the
plan, and rows S1 to S6 from a second review of the plan after those fixes.
Every fix below is in the plan or in the Interface specification.

Tests and runs
--------------

Each row names the tests and runs that now cover it and what they gave. We
draw on four kinds of evidence:

- The top testbench (``tb/hpe_bench_pkg.sv``) with its twelve runs, listed
  below. Eleven of them pass on the RTL in the sign-off command's bench check,
  with the figures ``copies_per_kcycle`` 800.0 and ``windows_per_kcycle``
  1000.0. ``reset_maint`` fails on a fault of ``hpe_maint`` (row S3), and while
  it fails the coverage and mutant checks give no result, because both need
  every run to pass first. The testbench builds the engine as it stands, with
  ``HELD_WINDOWS`` = 2, because the sign-off bench may not override a
  parameter.
- The assertions in the RTL (``assert property``). The simulator checks them in
  every run of the testbench, and a failed assertion fails the run, so each of
  them held in all twelve runs.
- The unit testbenches in ``tests/unit``. The lane testbench drives one lane
  against a behavioural model of the top and takes ``HELD_WINDOWS`` as a
  parameter.
- The checks of our own (``doc/checks.rst``) and the run records in ``runs/``.
  These have run on the RTL, the placed views, the routed lane and the top at
  its clock-tree stage. Neither level has been through a passing sign-off run,
  so no check has run on sign-off views yet.

The testbench runs are these:

================ ==============================================================
Run              What it drives
================ ==============================================================
``workload``     all lanes flooding 10-beat copies to 16-member lists, with the
                 source a member at a position that moves with every window
``line_rate``    8-beat unicast tunnel copies on every lane, first to keys of
                 each lane's own, then all lanes to one key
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
``aging``        four aging phases, two over 16 entries of bank 0, one over
                 every bank and one over every address, the first three with the
                 unused bits of ``AGE_CONTROL`` set
``reset_core``   ``rst_core_n`` alone in 16 trials during mixed traffic, 20
                 across the transfers of a flood and 64 across a command's trip
``reset_table``  ``rst_tbl_n`` alone in 8 trials with inserts and lookups, and
                 104 across a lookup, the transfers of a flood and a command
``reset_maint``  ``rst_mnt_n`` alone in 16 trials during commands from 4 lanes,
                 and 64 across one command in the engine
``reset_all``    the three resets together and overlapping, in 8 trials, from
                 random register values
================ ==============================================================

Every run checks each copy against the reference model and ends by draining,
so a window that never completes fails the run. The first reset of every run
lasts exactly the minimum of 32 cycles. The trials "across" a transfer put the
reset at each cycle offset from a port event (a window's last beat or the first
beat of its fourth copy) over more cycles than the transfer takes, so that it
falls in every cycle of the transfer and in both ``clk_tbl`` phases. Copies of
windows held through a reset are checked by the rules of the Interface
specification (Windows held through a reset): a lane goes on in order until a
core reset acts, loses at most two lookups and one command to a table reset, and
has no own outcome after a window looked up after it, and a maintenance reset
aborts at most one command. A tunnel write that a core or maintenance reset may
have stopped is read back after the reset, and the read must show the entry
whole from before or after the write.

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
       command's trip in 64, 56 and 64 trials. ``reset_maint`` fails there: a
       maintenance reset in the ``clk_mnt`` cycle after a reply has started
       lets ``hpe_maint`` change the reply's data source while the reply is
       still being sent, so a register write is answered with the register's
       value instead of zero.
     - Fails in ``reset_maint``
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
