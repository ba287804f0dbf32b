Top routing to the sign-off checker's count
===========================================

The routing sign-off runs OpenROAD's detailed-route checker
(``drt::check_drc``) on the routed top. On run top-25 the flow's router and
its own check count 0 violations, while OpenROAD's checker, run as our own
check on the whole die of ``13_final.def`` (10.5 minutes, 21.9 GB at four
threads), finds 1,342 markers on 616 nets (record "Top routing against the
routing check's own checker" gave 1,438 on run top-20). These runs found the
cause on excerpts of the layout and added a stage, ``12_reroute``, between the
ECO and fill.

Where the markers sit
---------------------

We sorted the 1,342 markers of run top-25 by the shapes of the marked net that
touch them in ``12_eco.def``.

===================================================== ========
Place                                                 Markers
===================================================== ========
Between two vias of one net on one short wire         1,059
Minimum width at a via with a patch of the router     76
Metal spacing at a single via                         13
Between two nets (127 corner spacing, 57 keep-out)    184
Between a net and a cell's pin (9 flops, 1 lane)      10
===================================================== ========

The via pairs are offset vias of neighbouring layers (VIA34 and VIA45 on M4,
254, VIA23 and VIA34 on M3, 188, VIA45 and VIA56 on M5, 154, VIA56 and VIA67
on M6, 131) and two vias of one layer one track apart (two VIA23 36 nm apart
on M2 and M3, 258, two VIA34 72 nm apart on M4, 64). By place, 988 markers lie
in the table column, 321 in the east channel, 25 in the west channel and 8 at
the lanes' edges. No marker names an SRAM, but 171 lie within 1 um of the
SRAMs' pin edges, where the nets turn into the pins.

Cause
-----

We cut single nets out of ``12_eco.def`` into small DEFs and ran both checkers
on them. Net ``net60621`` has a VIA45 at (9.996, 460.044) and a VIA56 68 nm
above it, joined by an M5 wire. OpenROAD's checker marks metal spacing,
end-of-line spacing and three keep-outs in the 18 nm between the two via
enclosures. It marks the same with a rectangle drawn over the gap, and nothing
when the two enclosures are drawn as plain rectangles with the same wire. The
flow's checker marks nothing on the net. Without the wire it marks metal
spacing, end-of-line spacing and two of the three keep-outs, so it holds the
keep-out rule but takes the two vias and the wire for one shape. Moving the
VIA56 along the wire, OpenROAD's checker marks the pair from 54 to 92 nm apart
and nothing from 100 nm. On three pairs of nets with corner spacing markers,
the flow's checker marked the corner on one pair only.

The router reports every end-of-line, keep-out and corner rule of the
technology LEF as held (``report_lef_rules``). A rule file with the LEF58
keep-out rules of M1 to M7, read at run time with ``read_rule_lef``, is
dropped as duplicate layers (ODB-0180) and changes no count. A cut rule read
the same way (V5 at 0.072 um from V4, stacks allowed) is honoured by the
flow's checker, which then marks the pair of ``net60621``, but on the wires of
the 616 marked nets it marks 3,418 cut pairs against OpenROAD's 1,059, so a
route under it would move far more wires than the sign-off asks. No rule file
was used.

OpenROAD's router
-----------------

We first handed the marked nets to OpenROAD's router on ``12_eco.def``: their
wires removed, ``global_route`` (which routes only the unrouted nets) and
``detailed_route`` at four threads. Its pin access over all 116,532 instances
took 17 minutes, and the route stopped after 31 minutes and 18.6 GB with no
access point at 33 pins of the marked nets (DRT-1231, buffer outputs and flop
clock and scan-enable pins), so this was not pursued.

The stage
---------

``12_reroute`` reads ``12_eco.odb`` and hands the layout as DEF to OpenROAD's
checker (``flow/top/route_markers.tcl``), removes the wires of every net that
it marks and routes them again with the flow's router and a new seed, for
``REROUTE_ROUNDS`` rounds. Between rounds the checker takes only 20 um tiles
around the routed nets, and after the last round the whole die. It reads the
die in eight bands, each widened by 1 um: at once it took 19.3 GB, in bands
14.8 GB, and bands without the overlap missed 4 of 382 markers at a band's
edge. With the overlap, the first check of the stage on ``12_eco.def`` found
the same 1,342 markers as the check at once on ``13_final.def``. The stage
stops on a report line that it cannot read and on a count that differs from
the checker's (both seen with the reading procedure run alone, on a report
with a foreign line and with a count one short). The router works without
timing in this stage, because with the libraries loaded the stage held 6 GB
more beside the checker, and a first run of it was stopped by the machine's
memory limit in its first check.

One round by hand on run top-25's route (seed 7, with timing) took the 616
nets from 1,342 markers to 382 on 180 nets, 162 of them among the 616. Run R1a
ran the stage with eight rounds and was stopped in its fourth, since each
round took about 13 minutes and gained less and less:

===== ============ ======================== ======== ============
Round Nets routed  Checked                  Markers  Nets marked
===== ============ ======================== ======== ============
0     none         whole die                1,342    616
1     616          tiles around the nets    389      207
2     207          tiles around the nets    281      149
3     149          tiles around the nets    259      139
===== ============ ======================== ======== ============

Of the 149 nets marked after round 2, 140 had been marked in every check
before. Their markers on run top-25 are the router's jogs of one track through
M2, two VIA23 36 nm apart (104), offset VIA23 and VIA34 on M3 (54) and corner
spacing between nets (42). Of their 269 markers, 125 lie among the top's cells
east of the east SRAM column (x 274 to 285 um), 58 within 3 um of the SRAMs'
pin edges, 62 elsewhere in the table column and 24 in the east channel. The
router builds these again on every try, so further rounds gain little, and the
stage stops after two.

Results
-------

Run R1 is ``make top-reroute`` and ``make top-final`` from run top-25's
``12_eco`` database, with ``REROUTE_ROUNDS`` at 2. The stage took 36 minutes
45 seconds: three checks of 10 to 14 minutes and two routes of under a minute.
Its peak was 15.2 GB in the checker with 2.4 GB in the router's process beside
it. Round 1 routed 616 nets and left 389 markers on 207 nets around them, and
round 2 routed 207 and left 281 markers on 149 nets on the whole die.

================================= ==================== ====================
Figure                            top-25               R1
================================= ==================== ====================
Checker markers, whole die        1,342                281
End-of-line keep-out              783                  150
Metal spacing                     174                  48
End-of-line spacing               169                  27
Corner spacing                    135                  44
Minimum width                     81                   12
Nets with markers                 616                  149
Router violations                 0 (ECO)              0 (both rounds)
Flow's final check                221 supply shorts    221 supply shorts
Setup, func, SS                   -22.8 ps             -24.0 ps
TNS, func, SS                     -615.5 ps            -631.8 ps
Setup, shift, SS                  +532.0 ps            +529.8 ps
Hold, FF                          +9.8 ps              +9.8 ps
Pins over the slew limit          1 (320.1 ps)         0
Cell area                         145,598 um2          145,598 um2
Wiring faults (``check_wiring``)  0                    0
================================= ==================== ====================

The checker's figures of both runs are from the whole die of ``13_final.def``
at once. On R1 that check (9.5 minutes, 21.6 GB) found the same 281 markers as
the stage's last check of ``12_reroute.def`` in bands. The flow's final check
counts the same 221 supply straps against the routing obstructions over the
lanes as on earlier runs. Timing is the flow's own final report on extracted
wires. The netlist that ``write_verilog`` writes from ``12_reroute.odb`` is
the same file as from ``12_eco.odb``, and 98,579 of 98,592 nets carry wires in
both. The antenna check finds nothing in either, since the kit's LEF has no
antenna rules. The router reports 13 lane or port pins where no wire ends half
a width inside the pin, against 14 after the ECO.

Of the 281 markers left, 204 lie between two vias of one net (57 at two VIA23
one track apart on M2 and 50 on M3, 59 at offset VIA23 and VIA34 on M3), 50
between two nets (39 corner spacing), 22 at single vias and patches, and 5 at
flop pins. None is at a lane pin. 121 lie east of the east SRAM column, 70
within 3 um of the SRAMs' pin edges, 64 elsewhere in the table column and 26
in the east channel.

Run top-31
----------

Run top-31 is the flow with this stage on the layout of run top-30 (record
"Port registers and the mean arrival at the top"), from ``make top``. The
stage took 36 minutes and left 321 markers on 138 nets::

  reroute_0: 1251 markers on 576 nets
  reroute_1: 390 markers on 177 nets
  reroute_2_die: 321 markers on 138 nets
  586 nets routed again in 2 rounds, 321 markers left

The whole-die report holds 192 end-of-line keep-out, 59 metal spacing, 33
end-of-line spacing, 31 corner spacing and 10 minimum width entries. The
flow's final setup at SS is -49.0 ps (TNS -2,058.6 ps), against -47.5 ps on
top-30, hold at FF +7.3 ps, no pin over the slew limit, and 0 router
violations.

What was not checked
--------------------

- The routing sign-off itself (``signoff run --only routing``) was not run
  on R1, so the 281 are our own run of its checker.
- Sign-off timing was not run on R1. The router in the stage works without
  timing, and the flow's final timing above is the only timing of R1.
- The GDS and its DRC were not made again for R1.
- Rule files read at run time were tried on excerpts and on the wires of the
  616 nets only, not in a route.
- The routing check still fails on R1. The markers left are the router's own
  patterns at cell and SRAM pins, which it builds again on every try. Routing
  these nets with OpenROAD's router, whose pin access failed on 33 pins when
  all 616 nets were handed to it, was not tried on the smaller set.
