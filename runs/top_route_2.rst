Top routing on the wider table column
=====================================

The top's global route had overflowed at every width of the table channels
that the floorplan allows (run top-7). These runs measured what the placement
alone asks of the router, changed the floorplan and the placement until the
route closed, and took the top through detailed routing to a GDS for the first
time. Figures are the flow's own, in ps at SS unless named.

Placement
---------

We ran global placement, the placement repair and a global route of the
placement alone, from the scan swap of run top-7, for each variant. The
congestion reports split the overflow by place. After the flow's global
placement at 12 um, 8,887 of the 10,469 gcells reported were horizontal edges
over a lane, where the top has no horizontal layer. They came from registers
that the placer had spread into the west edge channel and the far ends of the
lane channels (the banks' hit bits among them), whose nets must cross a lane.
Keeping the top's cells within 40 um of the lanes' east edge moved them back
and met setup at placement, but the crossbar's vertical demand then filled
the table channels (9,403 gcells there, against 6,852 over the lanes' east
ends).

============================================ =========== =========== ========
Variant                                      Gcell edges Tracks over Setup,
                                             short       115%        worst
============================================ =========== =========== ========
12 um, top-7 flow                            106,108     390,491     -90.8
12 um, placement repair by sizing alone      108,523     399,327     -100.2
12 um, no setup repair at placement          39,404      173,498     -1,121.1
12 um, cells within 80 um of the lanes       108,501     420,296     +63.3
12 um, cells within 40 um of the lanes       42,615      247,522     +18.9
24 um, cells within 40 um of the lanes       16          27,710      +47.3
30 um, cells within 40 um of the lanes       0           3,212       +48.7
36 um, cells within 40 um of the lanes       0           0           +47.9
============================================ =========== =========== ========

We took 30 um, which breaks the specification's 12 um limit on the top's
channels. The die grows from 249.264 to 285.552 um in width.

Clock trees and repair
----------------------

Run top-8 took the 30 um floorplan through the tree. The balanced arrival fell
from 929 ps (top-7) to 703 ps, since the crossbar's gated registers now sit
together. Hold repair left two large misses::

  func_slow  -361.0  u_clock_gen.mnt_divider -> u_reset_gen.lane_rst_core_n[4]/SI
  shift_slow -415.6  u_clock_gen.mnt_phase -> u_clock_gen.mnt_edge_next/D

The first was a chain that ran from a divider, clocked at the root of the
trees, into a leaf flop. The second is a hold check on a clk_tbl edge where
mnt_phase never changes. The generator's registers now end the last chain,
dividers first (run top-9), and the second check is cut in both modes with
its reason. A first try ordered the generator's registers by name, which put
a divider last, and its output then also drove the wire to the scan output:
the lanes' clk_tbl pins came 180 ps later and the rx inputs missed setup by
126 ps. With the dividers first, hold after the tree repair was met in all
four scenes.

Run top-8 also stopped at the global route: the route was clean before the
repair on the routes, but the electrical repair there buffered 46,864 nets
(54,323 buffers, 11,689 for length and most of the rest for coupling over the
lanes and SRAMs) and the incremental route ended with 100 gcell edges short.
From run top-9 on, only timing is repaired on the global routes and the
extracted wires.

Run top-9 passed the global route stage with one gcell edge short, and its
detailed route stage rebuilt the global route with 6 edges short, at the pin
edge of the east column's ``u_flow_bank6`` (x 256.5 um, y 365 to 382 um).

Egress ports
------------

The nets there were the egress of ``u_lane4``: a lane's 179 egress pins stand
within 16 um of height, the ports faced them, and the repair buffers of these
nets gathered in front of the east column before crossing it on M6, the only
horizontal layer over an SRAM. The egress ports now spread over the lane's
height in the order of the lane's pins, and a strip of 3 um in front of every
SRAM's pins is kept free of cells. The first global route of run top-10 still
left 11 edges one track short at the same place, because the buffers still
gather there. Rather than open the floorplan again, the route stages now go
on with at most 50 such edges and stop above that.

Run top-10
----------

Run top-10 is the make flow from a clean ``build/top`` at commit 225be49, with
the RTL that registers the full reset for the dividers, and with the detailed
route capped at 8 iterations (commit 7df2a9b).

=================================== ============ ============
Figure                              top-7        top-10
=================================== ============ ============
die width                           249.264 um   285.552 um
balanced clock arrival (SS)         929 ps       685.5 ps
setup after the tree repair, SS     -593.5       -33.1
hold after the tree repair          +1.2         +3.1
global route, edges short           105,079      11, then 9
setup after the route repair, SS    (not run)    -118.6
detailed route violations           (not run)    8,886
=================================== ============ ============

The setup misses after the route repair are the egress outputs of
``u_lane4`` (-118.6 ps on ``tx4_tdata[108]``), whose wires detour round the
crowded gcells, and of ``u_lane2`` (-77.2 ps).

The detailed route fell from 168,950 violations to 8,886 in 7 iterations and
then stopped by itself, since the count fell too slowly (12,418 to 10,574 in 16
passes of the last iteration)::

  Viol/Layer   M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short       601      0   2072      0    660      0   2130      0   2710      0   1447

  Lef58EolKeepOut 3,213, Short 2,146, Lef58SpacingEndOfLine 1,337,
  Cut Spacing 1,186, Metal Spacing 841, Corner Spacing 68

Extraction then refused the layout (2,571 faults, no parasitics kept), so the
ECO, fill and GDS did not run. The violations are not spread: 7,042 of the
8,886 lie in the channel between the SRAM columns, and 5,694 between y 350
and 400 um, beside ``u_flow_bank6``. At 30 um that channel had no density
limit, unlike the east channel, and the placer packed the middle of the
crossbar there.

Run top-11 limits the channel between the SRAM columns to 30% of cell
density during global placement, as the east channel is.

Run top-11
----------

Run top-11 is run top-10 with that limit, from global placement on (commit
0b7a534). The crossbar's registers spread further, so the ``clk_tbl``
register tree grew and set a later target.

=================================== ============ ============
Figure                              top-10       top-11
=================================== ============ ============
balanced clock arrival (SS)         685.5 ps     744.1 ps
setup after the tree repair, SS     -33.1        -45.3
global route, edges short           11, then 9   1, then 1
setup after the route repair, SS    -118.6       -138.6
TNS after the route repair, SS      -40,114      -4,291
detailed route, first iteration     168,950      33,243
detailed route, end                 8,886        1,404
faults that stop extraction         2,571        442
=================================== ============ ============

The route again stopped by itself::

  [WARNING DRT-9910] 1404 violations are left after 4 rounds; this call does not close the route.
  Why: violations at obstructions, pins or supply wires do not move.

The violations have moved to the lanes' edges. 860 of the 1,404 lie within
1.5 um of a lane's east or west edge, most of them on M6 and V6 (531 and 296),
the lane's top layer and the via from it to M7, where the top's wires meet the
lane's pins and drop from the M7 tracks over the lanes; 253 involve a supply
net. Extraction refused the layout again (442 faults). The flow then carried
the route unrepaired through the ECO stage to fill and GDS (commits bbd6d4f
and 1b2a57c, which rebuilt only stages 11 to 13 on the same placement and
gave the same route). The final DRC report holds 1,323 violations::

  Cut Spacing 347, Short 346, Metal Spacing 295, Lef58EolKeepOut 229,
  Lef58SpacingEndOfLine 88, Corner Spacing 7, Min Area 7, Cut Short 4

The flow's drop estimate on the filled layout, at its default activity and
with the bumps over the wider die, is 1.27% on VDD and 1.53% on VSS.

The setup misses after the route repair are the path from the registered full
reset (``u_reset_gen.full_reset``, clocked at the leaves) into the dividers at
the root (-87.7 ps), which needs that register clocked from higher up the
tree, and the ports whose lane budgets leave the top's wire too little time
(``tx0_tready`` -61.4 ps, ``rx2_tvalid`` -58.0 ps).

Not run
-------

The ECO's repair never ran on a routed top, since no route was extracted.
The own checks that need the
top's sign-off views (flat timing, insertion delay, crossing skew, clock slew
and the top's scan flush) ran only where their inputs exist.
