Top placement: setup repair before the tree
===========================================

The first complete placement of ``hpe_top`` ran the flow through detailed
placement with slew and capacitance repair only. The lanes entered as an
abstract and a slow-corner timing model written from the lane's placed
database, with ideal clocks, so every figure here is an estimate on placement
parasitics at SS.

The die came out at 249.264 x 792.180 um from the placed lane's outline of
169.02 x 85.59 um. The lane stack (768.72 um) is taller than an SRAM column
(546 um), so the SRAMs stand 37.06 um apart in their columns.

Cause
-----

``clk_tbl`` missed by 585 ps on 2,692 endpoints, nearly all of them response
registers of the lookup crossbar fed from the request entries of lanes at the
other end of the stack::

  u_lookup_xbar.rsp_fields[197]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1781.3 2363.7 -582.4 (VIOLATED)
  u_lookup_xbar.rsp_fields[216]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1779.6 2330.6 -551.0 (VIOLATED)

The paths ran through chains of ``BUFx2`` slew buffers of 10 to 13 fF each.
``clk_core`` missed by 294 ps from the south-edge resets into the divider
control in the clock generator, 400 um north, and ``clk_mnt`` by 307 ps on a
chain path into a reset synchronizer.

Fix
---

``repair_timing -setup -skip_pin_swap`` after the electrical repair, in the
detailed placement stage. It keeps the logic of every gate, so the netlist
stays easy to prove against the RTL. The stage took 20 s.

================ ============== ================ ============== ==============
Run              ``clk_core``   ``clk_tbl``      ``clk_mnt``    SLVT share
================ ============== ================ ============== ==============
slew repair only -294 / -0.9 ns -585 / -701.5 ns -307 / -3.9 ns not counted
with setup fix   +72            +323             -26 / -0.03 ns 11.6%
1 um mesh space  +88            +312             +24            10.7%
================ ============== ================ ============== ==============

Slacks are WNS in ps, with TNS where it is not zero. The last row is the run
after the M8 and M9 straps were narrowed to 1.5 um for their spacing rule,
which also placed the cells afresh. Its worst paths:

- ``clk_core``: ``u_lane5`` to ``tx5_tuser[20]``, +87.8 ps.
- ``clk_tbl``: ``rst_tbl_n`` to ``u_reset_gen.u_tbl_sync.first_stage``, +311.9 ps.
- ``clk_mnt``: lockup latch ``scan_lockup_7_1`` to the SI pin of
  ``u_reset_gen.u_mnt_sync.first_stage``, +23.8 ps.

Later run
---------

The RTL then gained ten top chains (scan bits 128 to 137) and a smaller
crossbar (41,712 cells and 9,983 flops from synthesis). With each lockup latch
placed midway between its two flops and a second electrical repair after the
setup repair, the placed top met every clock: ``clk_core`` +47.8 ps
(``u_lane1`` to ``tx1_tuser[20]``), ``clk_tbl`` +183.1 ps (``u_lane0`` to
``u_lookup_xbar.g_entry[0].index_b[0]``) and ``clk_mnt`` +155.0 ps (lockup
latch ``scan_lockup_9_1`` to ``u_reset_gen.u_mnt_sync.first_stage``). SLVT
cells were 10.4% of the cells, and six pins stayed over the 320 ps slew limit.

Not checked
-----------

Hold, the fast corner, the clock trees and routing were not run. The lane's
timing model came from its placed database before its own tree, so the
lane-to-top paths will move once the lane's final views replace it. In the
later run the lane view was that of an eight-chain lane with its eight new
chain pins added by hand, without arcs.
