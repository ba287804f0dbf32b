Flat clock checks at the top's clock tree
=========================================

The top reached its clock tree (``build/top/8_cts``) before any repair after
the tree. We wrote its netlist and placement parasitics from that DEF and ran
the flat checks at SS in mode ``func`` with the routed lane
(``build/lane/12_final``) and the lane's extracted parasitics, eight times. The
top's wires are placement estimates and its repairs had not run, so every
figure here is an estimate of where the trees stand, not a sign-off figure.

Insertion delay
---------------

Both lane trees are up to about 195 ps over their budgets through the hierarchy,
in every lane alike, and the top's own ``clk_tbl`` sinks reach 1,404 ps::

  clock      part       sinks   early_ps    late_ps    limit
  clk_core   u_lane0    15162      638.3      763.7      595
  clk_core   u_lane6    15162      654.0      781.6      595
  clk_tbl    top         9486      781.0     1403.7      714
  clk_tbl    u_lane6     1551      774.1      907.5      714

Skew
----

Within each domain the skew is 563 ps on ``clk_core``, 589 ps on ``clk_tbl``
and 251 ps on ``clk_mnt``, set by the top's own registers (the reset
distribution on ``clk_core`` and the crossbar entries on ``clk_tbl``). Every
one of the 3,044,235 crossing pairs is over 100 ps. Inside a lane the worst
pair is 190 to 218 ps, which the plan puts at 80 ps with OCV. The divided
clocks reach the lanes' registers 105 to 125 ps after ``clk_core`` at the
midpoint of early and late, where the plan wants them level, and the 5% OCV
on about 780 ps of unshared tree on each side adds about 80 ps::

  u_lane6  clk_core clk_tbl    362638     218.0  ...g_slot[4].g_beat[3].word[45], u_lane6/u_config.cf_req_data[21]
  top      clk_core clk_tbl         1     654.3  u_clock_gen.mnt_phase, u_clock_gen.mnt_edge_next

Flat slack
----------

======== ===== ======== ============================================
Clock    Check Slack ps Worst endpoint
======== ===== ======== ============================================
clk_core setup -412.3   ``u_clock_gen.mnt_divider`` D
clk_core hold  -335.4   ``u_reset_gen.lane_rst_core_n[4]`` SI
clk_tbl  setup -275.0   ``u_flow_bank5.u_sram.u_ram`` ``addr_in[6]``
clk_tbl  hold  -499.6   ``u_clock_gen.mnt_edge_next`` D
clk_mnt  setup -248.8   ``u_maint.result_address[5]`` D
clk_mnt  hold  -60.0    ``u_maint.flow_write_address[10]`` D
======== ===== ======== ============================================

The top's own stage report gave ``clk_core`` -425.4 ps and ``clk_tbl``
-226.5 ps at the same point, with the lane as its timing model.

Second run, with the lane's sign-off parasitics
-----------------------------------------------

A sign-off run of the lane limited to its parasitics check wrote the lane's
final netlist and its SS and FF parasitics. With those in place of the flow's,
``make checks`` ran every check on the same top in 14 minutes. The SS figures
moved by a few ps (``clk_core`` setup -427.5 ps), and the FF corner and mode
``shift`` came in:

=============================== ================================================
Check                           FF, or mode ``shift``
=============================== ================================================
``flat_timing`` func FF         ``clk_core`` setup -86.4 ps, ``clk_tbl`` hold
                                -301.1 ps at ``u_clock_gen.mnt_edge_next``
``flat_timing`` shift SS, FF    ``scan_clk`` hold -502.7 and -312.6 ps, same
                                endpoint
``clock_tree`` FF               skew 343.1 ps on ``clk_core``, 148.7 ps on
                                ``clk_mnt``
``crossing_skew`` FF            366.4 ps in the clock generator
``scan_flush``                  16 lane chains on the lane's sign-off netlist,
                                138 chains through the top's tree netlist, pass
``slvt_share``                  2.6% of 549,327 cells in the block
``top_floorplan``               60,746 of 60,746 items pass at the tree stage
=============================== ================================================

That sign-off run failed its parasitics check on 15 nets of the lane, the
lockup latches' outputs, which carry the same names as the latches
(``scan_lockup_0`` is both). The timer of our checks read them whole, but
OpenSTA, given the same flat timing script, reported 178 partially annotated
drivers and the loader stopped, as it should. The stitching has to give those
nets names of their own.

Not run
-------

The routed top and its sign-off parasitics. The crossing-skew report of these
runs is not a hand-off file.
