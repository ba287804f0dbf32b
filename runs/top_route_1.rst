Top clock trees and the first global routes
===========================================

These runs took the top from detailed placement through the clock trees, the
timing repair at SS and FF and into global routing, where both stopped with
overflow. The lanes entered as the abstract and the slow and fast models that
the lane's flow writes from its final stage, so the slacks below leave out the
paths inside the lanes. They are the flow's own figures in ps, on placement
estimates, in mode ``func`` unless named.

Clock trees
-----------

Run top-5 built the trees as the plan draws them: three trunks to a tap at
each lane, and at each tap a tree for the lane's pin and the top's registers
near it. The lane pins then arrived where their tap's tree put them, 529 to
746 ps for ``clk_tbl``, and the taps in the middle, where the crossbar's gated
registers spread furthest, came out up to 300 ps later than those at the ends.
Repair needed 9,481 hold buffers, mostly on ``clk_mnt`` to ``clk_tbl`` paths
of the maintenance engine and on paths between taps::

  clk_tbl  -245.0  u_maint.flow_write_entry[107]$_DFF_P_ -> u_lookup_xbar.g_entry[1].key[33]$_DFF_P_
  clk_tbl  -191.7  u_tunnel_table_a.rsp_data[78]$_DFF_P_ -> u_lookup_xbar.g_entry[10].key[31]$_DFF_P_

In shift every register runs on ``scan_clk`` through the same trees, so the
port budgets count from a mean that the ``clk_tbl`` registers set, and every
lane output needed hold delay too.

Run top-6 changed three things.

- The lane pins are the only loads of the trunks' taps, so all lanes see each
  clock at one time, and the top's registers get a tree of their own from the
  generator.
- Every group of registers is brought to the latest: the lanes at their pin
  plus the inner latency of their Liberty view, the top's trees at their mean.
- The generator's muxes, divider flops and inverters are SLVT, which cut the
  divider path from 148 to 67 ps, so the ``clk_tbl`` pin follows the
  ``clk_core`` pin by 100 ps, as the lane's constraints assume.

==================================== ================ ================
Figure (SS)                          top-5            top-6
==================================== ================ ================
``clk_core`` at the lane pins        375 to 400 ps    524.1 to 524.2 ps
``clk_tbl`` at the lane pins         529 to 746 ps    623.5 to 624.0 ps
top ``clk_tbl`` registers            977 ps (latest)  804 ps (mean)
hold buffers from repair             9,481            5,487
worst hold after repair, all scenes  +0.7             +8.5
==================================== ================ ================

With the lanes' inner latency of 257 ps on ``clk_core`` and 158 ps on
``clk_tbl``, all five groups of top-6 land within 12 ps of 796 ps, which is
over both insertion targets. The
``clk_tbl`` register tree sets that figure: the registers of one crossbar
entry or maintenance buffer word sit up to 240 um apart behind one clock gate,
and their trees are up to sixteen buffers deep. Larger SLVT buffers took 36 ps
off it, and wider sink clusters added 57 ps.

Timing
------

After repair, every scene met hold and shift met setup. Setup in ``func``
missed on two groups of paths::

  func_slow  -464.8  rst_core_n -> u_clock_gen.mnt_divider$_DFFE_PP_
  func_fast  -104.8  rst_core_n -> u_clock_gen.mnt_divider$_DFFE_PP_
  func_slow    -7.9  tx2_tready -> u_lane2

The dividers load on a full reset that the RTL decodes from the three reset
ports. They are clocked at the root of every tree, about 630 ps before the
registers that the port budget counts from, so no layout can meet these
paths. The decode needs to come from the retimed resets of ``hpe_reset_gen``,
whose registers are clocked with the rest. The ``tx*_tready`` inputs cross the
two SRAM columns to the lanes and take up to 8 ps more than the 45 ps that the
lane's budget leaves for the top's wire.

Global route
------------

Both runs stopped at the global route::

  [WARNING GRT-9012] 25% of the die asks for more than detailed routing can fill, up to 1625% near (176.7, 306.7) um.
  With 538505 tracks over 115% and 158340 gcell edges short of free tracks (3.5 tracks a crowded gcell), it is unlikely to close
  [WARNING GRT-1285] 4491 nets must cross the edge of the area from (137.9, 375.1) to (192.7, 458.3) um, but at these
  settings the router counts 3703 tracks across it, so the route can't finish.

The overflow lies in a band from the lanes' east edge (x 168 um) to the west
SRAM column (x 204 um) between y 250 and 550 um: vertical in the east channel
and horizontal at the lane pins and at the SRAM pins, which all face that
channel. The top's nets there run north to south: the requests of eight lanes
to four banks each and the banks' results back to every lane. Their vertical
extent sums to 1.50 m of 2.27 m in all. Inside the table region they have M3
in the 12 um channels and M5 and two thirds of M7 over everything, and M7 over
the lanes can only be reached through the channels between lanes, so the
router left M7 at 26% while the channel overflowed.

We judged each change at the global route. The first three rows are the same
placement at its stages.

================================================== =========== ==============
Variant                                            Gcell edges Tracks over
                                                   short       115%
================================================== =========== ==============
after global placement and scan stitching          60,706      219,360
after detailed placement and its setup repair      148,190     512,213
after the tree and repair, top-5                   152,529     534,088
top-5 without the wider rule on clock nets         162,496     551,422
placement, lanes closed to global routing on M2-M6 207,649     560,655
placement density 0.35 (placement only)            102,829     344,676
placement density 0.25 (placement only)            96,840      314,815
density 0.25, M5 and M6 straps at twice the pitch  61,157      230,923
density 0.6, M5 and M6 straps at twice the pitch   100,135     391,054
after the tree and repair, top-6                   158,340     538,505
================================================== =========== ==============

The setup repair before the tree more than doubled the overflow: it split the
long crossbar nets into 34,426 buffered pieces. A lower density and lighter straps
halve the overflow, but no variant comes near zero, and the lighter straps
raised the static drop to 2.29% on VDD and 2.38% on VSS, over the top's 2%. The
lower density also made the ``clk_tbl`` register tree 350 ps longer. We kept the
placement and the grid as they were, and took the wider rule off the clock nets,
which gave no gain at the end but costs tracks in the channel.

The crossbar's traffic does not fit the table region as the floorplan draws
it, with 12 um channels, SRAMs that face the east channel, M8 and M9 for power
alone and a third of M7 reserved. The floorplan needs a change that the plan
must review first, such as wider channels beside the table column, the table
column in the middle of the stack, or signal tracks on M8. The section Channel
width below measures the first.

Run top-7
---------

A limit on the cell density of the east channel alone removed nearly as much
as the lower density and the lighter straps together, and left the grid as it
was. On the placement of top-6 a limit of 30% during global placement gave
84,544 gcell edges short and 335,284 tracks over 115%, and placement timing
stayed met (``clk_core`` +85.9, ``clk_tbl`` +158.2, ``clk_mnt`` +147.5). The
flow now places that way.

Run top-7 took the whole flow through again with the limit, on the lane's
views of its next run, whose outline had grown to 169.128 um wide::

  Total         14899180       5307840           35.63%            24 / 27 / 116868
  [WARNING GRT-9012] 25% of the die asks for more than detailed routing can fill, up to 892% near (176.7, 378.5) um.
  With 389710 tracks over 115% and 105079 gcell edges short of free tracks (2.6 tracks a crowded gcell)

============================== ============ ============
Figure                         top-6        top-7
============================== ============ ============
global route total congestion  203,727      116,868
gcell edges short              158,340      105,079
balanced clock arrival (SS)    796 ps       929 ps
hold buffers from repair       5,487        7,694
worst setup, func SS           -464.8       -593.5
worst setup, func FF           -104.8       -157.0
worst hold, all scenes         +8.5         +1.2
============================== ============ ============

On the placement of top-7 alone the route had 105,441 gcell edges short, so
the tree and the repair now add next to nothing. A further try held the east
channel to 20% and the channel between the SRAM columns to 30%, at a density
of 0.35. It left 58,618 gcell edges short and 222,949 tracks over 115%, and
placement timing then missed ``clk_tbl`` by 129.2 ps on 874 endpoints, so we
did not take it.

The overflow of top-7 fell by 43% and stays in the same band. The cells that
left the channel spread the crossbar's gated registers further, so the
``clk_tbl`` register tree, and with it every balanced arrival, came out 133 ps
later, and the generator's reset paths lost as much. The ``clk_tbl`` pin
follows the ``clk_core`` pin by 84 ps.

The flow's drop estimate on the placement of top-7 rose to 5.13% on VDD and
3.71% on VSS, against 1.11% and 1.17% on that of top-4, with the same grid.
The worst nodes are cells at the row ends beside ``u_flow_bank4`` (x 219 um,
y 608 um), under a knot of 46 XOR and XNOR cells, mostly SLVT, that the
limit pushed out of the east channel. At the default activity of the
estimate they draw 1.5 mW in about 24 um2, against the grid's M5 and M7
straps within 1.2 um. Sign-off takes the power from the workload's activity
instead, so this figure is an upper bound until that run.

Channel width
-------------

To size the change, we ran the flow on copies of the floorplan with both
channels of the table column, the one east of the stack and the one between
the SRAM columns, at 24 um and at 36 um. Nothing else changed, so the die
grew by 24 and 48 um in width. These runs break the specification's limit of
12 um on the top's channels and stay out of the flow's settings.

============================================ ============= ============ ============
Figure                                       12 um (top-7) 24 um        36 um
============================================ ============= ============ ============
die width                                    249.264 um    273.456 um   297.648 um
gcell edges short, placement alone           105,441       424          0
gcell edges short after the tree and repair  105,079       905          0
global route total congestion                116,868       949          0
balanced clock arrival (SS)                  929 ps        686 ps       683 ps
worst setup after repair, func SS            -593.5        -417.6       -349.1
worst hold after repair, all scenes          +1.2          -438.1       +7.6
============================================ ============= ============ ============

At 24 um the router expects such a die to close at placement, and a little
overflow is left after the tree. At 36 um the global route closes. Wider
channels also keep the crossbar's gated registers together, so the
``clk_tbl`` register tree sets a target 246 ps earlier, within the 714 ps of
the divided clocks though still over the 595 ps of ``clk_core``. The setup
misses left are the reset paths into the clock generator in every variant.

We let the 36 um variant go on to the detailed route. After 23 minutes on
four threads it stopped with 2,650 violations (977 end-of-line keep-out, 436
cut spacing, 269 of them on V6, 386 shorts), most of them where the nets meet
the pins of the east SRAM column (x 250 to 266 um, y 374 to 406 um)::

  40 at ( 263.57 378.86 ) - ( 264.96 380.09 ): an obstruction takes the tracks
  31 at ( 250.63 374.52 ) - ( 251.82 375.43 ): more nets than tracks

Extraction then refused the layout for 617 shorts, so the ECO, fill and GDS
did not run on it either. Wider channels are therefore necessary and not yet
enough: the access to the SRAM pins needs its own work.

Not run
-------

Detailed routing, the ECO, fill and the GDS were not run on the flow's own
placements, since their global route did not close, and only the detailed
route ran on the 36 um variant. The GDS script was run on the placed database
of top-6 alone, where each lane cell came out equal to the lane's own GDS.
Sign-off ran its early check on top-6 (lock, placement, sdc, constrained and
exceptions pass); its layout, timing, decks and logic groups fail for want of
a final DEF. The insertion delay, the crossing skew and flat timing through
the hierarchy are unmeasured beyond the flow's own figures above.
