Partial sign-off of the top on runs top-22 and top-25
=====================================================

Run top-22 is the first top routed with the lane of run lane-9, whose
ports land on registers (record "Registers at the lane's ports"), with the
lane's pin metal in its abstract, the ECO's slew sizing and the copied clock
gates (record "Top routing against the routing check's own checker"). We ran
the sign-off command on it with ``--only slack,electrical,clocks`` and, beside
it, ``--only drc``, each on three cores, while the lane's whole run and the
flows of the next layouts shared the machine.

Timing and slew
---------------

Every slack and electrical item passed. Each check failed one item only,
the open item that the pending list still held for it::

  FAIL  electrical   13 of 14 items passed, 3382 s
        fail pending/*: nothing fails under the pending row hpe_top:electrical: remove the row
  FAIL  slack        36 of 37 items passed, 3384 s
        fail pending/*: nothing fails under the pending row hpe_top:slack: remove the row

=============================== ======================== ========================
Item                            top-18 (whole run)       top-22 (partial run)
=============================== ======================== ========================
func setup, SS                  -36.9 ps at rx0_tvalid   +6.3 ps at rx5_tdata[37]
func hold, FF                   -0.5 ps at rx2_tvalid    +8.3 ps
shift setup, SS                 met                      +523.3 ps
shift hold, FF                  met                      +8.3 ps
Slew at SS, worst pin           446 ps (22 pins over)    257.7 ps (none over)
=============================== ======================== ========================

The paths that touch the SRAMs are estimates, since their timing views are
typical only. The lanes were timed by their Liberty views of run lane-9.

Clocks
------

The constraint audit took about 50 minutes a mode at SS, and ``clocks``
ended after 2 hours 21 minutes, open on the reset ports' first synchronizer
registers and one clock pin's slew::

  OPEN  clocks       11 of 16 items passed, 8438 s
        fail port_skew/func/SS/clk_core: 0.090719 ns (at most 0.04706), u_reset_gen.full_reset_stages[0]$_SDFF_PP0_/CLK at 0.7086, mean 0.6179; 3 of 3 port registers over
        fail slew/func/TT: 61.916 ps (at most 60), u_reset_gen.lane_rst_tbl_n[0]$_DFF_P_/CLK; 1 of 9995 pins over

The same registers miss port skew at TT (70.5 ps) and FF (58.9 ps), and the
same pin's slew at TT in mode shift. The shift port skew, which failed at the
generator's ``mnt_phase`` on run top-13 (522.2 ps), now passes, since the
generator's chain ends on a leaf flop behind a lockup latch at the root.

DRC
---

The DRC deck had finished 122 of the die's 464 windows after 50 minutes
when the run was stopped, so that the layouts that followed (the lane's
frozen outline, run top-24) could be checked in its place. No verdict was
reached. Its window reports hold no V5 spacing marker (V5.S), against 351
on run top-18, but the windows it had reached were not chosen to cover the
lanes' pin edges, so this says little.

Run top-25
----------

Run top-25 is the flow's present top, on the lane at its frozen outline (run
lane-10), with the maintenance engine's reset fix. A partial run
``--only slack,electrical`` on four cores timed it::

  func SS setup  -25.9 ps  scan_lockup_9_1 to the SI pin of u_reset_gen.u_mnt_sync.first_stage (clk_mnt)
                 -3.7 ps   rst_tbl_n to u_reset_gen.u_tbl_in_mnt_sync.first_stage
                 -0.7 ps   rx7_tdata[110] to u_lane7
  func FF hold   +9.6 ps
  shift          setup +588.4 ps at SS, hold +9.6 ps at FF
  slew at SS     298.1 ps at the worst pin (rebuffer59633/A), against 320 ps

Both checks stayed open, slack on the three setup misses above and
electrical on a port with no buffer::

  OPEN  electrical   12 of 13 items passed, 2939 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
  OPEN  slack        35 of 36 items passed, 2940 s
        fail setup/func/SS: -0.025895 ns (at least 0), scan_lockup_9_1/Q to u_reset_gen.u_mnt_sync.first_stage$_DFF_P_/SI; 3 of 26772 endpoints miss, by 0.03038 ns in all

On top-22 the port buffer item passed. Why top-25 leaves rst_core_n
without one is not yet traced.

The worst miss is a scan link from the lockup latch between the clk_core and
clk_mnt parts of the top's last chain into the maintenance reset
synchronizer, which sign-off times in func as well; the layouts before
top-24 had the latch elsewhere in the chain's order, and on top-22 that link
met setup.

Not checked
-----------

Neither run has had a routing, LVS, parasitics, IR drop or record check of
sign-off, and run top-25 no clocks or DRC check.
