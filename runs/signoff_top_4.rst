Whole sign-off run of the top on run top-18
===========================================

The whole sign-off command ran on the top, with ``--record``, on the layout of
run top-18 (the flow of commit 0d534d9; ``make signoff-top`` with 11 jobs),
from 03:36. The lane entered through its hand-off views of run lane-8, with
the abstract of commit 897383d, whose obstructions along the pin edges are
the lane's own metal. Before the run, the open items for routing, DRC, LVS
and parasitics were taken out of ``signoff/pending``, on the expectation
that a route with no violation passes them. The run was stopped at 07:36,
after 4 hours, before its routing check ended and before ``levels`` and
``record``, so that the project could land with its record; it wrote no
figures, and ``runs/signoff.csv`` still holds those of run top-13. The flow
has since changed (runs X1 to top-19, record "Top routing with the lane's
abstract drawn at its pins"); this run judges run top-18. The open items
for routing and DRC were written again during the run, from its findings;
the run had read the list at its start.

Checks
------

::

  PASS   lock, design, bench, coverage, size, structure, gatesim, equiv,
         mutants, rtl, grid, crossings, lvs, placement, macros,
         parasitics, corners, power, ir (0.41% on VDD, 0.59% on VSS, 134 mW;
         estimates, as the SRAMs count only with what their views state)
  FAIL   drc          3 of 5 items
  OPEN   slack        34 of 36 items
  OPEN   electrical   11 of 13 items
  OPEN   clocks       error: the constraint audit at SS out of time
  ERROR  sdc, exceptions, constrained: the same time-out
  N/A    frozen, rebuilt, antenna
  not ended: routing; not reached: levels, goals, faults, record

What failed, and why
--------------------

- ``drc``: 351 V5 spacing faults (33 nm) and 3 M3 corner-to-corner faults
  (20 nm) on 464 of the die's 2,320 windows, the three shown of each at
  the lanes' east pins (x 180.60 um); a separation check of our own on the
  whole GDS counted 712 pairs of top and lane V5 cuts under 33 nm, 514 on
  the east edges and 198 on the west. The top's router put V5 cuts onto the lanes'
  M6 pins 24 nm from the lanes' own V5 cuts, which the abstract did not
  draw. Its row had been taken out, so the check failed rather than stayed
  open. The flow's abstract now carries those cuts (commit 55f70d3), and
  the same separation check on run top-19 counts no pair.
- ``routing``: the router's checker, which sign-off runs on the routed
  nets, found end-of-line keep-out markers (Lef58EolKeepOut) on M4 and M6
  at every lane pin, 434 a lane on the west edges in the first strip that
  it reported, where each top wire ends on a pin with the lane's metal of
  that pin's net behind it, which the abstract draws as obstruction. The
  router's own count, and the flow's check of the final database, showed
  none. In the strips it had reported when stopped it counted 13,761
  markers, 13,637 of them end-of-line keep-outs (9,022 on M6, 4,507 on M4;
  one strip stops at 10,000), and 38 end-of-line spacing, 33 minimum width,
  29 metal spacing and 24 corner spacing markers. A change of the abstract
  that draws such metal as part of its pin is written but not yet run
  (record "Top routing with the lane's abstract drawn at its pins").
- ``sdc``, ``exceptions``, ``constrained``: errors, not findings: the
  constraint audit at SS had not finished after 60 minutes, its time-out at
  the run's patience. It had finished within the time-out on run top-13.
  This run shared the machine with partial sign-off runs and flows of other
  layouts (record "Top routing with the lane's abstract drawn at its pins");
  the configuration now gives the top a patience of 6. They have no open
  row, since the early sign-off run in the landing check passes them on the
  top's netlist and a row under which nothing fails is refused.
- ``clocks``: the same time-out; its row (port skew) stood, so it is open.
- ``slack``: setup -36.9 ps at SS (rx0_tvalid into ``u_lane0``, 32
  endpoints: the lanes' rx_tvalid and rx_tlast pins, 8 each, 10 rx_tdata
  pins, 4 tx_tready pins and the first stages of two reset synchronizers), hold -0.5 ps at FF (rx2_tvalid, 3 endpoints). At the
  rx_tvalid pins no delay meets both (record "Top routing with the lane's
  abstract drawn at its pins", section "What the two timers say at the
  ports").
- ``electrical``: 22 pins over the slew limit at SS, worst 446 ps against
  320 ps, 19 of them on the HB1 chain of the scan_mode net into the lanes,
  which both modes hold constant, so the flow's timer saw no slew there.
  The flow now sizes that chain up (commit 72308b5).

Passed, against the run on run top-13
-------------------------------------

LVS (no short, no open, where run top-13 had 160 shorts and an open net)
and parasitics (where net19566 had none) now pass, as do lock, design,
bench, coverage, size, structure, gatesim, equiv, mutants, rtl, grid,
crossings, placement, macros, corners, power and IR drop.

Not checked
-----------

``antenna`` (the kit has no antenna rules), ``frozen`` and ``rebuilt`` had
nothing to judge. The DRC deck ran on 464 of the die's 2,320 windows. The
SRAMs are black boxes with their LEF pins, and their timing views are
typical only, so paths through them, power and IR drop are estimates.
