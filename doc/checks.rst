Checks of our own
=================

The sign-off command judges each level alone, with the lanes at the top
standing in as timing models. We check the rest ourselves: the timing of the
flat engine, its clock trees through the hierarchy, the skew at every crossing
register pair, the scan chains, unknown outputs after reset, the lookup round
trip, and the layout targets that the command does not measure.
``make checks`` runs them all and then a summary, and ``make signoff`` calls it
after the sign-off run of each level. ``tools/README.rst`` names the timer and
the simulator behind them.

Inputs
------

The timing checks and the scan shift read the views that each level's sign-off
run leaves in ``build/signoff/NAME``: the final netlist ``layout/final.v`` and
the extracted parasitics ``parasitics/SS.spef`` and ``parasitics/FF.spef``. The
top's netlist is linked with the lane's, and the lane's parasitics are read once
for each of the eight instances. The layout checks read the final DEF that each
level's sign-off configuration names. The RTL simulations read the top's RTL as
its design description lists it.

Checks
------

===================== ======================== ============================================ ========================
Key                   Target                   Measured                                     Limit
===================== ======================== ============================================ ========================
``flat_timing``       ``checks-flat-timing``   setup and hold WNS of every capture clock in 0 ps
                                               modes ``func`` and ``shift``, SS and FF
``clock_tree``        ``checks-clock-tree``    insertion delay, the late clock arrival at   595 ps ``clk_core``, 714
                                               every sink, per lane and at the top, SS      ps the divided clocks
``clock_tree``        ``checks-clock-tree``    skew within each clock domain, SS and FF     100 ps
``crossing_skew``     ``checks-crossing-skew`` skew of every register pair between          100 ps
                                               ``clk_core`` and ``clk_tbl`` or ``clk_mnt``,
                                               SS and FF
``clock_slew``        ``checks-clock-slew``    slew at every clock-tree pin, both modes, SS the SDC's
                                               and FF                                       ``-clock_path`` limit
``scan_flush``        ``checks-scan``          a random pattern through every chain of the  the chain's length
                                               routed lane and top
``reset_unknowns``    ``checks-reset``         control outputs after the resets, in four    none unknown
                                               states
``lookup_round_trip`` ``checks-round-trip``    lane request register to result register,    7 ``clk_tbl`` cycles
                                               every lane
``slvt_share``        ``checks-layout``        SLVT cells of each level and of the block    35%
``routing_layers``    ``checks-layout``        metals of the wires, vias and pins           lane M1 to M6, top
                                                                                            signals M1 to M7
``lane_floorplan``    ``checks-layout``        the CI floorplan check on the final lane     its own
``top_floorplan``     ``checks-layout``        the CI floorplan check on the final top,     its own
                                               with the channels and the M7 reservation
===================== ======================== ============================================ ========================

The limits are the specification's and stand in ``flow/checks.mk``.

``make lane-drc`` runs apart from these, on the lane's GDS. The sign-off command
runs the flow's DRC deck on a sample of the lane's windows, and the router does
not know the deck's corner-to-corner rules. The target runs the deck's sections
for V0 to M6 on the whole lane, in five parts side by side from run-time copies
of the deck, and fails on any marker of a rule outside the list in the
Makefile, the rules that the sign-off command counts as broken by stock blocks
too. The front-end sections, which judge only the kit's cells, are left out.

The floorplan check and the lane's equivalence proof pass a known miss that
``signoff/pending`` names: the floorplan check prints its ``utilization`` item
as a listed miss, and the proof's no-answer (exit 2) counts as a miss while the
row ``lane_equiv`` stands. Any other failure, and a difference found by the
proof, stops them.

``make check-lane-ports`` runs apart from these, on the synthesized lane, and
fails where an input passes more than two cells before its first register or
an output more than one after its last (Lane microarchitecture, section Port
registers). It reads the synthesized netlist and not a sign-off view, because
the layout adds port and hold buffers in front of the first registers.

Clock measures
--------------

All clock figures come from the rising-edge arrivals of the propagated clocks
at the clock pins of registers and SRAMs, early and late with the 5% OCV of the
constraints, less the ideal edge. Clock gates count as cells of the tree.

- Insertion delay is the late arrival at a sink. It is judged at SS only.
- Skew within a domain is the largest late arrival at one sink less the earliest
  arrival at another, less the pessimism of their common path (late less early
  arrival where their clock paths part). It is taken over all pairs of sinks of
  the clock, not only over pairs joined by a path. Clock gates are no sinks, so
  the timer's own skew report, which counts the gating checks, reads higher.
  Nor are the dividers, whose outputs lead within two cells to the root of a
  divided clock: they are clock-generation cells on the ``clk_core`` root, and
  the timer times their data paths like any others.
- A crossing pair is a register of one clock in the fan-in of a data or scan pin
  of a register of the other. Paths to a clock gate's enable are left to the
  gate's own gating check, because the gate sits high in the tree. Its
  skew is the larger of late launch less early capture and late capture less
  early launch, less the pessimism of the path up to the divider that the two
  clocks share. On a pair that we compared, this credit equals the timer's own
  clock reconvergence pessimism.

``make checks`` writes the crossing-skew report of both corners to
``build/checks/hpe_top_crossing_skew.txt``, with the worst pair of each lane and
direction and every pair over the limit. The hand-off copy is made by ``make
views`` from the flow's final layouts (Integration notes, section Hand-off
views).

Scan shift
----------

``scripts/scan_chains.py`` follows each chain in the routed netlists from
``scan_in`` to ``scan_out``, through buffers, inverters and lockup latches and
into the lanes, and fails on a branch, a break or a scan flop on no chain. The
divider flops of the clock generator must lie on a top chain. The testbench then
shifts a random pattern into every chain at once in mode ``shift``, with the
cells modelled from the kit's Liberty and our model of the clock gate, and each
``scan_out`` must repeat its input after exactly the chain's length, inverted
where the chain has an odd number of inversions (the ASAP7 scan flop has only
``QN``).

Verdict
-------

Each check prints a line ``CHECK KEY PASS`` or ``CHECK KEY FAIL`` with its
figure. A log without such a line is a check that did not run, and it fails. A
failing key that has a row in ``signoff/pending`` leaves the summary open
(``CHECKS OPEN``), and any other failure fails it (``CHECKS FAIL``). A row whose
check passes fails the summary too, so that the list stays true.
