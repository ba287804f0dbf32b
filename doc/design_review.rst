Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows R1 to R11 come from the first review of the
plan, and rows S1 to S6 from a second review of the plan after those fixes.
Every fix below is in the plan or in the Interface specification.

The tests named here are testbench runs (``workload``, ``line_rate``) and
directed runs (``parser``, ``split_horizon``, ``copy_lengths``, ``conflicts``,
``configuration``, ``aging``, and ``reset_core``, ``reset_tbl`` and
``reset_mnt`` for the three resets), together with sign-off and
the project's own scripts. None of these tests has been written yet, so every
test entry is planned, and the names may still be refined.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A unicast window held its store slot from its first beat to the end of
       its copy, about 37 cycles. Two slots then carried one window per 18.5
       cycles (432 windows per kcycle over eight lanes) and three carried 649,
       against 1,000.
     - blocking
     - The store has a lookup-wait part sized from the per-window timeline,
       and ``HELD_WINDOWS`` counts only flood windows. The grant drives the
       SRAM address, so the lookup round trip is 5 ``clk_tbl`` cycles.
     - ``line_rate`` with ``HELD_WINDOWS`` of 1, 2 and 3 (planned)
   * - R2
     - Unicast copies with outer IPv4 on both sides are 8 beats, so the four
       lanes of a half need a tunnel read in every ``clk_tbl`` cycle. Round
       robin lost slots to lanes in lockstep and to maintenance, and a lost
       slot was never made up.
     - major
     - Lane L owns ``clk_tbl`` cycle L modulo 4 on its half's tunnel and
       flood copies. A maintenance write takes one slot from both copies, and
       the line-rate figure is stated without configuration traffic.
     - ``line_rate`` with 8-beat tunnel copies on all lanes, and an assertion
       that each copy is read only in its owner's slot (planned)
   * - R3
     - In the flood list {T1, T2, T3, T4, VM5} with T2 as the source tunnel,
       T2's entry was fetched before the skip was decided. T3 was then only
       one copy ahead, and the egress idled about 4 cycles per skip (a copy
       every 14 cycles instead of 10).
     - major
     - Split-horizon is decided as each member enters the prefetch, so a
       skipped member costs no read.
     - ``workload`` with the source in every flood list, and
       ``split_horizon`` with the source at each position, last, and as the
       only member (planned)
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
     - An assertion at every crossing register, ``copy_lengths`` with 8, 9
       and 10 beats back to back, and netlist simulation from random start
       states (planned)
   * - R5
     - ``rst_tbl_n`` alone dropped the aging read in flight and left
       ``hpe_maint`` waiting forever. An insert during the 256-cycle clear saw
       stale entries or was erased, and aging could write a cleared entry back
       as valid.
     - major
     - ``rst_tbl_n`` also resets ``hpe_maint``. The maintenance slot and every
       ``cf_req`` stay closed until every bank has cleared.
     - ``reset_tbl`` during ``aging`` traffic and during an insert, then an
       insert and a lookup in the first cycle after the reset and after the
       clear (planned)
   * - R6
     - ``rst_core_n`` alone during copy 4 of a 12-member flood left members
       and prefetched tunnel entries in the lane's ``clk_tbl`` side. The next
       window's copies went to the old members with the old outer headers.
     - major
     - A retimed ``rst_core_n`` flushes the lane's per-window ``clk_tbl``
       state, and answers still in flight are dropped.
     - ``reset_core`` asserted in each cycle of a flood and of a lookup, with
       every later copy checked by the model (planned)
   * - R7
     - With the scan muxes after the dividers, the divider flops ran on raw
       ``clk_core`` in shift. Moving them behind the mux left the matching
       delay in one trunk only, 50 ps of hold in shift that functional repair
       never saw.
     - major
     - One source mux ahead of the dividers. The bypass muxes take the source
       through a delay equal to the divider's clock-to-output.
     - Sign-off timing in mode ``shift`` at both levels, and the scan shift
       simulation through every chain
   * - R8
     - The trunk to the northern lane is about 546 um. At 0.41 ps/um, with a
       72 ps matching delay, a scan mux and the port driver, the top part came
       to 356 ps, and ``clk_core`` reached 615 ps against 595 ps.
     - major
     - ``clk_core`` has no added delay. The divided roots carry the divider
       delay within 714 ps, and the lane's shallower ``clk_tbl`` tree is
       stated as source latency in the lane constraints.
     - Insertion-delay script per lane through the hierarchy, at SS with
       derates
   * - R9
     - The skew budgets were nominal sums. With 5% OCV on 338 ps of unshared
       trunk each side, ``clk_tbl`` skew between lane 0's top register and a
       southern bank was 114 ps, and crossing skew in a lane was 98 ps.
     - major
     - Budgets restated with the OCV term, 60 ps nominal within a domain and
       45 ps at crossing pairs.
     - Crossing-skew script at every register pair, and skew per domain
       through the hierarchy at every corner
   * - R10
     - Four top chains of at most 1,200 flops hold 4,800 flops, while the top
       has 5,300 to 6,500.
     - minor
     - Eight top chains, with lengths set from the first synthesis.
     - Floorplan and scan script (chain count and length at each level)
   * - R11
     - Counted from reset, the first copy leaves near cycle 40, so a
       10,000-cycle run gives at most 796.8 copies per kcycle. A line-rate mix
       with 10-beat copies is limited to 800 windows per kcycle.
     - minor
     - Both figures count from each lane's first steady-state transfer. The
       line-rate run uses 8-beat unicast copies and no configuration traffic.
     - ``workload`` and ``line_rate`` as the plan defines them
   * - S1
     - With a separate round-robin arbiter per half, lanes 0 and 1 looking up
       one key that lies in banks 0 and 4 can each win one bank. Both lanes
       then hang, or one pairs the wrong halves and sees a false miss.
     - blocking
     - The halves are granted and read independently, and the results are
       paired per lane and tag (Interface specification, Lane ports).
     - ``conflicts`` with several lanes on one key in every arbitration order
       (planned)
   * - S2
     - The packet buffer cannot tell when a flooded window's payload may be
       freed, and a window without copies never returns its handle.
     - major
     - ``tx_tuser`` carries a last-copy flag, and a window without copies ends
       in a release beat (Interface specification, Egress tuser).
     - ``split_horizon`` with a list holding only the source, ``parser`` with
       drop and malformed windows, and one last beat per accepted window
       checked in every run (planned)
   * - S3
     - A core or maintenance reset alone cuts a configuration command in half,
       leaving half a command at the top or a lane waiting for a reply.
     - major
     - Command words carry first and last flags, and a first word discards an
       incomplete command. On a core reset the lane marks its command in
       flight, and a maintenance reset sends an abort that releases the
       window.
     - ``reset_core`` and ``reset_mnt`` in each word of a command, and
       ``configuration`` (planned)
   * - S4
     - Traffic to one destination VM halves the lookup rate, because eight
       lanes on one key make 8 reads per 4 cycles on two banks.
     - major
     - One bank read answers every waiting request with the same index.
     - ``line_rate`` including single-destination traffic, and ``conflicts``
       (planned)
   * - S5
     - After ``rst_core_n`` alone, the rest of a window cut by the reset is
       parsed as a new packet.
     - major
     - A window ends at ``tlast``. A window that is not exactly 8 beats is
       dropped, counted and released.
     - ``reset_core`` with a source that is not reset, and ``parser`` with
       short and long windows (planned)
   * - S6
     - A single source latency for both corners overstates the lane's clock
       arrival by about 40 ps at FF and hides hold failures inside the lane.
     - major
     - The lane constraints give source latency per corner with early and
       late values, including the top's skew and 5% OCV.
     - Lane sign-off at FF, and flat timing across the hierarchy
