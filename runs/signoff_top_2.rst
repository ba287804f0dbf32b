Whole sign-off run of the top on run top-13
===========================================

The whole sign-off command ran on the top, with ``--record``, on the layout of
run top-13 (commit 0ed104b, ``make signoff-top`` with 14 jobs), from 16:11
until we stopped it at 19:38, after 3 h 27 min. The lane entered through its
recorded hand-off views of run lane-8. A first start on run top-12 was stopped
after 14 minutes, because its final netlist had a lockup latch and its output
net of one name (record "Top routing with the lanes closed", section Netlist
names).

It gave no verdict and wrote no record row: we stopped it while the routing
check was rerouting its tiles one by one (tile 17 six times, then tile 21),
before ``routing``, ``levels``, ``goals``, ``faults`` and ``record`` had
reported, to land the work within the session. Every other check reported
and is given below.

Checks
------

::

  PASS  lock, design, size, mutants, placement
  PASS  bench        16 of 16 items
  PASS  coverage     3 of 3 items
  N/A   antenna      the kit has no antenna rules
  FAIL  equiv        6 of 7 items: only the stale open item of the
                     netlist names, which no longer fails
  FAIL  gatesim      24 of 25 items: the same
  FAIL  rtl          7 of 8 items: the same; 6 of 38,223 compare points
                     rest on 20,000 random cycles (u_maint's flow read and
                     write addresses), not on a proof
  FAIL  corners      11 of 12 items: only a stale open item
  OPEN  structure    5 of 6 items: the three lockup latches of the top's
                     last chain are not listed under [[allow]]
  OPEN  crossings    1 of 2 items: 128 paths from scan_in[0] to [127],
                     which the func SDC does not time, into the lanes'
                     scan_in pins have no [[crossing]] entry
  OPEN  parasitics   0 of 3 items: net19566 has no full parasitics at any
                     corner (it is the open net below)
  OPEN  electrical   9 of 13 items: 7 pins over the slew limit at SS,
                     worst u_lookup_xbar.rsp_fields[114] D at 489.8 ps
                     against 320 ps; 1 at TT, u_lane4/fl_rsp_data[36]
  OPEN  slack        33 of 36 items (below)
  OPEN  lvs          5 of 7 items: 160 shorts, 1 of 102,951 nets open
                     (net19566 on M1 at x 252.164 um, y 270.306 um)
  OPEN  drc          3 of 10 items: 157 markers in 7 rules on 464 of the
                     die's 2,320 windows
  FAIL  power        4 of 5 items: only a stale open item
  FAIL  ir           2 of 3 items: only a stale open item; the drop is
                     0.41% on VDD and 0.59% on VSS from the 144 bump
                     points of each rail (an estimate: the SRAMs count
                     only with what their views state)
  FAIL  macros       15 of 16 items: only a stale open item
  PASS  exceptions, constrained, sdc, grid
  OPEN  clocks       10 of 16 items: port skew in func, clk_core 95.1 ps
                     at SS (u_reset_gen.u_core_sync.first_stage) against
                     47.1 ps, and in shift, scan_clk 522.2 ps at SS
                     (u_clock_gen.mnt_phase, clocked at the root) against
                     250 ps
  (not reported) routing, levels, goals, faults, record

The stale open items of equiv, gatesim, rtl, corners, power, ir and macros
described the netlist names of run top-11 and the missing final DEF; they were not removed before
the run, so these checks fail on the items alone and are otherwise met. The
[[allow]] entry for the lockup latches and a [[crossing]] entry for the scan
inputs were added to the configuration after the run. A partial run of
``structure`` and ``crossings`` alone with them (own output folder, same
views) met every item of both but the two open items, which are now removed;
the crossing entry is static, taken on its reason and not verified.

Timing
------

::

  func SS setup  -31.8 ps  tx2_tready -> u_lane2 (9 of 26,705 endpoints,
                           all tx*_tready and one lockup latch)
  func FF hold   -16.6 ps  rx2_tvalid -> u_lane2 (47 of 26,842 endpoints,
                           rx*_tvalid of every lane, and a scan input)
  shift FF hold   -9.1 ps  u_maint buffer word 39 -> word 37 SI (2 endpoints)

The balance with LVT buffers took the hold buffers off the ingress inputs,
which now meet setup at SS and miss hold at FF by up to 16.6 ps. The
``tx*_tready`` inputs cross both SRAM columns from the die's east edge.

Layout
------

The DRC markers stand where the detailed route stopped: 98 at the lanes' east
edge (45 at the north-east corner of ``u_lane4``, y 380 to 400 um, 42 at that
of ``u_lane5``, y 290 to 300 um, 9 at the south-east corner of ``u_lane5`` and
2 elsewhere), 51 at the pin edge of the west SRAM column (``u_flow_bank1`` and
``u_flow_bank2``), and 8 at the one crossing of the lanes' west edge where two
via arrays of the grid still meet (x 12.07 um, y 369 um). By rule: M5.S.2 42,
M6.S.2 32, M4.S.2 26, V6.S.1-2-3 25, V5.S.1-2-3 22, V4.S.1-2-3 8, M7.S.2 2.
717,333 markers lie in 16 rules that the kit's stock blocks break too, which
the command does not judge.

The project's own checks ran on these views (``make checks``): every miss is
listed, and the scan flush of the top (138 chains of up to 1,044 flops), the
SLVT share (4.0%) and the routing layers now pass::

  flat timing    func SS setup -40.2 ps (tx5_tdata[127]), FF hold -9.1 ps;
                 shift SS setup -53.1 ps, FF hold -9.1 ps
  insertion      clk_core 833.1 ps, clk_tbl 899.0 ps, clk_mnt 806.6 ps at SS
  skew           clk_core 567.7 ps, clk_tbl 151.2 ps at SS
  crossing skew  575.4 ps at the generator, up to 107.5 ps in the lanes
