Views and clock checks on runs top-22 and lane-9
================================================

We copied the main build's databases of runs top-22 and lane-9 and ran
``make views`` on them, with ``-o`` on both final databases. Every stage stamp
of synthesis, the lane and the top read the same as the copied ones, so no
layout stage ran. The views that make rebuilt because the checkout's scripts
are newer came out the same: the lane's models and abstract byte for byte, and
both GDS files apart from the dates in their headers.

We then ran our clock-tree check and the scan checks by hand on the flow's
final netlists and parasitics, since neither layout has sign-off views yet,
and timed the flat block at the top's port budgets with the flow's timer.

View checks
-----------

``make views`` stopped at the lane's pin check, and with ``-k`` it built and
checked the rest::

  CHECK lef_pins FAIL: 720 faults; 1002 pins with 1032 shapes in hpe_lane
  CHECK lef_pins PASS: 3149 pins with 3261 shapes in hpe_top, 38 reserved stripes free
  CHECK model_timing PASS slow: 6010 port checks, largest difference +2.0 ps at scan_out[52] hold, against 5.0 ps
  CHECK model_timing PASS fast: 6010 port checks, largest difference -1.1 ps at tx7_tdata[111] setup, against 5.0 ps
  CHECK crossing_skew FAIL func SS: 476.5 ps at top (u_clock_gen.mnt_phase$_DFFE_PP_/CLK to u_clock_gen.mnt_edge_next$_DFF_P_/CLK) over 3044236 pairs against 100
  CHECK crossing_skew FAIL func FF: 324.6 ps at top (u_clock_gen.mnt_phase$_DFFE_PP_/CLK to u_clock_gen.mnt_edge_next$_DFF_P_/CLK) over 3044236 pairs against 100

The lane's pin check compares each abstract pin with its GDS pin shape
exactly. Since commit c461699 the abstract draws the lane's metal that touches
a signal pin as part of the pin, which the routing check asked for (record
"Top routing against the routing check's own checker"). A copy of the check
that lists every fault shows all 720 alike: the abstract pin covers the GDS
pin and goes on for up to 7.0 um over the lane's own metal of the same
layer, as in::

  pin cf_req_data[2] on M6: abstract (169717,17664;170154,17696), GDS (170085,17664;170154,17696)

The check is left as it is and fails. It needs to accept the joined metal,
or the abstract must draw it apart from the pin.

Clocks
------

Figures at SS, with FF in parentheses, from the flat block with the 5%
derates:

==================================== ======================== ========================
Figure                               top-18 with lane-8       top-22 with lane-9
==================================== ======================== ========================
``clk_core`` insertion, top          832.1 ps                 729.5 ps
``clk_core`` insertion, lanes        830.3 to 838.5 ps        728.8 to 740.3 ps
``clk_tbl`` insertion, top           890.8 ps                 744.2 ps
``clk_tbl`` insertion, lanes         790.2 to 800.7 ps        704.3 to 726.6 ps
``clk_mnt`` insertion                831.1 ps                 731.1 ps
skew ``clk_core``                    586.3 (387.4) ps         500.2 (336.4) ps
skew ``clk_tbl``                     166.7 (147.9) ps         93.6 (82.5) ps
skew ``clk_mnt``                     77.8 (62.7) ps           50.2 (37.6) ps
crossing skew, generator             607.6 (422.2) ps         476.5 (324.6) ps
crossing skew, lanes                 109.6 to 121.7 ps        76.1 to 93.7 ps
                                     (73.9 to 84.7)           (51.2 to 66.6)
crossing pairs over 100 ps           2,909,266 (2)            2 (2)
top model ``clk_core``, max at SS    838 ps                   699 ps
==================================== ======================== ========================

On top-22, with its copied clock gates, ``clk_tbl`` and ``clk_mnt`` are
within their skew limit and every lane crossing is under 100 ps. Insertion is still over 595 and 714 ps, and ``clk_core`` skew is
still set by the generator's registers at the root of the trees. The two
crossing pairs left are the generator's ``mnt_phase`` to ``mnt_edge_next``
and ``scan_lockup_9_2`` to ``mnt_divider``.

Port timing
-----------

With the top's functional SDC and the flow's timer, the flat block misses
setup at SS by 9.4 ps on 274 endpoints, 268 of them the lanes' ingress
landing registers (worst ``u_lane5/u_rx_slice.landing_beat[37]``), 5 the
registers that ``tx_tready`` loads (-3.8 ps) and one reset synchronizer
(-1.4 ps). Hold at FF is met, +0.2 ps at worst and at least +51.4 ps at any
port. The integration notes give the figures by interface.

Scan
----

The chain trace finds 16 lane chains of 1,065 to 1,066 flops and 10 top
chains of 999 to 1,000, and the shift simulation passed at both levels (26 s
for the lane, 8 minutes for the top on two threads)::

  CHECK scan_flush PASS hpe_lane: 16 chains of up to 1066 flops shift their pattern through
  CHECK scan_flush PASS hpe_top: 138 chains of up to 1066 flops shift their pattern through

Not run
-------

No sign-off run was made on either layout, so these figures come from the
flow's timer and extraction. Mode ``shift`` was not timed flat, and the
drop was not run on the new die.
