Hold cells at the lanes' ingress pins
=====================================

On run top-30 the top's partial sign-off missed setup at SS by 10.0 ps at the
lanes' ingress pins (258 endpoints), with hold at FF +6.4 ps over the whole
top. The worst path carried the port's input buffer and three hold cells of
128 ps at SS::

  fail setup/func/SS: -0.009994 ns (at least 0), rx2_tdata[9] to u_lane2/rx_tdata[9]; 258 of 26772 endpoints miss, by 0.8632 ns in all

Cause
-----

We timed that pin with OpenSTA on the sign-off run's own netlist, parasitics
and constraints (top-30), and with the flow's timer on the routed database of
run top-31. Both read 37 to 39 ps of hold slack at FF at
``u_lane2/rx_tdata[9]``, so its three hold cells were about 30 ps at FF more
than the pin needs.

The flow's timer at the stages before the route shows how they got there. At
the tree (``8_cts``) the pin had 16.3 ps of hold with the input buffer alone,
and the repair after it added one cell (24.8 ps). The lanes' clock pins then
came 22 ps later at FF once the trunk was routed (299.0 to 321.1 ps), and the
global route's repair added two more cells on its own estimate. A hold repair
only adds delay, so nothing took the surplus back once the routed clock
arrivals were known. On top-31 the flow's timer read 33 lane input pins short
of setup, the worst at -5.7 ps, each with 28 to 41 ps of hold at FF.

A second fault showed while we measured. During each hold repair the flow
asks 6 ps more hold of the ports that count from the mean-arrival register
(``port_hold_margin``), and then sets their early delay back to 0. Added to
the first, that second delay left the -6 ps one in force, so every step and
report after a hold repair read those ports' hold 6 ps short (19.9 against
25.9 ps at ``u_lane1/rx_tdata[31]`` on top-32). The repairs themselves asked
for the intended margin.

Fixes
-----

- The ECO stage trims hold cells on the routed top. At each lane input pin
  short of ``TRIM_SETUP_TARGET`` (15 ps) in the flow's timer it takes out the
  delay cell or hold buffer, on the path alone, whose delay at FF the pin can
  spare while it keeps ``TRIM_HOLD_MARGIN`` (10 ps) of hold in every scene, or
  else steps one cell down from HB4 to HB1 and BUFx2 and undoes the step if
  the pin's hold falls under the margin. The input port's own buffer stays.
  The trim runs after the ECO's hold repair, which pads every end that it
  finds narrow for coupling and variation and so would put the cells back,
  and on extracted wires, since on nets without wires the hold read about
  6 ps short. It runs in two rounds, each routed and extracted.
- The ECO gives a clock pin still over ``CLOCK_PIN_SLEW`` (62 ps at SS) behind
  the largest leaf buffer a BUFx4f of its own beside it, ahead of the hold
  repair. On top-32 that took ``u_reset_gen.lane_rst_tbl_n[0]`` from 69.4 to
  11.6 ps, and three clock gate pins of 64.1 to 70.1 ps to about 22 ps.
- ``port_hold_margin`` removes the early delay before it sets a new one.

Two faults of the trim itself showed on top-33. It took a cell's delay as the
earliest arrival at its output less that at its input, whichever edge each
came from, and without the wire to the next pin, so that the hold it left was
up to 4.6 ps under its estimate (5.4 ps at ``u_lane5/rx_tdata[77]`` in the
flow's timer, -1.6 ps at sign-off). It also stopped at the port's input
buffer, so two hold cells ahead of that buffer on ``rx2_tdata[35]`` (138 ps at
SS) stayed. From top-34 the trim takes the larger of the two edges' delays
from the cell's input to the next pin, and looks past the port's buffer.

DRC at the lanes' edges
-----------------------

The deck's check ran on the GDS of run top-31 (``signoff run --only drc``,
464 of the 2,320 windows, 62 minutes on eight cores) and found 5 markers of
one rule::

  fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (180.57, 288.42) in hpe_top, (180.57, 648.28) in hpe_top, (180.57, 535.63) in hpe_top and 2 more

The V5 spacing faults of top-18 at the lanes' pins are gone. Four of the five
markers stand 90 nm inside the lanes' east edges (x 180.558 um, the lanes end
at 180.648 um), in the 0.2 um fringe where the top may route to the lanes'
pins: the lane's own M3 ends there, and the top's M3 under its VIA34 to the
lane's M4 pin stood 18 nm from it. Run top-33 closed M3 for 36 nm outside
each lane instead, which missed the faults, since they lie inside: the deck
found 4 markers on top-33 (464 windows, 65 minutes), three in the fringe and
one 2.7 um inside a lane, between the lane's own VIA23 and VIA34 enclosures
at (166.45, 17.43) um in the lane. The lane's whole run on lane-10 judged 36
of its 153 windows and did not meet that one. The lane's pins are all on M4
and M6, so top-35 closed M3 over the whole lane, which cost the ingress
window (below) and was taken back. The faults stay open.

Results
-------

Run top-32 is the flow of commit a5f2240 from run top-31's detailed route:
``12_eco`` with the trim and the clock pin buffers, then ``12_reroute`` and
``13_final``. Run top-33 is the whole flow again with the margin fix and an
M3 keep-out outside the lanes (commit 830b697), and top-34 the ECO onward with
the trim's two fixes (commit 368e7ca). Run top-35 closed M3 over the whole
lane (commit 39aeefc). It stopped twice on fixed clock cells, in the timing
repair stage where the clock-pin sizing tried to change a dont_touch buffer
of the port registers' branch, and in the ECO where a clock-pin buffer would
have gone ahead of a divider; commits d0d637a and e6265fa leave such cells
alone, and act only where those steps would stop with an error. Its ECO then
left 9 lane input pins short of setup after the trim, the worst at -9.0 ps in
the flow's timer, with 17 pins under 10 ps of hold, against none short on
top-34. The M3 closure changes every stage from the power grid on, and the
lanes' ingress window follows the whole clock tree, so we took it back
(commit b5408ac) and stopped top-35 in its reroute. Run top-36 is the flow of
b5408ac from the power grid on, to show that it rebuilds top-34.

The trim:

================ ============== ============== ==============
Run, round       Pins short     Cells out      Cells shrunk
================ ============== ============== ==============
top-32, 1        755            524            303
top-32, 2        27             2              9
top-33, 1        1,152          1,147          25
top-33, 2        0              0              0
top-34, 1        1,153          1,137          36
top-34, 2        1              1              0
top-35, 1        1,323          815            909
top-35, 2        139            1              15
================ ============== ============== ==============

The flow's timer on the final database, at SS for setup and FF for hold:

=================================== =========== =========== =========== ===========
Figure                              top-31      top-32      top-33      top-34
=================================== =========== =========== =========== ===========
Worst lane input pin, setup         -5.7 ps     +7.2 ps     -2.5 ps     +14.6 ps
Worst lane input pin, hold          not read    +12.6 ps    +5.4 ps     +8.7 ps
Setup, func, SS (egress)            -49.0 ps    -48.3 ps    -37.4 ps    -37.1 ps
Checker markers after the reroute   321         353         223         239
=================================== =========== =========== =========== ===========

The partial sign-off runs (``--only slack,electrical,clocks``):

=================================== =========== =========== =========== ===========
Figure                              top-30      top-32      top-33      top-34
=================================== =========== =========== =========== ===========
Worst setup, SS                     -10.0 ps    +0.1 ps     -5.4 ps     +1.6 ps
Where                               ingress     ingress     ingress     reset port
Worst hold, FF                      +6.4 ps     +7.6 ps     -1.6 ps     +1.2 ps
Electrical                          pass        pass        pass        pass
Clocks                              not run     pass        TBD         not run
=================================== =========== =========== =========== ===========

On top-32 and top-34 every slack item passes, and on top-32 every clocks
item, and each check fails only because its pending row covers nothing, so
both rows are gone::

  FAIL  slack        36 of 37 items passed, 3124 s
          fail pending/*: nothing fails under the pending row hpe_top:slack: remove the row
  FAIL  clocks       16 of 17 items passed, 7853 s
          fail pending/*: nothing fails under the pending row hpe_top:clocks: remove the row

On top-34 the worst setup at SS is +1.6 ps from the ``rst_tbl_n`` port into
the first stage of its ``clk_mnt`` synchronizer, and +12.4 ps at the lanes'
ingress pins (``rx4_tdata[70]``). The worst hold at FF is +1.2 ps at
``u_lane6/rx_tdata[29]``.

Sign-off read the ingress setup about 7 ps worse than the flow's timer on
top-32 (+0.1 against +7.2 ps at ``u_lane1/rx_tdata[31]``), and the ingress
hold 7 ps worse on top-33 (-1.6 against +5.4 ps), where it had read it 1.5 ps
better on top-30. The reference register and the lanes' clock pins come
through different branches of the tree from the source mux, with no
reconvergence credit at sign-off, and the two extractions of those branches
differ by a few ps either way from layout to layout.

Run top-36
----------

Run top-36 is ``make top`` on commit b5408ac, from the power grid on. Its
reports match those of top-33 and top-34 at every stage that we compared:
after the timing repair (setup -21.5 ps, TNS -280.6 ps, hold +7.2 ps at FF),
after the global route's repair (-68.4 ps, -5,693.8 ps), before the ECO
(-40.1 ps, -5,876.6 ps) and in the trim (1,153 pins, 1,137 cells out, 36
shrunk, then 1 pin and 1 cell). The guards on fixed clock cells therefore
changed nothing here, and the sign-off figures of top-34 stand for the
committed flow. Its final report is top-34's too:
setup -37.1 ps (TNS -1,129.1 ps) at SS, hold +8.7 ps at FF, 146,212 um2 of
cells, and 239 checker markers after the reroute.

What was not checked
--------------------

- The clocks check ran on top-32 and top-33 only, and DRC on top-31 and
  top-33, each on a fifth of the windows. Routing, LVS, IR drop, the levels
  check and the record were not run on any of these layouts, and the top has
  no whole sign-off run.
- The trim's setup target and hold margin rest on the flow's timer, which
  read the ingress pins up to 7 ps apart from sign-off in either direction.
  On top-34 sign-off left +1.2 ps of hold at FF.
- The lane's M3 fault inside its own layout is not repaired; the lane is not
  routed again.
