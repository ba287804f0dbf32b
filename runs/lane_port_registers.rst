Registers at the lane's ports
=============================

The whole sign-off run of the top on run top-18 (record "Whole sign-off run
of the top on run top-18") missed func setup at SS by 36.9 ps at rx0_tvalid
into ``u_lane0`` and func hold at FF by 0.5 ps at rx2_tvalid. At the
rx_tvalid pins setup at SS plus hold at FF came to -24 to -31 ps, so no delay
on the top's side met both. The lane's whole run (record "Whole sign-off of
the lane, recorded again") failed one item::

  fail port_skew/func/SS/clk_core: 0.059747 ns (at most 0.04706), u_reset.core_stage$_DFF_P_/CLK at 0.4757, mean 0.5354; 1 of 383 port registers over

Cause
-----

Both came from the lane. rx_tvalid and rx_tlast reached the beat count, the
slot allocation and the input clock gate through ``accept`` before any
register, and tx_tready reached the enables of all 180 egress output flops.
The lane's own setup time at those pins was therefore large, and the top had
no window left. The first reset register took its clock two buffers up the
tree only because ``rst_core_n`` had a budget of 627 ps, which left it about
10 ps between setup at SS and hold at FF on its own leaf.

Fix
---

- Commit 2c3fc85: a two-entry register slice lands every rx input on a
  register beside the pins, with a registered rx_tready, and the egress output
  registers load through a clock gate, so that tx_tready reaches only that
  gate's enable and three flops.
- Commit 065b4e9: ``make check-lane-ports`` counts the cells between each
  port and its registers in the synthesized lane.
- Commit f08df3d: ``rst_core_n`` gets the ingress budget of 445 ps, since the
  top drives it from a register for each lane, and the clock tree stage no
  longer moves the first reset register off its leaf.

Results
-------

Synthesis and the port check ran on the lane before and after the change.
The changed lane's flow ran through timing repair (stage ``8_repair``), so its
timing is estimated from placement, with the clock trees built. The lane before the
change is that of run lane-8.

=============================================== ============== =============
Figure                                          Before         After
=============================================== ============== =============
cells after synthesis                           40,528         40,979
registers after synthesis                       16,698         17,055
rx_tvalid: cells to registers, registers        7, 27          1, 1
rx_tlast: cells to registers, registers         4, 8           0, 1
tx_tready: cells to registers, registers        5, 180         2, 4
utilization at detailed placement               60.9%          60.8%
flops per scan chain                            1,043 to 1,044 1,065 to 1,066
clk_core setup slack at detailed placement      +65.7 ps       +62.3 ps
setup WNS at SS, after repair                   +3.3 ps        +1.0 ps
hold WNS at FF, after repair                    +6.7 ps        +6.9 ps
cell area after repair                          9,557 um2      9,388 um2
rst_core_n setup at SS, after repair            not read       +97.1 ps
rst_core_n hold at SS and FF, after repair      not read       +89.0, +22.5 ps
=============================================== ============== =============

After repair every port path is positive: rx_tvalid has +110.5 ps of setup
at SS and tx_tready +17.3 ps (into ``u_egress.count_copy``). ``u_reset.core_stage``
sits on its own leaf, behind two hold buffers from the repair.

The equivalence check proved the placed netlist, chains stitched, equal to
the RTL, and the floorplan and scan check passed. ``make check-lane-floorplan
lane-equiv`` took 56 s on three threads, synthesis included.

The sign-off command with ``--only lock,design,bench,coverage,mutants`` on the
top passed in 25 minutes: copies 800 and windows 1,000 per kcycle, lines
98.87% and branches 95.78% covered, mutants 29 of 30 and 16 of 20 in control
caught, with the same five survivors as before. With ``--only
lock,design,bench`` the lane passed in 65 s with the same figures. The lane
testbench in ``tests/unit`` took 400 windows in 3,200 cycles with rx_tready
never low, at every ``HELD_WINDOWS`` value, and the rewrite and egress
testbench passed with the same figures as before the change. The four-state
reset check and the lookup round trip (5 ``clk_tbl`` cycles) passed.

Routed lane
-----------

The flow then ran to the final stage, with the same settings, and the lane's
slow and fast timing models were written from it. The detailed route ends
with 0 violations.

=============================================== ============== =============
Figure (run lane-8 before)                      Before         After
=============================================== ============== =============
flow's setup WNS at SS, final                   +9.1 ps        +36.9 ps
flow's hold WNS at FF, final                    +3.7 ps        +3.7 ps
cell area, final                                9,625 um2      9,478 um2
sign-off setup WNS at SS, func                  +10.8 ps       +42.6 ps
sign-off hold WNS at FF, func                   +3.3 ps        +3.3 ps
sign-off rst_core_n setup at SS, hold at FF     +10.8, not     +104.3,
                                                read           +19.7 ps
=============================================== ============== =============

The sign-off figures come from ``signoff run signoff/hpe_lane.toml --only
slack,clocks`` on this layout, whose ``slack`` passed all 30 items. Its
worst setup path is now tx_tready into ``u_egress.count_copy``, which the
repair padded with two hold cells::

  0.4700    1.0387 ^ input external delay
  0.0311    1.0717 ^ input5090/Y (BUFx3_ASAP7_75t_R)
  0.0184    1.0902 v _41291_/Y (INVx1_ASAP7_75t_R)
  0.0362    1.1264 ^ _64534_/Y (NOR5xp2_ASAP7_75t_L)
  0.0612    1.1876 ^ rebuffer4005/Y (BUFx3_ASAP7_75t_R)
  0.0694    1.2570 ^ hold6970/Y (HB2xp67_ASAP7_75t_R)
  0.0481    1.3051 ^ hold13003/Y (HB2xp67_ASAP7_75t_R)
            0.0426   slack (MET)

What the top sees at a lane pin is the lane's setup time at SS plus its hold
time at FF, from the timing models. The models' tables span the input and
clock slews, so we give their lowest and highest entries (ps):

============= ===================== =====================
Pin           lane-8                After
============= ===================== =====================
rx_tvalid     107.8 to 259.5        27.6 to 218.0
rx_tlast      66.7 to 242.8         2.1 to 181.2
tx_tready     79.3 to 245.4         51.1 to 244.3
============= ===================== =====================

At the slews of the top's run top-18 the rx_tvalid pin read 200 ps (108.5
at SS and 91.2 at FF), and the top missed by 24 to 31 ps there. The new
models are lower by 41 to 80 ps at rx_tvalid across the tables, but the
highest entries of tx_tready did not move, since the lane's own hold repair
pads its port paths against a minimum input delay of 0 ps.

Not run
-------

The ``clocks`` check of the same sign-off run, which holds the port skew,
was stopped at 11:03 after 86 minutes in the constraint audit at SS, so the
port skew of ``u_reset.core_stage`` on its own leaf is not measured. The top
was not rebuilt around the new lane, so whether its wires now meet setup and
hold at the lane pins is not known. Nothing places the top's reset
register of each lane beside its lane. The lane's whole sign-off run was not
made.
