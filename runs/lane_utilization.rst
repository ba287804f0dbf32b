Lane utilization by stage
=========================

The lane's outline is sized at the floorplan so that the synthesized cells,
with every flop counted as its scan twin, fill 58% of the core: 8,078.9 um2
of a core of 166.968 x 83.430 um (13,930.1 um2) on run lane-8. The routed
lane of the same run holds 58,714 cells and 9,625.5 um2 besides its fillers,
69.1% of the core. We read every stage database of lane-8 with
``scripts/stage_cells.tcl``, which runs in the place-and-route tool, takes
the databases in flow order from ``STAGE_DATABASES``, compares each stage
with the one before by instance name, and sorts the cells that a stage adds,
removes or resizes by kind. It stops with an error on a database that is
missing or damaged, as it did on a misspelt name and on a cut copy of
``8_repair.odb``. The kind comes from the master for
taps, ties, flops, clock gates and latches, and from the name that the
command gives otherwise (``clkbuf_``, ``hold``, ``input`` and ``output``,
``rebuffer`` and ``split``, ``load_slew``). Cells that keep their name and
master count as logic.

Area by stage
-------------

Lane-8, in um2 and in points of the core. The floorplan's 58.0% already
counts the scan swap of 16,698 flops (+1,217.3 um2), so the table below
starts from it.

=================== ============================= ======== ========= ======
Stage               Kind                          Cells    Area um2  Points
=================== ============================= ======== ========= ======
floorplan           taps                          1,551    +45.2     +0.32
global placement    timing buffers of the placer  3,502    +280.4    +2.01
global placement    logic resized (4,300) and     143      +2.8      +0.02
                    removed
scan stitching      lockup latches                15       +3.3      +0.02
scan stitching,     ties                          +59, -18 +1.8      +0.01
detailed placement
detailed placement  port buffers                  996      +72.6     +0.52
clock tree          clock buffers                 1,394    +388.4    +2.79
clock tree          clock gates resized           101      +17.8     +0.13
timing repair       hold buffers                  9,598    +634.6    +4.56
timing repair       setup resizing (5,644 cells)           +36.9     +0.27
timing repair       port buffers sized down       995      -11.6     -0.08
all stages          electrical buffers            63       +5.9      +0.04
global route        hold buffers                  1,169    +68.4     +0.49
detailed route,     none                                   0         0
ECO
total                                                      +1,546.6  +11.10
=================== ============================= ======== ========= ======

Nearly three quarters of the 11.1 points are hold buffers and the clock
tree. The detailed route and the ECO stage changed no cell on lane-8.

Hold buffers
------------

The script follows each hold buffer back to its driver and forward to the
pins that it feeds:

================================ ======= ======== ======
Path                             Buffers Area um2 Points
================================ ======= ======== ======
scan chain, flop to next SI      7,922   465.8    3.34
input port to register           1,457   134.5    0.97
register to register, functional 1,379   102.1    0.73
register to output port          9       0.5      0.00
total                            10,767  703.0    5.05
================================ ======= ======== ======

Scan chains. The chains are stitched by location after the first global
placement, before the tree exists. Of their 16,667 links, 13,332 join two
flops on different leaf nets of the tree and 3,335 join flops on the same
leaf net. In the routed lane not one same-leaf link holds a buffer, and
7,475 of the links between leaves hold 7,925 buffers. The SI path has no
logic, so a link between two leaves misses hold as soon as the capturing
leaf is later than the launching one by more than the flop's clock-to-QN
less its hold time, the 8 ps uncertainty and the 6 ps margin, with the 5%
derate on both unshared branches. These buffers serve only the shift,
because in ``func`` no flop takes SI.

Inputs. Every input port has a minimum delay of 0 ps against the mean clock
arrival of its registers, while the register captures at its late arrival
with the top's late source latency. Before repair, after the tree, at SS::

  Startpoint: rx_tdata[122] (input port clocked by clk_core)
   492.4  492.4   clock network delay (propagated)
     0.0  492.4 v input external delay
    20.5  514.0 v input4762/Y (BUFx2_ASAP7_75t_L)
   597.7  597.7   clock network delay (propagated)
     7.8  613.5   library hold time
        -99.5   slack (VIOLATED)

These 1,457 buffers follow from the lane's port budgets. A port register
clocked earlier would need less hold delay, but the port skew limit of
47.1 ps bars that (the open item of ``rst_core_n``). We count them as
forced while the minimum delays stay at 0 ps.

Other additions
---------------

- The global placement runs in its timing-driven mode, which removed 143
  cells of the netlist and kept its own repair: 3,502 buffers and inverters
  named ``rebuffer``, from ``INVxp33`` to ``BUFx12f``. Placement ended with
  +65.7 ps of setup on ideal clocks.
- Both trees use only ``BUFx12f``, ``BUFx16f`` and ``BUFx24``. The 1,026
  leaf buffers take 274.7 um2, 964 of them ``BUFx12f`` at 0.262 um2 for
  about 16 flops each. The set was chosen after a tree of ``BUFx4`` to
  ``BUFx16f``, without ``BUFx24`` at the root, came out one level deeper
  and about 25 ps slower (Lane, clock trees to the first routed lane).
- The 996 port buffers, 1,551 taps, 59 ties and 15 lockup latches are part
  of the lane's design and stay.

Trials
------

Each trial ran the lane's own stage scripts from a copy of a lane-8
database to the end of the flow, at two threads, with the change of its row
made on copies outside the repository. The chain order was changed by a
script of the trial, kept outside the repository, on the clock-tree
database: each part of a chain (before and after
its lockup latch) keeps its flops and its first and last flop, and the
flops between are grouped by leaf net. In lane-8a the groups follow their
mean place in the old order, in lane-8b the groups in the upper half of the
band run west and those in the lower half east, each by the x of its
centre, as the stitching does with single flops. Figures are the flow's own
timing at the final stage, in ps, and the global router's wire length.

======= ================================= ====== ======== ===== ====== ====== =======
Run     Change, from stage                Cells  Area um2 Util. Setup  Hold   Wire um
                                                                SS     FF
======= ================================= ====== ======== ===== ====== ====== =======
lane-8  none                              58,714 9,625.5  69.1% +9.1   +3.7   483,726
lane-8a chains in leaf groups by mean     53,161 9,304.9  66.8% +16.0  +6.2   635,888
        place, from ``7_cts``
lane-8b chains in leaf groups along the   52,736 9,259.7  66.5% +12.3  +6.5   539,199
        band, from ``7_cts``
lane-8c hold margin 0 ps in place of 6,   56,620 9,513.5  68.3% +28.1  +0.3   481,612
        from ``7_cts``
lane-8d global placement keeps none of    55,461 9,325.3  66.9% +15.5  +2.8   482,018
        its repair, from ``3_scan_swap``
lane-8e lane-8b and lane-8d, from         50,969 9,082.4  65.2% +8.5   +6.6   558,334
        ``3_scan_swap``
lane-8f clock trees also of ``BUFx6f``    54,062 9,200.4  66.0% +32.2  +3.7   468,202
        and ``BUFx8``, from
        ``6_detail_place``
lane-8g lane-8e and lane-8f, from         51,282 9,089.1  65.2% +20.9  +6.2   555,514
        ``3_scan_swap``
lane-8h lane-8b and lane-8f, from         50,864 9,014.2  64.7% +21.3  +5.2   538,073
        ``6_detail_place``
======= ================================= ====== ======== ===== ====== ====== =======

Every trial routed to 0 violations. The floorplan check
(``check_floorplan.py``) on the final DEFs of lane-8b, lane-8e and lane-8h
passes every item but utilization (66.5%, 65.2% and 64.7%), its scan
chains included: 16 chains of 1,043 to 1,044 flops, none outside. The scan
shift simulation of our checks, run by hand on the routed netlists of the
three, passes (every chain shifts its pattern through).

Chains by leaf. In lane-8b, 12,539 of the 16,667 links join flops on one
leaf net, and the chains hold 1,887 buffers in place of 7,925. The hold
repair put in 4,918 buffers against 10,767, and the lane is 365.8 um2
(2.6 points) smaller. The links between leaves are longer, since the
groups cross each other's flops: the distance from flop to flop along the
chains grew from 23,042 to 88,177 um, and the routed wire by 11.5%. Ordering
the groups by their mean place (lane-8a) saved less and cost 31% more wire.
Behind a placement without its repair (lane-8e) the chains hold 1,269
buffers.

Placement without its repair. In lane-8d the placer left the netlist as it
was, and its 3,502 buffers did not appear. Placement then missed setup by
299.5 ps on ideal clocks, and the later stages put in 1,821 electrical
buffers at detailed placement and 1,510 timing buffers in the repairs. The
clock trees came out with 930 buffers (269.2 um2) against 1,394, with a
skew of 26.2 ps against 17.5 ps in ``clk_core`` as built, so part of the
300.2 um2 (2.2 points) that it saves depends on where the placer put the
registers.

Smaller clock buffers. With ``BUFx6f`` and ``BUFx8`` added to the tree
builder's set and ``BUFx24`` kept at the root (lane-8f), the trees took 878
buffers (225.6 um2) against 1,394 (388.4 um2) and one level less. They
came out faster as well, at 243.0 to 265.2 ps in ``clk_core`` and 150.7 to
168.9 ps in ``clk_tbl`` as built, against 266.7 to 284.1 ps and 202.9 to
206.9 ps, with a skew of 22.2 and 18.2 ps against 17.5 and 4.0 ps. The
``clk_tbl`` tree is then about 100 ps shallower than the ``clk_core`` tree,
as the plan intends, where lane-8 has 75 ps. The repairs put in 6,779 hold
buffers against 10,767, and the lane is 425.1 um2 (3.05 points) smaller.

Hold margin. With a margin of 0 ps (lane-8c) the repairs put in 8,648 hold
buffers against 10,767 and the lane is 112.0 um2 (0.8 points) smaller, but
the routed hold at FF is +0.3 ps, less than the 2 ps by which the flow's
hold had read more than sign-off's on lane-7.

What a flow change would gain
-----------------------------

About 4 to 5 of the 11.1 points are set by the design and its budgets: the
taps (0.32), port buffers (0.44), ties and lockup latches (0.03), the hold
buffers behind the inputs (0.97) and between registers (0.73), and clock
trees of 1.75 to 2.92 points. The avoidable part lies in three places:

- The hold buffers on chain links between leaves, 3.34 points. A chain
  order by leaf after the tree saved 2.6 points (lane-8b).
- The trees' large buffers, 2.92 points with the resized clock gates.
  Adding ``BUFx6f`` and ``BUFx8`` to the tree builder's set saved 3.05
  points (lane-8f), partly in hold buffers, with faster trees.
- The placer's own timing buffers, 2.01 points. Leaving the netlist to the
  later repairs saved 2.2 points, part of it in a smaller tree (lane-8d).

The savings do not add up, because each change also moves the hold buffers
that the others leave. Chains by leaf and placement without repair together
(lane-8e) leave 9,082.4 um2, 65.2% of the core. The smaller clock buffers
gain nothing behind that placement (lane-8g, 9,089.1 um2), where the tree
builder made 1,032 buffers of 273.4 um2 from the wider set and 930 of
269.2 um2 from the present one. Chains by leaf with the smaller clock
buffers on lane-8's own placement (lane-8h) give the smallest lane, 9,014.2
um2 and 64.7% of the core. That is 611.3 um2 (4.39 points) less than
lane-8, with 3,619 hold buffers against 10,767 (751 of them on the chains),
setup +21.3 ps and hold +5.2 ps by the flow's own timing, and 11.2% more
wire. Its ``clk_core`` tree reaches 272.0 ps and its ``clk_tbl`` tree
168.2 ps at SS, against 291.0 and 204.1 ps on lane-8.

The changes worth taking into the flow are therefore the chain order by
leaf after the tree and the wider set of clock buffers, as in lane-8h. The
placement without its repair gains nothing beside them (lane-8g, which
has it too, is 74.9 um2 larger), and the hold margin stays at 6 ps.

No such change brings the routed lane to 58%. That would take a core of
15,542 um2 for the cells of lane-8h, against 13,930 um2, while the
specification's die area goal for the lane is 14,476 um2 and the outline
is fixed at RTL freeze. The 58% can therefore only be met where the outline
is derived, at the floorplan.

Utilization figure in the open item
-----------------------------------

The floorplan check (``check_floorplan.py``) on a DEF written from lane-8's
final database reads 69.1%, and on lane-8's detailed placement 60.9%. The
open item and the records before this one give 68.4% and 61.1%, which do
not come from lane-8's databases.

Not checked
-----------

No trial went through a sign-off run or the equivalence check. The chain
order of the trials keeps each chain's flops
and ends and changes only the order between them, and the trials' routed
hold margin at FF is the flow's own figure, which on lane-7 was 2 ps more
optimistic than sign-off at the reset port. The 1,379 hold buffers between
registers were not traced to their clock pairs.
